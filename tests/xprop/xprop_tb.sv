// Control outputs known after both resets at their minimum length
`timescale 1ns/10ps
module xprop_tb;

  localparam realtime CORE_PERIOD = 7.3ns;
  localparam realtime APB_PERIOD = 20.0ns;

  // Minimum reset lengths, from the Tern-DPD interface, section Resets
  localparam realtime CORE_RESET_MIN = 8 * APB_PERIOD + 8 * CORE_PERIOD;
  localparam realtime APB_RESET_MIN = 4 * APB_PERIOD + 8 * CORE_PERIOD;

  // Cycles of apb_pclk watched after the later reset ends
  localparam int WATCH_CYCLES = 64;

  logic        core_clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [7:0]  scan_out;
  logic [31:0] apb_prdata;
  logic [31:0] pa_out_data;
  logic        pa_out_valid;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  realtime core_reset_length = CORE_RESET_MIN;
  realtime apb_reset_length = APB_RESET_MIN;
  bit      watching = 1'b0;
  int      unknown_samples = 0;
  int      samples = 0;
  logic [11:0] ever_unknown = '0;

  tern_dpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .tx_in_valid   (1'b0),
    .tx_in_data    (32'h0),
    .frame_strobe  (1'b0),
    .fwd_obs_valid (1'b0),
    .fwd_obs_data  (24'h0),
    .rev_obs_valid (1'b0),
    .rev_obs_data  (24'h0),
    .pa_out_valid  (pa_out_valid),
    .pa_out_data   (pa_out_data),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  function automatic string unknown_names();
    string names = "";
    string control_names [12] = '{"scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
                                  "scan_out[5]", "scan_out[6]", "scan_out[7]", "irq", "apb_pslverr",
                                  "apb_pready", "pa_out_valid"};
    for (int i = 11; i >= 0; i--) begin
      if (ever_unknown[i]) names = {names, " ", control_names[i]};
    end
    return names;
  endfunction

  task automatic check_outputs(string when);
    logic [11:0] control;
    control = {pa_out_valid, apb_pready, apb_pslverr, irq, scan_out};
    samples++;
    for (int i = 0; i < 12; i++) begin
      if ($isunknown(control[i])) ever_unknown[i] = 1'b1;
    end
    if ($isunknown(control)) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $error("unknown control output %s at %0.2f ns: pa_out_valid %b apb_pready %b apb_pslverr %b irq %b scan_out %b",
               when, $realtime, pa_out_valid, apb_pready, apb_pslverr, irq, scan_out);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) check_outputs("at a falling core_clk edge");
  end

  always @(negedge apb_pclk) begin
    if (watching) check_outputs("at a falling apb_pclk edge");
  end

  // Reset lengths can be shortened for the bad case; 0 leaves that reset unasserted.
  initial begin
    real length_ns;
    if ($value$plusargs("core_reset_ns=%f", length_ns)) core_reset_length = length_ns * 1ns;
    if ($value$plusargs("apb_reset_ns=%f", length_ns)) apb_reset_length = length_ns * 1ns;
    if (core_reset_length == 0) core_rst_n = 1'b1;
    if (apb_reset_length == 0) apb_presetn = 1'b1;
    $display("core_rst_n low for %0.1f ns, apb_presetn low for %0.1f ns", core_reset_length, apb_reset_length);

    fork
      #(core_reset_length) core_rst_n = 1'b1;
      #(apb_reset_length) apb_presetn = 1'b1;
    join

    #0 check_outputs("as the later reset ends");
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge apb_pclk);
    watching = 1'b0;

    if (unknown_samples == 0) begin
      $display("XPROP PASS: %0d samples of the control outputs over %0d apb_pclk cycles, none unknown", samples, WATCH_CYCLES);
    end else begin
      $display("XPROP FAIL: %0d of %0d samples hold an unknown control output, unknown at some time:%s",
               unknown_samples, samples, unknown_names());
    end
    $finish;
  end

endmodule
