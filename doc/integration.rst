Tern-DPD integration notes
==========================

Tern-DPD is a flat hard block, ``tern_dpd``, on IHP SG13G2. The chip carries two instances of it, one per transmit chain, and each instance predistorts the samples of its chain. Each instance has separate clocks, resets, APB slave, interrupt and scan ports. Both take the same views, and the chip decodes a separate ``apb_psel`` for each. An instance decodes all 16 bits of ``apb_paddr``, so it takes a 64 KiB window of the chip's APB map.

These notes give what the chip needs to place, connect, time and check the block. Ports and registers are in *Tern-DPD interface*, and the reasons behind the block's numbers are in *Tern-DPD plan*. Figures name the run that made them. The records are in ``runs/``.

Outline and pins
----------------

The outline is 1185.60 by 1778.70 um (run r07, kept since the RTL freeze), about 2.11 mm2 per instance. The compact derivative has an outline and pin places of its own, given in its section at the end. The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip routes no signal through the block, and TopMetal2 is left free for the chip.

=====  =========  ==================================================================
Edge   Layer      Pins
=====  =========  ==================================================================
west   Metal3     sample streams in the converter interface's order, north to south
north  Metal4     APB, ``irq``, ``core_clk``, ``core_rst_n``, ``apb_pclk``, ``apb_presetn``
south  Metal4     ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
=====  =========  ==================================================================

The order and position of the 117 west pins are in *West-edge pins*, which is generated from the floorplan. The west edge faces the instance's converter-interface neighbor, so each instance is placed with its west edge toward the neighbor of its chain. A copy mirrored east to west (MY) keeps the north-to-south order.

Hand-off views
--------------

``make handoff`` writes the views of the base revision into ``build/tern_dpd/handoff``, ``make eco-handoff`` those of the rounding revision into ``build/tern_dpd_eco/handoff``, ``make metal-handoff`` those of the frame-enable revision into ``build/tern_dpd_metal/handoff``, ``make grade-handoff`` those of the 150 MHz grade into ``build/tern_dpd_150/handoff``, and ``make compact-handoff`` those of the compact derivative into ``build/tern_dpd_compact/handoff``.

==================================  =======================================================
File                                Contents
==================================  =======================================================
``tern_dpd.gds``                    layout, with the kit's cell and SRAM layouts merged in
``tern_dpd.lef``                    abstract, with antenna areas on every signal pin
``tern_dpd.v``                      routed netlist, scan chains stitched
``tern_dpd_<corner>.lib``           timing model in functional mode, for slow, typ and fast
``tern_dpd_shift_<corner>.lib``     timing model in scan shift, for slow, typ and fast
``tern_dpd_<corner>.spef``          parasitics for flat timing
``tern_dpd_func.sdc``               block constraints, functional mode, flattened
``tern_dpd_shift.sdc``              block constraints, scan shift, flattened
``tern_dpd.def``, ``tern_dpd.odb``  routed layout database
``west_pin_order.txt``              west pin order as the floorplan placed it
``spare_cells.txt``                 every spare cell with its master, place and orientation
==================================  =======================================================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C). The kit characterizes the SRAMs at -55 C for the fast corner, and that is what the fast model holds. Each timing model is written in a session with only its own corner's libraries loaded, so the fast model carries the fast corner's delays: in the base revision's r15 hand-off the rising clock-to-output of ``apb_pready`` at the smallest table point is 1.129 ns in the slow model, 0.710 ns in typ and 0.481 ns in fast. With several corners loaded at once, a fast model would take the slow delays and hide hold misses at the chip. The extraction rules that the flow uses hold a single model, so the three SPEF files carry the same nominal extraction and differ only in rounding. They are not RC corners, and sign-off extracts each corner separately.

Each hand-off is listed with the size and SHA-256 of its files in a manifest under ``runs/`` (``make handoff-manifest``), and ``make check-handoff`` checks a folder before it goes out. It fails if an expected view is missing or empty, if a text view names a path of this machine, or if the west pins of the abstract differ from *West-edge pins*. The GDS holds the time it was written, so its hash changes at every stream even when the layout does not.

The delivered hand-offs of release 1.8 hold the layouts of its release run r29, listed in ``runs/tern_dpd_handoff.rst``, ``runs/tern_dpd_eco_handoff.rst``, ``runs/tern_dpd_metal_handoff.rst``, ``runs/tern_dpd_150_handoff.rst``, ``runs/tern_dpd_compact_handoff.rst`` and ``runs/tern_dpd_deep_handoff.rst``. Every view of release 1.8 is new, because its APB bridge and register file changed in every level. An earlier release's hand-offs are rebuilt from its commit, which the README's status names.

Clocks
------

=========  ==========  =========================  ==========
Clock      Functional  Relation                   Scan shift
=========  ==========  =========================  ==========
core_clk   137 MHz     asynchronous to apb_pclk   25 MHz
apb_pclk   50 MHz      asynchronous to core_clk   25 MHz
=========  ==========  =========================  ==========

The ``core_clk`` pin sits on the north edge, and in the three 137 MHz layouts the tree's root buffer is placed well inside the die. The block's own wire from the pin to that buffer is 1080 um long in release 1.8 (r29). With the chip's driver modelled as ``sg13g2_buf_4``, the root buffer's input sees 0.247 ns of slew at the slow corner, of which the driver into the buffer's pin alone gives 0.056 ns and the wire adds 0.191 ns (0.172 and 0.037 ns at the typical corner, 0.127 and 0.025 ns at the fast one). In the 150 MHz grade the root buffer is placed 168 um of wire from the pin, and the same figures are 0.075 and 0.056 ns at the slow corner (r20). A stronger driver helps the 137 MHz layouts little, because most of the slew comes from the wire. ``make clock-slew`` gives these figures for each layout. Sign-off's clock check holds the flops' clock pins, not the root's input, and passes on every layout.

The block is closed with 0.22 ns of setup and 0.05 ns of hold uncertainty and a derate of 5% on cells and wires. All crossings between the two clocks are inside the block, so the chip needs no constraint between them, and the two can come from unrelated sources. The one rule is that the ``core_clk`` period must be no longer than the ``apb_pclk`` period.

Every port has its register at the pin. The port budgets count from the mean arrival of the clock at the block's registers, and they are the time that the chip may use outside the block. For an input the chip must deliver the data that long after the clock edge at the latest, and must hold it past the edge. For an output the chip's path from the pin to its capturing register, setup included, may take that long.

=================================================  ============  =======  =======
Ports                                              Clock         Input    Output
=================================================  ============  =======  =======
``tx_in_valid``, ``tx_in_data``, ``frame_strobe``  core_clk      2.6 ns
``fwd_obs_*``, ``rev_obs_*``                       core_clk      3.3 ns
``pa_out_valid``, ``pa_out_data``                  core_clk               2.9 ns
APB ports and ``irq``                              apb_pclk      10 ns    10 ns
``scan_in[6:0]``, ``scan_out[6:0]``                core_clk      3.0 ns   3.0 ns
``scan_in[7]``, ``scan_out[7]``                    apb_pclk      10 ns    10 ns
every port, scan shift                             either clock  10 ns    10 ns
=================================================  ============  =======  =======

The minimum input and output delay is 0 ns on all ports. The block was closed against ``sg13g2_buf_4`` driving each input and 10 fF on each output. The timing models include the block's clock insertion, so the chip times its side of each port against the Liberty views.

In run r15 the base revision met setup by 0.213 ns at the slow corner and hold by 0.090 ns at the fast corner in functional mode, and setup by 5.55 ns in scan shift. The rounding and frame-enable revisions met setup by 0.413 ns and hold by 0.091 ns.

Resets
------

Both resets are active low. ``apb_presetn`` is asserted asynchronously and released through a synchronizer. Both edges of ``core_rst_n`` are synchronized, so it acts only while ``core_clk`` runs, with the edges that the interface's Resets section gives. Both clocks must run while a reset is asserted.

===========  ==========================================  ========================
Reset        Minimum low time                            At the functional clocks
===========  ==========================================  ========================
core_rst_n   8 ``apb_pclk`` plus 8 ``core_clk`` periods  218 ns
apb_presetn  4 ``apb_pclk`` plus 8 ``core_clk`` periods  138 ns
===========  ==========================================  ========================

A core reset stops the memories first and clears the rest of the core two cycles later. Memory contents survive it. While the bridge sees the core in reset, every APB transfer ends with ``PSLVERR``, from 3 to 4 ``apb_pclk`` periods after ``core_rst_n`` falls until 3 to 4 periods after it rises. In test mode both synchronizers are bypassed, so the resets then act straight from the pins.

Power
-----

The supply pins are VDD and VSS on TopMetal1. They are straps 4 um wide that run north to south over nearly the whole height (y = 11.12 to 1765.48 um), 75.6 um apart on each net, with VDD and VSS alternating every 37.8 um. VDD has 15 straps and VSS 16. The block has no shape on TopMetal2, so the chip's TopMetal2 grid runs east to west over the block and connects to the straps of its net through TopVia2. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to VDD and their ``VSS!`` to VSS inside the block.

The specification allows 3% static drop per rail at the block's level, and in a hierarchy that limit is shared between the levels. In the chip, the drop of the chip's grid down to the block's TopMetal1 pins and the drop inside the block, from those pins to its cells, must therefore stay within 3% per rail together. In run r15 the drop inside the block was 0.060% on the worse rail in every revision, computed with the TopMetal1 pins as ideal sources, so the block uses that share and leaves about 2.9% to the chip's grid. The same run gave 20.6 mW for one instance over the bench workload, for each revision.

TopMetal2
---------

The project's TopMetal2 check found no shape on that layer in the block's GDS (run r15, all three revisions), so nothing of the block's needs clearance there, and the chip can use all of it over the block for its grid and its routes. The chip's lines over the block must meet the kit's rules, and the one to watch with wide grid lines is TM2.bR, which keeps two TopMetal2 lines at least 5 um apart where they run side by side for more than 50 um and one of them is wider than 5 um. For example, two 10 um supply lines that cross the block's 1185.60 um width side by side need a gap of 5 um or more.

Antenna
-------

The route stage places an antenna diode (``sg13g2_antennanp``) beside each input pin, on the port's net ahead of its first buffer. The abstract gives each input pin its gate area and the diode's diffusion area (the kit's 2.0154 um2), and each output pin the diffusion area of its driver. The routes inside the block pass sign-off's antenna check, and the kit's antenna deck in a stricter form, which counts a diode only on the metal that reaches it, found no marker in the GDS of any of the four layouts of release 1.2 (``make antenna-strict``, recorded in run r18), as before in release 1.0's (r10). The chip must still check its routes into and out of the block with these areas, because the block cannot see them.

In the abstract of run r15 the 149 input pins have gate areas from 0.3146 to 1.4508 um2 (the clock inputs are the largest) and each a diffusion area of 2.0154 um2, and all 76 outputs give their driver's diffusion area. ``make check-lef-antenna`` fails on a pin without them.

Metal fill
----------

The block's rows are filled with the kit's plain filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``). Decap cells are left out, because they break the kit's rule M1.b. The GDS has no metal, active or poly fill. The chip must generate fill over the block's area as over the rest of the die, on the merged GDS and not from the abstract, which obstructs all layers below TopMetal2, and then run the kit's density rules on the whole chip.

The kit's density deck ran on the GDS of the four layouts of release 1.2 (``make density-kit``, recorded in run r18), and on release 1.0's in r12. No maximum-density or slit rule has a marker, so the block's own shapes leave the chip room to fill. Every minimum-density rule from Activ up to TopMetal2 but GatPoly has markers, which is the fill the chip must add over the block:

=========  ========  ========  ============  =============  ========  ========
Layer      Base      Rounding  Frame enable  150 MHz grade  Minimum   Maximum
=========  ========  ========  ============  =============  ========  ========
Activ      32.39%    32.40%    32.40%        32.71%         35%       55%
GatPoly    21.41%    21.39%    21.39%        20.96%         15%
Metal1     26.47%    26.50%    26.50%        27.07%         35%       60%
Metal2     13.56%    13.59%    13.59%        14.07%         35%       60%
Metal3     16.77%    16.83%    16.83%        17.41%         35%       60%
Metal4     15.31%    15.35%    15.35%        15.77%         35%       60%
Metal5     7.31%     7.34%     7.34%         7.00%          35%       60%
TopMetal1  10.32%    10.32%    10.32%        10.32%         25%       70%
TopMetal2  0.00%     0.00%     0.00%         0.00%          25%       70%
=========  ========  ========  ============  =============  ========  ========

The rules with markers are AFil.g, M1.j to M5.j, TM1.c and TM2.c (global minimum), and M2Fil.h to M5Fil.h (25% in each 800 by 800 um window, eight windows each). TopMetal1 carries the supply pins, which leave room for fill beside them, and the chip's TopMetal2 grid and fill over the block count toward TM2.c.

Spare cells
-----------

From release 1.1 the layout carries 36 clusters of spare cells for metal-only changes, 468 cells in all: 72 scan flops with reset (``sg13g2_sdfrbpq_1``), 36 each of ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1`` and ``sg13g2_buf_2``, and 108 ties. The clusters sit beside the register file (10), the write-back path (8), the predistorter control (6), the estimator control (6) and the capture control (6). *Tern-DPD plan*, Spare cells, gives the reasons.

A chip ECO flow finds them by name, ``spare_<region>_<k>_<kind>`` (for example ``spare_regfile_3_nand2`` or ``spare_capctl_0_flop1``), in the netlist, the DEF and the database, and ``spare_cells.txt`` in every hand-off lists each with its master, place and orientation. All are fixed in place, and the gates and ties are dont_touch. Gate inputs hang on the cluster's own ties and the gate outputs are open. The spare flops are clocked from the free-running ``core_clk`` tree and sit in the scan chains, with D tied low and the reset tied high, so a change that uses one must connect its reset to the core reset tree. The frame-enable revision uses ``spare_fpdctl_2_flop0`` and ``spare_fpdctl_2_mux2``, and the other 466 are free.

The revision field of ``CONFIG`` comes from one tie cell per bit, ``u_regs.u_revision.g_bit[n].g_tie.u_tie``. A metal change flips a bit by moving the bit's single reader to a tie of the other polarity.

Scan and test mode
------------------

The block has eight scan chains. Chains 0 to 6 are clocked by ``core_clk`` and chain 7 by ``apb_pclk``, each chain stays in one clock domain, and none ends on a synchronizer's first stage.

=================  ==========  ==========
Signal             Functional  Scan shift
=================  ==========  ==========
``test_mode``      0           1
``scan_en``        0           1
``core_rst_n``     as needed   1
``apb_presetn``    as needed   1
``core_clk``       137 MHz     25 MHz
``apb_pclk``       50 MHz      25 MHz
=================  ==========  ==========

The chip must hold ``test_mode`` and ``scan_en`` at 0 in functional use, because the functional constraints assume both at 0. During shift the tester holds both resets inactive, since an asserted reset would clear the chains through the bypassed synchronizers, and must clock ``apb_pclk`` as well as ``core_clk``. The clock gates all open when ``scan_en`` is 1. Note that the RTL ties ``scan_out`` to 0 and the chains exist only in the netlist, so a chip simulation on the RTL sees no chain. Capture cycles (``scan_en`` 0 with ``test_mode`` 1) are timed by neither sign-off mode. An own check times them on the routed layout with the constraints ``constraints/tern_dpd_capture.sdc`` (both clocks at 25 MHz, resets held inactive, crossings bounded as in the functional mode), on the flow's extraction, one corner per session (``make check-capture-timing``). In run r15 the worst capture slacks were +5.554 ns setup and +0.293 ns hold at the slow corner, and +6.593 ns setup and +0.060 ns hold at the fast corner, in the base revision; the rounding and frame-enable revisions' were the same but for +0.059 ns of hold at the fast corner. The worst setup paths are crossings under their 7.3 ns bound.

The SRAMs are not on the chains, and their BIST ports are tied off. They can be tested through APB instead, since firmware can read and write each memory at its address.

In release 1.1 (runs r14 and r15) chains 0 to 6 hold 641, 642, 641, 642, 641, 642 and 642 flops, the 72 spare flops among them, and chain 7 holds 96. The rounding revision adds its two registers to chain 6, which then holds 644, and the frame-enable revision keeps the rounding revision's chains. The 150 MHz grade, built from its own RTL, holds 642 flops in each of chains 0 to 6 and 96 in chain 7 (run r17), its 72 spare flops among them.

SRAMs
-----

The eight SRAMs are the kit's single-port macros, four ``RM_IHPSG13_1P_256x32_c2_bm_bist`` for the grid banks, three more for the captures and one ``RM_IHPSG13_1P_64x64_c2_bm_bist`` for the normal equations. They have port A only, so there is no B port and no ``B_DLY``. The wrappers tie these pins:

===============================  ========================  ===================================================
Pin                              Tie                       Why
===============================  ========================  ===================================================
``A_DLY``                        1                         the kit's datasheet asks for it always
all ``A_BIST_*`` pins            0                         BIST port unused
``A_BM``                         all 1 on the 256x32       whole-word writes
``A_REN``                        inverse of ``A_WEN``      a read whenever the macro is on and not writing
===============================  ========================  ===================================================

On the 64x64 macro ``A_BM`` is driven by the capture unit, with the whole word enabled for a correlation write and one 32-bit half for a firmware write.

Firmware
--------

The interface gives the registers in full. In brief, firmware brings a block up like this:

1. Hold both resets for their minimum time with both clocks running, then release them.
2. Read ``CONFIG`` for the revision and ``K``.
3. Write the whole grid at 0x1000 (81 points of ``K`` coefficients). The grid memories have no reset, and an interpolation reads whatever they hold.
4. Set ``CTRL.WINDOW``, ``CTRL.SMOOTH`` and ``EST_FLOOR``, then set ``CTRL.EST_EN`` and ``CTRL.FPD_EN``. Until a frame strobe loads the result of the first interpolation, the predistorter uses the identity set and the output equals the input.
5. Enable the interrupts it waits on in ``IRQ_EN``.

Each adaptation step then runs as follows:

1. Write ``CMD.CAPTURE``, or set ``CTRL.CAP_ON_STROBE`` first to start the capture at the next frame strobe, and wait for ``STATUS.CAP_DONE``. ``STATUS.CAP_GAP`` means a stream broke its cadence, and the capture must be repeated.
2. Write ``CMD.CORRELATE`` and wait for ``STATUS.CORR_DONE``, then read the normal equations at 0x3000 and ``CAP_POS``.
3. Solve, write ``SOL[k]``, ``BLEND_GAIN`` and ``BLEND_POS`` (the ``CAP_POS`` just read), and write ``CMD.BLEND``.
4. Wait for ``STATUS.BLEND_DONE``. The write-back ends with an interpolation, and the next frame strobe loads the new set. In the rounding revision firmware reads ``STATUS`` once more before it takes ``WB_SAT`` for that write-back.

Status bits are cleared by writing 1 to them. A ``CMD`` write with more than one bit set, and a write to ``SOL``, ``BLEND_POS`` or ``BLEND_GAIN`` while a write-back waits or runs, end with ``PSLVERR`` and do nothing.

Revisions
---------

The block is delivered in three revisions, with the 150 MHz grade of the frame-enable function beside them (see the next section). The revisions share macros, pins, the outline and the clock tree, so the chip can take any of them into the same place.

=================  =================================  =================================  ===================================
Item               Base                               Rounding                           Frame enable
=================  =================================  =================================  ===================================
``CONFIG[31:16]``  0x0001                             0x0002                             0x0003
write-back         truncated toward minus             rounded to nearest with ties       as the rounding revision
                   infinity, a result beyond 16       to even, then saturated to
                   bits wraps                         -32768 and +32767
``STATUS.WB_SAT``  reads 0                            set by a saturated write-back      as the rounding revision
                                                      word, sticky
``CTRL.FPD_EN``    acts at once                       acts at once                       taken at the edge at which a
                                                                                         frame strobe loads a
                                                                                         coefficient set
layout             base flow                          base layout and an ECO of          rounding layout and a
                                                      added cells                        metal-only ECO
hand-off folder    ``build/tern_dpd/handoff``         ``build/tern_dpd_eco/handoff``     ``build/tern_dpd_metal/handoff``
manifest           ``runs/tern_dpd_handoff.rst``      ``runs/tern_dpd_eco_handoff.rst``  ``runs/tern_dpd_metal_handoff.rst``
=================  =================================  =================================  ===================================

The rounding revision adds 182 cells and moves none by sign-off's count (run r15), against the specification's bound of 250. Its two new registers hang on spare free-running clock leaves.

The frame-enable revision adds, removes, resizes and moves no cell, fill included. It uses one spare flop and one spare multiplexer of the cluster ``spare_fpdctl_2`` and rewires CONFIG bit 0 to a tie-high. Measured against the rounding layout of release 1.8, its wiring changed on Metal1 to Metal5 and Via1 to Via4 on 10 nets, and TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, as are all layers below Metal1, so the change needs nine new masks. Via3 to Metal5 changed on one net alone, the ``CTRL.FPD_EN`` register's ``u_regs.ctrl_q[0]``, whose route the router reworked up to Metal5 where its branches to the two moved readers were cut; in release 1.7 the change ended at Metal4 and needed seven masks (r29). The interface gives the enable's timing.


150 MHz grade
-------------

Release 1.2 adds a faster part, the 150 MHz grade, as a fourth layout (``tern_dpd_150``). Its function is the frame-enable revision's, hardened from that RTL for a ``core_clk`` of 6.666 ns, and it is cycle for cycle the same: the same registers, the same sample latency of 11 cycles, and one sample every two cycles, which is 75 MSPS at 150 MHz. Both instances of a chip take the same grade.

What is the same
~~~~~~~~~~~~~~~~

The grade takes the base revision's place in the chip unchanged. Its die (1185.60 by 1778.70 um), all 225 signal pins with their layers and places, the west-edge order of *West-edge pins*, the eight macros and the supply pins on TopMetal1 are those of the base layout, and ``make check-same-floorplan`` holds the grade's layout to them. The ports, registers and their timing in *Tern-DPD interface* apply as for the frame-enable revision. The port budgets stay in ns, so the chip's side of every port keeps the budget of the table under Clocks. The grade carries its own 36 spare clusters, placed by the same plan from its own layout, so a metal change to it uses its own ``spare_cells.txt``, not the base revision's.

What differs
~~~~~~~~~~~~

=============================  =====================================  ==================================
Item                           Frame-enable revision                  150 MHz grade
=============================  =====================================  ==================================
``core_clk``, functional       137 MHz (7.30 ns)                      150 MHz (6.666 ns) at most
``CONFIG[31:16]``              0x0003                                 0x0003
layout                         metal-only ECO of the rounding         its own, from the RTL
                               layout
setup, slow corner             +0.413 ns (r18)                        +0.141 ns (r21)
hold, fast corner              +0.091 ns (r18)                        +0.054 ns (r21)
power, workload, typ corner    20.6 mW (r18)                          19.2 mW (r21)
clock-path slew limit, slow    none in the SDC                        0.22 ns in both SDC files
static drop, worse rail        0.060% (r18)                           0.055% (r21)
core reset, minimum low time   218 ns                                 213 ns
hand-off folder                ``build/tern_dpd_metal/handoff``       ``build/tern_dpd_150/handoff``
manifest                       ``runs/tern_dpd_metal_handoff.rst``    ``runs/tern_dpd_150_handoff.rst``
=============================  =====================================  ==================================

The minimum low times of both resets follow the clocks as the Resets table gives them: at 150 MHz the core reset needs 213.3 ns and the APB reset 133.3 ns. The rule that the ``core_clk`` period is no longer than the ``apb_pclk`` period holds as before.

The chip cannot tell the grades apart from the block's registers. ``CONFIG`` reads revision 0x0003 in both, because the function is the same and the testbench accepts no other value, so firmware drives both alike. The grade is the chip's own choice at integration, and the chip records it where it records its other build options. Its hand-off views carry the same cell name, ``tern_dpd``, and the same timing library names as the other revisions, so the chip takes its views from one folder and never mixes two grades in one library.

The timing models of the grade are written from its own constraints, at 6.666 ns, with the clock insertion of its own tree. In the release run r21 the grade met setup by 0.141 ns at the slow corner and hold by 0.054 ns at the fast corner in functional mode, and scan shift by 5.29 ns. Its SDC files hold the clock paths to 0.22 ns of slew at the slow corner, and every pin of its trees meets that, so the chip's timing of the grade carries the same limit. Since release 1.4 the grade's cells are taken down a drive after routing wherever sign-off's timing allows, so its paths sit closer to the limit than in release 1.3, and the chip should take the grade's own timing views rather than scale the 137 MHz ones. Its memories are clocked about 0.35 ns ahead of their pin registers (*Tern-DPD plan*, 150 MHz grade), which changes nothing at the ports. Since release 1.5 the grade gates its idle capture, correlation, grid, estimator and status registers, so its workload power depends more on how often firmware runs captures and correlations than the 137 MHz revisions' does. The figure above is for the workload run, which runs none.

Compact derivative
------------------

Release 1.6 adds a smaller layout of the same block, ``tern_dpd_compact``, for a chip that wants the area back. It is the 150 MHz grade's RTL, byte for byte, hardened at the 137 MHz revisions' ``core_clk`` of 7.30 ns on a die of 1089.60 by 1634.40 um. Its function is the frame-enable revision's, cycle for cycle, with the grade's idle clock gates, and its registers, latencies and port timing are those of *Tern-DPD interface*. ``CONFIG`` reads revision 0x0003, as on the frame-enable revision and the grade, so the chip records which layout it took where it records its other build options. The hand-off views carry the cell name ``tern_dpd`` and the same library names, so the chip takes them from one folder.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is the derivative's own: 1089.60 by 1634.40 um, 1.78 mm2, 15.6% less than the released layouts' 2.11 mm2, still 3:2 with the long edges west and east, and it saves 0.66 mm2 on a chip with two instances. It does not take the released layouts' place: a chip is planned for one outline or the other. The abstract obstructs Metal1 to TopMetal1 over the whole outline, and TopMetal2 is free, as on the other layouts.

=====  =========  ====================================================================================
Edge   Layer      Pins
=====  =========  ====================================================================================
west   Metal3     the 117 sample-stream pins in the same order at 3.36 um, centred on the middle band at
                  669.9 um; positions in *West-edge pins of the compact derivative*
north  Metal4     the released north pins in the same order and spacing, 96 um further west (from
                  495.36 to 632.64 um); ``core_clk`` at 578.88 um
south  Metal4     ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` at the released places
=====  =========  ====================================================================================

The supply pins are TopMetal1 straps every 75.6 um, north to south, as on the other layouts, placed from the new core edge. The hand-off LEF gives every pin's place; the chip takes them from it, not from the released layouts' figures.

Timing and clocks
~~~~~~~~~~~~~~~~~

The port budgets, resets and clocks are those of the 137 MHz revisions in the tables above. The derivative's SDC files hold clock paths to 0.22 ns of slew at the slow corner, as the grade's do, and every pin of its trees meets that (0.199 ns at worst, r29). A root buffer stands in the row under the ``core_clk`` pin, so the chip's driver sees a 24 um stub: the root's input reads 0.055 ns of slew at the slow corner with the chip's driver modelled as ``sg13g2_buf_4``, against 0.356 ns on the 137 MHz layouts. The timing views are written from the derivative's own constraints, one corner a session.

=============================  =====================================  ======================================
Item                           Frame-enable revision                  Compact derivative
=============================  =====================================  ======================================
die                            1185.60 x 1778.70 um                   1089.60 x 1634.40 um
RTL                            base with two patches                  the grade's, with the idle gates
setup, slow corner             +0.413 ns (r18)                        +0.004 ns (r24)
hold, fast corner              +0.091 ns (r18)                        +0.083 ns (r24)
power, workload, typ corner    20.6 mW (r18)                          17.8 mW (r24)
clock-path slew limit, slow    none in the SDC                        0.22 ns in both SDC files
static drop, worse rail        0.060% (r18)                           0.091% (r24)
hand-off folder                ``build/tern_dpd_metal/handoff``       ``build/tern_dpd_compact/handoff``
manifest                       ``runs/tern_dpd_metal_handoff.rst``    ``runs/tern_dpd_compact_handoff.rst``
=============================  =====================================  ======================================

The derivative carries its own 36 spare clusters, placed by the spare plan from its own placement, so a metal change to it uses its own ``spare_cells.txt``. Its capture row stands turned, ``cap_drive`` and ``cap_fwd`` with their pins north, which changes nothing at the ports.

Deep-capture derivative
-----------------------

Release 1.7 adds ``tern_dpd_deep``, a layout whose captures hold 1,024 rows of each stream instead of 256, for wideband carriers whose least-squares solve needs a longer observation. It has the frame-enable revision's function, registers and timing in cycles, without the grade's idle gates, at the 137 MHz revisions' ``core_clk`` of 7.30 ns, and ``CONFIG`` reads revision 0x0003 with the capture depth in ``CONFIG[11:8]`` (2, for 256 << 2). What firmware sees differently is in *Tern-DPD interface*, Deep-capture derivative: the 4 KB capture windows at 0x4000, 0x5000 and 0x6000 beside the released 1 KB ones, a correlation of 14,349 cycles, ``CORR_SHIFT`` raised by two for the same scale, and one more core cycle on a capture-memory read. The hand-off views carry the cell name ``tern_dpd`` and the same library names.

Outline and pins
~~~~~~~~~~~~~~~~

The outline is the derivative's own: 1334.40 by 2001.60 um, 2.67 mm2, 26.7% more than the released layouts' 2.11 mm2, still 3:2 with the long edges west and east. A chip is planned for one outline or the other. The abstract obstructs Metal1 to TopMetal1 over the whole outline, and TopMetal2 is free.

=====  =========  ====================================================================================
Edge   Layer      Pins
=====  =========  ====================================================================================
west   Metal3     the 117 sample-stream pins in the same order at 3.36 um, centred on the middle band,
                  from 1047.06 down to 657.30 um; positions in *West-edge pins of the deep-capture
                  derivative*
north  Metal4     the released north pins in the same order and spacing, 148.80 um further east (from
                  740.16 to 877.44 um); ``core_clk`` at 823.68 um
south  Metal4     ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` at the released places
=====  =========  ====================================================================================

The supply pins are TopMetal1 straps every 75.6 um, north to south, placed from the new core edge. The hand-off LEF gives every pin's place, and the chip takes them from it.

Timing and clocks
~~~~~~~~~~~~~~~~~

The port budgets, resets and clocks are those of the 137 MHz revisions. The derivative's SDC files hold clock paths to 0.22 ns of slew at the slow corner, as on the compact derivative, and a root buffer stands in the row under the ``core_clk`` pin, so the chip's driver sees a 27 um stub (0.056 ns at the root's input at slow with ``sg13g2_buf_4`` as the driver). Inside the block, each capture memory's read takes two core cycles, and the SDC carries the matching multicycle paths from the three capture macros to their read-data registers, which the timing views written from the derivative's constraints keep. Nothing of them reaches a port.

=============================  =====================================  ======================================
Item                           Frame-enable revision                  Deep-capture derivative
=============================  =====================================  ======================================
die                            1185.60 x 1778.70 um                   1334.40 x 2001.60 um
RTL                            base with two patches                  base with those two and the deep patch
capture memories               three 256x32                           three 1024x32
setup, slow corner             +0.413 ns (r24)                        +0.478 ns (r26)
hold, fast corner              +0.091 ns (r24)                        +0.089 ns (r26)
power, workload, typ corner    20.6 mW (r24)                          20.4 mW (r26)
clock-path slew limit, slow    none in the SDC                        0.22 ns in both SDC files
static drop, worse rail        0.060% (r24)                           0.045% (r26)
hand-off folder                ``build/tern_dpd_metal/handoff``       ``build/tern_dpd_deep/handoff``
manifest                       ``runs/tern_dpd_metal_handoff.rst``    ``runs/tern_dpd_deep_handoff.rst``
=============================  =====================================  ======================================

The derivative carries its own 36 spare clusters, placed by the spare plan from its own placement, so a metal change to it uses its own ``spare_cells.txt``. Its capture row stands turned, ``cap_drive`` and ``cap_fwd`` with their pins north, which changes nothing at the ports.
