# Slew at every pin of the clock trees, for one corner and mode, on the routed extraction
source [file join [file dirname [info script]] .. flow settings.tcl]

# Every corner and mode is held to the clock-path limit that the SDC sets, or where it sets
# none, to the slew that the trees are built for.
set slew_limit $clock_max_slew
set limit_source "the trees' build target"

set corner $env(CLOCK_CORNER)
if {[lsearch -exact {slow typ fast} $corner] < 0} {
  puts "FAIL: unknown corner '$corner'"
  exit 1
}
foreach {name file} [list layout $env(CLOCK_DEF) parasitics $env(CLOCK_SPEF) constraints $env(CLOCK_SDC)] {
  if {![file readable $file]} {
    puts "FAIL: no $name at $file"
    exit 1
  }
}

read_physical
read_liberty $cell_libs($corner)
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix($corner).lib
}
if {[catch {read_def $env(CLOCK_DEF)} message]} {
  puts "FAIL: cannot read $env(CLOCK_DEF): $message"
  exit 1
}
if {[catch {read_sdc $env(CLOCK_SDC)} message]} {
  puts "FAIL: cannot read $env(CLOCK_SDC): $message"
  exit 1
}
set handle [open $env(CLOCK_SDC)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s} $line -> value]} {
    set slew_limit $value
    set limit_source "the SDC's clock-path limit"
  }
}
close $handle
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc worst_slew {object} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $object $property]
    if {![string is double -strict $value]} {
      return ""
    }
    set slew [expr {max($slew, $value)}]
  }
  return $slew
}

# Port nets
# The chip's driver sets the slew at a clock port, and the block's own wire from the port to the
# root buffer adds to it. The root input's slew is taken before and after the extraction is read,
# so the difference is what the wire adds.
proc root_pins {port} {
  set pins {}
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" && [$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

set bare_slew [dict create]
foreach clock_object [all_clocks] {
  foreach root [root_pins [get_full_name [get_property $clock_object sources]]] {
    dict set bare_slew $root [worst_slew [get_pins $root]]
  }
}

if {[catch {read_spef $env(CLOCK_SPEF)} message]} {
  puts "FAIL: cannot read $env(CLOCK_SPEF): $message"
  exit 1
}

# Clock network
# From each clock port through buffers, inverters and clock gates to the clock pins that end it.
# A gate's enable is data, so a gate is followed from its clock input alone.
# Tree levels
# Level 1 is the port's net. A net one buffer, inverter or gate further down is one level deeper.
proc tree_levels {port} {
  set rows {}
  set nets [list [[$::block findBTerm $port] getNet]]
  set level 0
  while {[llength $nets] > 0} {
    incr level
    set next {}
    set drivers [dict create]
    set worst 0.0
    set count 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          dict incr drivers $master
          continue
        }
        set slew [worst_slew [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
        if {$slew ne ""} {
          set worst [expr {max($worst, $slew)}]
        }
        incr count
        if {[regexp {^sg13g2_(buf|inv)_} $master] ||
            ([regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set names {}
    dict for {master number} $drivers {
      lappend names "[regsub {^sg13g2_} $master {}] $number"
    }
    lappend rows [list $level [llength $nets] $count $worst [join [lsort $names] ", "]]
    set nets $next
  }
  return $rows
}

proc tree_pins {port} {
  set term [$::block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return {}
  }
  set pins {}
  set nets [list [$term getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]] ||
          ([regexp {^sg13g2_s?lgcp_} [$master getName]] && $pin_name eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

puts "Layout $env(CLOCK_DEF), constraints $env(CLOCK_SDC), corner $corner, limit [format %.3f $slew_limit] ns, $limit_source"
set failures 0
foreach clock_object [all_clocks] {
  set clock [get_full_name $clock_object]
  set port [get_full_name [get_property $clock_object sources]]
  set names [tree_pins $port]
  if {[llength $names] == 0} {
    puts "FAIL: $clock has no clock network from port $port"
    incr failures
    continue
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "FAIL: $name is not a pin that the timer knows"
      incr failures
      continue
    }
    set slew [worst_slew $pin]
    if {$slew eq ""} {
      puts "FAIL: no slew at $name"
      incr failures
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $slew_limit} {
      incr over
      if {[info exists ::env(CLOCK_SLEW_LIST)]} {
        puts [format "over %.3f %s" $slew $name]
      }
    }
  }
  puts [format "%-10s %6d pins, worst %.3f ns at %s, %d over" $clock [llength $names] $worst $worst_pin $over]
  puts [format "  %5s %5s %7s %9s  %s" level nets sinks "worst ns" drivers]
  foreach row [tree_levels $port] {
    lassign $row level nets sinks level_worst drivers
    puts [format "  %5d %5d %7d %9.3f  %s" $level $nets $sinks $level_worst [expr {$drivers eq "" ? "port" : $drivers}]]
  }

  foreach root [root_pins $port] {
    report_wire_length -net [[[$block findBTerm $port] getNet] getName] -detailed_route
    set root_slew [worst_slew [get_pins $root]]
    if {$root_slew eq "" || [dict get $bare_slew $root] eq ""} {
      puts "FAIL: no slew at $root"
      incr failures
      continue
    }
    puts [format "%-10s root input %s slew %.3f ns, %.3f ns without the port net's wire" \
      $clock $root $root_slew [dict get $bare_slew $root]]
  }
  if {$over > 0} {
    puts [format "FAIL: %s clock slew %.3f ns at %s, over %.3f ns, at %d pins" $clock $worst $corner $slew_limit $over]
    incr failures
  }
}

if {$failures > 0} {
  exit 1
}
puts "PASS: clock slew at $corner"
