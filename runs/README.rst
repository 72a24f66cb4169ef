Runs
====

Each row is one run of the flow that decided something. From r09 on, slack is sign-off's. The rounding revision's cells are its own synthesis's, and its layout has no global route of its own. Slack is at the slow corner (setup) and the fast corner (hold, ideal clocks before the clock tree), in ns. Overflow counts global-routing tracks over capacity. The records beside this table give the cause and the fix.

===  ==================================  ======  =====  ======  ======  ========  ===  =========  =========================================
Run  Stage reached                       WNS     TNS    Hold    Cells   Overflow  DRC  Die (mm2)  Decision
===  ==================================  ======  =====  ======  ======  ========  ===  =========  =========================================
r01  synthesis, NUM_ORDERS 2, 3, 4       n/a     n/a    n/a     57,535  n/a       n/a  n/a        ``NUM_ORDERS`` = 2
r02  global route, NUM_ORDERS 3          -0.301  -0.64  -0.666  57,535  185       n/a  2.285      widen the passages
r03  global route, NUM_ORDERS 2          +0.444  0      -0.722  44,535  207       n/a  2.109      east macros flush, passages 120 um
r04  global route                        +0.335  0      -0.718  44,535  119       n/a  2.109      try blocking the east die margin
r05  global route                        +0.202  0      -0.721  44,535  171       n/a  2.109      reverted
r06  global route                        +0.319  0      -0.719  44,535  3         n/a  2.109      basis for the clock tree and routing
r07  GDS and whole sign-off              +0.665  0      +0.090  44,535  0         0    2.109      gatesim and mutants left open
r08  GDS and whole sign-off              +0.665  0      +0.090  44,535  0         0    2.109      gatesim passes, mutants 25 of 30
r09  rounding ECO, six layouts           +0.483  0      +0.091  45,048  n/a       0    2.109      ECO closed, 0 cells moved
r10  both revisions, whole sign-off      +0.587  0      +0.091  44,527  0         0    2.109      OPEN, mutant bar only
r10  rounding revision                   +0.483  0      +0.091  45,048  n/a       0    2.109      OPEN, 208 cells added by the ECO
r11  release run, base revision          +0.587  0      +0.091  44,527  0         0    2.109      FAIL on the open mutant bar
r12  release run, rounding revision      +0.483  0      +0.091  45,048  n/a       0    2.109      FAIL on the open mutant bar
r13  release run, both, empty build      +0.587  0      +0.091  44,527  0         0    2.109      FAIL on the mutant bar only
r13  rounding revision                   +0.483  0      +0.091  45,048  n/a       0    2.109      layouts equal to r10's
r14  1.1 base, spares, partial sign-off  +0.213  0      +0.090  44,571  0         0    2.109      spares cost the worst path 0.37 ns
r14  1.1 rounding revision               +0.413  0      +0.091  44,530  n/a       0    2.109      182 cells added, 0 moved
r14  1.1 frame-enable revision           +0.413  0      +0.091  44,843  n/a       0    2.109      metal only, Via4 and above held
r15  release run 1.1, three, empty       +0.213  0      +0.090  44,571  0         0    2.109      base FAIL on the mutant bar only
r15  rounding revision                   +0.413  0      +0.091  44,530  n/a       0    2.109      FAIL on the mutant bar only
r15  frame-enable revision               +0.413  0      +0.091  44,843  n/a       0    2.109      SIGNOFF PASS
r16  150 MHz grade, layouts g1 to g4     +0.403  0      +0.127  45,340  0         n/a  2.109      write-data tree, 300 um wires, own spares
r17  150 MHz grade, whole sign-off       +0.403  0      +0.127  45,340  0         0    2.109      SIGNOFF PASS, figures recorded
r18  release run 1.2, four, empty        +0.213  0      +0.090  44,571  0         0    2.109      base FAIL on the mutant bar only
r18  rounding revision                   +0.413  0      +0.091  44,530  n/a       0    2.109      FAIL on the mutant bar only
r18  frame-enable revision               +0.413  0      +0.091  44,843  n/a       0    2.109      SIGNOFF PASS
r18  150 MHz grade                       +0.403  0      +0.127  45,340  0         0    2.109      SIGNOFF PASS
r19  release run 1.3, four, empty        +0.213  0      +0.090  44,571  0         0    2.109      base FAIL on the mutant bar only
r19  rounding revision                   +0.413  0      +0.091  44,530  n/a       0    2.109      FAIL on the mutant bar only
r19  frame-enable revision               +0.413  0      +0.091  44,843  n/a       0    2.109      SIGNOFF PASS
r19  150 MHz grade                       +0.403  0      +0.127  45,340  0         0    2.109      SIGNOFF PASS
r20  grade closing runs t1 to t14        +0.451  0      +0.105  45,340  0         n/a  2.109      t11 taken: small tree buffers, 0.22 ns
r20  release run 1.4, four, empty        +0.213  0      +0.090  44,571  0         0    2.109      base FAIL on the mutant bar only
r20  rounding revision                   +0.413  0      +0.091  44,530  n/a       0    2.109      FAIL on the mutant bar only
r20  frame-enable revision               +0.413  0      +0.091  44,843  n/a       0    2.109      SIGNOFF PASS
r20  150 MHz grade, recovered            +0.104  0      +0.104  45,340  0         0    2.109      FAIL on the power goal only
r21  grade closing runs c1 to c4         +0.141  0      +0.054  44,857  0         n/a  2.109      c4 taken: gates, sign-off's Liberty
r21  release run 1.5, four, empty        +0.213  0      +0.090  44,571  0         0    2.109      base FAIL on the mutant bar only
r21  rounding revision                   +0.413  0      +0.091  44,530  n/a       0    2.109      FAIL on the mutant bar only
r21  frame-enable revision               +0.413  0      +0.091  44,843  n/a       0    2.109      SIGNOFF PASS
r21  150 MHz grade, idle groups gated    +0.141  0      +0.054  44,857  0         0    2.109      SIGNOFF PASS, 19.23 mW
r22  compact attempt 1, placement        -0.158  -1.82  -0.714  44,416  285       n/a  1.781      estimator split: keep it in the middle
r22  compact attempt 2, placement        -0.280  -1.40  -0.718  44,416  10        n/a  1.781      ``cap_rev`` read registers beside it
r22  compact attempt 3, placement        -0.631  -9.06  -0.718  44,416  133       n/a  1.781      basis split: keep it over ``cap_fwd``
r22  compact attempt 4, GDS (flow)       +0.180  0      +0.062  44,416  38, 0     0    1.781      turn the capture row to the middle band
r22  compact attempt 5, GDS (flow)       +0.124  0      +0.089  44,416  3, 0      0    1.781      taken
r23  compact derivative, sign-off        +0.004  0      +0.083  44,408  0         0    1.781      SIGNOFF PASS, figures recorded
r24  release run 1.6, five, empty        +0.213  0      +0.090  44,571  0         0    2.109      base FAIL on the mutant bar only
r24  rounding revision                   +0.413  0      +0.091  44,530  n/a       0    2.109      FAIL on the mutant bar only
r24  frame-enable revision               +0.413  0      +0.091  44,843  n/a       0    2.109      SIGNOFF PASS
r24  150 MHz grade                       +0.141  0      +0.054  44,857  0         0    2.109      SIGNOFF PASS, 19.23 mW
r24  compact derivative                  +0.004  0      +0.083  44,408  0         0    1.781      SIGNOFF PASS, 17.78 mW
r25  deep attempt 1, placement           +0.225  0      -0.715  45,059  2         n/a  2.671      capture row to the middle band, taken
r25  deep attempt 2, placement           +0.258  0      -0.715  45,059  9         n/a  2.671      capture row to its channel: 343 nets
r26  deep-capture derivative, sign-off   +0.478  0      +0.089  45,051  0         0    2.671      SIGNOFF PASS, figures recorded
r27  release run 1.7, six, empty         +0.213  0      +0.090  44,571  0         0    2.109      base FAIL on the mutant bar only
r27  rounding revision                   +0.413  0      +0.091  44,530  n/a       0    2.109      FAIL on the mutant bar only
r27  frame-enable revision               +0.413  0      +0.091  44,843  n/a       0    2.109      SIGNOFF PASS
r27  150 MHz grade                       +0.141  0      +0.054  44,857  0         0    2.109      SIGNOFF PASS, 19.23 mW
r27  compact derivative                  +0.004  0      +0.083  44,408  0         0    1.781      SIGNOFF PASS, 17.78 mW
r27  deep-capture derivative             +0.478  0      +0.089  45,051  0         0    2.671      SIGNOFF PASS, 20.40 mW
r28  APB mend, first pass, six levels    +0.627  0      +0.125  44,474  0         0    2.109      four flow faults, fixed in the flow
r28  150 MHz grade, first pass           +0.140  0      +0.057  45,114  0         0    2.109      clock slew 0.227 ns, pins, duty reason
r28  compact derivative, first pass      +0.180  0      +0.049  44,420  0         0    1.781      FAIL: clock pin slew 164 ps at typ
r29  sign-off runs 1.8, six, record      +0.401  0      +0.124  44,474  0         0    2.109      base OPEN on the mutant bar only
r29  rounding revision                   +0.454  0      +0.124  44,882  n/a       0    2.109      SIGNOFF PASS, 26 of 30 mutants
r29  frame-enable revision               +0.454  0      +0.124  44,964  n/a       0    2.109      SIGNOFF PASS, TopVia1 and above held
r29  150 MHz grade                       +0.110  0      +0.059  45,114  0         0    2.109      SIGNOFF PASS, 19.05 mW
r29  compact derivative                  +0.239  0      +0.054  44,420  0         0    1.781      SIGNOFF PASS, 18.01 mW
r29  deep-capture derivative             +0.476  0      +0.060  45,186  0         0    2.671      SIGNOFF PASS, 20.48 mW
===  ==================================  ======  =====  ======  ======  ========  ===  =========  =========================================

The RTL was frozen after r07, with the die of 1185.60 by 1778.70 um that r07 used. The only RTL change after r07, made before r08, is the reset guard of one assertion in the predistorter, which synthesis does not see.

From r09 on the base layout has an antenna diode at each input port, which cost the slow corner 0.08 ns of setup (+0.665 ns in r08, +0.587 ns in r10). r10 is the first whole run from an empty build, and ``r10_closure_base.rst`` holds the closure excerpts from its sign-off reports. The hand-off manifests of r10 are ``tern_dpd_handoff.rst`` and ``tern_dpd_eco_handoff.rst``. ``r12_release_eco_checks.rst`` records the rounding revision's release run and the first scan capture timing and density runs on both r10 layouts. ``r13_release.rst`` is the release run of both revisions from an empty build, which gave r10's layouts to the bit; ``r13_closure_eco.rst`` holds the rounding revision's closure excerpt, and the hand-off manifests list the r13 folders.

Release 1.1 starts at r14. Its base revision has spare cells and a revision field of tie cells, and the outline is a setting. ``r14_release11_layouts.rst`` records the three layouts with the sign-off command's logic, layout, deck and timing groups, the spare report, the metal ECO's measured layer difference and the record runs that renewed ``signoff.csv``. ``r14_base_routed.png`` and ``r14_metal_routed.png`` are its pictures. ``r15_release11.rst`` is the release run of release 1.1 from an empty build, which rebuilt r14's layouts to the bit; ``r15_closure_base.rst`` and ``r15_closure_eco.rst`` hold its closure excerpts, and the three hand-off manifests list its folders.

Release 1.2 starts at r16, which closed the 150 MHz grade in four layouts, each timed by sign-off (``r16_grade_closure.rst``). r17 is the grade's first whole sign-off run, which wrote its row of ``signoff.csv`` (``r17_grade_signoff.rst``). ``r18_release12.rst`` is the release run of release 1.2 from an empty build, with the four verdicts, the decks on every GDS and the step times; ``r18_closure_grade.rst`` holds the grade's closure excerpt, and the four hand-off manifests list its folders. ``r17_grade_routed.png`` is the grade's picture.

Release 1.3 changes the testbench only. ``r19_release13.rst`` is its release run from an empty build, which rebuilt the four layouts of r18 to the bit, with the benches at both periods, the bad inputs of the new sweeps, CI's time before and after, the clock ports' wires and the workload power by class.

Release 1.4 lowers the grade's power with smaller clock trees and a recovery stage after routing. ``r20_release14.rst`` is its release run from an empty build, and ``r20_grade_routed.png`` its picture.

Release 1.5 gates the 150 MHz grade's idle free-running groups. ``r21_release15.rst`` is its release run from an empty build, with the gates, their proofs and mutants, the closing runs c1 to c4, the cause of the flow's timing offset, the power by class, the tree slews and the step times. ``r21_grade_routed.png`` is the grade's picture, and the four hand-off manifests list its folders.

Release 1.6 adds the compact derivative, the grade's RTL at 137 MHz on a die of 1089.60 x 1634.40 um. ``r22_compact_floorplans.rst`` records the net budget counted from the netlist before the first placement and the five floorplan attempts, with their overflow per channel, their nets across each macro row and their congestion pictures (``r22_attempt1_congestion.png`` to ``r22_attempt5_congestion.png``); ``runs/compact_attempts/`` holds the settings of attempts 1 to 4. For r22 the WNS and hold columns of attempts 1 to 3 are the placement stage's estimates with ideal clocks, those of attempts 4 and 5 the flow's extraction after routing, and the overflow column gives placement, then route. ``r23_compact_closure.rst`` is the derivative's closing run and whole sign-off, ``r23_closure_compact.rst`` its closure excerpt and ``r23_compact_routed.png`` its picture. ``r24_release16.rst`` is the release run of release 1.6 from an empty build, which rebuilt the four released layouts of release 1.5 and r23's derivative to the bit, with the five verdicts and the step times; the five hand-off manifests list its folders.

Release 1.7 adds the deep-capture derivative, the frame-enable function with 1,024-row captures on three 1024x32 memories, read in two cycles, at 137 MHz on a die of 1334.40 x 2001.60 um. ``r25_deep_floorplans.rst`` records its first synthesis, the net budget counted from the netlist before the first placement and its two floorplans at placement and global route, with their overflow per channel, their nets across each macro row and their congestion pictures (``r25_attempt1_congestion.png``, ``r25_attempt2_congestion.png``); ``runs/deep_attempts/`` holds the settings of attempt 2. For r25 the WNS and hold columns are the placement stage's estimates with ideal clocks. ``r26_deep_closure.rst`` is the derivative's closing run and whole sign-off, ``r26_closure_deep.rst`` its closure excerpt and ``r26_deep_routed.png`` its picture. ``r27_release17.rst`` is the release run of release 1.7 from an empty build, which rebuilt the five released layouts of release 1.6 and r26's derivative to the bit, with the six verdicts, the released levels' bench results against r24's and the step times; the six hand-off manifests list its folders.

Release 1.8 mends the APB bridge and the register file, so a transfer held through an APB reset acts once, in every level. ``r28_apb_mend.rst`` records the first layouts of the mend, the four faults of the flow that they found and the fixes, with the bench's result on the release 1.7 RTL. ``r29_release18.rst`` records the sign-off runs of the six layouts of release 1.8, with ``--record``, and the run from an empty build that reproduced the layouts before it and found the last fault; ``r29_base_routed.png``, ``r29_grade_routed.png``, ``r29_compact_routed.png`` and ``r29_deep_routed.png`` are their pictures, and the six hand-off manifests list their folders.
