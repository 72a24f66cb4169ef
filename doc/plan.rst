Tern-DPD plan
=============

Tern-DPD predistorts the transmit samples of one chain so that the PA stays linear while the antenna match drifts. A reflection estimator measures the load from the forward and reverse coupler streams. A grid unit turns that estimate into a set of predistortion coefficients by bilinear interpolation over a 9 by 9 grid, and the forward predistorter applies the set to every sample. A capture and correlation engine records the PA drive and the coupler streams and accumulates the normal equations. The radio firmware solves them, and the grid unit blends the solution back into the grid. The chip carries two copies of the block, one per transmit chain.

The block is one flat level, ``tern_dpd``, on IHP SG13G2, clocked at 137 MHz (7.30 ns), with a 150 MHz grade of the same function on the same die, and a compact derivative of the grade's RTL at 137 MHz on a smaller die of its own (see the sections *150 MHz grade* and *Compact derivative*). What is seen at the ports and in the registers is in :doc:`interface`. This document gives the arithmetic, the pipelines, the memories, the clocks and the floorplan.

Units
-----

==========  ==================  ==============================================================
Instance    Module              Function
==========  ==================  ==============================================================
u_apb       tern_apb_bridge     APB slave in the ``apb_pclk`` domain, request and acknowledge
                                crossing, interrupt output
u_regs      tern_regfile        registers, address decode, firmware access to the memories
u_est       tern_refl_est       reflection estimator
u_grid      tern_grid           grid banks, interpolation, write-back blend, working and
                                shadow sets
u_fpd       tern_fpd            forward predistorter and the active set
u_cap       tern_capture        capture memories, correlation, normal-equation memory
==========  ==================  ==============================================================

SRAMs, clock gates and synchronizers are used only through the wrappers ``tern_sram_256x32``, ``tern_sram_64x64``, ``tern_clock_gate``, ``tern_sync`` and ``tern_reset_sync``. Everything but the APB bridge runs on ``core_clk``.

``NUM_ORDERS`` is the one parameter of the top. It sets the number of odd nonlinear orders (1 and 3 for 2, 1, 3 and 5 for 3), and each set has K = 2 * ``NUM_ORDERS`` complex coefficients over the two memory taps. The block is built with ``NUM_ORDERS`` = 2, for the size reasons given under Size and outline. Coefficient k = 2o + m belongs to order index o (polynomial order 2o + 1) and tap m (0 for the current sample, 1 for the previous one).

Number formats
--------------

===============================  ====================================================
Quantity                         Format
===============================  ====================================================
transmit and PA drive samples    16-bit signed I and Q, Q1.15
coupler samples                  12-bit signed I and Q, Q1.11
coefficients                     16-bit signed I and Q, Q2.14 (0x4000 is 1.0)
reflection estimate              16-bit signed codes, 4096 per grid step
blend gain                       16-bit unsigned, Q1.15
normal-equation entries          32-bit signed I and Q, saturating
===============================  ====================================================

In the formulas below ``>>>`` is an arithmetic shift right, which rounds toward minus infinity, and sat_N clamps to the N-bit signed range. Products and sums are exact unless a width is given.

Forward predistorter
--------------------

The predistorter evaluates the memory polynomial in Horner form over the squared magnitude, which needs half the multipliers of the direct form and a shorter chain. For the accepted sample x[n] and the previously accepted one x[n-1]:

.. code-block:: text

   e(v)   = (vi*vi + vq*vq) >> 15                       17-bit unsigned
   for each tap m, with v = x[n-m]:
     g    = a[NUM_ORDERS-1][m]                          18-bit signed
     for o = NUM_ORDERS-2 down to 0:
       g  = sat_18(a[o][m] + ((g * e(v)) >>> 15))       I and Q alike
     p_m  = v * g                                       complex product
   y      = p_0 + p_1
   out    = sat_16((y + 2^13) >>> 14)                   round to nearest, saturate

With the identity set (a[0][0] = 1.0, all others 0) the output equals the input exactly.

The datapath is time-shared over two cycles. Tap 0 and tap 1 pass through one Horner chain in consecutive cycles, so the block takes one sample every second cycle (68.5 MSPS). Every multiply has a pipeline stage of its own. The latency is fixed at L = 2 * ``NUM_ORDERS`` + 7 cycles from the accepting edge to the edge at which the receiver samples the result, which includes the input register at the pins and the output register. The bypass path has the same latency, because the neighbor aligns the observation path against a fixed delay.

Each coefficient is used at one pipeline stage only. The active set is held in registers per stage, and a load reaches each stage's registers when the first sample that must use it gets there. A load therefore never splits a sample between two sets.

Reflection estimator
--------------------

Over a window of 2^W taken pairs (W from 6 to 12) the estimator sums, exactly:

.. code-block:: text

   C = sum rev * conj(fwd)        C_re = sum(rr*fr + ri*fi), C_im = sum(ri*fr - rr*fi)
   P = sum |fwd|^2

At the end of a window with P at or below the floor, no estimate is issued. Otherwise, for the real and imaginary parts alike:

.. code-block:: text

   q = C * 43691 / P, truncated toward zero, saturated to [-16384, +16384]
   F = F + ((q * 128 - F) >>> S)                   filter state, 26 bits, 7 fraction bits
   estimate = clamp(F >>> 7, -16384, +16384)

43,691 codes are one unit of reflection, which makes 4096 codes per grid step of 0.09375. The quotient is saturated to the grid square before the filter, and the filter keeps 18 integer bits, so a load far outside the grid neither wraps nor sticks at the edge. The division is a restoring divider with a saturation check followed by 15 quotient bits. The estimate is issued exactly 24 cycles after the edge at which the window's last pair is sampled. The next window accumulates meanwhile, and the shortest window (64 pairs, at least 128 cycles) is longer than the divide.

Grid unit
---------

The grid spans the reflection coefficient from -0.375 to +0.375 (VSWR 2.2:1) on both axes in 9 by 9 points, 0.09375 apart. Point (r, c) lies at (-0.375 + 0.09375c) + j(-0.375 + 0.09375r), so the column follows the real part and the row the imaginary part. Bank b = 2(r mod 2) + (c mod 2) holds the points of that parity, so the four corners of any cell lie in four different banks. Inside a bank the word address is {(r >> 1) * 5 + (c >> 1), k}, 25 points of up to 8 coefficients.

Cell and weights come from the estimate code:

.. code-block:: text

   u   = clamp(code, -16384, 16384) + 16384          0 to 32768, real part for columns
   c0  = min(u >> 12, 7)
   fx  = u - 4096 * c0                               0 to 4096
   w00 = (4096 - fx) * (4096 - fy)   corner (r0, c0)
   w01 = fx * (4096 - fy)            corner (r0, c0 + 1)
   w10 = (4096 - fx) * fy            corner (r0 + 1, c0)
   w11 = fx * fy                     corner (r0 + 1, c0 + 1)

The weights sum to 2^24. An estimate on the upper edge uses cell 7 with a fraction of 4096. Each interpolated coefficient is

.. code-block:: text

   v_k = (w00*a00 + w01*a01 + w10*a10 + w11*a11 + 2^23) >>> 24

which needs no saturation, since it is a convex combination. A grid that is constant around the cell interpolates to exactly that value.

The hardware evaluates the same sum in two steps, first along the row and then across the rows:

.. code-block:: text

   L0  = a00 * 4096 + fx * (a01 - a00)
   L1  = a10 * 4096 + fx * (a11 - a10)
   v_k = (L0 * 4096 + fy * (L1 - L0) + 2^23) >>> 24

Since (4096 - fy) * L0 + fy * L1 equals the four-weight sum exactly, the result is bit for bit the same, with three multipliers of 13 bits by 17 to 29 bits per part in place of four of 25 by 16. This saved about 7,000 cells in the grid unit. The four weights are still formed once per blend, where each corner needs its own.

One coefficient is read from all four banks per cycle, and the read data is registered at the macro pins. Three stages follow: corner selection and differences, the row step with fx, and the column step with fy and the rounding. The result is written into the working set, and the complete working set is copied into the shadow set in one cycle. Counting from the edge i at which the estimate is issued:

=========  ==============================================================
Edge       Step
=========  ==============================================================
i          estimate issued and registered
i+1        cell, fx and fy registered
i+2+k      bank address of coefficient k
i+4+k      read data of coefficient k registered at the pins
i+5+k      corners selected, differences formed
i+6+k      row value and row-to-row step
i+7+k      rounded coefficient k into the working set
i+K+6      last coefficient and the working set copied into the shadow set
=========  ==============================================================

==========================  =====  =====  =====
``NUM_ORDERS``              2      3      4
==========================  =====  =====  =====
interpolation, i to c       10     12     14
specification's limit       17     17     17
predistorter latency L      11     13     15
specification's limit       15     15     15
==========================  =====  =====  =====

The write-back blends the solution s_k into the four corners of ``BLEND_POS`` with gain g:

.. code-block:: text

   gw_i = (g * w_i) >> 24                               16-bit unsigned
   full = old * 2^15 + (s_k - old) * gw_i               35 bits
   new  = full[30:15]                                   base: truncated, upper bits dropped
   new  = sat_16(round_even(full / 2^15))               rounding revision

For each coefficient the four corners are read together, then blended one per cycle through a single blend path and written back. One coefficient takes 10 cycles, so a write-back lasts 10K cycles, followed by the interpolation at the current estimate. The blend result register keeps all 35 bits. Synthesis is told to keep them, so the later rounding change only adds logic between that register and the write-data registers. The blend path, its result register and the write-data registers form one module, ``tern_grid_blend``.

Capture and correlation
-----------------------

The basis is built from the forward-coupler capture with the orders and taps of the predistorter, with f[-1] = 0:

.. code-block:: text

   ef(v)      = (vi*vi + vq*vq) >> 11                           13-bit unsigned
   phi_{0,m}  = f[n-m]                                          16-bit signed, Q4.11
   phi_{o,m}  = sat_16((phi_{o-1,m} * ef(f[n-m])) >>> 11)
   R_ij       = sum_n conj(phi_i) * phi_j       for i <= j
   p_i        = sum_n conj(phi_i) * x[n]        x is the PA drive capture

Every product is shifted right by ``CORR_SHIFT`` and added with saturation to 32 bits, per step. R is stored in row order of its upper triangle from word 0, and p from word 48. Each memory word holds {I, Q} of one entry.

Memories
--------

=============================================  ================================  ==============================
Instance                                       Macro                             Use
=============================================  ================================  ==============================
``u_grid.u_bank0`` to ``u_bank3``              RM_IHPSG13_1P_256x32_c2_bm_bist   grid banks
``u_cap.u_mem_drive``, ``u_mem_fwd``,          RM_IHPSG13_1P_256x32_c2_bm_bist   captures
``u_mem_rev``
``u_cap.u_mem_neq``                            RM_IHPSG13_1P_64x64_c2_bm_bist    normal equations
=============================================  ================================  ==============================

The 256x32 macro is 416.64 by 118.78 um and the 64x64 macro 784.48 by 64.36 um. All signal pins are on Metal2 along one long edge, and the macros block Metal1 to Metal4. The BIST inputs are tied inactive and ``A_DLY`` is tied to 1.

At the slow corner the macro's clock to data-out delay is 5.13 to 5.37 ns, depending on slew and load. With 0.22 ns of uncertainty and 5% derate that leaves about 1.3 ns of the 7.30 ns cycle for wire and the capturing register's setup, so read data goes straight into a register at the pins. The inputs need up to 0.94 ns of hold at the slow corner and have negative setup, so the address and data registers also sit at the pins, and the memories are clocked a little ahead of their registers, which helps the read path and input hold together.

The address and data registers at the pins, and the registers that hold data across the APB crossing, have no asynchronous reset. The memory enables clear synchronously, and the core reset sequencer turns them off two cycles before it clears the other registers. An asynchronous clear inside the memory's hold window would otherwise corrupt a write.

Size and outline
----------------

The first synthesis of the whole block, at the slow corner with registers kept, gave these counts (run record ``r01`` in runs/):

==============  ==========  ==========  ===================
``NUM_ORDERS``  Cells       Registers   Cell area (um2)
==============  ==========  ==========  ===================
2               52,111      4,746       683,856
3               57,535      5,304       758,492
4               62,885      5,862       831,801
==============  ==========  ==========  ===================

Every setting lies far above the planned 33,000 cells, because the kit has no adder cells and each multiplier maps to about 1,000 cells. We set ``NUM_ORDERS`` to 2, which is nearest the plan. The grid unit does not scale with ``NUM_ORDERS``, so its interpolation was rewritten in the two-step form above, and the block now synthesizes to 44,535 cells (43,685 without buffers) and 602,805 um2 of standard cells.

The outline follows from that synthesis. Swapping every flop for its scan twin adds 65,536 um2, so the core holds 668,341 um2 of cells and 396,909 um2 of macros. At 52% the core must be 2.05 mm2, and a 3:2 die with a 10 um margin gives:

=========================  ====================
Item                       Value
=========================  ====================
die                        1185.60 x 1778.70 um
core                       1165.44 x 1753.92 um
utilization at floorplan   52.1%
least core width           1113.3 um
west column                202.2 um
=========================  ====================

The least width is the west column of 150 um, one macro halo, two banks of 416.64 um and the 120 um passage between them.

The outline was frozen at RTL freeze. The floorplan takes the die above as a setting and no longer derives it from the netlist, because 530 um2 more cells would have moved the derived die by one site and broken the specification's outline goal. The revision ties and the spare cells below raise the utilization at floorplan from 52.1% to 52.5%.

Clocks, resets and modes
------------------------

===========  ===========  ======================================  ==========
Clock        Port         Functional                              Scan shift
===========  ===========  ======================================  ==========
core_clk     core_clk     7.30 ns                                 40 ns
apb_pclk     apb_pclk     20 ns, asynchronous to core_clk         40 ns
===========  ===========  ======================================  ==========

The two modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 25 MHz. There are eight scan chains, seven on ``core_clk`` and one on ``apb_pclk``, each in one clock domain, and none ends on a synchronizer's first stage. Every register group with a common enable has a clock gate with a test enable (sg13g2_slgcp_1) driven by ``scan_en``.

``apb_presetn`` is asserted asynchronously and released through a two-stage synchronizer. Both edges of ``core_rst_n`` are synchronized, and a small sequencer turns off the memory enables first and asserts the internal core reset two cycles later. In test mode both paths are bypassed so that the resets are controllable from the pins.

The APB crossing is a four-phase handshake with a one-bit tag. The bridge holds address, data and direction in registers without reset while the request crosses, and the core holds read data and the error bit while the acknowledge crosses back. The core keeps the tag of the last request it served, and the error bit and read data of its answer, also when its request fell before the answer; a request that comes with that tag is answered from them and not served again. A new request takes the inverse of that tag, which is stable whenever no request is open. The bridge's sent flag and tag have no APB reset: a transfer sent before an APB reset and held by the master through it goes to the core again with its own tag, so it acts once whether or not the core had served it. The flag clears when the master samples ``PREADY``, lowers ``PSEL`` or starts a new setup phase, and both clear while the core is in reset, as the core's tag does. Both levels pass two-stage synchronizers. The held data is bounded by ``set_max_delay`` of 7.3 ns with the hold check removed. It is launched with the request level, so it has settled by the time the level leaves the second synchronizer stage, and it stays stable for at least one cycle of the receiving clock before it is used. The core-in-reset flag passes four ``apb_pclk`` stages.

Timing
------

The slow corner (1.08 V, 125 C) sets the period. Each register path has 7.30 ns less 0.22 ns of uncertainty and 5% derate. Hold is met at the fast corner (1.32 V, -40 C) as well, with 50 ps of uncertainty. The hardest paths are the memory reads, the multipliers of the predistorter and the interpolator, and the sum of four in the interpolator. Every port has its register at the pin, and port budgets count from the mean clock arrival at the registers.

===============================  ===========  ============
Interface                        Input delay  Output delay
===============================  ===========  ============
transmit samples, frame strobe   2.6 ns
observation samples              3.3 ns
PA drive samples                              2.9 ns
APB and irq (``apb_pclk``)       10 ns        10 ns
every port in ``shift``          10 ns        10 ns
===============================  ===========  ============

Floorplan
---------

No signal can cross a macro north to south, because Metal5 is the only signal layer above the macros and it runs east to west. The floorplan is built around that. From north to south:

1. North band. The APB bridge and the register file sit under the north pins. ``cap_rev`` (R0, pins down) is placed in the north-east corner above a strip for its registers.
2. Grid cluster, against the east edge. Banks 2 and 3 (R0, pins down) above, banks 0 and 1 (MX, pins up) below, all facing one grid channel that holds the read registers, the interpolator, the blend path and the write-data registers. The channel is at least 150 um tall.
3. Middle band, the full width of the core. The predistorter sits against the west edge between the transmit and PA drive pins, and the estimator beside the coupler pins. The shadow and active sets sit between the predistorter and the grid channel.
4. Capture cluster, against the east edge. ``cap_drive`` and ``cap_fwd`` (R0, pins down) above, ``neq`` (MX, pins up) along the south edge, facing the correlation channel.
5. A west column of logic, 150 um or more wide, runs the full height and carries the APB, reset and clock routes north to south. The two macros of a row stand 120 um apart, which gives a second north-south passage.

Every macro keeps a halo of 10 um for its pin access and hold buffers, except on the side that stands flush with the core edge. The plan first had 40 um passages and a halo on every side. The trial placement then overflowed by 126 tracks in the passage between banks 0 and 1, and a narrow gap between each east macro and the core edge was used as a north-south path and overflowed too. Widening the passages, moving the east macros flush to the core edge and derating Metal2 to 0.35 at global routing brought the overflow from 207 to 3 (run records ``r03`` to ``r06``). Partial blockages keep the placer out of the channel mouths. Two regions of capped density are kept for the later change, one at the write-back stage in the grid channel and one beside the status register.

The west edge carries, from north to south: ``rev_obs_valid``, ``rev_obs_data[23:0]``, ``fwd_obs_valid``, ``fwd_obs_data[23:0]``, ``frame_strobe``, ``tx_in_valid``, ``tx_in_data[31:0]``, ``pa_out_valid``, ``pa_out_data[31:0]``, each bus from its highest bit down. This is the converter-interface neighbor's order. APB, ``irq``, clocks and resets are on the north edge, and the scan ports on the south edge. The north and south pins are placed from a committed table (``flow/edge_pins.tcl``, taken from the base floorplan of release 1.1), so they stay where the chip joins them when the netlist changes. The derivatives have tables of their own.

Clock trees
-----------

The kit's fanout limit of 8 binds clock nets too, so every leaf of the trees drives 8 sinks at most. The ``core_clk`` tree drives about 4,400 flip-flops, 64 clock gates and the eight SRAMs through 7 levels, and the ``apb_pclk`` tree about 100 flip-flops. The SRAMs sit on branches that reach them 0.10 to 0.24 ns ahead of their pin registers, which the read path and the input hold of the macros both need. Skew is bounded when the tree is built, so that the builder does not trade it for timing. The port registers are held near the mean arrival, because the port budgets count from it.

In run r07, each of the two capped-density regions has a free-running leaf of 4 sinks (``clknet_leaf_113_core_clk`` at the write-back stage, ``clknet_leaf_105_core_clk`` beside the register file). The later change can hang its two registers on them and stay within the fanout of 8. The clock-tree report of the flow lists every leaf of both regions. The change takes a leaf whose driver stands inside its region, so a spare leaf's driver that the tree builder put outside moves 2 um inside before legalization.

Power grid
----------

Metal1 rails follow the rows, and TopMetal1 straps run north to south every 75.6 um. The TopMetal1 straps are the block's supply pins for the chip's TopMetal2 grid, and TopMetal2 is left empty. Outside the macros the rails connect straight up to TopMetal1, because Metal1 and Metal5 both run east to west and cannot be crossed by a via stack. Over each macro, Metal5 straps cross its Metal4 supply pins. They are kept to the fewest that meet the drop limit, because Metal5 is also the only signal layer there. ``VDDARRAY!`` covers only a band of each macro (18.9 um of the 64x64's height), so its straps are placed on that band by querying the pin shapes, mirrored for MX.

The specification allows 3% static drop per rail for the block. In the chip the block's drop adds to the drop of the chip grid above it, so the chip's integrator must budget the two levels together.

Spare cells
-----------

A late functional change after the base layers are frozen can only be made in metal if the layout already holds unused cells near the logic that changes. The layout carries 36 clusters of spare cells for that, placed in the floorplan before global placement. Each cluster holds 13 cells in two adjacent rows, 33.6 um wide:

========================  =====  =================================================
Kind                      Cells  Use
========================  =====  =================================================
sg13g2_sdfrbpq_1          2      a register with reset, already scanned and clocked
sg13g2_inv_2              1
sg13g2_nand2_1            1
sg13g2_nor2_1             1
sg13g2_a21oi_1            1
sg13g2_o21ai_1            1
sg13g2_mux2_1             1      a load enable in front of a spare flop
sg13g2_xor2_1             1      a polarity or parity change
sg13g2_buf_2              1      a long new connection
sg13g2_tiehi              1      ties of the cluster's own unused inputs
sg13g2_tielo              2
========================  =====  =================================================

That is 360 spare gates and flops, 0.82% of the 43,654 synthesized logic cells without buffers, or 468 cells and 8,295 um2 with the ties (1.07%). The clusters follow the registers that late changes touch, measured in release 1.0's routed layout rather than taken from unit names. For each region, ``scripts/spare_plan.py`` splits its registers into equal groups by repeated halving along the longer side and puts a cluster at the median of each group, so that dense register groups get more clusters. The centres are committed in ``flow/spare_plan.tcl``, and each cluster goes to the free place nearest its centre:

====================  ========  ====================================================
Region                Clusters  Registers
====================  ========  ====================================================
``regfile``           10        the register file
``writeback``         8         blend pipeline, write-data registers, write-back control
``fpdctl``            6         predistorter control (accept, set load, bypass, valid)
``est``               6         estimator control (pairs, window, phases, events)
``capctl``            6         capture and correlation control
====================  ========  ====================================================

The cells are named ``spare_<region>_<k>_<kind>`` (``spare_fpdctl_2_mux2``, ``spare_regfile_7_flop1``). Every gate input goes to one of the cluster's three ties, at most eight pins each, and the gate outputs stay open. Gates and ties are dont_touch. The flops cannot be, because the clock tree builder stops on a dont_touch flop, so every spare cell is fixed in place instead, and the last layout stage stops the build if any spare cell has changed master, place or dont_touch.

The spare flops are clocked from the free-running ``core_clk`` tree, so the tree builder hangs each on its nearest leaf, and using one later changes no clock cell or sink. They sit in the scan chains like every other flop, so a register made from one is scanned without new scan wiring, and they raise the seven core chains to 641 or 642 flops. Their D input is tied low and their reset pin is tied high. A change that uses one must move its reset to a branch of the core reset tree that has room, and the spare check fails a spare flop in use whose reset is still tied.

The revision field of ``CONFIG`` comes from one tie cell per bit (``u_regs.u_revision``), which the synthesis and every layout step keep, so that a metal change flips a bit by moving its single reader to a tie of the other polarity. The rounding revision swaps the readers of bits 0 and 1, and the frame-enable revision moves bit 0's reader to bit 1's tie-high.

Unused spare flops have no partner in any synthesis. The RTL proofs compare registers freely and pass without them. The register-by-register proofs of a revision's layout take them out of their copy of the layout netlist and tie their outputs low, after showing that those outputs reach nothing but scan inputs, which ``scan_en`` held at 0 does not read. A used spare flop is paired with its RTL register by name through ``eco/frame_enable_pairs.txt``. Naming the wrong spare there, or comparing the rounding layout with the frame-enable RTL, fails (``make metal-checks-bad``).

Verification limits
-------------------

Five of the mutants that sign-off draws from the RTL change nothing that the ports can show, and the testbench has a directed case for each that shows so. One of them is proved equivalent to the design; the other four differ only in internal state that no output reaches. Counting the equivalent one out, the benches catch 25 of the 29 mutants that differ from the design (86.2%), against the bar of 85%; the sign-off command counts 25 of 30 (83.3%).

* The estimator clamps each quotient to 16384 after the divider. A compare bit of that clamp forced to 1 changes the compare only for a quotient of exactly 16384, where both arms give 16384, so the change is equivalent. ``make check-equivalent-mutants`` proves it: the RTL with that bit forced, synthesized, is equal to the unmutated estimator module under the flow's equivalence checker, and the same check finds the difference when the bit is forced to 0 instead. The sign-off command's own prover stops undecided at its frame limit on this mutant and counts it as a survivor. The ``est`` run drives quotients of exactly 16384, 16383 and 16385 on both parts and both signs.
* The register file's request synchronizer has a reset of its own, which it does not need. The bridge drops its request at most 4 ``apb_pclk`` periods after ``core_rst_n`` falls, and the synchronizer holds the low level two ``core_clk`` cycles later, about 95 ns in all. The minimum core reset of 218.4 ns (8 ``apb_pclk`` plus 8 ``core_clk`` periods) therefore leaves it at 0, and an APB reset alone never reaches it. The ``reset_core`` run applies a minimum-length reset at every ``core_clk`` step of four kinds of transfer.
* ``cap_fwd`` keeps 12 bits per part even when firmware writes it, so the squared magnitude reaches at most 4096 after its shift, and the order-1 basis lies between -4096 (at f = -2048 - j2048) and +4092 (at f = 2047 - j2048). Its saturation at 16 bits never acts at ``NUM_ORDERS`` = 2, and a changed limit of 32751 cannot be seen either. The ``capture`` run correlates captures at both extremes.
* A correlation depends only on the 256 stored rows, ``CORR_SHIFT``, ``CORR_ADD`` and, with ``CORR_ADD`` = 1, the previous memory contents, because each row's basis is built from the capture with f[-1] = 0. What the basis stage and the row issue hold before a correlation starts, after a core reset in mid-correlation too, cannot reach an output, so the reset of ``u_cap.u_basis.phi_re`` and of ``u_cap.issue_p`` cannot be seen. This rests on the definition and the runs, not on a proof. The ``capture`` run resets the core at three points of a correlation and checks the next one against the model.

The control draw, which has its own lower bar, leaves two survivors of the same kind. Neither has a directed test, because neither can be seen at the ports within the interface:

* ``u_cap.u_basis.chain_tag`` without its reset. The row tags run on the free clock and take the reset tag of the stage before them at every edge, so a core reset clears them within ``NUM_ORDERS`` cycles, far inside the minimum reset.
* ``history_first`` inverted in the core reset sequencer's forced-reset term. The term with the inversion acts only when the synchronized request is high for one cycle between two lows, that is, when ``core_rst_n`` is released for less than about two ``core_clk`` cycles, and in the first cycles of a simulation that starts from zero. Either way the sequencer then holds the internal reset for one cycle where the design releases it for three, and the reset that follows clears every register that has one. The APB bridge reads ``core_rst_n`` itself, not the sequencer. No run drives such a short release, so this rests on reasoning only.

The frame-enable revision's bench has two known gaps. The enable's reset value cannot be seen at the ports: after a core reset the active set is the identity set, whose output equals the input whether the predistorter is on or off, and copies of the RTL with the enable resetting to 1, or with no reset, pass all twelve runs. No mutant was drawn in that register in r14. A held load is made 73 ns after its strobe at most and an APB write takes at least 100 ns, so no write can start after the strobe and end before the load. ``swap`` ends writes in every core cycle from the strobe through the load and on until their setup phase passes it, and holds each to the interface's rule. The RTL serves a write 64 to 78 ns before its ``PREADY``, so at these clocks a write that ends before the load was served before the strobe or in the first cycles of the hold, and a copy whose held load takes ``FPD_EN`` as it stood at the strobe passes every run. That copy keeps to the interface's rule at these clocks, so when within the hold the load reads the enable is not seen at the ports.

The APB crossing's answer to a held transfer rests on reasoning in two cases that no run reaches. A reset asserted within a register's setup and hold window of the edge at which the bridge sends a transfer can leave the sent flag and the tag disagreeing, so the transfer may be answered from the previous one's record; the simulators do not model such an edge. A master that leaves a transfer inside an APB reset and sets up another within about one ``apb_pclk`` cycle of the fall, while the core still serves the first, can have the second answered from the first's record; the APB protocol has a master hold a transfer until it samples ``PREADY``, and a master reset with the block sets up nothing inside the reset. The ``reset_apb`` sweep holds CMD writes; held memory accesses and ``STATUS`` write-1-to-clear writes are not swept.

Later functional change
-----------------------

After netlist freeze the write-back changes from truncation to round-to-nearest-even with saturation at full scale, and a sticky saturation flag appears in ``STATUS.WB_SAT``. The interface gives the rule and the flag's timing. Both revisions are delivered, and ``CONFIG`` tells them apart (revision 0x0001 and 0x0002).

The frozen RTL stays as it is, and the change is a patch in ``eco/`` that the build applies to a copy. It adds one module, ``tern_wb_round``, twice after the blend result register, one register ``sat_q`` for the saturation event in the blend path, and one register ``wb_sat_q`` at the far end of that event's path in the register file. The revision number in ``CONFIG`` changes with it, through the revision parameter of ``u_regs.u_revision``, and the layout swaps the readers of two tie cells for it. The rounding sits entirely between the kept 35-bit result register and the multiplexers in front of the write-data registers, so the ECO only moves those multiplexers' inputs from ``full[30:15]`` to the rounded value.

For each part, with f = ``full``:

.. code-block:: text

   up      = f[14] and (f[13:0] != 0 or f[15])       above half, or a tie with an odd result
   rounded = f[34:15] + up                           21 bits
   new     = 0x7fff if rounded > 32767, 0x8000 if rounded < -32768, else rounded[15:0]

Macros, pins and the clock tree stay frozen. The change is applied as a script on the routed database, with at most 250 cells added or moved. Its two registers are placed in the write-back channel and beside the register file. Each joins one of the free-running clock leaves of four sinks that the clock tree stage leaves in those two regions, and an existing scan chain.

Frame-enable change
-------------------

The third revision makes ``CTRL.FPD_EN`` take effect only at a set load, so that the predistorter switches on or off with a coefficient set and never within a frame. It is built on the rounding revision, and ``CONFIG`` reads revision 0x0003. The timing at the ports is in the interface, under Predistorter enable. The revision is made in the layout by a metal-only ECO from spare cells, so the RTL change is kept to one register. A second patch in ``eco/``, applied after the rounding patch, adds it to ``tern_fpd`` and sets the revision parameter of ``tern_revision`` to 0x0003:

.. code-block:: systemverilog

   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       active_enable <= 1'b0;
     end else if (set_load) begin
       active_enable <= fpd_enable;
     end
   end

``active_enable`` takes the place of ``fpd_enable`` at both of its readers in the predistorter, the bypass flag of the last accepted sample (``sample_bypass``) and the tap-1 bypass flag (``bypass_e``). Nothing else changes, and ``CTRL`` still reads back ``ctrl_q[0]`` as written.

The register loads on ``set_load`` itself, not on a stage of ``load_delay``. A sample takes its bypass flag in the cycle in which it is accepted, for both taps, and coefficient k loads at ``load_delay[u]`` when the first sample that must use it reaches the stage that reads it, so the first sample on a new set is the one accepted in the cycle after ``set_load``. Loading the enable at ``set_load`` makes that same sample the first with the new enable, whereas ``load_delay[1]`` would give the first sample of every new set the old enable. A held load needs nothing extra, because the grid unit raises ``set_load`` only when the held load is made.

A register with an asynchronous clear and a load enable maps onto exactly one spare scan flop with reset, ``sg13g2_sdfrbpq_1``, and one spare ``sg13g2_mux2_1`` in front of its D input. The multiplexer's select is ``set_load``, its input A1 is ``fpd_enable`` and its input A0 is the flop's own output. The inversion that the readers need is already in the gates that read ``fpd_enable``, so only their input net changes. The load enable is a multiplexer and not a clock gate, because a gated clock would need a spare clock gate and a new branch of the clock tree. The spare flop already hangs on a free-running ``core_clk`` leaf and sits in a scan chain, and the ECO gives it a branch of the core reset tree.

===================================  =========================================  =================================
Net                                  Driver                                     New use
===================================  =========================================  =================================
``core_clk``, a free-running leaf    clock tree                                 flop clock
core reset (``rst_n`` of ``u_fpd``)  core reset sequencer, through its tree     flop ``RESET_B``
``u_grid.set_load``                  register in the grid unit                  multiplexer select
``u_regs.ctrl_q[0]``                 ``CTRL`` register (``fpd_enable``)         multiplexer input A1
===================================  =========================================  =================================

In the routed rounding revision ``u_regs.ctrl_q[0]`` drives the ``CTRL`` read multiplexer, the inverter in front of ``sample_bypass``, the AOI gate that forms ``bypass_e`` and the scan input of the next flop in its chain. The inverter and the AOI gate move to the new flop's output, and the other two loads stay.

The ECO (``flow/eco_frame_enable.tcl``) takes the spare cluster nearest the two readers, ``spare_fpdctl_2`` in release 1.1, and changes only connections. It then cuts from the DEF the vias onto the pins that left a net, with the wire that then ends in nothing below Via3 (``flow/trim_stubs.py``), and the router adds the new branches on Metal2 and Metal3 (``flow/eco_frame_enable_route.tcl``). No cell is added, removed, resized or moved. ``scripts/layer_diff.py`` measures the wiring against the rounding layout layer by layer, and the layers it finds unchanged are the ones the configuration holds: TopVia1 and above on the layouts of release 1.8, where the router reworked the register's own net up to Metal5, and Via4 and above before. CONFIG bit 0's reader moves from the tie-low that the rounding revision gave it to the tie-high of bit 1.

150 MHz grade
-------------

A faster part runs ``core_clk`` at 150 MHz (6.666 ns), so the predistorter takes 75 MSPS. The grade has the frame-enable revision's function, the base RTL with both patches, hardened from that RTL as a layout of its own, and it reads the same ``CONFIG`` (0x0003). It keeps the base revision's die, pins, west-edge order, macro rows and power grid, so that the chip can take it in the same place. APB stays at 50 MHz and scan shift at 25 MHz, and the port budgets stay in ns, because the converter-interface neighbor is hardened and its delays do not scale with our clock. The level is ``tern_dpd_150``, with its own configuration, constraints (``constraints/tern_dpd_150_*.sdc``) and build folder, ``build/tern_dpd_150``.

The grade is cycle for cycle the frame-enable revision. The locked testbench checks the sample latency (11 cycles), the interpolation time (10) and the estimate issue delay (24) exactly, so no pipeline stage can be added, and every fix below is in the layout. No RTL change was needed.

Budgets at 6.666 ns
~~~~~~~~~~~~~~~~~~~

Each register path has the period less 0.22 ns of setup uncertainty, under the same 5% derate.

=========================================  ================  ================
Item                                       7.30 ns           6.666 ns
=========================================  ================  ================
period less setup uncertainty              7.08 ns           6.446 ns
memory read at slow, 5% derate             5.39 to 5.64 ns   5.39 to 5.64 ns
left for wire and setup after a read       1.44 to 1.69 ns   0.81 to 1.06 ns
transmit input to its register             4.48 ns           3.85 ns
observation input to its register          3.78 ns           3.15 ns
register to ``pa_out_*``                   4.18 ns           3.55 ns
crossing and reset ``set_max_delay``       7.3 ns            6.666 ns
hold at fast, every register               0.05 ns           0.05 ns
=========================================  ================  ================

A crossing still needs only one ``core_clk`` period. Held data is launched with the request level and read two synchronizer stages later, so a bound of one period leaves it settled a whole cycle before use at either clock. Hold does not depend on the period, so the hold budgets and the memories' extra 0.10 ns of hold uncertainty in the flow stay as they are.

In release 1.1 every path with less than 0.634 ns of slack at 7.30 ns fails at 6.666 ns. Those were the firmware write data (+0.213 to +0.413 ns), whose worst path kept a single-drive NAND for 1.31 ns of a wire across the die, and the capture memories' reads into their pin registers (+0.58 to +0.62 ns).

Memory clock lead
~~~~~~~~~~~~~~~~~

A read launches at the memory's clock pin and is taken at its pin register, so every ns by which the memory is clocked ahead of that register adds to the read. The lead is bounded from four sides:

* The read needs 5.64 ns of access with derate, about 0.2 ns to reach a register at the pins and up to 0.51 ns of the register's setup, 6.35 ns against 6.446 ns. That leaves 0.10 ns, and in release 1.1 the reads were 0.06 ns short of the new period, because their registers are not always at the pins.
* The tree builder's arrivals are estimates before routing. In release 1.1 the leads measured at the tree stage (0.13 to 0.23 ns) came out lower at sign-off, so the lead is set with room for that.
* The memory's inputs take the lead from their own setup. With up to 0.97 ns of setup at the slow corner (``A_WEN`` and ``A_MEN`` at a slow input slew), about 0.4 ns of clock to output and 0.3 ns of wire, a pin register's path needs about 1.7 ns, so the inputs could give up over 4 ns.
* The pin registers' hold on the read data loses the lead at the fast corner, where release 1.1 held the read data by 1.85 ns or more.

We set the grade's lead to 0.35 ns, in up to three steps up the tree. That clears the read's shortfall with room for the tree's estimate, and it is far inside both the input setup and the read data hold. The input hold at the fast corner gains the lead as well.

Fixes
~~~~~

The grade's layout differs from the base revision's through ``flow/grade_150.tcl`` alone, which the flow's settings file reads last for the grade:

* Macro rows and pins. The base floorplan derives its channel heights from its own netlist, which gives 309.83 um for the grid channel and 255.97 um for the correlation channel. The grade takes those heights as they are, and places the 108 north and south pins at the base revision's positions, which ``scripts/edge_pins.py`` wrote into ``flow/edge_pins.tcl`` from release 1.1's base floorplan. The west pins and the power grid follow from the die and the macros. ``make check-same-floorplan`` holds the grade's layout to the base revision's die, signal pins, macros and supply shapes.
* Firmware write data. ``u_regs.wdata_q`` sits by the north edge and feeds write data in the grid and capture units across the die. At placement each of its 32 registers is taken at double drive (``sg13g2_sdfrbpq_2``), the 55 synthesis buffers on its nets are removed, and each group of loads more than 150 um from the register gets a buffer of its own at the group's centre (193 in all).
* Long wires. Sign-off times a long net behind a single-drive cell far slower than the flow, because it counts the coupling of the neighbouring wires. On one firmware read path the two differed by 0.66 ns. Electrical repair therefore leaves no wire of over 300 um, about 30 fF by the technology LEF's plate and edge values, to one driver. At that load a single-drive cell takes about 0.3 ns at the slow corner.
* Memory clock lead, as above.
* Spare cells. The grade has the base revision's 36 clusters of 13 cells, at centres that ``scripts/spare_plan.py`` measured in the grade's own routed layout (``flow/spare_plan_150.tcl``).

What each fix gained, and the experiments that were not taken, are in the run records ``r16`` and ``r17``.

Verification at every period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench that signed off release 1.2 was written at 137 MHz. Its reset runs held the core reset 218.4 ns at the grade's period too, 0.76 of a core cycle longer than the grade's minimum of 213.3 ns, and its write-back collision sweep relied on 73 APB periods being a whole number of core periods. Both were weaker at 6.666 ns.

In release 1.3 one bench serves both periods. It takes the minimum of each reset from the periods of the run (8 ``apb_pclk`` plus 8 ``core_clk`` periods for the core reset, 4 plus 8 for the APB reset) and holds every reset exactly that long: at power-on, alone, together, in mid-traffic, from random traffic and register contents, and with Verilator's random initial values in the three reset runs. Where a pin edge must stay clear of a clock edge, the pulse starts later and keeps its length. Every sweep of a reset across a transfer measures the transfer from its setup edge to ``PREADY`` and steps through each of its ``core_clk`` and ``apb_pclk`` cycles, and the collision sweep and the held-load window sweep plan their probes on both clocks' measured edges. Each run prints the lengths and the cycles it covered and fails if it covered fewer than the transfer has. A copy of the RTL whose core reset needs one ``core_clk`` cycle more than the minimum fails ``reset_core`` at both periods (``make bench-bad-reset``). The collision sweep reaches ratios of up to about 3.4 core cycles an APB cycle (Top-level testbench, What is not covered).

Power recovery on the 150 MHz grade
-----------------------------------

Release 1.4 lowers the grade's workload power, with the same die, pins, macros, power grid and RTL, and with the locked testbench and its workload run. The specification's goal is 20.4 mW on ``power_mw``, a tenth under the 22.68 mW of release 1.3 (r19). The three 137 MHz layouts stay as released.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

In r19 the grade took 22.68 mW at the typical corner: 4.23 mW in clock buffers, 0.19 mW in clock gates, 10.11 mW in flip-flops, 7.23 mW in other logic, 0.91 mW in the memories and 0.01 mW of leakage. A scan flop whose clock pin toggles in every cycle takes about 6.4 uW at 150 MHz, even with its data held, so the flop figure is mostly clock pins.

``make grade-duty`` runs the workload on the grade's RTL with a value dump and gives, for every clock gate, the share of workload cycles with its enable on and the share in which its registers take a new value, and for every free-running group the share in which it takes a new value, each with its power from the last sign-off run. On r19:

=========================================  ==========  =========  ==============
Registers                                  Flops       Power      Load share
=========================================  ==========  =========  ==============
behind the 64 clock gates                  3,440       1.7 mW     0 to 0.55
free-running, predistorter pipeline        449         4.0 mW     0.49 to 0.98
free-running, SRAM pin registers           218         1.2 mW     0.01 to 0.04
free-running, capture and correlation      170         1.1 mW     0
free-running, estimator                    134         1.0 mW     0 to 0.55
free-running, other                        107         0.6 mW     0 to 0.15
=========================================  ==========  =========  ==============

The plan had assumed that the gated flops were clocked in most cycles. They are not. Every gate's enable is on in exactly the cycles in which its registers load, within 0.001, except two whose registers hold equal values (``u_apb.u_prdata_gate`` on in 0.037 of the cycles and loading in 0.003, ``u_grid.u_fw_data_gate`` 0.011 and 0.000), and those two take under 0.01 mW together. No register group gains from an enable of its own.

Four fifths of the flop power is in the 1,078 free-running flops, and every one of their 174 groups has an entry in the reasons list of free-running groups (``scripts/ungated_reasons.txt``). That list is a veto on gating. The groups that load in at most half the cycles hold about 4.7 mW, and all of them are kept on the free clock by it: the predistorter's time-shared pipeline, the SRAM pin registers, the capture, correlation and estimator state, the synchronizers, the reset sequencer and the one-cycle events. So no gate was added, the RTL and both patches are as released, and the grade's netlist differs from release 1.3's by synthesis of the changed constraints alone.

Data switching was read from the same run. The predistorter takes 5.8 mW of the other logic and uses every product it forms while samples flow. The estimator's multipliers see new inputs only with a new pair, and the interpolator, divider and correlation together take under 0.2 mW, so there is no idle switching worth holding.

Measures
~~~~~~~~

What was left is in the layout. Each measure was judged by the sign-off command's ``power`` check on the finished layout, which takes about five minutes here from placement on, and by its ``slack``, ``electrical`` and ``clocks`` checks.

=============================  ==============================================================  ===================
Measure                        Change                                                          Kept
=============================  ==============================================================  ===================
clock-path slew limit          ``set_max_transition 0.22 -clock_path`` in the grade's SDC       yes
tree cells                     trees built from ``buf_1`` to ``buf_8`` at a 0.22 ns aim        yes
clock net sizing               each clock net's driver sized up to the limit, with margin      yes
SRAM lead branches             an SRAM that moved up the tree gets a buffer of its own         yes
wire limit after repair        the 300 um wire limit enforced again after setup repair         yes
power recovery                 cells with slack taken down a drive after routing               yes
=============================  ==============================================================  ===================

Clock-path slew limit
~~~~~~~~~~~~~~~~~~~~~

Sign-off holds every clock pin to 150 ps at the typical corner. The flops' clock pins allow 2.5 ns in Liberty and the SRAMs' 0.595 ns at slow, so sign-off's limit is the one that binds. Slews at typical come out about 0.65 of those at slow in this kit (0.185 against 0.281 ns on the same pin in a closing run), which puts the limit at about 0.23 ns at slow, and we take 0.22 ns. Both of the grade's SDC files set it with ``set_max_transition 0.22 -clock_path``, and ``make clock-slew`` holds every pin of both trees to it at all three corners, the SRAMs' clock pins and the roots' inputs included. The 137 MHz layouts keep their own build target of 0.16 ns, which the check still holds them to.

The tree builder aims at its slew on the placement's wire estimate, and routed clock nets came out with up to 1.45 times that slew, the upper nets most. So after the tree is built, each clock net's driver is sized up one step at a time until its estimate is within 0.22 / 1.45 = 0.152 ns. Gates keep their size. On the grade, a net whose driver is already the largest buffer and still over that aim is split: a buffer one size smaller on the same input net, beside the first, takes the loads north or south of it on the side of the farthest one, so each half carries less wire and both stay at the same depth. The smaller size keeps the load on the input net, and with it the other half's arrival, near what it was; on the grade a copy of the largest size made that half early, and the own skew check read 0.367 ns against 0.333 ns (r28). A leaf that routing makes longer than the estimate can still miss, so in each repair round of the route stage every clock net whose slowest sink reads above 0.20 ns at slow on the extracted wires has its driver sized up one step, on every layout that has the limit.

Trees
~~~~~

Release 1.3 built the trees from ``sg13g2_buf_4``, ``_8`` and ``_16`` to 0.16 ns, 807 buffers in both trees (780 of them on ``core_clk``) for 4,590 flops, 64 gates and 8 SRAM clock pins. The grade now builds them from ``sg13g2_buf_1`` to ``_8`` at the 0.22 ns aim, with ``sg13g2_buf_16`` at the roots, and then sizes them to the limit as above. The fanout limit of 8 still sets the leaf clusters. The builder keeps its 0.15 ns skew bound.

An SRAM whose clock pin moved up the tree for its lead shares an upper net with leaf buffers and gets that net's long wire. Sizing up that net's driver would load the rest of the net's branch as well, so the pin gets a branch of its own instead: an ``sg13g2_buf_4`` beside the SRAM, fed from the net one level up, which keeps the SRAM at the same depth and takes its load off the shared net.

No gate drives flops directly. The smallest gated group has 12 flops and the limit allows a gate about 32 fF, so every gate keeps buffers after it.

Power recovery
~~~~~~~~~~~~~~

After routing, the grade takes cells with slack to spare down to a smaller drive of the same function, which saves their internal power and some switching power on the nets that drive them. The stage (``flow/recover.tcl`` for one pass, ``scripts/power_recovery.py`` for the passes) sits between routing and finish, and only the grade's targets set ``POWER_RECOVERY``.

Each pass starts from the last kept layout and times it on the parasitics of sign-off's own run on that layout. It takes every free cell whose worst setup slack at slow stays at least the pass's margin one drive down, in rounds, and puts back the cells whose slack then fell under the margin. A smaller drive is never wider, so no cell moves. Only the nets whose pin shapes changed are routed again, and the router must end with no violation. Sign-off's ``slack``, ``electrical`` and ``clocks`` checks then judge the pass, and the finish starts from the last pass they accepted. A pass is kept if sign-off reads at least +0.10 ns of setup at slow, hold is met at fast, and ``electrical`` and ``clocks`` pass. The first pass that fails is undone and ends the stage.

A cell keeps its size if it is a clock-tree cell or a register whose clock pin would change shape, a port buffer, a spare or dont_touch cell, or the driver of a net of over 300 um or 0.1 pF, which sign-off reads slower than the flow does (Fixes, Long wires). Drivers of SRAM inputs keep theirs too, because the SRAMs allow 0.595 ns of input slew at slow and one downsized driver of ``A_DIN`` reached 0.648 ns in a trial.

In release 1.4 the margins of the three passes (0.30, 0.10 and -0.05 ns) were in the flow's reading, which on sign-off's own parasitics came out 0.05 to 0.25 ns more pessimistic than sign-off. Release 1.5 found the cause, a different copy of the cell Liberty, and sets the margins in sign-off's terms (Idle free-running groups on the 150 MHz grade, Layout). A fourth pass saved 0.007 mW in a trial, which is not worth another sign-off run in every build.

What limits the goal
~~~~~~~~~~~~~~~~~~~~

The measures took the grade from 22.68 mW to 21.68 mW (r20), 1.3 mW short of the goal. The clock trees came down from 4.23 to 3.53 mW and the other logic from 7.23 to 7.04 mW. The flops stayed at 10.0 mW: 7.9 mW of that is the 1,078 free-running flops, nearly all of it their clock pins, and the reasons list keeps every one of their groups on the free clock. Those that load in at most half of the workload cycles hold about 4.6 mW, so narrowing the list is the one step left that could reach the goal. It is the plan's decision, not the layout's, and ``make grade-duty`` gives each group's load share and power for it.

A lower setup margin in the route stage (0.30 ns in place of 0.60 ns) saved 0.43 mW in one closing run, but sign-off then read +0.081 ns and, with a 0.6 ns data-path slew limit added, -0.023 ns, both on the firmware read path. The margin stays, and the power recovery takes back what sign-off's timing allows.

Idle free-running groups on the 150 MHz grade
---------------------------------------------

Release 1.4 brought the grade to 21.68 mW (r20) against the 20.4 mW goal. Its enable duty showed that every existing gate is on exactly when its registers load, so the 64 gates had nothing left to give. What was left sat in the 1,078 free-running flops, which took 7.9 of the 10.0 mW of flop power. 726 of them were in groups that load in at most half of the workload's cycles, and they held 4.58 mW. A flop that never loads still takes about 6 uW at 150 MHz through its clock pin (0.006 mW a flop in r20's table).

They stayed free in release 1.4 because the reasons list of free-running groups was a veto, and it covered whole units by pattern (``u_cap.*``, ``u_grid.*``, ``u_est.*``, ``u_fpd.*``, ``u_regs.*_q``, ``u_apb.*``). Most of its reasons said when a group loads ("steps in every cycle while it runs"), not why it has to be clocked when it does not. Release 1.5 narrows the list to the kinds of register that must see every edge whatever the traffic, and gates the rest on the grade alone.

Kinds that stay free
~~~~~~~~~~~~~~~~~~~~

=========================================  ==========================================================
Kind                                       Why it stays on the free clock
=========================================  ==========================================================
synchronizer stages                        must sample every edge
reset sequencer                            must step on every edge while a reset is asserted or released
spare flops                                a metal-only change must not touch a clock cell
SRAM enable flops                          must clear in the cycle that ``mem_block`` rises
one-cycle events and command pulses        must clear in the next cycle
data and valid registers at input pins     an enable would come from an input port inside its budget
groups loading in over half the cycles     gating saves less than the gate and its tree cost
the predistorter's groups at 0.49          see below
=========================================  ==========================================================

Every other group that loads in at most half of the workload's cycles is gated, or its line in the list gives a reason that holds in its idle cycles, or the measured clock-gating slack of its enable at slow. Two further kinds name what is left. A group of fewer than eight flops that no gate's enable covers is ``small``, because a gate carries at least about eight flops. A group whose proof stayed undecided is ``unproved``, because such a gate is not kept. The list keeps one line per group, with its kind, and no pattern except the spare flops'. ``make grade-duty`` fails on a unit-wide pattern, a stale line, a group without a line, a ``busy`` line on a group that loads in at most half of the cycles, and a ``small`` line on a group of eight flops or more. Each of these is shown failing on a bad copy of the list in ``tests/cases/ungated_reasons``.

The predistorter's groups at 0.49 of the cycles (``sample_out``, ``sample_m``, ``sample_e``, ``energy_e``, 0.89 mW) stay free. They load on ``accept_q``, ``tap0_e`` and ``tap0_m``, which match the existing gates' enables only in a steady stream. After a reset ``hold_valid`` is 0 while ``accept_q`` is 1, so a shared gate would miss the first samples of every burst after a gap. A gate of their own saves nothing either: in r20 a gated 32-flop group at that duty took 0.234 to 0.275 mW with its tree, against 0.244 to 0.260 mW for a free one.

Gates
~~~~~

The change is carried as a third patch in two parts, which only the grade's RTL step applies, after the rounding and frame-enable patches, so ``rtl/``, both patches and the three 137 MHz netlists do not change with it. ``eco/idle_hold.patch`` gates registers that hold their value whenever their gate is shut. ``eco/idle_pins.patch`` then gates the memory pin registers, which load values that nothing reads while idle. The split follows the two proofs below, and the grade's RTL step keeps a copy with the first part alone for the first proof.

Every new gate is a test-enabled ``sg13g2_slgcp_1`` through ``tern_clock_gate``, with ``scan_en`` on its test pin, and the scan chains are stitched again over the same flops. Every enable is an OR of registers, or of signals that are plain functions of registers, and never the decode of a firmware address or an input pin. A gate's enable is checked at the gate's clock pin, which leads its flops by the gate's delay and the buffers after it, about 0.3 ns at slow. ``eco/idle_gates.txt`` lists the gates with their enable terms, and ``make gate-slack`` holds each of them to 0.10 ns of setup slack at slow on the routed extraction.

===================================  =====  ==================================================  =====
Gate                                 Flops  Enable                                              Part
===================================  =====  ==================================================  =====
``u_cap.u_capture_state_gate``       35     capture command, busy, lag count, stream flags      hold
``u_cap.u_corr_state_gate``          30     correlate command, busy, issue, result, final       hold
``u_cap.u_drive_pin_gate``           41     capture command, busy, issue, firmware request      pins
``u_cap.u_fwd_pin_gate``             33     same                                                pins
``u_cap.u_rev_pin_gate``             33     same                                                pins
``u_cap.u_neq_pin_gate``             73     correlation busy, issue, result, firmware request   pins
``u_grid.g_bank[*].u_pin_gate``      4 x 9  issue, write-back, blend write, firmware            pins
``u_grid.u_issue_gate``              7      start terms, issue, tag valids                      hold
                                     + 9    read tags                                           pins
``u_grid.u_write_back_gate``         8      blend command, pending, write-back                  hold
``u_est.u_window_gate``              29     pair at the pins, estimator off, issue step         hold
``u_regs.u_status_gate``             13     any status event, a write being served              hold
``u_regs.u_serve_gate``              6      request seen, serve state                           hold
===================================  =====  ==================================================  =====

The capture unit's events were written in the same blocks as its state. They are split out and stay on the free clock, each with the same priority as before. The correlation's row tags and the tags of the basis and multiply-accumulate pipelines (80 flops) stay free as ``unproved``, as the proofs below explain.

A gate with more than about eight flops keeps buffers after it, which the tree builder places at the group's centre. The gated flops leave the free tree, whose leaves are rebuilt to the fanout limit.

Proofs
~~~~~~

The grade stays cycle for cycle the frame-enable function at its ports, in every cycle, valid or not. Inside, a held register may keep an old value where the frame-enable RTL loads one that nothing uses. ``make grade-idle-eq`` proves each changed unit at its own boundary, as ``eco/idle_proofs.txt`` lists, and a proof that stays undecided means its gate is not kept.

==========================================  ============================================================  ===============================
Case                                        Proof                                                         Units
==========================================  ============================================================  ===============================
register holds while its gate is shut       the equivalence checker, register by register, between the    ``tern_capture``, ``tern_grid``,
                                            frame-enable RTL and that RTL with ``idle_hold.patch``, each  ``tern_refl_est``,
                                            new gate read as the enable of its flops                      ``tern_regfile``
register loads unused values while idle     unpaired equivalence from reset, in Yosys and ABC, between    ``tern_capture``, ``tern_grid``
                                            the frame-enable RTL and the grade's, at the unit's ports in
                                            every cycle, with each memory's address, data, mask and
                                            write pins compared only while its enable pin is 1
==========================================  ============================================================  ===============================

Every enable in the first part is chosen so that its registers hold in every state in which it is shut, not only in reachable ones. That is why the capture gate also opens while the lag count and the stream flags run down, and the correlation gate while a result or the final write is in flight. A register that resets to 1 is kept as its complement in a reset flop, so the paired proof lets a register hold its partner's complement.

In the unpaired proof each memory wrapper passes address, data, mask and the write and read strobes to the macro through an AND with the enable, so pins that the memory ignores are not compared. The macros become shared ports, as do submodules whose source is the same in both designs (the correlation basis and multiply-accumulate, and the grid's cell, interpolator and blend), whose equal inputs are compared instead. Both designs start with every register at 0 and the reset asserted in the first cycle.

The equivalence checker left both unpaired proofs undecided after about 840 s, and so did ABC for the capture unit with its multipliers in (833 s), which is why Yosys and ABC run them with the unchanged submodules boxed. With the boxes both pass in seconds, and each fails in the first frames on a pin gate that misses the firmware's accesses.

Two enables were widened for the proofs. The normal-equation memory's gate first opened on the correlation's busy flag and the firmware request alone, which covers every access only through the invariant that a result comes while the correlation is busy. It also opens on the issue and the result valid now, so every access implies its gate from registers alone. The row and tag registers cannot be paired: ``issue_row`` resets to 0, so the first-row bit of ``issue_tag`` is 1 while idle and the frame-enable RTL loads it into ``row_tag[0]`` at the first edge after reset, which a gate opened by the correlation misses. Their unpaired proof was undecided, so they stay free.

The grade's mutants are drawn with the release bars after each RTL step, before layout work. An enable is kept only if the locked testbench catches its mutants, or the sign-off command proves them equivalent or sets them aside.

Layout
~~~~~~

The grade's layout stages time the cells on the flow platform's copy of the cell Liberty, which is what sign-off reads. The kit's own files spread most pin capacitance ranges by about a fifth, and the timer takes the top of a range on late paths and the bottom on early ones. That read the grade 0.15 ns more pessimistically than sign-off on sign-off's own parasitics, the offset that release 1.4 measured and could not explain. The 137 MHz layouts keep the kit's files.

With the two timers agreeing, the recovery margins are set in sign-off's terms: 0.30, 0.20 and 0.15 ns. The ECO route after a pass can detour a net of a downsized driver. In one closing run a buffer's net grew from 61 to 146 fF and sign-off read +0.084 ns, so a pass that fails on setup alone is tried once more with the cells of its failing paths held at their size.

The gated flops left the free tree, whose leaves then arrived about 0.09 ns earlier, and the clock net sizing after the build spread the arrivals further. The own skew check read 0.365 ns against its 0.333 ns budget (5% of the period), and the capture-timing check read 0.026 ns of hold at fast on a coupler input whose flop sat late against the ports' mean arrival. The grade's tree builder therefore takes a skew bound of 0.10 ns, which left 0.212 ns at the tree stage with 12 buffers more. The grade's synthesis also reads the Liberty copy that sign-off reads. It then builds 607,008 um2 of cells instead of 612,869 um2, which keeps the floorplan utilization with the spares at 52.7%, inside the 52% +/- 1 target, where the gates had taken it to 53.01%.

Results
~~~~~~~

Each closing run built the grade from synthesis to GDS with its recovery stage, and was judged by the sign-off command's ``power`` check, and the last two by a whole sign-off run of the level.

====  ================================================================  ========  ==============  ==============
Run   Change                                                            Power     Setup, slow     Own checks
====  ================================================================  ========  ==============  ==============
r20   release 1.4                                                       21.68 mW  +0.104 ns       pass
c1    hold and pin gates, row and pipeline tags gated                   19.55 mW  no pass kept    not run
c2    c1, grid and register-file gates, sign-off's Liberty in the       18.78 mW  +0.145 ns       not run
      layout, recovery margins in sign-off's terms
c3    c2 without the tag gates, wider normal-equation enable            19.19 mW  +0.142 ns       skew, capture
                                                                                                  hold, floorplan
c4    c3, synthesis on sign-off's Liberty, skew bound 0.10 ns           19.23 mW  +0.141 ns       pass
====  ================================================================  ========  ==============  ==============

In c1 the recovery's first pass read +0.084 ns at sign-off, because the ECO route had detoured the net of a downsized buffer from 61 to 146 fF, and the stage ended with no pass kept. The tags in c1 and c2 saved about 0.4 mW, which went when their proof stayed undecided. c4 is the layout of this release (run r21).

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

The new gates took 353 flops off the free tree, and the groups they took held 2.03 mW in r20's duty table. With their gates and the trees behind them they now take 0.31 mW. The memories lost 0.24 mW because their pins no longer toggle between accesses. The estimator's window gate is the one gate that does not pay: its enable, which opens on any pair at the pins, is on in 0.77 of the cycles, and its group takes 0.21 mW against 0.19 mW when it was free. An enable of both valid bits with ``pair_valid`` low, which is ``take`` without ``mem_block``, would keep the hold combinational and close the gate in most of those cycles. That is left for a later release.

What is left free is 725 flops in 126 groups: the kinds of the table above, 24 unproved tag groups (80 flops, about 0.5 mW) and 16 small control groups.

Compact derivative
------------------

The chip carries two instances of the block, so each square millimetre the block gives back is saved twice. The specification planned about 33,000 cells, and at 52% that size gives a 3:2 die of about 1,090 by 1,640 um. The block came out at about 44,800 cells, so the released die is 2.11 mm2. The derivative ``tern_dpd_compact`` hardens the 150 MHz grade's RTL (the base RTL with the rounding, frame-enable and idle-gate patches, byte for byte) at the specification's 137 MHz on a die of 1089.60 x 1634.40 um: 1,780,842 um2 against 2,108,827 um2, 15.6% less, still 3:2 with the long edges west and east. It saves 0.66 mm2 on the chip.

**The derivative's outline and utilization are its own.** It starts at 62.3% utilization, not at the specification's 52%, and its floorplan check holds it to the figures derived here, not to the specification's. The four layouts before it (base, rounding, frame-enable and the 150 MHz grade) keep the specification's outline.

Everything else is the specification's and the released revisions': ports and pin sides, the west-edge order at 3.36 um on Metal3, the eight macros, signals up to Metal5, supply pins on TopMetal1, TopMetal2 empty, clocks, modes, port budgets, uncertainty, corners, 3% static drop per rail, full scan with eight chains, test-enabled clock gates, the spare clusters and the revision ties. The level has its own configuration (``signoff/tern_dpd_compact.toml`` with its locked limits), SDCs (``constraints/tern_dpd_compact_*.sdc``), flow settings (``flow/compact.tcl``) and build folder. Its RTL step applies the grade's three patches in the grade's order, and ``make compact-same-rtl``, in ``make signoff`` and CI, fails unless every RTL file equals the grade's byte for byte. Synthesis and every layout stage time the cells on the Liberty copy that sign-off reads, as the grade's do.

Size
~~~~

Synthesized at 7.30 ns on that Liberty, the grade's RTL gives 44,416 cells and 602,049 um2 of standard cells. Scan adds 65,580 um2 and the spare clusters 8,295 um2, so the core holds 675,924 um2 of standard cells and 396,909 um2 of macros. With the same 10 um margin snapped to sites and rows the core is 1069.44 x 1610.28 um.

=========================================================  ====================  ====================
Item                                                       Released die          Compact die
=========================================================  ====================  ====================
die                                                        1185.60 x 1778.70 um  1089.60 x 1634.40 um
core                                                       1165.44 x 1753.92 um  1069.44 x 1610.28 um
utilization at floorplan, with spares                      52.7% (grade, r21)    62.3%
west column beside a macro row, less the halo              202.16 um             106.16 um
passage between the two macros of a row                    120 um                120 um
grid channel, correlation channel                          309.83 um, 255.97 um  309.83 um, 255.97 um
middle band                                                580.52 um             436.88 um
standard cells on the rows the floorplan leaves            45.9% (grade)         57.6%
=========================================================  ====================  ====================

The last line is the density on the open rows: the rows left after the cuts round the macros and their halos, the blocked passages and the capped regions, against the standard cells that placement must fit there (``reports/floorplan_rows.txt`` of the floorplan stage). The released grade carried 50.7% at the end on its open rows with a placement density of 0.60, 18% above that end figure. The compact layout ends at about 64.7% (r23), and the same headroom gives a placement density of 0.75.

Net budget
~~~~~~~~~~

No signal crosses a macro north to south, since Metal5, the only signal layer over the macros, runs east to west. A net that joins logic on both sides of a macro row runs through the row's passage or through the west column, on Metal2 and Metal4. Before the first placement, ``scripts/net_budget.py`` counted these nets in the netlist. Each unit is given the band its floorplan place puts it in: the north strip (register file, APB bridge, ``cap_rev`` and the north pins), the grid channel, the middle band (predistorter, estimator, west pins) and the correlation channel (capture unit, south pins). The logic that synthesis renamed takes the band of most of its neighbours. Clock, reset, scan-enable and test-mode nets and the scan chains are left out, since their trees and stitching come later.

The tracks are counted at the 0.48 um pitch of Metal2 and Metal4, with the placement stage's global-route derates (0.35 on Metal2, 0.15 on Metal4). One TopMetal1 strap stands over the passage and one over the column, and each strap's via stack takes about 9 tracks on each layer. The column's cells take about a third of its Metal2 for pin access. The route stage's global route derates no layer.

==========================  ===========  =================  ================  ===========  ===========  ==========
Macro row                   Netlist      Released grade     Passage, tracks   Column,      Row, at      Row, at
                            count        placed (r21)       at placement      tracks       placement    route
==========================  ===========  =================  ================  ===========  ===========  ==========
banks 2 and 3               981          240                356               264          620          832
banks 0 and 1               701          300                356               264          620          832
``cap_drive``, ``cap_fwd``  374          375                356               264          620          832
==========================  ===========  =================  ================  ===========  ===========  ==========

The netlist count is an upper bound for the two grid rows. It puts the whole register file in the north strip, but 525 of its nets serve the predistorter and the capture unit and 415 the grid, and in the released grade the placer put those registers beside their loads, which left 240 and 300 nets across the two rows. The capture row's count is near the released placement's, because its nets are between units that stay on their own side. Each row can carry its count at the placement derates only if its crossings spread over passage and column. A passage alone carries 356 at placement and 482 at route, so a unit split across a row beside its passage, with 150 or more nets between its halves, overflows it. The run record ``r22`` gives the count of each attempt from its placement.

Floorplan
~~~~~~~~~

The arrangement is the released one, north to south: the ``cap_rev`` strip, banks 2 and 3, the grid channel, banks 0 and 1, the middle band, ``cap_drive`` and ``cap_fwd``, the correlation channel and ``neq``, the east macros flush with the core edge. The core is 96 um narrower, and the 120 um passages, which the released layout needs nearly track for track, stay, so the west column narrows from 202.16 to 106.16 um. The core is 144 um lower, and the grid and correlation channels keep their heights: their logic already sits at about 66% on their open rows, and a shorter channel would push interpolator and blend logic through the mouths into the column. The whole 144 um comes out of the middle band, from 580.52 to 436.88 um, which still holds the west pin group (389.8 um) and the predistorter and estimator at about 60% of its rows. The channel mouths keep their capped rows and the write-back and register-file regions their caps, placed by query as on the released levels.

Five floorplans were placed and globally routed, each judged by overflow per channel and setup at placement (run record ``r22``). Each change was argued from the congestion map, the units' registers on each side of the rows and the nets across them, counted before and after; no flow setting was swept.

====  ==========================================================  ==============  ================  ===============
No.   Change                                                      Capture row     Overflow at       Setup at slow,
                                                                  nets, placed    placement         placement
====  ==========================================================  ==============  ================  ===============
1     derived floorplan                                           519             285               -0.158 ns
2     1, the estimator kept in the middle band's upper half       299             10                -0.280 ns
3     2, ``cap_rev``'s read-data registers beside ``cap_rev``     451             133               -0.631 ns
4     3, the correlation basis kept over ``cap_fwd``              349             38                -0.005 ns
5     2 and 3's regions, the capture row turned to face the       316             3                 +0.125 ns
      middle band
====  ==========================================================  ==============  ================  ===============

In attempt 1 the placer split the estimator across the capture row (310 of its registers went south into the correlation channel) and pushed 123 registers of the correlation multiply-accumulate north into the middle band. 151 nets inside the multiply-accumulate and about 70 inside the estimator then crossed the row beside its passage, which overflowed by 234 tracks. A region kept the estimator in the middle band's upper half, east of the predistorter, and the capture row's count fell to 299 (attempt 2). The placer had moved ``cap_rev``'s read-data registers 850 um south, to their readers, and the read, 5.40 ns of the period from the clock, missed by 0.28 ns, so attempt 3 kept them beside ``cap_rev``. That small change rearranged the placement, and the correlation basis then split across the capture row instead (103 nets). A region for the basis over ``cap_fwd`` (attempt 4) brought the count to 349, still with 34 tracks of overflow beside the passage, since the basis met the multiply-accumulate and the capture memories' pin registers across it.

The capture memories are written from the middle band (drive samples from the predistorter, forward samples from the west pins) and read by the basis there, so in attempt 5 the row faces the middle band, MX with its pins north. Their pin registers then sit beside their logic, and what crosses the row is the basis-to-multiply-accumulate interface and the normal-equation memory's traffic: 316 nets, spread over passage and column. Overflow at placement fell to 3 tracks, all derated, and the route stage's global route had none. Attempt 5 is the derivative's floorplan. The capture row's supply straps follow its pins' bands by query, mirrored for MX, as ``neq``'s already did.

Regions are laid by ``flow/floorplan.tcl`` from the setting ``unit_regions``: each gives its units, its band and its span as shares of the band's height and of the core's width, and takes the units' registers and the logic in their fan-in. The placer closes a region to every other cell, clock and repair buffers too, so a region is laid as stripes of ten rows with two free rows between them, where the buffers of its cells stand.

========================  ==========================  ==================================  ===============
Region                    Cells                       Span                                Density inside
========================  ==========================  ==================================  ===============
estimator                 7,236 (106,585 um2)         upper half of the middle band,      76.4%
                                                      x 277 to 1080 um
``cap_rev`` read data     24 (1,524 um2)              the ``cap_rev`` strip               9.7%
========================  ==========================  ==================================  ===============

Pins
~~~~

The west pins keep the specification's order at 3.36 um on Metal3, centred on the middle band (669.9 um), and ``doc/west_pins_compact.rst`` gives their positions, generated from the floorplan's order report and checked against the derivative's LEF in its hand-off check. The north pins keep the released order and spacing and move 96 um west with the east-anchored register file that they serve, and the south pins stay over the west end of the correlation channel, clear of ``neq``. ``flow/edge_pins_compact.tcl`` is generated from the grade's floorplan by ``scripts/edge_pins.py``. ``core_clk`` stands at 578.88 um on the north edge, over the tree's root at 520.8 um and the register file, on the nearest free track to the passage's centre line, 24 um from it.

Clock trees and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

A root buffer (sg13g2_buf_16) stands in the row under the ``core_clk`` pin, ahead of the tree's top, so that the port's net is a 24 um stub and the long wire to the tree is driven by the root. The 137 MHz layouts' own clock-slew check reads 0.356 ns at the root input, where the chip's driver pulls the whole port wire; here it reads 0.055 ns (r23). The derivative's SDC holds clock paths to 0.22 ns at slow in both modes, derived as for the grade from sign-off's 150 ps on clock pins at typical. The tree is built at that aim with the grade's skew bound of 0.10 ns, each clock net's driver is then sized up to its estimate of the limit, and a clock gate, which has one size, gets a sg13g2_buf_4 beside it where its net misses the aim. The estimator's window gate stood 184 um from the top buffer of its branch, whose input read 0.232 ns at slow before. ``make clock-slew`` holds every pin of the trees to the limit at each corner and mode in ``make signoff``, and the own skew check holds the registers to 5% of the period (0.365 ns).

The grid is the released scheme drawn for the new die by query: Metal1 rails up to TopMetal1 straps every 75.6 um north to south, one of them down each passage, the TopMetal1 straps as the supply pins, Metal5 straps east to west on each macro's supply bands, and TopMetal2 empty. The released layouts drop 0.06% with the supply pins as ideal sources. The chip's own grid adds its share, so the block's drop is kept at a small fraction of the 3% limit, and the pitch stays at 75.6 um, since no channel's Metal5 tracks were shown to need more room. The compact layout drops 0.091% on VDD and 0.073% on VSS (r23), a little more than the released 0.06% over a smaller grid, and still a small fraction of the limit.

Timing and verification
~~~~~~~~~~~~~~~~~~~~~~~

At 7.30 ns the memory clock lead, the pin registers and the port registers at the mean clock arrival are the 137 MHz revisions' (0.10 ns lead in two steps), and the firmware write data keeps the grade's double-drive register and buffer tree. The idle gates' enables are register-only, and ``make gate-slack`` holds each to 0.10 ns of clock-gating slack on the derivative's layout. The grade's RTL proofs of the idle gates and its reasons list carry over with its RTL. Equivalence of the derivative's netlist and layout with that RTL, gate-level simulation of every bench run, coverage and mutants are the sign-off command's, with the release bars.

The locked testbench runs at 7.30 ns on the grade's RTL here for the first time. The mutant bar has no margin on this RTL (26 of 30 in r21's grade run). A mutant that survives at 7.30 ns is listed as a miss; the bench is locked, and neither a test nor the design changes to remove it.

The floorplan check holds the derivative to these figures: die 1089.60 x 1634.40 um, utilization at floorplan 62.6% +/- 1.5 with spares, a west column of 106.16 um +/- 0.5, passages of 120 um, channels of 309.83 and 255.97 um within a row, a middle band of 430 to 445 um, the keep-outs at the mouths and the capped regions, pin sides and the west order, macro orientations (the capture row MX, pins north), the eight balanced chains, and routing up to Metal5. ``make compact-floorplan-bad`` runs it with the passage narrowed to 100 um and it must fail on that setting.

Results
~~~~~~~

The derivative's layout (r23, attempt 5 of r22) is signed off: SIGNOFF PASS from a whole sign-off run of its working build, which also recorded its figures in ``runs/signoff.csv``, and again with the release bars in the release run r24, which rebuilt it to the bit, with the own checks, the strict antenna deck and the kit's density deck passing on it.

==================================  ==========================================  ==========================================
Figure                              Frame-enable revision (r21)                 Compact derivative (r23)
==================================  ==========================================  ==========================================
die                                 1185.60 x 1778.70 um, 2,108,827 um2         1089.60 x 1634.40 um, 1,780,842 um2
utilization at the end              about 56%                                   67.1%
synthesized cells                   44,843                                      44,408
wire length                         2.61 m                                      2.53 m
setup at slow, hold at fast         +0.413 ns, +0.091 ns                        +0.004 ns, +0.083 ns
scan shift, setup and hold          +5.54 ns, +0.091 ns                         +5.61 ns, +0.083 ns
clock skew, port skew (sign-off)    0.190 ns, 0.066 ns                          0.312 ns, 0.129 ns
clock pin slew at typical           under 150 ps                                136.6 ps
clock-path slew at slow (own)       0.356 ns at the root input                  0.208 ns, root input 0.055 ns
static drop, worse rail             0.060%                                      0.091%
workload power                      20.6 mW                                     17.78 mW
overflow, router violations         0, 0                                        0, 0
mutants, coverage                   26 of 30 and 18 of 20, 99.8% and 99.8%      26 of 30 and 18 of 20, 99.8% and 99.8%
==================================  ==========================================  ==========================================

The worst setup path is inside the grid's blend unit, ``select_gain`` to ``gain_weight``: 6.46 ns of logic over 35 cells, with its capture clock 0.316 ns earlier than its launch clock, since the two registers sit behind different clock gates whose branches the tree builder balanced only coarsely. It meets by 4 ps at sign-off, where the flow's extraction read +0.124 ns. Every other path has 40 ps or more.

Power falls from the frame-enable revision's 20.6 mW to 17.78 mW: the idle gates take the flops from 9.42 to 7.54 mW, and the smaller die and the gates take the clock buffers from 4.01 to 2.92 mW, against 0.33 mW more in other logic, mostly the repair buffers of the longer paths across the macro rows. The derivative has no power goal and runs no power recovery.

The own skew check reads 0.302 ns at slow against 0.365 ns, clock-gating slack is 1.088 ns at worst, and the capture-timing, scan-shift, spare and outline checks pass (r23). What limits the derivative is that thin setup margin on one path of the blend unit, which the release run r24 reproduced to the bit, and the mutant bar, which it meets with no margin: 26 of 30 caught (86.7% against 85%), with one more survivor of that draw proved equivalent by the sign-off command and four set aside by rule, as on the grade.

Deep-capture derivative
-----------------------

Wideband carriers need a longer observation than 256 samples before the firmware's least-squares solve is well conditioned. The derivative ``tern_dpd_deep`` captures 1,024 samples of each stream on three RM_IHPSG13_1P_1024x32_c2_bm_bist memories. It has the frame-enable revision's function (the base RTL with the rounding and frame-enable patches, without the grade's idle gates) at the specification's 137 MHz, on a 3:2 die of 1334.40 x 2001.60 um that the specification's 52% starting utilization gives with its own macros. What firmware sees is in the interface document's section "Deep-capture derivative". Ports and the west-edge order, grid banks and ``neq``, clocks, modes, port budgets, uncertainty, layers, the 3% drop, latencies, full scan with eight chains, test-enabled clock gates, spare clusters and revision ties are the released revisions'. The level has its own configuration (``signoff/tern_dpd_deep.toml`` with its locked limits), SDCs (``constraints/tern_dpd_deep_*.sdc``), flow settings (``flow/deep.tcl``) and build folder, and its synthesis and layout time cells on the Liberty copy that sign-off reads.

RTL
~~~

The change is a patch of its own, ``eco/deep_capture.patch``, applied to a copy after the rounding and frame-enable patches. A level changes ``rtl/`` only by a patch of its own, and the grade's idle-gate patch gates the very capture pin registers that the deep change widens, so the depth cannot be a parameter in ``rtl/``. ``make released-rtl``, in ``make signoff`` and CI, fails on any changed byte of ``rtl/`` or of a released patch against the manifest of the current release (``eco/released_rtl.sha256``).

The 1024x32 macro gives read data 7.14 to 7.45 ns after its clock at slow, longer than the 7.30 ns cycle. A single-cycle read would need the memories clocked 1.1 to 1.4 ns ahead of their read registers, which takes their clocks off almost the whole tree and leaves a margin that rests on how the tree is built. Every read of a capture memory therefore takes two macro cycles. A read is the macro edge m at which ``A_MEN`` and ``A_REN`` are sampled 1. ``A_MEN`` is sampled 0 at m+1, and the read-data register at the pins loads at m+2. That register and its clock gate sit inside the wrapper ``tern_sram_1024x32``, together with the two-step read pipeline that enables the gate, so the wrapper alone decides when read data is taken. The address and data registers still load one edge before the macro samples them, and the Liberty's setup and hold arcs on ``A_ADDR`` and ``A_DIN`` apply only while the macro is enabled, so nothing needs holding at m+1.

Each capture memory is thus enabled at no two consecutive edges. A capture writes at most every second edge under the cadence rule. The released correlation streams one row a cycle, once for each normal-equation entry, so it would read the forward memory at every edge. The derivative takes the entries two at a time instead. Each row is read once for the pair and used in two consecutive cycles, first for the pair's first entry and then for its second, and the next row is read as the second cycle starts. The multiply-accumulate keeps two accumulators that take turns, the basis takes a tap-1 factor from the pick two cycles back, and the start values of a pair's entries, read from ``neq`` at consecutive edges, are held in two registers. Each entry still sums rows 0 to 1023 in order with the same saturation, so the normal equations are the released arithmetic over four times the rows. The schedule keeps K(K+1)/2 + K cycles per row, 14 at ``NUM_ORDERS`` = 2, and needs an even number of entries, which the RTL checks at elaboration. The correlation takes one cycle more than its rows because the read data lands an edge later, and a firmware read of a capture memory answers one core cycle later.

The SDC gives the three capture macros' clock pins to their own read-data registers two cycles for setup and keeps hold on the launch edge, and adds no other exception. It is an exception inside one clock, so two assertions on the wrapper's macro pins check that ``A_MEN`` is never sampled 1 at two consecutive edges, and that the read-data register loads exactly at the second edge after a read with ``A_MEN`` sampled 0 between. The wrapper carries them itself, so they run in every simulation of the derivative, the sign-off bench's included, since sign-off takes no bench that reaches inside the design. The testbench's own read checker, written from the interface document, is bound into every instance of the wrapper in the team's simulator (``make deep-sim``) and checks the same two rules again. The simulation model updates ``A_DOUT`` at the clock edge, so only these assertions, and no data check, can see a read register that loads one edge early. ``make deep-bench-bad`` runs them on a wrapper that loads at m+1 and on a correlation that reads every cycle, and the checker and the wrapper's assertion must each fail. ``make deep-multicycle-report`` lists the endpoints that the multicycle paths cover on the layout and fails unless they are exactly the 80 read-data register inputs.

Size
~~~~

Synthesized at 7.30 ns on sign-off's Liberty, the derivative gives 45,059 cells and 617,613 um2 of standard cells, 11,427 um2 more than the frame-enable revision (44,851 cells, 606,186 um2). The deeper counters, the read wait, the paired accumulators and start registers account for it. Scan adds 68,802 um2 and the spare clusters 8,295 um2, so the core holds 694,710 um2 of standard cells and 668,991 um2 of macros, against 396,909 um2 released. With the same 10 um margin snapped to sites the core is 1314.24 um wide and 523 whole rows (1976.94 um) high, and the starting utilization with the spares is 52.49%, inside the floorplan check's 52% +/- 1 (run ``r25``).

=========================================================  ====================  ====================
Item                                                       Released die          Deep-capture die
=========================================================  ====================  ====================
die                                                        1185.60 x 1778.70 um  1334.40 x 2001.60 um
core                                                       1165.44 x 1753.92 um  1314.24 x 1976.94 um
capture and ``cap_rev`` macro height                       118.78 um             336.46 um
utilization at floorplan, with spares                      52.7% (grade, r21)    52.49%
west column beside a two-macro row, less the halo          202.16 um             350.96 um
passage between the two macros of a row                    120 um                120 um
grid channel, correlation channel                          309.83 um, 255.97 um  309.83 um, 255.97 um
middle band                                                580.52 um             366.62 um
standard cells on the rows the floorplan leaves            45.9% (grade)         39.9%
=========================================================  ====================  ====================

Net budget
~~~~~~~~~~

Each deep macro blocks Metal1 to Metal4 over 336 um and Metal5 carries the grid east to west, so every north-south net between two bands passes a row's passage or the west column. ``scripts/net_budget.py`` counted these nets in the first synthesis's netlist before the first placement, with the bands of the compact derivative's count and ``cap_rev``'s read-data registers now inside its wrapper. Tracks are counted as there: 0.48 um pitch on Metal2 and Metal4, the placement stage's global-route derates (0.35 and 0.15), about 9 tracks a layer for each TopMetal1 strap's via stacks, and a third of the column's Metal2 for its cells' pin access. The column is now 351 um wide and carries about five straps.

==========================  ===========  ================  ===========  ===========  ==========
Macro row                   Netlist      Passage, tracks   Column,      Row, at      Row, at
                            count        at placement      tracks       placement    route
==========================  ===========  ================  ===========  ===========  ==========
banks 2 and 3               884          356               about 866    about 1222   about 1610
banks 0 and 1               681          356               about 866    about 1222   about 1610
``cap_drive``, ``cap_fwd``  374          356               about 866    about 1222   about 1610
==========================  ===========  ================  ===========  ===========  ==========

The netlist count puts the whole register file north and is an upper bound for the grid rows. Every row can carry its count at the placement derates with room to spare, because the column is 2.4 times as wide as released. What can still overflow is a passage, if a unit split across a row beside it sends its internal nets through it, as on the compact derivative.

Floorplan
~~~~~~~~~

North to south the released arrangement carries over with taller capture rows: ``cap_rev`` at the north-east corner, banks 2 and 3, the grid channel, banks 0 and 1, the middle band with the west pin group, ``cap_drive`` and ``cap_fwd``, the correlation channel and ``neq``, the east macros flush with the core edge. The channels keep their released heights, so the middle band comes to 366.62 um. The west pin group spans 389.76 um at the released pitch and overhangs the band by about 12 um at each end, into the column beside the macro rows, which holds no macro. Three deep macros cannot share one row, since 1,249.92 um of macros leave 64 um of the core for the passage, halos and column.

The capture row starts facing the middle band (MX, pins north), as on the compact derivative, where the pin registers and the capture's write data sit. The estimator is kept in the middle band's upper half, east of the predistorter, and ``cap_rev``'s read-data registers beside ``cap_rev``, the two regions that the compact derivative needed. Facing the correlation channel (R0), as released, is the alternative. Both were placed and globally routed from the same netlist (run ``r25``).

====  ==============================================  ==============  ================  ====================
No.   Floorplan                                       Capture row     Overflow at       Setup at slow,
                                                      nets, placed    placement         placement, routed
                                                                                        estimate
====  ==============================================  ==============  ================  ====================
1     capture row MX, pins north                      164             2 (one gcell,     +0.225, +0.352 ns
                                                                      derated)
2     1 with the capture row R0, pins south           343             9 (passage 5,     +0.258, +0.026 ns
                                                                      correlation 2)
====  ==============================================  ==============  ================  ====================

Turned south, the row's pin registers and write data sit in the correlation channel, away from the predistorter and the west pins that feed them, and twice as many nets cross the row, most of them beside its passage. Attempt 1 is the derivative's floorplan. Its placement reaches 44.8% on the open rows at the end, so the released placement density of 0.60 stays.

Pins, clock tree and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The west pins keep the specification's order at 3.36 um on Metal3, centred on the middle band, and ``doc/west_pins_deep.rst`` gives their positions, checked against the derivative's LEF. The north pins keep the released order and spacing and move 148.80 um east with the east-anchored register file, and the south pins stay over the west end of the correlation channel, clear of ``neq``. ``flow/edge_pins_deep.tcl`` is generated from the grade's floorplan by ``scripts/edge_pins.py``, with ``core_clk`` on the nearest free track to the passage's centre line.

The clock tree is the compact derivative's: a root buffer in the row under the ``core_clk`` pin, a 0.22 ns clock-path slew limit at slow in both modes from the SDC, a 0.10 ns skew bound on the builder and a buffer beside each clock gate whose net misses the aim. ``make clock-slew`` holds every pin of the trees to the limit at each corner and mode in ``make signoff``, and the own skew check holds the registers to 5% of the period (0.365 ns). The grid is the released scheme drawn for the new die by query, with TopMetal1 straps every 75.6 um, one of them down each passage, Metal5 straps on each macro's supply bands as placed, and TopMetal2 empty.

Results
~~~~~~~

The derivative's first layout was signed off in its closing run r26 and with the release bars in the release run r27. The README's status gives the layout of the current release.

==================================  ==========================================  ==========================================
Figure                              Frame-enable revision (r27)                 Deep-capture derivative (r27)
==================================  ==========================================  ==========================================
die                                 1185.60 x 1778.70 um, 2,108,827 um2         1334.40 x 2001.60 um, 2,670,935 um2
utilization at floorplan, end       52.7% (grade), about 56%                    52.49%, 56%
synthesized cells                   44,843                                      45,051
wire length                         2.61 m                                      2.68 m
setup at slow, hold at fast         +0.413 ns, +0.091 ns                        +0.478 ns, +0.089 ns
capture-memory reads, setup         one cycle                                   +4.850 ns on two cycles
clock skew, port skew (sign-off)    0.190 ns, 0.066 ns                          0.392 ns, 0.161 ns
clock-path slew at slow (own)       0.356 ns at the root input                  0.219 ns, root input 0.056 ns
own skew check at slow              under 0.365 ns                              0.328 ns against 0.365 ns
static drop, worse rail             0.060%                                      0.045%
workload power                      20.6 mW                                     20.40 mW
mutants, coverage                   26 of 30 and 18 of 20, 99.8% and 99.8%      27 of 30 and 18 of 20, 99.8% and 99.8%
==================================  ==========================================  ==========================================

The worst setup path is the grid write-back's data into bank 0, 6.144 ns over 24 cells. What the derivative meets most narrowly is the clock-path slew, 1 ps under the 0.22 ns limit at the input of the buffer at the end of the tree's trunk, which runs 1 mm from the north edge to the tree's top. The mutant survivors are the released revisions' kinds: registers without reset whose values reach no port, a saturation constant that 12-bit samples cannot reach, and the reset sequencer's history bit (*Tern-DPD plan*, Verification limits).

