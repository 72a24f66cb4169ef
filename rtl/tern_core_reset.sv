// Core reset sequencer.
// Both edges of core_rst_n are synchronized. When the synchronized request is
// seen low, mem_block rises at once and the internal reset follows two cycles
// later, both from registers. When the request is seen high again, the reset
// and mem_block lift together at that edge. In test mode both follow the pin.
module tern_core_reset (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic mem_block
);

  logic request_n;
  logic history_first;
  logic history_second;
  logic block_q;
  logic reset_q;
  logic start_reset;
  logic hold_reset;
  logic forced_reset;

  // request synchronizer, no reset of its own
  tern_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_pin_n),
    .q     (request_n)
  );

  always_ff @(posedge clk) begin
    history_first <= request_n;
    history_second <= history_first;
  end

  // assertion two cycles after the block, release together
  // Once the block is up the reset always follows, even if the request was
  // shorter than the specified minimum, so that a blocked memory access is
  // never left behind without a reset. The three-low term is what makes the
  // registers settle from an unknown start while the pin is held low.
  assign start_reset = block_q & ~reset_q & ~history_second;
  assign hold_reset = ~request_n & reset_q;
  assign forced_reset = ~request_n & ~history_first & ~history_second;

  // The register holds the reset active high, so that a simulation that
  // starts from zero still sees a falling edge on the internal reset and
  // clears the registers behind idle clock gates.
  always_ff @(posedge clk) begin
    block_q <= ~request_n | (block_q & ~reset_q);
    reset_q <= start_reset | hold_reset | forced_reset;
  end

  // test mode bypass
  assign rst_n = test_mode ? rst_pin_n : ~reset_q;
  assign mem_block = test_mode ? ~rst_pin_n : block_q;

endmodule
