# Turns grid bank 2 upside down in a copy of the placed design
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

read_db $build/2_place.odb
set block [ord::get_db_block]
set bank {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "u_grid.u_bank2*" [string map {/ . \\ {}} [$inst getName]]]} {
    set bank $inst
  }
}
if {$bank eq ""} {
  error "grid bank 2 not found"
}

# Mirror it in place, so that its pins face north, away from the grid channel.
set box [$bank getBBox]
set dbu [$block getDbUnitsPerMicron]
$bank setPlacementStatus PLACED
place_macro -macro_name [$bank getName] -orientation MX -exact \
  -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
$bank setPlacementStatus FIRM

file mkdir $build/cases
write_db $build/cases/bad_floorplan.odb
