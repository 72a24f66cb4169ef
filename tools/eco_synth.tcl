# Synthesis of the rounding ECO's added logic, run as: gatesyn tools/eco_synth.tcl
set out_dir $env(ECO_SYNTH_OUT)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $env(SYNTH_THREADS)
file mkdir $out_dir

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Same cell rules as the base netlist, so the added flops take scan twins in the ECO
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_decap_* sg13g2_fill_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top tern_wb_round_delta {*}$env(ECO_SYNTH_FILES)
read_sdc $env(ECO_SYNTH_SDC)
synthesize

write_netlist $out_dir/tern_wb_round_delta.v
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_worst_slack -digits 3 > $out_dir/worst_slack.txt
