/ \\u_pads\.scan_out_q\[5\]_reg /,/;$/ s/\.SCD([^)]*)/.SCD(1'b0)/
