// Correlator lane testbench
`timescale 1ns/1ps

module apl_lane_tb;
    import apl_model::*;

    localparam real CLOCK_PERIOD = 12.5;
    localparam real INPUT_DELAY = 1.0;
    localparam int WATCHDOG_CYCLES = 200000;
    localparam int SEAM_OFFSETS [4] = '{11, 12, 15, 16};
    localparam int RESET_CYCLES = 8;

    // A netlist of the lane has no parameter, so LANE_NETLIST leaves out the lane at 16 offsets
`ifdef LANE_NETLIST
    localparam int LANES = 1;
`else
    localparam int LANES = 2;
`endif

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
    wire rst_n_pin;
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

    assign #(INPUT_DELAY) rst_n_pin = rst_n;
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

`ifdef LANE_NETLIST
    assign peak_valid_16 = 1'b0;
    assign peak_data_16 = '0;
    assign scan_out_16 = '0;
`else
    apl_lane #(.OFFSETS(16)) u_lane16 (
        .clk          (clk),
        .rst_n        (rst_n_pin),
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
`endif

    // The lane at 12 offsets keeps the default OFFSETS, the only value a netlist of the lane has
    apl_lane u_lane12 (
        .clk          (clk),
        .rst_n        (rst_n_pin),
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

    // stimulus helpers
    // A simulator may inline module functions at every call with their loops unrolled. As class
    // methods the helpers stay out of line, which keeps the main process quick to compile.
    class stimulus;
        static function apl_tile random_tile();
            apl_tile tile = new();
            for (int r = 0; r < TILE_ROWS; r++)
                tile.row[r] = {$urandom, $urandom, $urandom, $urandom};
            return tile;
        endfunction

        static function apl_template random_template(int care_percent);
            apl_template tmpl = new();
            for (int r = 0; r < 16; r++) begin
                tmpl.pattern[r] = 16'($urandom);
                tmpl.mask[r] = '0;
                for (int j = 0; j < 16; j++)
                    tmpl.mask[r][j] = ($urandom_range(99) < care_percent);
            end
            return tmpl;
        endfunction

        static function void stamp(apl_tile tile, apl_template tmpl, int column, int row, int flips);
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

        // a full-care template cut from the tile, zero past column 127
        static function apl_template template_at(apl_tile tile, int column, int row);
            apl_template tmpl = new();
            for (int r = 0; r < 16; r++) begin
                tmpl.mask[r] = '1;
                for (int j = 0; j < 16; j++)
                    tmpl.pattern[r][j] = (column + j < TILE_COLUMNS) ? tile.row[row + r][column + j] : 1'b0;
            end
            return tmpl;
        endfunction

        // Fill a 17 x 17 block whose pixels repeat to the right (0), down and right (1) or up and
        // right (2), so that a match cut at its corner ties with that neighbor.
        static function void fill_tie(apl_tile tile, int column, int row, int direction);
            bit [63:0] line = {$urandom, $urandom};
            for (int r = 0; r < 17; r++)
                for (int j = 0; j < 17; j++)
                    if (row + r >= 0 && row + r < TILE_ROWS && column + j < TILE_COLUMNS)
                        case (direction)
                            0: tile.row[row + r][column + j] = line[r];
                            1: tile.row[row + r][column + j] = line[r - j + 16];
                            default: tile.row[row + r][column + j] = line[r + j];
                        endcase
        endfunction

        // the template as the shadow holds it after a reset and writes of its first pairs
        static function apl_template first_pairs(apl_template tmpl, int pairs);
            apl_template kept = new();
            for (int r = 0; r < 16; r++) begin
                kept.pattern[r] = (r < 2 * pairs) ? tmpl.pattern[r] : '0;
                kept.mask[r] = (r < 2 * pairs) ? tmpl.mask[r] : '0;
            end
            return kept;
        endfunction
    endclass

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

        // model records of both lanes
        function void predict();
            apl_peak peak16 = search_peak(tile, tmpl, x0, y0, 16);
            apl_peak peak12 = search_peak(tile, tmpl, x0, y0, 12);
            expected_16 = peak16.packed_record();
            expected_12 = peak12.packed_record();
            detail_16 = peak16.describe();
            detail_12 = peak12.describe();
        endfunction
    endclass

    int errors = 0;
    int checked = 0;
    int seed = 1;
    string test = "";
    lane_case cases [$];
    bit streaming_done = 1'b0;
    bit junk = 1'b0;
    bit started = 1'b0;
    int expected_records = 0;

    task automatic fail(string message);
        errors++;
        $display("LANE MISMATCH %s", message);
        $error("%s", message);
    endtask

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
        c.predict();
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
        tile = stimulus::random_tile();
        tmpl = stimulus::random_template(100);
        stimulus::stamp(tile, tmpl, 40 + 12, 60 + 16, 0);
        add_case(new_case("centered", tile, tmpl, 40, 60));

        // seam columns of both lanes
        foreach (SEAM_OFFSETS[k]) begin
            tile = stimulus::random_tile();
            tmpl = stimulus::random_template(90);
            stimulus::stamp(tile, tmpl, 20 + SEAM_OFFSETS[k], 100 + 9, 3);
            add_case(new_case($sformatf("seam x %0d", SEAM_OFFSETS[k]), tile, tmpl, 20, 100));
        end

        // tie across passes: the pass 0 copy wins over the earlier row of pass 1
        tile = stimulus::random_tile();
        tmpl = stimulus::random_template(100);
        stimulus::stamp(tile, tmpl, 10 + 20, 30 + 4, 0);
        stimulus::stamp(tile, tmpl, 10 + 3, 30 + 20, 0);
        add_case(new_case("tie across passes", tile, tmpl, 10, 30));

        // tie in one row from a pattern of period 4
        periodic = stimulus::random_template(100);
        for (int r = 0; r < 16; r++)
            for (int j = 4; j < 16; j++)
                periodic.pattern[r][j] = periodic.pattern[r][j - 4];
        tile = stimulus::random_tile();
        for (int r = 0; r < 16; r++)
            for (int j = 0; j < 20; j++)
                tile.row[50 + 10 + r][30 + 5 + j] = periodic.pattern[r][j % 4];
        add_case(new_case("tie in one row", tile, periodic, 30, 50));

        // exact match at x = 27 and 24 must lose to a weaker one in_band the window
        tile = stimulus::random_tile();
        tmpl = stimulus::random_template(100);
        stimulus::stamp(tile, tmpl, 5 + 27, 80 + 10, 0);
        stimulus::stamp(tile, tmpl, 5 + 8, 80 + 20, 6);
        add_case(new_case("offset 27 never chosen", tile, tmpl, 5, 80));

        // x0 = 89 with zeros beyond column 127 matching at x = 24
        tile = stimulus::random_tile();
        tmpl = stimulus::random_template(100);
        for (int r = 0; r < 16; r++)
            tmpl.pattern[r][15] = 1'b0;
        stimulus::stamp(tile, tmpl, 89 + 24, 120 + 12, 0);
        stimulus::stamp(tile, tmpl, 89 + 14, 120 + 5, 10);
        add_case(new_case("x0 89 past the tile", tile, tmpl, 89, 120));

        // best in the last column, its right neighbors at x = 24 read 0
        tile = stimulus::random_tile();
        tmpl = stimulus::random_template(100);
        stimulus::stamp(tile, tmpl, 60 + 23, 10 + 15, 0);
        add_case(new_case("best at x 23", tile, tmpl, 60, 10));

        // empty mask: every score is 0
        tile = stimulus::random_tile();
        tmpl = stimulus::random_template(0);
        add_case(new_case("flat scores", tile, tmpl, 33, 7));

        // origin x0 = 89 and y0 = 209
        tile = stimulus::random_tile();
        tmpl = stimulus::random_template(80);
        stimulus::stamp(tile, tmpl, 89 + 12, 209 + 30, 2);
        add_case(new_case("corner origin", tile, tmpl, 89, 209));

        // rows of other lanes around the band
        tile = stimulus::random_tile();
        tmpl = stimulus::random_template(70);
        stimulus::stamp(tile, tmpl, 17 + 6, 40 + 25, 4);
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
            tile = stimulus::random_tile();
            tmpl = stimulus::random_template($urandom_range(100, 30));
            stimulus::stamp(tile, tmpl, x0 + $urandom_range(23), y0 + $urandom_range(31), $urandom_range(20));
            c = new_case($sformatf("random %0d", k), tile, tmpl, x0, y0);
            c.rows_before = (k % 2) ? $urandom_range(30) : 0;
            c.rows_after = (k % 3 == 0) ? $urandom_range(30) : 0;
            c.idle_percent = (k == 4) ? 30 : 0;
            add_case(c);
        end
    endtask

    // build the seam cases
    task automatic build_seam_cases();
        string kinds [3] = '{"right", "lower right", "upper right"};
        int tie_columns [2] = '{11, 15};
        apl_tile tile;
        apl_template tmpl;

        // exact match in every window row, on both sides of each lane's seam
        foreach (SEAM_OFFSETS[k])
            for (int y = 0; y < WINDOW_Y; y++) begin
                int x0 = $urandom_range(X0_MAX);
                int y0 = $urandom_range(Y0_MAX);
                tile = stimulus::random_tile();
                tmpl = stimulus::random_template(100);
                stimulus::stamp(tile, tmpl, x0 + SEAM_OFFSETS[k], y0 + y, 0);
                add_case(new_case($sformatf("seam x %0d y %0d", SEAM_OFFSETS[k], y), tile, tmpl, x0, y0));
            end

        // last column of pass 0 tied with its right, lower right or upper right neighbor
        foreach (kinds[kind])
            foreach (tie_columns[k]) begin
                int tie_rows [3] = '{1, 15, 30};
                tie_rows[1] = $urandom_range(29, 2);
                foreach (tie_rows[n]) begin
                    int x0 = $urandom_range(X0_MAX);
                    int y0 = $urandom_range(Y0_MAX);
                    int x = tie_columns[k];
                    int y = tie_rows[n];
                    tile = stimulus::random_tile();
                    stimulus::fill_tie(tile, x0 + x, y0 + y - ((kind == 2) ? 1 : 0), kind);
                    tmpl = stimulus::template_at(tile, x0 + x, y0 + y);
                    add_case(new_case($sformatf("%s tie x %0d y %0d", kinds[kind], x, y), tile, tmpl, x0, y0));
                end
            end
    endtask

    // build the junk cases
    task automatic build_junk_cases();
        apl_tile tile;
        apl_template tmpl;
        lane_case c;

        for (int k = 0; k < 10; k++) begin
            int x0 = $urandom_range(X0_MAX);
            int y0 = $urandom_range(Y0_MAX);
            int x = (k < 4) ? SEAM_OFFSETS[k] : $urandom_range(23);
            tile = stimulus::random_tile();
            tmpl = stimulus::random_template($urandom_range(100, 40));
            stimulus::stamp(tile, tmpl, x0 + x, y0 + $urandom_range(31), $urandom_range(12));
            c = new_case($sformatf("junk %0d", k), tile, tmpl, x0, y0);
            c.rows_before = $urandom_range(20);
            c.rows_after = $urandom_range(20);
            c.idle_percent = $urandom_range(40, 10);
            c.gap_after = $urandom_range(12);
            add_case(c);
        end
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

        // drop a record that a reset cut short
        function void clear();
            beat = 0;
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
        if (rst_n_pin) begin
            message_16 = checker_16.sample(peak_valid_16, peak_data_16);
            message_12 = checker_12.sample(peak_valid_12, peak_data_12);
            if (message_16 != "")
                fail(message_16);
            if (message_12 != "")
                fail(message_12);
        end
        else begin
            checker_16.clear();
            checker_12.clear();
            if (started && (peak_valid_16 !== 1'b0 || peak_valid_12 !== 1'b0))
                fail($sformatf("peak_valid in reset: lane 16 %b, lane 12 %b", peak_valid_16, peak_valid_12));
        end

    function automatic void expect_case(lane_case c);
        if (LANES == 2) begin
            checker_16.expected.push_back(c.expected_16);
            checker_16.detail.push_back(c.detail_16);
        end
        checker_12.expected.push_back(c.expected_12);
        checker_12.detail.push_back(c.detail_12);
        expected_records += LANES;
    endfunction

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

    // write pairs 0 to pairs - 1 ahead of a batch, with idle slots between them in the junk run
    task automatic load_template(apl_template tmpl, int pairs);
        for (int pair = 0; pair < pairs; pair++) begin
            while (junk && $urandom_range(2) == 0) begin
                junk_row();
                idle_template();
                @(posedge clk);
            end
            write_template_pair(tmpl, pair);
            @(posedge clk);
        end
        idle_template();
        @(posedge clk);
    endtask

    // one slot of the template port: the next pair once this batch has swapped, else idle
    task automatic template_slot(apl_template next_tmpl, inout int pair, input bit swapped);
        if (next_tmpl != null && pair < 8 && swapped && (!junk || $urandom_range(1) == 1))
            write_template_pair(next_tmpl, pair++);
        else
            idle_template();
    endtask

    // idle row slots
    task automatic junk_row();
        row_valid <= 1'b0;
        row_first <= 1'($urandom);
        row_pass <= 2'($urandom);
        row_col_16 <= 7'($urandom);
        row_col_12 <= 7'($urandom);
        row_data <= {$urandom, $urandom, $urandom, $urandom};
    endtask

    task automatic idle_row();
        if (junk)
            junk_row();
        else begin
            row_valid <= 1'b0;
            row_first <= 1'b0;
            row_data <= {$urandom, $urandom, $urandom, $urandom};
        end
    endtask

    // stream one batch and load the next template beside it
    // The next template goes in only after this batch has swapped its own in. A batch stopped
    // after stop_after row slots leaves its last row on the inputs.
    task automatic stream_case(lane_case c, apl_template next_tmpl, int stop_after = -1);
        int pair = 0;
        int sent = 0;
        bit swapped = 1'b0;
        for (int p = 0; p < 2; p++) begin
            int first_row = c.y0 - c.rows_before;
            int last_row = c.y0 + BAND_ROWS - 1 + c.rows_after;
            for (int r = first_row; r <= last_row; r++) begin
                bit in_band = (r >= c.y0) && (r < c.y0 + BAND_ROWS) && (r >= 0) && (r < TILE_ROWS);
                if (sent == stop_after)
                    return;
                while (c.idle_percent > 0 && $urandom_range(99) < c.idle_percent) begin
                    idle_row();
                    template_slot(next_tmpl, pair, swapped);
                    @(posedge clk);
                end
                if (junk && !in_band)
                    junk_row();
                else begin
                    row_valid <= in_band;
                    row_first <= in_band && (r == c.y0);
                    row_pass <= 2'(p);
                    row_col_16 <= 7'(c.x0 + p * 16);
                    row_col_12 <= 7'(c.x0 + p * 12);
                    row_data <= (r >= 0 && r < TILE_ROWS) ? c.tile.row[r] : {$urandom, $urandom, $urandom, $urandom};
                end
                template_slot(next_tmpl, pair, swapped);
                @(posedge clk);
                sent++;
                swapped = swapped || (in_band && r == c.y0);
            end
        end

        // finish the next template where the slots left it short
        while (next_tmpl != null && pair < 8) begin
            idle_row();
            write_template_pair(next_tmpl, pair++);
            @(posedge clk);
        end
        row_valid <= 1'b0;
        row_first <= 1'b0;
        idle_template();
    endtask

    // gap between batches
    task automatic idle_cycles(int cycles);
        repeat (cycles) begin
            if (junk) begin
                junk_row();
                idle_template();
            end
            @(posedge clk);
        end
    endtask

    // Assert the reset half a cycle after an edge and release it just after an edge, as the top's
    // reset synchronizer does. Every data input carries junk meanwhile.
    task automatic reset_lanes();
        @(negedge clk);
        rst_n <= 1'b0;
        for (int k = 0; k < RESET_CYCLES; k++) begin
            junk_row();
            idle_template();
            @(posedge clk);
        end
        rst_n <= 1'b1;
        $display("lane bench: reset released");
    endtask

    // batches back to back
    task automatic run_batches();
        load_template(cases[0].tmpl, 8);
        foreach (cases[k]) begin
            $display("lane bench: batch %0d %s x0 %0d y0 %0d", k, cases[k].name, cases[k].x0, cases[k].y0);
            expect_case(cases[k]);
            stream_case(cases[k], (k + 1 < cases.size()) ? cases[k + 1].tmpl : null);
            idle_cycles(cases[k].gap_after);
        end
    endtask

    // Cut a batch short with a reset at six points, then check a batch that would show what
    // the reset left behind: the running best, the window, the record in flight and the shadow
    // template, of which only the pairs written after the reset may count.
    task automatic run_reset();
        string points [6] = '{"window filling", "pass 0", "next template half written",
                              "pass 1", "record in flight", "record beats"};
        for (int k = 0; k < 6; k++) begin
            apl_tile tile = stimulus::random_tile();
            apl_template tmpl = stimulus::random_template(100);
            apl_template next_tmpl = stimulus::random_template(100);
            int x0 = $urandom_range(X0_MAX);
            int y0 = $urandom_range(Y0_MAX);
            int pairs = 8;
            lane_case first;
            lane_case second;

            // strong seam peak in the batch that the reset cuts short
            stimulus::stamp(tile, tmpl, x0 + SEAM_OFFSETS[k % 4], y0 + $urandom_range(31), 0);
            first = new_case("cut short", tile, tmpl, x0, y0);
            $display("lane bench: reset during %s", points[k]);
            load_template(tmpl, 8);
            case (k)
                0: stream_case(first, null, 10);
                1: stream_case(first, null, 40);
                2: stream_case(first, next_tmpl, 5);
                3: stream_case(first, null, BAND_ROWS + 23);
                4: begin
                    stream_case(first, null);
                    repeat (2) @(posedge clk);
                end
                default: begin
                    stream_case(first, null);
                    do @(posedge clk); while (peak_valid_12 !== 1'b1);
                end
            endcase
            reset_lanes();

            // weaker peak after the reset, with some or none of its template written
            tile = stimulus::random_tile();
            tmpl = stimulus::random_template($urandom_range(80, 50));
            x0 = $urandom_range(X0_MAX);
            y0 = $urandom_range(Y0_MAX);
            stimulus::stamp(tile, tmpl, x0 + $urandom_range(23), y0 + $urandom_range(31), $urandom_range(8));
            if (k == 1)
                pairs = 5;
            if (k == 2)
                pairs = 0;
            tmpl = stimulus::first_pairs(tmpl, pairs);
            second = new_case($sformatf("after reset, %0d pairs written", pairs), tile, tmpl, x0, y0);
            second.predict();
            $display("lane bench: batch %s x0 %0d y0 %0d", second.name, x0, y0);
            if (pairs > 0)
                load_template(tmpl, pairs);
            expect_case(second);
            stream_case(second, null);
            idle_cycles(12);
        end
    endtask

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
        void'($value$plusargs("test=%s", test));
        if (test == "")
            $display("lane bench: seed %0d", seed);
        else begin
            $display("lane bench: test %s, seed %0d", test, seed);
            void'($urandom(seed));
        end

        if (test == "")
            build_cases();
        else if (test == "seams")
            build_seam_cases();
        else if (test == "junk") begin
            junk = 1'b1;
            build_junk_cases();
        end
        else if (test != "reset") begin
            $display("lane bench: unknown test %s", test);
            $display("BENCH FAIL");
            $finish;
        end
        if (test != "reset")
            $display("lane bench: %0d batches", cases.size());

        // reset
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        started = 1'b1;

        if (test == "reset")
            run_reset();
        else
            run_batches();
        streaming_done = 1'b1;

        // drain
        repeat (400) @(posedge clk);
        if (checker_16.expected.size() != 0 || checker_12.expected.size() != 0)
            fail($sformatf("records missing: %0d of lane 16, %0d of lane 12", checker_16.expected.size(), checker_12.expected.size()));
        $display("lane bench: %0d records checked, %0d errors", checked, errors);
        if (errors == 0 && checked == expected_records)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
