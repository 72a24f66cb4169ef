// Grid unit: four coefficient banks, interpolation, write-back and shadow set
//
// A start event (new estimate, INTERPOLATE command or the end of a write-back)
// loads the cell at the current estimate, then reads one coefficient word from
// all four banks per cycle. The interpolator fills the working set and copies
// it into the shadow set K + 5 cycles after the start edge. A frame strobe asks
// for a set_load pulse, which is held while an interpolation runs. A write-back
// reads the four corners of each coefficient and writes them back one per cycle
// through the blend path. Firmware accesses take the banks when the unit is idle.
// While a write-back waits or runs, blend_busy is asserted and the register file
// holds SOL, BLEND_POS and BLEND_GAIN, so the blend path reads them directly.
module tern_grid #(
  parameter int NUM_ORDERS = 3
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            mem_block,
  input  logic            scan_en,
  input  logic            est_valid,
  input  logic [15:0]     est_re,
  input  logic [15:0]     est_im,
  input  logic            strobe_q,
  input  logic            interp_cmd,
  input  logic            blend_cmd,
  input  logic [15:0]     blend_pos_re,
  input  logic [15:0]     blend_pos_im,
  input  logic [15:0]     blend_gain,
  input  logic [8*32-1:0] solution,
  input  logic            fw_req,
  input  logic            fw_write,
  input  logic [6:0]      fw_point,
  input  logic [2:0]      fw_coef,
  input  logic [31:0]     fw_wdata,
  output logic            fw_ack,
  output logic [31:0]     fw_rdata,
  output logic [8*32-1:0] shadow_set,
  output logic            set_load,
  output logic            busy,
  output logic            blend_busy,
  output logic            blend_done_event,
  output logic            interp_done_event,
  output logic            wb_sat_event
);

  localparam int K = 2 * NUM_ORDERS;
  localparam logic [2:0] LAST_INDEX = 3'(K - 1);

  // Write-back rounds: read at phase 0, corners selected at phases 3 to 6,
  // the last write register loaded at phase 9
  localparam logic [3:0] PHASE_READ = 4'd0;
  localparam logic [3:0] PHASE_FIRST_CORNER = 4'd3;
  localparam logic [3:0] PHASE_LAST_CORNER = 4'd6;
  localparam logic [3:0] PHASE_END = 4'd9;

  logic interp_wait;
  logic interp_active;
  logic load_held;
  logic blend_pending;
  logic wb_active;
  logic [3:0] wb_phase;
  logic [2:0] wb_index;
  logic wb_done;
  logic copy;

  // Start of an interpolation
  // A start aborts a running interpolation and also flushes its pipeline.
  logic start_event;
  logic interp_request;
  logic start_interp;
  logic running;

  assign start_event = est_valid | interp_cmd | wb_done;
  assign interp_request = start_event | interp_wait;
  assign start_interp = interp_request & ~wb_active & ~mem_block;
  assign running = start_interp | (interp_active & ~copy);

  // Frame strobe load
  // A strobe during a running interpolation is held until the copy or an
  // abort. A strobe while a load is held is absorbed.
  logic release_load;
  logic set_load_next;
  logic load_held_next;

  assign release_load = load_held & (copy | start_interp);
  assign set_load_next = release_load | (strobe_q & ~running & ~load_held);
  assign load_held_next = (load_held & ~release_load) | (strobe_q & running & ~load_held);

  // Write-back start
  // A held load implies a running interpolation, so waiting for the
  // interpolation also waits for the held load.
  logic blend_accept;
  logic blend_ready;
  logic blend_start;
  logic wb_last;

  assign blend_accept = blend_cmd & ~blend_pending & ~wb_active;
  assign blend_ready = blend_pending | blend_accept;
  assign blend_start = blend_ready & ~interp_request & ~interp_active & ~mem_block;
  assign wb_last = wb_active && wb_phase == PHASE_END && wb_index == LAST_INDEX;

  // Firmware access start
  // The request is taken on its rising edge, so a level that stays high
  // until fw_ack is served once.
  logic fw_req_q;
  logic fw_pending;
  logic fw_ready;
  logic fw_grant;

  assign fw_ready = fw_pending | (fw_req & ~fw_req_q);
  assign fw_grant = fw_ready & ~interp_request & ~interp_active & ~wb_active & ~blend_ready & ~mem_block;

  // Busy, also in the cycle between the last write and its interpolation
  logic busy_next;

  assign busy_next = running | (interp_request & ~start_interp) | blend_start | wb_active
                   | (blend_ready & ~blend_start) | load_held_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_wait <= 1'b0;
      interp_active <= 1'b0;
      load_held <= 1'b0;
      set_load <= 1'b0;
      interp_done_event <= 1'b0;
      blend_pending <= 1'b0;
      wb_active <= 1'b0;
      wb_done <= 1'b0;
      fw_req_q <= 1'b0;
      fw_pending <= 1'b0;
      busy <= 1'b0;
    end else begin
      interp_wait <= interp_request & ~start_interp;
      interp_active <= running;
      load_held <= load_held_next;
      set_load <= set_load_next;
      interp_done_event <= copy;
      blend_pending <= blend_ready & ~blend_start;
      wb_active <= blend_start | (wb_active & ~wb_last);
      wb_done <= wb_last;
      fw_req_q <= fw_req;
      fw_pending <= fw_ready & ~fw_grant;
      busy <= busy_next;
    end
  end

  assign blend_done_event = wb_done;
  assign blend_busy = blend_pending | wb_active;

  // Cell and weights
  logic [1:0]       corner_flip;
  logic [3:0][4:0]  point;
  logic [12:0]      fx;
  logic [12:0]      fy;
  logic [3:0][24:0] weight;

  tern_grid_cell u_cell (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (start_interp | blend_start),
    .code_re     (interp_request ? est_re : blend_pos_re),
    .code_im     (interp_request ? est_im : blend_pos_im),
    .corner_flip (corner_flip),
    .point       (point),
    .fx          (fx),
    .fy          (fy),
    .weight      (weight)
  );

  // Interpolation reads
  logic       issue_active;
  logic [2:0] issue_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_index <= 3'd0;
    end else if (start_interp) begin
      issue_active <= 1'b1;
      issue_index <= 3'd0;
    end else if (issue_active) begin
      issue_active <= issue_index != LAST_INDEX;
      issue_index <= issue_index + 3'd1;
    end
  end

  // Interpolation tags, aligned with the address, the macro and the read registers
  logic [2:0]       tag_valid;
  logic [2:0][2:0]  tag_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_index <= '0;
    end else begin
      tag_valid[0] <= issue_active & ~start_interp;
      tag_valid[1] <= tag_valid[0] & ~start_interp;
      tag_valid[2] <= tag_valid[1] & ~start_interp;
      tag_index[0] <= issue_index;
      tag_index[1] <= tag_index[0];
      tag_index[2] <= tag_index[1];
    end
  end

  // Write-back sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_phase <= 4'd0;
      wb_index <= 3'd0;
    end else begin
      if (blend_start) begin
        wb_phase <= PHASE_READ;
        wb_index <= 3'd0;
      end else if (wb_active) begin
        if (wb_phase == PHASE_END) begin
          wb_phase <= PHASE_READ;
          wb_index <= wb_index + 3'd1;
        end else begin
          wb_phase <= wb_phase + 4'd1;
        end
      end
    end
  end

  logic       wb_read;
  logic       select_valid;
  logic [1:0] select_corner;
  logic [1:0] select_bank;

  assign wb_read = wb_active && wb_phase == PHASE_READ;
  assign select_valid = wb_active && wb_phase >= PHASE_FIRST_CORNER && wb_phase <= PHASE_LAST_CORNER;
  assign select_corner = 2'(wb_phase - PHASE_FIRST_CORNER);
  assign select_bank = select_corner ^ corner_flip;

  // Firmware address: point p = 9 * r + c
  logic [3:0] fw_row;
  logic [3:0] fw_column;
  logic [1:0] fw_bank;
  logic [7:0] fw_address;

  always_comb begin
    fw_row = 4'd0;
    for (int multiple = 1; multiple < 9; multiple++) begin
      if (fw_point >= 7'(9 * multiple)) begin
        fw_row = 4'(multiple);
      end
    end
    fw_column = 4'(fw_point - 7'(9 * fw_row));
  end

  assign fw_bank = {fw_row[0], fw_column[0]};
  assign fw_address = {5'(fw_row[3:1]) * 5'd5 + 5'(fw_column[3:1]), fw_coef};

  // Bank pin registers
  logic       write_valid;
  logic [1:0] write_bank;
  logic [2:0] write_index;
  logic [2:0] read_index;
  logic [3:0] firmware_load;
  logic [3:0][7:0]  bank_address;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0]       read_return;
  logic [3:0][31:0] bank_wdata;
  logic [3:0][31:0] bank_rdata;
  logic [3:0][31:0] read_data;

  assign read_index = issue_active ? issue_index : wb_index;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic fw_here;
    logic blend_write;
    logic read_clk;

    assign fw_here = fw_grant && fw_bank == 2'(bank);
    assign blend_write = write_valid && write_bank == 2'(bank);
    assign firmware_load[bank] = fw_here & fw_write;

    always_ff @(posedge clk) begin
      if (fw_here) begin
        bank_address[bank] <= fw_address;
      end else if (blend_write) begin
        bank_address[bank] <= {point[bank], write_index};
      end else begin
        bank_address[bank] <= {point[bank], read_index};
      end
    end

    // Enables clear synchronously, so a reset never cuts a write short
    always_ff @(posedge clk) begin
      if (mem_block) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= issue_active | wb_read | blend_write | fw_here;
        bank_write[bank] <= blend_write | (fw_here & fw_write);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_return[bank] <= 1'b0;
      end else begin
        read_return[bank] <= bank_enable[bank] & ~bank_write[bank];
      end
    end

    tern_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_return[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    // Read data goes straight into its register: the macro leaves little of the cycle
    logic [31:0] data_q;

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= 32'h0;
      end else begin
        data_q <= bank_rdata[bank];
      end
    end

    assign read_data[bank] = data_q;
  end

  tern_sram_256x32 u_bank0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_address[0]),
    .wdata  (bank_wdata[0]),
    .rdata  (bank_rdata[0])
  );

  tern_sram_256x32 u_bank1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_address[1]),
    .wdata  (bank_wdata[1]),
    .rdata  (bank_rdata[1])
  );

  tern_sram_256x32 u_bank2 (
    .clk    (clk),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_address[2]),
    .wdata  (bank_wdata[2]),
    .rdata  (bank_rdata[2])
  );

  tern_sram_256x32 u_bank3 (
    .clk    (clk),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_address[3]),
    .wdata  (bank_wdata[3]),
    .rdata  (bank_rdata[3])
  );

  // Interpolator
  tern_grid_interp #(
    .NUM_ORDERS (NUM_ORDERS)
  ) u_interp (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .flush        (start_interp),
    .sample_valid (tag_valid[2]),
    .sample_index (tag_index[2]),
    .sample       (read_data),
    .corner_flip  (corner_flip),
    .fx           (fx),
    .fy           (fy),
    .copy         (copy),
    .shadow_set   (shadow_set)
  );

  // Blend path
  tern_grid_blend u_blend (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .gain          (blend_gain),
    .weight        (weight),
    .select_valid  (select_valid),
    .select_bank   (select_bank),
    .select_index  (wb_index),
    .read_data     (read_data),
    .solution      (solution),
    .firmware_load (firmware_load),
    .firmware_data (fw_wdata),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_index   (write_index),
    .write_data    (bank_wdata),
    .sat_event     (wb_sat_event)
  );

  // Firmware read data and acknowledge
  logic [2:0]      fw_stage;
  logic [2:0][1:0] fw_stage_bank;
  logic            fw_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_stage <= 3'b000;
      fw_stage_bank <= '0;
      fw_ack <= 1'b0;
    end else begin
      fw_stage <= {fw_stage[1:0], fw_grant};
      fw_stage_bank <= {fw_stage_bank[1:0], fw_bank};
      fw_ack <= fw_stage[2];
    end
  end

  tern_clock_gate u_fw_data_gate (
    .clk         (clk),
    .enable      (fw_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (fw_data_clk)
  );

  always_ff @(posedge fw_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      fw_rdata <= 32'h0;
    end else begin
      fw_rdata <= read_data[fw_stage_bank[2]];
    end
  end

endmodule
