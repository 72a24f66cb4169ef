# Bad case for the multicycle report: the derivative's functional constraints with the drive
# memory's two-cycle read widened to every cell of the capture unit. The widened paths cover no
# further endpoint, so only the objects that they name show the fault.
source [file join [file dirname [info script]] .. .. .. constraints tern_dpd_deep_func.sdc]

set capture_unit [get_cells u_cap.*]
# Two-cycle read of the drive capture, widened to the whole capture unit
set_multicycle_path 2 -setup -from [get_pins u_cap.u_mem_drive.u_macro/A_CLK] -to $capture_unit
# Hold of the widened read on the launch edge
set_multicycle_path 1 -hold -from [get_pins u_cap.u_mem_drive.u_macro/A_CLK] -to $capture_unit
