# Clock skew and insertion delay of each clock, at the slow and fast corners
source [file join [file dirname [info script]] .. flow settings.tcl]

# Limits, as fractions of each clock's period
# Skew is held to 5% of the period (0.365 ns on core_clk), not much above the 0.22 ns setup
# uncertainty, because the forward multipliers have little slack at 7.3 ns. Insertion delay is
# held to 30% because the 5% early and late derates act on every part of the tree that launch
# and capture do not share, so a longer tree would cost over 3% of the period on the worst pair.
set skew_fraction 0.05
set insertion_fraction 0.30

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
read_timing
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
  foreach iterm [[$term getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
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
  tee -quiet -variable report [list report_clock_latency -clocks $clock -scenes $corner -digits 3]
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

# Skew between launch and capture registers, without the uncertainty that the report adds.
# The report is taken for all clocks and split at its "Clock" lines, because its -clocks
# option stops with a Tcl error in this OpenROAD release.
proc pair_skews {corner check} {
  tee -quiet -variable report [list report_clock_skew -$check -scenes $corner -digits 3]
  set skews {}
  set clock ""
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^[-0-9.]+\s+(source|target) latency \S+ [\^v]$} $line]} {
      continue
    }
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      continue
    }
    if {$clock ne "" && [regexp {^([-0-9.]+)\s+(clock uncertainty|CRPR|setup skew|hold skew)$} $line -> value name]} {
      dict set skews $clock $name $value
      continue
    }
    error "$check skew report at $corner: unparsed line '$line'"
  }
  set result {}
  dict for {clock values} $skews {
    if {![dict exists $values "$check skew"] || ![dict exists $values "clock uncertainty"]} {
      error "$check skew report of $clock at $corner has no skew"
    }
    dict set result $clock [expr {[dict get $values "$check skew"] - [dict get $values "clock uncertainty"]}]
  }
  return $result
}

puts "Layout $def_file, constraints $sdc_file"
puts [format "%-10s %-6s %9s %13s %9s %9s %9s %9s" clock corner "period" "insertion" "limit" "setup" "hold" "limit"]
foreach corner $corners {
  if {[catch {
    dict set skews $corner setup [pair_skews $corner setup]
    dict set skews $corner hold [pair_skews $corner hold]
  } message]} {
    fail $message
  }
}

foreach clock_object [all_clocks] {
  set clock [get_full_name $clock_object]
  if {![has_tree $clock]} {
    continue
  }
  set period [get_property $clock_object period]
  set skew_limit [expr {$skew_fraction * $period}]
  set insertion_limit [expr {$insertion_fraction * $period}]
  foreach corner $corners {
    if {[catch {insertion_delay $clock $corner} insertion]} {
      fail $insertion
      continue
    }
    if {![dict exists $skews $corner setup $clock] || ![dict exists $skews $corner hold $clock]} {
      fail "no setup or hold skew of $clock at $corner in the skew report"
      continue
    }
    set setup [dict get $skews $corner setup $clock]
    set hold [dict get $skews $corner hold $clock]
    puts [format "%-10s %-6s %9.3f %13.3f %9.3f %9.3f %9.3f %9.3f" $clock $corner $period $insertion \
      $insertion_limit $setup $hold $skew_limit]
    if {$insertion > $insertion_limit} {
      fail [format "%s insertion delay %.3f ns at %s, over %.3f ns (%.0f%% of the period)" \
        $clock $insertion $corner $insertion_limit [expr {100 * $insertion_fraction}]]
    }
    set worst [expr {max(abs($setup), abs($hold))}]
    if {$worst > $skew_limit} {
      fail [format "%s skew %.3f ns at %s, over %.3f ns (%.0f%% of the period)" \
        $clock $worst $corner $skew_limit [expr {100 * $skew_fraction}]]
    }
  }
}

if {$failures > 0} {
  exit 1
}
puts "PASS: clock skew and insertion delay"
