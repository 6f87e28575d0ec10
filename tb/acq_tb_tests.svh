  // common steps after a reset

  // an access whose setup phase is in the first cycle after a reset is refused at once and has no effect
  task automatic first_access_after_reset(string when);
    logic [31:0] data;
    bit refused;
    int waits;
    bit aborted;
    int attempts;
    apb_transfer(1'b1, freq_address(3), ~shadow[freq_address(3)], data, refused, waits, aborted);
    check(refused && waits == 0 && !aborted,
          $sformatf("write in the first cycle %s: pslverr %0d after %0d wait cycles", when, refused, waits));
    wait_core_ready(12, attempts);
    read_check(freq_address(3), shadow[freq_address(3)], {"FREQ3 after a refused write ", when});
    read_check(REG_ERROR, 0, {"ERROR after a refused write ", when});
  endtask

  // an idle register write, from its setup edge to its last edge
  task automatic access_length(output real length);
    apb_write(freq_address(3), shadow[freq_address(3)]);
    length = last_transfer_ns - setup_ns;
  endtask

  // outcomes of accesses that waited when core_rst_n fell
  int  reset_ends_refused = 0;
  int  reset_ends_answered = 0;
  real reset_ends_latest_ns = 0.0;

  // an access with a reset asserted offset ns after its setup edge
  task automatic access_with_reset(bit write, logic [15:0] address, logic [31:0] wdata, real offset, bit core, bit apb,
                                   output bit completed, output logic [31:0] rdata, output real asserted_ns, output real ended_ns);
    bit refused;
    int waits;
    bit aborted;
    real start_ns;
    fork
      begin
        apb_transfer(write, address, wdata, rdata, refused, waits, aborted);
        ended_ns = aborted ? $realtime : last_transfer_ns;
        start_ns = setup_ns + APB_PERIOD;
      end
      begin
        @(posedge apb_pclk);
        #(offset);
        asserted_ns = $realtime;
        reset_pulse(core, apb);
      end
    join
    completed = !refused && !aborted;

    // the apb end is cleared at the third apb_pclk edge after the fall, and the access then ends at the
    // next one; only an access whose answer had already left the core may end without an error
    if (core && !aborted && ended_ns > asserted_ns) begin
      check(ended_ns - asserted_ns <= 4.0 * APB_PERIOD,
            $sformatf("access to %h ended %0.1f ns after core_rst_n fell", address, ended_ns - asserted_ns));
      check(refused || start_ns < asserted_ns,
            $sformatf("access to %h that started after core_rst_n fell ended without pslverr", address));
      if (refused) begin
        reset_ends_refused++;
      end else begin
        reset_ends_answered++;
      end
      if (ended_ns - asserted_ns > reset_ends_latest_ns) begin
        reset_ends_latest_ns = ended_ns - asserted_ns;
      end
    end
  endtask

  task automatic write_with_reset(logic [15:0] address, logic [31:0] data, real offset, bit core, bit apb,
                                  output bit completed, output real asserted_ns, output real ended_ns);
    logic [31:0] rdata;
    access_with_reset(1'b1, address, data, offset, core, apb, completed, rdata, asserted_ns, ended_ns);
  endtask

  // ID is constant, so a read that a reset meets either ends with pslverr or returns it
  task automatic id_read_with_reset(real offset, bit core, bit apb);
    logic [31:0] data;
    bit completed;
    real asserted_ns;
    real ended_ns;
    access_with_reset(1'b0, REG_ID, '0, offset, core, apb, completed, data, asserted_ns, ended_ns);
    check(!completed || data === ID_VALUE,
          $sformatf("ID read %0.1f ns into the access returned %h without pslverr", offset, data));
  endtask

  function automatic void report_reset_ends();
    $display("accesses waiting at core_rst_n: %0d ended with pslverr, %0d with their answer, the latest %0.1f ns after the fall",
             reset_ends_refused, reset_ends_answered, reset_ends_latest_ns);
  endfunction

  // first accesses around the end of the refusal window
  int  release_refused = 0;
  int  release_executed = 0;

  task automatic arm_window(longint first, int base);
    window_base = base;
    window_first = first;
    window_done = 1'b0;
    window_armed = 1'b1;
  endtask

  // sustained workload and model cases
  task automatic test_case(bit workload, string name);
    int passes;
    int first_pass;
    settings_t s;
    logic [47:0] got[8];
    logic [47:0] expected[8];
    logic [31:0] data;
    longint measured;
    longint per_hypothesis;
    longint worst;
    int hypotheses;
    int wrong;
    string label;
    real engine_start_ns;
    real engine_end_ns;
    logic [31:0] first_hyp_cycles;

    label = workload ? "workload" : {"case ", name};
    start_group({label, " setup"});
    passes = load_case(name);
    check(passes >= 1 && passes <= MAX_PASSES, $sformatf("case %s holds %0d passes", name, passes));
    if (passes < 1 || passes > MAX_PASSES) begin
      return;
    end

    // a case that follows another in the same run starts from clear flags, and its pass fields move up
    apb_read(REG_PASS_COUNT, data);
    first_pass = int'(data);
    apb_write(REG_GRID_SAT, 32'hf);
    apb_write(REG_IRQ_ENABLE, 3);
    load_replicas();
    for (int h = 0; h < 4; h++) begin
      for (int i = 0; i < 512; i++) begin
        apb_write(grid_address(h, i), grid_init_memory[512 * h + i]);
      end
    end
    if (workload) begin
      sample_realtime = 1'b1;
      ready_mode = READY_HIGH;
    end else begin
      sample_gap_min = 1;
      sample_gap_max = 4;
      ready_mode = READY_RANDOM;
      ready_percent = 60;
    end
    sample_enable = 1'b1;

    worst = 0;
    for (int p = 0; p < passes; p++) begin
      start_group($sformatf("%s pass %0d", label, p));
      s = case_settings(p);
      hypotheses = int'(s.hyp_last[1:0]) + 1;
      run_pass(s, 512 * p, workload ? 8 : $urandom_range(30), got, measured);
      engine_start_ns = $realtime - real'(cycle - last_window_cycle) * core_period;
      engine_end_ns = engine_start_ns + real'(measured) * core_period;
      foreach (expected[i]) begin
        expected[i] = reports_memory[8 * p + i];
        expected[i][47:35] = expected[i][47:35] + 13'(first_pass);
      end
      compare_reports(got, expected, 8, $sformatf("pass %0d", p));
      read_check(REG_GRID_SAT, 32'(grid_sat_memory[p]), "GRID_SAT after the pass");
      read_check(REG_STATUS, STATUS_IDLE, "STATUS after the reports");
      read_check(REG_IRQ_STATUS, 3, "IRQ_STATUS after the reports");
      apb_write(REG_IRQ_STATUS, 3);
      read_check(REG_IRQ_STATUS, 0, "IRQ_STATUS after clearing");
      check(irq === 1'b0, "irq high after IRQ_STATUS was cleared");

      // the peak search reads 8 x 512 grid words for each hypothesis
      apb_read(REG_HYP_CYCLES, data);
      check(p == 0 || data === first_hyp_cycles, $sformatf("HYP_CYCLES %0d in pass %0d, %0d in pass 0", data, p, first_hyp_cycles));
      if (p == 0) begin
        first_hyp_cycles = data;
      end
      per_hypothesis = (measured - 4096 * hypotheses + hypotheses - 1) / hypotheses;
      $display("pass %0d: %0d hypotheses, %0d cycles from the last window sample to report 0, %0d a hypothesis, HYP_CYCLES %0d",
               p, hypotheses, measured, per_hypothesis, data);
      check(data != 0 && per_hypothesis >= longint'(data) && per_hypothesis <= longint'(data) + 256,
            $sformatf("%0d cycles a hypothesis measured at the ports against HYP_CYCLES %0d", per_hypothesis, data));
      if (per_hypothesis > worst) begin
        worst = per_hypothesis;
      end
    end

    start_group({label, " grids"});
    wrong = 0;
    for (int h = 0; h < 4; h++) begin
      for (int i = 0; i < 512; i++) begin
        apb_read(grid_address(h, i), data);
        if (data !== grids_memory[512 * h + i]) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("grid %0d word %0d is %h, expected %h", h, i, data, grids_memory[512 * h + i]));
          end
        end else begin
          check(1'b1, "");
        end
      end
    end
    if (wrong > 8) begin
      $display("%0d grid words differ", wrong);
    end

    start_group({label, " capture"});
    check_capture(512 * (passes - 1), "after the last pass");

    if (workload) begin
      $display("FIGURE hypothesis_cycles %0d", worst);
      $display("FIGURE engine_start_ns %0.1f", engine_start_ns);
      $display("FIGURE engine_end_ns %0.1f", engine_end_ns);
    end
  endtask

  // window start and late starts
  task automatic test_window();
    logic [47:0] first[8];
    logic [47:0] second[8];
    logic [47:0] expected[8];
    logic [31:0] grid_first[512];
    logic [31:0] grid_second[512];
    logic [31:0] count;
    longint measured;
    int lead;

    start_group("window setup");
    reference_settings = random_case();
    load_replicas();
    clear_grid(0);
    apb_write(REG_IRQ_ENABLE, 1);
    sample_gap_min = 1;
    sample_gap_max = 3;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    sample_enable = 1'b1;
    core_cycles(200);

    // WINDOW_START equal to the count is accepted and takes the next sample
    start_group("window at the sample count");
    run_pass(reference_settings, 0, 0, first, measured);
    check_capture(0, "for a window at the count");
    read_grid(0, grid_first);

    start_group("late window");
    for (int i = 0; i < 4; i++) begin
      logic [31:0] behind;
      behind = i == 3 ? 32'h80000000 : i == 2 ? 32'($urandom_range(1000, 2)) : 32'(i + 1);
      pause_samples();
      apb_read(REG_SAMPLE_COUNT, count);
      check_value(count, 32'(sample_mirror), "SAMPLE_COUNT against the samples sent");
      apb_write(REG_WINDOW_START, count - behind);
      refused_access(1'b1, REG_CTRL, 1, CAUSE_LATE_WINDOW, $sformatf("START %0d samples late", behind));
      read_check(REG_STATUS, STATUS_IDLE, "STATUS after a late start");
      read_check(REG_PASS_COUNT, 1, "PASS_COUNT after a late start");
      sample_enable = 1'b1;
      core_cycles($urandom_range(50));
    end
    check(first_valid_count == 1, "reports after a refused start");

    // the same window far ahead gives the same lags
    start_group("window in the future");
    clear_grid(0);
    lead = $urandom_range(1500, 700);
    run_pass(reference_settings, 0, lead, second, measured);
    foreach (expected[i]) expected[i] = {13'd1, first[i][34:0]};
    compare_reports(second, expected, 8, $sformatf("window %0d samples ahead", lead));
    check_capture(0, "for a window ahead");
    read_grid(0, grid_second);
    foreach (grid_second[i]) begin
      check(grid_second[i] === grid_first[i], $sformatf("grid 0 word %0d is %h, %h in the first pass", i, grid_second[i], grid_first[i]));
    end
  endtask

  // register map and refused accesses
  task automatic test_apb_errors();
    logic [15:0] unmapped[$];
    logic [15:0] read_only[$];
    logic [15:0] windows[$];
    logic [15:0] busy_writes[$];
    logic [31:0] data;
    logic [31:0] words[10];
    logic [31:0] replica_words[4];
    logic [47:0] got[8];
    bit refused;
    int waits;
    bit aborted;
    settings_t s;
    longint measured;

    start_group("reset values");
    check_no_reports(6000, "after reset");
    check_reset_values("after reset", 1'b1);
    read_check(16'h001, ID_VALUE, "ID at byte address 1");
    read_check(16'h002, ID_VALUE, "ID at byte address 2");
    read_check(16'h003, ID_VALUE, "ID at byte address 3");

    start_group("register fields");
    foreach (shadow[address]) begin
      logic [15:0] alias_address;
      alias_address = address | 16'($urandom_range(3));
      apb_write(alias_address, 32'hffffffff);
      read_check(address, register_mask(address), $sformatf("register %h after writing ones", address));
      data = $urandom;
      apb_write(address, data);
      read_check(address, data & register_mask(address), $sformatf("register %h after writing %h", address, data));
      apb_write(address, 0);
      read_check(address, 0, $sformatf("register %h after writing 0", address));
    end
    for (int h = 0; h < 4; h++) begin
      apb_write(rot_address(h), ROT_RESET);
    end
    read_only = '{REG_ID, REG_STATUS, REG_SAMPLE_COUNT, REG_PASS_COUNT, REG_HYP_CYCLES};
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'($urandom));
    end
    apb_write(REG_CTRL, 32'hfffffffe);
    apb_write(REG_IRQ_STATUS, 32'hffffffff);
    apb_write(REG_GRID_SAT, 32'hffffffff);
    check_reset_values("after writes to read-only fields", 1'b1);

    start_group("unmapped addresses");
    unmapped = '{16'h03c, 16'h04c, 16'h05c, 16'h06c, 16'h07c, 16'h080, 16'h0fc, 16'h100, 16'h800, 16'h0ffc,
                 16'h1800, 16'h1ffc, 16'h3000, 16'h3ffc, 16'h6000, 16'h8000, 16'hfffc};
    unmapped.push_back(16'h1800 + 16'($urandom_range(16'h7ff)));
    unmapped.push_back(16'h6000 + 16'($urandom_range(16'h9fff)));
    foreach (unmapped[i]) begin
      refused_access(1'b0, unmapped[i], 0, CAUSE_BAD_ADDRESS, "read of an unmapped address");
      refused_access(1'b1, unmapped[i], 32'($urandom), CAUSE_BAD_ADDRESS, "write to an unmapped address");
    end
    check_shadow("after unmapped writes");

    start_group("capture window");
    refused_access(1'b1, CAPTURE_WINDOW, 32'($urandom), CAUSE_BAD_ADDRESS, "write to the capture window");
    refused_access(1'b1, CAPTURE_WINDOW + 16'h7fc, 32'($urandom), CAUSE_BAD_ADDRESS, "write to the capture window");
    apb_read(CAPTURE_WINDOW + 16'h400, data);

    // words at every address bit, so a stuck or swapped bit shows
    start_group("SRAM windows");
    windows = '{REPLICA_A_WINDOW, REPLICA_B_WINDOW, GRID_WINDOW, GRID_WINDOW + 16'h800, GRID_WINDOW + 16'h1000, GRID_WINDOW + 16'h1800};
    foreach (windows[w]) begin
      for (int b = 0; b < 10; b++) begin
        int word;
        word = b == 0 ? 0 : 1 << (b - 1);
        words[b] = $urandom;
        apb_write(windows[w] + 16'(4 * word) + 16'($urandom_range(3)), words[b]);
      end
      apb_write(windows[w] + 16'h7fc, 32'h5a5a5a5a ^ 32'(w));
      for (int b = 0; b < 10; b++) begin
        int word;
        word = b == 0 ? 0 : 1 << (b - 1);
        read_check(windows[w] + 16'(4 * word), words[b], $sformatf("window %h word %0d", windows[w], word));
      end
      read_check(windows[w] + 16'h7fc, 32'h5a5a5a5a ^ 32'(w), $sformatf("window %h word 511", windows[w]));
    end

    start_group("ERROR register");
    apb_transfer(1'b0, 16'h0ffc, 0, data, refused, waits, aborted);
    check(refused, "unmapped read not refused");
    read_check(REG_ERROR, CAUSE_BAD_ADDRESS, "ERROR after an unmapped read");
    pause_samples();
    apb_write(REG_WINDOW_START, 32'hffffffff);
    apb_transfer(1'b1, REG_CTRL, 1, data, refused, waits, aborted);
    check(refused, "START with WINDOW_START one behind not refused");
    read_check(REG_ERROR, CAUSE_LATE_WINDOW, "ERROR shows the last cause");
    read_check(REG_ERROR, CAUSE_LATE_WINDOW, "ERROR after a read");
    apb_write(REG_ERROR, 32'h7);
    read_check(REG_ERROR, 0, "ERROR after writing 7");

    start_group("accesses while busy");
    s = random_case();
    program_settings(s);
    for (int i = 0; i < 4; i++) begin
      replica_words[i] = $urandom;
      apb_write(REPLICA_A_WINDOW + 16'(i * 508), replica_words[i]);
    end
    apb_write(REG_WINDOW_START, 32'(sample_mirror + 2));
    arm_window(sample_mirror + 2, 0);
    apb_write(REG_CTRL, 1);
    read_check(REG_STATUS, STATUS_BUSY, "STATUS after START");
    busy_writes = '{REG_CTRL, REG_HYP_LAST, REG_WINDOW_START, REG_OFFSET_STEP, REG_LAG_BASE, REG_ENERGY_SHIFT};
    for (int h = 0; h < 4; h++) begin
      busy_writes.push_back(freq_address(h));
      busy_writes.push_back(rate_address(h));
      busy_writes.push_back(rot_address(h));
    end
    foreach (busy_writes[i]) begin
      refused_access(1'b1, busy_writes[i], 32'($urandom) | 1, CAUSE_BUSY, "register write while busy");
    end
    check_shadow("after refused writes while busy");
    read_check(REG_PASS_COUNT, 1, "PASS_COUNT after START while busy");
    foreach (windows[w]) begin
      refused_access(1'b0, windows[w] + 16'(4 * $urandom_range(511)), 0, CAUSE_BUSY, "SRAM window read while busy");
      refused_access(1'b1, windows[w] + 16'(4 * $urandom_range(511)), 32'($urandom), CAUSE_BUSY, "SRAM window write while busy");
    end
    for (int i = 0; i < 4; i++) begin
      refused_access(1'b1, REPLICA_A_WINDOW + 16'(i * 508), ~replica_words[i], CAUSE_BUSY, "replica write while busy");
    end
    refused_access(1'b0, CAPTURE_WINDOW + 16'(4 * $urandom_range(511)), 0, CAUSE_BUSY, "capture read while busy");
    refused_access(1'b0, 16'h0ffc, 0, CAUSE_BAD_ADDRESS, "unmapped read while busy");
    refused_access(1'b1, 16'h3000, 32'($urandom), CAUSE_BAD_ADDRESS, "unmapped write while busy");

    refused_access(1'b1, CAPTURE_WINDOW + 16'(4 * $urandom_range(511)), 32'($urandom), CAUSE_BUSY, "capture write while busy");
    foreach (read_only[i]) begin
      refused_access(1'b1, read_only[i], 32'($urandom), CAUSE_BUSY, "read-only register write while busy");
    end
    read_check(REG_ID, ID_VALUE, "ID after a write while busy");
    read_check(REG_PASS_COUNT, 1, "PASS_COUNT after a write while busy");
    read_check(REG_HYP_CYCLES, 0, "HYP_CYCLES after a write while busy");

    apb_write(REG_IRQ_ENABLE, 3);
    read_check(REG_IRQ_ENABLE, 3, "IRQ_ENABLE written while busy");
    apb_write(REG_IRQ_ENABLE, 0);
    apb_write(REG_IRQ_STATUS, 3);
    apb_write(REG_GRID_SAT, 32'hf);
    read_check(REG_ID, ID_VALUE, "ID read while busy");
    read_check(REG_STATUS, STATUS_BUSY, "STATUS while busy");
    read_check(REG_ERROR, 0, "ERROR after the accepted writes while busy");

    start_group("pass after refused accesses");
    sample_enable = 1'b1;
    wait_window(8 * 520);
    wait_first_report(0, pass_limit(s));
    ready_mode = READY_HIGH;
    collect_reports(8, 1000, got);
    read_check(REG_STATUS, STATUS_IDLE, "STATUS after the pass");
    for (int i = 0; i < 4; i++) begin
      read_check(REPLICA_A_WINDOW + 16'(i * 508), replica_words[i], "replica word after a refused write");
    end
    check_shadow("after the pass");
  endtask

  // report port flow control and interrupts
  task automatic test_backpressure();
    logic [47:0] first[8];
    logic [47:0] second[8];
    logic [47:0] expected[8];
    logic [47:0] held;
    longint measured;
    longint deadline;
    int count;

    start_group("backpressure setup");
    reference_settings = random_case();
    load_replicas();
    clear_grid(0);
    apb_write(REG_IRQ_ENABLE, 1);
    sample_gap_min = 1;
    sample_gap_max = 2;
    sample_enable = 1'b1;
    ready_mode = READY_LOW;

    start_group("ready low until irq");
    count = first_valid_count;
    start_pass(reference_settings, 0, 5);
    wait_window(8 * 530);
    deadline = cycle + pass_limit(reference_settings);
    while (irq !== 1'b1 && cycle < deadline) core_cycles(1);
    @(negedge core_clk);
    check(irq === 1'b1, "no irq");
    check(report_valid === 1'b1 && report_rank == 0, "irq without report 0 valid");
    check(first_valid_count == count + 1 && irq_with_first, "irq did not come in the cycle of report 0");
    held = report_data;
    core_cycles($urandom_range(2000, 500));
    @(negedge core_clk);
    check(report_valid === 1'b1 && report_data === held, "report 0 not held while report_ready was low");

    start_group("start while reports wait");
    read_check(REG_STATUS, STATUS_PENDING, "STATUS while reports wait");
    refused_access(1'b1, REG_CTRL, 1, CAUSE_REPORTS_PENDING, "START while reports wait");
    apb_write(REG_WINDOW_START, 0);
    refused_access(1'b1, REG_CTRL, 1, CAUSE_REPORTS_PENDING, "START with a late window while reports wait");
    read_check(REG_PASS_COUNT, 1, "PASS_COUNT after refused starts");
    read_check(REG_IRQ_STATUS, 1, "IRQ_STATUS while reports wait");

    start_group("interrupt clearing");
    apb_write(REG_IRQ_ENABLE, 3);
    apb_write(REG_IRQ_STATUS, 1);
    core_cycles(2);
    check(irq === 1'b0, "irq high after REPORTS was cleared");
    read_check(REG_IRQ_STATUS, 0, "IRQ_STATUS after clearing REPORTS");

    start_group("random ready");
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    collect_reports(8, 2000, first);
    for (int i = 0; i < 8; i++) begin
      check_value(first[i][34:32], i, "rank of a report");
      check_value(first[i][47:35], 0, "pass field of a report");
    end
    core_cycles(2);
    check(irq === 1'b1, "no ACCEPTED interrupt after report 7");
    read_check(REG_IRQ_STATUS, 2, "IRQ_STATUS after report 7");
    read_check(REG_STATUS, STATUS_IDLE, "STATUS after report 7");
    apb_write(REG_IRQ_STATUS, 2);
    core_cycles(2);
    check(irq === 1'b0, "irq high after ACCEPTED was cleared");

    // ready high before valid: eight transfers in eight cycles
    start_group("ready high before valid");
    clear_grid(0);
    ready_mode = READY_HIGH;
    transfer_cycles.delete();
    run_pass(reference_settings, 0, 5, second, measured);
    foreach (expected[i]) expected[i] = {13'd1, first[i][34:0]};
    compare_reports(second, expected, 8, "second pass");
    check(transfer_cycles.size() == 8 && transfer_cycles[7] - transfer_cycles[0] == 7,
          "the eight reports did not leave in eight cycles with report_ready high");
    read_check(REG_IRQ_STATUS, 3, "IRQ_STATUS after the second pass");
  endtask

  // core_rst_n alone
  task automatic test_core_reset();
    int probe_words[5];
    logic [47:0] got[8];
    logic [31:0] data;
    bit refused;
    int waits;
    bit aborted;
    int count;
    real length;
    bit completed;
    real asserted_ns;
    real ended_ns;

    probe_words = '{0, 1, 2, 255, 511};
    start_group("reference pass");
    apb_write(REG_IRQ_ENABLE, 1);
    sample_gap_min = 1;
    sample_gap_max = 3;
    sample_enable = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    reference_pass();

    start_group("core reset while a pass waits for its window");
    start_pass(reference_settings, 0, 400);
    core_cycles($urandom_range(600, 100));
    #($urandom_range(999) * core_period / 1000.0);
    reset_pulse(1'b1, 1'b0);
    first_access_after_reset("after a reset while a pass waits for its window");
    sample_enable = 1'b1;
    check_no_reports(8000, "after a reset while a pass waits for its window");
    read_check(REG_STATUS, STATUS_IDLE, "STATUS after a reset while a pass waits for its window");
    pause_samples();
    check_reset_values("after a reset while a pass waits for its window", 1'b0);

    // no word was being written at the reset, so the SRAM keeps the reference window
    check_capture(0, "after a reset while a pass waited for its window");

    start_group("core reset during a pass");
    clear_grid(0);
    count = first_valid_count;
    start_pass(reference_settings, 0, 3);
    wait_window(8 * 520);
    core_cycles($urandom_range(30000, 1000));
    read_check(REG_STATUS, STATUS_BUSY, "STATUS before the reset");
    sample_during_reset = 1'b1;
    #($urandom_range(999) * core_period / 1000.0);
    asserted_ns = $realtime;
    fork
      reset_pulse(1'b1, 1'b0);
      begin
        apb_transfer(1'b0, REG_STATUS, '0, data, refused, waits, aborted);
        check(refused && data == 0 && last_transfer_ns - asserted_ns <= 4.0 * APB_PERIOD,
              $sformatf("access during core_rst_n: pslverr %0d after %0d waits, %0.1f ns after the fall, data %h",
                        refused, waits, last_transfer_ns - asserted_ns, data));
      end
    join
    sample_during_reset = 1'b0;
    first_access_after_reset("after a reset during a pass");
    check_reset_values("after a reset during a pass", 1'b1);
    check_no_reports(6000, "after a reset during a pass");

    start_group("pass after core reset");
    apb_write(REG_IRQ_ENABLE, 1);
    load_replicas();
    clear_grid(0);
    ready_mode = READY_BUDGET;
    ready_budget = 0;
    sample_enable = 1'b1;
    count = first_valid_count;
    start_pass(reference_settings, 0, 3);
    wait_window(8 * 520);
    wait_first_report(count, pass_limit(reference_settings));
    check(irq_with_first, "irq low in the cycle of report 0");
    ready_budget = 3;
    collect_reports(3, 100, got);
    compare_reports(got, reference_reports, 3, "after core reset");
    core_cycles($urandom_range(200, 10));
    check(report_valid === 1'b1 && report_rank == 3, "report 3 not shown");

    start_group("core reset while reports wait");
    #($urandom_range(999) * core_period / 1000.0);
    reset_pulse(1'b1, 1'b0);
    first_access_after_reset("after a reset while reports wait");
    check_no_reports(6000, "after a reset while reports wait");
    check(!irq && report_queue.size() == 0, "reports after a reset while reports wait");
    check_reset_values("after a reset while reports wait", 1'b1);

    start_group("core reset during an access");
    access_length(length);
    for (int i = 0; i < 3; i++) begin
      real offset;
      offset = length * (0.2 + 0.3 * i) + $urandom_range(999) * core_period / 1000.0;
      write_with_reset(freq_address(0), 32'($urandom) | 1, offset, 1'b1, 1'b0, completed, asserted_ns, ended_ns);
      first_access_after_reset($sformatf("after a reset %0.1f ns into a write", offset));
      read_check(freq_address(0), 0, "FREQ0 after a reset during its write");
      core_cycles(150);
      read_check(freq_address(0), 0, "FREQ0 later, with no replay");
      read_check(REG_ERROR, 0, "ERROR after a reset during a write");
    end

    // START with the reset in every core cycle of the access; the samples that follow must not be captured
    start_group("core reset during START");
    for (int k = 0; k < int'((length + APB_PERIOD) / core_period) + 1; k++) begin
      real offset;
      offset = (k + $urandom_range(900, 100) / 1000.0) * core_period;
      pause_samples();
      apb_write(REG_WINDOW_START, 32'(sample_mirror + 100));
      write_with_reset(REG_CTRL, 1, offset, 1'b1, 1'b0, completed, asserted_ns, ended_ns);
      first_access_after_reset($sformatf("after a reset %0.1f ns into START", offset));
      read_check(REG_STATUS, STATUS_IDLE, "STATUS after a reset during START");
      read_check(REG_PASS_COUNT, 0, "PASS_COUNT after a reset during START");
      sample_enable = 1'b1;
      core_cycles(1300);
      read_check(REG_STATUS, STATUS_IDLE, "STATUS after samples that follow a reset during START");
      foreach (probe_words[i]) begin
        read_check(CAPTURE_WINDOW + 16'(4 * probe_words[i]), capture_word(sample_memory[probe_words[i]]),
                   "capture word after samples that follow a reset during START");
      end
    end

    // an ID read with the reset in every core cycle of the read and of the cycle after it
    start_group("core reset during an ID read");
    apb_read(REG_ID, data);
    length = last_transfer_ns - setup_ns;
    for (int k = 0; k < int'((length + APB_PERIOD) / core_period) + 1; k++) begin
      real offset;
      offset = (k + $urandom_range(900, 100) / 1000.0) * core_period;
      id_read_with_reset(offset, 1'b1, 1'b0);
      first_access_after_reset($sformatf("after a reset %0.1f ns into an ID read", offset));
    end
    report_reset_ends();

    // samples are taken from the third core_clk edge after the release, and the first access has its
    // setup phase end at the second, third or fourth apb_pclk edge, around the end of the refusal window
    start_group("core release edges");
    release_refused = 0;
    release_executed = 0;
    for (int lead = 1; lead <= 3; lead++) begin
      for (int phase = 0; phase < 3; phase++) begin
        for (int probe = 2; probe <= 4; probe++) begin
          for (int pulse_edge = 3; pulse_edge >= 2; pulse_edge--) begin
            int attempts;

            // the reset lasts eight apb_pclk periods, so the release keeps the apb_pclk phase set here
            @(posedge apb_pclk);
            repeat (lead) @(posedge core_clk);
            #((0.15 + 0.35 * phase) * core_period);
            release_pulse_edge = pulse_edge;
            reset_pulse(1'b1, 1'b0);

            apb_cycles(probe - 2);
            apb_transfer(1'b0, REG_ID, '0, data, refused, waits, aborted);
            check(!aborted && (refused ? data === 32'h0 : data === ID_VALUE),
                  $sformatf("ID read whose setup phase ends at apb_pclk edge %0d after the release: pslverr %0d, data %h",
                            probe, refused, data));
            if (refused) begin
              release_refused++;
            end else begin
              release_executed++;
            end
            wait_core_ready(12, attempts);
            release_pulse_edge = 0;
            read_check(REG_SAMPLE_COUNT, pulse_edge == 3 ? 1 : 0,
                       $sformatf("SAMPLE_COUNT after one sample at core_clk edge %0d after the release", pulse_edge));
          end
        end
      end
    end
    check(release_refused > 0 && release_executed > 0, "the first accesses did not reach both sides of the refusal window");
    $display("first accesses after the releases: %0d refused, %0d executed", release_refused, release_executed);

    start_group("pass after core resets");
    apb_write(REG_IRQ_ENABLE, 1);
    ready_mode = READY_RANDOM;
    sample_enable = 1'b1;
    repeat_reference("after core resets", 1'b1);
  endtask

  // apb_presetn alone
  task automatic test_apb_reset();
    logic [47:0] got[8];
    logic [47:0] expected[8];
    logic [47:0] held;
    logic [31:0] grid[512];
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int count;
    real length;
    bit completed;
    real asserted_ns;
    real ended_ns;
    bit refused;
    int waits;
    bit aborted;

    start_group("reference pass");
    apb_write(REG_IRQ_ENABLE, 1);
    sample_gap_min = 1;
    sample_gap_max = 3;
    sample_enable = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    reference_pass();
    access_length(length);

    start_group("apb reset during a pass");
    clear_grid(0);
    ready_mode = READY_LOW;
    count = first_valid_count;
    start_pass(reference_settings, 0, 3);
    wait_window(8 * 520);
    core_cycles($urandom_range(5000, 500));
    write_with_reset(REG_IRQ_ENABLE, 1, $urandom_range(999) * length / 1000.0, 1'b0, 1'b1, completed, asserted_ns, ended_ns);
    first_access_after_reset("after an apb reset during a pass");
    read_check(REG_STATUS, STATUS_BUSY, "STATUS after an apb reset during a pass");
    read_check(REG_PASS_COUNT, 2, "PASS_COUNT after an apb reset during a pass");
    read_check(REG_ERROR, 0, "ERROR after an apb reset during a pass");
    check_shadow("after an apb reset during a pass");
    wait_first_report(count, pass_limit(reference_settings));
    check(irq_with_first, "irq low in the cycle of report 0");

    start_group("apb reset while reports wait");
    core_cycles($urandom_range(100, 10));
    held = report_data;
    fork
      apb_transfer(1'b0, REG_IRQ_STATUS, '0, data, refused, waits, aborted);
      begin
        @(posedge apb_pclk);
        #($urandom_range(999) * length / 1000.0);
        reset_pulse(1'b0, 1'b1);
      end
    join
    first_access_after_reset("after an apb reset while reports wait");
    @(negedge core_clk);
    check(report_valid === 1'b1 && report_data === held && irq === 1'b1, "report port changed by an apb reset");
    read_check(REG_STATUS, STATUS_PENDING, "STATUS after an apb reset while reports wait");
    read_check(REG_IRQ_STATUS, 1, "IRQ_STATUS after an apb reset while reports wait");
    ready_mode = READY_RANDOM;
    collect_reports(8, 1000, got);
    foreach (expected[i]) expected[i] = {13'd1, reference_reports[i][34:0]};
    compare_reports(got, expected, 8, "after apb resets");
    read_grid(0, grid);
    foreach (grid[i]) check(grid[i] === reference_grid[i], $sformatf("grid 0 word %0d is %h, expected %h", i, grid[i], reference_grid[i]));

    // the write lands once and whole, or not at all
    start_group("apb reset during a register write");
    for (int i = 0; i < 8; i++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] fresh;
      old_value = shadow[freq_address(1)];
      new_value = ~old_value;
      write_with_reset(freq_address(1), new_value, (i + $urandom_range(999) / 1000.0) * length / 8.0, 1'b0, 1'b1,
                       completed, asserted_ns, ended_ns);
      first_access_after_reset("after an apb reset during a write");
      apb_read(freq_address(1), data);
      check(data === old_value || data === new_value, $sformatf("FREQ1 is %h after a write of %h over %h was reset", data, new_value, old_value));
      check(!completed || data === new_value, "a completed write was lost");
      shadow[freq_address(1)] = data;
      check_shadow("after an apb reset during a write");
      fresh = $urandom;
      apb_write(freq_address(1), fresh);
      core_cycles(150);
      read_check(freq_address(1), fresh, "FREQ1 later, with no replay");
      read_check(REG_ERROR, 0, "ERROR after an apb reset during a write");
    end

    // a master that is not reset with the slave gets an error at once
    start_group("accesses during apb_presetn");
    fork
      reset_pulse(1'b0, 1'b1);
      begin
        master_ignores_reset = 1'b1;
        apb_transfer(1'b1, freq_address(3), ~shadow[freq_address(3)], data, refused, waits, aborted);
        check(refused && waits == 0, $sformatf("write during apb_presetn: pslverr %0d after %0d wait cycles", refused, waits));
        apb_transfer(1'b0, REG_ID, '0, data, refused, waits, aborted);
        check(refused && waits == 0 && data == 0,
              $sformatf("read during apb_presetn: pslverr %0d after %0d wait cycles, data %h", refused, waits, data));
        master_ignores_reset = 1'b0;
      end
    join
    first_access_after_reset("after apb_presetn with accesses during it");

    start_group("apb reset during START");
    ready_mode = READY_HIGH;
    for (int i = 0; i < 2; i++) begin
      pause_samples();
      apb_read(REG_PASS_COUNT, count_before);
      apb_write(REG_WINDOW_START, 32'(sample_mirror + 4));
      arm_window(sample_mirror + 4, 0);
      count = first_valid_count;
      write_with_reset(REG_CTRL, 1, length * (0.1 + 0.8 * i), 1'b0, 1'b1, completed, asserted_ns, ended_ns);
      first_access_after_reset("after an apb reset during START");
      apb_read(REG_PASS_COUNT, count_after);
      check(count_after == count_before || count_after == count_before + 1, $sformatf("PASS_COUNT went from %0d to %0d", count_before, count_after));
      read_check(REG_ERROR, 0, "ERROR after an apb reset during START");
      sample_enable = 1'b1;
      if (count_after == count_before + 1) begin
        read_check(REG_STATUS, STATUS_BUSY, "STATUS after a START that was taken");
        wait_window(8 * 520);
        wait_first_report(count, pass_limit(reference_settings));
        collect_reports(8, 100, got);
        core_cycles(3000);
        check(first_valid_count == count + 1 && report_queue.size() == 0, "a second pass followed one START");
        read_check(REG_PASS_COUNT, count_after, "PASS_COUNT after the pass");
      end else begin
        core_cycles(300);
        check(first_valid_count == count, "reports without a start");
      end
      read_check(REG_STATUS, STATUS_IDLE, "STATUS after an apb reset during START");
      read_check(REG_ERROR, 0, "ERROR after the pass");
    end
  endtask

  // both resets from random states, and swept across one access
  task automatic test_resets();
    logic [47:0] got[8];
    logic [31:0] data;
    real length;
    int points;
    bit completed;
    real asserted_ns;
    real ended_ns;
    string kind_names[3];
    string state_names[4];

    kind_names = '{"core_rst_n", "apb_presetn", "both resets"};
    state_names = '{"register traffic", "a capture", "a hypothesis", "waiting reports"};

    start_group("reference pass");
    apb_write(REG_IRQ_ENABLE, 1);
    sample_gap_min = 1;
    sample_gap_max = 3;
    sample_enable = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    reference_pass();
    access_length(length);

    for (int iteration = 0; iteration < 6; iteration++) begin
      int state;
      int kind;
      int access_kind;
      int count;
      int taken;
      bit core;
      bit apb;
      logic [15:0] target;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [15:0] targets[$];
      state = $urandom_range(3);
      kind = $urandom_range(2);
      core = kind != 1;
      apb = kind != 0;
      start_group($sformatf("%s during %s", kind_names[kind], state_names[state]));
      count = first_valid_count;
      taken = 0;
      ready_mode = READY_RANDOM;
      sample_enable = 1'b1;
      case (state)
        0: begin
          foreach (shadow[address]) targets.push_back(address);
          repeat (6) begin
            target = targets[$urandom_range(targets.size() - 1)];
            apb_write(target, $urandom);
            apb_read(targets[$urandom_range(targets.size() - 1)], data);
          end
        end
        1: begin
          program_settings(reference_settings);
          apb_write(REG_WINDOW_START, 32'(sample_mirror + 1500));
          arm_window(sample_mirror + 1500, 0);
          apb_write(REG_CTRL, 1);
          core_cycles($urandom_range(2000, 50));
        end
        2: begin
          start_pass(reference_settings, 0, 2);
          wait_window(8 * 520);
          core_cycles($urandom_range(45000));
        end
        default: begin
          ready_mode = READY_BUDGET;
          ready_budget = 0;
          start_pass(reference_settings, 0, 2);
          wait_window(8 * 520);
          wait_first_report(count, pass_limit(reference_settings));
          taken = $urandom_range(7);
          ready_budget = taken;
          core_cycles($urandom_range(100, 20));
        end
      endcase

      // a third of the resets meet a write in flight and a third an ID read
      target = REG_IRQ_ENABLE;
      old_value = shadow[target];
      new_value = $urandom;
      access_kind = $urandom_range(2);
      if (access_kind == 0) begin
        write_with_reset(target, new_value, $urandom_range(999) * length / 1000.0, core, apb, completed, asserted_ns, ended_ns);
      end else if (access_kind == 1) begin
        id_read_with_reset($urandom_range(999) * length / 1000.0, core, apb);
        new_value = old_value;
      end else begin
        #($urandom_range(40000) / 1000.0);
        reset_pulse(core, apb);
        new_value = old_value;
      end

      if (core) begin
        first_access_after_reset({"after ", kind_names[kind]});
        check_reset_values({"after ", kind_names[kind]}, 1'b1);
        check_no_reports(6000, {"after ", kind_names[kind]});
      end else begin
        first_access_after_reset("after apb_presetn");
        apb_read(target, data);
        check(data === old_value || data === (new_value & register_mask(target)),
              $sformatf("IRQ_ENABLE is %h after a write of %h over %h was reset", data, new_value, old_value));
        note_write(target, data);
        check_shadow("after apb_presetn");
        read_check(REG_ERROR, 0, "ERROR after apb_presetn");
        if (state == 1 || state == 2) begin
          read_check(REG_STATUS, STATUS_BUSY, "STATUS after apb_presetn during a pass");
          ready_mode = READY_HIGH;
          wait_window(8 * 2100);
          wait_first_report(count, pass_limit(reference_settings));
          collect_reports(8, 100, got);
          for (int i = 0; i < 8; i++) begin
            check_value(got[i][34:32], i, "rank of a report");
          end
        end else if (state == 3) begin
          check(report_valid === 1'b1, "waiting report dropped by apb_presetn");
          ready_mode = READY_HIGH;
          collect_reports(8, 100, got);
          for (int i = 0; i < 8; i++) begin
            check_value(got[i][34:32], i, "rank of a report");
          end
        end
        read_check(REG_STATUS, STATUS_IDLE, "STATUS after the pass");
      end
      apb_write(REG_IRQ_ENABLE, 1);
    end

    // assert the reset in every core cycle of one write and of the cycle after it
    points = int'((length + APB_PERIOD) / core_period) + 1;
    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit apb;
      core = kind != 1;
      apb = kind != 0;
      start_group({"sweep of ", kind_names[kind]});
      for (int k = 0; k < points; k++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] fresh;
        real offset;
        old_value = shadow[freq_address(2)];
        new_value = $urandom;
        offset = (k + $urandom_range(900, 100) / 1000.0) * core_period;
        write_with_reset(freq_address(2), new_value, offset, core, apb, completed, asserted_ns, ended_ns);
        if (core) begin
          first_access_after_reset($sformatf("after %s %0.1f ns into a write", kind_names[kind], offset));
          read_check(freq_address(2), 0, "FREQ2 after a core reset");
          read_check(rot_address(2), ROT_RESET, "ROT2 after a core reset");
          read_check(REG_STATUS, STATUS_IDLE, "STATUS after a core reset");
        end else begin
          first_access_after_reset($sformatf("after apb_presetn %0.1f ns into a write", offset));
          apb_read(freq_address(2), data);
          check(data === old_value || data === new_value, $sformatf("FREQ2 is %h after a write of %h over %h was reset", data, new_value, old_value));
          check(!completed || data === new_value, "a completed write was lost");
          shadow[freq_address(2)] = data;
        end
        fresh = $urandom;
        apb_write(freq_address(2), fresh);
        core_cycles(60);
        read_check(freq_address(2), fresh, "FREQ2 later, with no replay");
        read_check(REG_ERROR, 0, "ERROR after a reset during a write");
      end
    end

    start_group("core_rst_n during an ID read");
    for (int i = 0; i < 12; i++) begin
      id_read_with_reset($urandom_range(999, 1) * (length + APB_PERIOD) / 1000.0, 1'b1, 1'b0);
      first_access_after_reset("after core_rst_n during an ID read");
    end
    report_reset_ends();

    start_group("pass after the resets");
    apb_write(REG_IRQ_ENABLE, 1);
    ready_mode = READY_RANDOM;
    sample_enable = 1'b1;
    repeat_reference("after the resets", 1'b1);
  endtask

  // peak search over grids written through the window; a window of zero samples adds nothing to them
  function automatic logic [15:0] grid_energy(int h, int o, int t);
    logic [31:0] word;
    word = grid_init_memory[512 * h + 32 * o + t / 2];
    return t % 2 == 0 ? word[15:0] : word[31:16];
  endfunction

  function automatic void expected_peaks(settings_t s, int pass, output logic [47:0] peaks[8]);
    int taken_o[8];
    int taken_t[8];
    int entries;
    entries = (int'(s.hyp_last[1:0]) + 1) * 1024;
    foreach (peaks[i]) begin
      int best;
      int best_entry;
      best = -1;
      best_entry = 0;

      // entries in scan order: hypothesis, then offset, then lag
      for (int entry = 0; entry < entries; entry++) begin
        bit eligible;
        int o;
        int t;
        int energy;
        o = (entry / 64) % 16;
        t = entry % 64;
        eligible = 1'b1;
        for (int j = 0; j < i; j++) begin
          if (o - taken_o[j] <= 1 && taken_o[j] - o <= 1 && t - taken_t[j] <= 1 && taken_t[j] - t <= 1) begin
            eligible = 1'b0;
          end
        end
        energy = int'(grid_energy(entry / 1024, o, t));
        if (eligible && energy > best) begin
          best = energy;
          best_entry = entry;
        end
      end
      taken_o[i] = (best_entry / 64) % 16;
      taken_t[i] = best_entry % 64;
      peaks[i] = {13'(pass), 3'(i), 1'b0, 2'(best_entry / 1024), 4'(taken_o[i]), 9'(int'(s.lag_base[8:0]) + taken_t[i]), 16'(best)};
    end
  endfunction

  // eight hills whose neighbours outrank every later hill, so each kept peak must go on excluding them
  function automatic void make_hill_grids();
    int centre_t[8];
    foreach (grid_init_memory[i]) begin
      grid_init_memory[i] = {16'($urandom_range(5000)), 16'($urandom_range(5000))};
    end
    foreach (centre_t[k]) begin
      centre_t[k] = k == 0 ? 0 : k == 7 ? 63 : k < 4 ? $urandom_range(28, 1) : $urandom_range(62, 35);
    end
    foreach (centre_t[k]) begin
      int o;
      o = k == 7 ? 15 : k < 4 ? 4 * k : 4 * (k - 4) + 2;
      for (int d = -1; d <= 1; d++) begin
        for (int e = -1; e <= 1; e++) begin
          int h_o;
          int h_t;
          h_o = o + d;
          h_t = centre_t[k] + e;
          if (h_o >= 0 && h_o < 16 && h_t >= 0 && h_t < 64) begin
            logic [31:0] word;
            logic [15:0] energy;
            energy = 16'(d == 0 && e == 0 ? 60000 - 2000 * k : 59000 - 2000 * k);
            word = grid_init_memory[32 * h_o + h_t / 2];
            if (h_t % 2 == 0) begin
              word[15:0] = energy;
            end else begin
              word[31:16] = energy;
            end
            grid_init_memory[32 * h_o + h_t / 2] = word;
          end
        end
      end
    end
  endfunction

  // energies from a few levels, so that ties are common, with peaks planted at the edges of the grid
  function automatic void make_peak_grids(int style);
    foreach (grid_init_memory[i]) begin
      logic [15:0] low;
      logic [15:0] high;
      if (style == 2) begin
        low = 16'($urandom);
        high = 16'($urandom);
      end else begin
        low = 16'($urandom_range(7) * 1000);
        high = 16'($urandom_range(7) * 1000);
      end
      grid_init_memory[i] = {high, low};
    end
    for (int h = 0; h < 4; h++) begin
      int o;
      int t;
      o = $urandom_range(1) * 15;
      t = $urandom_range(1) * 63;
      grid_init_memory[512 * h + 32 * o + t / 2] = 32'hffffffff;
      o = $urandom_range(1, 14);
      t = $urandom_range(1, 62);
      for (int d = -1; d <= 1; d++) begin
        grid_init_memory[512 * h + 32 * (o + d) + t / 2] = {16'(60000 - 1000 * h), 16'(60000 - 1000 * h)};
      end
    end
  endfunction

  task automatic test_peaks();
    settings_t s;
    logic [47:0] got[8];
    logic [47:0] expected[8];
    longint measured;
    int hyp_last[4];

    hyp_last = '{0, 3, 1, 0};
    start_group("peak search setup");
    s = random_case();
    for (int i = 0; i < 512; i++) begin
      sample_memory[i] = '0;
    end
    apb_write(REG_IRQ_ENABLE, 1);
    sample_gap_min = 1;
    sample_gap_max = 2;
    sample_enable = 1'b1;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int p = 0; p < 4; p++) begin
      start_group($sformatf("peak search pass %0d", p));
      if (p == 3) begin
        make_hill_grids();
      end else begin
        make_peak_grids(p);
      end
      s.hyp_last = hyp_last[p];
      s.lag_base = p == 2 ? 500 : $urandom_range(255) * 2;
      for (int h = 0; h <= hyp_last[p]; h++) begin
        for (int i = 0; i < 512; i++) begin
          apb_write(grid_address(h, i), grid_init_memory[512 * h + i]);
        end
      end
      run_pass(s, 0, $urandom_range(20), got, measured);
      expected_peaks(s, p, expected);
      compare_reports(got, expected, 8, $sformatf("pass %0d", p));
      read_check(REG_GRID_SAT, 0, "GRID_SAT after a pass on zero samples");
      for (int i = 0; i < 8; i++) begin
        int word;
        word = $urandom_range(511);
        read_check(grid_address(hyp_last[p], word), grid_init_memory[512 * hyp_last[p] + word], "grid word after a pass on zero samples");
      end
    end
  endtask
