# Filler cells, supply connections and the final views
source [file join [file dirname [info script]] settings.tcl]

read_db $env(FINISH_FROM)
set_thread_count [expr {min(8, $env(THREADS))}]
set block [ord::get_db_block]

# Filler
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

set fillers 0
set unconnected 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    incr fillers
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "Finish: $fillers filler cells"
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

# Spare cells and revision ties
# The build stops if any spare cell lost its master, place or dont_touch on the way.
source [file join [file dirname [info script]] .. scripts check_spares.tcl]
set spare_failures [spare_check_failures $block $reports/spare_cells.txt]
foreach failure $spare_failures {
  puts "Spares: $failure"
}
if {[llength $spare_failures] > 0} {
  error "[llength $spare_failures] spare cells changed since the floorplan"
}
puts "Finish: spare cells and revision ties as placed"

# Results
tee -file $reports/6_final_utilization.txt {report_design_area}
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# A layout that changed after routing gets its own extraction for the own checks
if {[info exists env(FINISH_SPEF)]} {
  extract_parasitics -ext_model_file [file join $env(FLOW_HOME) $rcx_rules]
  write_spef $env(FINISH_SPEF)
}
