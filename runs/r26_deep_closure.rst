r26: the deep-capture derivative's closing run and sign-off
===========================================================

The deep-capture derivative's layout, floorplan attempt 1 of r25, built in the working build with ``make deep-layout deep-handoff deep-eq THREADS=8`` and judged by a whole sign-off run with ``make signoff-deep SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=12``, by ``make own-checks-deep THREADS=3`` and by the strict antenna and density decks on its GDS. Its ``6_final.def`` is 8216b091ed92, the same from the first layout with the committed constraints to the last: the later RTL commits changed only the wrapper's assertions, which synthesis leaves out. The closure excerpt generated from the sign-off reports and the build is ``r26_closure_deep.rst``.

.. image:: r26_deep_routed.png
   :width: 260

Verdict
-------

::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
         all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 3 set aside)
         control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside)
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS tern_dpd_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote the level's figures into ``runs/signoff.csv``. An earlier run of the physical checks alone on the same layout, before the testbench took the capture depth, passed every check that does not need the bench.

Figures
-------

==================================  ===================================================================
Figure                              Value
==================================  ===================================================================
die, core                           1334.40 x 2001.60 um, 1314.24 x 1976.94 um (523 rows)
utilization                         52.49% at floorplan with spares, 56% at the end (cells 780,598 um2)
cells                               45,051 synthesized (sign-off's count)
wire length                         2.684 m (Metal2 0.622, Metal3 0.927, Metal4 0.632, Metal5 0.504)
setup, slow corner                  +0.478 ns, ``u_grid.u_blend.full_im[15]`` to ``g_write_data[0].data_q[5]``
hold, fast corner                   +0.089 ns
capture-memory reads                +4.850 ns at slow on two cycles (``cap_rev``), +2.512 ns hold at fast
clock skew, port skew (sign-off)    0.392 ns, 0.161 ns
clock pin slew at typical           126.6 ps against 150 ps
static drop                         0.045% (0.535 mV), against 3%
workload power, typical corner      20.40 mW
coverage                            99.8% of lines, 99.8% of branches
gate-level simulation               24 of 24 runs
equivalence                         the synthesized netlist to the RTL and the layout to the netlist
overflow, router violations, DRC    0, 0, 0; LVS pass; antenna 0 nets
==================================  ===================================================================

The worst setup path is the grid write-back's data into bank 0, 6.144 ns over 24 cells, whose largest step is a small AOI gate driving 84 fF across the channel (0.901 ns). Every other listed path has +0.50 ns or more. The capture-memory reads have 4.85 ns to spare on their two cycles. Without the multicycle paths the synthesis estimate already read -0.020 ns on them, so the exception is needed and is applied, and ``make deep-multicycle-report`` lists exactly the 80 read-data register inputs with setup on the second edge and hold on the launch edge.

Clock trees
-----------

Slew per level of the ``core_clk`` tree on the flow's extraction, from ``make clock-slew`` (func mode; shift reads the same). Level 1 is the port's net, level 2 the root buffer under the pin. Levels 3 and 4 are the trunk that runs from the north edge down to the tree's top in the middle of the die.

=====  =====  =====  ==========  ==========  ================================================
Level  Nets   Sinks  Slow (ns)   Typ (ns)    Drivers
=====  =====  =====  ==========  ==========  ================================================
1      1      1      0.056       0.037       port, 26.6 um of wire
2      1      1      0.040       0.028       buf_16 (root under the pin)
3      1      1      0.186       0.170       buf_16
4      1      5      0.219       0.172       buf_16
5      5      23     0.171       0.120       buf_16 1, buf_4 1, buf_8 3
6      23     93     0.150       0.112       buf_8 13, buf_4 3, slgcp_1 5, others 2
7      93     108    0.193       0.146       buf_1 50, buf_2 8, buf_4 8, buf_8 6, slgcp_1 17
8      108    344    0.175       0.116       buf_16 15, buf_2 18, buf_4 21, buf_8 11, slgcp_1 40
9      338    1768   0.189       0.125       buf_2 181, buf_8 60, buf_1 57, buf_16 32, buf_4 8
10     466    3395   0.193       0.127       buf_2 358, buf_8 41, buf_4 35, buf_1 31, buf_16 1
11     3      24     0.145       0.098       buf_2 3
=====  =====  =====  ==========  ==========  ================================================

Every pin meets the SDC's 0.22 ns at slow, with 1 ps to spare at the input of the level-4 buffer ``clkbuf_leaf_1_core_clk``, at the end of the trunk's longest span. The ``apb_pclk`` tree reads 0.168 ns at worst. The own skew check reads 0.328 ns at slow against its 0.365 ns budget (5% of the period) and 0.165 ns at fast, with 1.775 ns of insertion at slow. The SRAMs are clocked from 0.187 ns after to 0.319 ns ahead of their pin registers, and hold into them passes at fast.

Power by class
--------------

``make power-classes`` on this run's power report and layout, against the frame-enable revision's release run r24 (``build/signoff/tern_dpd_metal/power`` of that run):

======================  ===================  ===================
Class                   Frame enable (r24)   Deep capture (r26)
======================  ===================  ===================
clock tree buffers      4.011 mW, 815 cells  3.664 mW, 1001 cells
clock gates             0.176 mW, 64         0.175 mW, 64
flops                   9.419 mW, 4589       9.415 mW, 4812
other logic             6.158 mW             6.284 mW
memories                0.835 mW             0.852 mW
leakage                 0.010 mW             0.012 mW
total                   20.610 mW            20.401 mW
======================  ===================  ===================

The derivative has 223 more flops, but its tree is built of smaller buffers to the 0.22 ns aim and takes 0.35 mW less than the frame-enable revision's, whose tree was built to 0.16 ns with the larger buffers. The paired correlation reads each capture memory at every second edge, so the memories draw about what the released ones did.

Own checks
----------

``make own-checks-deep`` passed: scan shift of the eight chains in the simulator, unknown outputs after reset on the RTL and the routed netlist, TopMetal2 empty, the outline at 52.49% with spares, the clock tree check above, LEF antenna values, scan capture timing (+5.952 ns setup at slow, +0.085 ns hold at fast), the equivalent mutant, the spare clusters as placed, clock slew at every corner and mode, clock-gating slack (64 gates, 1.326 ns at worst on ``u_regs.u_ctrl_gate`` against 0.10 ns), the floorplan check against the derivative's figures, the west pin page against the floorplan's order and the LEF, the multicycle report, the derivative's twelve bench runs in the team's simulator with the read checker bound, and the released RTL against release 1.6 (27 files). The strict antenna deck found no marker in the GDS, and the kit's density deck only 70 minimum-density markers, all fill that the chip adds (15 of them on Metal5 over the larger macros).

Survivors
---------

The sign-off draw left three survivors in all logic and one in control logic that were not proved equivalent: ``u_cap.u_basis.phi_re`` and ``u_cap.u_basis.chain_tag`` without reset, whose values before a correlation reach no output, the request synchronizer's stage without reset, which the minimum core reset flushes, a constant bit of the basis saturation at 32751, which 12-bit coupler samples cannot reach, and the reset sequencer's history bit. They are the released revisions' survivors of the same kinds (*Tern-DPD plan*, Verification limits), and no test can reach them.

What limits it
--------------

Nothing that sign-off measures is near its limit except the clock-path slew, which the trunk meets with 1 ps at slow. The derivative's bench was not run in the team's four-state simulator at every reset start state, only at the bench's seeds, and the extra APB wait state of a capture-memory read is not measured.
