// Runs of tern_dpd_tb, included inside the module

  // Common set-up

  logic [15:0] unmapped_addresses [] = '{16'h0028, 16'h0030, 16'h00FC, 16'h0120, 16'h013C, 16'h0144,
                                         16'h0200, 16'h0FFC, 16'h2C00, 16'h2FFC, 16'h3200, 16'h3FFC,
                                         16'h4000, 16'h8000, 16'hFFFC};


  function automatic coef_set_t random_set();
    coef_set_t set;
    set[0] = {16'(16'h4000 + rand_range(-2500, 2500)), 16'(rand_range(-1500, 1500))};
    set[1] = {16'(rand_range(-2000, 2000)), 16'(rand_range(-2000, 2000))};
    set[2] = {16'(rand_range(-4000, 2000)), 16'(rand_range(-2000, 2000))};
    set[3] = {16'(rand_range(-1500, 1500)), 16'(rand_range(-1500, 1500))};
    set[4] = {16'(rand_range(-3000, 3000)), 16'(rand_range(-3000, 3000))};
    set[5] = {16'(rand_range(-1000, 1000)), 16'(rand_range(-1000, 1000))};
    set[6] = rand32();
    set[7] = rand32();
    return set;
  endfunction

  function automatic coef_set_t random_full_set();
    coef_set_t set;
    foreach (set[k]) set[k] = rand32();
    return set;
  endfunction

  function automatic coef_set_t extreme_set(bit flip);
    coef_set_t words;
    for (int k = 0; k < 8; k++) words[k] = ((k % 2) ^ flip) ? 32'h8000_7FFF : 32'h7FFF_8000;
    return words;
  endfunction

  function automatic logic [31:0] position(longint re, longint im);
    /*verilator no_inline_task*/
    return pack16(re, im);
  endfunction

  // Writes random sets to the points of rows and columns first..last
  task automatic fill_points(int first_row, int last_row, int first_col, int last_col);
    for (int r = first_row; r <= last_row; r++)
      for (int c = first_col; c <= last_col; c++) write_point(r * 9 + c, random_set());
  endtask

  task automatic interpolate_now();
    reg_write(A_CMD, CMD_INTERPOLATE);
    wait_grid_idle();
    note_shadow(interp_ref(tb_grid, model_estimate));
  endtask

  // Strobe a few edges ahead and wait until the planned load has passed
  task automatic strobe_soon();
    longint f = core_edge + 4;
    strobe_planned(f);
    wait_edge(f + 4);
  endtask

  // One window of 2^W pairs every second edge
  task automatic queue_window_load(int pairs, longint g_re, longint g_im, int gap = 1);
    for (int n = 0; n < pairs; n++) begin
      logic [47:0] pair = load_pair(g_re, g_im);
      queue_pair(pair[47:24], pair[23:0], gap);
    end
  endtask

  task automatic wait_obs_idle();
    while (obs_script.size() > 0) cycles(1);
    cycles(2);
  endtask

  // Estimate reaching a given code exactly: forward -2048 and reverse b give q = trunc(-b * 43691 / 2048)
  task automatic queue_window_code(int pairs, longint rev_re, longint rev_im);
    for (int n = 0; n < pairs; n++) queue_pair(pack12(-2048, 0), pack12(rev_re, rev_im), 1);
  endtask

  task automatic check_estimate(string what);
    check_read(A_EST, model_estimate, '1, what);
  endtask

  task automatic print_figures();
    real per_sample = (accepted_count > 1) ?
      real'(last_accept_edge - first_accept_edge) / real'(accepted_count - 1) : 0.0;
    $display("FIGURE cycles_per_sample %.2f", per_sample);
    $display("FIGURE sample_latency_cycles %0d", max_latency);
  endtask

  // -----------------------------------------------------------------------------------------------
  // workload: full-rate stream with the model's coefficient vectors, then estimator-driven sets,
  // and the estimate-to-set latency seen through a held load

  task automatic run_workload();
    logic [31:0] words [2048];
    coef_set_t file_set;
    int samples;
    int start_index;
    est_event_t event_record;
    longint measured_issue;
    longint expected_first;
    int strobes = 0;
    string file_name = $sformatf("tests/cases/fpd_orders%0d.hex", NUM_ORDERS);
    int first_input = 1 + K;

    $readmemh(file_name, words);
    samples = int'(words[0]);
    if (samples < 1 || samples > 1000) fail($sformatf("%s: bad sample count %0d", file_name, samples));

    // Stream from the start, bypassed; the identity set gives the same output once enabled
    tx_parity = int'((core_edge + 1) % 2);
    tx_mode = TX_FULL;
    sb_fpd_en = 1'b1;
    write_ctrl(ctrl_word(1, 0, 6, 0));

    // Model coefficients at the centre point, random sets around it
    foreach (file_set[k]) file_set[k] = (k < K) ? words[1 + k] : 32'h0;
    fill_points(4, 6, 4, 6);
    write_point(40, file_set);
    interpolate_now();
    strobe_soon();

    // Cross-check of the reference function against the model's outputs
    for (int n = 0; n < samples; n++) begin
      logic [31:0] prev = (n == 0) ? 32'h0 : words[first_input + n - 1];
      if (fpd_ref(words[first_input + n], prev, file_set) !== words[first_input + samples + n])
        fail($sformatf("%s sample %0d: model %h, bench function %h", file_name, n, words[first_input + samples + n],
                       fpd_ref(words[first_input + n], prev, file_set)));
    end

    log_outputs = 1'b1;
    tx_data_queue.push_back(32'h0);
    for (int n = 0; n < samples; n++) tx_data_queue.push_back(words[first_input + n]);
    while (tx_data_queue.size() > 0) cycles(1);
    cycles(LATENCY + 4);
    log_outputs = 1'b0;
    start_index = -1;
    for (int n = 0; n + samples < out_data.size(); n++)
      if (out_x[n] == 32'h0 && out_x[n + 1] == words[first_input]) begin
        start_index = n + 1;
        break;
      end
    if (start_index < 0) fail("the model's input samples were not found on the output");
    else
      for (int n = 0; n < samples; n++)
        if (out_data[start_index + n] !== words[first_input + samples + n])
          fail($sformatf("%s sample %0d: pa_out_data %h, model %h", file_name, n, out_data[start_index + n],
                         words[first_input + samples + n]));

    // Estimator at W = 6, S = 0 on a load near the grid centre
    gamma_re = 205;
    gamma_im = 123;
    obs_parity = int'((core_edge + 1) % 2);
    set_estimator(1, 6, 0);
    obs_mode = OBS_LOAD;

    for (int window = 0; window < 30; window++) begin
      wait_estimate(event_record);
      if (!event_record.accepted) fail("workload window rejected by the floor");
      if (window == 1) begin
        gamma_re = 492;
        gamma_im = 410;
      end else if (window == 2) begin
        // Strobe inside the interpolation: the held load shows when the set was complete
        measured_issue = event_record.issue;
        first_new_edge = -1;
        strobe_planned(measured_issue + 4, 1'b1);
        gamma_re = (window % 2) ? 180 : 240;
      end else if (window == 4) begin
        expected_first = measured_issue + INTERP_CYCLES + 1;
        if ((expected_first % 2) != tx_parity) expected_first++;
        if (first_new_edge < 0) fail("no sample used the set of the measured estimate");
        else begin
          $display("FIGURE estimate_latency_cycles %0d", (first_new_edge - 1) - measured_issue);
          if (first_new_edge != expected_first)
            fail($sformatf("held load: first sample with the new set accepted at %0d, expected %0d",
                           first_new_edge, expected_first));
        end
      end else if (window > 4 && window % 3 == 0) begin
        strobe_planned(event_record.issue + 40 + window % 5);
        strobes++;
        gamma_re = 150 + rand_range(0, 400);
        gamma_im = 100 + rand_range(0, 400);
      end
      if (window == 8) begin
        wait_edge(event_record.issue + 2);
        check_estimate("workload estimate");
      end
    end

    obs_mode = OBS_OFF;
    cycles(40);
    if (accepted_count < 2000) fail($sformatf("only %0d samples accepted", accepted_count));
    tx_mode = TX_OFF;
    cycles(LATENCY + 4);
    print_figures();
    note($sformatf("%0d samples, %0d strobes", accepted_count, strobes));
  endtask

  // -----------------------------------------------------------------------------------------------
  // apb: reset values, read and write masks, W1C, interrupt, every PSLVERR case, grid access
  // waiting behind a write-back

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] status;
    int baseline_waits;

    // Reset values
    check_read(A_CTRL, CTRL_RESET, '1, "CTRL reset");
    check_read(A_CMD, 32'h0, '1, "CMD reset");
    check_read(A_STATUS, 32'h0, '1, "STATUS reset");
    check_read(A_IRQ_EN, 32'h0, '1, "IRQ_EN reset");
    check_read(A_EST, 32'h0, '1, "EST reset");
    check_read(A_EST_FLOOR, 32'h100, '1, "EST_FLOOR reset");
    check_read(A_CAP_LAG, 32'h0, '1, "CAP_LAG reset");
    check_read(A_CAP_POS, 32'h0, '1, "CAP_POS reset");
    check_read(A_BLEND_POS, 32'h0, '1, "BLEND_POS reset");
    check_read(A_CONFIG, config_expected, '1, "CONFIG");
    for (int k = 0; k < 8; k++) check_read(A_SOL + 16'(4 * k), 32'h0, '1, "SOL reset");
    check_read(A_BLEND_GAIN, 32'h0, '1, "BLEND_GAIN reset");
    if (irq !== 1'b0) fail("irq not low after reset");

    // Writable bits
    for (int n = 0; n < 4; n++) begin
      logic [31:0] value = (n == 0) ? 32'hFFFF_FFFF : ((n == 1) ? 32'h0 : rand32());
      value[1] = 1'b0;
      value[0] = 1'b0;
      reg_write(A_CTRL, value);
      check_read(A_CTRL, value & 32'h0001_FFF3, '1, "CTRL mask");
      reg_write(A_IRQ_EN, value);
      check_read(A_IRQ_EN, value & IRQ_EN_MASK, '1, "IRQ_EN mask");
      reg_write(A_EST_FLOOR, value);
      check_read(A_EST_FLOOR, value, '1, "EST_FLOOR");
      reg_write(A_CAP_LAG, value);
      check_read(A_CAP_LAG, value & 32'h0000_0FFF, '1, "CAP_LAG mask");
      reg_write(A_BLEND_POS, value);
      check_read(A_BLEND_POS, value, '1, "BLEND_POS");
      reg_write(A_BLEND_GAIN, value);
      check_read(A_BLEND_GAIN, value & 32'h0000_FFFF, '1, "BLEND_GAIN mask");
      for (int k = 0; k < 8; k++) begin
        logic [31:0] word = rand32();
        reg_write(A_SOL + 16'(4 * k), word);
        check_read(A_SOL + 16'(4 * k), (k < K) ? word : 32'h0, '1, "SOL");
      end
    end
    reg_write(A_CTRL, CTRL_RESET);
    reg_write(A_IRQ_EN, 32'h0);
    reg_write(A_EST_FLOOR, 32'h100);
    reg_write(A_CAP_LAG, 32'h0);

    // Read-only registers ignore writes
    reg_write(A_EST, 32'h1234_5678);
    reg_write(A_CAP_POS, 32'h1234_5678);
    reg_write(A_CONFIG, 32'hFFFF_FFFF);
    check_read(A_EST, 32'h0, '1, "EST after write");
    check_read(A_CAP_POS, 32'h0, '1, "CAP_POS after write");
    check_read(A_CONFIG, config_expected, '1, "CONFIG after write");
    reg_write(A_STATUS, 32'hFFFF_0000);
    check_read(A_STATUS, 32'h0, '1, "STATUS after write of live bits");

    // Sticky bits from stream events
    tx_script.push_back({1'b1, 32'h0100_0100});
    tx_script.push_back({1'b1, 32'h0200_0200});
    obs_script.push_back({1'b1, 24'h0, 1'b0, 24'h0});
    obs_script.push_back(50'h0);
    obs_script.push_back({1'b1, 24'h001, 1'b1, 24'h001});
    obs_script.push_back({1'b1, 24'h002, 1'b1, 24'h002});
    cycles(LATENCY + 6);
    read_status(status);
    if (status[2:0] !== 3'b111) fail($sformatf("stream events gave STATUS %h, expected bits 2:0 set", status));

    // Interrupt follows enabled sticky bits
    reg_write(A_IRQ_EN, 32'h0000_0004);
    repeat (8) @(posedge apb_pclk);
    if (irq !== 1'b1) fail("irq not raised for OBS_OVERRUN");

    // W1C of one bit leaves the others
    reg_write(A_STATUS, 32'h0000_0002);
    check_read(A_STATUS, 32'h0000_0005, 32'h0000_FFFF, "STATUS after W1C of bit 1");
    if (irq !== 1'b1) fail("irq dropped by clearing a disabled bit");
    reg_write(A_STATUS, 32'h0000_0004);
    repeat (8) @(posedge apb_pclk);
    if (irq !== 1'b0) fail("irq still high after W1C");
    clear_status();
    check_read(A_STATUS, 32'h0, '1, "STATUS after W1C");
    reg_write(A_IRQ_EN, 32'h0);

    // PSLVERR: unmapped addresses and grid points past 80
    foreach (unmapped_addresses[n]) begin
      expect_slverr(1'b0, unmapped_addresses[n]);
      expect_slverr(1'b1, unmapped_addresses[n], 32'hDEAD_BEEF);
    end
    for (int point = 81; point < 128; point += 23) begin
      expect_slverr(1'b0, grid_address(point, point % 8));
      expect_slverr(1'b1, grid_address(point, point % 8), 32'hDEAD_BEEF);
    end
    expect_slverr(1'b0, 16'h1FFC);
    check_read(A_CTRL, CTRL_RESET, '1, "CTRL after refused writes");

    // Capture and NEQ memories are open when idle
    reg_write(A_CAP_DRIVE + 16'h3FC, 32'hA5A5_0001);
    reg_write(A_CAP_FWD, 32'hFFAB_CDEF);
    reg_write(A_CAP_REV + 16'h004, 32'h0012_3456);
    reg_write(A_NEQ + 16'h1FC, 32'h7654_3210);
    check_read(A_CAP_DRIVE + 16'h3FC, 32'hA5A5_0001, '1, "cap_drive[255]");
    check_read(A_CAP_FWD, 32'h00AB_CDEF, '1, "cap_fwd[0] upper byte");
    check_read(A_CAP_REV + 16'h004, 32'h0012_3456, '1, "cap_rev[1]");
    check_read(A_NEQ + 16'h1FC, 32'h7654_3210, '1, "NEQ[63].Q");

    // PSLVERR: byte addresses off the word grid leave every word alone
    reg_write(A_EST_FLOOR, 32'h0000_5A5A);
    reg_write(A_SOL + 16'h8, 32'h1357_9BDF);
    grid_write(7, 2, 32'h2468_ACE0);
    for (int n = 0; n < 36; n++) begin
      logic [15:0] word;
      logic [31:0] value;
      case (n / 4)
        0: {word, value} = {A_CTRL, CTRL_RESET};
        1: {word, value} = {A_CMD, 32'h0};
        2: {word, value} = {A_IRQ_EN, 32'h0};
        3: {word, value} = {A_EST_FLOOR, 32'h0000_5A5A};
        4: {word, value} = {A_SOL + 16'h8, 32'h1357_9BDF};
        5: {word, value} = {grid_address(7, 2), 32'h2468_ACE0};
        6: {word, value} = {A_CAP_DRIVE + 16'h3FC, 32'hA5A5_0001};
        7: {word, value} = {A_NEQ + 16'h1FC, 32'h7654_3210};
        default: {word, value} = {A_STATUS, 32'h0};
      endcase
      if (n % 4 == 3) check_read(word, value, '1, "word after misaligned accesses");
      else begin
        expect_slverr(1'b1, word + 16'(n % 4 + 1), (word == A_CMD) ? CMD_CAPTURE : ~value);
        expect_slverr(1'b0, word + 16'(n % 4 + 1));
      end
    end
    reg_write(A_EST_FLOOR, 32'h100);

    // CMD writes with more than one command bit are refused whole
    begin
      logic [31:0] combinations [] = '{32'h03, 32'h05, 32'h09, 32'h11, 32'h06, 32'h0C, 32'h18, 32'h14, 32'h1E,
                                       32'h1F};
      foreach (combinations[n]) expect_slverr(1'b1, A_CMD, combinations[n]);
      cycles(40);
      check_read(A_STATUS, 32'h0, '1, "STATUS after refused CMD combinations");
    end

    // Capture memories refuse access while a capture is armed; NEQ stays open
    write_ctrl(ctrl_word(0, 0, 8, 2, 0, 0, 1));
    reg_write(A_CMD, CMD_CAPTURE);
    check_status_bit(S_CAP_BUSY, 1'b1, "CAP_BUSY while armed");
    expect_slverr(1'b1, A_CMD, CMD_ABORT | CMD_CAPTURE);
    check_read(A_STATUS, 32'h0001_0000, '1, "STATUS after a refused ABORT+CAPTURE while armed");
    expect_slverr(1'b0, A_CAP_DRIVE + 16'h3FC);
    expect_slverr(1'b1, A_CAP_DRIVE + 16'h3FC, 32'h0);
    expect_slverr(1'b0, A_CAP_FWD);
    expect_slverr(1'b1, A_CAP_REV + 16'h004, 32'h0);
    check_read(A_NEQ + 16'h1FC, 32'h7654_3210, '1, "NEQ while capture armed");
    reg_write(A_CMD, CMD_ABORT);
    check_status_bit(S_CAP_BUSY, 1'b0, "CAP_BUSY after abort");
    check_read(A_CAP_DRIVE + 16'h3FC, 32'hA5A5_0001, '1, "cap_drive[255] after refused write");
    check_read(A_CAP_REV + 16'h004, 32'h0012_3456, '1, "cap_rev[1] after refused write");
    write_ctrl(CTRL_RESET);

    // NEQ refused while a correlation runs
    reg_write(A_CMD, CMD_CORRELATE);
    read_status(status);
    if (status[S_CORR_BUSY] !== 1'b1) fail("CORR_BUSY not set after CORRELATE");
    expect_slverr(1'b0, A_NEQ + 16'h1FC);
    expect_slverr(1'b1, A_NEQ, 32'h0);
    expect_slverr(1'b0, A_CAP_FWD);
    wait_status_bit(S_CORR_DONE, 1'b1, 2000);
    check_status_bit(S_CORR_BUSY, 1'b0, "CORR_BUSY after the correlation");

    // Grid words read and write whole
    for (int n = 0; n < 12; n++) begin
      int point = rand_range(0, 80);
      int k = rand_range(0, 7);
      grid_write(point, k, rand32());
    end
    foreach (grid_known[n]) if (grid_known[n]) check_read(A_GRID + 16'(4 * n), tb_grid[n], '1, "grid word");
    reg_read(A_GRID, data);
    baseline_waits = apb_last_waits;

    // Grid access waits while a write-back runs, then sees the written-back word
    fill_points(0, 1, 0, 1);
    write_solution(random_set());
    reg_write(A_BLEND_GAIN, 32'h0000_6000);
    reg_write(A_BLEND_POS, position(-16384 + 1000, -16384 + 2000));
    begin
      coef_set_t solution;
      for (int k = 0; k < 8; k++) reg_read(A_SOL + 16'(4 * k), solution[k]);
      void'(blend_ref(tb_grid, solution, 16'h6000, position(-16384 + 1000, -16384 + 2000), rounding_revision));
    end
    reg_write(A_CMD, CMD_BLEND);
    reg_read(grid_address(10, 0), data);
    if (data !== tb_grid[80]) fail($sformatf("grid read behind a write-back: %h, expected %h", data, tb_grid[80]));
    if (apb_last_waits <= baseline_waits)
      fail($sformatf("grid read behind a write-back took %0d wait states, idle %0d", apb_last_waits,
                     baseline_waits));
    wait_grid_idle();
    check_status_bit(S_BLEND_DONE, 1'b1, "BLEND_DONE");
    for (int point = 0; point < 20; point++) if (point % 9 < 2) check_point(point, "grid after write-back");

    check_read(A_CMD, 32'h0, '1, "CMD reads 0");
  endtask

  // -----------------------------------------------------------------------------------------------
  // streams: transmit and pair limits, unpaired samples, bypass latency, random gaps

  task automatic run_streams();
    coef_set_t set;
    logic [31:0] status;
    est_event_t event_record;
    int overruns_before;

    // Bypass latency, then the same stream enabled with the identity set
    tx_parity = int'((core_edge + 1) % 2);
    tx_mode = TX_FULL;
    cycles(200);
    tx_stop();
    if (max_latency != LATENCY || min_latency != LATENCY)
      fail($sformatf("bypass latency %0d..%0d", min_latency, max_latency));
    max_latency = 0;
    min_latency = 1000;
    set_fpd(1);
    fill_points(4, 5, 4, 5);
    interpolate_now();
    strobe_soon();
    tx_mode = TX_FULL;
    cycles(200);
    tx_stop();
    if (max_latency != LATENCY || min_latency != LATENCY)
      fail($sformatf("enabled latency %0d..%0d", min_latency, max_latency));
    check_status_bit(S_FPD_OVERRUN, 1'b0, "FPD_OVERRUN with one sample every second cycle");

    // Back-to-back transmit valid: every second one is dropped
    for (int n = 0; n < 9; n++) tx_script.push_back({1'b1, rand_tx()});
    tx_script.push_back(33'h0);
    tx_script.push_back({1'b1, rand_tx()});
    tx_script.push_back({1'b1, rand_tx()});
    cycles(LATENCY + 20);
    check_status_bit(S_FPD_OVERRUN, 1'b1, "FPD_OVERRUN after back-to-back valid");
    reg_write(A_STATUS, 32'h1);
    check_status_bit(S_FPD_OVERRUN, 1'b0, "FPD_OVERRUN after W1C");

    // Random gaps, bursts and single cycles with a non-identity set
    tx_mode = TX_RANDOM;
    tx_gap_percent = 35;
    cycles(600);
    tx_gap_percent = 70;
    cycles(400);
    tx_mode = TX_BURST;
    cycles(100);
    tx_stop();
    if (overruns_seen == 0) fail("bench error: no dropped samples in the random stream");

    // Pairs back to back and unpaired samples while a window accumulates
    clear_status();
    obs_parity = 0;
    set_estimator(1, 6, 0);
    for (int n = 0; n < 40; n++) begin
      logic [47:0] pair = load_pair(300, -200);
      logic [47:0] extra = load_pair(-900, 900);
      queue_pair(pair[47:24], pair[23:0], 0);
      if (n % 5 == 0) queue_pair(extra[47:24], extra[23:0], 1);
      else obs_script.push_back(50'h0);
      if (n % 7 == 0) begin
        obs_script.push_back({1'b1, extra[47:24], 1'b0, 24'h0});
        obs_script.push_back({1'b0, 24'h0, 1'b1, extra[23:0]});
        obs_script.push_back(50'h0);
      end
    end
    wait_obs_idle();
    read_status(status);
    if (status[S_OBS_OVERRUN] !== 1'b1 || status[S_OBS_UNPAIRED] !== 1'b1)
      fail($sformatf("pair limits: STATUS %h, expected OBS_OVERRUN and OBS_UNPAIRED", status));
    if (status[S_EST_NEW] !== 1'b0) fail("estimate issued before the window was complete");
    queue_window_load(64 - window_pairs, 300, -200);
    wait_estimate(event_record);
    wait_edge(event_record.issue + 2);
    check_status_bit(S_EST_NEW, 1'b1, "EST_NEW");
    check_estimate("estimate with dropped and unpaired samples");
    set_estimator(0, 6, 0);

    // Pairs at the full rate with pairs in odd and even edges
    obs_parity = 1;
    set_estimator(1, 6, 0);
    queue_window_load(64, -700, 350);
    wait_estimate(event_record);
    wait_edge(event_record.issue + 2);
    check_estimate("estimate at the full pair rate");
    set_estimator(0, 6, 0);
    reg_write(A_STATUS, 32'h0000_0006);
    check_read(A_STATUS, 32'h0, 32'h0000_0006, "OBS bits after W1C");
  endtask


  // -----------------------------------------------------------------------------------------------
  // swap: frame-strobe rules at the exact edges

  // Starts a queued window on an edge of the given parity, so its last pair and the issue edge have
  // that parity too
  task automatic queue_window_on(int parity, longint g_re, longint g_im);
    while ((core_edge + 1) % 2 != parity) cycles(1);
    queue_window_load(64, g_re, g_im);
  endtask

  task automatic run_swap();
    est_event_t event_record;
    coef_set_t set_b;
    coef_set_t set_c;
    longint f;
    longint issue;
    int shift = 0;
    bit aborted = 1'b0;

    // Rows 2 to 6: one load of this run reaches the cell at row 2
    fill_points(2, 6, 3, 6);
    set_fpd(1);
    tx_parity = 1;
    tx_mode = TX_FULL;

    // Idle grid, samples at f+1 (old set) and f+3 (new set)
    interpolate_now();
    f = core_edge + 6;
    if ((f + 1) % 2 != tx_parity) f++;
    strobe_planned(f);
    wait_edge(f + 8);

    // Idle grid, samples at f (old set) and f+2 (new set)
    write_point(40, random_set());
    interpolate_now();
    f = core_edge + 6;
    if (f % 2 != tx_parity) f++;
    strobe_planned(f);
    wait_edge(f + 8);

    // Held load, samples at c and c+2, then at c-1 and c+1; a second strobe while held does nothing
    set_estimator(1, 6, 0);
    for (int n = 0; n < 2; n++) begin
      queue_window_on(n, n ? 300 : -300, n ? 250 : -100);
      wait_estimate(event_record);
      issue = event_record.issue;
      strobe_planned(issue + 3);
      strobe_at(issue + 7);
      wait_edge(issue + INTERP_CYCLES + LATENCY + 8);
      if (first_new_edge != issue + INTERP_CYCLES + 1 + ((issue + INTERP_CYCLES + 1) % 2 != tx_parity))
        fail($sformatf("held load: first new sample at %0d for the estimate issued at %0d", first_new_edge,
                       issue));
    end

    // Held load aborted by INTERPOLATE: the load happens at the abort with the last complete set, and the
    // restarted result waits for the next strobe. The command's arrival edge is not visible, so a run in
    // which it missed the interpolation is repeated with the command sent earlier.
    for (int attempt = 0; attempt < 4 && !aborted; attempt++) begin
      queue_window_on(attempt % 2, 400 - 50 * attempt, -300);
      wait_estimate(event_record);
      wait_edge(event_record.issue + INTERP_CYCLES + 4);
      set_b = shadow_at(core_edge);
      queue_window_on(attempt % 2, -350, 350 + 20 * attempt);
      wait_estimate(event_record);
      issue = event_record.issue;
      set_c = interp_ref(tb_grid, event_record.value);
      f = issue + 2;
      strobe_at(f);
      set_change_either(f + 2, issue + 80, set_b, set_c);
      first_new_edge = -1;
      wait_edge(issue - 1 - shift);
      reg_write(A_CMD, CMD_INTERPOLATE);
      wait_edge(issue + 60);
      if (first_new_edge < 0) fail("held load with an abort: no change of set");
      else if (took_alt) begin
        note($sformatf("INTERPOLATE missed the interpolation from %0d, first new sample %0d; sending earlier",
                       issue, first_new_edge));
        shift += 2;
      end else begin
        aborted = 1'b1;
        note($sformatf("held load released by the abort: estimate %0d, first sample with the last complete set %0d",
                       issue, first_new_edge));
        if (first_new_edge > issue + INTERP_CYCLES + 2)
          fail($sformatf("held load released at %0d, after the interpolation would have ended", first_new_edge));
      end
      wait_grid_idle();
      note_shadow(set_c);
      strobe_soon();
      cycles(LATENCY + 4);
    end
    if (!aborted) fail("INTERPOLATE never met the running interpolation");

    // Strobes on the boundary edges of an interpolation (i - 1, i, c - 1 and c), each with the samples
    // on either parity. A strobe at i - 1 loads the set before the estimate, so the window ahead of it
    // has no strobe and its set is not yet active.
    begin
      int offsets [4] = '{-1, 0, INTERP_CYCLES - 1, INTERP_CYCLES};
      longint loads [3][2] = '{'{-350, 200}, '{150, -420}, '{420, 380}};
      queue_window_on(0, loads[0][0], loads[0][1]);
      wait_estimate(event_record);
      for (int n = 0; n < 8; n++) begin
        queue_window_on(n % 2, loads[(n + 1) % 3][0], loads[(n + 1) % 3][1]);
        wait_estimate(event_record);
        issue = event_record.issue;
        first_new_edge = -1;
        strobe_planned(issue + offsets[n / 2]);
        wait_edge(issue + INTERP_CYCLES + LATENCY + 8);
        note($sformatf("strobe at i%s, c - i = %0d: first sample with the new set accepted at i%s",
                       signed_text(offsets[n / 2]), INTERP_CYCLES, signed_text(first_new_edge - issue)));
      end
    end
    set_estimator(0, 6, 0);
    tx_stop();
  endtask

  // -----------------------------------------------------------------------------------------------
  // est: the model's windows, floor, clamp and filter

  task automatic est_window_check(string what);
    est_event_t event_record;
    logic [31:0] status;
    wait_estimate(event_record);
    wait_edge(event_record.issue + 2);
    read_status(status);
    check_estimate(what);
    if (event_record.accepted && status[S_EST_NEW] !== 1'b1) fail($sformatf("%s: EST_NEW not set", what));
    if (!event_record.accepted && status[S_EST_LOW_POWER] !== 1'b1)
      fail($sformatf("%s: EST_LOW_POWER not set (P = %0d)", what, event_record.sum.power));
    if (event_record.accepted && status[S_EST_LOW_POWER] !== 1'b0)
      fail($sformatf("%s: EST_LOW_POWER set (P = %0d)", what, event_record.sum.power));
    if (!event_record.accepted && status[S_EST_NEW] !== 1'b0) fail($sformatf("%s: EST_NEW for a rejected window", what));
    clear_status();
  endtask

  // A file of the model's estimator windows: W, S, the floor, the window count, the pairs and each EST word
  task automatic est_file_check(string file_name);
    logic [31:0] words [4096];
    int window;
    int smooth;
    int windows;
    int index;
    $readmemh(file_name, words);
    window = int'(words[0]);
    smooth = int'(words[1]);
    windows = int'(words[3]);
    if (window < 6 || window > 9 || windows < 1 || windows > 16) fail($sformatf("%s: unexpected header", file_name));
    else begin
      reg_write(A_EST_FLOOR, words[2]);
      model_floor = words[2];
      set_estimator(1, window, smooth);
      index = 4;
      for (int w = 0; w < windows; w++) begin
        est_event_t event_record;
        logic [31:0] expected = words[4 + windows * (2 << window) + w];
        for (int n = 0; n < (1 << window); n++) begin
          queue_pair(words[index][23:0], words[index + 1][23:0], 1);
          index += 2;
        end
        est_window_check($sformatf("%s window %0d", file_name, w));
        event_record = est_events[$];
        if (expected == 32'hFFFF_FFFF ? event_record.accepted : (!event_record.accepted || event_record.value !== expected))
          fail($sformatf("%s window %0d: model %h, bench function %h (accepted %0b)", file_name, w, expected,
                         event_record.value, event_record.accepted));
      end
      set_estimator(0, 6, 0);
    end
  endtask

  task automatic run_est();
    longint gammas [10][2] = '{'{1536, 0}, '{-1536, 0}, '{0, 1536}, '{0, -1536}, '{2048, -2048},
                               '{-2048, 2048}, '{3277, 0}, '{0, 3277}, '{-3277, -3277}, '{3277, -3277}};

    // Model windows from reset, then quotients of exactly 16384 (not saturated in the divider) and one
    // code either side, on both parts and both signs
    est_file_check("tests/cases/est_windows.hex");
    est_file_check("tests/cases/est_limits.hex");

    // Zero forward power at the reset floor and at floor 0, and power around the floor
    reg_write(A_EST_FLOOR, 32'h100);
    model_floor = 32'h100;
    set_estimator(1, 6, 0);
    for (int n = 0; n < 64; n++) queue_pair(24'h0, pack12(rand_range(-2048, 2047), rand_range(-2048, 2047)), 1);
    est_window_check("zero power at the reset floor");
    for (int n = 0; n < 64; n++) queue_pair(pack12(2, 0), pack12(-5, 3), 1);
    est_window_check("power equal to the floor");
    for (int n = 0; n < 64; n++) queue_pair(pack12(2, (n == 0) ? 1 : 0), pack12(-1, 1), 1);
    est_window_check("power just above the floor");
    set_estimator(0, 6, 0);
    reg_write(A_EST_FLOOR, 32'h0);
    model_floor = 32'h0;
    set_estimator(1, 6, 0);
    for (int n = 0; n < 64; n++) queue_pair(24'h0, pack12(rand_range(-2048, 2047), rand_range(-2048, 2047)), 1);
    est_window_check("zero power at floor 0");
    for (int n = 0; n < 64; n++) queue_pair(pack12((n == 5) ? 1 : 0, 0), pack12(2047, -2048), 1);
    est_window_check("power 1 at floor 0");
    set_estimator(0, 6, 0);
    reg_write(A_EST_FLOOR, 32'h100);
    model_floor = 32'h100;

    // Loads at and beyond the grid edge, without smoothing
    set_estimator(1, 6, 0);
    foreach (gammas[n]) begin
      queue_window_load(64, gammas[n][0], gammas[n][1]);
      est_window_check($sformatf("load %0d/4096 %0d/4096", gammas[n][0], gammas[n][1]));
    end
    set_estimator(0, 6, 0);

    // Step from one edge to the other with smoothing
    set_estimator(1, 6, 4);
    for (int n = 0; n < 14; n++) begin
      longint g = (n < 5) ? 3277 : -3277;
      queue_window_load(64, g, -g);
      est_window_check($sformatf("edge step window %0d", n));
    end
    set_estimator(0, 6, 4);
    set_estimator(1, 6, 7);
    for (int n = 0; n < 3; n++) begin
      queue_window_load(64, 900, 1200);
      est_window_check($sformatf("smooth 7 window %0d", n));
    end
    set_estimator(0, 6, 7);

    // Window sizes: below 6 acts as 6, 7 and 13 (acts as 12)
    set_estimator(1, 2, 1);
    queue_window_load(64, -500, 700);
    est_window_check("WINDOW 2");
    set_estimator(0, 2, 1);
    set_estimator(1, 7, 1);
    queue_window_load(128, -500, 700);
    est_window_check("WINDOW 7");
    set_estimator(0, 7, 1);
    set_estimator(1, 13, 3);
    queue_window_load(4096, 1200, 100);
    est_window_check("WINDOW 13");
    set_estimator(0, 13, 3);

    // EST_EN low discards a partial window
    set_estimator(1, 6, 0);
    queue_window_load(30, 3000, 3000);
    wait_obs_idle();
    set_estimator(0, 6, 0);
    set_estimator(1, 6, 0);
    queue_window_load(64, -200, -900);
    est_window_check("window after a discarded part");
    set_estimator(0, 6, 0);
  endtask

  // -----------------------------------------------------------------------------------------------
  // interp: bring-up, the model's interpolation cases and the grid edges

  task automatic run_interp();
    logic [31:0] words [2048];
    coef_set_t first_set;
    est_event_t event_record;
    int cases;
    int index;
    longint edge_codes [8][2] = '{'{-768, -768}, '{768, 768}, '{-768, 768}, '{768, -768}, '{-2000, 0},
                                 '{0, -2000}, '{-576, -576}, '{-767, 767}};

    // Bring-up: the first frame uses the identity set, INTERPOLATE refreshes after a grid rewrite
    fill_points(3, 5, 3, 5);
    first_set = random_set();
    write_point(40, first_set);
    set_fpd(1);
    tx_parity = 0;
    tx_mode = TX_FULL;
    strobe_soon();
    cycles(60);
    interpolate_now();
    strobe_soon();
    cycles(60);
    write_point(40, random_set());
    strobe_soon();
    cycles(60);
    interpolate_now();
    strobe_soon();
    cycles(60);

    // Model cases on the model's grid
    $readmemh("tests/cases/interp_cases.hex", words);
    for (int n = 0; n < GRID_WORDS; n++) begin
      reg_write(A_GRID + 16'(4 * n), words[n]);
      tb_grid[n] = words[n];
      grid_known[n] = 1'b1;
    end
    cases = int'(words[GRID_WORDS]);
    if (cases < 1 || cases > 32) fail("interp_cases.hex: unexpected case count");
    index = GRID_WORDS + 1;
    set_estimator(1, 6, 0);
    for (int c = 0; c < cases && c < 32; c++) begin
      coef_set_t expected;
      for (int n = 0; n < 64; n++) begin
        queue_pair(words[index][23:0], words[index + 1][23:0], 1);
        index += 2;
      end
      wait_estimate(event_record);
      if (model_estimate !== words[index])
        fail($sformatf("interp_cases.hex case %0d: model estimate %h, bench function %h", c, words[index],
                       model_estimate));
      foreach (expected[k]) expected[k] = words[index + 1 + k];
      for (int k = 0; k < K; k++)
        if (expected[k] !== interp_ref(tb_grid, model_estimate)[k])
          fail($sformatf("interp_cases.hex case %0d k %0d: model %h, bench function %h", c, k, expected[k],
                         interp_ref(tb_grid, model_estimate)[k]));
      index += 9;
      strobe_planned(event_record.issue + 20);
      wait_edge(event_record.issue + 40);
      check_estimate($sformatf("interp_cases.hex case %0d", c));
      cycles(40);
    end

    // Grid edges: code +16384 uses cell 7 with fraction 4096
    for (int c = 0; c < 8; c++) begin
      queue_window_code(64, edge_codes[c][0], edge_codes[c][1]);
      wait_estimate(event_record);
      strobe_planned(event_record.issue + 20);
      wait_edge(event_record.issue + 40);
      check_estimate($sformatf("grid edge case %0d", c));
      cycles(40);
    end
    set_estimator(0, 6, 0);
    check_status_bit(S_INTERP_DONE, 1'b1, "INTERP_DONE");
    tx_stop();
  endtask

  // -----------------------------------------------------------------------------------------------
  // Races between estimates, commands and write-backs

  // Next estimates alternate between two loads, so every new estimate gives another set
  task automatic alternate_load();
    if (gamma_re == 300) begin
      gamma_re = 80;
      gamma_im = -60;
    end else begin
      gamma_re = 300;
      gamma_im = -250;
    end
  endtask

  // Waits for the next window end and returns its event, even if it came while the caller was busy
  task automatic next_estimate(int count_before, output est_event_t event_record);
    while (est_event_count == count_before) cycles(1);
    event_record = est_events[est_events.size() - (est_event_count - count_before)];
    alternate_load();
  endtask

  // INTERPOLATE sent so that it lands at a swept edge around an estimate. When the command is known to
  // have been served by the estimate's issue edge (its PREADY came at most 2 edges after it), the new set
  // must be complete for a strobe at i + 15; otherwise the restarted interpolation may hold the load.
  // Each step learns of one estimate and races the next, 128 edges later, because the model sees an
  // estimate only 24 edges ahead and the sweep starts earlier than that.
  task automatic interpolate_race(int first_offset, int steps);
    est_event_t event_record;
    longint issue;
    longint f;
    longint start_edge;
    longint ready_edge;
    coef_set_t new_set;
    int count;
    int definite = 0;
    logic [31:0] previous_estimate;
    for (int d = 0; d < steps; d++) begin
      count = est_event_count;
      next_estimate(count, event_record);
      previous_estimate = event_record.value;
      issue = event_record.issue + 128;

      f = issue + 15;
      strobe_at(f);
      count = est_event_count;
      wait_edge(issue + first_offset + d);
      start_edge = core_edge;
      reg_write(A_CMD, CMD_INTERPOLATE);
      ready_edge = core_edge;

      next_estimate(count, event_record);
      if (event_record.issue != issue || !event_record.accepted)
        fail($sformatf("bench error: estimate at %0d (accepted %0b), planned %0d", event_record.issue,
                       event_record.accepted, issue));
      new_set = interp_ref(tb_grid, event_record.value);
      known_sets = '{interp_ref(tb_grid, previous_estimate), sb_set};
      known_set_names = '{"shadow-before-the-estimate", "active-before"};
      if (ready_edge - 2 <= issue) begin
        set_change(f + 2, f + 2, new_set);
        definite++;
      end else begin
        set_change(f + 2, f + 40, new_set);
      end
      note($sformatf("INTERPOLATE race: estimate at %0d, sent at i%0d, PREADY at i%0d, strobe at %0d", issue,
                     start_edge - issue, ready_edge - issue, f));
      wait_edge(f + 4);
    end
    if (definite < steps / 3)
      fail($sformatf("only %0d of %0d INTERPOLATE commands were known to be served before the estimate (needs %0d)",
                     definite, steps, steps / 3));
  endtask

  // BLEND sent at a swept edge around the next estimate i, strobe at i + 15. Allowed outcomes: the
  // write-back ended first and the interpolation at the new estimate used the blended grid; the BLEND
  // waited behind the interpolation, which used the old grid; or the write-back still ran at f+1 with the
  // estimate waiting, so the load took the shadow set as it stood (old grid, old estimate). A BLEND known
  // to be served after i must give the old-grid set exactly at f + 2, and every sample from there is
  // checked against it. That set can equal the active one or differ from it in a few LSBs, so the first
  // sample that changes says nothing about the load edge.
  task automatic blend_race(int first_offset, int steps, logic [31:0] blend_position, logic [15:0] gain,
                            ref coef_set_t solution);
    est_event_t event_record;
    longint issue;
    longint f;
    longint start_edge;
    longint ready_edge;
    logic [31:0] previous_estimate = model_estimate;
    logic [31:0] grid_before [GRID_WORDS];
    coef_set_t pre_set;
    coef_set_t post_set;
    coef_set_t active_before;
    bit served_after;
    int count;
    int after_count = 0;
    int unchanged_count = 0;
    for (int d = 0; d < steps; d++) begin
      count = est_event_count;
      next_estimate(count, event_record);
      issue = event_record.issue + 128;
      previous_estimate = event_record.accepted ? event_record.value : previous_estimate;
      solution[0] = {16'(16'h3000 + rand_range(0, 8000)), 16'(rand_range(-3000, 3000))};
      reg_write(A_SOL, solution[0]);
      grid_before = tb_grid;
      void'(blend_ref(tb_grid, solution, gain, blend_position, rounding_revision));

      f = issue + 15;
      strobe_at(f);
      count = est_event_count;
      wait_edge(issue + first_offset + d);
      start_edge = core_edge;
      served_after = start_edge + 2 > issue;
      first_new_edge = -1;
      took_alt = 1'b0;

      // The write can end as late as i + 28, when the sample at f + 2 is already out, so the expected
      // change is noted as soon as the estimate is known and not after the write.
      fork
        begin
          reg_write(A_CMD, CMD_BLEND);
          ready_edge = core_edge;
        end
        begin
          next_estimate(count, event_record);
          if (event_record.issue != issue)
            fail($sformatf("bench error: estimate at %0d, planned %0d", event_record.issue, issue));
          pre_set = interp_ref(grid_before, event_record.value);
          post_set = interp_ref(tb_grid, event_record.value);
          active_before = sb_set;
          known_sets = '{interp_ref(grid_before, previous_estimate), interp_ref(tb_grid, previous_estimate), sb_set};
          known_set_names = '{"old-grid-old-estimate", "blended-grid-old-estimate", "active-before"};
          if (served_after)
            set_change(f + 2, f + 2, pre_set);
          else
            set_change_either(f + 2, f + 120, post_set, pre_set, 1'b1, interp_ref(grid_before, previous_estimate));
        end
      join
      note($sformatf("BLEND race: estimate at %0d, BLEND sent at i%0d, PREADY at i%0d, strobe at %0d", issue,
                     start_edge - issue, ready_edge - issue, f));
      if (served_after) after_count++;

      wait_edge(f + 4);
      wait_grid_idle();
      cycles(LATENCY + 4);
      if (served_after) begin
        if (first_new_edge < 0 || first_new_edge > f + 3)
          fail($sformatf("BLEND served after the estimate at %0d, strobe at %0d: first sample checked against the old-grid set accepted at %0d, expected %0d or %0d",
                         issue, f, first_new_edge, f + 2, f + 3));
        if (same_set(pre_set, active_before)) begin
          unchanged_count++;
          note($sformatf("BLEND race at %0d: the old-grid set was already active, so the load at %0d changes no sample",
                         issue, f + 1));
        end
      end
      note_shadow(post_set);
      strobe_soon();
      if (took_alt && !served_after)
        note($sformatf("BLEND sent at i%0d waited behind the interpolation", start_edge - issue));
    end
    note($sformatf("%0d of %0d BLEND commands were sent after the estimate, %0d of them with no visible load",
                   after_count, steps, unchanged_count));
  endtask

  task automatic race_setup(logic [31:0] blend_position, logic [15:0] gain, ref coef_set_t solution);
    fill_points(2, 6, 3, 6);
    solution = random_set();
    write_solution(solution);
    reg_write(A_BLEND_GAIN, {16'h0, gain});
    reg_write(A_BLEND_POS, blend_position);
    set_fpd(1);
    tx_parity = 0;
    tx_mode = TX_FULL;
    gamma_re = 300;
    gamma_im = -250;
    obs_parity = int'((core_edge + 1) % 2);
    set_estimator(1, 6, 0);
    obs_mode = OBS_LOAD;
  endtask

  task automatic check_cells(logic [31:0] positions [], string what);
    foreach (positions[n]) begin
      grid_cell_t grid_cell = cell_of(positions[n]);
      for (int corner = 0; corner < 4; corner++) check_point(corner_point(grid_cell, corner), what);
    end
  endtask

  // race: an estimate in each cycle of a command-started interpolation and right after a write-back
  task automatic run_race();
    coef_set_t solution;
    logic [31:0] blend_position = position(1300, -1000);
    race_setup(blend_position, 16'h5000, solution);
    interpolate_race(-28, 32);
    blend_race(-50, 24, blend_position, 16'h5000, solution);
    obs_mode = OBS_OFF;
    set_estimator(0, 6, 0);
    wait_grid_idle();
    check_cells('{blend_position}, "grid after the write-back races");
    tx_stop();
  endtask

  // -----------------------------------------------------------------------------------------------
  // blend: write-back arithmetic, the model's cases, BLEND in each cycle of an interpolation

  task automatic blend_case(coef_set_t solution, logic [15:0] gain, logic [31:0] blend_position, string what,
                            bit write_position = 1'b1);
    logic [31:0] status;
    bit saturates = blend_ref(tb_grid, solution, gain, blend_position, rounding_revision) && rounding_revision;
    write_solution(solution);
    reg_write(A_BLEND_GAIN, {16'h0, gain});
    if (write_position) reg_write(A_BLEND_POS, blend_position);
    clear_status();
    reg_write(A_CMD, CMD_BLEND);
    wait_status_bit(S_BLEND_DONE, 1'b1);
    wait_grid_idle();
    read_status(status);
    if (status[S_WB_SAT] !== saturates) fail($sformatf("%s: WB_SAT %b, expected %b", what, status[S_WB_SAT], saturates));
    check_cells('{blend_position}, what);
  endtask

  // Writes to SOL, BLEND_POS and BLEND_GAIN sent right behind a BLEND. A write that ends with PSLVERR
  // must have changed nothing, one that ends OKAY must have landed, and the write-back must use the
  // values it was started with either way.
  task automatic blend_lock_check();
    logic [31:0] blend_position = position(4000, -6000);
    grid_cell_t grid_cell = cell_of(blend_position);
    int refused [3] = '{0, 0, 0};
    int busy_reads = 0;
    for (int corner = 0; corner < 4; corner++) write_point(corner_point(grid_cell, corner), random_full_set());
    for (int step = 0; step < 12; step++) begin
      int target = step % 3;
      int k = step % K;
      logic [15:0] address = (target == 0) ? A_SOL + 16'(4 * k) : ((target == 1) ? A_BLEND_POS : A_BLEND_GAIN);
      logic [31:0] mask = (target == 2) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
      logic [31:0] old_value;
      logic [31:0] new_value = rand32();
      logic [31:0] data;
      logic [31:0] status_before;
      logic [31:0] status_after;
      int response;
      coef_set_t solution = random_full_set();
      logic [15:0] gain = 16'(rand_range(32'h2000, 32'hF000));
      write_solution(solution);
      reg_write(A_BLEND_GAIN, {16'h0, gain});
      reg_write(A_BLEND_POS, blend_position);
      reg_read(address, old_value);
      void'(blend_ref(tb_grid, solution, gain, blend_position, rounding_revision));
      reg_write(A_CMD, CMD_BLEND);

      // Read first on the later steps: a STATUS that still shows BLEND_BUSY after it proves the read
      // was served inside the write-back
      status_before = 32'h0;
      if (step >= 6) begin
        check_read(address, old_value, '1, "blend register read behind a BLEND");
        read_status(status_before);
        if (status_before[S_BLEND_BUSY] === 1'b1) busy_reads++;
      end
      apb_access(1'b1, address, new_value, data, response);
      reg_read(address, data);
      read_status(status_after);
      note($sformatf("write to %h behind a BLEND: response %0d, BLEND_BUSY after the read %b, after the write %b",
                     address, response, status_before[S_BLEND_BUSY], status_after[S_BLEND_BUSY]));
      if (response == SLVERR) begin
        refused[target]++;
        if (data !== old_value)
          fail($sformatf("write to %h refused during a write-back, but it reads %h, was %h", address, data,
                         old_value));
      end else if (response == OKAY) begin
        if (data !== (new_value & mask))
          fail($sformatf("write to %h ended OKAY, but it reads %h, written %h", address, data, new_value));
      end else fail($sformatf("write to %h behind a BLEND ended with response %0d", address, response));
      if (status_after[S_BLEND_BUSY] === 1'b1 && response != SLVERR)
        fail($sformatf("write to %h ended OKAY while a read after it still saw BLEND_BUSY", address));
      wait_grid_idle();
      check_status_bit(S_BLEND_BUSY, 1'b0, "BLEND_BUSY after the write-back");
      check_cells('{blend_position}, $sformatf("write-back with a write to %h behind it", address));
      reg_write(address, new_value);
      check_read(address, new_value & mask, '1, "blend register written after the write-back");
    end
    for (int target = 0; target < 3; target++)
      if (refused[target] == 0) fail($sformatf("no write to blend register %0d was refused behind a BLEND", target));
    if (busy_reads == 0) fail("no blend register read was shown to fall inside a write-back");
    note($sformatf("blend register writes refused: SOL %0d, BLEND_POS %0d, BLEND_GAIN %0d, reads inside the write-back %0d",
                   refused[0], refused[1], refused[2], busy_reads));

    // Grid accesses behind a BLEND: a read sees the written-back word, and a write lands after it
    for (int step = 0; step < 4; step++) begin
      int index = corner_point(grid_cell, 3) * 8 + K - 1;
      coef_set_t solution = random_full_set();
      logic [31:0] data;
      write_solution(solution);
      reg_write(A_BLEND_GAIN, 32'h0000_E000);
      void'(blend_ref(tb_grid, solution, 16'hE000, blend_position, rounding_revision));
      reg_write(A_CMD, CMD_BLEND);
      if (step % 2 == 0) begin
        reg_read(A_GRID + 16'(4 * index), data);
        if (data !== tb_grid[index])
          fail($sformatf("grid read behind a BLEND: %h, expected the written-back %h", data, tb_grid[index]));
      end else begin
        grid_write(index / 8, index % 8, rand32());
      end
      wait_grid_idle();
      check_cells('{blend_position}, "grid access behind a BLEND");
    end
  endtask

  // The model's write-back cases with the results of both revisions: ties with even and odd results,
  // one LSB of full either side of a tie, both limits, 32767.5 carried up, and random cases. Each case
  // may first clear WB_SAT, and with IRQ_EN[6] set irq must follow the bit.
  task automatic write_back_file_cases();
    logic [31:0] words [2048];
    int cases;
    int index = 1;
    bit flag = 1'b0;
    $readmemh("tests/cases/wb_round_cases.hex", words);
    cases = int'(words[0]);
    if (cases < 1 || cases > 16) fail("wb_round_cases.hex: unexpected case count");
    clear_status();
    reg_write(A_IRQ_EN, 32'h0000_0040);
    for (int c = 0; c < cases && c < 16; c++) begin
      logic [15:0] gain = words[index][15:0];
      logic [31:0] blend_position = words[index + 1];
      logic [31:0] flags = words[index + 106];
      grid_cell_t grid_cell = cell_of(blend_position);
      coef_set_t solution;
      logic [31:0] data;
      bit saturates;
      string what = $sformatf("wb_round_cases.hex case %0d", c);

      for (int corner = 0; corner < 4; corner++)
        for (int k = 0; k < 8; k++) grid_write(corner_point(grid_cell, corner), k, words[index + 2 + 8 * corner + k]);
      foreach (solution[k]) solution[k] = words[index + 34 + k];

      // Bench function against the model, in both revisions
      for (int revision = 0; revision < 2; revision++) begin
        logic [31:0] blended [GRID_WORDS] = tb_grid;
        bit beyond = blend_ref(blended, solution, gain, blend_position, revision[0]);
        if (beyond !== flags[revision])
          fail($sformatf("%s, %s revision: model flag %b, bench function %b", what, revision ? "rounding" : "base",
                         flags[revision], beyond));
        for (int corner = 0; corner < 4; corner++)
          for (int k = 0; k < 8; k++)
            if (blended[corner_point(grid_cell, corner) * 8 + k] !== words[index + 42 + 32 * revision + 8 * corner + k])
              fail($sformatf("%s, %s revision, corner %0d k %0d: model %h, bench function %h", what,
                             revision ? "rounding" : "base", corner, k,
                             words[index + 42 + 32 * revision + 8 * corner + k],
                             blended[corner_point(grid_cell, corner) * 8 + k]));
      end

      // BLEND_DONE is cleared before every case, WB_SAT only where the case asks for it
      if (flags[2] && flag) begin
        reg_write(A_STATUS, 32'h0000_0440);
        flag = 1'b0;
        repeat (8) @(posedge apb_pclk);
        if (irq !== 1'b0) fail($sformatf("%s: irq still high after WB_SAT was cleared", what));
      end else begin
        reg_write(A_STATUS, 32'h0000_0400);
      end
      saturates = blend_ref(tb_grid, solution, gain, blend_position, rounding_revision) && rounding_revision;
      write_solution(solution);
      reg_write(A_BLEND_GAIN, {16'h0, gain});
      reg_write(A_BLEND_POS, blend_position);
      reg_write(A_CMD, CMD_BLEND);
      wait_status_bit(S_BLEND_DONE, 1'b1);
      wait_grid_idle();
      if (saturates) note($sformatf("%s: gain %h at %h saturates, WB_SAT %b before", what, gain, blend_position, flag));
      else note($sformatf("%s: gain %h at %h, no saturation, WB_SAT %b before", what, gain, blend_position, flag));
      flag |= saturates;
      check_status_bit(S_WB_SAT, flag, what);
      repeat (8) @(posedge apb_pclk);
      if (irq !== flag) fail($sformatf("%s: irq %b with WB_SAT %b and IRQ_EN[6] set", what, irq, flag));
      for (int corner = 0; corner < 4; corner++)
        for (int k = 0; k < 8; k++) begin
          int point = corner_point(grid_cell, corner);
          reg_read(grid_address(point, k), data);
          if (data !== words[index + 42 + 32 * rounding_revision + 8 * corner + k])
            fail($sformatf("%s: grid point %0d k %0d %h, model %h", what, point, k, data,
                           words[index + 42 + 32 * rounding_revision + 8 * corner + k]));
        end
      index += 107;
    end
    reg_write(A_IRQ_EN, 32'h0);
    clear_status();
  endtask

  // One write-back whose only saturating word is the heavy corner's I part of the last coefficient,
  // with a STATUS read or a clearing write requested offset cycles after the BLEND. The BLEND starts on
  // an apb_pclk edge of a fixed phase against core_clk (73 apb_pclk periods are exactly 200 core_clk
  // periods at 20 ns and 7.3 ns), so a read and a clear at the same offset are served in the same cycle.
  // With hold, an estimate is issued hold cycles after the first core_clk edge that follows the BLEND's
  // setup edge, and a BLEND served during its interpolation waits for it. Returns WB_SAT as the read
  // saw it, or as it stood after the write-back for a clear.
  task automatic wb_sat_probe(logic [31:0] blend_position, int phase, int offset, bit clear, output bit seen,
                              input bit hold = 1'b0, input int hold_offset = 0);
    grid_cell_t grid_cell = cell_of(blend_position);
    int heavy = -1;
    int index;
    logic [31:0] data;
    logic [31:0] status;
    int response;
    realtime start_time;
    coef_set_t solution;
    for (int corner = 0; corner < 4; corner++) if (grid_cell.w[corner] == 64'sd1 <<< 24) heavy = corner_point(grid_cell, corner);
    if (heavy < 0) begin
      fail("bench error: the collision position is no grid point");
      return;
    end
    index = heavy * 8 + K - 1;
    foreach (solution[k]) solution[k] = tb_grid[heavy * 8 + k];
    solution[K - 1] = pack16(30000, 5);
    grid_write(heavy, K - 1, pack16(-30000, 5));
    write_solution(solution);
    if (rounding_revision) begin
      logic [31:0] blended [GRID_WORDS] = tb_grid;
      if (!blend_ref(blended, solution, 16'hFFFF, blend_position, 1'b1))
        fail("bench error: the collision write-back does not saturate");
    end
    void'(blend_ref(tb_grid, solution, 16'hFFFF, blend_position, rounding_revision));
    reg_write(A_STATUS, 32'h0000_0440);

    // Request the BLEND right after the edge before the aligned one. A held probe looks for an aligned
    // edge far enough ahead to queue the estimate's window first.
    @(posedge apb_pclk);
    #(1.0);
    if (hold) begin
      longint aligned = apb_edge + 80;
      real aligned_time;
      longint issue;
      est_event_t event_record;
      int count = est_event_count;
      while (aligned % 73 != phase) aligned++;
      aligned_time = $realtime - 1.0 + apb_period * real'(aligned - apb_edge);
      issue = longint'($floor((aligned_time - core_period / 2.0) / core_period)) + 2 + hold_offset;
      wait_edge(issue - EST_ISSUE_DELAY - 127);
      queue_window_code(64, -300, 200);
      while (apb_edge + 1 < aligned) begin
        @(posedge apb_pclk);
        #(1.0);
      end
      if (est_event_count != count + 1 || est_events[$].issue != issue)
        fail($sformatf("bench error: held probe estimate at %0d, planned %0d", est_events[$].issue, issue));
    end else begin
      while ((apb_edge + 1) % 73 != phase) begin
        @(posedge apb_pclk);
        #(1.0);
      end
    end
    start_time = $realtime + apb_period - 1.0;
    reg_write(A_CMD, CMD_BLEND);
    if ($realtime > start_time + 200.0 + offset * core_period)
      fail("bench error: the collision probe was requested before the BLEND returned");
    #(start_time + 200.0 + offset * core_period - $realtime);
    if (clear) begin
      reg_write(A_STATUS, 32'h0000_0040);
      wait_grid_idle();
      read_status(status);
      seen = status[S_WB_SAT];
    end else begin
      apb_access(1'b0, A_STATUS, 32'h0, data, response);
      if (response != OKAY) fail($sformatf("STATUS read in a write-back ended with response %0d", response));
      seen = data[S_WB_SAT];
      if (!rounding_revision && seen !== 1'b0) fail($sformatf("STATUS %h: WB_SAT set in the base revision", data));
      wait_grid_idle();
      check_status_bit(S_WB_SAT, rounding_revision, "WB_SAT after the collision write-back");
    end
    check_read(grid_address(heavy, K - 1), tb_grid[index], '1, "saturating word of the collision write-back");
  endtask

  // A clearing write swept across the write-back that sets WB_SAT, in steps of one core cycle, with a
  // read at each step in the same cycle. Heavy corners 00, 01, 10 and 11 move the setting word by one
  // place each, and each corner has a phase of its own. A read before the set returns 0 and a clear
  // before it or in its cycle leaves the bit set, so at every step the clear must leave 1 exactly where
  // the read returned 0. In the base revision every probe must see 0.
  task automatic wb_sat_collision_sweep();
    logic [31:0] positions [4] = '{32'h0000_0000, 32'h4000_0000, 32'h0000_4000, 32'h4000_4000};
    int set_count = 0;
    int clear_count = 0;
    clear_status();
    foreach (positions[corner]) begin
      int phase = (11 * corner + int'(seed % 73)) % 73;
      int low = 0;
      int high = 63;
      bit seen;
      bit read_seen [12];
      bit clear_seen [12];
      grid_cell_t grid_cell = cell_of(positions[corner]);
      for (int c = 0; c < 4; c++) write_point(corner_point(grid_cell, c), random_set());
      reg_write(A_BLEND_GAIN, 32'h0000_FFFF);
      reg_write(A_BLEND_POS, positions[corner]);

      if (!rounding_revision) begin
        for (int offset = 0; offset < 64; offset += 9) begin
          wb_sat_probe(positions[corner], phase, offset, 1'b0, seen);
          wb_sat_probe(positions[corner], phase, offset, 1'b1, seen);
        end
        continue;
      end

      // First offset whose read sees the bit set
      wb_sat_probe(positions[corner], phase, low, 1'b0, seen);
      if (seen) fail($sformatf("corner %0d: a read at offset %0d already sees WB_SAT", corner, low));
      wb_sat_probe(positions[corner], phase, high, 1'b0, seen);
      if (!seen) fail($sformatf("corner %0d: a read at offset %0d still misses WB_SAT", corner, high));
      while (high - low > 1) begin
        int middle = (low + high) / 2;
        wb_sat_probe(positions[corner], phase, middle, 1'b0, seen);
        if (seen) high = middle;
        else low = middle;
      end

      // Reads and clears around it, one core cycle apart
      for (int n = 0; n < 12; n++) begin
        int offset = high - 6 + n;
        wb_sat_probe(positions[corner], phase, offset, 1'b0, read_seen[n]);
        wb_sat_probe(positions[corner], phase, offset, 1'b1, clear_seen[n]);
        if (clear_seen[n]) set_count++;
        else clear_count++;
        if (clear_seen[n] === read_seen[n])
          fail($sformatf("corner %0d offset %0d: a read saw WB_SAT %b and a clear in the same cycle left %b", corner,
                         offset, read_seen[n], clear_seen[n]));
        if (n > 0 && (read_seen[n] < read_seen[n - 1] || clear_seen[n] > clear_seen[n - 1]))
          fail($sformatf("corner %0d offset %0d: WB_SAT read %b and cleared to %b after %b and %b one cycle earlier",
                         corner, offset, read_seen[n], clear_seen[n], read_seen[n - 1], clear_seen[n - 1]));
      end
      note($sformatf("corner %0d, phase %0d: first read that sees WB_SAT at offset %0d; clears %0d..%0d: %b%b%b%b%b%b%b%b%b%b%b%b",
                     corner, phase, high, high - 6, high + 5, clear_seen[0], clear_seen[1], clear_seen[2],
                     clear_seen[3], clear_seen[4], clear_seen[5], clear_seen[6], clear_seen[7], clear_seen[8],
                     clear_seen[9], clear_seen[10], clear_seen[11]));

      // The probes above are served only on core_clk edges that follow an apb_pclk edge, so they may
      // miss the setting edge itself. Here the set moves instead: an estimate issued in the cycles
      // before the BLEND is served holds the write-back until the interpolation completes, one cycle
      // later for each cycle that the estimate moves. Four probe offsets cover the span of the hold.
      if (corner == 0) begin
        int held_set = 0;
        int held_clear = 0;
        string pattern = "";
        set_estimator(1, 6, 0);
        for (int hold_offset = -6; hold_offset <= 10; hold_offset++)
          for (int m = 0; m < 4; m++) begin
            bit read_value;
            bit clear_value;
            wb_sat_probe(positions[corner], phase, high + 3 * m, 1'b0, read_value, 1'b1, hold_offset);
            wb_sat_probe(positions[corner], phase, high + 3 * m, 1'b1, clear_value, 1'b1, hold_offset);
            if (clear_value) held_set++;
            else held_clear++;
            pattern = {pattern, clear_value ? "1" : "0", (m == 3) ? " " : ""};
            if (clear_value === read_value)
              fail($sformatf("estimate at %s, offset %0d: a read saw WB_SAT %b and a clear in the same cycle left %b",
                             signed_text(hold_offset), high + 3 * m, read_value, clear_value));
          end
        set_estimator(0, 6, 0);
        note($sformatf("held write-backs, estimate at -6..+10, offsets %0d, %0d, %0d, %0d: clears left %s", high,
                       high + 3, high + 6, high + 9, pattern));
        if (held_set == 0 || held_clear == 0)
          fail($sformatf("held write-backs: %0d clears left WB_SAT set and %0d cleared it; both must occur", held_set,
                         held_clear));
      end
    end
    if (rounding_revision && (set_count == 0 || clear_count == 0))
      fail($sformatf("collision sweep: %0d clears left WB_SAT set and %0d cleared it; both must occur", set_count,
                     clear_count));
    clear_status();
  endtask

  task automatic run_blend();
    logic [31:0] words [8192];
    int cases;
    int index;
    coef_set_t solution;
    logic [31:0] edge_positions [6] = '{32'h4000_4000, 32'hC000_C000, 32'h4000_C000, 32'h0000_0000,
                                        32'h3FFF_C001, 32'h7FFF_8000};

    // Model cases: only the four corners are written, the rest of the grid is not read
    $readmemh("tests/cases/blend_cases.hex", words);
    cases = int'(words[0]);
    if (cases < 1 || cases > 8) fail("blend_cases.hex: unexpected case count");
    index = 1;
    for (int c = 0; c < cases && c < 8; c++) begin
      logic [31:0] expected_grid [GRID_WORDS];
      logic [31:0] blended [GRID_WORDS];
      logic [31:0] blend_position = words[index + GRID_WORDS + 9];
      logic [15:0] gain = words[index + GRID_WORDS + 8][15:0];
      grid_cell_t grid_cell = cell_of(blend_position);
      foreach (solution[k]) solution[k] = words[index + GRID_WORDS + k];
      for (int n = 0; n < GRID_WORDS; n++) begin
        blended[n] = words[index + n];
        expected_grid[n] = words[index + GRID_WORDS + 10 + n];
      end
      void'(blend_ref(blended, solution, gain, blend_position, 1'b0));
      for (int n = 0; n < GRID_WORDS; n++)
        if (blended[n] !== expected_grid[n])
          fail($sformatf("blend_cases.hex case %0d word %0d: model %h, bench function %h", c, n, expected_grid[n], blended[n]));
      for (int corner = 0; corner < 4; corner++)
        for (int k = 0; k < 8; k++) grid_write(corner_point(grid_cell, corner), k, words[index + corner_point(grid_cell, corner) * 8 + k]);
      blend_case(solution, gain, blend_position, $sformatf("blend_cases.hex case %0d", c));

      // The file holds the base revision; the rounding revision's cases are in wb_round_cases.hex
      if (!rounding_revision)
        for (int corner = 0; corner < 4; corner++)
          for (int k = 0; k < 8; k++)
            if (tb_grid[corner_point(grid_cell, corner) * 8 + k] !== expected_grid[corner_point(grid_cell, corner) * 8 + k])
              fail($sformatf("blend_cases.hex case %0d: bench grid differs from the model", c));
      index += 2 * GRID_WORDS + 10;
    end

    // Edge positions, full gain and extreme words
    for (int n = 0; n < 6; n++) begin
      grid_cell_t grid_cell = cell_of(edge_positions[n]);
      for (int corner = 0; corner < 4; corner++) begin
        write_point(corner_point(grid_cell, corner), (n == 5) ? extreme_set(1'b0) :
                                                     ((n % 2) ? random_full_set() : random_set()));
      end
      solution = (n == 5) ? extreme_set(1'b1) : ((n % 2) ? random_full_set() : random_set());
      blend_case(solution, (n >= 4) ? 16'hFFFF : 16'(rand_range(1, 65535)), edge_positions[n],
                 $sformatf("blend at %h", edge_positions[n]));
    end

    // A second BLEND while the write-back runs is ignored
    begin
      logic [31:0] blend_position = position(-3000, 5000);
      grid_cell_t grid_cell = cell_of(blend_position);
      solution = random_full_set();
      for (int corner = 0; corner < 4; corner++) write_point(corner_point(grid_cell, corner), random_full_set());
      write_solution(solution);
      reg_write(A_BLEND_GAIN, 32'h0000_C000);
      reg_write(A_BLEND_POS, blend_position);
      void'(blend_ref(tb_grid, solution, 16'hC000, blend_position, rounding_revision));
      reg_write(A_CMD, CMD_BLEND);
      reg_write(A_CMD, CMD_BLEND);
      wait_grid_idle();
      check_cells('{blend_position}, "grid after a repeated BLEND");
    end

    // Rounding and saturation against the model, then WB_SAT against a clear in the cycle that sets it
    write_back_file_cases();
    wb_sat_collision_sweep();

    blend_lock_check();

    // BLEND in each cycle of an interpolation
    begin
      logic [31:0] blend_position = position(1300, -1000);
      race_setup(blend_position, 16'h7000, solution);
      blend_race(-12, 22, blend_position, 16'h7000, solution);
      obs_mode = OBS_OFF;
      set_estimator(0, 6, 0);
      wait_grid_idle();
      check_cells('{blend_position}, "grid after BLEND during interpolations");
      tx_stop();
    end
  endtask

  // -----------------------------------------------------------------------------------------------
  // capture: LAG, a gap before the start, strobe start, abort, refused commands, correlation

  logic [31:0] neq_model [128];
  logic [31:0] cap_drive_model [256];
  logic [23:0] cap_fwd_model [256];
  logic [23:0] cap_rev_model [256];

  // Estimate set by one window with the estimator left off afterwards
  task automatic set_estimate(longint rev_re, longint rev_im);
    set_estimator(1, 6, 0);
    queue_window_code(64, rev_re, rev_im);
    wait_obs_idle();
    cycles(30);
    set_estimator(0, 6, 0);
    check_estimate("estimate for a capture");
  endtask

  task automatic check_capture_words(bit full, string what);
    logic [31:0] data;
    for (int n = 0; n < 256; n++) begin
      if (!full && n % 17 != 0 && n > 3 && n < 252) continue;
      reg_read(A_CAP_DRIVE + 16'(4 * n), data);
      if (data !== cap_drive_model[n]) fail($sformatf("%s: cap_drive[%0d] %h, expected %h", what, n, data, cap_drive_model[n]));
      reg_read(A_CAP_FWD + 16'(4 * n), data);
      if (data !== {8'h0, cap_fwd_model[n]}) fail($sformatf("%s: cap_fwd[%0d] %h, expected %h", what, n, data, cap_fwd_model[n]));
      reg_read(A_CAP_REV + 16'(4 * n), data);
      if (data !== {8'h0, cap_rev_model[n]}) fail($sformatf("%s: cap_rev[%0d] %h, expected %h", what, n, data, cap_rev_model[n]));
    end
  endtask

  // Capture started with both streams stopped, so the first stored drive sample is the first output
  // after the gap. The pair stream is placed so that one pair is sampled exactly at d0 + LAG.
  task automatic capture_after_gap(int lag, bit full, string what);
    longint d0;
    int first_pair = -1;
    reg_write(A_CAP_LAG, lag);
    reg_write(A_CMD, CMD_CAPTURE);
    check_status_bit(S_CAP_BUSY, 1'b1, "CAP_BUSY after CAPTURE");
    out_edges.delete();
    out_data.delete();
    out_x.delete();
    pair_log.delete();
    log_outputs = 1'b1;
    log_pairs = 1'b1;
    tx_parity = int'((core_edge + 1) % 2);
    obs_parity = (tx_parity + LATENCY + lag) % 2;
    cycles(25);
    tx_mode = TX_FULL;
    obs_mode = OBS_LOAD;
    wait_status_bit(S_CAP_DONE, 1'b1);
    check_status_bit(S_CAP_BUSY, 1'b0, "CAP_BUSY after the capture");
    obs_mode = OBS_OFF;
    tx_stop();
    log_outputs = 1'b0;
    log_pairs = 1'b0;
    d0 = out_edges[0];
    foreach (pair_log[n])
      if (pair_log[n].at_edge >= d0 + lag) begin
        first_pair = n;
        break;
      end
    if (first_pair < 0 || pair_log[first_pair].at_edge != d0 + lag || pair_log.size() < first_pair + 256 ||
        out_data.size() < 256)
      fail($sformatf("%s: bench error in the stream logs", what));
    else begin
      for (int n = 0; n < 256; n++) begin
        cap_drive_model[n] = out_data[n];
        cap_fwd_model[n] = pair_log[first_pair + n].fwd;
        cap_rev_model[n] = pair_log[first_pair + n].rev;
      end
      check_capture_words(full, what);
    end
  endtask

  task automatic correlate_check(int shift, bit add, bit expect_mismatch, logic [31:0] capture_estimate, string what);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] value = ctrl_value;
    value[11] = add;
    value[15:12] = 4'(shift);
    write_ctrl(value);
    clear_status();
    reg_write(A_CMD, CMD_CORRELATE);
    read_status(status);
    if (status[S_CORR_BUSY] !== 1'b1) fail($sformatf("%s: CORR_BUSY not set", what));
    reg_write(A_CMD, CMD_CAPTURE);
    reg_write(A_CMD, CMD_CORRELATE);
    check_status_bit(S_CAP_REFUSED, 1'b1, "CAP_REFUSED for commands during a correlation");
    check_status_bit(S_CAP_BUSY, 1'b0, "capture refused during a correlation");
    wait_status_bit(S_CORR_DONE, 1'b1, 3000);
    read_status(status);
    if (status[S_CELL_MISMATCH] !== expect_mismatch)
      fail($sformatf("%s: CAP_CELL_MISMATCH %b, expected %b", what, status[S_CELL_MISMATCH], expect_mismatch));
    check_read(A_CAP_POS, capture_estimate, '1, {what, ": CAP_POS"});
    corr_ref(neq_model, cap_fwd_model, cap_drive_model, shift, add);
    for (int n = 0; n < 128; n++) begin
      reg_read(A_NEQ + 16'(4 * n), data);
      if (data !== neq_model[n]) fail($sformatf("%s: NEQ word %0d %h, expected %h", what, n, data, neq_model[n]));
    end
  endtask

  // Rows expected in each capture memory after a capture, from the logged outputs and pairs. Rows
  // below sure hold new words, rows from most on hold old ones, and rows between may hold either.
  // The break edge fixes exactly which rows of the stream that broke are stored. The edge at which
  // the other stream stops depends on the capture's pipeline, which the interface leaves open, so
  // its samples within two edges of the break may go either way.
  typedef struct {
    bit gap;
    longint end_edge;
    int first_pair;
    int drive_sure;
    int drive_most;
    int pair_sure;
    int pair_most;
  } cadence_t;

  function automatic cadence_t cadence_expect(int lag);
    cadence_t result;
    longint d0 = out_edges[0];
    longint drive_break = -1;
    longint pair_break = -1;
    int slack;
    result.first_pair = -1;
    for (int n = 1; n < 256; n++) begin
      longint expected = d0 + 2 * n;
      if (n >= out_edges.size() || out_edges[n] > expected) begin
        drive_break = expected;
        break;
      end
      if (out_edges[n] < expected) begin
        drive_break = out_edges[n];
        break;
      end
    end
    foreach (pair_log[n])
      if (pair_log[n].at_edge >= d0 + lag) begin
        result.first_pair = n;
        break;
      end
    if (result.first_pair >= 0)
      for (int m = 1; m < 256; m++) begin
        longint expected = pair_log[result.first_pair].at_edge + 2 * m;
        int index = result.first_pair + m;
        if (index >= pair_log.size() || pair_log[index].at_edge > expected) begin
          pair_break = expected;
          break;
        end
        if (pair_log[index].at_edge < expected) begin
          pair_break = pair_log[index].at_edge;
          break;
        end
      end
    result.gap = drive_break >= 0 || pair_break >= 0;
    if (!result.gap) begin
      result.end_edge = -1;
      result.drive_sure = 256;
      result.drive_most = 256;
      result.pair_sure = 256;
      result.pair_most = 256;
      return result;
    end
    if (drive_break < 0) result.end_edge = pair_break;
    else if (pair_break < 0) result.end_edge = drive_break;
    else result.end_edge = (drive_break < pair_break) ? drive_break : pair_break;
    slack = (drive_break == result.end_edge) ? 0 : 2;
    result.drive_sure = 0;
    result.drive_most = 0;
    for (int n = 0; n < 256 && n < out_edges.size(); n++) begin
      if (out_edges[n] < result.end_edge - slack) result.drive_sure++;
      if (out_edges[n] < result.end_edge || (slack > 0 && out_edges[n] <= result.end_edge + slack))
        result.drive_most++;
    end
    slack = (pair_break == result.end_edge) ? 0 : 2;
    result.pair_sure = 0;
    result.pair_most = 0;
    if (result.first_pair >= 0)
      for (int m = 0; m < 256 && result.first_pair + m < pair_log.size(); m++) begin
        longint at_edge = pair_log[result.first_pair + m].at_edge;
        if (at_edge < result.end_edge - slack) result.pair_sure++;
        if (at_edge < result.end_edge || (slack > 0 && at_edge <= result.end_edge + slack)) result.pair_most++;
      end
    return result;
  endfunction

  // Capture with scripted streams: both scripts start on the same edge, with a transmit sample at each
  // entry of tx_entries, a pair at each entry of pair_entries and a forward sample alone at each entry
  // of single_entries. With refuse_commands, refused commands and memory accesses are sent while it runs.
  task automatic capture_cadence(int lag, int tx_entries [$], int pair_entries [$], int single_entries [$],
                                 string what, bit refuse_commands = 1'b0);
    int rows [$];
    logic [31:0] old_drive [256];
    logic [31:0] old_fwd [256];
    logic [31:0] old_rev [256];
    logic [31:0] data;
    logic [31:0] status;
    int length = 0;
    int kinds [];
    bit tx_valid [];
    cadence_t expected;

    for (int n = 0; n < 256; n++) if (n < 40 || n % 16 == 0 || n == 255) rows.push_back(n);
    foreach (rows[n]) begin
      reg_read(A_CAP_DRIVE + 16'(4 * rows[n]), old_drive[rows[n]]);
      reg_read(A_CAP_FWD + 16'(4 * rows[n]), old_fwd[rows[n]]);
      reg_read(A_CAP_REV + 16'(4 * rows[n]), old_rev[rows[n]]);
    end

    foreach (tx_entries[n]) if (tx_entries[n] >= length) length = tx_entries[n] + 1;
    foreach (pair_entries[n]) if (pair_entries[n] >= length) length = pair_entries[n] + 1;
    kinds = new[length];
    tx_valid = new[length];
    foreach (tx_entries[n]) tx_valid[tx_entries[n]] = 1'b1;
    foreach (pair_entries[n]) kinds[pair_entries[n]] = 1;
    foreach (single_entries[n]) kinds[single_entries[n]] = 2;

    reg_write(A_CAP_LAG, lag);
    clear_status();
    repeat (8) @(posedge apb_pclk);
    if (irq !== 1'b0) fail($sformatf("%s: irq high before the capture", what));
    out_edges.delete();
    out_data.delete();
    out_x.delete();
    pair_log.delete();
    log_outputs = 1'b1;
    log_pairs = 1'b1;
    reg_write(A_CMD, CMD_CAPTURE);
    if (refuse_commands) begin
      expect_slverr(1'b1, A_CMD, CMD_ABORT | CMD_CAPTURE);
      expect_slverr(1'b1, A_CMD, CMD_ABORT | CMD_CORRELATE);
      expect_slverr(1'b0, A_CAP_DRIVE + 16'h320);
      expect_slverr(1'b1, A_CAP_REV + 16'h01C, 32'h00DE_AD00);
      check_read(A_STATUS, 32'h0001_0000, '1, {what, ": STATUS after refused commands"});
    end

    for (int n = 0; n < length; n++) begin
      logic [47:0] pair = load_pair(300, -200);
      tx_script.push_back(tx_valid[n] ? {1'b1, rand_tx()} : 33'h0);
      case (kinds[n])
        1: obs_script.push_back({1'b1, pair[47:24], 1'b1, pair[23:0]});
        2: obs_script.push_back({1'b1, pair[47:24], 1'b0, 24'h0});
        default: obs_script.push_back(50'h0);
      endcase
    end
    while (tx_script.size() > 0 || obs_script.size() > 0) cycles(1);
    cycles(LATENCY + 4);
    wait_status_bit(S_CAP_BUSY, 1'b0, 20);
    log_outputs = 1'b0;
    log_pairs = 1'b0;

    expected = cadence_expect(lag);
    note($sformatf("%s: gap %0b at d0%s, drive rows %0d..%0d, pair rows %0d..%0d", what, expected.gap,
                   signed_text(expected.end_edge - out_edges[0]), expected.drive_sure, expected.drive_most, expected.pair_sure,
                   expected.pair_most));
    read_status(status);
    if (status[S_CAP_GAP] !== expected.gap || status[S_CAP_DONE] !== !expected.gap)
      fail($sformatf("%s: CAP_GAP %b and CAP_DONE %b, expected %b and %b", what, status[S_CAP_GAP],
                     status[S_CAP_DONE], expected.gap, !expected.gap));
    if (expected.first_pair < 0 && !expected.gap) fail($sformatf("%s: bench error, no pairs", what));

    foreach (rows[n]) begin
      int row = rows[n];
      logic [31:0] new_drive = (row < out_data.size()) ? out_data[row] : 32'hx;
      logic [31:0] new_fwd = 32'hx;
      logic [31:0] new_rev = 32'hx;
      if (expected.first_pair >= 0 && expected.first_pair + row < pair_log.size()) begin
        new_fwd = {8'h0, pair_log[expected.first_pair + row].fwd};
        new_rev = {8'h0, pair_log[expected.first_pair + row].rev};
      end
      reg_read(A_CAP_DRIVE + 16'(4 * row), data);
      if (!(row < expected.drive_sure ? data === new_drive :
            (row >= expected.drive_most ? data === old_drive[row] : (data === new_drive || data === old_drive[row]))))
        fail($sformatf("%s: cap_drive[%0d] %h, new %h, old %h", what, row, data, new_drive, old_drive[row]));
      reg_read(A_CAP_FWD + 16'(4 * row), data);
      if (!(row < expected.pair_sure ? data === new_fwd :
            (row >= expected.pair_most ? data === old_fwd[row] : (data === new_fwd || data === old_fwd[row]))))
        fail($sformatf("%s: cap_fwd[%0d] %h, new %h, old %h", what, row, data, new_fwd, old_fwd[row]));
      reg_read(A_CAP_REV + 16'(4 * row), data);
      if (!(row < expected.pair_sure ? data === new_rev :
            (row >= expected.pair_most ? data === old_rev[row] : (data === new_rev || data === old_rev[row]))))
        fail($sformatf("%s: cap_rev[%0d] %h, new %h, old %h", what, row, data, new_rev, old_rev[row]));
    end
  endtask

  // Entries first, first + step, ... up to last
  function automatic void entries_add(ref int entries [$], input int first, input int last, input int step = 2);
    for (int n = first; n <= last; n += step) entries.push_back(n);
  endfunction

  // Cadence breaks at row 5, and gaps before the first rows. With a lag of 3 the pairs fall between
  // the drive samples.
  task automatic capture_cadence_cases();
    string names [6] = '{"drive gap at row 5", "drive gap at row 5 before the first pair", "missing pair at row 5",
                         "pair at an odd offset after row 4", "overrun pair during a capture",
                         "gaps before d0 and p0"};
    int lags [6] = '{3, 40, 3, 3, 5, 21};

    for (int c = 0; c < 6; c++) begin
      int tx [$];
      int pairs [$];
      int singles [$];
      case (c)
        0, 1: begin
          entries_add(tx, 0, 8);
          entries_add(tx, 12, 40);
          entries_add(pairs, 0, 60);
        end
        2: begin
          entries_add(tx, 0, 60);
          entries_add(pairs, 0, 22);
          entries_add(pairs, 26, 60);
        end
        3: begin
          entries_add(tx, 0, 60);
          entries_add(pairs, 0, 22);
          entries_add(pairs, 25, 61);
        end
        4: begin
          entries_add(tx, 0, 620);
          entries_add(pairs, 0, 560);
          pairs.push_back(217);
        end
        default: begin
          entries_add(tx, 7, 7 + 2 * 299);
          pairs = '{0, 3, 4, 9, 15, 20, 26, 27, 33, 37};
          singles = '{12, 30};
          entries_add(pairs, 39, 39 + 2 * 259);
        end
      endcase

      // Only CAP_GAP raises irq on the first case
      reg_write(A_IRQ_EN, (c == 0) ? 32'h0000_1000 : 32'h0000_0000);
      capture_cadence(lags[c], tx, pairs, singles, names[c], c == 5);
      repeat (8) @(posedge apb_pclk);
      if (irq !== (c == 0))
        fail($sformatf("%s: irq %b with IRQ_EN %h", names[c], irq, (c == 0) ? 32'h1000 : 32'h0));
      if (c == 0) begin
        reg_write(A_STATUS, 32'h0000_1000);
        check_status_bit(S_CAP_GAP, 1'b0, "CAP_GAP after W1C");
        repeat (8) @(posedge apb_pclk);
        if (irq !== 1'b0) fail("irq still high after CAP_GAP was cleared");
      end
      if (c == 4) check_status_bit(S_OBS_OVERRUN, 1'b1, "OBS_OVERRUN from the dropped pair");
    end
  endtask

  // A file of the model's correlation cases, written into the capture and normal-equation memories
  task automatic corr_file_check(string file_name, logic [31:0] capture_estimate);
    logic [31:0] words [4096];
    int cases;
    int index = 1;
    $readmemh(file_name, words);
    cases = int'(words[0]);
    if (cases < 1 || cases > 4) fail($sformatf("%s: unexpected case count", file_name));
    for (int c = 0; c < cases && c < 4; c++) begin
      int shift = int'(words[index]);
      bit add = words[index + 1][0];
      logic [31:0] expected [128];
      for (int n = 0; n < 256; n++) begin
        cap_fwd_model[n] = words[index + 2 + n][23:0];
        cap_drive_model[n] = words[index + 258 + n];
        reg_write(A_CAP_FWD + 16'(4 * n), words[index + 2 + n]);
        reg_write(A_CAP_DRIVE + 16'(4 * n), words[index + 258 + n]);
      end
      for (int n = 0; n < 128; n++) begin
        neq_model[n] = words[index + 514 + n];
        expected[n] = words[index + 642 + n];
        reg_write(A_NEQ + 16'(4 * n), neq_model[n]);
      end
      corr_ref(neq_model, cap_fwd_model, cap_drive_model, shift, add);
      for (int n = 0; n < 128; n++)
        if (neq_model[n] !== expected[n])
          fail($sformatf("%s case %0d word %0d: model %h, bench function %h", file_name, c, n, expected[n],
                         neq_model[n]));
      for (int n = 0; n < 128; n++) neq_model[n] = words[index + 514 + n];
      correlate_check(shift, add, 1'b0, capture_estimate, $sformatf("%s case %0d", file_name, c));
      index += 770;
    end
  endtask

  task automatic run_capture();
    logic [31:0] estimate_a;
    logic [31:0] estimate_b;
    logic [31:0] data;
    longint f;
    int stored;
    coef_set_t solution;

    // Normal-equation memory to known contents
    for (int n = 0; n < 128; n++) begin
      neq_model[n] = rand32();
      reg_write(A_NEQ + 16'(4 * n), neq_model[n]);
    end

    // Capture after a gap in the transmit stream, LAG odd and even
    set_estimate(-300, 200);
    estimate_a = model_estimate;
    if (cell_of(estimate_a).r0 == cell_of(32'h0).r0 && cell_of(estimate_a).c0 == cell_of(32'h0).c0)
      fail("bench error: first estimate in the cell of CAP_POS 0");
    capture_after_gap(37, 1'b1, "capture LAG 37");

    // First correlation after the reset adds in another cell than CAP_POS 0, with no previous position
    correlate_check(2, 1'b1, 1'b0, estimate_a, "first CORR_ADD correlation after reset");
    correlate_check(0, 1'b0, 1'b0, estimate_a, "correlation after LAG 37");
    capture_after_gap(0, 1'b0, "capture LAG 0");
    correlate_check(3, 1'b1, 1'b0, estimate_a, "correlation with CORR_ADD in the same cell");

    // Blend position stays where firmware put it while another capture is correlated in another cell
    reg_write(A_BLEND_POS, estimate_a);
    set_estimate(600, -450);
    estimate_b = model_estimate;
    if (cell_of(estimate_a).r0 == cell_of(estimate_b).r0 && cell_of(estimate_a).c0 == cell_of(estimate_b).c0)
      fail("bench error: both estimates in one cell");
    for (int corner = 0; corner < 4; corner++) begin
      write_point(corner_point(cell_of(estimate_a), corner), random_set());
      write_point(corner_point(cell_of(estimate_b), corner), random_set());
    end
    capture_after_gap(254, 1'b0, "capture LAG 254");
    correlate_check(1, 1'b1, 1'b1, estimate_b, "correlation with CORR_ADD in another cell");
    check_read(A_BLEND_POS, estimate_a, '1, "BLEND_POS after a second correlation");
    solution = random_set();
    blend_case(solution, 16'hA000, estimate_a, "blend after a second correlation", 1'b0);
    check_cells('{estimate_b}, "cell of the second capture after the blend");
    capture_after_gap(1, 1'b0, "capture LAG 1");
    correlate_check(7, 1'b0, 1'b0, estimate_b, "correlation without CORR_ADD in another cell");

    // Capture armed until the strobe
    write_ctrl(ctrl_word(0, 0, 8, 2, 0, 0, 1));
    reg_write(A_CAP_LAG, 12'd5);
    tx_parity = 0;
    tx_mode = TX_FULL;
    obs_parity = 1;
    obs_mode = OBS_LOAD;
    reg_write(A_CMD, CMD_CAPTURE);
    out_edges.delete();
    out_data.delete();
    out_x.delete();
    log_outputs = 1'b1;
    cycles(60);
    check_status_bit(S_CAP_BUSY, 1'b1, "CAP_BUSY while armed");
    check_status_bit(S_CAP_DONE, 1'b0, "CAP_DONE while armed");
    f = core_edge + 10;
    strobe_at(f);
    wait_status_bit(S_CAP_DONE, 1'b1);
    obs_mode = OBS_OFF;
    tx_stop();
    log_outputs = 1'b0;
    reg_read(A_CAP_DRIVE, data);
    stored = -1;
    foreach (out_data[n])
      if (out_data[n] == data && out_edges[n] >= f) begin
        stored = n;
        break;
      end
    if (stored < 0) fail("strobe capture: cap_drive[0] is no output after the strobe");
    else begin
      note($sformatf("strobe capture: first stored output sampled %0d edges after the strobe", out_edges[stored] - f));
      if (out_edges[stored] > f + 6) fail("strobe capture started late");
      reg_read(A_CAP_DRIVE + 16'h3FC, data);
      if (data !== out_data[stored + 255]) fail("strobe capture: cap_drive[255] is not the 256th output");
    end

    // Abort while armed, and abort of a running capture
    reg_write(A_CMD, CMD_CAPTURE);
    reg_write(A_CMD, CMD_ABORT);
    check_status_bit(S_CAP_BUSY, 1'b0, "CAP_BUSY after aborting an armed capture");
    strobe_soon();
    cycles(20);
    check_status_bit(S_CAP_BUSY, 1'b0, "strobe after an aborted arm");
    write_ctrl(ctrl_word(0, 0, 8, 2));
    for (int n = 0; n < 256; n++) reg_read(A_CAP_DRIVE + 16'(4 * n), cap_drive_model[n]);
    clear_status();
    reg_write(A_CMD, CMD_CAPTURE);
    out_edges.delete();
    out_data.delete();
    out_x.delete();
    log_outputs = 1'b1;
    tx_mode = TX_FULL;
    cycles(200);
    reg_write(A_CMD, CMD_ABORT);
    tx_stop();
    log_outputs = 1'b0;
    check_status_bit(S_CAP_BUSY, 1'b0, "CAP_BUSY after aborting a running capture");
    check_status_bit(S_CAP_DONE, 1'b0, "CAP_DONE after an abort");
    stored = 0;
    for (int n = 0; n < 256; n++) begin
      reg_read(A_CAP_DRIVE + 16'(4 * n), data);
      if (n == stored && n < out_data.size() && data == out_data[n]) stored++;
      else if (data !== cap_drive_model[n])
        fail($sformatf("aborted capture: cap_drive[%0d] %h is neither new nor old", n, data));
    end
    if (stored < 40 || stored > 200) fail($sformatf("aborted capture stored %0d samples", stored));

    // Model correlation cases, then full-scale coupler samples, where the order-1 basis reaches -4096
    // and +4092 and the shift-0 sums saturate
    corr_file_check("tests/cases/corr_cases.hex", estimate_b);
    corr_file_check("tests/cases/corr_limits.hex", estimate_b);

    // Core reset in mid-correlation, then a correlation from zero over the kept memories. The first
    // round is at a random point; the others fall among the R entries, among the p entries and in the
    // last entry, which starts about 3,340 cycles after the command.
    begin
      int offsets [4] = '{0, 1200, 3000, 3560};
      offsets[0] = rand_range(100, 3400);
      foreach (offsets[round]) begin
        logic [31:0] data;
        reg_write(A_CMD, CMD_CORRELATE);
        cycles(offsets[round]);
        check_status_bit(S_CORR_BUSY, 1'b1, "CORR_BUSY before the core reset");
        core_reset_pulse(CORE_RESET_MIN_NS);
        wait_core_ready();
        check_status_bit(S_CORR_BUSY, 1'b0, "CORR_BUSY after a core reset in mid-correlation");
        clear_status();
        reg_write(A_CMD, CMD_CORRELATE);
        wait_status_bit(S_CORR_DONE, 1'b1, 3000);
        corr_ref(neq_model, cap_fwd_model, cap_drive_model, 0, 1'b0);
        for (int n = 0; n < 128; n++) begin
          reg_read(A_NEQ + 16'(4 * n), data);
          if (data !== neq_model[n])
            fail($sformatf("correlation after a core reset at %0d cycles, round %0d: NEQ word %0d %h, expected %h",
                           offsets[round], round, n, data, neq_model[n]));
        end
      end
    end

    capture_cadence_cases();
  endtask

  // -----------------------------------------------------------------------------------------------
  // Resets

  task automatic check_reset_values(string what);
    check_read(A_CTRL, CTRL_RESET, '1, {what, ": CTRL"});
    check_read(A_STATUS, 32'h0, '1, {what, ": STATUS"});
    check_read(A_IRQ_EN, 32'h0, '1, {what, ": IRQ_EN"});
    check_read(A_EST, 32'h0, '1, {what, ": EST"});
    check_read(A_EST_FLOOR, 32'h100, '1, {what, ": EST_FLOOR"});
    check_read(A_CAP_LAG, 32'h0, '1, {what, ": CAP_LAG"});
    check_read(A_CAP_POS, 32'h0, '1, {what, ": CAP_POS"});
    check_read(A_BLEND_POS, 32'h0, '1, {what, ": BLEND_POS"});
    check_read(A_CONFIG, config_expected, '1, {what, ": CONFIG"});
    for (int k = 0; k < K; k++) check_read(A_SOL + 16'(4 * k), 32'h0, '1, {what, ": SOL"});
    check_read(A_BLEND_GAIN, 32'h0, '1, {what, ": BLEND_GAIN"});
    if (irq !== 1'b0) fail({what, ": irq high"});
  endtask

  // Non-reset register contents, a capture armed, the estimator running and the predistorter on
  task automatic busy_state(bit estimator);
    write_solution(random_full_set());
    reg_write(A_BLEND_GAIN, 32'h0000_4321);
    reg_write(A_BLEND_POS, position(-5000, 7000));
    reg_write(A_CAP_LAG, 32'd77);
    reg_write(A_EST_FLOOR, 32'h0000_1234);
    model_floor = 32'h1234;
    write_ctrl(ctrl_word(ctrl_value[0], 0, 6, 1, 1, 2, 1));
    reg_write(A_CMD, CMD_CAPTURE);
    if (estimator) begin
      obs_parity = int'((core_edge + 1) % 2);
      set_estimator(1, 6, 1);
      obs_mode = OBS_LOAD;
    end
    reg_write(A_IRQ_EN, 32'h0000_0FFF);
  endtask

  // Access in the first APB cycle after the core-in-reset flag has passed its four stages
  task automatic first_access_after_core_reset(string what);
    logic [31:0] data;
    int response;
    repeat (3) @(posedge apb_pclk);
    apb_access(1'b0, A_CTRL, 32'h0, data, response);
    if (response != OKAY || data !== CTRL_RESET)
      fail($sformatf("%s: first access after the reset ended with response %0d, data %h", what, response, data));
  endtask

  task automatic transfer_under_reset(bit write, logic [15:0] address, logic [31:0] wdata, real delay_ns,
                                      int which, output logic [31:0] rdata, output int response);
    fork
      apb_access(write, address, wdata, rdata, response);
      begin
        @(posedge apb_pclk);
        #(APB_DRIVE_NS + delay_ns);
        case (which)
          0: core_reset_pulse(CORE_RESET_MIN_NS);
          1: apb_reset_pulse(APB_RESET_MIN_NS);
          default: both_reset_pulse(CORE_RESET_MIN_NS, APB_RESET_MIN_NS, real'(rand_range(0, 60)), rand32()[0]);
        endcase
      end
    join
  endtask

  // Reads from the rise of the core pin on. Transfers may end with PSLVERR while the core-in-reset flag
  // can still be set (up to the sixth apb_pclk edge after the rise). The first one that ends OKAY must
  // carry one of the expected words and take the wait states of an idle transfer.
  task automatic next_transfer_check(logic [15:0] address, logic [31:0] expected, logic [31:0] alternative,
                                     int waits_low, int waits_high, string what);
    logic [31:0] data;
    int response;
    for (int n = 0; n < 8; n++) begin
      apb_access(1'b0, address, 32'h0, data, response);
      if (response == OKAY) begin
        if (data !== expected && data !== alternative)
          fail($sformatf("%s: first read after the reset gave %h, expected %h", what, data, expected));
        if (apb_last_waits < waits_low || apb_last_waits > waits_high)
          fail($sformatf("%s: first read after the reset took %0d wait states, idle %0d to %0d", what, apb_last_waits,
                         waits_low, waits_high));
        return;
      end
      if (response != SLVERR) fail($sformatf("%s: read after the reset ended with response %0d", what, response));
      else if (apb_done_edge - core_rise_apb_edge >= 7)
        fail($sformatf("%s: read ending %0d apb_pclk edges after the rise ended with PSLVERR", what,
                       apb_done_edge - core_rise_apb_edge));
    end
    fail($sformatf("%s: no read after the reset ended OKAY", what));
  endtask

  // Core reset at minimum length at each core_clk step of one transfer. Reads ending OKAY must carry
  // the value from before the reset; a write ending with PSLVERR may have landed, but never after the
  // reset. The first transfer after the reset must be served normally.
  task automatic core_reset_sweep(bit write, bit grid, int steps, string what);
    logic [31:0] data;
    logic [31:0] wdata;
    int response;
    int point = 40;
    int counts [3] = '{0, 0, 0};
    int waits_low = 1000;
    int waits_high = 0;
    logic [15:0] address = grid ? grid_address(point, 3) : A_EST_FLOOR;

    // Wait states of an idle transfer to the same address
    for (int n = 0; n < 6; n++) begin
      reg_read(address, data);
      if (apb_last_waits < waits_low) waits_low = apb_last_waits;
      if (apb_last_waits > waits_high) waits_high = apb_last_waits;
    end

    for (int d = 0; d < steps; d++) begin
      logic [31:0] old_value = grid ? tb_grid[point * 8 + 3] : 32'h00AB_CDEF;
      if (!grid) reg_write(A_EST_FLOOR, old_value);
      wdata = rand32();
      transfer_under_reset(write, address, wdata, d * core_period, 0, data, response);
      counts[response]++;
      if (response == ABORTED) fail($sformatf("%s step %0d: transfer aborted", what, d));
      if (!write && response == OKAY && data !== old_value)
        fail($sformatf("%s step %0d: read ended OKAY with %h, expected %h", what, d, data, old_value));
      if (grid)
        next_transfer_check(address, old_value, write ? wdata : old_value, waits_low, waits_high,
                            $sformatf("%s step %0d", what, d));
      else
        next_transfer_check(address, 32'h100, 32'h100, waits_low, waits_high, $sformatf("%s step %0d", what, d));
      wait_core_ready();
      if (grid) begin
        reg_read(address, data);
        if (write && response == OKAY && data !== wdata)
          fail($sformatf("%s step %0d: write ended OKAY but the word is %h, written %h", what, d, data, wdata));
        if (data !== old_value && !(write && data === wdata))
          fail($sformatf("%s step %0d: word %h is neither old %h nor written %h", what, d, data, old_value, wdata));
        tb_grid[point * 8 + 3] = data;
      end else begin
        check_read(address, 32'h100, '1, $sformatf("%s step %0d: EST_FLOOR after the reset", what, d));
      end
    end
    note($sformatf("%s: %0d OKAY, %0d PSLVERR, idle wait states %0d to %0d", what, counts[OKAY], counts[SLVERR],
                   waits_low, waits_high));
    if (counts[SLVERR] == 0 || counts[OKAY] == 0) fail($sformatf("%s: the sweep did not cross the transfer", what));
  endtask

  // Grid words must be whole: old or blended
  task automatic check_grid_whole(logic [31:0] old_grid [GRID_WORDS], logic [31:0] new_grid [GRID_WORDS],
                                  bit every_word, string what);
    logic [31:0] data;
    int changed = 0;
    for (int n = 0; n < GRID_WORDS; n++) begin
      if (!every_word && old_grid[n] == new_grid[n]) continue;
      reg_read(A_GRID + 16'(4 * n), data);
      if (data !== old_grid[n] && data !== new_grid[n])
        fail($sformatf("%s: grid word %0d is %h, old %h, new %h", what, n, data, old_grid[n], new_grid[n]));
      if (data !== old_grid[n]) changed++;
      tb_grid[n] = data;
    end
    note($sformatf("%s: %0d words written back", what, changed));
  endtask

  task automatic write_grid_all();
    for (int n = 0; n < GRID_WORDS; n++) grid_write(n / 8, n % 8, rand32());
  endtask

  // Core reset timed against both clocks. The pin falls 0.5 ns after a core_clk edge, so r is the next
  // edge, and rises 3 ns after one. Neither pin edge may come within 0.2 ns of an apb_pclk edge, where
  // the flag stage that sees it would be a matter of simulator order.
  typedef struct {
    longint setup;
    longint done;
    int response;
  } probe_t;

  function automatic bit near_apb_edge(real at_ns);
    real offset = at_ns - apb_phase;
    offset = offset - 20.0 * $floor(offset / 20.0);
    return offset < 0.2 || offset > 19.8;
  endfunction

  function automatic longint first_valid_edge(longint at_edge, int parity);
    return at_edge + (((at_edge % 2) != parity) ? 1 : 0);
  endfunction

  task automatic reset_edge_table(int parity, int delay);
    probe_t probes [$];
    longint r = 0;
    longint s = 0;
    longint fall_apb = 0;
    longint rise_apb = 0;
    logic [31:0] data;
    int response;
    int start = -1;
    int stored = 0;
    int errors_seen = 0;
    int late_okay = 0;
    bit probing = 1'b1;
    real low_ns = CORE_RESET_MIN_NS + 3.0;

    // Marker words in cap_drive, then a capture of a full-rate stream
    for (int n = 0; n < 64; n++) reg_write(A_CAP_DRIVE + 16'(4 * n), 32'hC0DE_0000 | n);
    tx_parity = parity;
    tx_mode = TX_FULL;
    cycles(20);
    out_edges.delete();
    out_data.delete();
    out_x.delete();
    log_outputs = 1'b1;
    reg_write(A_CMD, CMD_CAPTURE);
    cycles(30 + rand_range(0, 20));
    while (near_apb_edge($realtime + core_period) || near_apb_edge($realtime + core_period + low_ns)) cycles(1);

    fork
      begin
        repeat (delay) @(posedge apb_pclk);
        while (probing) begin
          // Pause while the flag is surely set, and restart on the chosen phase after the rise
          if (fall_apb > 0 && rise_apb == 0 && apb_edge >= fall_apb + 8) begin
            wait (rise_apb > 0);
            while (apb_edge < rise_apb + delay) @(posedge apb_pclk);
          end
          apb_access(1'b0, A_CTRL, 32'h0, data, response);
          probes.push_back('{apb_setup_edge, apb_done_edge, response});
        end
      end
      begin
        cycles(1);
        r = core_edge + 1;
        fall_apb = apb_edge;
        core_reset_model();
        quiet_from = r + 7;
        quiet_until = r + 1000;
        core_rst_n = 1'b0;
        #(low_ns);
        core_rst_n = 1'b1;
        s = core_edge + 1;
        rise_apb = apb_edge;
        quiet_until = s + 3 + LATENCY;
        first_accept_seen = -1;
        watch_from_edge = s;
        hold_release();
        repeat (14) @(posedge apb_pclk);
        probing = 1'b0;
      end
    join
    wait_core_ready();
    cycles(LATENCY + 4);
    log_outputs = 1'b0;
    quiet_from = -1;
    quiet_until = -1;
    watch_from_edge = -1;

    // Exit: the first sample accepted is the first one presented at s + 3, or at s + 4 if late
    if (first_accept_seen != first_valid_edge(s + 3, parity) && first_accept_seen != first_valid_edge(s + 4, parity))
      fail($sformatf("first sample after the core reset accepted at s%s, expected s%s or s%s",
                     signed_text(first_accept_seen - s), signed_text(first_valid_edge(s + 3, parity) - s),
                     signed_text(first_valid_edge(s + 4, parity) - s)));

    // Flag: its fourth stage changes on the fourth apb_pclk edge after a pin edge, and the registered
    // response is sampled one edge later still. So transfers end OKAY up to the fifth edge after the
    // fall, with PSLVERR from the sixth edge after the fall to the fifth after the rise (a transfer set
    // up before the fall may still end OKAY), and OKAY again from the seventh. The sixth is allowed
    // either way for a synchronizer that resolves one edge late.
    foreach (probes[n]) begin
      longint after_fall = probes[n].done - fall_apb;
      longint after_rise = probes[n].done - rise_apb;
      string where = $sformatf("transfer set up at fall%s, ended at fall%s (rise%s) with response %0d",
                               signed_text(probes[n].setup - fall_apb), signed_text(after_fall),
                               signed_text(after_rise), probes[n].response);
      note(where);
      if (probes[n].response == SLVERR) errors_seen++;
      if (after_rise >= 6 && probes[n].response == OKAY) late_okay++;
      if (after_fall <= 5) begin
        if (probes[n].response != OKAY) fail({"core reset flag set early: ", where});
      end else if (after_rise <= 5) begin
        if (probes[n].response != SLVERR && !(probes[n].response == OKAY && probes[n].setup <= fall_apb))
          fail({"core reset flag not set: ", where});
      end else if (after_rise >= 7) begin
        if (probes[n].response != OKAY) fail({"core reset flag still set: ", where});
      end
    end
    if (errors_seen == 0 || late_okay == 0)
      fail($sformatf("core reset flag probes: %0d PSLVERR, %0d OKAY after the rise", errors_seen, late_okay));

    // Memory enables off by r + 3: no drive sample sampled after r + 3 is stored, the rest keep the markers
    reg_read(A_CAP_DRIVE, data);
    foreach (out_data[n])
      if (out_data[n] == data) begin
        start = n;
        break;
      end
    if (start < 0) fail("core reset during a capture: cap_drive[0] is no output");
    else begin
      for (int n = 0; n < 64; n++) begin
        reg_read(A_CAP_DRIVE + 16'(4 * n), data);
        if (n == stored && start + n < out_data.size() && data === out_data[start + n]) stored++;
        else if (data !== (32'hC0DE_0000 | n))
          fail($sformatf("core reset during a capture: cap_drive[%0d] %h is neither stored nor the marker", n, data));
      end
      note($sformatf("core reset during a capture: %0d rows stored, last sampled at r%s", stored,
                     signed_text(out_edges[start + stored - 1] - r)));
      if (stored == 0 || stored == 64) fail($sformatf("core reset during a capture: %0d rows stored", stored));
      else if (out_edges[start + stored - 1] > r + 3)
        fail($sformatf("core reset during a capture: a drive sample sampled at r%s was stored",
                       signed_text(out_edges[start + stored - 1] - r)));
    end
    note($sformatf("core reset edges: r %0d, s %0d, first sample s%s, %0d probes", r, s, signed_text(first_accept_seen - s),
                   probes.size()));
    tx_stop();
  endtask

  // APB reset released under a transfer whose setup phase fell inside it. The core pin is held low by
  // the caller, so the bridge ends the transfer with PSLVERR without going to the core and the edge of
  // PREADY depends on the APB side alone. The pin rises between apb_pclk edges, release_ns after one.
  task automatic apb_release_under_core_reset(int ready_offset, real release_ns, string what);
    longint first_high;
    longint ready_edge = -1;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_presetn = 1'b0;

    // Setup and access phases inside the reset
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = A_CTRL;
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    repeat (6) @(posedge apb_pclk);
    #(release_ns);
    apb_presetn = 1'b1;
    first_high = apb_edge + 1;

    for (int n = 0; n < 12 && ready_edge < 0; n++) begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) begin
        ready_edge = apb_edge + 1;
        if (apb_pslverr !== 1'b1) fail($sformatf("%s: transfer ended without PSLVERR", what));
      end
    end
    @(posedge apb_pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    if (ready_edge < 0)
      fail($sformatf("%s: no PREADY within 12 apb_pclk edges of the release", what));
    else if (ready_edge - first_high != ready_offset)
      fail($sformatf("%s: PREADY first sampled high %0d edges after the first edge that saw the pin high, expected %0d",
                     what, ready_edge - first_high, ready_offset));
    else
      note($sformatf("%s: PREADY at the release edge +%0d", what, ready_offset));
  endtask

  // In test mode the internal reset is taken to follow the pin directly. An output may still be sampled
  // valid at r, the first edge that sees the pin low, and never after it, and the first sample presented
  // at s, the first edge that sees the pin high, must be accepted.
  task automatic test_mode_fall(real low_ns);
    cycles(1);
    core_reset_model();
    quiet_from = core_edge + 2;
    quiet_until = core_edge + 100000;
    core_rst_n = 1'b0;
    #(low_ns);
  endtask

  task automatic test_mode_release(int parity, string what);
    longint s;
    @(posedge core_clk);
    #(3.0);
    core_rst_n = 1'b1;
    s = core_edge + 1;
    quiet_until = s + LATENCY;
    first_accept_seen = -1;
    watch_from_edge = s;
    hold_release();
    wait_core_ready();
    cycles(LATENCY + 4);
    quiet_from = -1;
    quiet_until = -1;
    watch_from_edge = -1;
    if (first_accept_seen != first_valid_edge(s, parity))
      fail($sformatf("%s: first sample accepted at s%s, expected s%s", what, signed_text(first_accept_seen - s),
                     signed_text(first_valid_edge(s, parity) - s)));
    else
      note($sformatf("%s: first sample accepted at s%s", what, signed_text(first_accept_seen - s)));
  endtask

  task automatic run_test_mode();
    logic [31:0] words [12];
    int point = 60;

    // Enter with both pins low
    tx_stop();
    core_reset_model();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    test_mode = 1'b1;
    repeat (4) @(posedge apb_pclk);
    apb_release_under_core_reset(2, 5.0, "test mode, APB reset released with the core in reset");
    apb_release_under_core_reset(2, 15.0, "test mode, APB reset released with the core in reset");
    tx_parity = 0;
    tx_mode = TX_FULL;
    cycles(6);
    test_mode_release(0, "test mode, core reset released");
    tx_stop();
    check_reset_values("test mode");

    // Grid, capture memories and normal-equation memory
    write_point(point, random_full_set());
    check_point(point, "grid word in test mode");
    foreach (words[n]) words[n] = rand32();
    for (int n = 0; n < 4; n++) begin
      reg_write(A_CAP_DRIVE + 16'(4 * n), words[n]);
      reg_write(A_CAP_FWD + 16'(4 * n), words[4 + n]);
      reg_write(A_CAP_REV + 16'(4 * n), words[8 + n]);
    end
    for (int n = 0; n < 4; n++) begin
      check_read(A_CAP_DRIVE + 16'(4 * n), words[n], '1, "cap_drive in test mode");
      check_read(A_CAP_FWD + 16'(4 * n), words[4 + n], 32'h00FF_FFFF, "cap_fwd in test mode");
      check_read(A_CAP_REV + 16'(4 * n), words[8 + n], 32'h00FF_FFFF, "cap_rev in test mode");
    end

    // Predistorter with an interpolated set
    write_point(40, random_set());
    set_fpd(1);
    interpolate_now();
    tx_parity = 1;
    tx_mode = TX_FULL;
    strobe_soon();
    cycles(40);

    // Core reset from the pin in mid-traffic; memories keep their words
    test_mode_fall(CORE_RESET_MIN_NS);
    test_mode_release(1, "test mode, core reset in mid-traffic");
    tx_stop();
    check_reset_values("test mode, after a core reset");
    check_point(point, "grid word after a core reset in test mode");
    check_point(40, "grid word after a core reset in test mode");
    for (int n = 0; n < 4; n++)
      check_read(A_CAP_DRIVE + 16'(4 * n), words[n], '1, "cap_drive after a core reset in test mode");

    // Identity set after the reset
    set_fpd(1);
    tx_mode = TX_FULL;
    strobe_soon();
    cycles(30);
    tx_stop();

    // Leave with both pins low
    core_reset_model();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    test_mode = 1'b0;
    repeat (8) @(posedge apb_pclk);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    hold_release();
    wait_core_ready();
    check_reset_values("after test mode");
  endtask

  // reset_core: core reset alone in mid-traffic, in each cycle of a transfer, during a write-back and
  // during a held write
  task automatic run_reset_core();
    logic [31:0] old_grid [GRID_WORDS];
    logic [31:0] data;
    int response;
    coef_set_t solution;
    logic [31:0] blend_position = position(-9000, 11000);

    write_grid_all();
    set_fpd(1);
    interpolate_now();
    strobe_soon();

    // Mid-traffic, with the first sample and the first access right after the reset
    for (int parity = 0; parity < 2; parity++) begin
      tx_parity = parity;
      tx_mode = TX_FULL;
      busy_state(1'b1);
      cycles(300 + rand_range(0, 40));

      // The pin falls 0.5 ns after edge e and rises 0.1 ns before e + 30 (s), so the last edge in
      // reset is s + 2, or s + 3 if the synchronizer resolves late. The pairs fall on s + 2 in one
      // round and on s + 3 in the other, where a coupler register that went on sampling through the
      // reset would leave an unpaired sample and OBS_UNPAIRED behind.
      if ((core_edge + 32 + parity) % 2 != obs_parity) cycles(1);
      first_accept_seen = -1;
      watch_from_edge = -1;
      core_reset_pulse(CORE_RESET_MIN_NS);
      watch_from_edge = core_release_edge;
      first_access_after_core_reset("core reset in mid-traffic");
      wait_core_ready();
      cycles(20);
      if (first_accept_seen < core_release_edge + 2 || first_accept_seen > core_release_edge + 5)
        fail($sformatf("first sample after the core reset accepted %0d edges after the release edge",
                       first_accept_seen - core_release_edge));
      else
        note($sformatf("first sample after the core reset accepted %0d edges after the release edge",
                       first_accept_seen - core_release_edge));
      obs_mode = OBS_OFF;
      check_reset_values("core reset in mid-traffic");
      for (int point = 39; point <= 41; point++) check_point(point, "grid after a core reset");

      // Shadow and active sets are the identity set again
      tx_stop();
      set_fpd(1);
      tx_mode = TX_FULL;
      strobe_soon();
      cycles(60);
      tx_stop();
    end
    watch_from_edge = -1;

    // Edge table of a core reset, on both sample parities and with the flag probes on four phases
    for (int round = 0; round < 4; round++) reset_edge_table(round % 2, round);

    // Each core_clk cycle of a transfer
    tx_mode = TX_FULL;
    core_reset_sweep(1'b0, 1'b1, 34, "core reset during a grid read");
    core_reset_sweep(1'b1, 1'b1, 34, "core reset during a grid write");
    core_reset_sweep(1'b0, 1'b0, 34, "core reset during a register read");
    core_reset_sweep(1'b1, 1'b0, 34, "core reset during a register write");

    // During a write-back: every word whole, old or new
    for (int d = 0; d < 24; d++) begin
      logic [31:0] new_grid [GRID_WORDS];
      solution = random_full_set();
      write_solution(solution);
      reg_write(A_BLEND_GAIN, 32'h0000_9000);
      reg_write(A_BLEND_POS, blend_position);
      old_grid = tb_grid;
      new_grid = tb_grid;
      void'(blend_ref(new_grid, solution, 16'h9000, blend_position, rounding_revision));
      transfer_under_reset(1'b1, A_CMD, CMD_BLEND, 5 * core_period + 2 * d * core_period, 0, data, response);
      wait_core_ready();
      check_grid_whole(old_grid, new_grid, d % 8 == 3, $sformatf("core reset during a write-back, step %0d", d));
    end

    // Held write behind a write-back, core reset while it waits; no late landing afterwards
    for (int d = 0; d < 8; d++) begin
      logic [31:0] new_grid [GRID_WORDS];
      logic [31:0] wdata = rand32();
      int index = corner_point(cell_of(blend_position), 0) * 8 + 1;
      solution = random_full_set();
      write_solution(solution);
      reg_write(A_BLEND_GAIN, 32'h0000_9000);
      reg_write(A_BLEND_POS, blend_position);
      old_grid = tb_grid;
      new_grid = tb_grid;
      void'(blend_ref(new_grid, solution, 16'h9000, blend_position, rounding_revision));
      reg_write(A_CMD, CMD_BLEND);
      transfer_under_reset(1'b1, A_GRID + 16'(4 * index), wdata, (3 + 2 * d) * core_period, 0, data, response);
      wait_core_ready();
      reg_read(A_GRID + 16'(4 * index), data);
      if (data !== old_grid[index] && data !== new_grid[index] && data !== wdata)
        fail($sformatf("held write under reset: word %h is none of %h, %h, %h", data, old_grid[index],
                       new_grid[index], wdata));
      new_grid[index] = wdata;
      old_grid[index] = data;
      check_grid_whole(old_grid, new_grid, 1'b0, "held write under reset");
      wdata = rand32();
      grid_write(index / 8, index % 8, wdata);
      cycles(200);
      check_read(A_GRID + 16'(4 * index), wdata, '1, "word written after a held write under reset");
    end
    tx_stop();
  endtask

  // reset_apb: APB reset alone in mid-traffic and in each cycle of a held transfer
  task automatic run_reset_apb();
    logic [31:0] data;
    int response;
    coef_set_t solution;
    logic [31:0] blend_position = position(2000, 2000);
    logic [31:0] ctrl_expected;
    est_event_t event_record;

    fill_points(4, 5, 4, 5);
    set_fpd(1);
    interpolate_now();
    strobe_soon();
    tx_parity = 1;
    tx_mode = TX_FULL;
    busy_state(1'b1);
    ctrl_expected = ctrl_value;

    // Mid-traffic: core state and streams carry on
    for (int n = 0; n < 6; n++) begin
      transfer_under_reset(1'b0, A_IRQ_EN, 32'h0, real'(rand_range(0, 200)), 1, data, response);
      repeat (1) @(posedge apb_pclk);
      apb_access(1'b0, A_CTRL, 32'h0, data, response);
      if (response != OKAY || data !== ctrl_expected)
        fail($sformatf("first access after an APB reset: response %0d, data %h, expected %h", response, data,
                       ctrl_expected));
      check_read(A_IRQ_EN, 32'h0000_0FFF, '1, "IRQ_EN after an APB reset");
      check_read(A_EST_FLOOR, 32'h0000_1234, '1, "EST_FLOOR after an APB reset");
      check_status_bit(S_CAP_BUSY, 1'b1, "capture still armed after an APB reset");
      cycles(rand_range(50, 150));
    end

    // APB reset in steps of 1 ns across the rise of a register request, so that in some step the core
    // sees the request for one cycle only and must drop it
    for (int n = 0; n < 25; n++) begin
      transfer_under_reset(1'b0, A_IRQ_EN, 32'h0, 16.0 + n, 1, data, response);
      if (response == OKAY && data !== 32'h0000_0FFF)
        fail($sformatf("step %0d: read under an APB reset ended OKAY with %h", n, data));
      repeat (1) @(posedge apb_pclk);
      apb_access(1'b0, A_CTRL, 32'h0, data, response);
      if (response != OKAY || data !== ctrl_expected)
        fail($sformatf("step %0d: first access after an APB reset at the request: response %0d, data %h, expected %h",
                       n, response, data, ctrl_expected));
    end
    check_read(A_IRQ_EN, 32'h0000_0FFF, '1, "IRQ_EN after APB resets at the request");
    wait_estimate(event_record);
    wait_edge(event_record.issue + 2);
    check_estimate("estimator across APB resets");
    obs_mode = OBS_OFF;
    set_estimator(0, 6, 1);
    reg_write(A_CMD, CMD_ABORT);
    ctrl_expected = ctrl_value;

    // Held grid read and write behind a write-back, APB reset at each core_clk step of the transfer.
    // The first access after the release must be served on its own, never with the held word.
    for (int d = 0; d < 40; d++) begin
      logic [31:0] new_grid [GRID_WORDS];
      bit write = d % 2;
      int index = corner_point(cell_of(blend_position), 3) * 8 + 2;
      logic [31:0] wdata = rand32();
      solution = random_full_set();
      write_solution(solution);
      reg_write(A_BLEND_GAIN, 32'h0000_7000);
      reg_write(A_BLEND_POS, blend_position);
      new_grid = tb_grid;
      void'(blend_ref(new_grid, solution, 16'h7000, blend_position, rounding_revision));
      reg_write(A_CMD, CMD_BLEND);
      transfer_under_reset(write, A_GRID + 16'(4 * index), wdata, d * core_period, 1, data, response);
      if (response == OKAY && !write && data !== new_grid[index])
        fail($sformatf("held read ended OKAY with %h, expected %h", data, new_grid[index]));
      repeat (1) @(posedge apb_pclk);
      apb_access(1'b0, A_CTRL, 32'h0, data, response);
      if (response != OKAY || data !== ctrl_expected)
        fail($sformatf("step %0d: first access after an APB reset: response %0d, data %h, expected %h", d,
                       response, data, ctrl_expected));
      wait_grid_idle();
      reg_read(A_GRID + 16'(4 * index), data);
      if (data !== new_grid[index] && !(write && data === wdata))
        fail($sformatf("step %0d: word %h is neither written back %h nor written %h", d, data, new_grid[index], wdata));
      new_grid[index] = data;
      tb_grid = new_grid;
      check_cells('{blend_position}, "grid after a held transfer under APB reset");
    end
    tx_stop();

    // Release edge with the core in reset, four phases of the pin against apb_pclk
    core_reset_model();
    core_rst_n = 1'b0;
    repeat (8) @(posedge apb_pclk);
    for (int round = 0; round < 4; round++)
      apb_release_under_core_reset(4, 3.0 + 4.0 * round, "APB reset released with the core in reset");
    core_rst_n = 1'b1;
    hold_release();
    wait_core_ready();
    check_reset_values("APB reset released with the core in reset");
  endtask

  // reset_both: both resets at minimum length from random states, in either order and together
  task automatic run_reset_both();
    logic [31:0] data;
    int response;
    fill_points(3, 5, 3, 5);
    for (int n = 0; n < 14; n++) begin
      logic [31:0] wdata = rand32();
      int point = rand_range(30, 50);
      int k = rand_range(0, 7);
      logic [31:0] old_value = tb_grid[point * 8 + k];
      bit grid_known_before = grid_known[point * 8 + k];
      tx_mode = TX_RANDOM;
      tx_gap_percent = 30;
      if (n % 3 != 0) busy_state(n % 2);
      if (n % 4 == 1) reg_write(A_CMD, CMD_INTERPOLATE);
      cycles(rand_range(0, 200));

      // Random samples leave the pipeline partly full; one sample every second cycle across the
      // reset keeps the acceptance rule independent of the edge at which the core restarts
      tx_mode = TX_FULL;
      transfer_under_reset(1'b1, grid_address(point, k), wdata, real'(rand_range(0, 250)), 2, data, response);
      wait_core_ready();
      repeat (2) @(posedge apb_pclk);
      obs_mode = OBS_OFF;
      tx_stop();
      clear_status();
      check_reset_values($sformatf("both resets, round %0d", n));
      reg_read(grid_address(point, k), data);
      if (grid_known_before && data !== old_value && data !== wdata)
        fail($sformatf("round %0d: grid word %h is neither old %h nor written %h", n, data, old_value, wdata));
      tb_grid[point * 8 + k] = data;
      grid_known[point * 8 + k] = 1'b1;
      tx_stop();
    end

    run_test_mode();
  endtask

  // -----------------------------------------------------------------------------------------------
  // Dispatcher

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "apb": run_apb();
      "streams": run_streams();
      "swap": run_swap();
      "est": run_est();
      "interp": run_interp();
      "race": run_race();
      "blend": run_blend();
      "capture": run_capture();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
