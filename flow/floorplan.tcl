# Floorplan, macros, pins, scan flops and power grid
source [file join [file dirname [info script]] settings.tcl]

read_physical
read_timing
read_verilog $env(NETLIST)
link_design $design
read_sdc $env(SDC_FUNC)
set_wire_parasitics

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap_down {value pitch {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

proc snap_up {value pitch {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}

# Netlists flatten hierarchy with '.' or '/', sometimes escaped, and the SRAM wrapper adds a
# level of its own below the name that the floorplan uses.
proc plain_name {name} {
  return [string map {/ . \\ {}} $name]
}

proc find_macro {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [plain_name [$inst getName]]
    if {[[$inst getMaster] isBlock] && ($inst_name eq $name || [string match "$name.*" $inst_name])} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances match"
  }
  return [lindex $found 0]
}

# Synthesis keeps the hierarchical names of registers and gates only, and names the logic
# between them anew. The logic of a unit is therefore taken as its named cells together with the
# unnamed cells in their fan-in, up to the next register, macro or named cell.
proc module_area {prefixes} {
  set area 0.0
  foreach inst [unit_cells $prefixes] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc unit_cells {prefixes} {
  set seen [dict create]
  set queue {}
  foreach inst [$::block getInsts] {
    set name [plain_name [$inst getName]]
    foreach prefix $prefixes {
      if {![[$inst getMaster] isBlock] && [regexp "^[string map {. {\.}} $prefix]\[.\[\]" $name]} {
        dict set seen $inst 1
        lappend queue $inst
        break
      }
    }
  }
  if {[llength $queue] == 0} {
    error "no cells of $prefixes in the netlist"
  }
  set cells {}
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $seen $source]} {
          continue
        }
        set source_master [$source getMaster]
        if {[$source_master isBlock] || [$source_master isSequential] ||
            [string first . [plain_name [$source getName]]] >= 0} {
          continue
        }
        dict set seen $source 1
        lappend queue $source
      }
    }
  }
  return $cells
}

# Core and die size
set area_file $build/synth/stdcell_area_um2.txt
if {![file readable $area_file]} {
  error "missing $area_file"
}
set handle [open $area_file]
set area_text [read $handle]
close $handle
if {![regexp {([0-9]+(\.[0-9]+)?)} $area_text -> stdcell_area]} {
  error "no area in $area_file"
}

# Every flop is swapped for its larger scan twin below, so the core is sized for the scan
# netlist. Without this the starting utilization came out near 56% instead of 52%.
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_df} [$master getName]]} {
    set twin [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
    if {$twin eq "NULL"} {
      error "no scan flop for [$master getName]"
    }
    set scan_growth [expr {$scan_growth + [microns [$twin getWidth]] * [microns [$twin getHeight]] \
      - [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "Floorplan: scan flops add %.0f um2 to the synthesized %.0f um2" $scan_growth $stdcell_area]
set stdcell_area [expr {$stdcell_area + $scan_growth}]
set handle [open $reports/floorplan_cell_area_um2.txt w]
puts $handle [format "%.1f" $stdcell_area]
close $handle

set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 SRAM macros, found [llength $macros]"
}

# Frozen outline
set core_x0 [snap_up $core_margin $site_width]
set core_y0 [snap_up $core_margin $row_height]
set core_x1 [expr {$core_x0 + [snap_down [expr {$die_width - 2 * $core_x0}] $site_width]}]
set core_y1 [expr {$core_y0 + [snap_down [expr {$die_height - 2 * $core_y0}] $row_height]}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set utilization [expr {($stdcell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Floorplan: standard cells %.0f um2, macros %.0f um2" $stdcell_area $macro_area]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * $utilization}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
make_block_tracks
set core_box [$block getCoreArea]
if {abs([microns [$core_box xMin]] - $core_x0) > 1e-3 || abs([microns [$core_box yMin]] - $core_y0) > 1e-3 ||
    abs([microns [$core_box xMax]] - $core_x1) > 1e-3 || abs([microns [$core_box yMax]] - $core_y1) > 1e-3} {
  error "the core was snapped away from the planned one"
}

# Macro rows
set bank0 [find_macro u_grid.u_bank0]
set bank1 [find_macro u_grid.u_bank1]
set bank2 [find_macro u_grid.u_bank2]
set bank3 [find_macro u_grid.u_bank3]
set cap_drive [find_macro u_cap.u_mem_drive]
set cap_fwd [find_macro u_cap.u_mem_fwd]
set cap_rev [find_macro u_cap.u_mem_rev]
set neq [find_macro u_cap.u_mem_neq]

set bank_width [microns [[$bank0 getMaster] getWidth]]
set bank_height [microns [[$bank0 getMaster] getHeight]]
set capture_height [microns [[$cap_drive getMaster] getHeight]]
set cap_rev_height [microns [[$cap_rev getMaster] getHeight]]
set neq_width [microns [[$neq getMaster] getWidth]]
set neq_height [microns [[$neq getMaster] getHeight]]

# Least width: west column, halo, two macros and their passage
set least_width [expr {$west_column_least + $macro_halo + 2 * $bank_width + $row_passage}]
puts [format "Floorplan: least core width %.2f um, derived core width %.2f um" $least_width $core_width]

# The east macros stand flush with the core edge. A halo there only made a narrow gap that the
# router used as a north-south path and overflowed.
set east_x [snap_down [expr {$core_x1 - $bank_width}] $site_width]
set west_x [snap_down [expr {$east_x - $row_passage - $bank_width}] $site_width]
set neq_x [snap_down [expr {$core_x1 - $neq_width}] $site_width]
set west_column [expr {$west_x - $macro_halo - $core_x0}]
if {$core_width < $least_width} {
  puts [format "Floorplan: core is %.2f um short of the least width, west column narrowed to %.2f um" \
    [expr {$least_width - $core_width}] $west_column]
}
# The column carries the APB, reset and clock routes north to south beside the macro field.
if {$west_column < 80.0} {
  error [format "west column of %.2f um leaves too little for its routes" $west_column]
}
puts [format "Floorplan: west column %.2f um" $west_column]

# Channel heights follow the logic that sits in them, at the channel density.
set row_width [expr {2 * $bank_width + $row_passage}]
set grid_logic [module_area $grid_channel_units]
set grid_channel [expr {max($grid_channel_least, $grid_logic / $channel_density / $row_width)}]
set cap_logic [module_area $correlation_channel_units]
set correlation_channel [expr {max($correlation_channel_least, $cap_logic / $channel_density / $row_width)}]

# A speed grade takes the base revision's channels, so that its macros stand where the base's do
if {[info exists frozen_channels]} {
  lassign $frozen_channels grid_channel correlation_channel
  puts [format "Floorplan: channels frozen at %.2f um (grid) and %.2f um (correlation)" $grid_channel $correlation_channel]
}
puts [format "Floorplan: grid logic %.0f um2, grid channel %.2f um" $grid_logic $grid_channel]
puts [format "Floorplan: capture logic %.0f um2, correlation channel %.2f um" $cap_logic $correlation_channel]

# Rows from the north edge down, then from the south edge up
set cap_rev_y [snap_down [expr {$core_y1 - $cap_rev_height}] $row_height $core_y0]
set upper_bank_y [snap_down [expr {$cap_rev_y - $cap_rev_strip - $bank_height}] $row_height $core_y0]
set lower_bank_y [snap_down [expr {$upper_bank_y - $grid_channel - $bank_height}] $row_height $core_y0]
set neq_y [snap_up $core_y0 $row_height $core_y0]
set capture_y [snap_up [expr {$neq_y + $neq_height + $correlation_channel}] $row_height $core_y0]
set middle_band [expr {$lower_bank_y - $capture_y - $capture_height}]
puts [format "Floorplan: middle band %.2f um" $middle_band]
if {$middle_band < 200.0} {
  error [format "middle band of %.2f um is too low for the predistorter" $middle_band]
}

# The capture row faces its channel (R0, pins south) unless a layout turns it to the middle band.
set capture_orient [expr {[info exists capture_orient] ? $capture_orient : "R0"}]
set placements [list \
  $cap_rev   $east_x $cap_rev_y    R0 \
  $bank2     $west_x $upper_bank_y R0 \
  $bank3     $east_x $upper_bank_y R0 \
  $bank0     $west_x $lower_bank_y MX \
  $bank1     $east_x $lower_bank_y MX \
  $cap_drive $west_x $capture_y    $capture_orient \
  $cap_fwd   $east_x $capture_y    $capture_orient \
  $neq       $neq_x  $neq_y        MX]
foreach {inst x y orientation} $placements {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name [$inst getName] -halo [list $macro_halo $macro_halo]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "Macro %-28s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Macro legality
foreach {inst x y orientation} $placements {
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    error "[$inst getName] is [$inst getOrient], planned $orientation"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
      [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "[$inst getName] lies outside the core"
  }
  set step [[$db getTech] getManufacturingGrid]
  if {[$box xMin] % $step != 0 || [$box yMin] % $step != 0} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + 1}]

# Capped density
# The detailed placer takes a partial blockage as a full one, so a cap is made of whole rows
# instead: rows of the box are blocked, spread evenly, until only the capped share stays open.
proc cap_density {name box percent} {
  lassign $box x0 y0 x1 y1
  set y0 [snap_up $y0 $::row_height $::core_y0]
  set y1 [snap_down $y1 $::row_height $::core_y0]
  set rows [expr {int(round(($y1 - $y0) / $::row_height))}]
  set open 0
  for {set row 0} {$row < $rows} {incr row} {
    set bottom [expr {$y0 + $row * $::row_height}]
    if {floor(($row + 1) * $percent / 100.0) > floor($row * $percent / 100.0)} {
      incr open
      continue
    }
    # Inset from the row edges, or the placer also takes the open rows beside it as blocked.
    create_blockage -region [list $x0 [expr {$bottom + 0.2}] $x1 [expr {$bottom + $::row_height - 0.2}]]
  }
  puts [format "Capped %-20s %4.0f %4.0f %4.0f %4.0f: %d of %d rows open, cap %d%%" \
    $name $x0 $y0 $x1 $y1 $open $rows $percent]
  puts $::region_file [format "%-20s %8.2f %8.2f %8.2f %8.2f %3d" [string map {" " _} $name] $x0 $y0 $x1 $y1 $percent]
}

set region_file [open $reports/capped_regions.txt w]
puts $region_file "# Capped-density regions, written by flow/floorplan.tcl"
puts $region_file "# name  x0 y0 x1 y1 (um)  cap (%)"

# Channel mouths
# Kept thin so that the routes can enter each channel from the west.
set upper_bank_top [expr {$upper_bank_y + $bank_height}]
set lower_bank_top [expr {$lower_bank_y + $bank_height}]
set capture_top [expr {$capture_y + $capture_height}]
set neq_top [expr {$neq_y + $neq_height}]
cap_density "grid mouth" [list [expr {$west_x - $mouth_depth}] $lower_bank_top $west_x $upper_bank_y] \
  $mouth_density
cap_density "correlation mouth" [list [expr {$west_x - $mouth_depth}] $neq_top $west_x $capture_y] \
  $mouth_density
cap_density "cap_rev mouth" [list [expr {$east_x - $mouth_depth}] $upper_bank_top $east_x $cap_rev_y] \
  $mouth_density

# Passages
# The passage between the two macros of a row carries the north-south routes past the macro
# field, so it holds no cells.
foreach {row_y height} [list $upper_bank_y $bank_height $lower_bank_y $bank_height $capture_y $capture_height] {
  create_blockage -region [list [expr {$west_x + $bank_width}] $row_y $east_x [expr {$row_y + $height}]]
}

# Room for the write-back change
# The rounding change must place its cells without moving others. A quarter of the rows at the
# write-back stage and beside the register file are blocked, and the placer then leaves these
# regions well below the density of the logic around them.
set passage_centre [expr {$west_x + $bank_width + $row_passage / 2.0}]
set channel_centre [expr {($lower_bank_top + $upper_bank_y) / 2.0}]
set spare_height [expr {min(150.0, $upper_bank_y - $lower_bank_top - 2 * $macro_halo)}]
cap_density "write-back stage" [list [expr {$passage_centre - 60}] [expr {$channel_centre - $spare_height / 2}] \
  [expr {$passage_centre + 60}] [expr {$channel_centre + $spare_height / 2}]] $spare_density
cap_density "register file" [list [expr {$east_x - $macro_halo - 160}] [expr {$upper_bank_top + $macro_halo}] \
  [expr {$east_x - $macro_halo - 40}] [expr {$core_y1 - $macro_halo}]] $spare_density
close $region_file

# West pins, centred on the middle band
set band_centre [expr {($capture_top + $lower_bank_y) / 2.0}]
set west_span [expr {([llength $west_pins] - 1) * $west_pin_pitch}]
set pin_y [snap_down [expr {$band_centre + $west_span / 2.0}] 0.42]
set order_file [open $reports/west_pin_order.txt w]
puts $order_file "# West-edge pin order, north to south, written by flow/floorplan.tcl"
puts $order_file "# position  port  layer  y_um"
set position 1
foreach pin $west_pins {
  if {[$block findBTerm $pin] eq "NULL"} {
    error "port $pin is missing from the netlist"
  }
  place_pin -pin_name $pin -layer $west_layer -location [list 0 $pin_y] -force_to_die_boundary
  puts $order_file [format "%3d  %-16s  %-6s  %.2f" $position $pin $west_layer $pin_y]
  set pin_y [expr {$pin_y - $west_pin_pitch}]
  incr position
}
close $order_file

# North and south pins
# North pins stay clear of cap_rev and south pins clear of neq, because no signal
# crosses a macro north to south.
# Every level places them from its table (settings.tcl); the pin placer serves a floorplan that has
# none yet, from which scripts/edge_pins.py writes one.
if {[info exists edge_pin_table]} {
  source $edge_pin_table
  foreach entry $edge_pins {
    lassign $entry side pin layer x y width height
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height] \
      -force_to_die_boundary
  }
  puts "Floorplan: [llength $edge_pins] north and south pins from $edge_pin_table"
} else {
  set_io_pin_constraint -pin_names $north_pins \
    -region top:[expr {$core_x0 + 20}]-[expr {$east_x - $macro_halo - 20}]
  set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[expr {$core_x0 + 20}]-[expr {min($west_x, $neq_x) - $macro_halo - 20}]
  place_pins -hor_layers $west_layer -ver_layers $edge_layer -exclude left:* -exclude right:* \
    -min_distance 2 -min_distance_in_tracks
}

foreach pin [concat $north_pins $south_pins] {
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    error "port $pin is missing from the netlist"
  }
}

# Scan flops
# Done before the power grid, so that the new cells are on the grid's connections. Each flop
# takes its scan twin, with the enable on scan_en and the scan input left for stitching.
set scan_enable_term [$block findBTerm scan_en]
set scan_enable [$scan_enable_term getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_term connect $scan_enable
}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set swapped 0
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  set twin [$db findMaster [regsub {^sg13g2_} $master_name sg13g2_s]]
  if {$twin eq "NULL"} {
    error "no scan flop for $master_name ([$inst getName])"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops are left without scan"
}
puts "Scan: $swapped flops replaced by their scan twins"

# Unit regions
# A layout may keep a unit's registers and the logic in their fan-in inside part of one band, so
# that the placer doesn't split the unit across a macro row. The placer closes a region to every
# other cell, clock and repair buffers too, so a region is laid as stripes of rows with free rows
# between them, where the buffers of its cells can stand. Each entry names the region, its units,
# its band, and its span as shares of the band's height (south to north) and of the core's width
# (west to east). It is made after the scan swap, which replaces every flop.
set band_boxes [dict create \
  grid [list $core_x0 [expr {$lower_bank_top + $macro_halo}] $core_x1 [expr {$upper_bank_y - $macro_halo}]] \
  middle [list $core_x0 [expr {$capture_top + $macro_halo}] $core_x1 [expr {$lower_bank_y - $macro_halo}]] \
  correlation [list $core_x0 [expr {$neq_top + $macro_halo}] $core_x1 [expr {$capture_y - $macro_halo}]] \
  cap_rev [list $east_x [expr {$upper_bank_top + $macro_halo}] $core_x1 [expr {$cap_rev_y - $macro_halo}]]]
set unit_regions [expr {[info exists unit_regions] ? $unit_regions : {}}]
set region_stripe_rows [expr {[info exists region_stripe_rows] ? $region_stripe_rows : 10}]
set region_gap_rows [expr {[info exists region_gap_rows] ? $region_gap_rows : 2}]
foreach entry $unit_regions {
  lassign $entry name units band y_span x_span
  if {![dict exists $band_boxes $band]} {
    error "unit region $name: no band '$band'"
  }
  lassign [dict get $band_boxes $band] bx0 by0 bx1 by1
  set x0 [snap_up [expr {$bx0 + [lindex $x_span 0] * ($bx1 - $bx0)}] $site_width $core_x0]
  set x1 [snap_down [expr {$bx0 + [lindex $x_span 1] * ($bx1 - $bx0)}] $site_width $core_x0]
  set y0 [snap_up [expr {$by0 + [lindex $y_span 0] * ($by1 - $by0)}] $row_height $core_y0]
  set y1 [snap_down [expr {$by0 + [lindex $y_span 1] * ($by1 - $by0)}] $row_height $core_y0]
  set region [odb::dbRegion_create $block "region_$name"]
  $region setRegionType INCLUSIVE
  set stripes 0
  set open_area 0.0
  for {set y $y0} {$y + $row_height <= $y1 + 1e-6} {set y [expr {$y + ($region_stripe_rows + $region_gap_rows) * $row_height}]} {
    set top [expr {min($y1, $y + $region_stripe_rows * $row_height)}]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($top * $dbu)}]
    set open_area [expr {$open_area + ($x1 - $x0) * ($top - $y)}]
    incr stripes
  }
  set group [odb::dbGroup_create $region "region_$name"]
  set cells {}
  foreach inst [unit_cells $units] {
    if {[$inst getGroup] eq "NULL"} {
      lappend cells $inst
    }
  }
  set area 0.0
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "Region %-10s %7.1f %7.1f %7.1f %7.1f: %d stripes of %.0f um2, %d cells of %s, %.0f um2, %.1f%%" \
    $name $x0 $y0 $x1 $y1 $stripes $open_area [llength $cells] $units $area [expr {100.0 * $area / $open_area}]]
}

# Spare cells
# Clusters sit where the registers that late changes touch lie in the release 1.0 layout. Gate
# inputs and unused flop pins go to the cluster's own tie cells, at most eight pins a tie, and
# the gate outputs stay open. Each cluster takes two rows, flops below and gates above, at the
# free place nearest its centre. Gates and ties are dont_touch. The flops can't be, since the
# tree builder stops on a dont_touch flop, so every spare cell is fixed in place instead.
source $spare_plan
set spare_flops {flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1}
set spare_gates {
  inv sg13g2_inv_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1
  mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_2 tiehi sg13g2_tiehi tielo0 sg13g2_tielo
  tielo1 sg13g2_tielo
}
set spare_ties {
  flop0 {D tielo0 RESET_B tiehi} flop1 {D tielo0 RESET_B tiehi}
  inv {A tielo0} nor2 {A tielo0 B tielo0} buf {A tielo0}
  nand2 {A tiehi B tiehi} oai21 {A1 tiehi A2 tiehi B1 tiehi}
  aoi21 {A1 tielo1 A2 tielo1 B1 tielo1} mux2 {A0 tielo1 A1 tielo1 S tielo1} xor2 {A tielo1 B tielo1}
}
set tie_outputs {tiehi L_HI tielo0 L_LO tielo1 L_LO}

proc row_width {kinds} {
  set width 0
  foreach {kind master} $kinds {
    incr width [[$::db findMaster $master] getWidth]
  }
  return $width
}

# Free space: rows as cut around the macros, less blockages and clusters already placed
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_holds {y x0 x1} {
  if {![dict exists $::row_spans $y]} {
    return ""
  }
  foreach span [dict get $::row_spans $y] {
    lassign $span start end orient
    if {$start <= $x0 && $x1 <= $end} {
      return $orient
    }
  }
  return ""
}

proc area_free {x0 y0 x1 y1} {
  foreach box $::taken {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set core_x0_dbu [expr {round($core_x0 * $dbu)}]
set core_y0_dbu [expr {round($core_y0 * $dbu)}]
set cluster_width [expr {max([row_width $spare_flops], [row_width $spare_gates])}]
set cluster_gap [expr {2 * $site_dbu}]
set step [expr {10 * $site_dbu}]
set core_clock [[$block findBTerm core_clk] getNet]
set spare_list [open $reports/spare_cells.txt w]
puts $spare_list "# Spare cells as placed by flow/floorplan.tcl: name master x y (um) orientation"
set spare_count 0
set spare_area 0.0
set spare_keep {}

foreach cluster $spare_clusters {
  lassign $cluster region index centre_x centre_y
  set prefix "spare_${region}_$index"
  set cx [expr {round($centre_x * $dbu)}]
  set cy [expr {round($centre_y * $dbu)}]
  set base_row [expr {round(double($cy - $core_y0_dbu) / $row_dbu)}]
  set base_x [expr {$core_x0_dbu + round(double($cx - $cluster_width / 2 - $core_x0_dbu) / $site_dbu) * $site_dbu}]

  # Nearest free place, tried in rings of growing distance
  set candidates {}
  for {set dr -40} {$dr <= 40} {incr dr} {
    for {set dx -30} {$dx <= 30} {incr dx} {
      lappend candidates [list [expr {abs($dr) * $row_dbu + abs($dx) * $step}] $dr $dx]
    }
  }
  set found ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance dr dx
    set x0 [expr {$base_x + $dx * $step}]
    set x1 [expr {$x0 + $cluster_width}]
    set y0 [expr {$core_y0_dbu + ($base_row + $dr) * $row_dbu}]
    set lower [row_holds $y0 $x0 $x1]
    set upper [row_holds [expr {$y0 + $row_dbu}] $x0 $x1]
    if {$lower ne "" && $upper ne "" && [area_free [expr {$x0 - $cluster_gap}] $y0 [expr {$x1 + $cluster_gap}] [expr {$y0 + 2 * $row_dbu}]]} {
      set found [list $x0 $y0 $lower $upper]
      break
    }
  }
  if {$found eq ""} {
    error "no free place for spare cluster $prefix near $centre_x $centre_y"
  }
  lassign $found x0 y0 lower upper
  lappend taken [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + 2 * $row_dbu}]]

  # Cells
  set cells [dict create]
  foreach {kinds y orient} [list $spare_flops $y0 $lower $spare_gates [expr {$y0 + $row_dbu}] $upper] {
    set x $x0
    foreach {kind master_name} $kinds {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {![string match flop* $kind]} {
        lappend spare_keep $inst
      }
      dict set cells $kind $inst
      puts $spare_list [format "%-28s %-18s %9.3f %9.3f %s" [$inst getName] $master_name [microns $x] [microns $y] $orient]
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr spare_count
      incr x [$master getWidth]
    }
  }

  # Ties and connections
  set tie_nets [dict create]
  foreach {kind pin} $tie_outputs {
    set net [odb::dbNet_create $block "${prefix}_$kind"]
    [[dict get $cells $kind] findITerm $pin] connect $net
    dict set tie_nets $kind $net
  }
  foreach {kind pins} $spare_ties {
    foreach {pin tie} $pins {
      [[dict get $cells $kind] findITerm $pin] connect [dict get $tie_nets $tie]
    }
  }
  foreach kind {flop0 flop1} {
    set flop [dict get $cells $kind]
    [$flop findITerm CLK] connect $core_clock
    [$flop findITerm SCE] connect $scan_enable
  }
}
close $spare_list
puts [format "Spares: %d cells in %d clusters, %.0f um2" $spare_count [llength $spare_clusters] $spare_area]
set stdcell_area [expr {$stdcell_area + $spare_area}]
set handle [open $reports/floorplan_cell_area_um2.txt w]
puts $handle [format "%.1f" $stdcell_area]
close $handle
puts [format "Floorplan: utilization with the spares %.2f%%" \
  [expr {100.0 * ($stdcell_area + $macro_area) / ($core_width * $core_height)}]]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Core grid
# The rails drop straight to TopMetal1. Metal1 and Metal5 both run east to west and can't be
# joined by vias, so Metal5 straps are laid only where they cross the SRAMs' Metal4 pins and
# the rest of Metal5 stays free for signals.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_top
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# One TopMetal1 strap runs down the middle of the passage, whose short rails have no other.
add_pdn_stripe -grid core -layer $supply_top -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {round(100.0 * fmod($passage_centre - $core_x0, $top_strap_pitch)) / 100.0}]
add_pdn_connect -grid core -layers [list Metal1 $supply_top]

# Macro grids
# Metal5 is the only signal layer over the SRAMs, so each gets one strap on its VDD! band, one
# on its VDDARRAY! band and one VSS strap beside each. The bands come from the pin shapes as
# placed, which puts them the other way up on the mirrored macros.
# VDD! also has a few full-height shapes, so the band is the span that most of its shapes share.
proc pin_band {inst pin_name} {
  set mterm [[$inst getMaster] findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "[$inst getName] has no pin $pin_name"
  }
  set transform [$inst getTransform]
  array set count {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "Metal4"} {
        continue
      }
      set rect [$shape getBox]
      $transform apply $rect
      set span [list [$rect yMin] [$rect yMax]]
      if {![info exists count($span)]} {
        set count($span) 0
      }
      incr count($span)
    }
  }
  set band {}
  set most 0
  foreach span [array names count] {
    if {$count($span) > $most} {
      set most $count($span)
      set band $span
    }
  }
  if {$band eq ""} {
    error "[$inst getName] pin $pin_name has no Metal4 shape"
  }
  return [list [microns [lindex $band 0]] [microns [lindex $band 1]]]
}

set macro_straps {}
foreach inst $macros {
  set name [$inst getName]
  set grid_name "sram_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set inst_y [microns [[$inst getBBox] yMin]]
  set inst_top [microns [[$inst getBBox] yMax]]
  set straps {}
  foreach pin {VDD! VDDARRAY!} {
    lassign [pin_band $inst $pin] low high
    if {$high - $low < 2 * $macro_strap_width + 2.0} {
      error "$name $pin band of [expr {$high - $low}] um is too low for its straps"
    }
    # Power strap at the band's middle, ground strap just below it (above it when mirrored)
    set middle [expr {($low + $high) / 2.0}]
    set ground [expr {[$inst getOrient] eq "MX" ? $middle + $macro_strap_width + 1.0 : $middle - $macro_strap_width - 1.0}]
    lappend straps VDD $middle VSS $ground
  }
  define_pdn_grid -macro -name $grid_name -instances [list "^[string map [list . {\.}] $name]\$"] \
    -grid_over_boundary -halo [list $macro_halo $macro_halo]
  foreach {net centre} $straps {
    set offset [expr {round(100.0 * ($centre - $inst_y)) / 100.0}]
    add_pdn_stripe -grid $grid_name -layer Metal5 -width $macro_strap_width -pitch [expr {$inst_top - $inst_y}] \
      -offset $offset -nets $net -number_of_straps 1
  }
  add_pdn_connect -grid $grid_name -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid_name -layers [list Metal5 $supply_top]
  lappend macro_straps $inst $straps
}

pdngen

# Every macro band must now carry its strap.
foreach {inst straps} $macro_straps {
  foreach {net centre} $straps {
    set found 0
    set box [$inst getBBox]
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
          continue
        }
        set y0 [microns [$wire yMin]]
        set y1 [microns [$wire yMax]]
        if {$y0 <= $centre && $centre <= $y1 && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]} {
          set found 1
        }
      }
    }
    if {!$found} {
      error [format "%s: no %s strap at y = %.2f" [$inst getName] $net $centre]
    }
  }
}

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Spare gates and ties are kept once all their pins are connected, and so are the revision
# field's tie cells, which repair would otherwise merge with their neighbours.
foreach inst [$block getInsts] {
  if {[string match {u_regs.u_revision.*} [string map {\\ {}} [$inst getName]]]} {
    lappend spare_keep $inst
  }
}
if {[llength $spare_keep] != [expr {11 * [llength $spare_clusters] + 16}]} {
  error "expected the spare gates and ties and 16 revision ties to keep, found [llength $spare_keep]"
}
foreach inst $spare_keep {
  $inst setDoNotTouch 1
}

# Room on the rows that the floorplan leaves: rows less their blocked parts, against the cells
# that placement must fit there. The placement density is set from this figure.
set open_area 0.0
set boxes {}
foreach blockage [$block getBlockages] {
  set b [$blockage getBBox]
  lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
}
foreach row [$block getRows] {
  set r [$row getBBox]
  set area [expr {double([$r xMax] - [$r xMin]) * ([$r yMax] - [$r yMin])}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {min($bx1, [$r xMax]) - max($bx0, [$r xMin])}]
    set dy [expr {min($by1, [$r yMax]) - max($by0, [$r yMin])}]
    if {$dx > 0 && $dy > 0} {
      # A blocked row is blocked over its full height, though its blockage is inset.
      set area [expr {$area - double($dx) * ([$r yMax] - [$r yMin])}]
    }
  }
  set open_area [expr {$open_area + $area / ($dbu * $dbu)}]
}
set handle [open $reports/floorplan_rows.txt w]
puts $handle [format "open rows %.0f um2\nstandard cells with scan and spares %.0f um2\ndensity on open rows %.2f%%" \
  $open_area $stdcell_area [expr {100.0 * $stdcell_area / $open_area}]]
close $handle
puts [format "Floorplan: %.0f um2 of standard cells on %.0f um2 of open rows, %.2f%%" \
  $stdcell_area $open_area [expr {100.0 * $stdcell_area / $open_area}]]

report_design_area
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
