# Lane reset stage without its scan_mode bypass
s/assign rst_out_n = scan_mode ? rst_n : release_q;/assign rst_out_n = release_q;/
