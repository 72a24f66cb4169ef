// Tern-DPD top level
module tern_dpd #(
  parameter int NUM_ORDERS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        tx_in_valid,
  input  logic [31:0] tx_in_data,
  input  logic        frame_strobe,
  input  logic        fwd_obs_valid,
  input  logic [23:0] fwd_obs_data,
  input  logic        rev_obs_valid,
  input  logic [23:0] rev_obs_data,
  output logic        pa_out_valid,
  output logic [31:0] pa_out_data,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic apb_rst_n;
  logic core_internal_rst_n;
  logic mem_block;

  // crossing
  logic        req;
  logic        req_tag;
  logic        req_write;
  logic [13:0] req_address;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_tag;
  logic        ack_err;
  logic [31:0] ack_rdata;
  logic        irq_level;

  // control registers
  logic            fpd_enable;
  logic            est_enable;
  logic [3:0]      window_log2;
  logic [2:0]      smooth;
  logic [31:0]     est_floor;
  logic            cap_on_strobe;
  logic [11:0]     cap_lag;
  logic            corr_add;
  logic [3:0]      corr_shift;
  logic [15:0]     blend_pos_re;
  logic [15:0]     blend_pos_im;
  logic [15:0]     blend_gain;
  logic [8*32-1:0] solution;
  logic            capture_cmd;
  logic            abort_cmd;
  logic            correlate_cmd;
  logic            interp_cmd;
  logic            blend_cmd;

  // data path
  logic            strobe_q;
  logic [8*32-1:0] shadow_set;
  logic            set_load;
  logic            pair_valid;
  logic [23:0]     pair_fwd;
  logic [23:0]     pair_rev;
  logic            est_valid;
  logic [15:0]     est_re;
  logic [15:0]     est_im;
  logic [15:0]     cap_pos_re;
  logic [15:0]     cap_pos_im;

  // status
  logic cap_busy;
  logic corr_busy;
  logic grid_busy;
  logic blend_busy;
  logic fpd_overrun_event;
  logic unpaired_event;
  logic obs_overrun_event;
  logic low_power_event;
  logic refused_event;
  logic wb_sat_event;
  logic cell_mismatch_event;
  logic cap_done_event;
  logic corr_done_event;
  logic gap_event;
  logic blend_done_event;
  logic interp_done_event;

  // firmware memory access
  logic        grid_fw_req;
  logic        grid_fw_write;
  logic [6:0]  grid_fw_point;
  logic [2:0]  grid_fw_coef;
  logic [31:0] grid_fw_wdata;
  logic        grid_fw_ack;
  logic [31:0] grid_fw_rdata;
  logic        cap_fw_req;
  logic        cap_fw_write;
  logic [1:0]  cap_fw_sel;
  logic [7:0]  cap_fw_index;
  logic [31:0] cap_fw_wdata;
  logic        cap_fw_ack;
  logic [31:0] cap_fw_rdata;
  logic        cap_fw_err;

  tern_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  tern_core_reset u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_internal_rst_n),
    .mem_block (mem_block)
  );

  tern_apb_bridge u_apb (
    .clk         (apb_pclk),
    .rst_n       (apb_rst_n),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_tag     (req_tag),
    .req_write   (req_write),
    .req_address (req_address),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_tag     (ack_tag),
    .ack_err     (ack_err),
    .ack_rdata   (ack_rdata),
    .irq_level   (irq_level),
    .irq         (irq)
  );

  tern_regfile #(
    .NUM_ORDERS (NUM_ORDERS)
  ) u_regs (
    .clk                 (core_clk),
    .rst_n               (core_internal_rst_n),
    .mem_block           (mem_block),
    .scan_en             (scan_en),
    .req                 (req),
    .req_tag             (req_tag),
    .req_write           (req_write),
    .req_address         (req_address),
    .req_wdata           (req_wdata),
    .ack                 (ack),
    .ack_tag             (ack_tag),
    .ack_err             (ack_err),
    .ack_rdata           (ack_rdata),
    .irq_level           (irq_level),
    .fpd_enable          (fpd_enable),
    .est_enable          (est_enable),
    .window_log2         (window_log2),
    .smooth              (smooth),
    .floor               (est_floor),
    .cap_on_strobe       (cap_on_strobe),
    .lag                 (cap_lag),
    .corr_add            (corr_add),
    .corr_shift          (corr_shift),
    .blend_pos_re        (blend_pos_re),
    .blend_pos_im        (blend_pos_im),
    .blend_gain          (blend_gain),
    .solution            (solution),
    .capture_cmd         (capture_cmd),
    .abort_cmd           (abort_cmd),
    .correlate_cmd       (correlate_cmd),
    .interp_cmd          (interp_cmd),
    .blend_cmd           (blend_cmd),
    .est_re              (est_re),
    .est_im              (est_im),
    .cap_pos_re          (cap_pos_re),
    .cap_pos_im          (cap_pos_im),
    .cap_busy            (cap_busy),
    .corr_busy           (corr_busy),
    .grid_busy           (grid_busy),
    .blend_busy          (blend_busy),
    .fpd_overrun_event   (fpd_overrun_event),
    .unpaired_event      (unpaired_event),
    .obs_overrun_event   (obs_overrun_event),
    .low_power_event     (low_power_event),
    .est_valid           (est_valid),
    .refused_event       (refused_event),
    .wb_sat_event        (wb_sat_event),
    .cell_mismatch_event (cell_mismatch_event),
    .cap_done_event      (cap_done_event),
    .gap_event           (gap_event),
    .corr_done_event     (corr_done_event),
    .blend_done_event    (blend_done_event),
    .interp_done_event   (interp_done_event),
    .grid_fw_req         (grid_fw_req),
    .grid_fw_write       (grid_fw_write),
    .grid_fw_point       (grid_fw_point),
    .grid_fw_coef        (grid_fw_coef),
    .grid_fw_wdata       (grid_fw_wdata),
    .grid_fw_ack         (grid_fw_ack),
    .grid_fw_rdata       (grid_fw_rdata),
    .cap_fw_req          (cap_fw_req),
    .cap_fw_write        (cap_fw_write),
    .cap_fw_sel          (cap_fw_sel),
    .cap_fw_index        (cap_fw_index),
    .cap_fw_wdata        (cap_fw_wdata),
    .cap_fw_ack          (cap_fw_ack),
    .cap_fw_rdata        (cap_fw_rdata),
    .cap_fw_err          (cap_fw_err)
  );

  tern_fpd #(
    .NUM_ORDERS (NUM_ORDERS)
  ) u_fpd (
    .clk           (core_clk),
    .rst_n         (core_internal_rst_n),
    .mem_block     (mem_block),
    .scan_en       (scan_en),
    .tx_in_valid   (tx_in_valid),
    .tx_in_data    (tx_in_data),
    .frame_strobe  (frame_strobe),
    .fpd_enable    (fpd_enable),
    .shadow_set    (shadow_set),
    .set_load      (set_load),
    .pa_out_valid  (pa_out_valid),
    .pa_out_data   (pa_out_data),
    .strobe_q      (strobe_q),
    .overrun_event (fpd_overrun_event)
  );

  tern_refl_est u_est (
    .clk               (core_clk),
    .rst_n             (core_internal_rst_n),
    .mem_block         (mem_block),
    .scan_en           (scan_en),
    .fwd_obs_valid     (fwd_obs_valid),
    .fwd_obs_data      (fwd_obs_data),
    .rev_obs_valid     (rev_obs_valid),
    .rev_obs_data      (rev_obs_data),
    .est_enable        (est_enable),
    .window_log2       (window_log2),
    .smooth            (smooth),
    .floor             (est_floor),
    .pair_valid        (pair_valid),
    .pair_fwd          (pair_fwd),
    .pair_rev          (pair_rev),
    .est_valid         (est_valid),
    .est_re            (est_re),
    .est_im            (est_im),
    .unpaired_event    (unpaired_event),
    .obs_overrun_event (obs_overrun_event),
    .low_power_event   (low_power_event)
  );

  tern_grid #(
    .NUM_ORDERS (NUM_ORDERS)
  ) u_grid (
    .clk               (core_clk),
    .rst_n             (core_internal_rst_n),
    .mem_block         (mem_block),
    .scan_en           (scan_en),
    .est_valid         (est_valid),
    .est_re            (est_re),
    .est_im            (est_im),
    .strobe_q          (strobe_q),
    .interp_cmd        (interp_cmd),
    .blend_cmd         (blend_cmd),
    .blend_pos_re      (blend_pos_re),
    .blend_pos_im      (blend_pos_im),
    .blend_gain        (blend_gain),
    .solution          (solution),
    .fw_req            (grid_fw_req),
    .fw_write          (grid_fw_write),
    .fw_point          (grid_fw_point),
    .fw_coef           (grid_fw_coef),
    .fw_wdata          (grid_fw_wdata),
    .fw_ack            (grid_fw_ack),
    .fw_rdata          (grid_fw_rdata),
    .shadow_set        (shadow_set),
    .set_load          (set_load),
    .busy              (grid_busy),
    .blend_busy        (blend_busy),
    .blend_done_event  (blend_done_event),
    .interp_done_event (interp_done_event),
    .wb_sat_event      (wb_sat_event)
  );

  tern_capture #(
    .NUM_ORDERS (NUM_ORDERS)
  ) u_cap (
    .clk                 (core_clk),
    .rst_n               (core_internal_rst_n),
    .mem_block           (mem_block),
    .scan_en             (scan_en),
    .drive_valid         (pa_out_valid),
    .drive_data          (pa_out_data),
    .pair_valid          (pair_valid),
    .pair_fwd            (pair_fwd),
    .pair_rev            (pair_rev),
    .strobe_q            (strobe_q),
    .est_re              (est_re),
    .est_im              (est_im),
    .capture_cmd         (capture_cmd),
    .abort_cmd           (abort_cmd),
    .correlate_cmd       (correlate_cmd),
    .cap_on_strobe       (cap_on_strobe),
    .lag                 (cap_lag),
    .corr_add            (corr_add),
    .corr_shift          (corr_shift),
    .cap_busy            (cap_busy),
    .corr_busy           (corr_busy),
    .cap_pos_re          (cap_pos_re),
    .cap_pos_im          (cap_pos_im),
    .cap_done_event      (cap_done_event),
    .corr_done_event     (corr_done_event),
    .gap_event           (gap_event),
    .refused_event       (refused_event),
    .cell_mismatch_event (cell_mismatch_event),
    .fw_req              (cap_fw_req),
    .fw_write            (cap_fw_write),
    .fw_sel              (cap_fw_sel),
    .fw_index            (cap_fw_index),
    .fw_wdata            (cap_fw_wdata),
    .fw_ack              (cap_fw_ack),
    .fw_rdata            (cap_fw_rdata),
    .fw_err              (cap_fw_err)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
