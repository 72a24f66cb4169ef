# Hand-off views of the routed block for one corner
source [file join [file dirname [info script]] settings.tcl]

set corner $env(HANDOFF_CORNER)
set handoff $build/handoff
file mkdir $handoff

# One corner per session. With several corners loaded, the fast model took the slow
# clock-to-output delays and would hide hold misses in the chip.
read_physical
read_liberty $cell_libs($corner)
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix($corner).lib
}
read_db $build/6_final.odb

# The model is written from an SDC without the driving cells, which name the slow library and
# would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $build/handoff/tern_dpd_model.sdc
set_propagated_clock [all_clocks]

# Parasitics of this corner
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) $::rcx_rules]
write_spef $handoff/tern_dpd_$corner.spef
read_spef $handoff/tern_dpd_$corner.spef

write_timing_model -library_name tern_dpd_$corner $handoff/tern_dpd_$corner.lib

# Corner-free views, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/tern_dpd.lef
  write_verilog $handoff/tern_dpd.v
  write_sdc -no_timestamp $handoff/tern_dpd.sdc
}
