# Compact derivative, floorplan attempt 1 (run r22): the derived floorplan with no unit region
source [file join [file dirname [info script]] .. .. flow compact.tcl]
set unit_regions {}
