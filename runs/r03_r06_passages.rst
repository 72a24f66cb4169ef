r03 to r06: passages and the east edge
======================================

These runs used the two-order netlist of 44,535 cells. Each changed one thing in the floorplan or the global-routing settings, and was judged at global routing.

r03 widened the passages from 40 to 80 um. Overflow rose to 207, now spread over the two lower passages and the 11 um gap between each east macro and the core edge, which the router used as a north-south path.

r04 widened the passages to 120 um and moved the east macros flush with the core edge, which removes that gap. Overflow fell to 119, but the congestion report put most of what was left at x = 1176 to 1186 um, in the die margin beside bank 1. The nets there were the firmware read buses of the capture and grid units and the ``cap_rev`` write data, which cross the whole height of the block.

r05 blocked Metal1 to Metal4 in the die margin beside the east macros. The same nets then crowded into the passages, and overflow rose to 171. The blockage was taken out again, because it only moved the demand.

r06 kept the floorplan of r04 and derated Metal2 to 0.35 at global routing (from 0.5), which gives the vertical layers about 30% more tracks. Overflow fell to 3, in the passage between banks 0 and 1, and the global-routing estimate met setup by 0.319 ns.

=======  ================  =========  ==========
Run      Overflow tracks   Setup WNS  Hold (ideal)
=======  ================  =========  ==========
r03      207               +0.444     -0.722
r04      119               +0.335     -0.718
r05      171               +0.202     -0.721
r06      3                 +0.319     -0.719
=======  ================  =========  ==========

The lower Metal2 derating leaves less room for pin access in detailed routing, which the routed runs must show.
