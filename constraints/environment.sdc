# BOARD
set bidirectional [get_ports {phy_ctl[*] phy_d[*]}]
set inputs_only [get_ports -filter "direction == input"]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs_only
# A bidirectional pin carries the 10 pF of its own output, which a buf_4 driving cell would also have
# to charge as an input source. These pins get the edge of a buf_4 into one pad input instead.
set_input_transition 0.3 $bidirectional
set_load 10.0 [all_outputs]

# DESIGN RULES
set_max_fanout 8 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
