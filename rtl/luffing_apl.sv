// Anchor point locator top

module luffing_apl (
  input  logic         clk,
  input  logic         host_clk,
  input  logic         rst_n,
  input  logic         host_rst_n,
  input  logic         swath_valid,
  output logic         swath_ready,
  input  logic         swath_first,
  input  logic [127:0] swath_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [31:0]  result_data,
  output logic         result_last,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  // Resets
  logic main_rst_n;
  logic host_domain_rst_n;

  apl_reset_sync u_main_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (main_rst_n)
  );

  apl_reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .rst_n     (host_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (host_domain_rst_n)
  );

  // Register port
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;

  apl_host_port u_host_port (
    .host_clk          (host_clk),
    .host_rst_n        (host_domain_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (main_rst_n),
    .scan_mode         (scan_mode),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data)
  );

  // Registers and anchor table
  logic              tmpl_valid;
  logic              tmpl_write;
  logic              tmpl_mask;
  logic [7:0]        tmpl_address;
  logic [31:0]       tmpl_write_data;
  logic              tmpl_read_done;
  logic [31:0]       tmpl_read_data;
  logic              search_start;
  logic              search_running;
  logic              search_end;
  logic [15:0]       search_cycles;
  logic              fit_busy;
  logic [15:0]       fit_cycles;
  logic [1:0]        full_count;
  logic              control_hold;
  logic [7:0]        bin_threshold;
  logic [8:0]        score_threshold;
  logic [15:0]       residual_limit;
  logic [4:0]        anchor_count;
  logic [7:0]        frame_count;
  logic [15:0][6:0]  anchor_x0;
  logic [15:0][7:0]  anchor_y0;
  logic [15:0][4:0]  anchor_template;
  logic [15:0][15:0] anchor_design_x;
  logic [15:0][15:0] anchor_design_y;

  apl_regs u_regs (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .scan_mode         (scan_mode),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .tmpl_valid        (tmpl_valid),
    .tmpl_write        (tmpl_write),
    .tmpl_mask         (tmpl_mask),
    .tmpl_address      (tmpl_address),
    .tmpl_write_data   (tmpl_write_data),
    .tmpl_read_done    (tmpl_read_done),
    .tmpl_read_data    (tmpl_read_data),
    .search_start      (search_start),
    .search_running    (search_running),
    .search_end        (search_end),
    .search_cycles     (search_cycles),
    .fit_busy          (fit_busy),
    .fit_cycles        (fit_cycles),
    .full_count        (full_count),
    .control_hold      (control_hold),
    .bin_threshold     (bin_threshold),
    .score_threshold   (score_threshold),
    .residual_limit    (residual_limit),
    .anchor_count      (anchor_count),
    .frame_count       (frame_count),
    .anchor_x0         (anchor_x0),
    .anchor_y0         (anchor_y0),
    .anchor_template   (anchor_template),
    .anchor_design_x   (anchor_design_x),
    .anchor_design_y   (anchor_design_y)
  );

  // Ingest
  logic [1:0]  buffer_full;
  logic        tile_done;
  logic        tile_done_buffer;
  logic        tile_write_valid;
  logic [3:0]  tile_write_select_n;
  logic [3:0]  tile_write_mask;
  logic [8:0]  tile_write_address;
  logic [31:0] tile_write_data;

  apl_ingest u_ingest (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_mode        (scan_mode),
    .swath_valid      (swath_valid),
    .swath_ready      (swath_ready),
    .swath_first      (swath_first),
    .swath_data       (swath_data),
    .bin_threshold    (bin_threshold),
    .buffer_full      (buffer_full),
    .tile_done        (tile_done),
    .tile_done_buffer (tile_done_buffer),
    .write_valid      (tile_write_valid),
    .write_select_n   (tile_write_select_n),
    .write_mask       (tile_write_mask),
    .write_address    (tile_write_address),
    .write_data       (tile_write_data)
  );

  // Tile store
  logic         buffer_waiting;
  logic         release_buffer;
  logic         read_request;
  logic [7:0]   read_row;
  logic         tile_write_clock;
  logic         tile_read_clock;
  logic         tile_read_select_n;
  logic [8:0]   tile_read_address;
  logic [127:0] tile_row;

  apl_tile_store u_tile_store (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_mode        (scan_mode),
    .tile_done        (tile_done),
    .tile_done_buffer (tile_done_buffer),
    .write_valid      (tile_write_valid),
    .release_buffer   (release_buffer),
    .read_request     (read_request),
    .read_row         (read_row),
    .buffer_full      (buffer_full),
    .full_count       (full_count),
    .buffer_waiting   (buffer_waiting),
    .write_clock      (tile_write_clock),
    .read_clock       (tile_read_clock),
    .read_select_n    (tile_read_select_n),
    .read_address     (tile_read_address)
  );

  apl_tile_sram u_tile_sram0 (
    .write_clock    (tile_write_clock),
    .write_select_n (tile_write_select_n[0]),
    .write_mask     (tile_write_mask),
    .write_address  (tile_write_address),
    .write_data     (tile_write_data),
    .read_clock     (tile_read_clock),
    .read_select_n  (tile_read_select_n),
    .read_address   (tile_read_address),
    .read_data      (tile_row[31:0])
  );

  apl_tile_sram u_tile_sram1 (
    .write_clock    (tile_write_clock),
    .write_select_n (tile_write_select_n[1]),
    .write_mask     (tile_write_mask),
    .write_address  (tile_write_address),
    .write_data     (tile_write_data),
    .read_clock     (tile_read_clock),
    .read_select_n  (tile_read_select_n),
    .read_address   (tile_read_address),
    .read_data      (tile_row[63:32])
  );

  apl_tile_sram u_tile_sram2 (
    .write_clock    (tile_write_clock),
    .write_select_n (tile_write_select_n[2]),
    .write_mask     (tile_write_mask),
    .write_address  (tile_write_address),
    .write_data     (tile_write_data),
    .read_clock     (tile_read_clock),
    .read_select_n  (tile_read_select_n),
    .read_address   (tile_read_address),
    .read_data      (tile_row[95:64])
  );

  apl_tile_sram u_tile_sram3 (
    .write_clock    (tile_write_clock),
    .write_select_n (tile_write_select_n[3]),
    .write_mask     (tile_write_mask),
    .write_address  (tile_write_address),
    .write_data     (tile_write_data),
    .read_clock     (tile_read_clock),
    .read_select_n  (tile_read_select_n),
    .read_address   (tile_read_address),
    .read_data      (tile_row[127:96])
  );

  // Template store
  logic        load_request;
  logic [7:0]  load_address;
  logic        load_capture;
  logic [31:0] load_pattern;
  logic [31:0] load_mask;
  logic        tmpl_port0_clock;
  logic [1:0]  tmpl_port0_select_n;
  logic        tmpl_port0_write_n;
  logic [7:0]  tmpl_port0_address;
  logic [31:0] tmpl_port0_write_data;
  logic [31:0] tmpl_port0_pattern;
  logic [31:0] tmpl_port0_mask;
  logic        tmpl_port1_clock;
  logic        tmpl_port1_select_n;
  logic [7:0]  tmpl_port1_address;
  logic [31:0] tmpl_port1_pattern;
  logic [31:0] tmpl_port1_mask;

  apl_tmpl_store u_tmpl_store (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_mode          (scan_mode),
    .host_valid         (tmpl_valid),
    .host_write         (tmpl_write),
    .host_mask          (tmpl_mask),
    .host_address       (tmpl_address),
    .host_write_data    (tmpl_write_data),
    .host_read_done     (tmpl_read_done),
    .host_read_data     (tmpl_read_data),
    .load_request       (load_request),
    .load_address       (load_address),
    .load_capture       (load_capture),
    .load_pattern       (load_pattern),
    .load_mask          (load_mask),
    .port0_clock        (tmpl_port0_clock),
    .port0_select_n     (tmpl_port0_select_n),
    .port0_write_n      (tmpl_port0_write_n),
    .port0_address      (tmpl_port0_address),
    .port0_write_data   (tmpl_port0_write_data),
    .port0_pattern_data (tmpl_port0_pattern),
    .port0_mask_data    (tmpl_port0_mask),
    .port1_clock        (tmpl_port1_clock),
    .port1_select_n     (tmpl_port1_select_n),
    .port1_address      (tmpl_port1_address),
    .port1_pattern_data (tmpl_port1_pattern),
    .port1_mask_data    (tmpl_port1_mask)
  );

  apl_tmpl_sram u_tmpl_sram0 (
    .host_clock      (tmpl_port0_clock),
    .host_select_n   (tmpl_port0_select_n[0]),
    .host_write_n    (tmpl_port0_write_n),
    .host_address    (tmpl_port0_address),
    .host_write_data (tmpl_port0_write_data),
    .host_read_data  (tmpl_port0_pattern),
    .load_clock      (tmpl_port1_clock),
    .load_select_n   (tmpl_port1_select_n),
    .load_address    (tmpl_port1_address),
    .load_read_data  (tmpl_port1_pattern)
  );

  apl_tmpl_sram u_tmpl_sram1 (
    .host_clock      (tmpl_port0_clock),
    .host_select_n   (tmpl_port0_select_n[1]),
    .host_write_n    (tmpl_port0_write_n),
    .host_address    (tmpl_port0_address),
    .host_write_data (tmpl_port0_write_data),
    .host_read_data  (tmpl_port0_mask),
    .load_clock      (tmpl_port1_clock),
    .load_select_n   (tmpl_port1_select_n),
    .load_address    (tmpl_port1_address),
    .load_read_data  (tmpl_port1_mask)
  );

  // Sequencer
  logic              bank_free;
  logic [3:0]        lane_clock;
  logic [3:0]        lane_row_valid;
  logic [3:0]        lane_row_first;
  logic [3:0][1:0]   lane_row_pass;
  logic [3:0][6:0]   lane_row_col;
  logic [3:0][127:0] lane_row_data;
  logic [3:0]        lane_tmpl_valid;
  logic [3:0][2:0]   lane_tmpl_pair;
  logic [3:0][31:0]  lane_tmpl_pattern;
  logic [3:0][31:0]  lane_tmpl_mask;
  logic [3:0]        lane_peak_valid;
  logic [3:0][31:0]  lane_peak_data;
  logic              peak_valid;
  logic              peak_ready;
  logic [3:0]        peak_index;
  logic [91:0]       peak_record;
  logic [6:0]        peak_x0;
  logic [7:0]        peak_y0;
  logic [15:0]       peak_design_x;
  logic [15:0]       peak_design_y;

  apl_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .scan_mode         (scan_mode),
    .buffer_waiting    (buffer_waiting),
    .control_hold      (control_hold),
    .bank_free         (bank_free),
    .anchor_count      (anchor_count),
    .anchor_x0         (anchor_x0),
    .anchor_y0         (anchor_y0),
    .anchor_template   (anchor_template),
    .anchor_design_x   (anchor_design_x),
    .anchor_design_y   (anchor_design_y),
    .search_start      (search_start),
    .search_end        (search_end),
    .search_cycles     (search_cycles),
    .search_running    (search_running),
    .release_buffer    (release_buffer),
    .read_request      (read_request),
    .read_row          (read_row),
    .sram_row          (tile_row),
    .load_request      (load_request),
    .load_address      (load_address),
    .load_capture      (load_capture),
    .load_pattern      (load_pattern),
    .load_mask         (load_mask),
    .lane_clock        (lane_clock),
    .lane_row_valid    (lane_row_valid),
    .lane_row_first    (lane_row_first),
    .lane_row_pass     (lane_row_pass),
    .lane_row_col      (lane_row_col),
    .lane_row_data     (lane_row_data),
    .lane_tmpl_valid   (lane_tmpl_valid),
    .lane_tmpl_pair    (lane_tmpl_pair),
    .lane_tmpl_pattern (lane_tmpl_pattern),
    .lane_tmpl_mask    (lane_tmpl_mask),
    .lane_peak_valid   (lane_peak_valid),
    .lane_peak_data    (lane_peak_data),
    .peak_valid        (peak_valid),
    .peak_ready        (peak_ready),
    .peak_index        (peak_index),
    .peak_record       (peak_record),
    .peak_x0           (peak_x0),
    .peak_y0           (peak_y0),
    .peak_design_x     (peak_design_x),
    .peak_design_y     (peak_design_y)
  );

  // Lanes, two scan chains each

  apl_lane u_lane0 (
    .clk          (lane_clock[0]),
    .rst_n        (main_rst_n),
    .row_valid    (lane_row_valid[0]),
    .row_first    (lane_row_first[0]),
    .row_pass     (lane_row_pass[0]),
    .row_col      (lane_row_col[0]),
    .row_data     (lane_row_data[0]),
    .tmpl_valid   (lane_tmpl_valid[0]),
    .tmpl_pair    (lane_tmpl_pair[0]),
    .tmpl_pattern (lane_tmpl_pattern[0]),
    .tmpl_mask    (lane_tmpl_mask[0]),
    .peak_valid   (lane_peak_valid[0]),
    .peak_data    (lane_peak_data[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  apl_lane u_lane1 (
    .clk          (lane_clock[1]),
    .rst_n        (main_rst_n),
    .row_valid    (lane_row_valid[1]),
    .row_first    (lane_row_first[1]),
    .row_pass     (lane_row_pass[1]),
    .row_col      (lane_row_col[1]),
    .row_data     (lane_row_data[1]),
    .tmpl_valid   (lane_tmpl_valid[1]),
    .tmpl_pair    (lane_tmpl_pair[1]),
    .tmpl_pattern (lane_tmpl_pattern[1]),
    .tmpl_mask    (lane_tmpl_mask[1]),
    .peak_valid   (lane_peak_valid[1]),
    .peak_data    (lane_peak_data[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  apl_lane u_lane2 (
    .clk          (lane_clock[2]),
    .rst_n        (main_rst_n),
    .row_valid    (lane_row_valid[2]),
    .row_first    (lane_row_first[2]),
    .row_pass     (lane_row_pass[2]),
    .row_col      (lane_row_col[2]),
    .row_data     (lane_row_data[2]),
    .tmpl_valid   (lane_tmpl_valid[2]),
    .tmpl_pair    (lane_tmpl_pair[2]),
    .tmpl_pattern (lane_tmpl_pattern[2]),
    .tmpl_mask    (lane_tmpl_mask[2]),
    .peak_valid   (lane_peak_valid[2]),
    .peak_data    (lane_peak_data[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  apl_lane u_lane3 (
    .clk          (lane_clock[3]),
    .rst_n        (main_rst_n),
    .row_valid    (lane_row_valid[3]),
    .row_first    (lane_row_first[3]),
    .row_pass     (lane_row_pass[3]),
    .row_col      (lane_row_col[3]),
    .row_data     (lane_row_data[3]),
    .tmpl_valid   (lane_tmpl_valid[3]),
    .tmpl_pair    (lane_tmpl_pair[3]),
    .tmpl_pattern (lane_tmpl_pattern[3]),
    .tmpl_mask    (lane_tmpl_mask[3]),
    .peak_valid   (lane_peak_valid[3]),
    .peak_data    (lane_peak_data[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  // Top chains are stitched in layout
  assign scan_out[10:8] = 3'b000;

  // Fit
  logic        record_valid;
  logic        record_ready;
  logic [31:0] record_data;
  logic        record_last;

  apl_fit u_fit (
    .clk                   (clk),
    .rst_n                 (main_rst_n),
    .scan_mode             (scan_mode),
    .bank_free             (bank_free),
    .search_start          (search_start),
    .start_frame           (frame_count),
    .start_count           (anchor_count),
    .start_score_threshold (score_threshold),
    .start_residual_limit  (residual_limit),
    .peak_valid            (peak_valid),
    .peak_ready            (peak_ready),
    .peak_index            (peak_index),
    .peak_record           (peak_record),
    .peak_x0               (peak_x0),
    .peak_y0               (peak_y0),
    .peak_design_x         (peak_design_x),
    .peak_design_y         (peak_design_y),
    .search_end            (search_end),
    .search_cycles         (search_cycles),
    .record_valid          (record_valid),
    .record_ready          (record_ready),
    .record_data           (record_data),
    .record_last           (record_last),
    .fit_busy              (fit_busy),
    .fit_cycles            (fit_cycles)
  );

  // Result port
  apl_result u_result (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_mode    (scan_mode),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .record_last  (record_last),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last)
  );

endmodule
