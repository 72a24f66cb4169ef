// One Horner step over |x|^2: a multiply stage, then an add and saturate stage.
// The step serves both taps, one per cycle, and picks the coefficient of the tap it holds.
// In the last step a bypassed sample gets gain 1.0 on tap 0 and 0 on tap 1, so the
// output equals the input with the normal latency.
module tern_fpd_horner_step #(
  parameter bit LAST = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [17:0] g_re_in,
  input  logic signed [17:0] g_im_in,
  input  logic        [16:0] energy_in,
  input  logic        [31:0] sample_in,
  input  logic               tap0_in,
  input  logic               bypass_in,
  input  logic        [31:0] coef_tap0,
  input  logic        [31:0] coef_tap1,
  output logic signed [17:0] g_re_out,
  output logic signed [17:0] g_im_out,
  output logic        [16:0] energy_out,
  output logic        [31:0] sample_out,
  output logic               tap0_out,
  output logic               bypass_out
);

  localparam logic signed [17:0] GAIN_ONE = 18'sh04000;

  // multiply stage
  logic signed [17:0] energy_signed;
  logic signed [35:0] product_re;
  logic signed [35:0] product_im;
  logic signed [35:0] product_re_q;
  logic signed [35:0] product_im_q;
  logic        [16:0] energy_m;
  logic        [31:0] sample_m;
  logic               tap0_m;
  logic               bypass_m;

  assign energy_signed = $signed({1'b0, energy_in});
  assign product_re = g_re_in * energy_signed;
  assign product_im = g_im_in * energy_signed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re_q <= '0;
      product_im_q <= '0;
      energy_m <= '0;
      sample_m <= '0;
      tap0_m <= 1'b0;
      bypass_m <= 1'b0;
    end else begin
      product_re_q <= product_re;
      product_im_q <= product_im;
      energy_m <= energy_in;
      sample_m <= sample_in;
      tap0_m <= tap0_in;
      bypass_m <= bypass_in;
    end
  end

  // add and saturate stage
  logic        [31:0] coef;
  logic signed [21:0] sum_re;
  logic signed [21:0] sum_im;
  logic signed [17:0] sat_re;
  logic signed [17:0] sat_im;
  logic signed [17:0] next_re;
  logic signed [17:0] next_im;

  assign coef = tap0_m ? coef_tap0 : coef_tap1;
  assign sum_re = 22'(signed'(coef[31:16])) + 22'(product_re_q >>> 15);
  assign sum_im = 22'(signed'(coef[15:0])) + 22'(product_im_q >>> 15);

  always_comb begin
    if (sum_re > 22'sd131071) begin
      sat_re = 18'sh1ffff;
    end else if (sum_re < -22'sd131072) begin
      sat_re = 18'sh20000;
    end else begin
      sat_re = sum_re[17:0];
    end

    if (sum_im > 22'sd131071) begin
      sat_im = 18'sh1ffff;
    end else if (sum_im < -22'sd131072) begin
      sat_im = 18'sh20000;
    end else begin
      sat_im = sum_im[17:0];
    end
  end

  if (LAST) begin : g_bypass
    assign next_re = !bypass_m ? sat_re : (tap0_m ? GAIN_ONE : '0);
    assign next_im = !bypass_m ? sat_im : '0;
  end else begin : g_plain
    assign next_re = sat_re;
    assign next_im = sat_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      g_re_out <= '0;
      g_im_out <= '0;
      energy_out <= '0;
      sample_out <= '0;
      tap0_out <= 1'b0;
      bypass_out <= 1'b0;
    end else begin
      g_re_out <= next_re;
      g_im_out <= next_im;
      energy_out <= energy_m;
      sample_out <= sample_m;
      tap0_out <= tap0_m;
      bypass_out <= bypass_m;
    end
  end

endmodule
