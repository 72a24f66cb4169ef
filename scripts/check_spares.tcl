# Spare cells and revision ties against the floorplan's list
#
# Every spare cell must keep the master, place and orientation that the floorplan gave it, stay
# fixed, and the gates and ties must stay dont_touch. The revision field must keep one tie cell
# per bit. Sourced by the last layout stage, and run alone on a layout for the own checks:
#   SPARE_CHECK_DB=layout.odb SPARE_LIST=spare_cells.txt (layout tool) scripts/check_spares.tcl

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
