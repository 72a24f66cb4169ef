r01: first synthesis and the number of orders
=============================================

The whole block was synthesized at the slow corner with registers kept, once for each allowed ``NUM_ORDERS``.

==============  ==========  ==========  =======  ===================  =========================
``NUM_ORDERS``  Cells       Registers   Buffers  Cell area (um2)      Slack, synthesis estimate
==============  ==========  ==========  =======  ===================  =========================
2               52,111      4,746       905      683,856              +0.155 ns
3               57,535      5,304       1,058    758,492              +0.135 ns
4               62,885      5,862       1,105    831,801              +0.158 ns
==============  ==========  ==========  =======  ===================  =========================

Every value is far above the planned 33,000 cells. A synthesis that kept the units apart showed why: at three orders the grid unit alone took 24,100 cells, the predistorter 12,900, the capture engine 12,100 and the estimator 7,300. The grid unit hardly depends on ``NUM_ORDERS``, because its eight 25 by 16 weight multipliers serve every coefficient.

We set ``NUM_ORDERS`` to 2, which is nearest the plan, and rewrote the interpolation in the exact two-step form (see the plan). The grid unit fell to 16,500 cells, and the block to 44,535 cells with 602,805 um2 of standard cells. A comparison bench ran the old and new grid units side by side for about 200,000 random cycles at each ``NUM_ORDERS`` and found no difference, and a one-bit error planted in the new datapath was caught.

Not run: a formal equivalence check between the two grid units.
