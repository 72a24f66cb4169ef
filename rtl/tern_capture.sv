// Capture and correlation engine. A capture stores the next 256 PA drive samples, and the
// first 256 coupler pairs that arrive LAG cycles or more after the first of them, in three
// single-port memories. Once a stream has started it must deliver a sample every second cycle
// until it is full, and a break in that cadence ends the capture. A correlation then streams
// the forward and drive captures once per normal-equation entry, one row per cycle with no gap
// between entries, and writes each entry into the 64x64 memory. Firmware reaches every memory
// while the engine leaves it alone.
module tern_capture #(
  parameter int NUM_ORDERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_block,
  input  logic        scan_en,
  input  logic        drive_valid,
  input  logic [31:0] drive_data,
  input  logic        pair_valid,
  input  logic [23:0] pair_fwd,
  input  logic [23:0] pair_rev,
  input  logic        strobe_q,
  input  logic [15:0] est_re,
  input  logic [15:0] est_im,
  input  logic        capture_cmd,
  input  logic        abort_cmd,
  input  logic        correlate_cmd,
  input  logic        cap_on_strobe,
  input  logic [11:0] lag,
  input  logic        corr_add,
  input  logic [3:0]  corr_shift,
  input  logic        fw_req,
  input  logic        fw_write,
  input  logic [1:0]  fw_sel,
  input  logic [7:0]  fw_index,
  input  logic [31:0] fw_wdata,
  output logic        cap_busy,
  output logic        corr_busy,
  output logic [15:0] cap_pos_re,
  output logic [15:0] cap_pos_im,
  output logic        cap_done_event,
  output logic        gap_event,
  output logic        corr_done_event,
  output logic        refused_event,
  output logic        cell_mismatch_event,
  output logic        fw_ack,
  output logic [31:0] fw_rdata,
  output logic        fw_err
);

  localparam int K = 2 * NUM_ORDERS;
  localparam int R_ENTRIES = K * (K + 1) / 2;
  localparam logic [2:0] LAST_INDEX = 3'(K - 1);

  localparam logic [1:0] SEL_DRIVE = 2'd0;
  localparam logic [1:0] SEL_FWD   = 2'd1;
  localparam logic [1:0] SEL_REV   = 2'd2;
  localparam logic [1:0] SEL_NEQ   = 2'd3;

  function automatic logic [2:0] cell_index(input logic signed [15:0] code);
    logic signed [16:0] offset;
    offset = 17'(code) + 17'sd16384;
    if (offset < 0) begin
      return 3'd0;
    end else if (offset[15]) begin
      return 3'd7;
    end else begin
      return offset[14:12];
    end
  endfunction

  // Command decode
  logic cap_armed;
  logic cap_run;
  logic capture_accept;
  logic capture_start;
  logic capture_stop;
  logic capture_complete;
  logic corr_accept;

  assign cap_busy = cap_armed || cap_run;
  assign capture_accept = capture_cmd && !cap_busy && !corr_busy;
  assign capture_stop = abort_cmd && cap_busy;
  assign capture_start = (capture_accept && !cap_on_strobe) || (cap_armed && strobe_q && !abort_cmd);

  // A capture and a correlation asked for in the same command word would share the capture
  // memories, so the capture goes ahead and the correlation is refused.
  assign corr_accept = correlate_cmd && !cap_busy && !corr_busy && !capture_cmd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_event <= 1'b0;
    end else begin
      refused_event <= (capture_cmd && !capture_accept) || (correlate_cmd && !corr_accept);
    end
  end

  // Capture state
  logic [8:0]  drive_count;
  logic [8:0]  drive_slot;
  logic [8:0]  pair_count;
  logic [12:0] lag_count;
  logic        capture_path;
  logic        drive_started;
  logic        drive_store;
  logic        drive_last;
  logic        drive_gap;
  logic        pair_open;
  logic        pair_store;
  logic        pair_last;
  logic        pair_gap;
  logic        capture_gap;

  assign capture_complete = drive_count[8] && pair_count[8];

  // Cadence check
  // A stream that has started but is not yet full must alternate: a sample in the cycle after a
  // stored one is an extra, and no sample in the cycle after that is a miss. Nothing is stored
  // at the edge that finds the break. The pair check needs no full-count term, because the
  // pairs can only fill after the drive samples and the capture then ends at the next edge.
  assign drive_started = drive_count != 9'd0;
  assign drive_gap = drive_started && !drive_count[8] && drive_valid == drive_last;
  assign pair_gap = pair_count != 9'd0 && pair_valid == pair_last;
  assign capture_gap = cap_run && (drive_gap || pair_gap);

  // The drive sample seen at the start edge is the first one stored
  assign capture_path = cap_run || capture_start;
  assign drive_slot = capture_start ? 9'd0 : drive_count;
  assign drive_store = drive_valid && (capture_start || (cap_run && !drive_count[8] && !capture_gap));
  assign pair_open = drive_started && lag_count == 13'd0;
  assign pair_store = cap_run && pair_valid && pair_open && !pair_count[8] && !capture_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_armed      <= 1'b0;
      cap_run        <= 1'b0;
      cap_done_event <= 1'b0;
      gap_event      <= 1'b0;
    end else begin
      cap_done_event <= 1'b0;
      gap_event      <= 1'b0;
      if (capture_stop) begin
        cap_armed <= 1'b0;
        cap_run   <= 1'b0;
      end else if (capture_accept) begin
        cap_armed <= cap_on_strobe;
        cap_run   <= !cap_on_strobe;
      end else if (cap_armed && strobe_q) begin
        cap_armed <= 1'b0;
        cap_run   <= 1'b1;
      end else if (cap_run && capture_complete) begin
        cap_run        <= 1'b0;
        cap_done_event <= 1'b1;
      end else if (capture_gap) begin
        cap_run   <= 1'b0;
        gap_event <= 1'b1;
      end
    end
  end

  // Stream counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_last <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      drive_last <= drive_store;
      pair_last  <= pair_store;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_count <= '0;
      pair_count  <= '0;
    end else if (capture_start) begin
      drive_count <= {8'd0, drive_valid};
      pair_count  <= '0;
    end else begin
      if (drive_store) begin
        drive_count <= drive_count + 9'd1;
      end
      if (pair_store) begin
        pair_count <= pair_count + 9'd1;
      end
    end
  end

  // A pair reaches this block two edges after it was sampled at the pins, so the coupler stream
  // opens LAG + 2 edges after the first stored drive sample. The lag count is loaded with LAG + 1
  // at that sample and reads zero from then on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_count <= '0;
    end else if (drive_store && drive_slot == 9'd0) begin
      lag_count <= {1'b0, lag} + 13'd1;
    end else if (lag_count != 13'd0) begin
      lag_count <= lag_count - 13'd1;
    end
  end

  // Capture estimate and correlation settings
  logic        est_clk;
  logic        pos_clk;
  logic [15:0] cap_est_re;
  logic [15:0] cap_est_im;
  logic        cap_pos_valid;
  logic        corr_add_q;
  logic [3:0]  corr_shift_q;

  tern_clock_gate u_est_gate (
    .clk         (clk),
    .enable      (capture_start),
    .test_enable (scan_en),
    .gated_clk   (est_clk)
  );

  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_est_re <= '0;
      cap_est_im <= '0;
    end else begin
      cap_est_re <= est_re;
      cap_est_im <= est_im;
    end
  end

  tern_clock_gate u_pos_gate (
    .clk         (clk),
    .enable      (corr_accept),
    .test_enable (scan_en),
    .gated_clk   (pos_clk)
  );

  always_ff @(posedge pos_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_pos_re    <= '0;
      cap_pos_im    <= '0;
      cap_pos_valid <= 1'b0;
      corr_add_q    <= 1'b0;
      corr_shift_q  <= '0;
    end else begin
      cap_pos_re    <= cap_est_re;
      cap_pos_im    <= cap_est_im;
      cap_pos_valid <= 1'b1;
      corr_add_q    <= corr_add;
      corr_shift_q  <= corr_shift;
    end
  end

  // The reset value of CAP_POS is not a position, so the first correlation after a reset is
  // never compared with it.
  logic cell_differs;

  assign cell_differs = cell_index(cap_est_re) != cell_index(cap_pos_re) || cell_index(cap_est_im) != cell_index(cap_pos_im);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_mismatch_event <= 1'b0;
    end else begin
      cell_mismatch_event <= corr_accept && corr_add && cap_pos_valid && cell_differs;
    end
  end

  // Row issue, entries back to back
  logic       issue_active;
  logic [7:0] issue_row;
  logic [2:0] issue_i;
  logic [2:0] issue_j;
  logic       issue_p;
  logic [5:0] issue_r_word;
  logic [5:0] issue_word;
  logic       issue_last_row;
  logic       issue_last_entry;

  assign issue_last_row = issue_row == 8'hff;
  assign issue_last_entry = issue_p && issue_i == LAST_INDEX;
  assign issue_word = issue_p ? 6'd48 + {3'd0, issue_i} : issue_r_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_row    <= '0;
      issue_i      <= '0;
      issue_j      <= '0;
      issue_p      <= 1'b0;
      issue_r_word <= '0;
    end else if (corr_accept) begin
      issue_active <= 1'b1;
      issue_row    <= '0;
      issue_i      <= '0;
      issue_j      <= '0;
      issue_p      <= 1'b0;
      issue_r_word <= '0;
    end else if (issue_active) begin
      issue_row <= issue_row + 8'd1;
      if (issue_last_row) begin
        if (issue_last_entry) begin
          issue_active <= 1'b0;
        end else if (issue_p) begin
          issue_i <= issue_i + 3'd1;
        end else begin
          issue_r_word <= issue_r_word + 6'd1;
          if (issue_j != LAST_INDEX) begin
            issue_j <= issue_j + 3'd1;
          end else if (issue_i != LAST_INDEX) begin
            issue_i <= issue_i + 3'd1;
            issue_j <= issue_i + 3'd1;
          end else begin
            issue_p <= 1'b1;
            issue_i <= '0;
          end
        end
      end
    end
  end

  // Row tags up to the read data registers
  logic [10:0] row_tag [3];
  logic [10:0] issue_tag;

  assign issue_tag = {
    issue_active,
    issue_row == 8'h00,
    issue_last_row,
    issue_last_entry,
    issue_i[2:1],
    issue_i[0],
    issue_j[2:1],
    issue_j[0],
    issue_p
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_tag[0] <= '0;
      row_tag[1] <= '0;
      row_tag[2] <= '0;
    end else begin
      row_tag[0] <= issue_tag;
      row_tag[1] <= row_tag[0];
      row_tag[2] <= row_tag[1];
    end
  end

  // Firmware access
  // A request is served once. After the acknowledge we wait to see fw_req low, because the
  // register file may still hold it high in the cycle after fw_ack.
  logic       fw_wait;
  logic       fw_accept;
  logic       fw_refuse;
  logic       fw_go;
  logic [2:0] fw_step;

  assign fw_accept = fw_req && !fw_wait && !mem_block;
  assign fw_refuse = fw_sel == SEL_NEQ ? corr_busy : (cap_busy || corr_busy);
  assign fw_go = fw_accept && !fw_refuse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_wait <= 1'b0;
      fw_step <= '0;
      fw_ack  <= 1'b0;
      fw_err  <= 1'b0;
    end else begin
      fw_step <= {fw_step[1:0], fw_go};
      fw_ack  <= fw_step[2] || (fw_accept && fw_refuse);
      fw_err  <= fw_accept && fw_refuse;
      if (fw_accept) begin
        fw_wait <= 1'b1;
      end else if (!fw_req && fw_step == 3'd0) begin
        fw_wait <= 1'b0;
      end
    end
  end

  // Correlation write-back and end
  logic        result_valid;
  logic        result_last_entry;
  logic [31:0] acc_re;
  logic [31:0] acc_im;
  logic [5:0]  write_count;
  logic [5:0]  write_word;
  logic        final_write;
  logic        neq_read;

  assign write_word = write_count < 6'(R_ENTRIES) ? write_count : write_count - 6'(R_ENTRIES) + 6'd48;
  assign neq_read = issue_active && issue_row == 8'h00 && corr_add_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count     <= '0;
      final_write     <= 1'b0;
      corr_busy       <= 1'b0;
      corr_done_event <= 1'b0;
    end else begin
      final_write     <= result_valid && result_last_entry;
      corr_done_event <= final_write;
      if (corr_accept) begin
        write_count <= '0;
        corr_busy   <= 1'b1;
      end else begin
        if (result_valid) begin
          write_count <= write_count + 6'd1;
        end
        if (final_write) begin
          corr_busy <= 1'b0;
        end
      end
    end
  end

  // Memory pins
  // The enables have no reset and clear synchronously through mem_block, which is set ahead of
  // every core reset. An asynchronous clear could otherwise cut a write short inside its hold window.
  logic        drive_enable;
  logic        drive_write;
  logic [7:0]  drive_addr;
  logic [31:0] drive_wdata;
  logic [31:0] drive_rdata;
  logic        fwd_enable;
  logic        fwd_write;
  logic [7:0]  fwd_addr;
  logic [23:0] fwd_wdata;
  logic        rev_enable;
  logic        rev_write;
  logic [7:0]  rev_addr;
  logic [23:0] rev_wdata;
  logic        neq_enable;
  logic        neq_write;
  logic [5:0]  neq_addr;
  logic        neq_mask_hi;
  logic        neq_mask_lo;
  logic [63:0] neq_wdata;
  logic [63:0] neq_rdata;

  always_ff @(posedge clk) begin
    drive_enable <= !mem_block && (drive_store || (issue_active && issue_p) || (fw_go && fw_sel == SEL_DRIVE));
    fwd_enable   <= !mem_block && (pair_store || issue_active || (fw_go && fw_sel == SEL_FWD));
    rev_enable   <= !mem_block && (pair_store || (fw_go && fw_sel == SEL_REV));
    neq_enable   <= !mem_block && (result_valid || neq_read || (fw_go && fw_sel == SEL_NEQ));
  end

  always_ff @(posedge clk) begin
    drive_write <= capture_path || (!issue_active && fw_write);
    fwd_write   <= cap_run || (!issue_active && fw_write);
    rev_write   <= cap_run || fw_write;
    neq_write   <= result_valid || (!corr_busy && fw_write);
    if (capture_path) begin
      drive_addr  <= drive_slot[7:0];
      drive_wdata <= drive_data;
      fwd_addr    <= pair_count[7:0];
      fwd_wdata   <= pair_fwd;
      rev_addr    <= pair_count[7:0];
      rev_wdata   <= pair_rev;
    end else begin
      drive_addr  <= issue_active ? issue_row : fw_index;
      drive_wdata <= fw_wdata;
      fwd_addr    <= issue_active ? issue_row : fw_index;
      fwd_wdata   <= fw_wdata[23:0];
      rev_addr    <= fw_index;
      rev_wdata   <= fw_wdata[23:0];
    end
    if (corr_busy) begin
      neq_addr    <= result_valid ? write_word : issue_word;
      neq_mask_hi <= 1'b1;
      neq_mask_lo <= 1'b1;
      neq_wdata   <= {acc_re, acc_im};
    end else begin
      neq_addr    <= fw_index[6:1];
      neq_mask_hi <= !fw_index[0];
      neq_mask_lo <= fw_index[0];
      neq_wdata   <= {fw_wdata, fw_wdata};
    end
  end

  tern_sram_256x32 u_mem_drive (
    .clk    (clk),
    .enable (drive_enable),
    .write  (drive_write),
    .addr   (drive_addr),
    .wdata  (drive_wdata),
    .rdata  (drive_rdata)
  );

  // The coupler memories hold 24 bits, so the top byte of their read data is left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] fwd_rdata;
  logic [31:0] rev_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  tern_sram_256x32 u_mem_fwd (
    .clk    (clk),
    .enable (fwd_enable),
    .write  (fwd_write),
    .addr   (fwd_addr),
    .wdata  ({8'h00, fwd_wdata}),
    .rdata  (fwd_rdata)
  );

  tern_sram_256x32 u_mem_rev (
    .clk    (clk),
    .enable (rev_enable),
    .write  (rev_write),
    .addr   (rev_addr),
    .wdata  ({8'h00, rev_wdata}),
    .rdata  (rev_rdata)
  );

  tern_sram_64x64 u_mem_neq (
    .clk    (clk),
    .enable (neq_enable),
    .write  (neq_write),
    .addr   (neq_addr),
    .mask   ({{32{neq_mask_hi}}, {32{neq_mask_lo}}}),
    .wdata  (neq_wdata),
    .rdata  (neq_rdata)
  );

  // Read data registers. Each loads through its own clock gate in the cycle after a read,
  // so nothing sits between the macro output and the register.
  logic [3:0]  read_pending;
  logic        drive_read_clk;
  logic        fwd_read_clk;
  logic        rev_read_clk;
  logic        neq_read_clk;
  logic [31:0] drive_q;
  logic [23:0] fwd_q;
  logic [23:0] rev_q;
  logic [63:0] neq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending[0] <= drive_enable && !drive_write;
      read_pending[1] <= fwd_enable && !fwd_write;
      read_pending[2] <= rev_enable && !rev_write;
      read_pending[3] <= neq_enable && !neq_write;
    end
  end

  tern_clock_gate u_drive_read_gate (
    .clk         (clk),
    .enable      (read_pending[0]),
    .test_enable (scan_en),
    .gated_clk   (drive_read_clk)
  );

  tern_clock_gate u_fwd_read_gate (
    .clk         (clk),
    .enable      (read_pending[1]),
    .test_enable (scan_en),
    .gated_clk   (fwd_read_clk)
  );

  tern_clock_gate u_rev_read_gate (
    .clk         (clk),
    .enable      (read_pending[2]),
    .test_enable (scan_en),
    .gated_clk   (rev_read_clk)
  );

  tern_clock_gate u_neq_read_gate (
    .clk         (clk),
    .enable      (read_pending[3]),
    .test_enable (scan_en),
    .gated_clk   (neq_read_clk)
  );

  always_ff @(posedge drive_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_q <= '0;
    end else begin
      drive_q <= drive_rdata;
    end
  end

  always_ff @(posedge fwd_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      fwd_q <= '0;
    end else begin
      fwd_q <= fwd_rdata[23:0];
    end
  end

  always_ff @(posedge rev_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rev_q <= '0;
    end else begin
      rev_q <= rev_rdata[23:0];
    end
  end

  always_ff @(posedge neq_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      neq_q <= '0;
    end else begin
      neq_q <= neq_rdata;
    end
  end

  // Firmware read data
  logic        fw_data_clk;
  logic [31:0] fw_read_word;

  always_comb begin
    case (fw_sel)
      SEL_DRIVE: fw_read_word = drive_q;
      SEL_FWD:   fw_read_word = {8'h00, fwd_q};
      SEL_REV:   fw_read_word = {8'h00, rev_q};
      default:   fw_read_word = fw_index[0] ? neq_q[31:0] : neq_q[63:32];
    endcase
  end

  tern_clock_gate u_fw_data_gate (
    .clk         (clk),
    .enable      (fw_step[2] && !fw_write),
    .test_enable (scan_en),
    .gated_clk   (fw_data_clk)
  );

  always_ff @(posedge fw_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_rdata <= '0;
    end else begin
      fw_rdata <= fw_read_word;
    end
  end

  // Correlation datapath
  logic        [15:0] a_re;
  logic        [15:0] a_im;
  logic        [15:0] b_re;
  logic        [15:0] b_im;
  logic               basis_valid;
  logic               basis_first;
  logic               basis_last;
  logic               basis_last_entry;
  logic        [31:0] start_re;
  logic        [31:0] start_im;

  tern_corr_basis #(
    .NUM_ORDERS (NUM_ORDERS)
  ) u_basis (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .active         (corr_busy),
    .fwd_sample     (fwd_q),
    .drive_sample   (drive_q),
    .in_valid       (row_tag[2][10]),
    .in_first       (row_tag[2][9]),
    .in_last        (row_tag[2][8]),
    .in_last_entry  (row_tag[2][7]),
    .a_order        (row_tag[2][6:5]),
    .a_tap          (row_tag[2][4]),
    .b_order        (row_tag[2][3:2]),
    .b_tap          (row_tag[2][1]),
    .b_drive        (row_tag[2][0]),
    .a_re           (a_re),
    .a_im           (a_im),
    .b_re           (b_re),
    .b_im           (b_im),
    .out_valid      (basis_valid),
    .out_first      (basis_first),
    .out_last       (basis_last),
    .out_last_entry (basis_last_entry)
  );

  assign start_re = corr_add_q ? neq_q[63:32] : 32'd0;
  assign start_im = corr_add_q ? neq_q[31:0] : 32'd0;

  tern_corr_mac u_mac (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .active            (corr_busy),
    .a_re              (a_re),
    .a_im              (a_im),
    .b_re              (b_re),
    .b_im              (b_im),
    .in_valid          (basis_valid),
    .in_first          (basis_first),
    .in_last           (basis_last),
    .in_last_entry     (basis_last_entry),
    .shift             (corr_shift_q),
    .start_re          (start_re),
    .start_im          (start_im),
    .acc_re            (acc_re),
    .acc_im            (acc_im),
    .result_valid      (result_valid),
    .result_last_entry (result_last_entry)
  );

endmodule
