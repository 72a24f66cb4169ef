r18: release run of release 1.2, three revisions and the 150 MHz grade from an empty build
==========================================================================================

This run is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit 9c1143a, with ``build/`` empty, started at 22:16. It built the three 137 MHz revisions and the grade from the RTL to GDS and their hand-off views, proved each layout against its RTL, and ran the sign-off command with the release bars, the own checks and the hand-off checks on each. In the step log below, exit 2 is make's exit after the command's FAIL verdict. It took 2 h 36 min, with a local CI run beside it for the first 35 min.

Verdicts
--------

::

   FAIL  mutants      1 of 2 items passed, 2066 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL tern_dpd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 2161 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tern_dpd_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

   PASS  frozen       11 of 11 items passed, 1187 s
   PASS  mutants      2 of 2 items passed, 2093 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tern_dpd_metal: 31 passed; not applicable: rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 2061 s
         all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 5 set aside)
         control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tern_dpd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 150 MHz grade is signed off with the release bars, and so is the frame-enable revision. The base and rounding revisions fail on the mutant bar alone, with the survivors of release 1.0 and both ``tool:`` rows of ``signoff/pending``, as in r15.

Repeatability
-------------

The three 137 MHz layouts are release 1.1's to the bit: the ``6_final.def`` of each has the SHA-256 of r15 (base d32f7be5c426, rounding 4dfe91b8762d, frame enable 673b2a34a9c4). The grade's is r17's (79bd263e7c63). The record check, which compares with ``runs/signoff.csv``, passed on all four, and every figure of the four equals the one recorded, the grade's from r17 and the others' from r14.

Figures
-------

==============================  ================  ================  ================  ================
Figure                          Base              Rounding          Frame enable      150 MHz grade
==============================  ================  ================  ================  ================
clock period, func              7.30 ns           7.30 ns           7.30 ns           6.666 ns
setup slack, func, slow         +0.213 ns         +0.413 ns         +0.413 ns         +0.403 ns
hold slack, fast                +0.090 ns         +0.091 ns         +0.091 ns         +0.127 ns
synthesized cells               44,571            44,530            44,843            45,340
cell area                       746,480 um2       748,438 um2       748,438 um2       787,809 um2
power, workload                 20.60 mW          20.61 mW          20.61 mW          22.68 mW
mutants, control draw           25/30, 18/20      25/30, 18/20      26/30, 18/20      26/30, 18/20
==============================  ================  ================  ================  ================

The grade's closure excerpt, with its worst paths in each mode and check, its clock trees and its ungated registers, is ``r18_closure_grade.rst``; those of the 137 MHz revisions are r15's, since their layouts did not change. The grade's worst setup path is the firmware read from ``u_regs.address_q[6]`` to ``u_regs.ack_rdata_q[16]`` (+0.403 ns), and its worst hold path an APB input into the bridge (+0.127 ns).

Own checks, on each layout: scan shift, unknown outputs after reset on the RTL and the netlist, TopMetal2 and TM2.bR, the frozen outline, the clock tree, the LEF's antenna areas, scan capture timing, the equivalent mutant and the spare cells; on the frame-enable revision also the held layers, and on the grade also its layout against the base revision's die, pins, macros and supply shapes and the floorplan check. All passed. The grade's capture timing on the flow's extraction was +5.197 ns setup and +0.338 ns hold at the slow corner, and +6.068 ns and +0.099 ns at the fast corner. The four hand-off folders passed their checks, and their manifests list this run's files.

Decks
-----

The strict antenna deck (``make antenna-strict``) and the kit's density deck (``make density-kit``) ran on the four layouts in the working build during r17 and r18, on ``6_final.def`` files with the digests above, so on the layouts of this run. The GDS of a layout differs between streams only in its time stamp.

===============  ===================  ==================================================  ==========
Layout           Strict antenna deck  Density deck                                        Time
===============  ===================  ==================================================  ==========
base             0 markers            0 maximum or slit, 40 minimum-density markers       8.0, 3.8 min
rounding         0 markers            0 maximum or slit, 40 minimum-density markers       7.9, 3.9 min
frame enable     0 markers            0 maximum or slit, 40 minimum-density markers       7.8, 3.8 min
150 MHz grade    0 markers            0 maximum or slit, 40 minimum-density markers       8.6, 4.1 min
===============  ===================  ==================================================  ==========

The minimum-density markers are the chip's fill (AFil.g, M1.j to M5.j, TM1.c and TM2.c, and eight 800 um windows each of M2Fil.h to M5Fil.h). The densities are in *Tern-DPD integration notes*, Metal fill.

Clock slew
----------

``make clock-slew`` ran on the four layouts in the working build. It holds every pin of the clock trees, from the root buffer's input to the clock pins, at each corner and mode to the 0.16 ns that the trees are built for, on the flow's extraction. The constraints set no slew limit on clock paths, and sign-off's clocks check holds the flops' clock pins to 150 ps at the typical corner, which all four meet. The check is not part of ``make signoff``. Worst slew on ``core_clk``, the same in both modes:

===============  ==========================  ==========================  ==========================
Layout           Slow                        Typical                     Fast
===============  ==========================  ==========================  ==========================
137 MHz, all     0.356 ns, 17 pins over      0.268 ns, 5 pins over       0.222 ns, 1 pin over
150 MHz grade    0.269 ns, 28 pins over      0.194 ns, 11 pins over      0.152 ns, none over
===============  ==========================  ==========================  ==========================

In the 137 MHz layouts the worst pin is the root buffer's input. The chip's driver (the constraints model it as ``sg13g2_buf_4``) does not set that slew alone, as this record first said: the root buffer was placed near the middle of the die, and the block's own 1289 um wire from the ``core_clk`` pin to it adds 0.300 of the 0.356 ns at the slow corner. The driver into the buffer's pin alone gives 0.056 ns. The measurement, with the script's port-wire line added later, is in *Tern-DPD integration notes*, Clocks. In the grade it is an upper net of the tree that drives four leaf buffers, and in this layout also three SRAM clock pins that the memory clock lead moved onto it. A trial layout that gave each net with an SRAM clock pin the strongest buffer left that net at 0.274 ns, so the tree builder's sizing of the net, not the lead, sets it. ``apb_pclk`` stays under 0.14 ns everywhere. This is listed as open in the README.

Wall time by step
-----------------

From ``build/signoff_steps.txt``::

   commit 9c1143a  threads 8  sign-off jobs 8  started 2026-12-25T22:16:07Z
   synth                     7.0 s  exit 0
   layout                   32.8 s  exit 0
   handoff                  13.1 s  exit 0
   eq                       11.8 s  exit 0
   eco-rtl                   0.2 s  exit 0
   eco-synth                 7.1 s  exit 0
   eco-layout               14.6 s  exit 0
   eco-handoff              11.1 s  exit 0
   eco-eq                   14.1 s  exit 0
   eco-room                  6.0 s  exit 0
   metal-rtl                 0.2 s  exit 0
   metal-synth               7.2 s  exit 0
   metal-layout             32.2 s  exit 0
   metal-handoff            10.9 s  exit 0
   metal-eq                 14.7 s  exit 0
   grade-rtl                 0.2 s  exit 0
   grade-synth               9.3 s  exit 0
   grade-layout             40.9 s  exit 0
   grade-handoff            11.3 s  exit 0
   grade-eq                 11.9 s  exit 0
   signoff-base           2138.6 s  exit 2
   own-checks-base          28.7 s  exit 0
   signoff-eco            2200.2 s  exit 2
   own-checks-eco           30.8 s  exit 0
   signoff-metal          2335.7 s  exit 0
   own-checks-metal         32.6 s  exit 0
   signoff-grade          2255.9 s  exit 0
   own-checks-grade         35.8 s  exit 0
   check-handoff-all        36.4 s  exit 0

Local CI
--------

``bash .ci/run`` passed in a fresh clone of 9c1143a with an empty HOME in 34 min 29 s, beside this run. It ran the grade's bench at 6.666 ns with its mutants (26 of 30 and 18 of 20 caught), and the grade's synthesis, placement, equivalence, early sign-off and floorplan checks. The commits after 9c1143a change documents and run records only.

Not run
-------

``make own-checks-bad`` ran once on the working build of this session, with the new bad case of the floorplan comparison (a grid bank moved one site), and every check failed on its bad input as expected. ``make metal-checks-bad`` was not run in release 1.2; its checks and inputs did not change since r14.
