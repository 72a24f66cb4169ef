r07: first full pass to GDS and sign-off
========================================

The two-order design of r06 went through the clock trees, routing, fill and GDS, and then through a whole ``signoff run`` with ``--record``. The layout stages took under a minute each on 8 threads.

With the starting global-routing adjustments of 0.65 on Metal2 and 0.5 on Metal3, the router overflowed by 1,179 tracks after the clock tree, 698 of them in the passage between banks 0 and 1, which also served as the failing input for the flow's overflow stop. Only adjustments of zero cleared it, and detailed routing then finished with no violations in three rounds. Extraction gave long nets across the macro field about 1.4 times their global-route estimate, and setup fell to -0.12 ns at the slow corner. Two rounds of repair on extracted wires, with a setup margin of 0.6 ns and 20% slew and load margins, brought it back to +0.55 ns. The flow's final slack then lay within 0.02 ns of sign-off's.

=============================  =====================  =====================
Figure                         Flow, final            Sign-off
=============================  =====================  =====================
setup, slow, func              +0.551 ns              +0.665 ns
hold, fast, func               +0.073 ns              +0.090 ns
clock skew (registers)         0.140 ns (estimate)    0.187 ns
router violations, DRC         0                      0, 0
static IR drop                 n/a                    0.064%
power (workload)               n/a                    19.9 mW
line and branch coverage       n/a                    98.6%, 97.5%
mutants caught                 n/a                    23 of 30, control 18 of 20
=============================  =====================  =====================

The verdict was SIGNOFF FAIL on two checks::

   FAIL  gatesim      22 of 24 items passed
         fail synth/test=swap,seed=4: fails from seed1, seed2, seed3, ones: BENCH FAIL: 20 errors in swap
   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught

Every other check passed, among them slack in both modes at all three corners, clocks, electrical, routing, antenna, DRC, LVS, equivalence, crossings and the goals (2 cycles per sample, 11 cycles of sample latency, 11 of estimate latency). The gate-level failure is in the run that places a frame strobe on the edge at which an estimate is issued, and it passes on the RTL. The mutant survivors are a test-mode path the bench never entered, the release edge of the APB reset synchronizer, and five registers or constants whose change we could not show at the ports. Both are the next work, and stand in ``signoff/pending`` until then.

The own checks passed on this layout: scan shift through all eight chains, no unknown control output after reset (RTL and netlist), TopMetal2 empty with TM2.bR measured, 52.1% at the floorplan with a 3:2 die, and a flip-flop clock spread of 0.140 ns at the slow corner against a limit of 0.365 ns. Two of them failed at first and were fixed before this run. Chain 7 ended on an APB data register without reset, because repair had hidden the tie on its reset pin behind inverter pairs, so ``scan_out[7]`` was unknown after reset. The skew check read the timing report's pair skew, which counts the clock gates' own enable checks, and showed 0.88 ns.

Not run: the kit's density rules (sign-off's DRC left them out) and the stricter antenna deck of the closing notes.
