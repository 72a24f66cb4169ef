# Clocks of the unbalanced-tree case, at the block's periods
create_clock -name core_clk -period 7.30 [get_ports core_clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
