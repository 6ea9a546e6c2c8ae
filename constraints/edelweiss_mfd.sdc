# Clock and port constraints shared by all modes

# Clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel input
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max $input_delay_max $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max $output_delay_max [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# Results
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid tile_done}]
set_input_delay {*}$outside -max $input_delay_max [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max $output_delay_max $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# Scan
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $input_delay_max $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $output_delay_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# SRAM BIST
set bist_inputs [get_ports {bist_en bist_sel[*] bist_a_* bist_b_*} -filter "direction == input"]
set bist_outputs [get_ports {bist_ack bist_a_dout[*] bist_b_dout[*]}]
set_input_delay {*}$outside -max $input_delay_max $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max $output_delay_max $bist_outputs
set_output_delay {*}$outside -min 0.0 $bist_outputs
