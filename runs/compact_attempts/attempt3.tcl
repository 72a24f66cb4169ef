# Compact derivative, floorplan attempt 3 (run r22): attempt 2 with cap_rev's read-data pin
# registers beside cap_rev
source [file join [file dirname [info script]] .. .. flow compact.tcl]
set unit_regions {{estimator {u_est} middle {0.5 1.0} {0.21 1.0}} {rev_read {u_cap.rev_q} cap_rev {0.0 1.0} {0.0 1.0}}}
