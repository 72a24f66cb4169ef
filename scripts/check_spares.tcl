# Spare cells and revision ties against the floorplan's list
#
# Every spare cell must keep the master, place and orientation that the floorplan gave it, stay
# fixed, and the gates and ties must stay dont_touch. The revision field must keep one tie cell
# per bit. Sourced by the last layout stage, and run alone on a layout for the own checks:
#   SPARE_CHECK_DB=layout.odb SPARE_LIST=spare_cells.txt (layout tool) scripts/check_spares.tcl

# True where a pin hangs on a tie cell, directly or behind buffers
proc spare_tie_driven {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set source ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set source [$pin getInst]
      }
    }
    if {$source eq ""} {
      return 0
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![string match sg13g2_buf* $master]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc spare_check_failures {block list_file} {
  set failures {}
  if {![file readable $list_file]} {
    return [list "no spare list $list_file"]
  }
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $list_file]
  set expected [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 5} {
      lappend failures "unparsed line in $list_file: $line"
      continue
    }
    lassign $line name master x y orient
    dict set expected $name [list $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
  }
  close $handle
  if {[dict size $expected] == 0} {
    lappend failures "$list_file lists no spare cell"
  }

  dict for {name state} $expected {
    lassign $state master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend failures "$name is missing"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend failures "$name is [[$inst getMaster] getName], was $master"
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend failures [format "%s moved to %.3f %.3f %s" $name [expr {double($now_x) / $dbu}] \
        [expr {double($now_y) / $dbu}] [$inst getOrient]]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![string match *_flop* $name] && ![$inst isDoNotTouch]} {
      lappend failures "$name is not dont_touch"
    }
  }
  # A spare flop in use must take its reset from the core reset tree, not from its tie.
  dict for {name state} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match *_flop* $name]} {
      continue
    }
    if {[spare_tie_driven [$inst findITerm D]] || [$inst findITerm RESET_B] eq "NULL"} {
      continue
    }
    if {[spare_tie_driven [$inst findITerm RESET_B]]} {
      lappend failures "$name is in use and keeps its reset tied off"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $expected [$inst getName]]} {
      lappend failures "[$inst getName] is a spare cell that the floorplan did not place"
    }
  }

  # Revision field
  set ties 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_regs\.u_revision\.g_bit\[(\d+)\]\.g_tie\.u_tie$} $name -> bit]} {
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        lappend failures "revision bit $bit comes from [[$inst getMaster] getName]"
      }
      if {![$inst isDoNotTouch]} {
        lappend failures "revision tie of bit $bit is not dont_touch"
      }
      incr ties
    }
  }
  if {$ties != 16} {
    lappend failures "$ties revision tie cells, expected 16"
  }
  return $failures
}

if {[info exists ::env(SPARE_CHECK_DB)]} {
  read_db $::env(SPARE_CHECK_DB)
  set failures [spare_check_failures [ord::get_db_block] $::env(SPARE_LIST)]
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  if {[llength $failures] > 0} {
    error "[llength $failures] spare-cell failures in $::env(SPARE_CHECK_DB)"
  }
  puts "PASS: spare cells and revision ties as placed in $::env(SPARE_LIST)"
}
