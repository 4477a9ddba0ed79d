s/disable iff (scan_mode || !main_rst_n) \$rose(main_rst_n) |=>/disable iff (scan_mode) $rose(main_rst_n) |=>/
