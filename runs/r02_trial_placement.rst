r02: trial placement at three orders
====================================

The first floorplan followed the plan as written: 40 um passages between the macros of a row, a 10 um halo on every side of every macro, and the core sized from the synthesized cell area alone. The die was 1234.08 by 1851.36 um.

Placement met setup at the slow corner by 0.457 ns, but after global routing the estimate fell to between -0.19 and -0.87 ns across runs that differed only in small settings, and 185 tracks overflowed. Most of it was in one place::

   channel                    edges horizontal   vertical
   passage bank0-bank1          68          0        104
   passage drive-fwd            20          0         21
   gap east of bank1            17          0         17

Metal5 is the only signal layer over the macros and runs east to west, so every north-south net between the grid channel and the middle band must pass through the west column or the passage. The passage was the shorter path for most of them.

The floorplan check also showed that the core had been sized before the scan flops were swapped in, so the starting utilization was 55.6% against 52%. The floorplan stage now adds the scan flops' extra area before it sizes the core.
