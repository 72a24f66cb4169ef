// Scan shift through every chain of the netlist
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 8;

  // Bits checked at each scan output once its chain is full
  localparam int CHECKED_BITS = 96;

  // The two clocks run at different rates, so that a chain on the wrong clock is seen.
  localparam realtime CORE_HALF_PERIOD = 20.0ns;
  localparam realtime APB_HALF_PERIOD = 30.0ns;

  logic        core_clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] apb_prdata;
  logic [31:0] pa_out_data;
  logic        pa_out_valid;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  int    chain_length [CHAINS];
  string chain_clock [CHAINS];
  int    errors = 0;

  tern_dpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (1'b1),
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(APB_HALF_PERIOD) apb_pclk = ~apb_pclk;

  function automatic logic pattern_bit(int chain, int index);
    logic [31:0] state;
    state = 32'h9e3779b9 ^ (chain * 32'h01000193) ^ (index * 32'h2545f491);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[7] ^ state[19];
  endfunction

  task automatic wait_edge(int chain, bit rising);
    if (chain_clock[chain] == "core_clk") begin
      if (rising) @(posedge core_clk);
      else @(negedge core_clk);
    end else begin
      if (rising) @(posedge apb_pclk);
      else @(negedge apb_pclk);
    end
  endtask

  // A bit is driven after the falling edge and taken at the rising one, so the output after
  // shift n (counting from 1) must be pattern bit n - length.
  task automatic shift_chain(int chain);
    int length;
    int chain_errors;
    logic expected;
    length = chain_length[chain];
    chain_errors = 0;
    scan_in[chain] = pattern_bit(chain, 0);
    for (int n = 1; n <= length + CHECKED_BITS; n++) begin
      wait_edge(chain, 1'b1);
      wait_edge(chain, 1'b0);
      if (n >= length) begin
        expected = pattern_bit(chain, n - length);
        if (scan_out[chain] !== expected) begin
          chain_errors++;
          if (chain_errors <= 3) begin
            $error("scan chain %0d: scan_out[%0d] is %b after %0d shifts of %s, expected pattern bit %0d (%b) for a chain of %0d",
                   chain, chain, scan_out[chain], n, chain_clock[chain], n - length, expected, length);
          end
        end
      end
      scan_in[chain] = pattern_bit(chain, n);
    end
    if (chain_errors == 0) begin
      $display("chain %0d on %s: %0d bits arrived after exactly %0d shifts", chain, chain_clock[chain],
               CHECKED_BITS + 1, length);
    end else begin
      $display("chain %0d on %s: %0d of %0d bits wrong for a chain of %0d", chain, chain_clock[chain],
               chain_errors, CHECKED_BITS + 1, length);
    end
    errors += chain_errors;
  endtask

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", i), chain_length[i]) || chain_length[i] < 1) begin
        $fatal(1, "scan chain %0d: no length given (+chain%0d_length)", i, i);
      end
      if (!$value$plusargs($sformatf("chain%0d_clock=%%s", i), chain_clock[i])
          || !(chain_clock[i] inside {"core_clk", "apb_pclk"})) begin
        $fatal(1, "scan chain %0d: no clock given (+chain%0d_clock is core_clk or apb_pclk)", i, i);
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      automatic int chain = i;
      fork
        shift_chain(chain);
      join_none
    end
    wait fork;

    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d wrong bits", errors);
    end
    $finish;
  end

  // Watchdog, well beyond the longest chain
  initial begin
    #1ms;
    $fatal(1, "scan shift did not finish within 1 ms of simulated time");
  end

endmodule
