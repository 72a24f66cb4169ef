# Global route, antenna repair, detailed route and timing on extracted wires
source [file join [file dirname [info script]] settings.tcl]

read_db $build/3_cts.odb
read_timing
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_parasitics

set_thread_count [expr {min(8, $env(THREADS))}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells

# Extra hold for the SRAM inputs, as behind the tree
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_clock_uncertainty -setup 0.22 [get_pins [$inst getName]/A_CLK]
    set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins [$inst getName]/A_CLK]
  }
}

proc stage_timing {title} {
  set lines [list $title]
  foreach corner $::corners {
    lappend lines [format "  %-5s setup WNS %7.3f  TNS %9.3f  hold WNS %7.3f  TNS %9.3f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  set handle [open $::reports/4_route_timing_summary.txt a]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}
file delete $reports/4_route_timing_summary.txt

proc elapsed {start} {
  return [format "%.1f min" [expr {([clock seconds] - $start) / 60.0}]]
}

# Port diodes
# The chip's routes into our inputs see no driver inside the abstract, so every input gets a
# diode beside its pin, on the port's own net ahead of the port buffer. The abstract then
# gives each input pin the diode's diffusion area beside its gate area.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set core [$block getCoreArea]
set diode_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$diode_master getHeight], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  set diode [odb::dbInst_create $block $diode_master port_diode_[regsub -all {[][]} [$bterm getName] _]]
  set net [$bterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diode_count
}
puts "Antenna: $diode_count port diodes"
detailed_placement
global_connect

# Global route
# The route is allowed to end with overflow, so that the channels can be read before the stage
# stops on it.
set_routing_layers -signal $signal_bottom-$signal_top
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
source [file join [file dirname [info script]] channels.tcl]

# The router's own table gives the total, and the markers must agree with it.
proc route_overflow {log file} {
  set markers $::reports/$file.rpt
  set total [router_overflow $log $markers]
  lassign [report_channel_overflow $markers $::reports/$file.txt] channel_overflow design_overflow
  if {$design_overflow != $total} {
    error "congestion markers add up to $design_overflow tracks, the router's table to $total"
  }
  puts "Route: global-routing overflow $channel_overflow tracks in the macro channels, $design_overflow in the whole design"
  if {$design_overflow > 0} {
    error "global routing left $design_overflow tracks of overflow ($channel_overflow in the macro channels,\
      by channel in $::reports/$file.txt), so detailed routing is not started"
  }
}

set start [clock seconds]
tee -variable route_log [list global_route -congestion_report_file $reports/4_route_congestion.rpt \
  -allow_congestion -verbose]
puts "Route: global route in [elapsed $start]"
route_overflow $route_log 4_route_congestion

estimate_parasitics -global_routing
stage_timing "global route"

# Repair on global routes
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
  set start [clock seconds]
  global_route -start_incremental
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  tee -variable route_log [list global_route -congestion_report_file $reports/4_route_congestion_repair.rpt \
    -allow_congestion -verbose]
  puts "Route: repair on global routes in [elapsed $start]"
  route_overflow $route_log 4_route_congestion_repair
  estimate_parasitics -global_routing
  stage_timing "global route, repaired"
}
if {[sta::worst_slack -max] < $route_setup_floor} {
  error [format "setup at global route is %.3f ns, below the floor of %.3f ns for detailed routing" \
    [sta::worst_slack -max] $route_setup_floor]
}

# Antennas
# The diode cell is kept from the repairs of earlier stages and freed here alone.
unset_dont_use $antenna_diode
repair_antennas $antenna_diode -ratio_margin 30
set_dont_use $antenna_diode
check_placement -verbose
tee -file $reports/4_route_antenna_global.txt {check_antennas}

# Detailed route
proc route_detail {round} {
  set start [clock seconds]
  tee -variable log [list detailed_route -output_drc $::reports/4_route_drc_$round.rpt \
    -bottom_routing_layer $::signal_bottom -top_routing_layer $::signal_top -verbose 1]
  puts "Route: detailed route, round $round, in [elapsed $start]"
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0} {
    error "detailed route, round $round, printed no violation count"
  }
  set violations [lindex $counts end]
  puts "Route: $violations router violations left after round $round"
  return $violations
}

proc extract_timing {title} {
  extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) $::rcx_rules]
  write_spef $::build/4_route.spef
  read_spef $::build/4_route.spef
  stage_timing $title
}

define_process_corner -ext_model_index 0 nominal
set violations [route_detail 1]
extract_timing "detailed route, extracted"

# Clock-path slew on extracted wires
# A layout with a clock-path limit sizes up, in each repair round, the driver of every clock net
# whose slowest sink reads above the limit less 0.02 ns at slow on the extracted wires, so that
# a leaf that routing made longer than the tree's estimate still meets the limit and sign-off's
# clock-pin slew. Clock gates have one size and are left as they are.
proc route_clock_nets {} {
  set nets {}
  set queue {}
  foreach port {core_clk apb_pclk} {
    lappend queue [[$::block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master] || ([regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc route_size_clock_drivers {aim} {
  set resized 0
  foreach net [route_clock_nets] {
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach property {slew_max_rise slew_max_fall} {
        set worst [expr {max($worst, [get_property $pin $property])}]
      }
    }
    if {$driver eq "" || $worst <= $aim} {
      continue
    }
    set size [lsearch -exact $::clock_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $::clock_sizes] - 1} {
      continue
    }
    replace_cell [$driver getName] [lindex $::clock_sizes [expr {$size + 1}]]
    puts "Route: clock net [$net getName] reads [format %.3f $worst] ns, [$driver getName] sized up"
    incr resized
  }
  return $resized
}

# Repair on extracted wires
# Nets that go round the macros extract about 1.4 times larger than their global-route
# estimate, so the paths across the macro field are repaired again on extracted values, with
# the margins that sign-off's wire corner asks for, and the changed nets are routed again.
# A layout may allow further rounds while setup at the slow corner still misses after the third,
# whose ECO route can detour a repaired net; each further round repairs and routes again.
set route_extra_rounds [expr {[info exists route_extra_rounds] ? $route_extra_rounds : 0}]
for {set round 2} {$round <= 3 || ($round <= 3 + $route_extra_rounds && [sta::worst_slack -max] < 0)} {incr round} {
  set start [clock seconds]
  global_route -start_incremental
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
  repair_timing -setup -setup_margin $setup_margin_route
  repair_timing -hold -hold_margin $hold_margin
  if {$clock_path_slew_limit > 0} {
    route_size_clock_drivers [expr {$clock_path_slew_limit - 0.02}]
  }
  detailed_placement
  global_route -end_incremental
  puts "Route: repair on extracted wires, round $round, in [elapsed $start]"
  set violations [route_detail $round]
  extract_timing "detailed route, round $round, extracted"
}

# Results
# The database is written from a fresh route check, because extraction drops the router's
# patches.
set violations [route_detail final]
tee -file $reports/4_route_antenna.txt {check_antennas}
set handle [open $reports/4_route_antenna.txt]
if {![regexp {Found (\d+) net violations} [read $handle] -> antennas]} {
  error "check_antennas printed no count"
}
close $handle
write_db $build/4_route.odb
write_def $build/4_route.def
extract_timing "final, extracted"
report_checks -path_delay max -corner slow -group_path_count 20 -format end -sort_by_slack \
  > $reports/4_route_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} >> $reports/4_route_timing.txt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack >> $reports/4_route_timing.txt
tee -file $reports/4_route_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

if {$violations > 0} {
  error "detailed routing left $violations violations (listed in $reports/4_route_drc_final.rpt)"
}
if {$antennas > 0} {
  error "$antennas nets break the antenna rules (listed in $reports/4_route_antenna.txt)"
}
