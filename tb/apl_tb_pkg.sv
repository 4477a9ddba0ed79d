// Top testbench stimulus

package apl_tb_pkg;
    import apl_model::*;

    // register addresses
    localparam bit [7:0] REG_CONTROL = 8'h00;
    localparam bit [7:0] REG_STATUS = 8'h01;
    localparam bit [7:0] REG_BIN_THRESHOLD = 8'h02;
    localparam bit [7:0] REG_SCORE_THRESHOLD = 8'h03;
    localparam bit [7:0] REG_RESIDUAL_LIMIT = 8'h04;
    localparam bit [7:0] REG_ANCHOR_COUNT = 8'h05;
    localparam bit [7:0] REG_TEMPLATE_SELECT = 8'h06;
    localparam bit [7:0] REG_FRAME_COUNT = 8'h08;
    localparam bit [7:0] REG_SEARCH_CYCLES = 8'h09;
    localparam bit [7:0] REG_FIT_CYCLES = 8'h0A;
    localparam bit [7:0] REG_TEMPLATE_PATTERN = 8'h10;
    localparam bit [7:0] REG_TEMPLATE_MASK = 8'h18;
    localparam bit [7:0] REG_ANCHOR_ORIGIN = 8'h20;
    localparam bit [7:0] REG_ANCHOR_DESIGN = 8'h21;

    // a die feature: one template stamped at a tile position
    class feature;
        int template_index;
        int column;
        int row;
        int flips;
    endclass

    // tile of features on a random background
    class scene;
        feature features [$];
        int threshold = 128;
        int background_percent = 50;

        function void add(int template_index, int column, int row, int flips = 0);
            feature f = new();
            f.template_index = template_index;
            f.column = column;
            f.row = row;
            f.flips = flips;
            features.push_back(f);
        endfunction

        function byte unsigned level(bit one);
            if (threshold == 0)
                return 8'($urandom_range(255));
            if (one)
                return 8'($urandom_range(255, threshold));
            return 8'($urandom_range(threshold - 1));
        endfunction

        function apl_tile render(apl_template templates [TEMPLATES]);
            apl_tile tile = new();
            for (int r = 0; r < TILE_ROWS; r++)
                for (int c = 0; c < TILE_COLUMNS; c++)
                    tile.pixel[r][c] = level($urandom_range(99) < background_percent);
            foreach (features[k]) begin
                feature f = features[k];
                for (int r = 0; r < 16; r++)
                    for (int j = 0; j < 16; j++)
                        if (f.row + r < TILE_ROWS && f.column + j < TILE_COLUMNS)
                            tile.pixel[f.row + r][f.column + j] = level(templates[f.template_index].pattern[r][j]);
                for (int k = 0; k < f.flips; k++) begin
                    int r = f.row + $urandom_range(15);
                    int c = f.column + $urandom_range(15);
                    if (r < TILE_ROWS && c < TILE_COLUMNS)
                        tile.pixel[r][c] = level(tile.pixel[r][c] < threshold);
                end
            end
            return tile;
        endfunction
    endclass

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

    function automatic int ceil_div(int numerator, int denominator);
        return (numerator + denominator - 1) / denominator;
    endfunction

    function automatic string describe_beat(int index, bit [31:0] word);
        case (index)
            0: return $sformatf("frame %0d status %0d n %0d accepted %0d used %0d high %0d", word[7:0], word[11:8],
                                word[16:12], word[21:17], word[26:22], word[31:27]);
            1, 2, 3, 4, 5, 6: return $sformatf("coefficient %0d = %0d", index - 1, $signed(word));
            7: return $sformatf("search cycles %0d", word);
            8: return $sformatf("accepted %04h used %04h", word[15:0], word[31:16]);
            default: return $sformatf("anchor %0d u %0d v %0d", index - 9, word[15:0], word[31:16]);
        endcase
    endfunction

endpackage
