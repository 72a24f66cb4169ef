# Global-routing overflow by macro channel

proc channel_macro_box {name} {
  foreach inst [$::block getInsts] {
    set plain [string map {/ . \\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock] && ($plain eq $name || [string match "$name.*" $plain])} {
      set box [$inst getBBox]
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "macro $name not found"
}

proc channel_boxes {} {
  foreach {key name} {bank0 u_grid.u_bank0 bank1 u_grid.u_bank1 bank2 u_grid.u_bank2 bank3 u_grid.u_bank3
                      cap_drive u_cap.u_mem_drive cap_fwd u_cap.u_mem_fwd cap_rev u_cap.u_mem_rev
                      neq u_cap.u_mem_neq} {
    set macro($key) [channel_macro_box $name]
  }
  set sides {west south east north}
  foreach key [array names macro] {
    foreach side $sides value $macro($key) {
      set edge($key,$side) $value
    }
  }

  set channels [list \
    "grid channel" [list $edge(bank0,west) $edge(bank0,north) $edge(bank1,east) $edge(bank2,south)] \
    "correlation channel" [list [expr {min($edge(cap_drive,west), $edge(neq,west))}] $edge(neq,north) \
                                $edge(cap_fwd,east) $edge(cap_drive,south)] \
    "cap_rev strip" [list $edge(bank2,west) $edge(bank3,north) $edge(cap_rev,east) $edge(cap_rev,south)] \
    "passage bank2-bank3" [list $edge(bank2,east) $edge(bank2,south) $edge(bank3,west) $edge(bank2,north)] \
    "passage bank0-bank1" [list $edge(bank0,east) $edge(bank0,south) $edge(bank1,west) $edge(bank0,north)] \
    "passage drive-fwd" [list $edge(cap_drive,east) $edge(cap_drive,south) $edge(cap_fwd,west) $edge(cap_drive,north)]]

  # The west column beside each macro row, from the core edge to the row's west macro
  set core [$::block getCoreArea]
  foreach {name west east} {"banks 2 and 3" bank2 bank3 "banks 0 and 1" bank0 bank1 "cap_drive and cap_fwd" cap_drive cap_fwd} {
    lappend channels "column beside $name" [list [$core xMin] $edge($west,south) $edge($west,west) $edge($west,north)]
  }

  # Gaps between a macro and the core edge it stands against
  set near [expr {50 * $::dbu}]
  foreach key [lsort [array names macro]] {
    lassign $macro($key) x0 y0 x1 y1
    if {[$core xMax] - $x1 < $near} {
      lappend channels "gap east of $key" [list $x1 $y0 [$core xMax] $y1]
    }
    if {[$core yMax] - $y1 < $near} {
      lappend channels "gap north of $key" [list $x0 $y1 $x1 [$core yMax]]
    }
    if {$y0 - [$core yMin] < $near} {
      lappend channels "gap south of $key" [list $x0 [$core yMin] $x1 $y0]
    }
  }
  return $channels
}

# Reads the router's congestion markers, one per gcell edge over its adjusted capacity, and
# writes their overflow by channel. Returns the overflow inside the channels and in the whole
# design. A line that is not understood stops the stage.
proc report_channel_overflow {congestion_file overflow_file} {
  set dbu $::dbu
  set markers {}
  set handle [open $congestion_file]
  set direction ""
  set congestion 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction]} {
      continue
    }
    if {[regexp {^\s+srcs:} $line] || [string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\s+comment: capacity:\d+ usage:\d+ congestion:(\d+)$} $line -> congestion]} {
      continue
    }
    if {[regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer} $line -> x0 y0 x1 y1]} {
      lappend markers [list [expr {($x0 + $x1) / 2.0 * $dbu}] [expr {($y0 + $y1) / 2.0 * $dbu}] $direction $congestion]
      continue
    }
    close $handle
    error "congestion report: unparsed line '$line'"
  }
  close $handle

  set report [open $overflow_file w]
  puts $report [format "%-26s %-22s %8s %10s %10s" channel "box (um)" edges horizontal vertical]
  set total_overflow 0
  foreach {name box} [channel_boxes] {
    lassign $box x0 y0 x1 y1
    set edges 0
    set horizontal 0
    set vertical 0
    foreach marker $markers {
      lassign $marker x y direction congestion
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        incr edges
        if {$direction eq "Horizontal"} {
          incr horizontal $congestion
        } else {
          incr vertical $congestion
        }
      }
    }
    incr total_overflow [expr {$horizontal + $vertical}]
    puts $report [format "%-26s %-22s %8d %10d %10d" $name \
      [format "%.0f %.0f %.0f %.0f" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]] \
      $edges $horizontal $vertical]
  }
  set design_overflow 0
  foreach marker $markers {
    incr design_overflow [lindex $marker 3]
  }
  puts $report [format "%-26s %-22s %8d %10s %10d" "whole design" "" [llength $markers] "" $design_overflow]
  close $report
  return [list $total_overflow $design_overflow]
}

# Overflow from the router's own table of a verbose global route. Its marker file gives the
# places, but the router writes none when there is no overflow and keeps an earlier route's
# markers when the new one has none (GRT-1279), so the file is made empty for a clean route
# and must otherwise be the route's own.
proc router_overflow {log markers} {
  set total ""
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
      break
    }
  }
  if {$total eq ""} {
    error "global route printed no congestion table"
  }
  if {$total == 0} {
    close [open $markers w]
  } elseif {![file exists $markers] || [string first GRT-1279 $log] >= 0} {
    error "global route left $total tracks of overflow but wrote no markers of its own"
  }
  return $total
}
