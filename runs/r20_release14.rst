r20: release 1.4, power recovery on the 150 MHz grade
=====================================================

Release 1.4 lowers the 150 MHz grade's workload power with the RTL, the testbench and the three 137 MHz layouts as released in 1.3. This record gives the enable duty that was measured first, the closing runs that decided the measures, the recovery stage, and the release run ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` in a fresh clone of commit 9e2b352 with ``build/`` empty, started at 07:47.

The grade went from 22.68 mW (r19) to 21.68 mW by the sign-off command's ``power`` check. The specification's goal is 20.4 mW, so the grade's ``goals`` check fails on ``power_mw`` and the item stands in ``signoff/pending``. Every other check of the grade passed, with +0.104 ns of setup at slow and every clock pin of both trees within the new 0.22 ns clock-path limit at slow.

Verdicts
--------

::

   FAIL  mutants      1 of 2 items passed, 613 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 4 set aside)
   SIGNOFF FAIL tern_dpd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   FAIL  mutants      1 of 2 items passed, 584 s
   SIGNOFF FAIL tern_dpd_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

   SIGNOFF PASS tern_dpd_metal: 31 passed; not applicable: rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 654 s
   FAIL  goals        9 of 10 items passed, 0 s
         fail power_mw: 21.677 (at most 20.4) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL tern_dpd_150 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

The frame-enable revision is signed off with the release bars. The base and rounding revisions fail on the mutant bar alone, as in r19, with both ``tool:`` rows of ``signoff/pending``: the command's prover again left the equivalent survivor undecided. The grade fails on the power goal alone, whose row stands in ``signoff/pending``. Every other check passed on all four, as did the own checks, the grade's ``make clock-slew`` among them, and the four hand-off checks. In the step log below, exit 2 is make's exit after a FAIL verdict.

The 137 MHz ``6_final.def`` digests are r19's: base d32f7be5c426, rounding 4dfe91b8762d, frame enable 673b2a34a9c4. The grade's is fe091d9449a0, the same as in the working build. The grade kept its die, pins, west order, macros and grid (``check-same-floorplan`` in its own checks). Its figures: setup +0.104 ns at slow, hold +0.104 ns at fast, scan shift +4.65 ns, static drop 0.056%, clock pin slew 122.6 ps at typical, mutants 26 of 30 and 18 of 20, 24 of 24 gate-level runs.

Enable duty
-----------

``make grade-duty`` ran the workload (``+test=workload +seed=1`` at 6.666 ns) on the grade's RTL with a value dump, and read the gates and registers from r19's synthesized and routed netlists and the power from r19's sign-off run. A gate counts as on in a cycle if its enable is 1 just before the rising edge, and a group loads if any of its bits takes a new value at that edge. The copy of the dump without one gate's enable made the script fail, as the target requires.

======================================  =======  ===========  ===================================
Registers                               Flops    Flop power   Share of cycles with a new value
======================================  =======  ===========  ===================================
behind the 64 gates                     3,440    1.70 mW      0 to 0.55, the enable's own share
free-running, 174 groups                1,078    7.91 mW      0 to 0.98
free-running, loading in at most half   726      4.58 mW      0 to 0.49
======================================  =======  ===========  ===================================

The gates and the buffers below them take another 0.59 mW.

Every gate's enable is on in exactly the cycles in which its registers load, within 0.001, but for ``u_apb.u_prdata_gate`` (0.037 against 0.003) and ``u_grid.u_fw_data_gate`` (0.011 against 0.000), which take 0.008 mW between them with their buffers. Every free-running group matches an entry of the reasons list, which is a veto on gating, so no gate was added and the RTL was not changed. The full table, with each group's flops and power (reasons by their pattern in ``scripts/ungated_reasons.txt``):

::

   gate                                             flops  enable    load  flops mW  clock mW
   u_fpd.u_result_gate                                 32   0.492   0.492     0.215     0.060
   u_fpd.u_out_gate                                    32   0.492   0.492     0.203     0.064
   u_est.u_p_gate                                      36   0.545   0.545     0.198     0.061
   u_fpd.u_sample_gate                                 33   0.492   0.492     0.185     0.061
   u_fpd.u_hold_gate                                   32   0.492   0.492     0.176     0.058
   u_est.u_pair_gate                                   49   0.272   0.273     0.170     0.039
   u_est.u_c_re_gate                                   37   0.272   0.273     0.114     0.033
   u_est.u_c_im_gate                                   37   0.272   0.273     0.109     0.033
   u_est.u_freeze_gate                                111   0.004   0.004     0.076     0.004
   u_est.u_divide_im.u_gate                            52   0.068   0.068     0.040     0.015
   u_est.u_divide_re.u_gate                            52   0.068   0.068     0.039     0.015
   u_grid.u_interp.u_difference_gate                  139   0.018   0.018     0.031     0.009
   u_grid.u_interp.u_row_gate                         117   0.018   0.018     0.026     0.009
   u_grid.g_bank[3].u_read_gate                        32   0.018   0.018     0.009     0.004
   u_est.u_filter_gate                                 52   0.004   0.004     0.009     0.003
   u_grid.g_bank[1].u_read_gate                        32   0.018   0.018     0.008     0.005
   u_grid.g_bank[0].u_read_gate                        32   0.018   0.018     0.007     0.004
   u_grid.g_bank[2].u_read_gate                        32   0.018   0.018     0.007     0.004
   u_regs.u_request_gate                               48   0.012   0.012     0.006     0.004
   u_grid.u_interp.u_shadow_gate                      128   0.004   0.005     0.006     0.004
   u_est.u_scale_gate                                 102   0.004   0.004     0.006     0.004
   u_apb.u_held_gate                                   48   0.037   0.037     0.006     0.003
   u_fpd.g_order[0].g_tap[1].u_coef.u_gate             32   0.001   0.002     0.006     0.002
   u_grid.u_cell.u_weight_gate                        100   0.004   0.005     0.005     0.003
   u_grid.u_fw_data_gate                               32   0.011   0.000     0.004     0.004
   u_grid.u_blend.u_select_gate                       112   0.000   0.000     0.005     0.002
   u_regs.u_reply_gate                                 34   0.012   0.012     0.003     0.004
   u_grid.u_interp.g_working[0].u_word_gate            32   0.004   0.005     0.003     0.003
   u_grid.u_interp.g_working[1].u_word_gate            32   0.004   0.005     0.003     0.003
   u_grid.u_interp.g_working[2].u_word_gate            32   0.004   0.004     0.003     0.003
   u_grid.u_blend.g_write_data[0].u_data_gate          32   0.006   0.005     0.003     0.003
   u_grid.u_cell.u_cell_gate                           32   0.004   0.005     0.002     0.003
   u_apb.u_prdata_gate                                 32   0.037   0.003     0.002     0.002
   u_grid.u_cell.u_part_gate                           37   0.004   0.004     0.002     0.003
   u_est.u_estimate_gate                               32   0.004   0.004     0.001     0.003
   u_grid.u_cell.u_product_gate                        25   0.004   0.004     0.001     0.003
   u_grid.u_blend.g_write_data[2].u_data_gate          32   0.002   0.002     0.001     0.002
   u_grid.u_blend.g_write_data[1].u_data_gate          32   0.002   0.002     0.001     0.002
   u_cap.u_mac.u_data_gate                            264   0.000   0.000     0.001     0.002
   u_regs.u_blend_pos_gate                             32   0.000   0.000     0.001     0.002
   u_regs.g_sol[0].g_used.u_sol_gate                   32   0.000   0.000     0.001     0.002
   u_regs.g_sol[2].g_used.u_sol_gate                   32   0.000   0.000     0.001     0.002
   u_regs.u_floor_gate                                 32   0.000   0.000     0.001     0.002
   u_regs.g_sol[3].g_used.u_sol_gate                   32   0.000   0.000     0.001     0.002
   u_regs.g_sol[1].g_used.u_sol_gate                   32   0.000   0.000     0.001     0.002
   u_fpd.g_order[1].g_tap[1].u_coef.u_gate             32   0.001   0.002     0.001     0.002
   u_fpd.g_order[1].g_tap[0].u_coef.u_gate             32   0.001   0.002     0.001     0.002
   u_grid.u_blend.g_write_data[3].u_data_gate          32   0.001   0.001     0.001     0.002
   u_fpd.g_order[0].g_tap[0].u_coef.u_gate             32   0.001   0.002     0.001     0.002
   u_regs.u_ctrl_gate                                  15   0.000   0.000     0.001     0.002
   u_regs.u_blend_gain_gate                            16   0.000   0.000     0.001     0.002
   u_regs.u_irq_en_gate                                13   0.000   0.000     0.000     0.002
   u_regs.u_lag_gate                                   12   0.000   0.000     0.000     0.002
   u_cap.u_neq_read_gate                               64   0.000   0.000     0.000     0.002
   u_cap.u_mac.u_acc_gate                              64   0.000   0.000     0.000     0.002
   u_cap.u_basis.u_data_gate                          403   0.000   0.000     0.000     0.002
   u_cap.u_est_gate                                    32   0.000   0.000     0.000     0.002
   u_cap.u_pos_gate                                    38   0.000   0.000     0.000     0.002
   u_grid.u_blend.u_result_gate                        75   0.000   0.000     0.000     0.002
   u_cap.u_drive_read_gate                             32   0.000   0.000     0.000     0.002
   u_grid.u_blend.u_gain_gate                          87   0.000   0.000     0.000     0.002
   u_cap.u_fw_data_gate                                32   0.000   0.000     0.000     0.002
   u_cap.u_rev_read_gate                               24   0.000   0.000     0.000     0.002
   u_cap.u_fwd_read_gate                               24   0.000   0.000     0.000     0.002

   group                                    flops    load  flops mW  reasons-list entry
   u_fpd.tap_sum_re                            36   0.983     0.355  u_fpd.*
   u_fpd.tap_sum_im                            36   0.983     0.348  u_fpd.*
   u_fpd.product_ii                            34   0.983     0.341  u_fpd.*
   u_cap.neq_wdata                             64   0.012     0.336  u_cap.*_wdata
   u_fpd.product_qi                            34   0.983     0.332  u_fpd.*
   u_fpd.product_iq                            34   0.702     0.311  u_fpd.*
   u_fpd.product_qq                            34   0.702     0.294  u_fpd.*
   u_fpd.g_step[1].u_step.sample_out           32   0.492     0.260  u_fpd.*
   u_fpd.g_step[1].u_step.sample_m             32   0.492     0.252  u_fpd.*
   u_fpd.sample_e                              32   0.492     0.244  u_fpd.*
   u_fpd.in_data_q                             32   0.492     0.242  u_fpd.in_data_q
   u_fpd.g_step[1].u_step.product_re_q         21   0.701     0.213  u_fpd.*
   u_est.term_c_q                              25   0.545     0.200  u_est.term_*_q
   u_grid.bank_address                         32   0.042     0.189  u_grid.bank_*
   u_est.term_p_q                              23   0.545     0.186  u_est.term_*_q
   u_cap.drive_wdata                           32   0.012     0.177  u_cap.*_wdata
   u_fpd.g_step[1].u_step.g_re_out             18   0.983     0.176  u_fpd.*
   u_fpd.g_step[1].u_step.product_im_q         21   0.701     0.167  u_fpd.*
   u_est.fwd_data_q                            24   0.273     0.166  u_est.fwd_*_q
   u_est.rev_data_q                            24   0.273     0.164  u_est.rev_*_q
   u_fpd.g_step[1].u_step.g_im_out             18   0.702     0.162  u_fpd.*
   u_fpd.energy_e                              17   0.492     0.137  u_fpd.*
   u_cap.fwd_wdata                             24   0.012     0.130  u_cap.*_wdata
   u_cap.rev_wdata                             24   0.012     0.127  u_cap.*_wdata
   u_cap.lag_count                             13   0.000     0.083  u_cap.*_count
   u_regs.status_q                             13   0.000     0.081  u_regs.status_q
   u_est.window_mask                           12   0.000     0.080  u_est.*
   u_est.pair_count                            12   0.273     0.076  u_est.*
   u_cap.row_tag[0]                            11   0.000     0.071  u_cap.*
   u_cap.row_tag[2]                            11   0.000     0.071  u_cap.*
   u_cap.u_basis.square_tag                    11   0.000     0.071  u_cap.u_basis.*_tag
   u_cap.row_tag[1]                            11   0.000     0.071  u_cap.*
   u_cap.u_basis.chain_tag[0]                  11   0.000     0.071  u_cap.*
   u_cap.drive_count                            9   0.000     0.058  u_cap.*_count
   u_cap.pair_count                             9   0.000     0.058  u_cap.*_count
   u_grid.tag_index                             9   0.031     0.055  u_grid.tag_*
   u_cap.issue_row                              8   0.000     0.051  u_cap.issue_*
   u_cap.fwd_addr                               8   0.012     0.045  u_cap.*_addr
   u_cap.u_basis.chain_tag[1]                   7   0.000     0.045  u_cap.*
   u_cap.rev_addr                               8   0.012     0.045  u_cap.*_addr
   u_cap.drive_addr                             8   0.012     0.045  u_cap.*_addr
   u_cap.write_count                            6   0.000     0.039  u_cap.*_count
   u_cap.issue_r_word                           6   0.000     0.039  u_cap.issue_*
   u_grid.fw_stage_bank                         6   0.005     0.036  u_grid.fw_*
   u_est.issue_step                             5   0.102     0.034  u_est.*
   u_cap.neq_addr                               6   0.007     0.033  u_cap.*_addr
   u_regs.cmd_q                                 5   0.000     0.032  u_regs.cmd_q
   u_grid.bank_write                            4   0.023     0.026  u_grid.bank_*
   u_grid.bank_enable                           4   0.032     0.026  u_grid.bank_*
   u_grid.read_return                           4   0.009     0.026  u_grid.read_return
   u_cap.read_pending                           4   0.000     0.025  u_cap.read_pending
   u_grid.wb_phase                              4   0.000     0.025  u_grid.wb_*
   u_grid.fw_stage                              3   0.046     0.020  u_grid.fw_*
   u_grid.u_cell.load_delay                     3   0.018     0.019  u_grid.u_cell.load_delay
   u_grid.wb_index                              3   0.000     0.019  u_grid.wb_*
   u_cap.issue_i                                3   0.000     0.019  u_cap.issue_*
   u_cap.issue_j                                3   0.000     0.019  u_cap.issue_*
   u_cap.fw_step                                3   0.000     0.019  u_cap.fw_*
   u_grid.tag_valid                             3   0.027     0.019  u_grid.tag_*
   u_grid.u_blend.stage_valid                   3   0.000     0.019  u_grid.u_blend.stage_valid
   u_fpd.load_delay                             3   0.006     0.019  u_fpd.*
   u_fpd.spare_valid                            1   0.983     0.018  u_fpd.*
   u_grid.issue_index                           3   0.022     0.018  u_grid.issue_*
   u_fpd.sum_valid                              1   0.983     0.018  u_fpd.*
   u_fpd.g_step[1].u_step.tap0_out              1   0.983     0.016  u_fpd.*
   u_fpd.accept_q                               1   0.983     0.016  u_fpd.*
   u_fpd.pa_out_valid                           1   0.983     0.015  u_fpd.*
   u_fpd.hold_valid                             1   0.983     0.015  u_fpd.*
   u_est.fwd_valid_q                            1   0.545     0.014  u_est.fwd_*_q
   u_fpd.in_valid_q                             1   0.983     0.014  u_fpd.in_valid_q
   u_fpd.tap0_c                                 1   0.983     0.014  u_fpd.*
   u_fpd.tap0_e                                 1   0.983     0.014  u_fpd.*
   u_est.phase_a                                1   0.545     0.013  u_est.*
   u_core_reset.u_request_sync.stage            2   0.001     0.013  *sync*.stage
   u_fpd.result_valid                           1   0.983     0.012  u_fpd.*
   u_fpd.g_step[1].u_step.tap0_m                1   0.983     0.012  u_fpd.*
   u_regs.state_q                               2   0.048     0.012  u_regs.state_q
   u_regs.u_req_sync.stage                      2   0.049     0.011  *sync*.stage
   u_est.rev_valid_q                            1   0.545     0.011  u_est.rev_*_q
   u_est.pair_valid                             1   0.545     0.011  u_est.*
   u_est.term_b                                 1   0.545     0.010  u_est.*
   u_est.phase_b                                1   0.545     0.010  u_est.*
   u_est.term_a                                 1   0.545     0.009  u_est.*
   u_est.term_first                             1   0.009     0.008  u_est.*
   u_grid.set_load                              1   0.003     0.007  u_grid.*
   u_fpd.strobe_q                               1   0.003     0.007  u_fpd.*
   u_grid.fw_ack                                1   0.023     0.007  u_grid.fw_*
   u_grid.wb_active                             1   0.000     0.006  u_grid.wb_*
   u_est.est_valid                              1   0.009     0.006  u_est.*
   u_core_reset.history_first                   1   0.000     0.006  u_core_reset.*
   u_core_reset.history_second                  1   0.000     0.006  u_core_reset.*
   u_grid.interp_done_event                     1   0.009     0.006  *_event
   u_regs.grid_pending_q                        1   0.023     0.006  u_regs.*_q
   u_cap.u_mac.product_last                     1   0.000     0.006  u_cap.u_mac.*_last
   u_cap.u_basis.out_last_entry                 1   0.000     0.006  u_cap.u_basis.out_*
   u_cap.rev_enable                             1   0.000     0.006  u_cap.*_enable
   u_cap.fw_wait                                1   0.000     0.006  u_cap.fw_*
   u_cap.gap_event                              1   0.000     0.006  *_event
   u_cap.refused_event                          1   0.000     0.006  *_event
   u_cap.cap_done_event                         1   0.000     0.006  *_event
   u_cap.drive_last                             1   0.000     0.006  u_cap.*
   u_cap.corr_done_event                        1   0.000     0.006  *_event
   u_fpd.overrun_event                          1   0.000     0.006  u_fpd.*_event
   u_cap.u_mac.operand_last_entry               1   0.000     0.006  u_cap.u_mac.*_last_entry
   u_cap.drive_enable                           1   0.000     0.006  u_cap.*_enable
   u_cap.corr_busy                              1   0.000     0.006  u_cap.*
   u_cap.u_mac.product_valid                    1   0.000     0.006  u_cap.u_mac.*_valid
   u_cap.u_mac.term_last                        1   0.000     0.006  u_cap.u_mac.*_last
   u_cap.u_mac.term_valid                       1   0.000     0.006  u_cap.u_mac.*_valid
   u_cap.u_mac.product_last_entry               1   0.000     0.006  u_cap.u_mac.*_last_entry
   u_cap.u_mac.result_last_entry                1   0.000     0.006  u_cap.u_mac.*_last_entry
   u_cap.issue_active                           1   0.000     0.006  u_cap.issue_*
   u_grid.fw_pending                            1   0.000     0.006  u_grid.fw_*
   u_cap.neq_enable                             1   0.000     0.006  u_cap.*_enable
   u_grid.load_held                             1   0.000     0.006  u_grid.*
   u_cap.cap_run                                1   0.000     0.006  u_cap.*
   u_cap.issue_p                                1   0.000     0.006  u_cap.issue_*
   u_cap.u_mac.operand_last                     1   0.000     0.006  u_cap.u_mac.*_last
   u_cap.u_mac.result_valid                     1   0.000     0.006  u_cap.u_mac.*_valid
   u_cap.u_basis.out_last                       1   0.000     0.006  u_cap.u_basis.out_*
   u_cap.u_mac.term_last_entry                  1   0.000     0.006  u_cap.u_mac.*_last_entry
   u_cap.cap_armed                              1   0.000     0.006  u_cap.*
   u_cap.cell_mismatch_event                    1   0.000     0.006  *_event
   u_cap.pair_last                              1   0.000     0.006  u_cap.*
   u_cap.final_write                            1   0.000     0.006  u_cap.*_write
   u_est.low_power_event                        1   0.000     0.006  *_event
   u_grid.blend_pending                         1   0.000     0.006  u_grid.*
   u_grid.interp_wait                           1   0.000     0.006  u_grid.*
   u_grid.u_interp.difference_valid             1   0.009     0.006  u_grid.u_interp.*_valid
   u_cap.u_basis.out_valid                      1   0.000     0.006  u_cap.u_basis.out_*
   u_cap.u_mac.operand_valid                    1   0.000     0.006  u_cap.u_mac.*_valid
   u_est.unpaired_event                         1   0.000     0.006  *_event
   u_est.obs_overrun_event                      1   0.000     0.006  *_event
   u_cap.fwd_enable                             1   0.000     0.006  u_cap.*_enable
   u_core_reset.reset_q                         1   0.000     0.006  u_core_reset.*
   u_grid.u_blend.sat_q                         1   0.000     0.006  u_grid.u_blend.sat_q
   u_cap.fw_err                                 1   0.000     0.006  u_cap.fw_*
   u_cap.fw_ack                                 1   0.000     0.006  u_cap.fw_*
   u_regs.irq_q                                 1   0.000     0.006  u_regs.*_q
   u_grid.wb_done                               1   0.000     0.006  u_grid.wb_*
   u_cap.u_basis.out_first                      1   0.000     0.006  u_cap.u_basis.out_*
   u_core_reset.block_q                         1   0.000     0.006  u_core_reset.*
   u_grid.u_interp.row_valid                    1   0.009     0.006  u_grid.u_interp.*_valid
   u_cap.u_mac.operand_first                    1   0.000     0.006  u_cap.u_mac.*_first
   u_cap.u_mac.product_first                    1   0.000     0.006  u_cap.u_mac.*_first
   u_cap.u_mac.term_first                       1   0.000     0.006  u_cap.u_mac.*_first
   u_regs.wb_sat_q                              1   0.000     0.006  u_regs.wb_sat_q
   u_regs.cap_pending_q                         1   0.000     0.006  u_regs.*_q
   u_regs.dropped_q                             1   0.000     0.006  u_regs.*_q
   u_grid.issue_active                          1   0.009     0.006  u_grid.issue_*
   u_grid.fw_req_q                              1   0.023     0.006  u_grid.fw_*
   u_grid.busy                                  1   0.009     0.006  u_grid.*
   u_grid.interp_active                         1   0.009     0.006  u_grid.*
   u_regs.ack_q                                 1   0.025     0.006  u_regs.*_q
   u_cap.neq_mask_hi                            1   0.012     0.006  u_cap.neq_mask_*
   u_cap.neq_mask_lo                            1   0.012     0.006  u_cap.neq_mask_*
   u_fpd.active_enable                          1   0.000     0.006  u_fpd.*
   u_fpd.bypass_e                               1   0.000     0.006  u_fpd.*
   u_fpd.g_step[1].u_step.bypass_m              1   0.000     0.005  u_fpd.*
   u_cap.neq_write                              1   0.001     0.005  u_cap.*_write
   u_cap.rev_write                              1   0.001     0.005  u_cap.*_write
   u_cap.fwd_write                              1   0.001     0.005  u_cap.*_write
   u_cap.drive_write                            1   0.001     0.005  u_cap.*_write
   u_apb.u_irq_sync.stage                       2   0.000     0.004  *sync*.stage
   u_apb_reset_sync.stage                       2   0.002     0.004  *sync*.stage
   u_apb.u_core_reset_sync_first.stage          2   0.003     0.004  *sync*.stage
   u_apb.u_core_reset_sync_second.stage         2   0.003     0.004  *sync*.stage
   u_apb.u_ack_sync.stage                       2   0.147     0.004  *sync*.stage
   u_apb.pready_q                               1   0.073     0.002  u_apb.*
   u_apb.first_cycle_q                          1   0.001     0.002  u_apb.*
   u_apb.req_q                                  1   0.073     0.002  u_apb.*
   u_apb.pslverr_q                              1   0.000     0.002  u_apb.*
   u_apb.active_q                               1   0.073     0.002  u_apb.*
   u_apb.tag_q                                  1   0.037     0.002  u_apb.*
   cycles after reset: core_clk 7048, apb_pclk 2348
   gates: 64, gated flops: 3440, free-running groups: 174, free-running flops: 1078, groups without a reason: 0

Closing runs
------------

Each closing run built the grade from synthesis to GDS in a working tree of its own (about two minutes), then ran ``signoff run signoff/tern_dpd_150.toml --only power`` and, for the candidates, ``--only slack,electrical,clocks``. The slew is the worst clock-tree pin at slow in ``make clock-slew``'s reading, against the 0.22 ns limit. Every run had ``set_max_transition 0.22 -clock_path`` in the functional SDC.

====  ==========================================================  ========  ============  ====================
Run   Trees and flow                                              Power     Clock slew    Setup, sign-off
====  ==========================================================  ========  ============  ====================
r19   ``buf_4`` to ``_16`` at 0.16 ns (release 1.3)               22.682    0.269         +0.403
t1    the same cells, aim 0.22 ns                                 22.668
t2    ``buf_2`` to ``_8``, aim 0.22 ns                            21.930
t3    ``buf_1`` to ``_8``, aim 0.22 ns                            21.775    0.281, 67     +0.598; ``clocks``
                                                                            pins over     fails at typical
t4    ``buf_1`` to ``_8``, aim 0.16 ns                            22.181    0.833 (SRAM)
t5    as t4, root ``buf_8``                                       21.946    0.455 (SRAM)
t6    t3 with ``buf_4``, ``_8`` above the leaves                  21.783    0.279, 43
t7    t6 at an aim of 0.18 ns                                     21.835    0.320, 10
t8    t3, drivers sized to the limit, SRAM lead branches          21.501    0.198         -0.266
t9    t8 with a ``buf_4`` root                                    21.732    0.194         (root 852 um away)
t10   t8, every tree buffer from ``buf_1`` up                     21.796    0.200         +0.553
t11   t8 and the wire limit after setup repair                    22.037    0.214         +0.451
t12   t11, route-stage setup margin 0.30 ns                       21.606    0.216         +0.081
t13   t12 and a 0.6 ns data-path slew limit                       21.932    0.206         -0.023
t14   t11 and a 0.6 ns data-path slew limit                       22.308    0.217         +0.458
====  ==========================================================  ========  ============  ====================

Smaller tree buffers were the gain: t3 saved 0.91 mW against r19, with the same tree cells at a looser aim (t1) saving nothing. But t3 left 67 pins over the limit at slow, because the builder's placement estimate read the routed nets up to 1.45 times too fast, and two SRAMs that had moved up the tree for their lead sat on a shared upper net (0.262 ns). A tighter aim (t4, t5, t7) grew the tree and still left SRAM pins far over. t8 sizes each clock net's driver to 0.22 / 1.45 ns after the build and gives each moved SRAM a branch of its own, and met the limit at every pin.

t8 failed sign-off by 0.266 ns on the firmware read path ``u_regs.address_q[1]`` to ``u_regs.ack_rdata_q[31]``, where setup repair at the tree stage had rebuilt the multiplexer onto a 446 um wire behind a single-drive ``sg13g2_nand4_1`` (slew 1.98 ns at sign-off, the flow reading +0.14 ns). Electrical repair, which cuts long wires, had run before the setup repair, so it was run once more after it (t11, review P7). A second electrical repair after the route stage's setup repair was tried first and left the flow at -0.375 ns, because routed nets are not cut for length.

The route stage keeps 0.6 ns in hand (plan, 150 MHz grade). Halving it saved 0.43 mW (t12), but sign-off then read +0.081 ns on the same read path, and with a data-path slew limit added (t13) -0.023 ns. The slew limit also cost 0.3 mW (t14 against t11). Both were dropped, and the recovery stage takes back what sign-off allows. The power of these runs moves by about 0.3 mW from run to run with the repair that follows the tree, which is why t8 and t12 read lower than t11.

Power recovery
--------------

t11 is the layout of this release. The recovery stage ran on it in ``make grade-layout``, each pass judged by ``signoff run signoff/tern_dpd_150.toml -D layout_def=<pass DEF> --only slack,electrical,clocks``:

====  ========  =============  ===============  ==============  ==========  ======  ==========
Pass  Margin    Cells resized  Setup at slow    Hold at fast    Electrical  Clocks  Clock pin
                                                                                    slew, typ
====  ========  =============  ===============  ==============  ==========  ======  ==========
0     start     0              +0.451 ns        +0.105 ns       pass        pass    121.89 ps
1     0.30 ns   3,747          +0.367 ns        +0.104 ns       pass        pass    122.52 ps
2     0.10 ns   1,015          +0.169 ns        +0.104 ns       pass        pass    122.56 ps
3     -0.05 ns  614            +0.104 ns        +0.104 ns       pass        pass    122.57 ps
====  ========  =============  ===============  ==============  ==========  ======  ==========

All three passes were kept, and pass 3 is the final layout (``6_final.def`` sha256 fe091d9449a0, the same in the working build and in this run). Every pass's ECO route ended with no router violation. In this run the grade's layout step took 598 s, most of it the four sign-off judgements.

The three passes made 5,376 resizings, and no cell moved: mostly ``inv_2`` and ``buf_2`` to the smallest drive and 272 scan flops from ``sdfrbpq_2`` to ``_1`` in the first pass. Held were 756 clock cells, 216 dont_touch cells, 39 drivers of SRAM inputs and up to 159 drivers of nets over 300 um. The flow's reading of the last pass was -0.046 ns, against sign-off's +0.104 ns on the same layout.

Two variants of the stage were tried and not taken. On t3's layout the same three passes went from 21.775 to 21.459 mW at +0.170 ns, but t3 fails sign-off's clock pin check. On t11, a version that re-checks every cell put back in a later round and then removes repair buffers (``rebuffer*``, ``fanout*``) in three passes of its own ended at 21.694 mW and +0.218 ns: its third downsizing pass read +0.073 ns and was undone, and the 1,091 buffers it removed saved 0.10 mW. That is no better than the stage as it stands, for four more sign-off runs in every build.

Power by class
--------------

``make power-classes`` on the sign-off power reports of r19 and of this run:

======================  =========  =========  =========
Class                   r19        t11        r20
======================  =========  =========  =========
clock tree buffers      4.230 mW   3.510 mW   3.526 mW
clock gates             0.194 mW   0.193 mW   0.193 mW
flops                   10.105 mW  10.024 mW  9.997 mW
other logic             7.228 mW   7.386 mW   7.037 mW
memories                0.914 mW   0.914 mW   0.914 mW
leakage                 0.011 mW   0.011 mW   0.010 mW
total                   22.682 mW  22.037 mW  21.677 mW
======================  =========  =========  =========

Clock trees
-----------

The grade's trees have 856 buffers for 4,590 flops and 8 SRAM clock pins (0.186 a sink, 0.176 in r19), and 3,440 flops (74.9%) sit behind the 64 gates as before. ``make clock-slew`` on this run's layout and the flow's extraction, functional mode, ``core_clk`` (level 1 is the port's net, and the drivers are those of each level's nets):

=====  =====  =====  ==========  ==========  ==================================================
Level  Nets   Pins   Slow (ns)   Typ (ns)    Drivers
=====  =====  =====  ==========  ==========  ==================================================
1      1      1      0.075       0.049       port
2      1      1      0.177       0.158       ``buf_16``
3      1      6      0.138       0.104       ``buf_16``
4      6      7      0.164       0.108       ``buf_2`` 1, ``buf_4`` 2, ``buf_8`` 3
5      7      34     0.174       0.119       ``buf_8`` 6, gate 1
6      34     94     0.146       0.099       ``buf_1`` 2, ``buf_4`` 8, ``buf_8`` 10, ``buf_16`` 1, gates 13
7      89     267    0.217       0.143       ``buf_2`` 2, ``buf_4`` 20, ``buf_8`` 10, ``buf_16`` 10, gates 47
8      264    1625   0.193       0.126       ``buf_1`` 18, ``buf_2`` 157, ``buf_4`` 26, ``buf_8`` 19, ``buf_16`` 43, gate 1
9      491    3360   0.192       0.127       ``buf_1`` 76, ``buf_2`` 368, ``buf_4`` 5, ``buf_8`` 42
=====  =====  =====  ==========  ==========  ==================================================

The ``apb_pclk`` tree's worst pin is 0.166 ns at slow and 0.112 ns at typical. Every pin of both trees meets 0.22 ns at all three corners in both modes. At typical the input of the second ``buf_16`` reads 0.158 ns, over 150 ps, on the flow's extraction: it sits at the end of the root's long wire, whose slew changes little with the corner. Sign-off's ``clocks`` check holds the registers' clock pins, where it read 122.6 ps at worst. The 10 ``buf_16`` at level 7 and 43 at level 8 are the roots of the trees behind the gates, which the builder gives its root cell.

Sign-off's clock skew grew from 0.278 to 0.327 ns and its port skew from 0.054 to 0.103 ns, both within its limits.


Worst setup paths
-----------------

From this run's sign-off report, functional mode, slow corner. The worst is a firmware read into the capture unit's read data, and the next five are the core reset's recovery checks into the divider.

==========  ========  ==============================  ==========================================
Slack       Check     From                            To
==========  ========  ==============================  ==========================================
+0.104 ns   setup     ``u_regs.address_q[11]``        ``u_cap.fw_rdata[15]``
+0.107 ns   recovery  ``u_core_reset.reset_q``        ``u_est.u_divide_im.remainder[5]``
+0.108 ns   recovery  ``u_core_reset.reset_q``        ``u_est.u_divide_im.remainder[6]``
+0.115 ns   recovery  ``u_core_reset.reset_q``        ``u_est.u_divide_im.remainder[10]``
+0.115 ns   recovery  ``u_core_reset.reset_q``        ``u_est.u_divide_im.remainder[7]``
==========  ========  ==============================  ==========================================

The recovery took these from +0.451 ns, where t11 left them, to +0.104 ns. In r19 the worst was +0.403 ns.

Layout
------

.. image:: r20_grade_routed.png
   :width: 260

Steps
-----

::

   commit 9e2b352  threads 8  sign-off jobs 8  started 2026-12-26T07:47:37Z
   synth                     8.6 s  exit 0
   layout                   40.8 s  exit 0
   handoff                  15.9 s  exit 0
   eq                       16.4 s  exit 0
   eco-rtl                   0.9 s  exit 0
   eco-synth                 9.8 s  exit 0
   eco-layout               21.1 s  exit 0
   eco-handoff              15.7 s  exit 0
   eco-eq                   18.9 s  exit 0
   eco-room                  6.9 s  exit 0
   metal-rtl                 0.9 s  exit 0
   metal-synth               8.7 s  exit 0
   metal-layout             35.3 s  exit 0
   metal-handoff            11.8 s  exit 0
   metal-eq                 15.5 s  exit 0
   grade-rtl                 0.8 s  exit 0
   grade-synth              10.3 s  exit 0
   grade-layout            598.2 s  exit 0
   grade-handoff            16.4 s  exit 0
   grade-eq                 16.8 s  exit 0
   signoff-base            882.5 s  exit 2
   own-checks-base          40.2 s  exit 0
   signoff-eco             760.0 s  exit 2
   own-checks-eco           36.1 s  exit 0
   signoff-metal           779.6 s  exit 0
   own-checks-metal         43.1 s  exit 0
   signoff-grade           800.7 s  exit 2
   own-checks-grade        125.9 s  exit 0
   check-handoff-all        40.6 s  exit 0

The run took 72 min 59 s, against 55 min for r19: the grade's recovery stage added about 9 minutes.

Not run
-------

The strict antenna deck (``make antenna-strict``) and the kit's density deck (``make density-kit``) ran on the grade's layout in the working build, whose ``6_final.def`` has the digest of this run: 0 antenna markers in 31 rules, and no maximum or slit density marker, with the 40 minimum-density markers left to the chip's fill. They were not run again on the 137 MHz layouts, which are r18's.

No RTL step was taken, so no per-module equivalence job and no extra mutant run before layout were needed. The grade's mutants in this run are drawn from the RTL of r19. The power is read on the workload run at seed 1 only, as sign-off reads it. The flow's extraction reads the recovery's last pass 0.15 ns more pessimistically than sign-off does, and that offset was measured, not explained. The closing runs t1 to t14 were single layouts, and their power moves by about 0.3 mW from run to run with the repair that follows the tree.
