# The grade's idle gates and their enable terms, all registers or their unit's busy flags
# gate                              enable terms
u_cap.u_capture_state_gate          capture_cmd cap_busy lag_count drive_last pair_last
u_cap.u_corr_state_gate             correlate_cmd corr_busy issue_active result_valid final_write
u_cap.u_drive_pin_gate              capture_cmd cap_busy issue_active fw_req
u_cap.u_fwd_pin_gate                capture_cmd cap_busy issue_active fw_req
u_cap.u_rev_pin_gate                capture_cmd cap_busy issue_active fw_req
u_cap.u_neq_pin_gate                corr_busy issue_active result_valid fw_req
u_grid.u_issue_gate                 est_valid interp_cmd wb_done interp_wait issue_active tag_valid
u_grid.u_write_back_gate            blend_cmd blend_pending wb_active
u_grid.g_bank[0].u_pin_gate         issue_active wb_active write_valid fw_pending fw_req
u_grid.g_bank[1].u_pin_gate         issue_active wb_active write_valid fw_pending fw_req
u_grid.g_bank[2].u_pin_gate         issue_active wb_active write_valid fw_pending fw_req
u_grid.g_bank[3].u_pin_gate         issue_active wb_active write_valid fw_pending fw_req
u_est.u_window_gate                 fwd_valid_q rev_valid_q est_enable issue_step
u_regs.u_status_gate                status events, write_q in the serve state
u_regs.u_serve_gate                 request_seen state_q
