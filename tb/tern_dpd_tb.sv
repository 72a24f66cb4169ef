// Self-checking top-level testbench for tern_dpd
`timescale 1ns/1ps

module tern_dpd_tb;
  import tern_tb_pkg::*;

  // Test code acts 0.5 ns after a clock edge and the stream drivers 1 ns after it, so a change made
  // by a test after edge n is driven for edge n+1. Outputs are sampled at the falling edge.
  localparam real TEST_NS = 0.5;
  localparam real DRIVE_NS = 1.0;
  localparam real APB_DRIVE_NS = 2.0;
  localparam int MAX_ERRORS = 20;

  localparam int OKAY = 0;
  localparam int SLVERR = 1;
  localparam int ABORTED = 2;

  // Plusargs and clocks
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 7.3;
  real apb_period = 20.0;
  real apb_phase = 0.0;
  real watchdog_us = 3000.0;

  // Rows of each capture memory, 256 << depth_code
  int cap_depth = 256;
  int depth_code = 0;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_presetn = 1'b1;

  logic        tx_in_valid = 1'b0;
  logic [31:0] tx_in_data = 32'h0;
  logic        frame_strobe = 1'b0;
  logic        fwd_obs_valid = 1'b0;
  logic [23:0] fwd_obs_data = 24'h0;
  logic        rev_obs_valid = 1'b0;
  logic [23:0] rev_obs_data = 24'h0;
  logic        pa_out_valid;
  logic [31:0] pa_out_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = 16'h0;
  logic [31:0] apb_pwdata = 32'h0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_out;

  tern_dpd dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .tx_in_valid   (tx_in_valid),
    .tx_in_data    (tx_in_data),
    .frame_strobe  (frame_strobe),
    .fwd_obs_valid (fwd_obs_valid),
    .fwd_obs_data  (fwd_obs_data),
    .rev_obs_valid (rev_obs_valid),
    .rev_obs_data  (rev_obs_data),
    .pa_out_valid  (pa_out_valid),
    .pa_out_data   (pa_out_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // Errors and random numbers
  int errors = 0;
  bit checks_on = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0t edge %0d [%s] %s", $time, core_edge, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic string signed_text(longint value);
    return (value < 0) ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0t edge %0d [%s] %s", $time, core_edge, test_name, message);
  endfunction

  // Own generator, so a run repeats exactly from its seed on any simulator
  class random_source;
    logic [31:0] state;

    function new(logic [31:0] seed_value);
      state = (seed_value == 0) ? 32'h1 : seed_value;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction
  endclass

  random_source random = new(32'h1);

  function automatic logic [31:0] rand32();
    return random.next();
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(random.next() % (high - low + 1));
  endfunction

  function automatic logic [15:0] rand_sample16();
    int kind = rand_range(0, 19);
    if (kind < 14) return 16'(rand_range(-20000, 20000));
    if (kind < 18) return rand32()[15:0];
    return (kind == 18) ? 16'h7FFF : 16'h8000;
  endfunction

  function automatic logic [31:0] rand_tx();
    return {rand_sample16(), rand_sample16()};
  endfunction

  // Edge counters
  longint core_edge = 0;
  longint apb_edge = 0;
  always @(posedge core_clk) core_edge <= core_edge + 1;
  always @(posedge apb_pclk) apb_edge <= apb_edge + 1;

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
    #(TEST_NS);
  endtask

  task automatic wait_edge(longint target);
    while (core_edge < target) begin
      @(posedge core_clk);
      #(TEST_NS);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stream drivers

  localparam int TX_OFF = 0;
  localparam int TX_FULL = 1;
  localparam int TX_RANDOM = 2;
  localparam int TX_BURST = 3;

  int tx_mode = TX_OFF;
  int tx_parity = 0;
  int tx_gap_percent = 40;
  logic [31:0] tx_data_queue [$];
  logic [32:0] tx_script [$];
  bit strobe_edges [longint];

  localparam int OBS_OFF = 0;
  localparam int OBS_LOAD = 1;

  int obs_mode = OBS_OFF;
  int obs_parity = 0;
  longint gamma_re = 0;
  longint gamma_im = 0;
  logic [49:0] obs_script [$];

  function automatic logic [23:0] pack12(longint re, longint im);
    /*verilator no_inline_task*/
    logic [11:0] r = 12'(sat(re, 12));
    logic [11:0] i = 12'(sat(im, 12));
    return {r, i};
  endfunction

  // Pair whose reverse sample is gamma (in 1/4096) times the forward one
  function automatic logic [47:0] load_pair(longint g_re, longint g_im);
    longint fr;
    longint fi;
    longint rr;
    longint ri;
    do begin
      fr = rand_range(-2000, 2000);
      fi = rand_range(-2000, 2000);
    end while (fr * fr + fi * fi < 250000);
    rr = (g_re * fr - g_im * fi + 2048) >>> 12;
    ri = (g_re * fi + g_im * fr + 2048) >>> 12;
    rr += rand_range(-2, 2);
    ri += rand_range(-2, 2);
    return {pack12(fr, fi), pack12(rr, ri)};
  endfunction

  function automatic void queue_pair(logic [23:0] fwd, logic [23:0] rev, int gap);
    obs_script.push_back({1'b1, fwd, 1'b1, rev});
    repeat (gap) obs_script.push_back(50'h0);
  endfunction

  always @(posedge core_clk) begin
    longint next_edge;
    logic [32:0] tx_word;
    logic [49:0] obs_word;
    logic [47:0] pair;
    bit valid;
    #(DRIVE_NS);
    next_edge = core_edge + 1;

    if (tx_script.size() > 0) begin
      tx_word = tx_script.pop_front();
      tx_in_valid <= tx_word[32];
      tx_in_data <= tx_word[31:0];
    end else begin
      case (tx_mode)
        TX_FULL: valid = (next_edge % 2) == tx_parity;
        TX_RANDOM: valid = rand_range(0, 99) >= tx_gap_percent;
        TX_BURST: valid = 1'b1;
        default: valid = 1'b0;
      endcase
      tx_in_valid <= valid;
      if (valid) tx_in_data <= (tx_data_queue.size() > 0) ? tx_data_queue.pop_front() : rand_tx();
    end

    frame_strobe <= strobe_edges.exists(next_edge);

    if (obs_script.size() > 0) begin
      obs_word = obs_script.pop_front();
      fwd_obs_valid <= obs_word[49];
      fwd_obs_data <= obs_word[48:25];
      rev_obs_valid <= obs_word[24];
      rev_obs_data <= obs_word[23:0];
    end else if (obs_mode == OBS_LOAD && (next_edge % 2) == obs_parity) begin
      pair = load_pair(gamma_re, gamma_im);
      fwd_obs_valid <= 1'b1;
      rev_obs_valid <= 1'b1;
      fwd_obs_data <= pair[47:24];
      rev_obs_data <= pair[23:0];
    end else begin
      fwd_obs_valid <= 1'b0;
      rev_obs_valid <= 1'b0;
    end
  end

  // Time of each strobe's edge, for the CTRL writes timed against it
  real strobe_ns [longint];

  always @(posedge core_clk)
    if (strobe_edges.exists(core_edge + 1)) strobe_ns[core_edge + 1] = $realtime;

  task automatic tx_stop();
    tx_mode = TX_OFF;
    tx_data_queue.delete();
    cycles(LATENCY + 4);
  endtask

  // The driver sets up edge core_edge + 1 one nanosecond after edge core_edge, which is before an APB
  // transfer returns, so a request for that edge can be lost. Requests must be two or more edges ahead.
  task automatic strobe_at(longint at_edge);
    if (at_edge <= core_edge + 1) begin
      fail($sformatf("bench error: frame strobe for edge %0d requested at edge %0d, too late to drive", at_edge,
                     core_edge));
      return;
    end
    strobe_edges[at_edge] = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Transmit scoreboard

  typedef struct {
    longint at_edge;
    logic [31:0] x;
    logic [31:0] prev;
    real accept_ns;
    bit fpd_en;
    bit enable_open;
    bit uncertain;
  } accepted_t;

  typedef struct {
    longint lo;
    longint hi;
    coef_set_t set;
    bit enable;
    bit has_alt;
    coef_set_t alt;
    bit has_alt2;
    coef_set_t alt2;
  } set_change_t;

  accepted_t pending [$];
  set_change_t set_changes [$];
  coef_set_t sb_set;
  bit sb_fpd_en = 1'b0;
  bit frame_enable_revision = 1'b0;
  bit sb_enable = 1'b0;
  bit sb_hold = 1'b0;
  bit accepted_last = 1'b0;
  logic [31:0] last_x = 32'h0;
  longint first_new_edge = -1;
  bit took_alt = 1'b0;
  bit seen_previous_set = 1'b0;

  // CTRL as the bench last wrote it. In the frame-enable revision a set change takes FPD_EN from it.
  logic [31:0] ctrl_value = CTRL_RESET;

  // A CTRL write of FPD_EN while samples flow, in the base and rounding revisions
  bit enable_open_now = 1'b0;
  bit enable_switched = 1'b0;
  longint enable_switch_edge = -1;
  real enable_switch_ns = 0.0;
  real enable_write_end_ns = 0.0;

  // Sets named in a mismatch report when the output matches one of them
  coef_set_t known_sets [$];
  string known_set_names [$];

  function automatic string matching_sets(accepted_t sample, logic [31:0] seen);
    string names = "";
    foreach (known_sets[n])
      if (fpd_ref(sample.x, sample.prev, known_sets[n]) == seen) names = {names, " ", known_set_names[n]};
    return (names == "") ? "" : {", matches", names};
  endfunction
  longint watch_from_edge = -1;
  longint quiet_from = -1;
  longint quiet_until = -1;
  longint first_accept_seen = -1;
  int overruns_seen = 0;

  longint accepted_count = 0;
  longint first_accept_edge = -1;
  longint last_accept_edge = -1;
  int max_latency = 0;
  int min_latency = 1000;

  bit log_outputs = 1'b0;
  longint out_edges [$];
  logic [31:0] out_data [$];
  logic [31:0] out_x [$];

  // A change must be known before the sample accepted at lo comes out, or that sample is judged against
  // the old set alone
  function automatic void push_change(set_change_t change);
    if (core_edge + 1 >= change.lo + LATENCY)
      fail($sformatf("bench error: set change from edge %0d noted at edge %0d, after its first sample was checked",
                     change.lo, core_edge));
    set_changes.push_back(change);
  endfunction

  function automatic void set_change(longint lo, longint hi, coef_set_t set);
    set_change_t change;
    change.lo = lo;
    change.hi = hi;
    change.set = set;
    change.enable = ctrl_value[0];
    change.has_alt = 1'b0;
    change.alt = set;
    change.has_alt2 = 1'b0;
    change.alt2 = set;
    push_change(change);
  endfunction

  // Between lo and hi the design may switch to any of the sets given; hi forces the first one
  function automatic void set_change_either(longint lo, longint hi, coef_set_t set, coef_set_t alt,
                                            bit has_alt2 = 1'b0, coef_set_t alt2 = set);
    set_change_t change;
    change.lo = lo;
    change.hi = hi;
    change.set = set;
    change.enable = ctrl_value[0];
    change.has_alt = 1'b1;
    change.alt = alt;
    change.has_alt2 = has_alt2;
    change.alt2 = alt2;
    push_change(change);
  endfunction

  // Set that the last noted change leaves active
  function automatic coef_set_t planned_set();
    return (set_changes.size() > 0) ? set_changes[$].set : sb_set;
  endfunction

  // Frame-enable revision: a load that changes the enable alone, between lo and hi as for a set
  function automatic void enable_change(longint lo, longint hi, bit enable);
    set_change_t change;
    change.lo = lo;
    change.hi = hi;
    change.set = planned_set();
    change.enable = enable;
    change.has_alt = 1'b0;
    change.alt = change.set;
    change.has_alt2 = 1'b0;
    change.alt2 = change.set;
    push_change(change);
  endfunction

  function automatic logic [31:0] state_output(accepted_t sample, coef_set_t set, bit enable);
    return enable ? fpd_ref(sample.x, sample.prev, set) : sample.x;
  endfunction

  // The enable goes with the set in the frame-enable revision and with the sample in the others
  function automatic bit change_enable(set_change_t change);
    return frame_enable_revision ? change.enable : 1'b1;
  endfunction

  // which: 0 to 2 for the set, alt and alt2 seen at the output, -1 for the set forced at hi
  function automatic void take_change(accepted_t sample, int which);
    sb_set = (which == 1) ? set_changes[0].alt : ((which == 2) ? set_changes[0].alt2 : set_changes[0].set);
    if (frame_enable_revision) sb_enable = set_changes[0].enable;
    first_new_edge = sample.at_edge;
    if (which >= 0) took_alt = which != 0;
    void'(set_changes.pop_front());
  endfunction

  // Base and rounding revisions: a sample accepted while a CTRL write of FPD_EN is under way uses the
  // old value if its edge came before the setup phase and the new one if it came after the transfer
  // ended. In between it may use either, and once one sample has used the new value every later one
  // must. A sample is judged after the setup phase has started, so apb_setup_ns is this write's.
  function automatic logic [31:0] open_write_output(accepted_t sample, logic [31:0] seen);
    logic [31:0] old_value;
    logic [31:0] new_value;
    while (set_changes.size() > 0 && sample.at_edge >= set_changes[0].hi) take_change(sample, -1);
    if (set_changes.size() > 0 && sample.at_edge >= set_changes[0].lo)
      fail($sformatf("bench error: a set change from edge %0d meets a CTRL write", set_changes[0].lo));
    old_value = state_output(sample, sb_set, sample.fpd_en);
    new_value = state_output(sample, sb_set, !sample.fpd_en);
    if (write_seen(apb_setup_ns, enable_write_end_ns, sample.accept_ns) == NOT_SEEN) return old_value;
    if (!enable_switched && (write_seen(apb_setup_ns, enable_write_end_ns, sample.accept_ns) == SEEN ||
                             (seen == new_value && seen != old_value))) begin
      enable_switched = 1'b1;
      enable_switch_edge = sample.at_edge;
      enable_switch_ns = sample.accept_ns;
    end
    return enable_switched ? new_value : old_value;
  endfunction

  function automatic logic [31:0] expected_output(accepted_t sample, logic [31:0] seen);
    logic [31:0] old_value;
    logic [31:0] new_value;
    if (!frame_enable_revision) begin
      if (sample.enable_open) return open_write_output(sample, seen);
      if (!sample.fpd_en) return sample.x;
    end
    seen_previous_set = 1'b0;
    while (set_changes.size() > 0 && sample.at_edge >= set_changes[0].hi) begin
      if (seen == state_output(sample, sb_set, frame_enable_revision ? sb_enable : 1'b1)) seen_previous_set = 1'b1;
      take_change(sample, -1);
    end
    old_value = state_output(sample, sb_set, frame_enable_revision ? sb_enable : 1'b1);
    if (set_changes.size() > 0 && sample.at_edge >= set_changes[0].lo) begin
      bit enable = change_enable(set_changes[0]);
      new_value = state_output(sample, set_changes[0].set, enable);
      if (seen == new_value && seen != old_value) begin
        take_change(sample, 0);
        return new_value;
      end
      if (set_changes[0].has_alt) begin
        logic [31:0] alt_value = state_output(sample, set_changes[0].alt, enable);
        if (seen == alt_value && seen != old_value) begin
          take_change(sample, 1);
          return alt_value;
        end
      end
      if (set_changes[0].has_alt2) begin
        logic [31:0] alt2_value = state_output(sample, set_changes[0].alt2, enable);
        if (seen == alt2_value && seen != old_value) begin
          take_change(sample, 2);
          return alt2_value;
        end
      end
    end
    return old_value;
  endfunction

  function automatic void check_output(longint at_edge);
    while (pending.size() > 0 && pending[0].at_edge < at_edge - LATENCY) begin
      if (!pending[0].uncertain)
        fail($sformatf("no output for the sample accepted at edge %0d (x %h)", pending[0].at_edge, pending[0].x));
      void'(pending.pop_front());
    end
    if (pa_out_valid !== 1'b1) begin
      if (pa_out_valid !== 1'b0) fail("pa_out_valid is unknown");
      return;
    end
    if (at_edge >= quiet_from && at_edge < quiet_until)
      fail($sformatf("pa_out_valid sampled 1 at edge %0d, inside the reset's quiet edges %0d to %0d", at_edge,
                     quiet_from, quiet_until - 1));
    if (log_outputs) begin
      out_edges.push_back(at_edge);
      out_data.push_back(pa_out_data);
      out_x.push_back((pending.size() > 0) ? pending[0].x : 32'hx);
    end
    if (pending.size() == 0) begin
      fail($sformatf("pa_out_valid at edge %0d with no sample accepted at edge %0d", at_edge, at_edge - LATENCY));
      return;
    end
    begin
      int latency = int'(at_edge - pending[0].at_edge);
      logic [31:0] expected = expected_output(pending[0], pa_out_data);
      if (latency > max_latency) max_latency = latency;
      if (watch_from_edge >= 0 && first_accept_seen < 0 && pending[0].at_edge >= watch_from_edge)
        first_accept_seen = pending[0].at_edge;
      if (latency < min_latency) min_latency = latency;
      if (latency != LATENCY)
        fail($sformatf("sample accepted at edge %0d came out after %0d edges, expected %0d", pending[0].at_edge,
                       latency, LATENCY));
      else if (pa_out_data !== expected)
        fail($sformatf("pa_out_data %h, expected %h (x %h, prev %h, accepted at edge %0d, enable %0b)%s%s",
                       pa_out_data, expected, pending[0].x, pending[0].prev, pending[0].at_edge,
                       frame_enable_revision ? sb_enable : pending[0].fpd_en,
                       seen_previous_set ? ", still the set before the change" : "",
                       matching_sets(pending[0], pa_out_data)));
      void'(pending.pop_front());
    end
  endfunction

  function automatic void track_tx(longint at_edge);
    if (tx_in_valid === 1'b1 && !accepted_last) begin
      accepted_t sample;
      sample.at_edge = at_edge;
      sample.x = tx_in_data;
      sample.prev = last_x;
      sample.accept_ns = $realtime + core_period / 2.0;
      sample.fpd_en = sb_fpd_en;
      sample.enable_open = enable_open_now;
      sample.uncertain = sb_hold;
      pending.push_back(sample);
      last_x = tx_in_data;
      accepted_last = 1'b1;
      if (!sb_hold) begin
        accepted_count++;
        if (first_accept_edge < 0) first_accept_edge = at_edge;
        last_accept_edge = at_edge;
      end
    end else begin
      if (tx_in_valid === 1'b1 && !sb_hold) overruns_seen++;
      accepted_last = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Observation pairs and estimator model

  typedef struct {
    longint window_end;
    longint issue;
    logic [31:0] value;
    bit accepted;
    window_sum_t sum;
  } est_event_t;

  typedef struct {
    longint at_edge;
    logic [23:0] fwd;
    logic [23:0] rev;
  } pair_t;

  bit pair_last = 1'b0;
  int unpaired_seen = 0;
  int obs_overruns_seen = 0;
  bit log_pairs = 1'b0;
  pair_t pair_log [$];

  bit model_est_en = 1'b0;
  int model_window = 8;
  int model_smooth = 2;
  logic [31:0] model_floor = 32'h100;
  int window_pairs = 0;
  int window_log2 = 8;
  window_sum_t window_sum;
  longint filter_re = 0;
  longint filter_im = 0;
  logic [31:0] model_estimate = 32'h0;
  est_event_t est_events [$];
  int est_event_count = 0;

  function automatic int effective_window(int value);
    return (value < 6) ? 6 : ((value > 12) ? 12 : value);
  endfunction

  function automatic void model_est_reset();
    model_est_en = 1'b0;
    window_pairs = 0;
    filter_re = 0;
    filter_im = 0;
    model_estimate = 32'h0;
  endfunction

  function automatic void track_obs(longint at_edge);
    bit both = fwd_obs_valid === 1'b1 && rev_obs_valid === 1'b1;
    if (fwd_obs_valid !== rev_obs_valid && !sb_hold) unpaired_seen++;
    if (both && pair_last) begin
      if (!sb_hold) obs_overruns_seen++;
      pair_last = 1'b0;
      return;
    end
    pair_last = both;
    if (!both || sb_hold) return;
    if (log_pairs) begin
      pair_t pair;
      pair.at_edge = at_edge;
      pair.fwd = fwd_obs_data;
      pair.rev = rev_obs_data;
      pair_log.push_back(pair);
    end
    if (!model_est_en) return;
    if (window_pairs == 0) begin
      window_log2 = effective_window(model_window);
      window_sum = '{0, 0, 0};
    end
    window_add(window_sum, fwd_obs_data, rev_obs_data);
    window_pairs++;
    if (window_pairs == (1 << window_log2)) begin
      est_event_t event_record;
      event_record.window_end = at_edge;
      event_record.issue = at_edge + EST_ISSUE_DELAY;
      event_record.sum = window_sum;
      event_record.accepted = estimate_step(window_sum, model_floor, model_smooth, filter_re, filter_im,
                                            event_record.value);
      if (event_record.accepted) begin
        model_estimate = event_record.value;
        note_interpolation(event_record.issue, event_record.value);
      end
      est_events.push_back(event_record);
      est_event_count++;
      window_pairs = 0;
    end
  endfunction

  always @(negedge core_clk) begin
    longint at_edge;
    if (checks_on) begin
      at_edge = core_edge + 1;
      check_output(at_edge);
      track_tx(at_edge);
      track_obs(at_edge);
    end
  end

  task automatic wait_estimate(output est_event_t event_record);
    int count = est_event_count;
    while (est_event_count == count) cycles(1);
    event_record = est_events[$];
  endtask

  // ---------------------------------------------------------------------------------------------
  // Grid and shadow-set model

  logic [31:0] tb_grid [GRID_WORDS];
  bit grid_known [GRID_WORDS];

  typedef struct {
    longint start;
    longint done;
    coef_set_t set;
  } interp_record_t;

  interp_record_t interps [$];

  function automatic void note_interpolation(longint start, logic [31:0] position);
    interp_record_t record;
    record.start = start;
    record.done = start + INTERP_CYCLES;
    record.set = interp_ref(tb_grid, position);
    interps.push_back(record);
  endfunction


  // Shadow set known complete at the current edge, after a command-started interpolation or write-back
  function automatic void note_shadow(coef_set_t set);
    interp_record_t record;
    record.start = core_edge - 1;
    record.done = core_edge;
    record.set = set;
    interps.push_back(record);
  endfunction

  function automatic coef_set_t shadow_at(longint at_edge);
    coef_set_t set = identity_set();
    foreach (interps[n]) begin
      bit aborted = (n + 1 < interps.size()) && interps[n + 1].start < interps[n].done;
      if (!aborted && interps[n].done <= at_edge) set = interps[n].set;
    end
    return set;
  endfunction

  // Expected effect of a strobe sampled at edge f, from the interpolations known so far. An
  // interpolation issued at i with completion c runs at edges i+1 to c, so f = i and f = c-1 hold the
  // load while f = i-1 and f = c do not.
  function automatic void plan_strobe(longint f, bit measure = 1'b0);
    longint t = f + 1;
    foreach (interps[n]) begin
      if (interps[n].start < t && t <= interps[n].done) begin
        if (measure) set_change(f + 2, interps[n].done + 40, interps[n].set);
        else set_change(interps[n].done + 1, interps[n].done + 1, interps[n].set);
        return;
      end
    end
    set_change(f + 2, f + 2, shadow_at(t));
  endfunction

  task automatic strobe_planned(longint f, bit measure = 1'b0);
    strobe_at(f);
    plan_strobe(f, measure);
  endtask

  // ---------------------------------------------------------------------------------------------
  // APB master

  int apb_last_waits = 0;
  longint apb_setup_edge = 0;
  longint apb_done_edge = 0;
  longint apb_start_apb_edge = 0;
  longint apb_start_core_edge = 0;
  longint apb_end_core_edge = 0;
  real apb_setup_ns = 0.0;
  real apb_end_ns = 0.0;

  // Every transfer runs in this one process, so the access sequence is built once
  bit apb_busy = 1'b0;
  // With apb_hold set the master keeps a transfer through an APB reset, as the APB protocol has it
  // hold its access phase until it samples PREADY, and starts one inside a reset too
  bit apb_hold = 1'b0;
  bit apb_request_write = 1'b0;
  logic [15:0] apb_request_address = 16'h0;
  logic [31:0] apb_request_wdata = 32'h0;
  logic [31:0] apb_result_rdata = 32'h0;
  int apb_result_response = 0;

  initial begin
    forever begin
      int waits;
      wait (apb_busy);
      waits = 0;
      apb_result_rdata = 'x;
      @(posedge apb_pclk);
      apb_setup_ns = $realtime;
      #(APB_DRIVE_NS);
      apb_start_apb_edge = apb_edge;
      apb_start_core_edge = core_edge;
      if (!apb_presetn && !apb_hold) begin
        apb_result_response = ABORTED;
      end else begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_write ? apb_request_wdata : rand32();
        @(posedge apb_pclk);
        #(APB_DRIVE_NS);
        apb_setup_edge = apb_edge;
        apb_penable = 1'b1;
        forever begin
          @(negedge apb_pclk);
          if (!apb_presetn && !apb_hold) begin
            apb_result_response = ABORTED;
            break;
          end
          if (apb_pready === 1'b1) begin
            apb_result_rdata = apb_prdata;
            apb_result_response = (apb_pslverr === 1'b1) ? SLVERR : OKAY;
            if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) fail("apb_pslverr unknown with apb_pready");
            @(posedge apb_pclk);
            apb_end_ns = $realtime;
            #(APB_DRIVE_NS);
            apb_done_edge = apb_edge;
            apb_end_core_edge = core_edge;
            break;
          end
          waits++;
          if (waits > 3000) begin
            fail($sformatf("APB transfer to %h never completed", apb_request_address));
            $display("BENCH FAIL: APB hang");
            $finish;
          end
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_last_waits = waits;
      end
      apb_busy = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int response);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_busy = 1'b1;
    wait (!apb_busy);
    rdata = apb_result_rdata;
    response = apb_result_response;
    if (!write && response == OKAY && capture_memory_of(address) >= 0)
      capture_memories_read[capture_memory_of(address)] = 1'b1;
  endtask

  // Capture memory behind an address (0 drive, 1 fwd, 2 rev), or -1
  bit capture_memories_read [3] = '{1'b0, 1'b0, 1'b0};

  function automatic int capture_memory_of(logic [15:0] address);
    if (address[1:0] != 2'b00) return -1;
    if (address >= A_CAP_DRIVE && address < A_CAP_REV + 16'h400) return int'((address - A_CAP_DRIVE) >> 10);
    if (cap_depth > 256 && address >= A_DEEP_DRIVE && address < A_DEEP_REV + 16'h1000)
      return int'((address - A_DEEP_DRIVE) >> 12);
    return -1;
  endfunction

  // Word of a capture memory: the 1 KB windows at 256 rows, the 4 KB windows of a deeper capture
  function automatic logic [15:0] cap_address(int memory, int row);
    if (cap_depth > 256) return A_DEEP_DRIVE + 16'(memory * 4096 + 4 * row);
    return A_CAP_DRIVE + 16'(memory * 1024 + 4 * row);
  endfunction

  function automatic logic [15:0] released_cap_address(int memory, int row);
    return A_CAP_DRIVE + 16'(memory * 1024 + 4 * row);
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    int response;
    apb_access(1'b1, address, data, unused, response);
    if (response != OKAY) fail($sformatf("write %h to %h ended with response %0d", data, address, response));
  endtask

  // Revision from CONFIG[31:16], read once after the power-on reset. The frame-enable revision
  // rounds its write-back as the rounding revision does.
  bit rounding_revision = 1'b0;
  logic [31:0] config_expected = config_value(REVISION_BASE);

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    int response;
    apb_access(1'b0, address, 32'h0, data, response);
    if (response != OKAY) fail($sformatf("read of %h ended with response %0d", address, response));
    if (address == A_STATUS && !rounding_revision && response == OKAY && data[S_WB_SAT] !== 1'b0)
      fail($sformatf("STATUS %h: WB_SAT set in the base revision", data));
  endtask

  task automatic read_revision();
    logic [31:0] data;
    logic [15:0] revision = REVISION_BASE;
    reg_read(A_CONFIG, data);
    case (data[31:16])
      REVISION_BASE, REVISION_ROUNDING, REVISION_FRAME_ENABLE: revision = data[31:16];
      default: fail($sformatf("CONFIG %h: revision %h is none of the base %h, the rounding revision %h and the frame-enable revision %h",
                              data, data[31:16], REVISION_BASE, REVISION_ROUNDING, REVISION_FRAME_ENABLE));
    endcase
    if (data[11:8] !== 4'(depth_code))
      fail($sformatf("CONFIG %h: depth code %0d, expected %0d for %0d rows", data, data[11:8], depth_code, cap_depth));
    if (cap_depth > 256 && revision != REVISION_FRAME_ENABLE)
      fail($sformatf("CONFIG %h: a capture of %0d rows comes with the frame-enable revision %h", data, cap_depth,
                     REVISION_FRAME_ENABLE));
    rounding_revision = revision != REVISION_BASE;
    frame_enable_revision = revision == REVISION_FRAME_ENABLE;
    config_expected = config_value(revision, depth_code);
    note($sformatf("CONFIG %h, %s revision", data,
                   frame_enable_revision ? "frame-enable" : (rounding_revision ? "rounding" : "base")));
  endtask

  task automatic check_read(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s read %h: %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  task automatic expect_slverr(bit write, logic [15:0] address, logic [31:0] data = 32'h0);
    logic [31:0] unused;
    int response;
    apb_access(write, address, data, unused, response);
    if (response != SLVERR)
      fail($sformatf("%s of %h ended with response %0d, expected PSLVERR", write ? "write" : "read", address,
                     response));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(A_STATUS, status);
  endtask

  task automatic clear_status();
    reg_write(A_STATUS, 32'h0000_FFFF);
  endtask

  task automatic check_status_bit(int bit_index, bit expected, string what);
    logic [31:0] status;
    read_status(status);
    if (status[bit_index] !== expected)
      fail($sformatf("STATUS[%0d] (%s) is %b, expected %b (STATUS %h)", bit_index, what, status[bit_index],
                     expected, status));
  endtask

  task automatic wait_status_bit(int bit_index, bit value, int limit = 400);
    logic [31:0] status;
    for (int n = 0; n < limit; n++) begin
      read_status(status);
      if (status[bit_index] === value) return;
    end
    fail($sformatf("STATUS[%0d] never became %b", bit_index, value));
  endtask

  task automatic wait_grid_idle();
    wait_status_bit(S_GRID_BUSY, 1'b0);
  endtask

  task automatic grid_write(int point, int k, logic [31:0] value);
    reg_write(grid_address(point, k), value);
    tb_grid[point * 8 + k] = value;
    grid_known[point * 8 + k] = 1'b1;
  endtask

  task automatic write_point(int point, coef_set_t set);
    for (int k = 0; k < 8; k++) grid_write(point, k, set[k]);
  endtask

  task automatic check_point(int point, string what);
    for (int k = 0; k < 8; k++)
      if (grid_known[point * 8 + k]) check_read(grid_address(point, k), tb_grid[point * 8 + k], '1, what);
  endtask

  task automatic write_solution(coef_set_t set);
    for (int k = 0; k < 8; k++) reg_write(A_SOL + 16'(4 * k), set[k]);
  endtask

  task automatic write_ctrl(logic [31:0] value);
    reg_write(A_CTRL, value);
    ctrl_value = value;
  endtask

  function automatic logic [31:0] ctrl_word(bit fpd_en, bit est_en, int window, int smooth,
                                            bit corr_add = 0, int corr_shift = 0, bit cap_on_strobe = 0);
    return {15'h0, cap_on_strobe, 4'(corr_shift), corr_add, 3'(smooth), 4'(window), 2'b00, est_en, fpd_en};
  endfunction

  // Estimator on or off with the pair streams quiet, so the model windows line up with the design
  task automatic set_estimator(bit enable, int window, int smooth);
    logic [31:0] value = ctrl_value;
    value[1] = enable;
    value[7:4] = 4'(window);
    value[10:8] = 3'(smooth);
    write_ctrl(value);
    model_window = window;
    model_smooth = smooth;
    if (!enable) window_pairs = 0;
    model_est_en = enable;
  endtask

  // FPD_EN changes with the transmit stream stopped
  task automatic set_fpd(bit enable);
    logic [31:0] value = ctrl_value;
    value[0] = enable;
    write_ctrl(value);
    sb_fpd_en = enable;
  endtask

  // FPD_EN changes while samples flow. The base and rounding revisions may switch at any sample
  // accepted during the transfer, and the caller checks the switch against apb_setup_ns and
  // apb_end_ns. In the frame-enable revision the caller notes the load that takes the value.
  task automatic set_fpd_running(bit enable);
    enable_switched = 1'b0;
    enable_switch_edge = -1;
    enable_write_end_ns = 1.0e12;
    enable_open_now = 1'b1;
    set_fpd(enable);
    enable_write_end_ns = apb_end_ns;
    enable_open_now = 1'b0;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets

  // Minimum low times from the interface's table, set from the run's periods
  real core_reset_min_ns = 0.0;
  real apb_reset_min_ns = 0.0;
  localparam real EDGE_MARGIN_NS = 0.3;

  longint core_release_edge = 0;
  longint core_rise_apb_edge = 0;
  longint apb_rise_apb_edge = 0;

  // Distance from a time to the nearest rising edge of each clock
  function automatic real core_edge_distance(real at_ns);
    real offset = at_ns - core_period / 2.0;
    offset = offset - core_period * $floor(offset / core_period);
    return (offset < core_period - offset) ? offset : core_period - offset;
  endfunction

  function automatic real apb_edge_distance(real at_ns);
    real offset = at_ns - apb_phase - apb_period / 2.0;
    offset = offset - apb_period * $floor(offset / apb_period);
    return (offset < apb_period - offset) ? offset : apb_period - offset;
  endfunction

  function automatic bit clear_of_edges(real at_ns);
    return core_edge_distance(at_ns) >= EDGE_MARGIN_NS && apb_edge_distance(at_ns) >= EDGE_MARGIN_NS;
  endfunction

  // Number of the first core_clk edge after a time; edge n rises at (n - 0.5) periods
  function automatic longint core_edge_after(real at_ns);
    return longint'($floor(at_ns / core_period + 0.5)) + 1;
  endfunction

  // Earliest start from earliest_ns at which a pulse of low_ns puts neither pin edge near a clock edge.
  // The pulse keeps its length; only its start moves.
  function automatic real pulse_start(real earliest_ns, real low_ns);
    real start = earliest_ns;
    while (!clear_of_edges(start) || !clear_of_edges(start + low_ns)) start += 0.05;
    return start;
  endfunction

  task automatic wait_until(real at_ns);
    if (at_ns > $realtime) #(at_ns - $realtime);
  endtask

  function automatic void core_reset_model();
    foreach (pending[n]) pending[n].uncertain = 1'b1;
    sb_hold = 1'b1;
    sb_fpd_en = 1'b0;
    set_changes.delete();
    interps.delete();
    ctrl_value = CTRL_RESET;
    model_est_reset();
    model_floor = 32'h100;
    model_window = 8;
    model_smooth = 2;
  endfunction

  // The scoreboard treats samples as optional from the assertion until 5 edges after the first edge
  // that sees the pin high, which covers the 2-stage synchronizer, the sequencer and the first
  // capture edge.
  task automatic hold_release();
    longint release_edge = core_edge + 1;
    core_release_edge = release_edge;
    fork
      begin
        wait_edge(release_edge + 5);
        sb_set = identity_set();
        sb_enable = 1'b0;
        set_changes.delete();
        last_x = 32'h0;
        sb_hold = 1'b0;
      end
    join_none
  endtask

  task automatic core_reset_pulse(real low_ns);
    core_reset_model();
    core_rst_n = 1'b0;
    #(low_ns);
    core_rst_n = 1'b1;
    core_rise_apb_edge = apb_edge;
    hold_release();
  endtask

  task automatic apb_reset_pulse(real low_ns);
    apb_presetn = 1'b0;
    #(low_ns);
    apb_presetn = 1'b1;
    apb_rise_apb_edge = apb_edge;
  endtask

  // Both pins low together, overlapping by offset_ns in either order
  task automatic both_reset_pulse(real core_low_ns, real apb_low_ns, real offset_ns, bit apb_first);
    fork
      begin
        if (apb_first) #(offset_ns);
        core_reset_model();
        core_rst_n = 1'b0;
        #(core_low_ns);
        core_rst_n = 1'b1;
        core_rise_apb_edge = apb_edge;
        hold_release();
      end
      begin
        if (!apb_first) #(offset_ns);
        apb_reset_pulse(apb_low_ns);
      end
    join
  endtask

  // Waits until the APB side has released its core-in-reset flag (4 apb_pclk stages) and the
  // scoreboard hold has ended
  task automatic wait_core_ready();
    repeat (6) @(posedge apb_pclk);
    while (sb_hold) cycles(1);
    #(TEST_NS);
  endtask

  // Both pins fall together once both clocks run, and each is held for exactly its minimum. The design
  // runs from its start state until then.
  task automatic power_on_reset();
    real start;
    repeat (2) @(posedge apb_pclk);
    start = pulse_start($realtime + 1.0, core_reset_min_ns);
    while (!clear_of_edges(start + apb_reset_min_ns)) start = pulse_start(start + 0.05, core_reset_min_ns);
    wait_until(start);
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;

    // The APB minimum is the shorter at any ratio of the periods. No fork here, because Verilator's
    // line coverage splits this process and lost a fork's join variable in the split.
    #(apb_reset_min_ns);
    apb_presetn = 1'b1;
    #(core_reset_min_ns - apb_reset_min_ns);
    core_rst_n = 1'b1;
    note($sformatf("power-on reset: both pins fell together, core %.3f ns, APB %.3f ns", core_reset_min_ns,
                   apb_reset_min_ns));
    repeat (8) @(posedge apb_pclk);
    cycles(2);
    sb_set = identity_set();
    checks_on = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Assertions at the ports

  apb_enable_needs_select: assert property (@(posedge apb_pclk) disable iff (!apb_presetn)
    apb_penable |-> apb_psel);
  apb_setup_then_access: assert property (@(posedge apb_pclk) disable iff (!apb_presetn)
    apb_psel && !apb_penable |=> apb_psel && apb_penable);
  apb_held_while_waiting: assert property (@(posedge apb_pclk) disable iff (!apb_presetn)
    apb_psel && apb_penable && !apb_pready |=> apb_psel && apb_penable && $stable(apb_paddr)
                                              && $stable(apb_pwrite) && $stable(apb_pwdata));
  apb_ready_in_access: assert property (@(posedge apb_pclk) disable iff (!apb_presetn || !checks_on)
    apb_pready |-> apb_psel && apb_penable);
  apb_error_with_ready: assert property (@(posedge apb_pclk) disable iff (!checks_on)
    apb_pslverr |-> apb_pready);
  apb_quiet_in_reset: assert property (@(posedge apb_pclk) disable iff (!checks_on)
    !apb_presetn |-> !apb_pready && !apb_pslverr);
  pa_valid_not_back_to_back: assert property (@(posedge core_clk) disable iff (!checks_on)
    pa_out_valid |=> !pa_out_valid);

  // ---------------------------------------------------------------------------------------------
  // Read checkers of the capture memories

  // With +read_check a deeper capture must have a read checker bound into each of its three memories,
  // and a checker that saw no read in a run that read every memory fails, because it would otherwise
  // pass without having checked anything. The sign-off bench has no checker, since sign-off takes no
  // bench that reaches inside the design.
  function automatic void read_check_summary();
    longint total = 0;
    bit every_memory = capture_memories_read[0] && capture_memories_read[1] && capture_memories_read[2];
    if (read_check_reads.num() == 0 && !$test$plusargs("read_check")) begin
      note("no read checker bound into the capture memories");
      return;
    end
    if (read_check_reads.num() != 3)
      fail($sformatf("read check: %0d checkers bound, expected one in each of the 3 capture memories",
                     read_check_reads.num()));
    foreach (read_check_reads[name]) begin
      note($sformatf("read check %s: %0d reads, %0d loads", name, read_check_reads[name], read_check_loads[name]));
      total += read_check_reads[name];
      if (every_memory && read_check_reads[name] == 0)
        fail($sformatf("read check %s saw no read, though the run read every capture memory", name));
    end
    if ((capture_memories_read[0] || capture_memories_read[1] || capture_memories_read[2]) && total == 0)
      fail("read check: no read seen, though the run read the capture memories");
    if (read_check_failures > 0) fail($sformatf("read check: %0d failures at the capture memories' pins", read_check_failures));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Runs

  `include "tern_tb_runs.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("apb_period_ns=%f", apb_period));
    void'($value$plusargs("cap_depth=%d", cap_depth));
    while (depth_code < 4 && (256 << depth_code) != cap_depth) depth_code++;
    if ((256 << depth_code) != cap_depth) begin
      $display("BENCH FAIL: +cap_depth=%0d is not 256, 512, 1024 or 2048 rows", cap_depth);
      $finish;
    end
    watchdog_us = watchdog_us * real'(cap_depth / 256);
    core_reset_min_ns = 8.0 * apb_period + 8.0 * core_period;
    apb_reset_min_ns = 4.0 * apb_period + 8.0 * core_period;
    random = new(32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B));
    void'(rand32());
    apb_phase = 0.5 + real'(rand32() % 1900) / 1900.0 * (apb_period - 1.0);
    sb_set = identity_set();
    foreach (tb_grid[n]) begin
      tb_grid[n] = 32'h0;
      grid_known[n] = 1'b0;
    end
    $display("NOTE  test %s seed %0d core period %.3f ns apb period %.3f ns apb phase %.2f ns", test_name, seed,
             core_period, apb_period, apb_phase);
    $display("NOTE  minimum resets: core %.3f ns, APB %.3f ns", core_reset_min_ns, apb_reset_min_ns);
    if (cap_depth > 256) $display("NOTE  capture depth %0d rows", cap_depth);

    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
      end
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL: watchdog after %.0f us in %s", watchdog_us, test_name);
        $finish;
      end
    join_none

    power_on_reset();
    read_revision();
    run_go = 1'b1;
    wait (run_done);

    cycles(LATENCY + 8);
    if (pending.size() > 0) begin
      foreach (pending[n])
        if (!pending[n].uncertain) fail($sformatf("sample accepted at %0d never came out", pending[n].at_edge));
    end
    if (cap_depth > 256) read_check_summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  end

endmodule
