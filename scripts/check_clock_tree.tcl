# Clock skew and insertion delay of each clock, at the slow and fast corners
source [file join [file dirname [info script]] .. flow settings.tcl]

# Limits, as fractions of each clock's period
# Skew is the spread of clock arrival over the flip-flops of a clock. It is held to 5% of the
# period (0.365 ns on core_clk), not much above the 0.22 ns setup uncertainty, because the
# forward multipliers have little slack at 7.3 ns. SRAM clock pins are left out, since the
# tree clocks them ahead of their registers on purpose, and so are the clock gates, whose
# enable checks always see the gate's early clock. Insertion delay is held to 30% because the
# 5% early and late derates act on every part of the tree that launch and capture do not
# share, so a longer tree would cost over 3% of the period on the worst pair.
set skew_fraction 0.05
set insertion_fraction 0.30

# One corner per session, so that arrival times are that corner's alone
set corner $env(CLOCK_CORNER)
if {[lsearch -exact {slow typ fast} $corner] < 0} {
  puts "FAIL: unknown corner '$corner'"
  exit 1
}

set def_file $env(CLOCK_DEF)
set sdc_file $env(CLOCK_SDC)
if {![file readable $def_file]} {
  puts "FAIL: no clock tree: there is no final layout at $def_file"
  exit 1
}
if {![file readable $sdc_file]} {
  puts "FAIL: no constraints at $sdc_file"
  exit 1
}

read_physical
read_liberty $cell_libs($corner)
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix($corner).lib
}
if {[catch {read_def $def_file} message]} {
  puts "FAIL: cannot read $def_file: $message"
  exit 1
}
if {[catch {read_sdc $sdc_file} message]} {
  puts "FAIL: cannot read $sdc_file: $message"
  exit 1
}
set_propagated_clock [all_clocks]
set_wire_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# A built tree starts with a buffer or inverter at the port, so any other load on the port
# net (a register, a clock gate or a macro) means the tree is missing.
proc has_tree {clock} {
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set term [$::block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "no clock tree for $clock: port $port is not connected"
    return 0
  }
  set loads 0
  set direct {}
  # The port's antenna diode is no clock load.
  foreach iterm [[$term getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    incr loads
    if {[$master isBlock] || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      lappend direct "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$loads == 0} {
    fail "no clock tree for $clock: port $port drives nothing"
    return 0
  }
  if {[llength $direct] > 0} {
    fail "no clock tree for $clock: port $port drives [llength $direct] of its $loads loads without a buffer (first [lindex $direct 0])"
    return 0
  }
  return 1
}

# Latency over the clock's sinks: the largest of the rise and fall maxima
proc insertion_delay {clock corner} {
  tee -quiet -variable report [list report_clock_latency -clocks $clock -digits 3]
  set largest ""
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Clock \S+$} $line] || [regexp {^(rise|fall) -> (rise|fall)$} $line]
        || $line eq "min     max" || [regexp {^-+$} $line]
        || [regexp {^[-0-9.]+\s+[-0-9.]+\s+source latency$} $line]
        || [regexp {^[-0-9.]+\s+network latency \S+$} $line]
        || [regexp {^[-0-9.]+\s+skew$} $line]} {
      continue
    }
    if {[regexp {^([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> low high]} {
      if {$largest eq "" || $high > $largest} {
        set largest $high
      }
      continue
    }
    error "latency report of $clock at $corner: unparsed line '$line'"
  }
  if {$largest eq ""} {
    error "latency report of $clock at $corner has no latency line"
  }
  return $largest
}

# Spread of the clock arrival over the flip-flops of each clock
proc register_spread {} {
  set spread {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    foreach clock [get_property $pin clocks] {
      set name [get_full_name $clock]
      if {![dict exists $spread $name]} {
        dict set spread $name [list $arrival $arrival 0]
      }
      lassign [dict get $spread $name] low high count
      dict set spread $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
    }
  }
  return $spread
}

puts "Layout $def_file, constraints $sdc_file, corner $corner"
puts [format "%-10s %-6s %9s %13s %9s %9s %9s %9s" clock corner period insertion limit registers skew limit]
if {[catch {register_spread} spreads]} {
  fail $spreads
  set spreads {}
}

foreach clock_object [all_clocks] {
  set clock [get_full_name $clock_object]
  if {![has_tree $clock]} {
    continue
  }
  set period [get_property $clock_object period]
  set skew_limit [expr {$skew_fraction * $period}]
  set insertion_limit [expr {$insertion_fraction * $period}]
  if {[catch {insertion_delay $clock $corner} insertion]} {
    fail $insertion
    continue
  }
  if {![dict exists $spreads $clock]} {
    fail "no flip-flop clocked by $clock"
    continue
  }
  lassign [dict get $spreads $clock] low high count
  set skew [expr {$high - $low}]
  puts [format "%-10s %-6s %9.3f %13.3f %9.3f %9d %9.3f %9.3f" $clock $corner $period $insertion \
    $insertion_limit $count $skew $skew_limit]
  if {$insertion > $insertion_limit} {
    fail [format "%s insertion delay %.3f ns at %s, over %.3f ns (%.0f%% of the period)" \
      $clock $insertion $corner $insertion_limit [expr {100 * $insertion_fraction}]]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.3f ns at %s, over %.3f ns (%.0f%% of the period)" \
      $clock $skew $corner $skew_limit [expr {100 * $skew_fraction}]]
  }
}

if {$failures > 0} {
  exit 1
}
puts "PASS: clock skew and insertion delay at $corner"
