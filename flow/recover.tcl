# Power recovery on the routed grade: one pass of drive downsizing, legalization and ECO route
source [file join [file dirname [info script]] settings.tcl]

set pass $env(RECOVER_PASS)
set pass_dir $env(RECOVER_DIR)
file mkdir $pass_dir
read_db $env(RECOVER_FROM)

read_timing
set_thread_count [expr {min(8, $env(THREADS))}]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc write_views {} {
  global pass_dir fill_cells
  write_db $pass_dir/5_recover.odb
  filler_placement $fill_cells
  global_connect
  write_def $pass_dir/5_recover.def
}

# Pass 0 is the routed layout as it stands, filled only, so that sign-off reads the start.
if {$pass == 0} {
  write_views
  puts "Recover: pass 0 written unchanged"
  exit
}

# Timing on sign-off's extraction
# The parasitics come from sign-off's run on the layout this pass starts from, so that the
# long nets read as sign-off reads them. They are loaded ahead of the SDC, whose port budgets
# are taken at the mean clock arrival when it is read.
set judged $env(RECOVER_JUDGED)
read_spef -corner slow $judged/parasitics/slow_1p08V_125C.spef
read_spef -corner fast $judged/parasitics/fast_1p32V_m40C.spef
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
set margin $env(RECOVER_MARGIN)
set slow [sta::find_corner slow]
set start_setup [sta::worst_slack -max -corner slow]
set start_hold [sta::worst_slack -min -corner fast]
puts [format "Recover: pass %d from setup %.3f ns at slow, hold %.3f ns at fast, margin %.3f ns" \
  $pass $start_setup $start_hold $margin]

# Held cells
# Drivers of long or heavily loaded nets keep their size, because sign-off reads such nets
# slower than the flow does. Drivers of SRAM inputs keep theirs too, because the SRAMs allow
# 0.595 ns of slew at slow, and one downsized driver broke that at sign-off. Clock tree cells,
# port buffers, spares and dont_touch cells are left alone as well.
set longest_net_um 300.0
set heaviest_load_pf 0.1
set spares [dict create]
set handle [open $reports/spare_cells.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(spare_\S+)\s} $line -> name]} {
    dict set spares $name 1
  }
}
close $handle
if {[dict size $spares] == 0} {
  error "no spare cells read from $reports/spare_cells.txt"
}

# Cells on the paths that failed a first try of this pass
set path_cells [dict create]
if {[info exists env(RECOVER_HELD)]} {
  set handle [open $env(RECOVER_HELD)]
  foreach name [split [string trim [read $handle]] "\n"] {
    dict set path_cells $name 1
  }
  close $handle
  if {[dict size $path_cells] == 0} {
    error "no cells read from $env(RECOVER_HELD)"
  }
}

proc clock_net {net} {
  expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}
}

proc pin_shapes {master pin} {
  set shapes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc smaller_master {master} {
  global db dont_use_cells
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> function drive]} {
    return NULL
  }
  foreach size {8 4 2 1} {
    if {$size >= $drive || "${function}_$size" in $dont_use_cells} {
      continue
    }
    set smaller [$db findMaster ${function}_$size]
    if {$smaller ne "NULL" && [$smaller getWidth] <= [$master getWidth]} {
      return $smaller
    }
  }
  return NULL
}

# Why a cell keeps its size, or an empty string if it may shrink
proc held_reason {inst} {
  global spares path_cells longest_net_um heaviest_load_pf dbu slow
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return not_core
  }
  set smaller [smaller_master $master]
  if {$smaller eq "NULL"} {
    return smallest
  }
  if {[$inst isDoNotTouch]} {
    return dont_touch
  }
  if {[string match port_*_buffer $name]} {
    return port_buffer
  }
  if {[dict exists $spares $name]} {
    return spare
  }
  if {[dict exists $path_cells $name]} {
    return failed_path
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[clock_net $net] && ([$iterm isOutputSignal] || ![$master isSequential])} {
      return clock
    }
    set pin [[$iterm getMTerm] getName]
    if {[clock_net $net] && [pin_shapes $master $pin] ne [pin_shapes $smaller $pin]} {
      return clock
    }
    if {[$iterm isOutputSignal]} {
      set wire [$net getWire]
      if {$wire ne "NULL" && [$wire getLength] > $longest_net_um * $dbu} {
        return long_net
      }
      set load [[sta::find_net [$net getName]] capacitance $slow max]
      if {$load > $heaviest_load_pf * 1e-12} {
        return heavy_load
      }
      foreach sink [$net getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} {
          return sram_input
        }
      }
    }
  }
  return ""
}

# Worst setup slack over the cell's data pins, in ns
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [clock_net $net] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} {
      error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      error "slack of [get_full_name $pin] reads $slack"
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

set held [dict create]
set free {}
foreach inst [$block getInsts] {
  set reason [held_reason $inst]
  if {$reason eq ""} {
    lappend free $inst
  } elseif {$reason ni {not_core smallest}} {
    dict incr held $reason
  }
}
puts "Recover: [llength $free] cells may shrink, held: $held"

# Downsizing
# Each round takes every free cell with slack to spare one drive down, then puts back each cell
# of that round whose slack fell under the margin, until none does. A put-back cell stays at
# its size for the rest of the pass.
set_routing_layers -signal $signal_bottom-$signal_top
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set original [dict create]
set blocked [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set changed [dict create]
  foreach inst $free {
    set name [$inst getName]
    if {[dict exists $blocked $name] || [cell_slack $inst] < $margin} {
      continue
    }
    set master [$inst getMaster]
    set smaller [smaller_master $master]
    if {$smaller eq "NULL"} {
      continue
    }
    if {![dict exists $original $name]} {
      dict set original $name [$master getName]
    }
    dict set changed $name [$master getName]
    $inst swapMaster $smaller
  }
  set put_back 0
  while {[dict size $changed] > 0} {
    set late {}
    dict for {name master} $changed {
      set inst [$block findInst $name]
      if {[cell_slack $inst] < $margin} {
        lappend late $name
      }
    }
    if {[llength $late] == 0} {
      break
    }
    foreach name $late {
      [$block findInst $name] swapMaster [$db findMaster [dict get $changed $name]]
      dict unset changed $name
      dict set blocked $name 1
      if {[dict get $original $name] eq [[[$block findInst $name] getMaster] getName]} {
        dict unset original $name
      }
    }
    incr put_back [llength $late]
  }
  puts [format "Recover: round %d, %d cells one drive down, %d put back, setup %.3f ns" $round \
    [dict size $changed] $put_back [sta::worst_slack -max -corner slow]]
  if {[dict size $changed] == 0} {
    break
  }
}

# Resized cells by kind
set kinds [dict create]
dict for {name master} $original {
  dict incr kinds "$master -> [[[$block findInst $name] getMaster] getName]"
}
set handle [open $pass_dir/resized.txt w]
foreach kind [lsort [dict keys $kinds]] {
  puts $handle [format "%6d  %s" [dict get $kinds $kind] $kind]
}
puts $handle [format "%6d  in all" [dict size $original]]
close $handle
set end_setup [sta::worst_slack -max -corner slow]
set end_hold [sta::worst_slack -min -corner fast]
puts [format "Recover: %d cells resized, setup %.3f ns at slow, hold %.3f ns at fast" \
  [dict size $original] $end_setup $end_hold]
if {[dict size $original] == 0} {
  puts "Recover: pass $pass resized no cell"
  exit
}
# The flow's reading may end a little under the margin, where a path through cells that kept
# their size loads a smaller one. Sign-off's own timing judges the pass.
if {$end_setup < min($start_setup, $margin)} {
  puts [format "Recover: setup %.3f ns in the flow's reading, under the margin of %.3f ns" $end_setup $margin]
}
report_checks -path_delay max -corner slow -group_path_count 10 -format end -sort_by_slack > $pass_dir/timing.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end -sort_by_slack >> $pass_dir/timing.txt

# Legalization
# A smaller drive is never wider, so the resized cells stay where they are. Every other cell
# is locked, so nothing else moves.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ECO route
# Only nets whose pin shapes changed lose their wiring. A clock pin never does, because a cell
# whose clock pin would move is held.
set touched [dict create]
dict for {name master} $original {
  set inst [$block findInst $name]
  set before [$db findMaster $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[pin_shapes $before $pin] ne [pin_shapes [$inst getMaster] $pin]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[clock_net $net]} {
    error "clock net $name would lose its wiring"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Recover: [dict size $touched] nets to route again"
global_route -end_incremental

unset_dont_use $antenna_diode
repair_antennas $antenna_diode -ratio_margin 30
set_dont_use $antenna_diode
check_placement -verbose

proc route_detail {round} {
  global pass_dir signal_bottom signal_top
  tee -variable log [list detailed_route -output_drc $pass_dir/drc_$round.rpt \
    -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top -verbose 1]
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    error "detailed route, round $round, printed no violation count"
  }
  return [lindex $counts end]
}

proc antenna_count {round} {
  global pass_dir
  tee -file $pass_dir/antenna_$round.txt {check_antennas}
  set handle [open $pass_dir/antenna_$round.txt]
  set text [read $handle]
  close $handle
  if {![regexp {Found (\d+) net violations} $text -> count]} {
    error "check_antennas printed no count"
  }
  return $count
}

# Nets routed again can break the antenna rule anew, so repair and route repeat up to three times.
set violations [route_detail 1]
set antennas [antenna_count 1]
for {set round 2} {$round <= 3 && $antennas > 0} {incr round} {
  unset_dont_use $antenna_diode
  repair_antennas $antenna_diode -ratio_margin 30
  set_dont_use $antenna_diode
  set violations [route_detail $round]
  set antennas [antenna_count $round]
}
puts "Recover: $violations router violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  puts "Recover: pass $pass undone, the ECO route left violations"
  exit 1
}

write_views
puts "Recover: pass $pass written"
