// Restoring divider for the scaled quotient, one quotient bit per cycle.
// The load cycle compares the numerator's upper part with the divisor: when it is not smaller,
// the quotient is 2^15 or more and only the saturation flag matters. Otherwise that upper part
// is a valid first remainder, and 15 steps leave floor(numerator / divisor) in the low bits.
module tern_est_divider #(
  parameter int NUMERATOR_WIDTH = 51,
  parameter int DIVISOR_WIDTH = 36,
  parameter int QUOTIENT_WIDTH = 15
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       load,
  input  logic                       step,
  input  logic [NUMERATOR_WIDTH-1:0] numerator,
  input  logic [DIVISOR_WIDTH-1:0]   divisor,
  output logic [QUOTIENT_WIDTH-1:0]  quotient,
  output logic                       saturated
);

  localparam int HIGH_WIDTH = NUMERATOR_WIDTH - QUOTIENT_WIDTH;

  logic                      divider_clk;
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] shift;
  logic [HIGH_WIDTH-1:0]     numerator_high;
  logic [DIVISOR_WIDTH:0]    trial;
  logic [DIVISOR_WIDTH:0]    difference;
  logic                      fits;

  assign numerator_high = numerator[NUMERATOR_WIDTH-1:QUOTIENT_WIDTH];
  assign trial = {remainder, shift[QUOTIENT_WIDTH-1]};
  assign difference = trial - {1'b0, divisor};
  assign fits = !difference[DIVISOR_WIDTH];

  tern_clock_gate u_gate (
    .clk         (clk),
    .enable      (load || step),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  // The numerator bits shift out at the top of the shift register while quotient bits
  // enter at the bottom.
  always_ff @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      shift <= '0;
      saturated <= 1'b0;
    end else if (load) begin
      remainder <= numerator_high[DIVISOR_WIDTH-1:0];
      shift <= numerator[QUOTIENT_WIDTH-1:0];
      saturated <= numerator_high >= HIGH_WIDTH'(divisor);
    end else begin
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : trial[DIVISOR_WIDTH-1:0];
      shift <= {shift[QUOTIENT_WIDTH-2:0], fits};
    end
  end

  assign quotient = shift;

endmodule
