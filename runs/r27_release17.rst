r27: release 1.7, the deep-capture derivative
=============================================

Release 1.7 adds the deep-capture derivative, the frame-enable function with 1,024-row captures on three 1024x32 memories at 7.30 ns on a die of 1334.40 x 2001.60 um, as the plan's section on it asks. This record gives the release run ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit 83d7386 with ``build/`` empty, started at 19:59 and run for 127 min 27 s. The derivative's floorplans are in ``r25_deep_floorplans.rst`` and its closing run in ``r26_deep_closure.rst``.

Verdicts
--------

::

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
   SIGNOFF FAIL tern_dpd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
   SIGNOFF FAIL tern_dpd_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

   SIGNOFF PASS tern_dpd_metal: 31 passed; not applicable: rebuilt, levels, faults

   SIGNOFF PASS tern_dpd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

   SIGNOFF PASS tern_dpd_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed
         all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 3 set aside)
         control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS tern_dpd_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults

The frame-enable revision, the grade and both derivatives are signed off with the release bars. The base and rounding revisions fail on the mutant bar alone, with both ``tool:`` rows of ``signoff/pending``: the command's prover, tried again here, left the equivalent survivor undecided once more. Every other check passed on all six, as did the own checks of each, the grade's gate proofs and enable duty check, the derivatives' checks on bad inputs and the six hand-off checks. In the step log below, exit 2 is make's exit after a FAIL verdict.

Released levels unchanged
-------------------------

The ``6_final.def`` digests of the five released layouts are release 1.6's: base d32f7be5c426, rounding 4dfe91b8762d, frame enable 673b2a34a9c4, grade 6b32edd0d072, compact 0d731d917dcd. ``make released-rtl`` found ``rtl/`` and the released patches equal to release 1.6 (27 files). The testbench now takes the capture depth, so the released levels' bench results were compared with r24's, from each level's sign-off report of both release runs:

=================  ================  ==================  ======================  ======================  ========
Level              Bench figures     Coverage, lines     Mutants, all            Mutants, control        Verdict
                   (r24 = r27)       and branches        (r24 = r27)             (r24 = r27)
=================  ================  ==================  ======================  ======================  ========
base               2, 11, 11         99.827%, 99.773%    25 of 30                18 of 20                FAIL
rounding           2, 11, 11         99.830%, 99.777%    25 of 30                18 of 20                FAIL
frame enable       2, 11, 11         99.831%, 99.778%    26 of 30                18 of 20                PASS
150 MHz grade      2, 11, 11         99.833%, 99.784%    26 of 30                18 of 20                PASS
compact            2, 11, 11         99.833%, 99.784%    26 of 30                18 of 20                PASS
=================  ================  ==================  ======================  ======================  ========

The bench figures are cycles per sample, sample latency and estimate latency, each the same at its minimum and maximum. Every figure, coverage to the last digit and mutant count is equal in both runs; only the simulation times differ.

Deep-capture derivative
-----------------------

The derivative's ``6_final.def`` is 8216b091ed92, the same as closing run r26's, and its sign-off figures are r26's to the last digit: setup +0.478 ns at slow, hold +0.089 ns at fast, 20.40 mW, static drop 0.045%, clock skew 0.392 ns and port skew 0.161 ns, clock pin slew 126.6 ps at typical, 45,051 cells, 2.684 m of wire, coverage 99.8% of lines and branches, mutants 27 of 30 and 18 of 20, 24 of 24 gate-level runs, and its die goals met.

``make own-checks-deep`` passed in this run: the own checks of the other levels, clock slew at every corner and mode against the SDC's 0.22 ns (0.219 ns at worst at slow, the root's input 0.056 ns), clock-gating slack, the floorplan check against the derivative's figures, the west pin page, the multicycle report (exactly the 80 read-data register inputs), the derivative's twelve runs in the team's simulator with the read checker bound, the released-RTL check, the strict antenna deck (0 markers) and the kit's density deck (no maximum or slit marker, 70 minimum-density markers left to the chip's fill). ``make deep-checks-bad`` saw the floorplan check fail on a passage of 100 um, the multicycle report fail on an exception widened to the whole capture unit, the read checker and the wrapper's assertions fail on a wrapper that loads one edge early and on a correlation that enables the forward memory at every edge, the length check fail on a correlation one cycle long, and the released-RTL check fail on a changed byte, a missing patch and a new RTL file. ``check-handoff-all`` checked the derivative's LEF against ``doc/west_pins_deep.rst``.

Steps
-----

::

   commit 83d7386  threads 8  sign-off jobs 8  started 2026-12-26T19:59:11Z
   synth                     8.7 s  exit 0
   layout                   38.4 s  exit 0
   handoff                  14.1 s  exit 0
   eq                       13.7 s  exit 0
   eco-rtl                   1.0 s  exit 0
   eco-synth                 8.4 s  exit 0
   eco-layout               17.0 s  exit 0
   eco-handoff              13.5 s  exit 0
   eco-eq                   16.4 s  exit 0
   eco-room                  6.8 s  exit 0
   metal-rtl                 1.0 s  exit 0
   metal-synth               8.1 s  exit 0
   metal-layout             36.0 s  exit 0
   metal-handoff            14.9 s  exit 0
   metal-eq                 18.1 s  exit 0
   grade-rtl                 1.3 s  exit 0
   grade-idle-eq            43.8 s  exit 0
   grade-synth              10.2 s  exit 0
   grade-layout            528.0 s  exit 0
   grade-handoff            14.1 s  exit 0
   grade-eq                 14.6 s  exit 0
   compact-rtl               1.2 s  exit 0
   compact-synth             9.2 s  exit 0
   compact-layout           54.7 s  exit 0
   compact-handoff          13.5 s  exit 0
   compact-eq               14.2 s  exit 0
   deep-rtl                  1.0 s  exit 0
   deep-synth               10.1 s  exit 0
   deep-layout              43.1 s  exit 0
   deep-handoff             13.4 s  exit 0
   deep-eq                  13.7 s  exit 0
   signoff-base            821.8 s  exit 2
   own-checks-base          40.6 s  exit 0
   signoff-eco             798.5 s  exit 2
   own-checks-eco           39.8 s  exit 0
   signoff-metal           871.1 s  exit 0
   own-checks-metal         42.7 s  exit 0
   signoff-grade           843.6 s  exit 0
   own-checks-grade        149.7 s  exit 0
   grade-duty               27.1 s  exit 0
   signoff-compact         779.0 s  exit 0
   own-checks-compact      142.0 s  exit 0
   compact-checks-bad        4.7 s  exit 0
   signoff-deep            824.0 s  exit 0
   own-checks-deep        1181.3 s  exit 0
   deep-checks-bad          18.3 s  exit 0
   check-handoff-all        59.1 s  exit 0

The run took 127 min 27 s, against 89 min 43 s for r24. The derivative added 81 s of build steps, 824 s of sign-off, 1,181 s of own checks, of which the density deck takes most, and 18 s of bad cases.

Hand-off
--------

The six manifests, ``tern_dpd_handoff.rst``, ``tern_dpd_eco_handoff.rst``, ``tern_dpd_metal_handoff.rst``, ``tern_dpd_150_handoff.rst``, ``tern_dpd_compact_handoff.rst`` and ``tern_dpd_deep_handoff.rst``, list this run's folders: 19 files each, the sign-off report among them.

Not run
-------

The strict antenna deck and the kit's density deck ran on the derivative alone here; the five released layouts, whose DEFs are release 1.6's, were not checked with them again. The GDS files were not compared with r24's.
