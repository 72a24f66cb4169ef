r25: the deep-capture derivative's first synthesis, net budget and floorplans
=============================================================================

The deep-capture derivative hardens the frame-enable function with 1,024-row captures on three 1024x32 memories at 7.30 ns, on a die of 1334.40 x 2001.60 um (*Tern-DPD plan*, Deep-capture derivative). This record gives its first synthesis, the net budget counted before the first placement, and the two floorplans judged at placement and global route. Attempt 1 went on to GDS (run ``r26``).

First synthesis
---------------

The RTL is the frame-enable revision's copy with ``eco/deep_capture.patch`` on top, synthesized at 7.30 ns on sign-off's Liberty (``make deep-synth``, 4 threads).

=========================  ====================  ====================
Figure                     Frame-enable (r21)    Deep-capture
=========================  ====================  ====================
cells                      44,851                45,059
registers                                        4,740
standard-cell area         606,186 um2           617,613 um2
macro area                 396,909 um2           668,991 um2
scan flops, added area                           68,802 um2
spare clusters                                   8,295 um2 (36)
utilization with spares                          52.49%
=========================  ====================  ====================

The floorplan check's window is 52% +/- 1, so the figure stands without a note. Synthesis estimates the layout's worst slack at +0.126 ns. Its ideal-clock figure of -0.904 ns is on a grid interpolator path that the layout's repair closes, as on every released level.

Net budget, before the first placement
--------------------------------------

``scripts/net_budget.py build/tern_dpd_deep/synth/tern_dpd.v`` gives each unit the band its floorplan puts it in, and the renamed logic the band of most of its neighbours (40,229 of 45,059 cells; 2 took no band). Clock, reset, scan-enable and test-mode nets (16 nets of over 64 pins) are left out.

::

   row banks 2 and 3: 884 nets
       north-grid                               354
       north-correlation                        253
       north-middle                             232
   row banks 0 and 1: 681 nets
       north-correlation                        253
       north-middle                             232
       grid-middle                              129
   row cap_drive and cap_fwd: 374 nets
       north-correlation                        253
       middle-correlation                       57

Against the tracks of the plan's net budget (356 in a passage and about 866 in the 351 um column at the placement derates), every row has room even with the register file counted north, so the floorplan could start from the derived arrangement.

Floorplans at placement
-----------------------

Both attempts ran from the same netlist and SDCs, with the spare clusters that ``scripts/spare_plan.py`` took from a placement of attempt 1 without spares (the header of ``flow/spare_plan_deep.tcl``), at 4 threads. Attempt 1 is ``flow/deep.tcl`` as committed, attempt 2 is ``runs/deep_attempts/attempt2.tcl``. Overflow is the placement stage's global route at its derates (``reports/2_place_overflow.txt``), the row counts are ``scripts/net_budget.py --placed`` on each ``2_place.def``, and setup is the placement estimate with ideal clocks, then the global-route estimate.

====  ==================================  =============  =====================================  ==================
No.   Capture row                         Nets across    Overflow, gcell edges                  Setup, ns
                                          rows A, B,
                                          capture
====  ==================================  =============  =====================================  ==================
1     MX, pins north to the middle band   399, 386, 164  2, at the foot of banks 0 and 1's      +0.225, +0.352
                                                         passage
2     R0, pins south to the correlation   388, 312, 343  9: passage drive-fwd 5, correlation    +0.258, +0.026
      channel                                            channel 2, other 2
====  ==================================  =============  =====================================  ==================

.. image:: r25_attempt1_congestion.png
   :width: 300

Attempt 1. Two vertical gcell edges, one track over each, where estimator and register-file nets enter the passage of banks 0 and 1 from the middle band. The route stage's global route, with no derate, had none.

.. image:: r25_attempt2_congestion.png
   :width: 300

Attempt 2. Turned south, the row's pin registers and write data sit in the correlation channel, away from the predistorter and the west pins that feed them. Twice as many nets cross the capture row, most of them beside its passage, which overflows, and the routed estimate loses 0.33 ns on those longer paths.

Attempt 1 is the derivative's floorplan, with no third attempt needed: it has no channel overflow at placement and closed at the first layout (``r26``). Its end density on the open rows is 44.8%, so the released placement density of 0.60 stays.
