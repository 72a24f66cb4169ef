# 150 MHz grade

# Macro rows
# The base revision's floorplan derives these from its own netlist (grid channel 309.83 um,
# correlation channel 255.97 um). The grade takes them as they are, so that its macros, pins
# and power grid match the base's and the chip can take either in the same place.
set frozen_channels {309.83 255.97}

# Cell timing views
# Sign-off times the cells on the flow platform's copy of the cell Liberty (revision 0.1.3),
# where each pin's capacitance range is one value. The kit's own files (0.1.4) spread most ranges
# by about a fifth, and the timer takes the top on late paths and the bottom on early ones, which
# read the grade 0.15 ns worse than sign-off on sign-off's own parasitics (r20, recovery passes).
# The grade's stages read the views that judge it. The 137 MHz layouts keep the kit's.
set platform_libs $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_libs(slow) $platform_libs/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typ)  $platform_libs/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast) $platform_libs/sg13g2_stdcell_fast_1p32V_m40C.lib

# SRAM clock lead
# A read at the slow corner takes 5.39 to 5.64 ns with derate, against 6.446 ns of period less
# setup uncertainty, so the SRAMs are clocked further ahead of their pin registers.
set sram_clock_lead 0.35
set sram_lead_steps 3

# Firmware write data
# At 7.30 ns its path to the capture write data kept a single-drive NAND and two single-drive
# synthesis buffers on a wire of over a millimetre (+0.213 ns in release 1.1). The tree is
# rebuilt at placement with the register at double drive and a buffer at each group of loads.
set write_data_registers {u_regs.wdata_q*}
set write_data_flop sg13g2_sdfrbpq_2
set write_data_buffer sg13g2_buf_4
set write_data_reach 150.0

# Long wires
# Sign-off's extraction of a long net behind a single-drive cell came out far slower than the
# flow's, 0.66 ns on one firmware read path, so no wire of over 300 um (about 30 fF by the
# technology LEF's plate and edge values) is left to a small driver.
set max_wire_length 300

# Spare cells
# The same clusters as the base revision's, centred on the grade's own registers
set spare_plan [file join [file dirname [info script]] spare_plan_150.tcl]

# Clock trees
# The SDC holds clock paths to 0.22 ns at the slow corner. The trees are built from the smaller
# buffers at that aim, each clock net's driver is then sized up to its estimate of the limit, and
# an SRAM whose clock pin moved up the tree gets a branch of its own.
set clock_max_slew 0.22

# The new gates took their flops off the free tree, whose leaves then came out about 0.09 ns
# earlier, and the clock net sizing after the build spread the arrivals further, to
# 0.352 ns on the placement estimate against the 0.333 ns skew budget. A tighter bound gives the
# builder room for the sizing (0.212 ns at the same point, with 878 buffers against 866).
set clock_max_skew 0.10
set clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_path_slew_limit 0.22
set sram_lead_branch sg13g2_buf_4

# A net near the top of the core_clk tree can have the largest buffer driving leaves across the
# die and still miss the aim, so such a net is split in two (settings.tcl).
set clock_split_top 1
