// Forward predistorter: an odd-order memory polynomial over the current and the previous
// accepted sample, in Horner form over |x|^2. One Horner chain serves both taps, tap 1 in the
// cycle after acceptance and tap 0 in the cycle after that, so a sample can enter every second
// cycle. The active set is kept as one register per coefficient, each loaded at the cycle in
// which the first sample that must use the new set reaches the stage that reads it.
module tern_fpd #(
  parameter int NUM_ORDERS = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            mem_block,
  input  logic            scan_en,
  input  logic            tx_in_valid,
  input  logic [31:0]     tx_in_data,
  input  logic            frame_strobe,
  input  logic            fpd_enable,
  input  logic [8*32-1:0] shadow_set,
  input  logic            set_load,
  output logic            pa_out_valid,
  output logic [31:0]     pa_out_data,
  output logic            strobe_q,
  output logic            overrun_event
);

  localparam int K = 2 * NUM_ORDERS;
  localparam int LAST_USE = 2 * NUM_ORDERS - 1;

  // Cycle after acceptance in which coefficient k = 2*order + tap is read
  function automatic int use_cycle(input int order, input int tap);
    if (order == NUM_ORDERS - 1) begin
      return 2 - tap;
    end
    return 2 * (NUM_ORDERS - 1 - order) + 1 - tap;
  endfunction

  // pin registers
  logic        in_valid_q;
  logic [31:0] in_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= '0;
      strobe_q <= 1'b0;
    end else begin
      in_valid_q <= tx_in_valid;
      in_data_q <= tx_in_data;
      strobe_q <= frame_strobe;
    end
  end

  // acceptance and overrun
  logic accept;
  logic accept_q;

  assign accept = in_valid_q && !accept_q && !mem_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      accept_q <= accept;
      overrun_event <= in_valid_q && accept_q;
    end
  end

  // last accepted sample, x[-1] = 0 after reset
  logic        sample_clk;
  logic [31:0] sample_last;
  logic        sample_bypass;

  tern_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_last <= '0;
      sample_bypass <= 1'b0;
    end else begin
      sample_last <= in_data_q;
      sample_bypass <= !fpd_enable;
    end
  end

  // staggered set load
  logic [LAST_USE:1] load_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[LAST_USE-1:1], set_load};
    end
  end

  // A stage register loads from the shadow set up to 2*NUM_ORDERS-1 cycles after the pulse.
  // The grid unit copies a new shadow set at most once per interpolation (K+6 cycles), so
  // the set cannot change under a load in progress. The check waits for reset, because the
  // load pipeline holds any value at power-up.
  shadow_stable_during_load : assert property (
    @(posedge clk) disable iff (!rst_n) (|load_delay) |-> $stable(shadow_set)
  );

  // active set
  logic [31:0] coef [K];

  for (genvar o = 0; o < NUM_ORDERS; o++) begin : g_order
    for (genvar m = 0; m < 2; m++) begin : g_tap
      localparam int INDEX = 2 * o + m;
      localparam logic [31:0] IDENTITY = (INDEX == 0) ? 32'h4000_0000 : 32'h0000_0000;

      tern_fpd_coef_reg #(
        .RESET_VALUE (IDENTITY)
      ) u_coef (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load_delay[use_cycle(o, m)]),
        .d       (shadow_set[32*INDEX +: 32]),
        .q       (coef[INDEX])
      );
    end
  end

  // energy stage
  logic signed [15:0] last_i;
  logic signed [15:0] last_q;
  logic signed [31:0] square_i;
  logic signed [31:0] square_q;
  logic        [31:0] energy_sum;
  logic        [16:0] energy_e;
  logic        [31:0] sample_e;
  logic               tap0_e;
  logic               bypass_e;

  assign last_i = sample_last[31:16];
  assign last_q = sample_last[15:0];
  assign square_i = last_i * last_i;
  assign square_q = last_q * last_q;
  assign energy_sum = square_i + square_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_e <= '0;
      sample_e <= '0;
      tap0_e <= 1'b0;
      bypass_e <= 1'b0;
    end else begin
      energy_e <= 17'(energy_sum >> 15);
      sample_e <= sample_last;
      tap0_e <= accept_q;
      bypass_e <= accept ? !fpd_enable : sample_bypass;
    end
  end

  // Horner chain
  logic signed [17:0] g_re [NUM_ORDERS];
  logic signed [17:0] g_im [NUM_ORDERS];
  logic        [16:0] energy_chain [NUM_ORDERS];
  logic        [31:0] sample_chain [NUM_ORDERS];
  logic               tap0_chain [NUM_ORDERS];
  logic               bypass_chain [NUM_ORDERS];
  logic        [31:0] top_coef;

  assign top_coef = tap0_e ? coef[2 * NUM_ORDERS - 2] : coef[2 * NUM_ORDERS - 1];
  assign g_re[0] = 18'(signed'(top_coef[31:16]));
  assign g_im[0] = 18'(signed'(top_coef[15:0]));
  assign energy_chain[0] = energy_e;
  assign sample_chain[0] = sample_e;
  assign tap0_chain[0] = tap0_e;
  assign bypass_chain[0] = bypass_e;

  for (genvar j = 1; j < NUM_ORDERS; j++) begin : g_step
    tern_fpd_horner_step #(
      .LAST (j == NUM_ORDERS - 1)
    ) u_step (
      .clk        (clk),
      .rst_n      (rst_n),
      .g_re_in    (g_re[j-1]),
      .g_im_in    (g_im[j-1]),
      .energy_in  (energy_chain[j-1]),
      .sample_in  (sample_chain[j-1]),
      .tap0_in    (tap0_chain[j-1]),
      .bypass_in  (bypass_chain[j-1]),
      .coef_tap0  (coef[2 * (NUM_ORDERS - 1 - j)]),
      .coef_tap1  (coef[2 * (NUM_ORDERS - 1 - j) + 1]),
      .g_re_out   (g_re[j]),
      .g_im_out   (g_im[j]),
      .energy_out (energy_chain[j]),
      .sample_out (sample_chain[j]),
      .tap0_out   (tap0_chain[j]),
      .bypass_out (bypass_chain[j])
    );
  end

  // complex multiply
  logic signed [15:0] chain_i;
  logic signed [15:0] chain_q;
  logic signed [17:0] gain_re;
  logic signed [17:0] gain_im;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_qq;
  logic signed [33:0] product_iq;
  logic signed [33:0] product_qi;
  logic               tap0_c;

  assign chain_i = sample_chain[NUM_ORDERS-1][31:16];
  assign chain_q = sample_chain[NUM_ORDERS-1][15:0];
  assign gain_re = g_re[NUM_ORDERS-1];
  assign gain_im = g_im[NUM_ORDERS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
      tap0_c <= 1'b0;
    end else begin
      product_ii <= chain_i * gain_re;
      product_qq <= chain_q * gain_im;
      product_iq <= chain_i * gain_im;
      product_qi <= chain_q * gain_re;
      tap0_c <= tap0_chain[NUM_ORDERS-1];
    end
  end

  // Tap sum. Tap 1 reaches this register one cycle ahead of tap 0 of the same sample,
  // so tap 0 adds the register's own value.
  logic signed [35:0] tap_sum_re;
  logic signed [35:0] tap_sum_im;
  logic signed [35:0] tap_carry_re;
  logic signed [35:0] tap_carry_im;
  logic               sum_valid;

  assign tap_carry_re = tap0_c ? tap_sum_re : '0;
  assign tap_carry_im = tap0_c ? tap_sum_im : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_sum_re <= '0;
      tap_sum_im <= '0;
      sum_valid <= 1'b0;
    end else begin
      tap_sum_re <= 36'(product_ii) - 36'(product_qq) + tap_carry_re;
      tap_sum_im <= 36'(product_iq) + 36'(product_qi) + tap_carry_im;
      sum_valid <= tap0_c;
    end
  end

  // round and saturate
  logic signed [36:0] rounded_re;
  logic signed [36:0] rounded_im;
  logic signed [22:0] scaled_re;
  logic signed [22:0] scaled_im;
  logic        [15:0] out_re;
  logic        [15:0] out_im;

  assign rounded_re = 37'(tap_sum_re) + 37'sd8192;
  assign rounded_im = 37'(tap_sum_im) + 37'sd8192;
  assign scaled_re = 23'(rounded_re >>> 14);
  assign scaled_im = 23'(rounded_im >>> 14);

  always_comb begin
    if (scaled_re > 23'sd32767) begin
      out_re = 16'h7fff;
    end else if (scaled_re < -23'sd32768) begin
      out_re = 16'h8000;
    end else begin
      out_re = scaled_re[15:0];
    end

    if (scaled_im > 23'sd32767) begin
      out_im = 16'h7fff;
    end else if (scaled_im < -23'sd32768) begin
      out_im = 16'h8000;
    end else begin
      out_im = scaled_im[15:0];
    end
  end

  // Output side. The result and hold registers load only for a sample, so each keeps its
  // value for two cycles, which covers the two spare cycles of the fixed latency.
  logic        result_clk;
  logic        hold_clk;
  logic        out_clk;
  logic [31:0] result_q;
  logic [31:0] hold_q;
  logic        result_valid;
  logic        spare_valid;
  logic        hold_valid;

  tern_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  tern_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (spare_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  tern_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (hold_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_q <= '0;
    end else begin
      result_q <= {out_re, out_im};
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= result_q;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      pa_out_data <= '0;
    end else begin
      pa_out_data <= hold_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      spare_valid <= 1'b0;
      hold_valid <= 1'b0;
      pa_out_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid;
      spare_valid <= result_valid;
      hold_valid <= spare_valid;
      pa_out_valid <= hold_valid;
    end
  end

endmodule
