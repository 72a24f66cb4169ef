# Frame-enable ECO, metal only, on the rounding revision's routed layout
source [file join [file dirname [info script]] settings.tcl]

set start $env(ECO_BASE)
read_timing
read_db $start/6_final.odb
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_thread_count [expr {min(8, $env(THREADS))}]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Start state
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Registers by their RTL names
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+$} $name {} name
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the start layout"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net and the nets behind its buffers, three levels deep
proc buffered_nets {net} {
  set nets [list $net]
  set front [list $net]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
            lappend nets $output
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

# The net among candidates whose driver lies nearest a point and has room under the fanout limit
proc nearest_with_room {nets point} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [net_loads $net] >= 8} {
      continue
    }
    set length [distance [centre [$driver getInst]] $point]
    if {$length < $best_distance} {
      set best $net
      set best_distance $length
    }
  }
  if {$best eq ""} {
    error "no net with room among [lmap net $nets {$net getName}]"
  }
  return $best
}

# Enable readers
# The predistorter's reads of CTRL.FPD_EN are the loads of the enable register's net, or of the
# buffers behind it, that lie in the fan-in of the two bypass registers. Each must feed nothing
# else, so moving it to the new register changes only those two.
set enable_register [register {u_regs.ctrl_q[0]}]
set bypass_pins [list [[register u_fpd.sample_bypass] getName]/D [[register u_fpd.bypass_e] getName]/D]
set bypass_cone [dict create]
foreach pin $bypass_pins {
  foreach cell [get_fanin -to [get_pins $pin] -flat -only_cells] {
    dict set bypass_cone [get_full_name $cell] 1
  }
}
set enable_nets [buffered_nets [pin_net $enable_register Q]]
set readers {}
foreach net $enable_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $bypass_cone [$inst getName]] &&
        ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend readers $iterm
    }
  }
}
if {[llength $readers] == 0} {
  error "no reader of CTRL.FPD_EN in the fan-in of the bypass registers"
}
foreach iterm $readers {
  set inst [$iterm getInst]
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal]} {
      continue
    }
    foreach end [get_fanout -from [get_pins "[$inst getName]/[[$out getMTerm] getName]"] -flat -endpoints_only] {
      if {[get_full_name $end] ni $bypass_pins} {
        error "[$inst getName] reads CTRL.FPD_EN and also reaches [get_full_name $end]"
      }
    }
  }
}
puts "ECO: [llength $readers] readers of CTRL.FPD_EN move to the frame enable:\
  [lmap iterm $readers {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]"

# Spare cluster
# The new register feeds the bypass logic with every accepted sample, while its own inputs
# change only at a set load or a CTRL write, so it takes the cluster nearest its readers whose
# first flop and multiplexer are still unused. The readers' old branch of the enable net then
# also lies nearest the multiplexer's input.
set load_register [register u_grid.set_load]
set targets {}
foreach iterm $readers {
  lappend targets [centre [$iterm getInst]]
}
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SCE SCD}} {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return 0
      }
    }
  }
  return 1
}
set best ""
set best_cost 1e30
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\w+_\d+)_flop0$} [$inst getName] -> prefix]} {
    continue
  }
  set mux [$block findInst ${prefix}_mux2]
  if {$mux eq "NULL" || ![unused $inst] || ![unused $mux]} {
    continue
  }
  set cost 0
  foreach point $targets {
    incr cost [distance [centre $inst] $point]
  }
  if {$cost < $best_cost} {
    set best $prefix
    set best_cost $cost
  }
}
if {$best eq ""} {
  error "no spare cluster with an unused flop and multiplexer"
}
set flop [$block findInst ${best}_flop0]
set mux [$block findInst ${best}_mux2]
puts [format "ECO: spare cluster %s, %.0f um from the readers in all" $best [microns $best_cost]]

# Reset branch
# The core reset tree's branch nearest the flop with room, among those that share the root of
# the bypass register's reset.
proc reset_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set root [reset_root [pin_net [register u_fpd.sample_bypass] RESET_B]]
set reset_nets [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [reset_root [$iterm getNet]] eq $root} {
    dict set reset_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
set reset_net [nearest_with_room [dict values $reset_nets] [centre $flop]]

# Connections
# Used spares give up their ties, take the change's nets and stay dont_touch.
set touched [dict create]
set losing [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
set removed_pins {}
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    dict set ::losing [$old getName] $old
    set box [$iterm getBBox]
    lappend ::removed_pins [list [$old getName] [$inst getName] $pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $iterm disconnect
  $iterm connect $net
  touch $net
}

$mux setDoNotTouch 0
set enable_net [pin_net $flop Q]
set next_net [odb::dbNet_create $block eco_frame_enable_next]
reconnect $mux A0 $enable_net
reconnect $mux A1 [nearest_with_room $enable_nets [centre $mux]]
reconnect $mux S [nearest_with_room [buffered_nets [pin_net $load_register Q]] [centre $mux]]
reconnect $mux X $next_net
reconnect $flop D $next_net
reconnect $flop RESET_B $reset_net
foreach iterm $readers {
  reconnect [$iterm getInst] [[$iterm getMTerm] getName] $enable_net
}
$mux setDoNotTouch 1

# Revision 0x0003
# Bit 0's reader leaves the tie-low that the rounding revision gave it for the tie-high that
# feeds bit 1.
proc revision_tie {bit} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "u_regs.u_revision.g_bit\[$bit\].g_tie.u_tie"} {
      return $inst
    }
  }
  error "revision tie cell of bit $bit is not in the start layout"
}
proc tie_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}
set high_net [tie_net [revision_tie 0]]
set low_net [tie_net [revision_tie 1]]
if {[[[revision_tie 0] getMaster] getName] ne "sg13g2_tiehi" || [[[revision_tie 1] getMaster] getName] ne "sg13g2_tielo"} {
  error "the revision ties of bits 0 and 1 are not a tie-high and a tie-low"
}
set bit0_readers {}
foreach iterm [$low_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend bit0_readers $iterm
  }
}
if {[llength $bit0_readers] != 1} {
  error "bit 0 of the revision has [llength $bit0_readers] readers on [$low_net getName], expected 1"
}
reconnect [[lindex $bit0_readers 0] getInst] [[[lindex $bit0_readers 0] getMTerm] getName] $high_net
puts "ECO: revision bit 0 moves from [$low_net getName] to [$high_net getName]"

# New connections
set handle [open $reports/eco_connections.txt w]
puts $handle "# Nets that the frame-enable ECO changed: name, pins, half-perimeter (um)"
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {[llength $xs] > 1 ? [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] : 0.0}]
  puts $handle [format "%-48s %3d %8.1f" $name [llength [$net getITerms]] $length]
}
close $handle

# Patched netlist
# The wiring stays as it was. The branches that reached the pins taken off a net are cut from
# the DEF next, and the router then adds the new branches.
write_def $build/eco_netlist.def
set handle [open $build/eco_removed_pins.txt w]
puts $handle "# Pins taken off their nets by the ECO: net, instance, pin, box (DEF units)"
foreach entry $removed_pins {
  puts $handle [join $entry " "]
}
close $handle
set handle [open $build/eco_touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
puts "ECO: [dict size $touched] nets changed, [dict size $losing] of them lost pins"
