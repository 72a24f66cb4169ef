r19: release run of release 1.3, the testbench at each clock period
===================================================================

This run is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit 187c8bd, with ``build/`` empty, started at 03:06. Release 1.3 changes the testbench only, so the run rebuilt the layouts of release 1.2 and signed them off again with the new bench, its coverage and its mutants. Only the short simulator runs of the bad inputs, a few seconds each, ran beside it. It took 55 min 9 s, against 2 h 36 min for r18, because the bench now compiles in about half a minute.

Verdicts
--------

::

   FAIL  mutants      1 of 2 items passed, 542 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL tern_dpd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 573 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tern_dpd_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

   PASS  frozen       11 of 11 items passed, 165 s
   PASS  mutants      2 of 2 items passed, 563 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tern_dpd_metal: 31 passed; not applicable: rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 562 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tern_dpd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 150 MHz grade and the frame-enable revision are signed off with the release bars. The base and rounding revisions fail on the mutant bar alone, with the survivors of earlier releases and both ``tool:`` rows of ``signoff/pending``, as in r18. Every other check passed on all four, as did the own checks and the four hand-off checks. In the step log below, exit 2 is make's exit after a FAIL verdict.

The ``6_final.def`` of every layout has the SHA-256 of r18: base d32f7be5c426, rounding 4dfe91b8762d, frame enable 673b2a34a9c4 and grade 79bd263e7c63. The record check passed on all four, so every recorded figure equals the one in ``runs/signoff.csv``. Every hand-off file but two has r18's SHA-256 on all four levels (the manifests list this run's folders). The sign-off summary is new, and the GDS differs from r18's only in the date fields of its library and cell header records (BGNLIB and BGNSTR), read record by record.

The bench at each period
------------------------

The bench that signed off release 1.2 took its reset lengths from the 137 MHz clocks and its collision sweep from their ratio (review G3). It now derives each reset's minimum from the run's periods and holds every reset exactly that long, and every sweep across a transfer measures the transfer and covers each of its cycles of both clocks. From this run's bench logs (base at 7.30 ns, grade at 6.666 ns):

=========================================  ==================================  ==================================
Sweep                                      7.30 ns (base)                      6.666 ns (grade)
=========================================  ==================================  ==================================
minimum resets, core and APB               218.4 ns, 138.4 ns                  213.3 ns, 133.3 ns
core reset across a grid read              22 of 22, 8 of 8                               21 of 21, 7 of 7
core reset across a grid write             25 of 25, 9 of 9                               21 of 21, 7 of 7
core reset across a register read          17 of 17, 6 of 6                               18 of 18, 6 of 6
core reset across a register write         20 of 20, 7 of 7                               18 of 18, 6 of 6
core reset across a held grid write        52 of 52, 19 of 19                               51 of 51, 17 of 17
APB reset across a held read and write     52 of 52, 19 of 19                               51 of 51, 17 of 17
held-load window of ``FPD_EN`` writes      29 of 29 core cycles, f to f + 28                              31 of 31 core cycles, f to f + 30
``WB_SAT`` collision, offsets a corner     35 of 35 (probe 17 and 6 cycles)                              39 of 39 (probe 19 and 6 cycles)
=========================================  ==================================  ==================================

Each reset row gives the cycles of the transfer covered, ``core_clk`` and then ``apb_pclk``, out of the cycles it has. The last two rows at 7.30 ns are the frame-enable revision's, because the base revision has no held load and no ``WB_SAT``. In the base revision the same window steps check that ``FPD_EN`` acts during the write, and the collision probes that the bit stays 0.

The new checks were seen to fail on bad inputs, each run by hand in the simulator on the commit of this run (``make bench-bad-reset`` for the first):

=============================================  ==============================  ==========================================================
Copy of the RTL                                Run, both periods               First error at 6.666 ns
=============================================  ==============================  ==========================================================
core reset one cycle too long                  ``reset_core`` fails,           ``core reset during a register write step 3: EST_FLOOR
                                               the RTL passes                  after the reset read 0014: d0ee52d0, expected 00000100``
``FPD_EN`` write acts at once in a held load   ``swap`` fails                  ``pa_out_data 9e4e45f4, expected a34142c2 (... enable 0)``
``WB_SAT`` clear wins the collision            ``blend`` fails                 ``corner 0 offset 47: a read saw WB_SAT 0 and a clear in
                                                                               the same cycle left 0``
``WB_SAT`` read returns the new value          ``blend`` fails                 ``corner 0 offset 47: a read saw WB_SAT 1 and a clear in
                                                                               the same cycle left 1``
held load takes ``FPD_EN`` as at the strobe    all runs pass                   none, because the interface allows it at these clocks
=============================================  ==============================  ==========================================================

The last copy is kept to show what the bench cannot see (*Tern-DPD plan*, Verification limits). The core reset during a write-back still steps every second core cycle, from 5 to 73 cycles after the BLEND, and the collision sweep reaches ratios up to about 3.4 core cycles an APB cycle.

Coverage and mutants
--------------------

==============================  ================  ================  ================  ================
Figure                          Base              Rounding          Frame enable      150 MHz grade
==============================  ================  ================  ================  ================
line coverage, r18              98.6%             98.6%             98.6%             98.6%
line coverage, r19              99.83%            99.83%            99.83%            99.83%
branch coverage, r18            98.2%             98.2%             98.2%             98.2%
branch coverage, r19            99.77%            99.78%            99.78%            99.78%
mutants, control draw, r19      25/30, 18/20      25/30, 18/20      26/30, 18/20      26/30, 18/20
==============================  ================  ================  ================  ================

The same mutants survive as in r18. The sweeps at the exact minimum do not catch the request synchronizer without reset, because this design flushes it in about 80 ns of core reset, far inside the minimum. The command's prover again left the equivalent survivor of the quotient clamp undecided, so both ``tool:`` rows stand.

CI
--

``bash .ci/run`` in a fresh clone with an empty ``HOME``, with nothing else running except where noted:

================================================  ===========
Commit                                            Wall time
================================================  ===========
9c1143a, beside r18's release run (r18's record)  34 min 29 s
63c964b, release 1.2 as landed                    37 min 3 s
187c8bd, this release                             5 min 52 s
================================================  ===========

Two changes gave this. The three benches and the flow now run as four lanes side by side, each serial inside with its own share of the cores. And the bench has a process for each run: Verilator inlines every task that a process calls, so the one dispatcher of twelve runs had become a single C++ function of 142,000 lines that took ten minutes to compile, three times over in each of the bench, coverage and mutant builds.

Clock ports
-----------

``make clock-slew`` now also gives the routed length of each clock port's net and the root input's slew without that wire. On the layouts of this run (equal to r18's), at the slow corner in functional mode:

===============  ==========  =====================  =======================  ===================
Layout           Port net    Root input slew        Without the wire         Wire adds
===============  ==========  =====================  =======================  ===================
137 MHz, all     1289 um     0.356 ns               0.056 ns                 0.300 ns
150 MHz grade    164 um      0.074 ns               0.056 ns                 0.018 ns
===============  ==========  =====================  =======================  ===================

The root buffer of the 137 MHz trees was placed near the middle of the die, 1289 um of wire from the ``core_clk`` pin on the north edge. r18's record said the chip's driver sets that slew, which is corrected there.

Power by class
--------------

The workload power of this run, split with ``make power-classes`` from the sign-off command's power report (``power/instances.tsv`` and its clock-network list, typical corner, workload run at seed 1) and the routed DEF:

======================  ================  ================
Class                   Base              150 MHz grade
======================  ================  ================
clock tree buffers      4.006 mW, 19.5%            4.230 mW, 18.7%
clock gates             0.176 mW, 0.9%            0.194 mW, 0.9%
flops                   9.412 mW, 45.7%            10.105 mW, 44.6%
other logic             6.158 mW, 29.9%            7.228 mW, 31.9%
memories                0.835 mW, 4.1%            0.914 mW, 4.0%
leakage                 0.010 mW, 0.1%            0.011 mW, 0.0%
total                   20.598 mW            22.682 mW
======================  ================  ================

Each class but leakage is internal and switching power. The clock tree (buffers and gates together, 4.18 and 4.42 mW) is the sign-off command's clock group, and the flops' share includes their clock pins. In both layouts the tree has 0.18 buffers a sink (815 buffers for 4,587 flops and 8 memory clock pins in the base, 807 for 4,590 and 8 in the grade), and 3,440 flops, 75% of them, sit behind one of the 64 clock gates. The flops are the largest class, and most of their power is clock-pin power that a gate saves only while it is off.

This is the starting point of the next change and was not acted on.

Wall time by step
-----------------

From ``build/signoff_steps.txt``::

   commit 187c8bd  threads 8  sign-off jobs 8  started 2026-12-26T03:06:56Z
   synth                     7.7 s  exit 0
   layout                   36.3 s  exit 0
   handoff                  11.2 s  exit 0
   eq                       11.9 s  exit 0
   eco-rtl                   0.2 s  exit 0
   eco-synth                 7.0 s  exit 0
   eco-layout               14.5 s  exit 0
   eco-handoff              11.7 s  exit 0
   eco-eq                   15.1 s  exit 0
   eco-room                  6.3 s  exit 0
   metal-rtl                 0.3 s  exit 0
   metal-synth               8.0 s  exit 0
   metal-layout             36.4 s  exit 0
   metal-handoff            13.2 s  exit 0
   metal-eq                 17.5 s  exit 0
   grade-rtl                 0.3 s  exit 0
   grade-synth               9.7 s  exit 0
   grade-layout             45.9 s  exit 0
   grade-handoff            12.4 s  exit 0
   grade-eq                 12.8 s  exit 0
   signoff-base            755.8 s  exit 2
   own-checks-base          30.4 s  exit 0
   signoff-eco             672.6 s  exit 2
   own-checks-eco           29.8 s  exit 0
   signoff-metal           728.3 s  exit 0
   own-checks-metal         34.0 s  exit 0
   signoff-grade           704.9 s  exit 0
   own-checks-grade         33.7 s  exit 0
   check-handoff-all        40.1 s  exit 0

Not run
-------

``make clock-slew`` ran on this run's base and grade layouts after it ended, outside ``make signoff``. The decks (strict antenna and the kit's density deck) were not run again, because the layouts are r18's, on which they ran.
