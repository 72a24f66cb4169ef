# Kit views, layers and tracks for the layout stages

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

set design tern_dpd
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# Physical views
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend cell_lefs $kit/sg13g2_sram/lef/$master.lef
}

# Timing views by corner
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
set corners {slow fast}
set cell_libs(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typ)  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(typ)  typ_1p20V_25C
set sram_suffix(fast) fast_1p32V_m55C

proc read_physical {} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
}

proc read_timing {} {
  global corners cell_libs sram_suffix sram_masters kit
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_libs($corner)
    foreach master $sram_masters {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram_suffix($corner).lib
    }
  }
}

# Wire parasitics
# Taken from the technology LEF's sheet values on a middle layer of each direction pair, so
# that estimates before extraction use the same numbers the kit states.
proc set_wire_parasitics {} {
  set_wire_rc -signal -layers {Metal2 Metal3}
  set_wire_rc -clock -layers {Metal4 Metal5}
}

# Cell choices
set site CoreSite
set row_height 3.78
set site_width 0.48
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_antennanp}

# Routing layers
set signal_bottom Metal2
set signal_top Metal5
set supply_top TopMetal1
set chip_layer TopMetal2

# Tracks on the cells' own grid, so pins land on tracks
proc make_block_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Floorplan
# The outline is frozen at the RTL freeze. Its derivation stays in the plan.
set die_width 1185.60
set die_height 1778.70
set core_margin 10.0
set macro_halo 10.0
set row_passage 120.0
set west_column_least 150.0
set cap_rev_strip 60.0
set grid_channel_least 150.0
set correlation_channel_least 100.0
set channel_density 0.60
set grid_channel_units {u_grid.g_bank u_grid.u_interp u_grid.u_blend}
set correlation_channel_units {u_cap}
set mouth_depth 40.0
set mouth_density 40
set spare_density 75
set spare_plan [file join [file dirname [info script]] spare_plan.tcl]

# Power grid
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 75.6
set macro_strap_width 4.0

# Placement
set place_density 0.60
# Longest wire that electrical repair leaves without a buffer, in um, where 0 sets no limit
set max_wire_length 0
set routing_adjustment {Metal2 0.35 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set scan_chains_core 7
set scan_chains_apb 1

# Ports
proc bus_bits {name msb} {
  set bits {}
  for {set i $msb} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West edge from north to south, in the order of the converter interface's pins
set west_pins [concat \
  rev_obs_valid [bus_bits rev_obs_data 23] \
  fwd_obs_valid [bus_bits fwd_obs_data 23] \
  frame_strobe \
  tx_in_valid [bus_bits tx_in_data 31] \
  pa_out_valid [bus_bits pa_out_data 31]]
set north_pins [concat apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 15] [bus_bits apb_pwdata 31] \
  [bus_bits apb_prdata 31] apb_pready apb_pslverr irq core_clk core_rst_n apb_pclk apb_presetn]
set south_pins [concat scan_en test_mode [bus_bits scan_in 7] [bus_bits scan_out 7]]
set west_pin_pitch 3.36
set west_layer Metal3
set edge_layer Metal4

# Clock tree
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters stay at 8 sinks. A limit
# on the distance between tree buffers made the tree 24 levels deep (3.4 ns of latency), so
# the builder spaces them itself and gets the stronger buffers alone.
set clock_cluster_size 8
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_max_skew 0.15
# Sign-off holds clock pins to 150 ps at the typical corner, where a tree built for 200 ps at
# the slow corner reached 157 ps.
set clock_max_slew 0.16
# Separate cells for the leaf drivers and the upper levels, where a grade sets them
set clock_tree_cells {}
# A grade with a clock-path slew limit in its SDC sizes the tree to it after the build
set clock_path_slew_limit 0
set clock_slew_routed_factor 1.45
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_lead_branch ""
set port_buffer sg13g2_buf_4
set sram_clock_lead 0.10
set sram_lead_steps 2
set spare_leaf_sinks 6
set spare_leaf_clock core_clk
set setup_margin_cts 0.10
set hold_margin 0.05
set sram_hold_uncertainty 0.10

# Global and detailed routing
# The passages between macro pairs need nearly every Metal2 and Metal4 track. On the
# NUM_ORDERS = 3 netlist, with 0.1 left off Metal2 and Metal3, seven gcell edges in the
# bank0-bank1 passage were still one track over, so no layer is derated for the route itself.
set route_adjustment {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
# A metal-only ECO routes its nets on Metal2 and Metal3 alone, so that Via3 and every layer
# above keep their masks.
set eco_route_top Metal3
# Detailed routing starts only from a global route with setup at least this close to met
set route_setup_floor -0.30
# Sign-off times the slow corner on its own extraction at maximum RC. Long nets of weak drivers
# came out about 19% heavier there than in the flow's extraction, and a path that met by 0.34 ns
# here missed by 0.18 ns there, so the repair on extracted wires keeps 0.6 ns in hand, and room
# on slew and load as well.
set setup_margin_route 0.60
set electrical_margin 20
set antenna_diode sg13g2_antennanp
set rcx_rules platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# North and south pins
# They come from a table, so that they stay where the chip joins them when the netlist changes.
# The base revision, its ECO revisions and the grade take the base floorplan's of release 1.1; a
# derivative's own file names its own table.
set edge_pin_table [file join [file dirname [info script]] edge_pins.tcl]

# Clock drivers at the largest size
# With clock_split_top set, a clock net whose driver is already the largest buffer and still over
# the slew aim is split: a buffer one size smaller on the driver's input net, beside it, takes
# the loads on the far side of it.
set clock_split_top 0

# Speed grade
# A grade's own file sets the values in which its layout differs from the base revision's.
if {[info exists env(FLOW_GRADE_SETTINGS)]} {
  source $env(FLOW_GRADE_SETTINGS)
}
