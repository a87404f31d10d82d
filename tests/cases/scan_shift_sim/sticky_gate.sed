/ \\u_clk\.u_fall_latch /,/;$/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
