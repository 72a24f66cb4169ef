r23: the compact derivative's closing run and sign-off
======================================================

The compact derivative's layout, floorplan attempt 5 of r22, built in the working build at the code of commit 11ac87c (flow, checks and settings as committed in 2bc5f8b) with ``make compact-layout compact-handoff THREADS=8``, then judged by a whole sign-off run with ``make signoff-compact SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=8``, by ``make own-checks-compact``, ``make antenna-strict`` and ``make density-kit`` on its build. Its ``6_final.def`` is 0d731d917dcd. The closure excerpt generated from the sign-off reports and the build is ``r23_closure_compact.rst``.

.. image:: r23_compact_routed.png
   :width: 260

Verdict
-------

::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
         all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 4 set aside)
         control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS tern_dpd_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote the level's figures into ``runs/signoff.csv`` (commit 93fc58b). A first whole run of the same layout without ``--record`` passed every check and failed ``record`` alone, since the file had no row for the level yet.

Figures
-------

==================================  ===================================================================
Figure                              Value
==================================  ===================================================================
die, core                           1089.60 x 1634.40 um, 1069.44 x 1610.28 um
utilization                         62.30% at floorplan with spares, 67.1% at the end (cells 758,757 um2)
cells                               44,408 synthesized (43,566 without buffers and ties), 53,800 placed
wire length                         2.528 m (Metal2 0.575, Metal3 0.926, Metal4 0.598, Metal5 0.429)
setup, slow corner                  +0.004 ns, ``u_grid.u_blend.select_gain[3]`` to ``gain_weight[15]``
hold, fast corner                   +0.083 ns, ``tx_in_data[13]`` to ``u_fpd.in_data_q[13]``
scan shift                          +5.611 ns setup, +0.083 ns hold
clock skew, port skew (sign-off)    0.312 ns, 0.129 ns
clock pin slew at typical           136.6 ps against 150 ps
static drop                         0.091% on VDD, 0.073% on VSS, against 3%
workload power, typical corner      17.78 mW
coverage                            99.8% of lines, 99.8% of branches
gate-level simulation               24 of 24 runs
equivalence                         the synthesized netlist to the RTL and the layout to the netlist
overflow, router violations, DRC    0, 0, 0; LVS pass; antenna 0 nets
==================================  ===================================================================

The five worst setup paths at slow are all inside the blend unit, from ``select_gain[3]`` to ``gain_weight[15:11]``, at +0.004, +0.044, +0.059, +0.121 and +0.122 ns. The worst takes 6.459 ns of logic over 35 cells, and its capture clock arrives 0.316 ns earlier than its launch clock, because ``select_gain`` and ``gain_weight`` sit behind different clock gates whose branches the tree builder balanced coarsely. The flow's own extraction read +0.124 ns on it at the end of the route stage. The worst hold paths at fast are the input ports' registers, +0.083 to +0.085 ns.

Clock trees
-----------

Slew per level of the ``core_clk`` tree on the flow's extraction, from ``make clock-slew`` (func mode; shift reads the same). Level 1 is the port's net; level 2 the root buffer under the pin, whose output runs to the tree's top.

=====  =====  =====  ==========  ==========  ==============================================
Level  Nets   Sinks  Slow (ns)   Typ (ns)    Drivers
=====  =====  =====  ==========  ==========  ==============================================
1      1      1      0.055       0.036       port, 18.5 um of wire
2      1      1      0.095       0.078       buf_16 (root under the pin)
3      1      4      0.108       0.080       buf_16
4      4      15     0.200       0.146       buf_16 1, buf_8 3
5      15     61     0.161       0.110       buf_16 1, buf_8 10, slgcp_1 4
6      61     114    0.170       0.117       buf_16 4, buf_8 8, slgcp_1 49
7      114    442    0.186       0.123       buf_1 1, buf_16 35, buf_2 8, buf_4 22, buf_8 25, slgcp_1 23
8      437    2528   0.208       0.138       buf_1 108, buf_16 16, buf_2 255, buf_4 17, buf_8 40, slgcp_1 1
9      304    2242   0.200       0.133       buf_1 28, buf_16 1, buf_2 147, buf_4 100, buf_8 28
10     6      37     0.128       0.085       buf_2 6
=====  =====  =====  ==========  ==========  ==============================================

Every pin meets the SDC's 0.22 ns at slow (0.208 ns at worst, ``u_regs.floor_q[8]``), and the root's input reads 0.055 ns. The tree's first build had left the estimator's window gate 184 um from the top buffer of its branch, whose input read 0.232 ns; ten clock gates now have a sg13g2_buf_4 beside them. The own skew check reads 0.302 ns at slow against its 0.365 ns budget (5% of the period) and 0.118 ns at fast, with 1.486 ns of insertion at slow. The SRAMs are clocked 0.108 to 0.313 ns ahead of their pin registers.

Power by class
--------------

``make power-classes`` on this run's power report and layout, against the frame-enable revision's release run r21 (``build/signoff/tern_dpd_metal/power`` of that run):

======================  ===================  ===================
Class                   Frame enable (r21)   Compact (r23)
======================  ===================  ===================
clock tree buffers      4.011 mW, 815 cells  2.915 mW, 892 cells
clock gates             0.176 mW, 64         0.209 mW, 79
flops                   9.419 mW             7.542 mW
other logic             6.158 mW             6.488 mW
memories                0.835 mW             0.614 mW
leakage                 0.010 mW             0.010 mW
total                   20.610 mW            17.779 mW
======================  ===================  ===================

82.6% of the flops are behind a clock gate, against 75.0% on the frame-enable revision. The grade's idle gates take 1.88 mW off the flops and 0.22 mW off the memories; the shorter trees and the gates take 1.10 mW off the clock buffers. The other logic grows by 0.33 mW with the repair of the paths across the macro rows.

Own checks
----------

``make own-checks-compact`` passed: scan shift of the eight chains in the simulator, unknown outputs after reset on the RTL and the routed netlist, TopMetal2 empty, the outline at 62.33% (62.6% +/- 1), the clock tree check above, LEF antenna values, scan capture timing at slow and fast, the equivalent mutant, the spare clusters as placed, clock slew at every corner and mode, clock-gating slack (79 gates, 1.088 ns at worst on ``u_regs.g_sol[2].g_used.u_sol_gate`` against 0.10 ns), the floorplan check against the derivative's figures, the west pin page against the floorplan's order, and the RTL against the grade's byte for byte (23 files). The strict antenna deck found no marker in the GDS, and the kit's density deck only the 40 minimum-density markers that the chip's fill removes.

What limits it
--------------

The blend path's 4 ps of setup. It is a logic path of the grade's RTL, 35 cells deep, whose launch and capture registers hang on different gated branches, and its margin depends on how the tree builder balances those branches; no RTL change is in this release. The mutant bar is met at 26 of 30, the smallest count that meets 85%, with one survivor proved equivalent by the sign-off command.
