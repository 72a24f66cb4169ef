# Prepares an eqcheck job: tclsh tools/equivalence_job.tcl NETLIST WORK_DIR TOP CLOCKS BUDGET_S THREADS
# WORK_DIR must already hold in/ref.v, in/ref.v.boxes and in/stages from the synthesis run.

lassign $argv netlist work_dir top clocks budget threads

# The scan outputs leave the comparison: the reference had them removed, and here they
# become plain wires in a copy of the netlist.
set channel [open $netlist]
set text [read $channel]
close $channel

set header_start [string first "module $top" $text]
set header_end [string first ";" $text $header_start]
if {$header_start < 0 || $header_end < 0} {
    puts stderr "error: no module $top in $netlist"
    exit 1
}
set header [string range $text $header_start $header_end]
set new_header [regsub {,\s*scan_out\M} $header ""]
set new_header [regsub {\mscan_out\s*,\s*} $new_header ""]
if {$new_header eq $header} {
    puts stderr "error: scan_out is not a port of $top in $netlist"
    exit 1
}
set text [string replace $text $header_start $header_end $new_header]
set declarations [regsub -all {\n(\s*)output(\s+\[7:0\])?\s+scan_out\s*;} $text "\n\\1wire\\2 scan_out;" text]
if {$declarations != 1} {
    puts stderr "error: found $declarations declarations of output scan_out in $netlist"
    exit 1
}

set channel [open $work_dir/in/netlist.v w]
puts -nonewline $channel $text
close $channel

# Job
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]
if {[info exists env(EXTRA_SRAMS)]} {
  foreach master $env(EXTRA_SRAMS) {
    lappend libraries $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
}

set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \['[join $libraries "', '"]'\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join $clocks ", "]\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
close $channel
