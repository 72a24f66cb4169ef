# Bad case for the compact derivative's floorplan check: its settings with the passage between
# the two macros of a row narrowed from 120 to 100 um. The check must fail on the setting.
source [file join [file dirname [info script]] .. .. .. flow compact.tcl]
set row_passage 100.0
