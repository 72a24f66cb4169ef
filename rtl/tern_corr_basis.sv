// Correlation basis. Each row's forward-coupler sample is turned into the order chain
// phi_0 .. phi_{NUM_ORDERS-1} for tap 0, and the two factors of the current entry are picked
// off the chain as it passes. Tap 1 is the same chain one row later, so a tap-1 factor is
// taken from the previous cycle's pick, and it is zero on the first row of an entry.
module tern_corr_basis #(
  parameter int NUM_ORDERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        active,
  input  logic [23:0] fwd_sample,
  input  logic [31:0] drive_sample,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_last_entry,
  input  logic [1:0]  a_order,
  input  logic        a_tap,
  input  logic [1:0]  b_order,
  input  logic        b_tap,
  input  logic        b_drive,
  output logic [15:0] a_re,
  output logic [15:0] a_im,
  output logic [15:0] b_re,
  output logic [15:0] b_im,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic        out_last_entry
);

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       last_entry;
    logic [1:0] a_order;
    logic       a_tap;
    logic [1:0] b_order;
    logic       b_tap;
    logic       b_drive;
  } row_tag_t;

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end else if (value < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic data_clk;

  tern_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Row tags, on the free clock
  row_tag_t tag_in;
  row_tag_t square_tag;
  row_tag_t chain_tag [NUM_ORDERS];

  assign tag_in = '{
    valid:      in_valid,
    first:      in_first,
    last:       in_last,
    last_entry: in_last_entry,
    a_order:    a_order,
    a_tap:      a_tap,
    b_order:    b_order,
    b_tap:      b_tap,
    b_drive:    b_drive
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_tag <= '0;
    end else begin
      square_tag <= tag_in;
    end
  end

  // Squares of the coupler sample
  logic signed [11:0] fwd_re;
  logic signed [11:0] fwd_im;
  logic        [22:0] square_re_next;
  logic        [22:0] square_im_next;
  logic        [22:0] square_re;
  logic        [22:0] square_im;
  logic        [23:0] held_fwd;
  logic        [31:0] held_drive;

  assign fwd_re = fwd_sample[23:12];
  assign fwd_im = fwd_sample[11:0];
  assign square_re_next = 23'(fwd_re * fwd_re);
  assign square_im_next = 23'(fwd_im * fwd_im);

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_re  <= '0;
      square_im  <= '0;
      held_fwd   <= '0;
      held_drive <= '0;
    end else begin
      square_re  <= square_re_next;
      square_im  <= square_im_next;
      held_fwd   <= fwd_sample;
      held_drive <= drive_sample;
    end
  end

  // Order chain
  logic        [12:0] energy  [NUM_ORDERS];
  logic signed [15:0] phi_re  [NUM_ORDERS];
  logic signed [15:0] phi_im  [NUM_ORDERS];
  logic        [31:0] pick_a  [NUM_ORDERS];
  logic        [31:0] pick_b  [NUM_ORDERS];

  logic [23:0] energy_sum;
  logic [31:0] phi_zero;

  assign energy_sum = {1'b0, square_re} + {1'b0, square_im};
  assign phi_zero = {{4{held_fwd[23]}}, held_fwd[23:12], {4{held_fwd[11]}}, held_fwd[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_tag[0] <= '0;
    end else begin
      chain_tag[0] <= square_tag;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy[0] <= '0;
      phi_re[0] <= '0;
      phi_im[0] <= '0;
      pick_a[0] <= '0;
      pick_b[0] <= '0;
    end else begin
      energy[0] <= 13'(energy_sum >> 11);
      phi_re[0] <= phi_zero[31:16];
      phi_im[0] <= phi_zero[15:0];
      pick_a[0] <= phi_zero;
      pick_b[0] <= square_tag.b_drive ? held_drive : phi_zero;
    end
  end

  for (genvar order = 1; order < NUM_ORDERS; order++) begin : g_order
    logic signed [13:0] scale;
    logic signed [29:0] product_re;
    logic signed [29:0] product_im;
    logic signed [15:0] next_re;
    logic signed [15:0] next_im;
    logic               take_a;
    logic               take_b;

    assign scale = {1'b0, energy[order-1]};
    assign product_re = phi_re[order-1] * scale;
    assign product_im = phi_im[order-1] * scale;
    assign next_re = sat16(19'(product_re >>> 11));
    assign next_im = sat16(19'(product_im >>> 11));
    assign take_a = chain_tag[order-1].a_order == 2'(order);
    assign take_b = !chain_tag[order-1].b_drive && chain_tag[order-1].b_order == 2'(order);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chain_tag[order] <= '0;
      end else begin
        chain_tag[order] <= chain_tag[order-1];
      end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        energy[order] <= '0;
        phi_re[order] <= '0;
        phi_im[order] <= '0;
        pick_a[order] <= '0;
        pick_b[order] <= '0;
      end else begin
        energy[order] <= energy[order-1];
        phi_re[order] <= next_re;
        phi_im[order] <= next_im;
        pick_a[order] <= take_a ? {next_re, next_im} : pick_a[order-1];
        pick_b[order] <= take_b ? {next_re, next_im} : pick_b[order-1];
      end
    end
  end

  // Tap select
  localparam int LAST = NUM_ORDERS - 1;

  logic [31:0] previous_a;
  logic [31:0] previous_b;
  logic [31:0] tap_a;
  logic [31:0] tap_b;
  logic        delay_a;
  logic        delay_b;

  assign delay_a = chain_tag[LAST].a_tap;
  assign delay_b = chain_tag[LAST].b_tap && !chain_tag[LAST].b_drive;
  assign tap_a = chain_tag[LAST].first ? 32'd0 : previous_a;
  assign tap_b = chain_tag[LAST].first ? 32'd0 : previous_b;

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_a <= '0;
      previous_b <= '0;
      a_re       <= '0;
      a_im       <= '0;
      b_re       <= '0;
      b_im       <= '0;
    end else begin
      previous_a <= pick_a[LAST];
      previous_b <= pick_b[LAST];
      {a_re, a_im} <= delay_a ? tap_a : pick_a[LAST];
      {b_re, b_im} <= delay_b ? tap_b : pick_b[LAST];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_first      <= 1'b0;
      out_last       <= 1'b0;
      out_last_entry <= 1'b0;
    end else begin
      out_valid      <= chain_tag[LAST].valid;
      out_first      <= chain_tag[LAST].first;
      out_last       <= chain_tag[LAST].last;
      out_last_entry <= chain_tag[LAST].last_entry;
    end
  end

endmodule
