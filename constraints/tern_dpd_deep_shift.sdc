# Tern-DPD deep-capture derivative, scan shift mode

# Clocks
# Both clocks come from the tester at 25 MHz during shift.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock-path slew at the slow corner, as in the functional mode
set_max_transition 0.22 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds test mode and the scan enable high, so the reset synchronizers are bypassed,
# every clock gate is open and the flops take their scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while it shifts, because an asserted reset would
# clear the chains through the synchronizer bypass.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports apb_presetn]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk: stream ports, scan chains 0 to 6, core reset
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {tx_in_valid tx_in_data[*] frame_strobe fwd_obs_valid fwd_obs_data[*] rev_obs_valid rev_obs_data[*] core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {pa_out_valid pa_out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# apb_pclk: APB, interrupt, scan chain 7, APB reset
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn scan_in[7]}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[7]}]
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Crossings between apb_pclk and core_clk
# No chain crosses between the domains, so the only paths between them are the functional
# crossings, which carry nothing during shift. They keep the functional bound, and lose the
# hold check because the two trees are not balanced against each other.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Asynchronous crossing, bounded by the set_max_delay above
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Same bound in the other direction
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Asynchronous crossing, bounded by the set_max_delay above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
