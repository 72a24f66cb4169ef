# Prepares an eqcheck job for one unit of the grade's idle clock gates:
#   tclsh tools/idle_equivalence_job.tcl WORK_DIR TOP CASE BUDGET_S THREADS
# WORK_DIR must already hold in/ref.v and in/ref.v.boxes (gatesyn ref of the frame-enable RTL),
# and in/netlist.v with in/stages (tools/unit_synth.tcl on the gated RTL).

lassign $argv work_dir top case budget threads

foreach file {in/ref.v in/ref.v.boxes in/netlist.v in/stages} {
    if {![file exists $work_dir/$file]} {
        puts stderr "error: no $file in $work_dir"
        exit 1
    }
}

# Claim of each case
# A paired proof takes a library clock gate for the enable of its flip-flops, so a gated
# register pairs with its free-running original wherever the hold is combinational. An
# unpaired proof compares the ports and the macro pins in every cycle from the reset on.
switch -- $case {
    paired {
        set claim [list \
            "registers: paired" \
            "clock_gates: as_enables"]
    }
    unpaired {
        set claim [list \
            "mode: reset" \
            "reset: {rst_n: 0}" \
            "reset_cycles: 2"]
    }
    default {
        puts stderr "error: unknown case $case, expected paired or unpaired"
        exit 1
    }
}

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]

set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/netlist.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \['[join $libraries "', '"]'\]"
foreach line $claim {
    puts $channel $line
}
puts $channel "constants: {scan_en: 0}"
puts $channel "clock: \[clk\]"
puts $channel "coarse_cells: true"
puts $channel "golden_x: free"
puts $channel "hints: \['in/stages'\]"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
close $channel
