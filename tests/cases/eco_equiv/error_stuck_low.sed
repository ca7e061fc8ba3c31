# u_lane_deskew.error takes a constant 0 at its data pin, so stat_deskew_error never rises
/u_lane_deskew\.error\$_DFF_P_ /,/;/s/\.D([^)]*)/.D(1'b0)/
