# Tern-DPD deep-capture derivative, functional mode

# Clocks
create_clock -name core_clk -period 7.30 [get_ports core_clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock-path slew at the slow corner. Sign-off allows 150 ps on clock pins at the typical
# corner, where slews come out about 0.65 of the slow corner's.
set_max_transition 0.22 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls are held off in functional mode, so the scan muxes, the clock-gate test
# enables and the reset bypasses carry no paths here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk: transmit samples and frame strobe
set core_outside [at_mean_arrival core_clk]
set transmit_inputs [get_ports {tx_in_valid tx_in_data[*] frame_strobe}]
set_input_delay {*}$core_outside -max 2.6 $transmit_inputs
set_input_delay {*}$core_outside -min 0.0 $transmit_inputs

# core_clk: observation samples
set observation_inputs [get_ports {fwd_obs_valid fwd_obs_data[*] rev_obs_valid rev_obs_data[*]}]
set_input_delay {*}$core_outside -max 3.3 $observation_inputs
set_input_delay {*}$core_outside -min 0.0 $observation_inputs

# core_clk: PA drive out
set drive_outputs [get_ports {pa_out_valid pa_out_data[*]}]
set_output_delay {*}$core_outside -max 2.9 $drive_outputs
set_output_delay {*}$core_outside -min 0.0 $drive_outputs

# apb_pclk: APB and interrupt
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports
# Chains 0 to 6 run on core_clk and chain 7 on apb_pclk. The flops' scan inputs keep their
# setup and hold checks with scan_en at 0, so the chain ends need a budget here too. The
# chains carry nothing in this mode, and we give them 3 ns on core_clk and 10 ns on apb_pclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# core_clk: capture memory reads
# The 1024x32 macros give read data 7.14 to 7.45 ns after the clock at the slow corner, against
# the 7.30 ns period, so each read takes two macro cycles. The wrapper loads read_q two edges
# after the read, with the macro disabled at the edge between. The wrapper's own assertions check
# this in every simulation of the derivative, the sign-off bench's included, and the testbench's
# read checker, bound into every wrapper in the team's simulator (make deep-sim), checks it again.
# Only each macro's clock pin to its own read_q data pins gets the second cycle, and hold stays on
# the launch edge.
set drive_read_clock [get_pins u_cap.u_mem_drive.u_macro/A_CLK]
set drive_read_data [get_pins u_cap.u_mem_drive.read_q*/D]
set fwd_read_clock [get_pins u_cap.u_mem_fwd.u_macro/A_CLK]
set fwd_read_data [get_pins u_cap.u_mem_fwd.read_q*/D]
set rev_read_clock [get_pins u_cap.u_mem_rev.u_macro/A_CLK]
set rev_read_data [get_pins u_cap.u_mem_rev.read_q*/D]
# Two-cycle read of the drive capture, asserted by the wrapper and the read checker
set_multicycle_path 2 -setup -from $drive_read_clock -to $drive_read_data
# Hold of the drive capture's read on the launch edge
set_multicycle_path 1 -hold -from $drive_read_clock -to $drive_read_data
# Two-cycle read of the forward capture, asserted by the wrapper and the read checker
set_multicycle_path 2 -setup -from $fwd_read_clock -to $fwd_read_data
# Hold of the forward capture's read on the launch edge
set_multicycle_path 1 -hold -from $fwd_read_clock -to $fwd_read_data
# Two-cycle read of the reverse capture, asserted by the wrapper and the read checker
set_multicycle_path 2 -setup -from $rev_read_clock -to $rev_read_data
# Hold of the reverse capture's read on the launch edge
set_multicycle_path 1 -hold -from $rev_read_clock -to $rev_read_data

# Crossings between apb_pclk and core_clk
# The clocks are asynchronous. The bridge holds address, data and direction stable while the
# request level crosses, and the core holds read data and the error bit while the
# acknowledge crosses back, so every path between the domains is either a synchronizer
# input or held data. Each is bounded to one core_clk period so that the held words settle
# before the receiving synchronizer can release them, and the hold check is removed.
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Asynchronous crossing, bounded by the set_max_delay above
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Same bound for the acknowledge level, its tag, read data, error bit and interrupt level
set_max_delay 7.30 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Asynchronous crossing, bounded by the set_max_delay above
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# Asynchronous resets
# Both resets are asserted asynchronously and released through synchronizers in their own
# domain. They are bounded like the crossings and lose the hold check.
set reset_inputs [get_ports {core_rst_n apb_presetn}]

# core_rst_n also feeds the D pins of its two synchronizers, which the timer counts as
# unconstrained endpoints while the port has no clock. It gets a zero delay on core_clk for
# that alone, and the set_max_delay below still binds every path from it.
set_input_delay {*}$core_outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_max_delay 7.30 -ignore_clock_latency -from $reset_inputs
# Asynchronous reset inputs, bounded by the set_max_delay above
set_false_path -hold -from $reset_inputs
