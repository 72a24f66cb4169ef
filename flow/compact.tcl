# Compact derivative
# The 150 MHz grade's RTL at the 7.30 ns core clock on a die of its own, 1089.60 x 1634.40 um,
# 15.6% smaller than the released revisions'. The plan's section "Compact derivative" derives
# every value here; the released levels keep the specification's outline and are untouched.

# Outline
# The same 10 um margin snapped to sites and rows gives a core of 1069.44 x 1610.28 um. The
# macro field keeps its arrangement with the east macros flush, so the 96 um of width comes
# out of the west column (202.16 to 106.16 um) and the 144 um of height out of the middle band.
set die_width 1089.60
set die_height 1634.40
set west_column_least 100.0

# Macro rows
# The grid and correlation channels keep the released heights: their logic already sits at
# about 66% on the rows that the flow leaves them there.
set frozen_channels {309.83 255.97}

# North and south pins
# North pins keep their order and spacing and move 96 um west with the east-anchored register
# file that they serve. South pins stay over the west end of the correlation channel, clear of
# neq. core_clk stands over the passage, above the tree's root.
set edge_pin_table [file join [file dirname [info script]] edge_pins_compact.tcl]

# Cell timing views
# As the grade's: every stage times cells on the flow platform's copy of the Liberty that
# sign-off reads.
set platform_libs $env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set cell_libs(slow) $platform_libs/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typ)  $platform_libs/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast) $platform_libs/sg13g2_stdcell_fast_1p32V_m40C.lib

# Firmware write data
# The register at double drive and a buffer at each group of loads, as on the grade, since its
# path set the 137 MHz revisions' worst slack.
set write_data_registers {u_regs.wdata_q*}
set write_data_flop sg13g2_sdfrbpq_2
set write_data_buffer sg13g2_buf_4
set write_data_reach 150.0

# Long wires, as on the grade
set max_wire_length 300

# Spare cells, centred on the derivative's own registers
set spare_plan [file join [file dirname [info script]] spare_plan_compact.tcl]

# Placement density
# Set from the standard-cell density on the rows that the floorplan leaves (the plan's
# section "Compact derivative", placement).
set place_density 0.75

# Clock trees
# The SDC holds clock paths to 0.22 ns at the slow corner, as on the grade, and the gates of the
# grade's RTL take the same tighter bound on the builder. The root buffer stands at the
# core_clk pin, so that no port wire sets the slew at the root.
set clock_max_slew 0.22
set clock_max_skew 0.10
set clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_path_slew_limit 0.22
set sram_lead_branch sg13g2_buf_4
set clock_root_at_pin core_clk
# A clock gate has one size, and the estimator window gate stood 184 um from the top buffer of
# its branch, whose input then read 0.232 ns at slow. Such a gate gets a small buffer beside it.
set clock_gate_branch_beside 1

# Capture row and unit regions (floorplan attempt 5 of run r22)
# With the released arrangement the placer split the estimator and then the correlation basis
# across the capture row, and the nets between their halves, about 150 to 220, overflowed the
# capture row's passage (attempts 1 to 4). The capture memories are written from the middle band
# (drive samples from the predistorter, forward samples from the west pins) and read by the
# basis there, so the row faces the middle band, pins north, and its pin registers sit beside
# their logic. The estimator is kept in the middle band's upper half, east of the predistorter,
# and cap_rev's read-data registers beside cap_rev, whose read took 5.40 ns of the period.
set capture_orient MX
set unit_regions {
  {estimator {u_est} middle {0.5 1.0} {0.25 1.0}}
  {rev_read {u_cap.rev_q} cap_rev {0.0 1.0} {0.0 1.0}}
}

# Routing
# A third round of repair on extracted wires left setup at -0.23 ns in one run, on a blend path
# whose repaired net the ECO route detoured, so up to two more rounds run while setup misses.
set route_extra_rounds 2
