// Grid cell, fractions and bilinear weights of one position
module tern_grid_cell (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              load,
  input  logic [15:0]       code_re,
  input  logic [15:0]       code_im,
  output logic [1:0]        corner_flip,
  output logic [3:0][4:0]   point,
  output logic [12:0]       fx,
  output logic [12:0]       fy,
  output logic [3:0][24:0]  weight
);

  // Offset of a code from the lower grid edge, 0 to 32768
  function automatic logic [15:0] grid_offset(input logic [15:0] code);
    logic signed [15:0] value;
    logic signed [15:0] clamped;
    value = $signed(code);
    clamped = value;
    if (value < -16'sd16384) begin
      clamped = -16'sd16384;
    end
    if (value > 16'sd16384) begin
      clamped = 16'sd16384;
    end
    return 16'(clamped + 16'sd16384);
  endfunction

  logic [2:0]  row;
  logic [2:0]  column;
  logic [15:0] offset_re;
  logic [15:0] offset_im;
  logic [2:0]  column_next;
  logic [2:0]  row_next;
  logic [12:0] fraction_x;
  logic [12:0] fraction_y;

  assign offset_re = grid_offset(code_re);
  assign offset_im = grid_offset(code_im);

  // Offset 32768 is the upper edge: cell 7 with a fraction of 4096
  assign column_next = offset_re[15] ? 3'd7 : offset_re[14:12];
  assign row_next = offset_im[15] ? 3'd7 : offset_im[14:12];
  assign fraction_x = offset_re[15] ? 13'd4096 : {1'b0, offset_re[11:0]};
  assign fraction_y = offset_im[15] ? 13'd4096 : {1'b0, offset_im[11:0]};

  // Cell registers
  logic cell_clk;

  tern_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 3'd0;
      column <= 3'd0;
      fx <= 13'd0;
      fy <= 13'd0;
    end else begin
      row <= row_next;
      column <= column_next;
      fx <= fraction_x;
      fy <= fraction_y;
    end
  end

  // Bank of corner (r0, c0)
  assign corner_flip = {row[0], column[0]};

  // Point address in each bank
  logic [1:0][2:0] half_row;
  logic [1:0][2:0] half_column;

  assign half_row[0] = {1'b0, row[2:1]} + {2'b00, row[0]};
  assign half_row[1] = {1'b0, row[2:1]};
  assign half_column[0] = {1'b0, column[2:1]} + {2'b00, column[0]};
  assign half_column[1] = {1'b0, column[2:1]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      point[bank] = 5'(half_row[bank / 2]) * 5'd5 + 5'(half_column[bank % 2]);
    end
  end

  // Weights
  // One product: w11 = fx * fy, and the other three follow from it by
  // w01 = 4096 * fx - w11, w10 = 4096 * fy - w11 and w00 = 2^24 - 4096 * (fx + fy) + w11.
  // The product takes two stages (fy split at bit 6), the weights a third.
  logic [2:0]  load_delay;
  logic        part_clk;
  logic        product_clk;
  logic        weight_clk;
  logic [18:0] part_upper;
  logic [17:0] part_lower;
  logic [24:0] both;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_delay <= 3'b000;
    end else begin
      load_delay <= {load_delay[1:0], load};
    end
  end

  tern_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (load_delay[0]),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_upper <= 19'd0;
      part_lower <= 18'd0;
    end else begin
      part_upper <= 19'(fx) * 19'(fy[12:6]);
      part_lower <= 18'(fx) * 18'(fy[5:0]);
    end
  end

  tern_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (load_delay[1]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      both <= 25'd0;
    end else begin
      both <= {part_upper, 6'd0} + 25'(part_lower);
    end
  end

  logic [3:0][24:0] corner_weight;

  assign corner_weight[3] = both;
  assign corner_weight[1] = {fx, 12'd0} - both;
  assign corner_weight[2] = {fy, 12'd0} - both;
  assign corner_weight[0] = 25'h100_0000 - {fx, 12'd0} - {fy, 12'd0} + both;

  tern_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (load_delay[2]),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  // Stored by bank: bank b holds corner b xor {r0[0], c0[0]}
  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        weight[bank] <= corner_weight[2'(bank) ^ corner_flip];
      end
    end
  end

endmodule
