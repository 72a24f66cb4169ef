// Bit-exact reference arithmetic for the Tern-DPD testbench
package tern_tb_pkg;

  // Must equal the default of tern_dpd, which the bench never overrides
  localparam int NUM_ORDERS = 2;
  localparam int K = 2 * NUM_ORDERS;
  localparam int LATENCY = 2 * NUM_ORDERS + 7;
  localparam int INTERP_CYCLES = K + 6;
  localparam int EST_ISSUE_DELAY = 24;
  localparam int GRID_WORDS = 648;
  localparam int NEQ_ENTRIES = K * (K + 1) / 2;

  typedef logic [31:0] coef_set_t [8];

  // Register map
  localparam logic [15:0] A_CTRL       = 16'h0000;
  localparam logic [15:0] A_CMD        = 16'h0004;
  localparam logic [15:0] A_STATUS     = 16'h0008;
  localparam logic [15:0] A_IRQ_EN     = 16'h000C;
  localparam logic [15:0] A_EST        = 16'h0010;
  localparam logic [15:0] A_EST_FLOOR  = 16'h0014;
  localparam logic [15:0] A_CAP_LAG    = 16'h0018;
  localparam logic [15:0] A_CAP_POS    = 16'h001C;
  localparam logic [15:0] A_BLEND_POS  = 16'h0020;
  localparam logic [15:0] A_CONFIG     = 16'h0024;
  localparam logic [15:0] A_SOL        = 16'h0100;
  localparam logic [15:0] A_BLEND_GAIN = 16'h0140;
  localparam logic [15:0] A_GRID       = 16'h1000;
  localparam logic [15:0] A_CAP_DRIVE  = 16'h2000;
  localparam logic [15:0] A_CAP_FWD    = 16'h2400;
  localparam logic [15:0] A_CAP_REV    = 16'h2800;
  localparam logic [15:0] A_NEQ        = 16'h3000;
  localparam logic [15:0] A_DEEP_DRIVE = 16'h4000;
  localparam logic [15:0] A_DEEP_FWD   = 16'h5000;
  localparam logic [15:0] A_DEEP_REV   = 16'h6000;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0280;

  // CMD bits
  localparam logic [31:0] CMD_CAPTURE     = 32'h01;
  localparam logic [31:0] CMD_ABORT       = 32'h02;
  localparam logic [31:0] CMD_CORRELATE   = 32'h04;
  localparam logic [31:0] CMD_INTERPOLATE = 32'h08;
  localparam logic [31:0] CMD_BLEND       = 32'h10;

  // STATUS bits
  localparam int S_FPD_OVERRUN = 0;
  localparam int S_OBS_UNPAIRED = 1;
  localparam int S_OBS_OVERRUN = 2;
  localparam int S_EST_LOW_POWER = 3;
  localparam int S_EST_NEW = 4;
  localparam int S_CAP_REFUSED = 5;
  localparam int S_WB_SAT = 6;
  localparam int S_CELL_MISMATCH = 7;
  localparam int S_CAP_DONE = 8;
  localparam int S_CORR_DONE = 9;
  localparam int S_BLEND_DONE = 10;
  localparam int S_INTERP_DONE = 11;
  localparam int S_CAP_GAP = 12;
  localparam int S_CAP_BUSY = 16;
  localparam int S_CORR_BUSY = 17;
  localparam int S_GRID_BUSY = 18;
  localparam int S_BLEND_BUSY = 19;

  localparam logic [31:0] IRQ_EN_MASK = 32'h0000_1FFF;

  // Revisions in CONFIG[31:16]
  localparam logic [15:0] REVISION_BASE = 16'h0001;
  localparam logic [15:0] REVISION_ROUNDING = 16'h0002;
  localparam logic [15:0] REVISION_FRAME_ENABLE = 16'h0003;

  // CONFIG[11:8] gives the capture depth as 256 << code
  function automatic logic [31:0] config_value(logic [15:0] revision, int depth_code = 0);
    return {revision, 4'h0, 4'(depth_code), 4'(K), 1'b0, 3'(NUM_ORDERS)};
  endfunction

  // Correlation length in core cycles. A deeper capture memory returns read data one cycle later.
  function automatic int corr_cycles(int depth);
    return (NEQ_ENTRIES + K) * depth + NUM_ORDERS + ((depth > 256) ? 11 : 10);
  endfunction

  // Reads, loads and failures seen by the read checkers bound into the capture memories
  longint read_check_reads [string];
  longint read_check_loads [string];
  longint read_check_failures = 0;

  // Functions marked no_inline_task stay out of line, which keeps the simulator's build of the bench
  // short; they touch no module state.
  function automatic longint sat(longint value, int bits);
    /*verilator no_inline_task*/
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint clamp_code(longint value);
    /*verilator no_inline_task*/
    if (value > 16384) return 16384;
    if (value < -16384) return -16384;
    return value;
  endfunction

  function automatic longint hi16(logic [31:0] word);
    return longint'($signed(word[31:16]));
  endfunction

  function automatic longint lo16(logic [31:0] word);
    return longint'($signed(word[15:0]));
  endfunction

  function automatic longint hi12(logic [23:0] word);
    return longint'($signed(word[23:12]));
  endfunction

  function automatic longint lo12(logic [23:0] word);
    return longint'($signed(word[11:0]));
  endfunction

  function automatic logic [31:0] pack16(longint re, longint im);
    /*verilator no_inline_task*/
    logic [15:0] r = re[15:0];
    logic [15:0] i = im[15:0];
    return {r, i};
  endfunction

  function automatic coef_set_t identity_set();
    /*verilator no_inline_task*/
    coef_set_t set;
    foreach (set[k]) set[k] = 32'h0;
    set[0] = 32'h4000_0000;
    return set;
  endfunction

  function automatic bit same_set(coef_set_t a, coef_set_t b);
    foreach (a[k])
      if (a[k] !== b[k]) return 1'b0;
    return 1'b1;
  endfunction

  // CTRL write against an edge: SEEN, NOT_SEEN, or EITHER where the specification leaves it open. The
  // edge is a sample's accepting edge in the base and rounding revisions, and in the frame-enable
  // revision the strobe's edge f, or the edge c or a at which a held load is released.
  localparam int NOT_SEEN = 0;
  localparam int SEEN = 1;
  localparam int EITHER = 2;

  function automatic int write_seen(real setup_ns, real end_ns, real edge_ns);
    /*verilator no_inline_task*/
    if (end_ns < edge_ns) return SEEN;
    if (setup_ns > edge_ns) return NOT_SEEN;
    return EITHER;
  endfunction

  // Predistorter
  function automatic logic [31:0] fpd_ref(logic [31:0] x_now, logic [31:0] x_prev, coef_set_t set);
    /*verilator no_inline_task*/
    longint y_re = 0;
    longint y_im = 0;
    for (int m = 0; m < 2; m++) begin
      logic [31:0] v = (m == 0) ? x_now : x_prev;
      longint vi = hi16(v);
      longint vq = lo16(v);
      longint ev = (vi * vi + vq * vq) >>> 15;
      longint g_re = hi16(set[2 * (NUM_ORDERS - 1) + m]);
      longint g_im = lo16(set[2 * (NUM_ORDERS - 1) + m]);
      for (int o = NUM_ORDERS - 2; o >= 0; o--) begin
        g_re = sat(hi16(set[2 * o + m]) + ((g_re * ev) >>> 15), 18);
        g_im = sat(lo16(set[2 * o + m]) + ((g_im * ev) >>> 15), 18);
      end
      y_re += vi * g_re - vq * g_im;
      y_im += vi * g_im + vq * g_re;
    end
    return pack16(sat((y_re + 8192) >>> 14, 16), sat((y_im + 8192) >>> 14, 16));
  endfunction

  // Estimator window and filter
  typedef struct {
    longint c_re;
    longint c_im;
    longint power;
  } window_sum_t;

  function automatic void window_add(ref window_sum_t sum, input logic [23:0] fwd, input logic [23:0] rev);
    /*verilator no_inline_task*/
    longint fr = hi12(fwd);
    longint fi = lo12(fwd);
    longint rr = hi12(rev);
    longint ri = lo12(rev);
    sum.c_re += rr * fr + ri * fi;
    sum.c_im += ri * fr - rr * fi;
    sum.power += fr * fr + fi * fi;
  endfunction

  function automatic longint scaled_quotient(longint c, longint power);
    /*verilator no_inline_task*/
    return clamp_code((c * 43691) / power);
  endfunction

  // Returns 0 when the floor rejects the window; filter and estimate are then unchanged.
  function automatic bit estimate_step(window_sum_t sum, logic [31:0] floor, int smooth,
                                       ref longint filter_re, ref longint filter_im,
                                       output logic [31:0] estimate);
      /*verilator no_inline_task*/
    longint q_re;
    longint q_im;
    if (sum.power <= longint'({32'h0, floor})) begin
      estimate = 'x;
      return 0;
    end
    q_re = scaled_quotient(sum.c_re, sum.power);
    q_im = scaled_quotient(sum.c_im, sum.power);
    filter_re = filter_re + ((q_re * 128 - filter_re) >>> smooth);
    filter_im = filter_im + ((q_im * 128 - filter_im) >>> smooth);
    estimate = pack16(clamp_code(filter_re >>> 7), clamp_code(filter_im >>> 7));
    return 1;
  endfunction

  // Cell and weights
  typedef struct {
    int r0;
    int c0;
    longint w[4];
  } grid_cell_t;

  function automatic grid_cell_t cell_of(logic [31:0] position);
    /*verilator no_inline_task*/
    grid_cell_t grid_cell;
    longint ux = clamp_code(hi16(position)) + 16384;
    longint uy = clamp_code(lo16(position)) + 16384;
    longint fx;
    longint fy;
    grid_cell.c0 = (ux >> 12) > 7 ? 7 : int'(ux >> 12);
    grid_cell.r0 = (uy >> 12) > 7 ? 7 : int'(uy >> 12);
    fx = ux - 4096 * grid_cell.c0;
    fy = uy - 4096 * grid_cell.r0;
    grid_cell.w[0] = (4096 - fx) * (4096 - fy);
    grid_cell.w[1] = fx * (4096 - fy);
    grid_cell.w[2] = (4096 - fx) * fy;
    grid_cell.w[3] = fx * fy;
    return grid_cell;
  endfunction

  // Corner order 00, 01, 10, 11
  function automatic int corner_point(grid_cell_t grid_cell, int corner);
    /*verilator no_inline_task*/
    return (grid_cell.r0 + corner / 2) * 9 + grid_cell.c0 + corner % 2;
  endfunction

  function automatic logic [15:0] grid_address(int point, int k);
    /*verilator no_inline_task*/
    return A_GRID + 16'(4 * (point * 8 + k));
  endfunction

  // Interpolation
  function automatic coef_set_t interp_ref(logic [31:0] grid [GRID_WORDS], logic [31:0] position);
    /*verilator no_inline_task*/
    coef_set_t set;
    grid_cell_t grid_cell = cell_of(position);
    foreach (set[k]) set[k] = 32'h0;
    for (int k = 0; k < K; k++) begin
      longint sum_re = 0;
      longint sum_im = 0;
      for (int corner = 0; corner < 4; corner++) begin
        logic [31:0] word = grid[corner_point(grid_cell, corner) * 8 + k];
        sum_re += grid_cell.w[corner] * hi16(word);
        sum_im += grid_cell.w[corner] * lo16(word);
      end
      set[k] = pack16((sum_re + (64'sd1 <<< 23)) >>> 24, (sum_im + (64'sd1 <<< 23)) >>> 24);
    end
    return set;
  endfunction

  // Write-back of one part: {beyond 16 bits, stored value}. The base keeps full[30:15], so such a
  // result wraps; the rounding revision rounds at bit 15 with ties to even, then saturates.
  function automatic logic [16:0] blend_part(longint old_value, longint solution, longint gain_weight,
                                             bit rounding);
    /*verilator no_inline_task*/
    longint full = old_value * 32768 + (solution - old_value) * gain_weight;
    longint kept = full >>> 15;
    longint rest = full & 32767;
    bit beyond;
    if (rounding && (rest > 16384 || (rest == 16384 && kept[0]))) kept++;
    beyond = kept > 32767 || kept < -32768;
    if (rounding) kept = sat(kept, 16);
    return {beyond, kept[15:0]};
  endfunction

  // Returns 1 when any part left 16 bits (wrapped, or saturated with WB_SAT in the rounding revision)
  function automatic bit blend_ref(ref logic [31:0] grid [GRID_WORDS], input coef_set_t solution,
                                   input logic [15:0] gain, input logic [31:0] position, input bit rounding);
    /*verilator no_inline_task*/
    grid_cell_t grid_cell = cell_of(position);
    bit beyond = 1'b0;
    for (int k = 0; k < K; k++) begin
      for (int corner = 0; corner < 4; corner++) begin
        int index = corner_point(grid_cell, corner) * 8 + k;
        longint gain_weight = (longint'(gain) * grid_cell.w[corner]) >> 24;
        logic [31:0] old_word = grid[index];
        logic [16:0] part_re = blend_part(hi16(old_word), hi16(solution[k]), gain_weight, rounding);
        logic [16:0] part_im = blend_part(lo16(old_word), lo16(solution[k]), gain_weight, rounding);
        grid[index] = {part_re[15:0], part_im[15:0]};
        beyond |= part_re[16] | part_im[16];
      end
    end
    return beyond;
  endfunction

  // Correlation
  function automatic int neq_index(int i, int j);
    /*verilator no_inline_task*/
    int index = 0;
    for (int t = 0; t < i; t++) index += K - t;
    return index + j - i;
  endfunction

  function automatic longint energy11(logic [23:0] value);
    /*verilator no_inline_task*/
    return (hi12(value) * hi12(value) + lo12(value) * lo12(value)) >> 11;
  endfunction

  function automatic longint corr_step(longint acc, longint product, int shift);
    /*verilator no_inline_task*/
    return sat(acc + (product >>> shift), 32);
  endfunction

  function automatic int corr_saturates(longint acc, longint product, int shift);
    /*verilator no_inline_task*/
    return (sat(acc + (product >>> shift), 32) != acc + (product >>> shift)) ? 1 : 0;
  endfunction

  // neq holds 128 words (entry e: I at 2e, Q at 2e+1); entries not written by the engine are left alone.
  // The rows are those of fwd and drive, and the result is the number of sums that saturated. This one
  // stays inline: out of line, Verilator 5.046 lost the count across the calls in the loop.
  function automatic int corr_ref(ref logic [31:0] neq [128], input logic [23:0] fwd [],
                                  input logic [31:0] drive [], input int shift, input bit add);
    longint acc_re [64];
    longint acc_im [64];
    longint phi_re [8];
    longint phi_im [8];
    int saturated = 0;
    for (int e = 0; e < 64; e++) begin
      acc_re[e] = add ? longint'($signed(neq[2 * e])) : 0;
      acc_im[e] = add ? longint'($signed(neq[2 * e + 1])) : 0;
    end
    for (int n = 0; n < fwd.size(); n++) begin
      for (int m = 0; m < 2; m++) begin
        logic [23:0] f = (m == 0) ? fwd[n] : ((n == 0) ? 24'h0 : fwd[n - 1]);
        longint ef = energy11(f);
        phi_re[m] = hi12(f);
        phi_im[m] = lo12(f);
        for (int o = 1; o < NUM_ORDERS; o++) begin
          phi_re[2 * o + m] = sat((phi_re[2 * (o - 1) + m] * ef) >>> 11, 16);
          phi_im[2 * o + m] = sat((phi_im[2 * (o - 1) + m] * ef) >>> 11, 16);
        end
      end
      for (int i = 0; i < K; i++) begin
        longint x_re = hi16(drive[n]);
        longint x_im = lo16(drive[n]);
        for (int j = i; j < K; j++) begin
          int e = neq_index(i, j);
          longint r_product_re = phi_re[i] * phi_re[j] + phi_im[i] * phi_im[j];
          longint r_product_im = phi_re[i] * phi_im[j] - phi_im[i] * phi_re[j];
          saturated += corr_saturates(acc_re[e], r_product_re, shift) + corr_saturates(acc_im[e], r_product_im, shift);
          acc_re[e] = corr_step(acc_re[e], r_product_re, shift);
          acc_im[e] = corr_step(acc_im[e], r_product_im, shift);
        end
        begin
          longint p_product_re = phi_re[i] * x_re + phi_im[i] * x_im;
          longint p_product_im = phi_re[i] * x_im - phi_im[i] * x_re;
          saturated += corr_saturates(acc_re[48 + i], p_product_re, shift) + corr_saturates(acc_im[48 + i], p_product_im, shift);
          acc_re[48 + i] = corr_step(acc_re[48 + i], p_product_re, shift);
          acc_im[48 + i] = corr_step(acc_im[48 + i], p_product_im, shift);
        end
      end
    end
    for (int e = 0; e < 64; e++) begin
      if (e < NEQ_ENTRIES || (e >= 48 && e < 48 + K)) begin
        neq[2 * e] = acc_re[e][31:0];
        neq[2 * e + 1] = acc_im[e][31:0];
      end
    end
    return saturated;
  endfunction

endpackage
