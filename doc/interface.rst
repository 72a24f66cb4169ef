Tern-DPD interface
==================

Tern-DPD predistorts the transmit samples of one chain. Samples enter on ``tx_in_*``, leave on ``pa_out_*``, and the two coupler streams feed the reflection estimator and the capture memories. Firmware controls the block over APB. This document gives what is seen at the ports and in the registers, fully enough to verify the block from it. The arithmetic is in the plan (:doc:`plan`), which this document follows.

All stream ports are sampled on the rising edge of ``core_clk``. When we say that a signal is "sampled at edge n", we mean the value on the pin just before rising edge n. An output register that takes a value at edge n is therefore sampled by the receiver at edge n+1. Complex values are packed with the real (I) part in the upper half of the word and the imaginary (Q) part in the lower half.

Ports
-----

Every input has its register at the pin and every output comes from a register.

==================  =====  =====  ==========  ================================================
Port                Dir    Width  Clock       Function
==================  =====  =====  ==========  ================================================
core_clk            in     1                  core clock, 137 MHz (150 MHz in the grade)
core_rst_n          in     1      async       core reset, active low
apb_pclk            in     1                  APB clock, 50 MHz, asynchronous to core_clk
apb_presetn         in     1      async       APB reset, active low
tx_in_valid         in     1      core_clk    transmit sample valid
tx_in_data          in     32     core_clk    transmit sample {I, Q}, Q1.15 each
frame_strobe        in     1      core_clk    frame boundary, loads the active coefficient set
fwd_obs_valid       in     1      core_clk    forward-coupler sample valid
fwd_obs_data        in     24     core_clk    forward-coupler sample {I, Q}, Q1.11 each
rev_obs_valid       in     1      core_clk    reverse-coupler sample valid
rev_obs_data        in     24     core_clk    reverse-coupler sample {I, Q}, Q1.11 each
pa_out_valid        out    1      core_clk    PA drive sample valid
pa_out_data         out    32     core_clk    PA drive sample {I, Q}, Q1.15 each
apb_psel            in     1      apb_pclk    APB select
apb_penable         in     1      apb_pclk    APB enable
apb_pwrite          in     1      apb_pclk    APB direction
apb_paddr           in     16     apb_pclk    APB byte address
apb_pwdata          in     32     apb_pclk    APB write data
apb_prdata          out    32     apb_pclk    APB read data
apb_pready          out    1      apb_pclk    APB ready
apb_pslverr         out    1      apb_pclk    APB error
irq                 out    1      apb_pclk    interrupt, active high
scan_en             in     1                  scan shift enable, 0 in functional mode
test_mode           in     1                  test mode, 0 in functional mode
scan_in             in     8                  scan chain inputs
scan_out            out    8                  scan chain outputs
==================  =====  =====  ==========  ================================================

``pa_out_data`` keeps its last value while ``pa_out_valid`` is 0, and a core reset clears it to 0. ``irq`` is registered in the ``apb_pclk`` domain.

Transmit path
-------------

A sample is accepted at edge n when ``tx_in_valid`` is sampled 1 at edge n and no sample was accepted at edge n-1. The predistorter takes one sample every second cycle at most. A valid in the cycle right after an accepted sample is dropped and sets ``STATUS.FPD_OVERRUN``. A dropped sample does not count as accepted, so a sample at edge n+2 is accepted again.

A sample accepted at edge n appears on the output with ``pa_out_valid`` sampled 1 at edge n+L, where L = 2 * ``NUM_ORDERS`` + 7. The delay is the same for every sample, with or without gaps between samples, and with the predistorter enabled or bypassed.

======================  =====  =====  =====
``NUM_ORDERS``          2      3      4
======================  =====  =====  =====
latency L (cycles)      11     13     15
coefficients K          4      6      8
======================  =====  =====  =====

The block is built with ``NUM_ORDERS`` = 2, and ``CONFIG`` reports the value.

With the predistorter off (``CTRL.FPD_EN`` = 0, applied as Predistorter enable gives) the output is the accepted input, unchanged. With it on, the output is the memory polynomial of the plan over the accepted sample and the previously accepted one, computed with the active coefficient set. The previous sample is 0 after a core reset.

Coefficient sets and the frame strobe
-------------------------------------

The grid unit interpolates into a working set. When an interpolation completes, the working set is copied whole into the shadow set, and the frame strobe loads the shadow set into the active set that the predistorter uses. All three reset to the identity set (coefficient 0 equal to 1.0, all others 0), so a block that has never interpolated passes samples through unchanged.

A load never splits a sample: every sample is computed with one set.

* If ``frame_strobe`` is sampled 1 at edge f and no interpolation runs, samples accepted at edge f+2 or later use the shadow set as it stood at edge f+1. Samples accepted at edge f+1 or earlier do not.
* If an interpolation runs at edge f+1, the load is held. An interpolation runs from the edge after its start event is registered (i+1 for an estimate issued at edge i) up to and including its completion edge c. A strobe sampled at the same edge as the estimate's issue (f = i) therefore finds it running. When the interpolation completes and the shadow set is updated at edge c, samples accepted at edge c+1 or later use the new set.
* If the running interpolation is aborted at edge a (a new estimate or an ``INTERPOLATE`` command restarts it), the held load is made at once with the shadow set as it stands, which is the last complete set. Samples accepted at edge a+1 or later use it. The restarted interpolation's result waits for the next strobe. A held load therefore waits for one interpolation at most. The abort edge a is the first edge at which the restarted interpolation runs, i + 1 for an estimate issued at edge i, and the restarted interpolation completes at a + K + 5. An interpolation that completes at a is not aborted. A strobe sampled at a - 1 joins a load held until a, or with none held is held for the new interpolation.
* A strobe while a load is already held has no further effect.

Predistorter enable
-------------------

``CTRL.FPD_EN`` turns the predistorter on. ``CTRL`` reads the bit back as written in every revision, but the edge from which samples use it depends on the revision (see Write-back rounding for the list).

In the base and rounding revisions the bit acts at once. A sample accepted at edge n uses the new value if the APB transfer that wrote it ended before edge n, and the old value if the transfer's setup phase started after edge n. A sample in between may use either, and once one sample has used the new value every later one does.

In the frame-enable revision the enable is loaded together with the active set, by every load that a frame strobe makes, so the predistorter switches on or off only where a set starts and never within a frame. Each load takes ``FPD_EN`` as it stands at that moment, also when the shadow set is unchanged since the last load. A write is compared with one edge of the load:

=======================================  ======================  ===================================
Load                                     Write compared with     First sample with the loaded enable
=======================================  ======================  ===================================
strobe sampled at f, no interpolation    edge f                  accepted at f+2
running at f+1
held, made as the interpolation          edge c                  accepted at c+1
completes at edge c
held, made at an abort at edge a         edge a                  accepted at a+1
=======================================  ======================  ===================================

A write whose transfer ended before that edge is taken by the load. One whose setup phase starts after the edge waits for the next load. A write in between is taken by one of the two, and the enable then switches exactly at that load and not between them. The transfer ends at the ``apb_pclk`` edge at which ``PREADY`` is sampled 1, and the setup phase starts at the ``apb_pclk`` edge after which ``PSEL`` is 1 and ``PENABLE`` is 0.

A strobe whose load is held therefore switches the enable only when the held load is made, with ``FPD_EN`` as it stands then. A second strobe while the load is held adds nothing, as for the set. For example, firmware that writes ``FPD_EN`` = 1 and receives ``PREADY`` before the edge of a strobe that finds an interpolation running sees the predistorter come on with the interpolated set, from the first sample accepted at c+1.

A core reset clears ``FPD_EN`` and the enable, so the predistorter stays off until the first load after the reset that takes a 1. Until that load the active set is the identity set, with which the output equals the input whether the predistorter is on or off.

Reflection estimate
-------------------

A pair of coupler samples is taken at edge n when ``fwd_obs_valid`` and ``rev_obs_valid`` are both sampled 1 at edge n and no pair was taken at edge n-1. A pair in the cycle right after a taken pair is dropped and sets ``STATUS.OBS_OVERRUN``. A valid on one stream alone sets ``STATUS.OBS_UNPAIRED``, and that sample is used nowhere. Taken pairs feed both the estimator and the capture.

While ``CTRL.EST_EN`` is 1 the estimator sums windows of 2^W taken pairs, back to back, starting with the first pair taken after ``EST_EN`` rises. W is ``CTRL.WINDOW``, read when the first pair of each window is taken (values below 6 act as 6, values above 12 act as 12). Clearing ``EST_EN`` discards the partial window.

At the end of a window whose forward power P is at or below ``EST_FLOOR``, no estimate is issued, the filter keeps its state and ``STATUS.EST_LOW_POWER`` is set. A window is compared with ``EST_FLOOR`` as it stands at its end and filtered with ``SMOOTH`` as it stands at its issue edge. Otherwise the estimate for a window whose last pair was sampled at edge w is issued at edge w+24 exactly. At that edge the ``EST`` register changes, ``STATUS.EST_NEW`` is set, and the grid unit starts an interpolation. The estimate codes are 4096 per grid step (43,691 codes per unit reflection), clamped to the grid square of plus or minus 16,384 codes.

Grid unit
---------

An interpolation started by an estimate issued at edge i updates the shadow set at edge c = i + K + 6 (10 cycles at ``NUM_ORDERS`` = 2, 14 at 4). The specification's limit on c - i is 17 cycles. A firmware access uses the banks for one cycle and never delays an interpolation.

The unit runs one job at a time. The table gives what happens when requests meet.

=====================================  ===========================================================================
Meeting                                Outcome
=====================================  ===========================================================================
estimate during an interpolation       the interpolation is aborted and restarts at once at the new estimate
``INTERPOLATE`` during an              the same as an estimate: abort and restart at the current estimate
interpolation
estimate during a write-back           the estimate waits; the interpolation that ends the write-back uses it, and
                                       the 17-cycle limit counts from the end of the write-back
``INTERPOLATE`` during a write-back    ignored, because an interpolation follows the write-back
``BLEND`` during an interpolation or   the write-back waits until the interpolation has completed (or been
while a load is held                   replaced and completed) and the held load has been made, then starts
``BLEND`` while a write-back waits or  ignored
runs
frame strobe during an interpolation   the load is held (see above)
frame strobe during a write-back       the load is made at once from the shadow set, which is complete
firmware grid access during an         the APB transfer waits (``PREADY`` low) until the unit is idle, then the
interpolation or write-back            access is done alone
firmware grid access while a           the write-back goes first, and the access waits until the unit is idle
write-back waits
=====================================  ===========================================================================

A write-back blends the solution ``SOL[k]`` into the four grid points around ``BLEND_POS`` by their interpolation weights, with the gain ``BLEND_GAIN``, one coefficient after another. How the blended value is reduced to 16 bits depends on the revision (see below). At the end ``STATUS.BLEND_DONE`` is set and an interpolation at the current estimate starts. A write-back that starts at edge s (the edge at which ``BLEND`` acts, or the completion edge of the interpolation it waited for) ends at s + 10K + 1, and its interpolation starts there as for an estimate issued at that edge. It is an ordinary interpolation: ``BLEND_BUSY`` is 0, and the meetings table applies to it. While a write-back waits or runs (``STATUS.BLEND_BUSY``), writes to ``SOL``, ``BLEND_POS`` and ``BLEND_GAIN`` end with ``PSLVERR`` and change nothing, so the blend always uses the values it was started with.

A core reset during a write-back stops it between memory writes. Each grid word then holds its old or its new value, but the four corners of a coefficient, and the coefficients of a point, can be left partly blended. ``BLEND_DONE`` stays 0, and firmware should rewrite the four points of ``BLEND_POS``.

Write-back rounding
~~~~~~~~~~~~~~~~~~~

The block exists in three revisions, and ``CONFIG[31:16]`` reads which one it is. The 150 MHz grade has the frame-enable revision's function, registers and timing in cycles, and reads 0x0003 as that revision does. The base and rounding revisions differ only here. The frame-enable revision stores coefficients as the rounding revision does and differs from it only in when ``CTRL.FPD_EN`` acts (see Predistorter enable). The blended value is the 35-bit ``full`` of the plan, in which bit 15 is the stored coefficient's least significant bit.

============  ========  ===================================================================================  =====================
Revision      CONFIG    Stored coefficient                                                                   ``FPD_EN`` acts
============  ========  ===================================================================================  =====================
base          0x0001    ``full[30:15]``, truncated toward minus infinity, and a result beyond 16 bits wraps  at once
rounding      0x0002    ``full / 2^15`` rounded to nearest with ties to even, then saturated to              at once
                        [-32768, +32767]
frame-enable  0x0003    as in the rounding revision                                                          at the next set load
============  ========  ===================================================================================  =====================

The I and Q parts are rounded and saturated alone. A tie (``full[14:0]`` = 0x4000) rounds up when ``full[15]`` is 1 and down when it is 0, so the stored value is even. Both limits are the full 16-bit range of the Q2.14 format, so the negative limit is -32768 (-2.0) and not -32767. Some examples, with ``full`` written as the value of ``full / 2^15``:

=============  ==========  =================
full / 2^15    base        rounding
=============  ==========  =================
5.5            5           6
4.5            4           4
4.5 + 2^-15    4           5
4.5 - 2^-15    4           4
-4.5           -5          -4
-5.5           -6          -6
32767.5        32767       32767, saturated
-32768.5       32767       -32768
40000.0        -25536      32767, saturated
-40000.0       25536       -32768, saturated
=============  ==========  =================

A blend can leave the 16-bit range when ``BLEND_GAIN`` is above 1.0, because the new value then overshoots the solution, or when rounding carries a value of 32767.5 or more upward. A value of -32768.5 is a tie whose floor, -32769, is odd, so it rounds up to -32768 and does not saturate.

In the rounding and frame-enable revisions ``STATUS.WB_SAT`` is set by every write-back word whose I or Q part saturated. It is sticky like the other status bits, so firmware clears it by writing 1 to ``STATUS[6]``, and ``IRQ_EN[6]`` takes it into ``irq``. A word that did not saturate leaves the bit as it was. The bit is set two core cycles after the saturated word is loaded into the bank's write-data register, one cycle after the word is written into the grid memory. A clearing write and a saturating word that set the bit in the same cycle leave it set, as for every sticky bit. A ``STATUS`` read that is served in the cycle in which the bit is set returns the old value, and every later read returns 1. For the last word of a write-back ``WB_SAT`` is set one core cycle after ``BLEND_DONE``, so the read in which firmware first sees ``BLEND_DONE`` may still show ``WB_SAT`` = 0 for that word. Firmware reads ``STATUS`` once more before it takes the flag of a completed write-back. Clearing needs a 1 written to the bit, so a flag set between a read and the clearing write of other bits is never lost.

In the base revision ``WB_SAT`` reads 0 and ignores writes.

Capture and correlation
-----------------------

A ``CAPTURE`` command starts a capture at once, or with ``CTRL.CAP_ON_STROBE`` = 1 arms it for the next frame strobe. At the start the current estimate is latched. The capture stores 256 PA drive samples seen on ``pa_out`` in ``cap_drive``, starting with the one that leaves the output register in the cycle of the start. An armed capture starts in the cycle after the edge f at which the strobe is sampled, so d0 is the first edge from f + 1 on at which ``pa_out_valid`` is sampled 1. If d0 is the edge at which the receiver samples the first stored drive sample, the capture stores in ``cap_fwd`` and ``cap_rev`` 256 taken pairs, starting with the first pair sampled at edge d0 + ``CAP_LAG`` or later (edge p0). The lag counts core cycles. ``CAP_LAG`` is read at d0.

Rows are paired by time, so both streams must keep the full rate once they have started: drive samples at d0, d0 + 2, d0 + 4 and so on, and pairs at p0, p0 + 2 and so on. A missing or extra sample in either stream ends the capture at once with ``STATUS.CAP_GAP`` and without ``CAP_DONE``. A pair dropped by the overrun rule is not a sample of the capture. Gaps before d0 and before p0 are allowed. The capture ends with ``STATUS.CAP_DONE`` when both memories hold 256 entries. ``CAPTURE_ABORT`` stops a running or armed capture without ``CAP_DONE``. In both cases the memories keep what was written. Rows sampled up to two edges after a break, or after ``CAPTURE_ABORT`` acts, may still be written.

A ``CORRELATE`` command accumulates the normal equations over the 256 stored rows into the normal-equation memory, starting from zero, or with ``CTRL.CORR_ADD`` = 1 from the previous contents. At its start ``CAP_POS`` takes the estimate latched by the capture. With ``CORR_ADD`` = 1, a new ``CAP_POS`` in another grid cell than the previous one sets ``STATUS.CAP_CELL_MISMATCH``. The first correlation after a core reset has no previous position and sets no mismatch. The end sets ``STATUS.CORR_DONE``. A correlation takes (K(K+1)/2 + K) * 256 + ``NUM_ORDERS`` + 10 cycles, 3,596 at ``NUM_ORDERS`` = 2.

The blend does not use ``CAP_POS``. Firmware reads ``CAP_POS`` with the normal equations it solves, and writes the position of that solution into ``BLEND_POS`` with the solution, so a later capture or correlation cannot move a pending blend to another cell.

=====================================  =============================================================
Meeting                                Outcome
=====================================  =============================================================
``CAPTURE`` while a capture runs or    refused, ``STATUS.CAP_REFUSED``
is armed, or a correlation runs
``CORRELATE`` while a capture runs     refused, ``STATUS.CAP_REFUSED``
or is armed, or a correlation runs
firmware access to a capture memory    ``PSLVERR``, no effect
while a capture or correlation runs
firmware access to the normal-         ``PSLVERR``, no effect
equation memory while a correlation
runs
=====================================  =============================================================

Registers
---------

Registers are 32 bits wide and accessed as whole words. Reserved bits read 0 and ignore writes.

=========  ==============  =========  =======================================================================================
Address    Name            Access     Contents (reset value)
=========  ==============  =========  =======================================================================================
0x0000     CTRL            RW         [0] FPD_EN (0), [1] EST_EN (0), [7:4] WINDOW (8), [10:8] SMOOTH (2),
                                      [11] CORR_ADD (0), [15:12] CORR_SHIFT (0), [16] CAP_ON_STROBE (0)
0x0004     CMD             W          [0] CAPTURE, [1] CAPTURE_ABORT, [2] CORRELATE, [3] INTERPOLATE,
                                      [4] BLEND; write 1 to act, reads 0
0x0008     STATUS          R, W1C     sticky bits [12:0] (0) and live bits [19:16], see below
0x000C     IRQ_EN          RW         [12:0] (0)
0x0010     EST             R          {re, im} of the current estimate (0)
0x0014     EST_FLOOR       RW         [31:0] (0x0000_0100)
0x0018     CAP_LAG         RW         [11:0] lag in core cycles (0)
0x001C     CAP_POS         R          {re, im} estimate of the last correlated capture (0)
0x0020     BLEND_POS       RW         {re, im} position of the next blend (0)
0x0024     CONFIG          R          [2:0] NUM_ORDERS, [7:4] K, [31:16] revision (0x0001 to 0x0003, see Write-back rounding)
0x0100+4k  SOL[k]          RW         {I, Q} solution coefficient k, k = 0 to 7 (0); k >= K reads 0
0x0140     BLEND_GAIN      RW         [15:0] Q1.15 (0)
0x1000     grid            RW         word (r * 9 + c) * 8 + k, {I, Q}; points 0 to 80
0x2000     cap_drive       RW         word i = 0 to 255, {I, Q}
0x2400     cap_fwd         RW         word i, [23:0] {I, Q}
0x2800     cap_rev         RW         word i, [23:0] {I, Q}
0x3000     normal eq.      RW         entry e = 0 to 63 at 0x3000 + 8e (I) and 0x3004 + 8e (Q)
=========  ==============  =========  =======================================================================================

A ``CMD`` write with more than one of its bits set ends with ``PSLVERR`` and does nothing.

STATUS bits:

====  ==================  ======  ======================================================================================
Bit   Name                Kind    Set by
====  ==================  ======  ======================================================================================
0     FPD_OVERRUN         sticky  a transmit valid right after an accepted sample
1     OBS_UNPAIRED        sticky  a coupler valid on one stream alone
2     OBS_OVERRUN         sticky  a pair right after a taken pair
3     EST_LOW_POWER       sticky  a window at or below the floor
4     EST_NEW             sticky  an issued estimate
5     CAP_REFUSED         sticky  a refused ``CAPTURE`` or ``CORRELATE``
6     WB_SAT              sticky  a saturated write-back word (rounding and frame-enable revisions, reads 0 in the base)
7     CAP_CELL_MISMATCH   sticky  an added correlation in another grid cell
8     CAP_DONE            sticky  a completed capture
9     CORR_DONE           sticky  a completed correlation
10    BLEND_DONE          sticky  a completed write-back
11    INTERP_DONE         sticky  a completed interpolation
12    CAP_GAP             sticky  a capture ended by a break in a stream's cadence
16    CAP_BUSY            live    a capture runs or is armed
17    CORR_BUSY           live    a correlation runs
18    GRID_BUSY           live    an interpolation or write-back runs or waits, or a load is held
19    BLEND_BUSY          live    a write-back waits or runs
====  ==================  ======  ======================================================================================

Writing 1 to a sticky bit clears it. If hardware sets a bit in the same cycle, the bit stays set. ``irq`` is the OR of ``STATUS[12:0]`` and ``IRQ_EN``, and follows within a few ``apb_pclk`` cycles.

APB transfers
-------------

A transfer is taken in its setup phase. The bridge inserts wait states while the request crosses into the core domain and the answer crosses back. At the functional clocks a register transfer has 4 or 5 wait states and an idle grid access 5 to 7, by the phase of the two clocks, and more when the ``core_clk`` period is closer to the ``apb_pclk`` period (up to 8 and 13 at equal periods). Grid accesses can wait longer while the grid unit is busy. A transfer ends with ``PSLVERR`` in these cases, and then has no effect unless noted:

* an address whose two low bits are not 0, an unmapped address, or a grid point of 81 or more;
* a capture-memory access while a capture runs or is armed, or a correlation runs, and a normal-equation access while a correlation runs;
* a ``CMD`` write with more than one bit set;
* a write to ``SOL``, ``BLEND_POS`` or ``BLEND_GAIN`` while a write-back waits or runs;
* the core is in reset, or enters reset during the transfer. A write that ends so may still have landed, because an access that the core has started always completes.

Writes to read-only registers end without error and change nothing.

Resets
------

Both resets are active low. ``apb_presetn`` is asserted asynchronously and released through a two-stage synchronizer. Both edges of ``core_rst_n`` are synchronized into the core. There the first effect of a reset is that every memory enable is turned off and no new stream sample, APB request or memory access is started. Two cycles later the rest of the core is cleared. Because the memories are stopped first, a write in progress lands whole or not at all. In test mode both synchronizers are bypassed.

The bridge learns that the core is in reset through four ``apb_pclk`` synchronizer stages, which have no reset of their own, and from then on ends every transfer with ``PSLVERR``. The flag sets 3 to 4 ``apb_pclk`` periods after ``core_rst_n`` falls and clears 3 to 4 periods after it rises.

==============  ============================================================  ===========================================
Reset           Minimum low time                                              Why
==============  ============================================================  ===========================================
core_rst_n      8 ``apb_pclk`` periods plus 8 ``core_clk`` periods            the bridge must see the reset and drop its
                (218 ns at the functional clocks)                             request, and the core must see the request
                                                                              low before it leaves reset
apb_presetn     4 ``apb_pclk`` periods plus 8 ``core_clk`` periods            the core must drop an unserved request and
                (138 ns at the functional clocks)                             clear a pending acknowledge before the
                                                                              bridge can start again
==============  ============================================================  ===========================================

Both clocks must run while a reset is asserted.

A core reset alone returns every core register to its reset value. The coefficient sets return to the identity set, the estimate to 0, and a capture, correlation, interpolation or write-back stops. Memory contents are kept. No stream sample is accepted and ``pa_out_valid`` stays 0 during the reset. After the internal reset releases, samples are accepted from the first edge on. An APB transfer ends with ``PSLVERR`` once the bridge has seen the reset, and a transfer that the core had already served may still end without error.

An APB reset alone returns the bridge to idle. ``PREADY`` and ``PSLVERR`` stay 0 until its synchronizer releases. The core drops a request it has not started, finishes one it has started, and is otherwise unchanged. A transfer may start in the first cycle after the release, and a transfer whose setup phase fell inside the reset is taken in its access phase. A transfer that the master holds through the reset acts once: if the core served it before the reset, it ends after the release with that service's response and read data.

The edges of a core reset, counted from the first edge r at which ``core_rst_n`` is sampled low (one edge later if the synchronizer resolves late):

==========================================  =========================
Event                                       Edge
==========================================  =========================
last sample that can be accepted            r + 1
memory enables off, no new access           r + 3
internal reset asserted                     r + 5
``pa_out_valid`` last sampled 1             r + 5 or earlier
==========================================  =========================

After ``core_rst_n`` rises and is first sampled high at edge s, the internal reset releases at edge s + 3, and a sample presented at edge s + 3 or later is accepted. An APB transfer ends with ``PSLVERR`` until the flag clears, 3 to 4 ``apb_pclk`` periods after the rise. The block must be run with a ``core_clk`` period no longer than the ``apb_pclk`` period, so that the flag clears only after the core is out of reset.

Deep-capture derivative
-----------------------

The deep-capture derivative ``tern_dpd_deep`` has the frame-enable revision's function, registers and timing in cycles, and reads revision 0x0003. Its captures hold 1,024 rows instead of 256. Everything in this section applies to the derivative alone, and every other section applies to it unchanged.

A capture stores 1,024 drive samples in ``cap_drive`` and 1,024 taken pairs in ``cap_fwd`` and ``cap_rev``, with the start, lag, cadence, gap and abort rules of `Capture and correlation`_. It ends with ``STATUS.CAP_DONE`` when both memories hold 1,024 entries, so an uninterrupted capture with ``CAP_LAG`` = L lasts about 2,048 + L core cycles.

A correlation accumulates each entry over rows 0 to 1023 in that order, with the same products and the same saturation to 32 bits after ``CORR_SHIFT`` at every row. Four times as many rows give sums about four times larger, so firmware raises ``CORR_SHIFT`` by two to keep the scale of a 256-row correlation. The entries and their places in the normal-equation memory are unchanged. A correlation takes (K(K+1)/2 + K) * 1024 + ``NUM_ORDERS`` + 11 cycles, 14,349 at ``NUM_ORDERS`` = 2. The count holds for an even number of entries K(K+1)/2 + K, which ``NUM_ORDERS`` = 2 gives.

``CONFIG[11:8]`` gives the capture depth as 256 << ``CONFIG[11:8]``. It reads 2 in the derivative and 0 in every other revision.

====================  ======  ====================================================================
Address               Name    Contents
====================  ======  ====================================================================
0x2000, 0x2400,       as      words 0 to 255 of ``cap_drive``, ``cap_fwd`` and ``cap_rev``
0x2800                above
0x4000                        ``cap_drive`` word i = 0 to 1023, {I, Q}
0x5000                        ``cap_fwd`` word i = 0 to 1023, [23:0] {I, Q}
0x6000                        ``cap_rev`` word i = 0 to 1023, [23:0] {I, Q}
====================  ======  ====================================================================

The released windows stay and reach the first 256 words of each capture memory, so firmware written for 256-row captures runs unchanged apart from ``CORR_SHIFT``. An address from 0x7000 up is unmapped and ends with ``PSLVERR``, as before. The refusal rules of the capture windows apply to all six.

A capture memory takes two core cycles to return read data, so a firmware read of a capture memory reaches the APB side one core cycle later than in the other revisions. Writes and every other access keep their timing. At APB this adds at most one ``apb_pclk`` wait state.

Each capture memory is enabled at most every second core edge, because a read occupies it for two. The engine keeps this rule by itself. A capture writes each memory at most every second edge under the cadence rule, and a correlation reads a row of the drive and forward memories once for two entries, one read every second edge. Firmware and the engine never meet on a capture memory, because an access while a capture runs or is armed, or a correlation runs, ends with ``PSLVERR`` without touching the memory, and a command that starts a capture or correlation can only be written after the previous access has ended.
