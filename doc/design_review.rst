Design review
=============

The plan was reviewed before design work started, from the requirements and the plan alone. Each finding below came with a concrete failing case. The plan now carries every fix, and the last column names the testbench run (``+test=NAME``) or the flow run that shows the case is handled. A second round of cases was raised on the same plan later. Those are listed as S1 to S6.

First round
-----------

====  =====================================================================  ========  ===================================================================  ==================================
Id    Failing case                                                           Severity  Fix                                                                  Covered by
====  =====================================================================  ========  ===================================================================  ==================================
R1    An estimate that arrives during the interpolation that follows a       serious   A new estimate aborts a running interpolation and restarts it at     bench ``race``
      write-back waits for it. The new set is then complete 22 cycles                  once.
      after the estimate (26 at four orders), against 17.
R2    An APB reset alone re-arms the bridge on its synchronizer's reset      serious   Each request carries a one-bit tag that the acknowledge echoes.      bench ``reset_apb``
      value. The next status read takes the acknowledge of an older grid               The core drops a request whose level falls before it is served.
      read and returns grid data without error.                                        The minimum APB reset length covers the core clearing its
                                                                                       acknowledge.
R3    A core reset during the return crossing clears the acknowledge and     serious   The bridge's core-in-reset flag takes priority over the              bench ``reset_core``
      the held read data, and the bridge ends the read without error with              acknowledge, and the held crossing registers have no reset. A
      reset data.                                                                      write that ends with PSLVERR may still have landed, and the
                                                                                       interface says so.
R4    The registers at an SRAM's pins clear 0.6 ns after the memory's        serious   Address and data registers at the pins have no reset, and memory     bench ``reset_core`` (every grid
      edge, inside its hold window, so a write lands on a mix of                       enables clear synchronously. See also S2.                            word checked after a reset during
      addresses and data.                                                                                                                                   a write-back)
R5    A short core reset during a held write lets the core perform the       minor     The minimum core reset covers the bridge dropping its request and    bench ``reset_core`` (minimum
      write after release, although the bridge has already ended it with               the core seeing the request low.                                     length during a write)
      PSLVERR.
R6    A reflection of 0.8 gives 34,953 codes, which wraps to the opposite    serious   The scaled quotient saturates to the grid square before the          bench ``est``
      edge. A 16-bit filter stuck at one edge cannot reach the other.                  filter, the filter keeps 18 integer bits and S fraction bits, and
                                                                                       the output is clamped again.
R7    A floor of 0 lets the divider see P = 0, and the estimate goes to      serious   A window at or below the floor is rejected, and the floor resets     bench ``est``
      the corner.                                                                      to a nonzero value. Since P = 0 is always rejected, the divider
                                                                                       cannot see a zero divisor and carries no separate check.
R8    A later capture moves a pending blend to another cell.                 serious   See S1, which replaced this fix.                                     bench ``blend``, ``capture``
R9    With truncation, synthesis removes the round, sticky and overflow      serious   The blend result register keeps every bit of the full result, and    the rounding revision's cell count
      bits, and the rounding change then needs about 290 cells.                        synthesis is told to keep it.
R10   The change's two registers overflow a clock leaf of seven sinks.       serious   Two capped-density regions, at the write-back stage and beside the   clock-tree report of the first
                                                                                       status register, each get a free-running leaf of at most six         full layout pass
                                                                                       sinks.
R11   ``VDDARRAY!`` is an 18.9 um band of the 64x64 macro, so straps at a    serious   Metal5 straps are placed on each macro's ``VDDARRAY!`` band by       sign-off grid and macros checks
      regular pitch can miss it.                                                       querying its pin shapes.
R12   The cell estimate left out the multipliers (about 37 of them).         minor     The estimate was recounted, and the first synthesis sets             first synthesis record in runs/
                                                                                       ``NUM_ORDERS`` and the outline.
R13   The core width has little margin over the least width of about         minor     The least width is derived in the plan and checked when the          floorplan stage and its check
      1,040 um.                                                                        floorplan is built, with the fallback written.                       script
R14   The ``cap_rev`` pin strip was missing from the overflow report.        minor     Added to the channel list.                                           overflow report of each run
R15   The shadow set is refreshed only by an estimate, so a grid rewrite     minor     An ``INTERPOLATE`` command, and all sets reset to the identity       bench ``interp``
      has no effect until the next estimate.                                           set.
R16   The estimate latency cannot be seen at the ports.                      minor     The estimate's issue edge is fixed, and the testbench holds a load   bench ``workload``
                                                                                       with a strobe inside the interpolation and finds the completion
                                                                                       edge from the first sample that uses the new set.
====  =====================================================================  ========  ===================================================================  ==================================

Second round
------------

====  =====================================================================  ========  ===================================================================  ===================================
Id    Failing case                                                           Severity  Fix                                                                  Covered by
====  =====================================================================  ========  ===================================================================  ===================================
S1    One blend position register fails both ways. If it holds until the     serious   ``CAP_POS`` is read-only and updated at each correlation start.      bench ``blend``
      blend, a rejected solution keeps the next capture's blend in the                 ``BLEND_POS`` is a separate register that firmware writes with the
      wrong cell. If every correlation reloads it, a capture started                   solution, from the ``CAP_POS`` it read with those equations.
      while firmware solves the previous one moves that blend.
S2    ``core_rst_n`` falling just before an edge clears the write-back       serious   Both edges of the core reset are synchronized. The sequencer first   bench ``reset_core``; the sequencer
      counters while the address registers sample them, and the write                  turns off every memory enable, then clears the other registers two   is also reached by the crossing
      enable can still capture 1, so a blended value lands in another                  cycles later. The minimum reset length includes this delay.          check of sign-off
      point's word.
S3    The core-in-reset flag changes asynchronously inside the APB           serious   The flag passes two more ``apb_pclk`` synchronizer stages, and the   bench ``reset_core``, sign-off
      domain, so ``PREADY`` can capture 1 while ``PSLVERR`` captures 0.                bridge uses only that output. The minimum core reset covers the      crossings check
                                                                                       added delay.
S4    A blend command during an interpolation takes over the banks, and a    serious   A blend waits until any running interpolation has completed and      bench ``race``
      strobe during the write-back loads a set that is half new.                       any held load has been made.
S5    A capture lag counted in samples misaligns the streams after a gap.    serious   The lag counts core cycles from the first stored drive sample to     bench ``capture``
                                                                                       the earliest coupler pair that may be stored.
S6    A held load can wait 21 cycles when a new estimate restarts the        serious   The interpolation fills a working set, copied whole into the         bench ``race``
      interpolation that the load waits for.                                           shadow set on completion. An abort makes the held load at once with
                                                                                       the last complete set, so a held load waits for one interpolation
                                                                                       at most.
====  =====================================================================  ========  ===================================================================  ===================================

For S6 the suggested fix was to skip a command-started interpolation when an estimate is due. We chose the working set instead because it also keeps the shadow set complete at every edge, at the cost of K - 1 more 32-bit registers.

Third round
-----------

The plan as changed by the first two rounds was reviewed again from the requirements, this plan and the interface alone.

====  =====================================================================  ========  ===================================================================  ==================================
Id    Failing case                                                           Severity  Fix                                                                  Covered by
====  =====================================================================  ========  ===================================================================  ==================================
T1    Capture rows were paired by count. With a lag of 20 cycles and one     serious   Rows are paired by time. Once a stream has started, a missing or     bench ``capture``
      reverse valid missing at d0 + 30, rows 5 to 255 each get the pair                extra sample ends the capture with ``CAP_GAP`` and without
      one sample late, and a wrong solution is blended without a flag.                 ``CAP_DONE``.
T2    ``CAPTURE`` and ``CORRELATE`` in one write both start and share the    serious   A ``CMD`` write with more than one bit set ends with ``PSLVERR``     bench ``apb``
      single-port capture memories. ``INTERPOLATE`` with ``BLEND`` starts              and does nothing.
      a write-back beside an interpolation.
T3    A pending blend reads ``SOL``, ``BLEND_POS`` and ``BLEND_GAIN``        serious   Writes to them end with ``PSLVERR`` while a write-back waits or      bench ``blend``
      after firmware may have rewritten them, so a blend can mix two                   runs (``BLEND_BUSY``). A second ``BLEND`` is ignored, and a
      solutions or land in the next cell.                                              pending write-back goes before a waiting firmware grid access.
M1    "An interpolation runs" had no edge definition, and a strobe at the    minor     The interval is defined in the interface, from the edge after the    bench ``race``
      estimate's issue edge could load either set.                                     start event up to the completion edge.
M2    The reset entry and exit were not given in port edges.                 minor     The interface tabulates them.                                        bench ``reset_core``
M3    A core reset during a write-back leaves corners partly blended.        minor     Stated in the interface, with ``BLEND_DONE`` left at 0 and the       none: documented behaviour
                                                                                       firmware's recovery.
M4    A reset on the core-in-reset flag's stages breaks either an APB        minor     The four stages have no reset and flush during the APB reset's       bench ``reset_apb``,
      reset alone (first access fails) or both resets together (a request              minimum length.                                                      ``reset_both``
      served after release).
M5    ``CAP_POS`` resets to 0, so the first added correlation after a core   minor     A valid bit, set at each correlation start, gates the check.         bench ``capture``
      reset compares against the grid centre.
M6    A firmware access to a capture memory while armed can meet the         minor     Such accesses end with ``PSLVERR``, as while running.                bench ``apb``
      strobe that starts the capture.
M7    The plan claimed held APB data was stable for two receiving cycles;    minor     Reason corrected. The constraint was already safe.                   not applicable
      it is one.
M8    The plan derived no outline, and at 14 um2 per cell the grid row       minor     The outline is derived from the first synthesis under Size and       floorplan stage and own outline
      would not fit.                                                                   outline in the plan, and the least width is checked.                 check
====  =====================================================================  ========  ===================================================================  ==================================

Release 1.1
-----------

The spare cells and the metal-only frame-enable change were reviewed against release 1.0's layout and the plan.

====  =====================================================================  ========  ====================================================================  ==================================
Id    Failing case                                                           Severity  Fix                                                                   Covered by
====  =====================================================================  ========  ====================================================================  ==================================
V1    The floorplan rederived the die from the synthesized area at every     serious   The die and core are settings at their frozen size. The plan keeps    floorplan check (frozen size),
      build. 530 um2 more cells would have moved it by one site and broken             the derivation.                                                       signoff ``goals`` (outline)
      the specification's outline goal.
V2    The capped regions missed the rounding ECO's logic: 185 of its 208     serious   Spare clusters are placed where the changed registers lie in release  ``scripts/spare_report.py`` in
      cells lay outside them, beside the blend and write-data registers.               1.0's routed layout, not by unit name, and the record gives each      run r14: distance from every
                                                                                       changed register group's distance to its nearest cluster.             changed group to a cluster
V3    Spare cells that a later step moves or resizes, or whose dont_touch    serious   Spares are fixed before global placement, gates and ties are          last layout stage;
      is lost, no longer match the cells that a metal change counts on.                dont_touch, and the last layout stage fails on any change.            ``make metal-checks-bad``
                                                                                                                                                             (``spare_moved``)
V4    A spare flop put to use with its reset still tied high holds an        serious   The spare check fails a used spare flop whose reset hangs on a tie.   ``make metal-checks-bad``
      unknown value after reset.                                                       The frame-enable ECO takes a branch of the core reset tree.           (``spare_reset_tied``)
V5    A used spare flop keeps its spare name, so a register-by-register      serious   The layout proof pairs it with its RTL register through               ``make metal-eq``;
      proof cannot pair it, and a free-register proof cannot tell which                ``eco/frame_enable_pairs.txt``, and unused spares leave the           ``make metal-checks-bad``
      spare stands for the register.                                                   proof only after their outputs are shown to reach scan inputs alone.  (``wrong_pairing``,
                                                                                                                                                             ``rounding_layout``)
V6    Held masks that the router changes anyway. It moves neighbours and     serious   The layers whose wiring must not change are measured against the      ``make check-held-layers``;
      cleans dead-end branches on any layer, so a metal ECO can touch a                start and held by the configuration and an own check. The cut of      signoff ``frozen``;
      mask that was meant to stay.                                                     removed branches stops below Via3.                                    ``make metal-checks-bad``
                                                                                                                                                             (``held_layers_changed``)
V7    A ``CTRL`` write that meets a frame strobe had no outcome given at     serious   The interface defines which strobe takes the write, with a window in  bench ``swap`` and ``race``
      the ports, so the enable could switch within a frame or be missed.               which either strobe may, and the bench accepts either there. In       (frame-enable revision and grade);
                                                                                       release 1.3 ``swap`` also ends writes in every core cycle from a      a copy that takes a write during a
                                                                                       held strobe through its held load, and requires that the enable       held load at once fails ``swap``
                                                                                       switches exactly at one load.
V8    The base revision's worst setup path, ``u_regs.wdata_q`` (1.46 ns      minor     Met in all three revisions. The base lost 0.37 ns on it against       signoff ``slack``, run r14
      clock to output) into the capture write-data registers across the                release 1.0, because the spares moved the placement of the capture
      die, may lose its slack to the spare clusters.                                   write-data multiplexers (see the run record).
====  =====================================================================  ========  ====================================================================  ==================================

150 MHz grade
-------------

The plan of the 150 MHz grade was reviewed by reading, against its budgets, its limits and the locked testbench, and every number of its budget table was recomputed. G1 to G3 are that review's findings, and G3 was closed in release 1.3. C1 to C6 were found while the grade was closed, in the placed and routed layouts of runs r16 and r17, and are kept here with the same columns.

====  =====================================================================  ========  ====================================================================  ==================================
Id    Failing case                                                           Severity  Fix                                                                   Covered by
====  =====================================================================  ========  ====================================================================  ==================================
G1    The plan let the grade add a pipeline stage within the latency         serious   The grade is cycle for cycle the frame-enable revision. Timing is     bench at 6.666 ns, all twelve runs
      limits of 15 and 17 cycles, but the locked testbench checks the                  fixed in the layout, by sizing, buffering and the memory clock lead.  (signoff ``bench``, run r17),
      sample latency (11), interpolation time (10) and estimate issue                  No RTL change was needed.                                             figures 11 and 11 cycles
      delay (24) exactly. One more register in the predistorter gives a
      latency of 12, which meets the goal and fails the bench.
G2    The outline goal bounds the die area only. A die of 1778.70 x          serious   Goals on ``die_width_um`` and ``die_height_um`` in both locked        signoff ``goals``, every revision
      1185.60 um (turned) or 1200.00 x 1757.35 um has the same area and                limits files. The grade's floorplan is also held to the base          and the grade;
      passes, yet fits neither the 3:2 shape with the long west edge nor               revision's die, pins, macros and supply shapes.                       ``make check-same-floorplan``
      the chip's place for the grade.
G3    The locked bench takes its minimum reset lengths and its write-back    medium    Closed in release 1.3. The bench takes both minimums from the run's   benches of all four levels in
      collision sweep from the 137 MHz period: the core reset is held 218.4            periods and holds every reset exactly that long. Each sweep across a  release 1.3 (r19); ``make
      ns against a minimum of 213.3 ns at 6.666 ns, and 73 APB periods are             transfer measures the transfer and steps through each of its          bench-bad-reset``, which fails
      no longer a whole number of core periods, so the sweep's phase steps             core_clk and apb_pclk cycles, and fails if it covered fewer. The      ``reset_core`` at 7.30 and 6.666
      no longer move.                                                                  collision sweep plans its probes on both clocks' edges.               ns
C1    ``u_regs.wdata_q`` into the capture write data kept a single-drive     serious   At placement the 32 write-data registers are taken at double drive,   runs r16 and r17: the path from
      NAND for 1.31 ns of a wire across the die (+0.213 ns at 7.30 ns in               their 55 synthesis buffers go, and each group of loads beyond 150 um  ``wdata_q[16]``, +0.574 ns before,
      release 1.1, about -0.42 ns at 6.666 ns). In the grade's first                   gets a buffer of its own at its centre.                               no longer among any endpoint's
      layout the same path still took 5.3 ns, and met by +0.574 ns only                                                                                      worst after; signoff ``slack``
      because its capture clock came 0.55 ns late.
C2    The capture reads, +0.58 ns at 7.30 ns in release 1.1, are about       serious   The memories are clocked 0.35 ns ahead of their pin registers in up   signoff ``slack``, run r17; the
      0.06 ns short at 6.666 ns.                                                       to three steps up the tree (plan, Memory clock lead). The inputs'     memories' input setup at slow and
                                                                                       setup and hold at both corners were read after the change.            hold at fast in run r17
C3    The firmware read paths (``u_regs.address_q`` through the capture      serious   Electrical repair leaves no wire of over 300 um to one driver in the  runs r16 and r17: -0.302 ns
      and grid read multiplexers to ``ack_rdata_q`` and ``fw_rdata``) cross            grade, so that no single-drive cell drives a long net.                before, +0.403 ns after at the
      the die and back. In one layout they fell to -0.302 ns at sign-off                                                                                     worst; signoff ``slack``
      while the flow read +0.25 ns: sign-off counts the coupling of long
      wires, which slows a single-drive cell on a long net far more than
      the flow's timing shows.
C4    The first floorplan of the grade placed the 108 north and south pins   serious   The grade places the north and south pins from a table written from   ``make check-same-floorplan``, and
      by connectivity, so 99 of them left the base revision's places, and              release 1.1's base floorplan, and takes the base channel heights.     its bad case ``shifted_macro``
      its channel heights follow its own netlist, which would move the                 A check holds the grade's layout to the base's die, signal pins,      (``make own-checks-bad``)
      macro rows as soon as the logic grows.                                           macros and supply shapes.
C5    The spare clusters of the grade, placed from its own layout, may       medium    Measured: the worst firmware read path passes within 4 um of two      ``scripts/spare_path_reach.py``,
      take room from its worst paths, as the 1.1 base lost 0.374 ns to                 register-file clusters. A layout without spares read -0.031 ns on     run r17; the control layout of r16
      its clusters.                                                                    that class and +0.403 ns with them, so the clusters are not what
                                                                                       sets it; no cluster was moved.
C6    The grade's netlist, synthesized for 6.666 ns, fills the frozen die    minor     The grade's outline check holds it within 1 point, as the floorplan   ``make check-outline`` (grade),
      to 52.52%, which the outline check's half point around 52% fails.                check does for every revision. The 52% belongs to the 137 MHz         ``make check-floorplan``
                                                                                       netlist from which the die was derived.
====  =====================================================================  ========  ====================================================================  ==================================

Release 1.4
-----------

The plan for lowering the grade's workload power to 20.4 mW with the testbench locked was reviewed once, by reading, against the built grade, its reasons list of free-running groups, the kit's Liberty and the sign-off command's documentation. The split by class, the 10% goal and the floor of about 660 clock drivers for about 4,600 sinks were recomputed and held. Whether the goal could be reached was left to the enable duty, which the release measured first. P1 to P6 are that review's findings. P7 was found while the grade was closed, in run r20's closing runs.

====  =====================================================================  ========  ====================================================================  ==================================
Id    Failing case                                                           Severity  Fix                                                                   Covered by
====  =====================================================================  ========  ====================================================================  ==================================
P1    The grade's mutant bar has no margin (26 of 30 against 85%). A new     serious   The grade's mutants are drawn with the release bars after every RTL   the grade's mutants in the release
      enable stuck on changes no port, and the command's prover has been               step, before layout work, and an enable is kept only if the locked    run r20 (RTL as in r19)
      undecided on this design before, so one such survivor gives 25 of 30             bench catches its mutants or the command proves them. A survivor
      and fails the release. A bench beside the locked one does not count              that needs a tool row leaves the grade not signed off. Release 1.4
      at a release.                                                                    took no RTL step, because the enable duty found no gate to add
                                                                                       outside the reasons list.
P2    A clock-path limit of 0.25 ns at slow gives about 0.16 ns at typical,  serious   The limit is derived from the typical 150 ps, 0.22 ns at slow and no  signoff ``clocks`` and
      over sign-off's 150 ps on clock pins. A gate driving eight scan flops            looser. Every clock net's driver is sized to it after the tree is     ``electrical``; ``make
      directly has about 11 fF left for wire at that limit, and the                    built, and an SRAM that moved up the tree gets a branch of its own    clock-slew`` on the grade in
      memories' lead net already reads 0.269 ns at slow with the strongest             instead of a stronger driver on the shared net. No gate drives flops  ``make signoff`` (r20)
      driver.                                                                          directly, because the smallest gate group has 12 flops.
P3    Downsizing to +0.10 ns by the flow's timing undoes the grade's wire    serious   Each pass of the power recovery is timed on sign-off's own            the stage's pass table and the
      fix: the flow read a firmware read path 0.66 ns more kindly than                 parasitics and judged by the command's ``slack``, ``electrical`` and  release run's slack (r20)
      sign-off on a weak driver with a long wire.                                      ``clocks`` checks. Drivers of nets over 300 um or 0.1 pF and of SRAM
                                                                                       inputs keep their size, and the stage stops at +0.10 ns by sign-off.
P4    A parameter that only the grade sets must live in ``rtl/``, which      serious   A change of the grade alone would be a third patch that only the      the 137 MHz ``6_final.def``
      changes the frozen inputs of the 137 MHz revisions and breaks the                grade's RTL step applies. No RTL change was made in release 1.4, and  digests of r20
      context of both existing patches.                                                the grade's layout settings are read from ``flow/grade_150.tcl``
                                                                                       alone.
P5    "No register's value changes in any cycle" is false for the measures   serious   Equality at the ports in every cycle, proved by unpaired equivalence  ``make grade-duty``; the locked
      themselves: a held input or pipeline register keeps an old value in              at the smallest boundary, and a change whose proof stays undecided    bench's reset runs
      an invalid cycle where the frame-enable function loads one. A                    is not kept. The reasons list of free-running groups is a veto. In
      register-paired proof fails, and the duty test would also gate                   release 1.4 it kept every free-running group on the free clock.
      synchronizers, the reset sequencer and SRAM enables, whose duty reads
      near zero in a workload without resets.
P6    The plan gave 807 buffers as the core tree's. They are both trees'     minor     Corrected.                                                            not applicable
      (780 on ``core_clk``).
P7    Setup repair at the tree stage rebuilt part of the firmware read       serious   Electrical repair with the 300 um wire limit runs once more after     signoff ``slack``, closing runs t5
      multiplexer onto a 446 um wire behind a single-drive NAND4. The flow             setup repair at the tree stage, in the grade.                         and t6 in r20's record
      read the layout at +0.14 ns and sign-off at -0.266 ns. Electrical
      repair, which cuts long wires, had run before the setup repair.
====  =====================================================================  ========  ====================================================================  ==================================


Release 1.5
-----------

The plan for gating the grade's idle free-running groups, which replaces the veto of release 1.4, was reviewed once, by reading, against the r20 enable-duty table, the RTL of the capture, grid, estimator, register-file and predistorter units, the equivalence set-up and the sign-off command's documentation. The flop counts and powers (1,078 flops and 7.9 mW free, 726 and 4.58 mW at most half loaded, 496 and 2.93 mW left to gate once the predistorter's groups and the kinds that stay free are taken out), the 1.28 mW that the goal needs and the gates' cost were recomputed and held. I1 to I4 are that review's findings.

====  =====================================================================  ========  ====================================================================  ==================================
Id    Failing case                                                           Severity  Fix                                                                   Covered by
====  =====================================================================  ========  ====================================================================  ==================================
I1    The unpaired proof of a memory pin register cannot pass as the jobs    serious   In the unpaired proof, each memory wrapper passes its address, data,  ``make grade-idle-eq``, unpaired
      stand. After a firmware read of a ``cap_drive`` word and a later CTRL            mask and write pins to the macro only while its enable pin is 1, in   proofs of ``tern_capture`` and
      write, the frame-enable RTL has loaded the new ``fw_index`` and                  both designs.                                                         ``tern_grid``
      ``fw_wdata`` into ``drive_addr`` and ``drive_wdata``, while the gated
      copy keeps the old word. The jobs black-box the macros, so their
      address and data pins are compared in every cycle and differ.
      ``u_grid.bank_address`` fails the same way.
I2    An enable taken from the memory enable's D term decodes                serious   Every enable is an OR of registers, with at least 0.10 ns of          ``make gate-slack`` in the grade's
      ``u_regs.address_q`` and the predistorter's output valid. r20's worst            clock-gating slack at slow on the routed extraction.                  own checks; signoff ``slack``
      path already runs from ``address_q[11]`` into the capture unit at
      +0.104 ns, and a gate's enable is checked at the gate's clock pin,
      which leads its flops by about 0.3 ns at slow, so such an enable
      misses by about 0.2 to 0.4 ns.
I3    The predistorter's 0.49-duty groups cannot join an existing gate.      serious   These groups stay free, listed as such with the measured reason, and  the reasons list in ``make
      ``sample_e`` loads on ``accept_q``, which the existing gates' enables            the budget no longer counts them.                                     grade-duty``; the locked bench's
      match only in a steady stream. After reset ``hold_valid`` is 0 while                                                                                   burst runs
      ``accept_q`` is 1, so ``sample_e`` would miss the first samples of
      every burst after a gap. They hold 0.89 mW, not 1.1 mW, and in r20 a
      gated group at that duty costs as much as a free one.
I4    A register-paired proof fails after reset for the row and tag          serious   A group is in the paired case only if its paired proof passes from    ``make grade-idle-eq``; the locked
      registers. ``issue_row`` resets to 0, so the first-row bit of                    reset. The row and tag registers took the unpaired proof, which       bench's reset runs
      ``issue_tag`` is 1 while idle and the frame-enable RTL loads it into             stayed undecided, so they stay free.
      ``row_tag[0]`` at the first edge after reset, which an enable made
      from ``issue_active`` and the valid bits misses (0.44 mW of groups).
====  =====================================================================  ========  ====================================================================  ==================================

Release 1.6
-----------

The plan for hardening the grade's RTL at 137 MHz on the 1089.60 x 1634.40 um die was reviewed once, by reading, against the released floorplan's settings and scripts, the run records r02 to r07, r18 and r21, the macro and technology LEFs and the sign-off command's documentation. The die and core sizes, the 3:2 shape, the west pin span (389.8 um) against the middle band, timing at 7.30 ns, the idle gates' gating slack, the clock root and its slew budget, and the reuse of the grade's proofs while the RTL stays the grade's were recomputed and held. Whether the passages and the narrowed column carry their nets could not be judged without a count from the netlist, which the release made first. C1 to C6 are that review's findings.

====  =====================================================================  ========  ====================================================================  ==================================
Id    Failing case                                                           Severity  Fix                                                                   Covered by
====  =====================================================================  ========  ====================================================================  ==================================
C1    The compact core holds 1,078,060 um2 in 1,722,098 um2, 62.6%, against  serious   Not changed: another outline is the derivative's purpose, and its     ``make compact-floorplan-check``
      the specification's 52% at the start, and the released floorplan                 die is the one that the planned 33,000 cells give at 52%. The         and ``compact-floorplan-bad`` in
      check (52% +/- 1, a west column of 150 um or more) fails on it. At               released levels keep the specification's outline. The plan and the    CI; the goals of the derivative's
      52% this core would hold only 498,582 um2 of standard cells against              README state the derivative's outline and utilization as its own,     sign-off run (die area and sides)
      681,151 um2.                                                                     and its floorplan check holds it to its own figures.
C2    Channels taken to 70% density would really be about 78% (grid) and     serious   Both channels keep their released heights (309.83 and 255.97 um);     overflow per channel at placement
      77% (correlation) on their open rows, since the released channels                the whole 144 um comes out of the middle band (580.52 to 436.88 um),  and global route in ``r22`` and
      already sit at about 66%. With a placement density of 0.60, about                which still holds the west pins.                                      ``r23``
      41,500 um2 of interpolator and blend logic would leave the grid
      channel through its mouth into the column.
C3    Neither fallback lowers the nets across a macro row. Moving the        serious   Remedies keep the grade's RTL byte for byte and lower the count of    ``make compact-same-rtl`` and its
      shadow set still crosses 128 coefficient nets, and registering the               crossing nets by placement: regions for the estimator and for         bad case; the count of each
      firmware's bank access still crosses its 77 nets, adds a core cycle              ``cap_rev``'s read data, and the capture row turned to face the       attempt before and after, and
      and moves ``apb_pready`` by one ``apb_pclk`` cycle in about 37% of               middle band, each counted from the netlist before and after.          overflow per channel, in ``r22``
      clock phases, so the derivative would no longer be the grade's RTL.
C4    The released west column is 202.2 um, not 150 um, so the compact       minor     The plan's table gives 202.16 and 106.16 um, and the column's nets    the net budget in the plan and in
      column loses 96 um (47%), about 200 Metal2 and 200 Metal4 tracks.                were counted against its tracks less straps and pin access before     ``r22``; overflow of the column in
                                                                                       the first placement.                                                  ``r22`` and ``r23``
C5    A strap pitch set from the 3% limit leaves the chip none, since the    minor     The pitch stays at 75.6 um, which keeps the block's drop at a small   sign-off ``ir``; ``r23``
      chip's own grid adds its drop to the block's.                                    fraction of 3%, as on the released layouts; no channel was shown to
                                                                                       need its Metal5 tracks widened.
C6    About 55% standard-cell density understated it: on the rows that the   minor     The floorplan reports the density on its open rows (57.6%), and the   the floorplan stage's
      flow leaves, density is about 58% after global placement and about               placement density (0.75) is set from it with the released grade's     ``floorplan_rows.txt``; the
      65% at the end, above a placement density of 0.60.                               headroom over its end figure.                                         placement record in ``r22``
====  =====================================================================  ========  ====================================================================  ==================================

Release 1.7
-----------

The plan for the deep-capture derivative, 1,024-row captures on three RM_IHPSG13_1P_1024x32_c2_bm_bist memories at 137 MHz on a 1334.40 x 2001.60 um die, was reviewed once, by reading, against the SRAM Liberty and LEF views and the released plan, interface document and run records. The macro area (668,992 um2), the cell estimate, the die and its 26.7% growth, the 351 um west column, the deep macro's input timing and the multicycle pair of two cycles for setup and one for hold were recomputed and held. D1 to D5 are that review's findings.

====  =====================================================================  ========  ====================================================================  ==================================
Id    Failing case                                                           Severity  Fix                                                                   Covered by
====  =====================================================================  ========  ====================================================================  ==================================
D1    The two-cycle read was counted from the pin registers' edge. Released  serious   Edges are counted at the macro: a read is the edge m at which A_MEN   the bound checker in every
      reads already span edges a to a+2, so built to those words the                   and A_REN are sampled 1, A_MEN is sampled 0 at m+1, and the read-     derivative run and ``make deep-
      1024x32 gets one macro cycle and its data arrives 0.7 to 0.9 ns late             data register, inside the memory wrapper, loads at m+2. Both          bench-bad``; sign-off timing with
      at slow. The multicycle path, the simulation model and an assertion              assertions sit on the wrapper's macro pins, and a load at m+1 is a    the multicycle paths and ``make
      counted from a would all hold.                                                   bad case that must fail.                                              deep-multicycle-report``
D2    The depth as a parameter in ``rtl/`` edits the frozen base RTL, and    serious   The depth, the read wait, ``CONFIG`` and the 4 KB decode are a patch  ``make released-rtl`` and its bad
      the grade's idle-gate patch gates the very pin registers that the                of their own (``eco/deep_capture.patch``), applied to a copy after    case in ``make signoff`` and CI;
      deep change widens, so the grade and the compact derivative could no             the rounding and frame-enable patches. ``make released-rtl`` fails    the five released digests in the
      longer be rebuilt as released.                                                   on a changed byte of ``rtl/`` or of a released patch.                 release run
D3    The middle band is about 369 um, not 390 um, so the 389.8 um west pin  minor     The core is 523 whole rows (1976.94 um) and the band is derived from  the floorplan check, the west pin
      group overhangs it, and 1,977.48 um is not a whole number of 3.78 um             it (366.62 um). The pin group overhangs it by about 12 um at each     page checked against the LEF
      rows.                                                                            end into the column beside the macro rows, which holds no macro.
D4    Moving ``cap_rev`` beside ``cap_drive`` cannot be built, since three   minor     The first alternative is dropped. The capture row faces the middle    the floorplan record ``r25``,
      416.64 um macros leave 64 um of the core, and the default orientation            band (MX) first, and facing the correlation channel (R0) is the       overflow per channel
      of the capture row was unclear.                                                  alternative, judged by the net count and at global routing.
D5    The Liberty gives 7.14 to 7.45 ns from clock to data out at slow, not  minor     The table gives the Liberty range. The two-cycle read is chosen on    sign-off timing of the read paths,
      7.25 to 7.39 ns, and a single-cycle read with a memory clock lead of             cost, since such a lead takes the memories' clocks off almost the     the closure record ``r26``
      about 1.1 to 1.4 ns is not impossible.                                           whole tree and leaves 0.1 to 0.3 ns that rests on the tree.
====  =====================================================================  ========  ====================================================================  ==================================
