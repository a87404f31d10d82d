# One supply pad per rail, the south pair, as if the other three pairs were left unbonded, under a
# shift that toggles every flop in every cycle, twice the activity of the 50% pattern.
set pad_pattern u_pads.u_pad_v*_south.u_cell
set power_factor 2.5
