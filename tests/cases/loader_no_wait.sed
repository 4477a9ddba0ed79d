s/^\( *assign load_go *= \)load_active_q && (!load_wait_q || copied_q\[load_lane_q\]);/\1load_active_q;/
