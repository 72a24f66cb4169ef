# Picture of one stage's layout, for example PICTURE_STAGE=1_floorplan
source [file join [file dirname [info script]] settings.tcl]

set stage 2_place
if {[info exists env(PICTURE_STAGE)]} {
  set stage $env(PICTURE_STAGE)
}

read_physical
read_def $build/$stage.def

# Microns per pixel; 3.0 gives a picture about 400 pixels wide for the README
set resolution 1.0
if {[info exists env(PICTURE_RESOLUTION)]} {
  set resolution $env(PICTURE_RESOLUTION)
}
set picture $reports/$stage.png
if {[info exists env(PICTURE_FILE)]} {
  set picture $env(PICTURE_FILE)
}

save_image -resolution $resolution $picture
