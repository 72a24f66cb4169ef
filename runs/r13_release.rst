r13: release run of both revisions from an empty build
======================================================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit 373eb17, with ``build/`` empty, started at 11:28. It built both revisions from the RTL to GDS and their hand-off views, proved both layouts against their RTL, and ran the sign-off command with the release bars and the own checks on each. It took 96 minutes; nothing else ran beside it.

Both revisions fail on the mutant bar alone. The release bars fail an open item instead of listing it::

   FAIL  mutants      1 of 2 items passed, 2504 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL tern_dpd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 128 s
   FAIL  mutants      1 of 2 items passed, 2509 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tern_dpd_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The five survivors of each draw are the five of r10, r11 and r12. One of them, bit 11 of the quotient clamp's compare forced to 1, is equivalent to the design: the command's prover stopped undecided on it, and the own check ``check-equivalent-mutants`` proved it equivalent in both revisions within this run. Counted as equivalent, 25 of the 29 mutants that differ from the design are caught, 86.2% against the bar of 85%. Both ``signoff/pending`` rows therefore start with ``tool:``. The other four survivors and the control draw's two (18 of 20 caught, bar 14) are explained in *Tern-DPD plan*, Verification limits.

Every own check passed on both revisions: scan shift, unknown outputs after reset on the RTL and the netlist, TopMetal2 and TM2.bR, outline, clock tree, the LEF's antenna areas, scan capture timing and the equivalent mutant. So did both hand-off checks.

Repeatability
-------------

The layouts are those of r10 to the bit: both revisions' ``6_final.def`` and synthesized netlists have the same SHA-256 as in r10 (base DEF 4b3d56abf3c6, rounding DEF bcc397c3ad82), and every figure that the record check reads equals r10's to the digits printed. In the hand-off folders every file but the GDS, which holds the time it was written, and the sign-off summary has r10's checksum; the manifests ``tern_dpd_handoff.rst`` and ``tern_dpd_eco_handoff.rst`` now list the r13 folders. The closure excerpt of the base revision is the same as ``r10_closure_base.rst`` but for the verdict, and that of the rounding revision is ``r13_closure_eco.rst``. The layout pictures of r10 therefore stand for r13.

Wall time by step
-----------------

From ``build/signoff_steps.txt``:

========================  ==========
Step                      Wall time
========================  ==========
synth                     11.3 s
layout                    45.4 s
handoff                   14.7 s
eq                        18.2 s
eco-rtl                   0.4 s
eco-synth                 11.4 s
eco-layout                23.7 s
eco-handoff               17.9 s
eco-eq                    18.9 s
eco-room                  10.2 s
signoff-base              2,741.5 s (exit 2: release FAIL)
own-checks-base           37.0 s
signoff-eco               2,784.1 s (exit 2: release FAIL)
own-checks-eco            34.5 s
check-handoff-both        17.6 s
all                       96 min
========================  ==========

Figures
-------

==============================  ================  ================
Figure                          Base              Rounding
==============================  ================  ================
setup, func, slow (ns)          +0.587            +0.483
hold, fast (ns)                 +0.091            +0.091
synthesis cells                 44,527            45,048
cells added or moved (ECO)                        208
power (mW)                      19.89             19.91
wire length (mm)                2,547.6           2,579.7
timed endpoints                 23,198            23,208
mutants, all, control           25/30, 18/20      25/30, 18/20
gatesim runs                    24 of 24          24 of 24
capture hold, fast (ns)         +0.071            +0.071
==============================  ================  ================
