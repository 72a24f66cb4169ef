r14: release 1.1 layouts of the three revisions
===============================================

This run built the 1.1 base with its spare cells and revision ties, the rounding ECO on it and the metal-only frame-enable ECO on that, at 8 threads, from the commits between 73febaf and d046d26 (the layouts did not change after 7399a0d). On each layout it ran the sign-off command's logic, layout, deck and timing groups (``--only logic,layout,decks,timing``, three runs side by side, 4 threads each), the layout proofs (``make eq``, ``eco-eq``, ``metal-eq``) and ``make metal-checks-bad``. The benches of all three revisions ran in the sign-off command (design and bench), and the frame-enable revision's coverage and mutants once. The record runs then wrote the main figures of each revision to ``runs/signoff.csv``. No whole sign-off run and no gate-level simulation belong to r14; the release run r15 has them.

Every check that ran passed in all three revisions: 22 in the base (``frozen`` not applicable) and 23 in each ECO revision, DRC, LVS and ``rtl`` included.

Spare cells
-----------

36 clusters of 13 cells, placed before global placement at the centres that ``scripts/spare_plan.py`` measured in release 1.0's routed layout (r13). Each cluster sits on average 4.7 um from its centre, 9.7 um at most. Output of ``scripts/spare_report.py`` on the base layout::

      region      flop   inv  nand2  nor2  aoi21  oai21  mux2  xor2   buf  tiehi  tielo   all
      capctl        12     6      6     6      6      6     6     6     6      6     12    78
         est        12     6      6     6      6      6     6     6     6      6     12    78
      fpdctl        12     6      6     6      6      6     6     6     6      6     12    78
     regfile        20    10     10    10     10     10    10    10    10     10     20   130
   writeback        16     8      8     8      8      8     8     8     8      8     16   104
         all        72    36     36    36     36     36    36    36    36     36     72   468

   36 clusters, 468 cells, of them 360 spare gates and flops: 0.82% of 43654 synthesized
   logic cells without buffers (1.07% with the ties)

All 72 spare flops hang on 36 free-running ``core_clk`` leaves, none behind a clock gate, and the seven core scan chains hold 641 or 642 flops (631 or 632 in r13). Every spare cell kept its master, place and dont_touch to the end of each flow, which the last layout stage and ``make check-spares`` check.

The logic that each revision changes, against its nearest cluster (Manhattan distance from each cell, um):

=====================  ===========================  =====  ======  ========  ===================
Change                 Group                        Cells  Median  Farthest  Nearest cluster
=====================  ===========================  =====  ======  ========  ===================
rounding               blend result                 70     112.5   239.7     spare_writeback_4
rounding               write-data registers         132    65.2    212.5     spare_writeback_2
rounding               STATUS                       13     36.6    60.9      spare_regfile_1
rounding, frame        CONFIG revision ties         16     39.4    76.8      spare_regfile_3
rounding, frame        read data to the bridge      32     84.7    150.7     spare_writeback_2
frame enable           CTRL                         15     50.5    100.6     spare_capctl_5
frame enable           set load                     1      31.4    31.4      spare_fpdctl_4
frame enable           bypass registers             2      70.6    70.6      spare_fpdctl_2
=====================  ===========================  =====  ======  ========  ===================

The blend result registers spread over 240 um of the grid channel and lie farthest from a cluster. Unlike the capped regions, which held 23 of the rounding ECO's 208 cells in r09, every changed group has a cluster within 113 um of its median cell.

Cost
----

============================  ===============  ===============
Figure                        r13 (1.0 base)   r14 (1.1 base)
============================  ===============  ===============
synthesized cells             44,527           44,571
cell area                     729,169 um2      746,480 um2
utilization at the end        55%              56%
setup slack, func, slow       +0.587 ns        +0.213 ns
hold slack, fast              +0.091 ns        +0.090 ns
power, workload               19.89 mW         20.60 mW
static IR drop                0.062%           0.060%
============================  ===============  ===============

The 44 more cells are the 16 revision ties and the read logic that now reads them. The worst setup path is the one of r13, ``u_regs.wdata_q`` into the capture write-data registers 1.37 mm south, and it lost 0.374 ns::

   u_regs.wdata_q[13]$_DFF_P_/Q (sg13g2_sdfrbpq_1)   1.3905    3.0848
   rebuffer1654/X (sg13g2_buf_1)                     0.9940    4.0788
   rebuffer1657/X (sg13g2_buf_1)                     1.2004    5.2792
   _44950_/Y (sg13g2_nand2_1)                        1.3130    6.5922
   _45030_/Y (sg13g2_o21ai_1)                        1.1516    7.7438
   u_cap.fwd_wdata[13]$_DFF_P_/D                               7.7873
   library setup time                               -0.6409
   slack (MET)                                                 0.2134

What moved is the capture write-data multiplexer of that bit. Its last gate now sits at (521, 741) um, 435 um north of its register at (556, 306), and drives 111 fF at a slew of 1.66 ns, where r13's worst path ended in a gate with 0.87 ns of slew. The capture control clusters (``spare_capctl_0`` to ``3``) take room between the capture macros' pin registers and the middle band, and the placer spread that logic further. The flow's own extraction still gave the path more than 0.6 ns, so its repair did not touch it. In the rounding and frame-enable revisions the ECO reroutes ``wdata_q``'s nets, and the same path has +0.413 ns.

Rounding revision
-----------------

``flow/eco_wb_round.tcl`` ran unchanged but for the revision field, which is now two tie cells trading their readers instead of a second CONFIG decode. The ECO added 182 cells and moved none by sign-off's count (208 in r10), and sign-off's ``frozen`` check passed. Setup +0.413 ns, hold +0.091 ns.

Frame-enable revision
---------------------

``flow/eco_frame_enable.tcl`` took ``spare_fpdctl_2``, the cluster nearest the predistorter's two readers of ``CTRL.FPD_EN`` (110 um from both together). Its flop became the frame enable, with its reset on a branch of the core reset tree, its multiplexer takes ``set_load`` as the select, and CONFIG bit 0's reader moved to the tie-high. Sign-off's ``frozen`` check counted 0 cells added, removed, resized or moved, and 15 nets rerouted. Wire that each changed net gained and lost (``build/tern_dpd_metal/reports/eco_layers.txt``):

=================================  ==========  ==========  =====================================
Net                                Added (um)  Removed     What changed on it
=================================  ==========  ==========  =====================================
``u_grid.set_load``                369.3       175.7       new multiplexer select
``scan_spare_fpdctl_2_flop0_Q``    79.7        12.0        the new enable to its two readers
``net5375``                        60.6        10.4        rerouted around the new branches
``eco_frame_enable_next``          15.4        0.0         multiplexer to flop D
``u_regs.ctrl_q[0]``               12.8        73.9        two readers off, multiplexer input on
``_01298_``                        1.7         0.0         CONFIG bit 0's reader on the tie-high
``_01357_``                        0.0         19.8        the tie-low that lost bit 0's reader
three spare ties                   0.0         11.5        pins given up by the flop and the
                                                           multiplexer
five neighbouring nets             39.3        37.7        moved by the router
=================================  ==========  ==========  =====================================

The measured difference against the rounding layout, shapes added and removed by layer::

   Metal1  10 10   Via1  10 10   Metal2  77 45   Via2  25 11   Metal3  54 23
   Via3     3  1   Metal4  5  2   Via4    0  0   Metal5  0  0   TopVia1, TopMetal1, TopVia2, TopMetal2  0

Metal4 and Via3 changed twice: the multiplexer's input joined the ``CTRL.FPD_EN`` register's net at its Metal4 riser, which also lost its dead end below that point, and one neighbour stepped onto Metal4. Via4 and everything above are unchanged, and ``signoff/tern_dpd_metal.toml`` holds them (``frozen`` 11 of 11 passed). Two earlier tries in this run were dropped: destroying every changed net's wiring changed Metal5 and Via4 as well, because the enable register's net runs on Metal5, and taking the cluster nearest all four targets (``spare_est_0``) gave the same. Cutting only the vias onto the removed pins left a Metal2 stub over CONFIG bit 0's reader, which the router could not reach (DRT-0073), so the cut now also removes what ends in nothing below Via3.

Setup +0.413 ns and hold +0.091 ns, as in the rounding revision.

Proofs and bad cases
--------------------

All three layout proofs passed. The frame-enable layout matches the synthesis of the patched RTL (both patches) register by register, with ``spare_fpdctl_2_flop0`` paired with ``u_fpd.active_enable`` and the 71 unused spare flops taken out after their outputs were shown to reach scan inputs only. ``make metal-checks-bad`` failed every bad case as it must::

   FAIL: spare_regfile_0_inv moved to 560.160 907.200 MX
   FAIL: spare_regfile_0_nand2 is sg13g2_nand2_2, was sg13g2_nand2_1
   FAIL: spare_regfile_0_xor2 is not dont_touch
   FAIL: spare_fpdctl_2_flop0 is in use and keeps its reset tied off
   FAIL: held layer Metal5 changed: 730 shapes added, 550 removed, on 121 nets
   error: unused spare flop spare_fpdctl_2_flop0 reaches _80173_/B1
   Verdict: NOT-EQUIVALENT (exit 1)

Mutants
-------

The mutant draw of the base revision was run again with sign-off 1.6d, on the 1.0 RTL, to try the ``tool:`` rows again. It gave 25 of 30, with the quotient clamp's equivalent mutant still undecided and the same five survivors, so both rows stay. In the frame-enable revision's draw the benches caught 26 of 30 (86.7%, bar 85%) and 18 of 20 in control logic. Its survivors are four of the base revision's five (the equivalent compare bit, the request synchronizer, ``issue_p`` and the basis saturation).

Not run here
------------

Whole sign-off runs, gate-level simulation, the own checks but the spare and held-layer checks, the kit's density deck and the strict antenna deck. The density and strict antenna results in the integration notes are r12's and r10's, on release 1.0's layouts.
