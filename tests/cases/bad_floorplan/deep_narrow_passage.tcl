# Bad case for the deep-capture derivative's floorplan check: its settings with the passage
# between the two macros of a row narrowed from 120 to 100 um. The check must fail on the setting.
source [file join [file dirname [info script]] .. .. .. flow deep.tcl]
set row_passage 100.0
