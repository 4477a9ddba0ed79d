# Lane reset stage that passes main_rst_n straight through, one edge early
s/assign rst_out_n = scan_mode ? rst_n : release_q;/assign rst_out_n = scan_mode ? rst_n : rst_n;/
