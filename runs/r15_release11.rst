r15: release run of release 1.1, three revisions from an empty build
====================================================================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit 7f52407, with ``build/`` empty, started at 18:02. It built the three revisions from the RTL to GDS and their hand-off views, proved each layout against its RTL, and ran the sign-off command with the release bars, the own checks and the hand-off checks on each. The frame-enable revision's held-layer check ran with its own checks. In the step log below, exit 2 is make's exit after the command's FAIL verdict. It took 1 h 57 min. A mutant run of the rounding revision (4 threads), the strict antenna deck on the frame-enable GDS and the local CI run shared the machine with it for part of the time.

A first start at commit a995bed stopped in the placement stage of the empty build: a clean global route writes no congestion marker file, and the stage had passed in the working build only on a stale report. Commit 7f52407 reads the router's own table instead, as routing already did, and the layouts came out the same.

Verdicts
--------

::

   FAIL  mutants      1 of 2 items passed, 2107 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL tern_dpd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tern_dpd_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

   PASS  frozen       11 of 11 items passed
   PASS  mutants      2 of 2 items passed, 2056 s
         all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 5 set aside)
         control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tern_dpd_metal: 31 passed; not applicable: rebuilt, levels, faults

The base and rounding revisions fail on the mutant bar alone, with the five survivors of release 1.0 and both ``tool:`` rows of ``signoff/pending``. The frame-enable revision's draw catches 26 of 30 and passes every other check, so it is signed off.

Repeatability
-------------

The three layouts are those of r14 to the bit: the ``6_final.def`` of each revision has the same SHA-256 in the empty build as in the working build (base d32f7be5c426, rounding 4dfe91b8762d, frame enable 673b2a34a9c4), and the record check, which compares with the figures that r14 wrote, passed in all three revisions.

Figures
-------

==============================  ================  ================  ================
Figure                          Base              Rounding          Frame enable
==============================  ================  ================  ================
setup slack, func, slow         +0.213 ns         +0.413 ns         +0.413 ns
hold slack, fast                +0.090 ns         +0.091 ns         +0.091 ns
setup slack, shift, slow        +5.55 ns          +5.54 ns          +5.54 ns
clock skew, port skew           0.185, 0.065 ns   0.190, 0.066 ns   0.190, 0.066 ns
synthesized cells               44,571            44,530            44,843
cell area                       746,480 um2       748,438 um2       748,438 um2
ECO cells                       none              182 added         0 added, removed,
                                                                    resized or moved
nets rerouted by the ECO        none              317               15
power, workload                 20.60 mW          20.61 mW          20.61 mW
static IR drop                  0.060%            0.060%            0.060%
coverage, lines and branches    98.6%, 98.2%      98.6%, 98.2%      98.6%, 98.2%
mutants, control draw           25/30, 18/20      25/30, 18/20      26/30, 18/20
gate-level simulation           24 of 24          24 of 24          24 of 24
==============================  ================  ================  ================

In the frame-enable revision the ``frozen`` check found no change to the base layers, pins, pin order, outline or clock tree, and none on Via4, Metal5, TopVia1, TopMetal1, TopVia2 or TopMetal2. Its worst setup path is the rounding revision's (``u_regs.wdata_q[13]`` into ``u_cap.fwd_wdata[13]``, +0.413 ns). The closure excerpts of the base and rounding revisions are ``r15_closure_base.rst`` and ``r15_closure_eco.rst``; the closure script needs a scan chain report of the layout's own, which the metal ECO does not write, so the frame-enable revision has none.

Own checks, on each revision: scan shift, unknown outputs after reset on the RTL and the netlist, TopMetal2 and TM2.bR, the frozen outline, the clock tree, the LEF's antenna areas, scan capture timing, the equivalent mutant and the spare cells; on the frame-enable revision also the held layers. All passed. Capture timing on the flow's extraction:

==========  ===============  ===============  ===============  ===============
Revision    Setup, slow      Hold, slow       Setup, fast      Hold, fast
==========  ===============  ===============  ===============  ===============
base        +5.554 ns        +0.293 ns        +6.593 ns        +0.060 ns
rounding    +5.554 ns        +0.293 ns        +6.593 ns        +0.059 ns
frame       +5.554 ns        +0.293 ns        +6.593 ns        +0.059 ns
==========  ===============  ===============  ===============  ===============

Wall time by step
-----------------

From ``build/signoff_steps.txt``::

   commit 7f52407  threads 8  started 2026-12-25T18:02:54Z
   synth                     8.0 s  exit 0
   layout                   35.2 s  exit 0
   handoff                  11.5 s  exit 0
   eq                       11.8 s  exit 0
   eco-rtl                   0.2 s  exit 0
   eco-synth                 7.2 s  exit 0
   eco-layout               14.4 s  exit 0
   eco-handoff              11.6 s  exit 0
   eco-eq                   16.3 s  exit 0
   eco-room                  6.3 s  exit 0
   metal-rtl                 0.3 s  exit 0
   metal-synth               8.3 s  exit 0
   metal-layout             35.8 s  exit 0
   metal-handoff            13.5 s  exit 0
   metal-eq                 16.8 s  exit 0
   signoff-base           2132.5 s  exit 2
   own-checks-base          34.7 s  exit 0
   signoff-eco            2191.5 s  exit 2
   own-checks-eco           33.1 s  exit 0
   signoff-metal          2178.3 s  exit 0
   own-checks-metal         32.1 s  exit 0
   check-handoff-all        25.3 s  exit 0

Not run
-------

The kit's density deck on 1.1's GDS, and the strict antenna deck on the 1.1 base and rounding GDS. The strict deck ran on the frame-enable GDS beside this run, on the working build's identical layout, and found no marker. ``make own-checks-bad`` and ``make metal-checks-bad`` were not part of this run; the bad cases of the latter ran in r14.
