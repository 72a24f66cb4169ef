# Holds the placed design and the flow settings to the floorplan and scan targets
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $build/2_place.odb
if {[info exists env(FLOORPLAN_CHECK_DB)]} {
  set database $env(FLOORPLAN_CHECK_DB)
}
if {![file readable $database]} {
  puts "FAIL: no database at $database"
  exit 1
}
read_db $database
read_timing
read_sdc $env(SDC_FUNC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc pass {message} {
  puts "ok: $message"
}

proc bits {name msb} {
  set names {}
  for {set i $msb} {$i >= 0} {incr i -1} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Targets from the specification, or a derivative's own from the plan's sections "Compact
# derivative" and "Deep-capture derivative". The level is named by the build, never read from
# the flow settings that the check holds to it.
set level released
if {[info exists env(FLOORPLAN_LEVEL)]} {
  set level $env(FLOORPLAN_LEVEL)
}
switch -- $level {
  released {
    set die_target {1185.60 1778.70}
    set utilization_target 52.0
    set utilization_tolerance 1.0
    set column_range {150.0 1e9}
    set band_range {200.0 1e9}
  }
  compact {
    set die_target {1089.60 1634.40}
    set utilization_target 62.6
    set utilization_tolerance 1.5
    set column_range {105.66 106.66}
    set band_range {430.0 445.0}
  }
  deep {
    set die_target {1334.40 2001.60}
    set utilization_target 52.0
    set utilization_tolerance 1.0
    set column_range {350.46 351.46}
    set band_range {360.0 375.0}
  }
  default {
    puts "FAIL: unknown floorplan level '$level'"
    exit 1
  }
}
# Both derivatives turn the capture row to face the middle band (their plan sections, floorplan).
set capture_faces [expr {$level in {compact deep} ? {MX north} : {R0 south}}]
set passage_target 120.0
set channel_targets {309.83 255.97}
set expected_west [concat rev_obs_valid [bits rev_obs_data 23] fwd_obs_valid [bits fwd_obs_data 23] \
  frame_strobe tx_in_valid [bits tx_in_data 31] pa_out_valid [bits pa_out_data 31]]
set expected_orientation {
  u_grid.u_bank0 MX north
  u_grid.u_bank1 MX north
  u_grid.u_bank2 R0 south
  u_grid.u_bank3 R0 south
  u_cap.u_mem_drive CAPTURE
  u_cap.u_mem_fwd CAPTURE
  u_cap.u_mem_rev R0 south
  u_cap.u_mem_neq MX north
}

# Flow settings
foreach {name value} {signal_top Metal5 supply_top TopMetal1 chip_layer TopMetal2 scan_chains_core 7 scan_chains_apb 1
                      macro_halo 10.0 cap_rev_strip 60.0} {
  if {[set $name] ne $value} {
    fail "flow setting $name is [set $name], the target is $value"
  }
}
if {$row_passage != $passage_target} {
  fail "flow setting row_passage is $row_passage, the target is $passage_target"
}
if {[info exists frozen_channels] && $frozen_channels ne $channel_targets} {
  fail "flow setting frozen_channels is {$frozen_channels}, the target is {$channel_targets}"
}
lassign $die_target die_width_target die_height_target
if {abs($die_width - $die_width_target) > 1e-6 || abs($die_height - $die_height_target) > 1e-6} {
  fail "flow sets the die to $die_width x $die_height um, the $level outline is $die_width_target x $die_height_target um"
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_height / $die_width}]
if {abs([microns [$die dx]] - $die_width_target) > 1e-3 || abs([microns [$die dy]] - $die_height_target) > 1e-3} {
  fail [format "die is %.2f x %.2f um, the %s outline is %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] \
    $level $die_width_target $die_height_target]
}
if {abs($aspect - 1.5) > 0.005} {
  fail [format "die is %.2f x %.2f um, aspect %.4f, not 3:2 with the long edges west and east" \
    $die_width $die_height $aspect]
} else {
  pass [format "die %.2f x %.2f um, aspect %.4f" $die_width $die_height $aspect]
}

set area_file $build/reports/floorplan_cell_area_um2.txt
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {![file readable $area_file]} {
  fail "no floorplan cell area in $area_file"
} else {
  set handle [open $area_file]
  set area_text [read $handle]
  close $handle
  if {![regexp {([0-9]+(\.[0-9]+)?)} $area_text -> stdcell_area]} {
    fail "no number in $area_file"
  } else {
    set utilization [expr {100.0 * ($stdcell_area + $macro_area) / $core_area}]
    if {abs($utilization - $utilization_target) > $utilization_tolerance} {
      fail [format "utilization at floorplan %.2f%%, the target is %.0f%% +/- %.0f" \
        $utilization $utilization_target $utilization_tolerance]
    } else {
      pass [format "utilization at floorplan %.2f%%" $utilization]
    }
  }
}

# Macros, orientation and pin sides
proc plain_name {name} {
  return [string map {/ . \\ {}} $name]
}

proc find_macro {name} {
  set found {}
  foreach inst $::macros {
    set plain [plain_name [$inst getName]]
    if {$plain eq $name || [string match "$name.*" $plain]} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_side {inst} {
  set transform [$inst getTransform]
  set sum 0.0
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [$shape getBox]
        $transform apply $rect
        set sum [expr {$sum + ([$rect yMin] + [$rect yMax]) / 2.0}]
        incr count
      }
    }
  }
  set centre [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0}]
  return [expr {$sum / $count < $centre ? "south" : "north"}]
}

if {[llength $macros] != 8} {
  fail "[llength $macros] macros, the floorplan has 8"
}
set expected_orientation [string map [list CAPTURE $capture_faces] $expected_orientation]
foreach {name orientation side} $expected_orientation {
  set found [find_macro $name]
  if {[llength $found] != 1} {
    fail "macro $name: [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  set box($name) [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], the floorplan has $orientation"
  }
  if {[pin_side $inst] ne $side} {
    fail "$name has its pins to the [pin_side $inst], the floorplan faces them $side"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] <= 0 && [$halo yMin] <= 0} {
    fail "$name has no halo"
  }
}

# Channels face each other
if {[array size box] == 8} {
  set checks [list \
    "banks 2 and 3 above banks 0 and 1" [expr {[$box(u_grid.u_bank2) yMin] > [$box(u_grid.u_bank0) yMax] && [$box(u_grid.u_bank3) yMin] > [$box(u_grid.u_bank1) yMax]}] \
    "grid channel at least 150 um" [expr {[microns [expr {[$box(u_grid.u_bank2) yMin] - [$box(u_grid.u_bank0) yMax]}]] >= 150.0}] \
    "cap_rev above banks 2 and 3" [expr {[$box(u_cap.u_mem_rev) yMin] > [$box(u_grid.u_bank3) yMax]}] \
    "capture row above neq" [expr {[$box(u_cap.u_mem_drive) yMin] > [$box(u_cap.u_mem_neq) yMax] && [$box(u_cap.u_mem_fwd) yMin] > [$box(u_cap.u_mem_neq) yMax]}] \
    "grid cluster above capture cluster" [expr {[$box(u_grid.u_bank0) yMin] > [$box(u_cap.u_mem_drive) yMax]}] \
    "east macros against the east edge" [expr {[$core xMax] - [$box(u_grid.u_bank3) xMax] < 50 * $dbu && [$core xMax] - [$box(u_cap.u_mem_fwd) xMax] < 50 * $dbu && [$core xMax] - [$box(u_cap.u_mem_rev) xMax] < 50 * $dbu}] \
    "neq along the south edge" [expr {[$box(u_cap.u_mem_neq) yMin] - [$core yMin] < 50 * $dbu}] \
    "west column of 150 um or more" [expr {[microns [expr {[$box(u_grid.u_bank0) xMin] - [$core xMin]}]] >= 150.0}]]
  # Widths and heights as derived for the level: the column beside the macro rows, less the
  # halo, each row's passage, both channels and the middle band.
  set halo_um $macro_halo
  set column [expr {[microns [expr {[$box(u_grid.u_bank0) xMin] - [$core xMin]}]] - $halo_um}]
  set band [expr {[microns [expr {[$box(u_grid.u_bank0) yMin] - [$box(u_cap.u_mem_drive) yMax]}]]}]
  set checks [lreplace $checks end-1 end]
  lappend checks [format "west column of %.2f um within %.2f to %.2f" $column {*}$column_range] \
    [expr {$column >= [lindex $column_range 0] && $column <= [lindex $column_range 1]}]
  lappend checks [format "middle band of %.2f um within %.2f to %.2f" $band {*}$band_range] \
    [expr {$band >= [lindex $band_range 0] && $band <= [lindex $band_range 1]}]
  foreach {west east} {u_grid.u_bank2 u_grid.u_bank3 u_grid.u_bank0 u_grid.u_bank1 u_cap.u_mem_drive u_cap.u_mem_fwd} {
    set passage [microns [expr {[$box($east) xMin] - [$box($west) xMax]}]]
    lappend checks [format "passage of %.2f um between %s and %s, the target %.1f" $passage $west $east $passage_target] \
      [expr {abs($passage - $passage_target) < 0.5}]
  }
  lassign $channel_targets grid_target correlation_target
  set grid [microns [expr {[$box(u_grid.u_bank2) yMin] - [$box(u_grid.u_bank0) yMax]}]]
  set correlation [microns [expr {[$box(u_cap.u_mem_drive) yMin] - [$box(u_cap.u_mem_neq) yMax]}]]
  lappend checks [format "grid channel of %.2f um, the target %.2f within a row" $grid $grid_target] \
    [expr {abs($grid - $grid_target) < $row_height}]
  lappend checks [format "correlation channel of %.2f um, the target %.2f within a row" $correlation $correlation_target] \
    [expr {abs($correlation - $correlation_target) < $row_height}]
  foreach {name result} $checks {
    if {$result} {
      pass $name
    } else {
      fail "floorplan: not $name"
    }
  }
}

# Keep-outs
proc blocked_in {x0 y0 x1 y1} {
  foreach blockage [$::block getBlockages] {
    set b [$blockage getBBox]
    if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
      return 1
    }
  }
  return 0
}

if {[llength [$block getBlockages]] == 0} {
  fail "no placement blockages"
} elseif {[array size box] == 8} {
  set west [$box(u_grid.u_bank0) xMin]
  set mouths [list \
    "grid channel mouth" [list [expr {$west - 60 * $dbu}] [$box(u_grid.u_bank0) yMax] $west [$box(u_grid.u_bank2) yMin]] \
    "correlation channel mouth" [list [expr {$west - 60 * $dbu}] [$box(u_cap.u_mem_neq) yMax] $west [$box(u_cap.u_mem_drive) yMin]] \
    "cap_rev strip mouth" [list [expr {[$box(u_cap.u_mem_rev) xMin] - 60 * $dbu}] [$box(u_grid.u_bank3) yMax] [$box(u_cap.u_mem_rev) xMin] [$box(u_cap.u_mem_rev) yMin]] \
    "write-back region in the grid channel" [list [$box(u_grid.u_bank0) xMax] [$box(u_grid.u_bank0) yMax] [$box(u_grid.u_bank1) xMin] [$box(u_grid.u_bank2) yMin]] \
    "region beside the register file" [list [$core xMin] [$box(u_grid.u_bank2) yMax] [$box(u_cap.u_mem_rev) xMin] [$core yMax]]]
  foreach {name region} $mouths {
    if {[blocked_in {*}$region]} {
      pass "blockage at the $name"
    } else {
      fail "no blockage at the $name"
    }
  }
}
foreach inst $macros {
  set b [$inst getBBox]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$b xMax] && [$r xMax] > [$b xMin] && [$r yMin] < [$b yMax] && [$r yMax] > [$b yMin]} {
      fail "row [$row getName] runs under [$inst getName]"
      break
    }
  }
}

# Pins
proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    return {}
  }
  set b [[lindex $pins 0] getBBox]
  return [list [$b xMin] [$b yMin] [$b xMax] [$b yMax] [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]]
}

proc pin_edge {bterm} {
  set shape [pin_box $bterm]
  if {$shape eq ""} {
    return none
  }
  lassign $shape x0 y0 x1 y1
  if {$x0 <= [$::die xMin]} {
    return west
  }
  if {$x1 >= [$::die xMax]} {
    return east
  }
  if {$y1 >= [$::die yMax]} {
    return north
  }
  if {$y0 <= [$::die yMin]} {
    return south
  }
  return inside
}

set north_expected [concat apb_psel apb_penable apb_pwrite apb_pready apb_pslverr irq core_clk core_rst_n apb_pclk apb_presetn]
set south_expected [list scan_en test_mode]
for {set i 0} {$i < 8} {incr i} {
  lappend south_expected "scan_in\[$i\]" "scan_out\[$i\]"
}
set west_found {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [pin_edge $bterm]
  set layer [lindex [pin_box $bterm] 4]
  if {$layer ne "" && [$layer getRoutingLevel] > 5} {
    fail "pin $name is on [$layer getName], above Metal5"
  }
  if {[lsearch -exact $expected_west $name] >= 0} {
    set want west
  } elseif {[lsearch -exact $north_expected $name] >= 0 || [regexp {^apb_(paddr|pwdata|prdata)\[} $name]} {
    set want north
  } elseif {[lsearch -exact $south_expected $name] >= 0} {
    set want south
  } else {
    fail "pin $name has no planned edge"
    continue
  }
  if {$edge ne $want} {
    fail "pin $name is on the $edge edge, planned $want"
  }
  if {$edge eq "west"} {
    lappend west_found [list [lindex [pin_box $bterm] 1] $name]
  }
}
set west_order {}
foreach entry [lsort -integer -decreasing -index 0 $west_found] {
  lappend west_order [lindex $entry 1]
}
if {$west_order ne $expected_west} {
  for {set i 0} {$i < [llength $expected_west]} {incr i} {
    if {[lindex $west_order $i] ne [lindex $expected_west $i]} {
      break
    }
  }
  fail "west pin order differs at position [expr {$i + 1}]: [lindex $west_order $i] where [lindex $expected_west $i] belongs"
} else {
  pass "west pin order, [llength $west_order] pins from rev_obs_valid down to pa_out_data\[0\]"
}
if {[array size box] == 8 && [llength $west_found] > 0} {
  set ys [lsort -integer [lmap entry $west_found {lindex $entry 0}]]
  set group_centre [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]
  set band_centre [expr {([$box(u_cap.u_mem_drive) yMax] + [$box(u_grid.u_bank0) yMin]) / 2.0}]
  if {abs($group_centre - $band_centre) > 20 * $dbu} {
    fail [format "west pin group centred at %.1f um, the middle band at %.1f um" [microns $group_centre] [microns $band_centre]]
  } else {
    pass [format "west pin group centred on the middle band (%.1f um)" [microns $band_centre]]
  }
}

# Layers
set top_metal2 [[$db getTech] findLayer TopMetal2]
set guides 0
set high_nets 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top_metal2} {
        fail "supply net [$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    incr guides
    if {[[$guide getLayer] getRoutingLevel] > 5} {
      fail "net [$net getName] is routed on [[$guide getLayer] getName]"
      incr high_nets
      break
    }
  }
}
if {$guides == 0} {
  fail "no global routes to hold to the layer limit"
} elseif {$high_nets == 0} {
  pass "$guides route guides, none above Metal5"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set on_top 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
            set on_top 1
          }
        }
      }
    }
  }
  if {!$on_top} {
    fail "$net_name has no pin on TopMetal1"
  }
}

# Scan chains
# Each chain is followed from its scan input through the scan pins to its scan output,
# passing any buffers that repair put on the way.
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out\\\[*" [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        set loads [concat $loads [scan_loads $output]]
      }
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set core_lengths {}
for {set index 0} {$index < 8} {incr index} {
  set want [expr {$index < 7 ? "core_clk" : "apb_pclk"}]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$index\] is missing or drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end ""
  set last ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail "chain $index: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr length
    set last $object
    set clock [get_full_name [get_property [get_pins "[$object getName]/CLK"] clocks]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      fail "chain $index breaks at [$object getName]"
      break
    }
  }
  set chained [expr {$chained + $length}]
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends at '$end', not scan_out\[$index\]"
  } elseif {$clocks ne [list $want]} {
    fail "chain $index is clocked by '$clocks', planned $want"
  } else {
    pass "chain $index: $length flops on $want"
  }
  if {$index < 7} {
    lappend core_lengths $length
  }
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}
if {[llength $core_lengths] == 7} {
  set sorted [lsort -integer $core_lengths]
  if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
    fail "core_clk chains are not balanced: lengths $core_lengths"
  }
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures in $database"
  exit 1
}
puts "check_floorplan: passed on $database"
