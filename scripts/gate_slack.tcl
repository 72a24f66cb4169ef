# Setup slack of every clock gate's enable at the slow corner, on sign-off's own parasitics
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach {name file} [list layout $env(GATE_DEF) parasitics $env(GATE_SPEF) constraints $env(GATE_SDC)] {
  if {![file readable $file]} {
    puts "FAIL: no $name at $file"
    exit 1
  }
}
set least $env(GATE_LEAST_NS)
set held_gates [dict create]
set handle [open $env(GATE_HELD)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  dict set held_gates [lindex $line 0] 0
}
close $handle
if {[dict size $held_gates] == 0} {
  puts "FAIL: no gate listed in $env(GATE_HELD)"
  exit 1
}

read_physical
read_liberty $cell_libs(slow)
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix(slow).lib
}
if {[catch {read_def $env(GATE_DEF)} message]} {
  puts "FAIL: cannot read $env(GATE_DEF): $message"
  exit 1
}
if {[catch {read_sdc $env(GATE_SDC)} message]} {
  puts "FAIL: cannot read $env(GATE_SDC): $message"
  exit 1
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $env(GATE_SPEF)} message]} {
  puts "FAIL: cannot read $env(GATE_SPEF): $message"
  exit 1
}

# Each gate's enable pin, with the clock-gating check that sign-off times at it
set rows {}
set failed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    continue
  }
  set gate [string map {.u_cell "" \\ ""} [$inst getName]]
  set slack [get_property [get_pins "[$inst getName]/GATE"] slack_max]
  if {![string is double -strict $slack]} {
    puts "FAIL: the enable of $gate has no setup check ($slack)"
    set failed 1
    continue
  }
  set held [dict exists $held_gates $gate]
  if {$held} {
    dict incr held_gates $gate
  }
  lappend rows [list $gate $slack $held]
  if {$held && $slack < $least} {
    puts "FAIL: the enable of $gate has [format %.3f $slack] ns of setup slack at slow, under $least ns"
    set failed 1
  }
}
dict for {gate found} $held_gates {
  if {$found == 0} {
    puts "FAIL: $gate is listed but not in the layout"
    set failed 1
  }
}
if {[llength $rows] == 0} {
  puts "FAIL: no clock gate in $env(GATE_DEF)"
  exit 1
}
puts [format "%-48s %10s  %s" gate "slack ns" "held to $least ns"]
foreach row [lsort -real -index 1 $rows] {
  lassign $row gate slack held
  puts [format "%-48s %10.3f  %s" $gate $slack [expr {$held ? "yes" : ""}]]
}
if {$failed} {
  exit 1
}
puts "PASS: [llength $rows] gates, every held enable has $least ns or more"
