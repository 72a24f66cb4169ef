r09: the rounding ECO on the routed base layout
===============================================

This run built the rounding revision as an ECO on the base revision's final database, the one with the port diodes, and closed its timing. Each row below is one ECO layout from the same base database. Slack is setup at the slow corner and hold at the fast corner, from the flow's own extraction unless marked as sign-off's. Cells are the stage's count of cells added, filler included, and nothing moved in any row.

====  ==========================================================================================================  ================  ================  =====
Step  Change                                                                                                      Setup (ns)        Hold (ns)         Added
====  ==========================================================================================================  ================  ================  =====
1     added logic synthesized with no budget, placed in its capped regions                                        -5.663            +0.071            166
2     logic synthesized to a budget, each cell placed into the fill nearest its own nets                          -0.745            +0.071            137
3     CONFIG decode copied for bit 16, cells that feed one register placed beside it, buffer on each rounded bit  -0.060            +0.071            176
4     register-file signals tapped through buffers, new resets on reset branches with room                        +0.111, sign-off  +0.091, sign-off  199
5     rounding sign-extends the blended value (bench failure)                                                     -0.047, sign-off  +0.091, sign-off  223
6     taps where the signal has most slack                                                                        +0.483, sign-off  +0.091, sign-off  223
====  ==========================================================================================================  ================  ================  =====

Step 1 missed by 5.7 ns. Synthesis of the added logic had no path to time, so it built the carry of the rounding as a ripple of 16 gates, and every rounded bit drove four write-data multiplexers from an X1 gate::

   0.44    2.72 ^ eco_wb_round_102_/X (sg13g2_and2_1)
   0.28    3.01 v eco_wb_round_104_/Y (sg13g2_nand2_1)
   ...
   1.33   12.85 v eco_wb_round_160_/Y (sg13g2_nand2_1)
          -5.66   slack (VIOLATED)

The blend result registers sit in the grid channel 150 to 400 um east of the capped write-back region, and the register file is spread over 700 um of the core's height, so the regions were the wrong place for the logic. From step 2 on, each cell goes into the filler nearest the mean of the base cells on its nets, and the two new registers go beside their spare leaf buffers, which lie in the regions. In step 6, 185 of the 208 new logic cells lie outside the two capped regions.

Step 3 split the CONFIG decode, because the acknowledge registers of bits 16 and 17 lie 630 um apart, and put a `sg13g2_buf_4` among the multiplexers of each rounded bit, which span 650 um. Sign-off then failed where the flow had passed. The decode's inputs had been joined to register-file flops that already drove eight loads, which broke the fanout limit, and the long wires to the decode slowed the base read paths by 0.6 ns::

   fail setup/func/slow_1p08V_125C: -0.55998 ns (at least 0), u_regs.address_q[5]$_DFF_P_/Q to u_regs.ack_rdata_q[6]$_DFF_P_/D
   fail fanout/func/slow_1p08V_125C: 3 pins over; worst rebuffer2274/X 9 (at most 8), u_regs.grid_pending_q$_DFFE_PP0P_/Q 9 (at most 8)

Step 4 reads each of those 16 signals through a buffer of its own next to its source, and gives each new register the nearest branch of the core reset tree with room under the fanout limit.

Step 5 came from the testbench, which saw every negative blend of the revision saturate to +32767 (grid word `7fff7fff` where `fb17fbc6` was expected). The patch had cast the unsigned part-select `full[34:15]` to 21 bits. With the sign kept, the added logic grew from 136 to 153 cells and a base read path lost 0.05 ns. Step 6 chooses each tap among the signal's own net and the nets behind its buffers, by the most setup slack at the driver in the base layout's extraction. Sign-off's setup on the revision is then 0.104 ns below the base's.

Equivalence
-----------

A direct comparison of a routed netlist with the RTL did not finish. With and without the synthesis stages as hints, the ECO layout ended `INCONCLUSIVE (exit 2): budget-exhausted` after 900 s with 166 and 218 points open, and the base layout's `6_final.v` was still searching at 480 s when it was stopped. The flow's proof therefore goes through the revision's own synthesis. That synthesis against the patched RTL is `EQUIVALENT` in 13 s, and the ECO layout against that synthesis, register by register, in a few seconds. A copy of the ECO netlist with one added `sg13g2_nand2_1` turned into `sg13g2_nor2_1` ended `NOT-EQUIVALENT (exit 1)`.

Room used
---------

`make eco-room` reports the free sites and the signal wire against track length in the two capped regions, and in the boxes around the new cells of each group, on the base layout and after the ECO (step 6):

======================  =======  ===========  ===========  =========  =========
Region                  Sites    Free before  Free after   Metal4     Metal2
                                                           before     before
                                                           / after    / after
======================  =======  ===========  ===========  =========  =========
write-back_stage        9,750    5,286        5,148        52.5/58.6  21.2/24.2
register_file           10,458   6,183        6,103        17.3/18.8  16.0/17.1
ECO cells, write-back   80,712   33,626       32,603       27.1/29.6  20.6/21.9
ECO cells, regfile      31,638   16,530       16,237       40.4/43.7  22.4/26.2
======================  =======  ===========  ===========  =========  =========

Free counts filler sites and empty sites, including those under the regions' placement blockages (2,500 and 2,739 sites). Metal columns are percent of the track length.

What the stage printed in step 6::

   ECO: 153 cells in build/tern_dpd_eco/delta/tern_wb_round_delta.v
   ECO: 16 register-file signals tapped through buffers
   ECO: 127 multiplexer inputs moved to the rounded value
   ECO: cells placed 12.1 um from their targets on average, 46.4 um at most
   ECO: 208 cells placed into the fill, 119 fillers resized, 15 fillers added, 185 fillers removed
   ECO: u_regs.wb_sat_q$_DFF_PP0_ joins the scan chain after u_core_reset.reset_q$_DFF_P_
   ECO: u_grid.u_blend.sat_q$_DFF_PP0_ joins the scan chain after u_grid.wb_active$_DFF_PP0_
   ECO: 310 nets rerouted, 0 router violations
   ECO: 223 cells added, 185 removed, 117 resized, 0 moved

The cells added are the 153 of the synthesized logic, 16 taps, 32 bit buffers, 7 cells of the decode copy and 15 fillers. Removed and resized cells are all fillers. Sign-off's own count of added and moved cells is in the whole run (r10).

Before the rounding fix, sign-off passed every check of the logic, layout, deck and timing groups on the step 4 layout (run as `--only logic,layout,decks,timing`), DRC and LVS included. The function checks were not run on it.
