# One supply pad per rail, the south pair, as if the other three pairs were left unbonded.
set pad_pattern u_pads.u_pad_v*_south.u_cell
