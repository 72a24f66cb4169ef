// Bilinear interpolator with the working and shadow coefficient sets
//
// Each cycle takes coefficient word k from all four banks and interpolates it
// in two steps, first along rows r0 and r0 + 1 with fx and then between the
// two rows with fy. The sums are exact, so the result equals the rounded sum
// of the four weight products bit for bit. The last word goes straight into
// the shadow set together with the working words, and a flush drops every word
// still in the pipeline, so the shadow set only ever takes a complete run.
module tern_grid_interp #(
  parameter int NUM_ORDERS = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush,
  input  logic              sample_valid,
  input  logic [2:0]        sample_index,
  input  logic [3:0][31:0]  sample,
  input  logic [1:0]        corner_flip,
  input  logic [12:0]       fx,
  input  logic [12:0]       fy,
  output logic              copy,
  output logic [8*32-1:0]   shadow_set
);

  localparam int K = 2 * NUM_ORDERS;
  localparam logic [2:0] LAST_INDEX = 3'(K - 1);
  localparam logic [31:0] IDENTITY = 32'h4000_0000;

  // Stage clocks and valid bits
  logic difference_clk;
  logic difference_valid;
  logic row_clk;
  logic row_valid;

  tern_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  tern_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      difference_valid <= sample_valid & ~flush;
      row_valid <= difference_valid & ~flush;
    end
  end

  // Word index
  logic [2:0] difference_index;
  logic [2:0] row_index;

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_index <= 3'd0;
    end else begin
      difference_index <= sample_index;
    end
  end

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_index <= 3'd0;
    end else begin
      row_index <= difference_index;
    end
  end

  assign copy = row_valid && row_index == LAST_INDEX;

  // Datapath, I in part 1 and Q in part 0
  logic [31:0] word;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] a00;
    logic signed [15:0] a01;
    logic signed [15:0] a10;
    logic signed [15:0] a11;

    // Corner (r0 + i, c0 + j) sits in bank {i, j} xor {r0[0], c0[0]}
    assign a00 = sample[2'd0 ^ corner_flip][16 * part +: 16];
    assign a01 = sample[2'd1 ^ corner_flip][16 * part +: 16];
    assign a10 = sample[2'd2 ^ corner_flip][16 * part +: 16];
    assign a11 = sample[2'd3 ^ corner_flip][16 * part +: 16];

    // Stage 1: differences
    // Row r0 is a00 * 4096 + fx * (a01 - a00) and the step to row r0 + 1 is
    // (a10 - a00) * 4096 + fx * (a11 - a10 - a01 + a00). Forming the step
    // directly keeps the subtraction of the two rows out of the multiplier
    // stages.
    logic signed [15:0] base;
    logic signed [16:0] column_step;
    logic signed [16:0] row_step;
    logic signed [17:0] cross_step;

    always_ff @(posedge difference_clk or negedge rst_n) begin
      if (!rst_n) begin
        base <= '0;
        column_step <= '0;
        row_step <= '0;
        cross_step <= '0;
      end else begin
        base <= a00;
        column_step <= 17'(a01) - 17'(a00);
        row_step <= 17'(a10) - 17'(a00);
        cross_step <= 18'(a11) - 18'(a10) - 18'(a01) + 18'(a00);
      end
    end

    // Stage 2: row r0 and the step to row r0 + 1, both times 4096
    // Row r0 lies between a00 and a01 and the step between the rows is under
    // 2^28 in size, so cutting the sums to 28 and 29 bits loses nothing.
    logic signed [30:0] column_product;
    logic signed [31:0] cross_product;
    logic signed [27:0] first_row;
    logic signed [28:0] row_span;

    assign column_product = $signed({1'b0, fx}) * column_step;
    assign cross_product = $signed({1'b0, fx}) * cross_step;

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_row <= '0;
        row_span <= '0;
      end else begin
        first_row <= 28'((31'(base) <<< 12) + column_product);
        row_span <= 29'((32'(row_step) <<< 12) + cross_product);
      end
    end

    // Stage 3: between the rows, rounded to nearest
    logic signed [42:0] span_product;

    assign span_product = $signed({1'b0, fy}) * row_span;
    assign word[16 * part +: 16] = 16'(((43'(first_row) <<< 12) + span_product + 43'sd8388608) >>> 24);
  end

  // Working set, one clock gate per word
  // The last word has no working register: the copy takes it from stage 3.
  logic [K-2:0][31:0] working;

  for (genvar k = 0; k < K - 1; k++) begin : g_working
    logic word_clk;

    tern_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (row_valid && row_index == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [31:0] word_q;

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= (k == 0) ? IDENTITY : 32'h0;
      end else begin
        word_q <= word;
      end
    end

    assign working[k] = word_q;
  end

  // Shadow set
  logic               shadow_clk;
  logic [K-1:0][31:0] shadow;

  tern_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < K; k++) begin
        shadow[k] <= (k == 0) ? IDENTITY : 32'h0;
      end
    end else begin
      shadow <= {word, working};
    end
  end

  if (K < 8) begin : g_pad
    assign shadow_set = {{(8 - K) * 32{1'b0}}, shadow};
  end else begin : g_full
    assign shadow_set = shadow;
  end

endmodule
