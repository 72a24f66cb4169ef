# Rounding ECO logic, synthesized alone

# Clocks
# Both registers run on core_clk in the layout. The ports stand for registers of the base
# layout, so each budget is what is left of the core_clk period around the added cells.
create_clock -name blend_clk -period 7.30 [get_ports blend_clk]
create_clock -name regs_clk -period 7.30 [get_ports regs_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]

# Write-back channel
# The blend result leaves its register about 0.7 ns after the edge at the slow corner, and
# the write-data multiplexer, the register's setup and the clock skew take about 1.6 ns after
# the rounding. The output budget is set 2.6 ns tighter than that, because synthesis sees
# short wires while the cells end up spread through the fill. With the plain budget it built
# a ripple carry that missed by more than 5 ns once routed. The rounded bits drive only
# the ECO's own buffers, which the layout places among the write-data multiplexers.
set_input_delay -clock blend_clk 0.9 [get_ports {full_re[*] full_im[*] write_valid}]
set_output_delay -clock blend_clk 4.2 [get_ports {round_re[*] round_im[*]}]

# Register file
set_input_delay -clock regs_clk 5.0 [get_ports status_sat_hold]
set_output_delay -clock regs_clk 0.8 [get_ports status_sat_next]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 6 [current_design]
