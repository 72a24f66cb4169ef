# Compact derivative, floorplan attempt 2 (run r22): the estimator kept in the middle band's
# upper half, east of the predistorter
source [file join [file dirname [info script]] .. .. flow compact.tcl]
set unit_regions {{estimator {u_est} middle {0.5 1.0} {0.21 1.0}}}
