diff -ru a/rtl/apl_ingest.sv b/rtl/apl_ingest.sv
--- a/rtl/apl_ingest.sv
+++ b/rtl/apl_ingest.sv
@@ -12,6 +12,8 @@
   input  logic [1:0]   buffer_full,
   output logic         tile_done,
   output logic         tile_done_buffer,
+  output logic         framing_discard,
+  output logic         framing_restart,
   output logic         write_valid,
   output logic [3:0]   write_select_n,
   output logic [3:0]   write_mask,
@@ -41,6 +43,11 @@
 
   assign swath_ready = swath_ready_q;
 
+  // Framing events of an accepted beat: one that is discarded while a first beat is expected, and a
+  // first beat that restarts a tile in progress
+  assign framing_discard = swath_valid && swath_ready_q && !swath_first && !in_tile_q;
+  assign framing_restart = swath_valid && swath_ready_q && swath_first && in_tile_q;
+
   // Input register, loaded on accepted beats only
   logic         in_valid_q;
   logic [127:0] in_data_q;
diff -ru a/rtl/apl_regs.sv b/rtl/apl_regs.sv
--- a/rtl/apl_regs.sv
+++ b/rtl/apl_regs.sv
@@ -24,6 +24,8 @@
   input  logic              fit_busy,
   input  logic [15:0]       fit_cycles,
   input  logic [1:0]        full_count,
+  input  logic              framing_discard,
+  input  logic              framing_restart,
   output logic              control_hold,
   output logic [7:0]        bin_threshold,
   output logic [8:0]        score_threshold,
@@ -47,6 +49,7 @@
   localparam logic [7:0] ADDRESS_FRAME_COUNT     = 8'h08;
   localparam logic [7:0] ADDRESS_SEARCH_CYCLES   = 8'h09;
   localparam logic [7:0] ADDRESS_FIT_CYCLES      = 8'h0A;
+  localparam logic [7:0] ADDRESS_DROPPED_TILES   = 8'h0B;
 
   // Decode
   logic is_template;
@@ -131,6 +134,30 @@
     end
   end
 
+  // Framing error flag, set by either framing event and cleared by writing 1; a set wins over a clear
+  logic framing_error_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      framing_error_q <= 1'b0;
+    end else if (framing_discard || framing_restart) begin
+      framing_error_q <= 1'b1;
+    end else if (perform && (access_address == ADDRESS_STATUS) && access_write_data[5]) begin
+      framing_error_q <= 1'b0;
+    end
+  end
+
+  // Partial tiles dropped by a restart, holding at 255
+  logic [7:0] dropped_tiles_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dropped_tiles_q <= '0;
+    end else if (framing_restart && (dropped_tiles_q != 8'd255)) begin
+      dropped_tiles_q <= dropped_tiles_q + 8'd1;
+    end
+  end
+
   // Counters
   logic [7:0]  frame_count_q;
   logic [15:0] search_cycles_q;
@@ -246,7 +273,7 @@
     end else begin
       case (access_address)
         ADDRESS_CONTROL:         register_data = {31'd0, control_hold_q};
-        ADDRESS_STATUS:          register_data = {27'd0, full_count, write_refused_q, fit_busy, search_running};
+        ADDRESS_STATUS:          register_data = {26'd0, framing_error_q, full_count, write_refused_q, fit_busy, search_running};
         ADDRESS_BIN_THRESHOLD:   register_data = {24'd0, bin_threshold_q};
         ADDRESS_SCORE_THRESHOLD: register_data = {23'd0, score_threshold_q};
         ADDRESS_RESIDUAL_LIMIT:  register_data = {16'd0, residual_limit_q};
@@ -255,6 +282,7 @@
         ADDRESS_FRAME_COUNT:     register_data = {24'd0, frame_count_q};
         ADDRESS_SEARCH_CYCLES:   register_data = {16'd0, search_cycles_q};
         ADDRESS_FIT_CYCLES:      register_data = {16'd0, fit_cycles};
+        ADDRESS_DROPPED_TILES:   register_data = {24'd0, dropped_tiles_q};
         default:                 register_data = '0;
       endcase
     end
diff -ru a/rtl/luffing_apl.sv b/rtl/luffing_apl.sv
--- a/rtl/luffing_apl.sv
+++ b/rtl/luffing_apl.sv
@@ -97,6 +97,8 @@
   logic [15:0][4:0]  anchor_template;
   logic [15:0][15:0] anchor_design_x;
   logic [15:0][15:0] anchor_design_y;
+  logic              framing_discard;
+  logic              framing_restart;
 
   apl_regs u_regs (
     .clk               (clk),
@@ -122,6 +124,8 @@
     .fit_busy          (fit_busy),
     .fit_cycles        (fit_cycles),
     .full_count        (full_count),
+    .framing_discard   (framing_discard),
+    .framing_restart   (framing_restart),
     .control_hold      (control_hold),
     .bin_threshold     (bin_threshold),
     .score_threshold   (score_threshold),
@@ -157,6 +161,8 @@
     .buffer_full      (buffer_full),
     .tile_done        (tile_done),
     .tile_done_buffer (tile_done_buffer),
+    .framing_discard  (framing_discard),
+    .framing_restart  (framing_restart),
     .write_valid      (tile_write_valid),
     .write_select_n   (tile_write_select_n),
     .write_mask       (tile_write_mask),
