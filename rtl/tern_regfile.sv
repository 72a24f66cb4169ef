// Register file and the core side of the APB crossing.
// A request seen through the synchronizer is captured once, decoded in the next
// cycle and answered with an acknowledge level that echoes its tag, while grid
// and capture memory accesses are held towards their unit until it answers.
// A request whose level falls before the answer gets none, and nothing new is
// started while the memories are blocked. The tag, response and read data of
// the last served request are kept, and a request that comes again with that
// tag is answered from them without being served again.
module tern_regfile #(
  parameter int NUM_ORDERS = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mem_block,
  input  logic                scan_en,

  input  logic                req,
  input  logic                req_tag,
  input  logic                req_write,
  input  logic [13:0]         req_address,
  input  logic [31:0]         req_wdata,
  output logic                ack,
  output logic                ack_tag,
  output logic                ack_err,
  output logic [31:0]         ack_rdata,
  output logic                irq_level,

  output logic                fpd_enable,
  output logic                est_enable,
  output logic [3:0]          window_log2,
  output logic [2:0]          smooth,
  output logic [31:0]         floor,
  output logic                cap_on_strobe,
  output logic [11:0]         lag,
  output logic                corr_add,
  output logic [3:0]          corr_shift,
  output logic [15:0]         blend_pos_re,
  output logic [15:0]         blend_pos_im,
  output logic [15:0]         blend_gain,
  output logic [8*32-1:0]     solution,

  output logic                capture_cmd,
  output logic                abort_cmd,
  output logic                correlate_cmd,
  output logic                interp_cmd,
  output logic                blend_cmd,

  input  logic [15:0]         est_re,
  input  logic [15:0]         est_im,
  input  logic [15:0]         cap_pos_re,
  input  logic [15:0]         cap_pos_im,
  input  logic                cap_busy,
  input  logic                corr_busy,
  input  logic                grid_busy,
  input  logic                blend_busy,

  input  logic                fpd_overrun_event,
  input  logic                unpaired_event,
  input  logic                obs_overrun_event,
  input  logic                low_power_event,
  input  logic                est_valid,
  input  logic                refused_event,
  input  logic                wb_sat_event,
  input  logic                cell_mismatch_event,
  input  logic                cap_done_event,
  input  logic                gap_event,
  input  logic                corr_done_event,
  input  logic                blend_done_event,
  input  logic                interp_done_event,

  output logic                grid_fw_req,
  output logic                grid_fw_write,
  output logic [6:0]          grid_fw_point,
  output logic [2:0]          grid_fw_coef,
  output logic [31:0]         grid_fw_wdata,
  input  logic                grid_fw_ack,
  input  logic [31:0]         grid_fw_rdata,

  output logic                cap_fw_req,
  output logic                cap_fw_write,
  output logic [1:0]          cap_fw_sel,
  output logic [7:0]          cap_fw_index,
  output logic [31:0]         cap_fw_wdata,
  input  logic                cap_fw_ack,
  input  logic [31:0]         cap_fw_rdata,
  input  logic                cap_fw_err
);

  localparam int K = 2 * NUM_ORDERS;
  localparam int GRID_POINTS = 81;

  // word offsets inside the register page
  localparam logic [9:0] OFFSET_CTRL = 10'h000;
  localparam logic [9:0] OFFSET_CMD = 10'h001;
  localparam logic [9:0] OFFSET_STATUS = 10'h002;
  localparam logic [9:0] OFFSET_IRQ_EN = 10'h003;
  localparam logic [9:0] OFFSET_EST = 10'h004;
  localparam logic [9:0] OFFSET_EST_FLOOR = 10'h005;
  localparam logic [9:0] OFFSET_CAP_LAG = 10'h006;
  localparam logic [9:0] OFFSET_CAP_POS = 10'h007;
  localparam logic [9:0] OFFSET_BLEND_POS = 10'h008;
  localparam logic [9:0] OFFSET_CONFIG = 10'h009;
  localparam logic [9:0] OFFSET_BLEND_GAIN = 10'h050;

  // Revision field
  // Tie cells rather than a constant, so that a metal change can flip a bit.
  logic [15:0] revision;
  logic [31:0] config_value;

  tern_revision #(
    .REVISION (16'h0001)
  ) u_revision (
    .revision (revision)
  );

  assign config_value = {revision, 8'h00, 4'(K), 1'b0, 3'(NUM_ORDERS)};

  typedef enum logic [1:0] {
    IDLE,
    SERVE,
    MEMORY,
    ANSWER
  } state_t;

  state_t      state_q;
  logic        request_seen;
  logic        accept;
  logic        serve;
  logic        repeated;
  logic        fresh;
  logic        answer;
  logic        reply;
  logic        reply_err;
  logic [31:0] reply_data;
  logic        dropped_q;
  logic        ack_q;
  logic        grid_pending_q;
  logic        cap_pending_q;
  logic        unit_ack;

  logic        write_q;
  logic        tag_q;
  logic [13:0] address_q;
  logic [31:0] wdata_q;
  logic        request_clk;
  logic        reply_clk;
  logic        served_clk;
  logic        ack_tag_q;
  logic        ack_err_q;
  logic [31:0] ack_rdata_q;

  logic [3:0]  region;
  logic [9:0]  offset;
  logic        in_registers;
  logic        in_grid;
  logic        in_capture;
  logic        in_neq;
  logic        grid_point_ok;
  logic        register_hit;
  logic        in_solution;
  logic        command_conflict;
  logic        blend_locked;
  logic        register_error;
  logic [31:0] register_rdata;
  logic        write_strobe;

  logic [14:0] ctrl_q;
  logic [12:0] irq_en_q;
  logic [31:0] floor_q;
  logic [11:0] lag_q;
  logic [31:0] blend_pos_q;
  logic [15:0] blend_gain_q;
  logic [12:0] status_q;
  logic [12:0] status_events;
  logic [12:0] status_clear;
  logic [31:0] status_word;
  logic        irq_q;
  logic [4:0]  cmd_q;

  logic        ctrl_clk;
  logic        irq_en_clk;
  logic        floor_clk;
  logic        lag_clk;
  logic        blend_pos_clk;
  logic        blend_gain_clk;

  // request synchronizer
  tern_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (request_seen)
  );

  // request capture, no reset
  assign accept = (state_q == IDLE) & request_seen & ~mem_block;

  tern_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= req_write;
    tag_q <= req_tag;
    address_q <= req_address;
    wdata_q <= req_wdata;
  end

  // address decode
  assign region = address_q[13:10];
  assign offset = address_q[9:0];
  assign in_registers = (region == 4'h0);
  assign in_grid = (region == 4'h1);
  assign in_capture = (region == 4'h2) & (offset[9:8] != 2'b11);
  assign in_neq = (region == 4'h3) & (offset[9:7] == 3'b000);
  assign grid_point_ok = (offset[9:3] < 7'(GRID_POINTS));
  assign in_solution = (offset[9:3] == 7'h08);

  // refused register writes
  // A CMD write with more than one command bit set is refused as a whole. The
  // write-back reads SOL, BLEND_POS and BLEND_GAIN while it waits or runs, so
  // writes to them are refused until it has finished.
  assign command_conflict = (offset == OFFSET_CMD) & ((wdata_q[4:0] & (wdata_q[4:0] - 5'd1)) != 5'd0);
  assign blend_locked = blend_busy & (in_solution | (offset == OFFSET_BLEND_POS) | (offset == OFFSET_BLEND_GAIN));
  assign register_error = ~register_hit | (write_q & (command_conflict | blend_locked));

  // serve sequence
  // A request with the last served tag is a transfer that the bridge sends
  // again after an APB reset: it is answered without being served.
  // answer loads the response and read data of a served request, also for a
  // memory access whose request fell before the unit's answer; reply raises
  // the acknowledge.
  assign serve = (state_q == SERVE) & request_seen & ~mem_block;
  assign repeated = (tag_q == ack_tag_q);
  assign fresh = serve & ~repeated;
  assign unit_ack = (grid_pending_q & grid_fw_ack) | (cap_pending_q & cap_fw_ack);
  assign write_strobe = fresh & in_registers & write_q & ~register_error;

  always_comb begin
    answer = 1'b0;
    reply = 1'b0;
    reply_err = 1'b0;
    reply_data = register_rdata;
    if (fresh) begin
      if (in_registers) begin
        reply = 1'b1;
        reply_err = register_error;
      end else if (in_grid) begin
        reply = ~grid_point_ok;
        reply_err = 1'b1;
      end else if (!in_capture && !in_neq) begin
        reply = 1'b1;
        reply_err = 1'b1;
      end
      answer = reply;
    end else if ((state_q == MEMORY) && unit_ack) begin
      answer = 1'b1;
      reply = request_seen & ~dropped_q;
      reply_err = cap_pending_q & cap_fw_err;
      reply_data = grid_pending_q ? grid_fw_rdata : cap_fw_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ack_q <= 1'b0;
      dropped_q <= 1'b0;
      grid_pending_q <= 1'b0;
      cap_pending_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= SERVE;
          end
        end

        SERVE: begin
          if (!request_seen) begin
            state_q <= IDLE;
          end else if (serve) begin
            if (reply || repeated) begin
              state_q <= ANSWER;
              ack_q <= 1'b1;
            end else begin
              state_q <= MEMORY;
              grid_pending_q <= in_grid;
              cap_pending_q <= ~in_grid;
            end
          end
        end

        MEMORY: begin
          if (!request_seen) begin
            dropped_q <= 1'b1;
          end
          if (unit_ack) begin
            grid_pending_q <= 1'b0;
            cap_pending_q <= 1'b0;
            dropped_q <= 1'b0;
            if (reply) begin
              state_q <= ANSWER;
              ack_q <= 1'b1;
            end else begin
              state_q <= IDLE;
            end
          end
        end

        ANSWER: begin
          if (!request_seen) begin
            state_q <= IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // answer, held across the crossing
  // The tag is taken when a request is served and cleared by the core reset,
  // so that it always names the last served request. Response and read data
  // have no reset.
  tern_clock_gate u_served_gate (
    .clk         (clk),
    .enable      (fresh),
    .test_enable (scan_en),
    .gated_clk   (served_clk)
  );

  always_ff @(posedge served_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_tag_q <= 1'b0;
    end else begin
      ack_tag_q <= tag_q;
    end
  end

  tern_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    ack_err_q <= reply_err;
    ack_rdata_q <= reply_data;
  end

  assign ack = ack_q;
  assign ack_tag = ack_tag_q;
  assign ack_err = ack_err_q;
  assign ack_rdata = ack_rdata_q;

  // unit accesses
  // The request is taken down in the cycle of the unit's acknowledge, so that
  // a unit that treats it as a level never sees it once more after its answer.
  assign grid_fw_req = grid_pending_q & ~grid_fw_ack;
  assign grid_fw_write = write_q;
  assign grid_fw_point = offset[9:3];
  assign grid_fw_coef = offset[2:0];
  assign grid_fw_wdata = wdata_q;

  assign cap_fw_req = cap_pending_q & ~cap_fw_ack;
  assign cap_fw_write = write_q;
  assign cap_fw_sel = in_neq ? 2'd3 : offset[9:8];
  assign cap_fw_index = offset[7:0];
  assign cap_fw_wdata = wdata_q;

  // read mux
  always_comb begin
    register_hit = 1'b1;
    register_rdata = '0;
    case (offset)
      OFFSET_CTRL: register_rdata = {15'd0, ctrl_q[14:2], 2'b00, ctrl_q[1:0]};
      OFFSET_CMD: register_rdata = '0;
      OFFSET_STATUS: register_rdata = status_word;
      OFFSET_IRQ_EN: register_rdata = {19'd0, irq_en_q};
      OFFSET_EST: register_rdata = {est_re, est_im};
      OFFSET_EST_FLOOR: register_rdata = floor_q;
      OFFSET_CAP_LAG: register_rdata = {20'd0, lag_q};
      OFFSET_CAP_POS: register_rdata = {cap_pos_re, cap_pos_im};
      OFFSET_BLEND_POS: register_rdata = blend_pos_q;
      OFFSET_CONFIG: register_rdata = config_value;
      OFFSET_BLEND_GAIN: register_rdata = {16'd0, blend_gain_q};
      default: begin
        if (in_solution) begin
          for (int k = 0; k < K; k++) begin
            if (offset[2:0] == 3'(k)) begin
              register_rdata = solution[32*k+:32];
            end
          end
        end else begin
          register_hit = 1'b0;
        end
      end
    endcase
  end

  // CTRL
  tern_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_strobe & (offset == OFFSET_CTRL)),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= {1'b0, 4'd0, 1'b0, 3'd2, 4'd8, 1'b0, 1'b0};
    end else begin
      ctrl_q <= {wdata_q[16:4], wdata_q[1:0]};
    end
  end

  assign fpd_enable = ctrl_q[0];
  assign est_enable = ctrl_q[1];
  assign window_log2 = ctrl_q[5:2];
  assign smooth = ctrl_q[8:6];
  assign corr_add = ctrl_q[9];
  assign corr_shift = ctrl_q[13:10];
  assign cap_on_strobe = ctrl_q[14];

  // IRQ_EN
  tern_clock_gate u_irq_en_gate (
    .clk         (clk),
    .enable      (write_strobe & (offset == OFFSET_IRQ_EN)),
    .test_enable (scan_en),
    .gated_clk   (irq_en_clk)
  );

  always_ff @(posedge irq_en_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_en_q <= '0;
    end else begin
      irq_en_q <= wdata_q[12:0];
    end
  end

  // EST_FLOOR
  tern_clock_gate u_floor_gate (
    .clk         (clk),
    .enable      (write_strobe & (offset == OFFSET_EST_FLOOR)),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_q <= 32'h0000_0100;
    end else begin
      floor_q <= wdata_q;
    end
  end

  assign floor = floor_q;

  // CAP_LAG
  tern_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (write_strobe & (offset == OFFSET_CAP_LAG)),
    .test_enable (scan_en),
    .gated_clk   (lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_q <= '0;
    end else begin
      lag_q <= wdata_q[11:0];
    end
  end

  assign lag = lag_q;

  // BLEND_POS
  tern_clock_gate u_blend_pos_gate (
    .clk         (clk),
    .enable      (write_strobe & (offset == OFFSET_BLEND_POS)),
    .test_enable (scan_en),
    .gated_clk   (blend_pos_clk)
  );

  always_ff @(posedge blend_pos_clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_pos_q <= '0;
    end else begin
      blend_pos_q <= wdata_q;
    end
  end

  assign blend_pos_re = blend_pos_q[31:16];
  assign blend_pos_im = blend_pos_q[15:0];

  // BLEND_GAIN
  tern_clock_gate u_blend_gain_gate (
    .clk         (clk),
    .enable      (write_strobe & (offset == OFFSET_BLEND_GAIN)),
    .test_enable (scan_en),
    .gated_clk   (blend_gain_clk)
  );

  always_ff @(posedge blend_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_gain_q <= '0;
    end else begin
      blend_gain_q <= wdata_q[15:0];
    end
  end

  assign blend_gain = blend_gain_q;

  // SOL, one gate per word
  for (genvar k = 0; k < 8; k++) begin : g_sol
    if (k < K) begin : g_used
      logic        sol_clk;
      logic [31:0] word_q;

      tern_clock_gate u_sol_gate (
        .clk         (clk),
        .enable      (write_strobe & (offset == (10'h040 + 10'(k)))),
        .test_enable (scan_en),
        .gated_clk   (sol_clk)
      );

      always_ff @(posedge sol_clk or negedge rst_n) begin
        if (!rst_n) begin
          word_q <= '0;
        end else begin
          word_q <= wdata_q;
        end
      end

      assign solution[32*k+31:32*k] = word_q;
    end else begin : g_unused
      assign solution[32*k+31:32*k] = '0;
    end
  end

  // STATUS
  // A hardware event and a clearing write in the same cycle leave the bit set.
  assign status_events = {
    gap_event,
    interp_done_event,
    blend_done_event,
    corr_done_event,
    cap_done_event,
    cell_mismatch_event,
    wb_sat_event,
    refused_event,
    est_valid,
    low_power_event,
    obs_overrun_event,
    unpaired_event,
    fpd_overrun_event
  };

  assign status_clear = (write_strobe && (offset == OFFSET_STATUS)) ? wdata_q[12:0] : 13'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= status_events | (status_q & ~status_clear);
    end
  end

  assign status_word = {12'd0, blend_busy, grid_busy, corr_busy, cap_busy, 3'd0, status_q};

  // interrupt level, registered ahead of the crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(status_q & irq_en_q);
    end
  end

  assign irq_level = irq_q;

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_q <= '0;
    end else if (write_strobe && (offset == OFFSET_CMD)) begin
      cmd_q <= wdata_q[4:0];
    end else begin
      cmd_q <= '0;
    end
  end

  assign capture_cmd = cmd_q[0];
  assign abort_cmd = cmd_q[1];
  assign correlate_cmd = cmd_q[2];
  assign interp_cmd = cmd_q[3];
  assign blend_cmd = cmd_q[4];

endmodule
