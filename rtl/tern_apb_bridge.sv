// APB slave and the apb_pclk side of the register crossing.
// A transfer is captured into held registers and sent to the core as a request
// level with a tag. It completes on an acknowledge with the same tag, and the
// next request waits until the previous acknowledge is seen low. A new request
// takes the inverse of the tag that the core answered last, and a transfer that
// was sent before an APB reset and is still held after it is sent again with
// its own tag, which the core answers without serving it twice.
// While the core is in reset every transfer ends with PSLVERR instead, and so
// does an unaligned one, which is never sent to the core.
module tern_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic        req_tag,
  output logic        req_write,
  output logic [13:0] req_address,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_tag,
  input  logic        ack_err,
  input  logic [31:0] ack_rdata,

  input  logic        irq_level,
  output logic        irq
);

  logic        ack_seen;
  logic        core_rst_first;
  logic        core_running;
  logic        core_in_reset;
  logic        active_q;
  logic        first_cycle_q;
  logic        setup_phase;
  logic        access_phase;
  logic        aligned;
  logic        req_q;
  logic        tag_q;
  logic        sent_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        start;
  logic        launch;
  logic        finish_error;
  logic        finish_ack;
  logic        finish;
  logic        held_clk;
  logic        prdata_clk;
  logic        write_q;
  logic [13:0] address_q;
  logic        misaligned_q;
  logic [31:0] wdata_q;

  // acknowledge and interrupt synchronizers
  tern_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  tern_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq_level),
    .q     (irq)
  );

  // core-in-reset flag
  // Four stages in all, so that the flag is released only after the core's
  // own reset has been released by its sequencer. The stages have no reset,
  // because an APB reset alone must not make the core look as if it were in
  // reset. The minimum APB reset length flushes all four.
  tern_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync_first (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_rst_first)
  );

  tern_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync_second (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_first),
    .q     (core_running)
  );

  assign core_in_reset = ~core_running;

  // transfer control
  // A transfer is taken in its setup phase. In the first cycle after the
  // bridge's own reset it is also taken in its access phase, because its setup
  // phase may have fallen inside that reset, or the master may hold a transfer
  // that was sent before it (see sent_q below).
  assign setup_phase = apb_psel & ~apb_penable;
  assign access_phase = apb_psel & apb_penable;
  assign aligned = (apb_paddr[1:0] == 2'b00);
  assign start = ~active_q & (setup_phase | (access_phase & first_cycle_q));
  assign launch = ((start & aligned) | (active_q & ~req_q & ~misaligned_q)) & ~ack_seen & ~core_in_reset;
  assign finish_error = active_q & (core_in_reset | misaligned_q);
  assign finish_ack = active_q & req_q & ack_seen & (ack_tag == tag_q) & ~core_in_reset;
  assign finish = finish_error | finish_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      first_cycle_q <= 1'b1;
      req_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      first_cycle_q <= 1'b0;

      if (start) begin
        active_q <= 1'b1;
      end else if (finish) begin
        active_q <= 1'b0;
      end

      if (launch) begin
        req_q <= 1'b1;
      end else if (finish) begin
        req_q <= 1'b0;
      end

      pready_q <= finish;
      pslverr_q <= finish_error | (finish_ack & ack_err);
    end
  end

  // sent transfer and its tag, kept through an APB reset
  // sent_q is set when a transfer is sent to the core and cleared when the
  // master samples PREADY, leaves the transfer (PSEL low) or starts another
  // (a setup phase). An APB reset leaves it, so a transfer that the master
  // holds through the reset is sent again with the same tag, and the core
  // answers it from its record if it served it before. A new request takes
  // the inverse of the core's last served tag, which is stable while no request
  // is open, so it never matches that record. While the core is in reset both
  // are cleared, as the core's record is.
  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      sent_q <= 1'b0;
    end else if (launch) begin
      sent_q <= 1'b1;
    end else if (pready_q | ~apb_psel | setup_phase) begin
      sent_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_in_reset) begin
      tag_q <= 1'b0;
    end else if (launch & ~sent_q) begin
      tag_q <= ~ack_tag;
    end
  end

  // held transfer, no reset
  tern_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    write_q <= apb_pwrite;
    address_q <= apb_paddr[15:2];
    misaligned_q <= ~aligned;
    wdata_q <= apb_pwdata;
  end

  // read data
  tern_clock_gate u_prdata_gate (
    .clk         (clk),
    .enable      (finish_ack),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata_q <= '0;
    end else begin
      prdata_q <= ack_rdata;
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

  assign req = req_q;
  assign req_tag = tag_q;
  assign req_write = write_q;
  assign req_address = address_q;
  assign req_wdata = wdata_q;

endmodule
