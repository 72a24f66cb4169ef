r12: rounding revision's release run, scan capture timing and the kit's density deck
===================================================================================

All three were run on the r10 layouts of both revisions (commit d7f7df6 for the layouts), at commit 7933408 for the new checks.

Release run of the rounding revision
------------------------------------

``signoff run signoff/tern_dpd_eco.toml -j 8 --release --out build/signoff/r12_eco_release`` took 47 minutes, with the density runs and the capture checks beside it for the first quarter. It fails on the open mutant bar, which the release bars fail instead of listing::

   PASS  frozen       5 of 5 items passed, 851 s
   FAIL  mutants      1 of 2 items passed, 2508 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 3 set aside)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL tern_dpd_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Every other check passed, and the record check found all 19 figures within its bounds of r10's. The five survivors of the draw are the same five mutations as in r10, under other numbers: the resets of ``u_cap.u_basis.phi_re``, ``u_cap.issue_p`` and ``u_regs.u_req_sync.stage``, the basis saturation constant at 32751, and bit 11 of the quotient clamp's compare. The control draw caught 18 of 20 (bar 14); its two survivors are the missing reset of ``u_cap.u_basis.chain_tag`` and an inverted ``history_first`` in the core reset sequencer's forced reset, which the bar allows.

With r11 for the base revision, both revisions have now had a release run, and both fail on this one item.

Scan capture timing
-------------------

``make check-capture-timing`` on each revision (``BUILD=build/tern_dpd_eco`` for the rounding revision) timed the capture cycle (``test_mode`` 1, ``scan_en`` 0, both clocks at 40 ns) with ``constraints/tern_dpd_capture.sdc`` on the routed DEF and the flow's extraction, one corner per session:

==========  ======  ===============  ==============
Revision    Corner  Setup WNS (ns)   Hold WNS (ns)
==========  ======  ===============  ==============
base        slow    +5.527           +0.234
base        fast    +6.574           +0.071
rounding    slow    +5.512           +0.235
rounding    fast    +6.568           +0.071
==========  ======  ===============  ==============

The worst setup paths are the clock-domain crossings under their 7.3 ns bound; every path within one clock has at least 26.9 ns to spare at the slow corner. The worst hold path is ``apb_pwdata[24]`` into ``u_apb.wdata_q[24]``, the same path that sets the functional hold figure (+0.091 ns in sign-off's extraction at minimum RC). No register is unclocked and no endpoint unconstrained. The check ran in OpenROAD first and then in the layout tool, with the same slacks to the picosecond. Its two bad inputs (a hold uncertainty of 0.5 ns, and ``apb_pclk`` held at 0) fail it in ``make own-checks-bad``.

The kit's density deck
----------------------

``make density-kit`` ran the kit's ``run_drc.py --density_only`` on each GDS, about five minutes each with 4 threads. The block has no fill, so the minimum-density rules fail as expected, and ``scripts/density_summary.py`` lists them as the chip's fill; no maximum-density or slit rule has a marker on either revision::

   Activ       32.24%  min 35.00%, max 55.00%
   GatPoly     21.58%  min 15.00%
   Metal1      26.21%  min 35.00%, max 60.00%
   Metal2      13.37%  min 35.00%, max 60.00%
   Metal3      16.51%  min 35.00%, max 60.00%
   Metal4      15.43%  min 35.00%, max 60.00%
   Metal5       7.24%  min 35.00%, max 60.00%
   TopMetal1   10.32%  min 25.00%, max 70.00%
   TopMetal2    0.00%  min 25.00%, max 70.00%
   PASS: no maximum or slit density markers; 40 minimum-density markers are left to the chip's fill

That is the base revision; the rounding revision's densities differ by at most 0.1 point (table in *Tern-DPD integration notes*, Metal fill). The rules with markers are AFil.g, M1.j to M5.j, TM1.c and TM2.c, and M2Fil.h to M5Fil.h in eight 800 by 800 um windows each.
