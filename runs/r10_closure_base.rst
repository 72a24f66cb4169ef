Sign-off run ``tern_dpd`` (verdict OPEN) judged ``build/tern_dpd/6_final.def`` with sha256 4b3d56abf3c6. The flow figures are from ``build/tern_dpd``.

Timing
------

Each table holds the five worst paths of one mode and check, taken from the sign-off report that lists the five worst of each path group. The asynchronous group (reset recovery and removal) is left out. Depth counts the cells between startpoint and endpoint, and the units are the top-level instances named on the path.

Func setup at slow_1p08V_125C, from ``timing/func/slow_1p08V_125C/setup.rpt``:

===================================================  ====================================================  ========  ==========  =====  ======================
Start                                                End                                                   Group     Slack (ns)  Depth  Units
===================================================  ====================================================  ========  ==========  =====  ======================
``u_regs.wdata_q[16]$_DFF_P_``                       ``u_cap.drive_wdata[16]$_DFF_P_``                     core_clk  +0.587      4      u_regs to u_cap
``u_cap.u_mem_fwd.u_macro``                          ``u_cap.fwd_q[16]$_DFF_PP0_``                         core_clk  +0.600      2      u_cap
``u_core_reset.block_q$_DFF_P_``                     ``u_grid.u_blend.g_write_data[1].data_q[4]$_DFF_P_``  core_clk  +0.660      15     u_core_reset to u_grid
``u_grid.u_interp.g_part[1].row_span[6]$_DFF_PP0_``  ``u_grid.u_interp.shadow[127]$_DFF_PP0_``             core_clk  +0.670      27     u_grid
``u_cap.u_mem_rev.u_macro``                          ``u_cap.rev_q[14]$_DFF_PP0_``                         core_clk  +0.677      1      u_cap
===================================================  ====================================================  ========  ==========  =====  ======================

The worst path takes 5.847 ns from the launch to ``u_cap.drive_wdata[16]$_DFF_P_/D`` over 4 cells, and ``u_regs.wdata_q[16]$_DFF_P_/Q`` (sg13g2_sdfrbpq_1) is its largest step with 1.463 ns. The capture clock is 0.166 ns earlier than the launch clock, and setup time, uncertainty and pessimism removal take 0.700 ns of the 7.300 ns.

Shift setup at slow_1p08V_125C, from ``timing/shift/slow_1p08V_125C/setup.rpt``:

==============================  =======================================  ==========  ==========  =====  ===============
Start                           End                                      Group       Slack (ns)  Depth  Units
==============================  =======================================  ==========  ==========  =====  ===============
``u_regs.ack_err_q$_DFF_P_``    ``u_apb.pslverr_q$_DFF_PP0_``            path delay  +5.398      2      u_regs to u_apb
``u_apb.wdata_q[3]$_DFF_P_``    ``u_regs.wdata_q[3]$_DFF_P_``            path delay  +5.418      0      u_apb to u_regs
``u_apb.address_q[9]$_DFF_P_``  ``u_regs.address_q[9]$_DFF_P_``          path delay  +5.591      0      u_apb to u_regs
``u_regs.irq_q$_DFF_PP0_``      ``u_apb.u_irq_sync.stage[0]$_DFF_PP0_``  path delay  +5.817      0      u_regs to u_apb
``u_apb.address_q[3]$_DFF_P_``  ``u_regs.address_q[3]$_DFF_P_``          path delay  +5.837      0      u_apb to u_regs
==============================  =======================================  ==========  ==========  =====  ===============

The worst path takes 1.570 ns from the launch to ``u_apb.pslverr_q$_DFF_PP0_/D`` over 2 cells, and ``u_regs.ack_err_q$_DFF_P_/Q`` (sg13g2_sdfrbpq_1) is its largest step with 1.126 ns. It is timed from the launch pin against the 7.300 ns of its max_delay, without clock latency, and setup time, uncertainty and pessimism removal take 0.332 ns of the 7.300 ns.

Func hold at fast_1p32V_m40C, from ``timing/func/fast_1p32V_m40C/hold.rpt``:

==================  =============================  ========  ==========  =====  =============
Start               End                            Group     Slack (ns)  Depth  Units
==================  =============================  ========  ==========  =====  =============
``apb_pwdata[24]``  ``u_apb.wdata_q[24]$_DFF_P_``  apb_pclk  +0.091      2      port to u_apb
``apb_pwdata[25]``  ``u_apb.wdata_q[25]$_DFF_P_``  apb_pclk  +0.092      2      port to u_apb
``apb_pwdata[27]``  ``u_apb.wdata_q[27]$_DFF_P_``  apb_pclk  +0.092      2      port to u_apb
``apb_pwdata[21]``  ``u_apb.wdata_q[21]$_DFF_P_``  apb_pclk  +0.092      2      port to u_apb
``apb_pwdata[22]``  ``u_apb.wdata_q[22]$_DFF_P_``  apb_pclk  +0.092      2      port to u_apb
==================  =============================  ========  ==========  =====  =============

The worst path takes 0.083 ns from the launch to ``u_apb.wdata_q[24]$_DFF_P_/D`` over 2 cells, and ``port_apb_pwdata_24__buffer/X`` (sg13g2_buf_4) is its largest step with 0.041 ns. The capture clock is 0.036 ns later than the launch clock, and hold time, uncertainty and pessimism removal move the required time by -0.044 ns.

Shift hold at fast_1p32V_m40C, from ``timing/shift/fast_1p32V_m40C/hold.rpt``:

==================  =============================  ========  ==========  =====  =============
Start               End                            Group     Slack (ns)  Depth  Units
==================  =============================  ========  ==========  =====  =============
``apb_pwdata[24]``  ``u_apb.wdata_q[24]$_DFF_P_``  apb_pclk  +0.091      2      port to u_apb
``apb_pwdata[25]``  ``u_apb.wdata_q[25]$_DFF_P_``  apb_pclk  +0.092      2      port to u_apb
``apb_pwdata[27]``  ``u_apb.wdata_q[27]$_DFF_P_``  apb_pclk  +0.092      2      port to u_apb
``apb_pwdata[21]``  ``u_apb.wdata_q[21]$_DFF_P_``  apb_pclk  +0.092      2      port to u_apb
``apb_pwdata[22]``  ``u_apb.wdata_q[22]$_DFF_P_``  apb_pclk  +0.092      2      port to u_apb
==================  =============================  ========  ==========  =====  =============

The worst path takes 0.083 ns from the launch to ``u_apb.wdata_q[24]$_DFF_P_/D`` over 2 cells, and ``port_apb_pwdata_24__buffer/X`` (sg13g2_buf_4) is its largest step with 0.041 ns. The capture clock is 0.036 ns later than the launch clock, and hold time, uncertainty and pessimism removal move the required time by -0.044 ns.

The cap_rev read data (``u_cap.u_mem_rev.u_macro`` to ``u_cap.rev_q``) and the firmware read buses (``u_grid.fw_rdata`` and ``u_cap.fw_rdata`` to ``u_regs.ack_rdata_q``) among the listed paths, with their worst slack from the sign-off's slack list of every endpoint (``sta.tsv`` beside each report). That list keeps only the worst path of each endpoint, so where other paths set a group's endpoints it bounds the group's slack from below.

===================  =================  ======  ================  =========================================================================================================================
Group                Check              Listed  Worst slack (ns)  Note
===================  =================  ======  ================  =========================================================================================================================
cap_rev read data    func setup, slow   1 of 5  0.678             to ``u_cap.rev_q[14]$_DFF_PP0_``
firmware read buses  func setup, slow   0 of 5  at least 0.935    no endpoint's worst path starts here, the endpoints' worst paths start at ``u_regs.address_q``, ``u_regs.grid_pending_q``
cap_rev read data    shift setup, slow  0 of 5  33.378            to ``u_cap.rev_q[14]$_DFF_PP0_``
firmware read buses  shift setup, slow  0 of 5  at least 33.635   no endpoint's worst path starts here, the endpoints' worst paths start at ``u_regs.address_q``, ``u_regs.grid_pending_q``
cap_rev read data    func hold, fast    0 of 5  1.839             to ``u_cap.rev_q[23]$_DFF_PP0_``
firmware read buses  func hold, fast    0 of 5  0.197 to 0.399    worst at ``u_regs.ack_rdata_q[30]$_DFF_P_``, and a worse endpoint of the group has its worst path from elsewhere
cap_rev read data    shift hold, fast   0 of 5  1.839             to ``u_cap.rev_q[23]$_DFF_PP0_``
firmware read buses  shift hold, fast   0 of 5  0.197 to 0.399    worst at ``u_regs.ack_rdata_q[30]$_DFF_P_``, and a worse endpoint of the group has its worst path from elsewhere
===================  =================  ======  ================  =========================================================================================================================

Clock trees
-----------

Insertion delay and skew are the clock arrivals at the flop clock pins in the sign-off's func timing (``sink`` rows of ``sta.tsv``), SRAM clock pins left out. Levels (buffers and clock gates from the port to a flop) and buffers are traced in ``6_final.v``. The SRAM lead is how much earlier the SRAM clock pin is clocked than the registers at its pins, from ``3_cts_sram_clock.txt``, written at the clock tree stage before routing.

========  ===============  =====  ==================  ==================  =========  ======  =======  ==============
Clock     Corner           Flops  Insertion min (ns)  Insertion max (ns)  Skew (ns)  Levels  Buffers  SRAM lead (ns)
========  ===============  =====  ==================  ==================  =========  ======  =======  ==============
core_clk  slow_1p08V_125C  4419   1.505               1.697               0.192      6 to 7  770      0.104 to 0.243
core_clk  fast_1p32V_m40C  4419   0.654               0.773               0.118      6 to 7  770
apb_pclk  slow_1p08V_125C  96     0.796               0.820               0.024      5 to 5  23       no SRAM
apb_pclk  fast_1p32V_m40C  96     0.328               0.350               0.022      5 to 5  23
========  ===============  =====  ==================  ==================  =========  ======  =======  ==============

The tree builder reported 797 buffers for both trees in ``3_cts_tree.txt``, and the final netlist holds 793 on the clock nets. The SRAM lead by macro:

=============================  ===============  ==============  =========  ============================
Macro                          SRAM clock (ns)  Registers (ns)  Lead (ns)  Clock net
=============================  ===============  ==============  =========  ============================
``u_cap.u_mem_drive.u_macro``  1.176            1.375           0.199      ``clknet_5_14__f_core_clk``
``u_cap.u_mem_fwd.u_macro``    1.164            1.378           0.214      ``clknet_5_13__f_core_clk``
``u_cap.u_mem_neq.u_macro``    1.159            1.377           0.218      ``clknet_5_13__f_core_clk``
``u_cap.u_mem_rev.u_macro``    1.186            1.386           0.200      ``clknet_5_15__f_core_clk``
``u_grid.u_bank0.u_macro``     1.141            1.384           0.243      ``clknet_5_18__f_core_clk``
``u_grid.u_bank1.u_macro``     1.299            1.403           0.104      ``clknet_leaf_154_core_clk``
``u_grid.u_bank2.u_macro``     1.266            1.390           0.124      ``clknet_leaf_107_core_clk``
``u_grid.u_bank3.u_macro``     1.161            1.402           0.241      ``clknet_5_17__f_core_clk``
=============================  ===============  ==============  =========  ============================

Clock gating
------------

3440 of 4515 flops (76.2%) are behind a clock gate (3360 of 4419 on core_clk, 80 of 96 on apb_pclk), traced from each flop's clock pin in ``6_final.v``. The ungated flops by register, each with the reason that an RTL comment gives, else the one listed in ``scripts/ungated_reasons.txt``:

========================================  ========  =====  ======================================================================================================
Register                                  Clock     Flops  Reason
========================================  ========  =====  ======================================================================================================
``u_cap.neq_wdata``                       core_clk  64     SRAM pin register, loaded by the access of every cycle
``u_fpd.tap_sum_im``                      core_clk  36     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.tap_sum_re``                      core_clk  36     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.product_ii``                      core_clk  34     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.product_iq``                      core_clk  34     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.product_qi``                      core_clk  34     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.product_qq``                      core_clk  34     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_cap.row_tag``                         core_clk  33     row tags of the correlation, which must fall in the cycle after the last row
``u_cap.drive_wdata``                     core_clk  32     SRAM pin register, loaded by the access of every cycle
``u_fpd.g_step[*].u_step.sample_m``       core_clk  32     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.g_step[*].u_step.sample_out``     core_clk  32     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.in_data_q``                       core_clk  32     input register at the pins, which takes every cycle's sample
``u_fpd.sample_e``                        core_clk  32     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_grid.bank_address``                   core_clk  32     SRAM pin register, loaded by the access of every cycle
``u_est.term_c_q``                        core_clk  25     estimator product term, new in every cycle that a pair is taken
``u_cap.fwd_wdata``                       core_clk  24     SRAM pin register, loaded by the access of every cycle
``u_cap.rev_wdata``                       core_clk  24     SRAM pin register, loaded by the access of every cycle
``u_est.fwd_data_q``                      core_clk  24     coupler input register at the pins, which takes every cycle's sample
``u_est.rev_data_q``                      core_clk  24     coupler input register at the pins, which takes every cycle's sample
``u_est.term_p_q``                        core_clk  23     estimator product term, new in every cycle that a pair is taken
``u_fpd.g_step[*].u_step.product_im_q``   core_clk  21     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.g_step[*].u_step.product_re_q``   core_clk  21     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_cap.u_basis.chain_tag``               core_clk  18     Row tags, on the free clock (tern_corr_basis.sv:64)
``u_fpd.g_step[*].u_step.g_im_out``       core_clk  18     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.g_step[*].u_step.g_re_out``       core_clk  18     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.energy_e``                        core_clk  17     predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_cap.lag_count``                       core_clk  13     counter of a capture or correlation, which steps in every cycle while it runs
``u_regs.status_q``                       core_clk  13     sticky status, which must see the events of every cycle
``u_est.pair_count``                      core_clk  12     estimator window state and valid bits, which change in every cycle that a pair is taken
``u_est.window_mask``                     core_clk  12     estimator window state and valid bits, which change in every cycle that a pair is taken
``u_cap.u_basis.square_tag``              core_clk  11     Row tags, on the free clock (tern_corr_basis.sv:64)
``u_cap.drive_count``                     core_clk  9      counter of a capture or correlation, which steps in every cycle while it runs
``u_cap.pair_count``                      core_clk  9      counter of a capture or correlation, which steps in every cycle while it runs
``u_grid.tag_index``                      core_clk  9      valid and tag bits of the grid read pipeline, which open its clock gates
``u_cap.drive_addr``                      core_clk  8      SRAM pin register, loaded by the access of every cycle
``u_cap.fwd_addr``                        core_clk  8      SRAM pin register, loaded by the access of every cycle
``u_cap.issue_row``                       core_clk  8      row issue counter of the correlation, which steps in every cycle while it runs
``u_cap.rev_addr``                        core_clk  8      SRAM pin register, loaded by the access of every cycle
``u_cap.issue_r_word``                    core_clk  6      row issue counter of the correlation, which steps in every cycle while it runs
``u_cap.neq_addr``                        core_clk  6      SRAM pin register, loaded by the access of every cycle
``u_cap.write_count``                     core_clk  6      counter of a capture or correlation, which steps in every cycle while it runs
``u_grid.fw_stage_bank``                  core_clk  6      firmware access handshake, which must follow every cycle of an access
``u_est.issue_step``                      core_clk  5      estimator window state and valid bits, which change in every cycle that a pair is taken
``u_regs.cmd_q``                          core_clk  5      command pulse, which must clear in the next cycle
``u_cap.read_pending``                    core_clk  4      read pipeline flag, which must fall in the cycle after the read
``u_grid.bank_enable``                    core_clk  4      SRAM pin register, loaded by the access of every cycle
``u_grid.bank_write``                     core_clk  4      SRAM pin register, loaded by the access of every cycle
``u_grid.read_return``                    core_clk  4      read pipeline flag, which must fall in the cycle after the read
``u_grid.wb_phase``                       core_clk  4      write-back sequence counter, which steps in every cycle while it runs
``u_cap.fw_step``                         core_clk  3      firmware access handshake, which must follow every cycle of an access
``u_cap.issue_i``                         core_clk  3      row issue counter of the correlation, which steps in every cycle while it runs
``u_cap.issue_j``                         core_clk  3      row issue counter of the correlation, which steps in every cycle while it runs
``u_fpd.load_delay``                      core_clk  3      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_grid.fw_stage``                       core_clk  3      firmware access handshake, which must follow every cycle of an access
``u_grid.issue_index``                    core_clk  3      interpolation issue counter, which steps in every cycle while it runs
``u_grid.tag_valid``                      core_clk  3      valid and tag bits of the grid read pipeline, which open its clock gates
``u_grid.u_blend.stage_valid``            core_clk  3      valid bits of the blend pipeline, which open its clock gates
``u_grid.u_cell.load_delay``              core_clk  3      delay line of the frame strobe's load, which must step on every edge
``u_grid.wb_index``                       core_clk  3      write-back sequence counter, which steps in every cycle while it runs
``u_apb.u_ack_sync.stage``                apb_pclk  2      synchronizer stage, which must sample every edge
``u_apb.u_core_reset_sync_first.stage``   apb_pclk  2      synchronizer stage, which must sample every edge
``u_apb.u_core_reset_sync_second.stage``  apb_pclk  2      synchronizer stage, which must sample every edge
``u_apb.u_irq_sync.stage``                apb_pclk  2      synchronizer stage, which must sample every edge
``u_apb_reset_sync.stage``                apb_pclk  2      synchronizer stage, which must sample every edge
``u_core_reset.u_request_sync.stage``     core_clk  2      synchronizer stage, which must sample every edge
``u_regs.state_q``                        core_clk  2      handshake state machine, which steps in any cycle
``u_regs.u_req_sync.stage``               core_clk  2      synchronizer stage, which must sample every edge
``u_apb.active_q``                        apb_pclk  1      APB handshake and response, which must follow every cycle of a transfer
``u_apb.first_cycle_q``                   apb_pclk  1      APB handshake and response, which must follow every cycle of a transfer
``u_apb.pready_q``                        apb_pclk  1      APB handshake and response, which must follow every cycle of a transfer
``u_apb.pslverr_q``                       apb_pclk  1      APB handshake and response, which must follow every cycle of a transfer
``u_apb.req_q``                           apb_pclk  1      APB handshake and response, which must follow every cycle of a transfer
``u_apb.tag_q``                           apb_pclk  1      APB handshake and response, which must follow every cycle of a transfer
``u_cap.cap_armed``                       core_clk  1      capture and correlation state, which changes in any cycle of a capture
``u_cap.cap_done_event``                  core_clk  1      one-cycle event, which must clear in the next cycle
``u_cap.cap_run``                         core_clk  1      capture and correlation state, which changes in any cycle of a capture
``u_cap.cell_mismatch_event``             core_clk  1      one-cycle event, which must clear in the next cycle
``u_cap.corr_busy``                       core_clk  1      capture and correlation state, which changes in any cycle of a capture
``u_cap.corr_done_event``                 core_clk  1      one-cycle event, which must clear in the next cycle
``u_cap.drive_enable``                    core_clk  1      SRAM enable, which must clear in the cycle that mem_block rises
``u_cap.drive_last``                      core_clk  1      capture and correlation state, which changes in any cycle of a capture
``u_cap.drive_write``                     core_clk  1      SRAM pin register, loaded by the access of every cycle
``u_cap.final_write``                     core_clk  1      SRAM pin register, loaded by the access of every cycle
``u_cap.fw_ack``                          core_clk  1      firmware access handshake, which must follow every cycle of an access
``u_cap.fw_err``                          core_clk  1      firmware access handshake, which must follow every cycle of an access
``u_cap.fw_wait``                         core_clk  1      firmware access handshake, which must follow every cycle of an access
``u_cap.fwd_enable``                      core_clk  1      SRAM enable, which must clear in the cycle that mem_block rises
``u_cap.fwd_write``                       core_clk  1      SRAM pin register, loaded by the access of every cycle
``u_cap.gap_event``                       core_clk  1      one-cycle event, which must clear in the next cycle
``u_cap.issue_active``                    core_clk  1      row issue counter of the correlation, which steps in every cycle while it runs
``u_cap.issue_p``                         core_clk  1      row issue counter of the correlation, which steps in every cycle while it runs
``u_cap.neq_enable``                      core_clk  1      SRAM enable, which must clear in the cycle that mem_block rises
``u_cap.neq_mask_hi``                     core_clk  1      SRAM pin register, loaded by the access of every cycle
``u_cap.neq_mask_lo``                     core_clk  1      SRAM pin register, loaded by the access of every cycle
``u_cap.neq_write``                       core_clk  1      SRAM pin register, loaded by the access of every cycle
``u_cap.pair_last``                       core_clk  1      capture and correlation state, which changes in any cycle of a capture
``u_cap.refused_event``                   core_clk  1      one-cycle event, which must clear in the next cycle
``u_cap.rev_enable``                      core_clk  1      SRAM enable, which must clear in the cycle that mem_block rises
``u_cap.rev_write``                       core_clk  1      SRAM pin register, loaded by the access of every cycle
``u_cap.u_basis.out_first``               core_clk  1      valid and tag bits of the basis pipeline, which must fall in the cycle after the last row
``u_cap.u_basis.out_last``                core_clk  1      valid and tag bits of the basis pipeline, which must fall in the cycle after the last row
``u_cap.u_basis.out_last_entry``          core_clk  1      valid and tag bits of the basis pipeline, which must fall in the cycle after the last row
``u_cap.u_basis.out_valid``               core_clk  1      valid and tag bits of the basis pipeline, which must fall in the cycle after the last row
``u_cap.u_mac.operand_first``             core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.operand_last``              core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.operand_last_entry``        core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.operand_valid``             core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.product_first``             core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.product_last``              core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.product_last_entry``        core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.product_valid``             core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.result_last_entry``         core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.result_valid``              core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.term_first``                core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.term_last``                 core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.term_last_entry``           core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_cap.u_mac.term_valid``                core_clk  1      valid and tag bits of the multiply-accumulate pipeline, which must fall after the last term
``u_core_reset.block_q``                  core_clk  1      reset sequencer, which must step on every edge while a reset is asserted or released
``u_core_reset.history_first``            core_clk  1      reset sequencer, which must step on every edge while a reset is asserted or released
``u_core_reset.history_second``           core_clk  1      reset sequencer, which must step on every edge while a reset is asserted or released
``u_core_reset.reset_q``                  core_clk  1      reset sequencer, which must step on every edge while a reset is asserted or released
``u_est.est_valid``                       core_clk  1      estimator window state and valid bits, which change in every cycle that a pair is taken
``u_est.fwd_valid_q``                     core_clk  1      coupler input register at the pins, which takes every cycle's sample
``u_est.low_power_event``                 core_clk  1      one-cycle event, which must clear in the next cycle
``u_est.obs_overrun_event``               core_clk  1      one-cycle event, which must clear in the next cycle
``u_est.pair_valid``                      core_clk  1      estimator window state and valid bits, which change in every cycle that a pair is taken
``u_est.phase_a``                         core_clk  1      estimator window state and valid bits, which change in every cycle that a pair is taken
``u_est.phase_b``                         core_clk  1      estimator window state and valid bits, which change in every cycle that a pair is taken
``u_est.rev_valid_q``                     core_clk  1      coupler input register at the pins, which takes every cycle's sample
``u_est.term_a``                          core_clk  1      estimator window state and valid bits, which change in every cycle that a pair is taken
``u_est.term_b``                          core_clk  1      estimator window state and valid bits, which change in every cycle that a pair is taken
``u_est.term_first``                      core_clk  1      estimator window state and valid bits, which change in every cycle that a pair is taken
``u_est.unpaired_event``                  core_clk  1      one-cycle event, which must clear in the next cycle
``u_fpd.accept_q``                        core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.bypass_e``                        core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.g_step[*].u_step.bypass_m``       core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.g_step[*].u_step.tap0_m``         core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.g_step[*].u_step.tap0_out``       core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.hold_valid``                      core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.in_valid_q``                      core_clk  1      input register at the pins, which takes every cycle's sample
``u_fpd.overrun_event``                   core_clk  1      one-cycle event, which must clear in the next cycle
``u_fpd.pa_out_valid``                    core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.result_valid``                    core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.spare_valid``                     core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.strobe_q``                        core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.sum_valid``                       core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.tap0_c``                          core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_fpd.tap0_e``                          core_clk  1      predistorter pipeline, time-shared over two cycles, so it moves data in every cycle while samples flow
``u_grid.blend_pending``                  core_clk  1      grid unit control state, which changes in any cycle of an interpolation or write-back
``u_grid.busy``                           core_clk  1      grid unit control state, which changes in any cycle of an interpolation or write-back
``u_grid.fw_ack``                         core_clk  1      firmware access handshake, which must follow every cycle of an access
``u_grid.fw_pending``                     core_clk  1      firmware access handshake, which must follow every cycle of an access
``u_grid.fw_req_q``                       core_clk  1      firmware access handshake, which must follow every cycle of an access
``u_grid.interp_active``                  core_clk  1      grid unit control state, which changes in any cycle of an interpolation or write-back
``u_grid.interp_done_event``              core_clk  1      one-cycle event, which must clear in the next cycle
``u_grid.interp_wait``                    core_clk  1      grid unit control state, which changes in any cycle of an interpolation or write-back
``u_grid.issue_active``                   core_clk  1      interpolation issue counter, which steps in every cycle while it runs
``u_grid.load_held``                      core_clk  1      grid unit control state, which changes in any cycle of an interpolation or write-back
``u_grid.set_load``                       core_clk  1      grid unit control state, which changes in any cycle of an interpolation or write-back
``u_grid.u_interp.difference_valid``      core_clk  1      valid bits of the interpolation pipeline, which open its clock gates
``u_grid.u_interp.row_valid``             core_clk  1      valid bits of the interpolation pipeline, which open its clock gates
``u_grid.wb_active``                      core_clk  1      write-back sequence counter, which steps in every cycle while it runs
``u_grid.wb_done``                        core_clk  1      write-back sequence counter, which steps in every cycle while it runs
``u_regs.ack_q``                          core_clk  1      handshake flag of the register crossing, which must follow every cycle
``u_regs.cap_pending_q``                  core_clk  1      handshake flag of the register crossing, which must follow every cycle
``u_regs.dropped_q``                      core_clk  1      handshake flag of the register crossing, which must follow every cycle
``u_regs.grid_pending_q``                 core_clk  1      handshake flag of the register crossing, which must follow every cycle
``u_regs.irq_q``                          core_clk  1      handshake flag of the register crossing, which must follow every cycle
========================================  ========  =====  ======================================================================================================

Scan chains
-----------

From ``scan_chains.txt``. The chains hold 4515 flops, the final netlist has 4515 scan flops.

=====  ========  ======  =========
Chain  Clock     Length  Wire (um)
=====  ========  ======  =========
0      core_clk  631     15427
1      core_clk  631     15810
2      core_clk  631     14782
3      core_clk  632     13109
4      core_clk  631     14389
5      core_clk  631     13521
6      core_clk  632     15416
7      apb_pclk  96      2242
=====  ========  ======  =========

Hold buffers
------------

Hold buffers inserted by the repair of each stage, from its log in ``build/tern_dpd``. The final netlist holds 987 cells named ``hold<n>`` with 11576 um2 (469 sg13g2_buf_1, 360 sg13g2_dlygate4sd3_1, 146 sg13g2_dlygate4sd2_1, 12 sg13g2_dlygate4sd1_1).

=====  =============  =====
Stage  Inserted       Total
=====  =============  =====
place  none reported
cts    2 + 752        754
route  215 + 18       233
=====  =============  =====

Cell area by unit
-----------------

From ``6_final.v`` and the LEF sizes, 1126078 um2 in all as in ``6_final_utilization.txt``. The netlist is flat, so a cell without a unit prefix (logic, buffers, hold and port buffers) is charged to the unit whose registers, macros or output ports its output reaches. Cells that reach more than one unit, such as the reset and scan enable trees, are shared, and the clock tree buffers stand apart.

================  =====  ====================  =========  ==========
Unit              Cells  Standard cells (um2)  Share (%)  SRAM (um2)
================  =====  ====================  =========  ==========
u_grid            18223  244703                33.6       197954
u_cap             11300  176879                24.3       198955
u_fpd             10516  137323                18.8
u_est             7700   110900                15.2
u_regs            960    28544                 3.9
u_apb             230    7448                  1.0
u_core_reset      13     437                   0.1
u_apb_reset_sync  2      127                   0.0
clock tree        793    15083                 2.1
shared            756    5835                  0.8
ports             77     1052                  0.1
antenna diodes    154    838                   0.1
================  =====  ====================  =========  ==========

Global-routing overflow
-----------------------

Tracks over capacity by macro channel, from ``2_place_overflow.txt`` (placement) and ``4_route_congestion.txt`` (route). The route figures agree with the route log. Each cell gives the overflowing gcell edges and the tracks over capacity.

====================  =========  =====
Channel               Placement  Route
====================  =========  =====
grid channel          0 / 0      0 / 0
correlation channel   0 / 0      0 / 0
cap_rev strip         0 / 0      0 / 0
passage bank2-bank3   0 / 0      0 / 0
passage bank0-bank1   3 / 3      0 / 0
passage drive-fwd     0 / 0      0 / 0
gap east of bank1     0 / 0      0 / 0
gap east of bank3     0 / 0      0 / 0
gap east of cap_fwd   0 / 0      0 / 0
gap east of cap_rev   0 / 0      0 / 0
gap north of cap_rev  0 / 0      0 / 0
gap east of neq       0 / 0      0 / 0
gap south of neq      0 / 0      0 / 0
whole design          3 / 3      0 / 0
====================  =========  =====
