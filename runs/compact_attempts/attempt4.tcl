# Compact derivative, floorplan attempt 4 (run r22): attempt 3 with the basis kept in the middle
# band's lower east part, over cap_fwd
source [file join [file dirname [info script]] .. .. flow compact.tcl]
set capture_orient R0
set unit_regions {{estimator {u_est} middle {0.5 1.0} {0.25 1.0}} {basis {u_cap.u_basis} middle {0.0 0.5} {0.5 1.0}} {rev_read {u_cap.rev_q} cap_rev {0.0 1.0} {0.0 1.0}}}
