# Setup and hold of the scan capture cycle on the routed layout, one corner per session
#
# The capture cycle times the functional paths with test_mode at 1 and scan_en at 0, which
# neither sign-off mode does. The parasitics are the layout flow's extraction of the routed
# layout, not sign-off's, so the check passes only with the margins below in hand.
source [file join [file dirname [info script]] .. flow settings.tcl]

# Margins on the flow's extraction: setup has the tester's 40 ns period and needs little;
# hold keeps the 0.03 ns that the functional mode's repair aims above sign-off's hold bar.
set setup_floor 0.0
set hold_floor 0.03

set corner $env(CAPTURE_CORNER)
if {[lsearch -exact {slow typ fast} $corner] < 0} {
  puts "FAIL: unknown corner '$corner'"
  exit 1
}
foreach {name file} [list layout $env(CAPTURE_DEF) parasitics $env(CAPTURE_SPEF) constraints $env(CAPTURE_SDC)] {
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
if {[catch {read_def $env(CAPTURE_DEF)} message]} {
  puts "FAIL: cannot read $env(CAPTURE_DEF): $message"
  exit 1
}
set ::clock_tree_built 1
if {[catch {read_sdc $env(CAPTURE_SDC)} message]} {
  puts "FAIL: cannot read $env(CAPTURE_SDC): $message"
  exit 1
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $env(CAPTURE_SPEF)} message]} {
  puts "FAIL: cannot read $env(CAPTURE_SPEF): $message"
  exit 1
}

puts "Layout $env(CAPTURE_DEF), corner $corner, constraints $env(CAPTURE_SDC)"
set failures 0

# Every register must be clocked in this mode, or its paths go untimed
with_output_to_variable unclocked {check_setup -unconstrained_endpoints -no_clock}
set unclocked_lines [lsearch -all -inline -regexp [split $unclocked "\n"] {\S}]
if {[llength $unclocked_lines] > 0} {
  puts "FAIL: check_setup reports unclocked registers or unconstrained endpoints:"
  foreach line [lrange $unclocked_lines 0 19] {
    puts "  $line"
  }
  incr failures
}

# The timer keeps times in seconds; the report is in ns
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  puts "FAIL: no slack was found (setup '$setup', hold '$hold')"
  exit 1
}
puts [format "capture %s: worst setup slack %.3f ns (floor %.3f), worst hold slack %.3f ns (floor %.3f)" \
  $corner $setup $setup_floor $hold $hold_floor]
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
if {$setup < $setup_floor} {
  puts [format "FAIL: capture setup slack %.3f ns at the %s corner is below %.3f ns" $setup $corner $setup_floor]
  report_checks -path_delay max -fields {slew cap fanout} -digits 3
  incr failures
}
if {$hold < $hold_floor} {
  puts [format "FAIL: capture hold slack %.3f ns at the %s corner is below %.3f ns" $hold $corner $hold_floor]
  report_checks -path_delay min -fields {slew cap fanout} -digits 3
  incr failures
}
if {$failures == 0} {
  puts "PASS: capture timing at the $corner corner"
  exit 0
}
exit 1
