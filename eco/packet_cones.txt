u_packet\.r2_data\[(3[2-9]|[4-5][0-9]|6[0-3]|2[45])\]\$.*
u_packet\.error_flags\[[125]\]\$.*
u_packet\.cfg_slip_limit\[\d+\]\$.*
