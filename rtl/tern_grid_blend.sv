// Write-back blend path and the write-data registers of the grid banks
//
// One corner word per cycle moves towards the solution by its share of the
// gain: with d = s - old and gw = (g * w) >> 24 the path forms
// full = old * 2^15 + d * gw and truncates it to full[30:15]. It takes three
// stages (select, gain weight, result). The write-data registers at the bank
// pins also take the firmware's write data.
module tern_grid_blend (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [15:0]       gain,
  input  logic [3:0][24:0]  weight,
  input  logic              select_valid,
  input  logic [1:0]        select_bank,
  input  logic [2:0]        select_index,
  input  logic [3:0][31:0]  read_data,
  input  logic [8*32-1:0]   solution,
  input  logic [3:0]        firmware_load,
  input  logic [31:0]       firmware_data,
  output logic              write_valid,
  output logic [1:0]        write_bank,
  output logic [2:0]        write_index,
  output logic [3:0][31:0]  write_data,
  output logic              sat_event
);

  logic [2:0] stage_valid;

  // Corner select and difference
  logic               select_clk;
  logic [1:0]         select_stage_bank;
  logic [2:0]         select_stage_index;
  logic [31:0]        old_word;
  logic [31:0]        solution_word;
  logic signed [15:0] select_old_re;
  logic signed [15:0] select_old_im;
  logic signed [16:0] select_diff_re;
  logic signed [16:0] select_diff_im;
  logic [24:0]        select_weight;
  logic [15:0]        select_gain;

  assign old_word = read_data[select_bank];
  assign solution_word = solution[32 * select_index +: 32];

  tern_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_stage_bank <= 2'd0;
      select_stage_index <= 3'd0;
      select_old_re <= '0;
      select_old_im <= '0;
      select_diff_re <= '0;
      select_diff_im <= '0;
      select_weight <= '0;
      select_gain <= '0;
    end else begin
      select_stage_bank <= select_bank;
      select_stage_index <= select_index;
      select_old_re <= $signed(old_word[31:16]);
      select_old_im <= $signed(old_word[15:0]);
      select_diff_re <= $signed({solution_word[31], solution_word[31:16]}) - $signed({old_word[31], old_word[31:16]});
      select_diff_im <= $signed({solution_word[15], solution_word[15:0]}) - $signed({old_word[15], old_word[15:0]});
      select_weight <= weight[select_bank];
      select_gain <= gain;
    end
  end

  // Gain weight of the corner
  logic               gain_clk;
  logic [1:0]         gain_stage_bank;
  logic [2:0]         gain_stage_index;
  logic signed [15:0] gain_old_re;
  logic signed [15:0] gain_old_im;
  logic signed [16:0] gain_diff_re;
  logic signed [16:0] gain_diff_im;
  logic [15:0]        gain_weight;

  tern_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_stage_bank <= 2'd0;
      gain_stage_index <= 3'd0;
      gain_old_re <= '0;
      gain_old_im <= '0;
      gain_diff_re <= '0;
      gain_diff_im <= '0;
      gain_weight <= '0;
    end else begin
      gain_stage_bank <= select_stage_bank;
      gain_stage_index <= select_stage_index;
      gain_old_re <= select_old_re;
      gain_old_im <= select_old_im;
      gain_diff_re <= select_diff_re;
      gain_diff_im <= select_diff_im;
      gain_weight <= 16'((41'(select_gain) * 41'(select_weight)) >> 24);
    end
  end

  // Blend result
  // Kept whole though only full[30:15] is read: the rounding revision adds its logic after it
  logic        result_clk;
  (* keep *) logic signed [34:0] full_re;
  (* keep *) logic signed [34:0] full_im;

  tern_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 2'd0;
      write_index <= 3'd0;
      full_re <= '0;
      full_im <= '0;
    end else begin
      write_bank <= gain_stage_bank;
      write_index <= gain_stage_index;
      full_re <= (35'(gain_old_re) <<< 15) + 35'(gain_diff_re) * 35'(signed'({1'b0, gain_weight}));
      full_im <= (35'(gain_old_im) <<< 15) + 35'(gain_diff_im) * 35'(signed'({1'b0, gain_weight}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], select_valid};
    end
  end

  // Write-data registers at the bank pins
  for (genvar bank = 0; bank < 4; bank++) begin : g_write_data
    logic data_clk;
    logic blend_load;

    assign blend_load = write_valid && write_bank == 2'(bank);

    tern_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (blend_load | firmware_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [31:0] data_q;

    always_ff @(posedge data_clk) begin
      if (firmware_load[bank]) begin
        data_q <= firmware_data;
      end else begin
        data_q <= {full_re[30:15], full_im[30:15]};
      end
    end

    assign write_data[bank] = data_q;
  end

  assign write_valid = stage_valid[2];
  assign sat_event = 1'b0;

endmodule
