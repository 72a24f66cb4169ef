// Read timing at the pins of a capture memory of the deep-capture derivative
module tern_sram_read_check (
  input logic clk,
  input logic rst_n,
  input logic macro_men,
  input logic macro_ren,
  input logic read_load
);
  import tern_tb_pkg::*;

  // A read at edge m holds the macro for two cycles. Its data is loaded at m + 2, and the macro must
  // not be enabled at m + 1. Each instance reports its first 20 failures and counts the rest.
  logic enable_last = 1'b0;
  logic read_last = 1'b0;
  logic read_before_last = 1'b0;
  int failures = 0;
  string name;

  initial begin
    name = $sformatf("%m");
    read_check_reads[name] = 0;
    read_check_loads[name] = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      enable_last <= 1'b0;
      read_last <= 1'b0;
      read_before_last <= 1'b0;
    end else begin
      if (macro_men === 1'b1 && enable_last) begin
        failures++;
        read_check_failures++;
        if (failures <= 20) $error("read check: enable at consecutive edges (%s)", name);
      end
      if ((read_load === 1'b1) !== (read_before_last && !enable_last)) begin
        failures++;
        read_check_failures++;
        if (failures <= 20)
          $error("read check: read data loaded off m+2 (%s: load %b, read two edges before %b, enable one edge before %b)",
                 name, read_load, read_before_last, enable_last);
      end
      if (macro_men === 1'b1 && macro_ren === 1'b1) read_check_reads[name]++;
      if (read_load === 1'b1) read_check_loads[name]++;
      enable_last <= macro_men === 1'b1;
      read_last <= macro_men === 1'b1 && macro_ren === 1'b1;
      read_before_last <= read_last;
    end
  end

endmodule

bind tern_sram_1024x32 tern_sram_read_check u_read_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .macro_men (macro_men),
  .macro_ren (macro_ren),
  .read_load (read_load)
);
