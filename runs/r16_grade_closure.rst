r16: closing the 150 MHz grade
==============================

The grade's layouts were built with ``make grade-layout THREADS=8`` in the working build (``build/tern_dpd_150``), one change at a time, and each was timed by the sign-off command with ``--only slack,electrical,clocks`` (about two minutes). Slack below is sign-off's, setup at the slow corner and hold at the fast corner, in functional mode. The flow's own figure is the route stage's final slow-corner setup on its own extraction. Every layout routed with no global-routing overflow and no router violation.

========  ================================================  ===========  ===========  ===========  ==============================================
Layout    Change                                            Setup (ns)   Hold (ns)    Flow (ns)    Worst path at sign-off
========  ================================================  ===========  ===========  ===========  ==============================================
g1        grade constraints and synthesis, base channel     +0.552       +0.106       +0.424       ``u_cap.u_mem_rev`` read into ``rev_q[11]``
          heights, memory clock lead 0.35 ns
g2        base edge pins, firmware write-data tree          -0.302       +0.096       +0.151       ``u_regs.address_q[10]`` to
                                                                                                   ``u_cap.fw_rdata[13]``
g3        no wire of over 300 um to one driver              +0.472       +0.121       +0.458       core reset recovery into ``u_grid.u_blend``;
                                                                                                   data paths from +0.594
g4        the grade's own spare clusters                    +0.403       +0.127       +0.347       ``u_regs.address_q[6]`` to
                                                                                                   ``u_regs.ack_rdata_q[16]``
========  ================================================  ===========  ===========  ===========  ==============================================

g4 is the grade's layout, which r17 signed off (``6_final.def`` 79bd263e7c63).

Firmware write data
-------------------

In g1 the release 1.1 path from ``u_regs.wdata_q`` into the capture write data met by +0.574 ns, with the same structure as at 7.30 ns. From the sign-off report (``timing/func/slow_1p08V_125C/setup.rpt``)::

     5  200.0217    1.2595    1.2137    2.9255 ^ u_regs.wdata_q[16]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     6  115.7454    0.7302    0.9537    3.8792 ^ rebuffer1520/X (sg13g2_buf_1)
     5  221.7275    1.3992    1.2630    5.1422 ^ rebuffer1521/X (sg13g2_buf_1)
     3   63.7871    0.7965    1.1724    6.3146 v _44539_/Y (sg13g2_nand2_1)
     1   47.4704    0.7405    0.6874    7.0020 ^ _44620_/Y (sg13g2_o21ai_1)

Single-drive cells on the register's wire across the die take 5.3 ns, and the path met only because its capture clock arrived 0.55 ns after its launch clock. g2 rebuilds the tree at placement: the 32 registers are taken at double drive, the 55 synthesis buffers on their nets are removed, and 193 buffers are placed, one at the centre of each group of loads more than 150 um from its register. In g2 the worst path into ``u_cap.fwd_wdata[16]`` starts at ``u_cap.cap_run`` with +1.312 ns, so the write data into it has more than that, and no endpoint's worst path starts at ``wdata_q`` in g3 or g4.

Firmware read paths
-------------------

g2 broke a class that g1 had met by +1.07 ns or more: the firmware address goes from the register file by the north edge to the capture and grid read multiplexers in the south and their data comes back to ``ack_rdata_q``, all within one cycle. The flow read the worst of these paths at +0.25 ns on its own extraction, and its timer read -0.41 ns on sign-off's parasitics of the same layout. The two extractions differ by 1 to 4% in total capacitance on nets above 0.1 pF (283 nets), so the difference is in how sign-off times long wires, which counts the coupling of their neighbours. In g2 the largest steps were single-drive cells on long nets (``sg13g2_a22oi_1`` driving 169 fF for 1.74 ns, ``sg13g2_sdfrbpq_1`` driving 188 fF). g3 lets electrical repair leave no wire of over 300 um to one driver, which brought the class back (+0.403 ns at the worst in g4).

Memory reads
------------

The memory clock lead of 0.35 ns, in up to three steps up the tree, was in every layout. At the tree stage the leads came out between 0.19 and 0.56 ns (``reports/3_cts_sram_clock.txt``). The capture reads went from the five worst in g1 (+0.552 ns) to +0.509 ns in g4, and in r17 the memories' inputs kept at least 3.14 ns of setup at the slow corner and 0.137 ns of hold at the fast corner.

Controls and experiments
------------------------

Spare clusters. g4 moved the 36 clusters from the base revision's centres to those measured in g3's routed layout, and the worst path went from the data paths' +0.594 ns to +0.403 ns on a firmware read path. A control layout with the same settings and no spare clusters at all (built at 4 threads, timed on its routed DEF before fill) read -0.031 ns on the same class, so the class moves by about 0.4 ns between placements with or without clusters, and the clusters are not what sets it. No cluster was moved. r17 gives each worst path's distance to its nearest cluster.

Sign-off aim. The layout tool can time and repair against an estimate of sign-off's reading, coupling included (``tools/README.rst``). With its default share for a design with clock gates, the grade read -0.361 ns at global route and the route stage stopped at its floor of -0.30 ns. With a share of 1.01 it routed, and sign-off read +0.199 ns: the firmware read paths left the five worst, but a capture read fell to +0.199 ns. It was not taken.

Not run on these layouts: the rest of sign-off (r17 ran it on g4), and the own checks.
