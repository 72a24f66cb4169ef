r11: release run of the base revision
=====================================

This run is ``signoff run signoff/tern_dpd.toml -j 8 --release`` on the r10 layout of the base revision, after ``make signoff`` of r10 and with the figures that r10 recorded in ``runs/signoff.csv``. It took 44 minutes, with the test command of CI running beside it for the first half.

The release bars fail an open item instead of listing it, so the mutant bar that r10 left open fails the run::

   FAIL  mutants      1 of 2 items passed, 2643 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL tern_dpd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passed, and the record check found all 18 main figures within 2% of r10's. Setup (+0.587 ns), hold (+0.091 ns), power (19.89 mW) and the cell count are r10's exactly.

The rounding revision's release run was not made, because it would have had to start after this one and end after the time left for this round of work. Its whole run (r10) was OPEN on the same mutant item, which the release bars fail.
