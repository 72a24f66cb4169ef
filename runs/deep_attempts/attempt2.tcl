# Floorplan attempt 2 of run r25: the derivative's settings with the capture row facing the
# correlation channel (R0, pins south), as on the released levels
source [file join [file dirname [info script]] .. .. flow deep.tcl]
set capture_orient R0
