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

  // Edge times of both clocks in ps, measured once, so that planned edges compare exactly at any ratio
  longint core_ref = -1;
  longint core_ref_ps = 0;
  longint core_step_ps = 0;
  longint apb_ref = -1;
  longint apb_ref_ps = 0;
  longint apb_step_ps = 0;

  function automatic longint to_ps(real ns);
    return longint'(ns * 1000.0);
  endfunction

  task automatic measure_clocks();
    if (core_ref >= 0) return;
    cycles(1);
    core_ref = core_edge;
    core_ref_ps = to_ps($realtime - TEST_NS);
    cycles(100);
    core_step_ps = (to_ps($realtime - TEST_NS) - core_ref_ps) / 100;
    @(posedge apb_pclk);
    #(1.0);
    apb_ref = apb_edge;
    apb_ref_ps = to_ps($realtime - 1.0);
    repeat (10) @(posedge apb_pclk);
    #(1.0);
    apb_step_ps = (to_ps($realtime - 1.0) - apb_ref_ps) / 10;
  endtask

  function automatic longint apb_edge_ps(longint apb_index);
    return apb_ref_ps + (apb_index - apb_ref) * apb_step_ps;
  endfunction

  function automatic longint core_edge_ps(longint edge_index);
    return core_ref_ps + (edge_index - core_ref) * core_step_ps;
  endfunction

  // Last core_clk edge at or before a time, and the first one strictly after it
  function automatic longint core_edge_at(longint at_ps);
    return core_ref + (at_ps - core_ref_ps) / core_step_ps;
  endfunction

  function automatic longint core_edge_after_ps(longint at_ps);
    return core_edge_at(at_ps) + 1;
  endfunction

  // Returns right after apb_pclk edge apb_index - 1, so that a transfer requested now sets up at apb_index
  task automatic wait_apb_setup(longint apb_index, string what);
    while (apb_edge + 1 < apb_index) begin
      @(posedge apb_pclk);
      #(1.0);
    end
    if (apb_edge + 1 != apb_index)
      fail($sformatf("bench error: %s planned for apb_pclk edge %0d, requested after edge %0d", what, apb_index,
                     apb_edge));
  endtask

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
  // Windows of a deeper capture. The 4 KB windows reach every row, and the released 1 KB windows reach
  // rows 0 to 255 of the same memories.

  logic [15:0] deep_unmapped_addresses [] = '{16'h7000, 16'h7400, 16'h7FFC, 16'hC000};
  string capture_names [3] = '{"cap_drive", "cap_fwd", "cap_rev"};

  // Rows below 256, and rows 256, 512 and 768 above each, which a decode that dropped the high row
  // bits would fold onto it
  int deep_low_rows [4] = '{2, 3, 130, 254};
  logic [31:0] deep_words [int];

  function automatic int deep_key(int memory, int row);
    return memory * 65536 + row;
  endfunction

  function automatic logic [31:0] capture_mask(int memory);
    return (memory == 0) ? 32'hFFFF_FFFF : 32'h00FF_FFFF;
  endfunction

  task automatic deep_window_words(string what);
    foreach (deep_words[key]) begin
      int memory = key / 65536;
      int row = key % 65536;
      check_read(cap_address(memory, row), deep_words[key], '1, $sformatf("%s[%0d] %s", capture_names[memory], row, what));
      if (row < 256)
        check_read(released_cap_address(memory, row), deep_words[key], '1,
                   $sformatf("%s[%0d] in its 1 KB window %s", capture_names[memory], row, what));
    end
  endtask

  task automatic deep_window_check();
    for (int memory = 0; memory < 3; memory++) begin
      foreach (deep_low_rows[n]) begin
        int row = deep_low_rows[n];
        logic [31:0] value = rand32();
        reg_write(released_cap_address(memory, row), value);
        check_read(cap_address(memory, row), value & capture_mask(memory), '1,
                   $sformatf("%s[%0d] written in its 1 KB window", capture_names[memory], row));
        value = rand32();
        reg_write(cap_address(memory, row), value);
        check_read(released_cap_address(memory, row), value & capture_mask(memory), '1,
                   $sformatf("%s[%0d] written in its 4 KB window", capture_names[memory], row));
        deep_words[deep_key(memory, row)] = value & capture_mask(memory);
      end
      foreach (deep_low_rows[n])
        for (int row = deep_low_rows[n] + 256; row < cap_depth; row += 256) begin
          logic [31:0] value = rand32();
          reg_write(cap_address(memory, row), value);
          deep_words[deep_key(memory, row)] = value & capture_mask(memory);
        end
      begin
        logic [31:0] value = rand32();
        reg_write(cap_address(memory, cap_depth - 1), value);
        deep_words[deep_key(memory, cap_depth - 1)] = value & capture_mask(memory);
      end
    end
    deep_window_words("after writes in both windows");

    // Words off the word grid in the 4 KB windows
    for (int memory = 0; memory < 3; memory++)
      for (int offset = 1; offset < 4; offset++) begin
        expect_slverr(1'b1, cap_address(memory, cap_depth - 1) + 16'(offset), ~deep_words[deep_key(memory, cap_depth - 1)]);
        expect_slverr(1'b0, cap_address(memory, 130) + 16'(offset));
      end
    deep_window_words("after misaligned accesses");
  endtask

  // Every deep window refuses reads and writes, which must leave the words alone
  task automatic deep_window_refusal();
    for (int memory = 0; memory < 3; memory++) begin
      expect_slverr(1'b0, cap_address(memory, cap_depth - 1));
      expect_slverr(1'b1, cap_address(memory, cap_depth - 1), 32'h0);
      expect_slverr(1'b1, cap_address(memory, 130), 32'h0);
      expect_slverr(1'b0, cap_address(memory, 258));
    end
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

    // PSLVERR: unmapped addresses and grid points past 80. A deeper capture maps 0x4000 to 0x6FFC, and
    // everything from 0x7000 up stays unmapped.
    foreach (unmapped_addresses[n]) begin
      logic [15:0] address = (cap_depth > 256 && unmapped_addresses[n] == 16'h4000) ? 16'h7000 : unmapped_addresses[n];
      expect_slverr(1'b0, address);
      expect_slverr(1'b1, address, 32'hDEAD_BEEF);
    end
    if (cap_depth > 256)
      foreach (deep_unmapped_addresses[n]) begin
        expect_slverr(1'b0, deep_unmapped_addresses[n]);
        expect_slverr(1'b1, deep_unmapped_addresses[n], 32'hDEAD_BEEF);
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
    if (cap_depth > 256) deep_window_check();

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
    if (cap_depth > 256) deep_window_refusal();
    check_read(A_NEQ + 16'h1FC, 32'h7654_3210, '1, "NEQ while capture armed");
    reg_write(A_CMD, CMD_ABORT);
    check_status_bit(S_CAP_BUSY, 1'b0, "CAP_BUSY after abort");
    check_read(A_CAP_DRIVE + 16'h3FC, 32'hA5A5_0001, '1, "cap_drive[255] after refused write");
    check_read(A_CAP_REV + 16'h004, 32'h0012_3456, '1, "cap_rev[1] after refused write");
    if (cap_depth > 256) deep_window_words("after refused accesses while a capture was armed");
    write_ctrl(CTRL_RESET);

    // NEQ refused while a correlation runs
    reg_write(A_CMD, CMD_CORRELATE);
    read_status(status);
    if (status[S_CORR_BUSY] !== 1'b1) fail("CORR_BUSY not set after CORRELATE");
    expect_slverr(1'b0, A_NEQ + 16'h1FC);
    expect_slverr(1'b1, A_NEQ, 32'h0);
    expect_slverr(1'b0, A_CAP_FWD);
    if (cap_depth > 256) deep_window_refusal();
    wait_status_bit(S_CORR_DONE, 1'b1, 2000);
    check_status_bit(S_CORR_BUSY, 1'b0, "CORR_BUSY after the correlation");
    if (cap_depth > 256) deep_window_words("after refused accesses while a correlation ran");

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

  // First sample accepted at or after an edge, with samples on the edges of tx_parity
  function automatic longint first_sample_at(longint at_edge);
    return at_edge + longint'((at_edge % 2) != tx_parity);
  endfunction

  // FPD_EN written around a strobe at f, with the setup phase swept from about 22 edges before f to
  // a few edges after it. A second strobe at f2 takes every write that f missed. The frame-enable
  // revision must switch at the first sample from f + 2 or from f2 + 2, as the write's setup and
  // end against f allow; the others must switch within the transfer. The steps alternate the parity
  // of f against the samples.
  task automatic enable_write_sweep();
    int verdicts [3] = '{0, 0, 0};
    int outcomes [2] = '{0, 0};
    real switch_min_ns = 1.0e9;
    real switch_max_ns = -1.0e9;
    for (int d = 0; d < 26; d++) begin
      bit enable = !ctrl_value[0];
      longint start = core_edge + 4;
      longint f = start + 22;
      longint f2;
      int verdict;
      if (f % 2 != d % 2) f++;
      f2 = f + 30;
      strobe_at(f);
      strobe_at(f2);
      if (frame_enable_revision) enable_change(f + 2, f2 + 2, enable);
      first_new_edge = -1;
      wait_edge(start + d);
      set_fpd_running(enable);
      wait_edge(f2 + LATENCY + 4);
      verdict = write_seen(apb_setup_ns, apb_end_ns, strobe_ns[f]);
      verdicts[verdict]++;
      if (frame_enable_revision) begin
        longint at_f = first_sample_at(f + 2);
        longint at_f2 = first_sample_at(f2 + 2);
        if (first_new_edge != at_f && first_new_edge != at_f2)
          fail($sformatf("FPD_EN %0b written from %.1f to %.1f ns, strobes at %0d and %0d: first sample with the new enable accepted at %0d, expected %0d or %0d",
                         enable, apb_setup_ns, apb_end_ns, f, f2, first_new_edge, at_f, at_f2));
        else begin
          int outcome = (first_new_edge == at_f) ? SEEN : NOT_SEEN;
          outcomes[outcome]++;
          if (verdict != EITHER && outcome != verdict)
            fail($sformatf("FPD_EN %0b written from %.1f to %.1f ns, strobe at %0d (%.1f ns): %s, expected %s",
                           enable, apb_setup_ns, apb_end_ns, f, strobe_ns[f],
                           (outcome == SEEN) ? "taken by that strobe" : "left for the next strobe",
                           (verdict == SEEN) ? "taken by it" : "left for the next"));
        end
      end else if (enable_switch_edge >= 0) begin
        if (enable_switch_ns - apb_setup_ns < switch_min_ns) switch_min_ns = enable_switch_ns - apb_setup_ns;
        if (enable_switch_ns - apb_setup_ns > switch_max_ns) switch_max_ns = enable_switch_ns - apb_setup_ns;
      end
    end
    if (frame_enable_revision)
      note($sformatf("FPD_EN against a strobe: %0d writes ended before it, %0d started after it, %0d in between; %0d taken by it, %0d by the next",
                     verdicts[SEEN], verdicts[NOT_SEEN], verdicts[EITHER], outcomes[SEEN], outcomes[NOT_SEEN]));
    else
      note($sformatf("FPD_EN at once: first sample with the new value accepted %.1f to %.1f ns after the setup phase started",
                     switch_min_ns, switch_max_ns));
    if (verdicts[SEEN] == 0 || verdicts[NOT_SEEN] == 0)
      fail("bench error: the FPD_EN sweep missed the writes that end before the strobe or start after it");
  endtask

  // FPD_EN written before a strobe at i + 3 that finds the interpolation running. In the frame-enable
  // revision the enable switches with the held load, from c + 1, and not from f + 2; in the others it
  // switches during the write. Switched off with the estimate issued on an even edge, then on with
  // one on an odd edge, so c + 1 falls on a sample once and between two samples once.
  task automatic enable_held_load();
    est_event_t event_record;
    for (int n = 0; n < 2; n++) begin
      longint issue;
      longint f;
      longint first;
      queue_window_on(n, n ? -250 : 350, n ? 300 : -150);
      wait_estimate(event_record);
      issue = event_record.issue;
      f = issue + 3;
      strobe_at(f);
      set_fpd_running(n == 1);
      plan_strobe(f);
      wait_edge(issue + 8);
      first_new_edge = -1;
      wait_edge(issue + INTERP_CYCLES + LATENCY + 8);
      if (write_seen(apb_setup_ns, apb_end_ns, strobe_ns[f]) != SEEN)
        fail($sformatf("bench error: FPD_EN write ended at %.1f ns, after the strobe at %0d (%.1f ns)", apb_end_ns,
                       f, strobe_ns[f]));
      first = first_sample_at(issue + INTERP_CYCLES + 1);
      if ((frame_enable_revision || ctrl_value[0]) && first_new_edge != first)
        fail($sformatf("held load with FPD_EN %0b: first sample with the new set and enable accepted at %0d, expected %0d (estimate at %0d, strobe at %0d)",
                       ctrl_value[0], first_new_edge, first, issue, f));
    end
  endtask

  function automatic logic [31:0] large_tx();
    return {16'(rand_range(4000, 24000) * (rand_range(0, 1) ? 1 : -1)),
            16'(rand_range(4000, 24000) * (rand_range(0, 1) ? 1 : -1))};
  endfunction

  // FPD_EN written so that the transfer ends in each core cycle from a held strobe at f = i to its load at
  // c = i + 10 and on until the setup phase starts after c. The write keeps its apb_pclk edge and the
  // window of pairs moves, so the steps reach every cycle at any ratio of the clocks. The frame-enable
  // revision must switch at the first sample from c + 1 or from f2 + 2, as the write against edge c
  // allows; the others must switch within the transfer.
  task automatic enable_window_sweep();
    longint loads [2][2] = '{'{350, -150}, '{-250, 300}};
    longint transfer_ps;
    int last;
    int steps = 0;
    int missing = 0;
    int verdicts [3] = '{0, 0, 0};
    int outcomes [2] = '{0, 0};
    int ends [$];
    bit covered [];
    string text = "";
    real switch_min_ns = 1.0e9;
    real switch_max_ns = -1.0e9;

    measure_clocks();

    // First transfer time
    write_ctrl(ctrl_value);
    transfer_ps = to_ps(apb_end_ns) - to_ps(apb_setup_ns);
    last = INTERP_CYCLES + int'((transfer_ps + core_step_ps - 1) / core_step_ps) + 1;
    covered = new[last + 1];

    while (steps < 3 * (last + 1)) begin
      int target = -1;
      bit enable = !ctrl_value[0];
      longint setup_edge = apb_edge + 4;
      longint end_ps;
      longint issue;
      longint f;
      longint c;
      longint f2;
      longint setup_ps;
      longint c_ps;
      int offset;
      int verdict;
      foreach (covered[n]) if (!covered[n] && target < 0) target = n;
      if (target < 0) break;

      // Setup edge far enough ahead for the window of pairs
      forever begin
        end_ps = apb_edge_ps(setup_edge) + transfer_ps;
        issue = core_edge_at(end_ps) - target;
        if (issue - EST_ISSUE_DELAY - 127 > core_edge + 1) break;
        setup_edge++;
      end
      f = issue;
      c = issue + INTERP_CYCLES;
      f2 = issue + last + 8;
      strobe_at(f);
      strobe_at(f2);
      repeat (150) tx_data_queue.push_back(large_tx());
      first_new_edge = -1;
      wait_edge(issue - EST_ISSUE_DELAY - 127);
      queue_window_load(64, loads[steps % 2][0], loads[steps % 2][1]);

      // The changes are noted when the window closes, while the write may still be under way
      fork
        begin
          wait_apb_setup(setup_edge, "FPD_EN write");
          set_fpd_running(enable);
        end
        begin
          wait_edge(issue - EST_ISSUE_DELAY + 1);
          if (est_events.size() == 0 || est_events[$].issue != issue)
            fail($sformatf("bench error: window sweep estimate planned at %0d, issued at %0d", issue,
                           (est_events.size() > 0) ? est_events[$].issue : -1));
          if (ctrl_value[0] == enable) fail("bench error: FPD_EN written before the held load was noted");
          plan_strobe(f);
          if (frame_enable_revision) enable_change(c + 1, f2 + 2, enable);
        end
      join
      wait_edge(f2 + LATENCY + 4);
      steps++;

      setup_ps = to_ps(apb_setup_ns);
      end_ps = to_ps(apb_end_ns);
      transfer_ps = end_ps - setup_ps;
      c_ps = to_ps(strobe_ns[f]) + INTERP_CYCLES * core_step_ps;
      offset = (end_ps < to_ps(strobe_ns[f])) ? -1 : int'((end_ps - to_ps(strobe_ns[f])) / core_step_ps);
      if (offset >= 0 && offset <= last) covered[offset] = 1'b1;
      ends.push_back(offset);
      verdict = write_seen(real'(setup_ps), real'(end_ps), real'(c_ps));
      verdicts[verdict]++;
      if (write_seen(apb_setup_ns, apb_end_ns, strobe_ns[f2]) != SEEN)
        fail($sformatf("bench error: FPD_EN write ended at %.3f ns, after the second strobe at %0d", apb_end_ns, f2));

      if (frame_enable_revision) begin
        longint at_c = first_sample_at(c + 1);
        longint at_f2 = first_sample_at(f2 + 2);
        if (first_new_edge != at_c && first_new_edge != at_f2)
          fail($sformatf("FPD_EN %0b written from %.3f to %.3f ns, strobe at %0d held until %0d, next strobe at %0d: first sample with the new enable accepted at %0d, expected %0d or %0d",
                         enable, apb_setup_ns, apb_end_ns, f, c, f2, first_new_edge, at_c, at_f2));
        else begin
          int outcome = (first_new_edge == at_c) ? SEEN : NOT_SEEN;
          outcomes[outcome]++;
          if (verdict != EITHER && outcome != verdict)
            fail($sformatf("FPD_EN %0b written from %.3f to %.3f ns, held load at %0d (%.3f ns): %s, expected %s",
                           enable, apb_setup_ns, apb_end_ns, c, real'(c_ps) / 1000.0,
                           (outcome == SEEN) ? "taken by the held load" : "left for the next strobe",
                           (verdict == SEEN) ? "taken by it" : "left for the next"));
        end
      end else if (enable_switch_edge >= 0) begin
        if (enable_switch_ns - apb_setup_ns < switch_min_ns) switch_min_ns = enable_switch_ns - apb_setup_ns;
        if (enable_switch_ns - apb_setup_ns > switch_max_ns) switch_max_ns = enable_switch_ns - apb_setup_ns;
      end
    end

    foreach (ends[n]) text = {text, " ", (ends[n] < 0) ? "before" : $sformatf("f+%0d", ends[n])};
    foreach (covered[n]) if (!covered[n]) missing++;
    note($sformatf("FPD_EN against a held load: window f = i to c = i + %0d, swept to f + %0d; %0d writes ended in%s",
                   INTERP_CYCLES, last, steps, text));
    if (frame_enable_revision)
      note($sformatf("FPD_EN against a held load: %0d writes ended before c, %0d started after it, %0d in between; %0d taken by the held load, %0d by the next strobe",
                     verdicts[SEEN], verdicts[NOT_SEEN], verdicts[EITHER], outcomes[SEEN], outcomes[NOT_SEEN]));
    else
      note($sformatf("FPD_EN at once, writes ending around a held load: first sample with the new value accepted %.1f to %.1f ns after the setup phase started",
                     switch_min_ns, switch_max_ns));
    if (missing > 0)
      fail($sformatf("held-load window: writes ended in %0d of the %0d cycles from f to f + %0d", last + 1 - missing,
                     last + 1, last));
    if (verdicts[SEEN] == 0 || verdicts[NOT_SEEN] == 0)
      fail("bench error: the held-load sweep missed the writes that end before c or start after it");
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

    // FPD_EN against the strobe, on samples large enough that every output shows the enable
    for (int n = 0; n < 2000; n++) tx_data_queue.push_back(large_tx());
    enable_write_sweep();
    enable_held_load();
    enable_window_sweep();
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
    measure_clocks();
    set_estimator(1, 6, 0);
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

      // Read first on the later steps: a STATUS that still shows BLEND_BUSY after it proves the read
      // was served inside the write-back. Those BLENDs are held behind an interpolation, because at
      // 6.666 ns a write-back that starts at once is often over before the STATUS read is served.
      status_before = 32'h0;
      if (step < 6) reg_write(A_CMD, CMD_BLEND);
      else begin
        longint blend_setup;
        blend_held(core_edge + EST_ISSUE_DELAY + 130, blend_setup);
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
    set_estimator(0, 6, 0);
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

  // BLEND set up so that the core takes it two to six cycles after an estimate issued at i, while the
  // interpolation runs, so the write-back waits until that interpolation completes. The estimator must be
  // on with W = 6 and the pair streams quiet. Returns when the BLEND write has ended.
  task automatic blend_held(longint issue, output longint blend_setup);
    blend_setup = apb_edge + 1;
    while (core_edge_after_ps(apb_edge_ps(blend_setup + 1)) < issue - 2) blend_setup++;
    wait_edge(issue - EST_ISSUE_DELAY - 127);
    queue_window_code(64, -300, 200);
    wait_apb_setup(blend_setup, "held BLEND");
    reg_write(A_CMD, CMD_BLEND);
    if (est_events.size() == 0 || est_events[$].issue != issue)
      fail($sformatf("bench error: estimate for a held BLEND planned at %0d, issued at %0d", issue,
                     (est_events.size() > 0) ? est_events[$].issue : -1));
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

  // A probe set up fewer than 9 apb_pclk edges after its BLEND can find the BLEND's acknowledge still
  // high and start late, which would move it against the set. That rules out offsets below 28.
  localparam int WB_PROBE_GAP = 9;
  localparam int WB_OFFSET_LOW = 28;
  localparam int WB_OFFSET_HIGH = 84;

  // Last probe transfer, and the lead of the probes' request edges on the core_clk edges that take them
  longint probe_setup_ps = 0;
  longint probe_end_ps = 0;
  longint probe_lead_min_ps = 0;
  longint probe_lead_max_ps = 0;

  // One write-back whose only saturating word is the heavy corner's I part of the last coefficient,
  // with a STATUS read or a clearing write as the probe. The probe's request reaches the core at e, the
  // first core_clk edge after its planned apb_pclk edge P + 1, and an estimate at i = e - offset holds
  // the write-back, so the set lies a fixed number of cycles after i at any ratio of the clocks.
  // Returns WB_SAT as the read saw it, or as it stood after the write-back for a clear.
  task automatic wb_sat_probe(logic [31:0] blend_position, int offset, bit clear, output bit seen);
    grid_cell_t grid_cell = cell_of(blend_position);
    int heavy = -1;
    int index;
    logic [31:0] data;
    logic [31:0] status;
    int response;
    coef_set_t solution;
    longint probe_setup;
    longint blend_setup;
    longint request;
    longint issue;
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

    // Probe edge far enough ahead for the window of pairs
    probe_setup = apb_edge + 4;
    forever begin
      request = core_edge_after_ps(apb_edge_ps(probe_setup + 1));
      issue = request - offset;
      if (issue - EST_ISSUE_DELAY - 127 > core_edge + 1) break;
      probe_setup++;
    end
    begin
      longint lead_ps = core_edge_ps(request) - apb_edge_ps(probe_setup + 1);
      if (lead_ps < probe_lead_min_ps) probe_lead_min_ps = lead_ps;
      if (lead_ps > probe_lead_max_ps) probe_lead_max_ps = lead_ps;
    end
    blend_held(issue, blend_setup);
    if (probe_setup - blend_setup < WB_PROBE_GAP)
      fail($sformatf("bench error: collision probe at offset %0d set up %0d apb_pclk edges after its BLEND, fewer than %0d",
                     offset, probe_setup - blend_setup, WB_PROBE_GAP));
    if (apb_done_edge + 3 > probe_setup)
      fail($sformatf("bench error: collision BLEND ended at apb_pclk edge %0d, too close to its probe at %0d",
                     apb_done_edge, probe_setup));
    wait_apb_setup(probe_setup, "collision probe");

    if (clear) begin
      reg_write(A_STATUS, 32'h0000_0040);
      probe_setup_ps = to_ps(apb_setup_ns);
      probe_end_ps = to_ps(apb_end_ns);
      wait_grid_idle();
      read_status(status);
      seen = status[S_WB_SAT];
    end else begin
      apb_access(1'b0, A_STATUS, 32'h0, data, response);
      probe_setup_ps = to_ps(apb_setup_ns);
      probe_end_ps = to_ps(apb_end_ns);
      if (response != OKAY) fail($sformatf("STATUS read in a write-back ended with response %0d", response));
      seen = data[S_WB_SAT];
      if (!rounding_revision && seen !== 1'b0) fail($sformatf("STATUS %h: WB_SAT set in the base revision", data));
      wait_grid_idle();
      check_status_bit(S_WB_SAT, rounding_revision, "WB_SAT after the collision write-back");
    end
    check_read(grid_address(heavy, K - 1), tb_grid[index], '1, "saturating word of the collision write-back");
  endtask

  // A clearing write swept across the write-back that sets WB_SAT, in steps of one core cycle, with a
  // read at each step at the same offset. Heavy corners 00, 01, 10 and 11 move the setting word by one
  // place each. A read served before the set or in its cycle returns 0, and a clear served then leaves
  // the bit set, so at every step the clear must leave 1 exactly where the read returned 0. In the base
  // revision every probe must see 0.
  task automatic wb_sat_collision_sweep();
    logic [31:0] positions [4] = '{32'h0000_0000, 32'h4000_0000, 32'h0000_4000, 32'h4000_4000};
    int set_count = 0;
    int clear_count = 0;
    measure_clocks();
    clear_status();
    set_estimator(1, 6, 0);
    foreach (positions[corner]) begin
      int low = WB_OFFSET_LOW;
      int high = WB_OFFSET_HIGH;
      bit seen;
      grid_cell_t grid_cell = cell_of(positions[corner]);
      probe_lead_min_ps = 1000000;
      probe_lead_max_ps = -1;
      for (int c = 0; c < 4; c++) write_point(corner_point(grid_cell, c), random_set());
      reg_write(A_BLEND_GAIN, 32'h0000_FFFF);
      reg_write(A_BLEND_POS, positions[corner]);

      if (!rounding_revision) begin
        for (int offset = low; offset <= high; offset += 9) begin
          wb_sat_probe(positions[corner], offset, 1'b0, seen);
          wb_sat_probe(positions[corner], offset, 1'b1, seen);
        end
        continue;
      end

      // First offset whose read sees the bit set
      wb_sat_probe(positions[corner], low, 1'b0, seen);
      if (seen) fail($sformatf("corner %0d: a read at offset %0d already sees WB_SAT", corner, low));
      wb_sat_probe(positions[corner], high, 1'b0, seen);
      if (!seen) fail($sformatf("corner %0d: a read at offset %0d still misses WB_SAT", corner, high));
      while (high - low > 1) begin
        int middle = (low + high) / 2;
        wb_sat_probe(positions[corner], middle, 1'b0, seen);
        if (seen) high = middle;
        else low = middle;
      end

      // Reads and clears at every offset from one probe length before it to one probe length after it, so
      // that the set moves across the whole probe transfer wherever the core serves it
      begin
        int cycles_long = int'((probe_end_ps - probe_setup_ps + core_step_ps - 1) / core_step_ps);
        int apb_long = int'((probe_end_ps - probe_setup_ps) / apb_step_ps);
        int first = high - cycles_long;
        int last = high + cycles_long;
        int switches = 0;
        bit read_seen [$];
        bit clear_seen [$];
        string reads = "";
        string clears = "";
        if (first < WB_OFFSET_LOW) begin
          fail($sformatf("bench error: corner %0d sweep from offset %0d, below the lowest offset %0d", corner, first,
                         WB_OFFSET_LOW));
          first = WB_OFFSET_LOW;
        end
        for (int offset = first; offset <= last; offset++) begin
          bit read_value;
          bit clear_value;
          wb_sat_probe(positions[corner], offset, 1'b0, read_value);
          wb_sat_probe(positions[corner], offset, 1'b1, clear_value);
          read_seen.push_back(read_value);
          clear_seen.push_back(clear_value);
          reads = {reads, read_value ? "1" : "0"};
          clears = {clears, clear_value ? "1" : "0"};
          if (clear_value) set_count++;
          else clear_count++;
          if (clear_value === read_value)
            fail($sformatf("corner %0d offset %0d: a read saw WB_SAT %b and a clear in the same cycle left %b", corner,
                           offset, read_value, clear_value));
          if (read_seen.size() > 1 && (read_value < read_seen[$ - 1] || clear_value > clear_seen[$ - 1]))
            fail($sformatf("corner %0d offset %0d: WB_SAT read %b and cleared to %b after %b and %b one cycle earlier",
                           corner, offset, read_value, clear_value, read_seen[$ - 1], clear_seen[$ - 1]));
          if (read_seen.size() > 1 && read_value != read_seen[$ - 1]) switches++;
        end
        note($sformatf("corner %0d: probe of %0d core_clk and %0d apb_pclk cycles, set moved across it at offsets %0d..%0d (%0d of %0d), requests %.3f to %.3f ns before the taking edge, reads %s, clears %s",
                       corner, cycles_long, apb_long, first, last, last - first + 1, 2 * cycles_long + 1,
                       real'(probe_lead_min_ps) / 1000.0, real'(probe_lead_max_ps) / 1000.0, reads, clears));
        if (last - first + 1 < 2 * cycles_long + 1)
          fail($sformatf("corner %0d: the set moved across %0d offsets, fewer than the %0d a probe of %0d cycles needs",
                         corner, last - first + 1, 2 * cycles_long + 1, cycles_long));
        if (switches != 1 || read_seen[0] !== 1'b0 || read_seen[$] !== 1'b1)
          fail($sformatf("corner %0d: reads %s do not switch from 0 to 1 once", corner, reads));
      end
    end
    if (rounding_revision && (set_count == 0 || clear_count == 0))
      fail($sformatf("collision sweep: %0d clears left WB_SAT set and %0d cleared it; both must occur", set_count,
                     clear_count));
    set_estimator(0, 6, 0);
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
  logic [31:0] cap_drive_model [];
  logic [23:0] cap_fwd_model [];
  logic [23:0] cap_rev_model [];

  // Estimate set by one window with the estimator left off afterwards
  task automatic set_estimate(longint rev_re, longint rev_im);
    set_estimator(1, 6, 0);
    queue_window_code(64, rev_re, rev_im);
    wait_obs_idle();
    cycles(30);
    set_estimator(0, 6, 0);
    check_estimate("estimate for a capture");
  endtask

  // With full, a deeper capture is also read through the released 1 KB windows
  task automatic check_capture_words(bit full, string what);
    logic [31:0] data;
    for (int n = 0; n < cap_depth; n++) begin
      if (!full && n % 17 != 0 && n > 3 && n < cap_depth - 4) continue;
      reg_read(cap_address(0, n), data);
      if (data !== cap_drive_model[n]) fail($sformatf("%s: cap_drive[%0d] %h, expected %h", what, n, data, cap_drive_model[n]));
      reg_read(cap_address(1, n), data);
      if (data !== {8'h0, cap_fwd_model[n]}) fail($sformatf("%s: cap_fwd[%0d] %h, expected %h", what, n, data, cap_fwd_model[n]));
      reg_read(cap_address(2, n), data);
      if (data !== {8'h0, cap_rev_model[n]}) fail($sformatf("%s: cap_rev[%0d] %h, expected %h", what, n, data, cap_rev_model[n]));
    end
    if (full && cap_depth > 256)
      for (int n = 0; n < 256; n++) begin
        reg_read(released_cap_address(0, n), data);
        if (data !== cap_drive_model[n])
          fail($sformatf("%s: cap_drive[%0d] in its 1 KB window %h, expected %h", what, n, data, cap_drive_model[n]));
        reg_read(released_cap_address(1, n), data);
        if (data !== {8'h0, cap_fwd_model[n]})
          fail($sformatf("%s: cap_fwd[%0d] in its 1 KB window %h, expected %h", what, n, data, cap_fwd_model[n]));
        reg_read(released_cap_address(2, n), data);
        if (data !== {8'h0, cap_rev_model[n]})
          fail($sformatf("%s: cap_rev[%0d] in its 1 KB window %h, expected %h", what, n, data, cap_rev_model[n]));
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
    if (first_pair < 0 || pair_log[first_pair].at_edge != d0 + lag)
      fail($sformatf("%s: bench error in the stream logs", what));
    else if (pair_log.size() < first_pair + cap_depth || out_data.size() < cap_depth)
      fail($sformatf("%s: CAP_DONE after %0d drive samples and %0d pairs, fewer than %0d", what, out_data.size(),
                     pair_log.size() - first_pair, cap_depth));
    else begin
      for (int n = 0; n < cap_depth; n++) begin
        cap_drive_model[n] = out_data[n];
        cap_fwd_model[n] = pair_log[first_pair + n].fwd;
        cap_rev_model[n] = pair_log[first_pair + n].rev;
      end
      check_capture_words(full, what);
    end
  endtask

  // CORR_SHIFT is raised by the depth code, which keeps the scale of a 256-row correlation
  int corr_saturated = 0;

  task automatic correlate_check(int shift, bit add, bit expect_mismatch, logic [31:0] capture_estimate, string what);
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] value = ctrl_value;
    shift = (shift + depth_code > 15) ? 15 : shift + depth_code;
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
    corr_saturated = corr_ref(neq_model, cap_fwd_model, cap_drive_model, shift, add);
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
    for (int n = 1; n < cap_depth; n++) begin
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
      for (int m = 1; m < cap_depth; m++) begin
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
      result.drive_sure = cap_depth;
      result.drive_most = cap_depth;
      result.pair_sure = cap_depth;
      result.pair_most = cap_depth;
      return result;
    end
    if (drive_break < 0) result.end_edge = pair_break;
    else if (pair_break < 0) result.end_edge = drive_break;
    else result.end_edge = (drive_break < pair_break) ? drive_break : pair_break;
    slack = (drive_break == result.end_edge) ? 0 : 2;
    result.drive_sure = 0;
    result.drive_most = 0;
    for (int n = 0; n < cap_depth && n < out_edges.size(); n++) begin
      if (out_edges[n] < result.end_edge - slack) result.drive_sure++;
      if (out_edges[n] < result.end_edge || (slack > 0 && out_edges[n] <= result.end_edge + slack))
        result.drive_most++;
    end
    slack = (pair_break == result.end_edge) ? 0 : 2;
    result.pair_sure = 0;
    result.pair_most = 0;
    if (result.first_pair >= 0)
      for (int m = 0; m < cap_depth && result.first_pair + m < pair_log.size(); m++) begin
        longint at_edge = pair_log[result.first_pair + m].at_edge;
        if (at_edge < result.end_edge - slack) result.pair_sure++;
        if (at_edge < result.end_edge || (slack > 0 && at_edge <= result.end_edge + slack)) result.pair_most++;
      end
    return result;
  endfunction

  // Capture with scripted streams: both scripts start on the same edge, with a transmit sample at each
  // entry of tx_entries, a pair at each entry of pair_entries and a forward sample alone at each entry
  // of single_entries. With refuse_commands, refused commands and memory accesses are sent while it runs.
  // Rows 0 to 39, every (depth / 16)th row and the last row are checked, and with focus_row the 24 rows
  // from focus_row - 8.
  task automatic capture_cadence(int lag, int tx_entries [$], int pair_entries [$], int single_entries [$],
                                 string what, bit refuse_commands = 1'b0, int focus_row = -1);
    int rows [$];
    logic [31:0] old_drive [] = new[cap_depth];
    logic [31:0] old_fwd [] = new[cap_depth];
    logic [31:0] old_rev [] = new[cap_depth];
    logic [31:0] data;
    logic [31:0] status;
    int length = 0;
    int kinds [];
    bit tx_valid [];
    cadence_t expected;

    for (int n = 0; n < cap_depth; n++)
      if (n < 40 || n % (cap_depth / 16) == 0 || n == cap_depth - 1 || (focus_row >= 0 && n >= focus_row - 8 && n < focus_row + 16))
        rows.push_back(n);
    foreach (rows[n]) begin
      reg_read(cap_address(0, rows[n]), old_drive[rows[n]]);
      reg_read(cap_address(1, rows[n]), old_fwd[rows[n]]);
      reg_read(cap_address(2, rows[n]), old_rev[rows[n]]);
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
      if (cap_depth > 256) begin
        expect_slverr(1'b0, cap_address(1, cap_depth - 3));
        expect_slverr(1'b1, cap_address(0, cap_depth / 2 + 88), 32'h00DE_AD00);
      end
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
      reg_read(cap_address(0, row), data);
      if (!(row < expected.drive_sure ? data === new_drive :
            (row >= expected.drive_most ? data === old_drive[row] : (data === new_drive || data === old_drive[row]))))
        fail($sformatf("%s: cap_drive[%0d] %h, new %h, old %h", what, row, data, new_drive, old_drive[row]));
      reg_read(cap_address(1, row), data);
      if (!(row < expected.pair_sure ? data === new_fwd :
            (row >= expected.pair_most ? data === old_fwd[row] : (data === new_fwd || data === old_fwd[row]))))
        fail($sformatf("%s: cap_fwd[%0d] %h, new %h, old %h", what, row, data, new_fwd, old_fwd[row]));
      reg_read(cap_address(2, row), data);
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
  // the drive samples. A deeper capture adds breaks in rows that a 256-row capture does not have.
  task automatic capture_cadence_cases();
    string names [8] = '{"drive gap at row 5", "drive gap at row 5 before the first pair", "missing pair at row 5",
                         "pair at an odd offset after row 4", "overrun pair during a capture",
                         "gaps before d0 and p0", "drive gap in a deep row", "missing pair in a deep row"};
    int lags [8] = '{3, 40, 3, 3, 5, 21, 3, 3};
    int deep_row = cap_depth - 300;

    for (int c = 0; c < ((cap_depth > 256) ? 8 : 6); c++) begin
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
          entries_add(tx, 0, 2 * cap_depth + 108);
          entries_add(pairs, 0, 2 * cap_depth + 48);
          pairs.push_back(217);
        end
        5: begin
          entries_add(tx, 7, 7 + 2 * (cap_depth + 43));
          pairs = '{0, 3, 4, 9, 15, 20, 26, 27, 33, 37};
          singles = '{12, 30};
          entries_add(pairs, 39, 39 + 2 * (cap_depth + 3));
        end
        6: begin
          entries_add(tx, 0, 2 * deep_row - 2);
          entries_add(tx, 2 * deep_row + 2, 2 * deep_row + 40);
          entries_add(pairs, 0, 2 * deep_row + 60);
        end
        default: begin
          entries_add(tx, 0, 2 * deep_row + 60);
          entries_add(pairs, 0, 2 * deep_row - 2);
          entries_add(pairs, 2 * deep_row + 2, 2 * deep_row + 60);
        end
      endcase

      // Only CAP_GAP raises irq on the first case
      reg_write(A_IRQ_EN, (c == 0) ? 32'h0000_1000 : 32'h0000_0000);
      capture_cadence(lags[c], tx, pairs, singles, names[c], c == 5, (c >= 6) ? deep_row : -1);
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

  // A file of the model's correlation cases, written into the capture and normal-equation memories. The
  // model's 256 rows go to rows first_row and up. In a deeper capture the other rows keep the words that
  // the bench already knows, and the result is checked against the bench's own function alone.
  task automatic corr_file_check(string file_name, logic [31:0] capture_estimate, int first_row = 0);
    logic [31:0] words [4096];
    int cases;
    int index = 1;
    int saturated_cases = 0;
    $readmemh(file_name, words);
    cases = int'(words[0]);
    if (cases < 1 || cases > 4) fail($sformatf("%s: unexpected case count", file_name));
    for (int c = 0; c < cases && c < 4; c++) begin
      int shift = int'(words[index]);
      bit add = words[index + 1][0];
      logic [31:0] expected [128];
      logic [23:0] file_fwd [] = new[256];
      logic [31:0] file_drive [] = new[256];
      for (int n = 0; n < 256; n++) begin
        file_fwd[n] = words[index + 2 + n][23:0];
        file_drive[n] = words[index + 258 + n];
        cap_fwd_model[first_row + n] = file_fwd[n];
        cap_drive_model[first_row + n] = file_drive[n];
        // Rows below 256 go through the released windows
        reg_write((first_row + n < 256) ? released_cap_address(1, first_row + n) : cap_address(1, first_row + n),
                  words[index + 2 + n]);
        reg_write((first_row + n < 256) ? released_cap_address(0, first_row + n) : cap_address(0, first_row + n),
                  words[index + 258 + n]);
      end
      for (int n = 0; n < 128; n++) begin
        neq_model[n] = words[index + 514 + n];
        expected[n] = words[index + 642 + n];
        reg_write(A_NEQ + 16'(4 * n), neq_model[n]);
      end
      void'(corr_ref(neq_model, file_fwd, file_drive, shift, add));
      for (int n = 0; n < 128; n++)
        if (neq_model[n] !== expected[n])
          fail($sformatf("%s case %0d word %0d: model %h, bench function %h", file_name, c, n, expected[n],
                         neq_model[n]));
      for (int n = 0; n < 128; n++) neq_model[n] = words[index + 514 + n];
      correlate_check(shift, add, 1'b0, capture_estimate, $sformatf("%s case %0d", file_name, c));
      if (cap_depth > 256)
        note($sformatf("%s case %0d over %0d rows from row %0d: %0d saturated sums", file_name, c, cap_depth,
                       first_row, corr_saturated));
      saturated_cases += corr_saturated > 0;
      index += 770;
    end
    if (cap_depth > 256 && saturated_cases == 0)
      fail($sformatf("bench error: no case of %s saturates over %0d rows", file_name, cap_depth));
  endtask

  // Correlation length. A CORRELATE whose setup phase starts at apb_pclk edge P is taken a fixed number of
  // core cycles after e(P), the first core_clk edge after edge P + 1, and a STATUS read likewise. A read
  // taken delta = e(P1) - e(P0) cycles after the CORRELATE therefore sees CORR_BUSY low exactly from
  // delta = corr_cycles(depth) + CORR_READ_OFFSET on. The offset is the bridge's and the register file's
  // own, which the interface does not give. It was measured with +corr_length on the frame-enable RTL,
  // whose CORR_BUSY is high for exactly the 3,596 cycles of a 256-row correlation.
  localparam int CORR_READ_OFFSET = 2;

  function automatic longint taking_edge(longint apb_index);
    return core_edge_after_ps(apb_edge_ps(apb_index + 1));
  endfunction

  // Setup edges of a CORRELATE and a STATUS read whose delta is the one closest to target that lies
  // strictly between low and high, or -1 where no such delta can be placed. At 20 and 7.30 ns the
  // phase of the two clocks repeats every 73 apb_pclk edges, so 200 starts reach every placement.
  function automatic int corr_probe_place(int target, int low, int high, output longint command_setup,
                                          output longint read_setup);
    int best = -1;
    longint span = longint'(target) * core_step_ps / apb_step_ps;
    for (longint start = apb_edge + 4; start < apb_edge + 204; start++)
      for (longint read = start + span - 2; read <= start + span + 2; read++) begin
        int delta = int'(taking_edge(read) - taking_edge(start));
        if (delta <= low || delta >= high) continue;
        if (best < 0 || (delta > target ? delta - target : target - delta) < (best > target ? best - target : target - best)) begin
          best = delta;
          command_setup = start;
          read_setup = read;
        end
      end
    return best;
  endfunction

  // One CORRELATE and a STATUS read at the placed delta
  task automatic corr_probe(longint command_setup, longint read_setup, output bit busy);
    logic [31:0] data;
    int response;
    wait_apb_setup(command_setup, "CORRELATE of a length probe");
    reg_write(A_CMD, CMD_CORRELATE);
    if (apb_start_apb_edge != command_setup)
      fail($sformatf("bench error: length probe CORRELATE set up at apb_pclk edge %0d, planned %0d", apb_start_apb_edge,
                     command_setup));
    wait_apb_setup(read_setup, "STATUS read of a length probe");
    apb_access(1'b0, A_STATUS, 32'h0, data, response);
    if (response != OKAY || apb_start_apb_edge != read_setup)
      fail($sformatf("bench error: length probe read set up at apb_pclk edge %0d, planned %0d, response %0d",
                     apb_start_apb_edge, read_setup, response));
    busy = data[S_CORR_BUSY];
    wait_status_bit(S_CORR_BUSY, 1'b0, 3000);
  endtask

  // Two probes, at the last delta below the expected edge and the first at or above it, that the clocks
  // can place. Where either disagrees, reads every 12 apb_pclk edges from about 100 cycles before the
  // expected edge give an interval, which more probes then narrow down as far as the clocks allow.
  task automatic corr_length_check();
    int expected = corr_cycles(cap_depth) + CORR_READ_OFFSET;
    int low;
    int high;
    int probes = 2;
    bit busy_below;
    bit busy_above;
    longint command_setup;
    longint read_setup;
    logic [31:0] data;
    int response;
    measure_clocks();
    clear_status();
    low = corr_probe_place(expected - 1, expected - 40, expected, command_setup, read_setup);
    corr_probe(command_setup, read_setup, busy_below);
    high = corr_probe_place(expected, expected - 1, expected + 40, command_setup, read_setup);
    corr_probe(command_setup, read_setup, busy_above);

    if (!busy_below || busy_above) begin
      low = -1;
      high = -1;
      command_setup = apb_edge + 4;
      wait_apb_setup(command_setup, "CORRELATE of the length check");
      reg_write(A_CMD, CMD_CORRELATE);
      if (apb_start_apb_edge != command_setup)
        fail($sformatf("bench error: length check CORRELATE set up at apb_pclk edge %0d, planned %0d", apb_start_apb_edge,
                       command_setup));
      read_setup = command_setup + longint'(expected - 100) * core_step_ps / apb_step_ps;
      while (high < 0 && read_setup < command_setup + longint'(expected + 100) * core_step_ps / apb_step_ps) begin
        int delta = int'(taking_edge(read_setup) - taking_edge(command_setup));
        wait_apb_setup(read_setup, "STATUS read of the length check");
        apb_access(1'b0, A_STATUS, 32'h0, data, response);
        if (response != OKAY || apb_start_apb_edge != read_setup)
          fail($sformatf("bench error: length check read set up at apb_pclk edge %0d, planned %0d, response %0d",
                         apb_start_apb_edge, read_setup, response));
        if (data[S_CORR_BUSY]) low = delta;
        else high = delta;
        read_setup += 12;
      end
      wait_status_bit(S_CORR_BUSY, 1'b0, 3000);
      if (low < 0 || high < 0) begin
        fail($sformatf("correlation of %0d rows: CORR_BUSY %s within 100 cycles of delta %0d", cap_depth,
                       (low < 0) ? "already low" : "still high", expected));
        return;
      end
      forever begin
        int delta = corr_probe_place((low + high) / 2, low, high, command_setup, read_setup);
        bit busy;
        if (delta < 0) break;
        corr_probe(command_setup, read_setup, busy);
        probes++;
        if (busy) low = delta;
        else high = delta;
      end
    end

    note($sformatf("correlation of %0d rows: CORR_BUSY high at delta %0d and low at %0d after %0d probes, expected low from %0d (%0d cycles)",
                   cap_depth, low, high, probes, expected, corr_cycles(cap_depth)));
    if (expected <= low || expected > high)
      fail($sformatf("correlation of %0d rows: CORR_BUSY high at delta %0d and low at %0d, expected low from %0d, so it lasts %s cycles and not %0d",
                     cap_depth, low, high, expected,
                     (high - low > 1) ? $sformatf("%0d to %0d", low + 1 - CORR_READ_OFFSET, high - CORR_READ_OFFSET) :
                                        $sformatf("%0d", high - CORR_READ_OFFSET), corr_cycles(cap_depth)));
  endtask

  task automatic run_capture();
    logic [31:0] estimate_a;
    logic [31:0] estimate_b;
    logic [31:0] data;
    longint f;
    int stored;
    coef_set_t solution;
    int scale = cap_depth / 256;
    logic [31:0] strobe_drive [$];

    cap_drive_model = new[cap_depth];
    cap_fwd_model = new[cap_depth];
    cap_rev_model = new[cap_depth];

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
    pair_log.delete();
    log_outputs = 1'b1;
    log_pairs = cap_depth > 256;
    cycles(60);
    check_status_bit(S_CAP_BUSY, 1'b1, "CAP_BUSY while armed");
    check_status_bit(S_CAP_DONE, 1'b0, "CAP_DONE while armed");
    f = core_edge + 10;
    strobe_at(f);
    wait_status_bit(S_CAP_DONE, 1'b1);
    obs_mode = OBS_OFF;
    tx_stop();
    log_outputs = 1'b0;
    log_pairs = 1'b0;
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
      reg_read(cap_address(0, cap_depth - 1), data);
      if (data !== out_data[stored + cap_depth - 1])
        fail($sformatf("strobe capture: cap_drive[%0d] is not output %0d", cap_depth - 1, cap_depth));
    end

    // A deeper capture takes the strobe capture's rows from the stream logs instead of reading them all
    // back. The abort below checks the drive rows, and three forward rows are read here, so that the
    // rows kept for the model correlations are known.
    if (cap_depth > 256 && stored >= 0) begin
      int first_pair = -1;
      foreach (pair_log[n])
        if (first_pair < 0 && pair_log[n].at_edge >= out_edges[stored] + 5) first_pair = n;
      if (first_pair < 0 || out_data.size() < stored + cap_depth || pair_log.size() < first_pair + cap_depth)
        fail($sformatf("strobe capture: %0d outputs and %0d pairs logged for %0d rows", out_data.size() - stored,
                       pair_log.size() - first_pair, cap_depth));
      else begin
        int rows [3] = '{256, cap_depth / 2 + 1, cap_depth - 1};
        for (int n = 0; n < cap_depth; n++) begin
          strobe_drive.push_back(out_data[stored + n]);
          cap_fwd_model[n] = pair_log[first_pair + n].fwd;
        end
        foreach (rows[n]) begin
          reg_read(cap_address(1, rows[n]), data);
          if (data !== {8'h0, cap_fwd_model[rows[n]]})
            fail($sformatf("strobe capture: cap_fwd[%0d] %h, expected %h", rows[n], data, cap_fwd_model[rows[n]]));
        end
      end
    end

    // Abort while armed, and abort of a running capture
    reg_write(A_CMD, CMD_CAPTURE);
    reg_write(A_CMD, CMD_ABORT);
    check_status_bit(S_CAP_BUSY, 1'b0, "CAP_BUSY after aborting an armed capture");
    strobe_soon();
    cycles(20);
    check_status_bit(S_CAP_BUSY, 1'b0, "strobe after an aborted arm");
    write_ctrl(ctrl_word(0, 0, 8, 2));
    for (int n = 0; n < cap_depth; n++)
      if (strobe_drive.size() == cap_depth) cap_drive_model[n] = strobe_drive[n];
      else reg_read(cap_address(0, n), cap_drive_model[n]);
    clear_status();
    reg_write(A_CMD, CMD_CAPTURE);
    out_edges.delete();
    out_data.delete();
    out_x.delete();
    log_outputs = 1'b1;
    tx_mode = TX_FULL;
    cycles(200 * scale);
    reg_write(A_CMD, CMD_ABORT);
    tx_stop();
    log_outputs = 1'b0;
    check_status_bit(S_CAP_BUSY, 1'b0, "CAP_BUSY after aborting a running capture");
    check_status_bit(S_CAP_DONE, 1'b0, "CAP_DONE after an abort");
    stored = 0;
    for (int n = 0; n < cap_depth; n++) begin
      reg_read(cap_address(0, n), data);
      if (n == stored && n < out_data.size() && data == out_data[n]) stored++;
      else if (data !== cap_drive_model[n])
        fail($sformatf("aborted capture: cap_drive[%0d] %h is neither new nor old", n, data));
      cap_drive_model[n] = data;
    end
    if (stored < 40 * scale || stored > 200 * scale) fail($sformatf("aborted capture stored %0d samples", stored));

    // Model correlation cases, then full-scale coupler samples, where the order-1 basis reaches -4096
    // and +4092 and the shift-0 sums saturate
    corr_file_check("tests/cases/corr_cases.hex", estimate_b);
    corr_file_check("tests/cases/corr_limits.hex", estimate_b, cap_depth - 256);

    // Core reset in mid-correlation, then a correlation from zero over the kept memories. The first
    // round is at a random point; the others fall among the R entries, among the p entries and in the
    // last entry, which starts about 3,340 cycles after the command at 256 rows. The offsets scale with
    // the depth, and the correlation after the reset runs at CORR_SHIFT 0, where a deeper capture
    // saturates.
    begin
      int offsets [4] = '{0, 1200 * scale, 3000 * scale, 3560 * scale};
      offsets[0] = rand_range(100 * scale, 3400 * scale);
      foreach (offsets[round]) begin
        logic [31:0] data;
        reg_write(A_CMD, CMD_CORRELATE);
        cycles(offsets[round]);
        check_status_bit(S_CORR_BUSY, 1'b1, "CORR_BUSY before the core reset");
        core_reset_pulse(core_reset_min_ns);
        wait_core_ready();
        check_status_bit(S_CORR_BUSY, 1'b0, "CORR_BUSY after a core reset in mid-correlation");
        clear_status();
        reg_write(A_CMD, CMD_CORRELATE);
        wait_status_bit(S_CORR_DONE, 1'b1, 3000);
        corr_saturated = corr_ref(neq_model, cap_fwd_model, cap_drive_model, 0, 1'b0);
        if (cap_depth > 256 && round == 0)
          note($sformatf("correlation after a core reset over %0d rows at CORR_SHIFT 0: %0d saturated sums", cap_depth,
                         corr_saturated));
        if (cap_depth > 256 && corr_saturated == 0)
          fail($sformatf("bench error: the correlation after a core reset in round %0d does not saturate", round));
        for (int n = 0; n < 128; n++) begin
          reg_read(A_NEQ + 16'(4 * n), data);
          if (data !== neq_model[n])
            fail($sformatf("correlation after a core reset at %0d cycles, round %0d: NEQ word %0d %h, expected %h",
                           offsets[round], round, n, data, neq_model[n]));
        end
      end
    end

    capture_cadence_cases();
    if (cap_depth > 256 || $test$plusargs("corr_length")) corr_length_check();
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

  // Edges of each clock from the setup phase to the fall of the last reset in a transfer
  int reset_core_phase = 0;
  int reset_apb_phase = 0;

  // With late_edge above 0 the reset falls just after that apb_pclk edge of the transfer, the latest phase
  // for the bridge's flag, and delay_ns is not used.
  // apb_low_ns above 0 lengthens an APB reset beyond the minimum.
  task automatic transfer_under_reset(bit write, logic [15:0] address, logic [31:0] wdata, real delay_ns,
                                      int which, output logic [31:0] rdata, output int response, input int late_edge = 0,
                                      input real apb_low_ns = 0.0);
    longint start_core;
    longint start_apb;
    fork
      apb_access(write, address, wdata, rdata, response);
      begin
        @(posedge apb_pclk);
        #(APB_DRIVE_NS);
        start_core = core_edge;
        start_apb = apb_edge;
        if (late_edge > 0)
          wait_until(pulse_start($realtime - APB_DRIVE_NS + late_edge * apb_period + EDGE_MARGIN_NS, core_reset_min_ns));
        else
          #(delay_ns);
        reset_core_phase = int'(core_edge - start_core);
        reset_apb_phase = int'(apb_edge - start_apb);
        case (which)
          0: core_reset_pulse(core_reset_min_ns);
          1: apb_reset_pulse((apb_low_ns > 0.0) ? apb_low_ns : apb_reset_min_ns);
          default: both_reset_pulse(core_reset_min_ns, apb_reset_min_ns, real'(rand_range(0, int'(3.0 * apb_period))),
                                    rand32()[0]);
        endcase
      end
    join
  endtask

  // Reset sweeps over a transfer. Reference transfers give its length in edges of both clocks, from the
  // setup phase to the edge that samples PREADY, and each step notes the edges before its reset.
  int sweep_core_cycles = 0;
  int sweep_apb_cycles = 0;
  real sweep_length_ns = 0.0;
  bit sweep_core_hit [int];
  bit sweep_apb_hit [int];

  function automatic void sweep_begin();
    sweep_core_cycles = 0;
    sweep_apb_cycles = 0;
    sweep_length_ns = 0.0;
    sweep_core_hit.delete();
    sweep_apb_hit.delete();
  endfunction

  function automatic void sweep_measure();
    if (apb_end_core_edge - apb_start_core_edge > sweep_core_cycles)
      sweep_core_cycles = int'(apb_end_core_edge - apb_start_core_edge);
    if (apb_done_edge - apb_start_apb_edge > sweep_apb_cycles)
      sweep_apb_cycles = int'(apb_done_edge - apb_start_apb_edge);
    if (apb_end_ns - apb_setup_ns > sweep_length_ns) sweep_length_ns = apb_end_ns - apb_setup_ns;
  endfunction

  // One step per cycle of the faster clock, over the transfer and tail_ns beyond it
  function automatic real sweep_step_ns();
    return (core_period < apb_period) ? core_period : apb_period;
  endfunction

  function automatic int sweep_steps(real tail_ns);
    return int'($ceil((sweep_length_ns + tail_ns) / sweep_step_ns())) + 1;
  endfunction

  function automatic void sweep_mark();
    sweep_core_hit[reset_core_phase] = 1'b1;
    sweep_apb_hit[reset_apb_phase] = 1'b1;
  endfunction

  function automatic void sweep_report(string what, string pin, real low_ns, int steps);
    int core_covered = 0;
    int apb_covered = 0;
    while (sweep_core_hit.exists(core_covered)) core_covered++;
    while (sweep_apb_hit.exists(apb_covered)) apb_covered++;
    note($sformatf("%s: %s reset %.3f ns in %0d steps of %.3f ns, covered core cycles 0..%0d of %0d and apb cycles 0..%0d of %0d of the transfer (%.1f ns), reaching core cycle %0d",
                   what, pin, low_ns, steps, sweep_step_ns(),
                   ((core_covered < sweep_core_cycles) ? core_covered : sweep_core_cycles) - 1, sweep_core_cycles,
                   ((apb_covered < sweep_apb_cycles) ? apb_covered : sweep_apb_cycles) - 1, sweep_apb_cycles,
                   sweep_length_ns, core_covered - 1));
    if (sweep_core_cycles == 0 || core_covered < sweep_core_cycles || apb_covered < sweep_apb_cycles)
      fail($sformatf("%s: the sweep covered %0d of %0d core cycles and %0d of %0d apb cycles of the transfer", what,
                     core_covered, sweep_core_cycles, apb_covered, sweep_apb_cycles));
  endfunction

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
  task automatic core_reset_sweep(bit write, bit grid, string what);
    logic [31:0] data;
    logic [31:0] wdata;
    int response;
    int point = 40;
    int counts [3] = '{0, 0, 0};
    int waits_low = 1000;
    int waits_high = 0;
    logic [15:0] address = grid ? grid_address(point, 3) : A_EST_FLOOR;
    int steps;

    // Wait states of an idle transfer to the same address, and the length of the swept one. Each read
    // follows a gap, as the first read after a reset does, so the core's answer to the one before has
    // cleared, and the gaps vary the phase of the two clocks.
    sweep_begin();
    for (int n = 0; n < 24; n++) begin
      repeat (rand_range(6, 12)) @(posedge apb_pclk);
      reg_read(address, data);
      if (apb_last_waits < waits_low) waits_low = apb_last_waits;
      if (apb_last_waits > waits_high) waits_high = apb_last_waits;
      if (!write) sweep_measure();
    end
    if (!grid) reg_write(A_EST_FLOOR, 32'h00AB_CDEF);
    if (write) begin
      for (int n = 0; n < 6; n++) begin
        reg_write(address, grid ? tb_grid[point * 8 + 3] : 32'h00AB_CDEF);
        sweep_measure();
      end
    end

    // The tail reaches the resets that the bridge's flag sees only after the transfer has ended. After
    // the steps, one reset falls just after each apb_pclk edge of the transfer, where the bridge sees it
    // latest. The minimum holds at every phase, so the design must meet it there too.
    steps = sweep_steps(4.0 * apb_period);
    for (int d = 0; d < steps + sweep_apb_cycles; d++) begin
      logic [31:0] old_value = grid ? tb_grid[point * 8 + 3] : 32'h00AB_CDEF;
      if (!grid) reg_write(A_EST_FLOOR, old_value);
      wdata = rand32();
      if (d < steps) begin
        transfer_under_reset(write, address, wdata, d * sweep_step_ns(), 0, data, response);
        sweep_mark();
      end else begin
        // The bus stays idle until the flag clears, so a request still up when the core leaves reset
        // keeps the transfer the bridge holds
        transfer_under_reset(write, address, wdata, 0.0, 0, data, response, d - steps + 1);
        wait_core_ready();
      end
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
    sweep_report(what, "core", core_reset_min_ns, steps);
    note($sformatf("%s: %0d more resets, each just after an apb_pclk edge of the transfer", what, sweep_apb_cycles));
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

  // Core reset of exactly the minimum, timed against both clocks. Its start is moved so that neither pin
  // edge comes within EDGE_MARGIN_NS of a rising edge of either clock, where the stage that sees it
  // would be a matter of simulator order. r and s are the first core_clk edges after the fall and the rise.
  typedef struct {
    longint setup;
    longint done;
    int response;
  } probe_t;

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
    logic [31:0] drive_words [64];
    real low_ns = core_reset_min_ns;
    real start_ns;

    // Marker words in cap_drive, then a capture of a full-rate stream
    for (int n = 0; n < 64; n++) reg_write(cap_address(0, n), 32'hC0DE_0000 | n);
    tx_parity = parity;
    tx_mode = TX_FULL;
    cycles(20);
    out_edges.delete();
    out_data.delete();
    out_x.delete();
    log_outputs = 1'b1;
    reg_write(A_CMD, CMD_CAPTURE);
    cycles(30 + rand_range(0, 20));
    start_ns = pulse_start($realtime + core_period, low_ns);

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
        wait_until(start_ns);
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

    // Memory enables off by r + 3: no drive sample sampled after r + 3 is stored, the rest keep the markers.
    // A word can come out more than once (full-scale samples repeat), so the capture's first row is the
    // output from which the most rows match.
    for (int n = 0; n < 64; n++) begin
      reg_read(cap_address(0, n), data);
      drive_words[n] = data;
    end
    foreach (out_data[n]) begin
      int matched = 0;
      while (matched < 64 && n + matched < out_data.size() && drive_words[matched] === out_data[n + matched]) matched++;
      if (matched > stored) begin
        start = n;
        stored = matched;
      end
    end
    if (start < 0) fail("core reset during a capture: cap_drive[0] is no output");
    else begin
      for (int n = stored; n < 64; n++)
        if (drive_words[n] !== (32'hC0DE_0000 | n))
          fail($sformatf("core reset during a capture: cap_drive[%0d] %h is neither stored nor the marker", n,
                         drive_words[n]));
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

  // APB reset of exactly the minimum, released under a transfer whose setup phase fell inside it. The
  // core pin is held low by the caller, so the bridge ends the transfer with PSLVERR without going to the
  // core and the edge of PREADY depends on the APB side alone. The pin rises between apb_pclk edges,
  // release_ns after one, and falls the minimum before that.
  task automatic apb_release_under_core_reset(int ready_offset, real release_ns, string what);
    longint first_high;
    longint ready_edge = -1;
    real release_at;
    @(posedge apb_pclk);
    release_at = $realtime + release_ns
                 + apb_period * $ceil((APB_DRIVE_NS + apb_reset_min_ns - release_ns) / apb_period);
    wait_until(release_at - apb_reset_min_ns);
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
    wait_until(release_at);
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
      note($sformatf("%s: APB reset %.3f ns, PREADY at the release edge +%0d", what, apb_reset_min_ns, ready_offset));
  endtask

  // In test mode the internal reset is taken to follow the pin directly. An output may still be sampled
  // valid at r, the first edge that sees the pin low, and never after it, and the first sample presented
  // at s, the first edge that sees the pin high, must be accepted.
  task automatic test_mode_fall(real low_ns);
    wait_until(pulse_start($realtime + core_period, low_ns));
    core_reset_model();
    quiet_from = core_edge + 2;
    quiet_until = core_edge + 100000;
    core_rst_n = 1'b0;
    #(low_ns);
  endtask

  // After test_mode_fall the pin rises at once, so the pulse has exactly its length. Otherwise it rises
  // at the next time clear of both clocks' edges.
  task automatic test_mode_release(int parity, string what, bit timed = 1'b0);
    longint s;
    if (!timed) wait_until(pulse_start($realtime + 0.5, 0.0));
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
    apb_release_under_core_reset(2, 0.25 * apb_period, "test mode, APB reset released with the core in reset");
    apb_release_under_core_reset(2, 0.75 * apb_period, "test mode, APB reset released with the core in reset");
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
      reg_write(cap_address(0, n), words[n]);
      reg_write(cap_address(1, n), words[4 + n]);
      reg_write(cap_address(2, n), words[8 + n]);
    end
    for (int n = 0; n < 4; n++) begin
      check_read(cap_address(0, n), words[n], '1, "cap_drive in test mode");
      check_read(cap_address(1, n), words[4 + n], 32'h00FF_FFFF, "cap_fwd in test mode");
      check_read(cap_address(2, n), words[8 + n], 32'h00FF_FFFF, "cap_rev in test mode");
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
    test_mode_fall(core_reset_min_ns);
    test_mode_release(1, $sformatf("test mode, core reset of %.3f ns in mid-traffic", core_reset_min_ns), 1'b1);
    tx_stop();
    check_reset_values("test mode, after a core reset");
    check_point(point, "grid word after a core reset in test mode");
    check_point(40, "grid word after a core reset in test mode");
    for (int n = 0; n < 4; n++)
      check_read(cap_address(0, n), words[n], '1, "cap_drive after a core reset in test mode");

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
    int held_steps;
    real write_back_span_ns;
    int write_back_points;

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

      // The last edge in reset is s + 2, or s + 3 if the synchronizer resolves late. The pairs fall on
      // s + 2 in one round and on s + 3 in the other, where a coupler register that went on sampling
      // through the reset would leave an unpaired sample and OBS_UNPAIRED behind. The start of the
      // pulse moves until s has the parity for that.
      begin
        real start_ns = pulse_start($realtime, core_reset_min_ns);
        while ((core_edge_after(start_ns + core_reset_min_ns) + 2 + parity) % 2 != obs_parity)
          start_ns = pulse_start(start_ns + core_period / 2.0, core_reset_min_ns);
        wait_until(start_ns);
      end
      first_accept_seen = -1;
      watch_from_edge = -1;
      core_reset_pulse(core_reset_min_ns);
      note($sformatf("core reset in mid-traffic: %.3f ns, pairs on s + %0d", core_reset_min_ns, 2 + parity));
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
      tx_mode = TX_FULL;
      strobe_soon();
      cycles(60);

      // FPD_EN 1 and an interpolated set, both first loaded from f + 2 in the frame-enable revision.
      // f + 2 falls on a sample in the first round and between two samples in the second.
      set_fpd(1);
      interpolate_now();
      cycles(30);
      first_new_edge = -1;
      begin
        longint f = core_edge + 4;
        if ((f + parity) % 2 != tx_parity) f++;
        strobe_planned(f);
        wait_edge(f + LATENCY + 6);
        if (first_new_edge != first_sample_at(f + 2))
          fail($sformatf("first load after a core reset: first sample with the new set accepted at %0d, expected %0d",
                         first_new_edge, first_sample_at(f + 2)));
      end
      tx_stop();
    end
    watch_from_edge = -1;

    // Edge table of a core reset, on both sample parities and with the flag probes on four phases
    for (int round = 0; round < 4; round++) reset_edge_table(round % 2, round);

    // Each core_clk cycle of a transfer
    tx_mode = TX_FULL;
    core_reset_sweep(1'b0, 1'b1, "core reset during a grid read");
    core_reset_sweep(1'b1, 1'b1, "core reset during a grid write");
    core_reset_sweep(1'b0, 1'b0, "core reset during a register read");
    core_reset_sweep(1'b1, 1'b0, "core reset during a register write");

    // During a write-back: every word whole, old or new. A BLEND and a grid read held behind it, without
    // a reset, give the span of the sweep, which steps every second core cycle from 5 cycles after the
    // BLEND's setup phase.
    begin
      logic [31:0] new_grid [GRID_WORDS];
      int index = corner_point(cell_of(blend_position), 0) * 8;
      real blend_setup_ns;
      solution = random_full_set();
      write_solution(solution);
      reg_write(A_BLEND_GAIN, 32'h0000_9000);
      reg_write(A_BLEND_POS, blend_position);
      new_grid = tb_grid;
      void'(blend_ref(new_grid, solution, 16'h9000, blend_position, rounding_revision));
      reg_write(A_CMD, CMD_BLEND);
      blend_setup_ns = apb_setup_ns;
      check_read(A_GRID + 16'(4 * index), new_grid[index], '1, "grid read held behind a BLEND");
      write_back_span_ns = apb_end_ns - blend_setup_ns;
      wait_grid_idle();
      tb_grid = new_grid;
      write_back_points = int'($ceil((write_back_span_ns - 5.0 * core_period) / (2.0 * core_period))) + 1;
      note($sformatf("core reset %.3f ns at %0d points of a write-back, every second core cycle from 5 to %0d cycles after the BLEND's setup phase (%.1f ns to the end of a held read)",
                     core_reset_min_ns, write_back_points, 5 + 2 * (write_back_points - 1), write_back_span_ns));
    end
    for (int d = 0; d < write_back_points; d++) begin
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

    // Held write behind a write-back, core reset at each step while it waits; no late landing afterwards.
    // A held write without a reset gives the length of the sweep.
    sweep_begin();
    held_steps = 0;
    for (int d = 0; d < held_steps + 1; d++) begin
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
      if (d == 0) begin
        apb_access(1'b1, A_GRID + 16'(4 * index), wdata, data, response);
        sweep_measure();
        if (response != OKAY) fail($sformatf("held write without a reset ended with response %0d", response));
        held_steps = sweep_steps(0.0);
      end else begin
        transfer_under_reset(1'b1, A_GRID + 16'(4 * index), wdata, (d - 1) * sweep_step_ns(), 0, data, response);
        sweep_mark();
      end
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
    sweep_report("core reset during a held grid write", "core", core_reset_min_ns, held_steps);
    tx_stop();
  endtask

  // reset_apb: APB reset alone in mid-traffic and in each cycle of a held transfer
  // A CMD write that the master holds through an APB reset of low_ns must act once. The reset falls
  // in steps of half a core cycle from the time the setup phase is driven, so that the first steps
  // put the setup phase inside the reset, up to one apb_pclk period past the edge that samples PREADY
  // without a reset. BLEND must blend point 40 once (0x1000 towards 0x2000 at half gain gives 0x1800,
  // twice 0x1C00), and CAPTURE must start one capture, which a second one would meet and set
  // CAP_REFUSED. The transfer must end OKAY at every step. A BLEND that came again while the first
  // write-back runs would be ignored, so BLEND is also swept with a reset that outlasts a write-back.
  task automatic held_command_sweep(bit capture, real low_ns);
    logic [31:0] data;
    logic [31:0] status;
    int response;
    int steps = 0;
    coef_set_t solution;
    string what = $sformatf("held %s under an APB reset of %.1f ns", capture ? "CAPTURE" : "BLEND", low_ns);
    logic [31:0] command = capture ? CMD_CAPTURE : CMD_BLEND;
    real step_ns = core_period / 2.0;
    foreach (solution[k]) solution[k] = 32'h0;
    solution[0] = 32'h2000_0000;
    if (!capture) begin
      write_solution(solution);
      reg_write(A_BLEND_GAIN, 32'h0000_4000);
      reg_write(A_BLEND_POS, position(0, 0));
      for (int k = 1; k < 8; k++) grid_write(40, k, 32'h0);
    end
    sweep_begin();
    apb_hold = 1'b1;
    for (int d = -1; d < steps; d++) begin
      logic [31:0] new_grid [GRID_WORDS];
      if (!capture) begin
        grid_write(40, 0, 32'h1000_0000);
        new_grid = tb_grid;
        void'(blend_ref(new_grid, solution, 16'h4000, position(0, 0), rounding_revision));
        if (new_grid[40 * 8] !== 32'h1800_0000)
          fail($sformatf("bench error: %s: one blend of point 40 gives %h", what, new_grid[40 * 8]));
      end
      clear_status();
      if (d < 0) begin
        apb_access(1'b1, A_CMD, command, data, response);
        sweep_measure();
        steps = int'($ceil((sweep_length_ns + apb_period) / step_ns)) + 1;
      end else begin
        transfer_under_reset(1'b1, A_CMD, command, d * step_ns, 1, data, response, 0, low_ns);
        sweep_mark();
      end
      if (response != OKAY)
        fail($sformatf("%s step %0d: the write ended with response %0d", what, d, response));
      if (capture) begin
        cycles(40);
        read_status(status);
        if (status[S_CAP_REFUSED] !== 1'b0 || status[S_CAP_BUSY] !== 1'b1)
          fail($sformatf("%s step %0d: STATUS %h, expected one capture running and CAP_REFUSED 0", what, d, status));
        reg_write(A_CMD, CMD_ABORT);
        wait_status_bit(S_CAP_BUSY, 1'b0);
      end else begin
        wait_status_bit(S_BLEND_DONE, 1'b1);
        wait_grid_idle();
        cycles(100);
        check_status_bit(S_BLEND_BUSY, 1'b0, $sformatf("%s step %0d: no second write-back", what, d));
        tb_grid = new_grid;
        check_point(40, $sformatf("%s step %0d", what, d));
      end
    end
    apb_hold = 1'b0;
    clear_status();
    note($sformatf("%s: %0d steps of %.3f ns", what, steps, step_ns));
    sweep_report(what, "APB", low_ns, steps);
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    int response;
    coef_set_t solution;
    logic [31:0] blend_position = position(2000, 2000);
    logic [31:0] ctrl_expected;
    est_event_t event_record;
    int request_steps;
    int held_steps;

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
      transfer_under_reset(1'b0, A_IRQ_EN, 32'h0, real'(rand_range(0, int'(10.0 * apb_period))), 1, data, response);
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

    // APB reset in steps of 1 ns across the rise of a register request, from 2 ns before the edge that
    // takes the setup phase to three core cycles after it, so that in some step the core sees the request
    // for one cycle only and must drop it
    request_steps = int'($ceil(3.0 * core_period + 2.0)) + 1;
    note($sformatf("APB reset %.3f ns across the rise of a request: %0d steps of 1 ns from %.1f ns after the setup phase starts",
                   apb_reset_min_ns, request_steps, apb_period - 2.0));
    for (int n = 0; n < request_steps; n++) begin
      transfer_under_reset(1'b0, A_IRQ_EN, 32'h0, apb_period - 4.0 + n, 1, data, response);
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

    // Held grid read and write behind a write-back, APB reset at each step of the transfer, both kinds at
    // each step. The first access after the release must be served on its own, never with the held word.
    // Two held transfers without a reset give the length of the sweep.
    sweep_begin();
    held_steps = 0;
    for (int d = 0; d < 2 * held_steps + 2; d++) begin
      logic [31:0] new_grid [GRID_WORDS];
      bit write = d % 2;
      bit reference = d < 2;
      int index = corner_point(cell_of(blend_position), 3) * 8 + 2;
      logic [31:0] wdata = rand32();
      solution = random_full_set();
      write_solution(solution);
      reg_write(A_BLEND_GAIN, 32'h0000_7000);
      reg_write(A_BLEND_POS, blend_position);
      new_grid = tb_grid;
      void'(blend_ref(new_grid, solution, 16'h7000, blend_position, rounding_revision));
      reg_write(A_CMD, CMD_BLEND);
      if (reference) begin
        apb_access(write, A_GRID + 16'(4 * index), wdata, data, response);
        sweep_measure();
        if (response != OKAY) fail($sformatf("held transfer without a reset ended with response %0d", response));
        if (d == 1) held_steps = sweep_steps(0.0);
      end else begin
        transfer_under_reset(write, A_GRID + 16'(4 * index), wdata, ((d - 2) / 2) * sweep_step_ns(), 1, data, response);
        sweep_mark();
      end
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
    sweep_report("APB reset during a held grid read and write", "APB", apb_reset_min_ns, held_steps);
    tx_stop();
    held_command_sweep(1'b0, apb_reset_min_ns);
    held_command_sweep(1'b0, apb_reset_min_ns + (10 * K + 1) * core_period);
    held_command_sweep(1'b1, apb_reset_min_ns);

    // Release edge with the core in reset, four phases of the pin against apb_pclk
    core_reset_model();
    core_rst_n = 1'b0;
    repeat (8) @(posedge apb_pclk);
    for (int round = 0; round < 4; round++)
      apb_release_under_core_reset(4, (0.15 + 0.2 * round) * apb_period, "APB reset released with the core in reset");
    core_rst_n = 1'b1;
    hold_release();
    wait_core_ready();
    check_reset_values("APB reset released with the core in reset");
  endtask

  // Random words in the capture memories, and in the registers that the models do not follow
  task automatic random_capture_words();
    for (int n = 0; n < 4; n++) begin
      int row = rand_range(0, cap_depth - 1);
      reg_write(cap_address(0, row), rand32());
      reg_write(cap_address(1, row), rand32());
      reg_write(cap_address(2, row), rand32());
    end
  endtask

  task automatic random_registers();
    write_solution(random_full_set());
    reg_write(A_BLEND_GAIN, rand32());
    reg_write(A_BLEND_POS, rand32());
    reg_write(A_CAP_LAG, rand32());
    reg_write(A_IRQ_EN, rand32());
  endtask

  // reset_both: both resets at minimum length from random states, in either order and together
  task automatic run_reset_both();
    logic [31:0] data;
    int response;
    int first_cycle_rounds = 0;
    note($sformatf("both resets: core %.3f ns and APB %.3f ns, apart by 0 to %.0f ns in either order", core_reset_min_ns,
                   apb_reset_min_ns, 3.0 * apb_period));
    fill_points(3, 5, 3, 5);
    for (int n = 0; n < 14; n++) begin
      logic [31:0] wdata = rand32();
      int point = rand_range(30, 50);
      int k = rand_range(0, 7);
      logic [31:0] old_value = tb_grid[point * 8 + k];
      bit grid_known_before = grid_known[point * 8 + k];
      tx_mode = TX_RANDOM;
      tx_gap_percent = 30;
      random_capture_words();
      if (n % 3 != 0) busy_state(n % 2);
      random_registers();
      if (n % 4 == 1) reg_write(A_CMD, CMD_INTERPOLATE);
      cycles(rand_range(0, 200));

      // Random samples leave the pipeline partly full; one sample every second cycle across the
      // reset keeps the acceptance rule independent of the edge at which the core restarts
      tx_mode = TX_FULL;
      transfer_under_reset(1'b1, grid_address(point, k), wdata, real'(rand_range(0, int'(12.5 * apb_period))), 2, data,
                           response);

      // First cycle after both: the core-in-reset flag clears on the fourth apb_pclk edge after the core
      // pin rises, and the APB side takes a setup phase from the second edge after its pin rises
      begin
        longint ready_edge = core_rise_apb_edge + 3;
        if (apb_rise_apb_edge + 1 > ready_edge) ready_edge = apb_rise_apb_edge + 1;
        if (apb_edge > ready_edge) begin
          fail($sformatf("round %0d: bench error, the transfer under reset returned after the first cycle", n));
        end else begin
          while (apb_edge < ready_edge) @(posedge apb_pclk);
          apb_access(1'b0, A_CTRL, 32'h0, data, response);
          if (response != OKAY || data !== CTRL_RESET)
            fail($sformatf("round %0d: first access after both resets ended with response %0d, data %h", n, response,
                           data));
          else first_cycle_rounds++;
        end
      end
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

    note($sformatf("both resets: %0d rounds with an access in the first cycle after both", first_cycle_rounds));
    run_test_mode();
  endtask

  // -----------------------------------------------------------------------------------------------
  // Dispatcher

  // One process a run
  // Sign-off builds the bench with Verilator, which makes each process one C++ function with every task
  // it calls inlined. With all runs behind one dispatcher that function took ten minutes to compile, and with a
  // process a run the whole bench compiles in about half a minute.
  bit run_go = 1'b0;
  bit run_done = 1'b0;

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "apb") begin
      run_apb();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "streams") begin
      run_streams();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "swap") begin
      run_swap();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "est") begin
      run_est();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "interp") begin
      run_interp();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "race") begin
      run_race();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "blend") begin
      run_blend();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "capture") begin
      run_capture();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_apb") begin
      run_reset_apb();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_both") begin
      run_reset_both();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (!(test_name inside {"workload", "apb", "streams", "swap", "est", "interp", "race", "blend", "capture", "reset_core", "reset_apb", "reset_both"})) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1'b1;
    end
  end
