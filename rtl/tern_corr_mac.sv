// Correlation multiply-accumulate. Each row gives conj(a) * b from three multiplies after a
// pre-add stage, the I and Q sums are shifted down by the programmed shift and added into
// saturating 32-bit accumulators. The first row of an entry starts from the given start value,
// and the last row's sum is held for one cycle with result_valid while the next entry starts over.
module tern_corr_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               active,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_last_entry,
  input  logic [3:0]         shift,
  input  logic [31:0]        start_re,
  input  logic [31:0]        start_im,
  output logic [31:0]        acc_re,
  output logic [31:0]        acc_im,
  output logic               result_valid,
  output logic               result_last_entry
);

  function automatic logic signed [31:0] sat32(input logic signed [33:0] value);
    if (value > 34'sh0_7fff_ffff) begin
      return 32'sh7fff_ffff;
    end else if (value < -34'sh0_8000_0000) begin
      return 32'sh8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

  logic data_clk;
  logic acc_clk;

  tern_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Row tags
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic operand_last_entry;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_last_entry;
  logic term_valid;
  logic term_first;
  logic term_last;
  logic term_last_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid      <= 1'b0;
      operand_first      <= 1'b0;
      operand_last       <= 1'b0;
      operand_last_entry <= 1'b0;
      product_valid      <= 1'b0;
      product_first      <= 1'b0;
      product_last       <= 1'b0;
      product_last_entry <= 1'b0;
      term_valid         <= 1'b0;
      term_first         <= 1'b0;
      term_last          <= 1'b0;
      term_last_entry    <= 1'b0;
      result_valid       <= 1'b0;
      result_last_entry  <= 1'b0;
    end else begin
      operand_valid      <= in_valid;
      operand_first      <= in_first;
      operand_last       <= in_last;
      operand_last_entry <= in_last_entry;
      product_valid      <= operand_valid;
      product_first      <= operand_first;
      product_last       <= operand_last;
      product_last_entry <= operand_last_entry;
      term_valid         <= product_valid;
      term_first         <= product_first;
      term_last          <= product_last;
      term_last_entry    <= product_last_entry;
      result_valid       <= term_valid && term_last;
      result_last_entry  <= term_valid && term_last && term_last_entry;
    end
  end

  // Pre-add
  // conj(a) * b = (k1 + k3) + j(k1 + k2) with k1 = br(ar - ai), k2 = ar(bi - br), k3 = ai(br + bi)
  logic signed [15:0] held_ar;
  logic signed [15:0] held_ai;
  logic signed [15:0] held_br;
  logic signed [16:0] diff_a;
  logic signed [16:0] diff_b;
  logic signed [16:0] sum_b;

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_ar <= '0;
      held_ai <= '0;
      held_br <= '0;
      diff_a  <= '0;
      diff_b  <= '0;
      sum_b   <= '0;
    end else begin
      held_ar <= a_re;
      held_ai <= a_im;
      held_br <= b_re;
      diff_a  <= 17'(a_re) - 17'(a_im);
      diff_b  <= 17'(b_im) - 17'(b_re);
      sum_b   <= 17'(b_re) + 17'(b_im);
    end
  end

  // Products
  logic signed [32:0] k1;
  logic signed [32:0] k2;
  logic signed [32:0] k3;

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      k1 <= '0;
      k2 <= '0;
      k3 <= '0;
    end else begin
      k1 <= held_br * diff_a;
      k2 <= held_ar * diff_b;
      k3 <= held_ai * sum_b;
    end
  end

  // Sum and shift
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic signed [32:0] term_re;
  logic signed [32:0] term_im;

  assign sum_re = k1 + k3;
  assign sum_im = k1 + k2;

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_re <= '0;
      term_im <= '0;
    end else begin
      term_re <= sum_re >>> shift;
      term_im <= sum_im >>> shift;
    end
  end

  // Accumulate
  logic signed [31:0] base_re;
  logic signed [31:0] base_im;

  assign base_re = term_first ? start_re : acc_re;
  assign base_im = term_first ? start_im : acc_im;

  tern_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else begin
      acc_re <= sat32(34'(base_re) + 34'(term_re));
      acc_im <= sat32(34'(base_im) + 34'(term_im));
    end
  end

endmodule
