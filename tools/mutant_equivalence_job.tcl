# Prepares an eqcheck job that proves one mutated module equal to the unmutated RTL:
#   tclsh tools/mutant_equivalence_job.tcl WORK_DIR TOP CLOCKS BUDGET_S THREADS
# WORK_DIR must already hold in/ref.v and in/ref.v.boxes (gatesyn ref of the unmutated RTL),
# and in/netlist.v with in/stages (gatesyn of the mutated copy).

lassign $argv work_dir top clocks budget threads

foreach file {in/ref.v in/ref.v.boxes in/netlist.v in/stages} {
    if {![file exists $work_dir/$file]} {
        puts stderr "error: no $file in $work_dir"
        exit 1
    }
}

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \['$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join $clocks ", "]\]"
puts $channel "hints: \['in/stages'\]"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
close $channel
