r21: release 1.5, idle free-running groups gated on the 150 MHz grade
=====================================================================

Release 1.5 gates the 150 MHz grade's idle free-running register groups, as the plan's section on them asks, with the testbench locked. This record gives the gates, their proofs and mutants, the closing runs that decided the layout settings, the cause of the flow's timing offset, and the release run ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit 6f16874 with ``build/`` empty, started at 12:44 and run for 73 min 42 s.

The grade went from 21.68 mW (r20) to 19.23 mW by the sign-off command's ``power`` check, against the specification's goal of 20.4 mW and the plan's aim of 20.0 mW. It is signed off with the release bars.

Verdicts
--------

::

   FAIL  mutants      1 of 2 items passed, 631 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
   SIGNOFF FAIL tern_dpd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 637 s
   SIGNOFF FAIL tern_dpd_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

   SIGNOFF PASS tern_dpd_metal: 31 passed; not applicable: rebuilt, levels, faults

   SIGNOFF PASS tern_dpd_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

The frame-enable revision and the grade are signed off. The base and rounding revisions fail on the mutant bar alone, with both ``tool:`` rows of ``signoff/pending``: the command's prover again left the equivalent survivor undecided. Every other check passed on all four, as did the own checks, the grade's gate proofs and enable duty check, and the four hand-off checks. In the step log below, exit 2 is make's exit after a FAIL verdict.

The 137 MHz ``6_final.def`` digests are r20's: base d32f7be5c426, rounding 4dfe91b8762d, frame enable 673b2a34a9c4. The grade's is 6b32edd0d072, the same as closing run c4's. The grade kept its die, pins, west order, macros and grid (``check-same-floorplan``). Its figures: setup +0.141 ns at slow, hold +0.054 ns at fast, scan shift +5.29 ns, static drop 0.055%, clock pin slew 136.1 ps at typical, clock skew 0.223 ns and port skew 0.105 ns, coverage 99.8% of lines and branches, mutants 26 of 30 and 18 of 20, 24 of 24 gate-level runs.

Gates
-----

Fifteen gates were added, each a test-enabled ``sg13g2_slgcp_1`` through ``tern_clock_gate`` with ``scan_en`` on its test pin. The flops are counted in the synthesized netlist. The share of cycles and the power come from ``make grade-duty`` on this run's build, the r20 figure from r20's duty table for the same registers, and the enable's setup slack at slow from ``make gate-slack`` on the routed extraction. The gain leaves out the leaf buffers that the free tree lost.

===================================  =====  =======  =====  ========  ========  ========  ==================================================
Gate                                 Flops  Enable   Load   r20       r21       Gating    Enable terms
                                            on       share  power     power     slack
===================================  =====  =======  =====  ========  ========  ========  ==================================================
``u_cap.u_capture_state_gate``       35     0.000    0.000  0.221 mW  0.003 mW  2.944 ns  capture command, busy, lag count, stream flags
``u_cap.u_corr_state_gate``          30     0.000    0.000  0.189 mW  0.002 mW  3.918 ns  correlate command, busy, issue, result, final write
``u_cap.u_drive_pin_gate``           41     0.000    0.000  0.221 mW  0.014 mW  2.663 ns  capture command, busy, issue, firmware request
``u_cap.u_fwd_pin_gate``             33     0.000    0.000  0.176 mW  0.003 mW  2.879 ns  same
``u_cap.u_rev_pin_gate``             33     0.000    0.000  0.175 mW  0.008 mW  2.874 ns  same
``u_cap.u_neq_pin_gate``             73     0.000    0.000  0.382 mW  0.005 mW  2.207 ns  correlation busy, issue, result, firmware request
``u_grid.g_bank[0..3].u_pin_gate``   4 x 9  0.063    0.040  0.212 mW  0.031 mW  2.862 ns  issue, write-back, blend write, firmware
``u_grid.u_issue_gate``              16     0.035    0.035  0.097 mW  0.009 mW  4.285 ns  estimate valid, commands, wait, issue, tag valids
``u_grid.u_write_back_gate``         8      0.000    0.000  0.050 mW  0.002 mW  4.623 ns  blend command, pending, write-back
``u_est.u_window_gate``              29     0.766    0.325  0.188 mW  0.213 mW  3.692 ns  both pin valids, estimator off, issue step
``u_regs.u_status_gate``             13     0.020    0.000  0.079 mW  0.005 mW  3.434 ns  any status event, a write in the serve state
``u_regs.u_serve_gate``              6      0.193    0.048  0.036 mW  0.012 mW  5.051 ns  request seen, serve state
===================================  =====  =======  =====  ========  ========  ========  ==================================================

Together the groups went from 2.03 to 0.31 mW. The window gate costs 0.025 mW more than its group took free, because its enable opens on both pin valids, which are high in 0.77 of the cycles, while the group loads in 0.33. The lowest gating slack is 2.207 ns, and ``make gate-slack`` holds the fifteen to 0.10 ns. It failed, as it must, on the same layout with a limit of 9 ns.

Proofs
------

``make grade-idle-eq`` on this run's RTL (``build/tern_dpd_150/idle_eq/summary.txt``, 4 threads, 58 s in all):

===============  ========  ==========================  ==========  ========================================================
Unit             Case      Tool                        Verdict     Boxes
===============  ========  ==========================  ==========  ========================================================
tern_capture     paired    equivalence checker         EQUIVALENT
tern_grid        paired    equivalence checker         EQUIVALENT
tern_refl_est    paired    equivalence checker         EQUIVALENT
tern_regfile     paired    equivalence checker         EQUIVALENT
tern_capture     unpaired  Yosys and ABC ``dprove``    EQUIVALENT  ``tern_corr_basis``, ``tern_corr_mac``
tern_grid        unpaired  Yosys and ABC ``dprove``    EQUIVALENT  ``tern_grid_cell``, ``tern_grid_interp``, ``tern_grid_blend``
===============  ========  ==========================  ==========  ========================================================

``make idle-eq-selftest`` ran the bad cases: a hold gate on ``lag_count`` that misses its load ended ``NOT-EQUIVALENT`` in the paired job, pin gates on ``u_cap.rev_*`` that miss the firmware's accesses ended ``NOT-EQUIVALENT`` in the unpaired job (ABC, frame 1), and a list naming an unknown unit failed. A copy of the grid whose bank pin enable missed the firmware terms also failed in frame 1.

The unpaired proofs first ran in the equivalence checker, in mode reset with a 900 s budget, and ended ``INCONCLUSIVE`` after 839 s on ``tern_capture`` and 842 s on ``tern_grid`` (no relation between the registers was found). In ABC without boxes, ``tern_grid`` passed in 133 s, and ``tern_capture`` stayed undecided after 833 s with the tags gated and after 23 minutes with only the pins gated. With the unchanged submodules boxed both pass in seconds. The tags could not be boxed, because their gates change the inputs of the basis and multiply-accumulate units, so they were left free. The paired jobs of ``tern_grid`` and ``tern_regfile`` first ended ``INCONCLUSIVE`` on registers that reset to 1 (``floor[8]``, ``shadow_set[30]``), which synthesis keeps as their complement. They pass with ``polarity: either``.

Mutants
-------

The grade's mutants ran with ``signoff run --only lock,design,bench,coverage,mutants`` after each RTL step. The grade's configuration has no extra bench, so these are the release bars.

=================================================================  ============  ============
RTL                                                                All (26)      Control (14)
=================================================================  ============  ============
r20                                                                26 of 30      18 of 20
step 1: capture, estimator and status gates, pins, tags            27 of 30      19 of 20
step 2: grid issue and write-back, serve state                     27 of 30      19 of 20
step 3: tags back on their clocks, wider normal-equation enable    26 of 30      18 of 20
=================================================================  ============  ============

Two mutants on the new enables were drawn in step 2 and 3, a stuck-at-1 on ``cap_busy`` in ``capture_pins_open`` and one on ``issue_active | wb_active | write_valid`` in ``bank_pins_open``. The command set both aside as changes to a RAM's idle pins. No mutant on an enable survived.

Enable duty
-----------

``make grade-duty`` on this run's build gave 79 gates with 3,793 flops and 126 free-running groups with 725 flops, every group with a line in the reasons list. By kind the free groups are 7 synchronizers, 4 of the reset sequencer, 5 SRAM enables, 30 one-cycle events and pulses, 7 input registers, 27 that load in over half of the cycles, 6 of the predistorter at 0.49, 16 small control groups and 24 unproved tag groups. The four bad copies of the list failed with their messages (a unit-wide pattern, a group without a line, a ``busy`` line at 0.492, a ``small`` line on 32 flops), as did the dump without one gate's enable.

Flow against sign-off
---------------------

Release 1.4 left the flow's timer 0.15 ns more pessimistic than sign-off on the recovered grade. Its worst setup path at slow, ``u_regs.address_q[11]`` to ``u_cap.fw_rdata[15]`` on r20's layout and sign-off's own parasitics, read in both timers:

==========================  ==========  ==========  ==========  =================
Part                        Sign-off    Flow, r20   Flow, now   Flow r20 minus
                                                                sign-off
==========================  ==========  ==========  ==========  =================
launch clock at CLK         1.8056      1.8295      1.8056      +0.0239
data path, CLK to D         5.9367      6.0080      5.9392      +0.0713
capture clock less period   1.7265      1.7002      1.7262      -0.0263
uncertainty                 -0.2200     -0.2200     -0.2200     0
CRPR                        +0.0512     +0.0631     +0.0512     +0.0119
setup time                  -0.3770     -0.3792     -0.3769     -0.0022
slack                       +0.1043     -0.0074     +0.1017     -0.1117
==========================  ==========  ==========  ==========  =================

The parasitics (sign-off's SPEF), derates (5% on cells and nets), propagated clocks, CRPR and the SRAM views were the same in both. The cells were not: sign-off reads the flow platform's copy of the cell Liberty (revision 0.1.3), where each input pin's capacitance range is one value, and the flow read the kit's files (0.1.4), which spread most ranges by about a fifth (median 19% at slow). The timer takes the top of a range on late paths and the bottom on early ones, so the launch clock and the data path saw heavier loads and the capture clock lighter ones. On the flow's own worst path, ``u_fpd.energy_e[1]`` to ``u_fpd.g_step[1].u_step.product_re_q[33]``, the gap was 0.237 ns, 0.217 ns of it in a 30-stage data path of short nets. A copy of the kit's files with the ranges stripped gave the same slacks as the platform's copy within 0.1 ps. The last 3 ps are the layout tool's delay calculation against OpenROAD's.

The grade's stages now read the platform's copy (``flow/grade_150.tcl``), and its synthesis does too. On r20's recovery passes the stage's start reading then came within 0 to 12 ps of sign-off's (0.450, 0.355, 0.169 and 0.102 ns against 0.451, 0.367, 0.169 and 0.104 ns), and hold at fast read 0.104 ns as sign-off does. The 137 MHz layouts keep the kit's files.

Closing runs
------------

Each closing run built the grade from its RTL to GDS with the recovery stage in a working tree, about 14 minutes, and ran ``signoff run signoff/tern_dpd_150.toml --only power`` with its own ``--out``. c3 and c4 also had a whole sign-off run of the level and ``make own-checks-grade``.

====  ==============================================================  ========  =============  ===========  ======================
Run   Change                                                          Power     Setup at slow  Hold at      Own checks
                                                                                               fast
====  ==============================================================  ========  =============  ===========  ======================
r20   release 1.4                                                     21.677    +0.104         +0.104       pass
c1    step 1 RTL, flow as in r20                                      19.549    +0.337, no     +0.089       not run
                                                                                pass kept
c2    step 2 RTL, sign-off's Liberty in the layout, margins 0.30,     18.776    +0.145         +0.056       not run
      0.20 and 0.15 ns, a failed pass tried again
c3    step 3 RTL                                                      19.186    +0.142         +0.056       3 fail
c4    c3, synthesis on sign-off's Liberty, skew bound 0.10 ns         19.230    +0.141         +0.054       pass
====  ==============================================================  ========  =============  ===========  ======================

In c1 the recovery's first pass (margin 0.30 ns in the old reading) resized 3,565 cells, and sign-off read +0.084 ns on ``u_cap.u_mac.held_br[9]`` to ``u_cap.u_mac.k1[27]``. The ECO route had taken the net of ``max_length9682``, downsized from ``buf_2`` to ``buf_1``, from 61 to 146 fF, and its slew to 0.97 ns. The flow had read the pass at +0.171 ns on the parasitics from before the route. The pass was undone, which ends the stage, so c1 kept none. The stage now tries a pass that fails on setup alone once more with the cells of its failing paths held (84 cells on that run), and sets its margins in sign-off's terms, since the flow's timer now reads like sign-off.

c3 took the tags off the gates, whose proof stayed undecided, and cost 0.41 mW against c2. Its whole sign-off run passed every check but ``goals``, whose pending row the goal now met made stale, and ``record``. Three own checks failed on it:

* ``check-clock-tree``: ``core_clk`` skew 0.365 ns at slow against 0.333 ns. The latest registers sat behind an existing interpolator gate at 1.634 ns, the earliest on free leaves of the capture unit at 1.263 ns. The builder had read 163 ps, and sizing 128 clock drivers up to the slew aim afterwards spread the arrivals.
* ``check-capture-timing``: 0.026 ns of hold at fast in capture mode, against 0.030 ns, on ``rev_obs_data[6]`` into ``u_est.rev_data_q[6]``, whose clock arrived 0.09 ns after the ports' mean arrival.
* ``check-floorplan``: utilization with the spares 53.01% against 52% +/- 1, from 1,931 um2 more cells than r20's synthesis.

c4 gave the tree builder a skew bound of 0.10 ns and synthesized the grade on sign-off's Liberty copy: skew 0.244 ns, capture hold +0.057 ns, utilization 52.74%, with 878 tree buffers against 865 and 0.04 mW more in all. Its whole sign-off run passed every check but the stale ``goals`` row and ``record`` (power and wire length), which was then recorded from it. c4's ``6_final.def`` has the digest of this run's.

Recovery passes
---------------

The stage in this run, each pass judged by ``signoff run signoff/tern_dpd_150.toml -D layout_def=<pass DEF> --only slack,electrical,clocks``:

====  ========  =============  ===============  ==============  ==========  ======  ==========
Pass  Margin    Cells resized  Setup at slow    Hold at fast    Electrical  Clocks  Clock pin
                                                                                    slew, typ
====  ========  =============  ===============  ==============  ==========  ======  ==========
0     start     0              +0.520 ns        +0.053 ns       pass        pass    135.75 ps
1     0.30 ns   3,327          +0.322 ns        +0.054 ns       pass        pass    136.06 ps
2     0.20 ns   739            +0.198 ns        +0.054 ns       pass        pass    136.14 ps
3     0.15 ns   279            +0.141 ns        +0.054 ns       pass        pass    136.14 ps
====  ========  =============  ===============  ==============  ==========  ======  ==========

No pass needed its second try. Held were 810 clock cells, 195 dont_touch cells, 34 drivers of SRAM inputs and up to 130 drivers of nets over 300 um.

Power by class
--------------

``make power-classes`` on the sign-off power reports of r20 and of this run:

======================  =========  =========
Class                   r20        r21
======================  =========  =========
clock tree buffers      3.526 mW   3.355 mW
clock gates             0.193 mW   0.238 mW
flops                   9.997 mW   8.173 mW
other logic             7.037 mW   6.779 mW
memories                0.914 mW   0.675 mW
leakage                 0.010 mW   0.010 mW
total                   21.677 mW  19.230 mW
======================  =========  =========

The trees have 878 buffers for 4,590 flops and 8 SRAM clock pins (0.191 a sink), and 3,793 flops (82.6%) sit behind 79 gates. The memories take less because their pin registers no longer change between accesses.

Clock trees
-----------

``make clock-slew`` on this layout's extraction, functional mode, ``core_clk`` (level 1 is the port's net, the drivers are those of each level's nets):

=====  =====  =====  ==========  ==========  ==================================================
Level  Nets   Pins   Slow (ns)   Typ (ns)    Drivers
=====  =====  =====  ==========  ==========  ==================================================
1      1      1      0.068       0.045       port
2      1      1      0.134       0.119       ``buf_16``
3      1      7      0.164       0.122       ``buf_16``
4      7      32     0.175       0.124       ``buf_4`` 1, ``buf_8`` 4, ``buf_16`` 2
5      32     82     0.181       0.122       ``buf_1`` 2, ``buf_2`` 1, ``buf_4`` 2, ``buf_8`` 24, gates 3
6      80     119    0.158       0.109       ``buf_1`` 1, ``buf_2`` 1, ``buf_4`` 8, ``buf_8`` 5, ``buf_16`` 3, gates 62
7      113    490    0.209       0.139       ``buf_1`` 1, ``buf_2`` 8, ``buf_4`` 9, ``buf_8`` 24, ``buf_16`` 59, gates 12
8      466    3051   0.202       0.134       ``buf_1`` 46, ``buf_2`` 336, ``buf_4`` 18, ``buf_8`` 64, ``buf_16`` 2
9      234    1653   0.172       0.116       ``buf_1`` 18, ``buf_2`` 166, ``buf_4`` 11, ``buf_8`` 39
=====  =====  =====  ==========  ==========  ==================================================

The worst pin is 0.209 ns at slow and 0.139 ns at typical, both at ``u_regs.cap_pending_q``. The root buffer's input reads 0.068 ns at slow and 0.045 ns at typical, where r20's second root buffer read 0.158 ns at typical. The ``apb_pclk`` tree's worst pin is 0.129 ns at slow and 0.087 ns at typical. Every pin of both trees meets 0.22 ns at all three corners in both modes. The own skew check read 0.244 ns at slow against 0.333 ns.

Worst setup paths
-----------------

From this run's sign-off report, functional mode, slow corner:

==========  ========  ==============================================  ==============================================
Slack       Check     From                                            To
==========  ========  ==============================================  ==============================================
+0.141 ns   setup     ``u_grid.u_interp.g_part[1].row_span[19]``      ``u_grid.u_interp.g_working[2].word_q[30]``
+0.151 ns   setup     ``u_grid.u_interp.g_part[1].row_span[19]``      ``u_grid.u_interp.g_working[1].word_q[30]``
+0.160 ns   setup     ``u_est.frozen_re[4]``                          ``u_est.numerator_re[47]``
+0.162 ns   setup     ``u_est.frozen_re[4]``                          ``u_est.numerator_re[49]``
+0.165 ns   setup     ``u_est.frozen_p[0]``                           ``u_est.u_divide_re.remainder[4]``
==========  ========  ==============================================  ==============================================

The firmware read path that limited r20 (+0.104 ns) is no longer among them. The recovery took these paths from +0.520 ns to +0.141 ns.

Layout
------

.. image:: r21_grade_routed.png
   :width: 260

Steps
-----

::

   commit 6f16874  threads 8  sign-off jobs 8  started 2026-12-26T12:44:29Z
   synth                     9.3 s  exit 0
   layout                   45.8 s  exit 0
   handoff                  14.8 s  exit 0
   eq                       13.8 s  exit 0
   eco-rtl                   1.0 s  exit 0
   eco-synth                 9.8 s  exit 0
   eco-layout               18.8 s  exit 0
   eco-handoff              13.2 s  exit 0
   eco-eq                   18.9 s  exit 0
   eco-room                  9.5 s  exit 0
   metal-rtl                 0.8 s  exit 0
   metal-synth               9.8 s  exit 0
   metal-layout             39.6 s  exit 0
   metal-handoff            21.9 s  exit 0
   metal-eq                 18.6 s  exit 0
   grade-rtl                 0.8 s  exit 0
   grade-idle-eq            32.9 s  exit 0
   grade-synth              14.5 s  exit 0
   grade-layout            600.9 s  exit 0
   grade-handoff            15.9 s  exit 0
   grade-eq                 14.7 s  exit 0
   signoff-base            798.4 s  exit 2
   own-checks-base          37.5 s  exit 0
   signoff-eco             693.2 s  exit 2
   own-checks-eco           37.5 s  exit 0
   signoff-metal           775.1 s  exit 0
   own-checks-metal         40.6 s  exit 0
   signoff-grade           891.2 s  exit 0
   own-checks-grade        144.6 s  exit 0
   grade-duty               30.0 s  exit 0
   check-handoff-all        48.0 s  exit 0

The run took 73 min 42 s, against 73 min for r20. The grade's proofs added 33 s and its enable duty 30 s.

Mutant survivors
----------------

The grade's survivors in this run are a synchronizer stage without reset (``u_regs.u_req_sync.stage``), a constant bit of the basis saturation, the quotient clamp's compare bit that ``make check-equivalent-mutants`` proves equivalent, and a window mask bit (``u_est.window_mask`` bit 7 in the load under ``take``) that no run's window size sets, on a line that the patch moved. In control logic they are ``u_cap.u_basis.chain_tag`` without reset and the core reset sequencer's history bit. Five mutants were set aside by rule, the two on the new enables among them, and two proved equivalent.

Not run
-------

The strict antenna deck (``make antenna-strict``) and the kit's density deck (``make density-kit``) ran on the grade's layout in the working build of closing run c4, whose ``6_final.def`` has this run's digest: 0 antenna markers in 31 rules, and no maximum or slit density marker, with the 40 minimum-density markers left to the chip's fill. They were not run again on the 137 MHz layouts, which are r18's.

The unpaired proofs start both designs from all registers at 0 with the reset asserted in the first cycle, so they cover one power-up state of the registers without reset. Their boxes rest on the boxed modules' inputs being compared in every cycle. The paired proofs read each new gate as the enable of its flops, so glitches on the gated clocks are left to sign-off's clock-gating checks. The power is read on the workload run at seed 1 only, as sign-off reads it, and the workload runs no capture or correlation, so the capture unit's gates are shut throughout it. The closing runs were single layouts.
