# Synthesis of tern_dpd, run as: gatesyn tools/synth.tcl
# Settings come from the environment (tools/tools.mk sets them).

set top           tern_dpd
set file_list     $env(SYNTH_FILE_LIST)
set num_orders    $env(NUM_ORDERS)
set sdc_file      $env(SDC_FUNC)
set sdc_library   $env(SDC_LIBRARY_DIR)
set out_dir       $env(SYNTH_OUT)
set threads       $env(SYNTH_THREADS)
set kit           $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads
file mkdir $out_dir

# Libraries, slow corner
read_liberty $env(SYNTH_CELL_LIB)
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
set extra_srams [expr {[info exists env(EXTRA_SRAMS)] ? $env(EXTRA_SRAMS) : {}}]
foreach master $extra_srams {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Wires from the technology, not from the wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
foreach master $extra_srams {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

# Cells left to later steps
# Scan flops are swapped in after the floorplan, so synthesis maps to plain flops only.
# Delay cells are for hold repair, latches are not wanted, and the plain clock gate has no
# test enable.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Register rules
# Registers keep their names, their polarity and their constant or equal copies, so that
# the register-by-register comparison of the netlist with the RTL can pair every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set channel [open $file_list]
set sources [split [string trim [read $channel]] "\n"]
close $channel
read_rtl -top $top -parameter NUM_ORDERS=$num_orders {*}$sources

# Constraints
read_sdc -read_dir $sdc_library $sdc_file

# Clock gates are instantiated through tern_clock_gate. One whose enable is constant would
# otherwise be removed. The filter warns that registers have no cell yet, which is harmless
# here because only the instantiated gate cells carry this name.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# The revision field's tie cells stay, one per bit, so that a metal change can flip a bit.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"]

synthesize -stages $out_dir/stages

# Netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_worst_slack -digits 3 > $out_dir/worst_slack.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt

# Summary by kind of cell
set counts [dict create total 0 macros 0 registers 0 buffers 0 inverters 0 clock_gates 0]
set stdcell_area 0.0
set macro_area 0.0
set channel [open $out_dir/cell_usage.txt]
set usage [split [read $channel] "\n"]
close $channel
foreach line $usage {
    if {![regexp {^\s*(\d+)\s+([0-9.]+)\s+((?:sg13g2_|RM_IHPSG13_)\S+)\s*$} $line -> count area cell]} {
        continue
    }
    dict incr counts total $count
    if {[string match RM_IHPSG13_* $cell]} {
        dict incr counts macros $count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    switch -glob -- $cell {
        sg13g2_df* - sg13g2_sdf* { dict incr counts registers $count }
        sg13g2_buf_* { dict incr counts buffers $count }
        sg13g2_inv_* { dict incr counts inverters $count }
        sg13g2_slgcp_* - sg13g2_lgcp_* { dict incr counts clock_gates $count }
    }
    set stdcell_area [expr {$stdcell_area + $area}]
}
if {[dict get $counts macros] != 8} {
    error "cell_usage.txt: expected eight SRAMs, found [dict get $counts macros]"
}

# The estimate counts wires, the clock tree and port buffers, while the plain timing takes
# ideal clocks and wires by fan-out alone. Both slacks are kept.
set channel [open $out_dir/estimate.txt]
set estimate [read $channel]
close $channel
if {![regexp {slack (-?[0-9.]+)} $estimate -> estimate_slack]} {
    error "estimate.txt: no path with a slack"
}

set channel [open $out_dir/stdcell_area_um2.txt w]
puts $channel [format %.1f $stdcell_area]
close $channel

set channel [open $out_dir/summary.txt w]
puts $channel "num_orders $num_orders"
dict for {kind count} $counts {
    puts $channel "cells_$kind $count"
}
puts $channel "cells_logic_without_buffers [expr {[dict get $counts total] - [dict get $counts macros] - [dict get $counts buffers]}]"
puts $channel [format "area_stdcell_um2 %.1f" $stdcell_area]
puts $channel [format "area_macro_um2 %.1f" $macro_area]
puts $channel "worst_slack_estimate_ns $estimate_slack"
puts $channel [format "worst_slack_ideal_ns %.3f" [worst_slack -max]]
puts $channel [format "total_negative_slack_ideal_ns %.3f" [total_negative_slack -max]]
close $channel
