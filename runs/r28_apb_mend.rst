r28: the APB reset mend in every layout
=======================================

Release 1.8 mends the APB bridge and the register file so that a transfer that the master holds
through an APB reset acts once (*Tern-DPD interface*, Resets; *Tern-DPD plan*, Clocks, resets and
modes). The bridge is in every level and no patch touches it, so every layout changes. This record
gives the working runs that carried the mend into the six levels, in one build folder at 8 threads
on 2026-12-27, and the faults they found. The release run from an empty build is r29
(``r29_release18.rst``).

The bug and the test
--------------------

With the RTL of release 1.7 the bridge took a held access phase in the first cycle after its reset
as a new transfer, with a tag that restarted with its reset, and the register file served it again.
The new sweep in the ``reset_apb`` run holds a CMD write through an APB reset that falls in steps
of half a ``core_clk`` cycle from the drive of the setup phase to one ``apb_pclk`` period past
PREADY. In the team's simulator at seed 11 and 7.30 ns, on the release 1.7 RTL:

* BLEND with a reset one write-back longer than the minimum read ``1c000000`` for ``18000000`` at
  every step from 15 on, until the bench stopped at 20 errors;
* CAPTURE with the minimum reset, swept first in a separate run, saw ``CAP_REFUSED`` (``STATUS
  00010020``) at steps 10, 12 and 14 on, up to the error limit;
* BLEND with the minimum reset passed, because the second BLEND met the first write-back and was
  ignored, as the interface's meetings table has it.

With the mend all twelve runs pass in the simulator on the base RTL at 7.30 ns, and ``reset_apb``
passes on the grade's RTL at 6.666 ns.

First pass
----------

All six levels were built from the mended RTL with the flow of release 1.7 (``synth`` to
``deep-eq``, every step exit 0), and the sign-off command ran on each with ``--record``:

================  =================================  =======  ======  ========  ======
level             verdict                            setup    hold    power     cells
================  =================================  =======  ======  ========  ======
base              OPEN (mutants, ``tool:`` row)      +0.627   +0.125  20.91 mW  44,474
rounding          PASS                               +0.627   +0.125  20.92 mW  44,882
frame enable      PASS                               +0.627   +0.125  20.92 mW  44,964
150 MHz grade     PASS                               +0.140   +0.057  19.01 mW  45,114
compact           FAIL (clocks)                      +0.180   +0.049  17.84 mW  44,420
deep capture      not run (stopped for the fixes)
================  =================================  =======  ======  ========  ======

The rounding revision's draw now takes a mutant of the register file's reply (caught by
``streams``) in place of the quotient clamp's equivalent survivor, and catches 26 of 30, so its
``tool:`` row in ``signoff/pending`` was removed. The base draw is release 1.7's, with the same five
survivors.

Four faults came out of this pass, each in a check that had passed on release 1.7:

* The grade's same-floorplan check: 94 north and south pins of the base differed from the grade's.
  The base floorplan placed them with the pin placer, which follows the netlist, while the grade
  places the table taken from the base floorplan of release 1.1. Every level now places them from a
  table, the base and its ECO revisions from the grade's, so they stay as released.
* The grade's clock slew check: 0.227 ns at slow at 6 pins, against the SDC's 0.22 ns, on the
  ``core_clk`` net at level 3, where an ``sg13g2_buf_16`` drives five leaf buffers spread over the
  die and the sizing after the tree had nothing larger to take.
* The grade's enable duty check: ``u_apb.sent_q`` had no line in the reasons list of free-running
  groups. It has one now, as a small group.
* The compact derivative's sign-off ``clocks`` check: 164.14 ps at typ against 150 ps on
  ``u_regs.blend_pos_q[9]``'s clock pin, 4 of 4,591 pins over. Its leaf, driven by an
  ``sg13g2_buf_2``, reached a flop 250 um away and read 0.248 ns at slow on the flow's extraction.

Fixes
-----

Each fix went into the flow (``flow/settings.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``,
``flow/grade_150.tcl``; *Tern-DPD plan*, Floorplan and Clock-path slew limit), and the stages
after it were run again:

1. North and south pins from ``flow/edge_pins.tcl`` on the base. With the pins back in place, the
   rounding ECO stopped: ``no free-running core_clk leaf with room in region write-back_stage``.
   The tree builder had split the region's spare leaf as before, but left both drivers outside
   the region (4.8 um and, after legalization, 1.0 um). A spare leaf's driver outside its region
   now moves 2 um inside before legalization (``clkbuf_leaf_101_core_clk_spare`` to 640.88,
   1319.22), and the ECO then placed its registers as in every release.
2. On the grade, a clock net whose driver is already the largest buffer and still over the tree's
   aim is split. With a second ``sg13g2_buf_16`` the slew passed, but the half that took the two
   northern leaves arrived early, and the own skew check read 0.367 ns at slow against 0.333 ns
   (earliest register 1.186 ns, latest 1.553 ns). A what-if on that layout with the copy one size
   smaller read 0.316 ns, with 0.126 ns at the copy's loads on the placement estimate, so the copy
   is now an ``sg13g2_buf_8``. The rebuilt grade reads 0.280 ns.
3. In each repair round of the route stage, on the layouts with a clock-path limit, the driver of
   every clock net whose slowest sink reads above 0.20 ns at slow on the extracted wires is sized
   up one step. It sized 2 nets on the compact derivative (0.248 and 0.210 ns), 1 on the deep
   derivative (0.209 ns) and 2 on the grade (0.230 and 0.204 ns).

Second pass
-----------

After the fixes, the sign-off command's ``clocks``, ``slack`` and ``electrical`` checks passed on
the three layouts that changed most (``--only``, not a sign-off):

================  =======  ======  ===========  ==========  ===============
level             setup    hold    clock skew   port skew   clock pin slew
================  =======  ======  ===========  ==========  ===============
150 MHz grade     +0.127   +0.058  0.372 ns     0.201 ns    123.9 ps
compact           +0.235   +0.086  0.422 ns     0.120 ns    137.3 ps
deep capture      +0.361   +0.060  0.287 ns     0.110 ns    125.2 ps
================  =======  ======  ===========  ==========  ===============

The grade's own checks passed on its last layout (skew 0.280 ns at slow and 0.124 ns at fast, clock
slew at all three corners, same die, 225 pins, 8 macros and supply as the base), as did its enable
duty check with no group left without a reason, and the compact derivative's own checks. The
figures of the levels as released are those of r29.
