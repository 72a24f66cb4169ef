r24: release 1.6, the compact derivative
========================================

Release 1.6 adds the compact derivative, the 150 MHz grade's RTL at 7.30 ns on a die of 1089.60 x 1634.40 um, as the plan's section on it asks, with the testbench locked. This record gives the release run ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit 19f87f7 with ``build/`` empty, started at 15:53 and run for 89 min 43 s. The derivative's floorplan attempts are in ``r22_compact_floorplans.rst`` and its closing run in ``r23_compact_closure.rst``.

Verdicts
--------

::

   FAIL  mutants      1 of 2 items passed, 576 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
   SIGNOFF FAIL tern_dpd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 563 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
   SIGNOFF FAIL tern_dpd_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

   SIGNOFF PASS tern_dpd_metal: 31 passed; not applicable: rebuilt, levels, faults

   SIGNOFF PASS tern_dpd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 613 s
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS tern_dpd_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The frame-enable revision, the grade and the compact derivative are signed off with the release bars. The base and rounding revisions fail on the mutant bar alone, with both ``tool:`` rows of ``signoff/pending``: the command's prover again left the equivalent survivor undecided. Every other check passed on all five, as did the own checks of each, the grade's gate proofs and enable duty check, the derivative's checks on bad inputs and the five hand-off checks. In the step log below, exit 2 is make's exit after a FAIL verdict.

The ``6_final.def`` digests of the four released layouts are release 1.5's: base d32f7be5c426, rounding 4dfe91b8762d, frame enable 673b2a34a9c4, grade 6b32edd0d072. The derivative's is 0d731d917dcd, the same as closing run r23's, and its figures are r23's to the last digit: setup +0.004 ns at slow, hold +0.083 ns at fast, scan shift +5.611 ns, 17.78 mW, static drop 0.091%, clock skew 0.312 ns and port skew 0.129 ns, clock pin slew 136.6 ps at typical, 44,408 cells, 2.528 m of wire, coverage 99.8% of lines and branches, mutants 26 of 30 and 18 of 20, 24 of 24 gate-level runs, its die goals met, and its figures within the record of ``runs/signoff.csv``.

The GDS files differ from r21's in their bytes. Read record by record with the date fields of the library and cell headers blanked, the base's and the grade's are equal to r21's; that comparison was a short script run for this record, not a project check, and was not run on the other three.

Compact derivative
------------------

``make own-checks-compact`` passed in this run: the own checks of the other levels, clock slew at every corner and mode against the SDC's 0.22 ns (0.208 ns at worst at slow, the root's input 0.055 ns), clock-gating slack (1.088 ns at worst), the floorplan check against the derivative's figures, the west pin page, and its RTL equal to the grade's byte for byte. ``make compact-checks-bad`` saw the floorplan check fail on a passage of 100 um (``FAIL: flow setting row_passage is 100.0, the target is 120.0``) and the RTL check fail on a changed byte (``FAIL: tern_dpd.sv differs``). ``check-handoff-all`` checked the derivative's LEF against ``doc/west_pins_compact.rst``.

The derivative's mutant draw has the grade's survivors: the request synchronizer stage without reset, a constant bit of the basis saturation, the quotient clamp's compare bit that ``make check-equivalent-mutants`` proves equivalent, and the window mask's bit 7 under ``take``; in control logic ``u_cap.u_basis.chain_tag`` without reset and the reset sequencer's history bit. The command proved two others equivalent (``u_cap.u_basis.phi_re`` and ``u_cap.u_mac.term_last_entry`` without reset) and set five aside by rule. 26 of 30 is the least count that meets 85%.

The base revision's draw left ``u_cap.u_basis.phi_re`` without reset a survivor, undecided, where the derivative's proved the same edit equivalent on the grade's RTL.

Steps
-----

::

   commit 19f87f7  threads 8  sign-off jobs 8  started 2026-12-26T15:53:11Z
   synth                     8.7 s  exit 0
   layout                   37.7 s  exit 0
   handoff                  12.2 s  exit 0
   eq                       12.6 s  exit 0
   eco-rtl                   0.8 s  exit 0
   eco-synth                 8.5 s  exit 0
   eco-layout               17.1 s  exit 0
   eco-handoff              12.3 s  exit 0
   eco-eq                   16.8 s  exit 0
   eco-room                  6.6 s  exit 0
   metal-rtl                 0.7 s  exit 0
   metal-synth               7.9 s  exit 0
   metal-layout             34.2 s  exit 0
   metal-handoff            12.4 s  exit 0
   metal-eq                 17.5 s  exit 0
   grade-rtl                 0.9 s  exit 0
   grade-idle-eq            25.2 s  exit 0
   grade-synth               9.3 s  exit 0
   grade-layout            537.0 s  exit 0
   grade-handoff            13.1 s  exit 0
   grade-eq                 14.4 s  exit 0
   compact-rtl               1.0 s  exit 0
   compact-synth            10.8 s  exit 0
   compact-layout           55.6 s  exit 0
   compact-handoff          14.0 s  exit 0
   compact-eq               14.8 s  exit 0
   signoff-base            631.4 s  exit 2
   own-checks-base          37.4 s  exit 0
   signoff-eco             773.5 s  exit 2
   own-checks-eco           44.1 s  exit 0
   signoff-metal           920.4 s  exit 0
   own-checks-metal         40.3 s  exit 0
   signoff-grade           820.8 s  exit 0
   own-checks-grade        148.0 s  exit 0
   grade-duty               26.0 s  exit 0
   signoff-compact         806.1 s  exit 0
   own-checks-compact      164.9 s  exit 0
   compact-checks-bad        4.6 s  exit 0
   check-handoff-all        63.0 s  exit 0

The run took 89 min 43 s, against 73 min 42 s for r21. The derivative added 96 s of build steps, 806 s of sign-off, 165 s of own checks and 5 s of bad cases.

Hand-off
--------

The five manifests, ``tern_dpd_handoff.rst``, ``tern_dpd_eco_handoff.rst``, ``tern_dpd_metal_handoff.rst``, ``tern_dpd_150_handoff.rst`` and ``tern_dpd_compact_handoff.rst``, list this run's folders: 19 files each, the sign-off report among them.

Not run
-------

The strict antenna deck and the kit's density deck ran on the derivative's layout in the working build of r23, whose ``6_final.def`` has this run's digest: no antenna marker, and no maximum or slit density marker with the 40 minimum-density markers left to the chip's fill. They were not run again on the four released layouts, whose DEFs are release 1.5's. The closing runs were single layouts.
