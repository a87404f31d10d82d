# STREAM INPUTS
set stream_inputs [get_ports {sin0_data[*] sin0_valid sin0_start sin1_data[*] sin1_valid sin1_start}]
set_input_delay -clock sys_clk -max 10.0 $stream_inputs
set_input_delay -clock sys_clk -min 2.0 $stream_inputs

# STREAM OUTPUTS
set stream_outputs [get_ports {sin0_ready sin1_ready sout0_data[*] sout0_valid sout0_start sout1_data[*] sout1_valid sout1_start}]
set_output_delay -clock sys_clk -max 8.345 $stream_outputs
set_output_delay -clock sys_clk -min 0.0 $stream_outputs
