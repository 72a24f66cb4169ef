# Prepares an eqcheck job for the paired proof of one unit of the grade's idle clock gates:
#   tclsh tools/idle_equivalence_job.tcl WORK_DIR TOP paired BUDGET_S THREADS
# The unpaired proofs run in Yosys and ABC, because eqcheck 0.14.0 returned INCONCLUSIVE on
# both units after about 840 s (budget 900 s) in mode reset.
# WORK_DIR must already hold in/ref.v and in/ref.v.boxes (gatesyn ref of the frame-enable RTL),
# and in/netlist.v with in/stages (tools/unit_synth.tcl on the gated RTL).

lassign $argv work_dir top case budget threads

foreach file {in/ref.v in/ref.v.boxes in/netlist.v in/stages} {
    if {![file exists $work_dir/$file]} {
        puts stderr "error: no $file in $work_dir"
        exit 1
    }
}

# Claim
# A paired proof takes a library clock gate for the enable of its flip-flops, so a gated
# register pairs with its free-running original wherever the hold is combinational.
# A register that resets to 1 is kept as the complement in a reset flop, so a paired register
# may hold the complement of its partner. That needs plain controls, and the pulse rule is
# then turned off, because a new gate's enable reads registers that the golden's clocks lack.
# Glitches on the gated clocks are left to the clock-gating checks of the timing sign-off.
switch -- $case {
    paired {
        set claim [list \
            "registers: paired" \
            "clock_gates: as_enables" \
            "polarity: either" \
            "controls: plain" \
            "control_rule: off"]
    }
    default {
        puts stderr "error: unknown case $case, expected paired"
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
