r29: the sign-off runs of release 1.8
======================================

Release 1.8 carries the APB reset mend into the six levels (``r28_apb_mend.rst``). This record
gives the sign-off runs of its six layouts and the run from an empty build that came before them.

Run from an empty build
-----------------------

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
79ecdfb with ``build/`` empty. Its build steps all ended with exit 0 and gave the six layouts of
the working build to the bit:

================  =======================
level             ``6_final.def`` digest
================  =======================
base              d55e3a98b41c
rounding          dba245098564
frame enable      dc7655b227ae
150 MHz grade     701836501c1e
compact           8f055831df12
deep capture      1a4cff5e5e77
================  =======================

A first try of this run with ``--release --record`` stopped at once on each level: the command
records only in a run of its own (``SIGNOFF ERROR: CI and releases compare figures with the
record``). In the run with ``--record`` alone, the base revision's sign-off failed on
``crossings``: scan chain 7 ended on ``u_apb_reset_sync.stage[0]`` (``stage 1 of 2 ... feeds
scan_out[7], u_apb_reset_sync.stage[1]``). Its D pin is tied high through a tie cell, which the
timer gives as a start point without a clock, so the stitcher's test for a constant missed it;
with the base's pins back at their table places, stitching by location had put the flop at the
chain's end. A start point without a clock now counts as a constant (``flow/place.tcl``), the run
was stopped there, and every layout was built again in the working build at commit 7866e3c, since
the rule moved the ends of chains on every level.

The frame-enable revision's own check of its held layers then failed: the metal change reworked
``u_regs.ctrl_q[0]``, the ``CTRL.FPD_EN`` register's own net, on Via4 and Metal5 (1 and 2 shapes
added and removed) where its branches to the two moved readers were cut. Its configuration holds
the layers that the change leaves unchanged, now TopVia1 and above (*Tern-DPD plan*, Frame-enable
change), and the held-layer check's bad input became the frame-enable report with TopMetal1 marked
changed, which fails it.

Sign-off runs
-------------

The sign-off command ran on each level with ``--record``, one at a time, in the working build at
8 layout threads and 10 sign-off jobs, starting at 11:55. Its own checks ran beside it.

================  ==============  =======  ======  =============  ========  ======  ==================  ============
level             verdict         setup    hold    scan shift     power     drop    mutants             digest
================  ==============  =======  ======  =============  ========  ======  ==================  ============
base              OPEN (mutants)  +0.401   +0.124  +5.88, +0.124  20.65 mW  0.081%  25 of 30, 18 of 20  a74a3dc3d716
rounding          PASS            +0.454   +0.124  +5.88, +0.124  20.67 mW  0.081%  26 of 30, 18 of 20  bba222277772
frame enable      PASS            +0.454   +0.124  +5.88, +0.124  20.66 mW  0.081%  26 of 30, 18 of 20  86f4dd874f4e
150 MHz grade     PASS            +0.110   +0.059  +4.88, +0.059  19.05 mW  0.054%  26 of 30, 18 of 20  1e079364cf3d
compact           PASS            +0.239   +0.054  +5.89, +0.054  18.01 mW  0.135%  26 of 30, 18 of 20  3019c6256adf
deep capture      PASS            +0.476   +0.060  +5.69, +0.060  20.48 mW  0.065%  27 of 30, 18 of 20  fc2ac39297f4
================  ==============  =======  ======  =============  ========  ======  ==================  ============

Slack is in ns, setup at the slow corner and hold at the fast one; scan shift gives setup and hold.
Every other sign-off check passed on all six. The base revision's one open item is the mutant
bar's ``tool:`` row of ``signoff/pending``, whose equivalent survivor the command's prover left
undecided once more. Clock-path slew at slow in the own checks is 0.201 ns on the grade, 0.199 ns
on the compact derivative and 0.185 ns on the deep-capture derivative, against the SDCs' 0.22 ns;
the 137 MHz layouts read 0.247 ns at the root buffer's input against their 0.16 ns build target.
The grade's own skew check reads 0.280 ns against 0.333 ns.

Wall times, with the own checks running beside the sign-off runs::

   signoff-base        892 s  exit 0   own-checks-base      58 s  exit 0
   signoff-eco        1234 s  exit 0   own-checks-eco       44 s  exit 0
   signoff-metal       801 s  exit 0   own-checks-metal     45 s  exit 2, then 62 s exit 0
   signoff-grade       976 s  exit 0   own-checks-grade    168 s  exit 0   grade-duty  34 s  exit 0
   signoff-compact     897 s  exit 0   own-checks-compact  284 s  exit 0   compact-checks-bad  11 s  exit 0
   signoff-deep       1096 s  exit 0   own-checks-deep    1545 s  exit 0   deep-checks-bad     16 s  exit 0

``own-checks-metal`` first failed on the held layers as described above, and passed once the
configuration held TopVia1 and above. Exit 0 of a sign-off step includes an OPEN verdict.

The strict antenna deck (``make antenna-strict``) found no marker in the GDS of any of the six final
layouts, run on the five 137 MHz, grade and compact layouts beside the sign-off runs and on the
deep-capture layout in its own checks. The kit's density deck (``make density-kit``) found no
maximum-density or slit marker: on the final deep-capture layout (68 minimum-density markers, left
to the chip's fill), and on the other five in the layouts of the run from an empty build, before
the stitching fix (40 minimum-density markers on each); it was not run again on their final
layouts, whose cells moved with the new chain ends.

Hand-off
--------

``make handoff-manifest`` listed the six hand-off folders of these layouts in
``runs/tern_dpd_handoff.rst``, ``runs/tern_dpd_eco_handoff.rst``, ``runs/tern_dpd_metal_handoff.rst``,
``runs/tern_dpd_150_handoff.rst``, ``runs/tern_dpd_compact_handoff.rst`` and
``runs/tern_dpd_deep_handoff.rst``, and ``make check-handoff-all`` passed on them.
