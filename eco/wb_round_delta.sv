// Logic that the write-back rounding ECO adds to the routed base layout.
// Its inputs and outputs are nets of the base netlist, named in the ECO script.
// The ECO is proved against the patched RTL, not against this module.
module tern_wb_round_delta (
  input  logic               blend_clk,
  input  logic               blend_rst_n,
  input  logic               regs_clk,
  input  logic               regs_rst_n,
  input  logic signed [34:0] full_re,
  input  logic signed [34:0] full_im,
  input  logic               write_valid,
  input  logic               status_sat_hold,
  output logic [15:0]        round_re,
  output logic [15:0]        round_im,
  output logic               status_sat_next
);

  // Rounding and saturation event, write-back channel
  logic saturated_re;
  logic saturated_im;
  logic sat_q;

  tern_wb_round u_round_re (
    .full      (full_re),
    .value     (round_re),
    .saturated (saturated_re)
  );

  tern_wb_round u_round_im (
    .full      (full_im),
    .value     (round_im),
    .saturated (saturated_im)
  );

  always_ff @(posedge blend_clk or negedge blend_rst_n) begin
    if (!blend_rst_n) begin
      sat_q <= 1'b0;
    end else begin
      sat_q <= write_valid & (saturated_re | saturated_im);
    end
  end

  // Sticky flag, register file
  logic wb_sat_q;

  always_ff @(posedge regs_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      wb_sat_q <= 1'b0;
    end else begin
      wb_sat_q <= sat_q;
    end
  end

  assign status_sat_next = status_sat_hold | wb_sat_q;

endmodule
