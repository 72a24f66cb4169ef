r10: both revisions from an empty build
=======================================

This run is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit d7f7df6, started at 07:51 with ``build/`` emptied first. It built the base revision from the RTL to GDS and its hand-off views, built the rounding revision as the ECO of r09 (step 6) on that layout, proved both layouts against their RTL, and ran the sign-off command and the own checks on each. The layout, the ECO and every timing figure came out equal to those of the same stages run by hand before (r09), so the flow repeats exactly at a pinned thread count.

Both revisions gave SIGNOFF OPEN, with the mutant bar as the one open item::

   OPEN  mutants      1 of 2 items passed, 2226 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
   SIGNOFF OPEN tern_dpd (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN tern_dpd_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Two steps of the run failed, both in the project's own scripts, and were fixed after it:

* The clock tree check took each clock port's new antenna diode for a clock load without a buffer (``FAIL: no clock tree for core_clk: port core_clk drives 1 of its 2 loads without a buffer (first port_diode_core_clk/A)``). It now leaves antenna cells out, and it still fails on its bad case. Run again on the r10 layout, the base revision's own checks all passed. The rounding revision's own checks ran after the fix and passed.
* The hand-off check found paths of this machine in a copy of the sign-off report that had been put into the hand-off folder by hand during the run. The sign-off summary now goes into each hand-off folder with its paths made relative (``tern_dpd_signoff.txt``), and the check passes on both folders.

The strict antenna deck (``make antenna-strict``) was run after the sign-off on both revisions' GDS and found no marker on either, in about ten minutes each.

Wall time by step
-----------------

========================  ==========  ===================================================
Step                      Wall time   What it ran
========================  ==========  ===================================================
synthesis                 8 s         gatesyn, 44,527 cells
floorplan                 1 s
placement and scan        6 s
clock trees               7 s
routing                   12 s        three detailed-route rounds, 0 violations
finish                    1 s         fill
GDS and picture           11 s
hand-off views            7 s         Liberty and SDC of both modes, three corners
equivalence (placed)      12 s        eqcheck
rounding RTL and          8 s         patched copy and its synthesis, 45,048 cells
synthesis
ECO                       16 s        added logic, ECO stage, GDS, picture
ECO hand-off views        12 s
ECO equivalence           14 s        two proofs
ECO room report           6 s
sign-off, base            2,231 s     whole run with ``--record``
own checks, base          20 s        failed, see above; passed when run again
sign-off, rounding        2,829 s     whole run with ``--record``
own checks, rounding      24 s
hand-off checks           15 s        failed, see above; passed when run again
all                       87 min
========================  ==========  ===================================================

Every step used 8 threads, and sign-off ran with ``-j 8``. The layout steps' times are from the time stamps of their outputs, the rest from ``build/signoff_steps.txt``.

Figures
-------

==============================  ================  ================
Figure                          Base              Rounding
==============================  ================  ================
setup, func, slow (ns)          +0.587            +0.483
setup, shift, slow (ns)         +5.398            +5.383
hold, fast, both modes (ns)     +0.091            +0.091
clock skew, port skew (ns)      0.192, 0.059      0.192, 0.060
clock slew (ps)                 109               109
synthesis cells                 44,527            45,048
cells added, moved (ECO)                          208, 0
nets rerouted (ECO)                               409
utilization (%)                 55.1              55.2
IR drop (%)                     0.062             0.062
power (mW)                      19.89             19.91
DRC, router violations          0, 0              0, 0
coverage, lines, branches (%)   98.6, 98.2        98.6, 98.2
mutants, all, control           25/30, 18/20      25/30, 18/20
gatesim runs                    24 of 24          24 of 24
==============================  ================  ================

Sign-off counts 208 cells added for the ECO, where the stage counts 223, because the stage's count includes the 15 fillers it added. The worst setup path of the base revision is now a firmware write into ``cap_drive`` (``u_regs.wdata_q[16]`` to ``u_cap.drive_wdata[16]``). That of the rounding revision is a register read (``u_regs.address_q[5]`` to ``u_regs.ack_rdata_q[1]``), which passes one of the ECO's taps. The closure excerpts of the base revision are in ``r10_closure_base.rst``. For the rounding revision ``scripts/closure_record.py`` stops, because the ECO's build has no stage logs of its own to read the hold buffers from, so its timing is in the table above and its paths in the sign-off report alone.

The hand-off folders of both revisions are listed in ``tern_dpd_handoff.rst`` and ``tern_dpd_eco_handoff.rst``.
