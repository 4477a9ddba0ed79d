// Correlator lane testbench
`timescale 1ns/1ps

module apl_lane_tb;
    import apl_model::*;

    localparam real CLOCK_PERIOD = 12.5;
    localparam real INPUT_DELAY = 1.0;
    localparam int WATCHDOG_CYCLES = 200000;
    localparam int SEAM_OFFSETS [4] = '{11, 12, 15, 16};

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         row_valid = 1'b0;
    logic         row_first = 1'b0;
    logic [1:0]   row_pass = '0;
    logic [6:0]   row_col_16 = '0;
    logic [6:0]   row_col_12 = '0;
    logic [127:0] row_data = '0;
    logic         tmpl_valid = 1'b0;
    logic [2:0]   tmpl_pair = '0;
    logic [31:0]  tmpl_pattern = '0;
    logic [31:0]  tmpl_mask = '0;
    wire          peak_valid_16;
    wire  [31:0]  peak_data_16;
    wire          peak_valid_12;
    wire  [31:0]  peak_data_12;
    wire  [1:0]   scan_out_16;
    wire  [1:0]   scan_out_12;

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    // Inputs reach the lane 1 ns after the edge that launches them, as from a
    // flip-flop, so that gated input registers never see them in the same step.
    wire row_valid_pin;
    wire row_first_pin;
    wire [1:0] row_pass_pin;
    wire [6:0] row_col_16_pin;
    wire [6:0] row_col_12_pin;
    wire [127:0] row_data_pin;
    wire tmpl_valid_pin;
    wire [2:0] tmpl_pair_pin;
    wire [31:0] tmpl_pattern_pin;
    wire [31:0] tmpl_mask_pin;

    assign #(INPUT_DELAY) row_valid_pin = row_valid;
    assign #(INPUT_DELAY) row_first_pin = row_first;
    assign #(INPUT_DELAY) row_pass_pin = row_pass;
    assign #(INPUT_DELAY) row_col_16_pin = row_col_16;
    assign #(INPUT_DELAY) row_col_12_pin = row_col_12;
    assign #(INPUT_DELAY) row_data_pin = row_data;
    assign #(INPUT_DELAY) tmpl_valid_pin = tmpl_valid;
    assign #(INPUT_DELAY) tmpl_pair_pin = tmpl_pair;
    assign #(INPUT_DELAY) tmpl_pattern_pin = tmpl_pattern;
    assign #(INPUT_DELAY) tmpl_mask_pin = tmpl_mask;

    apl_lane #(.OFFSETS(16)) u_lane16 (
        .clk          (clk),
        .rst_n        (rst_n),
        .row_valid    (row_valid_pin),
        .row_first    (row_first_pin),
        .row_pass     (row_pass_pin),
        .row_col      (row_col_16_pin),
        .row_data     (row_data_pin),
        .tmpl_valid   (tmpl_valid_pin),
        .tmpl_pair    (tmpl_pair_pin),
        .tmpl_pattern (tmpl_pattern_pin),
        .tmpl_mask    (tmpl_mask_pin),
        .peak_valid   (peak_valid_16),
        .peak_data    (peak_data_16),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (2'b00),
        .scan_out     (scan_out_16)
    );

    apl_lane #(.OFFSETS(12)) u_lane12 (
        .clk          (clk),
        .rst_n        (rst_n),
        .row_valid    (row_valid_pin),
        .row_first    (row_first_pin),
        .row_pass     (row_pass_pin),
        .row_col      (row_col_12_pin),
        .row_data     (row_data_pin),
        .tmpl_valid   (tmpl_valid_pin),
        .tmpl_pair    (tmpl_pair_pin),
        .tmpl_pattern (tmpl_pattern_pin),
        .tmpl_mask    (tmpl_mask_pin),
        .peak_valid   (peak_valid_12),
        .peak_data    (peak_data_12),
        .scan_en      (1'b0),
        .scan_mode    (1'b0),
        .scan_in      (2'b00),
        .scan_out     (scan_out_12)
    );

    // one batch of the lane
    class lane_case;
        string name;
        apl_tile tile;
        apl_template tmpl;
        int x0;
        int y0;
        int rows_before;
        int rows_after;
        int idle_percent;
        int gap_after;
        bit [95:0] expected_16;
        bit [95:0] expected_12;
        string detail_16;
        string detail_12;
    endclass

    int errors = 0;
    int checked = 0;
    int seed = 1;
    lane_case cases [$];
    bit streaming_done = 1'b0;

    task automatic fail(string message);
        errors++;
        $display("LANE MISMATCH %s", message);
        $error("%s", message);
    endtask

    // stimulus helpers
    function automatic apl_tile random_tile();
        apl_tile tile = new();
        for (int r = 0; r < TILE_ROWS; r++)
            tile.row[r] = {$urandom, $urandom, $urandom, $urandom};
        return tile;
    endfunction

    function automatic apl_template random_template(int care_percent);
        apl_template tmpl = new();
        for (int r = 0; r < 16; r++) begin
            tmpl.pattern[r] = 16'($urandom);
            tmpl.mask[r] = '0;
            for (int j = 0; j < 16; j++)
                tmpl.mask[r][j] = ($urandom_range(99) < care_percent);
        end
        return tmpl;
    endfunction

    function automatic void stamp(apl_tile tile, apl_template tmpl, int column, int row, int flips);
        for (int r = 0; r < 16; r++)
            for (int j = 0; j < 16; j++)
                if (column + j < TILE_COLUMNS)
                    tile.row[row + r][column + j] = tmpl.pattern[r][j];
        for (int k = 0; k < flips; k++) begin
            int r = $urandom_range(15);
            int j = $urandom_range(15);
            if (column + j < TILE_COLUMNS)
                tile.row[row + r][column + j] = ~tile.row[row + r][column + j];
        end
    endfunction

    function automatic lane_case new_case(string name, apl_tile tile, apl_template tmpl, int x0, int y0);
        lane_case c = new();
        c.name = name;
        c.tile = tile;
        c.tmpl = tmpl;
        c.x0 = x0;
        c.y0 = y0;
        c.rows_before = 0;
        c.rows_after = 0;
        c.idle_percent = 0;
        c.gap_after = 0;
        return c;
    endfunction

    function automatic void add_case(lane_case c);
        apl_peak peak16 = search_peak(c.tile, c.tmpl, c.x0, c.y0, 16);
        apl_peak peak12 = search_peak(c.tile, c.tmpl, c.x0, c.y0, 12);
        c.expected_16 = peak16.packed_record();
        c.expected_12 = peak12.packed_record();
        c.detail_16 = peak16.describe();
        c.detail_12 = peak12.describe();
        cases.push_back(c);
    endfunction

    function automatic string describe_record(bit [95:0] record);
        string text = $sformatf("score %0d xb %0d yb %0d edge %0d n", record[8:0], record[13:9], record[18:14], record[19]);
        for (int k = 0; k < 8; k++)
            text = {text, $sformatf(" %0d", record[20 + 9 * k +: 9])};
        return text;
    endfunction

    // build the case list
    task automatic build_cases();
        apl_tile tile;
        apl_template tmpl;
        apl_template periodic;
        lane_case c;

        // centered peak, the seam at 12 offsets
        tile = random_tile();
        tmpl = random_template(100);
        stamp(tile, tmpl, 40 + 12, 60 + 16, 0);
        add_case(new_case("centered", tile, tmpl, 40, 60));

        // seam columns of both lanes
        foreach (SEAM_OFFSETS[k]) begin
            tile = random_tile();
            tmpl = random_template(90);
            stamp(tile, tmpl, 20 + SEAM_OFFSETS[k], 100 + 9, 3);
            add_case(new_case($sformatf("seam x %0d", SEAM_OFFSETS[k]), tile, tmpl, 20, 100));
        end

        // tie across passes: the pass 0 copy wins over the earlier row of pass 1
        tile = random_tile();
        tmpl = random_template(100);
        stamp(tile, tmpl, 10 + 20, 30 + 4, 0);
        stamp(tile, tmpl, 10 + 3, 30 + 20, 0);
        add_case(new_case("tie across passes", tile, tmpl, 10, 30));

        // tie in one row from a pattern of period 4
        periodic = random_template(100);
        for (int r = 0; r < 16; r++)
            for (int j = 4; j < 16; j++)
                periodic.pattern[r][j] = periodic.pattern[r][j - 4];
        tile = random_tile();
        for (int r = 0; r < 16; r++)
            for (int j = 0; j < 20; j++)
                tile.row[50 + 10 + r][30 + 5 + j] = periodic.pattern[r][j % 4];
        add_case(new_case("tie in one row", tile, periodic, 30, 50));

        // exact match at x = 27 and 24 must lose to a weaker one in_band the window
        tile = random_tile();
        tmpl = random_template(100);
        stamp(tile, tmpl, 5 + 27, 80 + 10, 0);
        stamp(tile, tmpl, 5 + 8, 80 + 20, 6);
        add_case(new_case("offset 27 never chosen", tile, tmpl, 5, 80));

        // x0 = 89 with zeros beyond column 127 matching at x = 24
        tile = random_tile();
        tmpl = random_template(100);
        for (int r = 0; r < 16; r++)
            tmpl.pattern[r][15] = 1'b0;
        stamp(tile, tmpl, 89 + 24, 120 + 12, 0);
        stamp(tile, tmpl, 89 + 14, 120 + 5, 10);
        add_case(new_case("x0 89 past the tile", tile, tmpl, 89, 120));

        // best in the last column, its right neighbors at x = 24 read 0
        tile = random_tile();
        tmpl = random_template(100);
        stamp(tile, tmpl, 60 + 23, 10 + 15, 0);
        add_case(new_case("best at x 23", tile, tmpl, 60, 10));

        // empty mask: every score is 0
        tile = random_tile();
        tmpl = random_template(0);
        add_case(new_case("flat scores", tile, tmpl, 33, 7));

        // origin x0 = 89 and y0 = 209
        tile = random_tile();
        tmpl = random_template(80);
        stamp(tile, tmpl, 89 + 12, 209 + 30, 2);
        add_case(new_case("corner origin", tile, tmpl, 89, 209));

        // rows of other lanes around the band
        tile = random_tile();
        tmpl = random_template(70);
        stamp(tile, tmpl, 17 + 6, 40 + 25, 4);
        c = new_case("band inside a wider union", tile, tmpl, 17, 40);
        c.rows_before = 13;
        c.rows_after = 21;
        c.idle_percent = 20;
        c.gap_after = 9;
        add_case(c);

        // random batches, back to back
        for (int k = 0; k < 6; k++) begin
            int x0 = $urandom_range(X0_MAX);
            int y0 = $urandom_range(Y0_MAX);
            tile = random_tile();
            tmpl = random_template($urandom_range(100, 30));
            stamp(tile, tmpl, x0 + $urandom_range(23), y0 + $urandom_range(31), $urandom_range(20));
            c = new_case($sformatf("random %0d", k), tile, tmpl, x0, y0);
            c.rows_before = (k % 2) ? $urandom_range(30) : 0;
            c.rows_after = (k % 3 == 0) ? $urandom_range(30) : 0;
            c.idle_percent = (k == 4) ? 30 : 0;
            add_case(c);
        end
    endtask

    // template writes into the shadow copy
    task automatic write_template_pair(apl_template tmpl, int pair);
        tmpl_valid <= 1'b1;
        tmpl_pair <= 3'(pair);
        tmpl_pattern <= tmpl.pattern_word(pair);
        tmpl_mask <= tmpl.mask_word(pair);
    endtask

    task automatic idle_template();
        tmpl_valid <= 1'b0;
        tmpl_pair <= 3'($urandom);
        tmpl_pattern <= $urandom;
        tmpl_mask <= $urandom;
    endtask

    // stream one batch and load the next template beside it
    // The next template goes in only after this batch has swapped its own in.
    task automatic stream_case(lane_case c, apl_template next_tmpl);
        int pair = 0;
        bit swapped = 1'b0;
        for (int p = 0; p < 2; p++) begin
            int first_row = c.y0 - c.rows_before;
            int last_row = c.y0 + BAND_ROWS - 1 + c.rows_after;
            for (int r = first_row; r <= last_row; r++) begin
                bit in_band = (r >= c.y0) && (r < c.y0 + BAND_ROWS) && (r >= 0) && (r < TILE_ROWS);
                while (c.idle_percent > 0 && $urandom_range(99) < c.idle_percent) begin
                    row_valid <= 1'b0;
                    row_first <= 1'b0;
                    row_data <= {$urandom, $urandom, $urandom, $urandom};
                    if (next_tmpl != null && pair < 8 && swapped) write_template_pair(next_tmpl, pair++); else idle_template();
                    @(posedge clk);
                end
                row_valid <= in_band;
                row_first <= in_band && (r == c.y0);
                row_pass <= 2'(p);
                row_col_16 <= 7'(c.x0 + p * 16);
                row_col_12 <= 7'(c.x0 + p * 12);
                row_data <= (r >= 0 && r < TILE_ROWS) ? c.tile.row[r] : {$urandom, $urandom, $urandom, $urandom};
                if (next_tmpl != null && pair < 8 && swapped) write_template_pair(next_tmpl, pair++); else idle_template();
                @(posedge clk);
                swapped = swapped || (in_band && r == c.y0);
            end
        end
        row_valid <= 1'b0;
        row_first <= 1'b0;
        idle_template();
    endtask

    // record assembly of one lane
    class peak_checker;
        string lane;
        bit [95:0] expected [$];
        string detail [$];
        bit [95:0] record;
        int beat = 0;

        function new(string name);
            lane = name;
        endfunction

        // returns an error text, or an empty string
        function string sample(logic valid, logic [31:0] data);
            string message = "";
            if (beat > 0 && valid !== 1'b1) begin
                message = $sformatf("lane %s: peak beat %0d missing, peak_valid %b", lane, beat, valid);
                beat = 0;
            end
            else if (valid === 1'b1) begin
                record[32 * beat +: 32] = data;
                beat++;
            end
            if (beat == 3) begin
                beat = 0;
                checked++;
                if (expected.size() == 0)
                    message = $sformatf("lane %s: unexpected peak record %s", lane, describe_record(record));
                else begin
                    bit [95:0] want = expected.pop_front();
                    string text = detail.pop_front();
                    if (record !== want)
                        message = $sformatf("lane %s: got %s, model %s", lane, describe_record(record), text);
                    else
                        $display("lane %s: peak %s", lane, describe_record(record));
                end
            end
            return message;
        endfunction
    endclass

    peak_checker checker_16 = new("16");
    peak_checker checker_12 = new("12");

    string message_16;
    string message_12;

    always @(posedge clk)
        if (rst_n) begin
            message_16 = checker_16.sample(peak_valid_16, peak_data_16);
            message_12 = checker_12.sample(peak_valid_12, peak_data_12);
            if (message_16 != "")
                fail(message_16);
            if (message_12 != "")
                fail(message_12);
        end

    initial begin
        int cycles = 0;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        fork
            forever begin
                @(posedge clk);
                cycles++;
                if (cycles > WATCHDOG_CYCLES) begin
                    $display("LANE WATCHDOG after %0d cycles", cycles);
                    $error("watchdog");
                    $display("BENCH FAIL");
                    $finish;
                end
            end
        join_none
    end

    initial begin
        void'($value$plusargs("seed=%d", seed));
        $display("lane bench: seed %0d", seed);
        build_cases();
        $display("lane bench: %0d batches", cases.size());

        // reset
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // first template before the first row
        for (int pair = 0; pair < 8; pair++) begin
            write_template_pair(cases[0].tmpl, pair);
            @(posedge clk);
        end
        idle_template();
        @(posedge clk);

        foreach (cases[k]) begin
            $display("lane bench: batch %0d %s x0 %0d y0 %0d", k, cases[k].name, cases[k].x0, cases[k].y0);
            checker_16.expected.push_back(cases[k].expected_16);
            checker_12.expected.push_back(cases[k].expected_12);
            checker_16.detail.push_back(cases[k].detail_16);
            checker_12.detail.push_back(cases[k].detail_12);
            stream_case(cases[k], (k + 1 < cases.size()) ? cases[k + 1].tmpl : null);
            repeat (cases[k].gap_after) @(posedge clk);
        end
        streaming_done = 1'b1;

        // drain
        repeat (400) @(posedge clk);
        if (checker_16.expected.size() != 0 || checker_12.expected.size() != 0)
            fail($sformatf("records missing: %0d of lane 16, %0d of lane 12", checker_16.expected.size(), checker_12.expected.size()));
        $display("lane bench: %0d records checked, %0d errors", checked, errors);
        if (errors == 0 && checked == 2 * cases.size())
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
