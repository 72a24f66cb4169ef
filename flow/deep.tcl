# Deep-capture derivative
# The frame-enable function with 1,024-row captures on three 1024x32 memories, at the 7.30 ns
# core clock on a die of its own, 1334.40 x 2001.60 um. The plan's section "Deep-capture
# derivative" derives every value here; the released levels keep their outline and are untouched.

# Memories
# The capture memories are the 1024x32 macros, 336.46 um high, so the cap_rev corner and the
# capture row grow to that height and the middle band gives up the difference.
lappend sram_masters RM_IHPSG13_1P_1024x32_c2_bm_bist
lappend cell_lefs $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef

# Outline
# The same 10 um margin snapped to sites and rows gives a core of 1314.24 x 1976.94 um, 523
# whole rows. With the east macros flush the west column beside the two-macro rows is 351 um.
set die_width 1334.40
set die_height 2001.60

# Macro rows
# The grid and correlation channels keep the released heights, which leaves the middle band
# about 369 um high.
set frozen_channels {309.83 255.97}

# North and south pins
# North pins keep their order and spacing and move 148.80 um east with the east-anchored
# register file. South pins stay over the west end of the correlation channel, clear of neq.
# core_clk stands over the passage, above the tree's root.
set edge_pin_table [file join [file dirname [info script]] edge_pins_deep.tcl]

# Cell timing views
# Every stage times cells on the flow platform's copy of the Liberty that sign-off reads.
set platform_libs $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_libs(slow) $platform_libs/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typ)  $platform_libs/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast) $platform_libs/sg13g2_stdcell_fast_1p32V_m40C.lib

# Firmware write data
# The register at double drive and a buffer at each group of loads, as on the grade and the
# compact derivative, since its path set the 137 MHz revisions' worst slack.
set write_data_registers {u_regs.wdata_q*}
set write_data_flop sg13g2_sdfrbpq_2
set write_data_buffer sg13g2_buf_4
set write_data_reach 150.0

# Long wires, as on the grade
set max_wire_length 300

# Spare cells, centred on the derivative's own registers
set spare_plan [file join [file dirname [info script]] spare_plan_deep.tcl]

# Clock trees
# The SDC holds clock paths to 0.22 ns at the slow corner, as on the compact derivative. The
# root buffer stands at the core_clk pin, so that no port wire sets the slew at the root, and a
# clock gate whose net misses the slew aim gets a small buffer beside it.
set clock_max_slew 0.22
set clock_max_skew 0.10
set clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_path_slew_limit 0.22
set sram_lead_branch sg13g2_buf_4
set clock_root_at_pin core_clk
set clock_gate_branch_beside 1

# Capture row and unit regions
# The capture memories are written from the middle band (drive samples from the predistorter,
# forward samples from the west pins) and read by the correlation basis there, so the row faces
# the middle band, pins north, as on the compact derivative. The estimator is kept in the middle
# band's upper half, east of the predistorter, so that the placer doesn't split it across the
# capture row, and cap_rev's read-data registers stay beside cap_rev.
set capture_orient MX
set unit_regions {
  {estimator {u_est} middle {0.5 1.0} {0.25 1.0}}
  {rev_read {u_cap.u_mem_rev.read_q} cap_rev {0.0 1.0} {0.0 1.0}}
}

# Routing
set route_extra_rounds 2
