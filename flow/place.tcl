# Global placement, scan chains, legalization, timing and a first global route
source [file join [file dirname [info script]] settings.tcl]

read_db $build/1_floorplan.odb
read_timing

# Constraints
# Any pattern that matches nothing fails the stage.
tee -variable sdc_log [list read_sdc $env(SDC_FUNC)]
set unmatched {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {^\[WARNING STA-[0-9]+\].*(not found|does nothing)} $line]} {
    lappend unmatched $line
  }
}
set_wire_parasitics

set threads [expr {min(8, $env(THREADS))}]
set_thread_count $threads
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom-$signal_top
foreach {layer adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global placement
# scan_en is kept out of the placer's repairs, because it gets a tree of its own after stitching.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
# Flops are split by clock, each domain into chains of nearly equal length, and each chain
# snakes through one horizontal stripe of the core so that its wires stay short.
set domains(core_clk) {}
set domains(apb_pclk) {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $pin] != 1} {
    error "no clock pin on [$inst getName]"
  }
  set clocks [get_full_name [get_property $pin clocks]]
  if {[llength $clocks] != 1 || ![info exists domains($clocks)]} {
    error "[$inst getName] is clocked by '$clocks', not by one of core_clk and apb_pclk"
  }
  lassign [$inst getLocation] x y
  lappend domains($clocks) [list $x $y $inst]
}

# Serpentine order through a set of flops. The bands are about sqrt(2A/n) tall, which keeps
# the chain near its shortest for flops spread over an area A.
proc snake {flops} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 0}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - [lindex $ys 0])}]
  set band [expr {max(round($::row_height * $::dbu), round(sqrt(2.0 * $area / max(1, [llength $flops]))))}]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {([lindex $flop 1] - [lindex $ys 0]) / $band}] $flop
  }
  set ordered {}
  set forward 1
  foreach key [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 0 [dict get $bands $key]]
    if {!$forward} {
      set members [lreverse $members]
    }
    set ordered [concat $ordered $members]
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc split_chains {flops count} {
  set sorted [lsort -integer -index 1 $flops]
  set total [llength $sorted]
  set chains {}
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($total * ($i + 1)) / $count}]
    lappend chains [snake [lrange $sorted $start [expr {$end - 1}]]]
    set start $end
  }
  return $chains
}

# A chain must not end on the first stage of a synchronizer, which is a flop fed by another
# clock or held at a constant (the reset synchronizer). A constant can reach D through a tie
# cell, which the timer gives as a start point without a clock, so a start without a clock
# counts as a constant.
proc first_stage {inst clock} {
  set name [$inst getName]
  set starts [get_fanin -to [get_pins "$name/D"] -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 1
  }
  foreach start $starts {
    set clocks [get_property $start clocks]
    if {[llength $clocks] == 0 || [lsearch -exact [get_full_name $clocks] $clock] < 0} {
      return 1
    }
  }
  return 0
}

# A flop whose reset pin is tied off keeps an unknown value through reset. The tie can sit
# behind buffers and inverter pairs that repair put on its net.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set source ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set source [$driver getInst]
      }
    }
    if {$source eq ""} {
      return 1
    }
    set master [[$source getMaster] getName]
    if {[string match "sg13g2_tie*" $master]} {
      return 0
    }
    if {![string match "sg13g2_buf*" $master] && ![string match "sg13g2_inv*" $master]} {
      return 1
    }
    set net [[$source findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc chain_end {inst clock} {
  return [expr {![first_stage $inst $clock] && [has_reset $inst]}]
}

set chains {}
foreach chain [split_chains $domains(core_clk) $scan_chains_core] {
  lappend chains core_clk $chain
}
foreach chain [split_chains $domains(apb_pclk) $scan_chains_apb] {
  lappend chains apb_pclk $chain
}
if {[llength $chains] != 16} {
  error "expected 8 scan chains, built [expr {[llength $chains] / 2}]"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes the tie cell left on a scan output that is now stitched.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

set chain_report [open $reports/scan_chains.txt w]
puts $chain_report [format "%-6s %-9s %7s %10s  %-40s %s" chain clock length "wire (um)" first last]
set index 0
foreach {clock chain} $chains {
  set members {}
  foreach flop $chain {
    lappend members [lindex $flop 2]
  }
  # Move a synchronizer first stage, or a flop without reset, off the end of the chain. The
  # last flop drives scan_out, which must be known after reset in functional mode.
  set last [expr {[llength $members] - 1}]
  if {![chain_end [lindex $members $last] $clock]} {
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
      if {[chain_end [lindex $members $k] $clock]} {
        break
      }
    }
    if {$k < 0} {
      error "scan chain $index has no flop that can end it"
    }
    set tail [lindex $members $last]
    lset members $last [lindex $members $k]
    lset members $k $tail
  }

  set scan_in_term [$block findBTerm "scan_in\[$index\]"]
  set scan_out_term [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in_term eq "NULL" || $scan_out_term eq "NULL"} {
    error "scan ports of chain $index are missing"
  }
  set previous [$scan_in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in_term connect $previous
  }
  foreach inst $members {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst Q]
  }
  # The port keeps the buffer that drove its constant, now fed by the last flop of the chain.
  set port_net [$scan_out_term getNet]
  set port_buffer {}
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
  }
  if {$port_buffer ne ""} {
    set buffer_input [$port_buffer findITerm A]
    set constant [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$constant ne "NULL"} {
      remove_dangling $constant
    }
  } else {
    $scan_out_term disconnect
    $scan_out_term connect $previous
    if {$port_net ne "NULL"} {
      remove_dangling $port_net
    }
  }

  set wire 0
  for {set k 1} {$k < [llength $members]} {incr k} {
    lassign [[lindex $members [expr {$k - 1}]] getLocation] x0 y0
    lassign [[lindex $members $k] getLocation] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts $chain_report [format "%-6d %-9s %7d %10.0f  %-40s %s" $index $clock [llength $members] \
    [microns $wire] [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
close $chain_report

# Scan enable tree
# Sinks are split in halves by location until each group fits the fanout limit, and each group
# gets a buffer at its centre.
set scan_fanout 8
set scan_buffer sg13g2_buf_4

proc split_groups {items size} {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set left [expr {($count * ($groups / 2)) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$left - 1}]] $size] \
                 [split_groups [lrange $sorted $left end] $size]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
unset_dont_touch [get_nets scan_en]
set sink_pins {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sink_pins $iterm
    $iterm disconnect
  }
}
puts "Scan: [llength $sink_pins] enable pins"
set sinks {}
foreach iterm $sink_pins {
  lassign [[$iterm getInst] getLocation] x y
  lappend sinks [list $x $y $iterm]
}
set level 0
set buffer_count 0
set buffer_master [$db findMaster $scan_buffer]
while {[llength $sinks] > $scan_fanout} {
  set drivers {}
  set group_index 0
  foreach group [split_groups $sinks $scan_fanout] {
    set name "scan_en_tree_${level}_$group_index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr group_index
    incr buffer_count
  }
  set sinks $drivers
  incr level
}
foreach sink $sinks {
  [lindex $sink 2] connect $scan_enable
}
puts "Scan: enable tree of $buffer_count buffers in $level levels"
global_connect

# Firmware write data
# The write-data register sits in the register file by the north edge and feeds write data
# in the grid and capture units across the die. Synthesis buffered it with single-drive cells
# that knew nothing of distance, and repair kept them on the long wires. Where a setting names
# such registers, each is taken at double drive, its synthesis buffers go, and every group of
# loads away from it gets a buffer of its own at the group's centre.
if {[info exists write_data_registers]} {
  set strong_flop [$db findMaster $write_data_flop]
  set group_buffer [$db findMaster $write_data_buffer]
  set reach [expr {round($write_data_reach * $dbu)}]

  proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    return $loads
  }

  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $write_data_registers [string map {\\ {}} [$inst getName]]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "no register matches $write_data_registers"
  }

  set removed 0
  set added 0
  foreach register $registers {
    $register swapMaster $strong_flop
    set net [[$register findITerm Q] getNet]

    # Synthesis buffers, flattened into the register's own net
    set found 1
    while {$found} {
      set found 0
      foreach iterm [net_loads $net] {
        set load [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
          set output [[$load findITerm X] getNet]
          foreach sink [net_loads $output] {
            $sink disconnect
            $sink connect $net
          }
          odb::dbInst_destroy $load
          odb::dbNet_destroy $output
          incr removed
          set found 1
        }
      }
    }

    # Groups of loads within reach of each other
    lassign [$register getLocation] origin_x origin_y
    set groups {}
    foreach iterm [net_loads $net] {
      lassign [[$iterm getInst] getLocation] x y
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] gx gy members
        if {abs($x - $gx) + abs($y - $gy) <= $reach} {
          lappend members [list $x $y $iterm]
          set count [llength $members]
          set gx [expr {$gx + ($x - $gx) / $count}]
          set gy [expr {$gy + ($y - $gy) / $count}]
          lset groups $index [list $gx $gy $members]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $x $y [list [list $x $y $iterm]]]
      }
    }

    # A buffer for each group out of reach of the register
    set index 0
    foreach group $groups {
      lassign $group gx gy members
      if {abs($gx - $origin_x) + abs($gy - $origin_y) <= $reach} {
        continue
      }
      set name "[string map {\\ {} . _ [ _ ] _ \$ _} [$register getName]]_group_$index"
      set buffer [odb::dbInst_create $block $group_buffer $name]
      set group_net [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $group_net
      [$buffer findITerm A] connect $net
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      $buffer setLocation $gx $gy
      $buffer setPlacementStatus PLACED
      incr index
      incr added
    }
  }
  puts "Write data: [llength $registers] registers at $write_data_flop, $removed synthesis buffers removed,\
    $added group buffers added"
  global_connect
}

# Legal placement and electrical repair
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
global_connect
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 50 -format end -sort_by_slack \
  > $reports/2_place_timing.txt
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} >> $reports/2_place_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack >> $reports/2_place_timing.txt
tee -variable worst_slack {report_worst_slack -max -digits 3}
tee -variable total_slack {report_tns -max -digits 3}
tee -variable hold_slack {report_worst_slack -min -digits 3}
set summary [open $reports/2_place_timing_summary.txt w]
puts $summary "placement estimate, setup at slow, hold at fast with ideal clocks"
puts $summary [string trim $worst_slack]
puts $summary [string trim $total_slack]
puts $summary [string trim $hold_slack]
close $summary

# Constraint gaps
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
tee -file $reports/2_place_check_setup.txt {check_setup -verbose}
set gaps {}
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    lappend gaps $message
  }
}

# Global route and overflow per channel
tee -variable place_route_log [list global_route -congestion_report_file $reports/2_place_congestion.rpt \
  -allow_congestion -verbose]
estimate_parasitics -global_routing
tee -variable routed_slack {report_worst_slack -max -digits 3}
tee -variable routed_total {report_tns -max -digits 3}
set summary [open $reports/2_place_timing_summary.txt a]
puts $summary "global-route estimate, setup at slow"
puts $summary [string trim $routed_slack]
puts $summary [string trim $routed_total]
close $summary

source [file join [file dirname [info script]] channels.tcl]
set router_total [router_overflow $place_route_log $reports/2_place_congestion.rpt]
lassign [report_channel_overflow $reports/2_place_congestion.rpt $reports/2_place_overflow.txt] \
  total_overflow design_overflow
if {$design_overflow != $router_total} {
  error "congestion markers add up to $design_overflow tracks, the router's table to $router_total"
}

# Density in the capped regions
set region_file [open $reports/capped_regions.txt]
set density_report [open $reports/2_place_density.txt w]
puts $density_report [format "%-20s %5s %7s" region cap placed]
foreach line [split [read $region_file] "\n"] {
  if {[regexp {^#} $line] || [llength $line] != 6} {
    continue
  }
  lassign $line name x0 y0 x1 y1 cap
  set left [expr {round($x0 * $dbu)}]
  set bottom [expr {round($y0 * $dbu)}]
  set right [expr {round($x1 * $dbu)}]
  set top [expr {round($y1 * $dbu)}]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set ibox [$inst getBBox]
    set w [expr {min([$ibox xMax], $right) - max([$ibox xMin], $left)}]
    set h [expr {min([$ibox yMax], $top) - max([$ibox yMin], $bottom)}]
    if {$w > 0 && $h > 0} {
      set area [expr {$area + [microns $w] * [microns $h]}]
    }
  }
  puts $density_report [format "%-20s %4d%% %6.1f%%" $name $cap \
    [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}
close $region_file
close $density_report

# Static IR drop with default activity
# Sign-off judges the drop with the workload's activity. This figure, at the slow corner and
# fed at the TopMetal1 straps, is what the number of Metal5 straps over the SRAMs rests on.
tee -file $reports/2_place_ir.txt {analyze_power_grid -net VDD -corner slow -source_type STRAPS}
tee -append -file $reports/2_place_ir.txt {analyze_power_grid -net VSS -corner slow -source_type STRAPS}

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}

# Results
tee -file $reports/2_place_utilization.txt {report_design_area}
write_db $build/2_place.odb
write_def $build/2_place.def
write_verilog $build/2_place.v

puts "Place: setup at the slow corner, [string trim $worst_slack], [string trim $total_slack]"
puts "Place: global-routing overflow $total_overflow tracks in the macro channels, $design_overflow in the whole design"
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}
if {[llength $unmatched] > 0} {
  puts [join $unmatched "\n"]
  error "constraints match nothing ([llength $unmatched] warnings above)"
}
if {[llength $gaps] > 0} {
  puts [join $gaps "\n"]
  error "check_setup found gaps in the constraints (listed above)"
}
