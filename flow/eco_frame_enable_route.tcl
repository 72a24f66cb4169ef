# Routing of the frame-enable ECO on the patched and trimmed DEF, and the final views
source [file join [file dirname [info script]] settings.tcl]

read_timing
read_physical
read_def $build/eco_trimmed.def
set_wire_parasitics
set_thread_count [expr {min(8, $env(THREADS))}]
set block [ord::get_db_block]

# A DEF carries no dont_touch, so the spare gates and ties and the revision ties get it again.
set kept 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {([string match spare_* $name] && ![string match *_flop* $name]) || [string match u_regs.u_revision.* $name]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "ECO route: $kept spare and revision cells kept"

# New branches
# The nets keep the wiring they had, less the branches that were cut, and the router joins the
# new pins to it. Nothing else is asked of it, so other nets move only where it must make way.
set handle [open $build/eco_touched_nets.txt]
set touched [split [string trim [read $handle]] "\n"]
close $handle
set_net_routing -layers $signal_bottom-$eco_route_top [get_nets $touched]
set_routing_layers -signal $signal_bottom-$signal_top
global_route -congestion_report_file $reports/eco_congestion.rpt
tee -variable route_log [list detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top -verbose 1]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {[llength $counts] == 0} {
  error "detailed route printed no violation count"
}
set violations [lindex $counts end]
puts "ECO route: $violations router violations"
tee -file $reports/eco_antenna.txt {check_antennas}
set handle [open $reports/eco_antenna.txt]
if {![regexp {Found (\d+) net violations} [read $handle] -> antennas]} {
  error "check_antennas printed no count"
}
close $handle

# Views and timing on extracted wires
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) $::rcx_rules]
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
write_spef $build/6_final.spef
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc $env(SDC_FUNC)
set_propagated_clock [all_clocks]
set handle [open $reports/eco_timing_summary.txt w]
foreach corner $corners {
  puts $handle [format "%-5s setup WNS %7.3f  TNS %9.3f  hold WNS %7.3f  TNS %9.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $handle
set spare_pins [get_pins -quiet -of_objects [get_cells spare_*]]
report_checks -path_delay max -corner slow -through $spare_pins -group_path_count 5 -sort_by_slack > $reports/eco_timing.txt
report_checks -path_delay min -corner fast -through $spare_pins -group_path_count 5 -sort_by_slack >> $reports/eco_timing.txt

if {$violations > 0} {
  error "the ECO's routing left $violations violations (listed in $reports/eco_drc.rpt)"
}
if {$antennas > 0} {
  error "$antennas nets break the antenna rules after the ECO (listed in $reports/eco_antenna.txt)"
}
