# Synthesis of one unit for its equivalence proofs, run as: gatesyn tools/unit_synth.tcl
# Settings come from the environment (tools/tools.mk sets them).

set top        $env(UNIT_TOP)
set file_list  $env(UNIT_FILE_LIST)
set out_dir    $env(UNIT_OUT)
set threads    $env(UNIT_THREADS)
set parameters $env(UNIT_PARAMETERS)
set kit        $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $threads
file mkdir $out_dir

# Libraries, slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Register rules
# Every register of the source keeps its name and polarity, constant and equal copies
# included, so that a paired proof finds a partner for each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set channel [open $file_list]
set sources [split [string trim [read $channel]] "\n"]
close $channel
set parameter_options {}
foreach parameter $parameters {
    lappend parameter_options -parameter $parameter
}
read_rtl -top $top {*}$parameter_options {*}$sources

# Clock gates stay, even one whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages
write_netlist $out_dir/netlist.v
