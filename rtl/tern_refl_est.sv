// Reflection estimator. Taken coupler pairs accumulate C = sum rev * conj(fwd) and
// P = sum |fwd|^2 over windows of 2^W pairs, with three multipliers shared over the two
// cycles that a pair may occupy. At a window end the sums are frozen, each part of C is
// scaled and divided by P, and the saturated quotient passes a first-order filter. The
// estimate issues on a fixed step count, 24 cycles after the window's last pair was sampled.
module tern_refl_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_block,
  input  logic        scan_en,
  input  logic        fwd_obs_valid,
  input  logic [23:0] fwd_obs_data,
  input  logic        rev_obs_valid,
  input  logic [23:0] rev_obs_data,
  input  logic        est_enable,
  input  logic [3:0]  window_log2,
  input  logic [2:0]  smooth,
  input  logic [31:0] floor,
  output logic        pair_valid,
  output logic [23:0] pair_fwd,
  output logic [23:0] pair_rev,
  output logic        est_valid,
  output logic [15:0] est_re,
  output logic [15:0] est_im,
  output logic        unpaired_event,
  output logic        obs_overrun_event,
  output logic        low_power_event
);

  // 43691 codes per unit of reflection (4096 codes per grid step of 0.09375)
  localparam logic [15:0] CODE_SCALE = 16'd43691;
  localparam logic signed [15:0] CODE_LIMIT = 16'sd16384;

  // Steps counted from the edge after the last pair was sampled
  localparam logic [4:0] STEP_FREEZE = 5'd4;
  localparam logic [4:0] STEP_SCALE = 5'd5;
  localparam logic [4:0] STEP_LOAD = 5'd6;
  localparam logic [4:0] STEP_DIVIDE_FIRST = 5'd7;
  localparam logic [4:0] STEP_DIVIDE_LAST = 5'd21;
  localparam logic [4:0] STEP_FILTER = 5'd22;
  localparam logic [4:0] STEP_ISSUE = 5'd23;

  // pin registers
  logic        fwd_valid_q;
  logic [23:0] fwd_data_q;
  logic        rev_valid_q;
  logic [23:0] rev_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_valid_q <= 1'b0;
      fwd_data_q <= '0;
      rev_valid_q <= 1'b0;
      rev_data_q <= '0;
    end else begin
      fwd_valid_q <= fwd_obs_valid;
      fwd_data_q <= fwd_obs_data;
      rev_valid_q <= rev_obs_valid;
      rev_data_q <= rev_obs_data;
    end
  end

  // pairing
  logic both_valid;
  logic take;

  assign both_valid = fwd_valid_q && rev_valid_q;
  assign take = both_valid && !pair_valid && !mem_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      unpaired_event <= 1'b0;
      obs_overrun_event <= 1'b0;
    end else begin
      pair_valid <= take;
      unpaired_event <= fwd_valid_q != rev_valid_q;
      obs_overrun_event <= both_valid && pair_valid;
    end
  end

  // Pair registers hold until the next taken pair, which keeps them stable for both
  // multiplier cycles.
  logic pair_clk;

  tern_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  logic [11:0] pair_count;
  logic        window_first;
  logic        first_pair;

  assign window_first = pair_count == '0;

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_fwd <= '0;
      pair_rev <= '0;
      first_pair <= 1'b0;
    end else begin
      pair_fwd <= fwd_data_q;
      pair_rev <= rev_data_q;
      first_pair <= window_first;
    end
  end

  // Window count. A window whose last pair was taken still issues if EST_EN falls before
  // the issue step, because only the count of the partial window is dropped.
  logic [11:0] window_mask;
  logic [11:0] next_mask;
  logic        window_last;
  logic        est_take;

  assign est_take = take && est_enable;
  assign window_last = pair_count == window_mask;

  always_comb begin
    if (window_log2 < 4'd6) begin
      next_mask = 12'h03f;
    end else if (window_log2 > 4'd12) begin
      next_mask = 12'hfff;
    end else begin
      next_mask = 12'((13'd1 << window_log2) - 13'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
      window_mask <= 12'h03f;
    end else if (!est_enable) begin
      pair_count <= '0;
    end else if (take) begin
      pair_count <= window_last ? '0 : pair_count + 12'd1;
      if (window_first) begin
        window_mask <= next_mask;
      end
    end
  end

  // shared multipliers: phase A forms rr*fr + ri*fi and fr^2, phase B ri*fr - rr*fi and fi^2
  logic               phase_a;
  logic               phase_b;
  logic signed [11:0] fwd_i;
  logic signed [11:0] fwd_q;
  logic signed [11:0] rev_i;
  logic signed [11:0] rev_q;
  logic signed [11:0] operand_1;
  logic signed [11:0] operand_2;
  logic signed [11:0] operand_p;
  logic signed [23:0] product_1;
  logic signed [23:0] product_2;
  logic        [22:0] product_p;
  logic signed [24:0] term_c;
  logic signed [24:0] term_c_q;
  logic        [22:0] term_p_q;
  logic               term_a;
  logic               term_b;
  logic               term_first;

  assign fwd_i = pair_fwd[23:12];
  assign fwd_q = pair_fwd[11:0];
  assign rev_i = pair_rev[23:12];
  assign rev_q = pair_rev[11:0];
  assign operand_1 = phase_a ? rev_i : rev_q;
  assign operand_2 = phase_a ? rev_q : rev_i;
  assign operand_p = phase_a ? fwd_i : fwd_q;
  assign product_1 = operand_1 * fwd_i;
  assign product_2 = operand_2 * fwd_q;
  assign product_p = 23'(operand_p * operand_p);
  assign term_c = phase_a ? 25'(product_1) + 25'(product_2) : 25'(product_1) - 25'(product_2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_a <= 1'b0;
      phase_b <= 1'b0;
      term_c_q <= '0;
      term_p_q <= '0;
      term_a <= 1'b0;
      term_b <= 1'b0;
      term_first <= 1'b0;
    end else begin
      phase_a <= est_take;
      phase_b <= phase_a;
      term_c_q <= term_c;
      term_p_q <= product_p;
      term_a <= phase_a;
      term_b <= phase_b;
      term_first <= first_pair;
    end
  end

  // accumulators, restarted by the first pair of a window
  logic               c_re_clk;
  logic               c_im_clk;
  logic               p_clk;
  logic signed [36:0] acc_c_re;
  logic signed [36:0] acc_c_im;
  logic        [35:0] acc_p;

  tern_clock_gate u_c_re_gate (
    .clk         (clk),
    .enable      (term_a),
    .test_enable (scan_en),
    .gated_clk   (c_re_clk)
  );

  tern_clock_gate u_c_im_gate (
    .clk         (clk),
    .enable      (term_b),
    .test_enable (scan_en),
    .gated_clk   (c_im_clk)
  );

  tern_clock_gate u_p_gate (
    .clk         (clk),
    .enable      (term_a || term_b),
    .test_enable (scan_en),
    .gated_clk   (p_clk)
  );

  always_ff @(posedge c_re_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_c_re <= '0;
    end else begin
      acc_c_re <= (term_first ? '0 : acc_c_re) + 37'(term_c_q);
    end
  end

  always_ff @(posedge c_im_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_c_im <= '0;
    end else begin
      acc_c_im <= (term_first ? '0 : acc_c_im) + 37'(term_c_q);
    end
  end

  always_ff @(posedge p_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_p <= '0;
    end else begin
      acc_p <= ((term_first && term_a) ? '0 : acc_p) + 36'(term_p_q);
    end
  end

  // issue sequence
  logic [4:0] issue_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_step <= '0;
    end else if (est_take && window_last) begin
      issue_step <= 5'd1;
    end else if (issue_step == STEP_ISSUE) begin
      issue_step <= '0;
    end else if (issue_step != '0) begin
      issue_step <= issue_step + 5'd1;
    end
  end

  // freeze the sums, split C into sign and magnitude, compare P with the floor
  logic               freeze_clk;
  logic        [35:0] c_re_magnitude;
  logic        [35:0] c_im_magnitude;
  logic        [35:0] frozen_re;
  logic        [35:0] frozen_im;
  logic               frozen_re_negative;
  logic               frozen_im_negative;
  logic        [35:0] frozen_p;
  logic               low_power;

  assign c_re_magnitude = acc_c_re[36] ? 36'(-acc_c_re) : acc_c_re[35:0];
  assign c_im_magnitude = acc_c_im[36] ? 36'(-acc_c_im) : acc_c_im[35:0];

  tern_clock_gate u_freeze_gate (
    .clk         (clk),
    .enable      (issue_step == STEP_FREEZE),
    .test_enable (scan_en),
    .gated_clk   (freeze_clk)
  );

  always_ff @(posedge freeze_clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen_re <= '0;
      frozen_im <= '0;
      frozen_re_negative <= 1'b0;
      frozen_im_negative <= 1'b0;
      frozen_p <= '0;
      low_power <= 1'b0;
    end else begin
      frozen_re <= c_re_magnitude;
      frozen_im <= c_im_magnitude;
      frozen_re_negative <= acc_c_re[36];
      frozen_im_negative <= acc_c_im[36];
      frozen_p <= acc_p;
      low_power <= (acc_p <= 36'(floor));
    end
  end

  // scale to codes
  logic        scale_clk;
  logic [50:0] numerator_re;
  logic [50:0] numerator_im;

  tern_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (issue_step == STEP_SCALE),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_re <= '0;
      numerator_im <= '0;
    end else begin
      numerator_re <= 51'(frozen_re) * 51'(CODE_SCALE);
      numerator_im <= 51'(frozen_im) * 51'(CODE_SCALE);
    end
  end

  // divide
  logic        divide_load;
  logic        divide_step;
  logic [14:0] quotient_re;
  logic [14:0] quotient_im;
  logic        saturated_re;
  logic        saturated_im;

  assign divide_load = issue_step == STEP_LOAD;
  assign divide_step = issue_step >= STEP_DIVIDE_FIRST && issue_step <= STEP_DIVIDE_LAST;

  tern_est_divider u_divide_re (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (divide_load),
    .step      (divide_step),
    .numerator (numerator_re),
    .divisor   (frozen_p),
    .quotient  (quotient_re),
    .saturated (saturated_re)
  );

  tern_est_divider u_divide_im (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .load      (divide_load),
    .step      (divide_step),
    .numerator (numerator_im),
    .divisor   (frozen_p),
    .quotient  (quotient_im),
    .saturated (saturated_im)
  );

  // saturate, restore the sign, filter
  logic        [14:0] limited_re;
  logic        [14:0] limited_im;
  logic signed [25:0] target_re;
  logic signed [25:0] target_im;
  logic signed [25:0] filter_re;
  logic signed [25:0] filter_im;
  logic signed [25:0] delta_re;
  logic signed [25:0] delta_im;
  logic               filter_clk;

  assign limited_re = (saturated_re || quotient_re > 15'd16384) ? 15'd16384 : quotient_re;
  assign limited_im = (saturated_im || quotient_im > 15'd16384) ? 15'd16384 : quotient_im;
  assign target_re = frozen_re_negative ? -(26'(limited_re) <<< 7) : 26'(limited_re) <<< 7;
  assign target_im = frozen_im_negative ? -(26'(limited_im) <<< 7) : 26'(limited_im) <<< 7;
  assign delta_re = (target_re - filter_re) >>> smooth;
  assign delta_im = (target_im - filter_im) >>> smooth;

  tern_clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (issue_step == STEP_FILTER && !low_power),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_re <= '0;
      filter_im <= '0;
    end else begin
      filter_re <= filter_re + delta_re;
      filter_im <= filter_im + delta_im;
    end
  end

  // Clamp and issue. Each filter step lands between the old state and its target, so the
  // clamp cannot act while the state starts from reset. It stays as the estimate's range.
  logic signed [18:0] code_re;
  logic signed [18:0] code_im;
  logic signed [15:0] clamped_re;
  logic signed [15:0] clamped_im;
  logic               issue;
  logic               estimate_clk;

  assign code_re = filter_re[25:7];
  assign code_im = filter_im[25:7];
  assign issue = issue_step == STEP_ISSUE && !low_power;

  always_comb begin
    if (code_re > 19'(CODE_LIMIT)) begin
      clamped_re = CODE_LIMIT;
    end else if (code_re < -19'(CODE_LIMIT)) begin
      clamped_re = -CODE_LIMIT;
    end else begin
      clamped_re = code_re[15:0];
    end

    if (code_im > 19'(CODE_LIMIT)) begin
      clamped_im = CODE_LIMIT;
    end else if (code_im < -19'(CODE_LIMIT)) begin
      clamped_im = -CODE_LIMIT;
    end else begin
      clamped_im = code_im[15:0];
    end
  end

  tern_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_re <= '0;
      est_im <= '0;
    end else begin
      est_re <= clamped_re;
      est_im <= clamped_im;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
      low_power_event <= 1'b0;
    end else begin
      est_valid <= issue;
      low_power_event <= issue_step == STEP_ISSUE && low_power;
    end
  end

endmodule
