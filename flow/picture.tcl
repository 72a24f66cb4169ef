# Picture of one stage's layout, for example PICTURE_STAGE=1_floorplan
source [file join [file dirname [info script]] settings.tcl]

set stage 2_place
if {[info exists env(PICTURE_STAGE)]} {
  set stage $env(PICTURE_STAGE)
}

read_physical
read_def $build/$stage.def

save_image -resolution 1.0 $reports/$stage.png
