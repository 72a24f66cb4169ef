# Hand-off views of the routed block for one corner and mode
source [file join [file dirname [info script]] settings.tcl]

set corner $env(HANDOFF_CORNER)
set mode $env(HANDOFF_MODE)
set view $env(HANDOFF_VIEW)
set handoff $build/handoff
set work $build/handoff_work
file mkdir $handoff

# One corner per session. With several corners loaded, the fast model took the slow
# clock-to-output delays and would hide hold misses in the chip.
read_physical
read_liberty $cell_libs($corner)
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix($corner).lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1

# Constraints of the mode, flattened
# The written SDC holds values only, so it names no file of this machine.
if {$view eq "sdc"} {
  read_sdc $env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff/tern_dpd_$mode.sdc
  exit
}

# The model is written from an SDC without the driving cells, which name the slow library and
# would be counted into every arc of the model.
read_sdc $work/tern_dpd_${mode}_model.sdc
set_propagated_clock [all_clocks]

# Parasitics of this corner
# The kit's extraction rules hold one density model, so every corner's SPEF carries the same
# nominal extraction and the corners differ in their cell libraries alone.
set spef $handoff/tern_dpd_$corner.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file [file join $::env(FLOW_HOME) $::rcx_rules]
  write_spef $spef
}
read_spef $spef

if {$mode eq "func"} {
  write_timing_model -library_name tern_dpd_$corner $handoff/tern_dpd_$corner.lib
} else {
  write_timing_model -library_name tern_dpd_shift_$corner $handoff/tern_dpd_shift_$corner.lib
}

# Corner-free views, once
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $handoff/tern_dpd.lef
  write_verilog $handoff/tern_dpd.v
}
