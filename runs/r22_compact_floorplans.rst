r22: the compact derivative's floorplan, attempts 1 to 5
========================================================

The compact derivative hardens the 150 MHz grade's RTL at 7.30 ns on a die of 1089.60 x 1634.40 um (*Tern-DPD plan*, Compact derivative). This record gives the net budget counted before the first placement, and each floorplan attempt that decided something: its change, its placement's overflow per channel, the nets across each macro row, setup at placement, the congestion picture, the cause of what failed and the next change. Attempts 4 and 5 went on through the clock tree and routing.

Every attempt ran in a build folder of its own from the same synthesized netlist (44,416 cells, 602,049 um2), with the spare clusters that ``scripts/spare_plan.py`` took from attempt 4's placement, at 4 threads, for example::

   make compact-place COMPACT_BUILD=build/compact_a1 COMPACT_SETTINGS=runs/compact_attempts/attempt1.tcl THREADS=4

Attempts 1 to 4 are ``runs/compact_attempts/attemptN.tcl``, each the derivative's settings with the attempt's regions and capture row. Attempt 5 is ``flow/compact.tcl`` as committed. A placement took about 15 s and a layout to GDS about 45 s at 8 threads.

Net budget, before the first placement
--------------------------------------

``scripts/net_budget.py build/tern_dpd_compact/synth/tern_dpd.v`` gives each unit the band its floorplan place puts it in, and the renamed logic the band of most of its neighbours (39,793 of 44,416 cells; 2 took no band). Clock, reset, scan-enable and test-mode nets (17 nets of over 64 pins) are left out.

::

   row banks 2 and 3: 981 nets
       north-grid                               415
       north-correlation                        280
       north-middle                             245
       north-middle-correlation                 38
       north-grid-middle-correlation            3
   row banks 0 and 1: 701 nets
       north-correlation                        280
       north-middle                             245
       grid-middle                              129
       ...
   row cap_drive and cap_fwd: 374 nets
       north-correlation                        280
       middle-correlation                       47
       ...

Tracks, at 0.48 um on Metal2 and Metal4, with the placement stage's global-route derates (0.35 and 0.15), one TopMetal1 strap's via stacks (about 9 tracks a layer) in each of the passage and the column, and a third of the column's Metal2 taken by its cells' pin access:

====================  =========  =========  ==============  ===============
Place                 Width      Raw        At placement    At route
====================  =========  =========  ==============  ===============
passage of a row      120 um     500        356             482
column beside a row   106.16 um  442        264             350
a whole row                      942        620             832
====================  =========  =========  ==============  ===============

The counts for the two grid rows put the whole register file north. The released grade's placement (r21, ``2_place.def``) had 240, 300 and 375 nets across the three rows, because the placer put the register file's registers beside their loads. So each row fits at the placement derates if its crossings spread over the passage and the column, and a passage alone carries 356. Attempt 1 is judged against that.

Attempts at placement
---------------------

The overflow is the global route of the placement stage, at its derates, in tracks; the channels are those of ``reports/2_place_overflow.txt``. The row counts are from ``scripts/net_budget.py --placed`` on each ``2_place.def``. "Passage side" counts the nets across the capture row whose nearer way is the row's passage rather than the column (the nearer of the pins' x span to each). Setup is the placement stage's estimate at slow with ideal clocks, then its global-route estimate.

====  ==========================================  ========  ========  =========  ========  ==================  =================
No.   Change                                      Rows A,   Capture   Capture    Overflow  Overflow, where     Setup, ns
                                                  B         row       row,                                     (placed, routed
                                                                      passage                                  estimate)
                                                                      side
====  ==========================================  ========  ========  =========  ========  ==================  =================
1     derived floorplan, no region                326, 318  519       461        285       capture row         -0.158, -1.126
                                                                                           passage 234,
                                                                                           correlation
                                                                                           channel 5, column
                                                                                           beside the capture
                                                                                           row 3
2     estimator region                            297, 350  299       271        10        banks 0 and 1       -0.280, -0.384
                                                                                           passage 8
3     2 and the ``cap_rev`` read-data region      322, 337  451       356        133       capture row         -0.631, -0.707
                                                                                           passage 110, banks
                                                                                           0 and 1 passage 5
4     3 and the basis region over ``cap_fwd``     345, 336  349       323        38        capture row         -0.005, +0.008
                                                                                           passage 34, banks
                                                                                           0 and 1 passage 3
5     2 and 3's regions, no basis region, the     316, 341  316       239        3         banks 0 and 1       +0.125, +0.077
      capture row MX, pins north                                                           passage 1
====  ==========================================  ========  ========  =========  ========  ==================  =================

Registers of the split units south and north of the capture row (correlation channel, middle band), from each ``2_place.def``:

====  =================  =================  ==================  ===============
No.   Estimator          Correlation basis  Multiply-           Predistorter
                                            accumulate
====  =================  =================  ==================  ===============
1     320, 273           6, 430             205, 137            106, 257
2     0, 593             412, 24            294, 48             41, 312
3     0, 593             156, 280           331, 11             155, 245
4     0, 593             0, 436             331, 11             242, 152
5     0, 593             153, 283           331, 11             168, 200
====  =================  =================  ==================  ===============

Attempt 1: the derived floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: r22_attempt1_congestion.png
   :width: 182

The capture row's passage overflowed by 234 tracks. The placer put 320 of the estimator's registers south of the capture row, in the correlation channel, which pushed 137 registers of the correlation multiply-accumulate north into the middle band. 117 nets inside the multiply-accumulate and 66 inside the estimator crossed the row, and 461 of the 519 nets across it were nearer its passage than the column, against the passage's 356 tracks. The middle band lost 144 um, and the estimator, which joins the capture unit below to the grid above, went where the room was. Setup at placement missed on the interpolator (-0.158 ns).

Next change: keep the estimator's registers and the logic in their fan-in in the middle band's upper half, east of the predistorter, as the released grade placed it (y 600 to 1000 um there).

Attempt 2: estimator region
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: r22_attempt2_congestion.png
   :width: 182

The capture row's count fell from 519 to 299 and its passage to 271 nets, with no overflow there. Ten tracks were left, 8 in the passage of banks 0 and 1. Setup missed by 0.280 ns on ``cap_rev``'s read: the placer had put ``u_cap.rev_q``, the read-data pin registers, 850 um south beside their readers, and the read leaves the macro 5.40 ns after its clock.

Next change: keep ``cap_rev``'s read-data registers in the strip beside ``cap_rev``, as the released grade had them.

Attempt 3: the ``cap_rev`` read-data registers beside ``cap_rev``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: r22_attempt3_congestion.png
   :width: 182

The read was met, but the 24 registers moved the placement round them. The correlation basis now split across the capture row (156 registers south, 280 north), 97 nets inside it crossed beside the passage, and the predistorter's halves crossed through the column (99 nets). The passage overflowed by 110 tracks. Setup missed by 0.631 ns inside the predistorter (``tap0_c`` to ``tap_sum_im``), whose halves stood on both sides of the row.

Next change: keep the basis together, in the middle band's lower half over ``cap_fwd``, where the released grade had most of it.

Attempt 4: the basis region
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: r22_attempt4_congestion.png
   :width: 182

The count fell to 349 and overflow to 38 tracks, 34 of them beside the capture row's passage. What still crossed there was the basis's interface to the multiply-accumulate (45 nets), the basis's reads of the capture memories' pin registers below the row (26), the capture memories' write data from the middle band (17 and more) and the firmware's read-back. These are the capture memories' own traffic: they are written from the middle band and read by the basis, and their pins faced south.

Attempt 4 went on to GDS: the route stage's global route had no overflow, the router left 0 violations, and setup was +0.180 ns at slow and hold +0.062 ns at fast on the flow's extraction.

Next change: turn the capture row to face the middle band, so that its pin registers sit beside their writers and the basis, and drop the basis region.

Attempt 5: the capture row facing the middle band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. image:: r22_attempt5_congestion.png
   :width: 182

``cap_drive`` and ``cap_fwd`` are MX, their pins north. The memories' write data and the pin registers' reads no longer cross (7 nets of ``drive_q`` against 26 and 17 in attempt 4). The basis still splits (86 nets), but it now stands east of the passage with fewer of its nets beside it, and the passage side fell to 239 nets. Three tracks of overflow were left at the placement derates, one beside the passage of banks 0 and 1, and setup at placement was +0.125 ns. The capture row's supply straps follow its pin bands by query, mirrored for MX.

At route, after two changes to the clock tree that the first layout showed (the root buffer at the ``core_clk`` pin ahead of the tree, and a buffer beside each clock gate whose net missed the slew aim), the route stage's global route had no overflow in any channel, the router left 0 violations, and setup was +0.124 ns at slow and hold +0.089 ns at fast on the flow's extraction. Attempt 5 is the derivative's floorplan; r23 gives its sign-off.

Overflow at the route stage
---------------------------

Attempts 4 and 5, ``reports/4_route_congestion.txt``: 0 tracks in every channel, the column beside each row, each passage and each macro's gap to the core edge, and 0 in the whole design.
