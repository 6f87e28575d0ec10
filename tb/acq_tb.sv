module acq_tb;

  localparam int MAX_PASSES = 8;
  localparam real APB_PERIOD = 40.0;
  localparam real RESET_LENGTH = 320.0;
  localparam real DRIVE_DELAY = 2.0;
  localparam int HYPOTHESIS_LIMIT = 60000;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CTRL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_ERROR = 16'h00c;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h010;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h014;
  localparam logic [15:0] REG_GRID_SAT = 16'h018;
  localparam logic [15:0] REG_HYP_LAST = 16'h01c;
  localparam logic [15:0] REG_WINDOW_START = 16'h020;
  localparam logic [15:0] REG_SAMPLE_COUNT = 16'h024;
  localparam logic [15:0] REG_OFFSET_STEP = 16'h028;
  localparam logic [15:0] REG_LAG_BASE = 16'h02c;
  localparam logic [15:0] REG_ENERGY_SHIFT = 16'h030;
  localparam logic [15:0] REG_PASS_COUNT = 16'h034;
  localparam logic [15:0] REG_HYP_CYCLES = 16'h038;
  localparam logic [15:0] CAPTURE_WINDOW = 16'h1000;
  localparam logic [15:0] REPLICA_A_WINDOW = 16'h2000;
  localparam logic [15:0] REPLICA_B_WINDOW = 16'h2800;
  localparam logic [15:0] GRID_WINDOW = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h00ac0001;
  localparam logic [31:0] ROT_RESET = 32'h7fff0000;
  localparam logic [31:0] STATUS_IDLE = 32'h4;
  localparam logic [31:0] STATUS_BUSY = 32'h5;
  localparam logic [31:0] STATUS_PENDING = 32'h6;

  localparam logic [2:0] CAUSE_BUSY = 3'd1;
  localparam logic [2:0] CAUSE_REPORTS_PENDING = 3'd2;
  localparam logic [2:0] CAUSE_LATE_WINDOW = 3'd3;
  localparam logic [2:0] CAUSE_BAD_ADDRESS = 3'd4;

  function automatic logic [15:0] freq_address(int h);
    return 16'h040 + 16'(h * 16);
  endfunction

  function automatic logic [15:0] rate_address(int h);
    return 16'h044 + 16'(h * 16);
  endfunction

  function automatic logic [15:0] rot_address(int h);
    return 16'h048 + 16'(h * 16);
  endfunction

  function automatic logic [15:0] grid_address(int h, int word);
    return GRID_WINDOW + 16'(h * 16'h800) + 16'(word * 4);
  endfunction

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [23:0] sample_data = '0;
  logic        sample_valid = 1'b0;
  logic [47:0] report_data;
  logic        report_valid;
  logic        report_ready = 1'b0;
  logic        irq;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  acq dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .report_data  (report_data),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .irq          (irq),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // plusargs
  string test_name = "workload";
  string case_name = "workload";
  int    seed = 1;
  real   core_period = 13.333;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
  end

  // clocks
  initial begin
    real high;
    real low;
    #0.001;
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    low = core_period - high;
    forever begin
      #(low) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  // the apb clock starts at an odd phase so that its edges seldom meet core edges
  initial begin
    #7.1;
    forever begin
      #(APB_PERIOD / 2.0) apb_pclk = 1'b1;
      #(APB_PERIOD / 2.0) apb_pclk = 1'b0;
    end
  end

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // checks and summary
  int    errors = 0;
  string group = "startup";
  int    group_checks = 0;
  int    group_fails = 0;
  string summary[$];

  function automatic void check(bit ok, string what);
    group_checks++;
    if (!ok) begin
      group_fails++;
      errors++;
      if (errors <= 60) begin
        $display("[%0t] MISMATCH %s: %s", $time, group, what);
      end
    end
  endfunction

  function automatic void check_value(logic [63:0] got, logic [63:0] expected, string what);
    if (got !== expected) begin
      check(1'b0, $sformatf("%s is %h, expected %h", what, got, expected));
    end else begin
      group_checks++;
    end
  endfunction

  function automatic void fail(string what);
    check(1'b0, what);
  endfunction

  function automatic void close_group();
    if (group_checks > 0 || group_fails > 0) begin
      if (group_fails == 0) begin
        summary.push_back($sformatf("CHECK %-30s %0d checks, ok", group, group_checks));
      end else begin
        summary.push_back($sformatf("CHECK %-30s %0d checks, %0d failed", group, group_checks, group_fails));
      end
    end
    group_checks = 0;
    group_fails = 0;
  endfunction

  function automatic void start_group(string name);
    close_group();
    group = name;
  endfunction

  task automatic finish_bench();
    close_group();
    foreach (summary[i]) begin
      $display("%s", summary[i]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in test %s", errors, test_name);
    end
    $finish;
  endtask

  // watchdog, in microseconds of simulated time
  real watchdog_us = 20000.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("[%0t] watchdog: test %s gave no verdict within %0.0f us", $time, test_name, watchdog_us);
    fail("watchdog expired");
    finish_bench();
  end

  // reset state seen by the checks
  bit    started = 1'b0;
  bit    irq_reports_on = 1'b0;
  bit    irq_accepted_on = 1'b0;

  // report port rules
  wire [2:0] report_rank = report_data[34:32];

  a_report_held: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      report_valid && !report_ready |=> report_valid && $stable(report_data))
    else $error("report_valid fell or report_data changed while report_ready was low");

  a_report_next: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      report_valid && report_ready && report_rank != 3'd7 |=> report_valid && report_rank == $past(report_rank) + 3'd1)
    else $error("the next report did not follow in the cycle after a transfer");

  a_report_last: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      report_valid && report_ready && report_rank == 3'd7 |=> !report_valid)
    else $error("report_valid stayed high after report 7 was taken");

  a_report_first: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      $rose(report_valid) |-> report_rank == 3'd0)
    else $error("a pass began its reports with rank %0d", report_rank);

  a_irq_reports: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      $rose(report_valid) && irq_reports_on |-> irq)
    else $error("irq did not come with report 0");

  a_irq_accepted: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      report_valid && report_ready && report_rank == 3'd7 && irq_accepted_on |=> irq)
    else $error("irq did not follow the transfer of report 7");

  a_reset_quiet: assert property (@(posedge core_clk)
      started && !core_rst_n |-> !report_valid && !irq)
    else $error("report_valid or irq high during core_rst_n");

  a_report_known: assert property (@(posedge core_clk)
      started |-> !$isunknown({report_valid, irq}) && (!report_valid || !$isunknown(report_data)))
    else $error("report_valid, irq or report_data unknown after reset");

  a_apb_in_reset: assert property (@(posedge apb_pclk)
      started && !apb_presetn && $past(!apb_presetn) && apb_psel && apb_penable |-> apb_pready === 1'b1 && apb_pslverr === 1'b1)
    else $error("an access during apb_presetn did not end at once with apb_pslverr");

  bit apb_settled = 1'b0;

  a_apb_idle_ready: assert property (@(posedge apb_pclk)
      started && apb_settled && !apb_psel |-> apb_pready === 1'b1)
    else $error("apb_pready low between accesses");

  // ready driver and report monitor
  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM, READY_BUDGET} ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 50;
  int          ready_budget = 0;
  logic [47:0] report_queue[$];
  longint      transfer_cycles[$];
  bit          transfer_next = 1'b0;
  logic [47:0] transfer_data = '0;
  bit          valid_before = 1'b0;
  longint      first_valid_cycle = 0;
  int          first_valid_count = 0;
  bit          irq_with_first = 1'b0;

  always @(negedge core_clk) begin
    transfer_next <= report_valid === 1'b1 && report_ready === 1'b1;
    transfer_data <= report_data;
    if (report_valid === 1'b1 && !valid_before && core_rst_n) begin
      first_valid_cycle <= cycle;
      first_valid_count <= first_valid_count + 1;
      irq_with_first <= irq === 1'b1;
    end
    valid_before <= report_valid === 1'b1;
  end

  always @(posedge core_clk) begin
    bit taken;
    taken = transfer_next && core_rst_n;
    if (taken) begin
      report_queue.push_back(transfer_data);
      transfer_cycles.push_back(cycle);
      if (ready_mode == READY_BUDGET && ready_budget > 0) begin
        ready_budget = ready_budget - 1;
      end
    end
    case (ready_mode)
      READY_HIGH:   report_ready <= 1'b1;
      READY_LOW:    report_ready <= 1'b0;
      READY_RANDOM: report_ready <= $urandom_range(99) < ready_percent;
      default:      report_ready <= ready_budget > 0;
    endcase
  end

  // sample driver
  real         release_ns = 0.0;
  logic [23:0] sample_memory[512 * MAX_PASSES];
  bit          sample_enable = 1'b0;
  bit          sample_realtime = 1'b0;
  bit          sample_during_reset = 1'b0;
  int          sample_gap_min = 1;
  int          sample_gap_max = 3;
  longint      sample_mirror = 0;
  int          sample_wait = 0;
  int          sample_phase = 0;
  int          sample_holdoff = 0;
  int          release_edges = 0;
  int          release_pulse_edge = 0;
  bit          window_armed = 1'b0;
  longint      window_first = 0;
  int          window_base = 0;
  bit          window_done = 1'b0;
  longint      last_window_cycle = 0;

  always @(posedge core_clk) begin
    logic [23:0] value;
    release_edges <= core_rst_n ? release_edges + 1 : 0;
    if (!core_rst_n) begin
      sample_mirror <= 0;
      sample_wait <= 0;
      sample_holdoff <= 8;
      sample_valid <= sample_during_reset && $realtime < release_ns - 2.0 * core_period;
      sample_data <= 24'($urandom);
    end else if (sample_holdoff > 0) begin
      // a lone sample at rising edge release_pulse_edge after the release is driven one edge ahead
      sample_holdoff <= sample_holdoff - 1;
      sample_valid <= release_edges + 2 == release_pulse_edge;
    end else if (sample_enable && sample_wait == 0) begin
      value = 24'($urandom);
      if (window_armed && sample_mirror >= window_first && sample_mirror < window_first + 512) begin
        value = sample_memory[window_base + int'(sample_mirror - window_first)];
        if (sample_mirror == window_first + 511) begin
          window_done <= 1'b1;
          last_window_cycle <= cycle + 1;
        end
      end
      sample_valid <= 1'b1;
      sample_data <= value;
      sample_mirror <= sample_mirror + 1;
      if (sample_realtime) begin
        // 480 ksps at 75 MHz is one sample every 156.25 cycles
        sample_wait <= sample_phase == 3 ? 156 : 155;
        sample_phase <= (sample_phase + 1) % 4;
      end else begin
        sample_wait <= $urandom_range(sample_gap_max, sample_gap_min) - 1;
      end
    end else begin
      sample_valid <= 1'b0;
      if (sample_wait > 0) begin
        sample_wait <= sample_wait - 1;
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // stop the sample stream and let the last sample reach the counter
  task automatic pause_samples();
    sample_enable = 1'b0;
    core_cycles(sample_realtime ? 160 : 6);
  endtask

  // apb master
  real    last_transfer_ns = 0.0;
  real    setup_ns = 0.0;
  bit     master_ignores_reset = 1'b0;

  // reset history for the wait-state rules
  int     reset_falls = 0;
  real    ready_edge_ns = 0.0;

  // one process drives every transfer, which keeps the callers small
  bit          request_pending = 1'b0;
  bit          request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_wdata = '0;
  logic [31:0] answer_rdata = '0;
  bit          answer_refused = 1'b0;
  int          answer_waits = 0;
  bit          answer_aborted = 1'b0;

  initial begin
    forever begin
      wait (request_pending);
      apb_drive(request_write, request_address, request_wdata, answer_rdata, answer_refused, answer_waits, answer_aborted);
      request_pending = 1'b0;
    end
  end

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit refused, output int waits, output bit aborted);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = answer_rdata;
    refused = answer_refused;
    waits = answer_waits;
    aborted = answer_aborted;
  endtask

  task automatic apb_drive(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit refused, output int waits, output bit aborted);
    bit ready;
    bit error;
    logic [31:0] data;
    int falls;
    bit quiet;
    rdata = '0;
    refused = 1'b0;
    waits = 0;
    aborted = 1'b0;
    @(posedge apb_pclk);
    if (!apb_presetn && !master_ignores_reset) begin
      aborted = 1'b1;
      return;
    end
    setup_ns = $realtime;
    falls = reset_falls;
    quiet = core_rst_n && apb_presetn;
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'($urandom);
    @(posedge apb_pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_pclk);
      ready = apb_pready;
      error = apb_pslverr;
      data = apb_prdata;
      if (started && apb_presetn && $isunknown(apb_pready)) begin
        fail($sformatf("apb_pready unknown in an access to %h", address));
      end
      @(posedge apb_pclk);
      if (!apb_presetn && !master_ignores_reset) begin
        // the master shares the reset and drops the transfer
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_idle_values();
        aborted = 1'b1;
        return;
      end
      if (ready === 1'b1) begin
        if ($isunknown(error)) begin
          fail($sformatf("apb_pslverr unknown at the end of an access to %h", address));
        end
        if (!write && !error && $isunknown(data)) begin
          fail($sformatf("apb_prdata unknown at the end of a read of %h", address));
        end
        refused = error === 1'b1;
        rdata = data;
        break;
      end
      waits++;
      if (waits == 9) begin
        fail($sformatf("access to %h took more than 8 wait states", address));
      end
      if (waits > 64) begin
        fail($sformatf("access to %h not answered after 64 cycles", address));
        aborted = 1'b1;
        break;
      end
    end
    last_transfer_ns = $realtime;
    if (started && !aborted && quiet && falls == reset_falls) begin
      check_waits(write, address, refused, waits);
    end
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle_values();
  endtask

  // wait states of an access that no reset met
  function automatic void check_waits(bit write, logic [15:0] address, bit refused, int waits);
    bit window;
    string access;
    window = address >= CAPTURE_WINDOW && address < 16'h3000 || address >= GRID_WINDOW && address < 16'h6000;
    if (write) begin
      access = $sformatf("write to %h", address);
    end else begin
      access = $sformatf("read of %h", address);
    end
    if (refused) begin
      access = {access, ", refused,"};
    end
    if (setup_ns + APB_PERIOD < ready_edge_ns + APB_PERIOD / 2.0) begin
      check(refused && waits == 0, $sformatf("access to %h before the core domain was seen ready: pslverr %0d after %0d wait states",
                                             address, refused, waits));
    end else if (!write && window && !refused) begin
      check(waits == 7 || waits == 8, $sformatf("window %s took %0d wait states", access, waits));
    end else begin
      check(waits == 5 || waits == 6, $sformatf("%s took %0d wait states", access, waits));
    end
  endfunction

  // between transfers the bus carries anything
  function automatic void apb_idle_values();
    apb_pwrite = 1'($urandom);
    apb_paddr = 16'($urandom);
    apb_pwdata = $urandom;
  endfunction

  // shadow of the read-write registers
  logic [31:0] shadow[logic [15:0]];

  function automatic logic [31:0] register_mask(logic [15:0] address);
    case (address)
      REG_IRQ_ENABLE:   return 32'h3;
      REG_HYP_LAST:     return 32'h3;
      REG_OFFSET_STEP:  return 32'h1ff;
      REG_LAG_BASE:     return 32'h1fe;
      REG_ENERGY_SHIFT: return 32'h1f;
      default:          return 32'hffffffff;
    endcase
  endfunction

  function automatic void reset_shadow();
    shadow.delete();
    shadow[REG_IRQ_ENABLE] = 0;
    shadow[REG_HYP_LAST] = 0;
    shadow[REG_WINDOW_START] = 0;
    shadow[REG_OFFSET_STEP] = 0;
    shadow[REG_LAG_BASE] = 0;
    shadow[REG_ENERGY_SHIFT] = 0;
    for (int h = 0; h < 4; h++) begin
      shadow[freq_address(h)] = 0;
      shadow[rate_address(h)] = 0;
      shadow[rot_address(h)] = ROT_RESET;
    end
    irq_reports_on = 1'b0;
    irq_accepted_on = 1'b0;
  endfunction

  function automatic void note_write(logic [15:0] address, logic [31:0] data);
    logic [15:0] aligned;
    aligned = {address[15:2], 2'b00};
    if (shadow.exists(aligned)) begin
      shadow[aligned] = data & register_mask(aligned);
    end
    if (aligned == REG_IRQ_ENABLE) begin
      irq_reports_on = data[0];
      irq_accepted_on = data[1];
    end
  endfunction

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit refused;
    int waits;
    bit aborted;
    apb_transfer(1'b1, address, data, rdata, refused, waits, aborted);
    check(!refused && !aborted, $sformatf("write of %h to %h refused", data, address));
    if (!refused && !aborted) begin
      note_write(address, data);
    end
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    bit refused;
    int waits;
    bit aborted;
    apb_transfer(1'b0, address, '0, data, refused, waits, aborted);
    check(!refused && !aborted, $sformatf("read of %h refused", address));
  endtask

  task automatic read_check(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    apb_read(address, data);
    check_value(data, expected, name);
  endtask

  // a refused access answers pslverr, reads 0 and leaves its cause in ERROR
  task automatic refused_access(bit write, logic [15:0] address, logic [31:0] wdata, logic [2:0] cause, string what);
    logic [31:0] data;
    bit refused;
    int waits;
    bit aborted;
    apb_transfer(write, address, wdata, data, refused, waits, aborted);
    check(refused, $sformatf("%s (%s %h) was not refused", what, write ? "write" : "read", address));
    if (!write) begin
      check_value(data, 0, $sformatf("read data of refused %s", what));
    end
    read_check(REG_ERROR, 32'(cause), $sformatf("ERROR after %s", what));
    apb_write(REG_ERROR, 32'($urandom));
    read_check(REG_ERROR, 0, "ERROR after a write");
  endtask

  task automatic check_shadow(string when);
    foreach (shadow[address]) begin
      read_check(address, shadow[address], $sformatf("register %h %s", address, when));
    end
  endtask

  task automatic check_reset_values(string when, bit samples_ignored);
    read_check(REG_ID, ID_VALUE, {"ID ", when});
    read_check(REG_CTRL, 0, {"CTRL ", when});
    read_check(REG_STATUS, STATUS_IDLE, {"STATUS ", when});
    read_check(REG_ERROR, 0, {"ERROR ", when});
    read_check(REG_IRQ_STATUS, 0, {"IRQ_STATUS ", when});
    read_check(REG_GRID_SAT, 0, {"GRID_SAT ", when});
    read_check(REG_PASS_COUNT, 0, {"PASS_COUNT ", when});
    read_check(REG_HYP_CYCLES, 0, {"HYP_CYCLES ", when});
    if (samples_ignored) begin
      read_check(REG_SAMPLE_COUNT, 0, {"SAMPLE_COUNT ", when});
    end
    reset_shadow();
    check_shadow(when);
  endtask

  // after a core reset nothing may come out of the report port, not even a stale peak search
  task automatic check_no_reports(int cycles, string when);
    int count;
    count = first_valid_count;
    core_cycles(cycles);
    check(first_valid_count == count && report_valid === 1'b0, {"report_valid ", when});
  endtask

  // wait until the core domain answers after a reset
  task automatic wait_core_ready(int limit, output int attempts);
    logic [31:0] data;
    bit refused;
    int waits;
    bit aborted;
    attempts = 0;
    do begin
      apb_transfer(1'b0, REG_ID, '0, data, refused, waits, aborted);
      attempts++;
    end while ((refused || aborted) && attempts < limit);
    check(!refused && !aborted, $sformatf("core not answering %0d accesses after reset", attempts));
    check_value(data, ID_VALUE, "ID after reset");
    apb_settled = 1'b1;
  endtask

  // the last apb_pclk edge after a release at which the core domain is not yet seen ready
  task automatic note_ready_edge(bit core, bit apb);
    real core_side_ns;
    real apb_side_ns;
    int falls;
    core_side_ns = 0.0;
    apb_side_ns = 0.0;
    falls = reset_falls;
    fork
      if (core) begin
        repeat (2) @(posedge core_clk);
        repeat (2) @(posedge apb_pclk);
        core_side_ns = $realtime;
      end
      if (apb) begin
        repeat (4) @(posedge apb_pclk);
        apb_side_ns = $realtime;
      end
    join
    if (falls == reset_falls) begin
      ready_edge_ns = core_side_ns > apb_side_ns ? core_side_ns : apb_side_ns;
    end
  endtask

  // resets
  task automatic reset_pulse(bit core, bit apb);
    apb_settled = 1'b0;
    reset_falls++;
    ready_edge_ns = 1.0e30;
    if (core) begin
      core_rst_n = 1'b0;
      sample_enable = 1'b0;
      window_armed = 1'b0;
    end
    if (apb) begin
      apb_presetn = 1'b0;
    end
    release_ns = $realtime + RESET_LENGTH;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    fork
      note_ready_edge(core, apb);
    join_none
    if (core) begin
      report_queue.delete();
      transfer_cycles.delete();
      reset_shadow();
    end
  endtask

  // case data
  logic [31:0] setup_memory[1 + 16 * MAX_PASSES];
  logic [31:0] replica_a_memory[512];
  logic [31:0] replica_b_memory[512];
  logic [31:0] grid_init_memory[2048];
  logic [31:0] grids_memory[2048];
  logic [47:0] reports_memory[8 * MAX_PASSES];
  logic [3:0]  grid_sat_memory[MAX_PASSES];

  typedef struct packed {
    logic [31:0] hyp_last;
    logic [31:0] offset_step;
    logic [31:0] lag_base;
    logic [31:0] energy_shift;
    logic [3:0][31:0] freq;
    logic [3:0][31:0] rate;
    logic [3:0][31:0] rot;
  } settings_t;

  function automatic settings_t case_settings(int pass);
    settings_t s;
    int base;
    base = 1 + 16 * pass;
    s.hyp_last = setup_memory[base];
    s.offset_step = setup_memory[base + 1];
    s.lag_base = setup_memory[base + 2];
    s.energy_shift = setup_memory[base + 3];
    for (int h = 0; h < 4; h++) begin
      s.freq[h] = setup_memory[base + 4 + 3 * h];
      s.rate[h] = setup_memory[base + 5 + 3 * h];
      s.rot[h] = setup_memory[base + 6 + 3 * h];
    end
    return s;
  endfunction

  function automatic int load_case(string name);
    string folder;
    int passes;
    folder = {"tests/cases/", name, "/"};
    foreach (setup_memory[i]) setup_memory[i] = '0;
    $readmemh({folder, "setup.hex"}, setup_memory);
    $readmemh({folder, "samples.hex"}, sample_memory);
    $readmemh({folder, "replica_a.hex"}, replica_a_memory);
    $readmemh({folder, "replica_b.hex"}, replica_b_memory);
    $readmemh({folder, "grid_init.hex"}, grid_init_memory);
    $readmemh({folder, "grids.hex"}, grids_memory);
    $readmemh({folder, "reports.hex"}, reports_memory);
    $readmemh({folder, "grid_sat.hex"}, grid_sat_memory);
    passes = int'(setup_memory[0]);
    return passes;
  endfunction

  // random stimulus in the same form as a case, one hypothesis
  function automatic settings_t random_case();
    settings_t s;
    foreach (replica_a_memory[i]) replica_a_memory[i] = $urandom;
    foreach (replica_b_memory[i]) replica_b_memory[i] = $urandom;
    foreach (sample_memory[i]) sample_memory[i] = 24'($urandom);
    s.hyp_last = 0;
    s.offset_step = $urandom_range(511);
    s.lag_base = $urandom_range(255) * 2;
    s.energy_shift = $urandom_range(14, 8);
    for (int h = 0; h < 4; h++) begin
      s.freq[h] = $urandom;
      s.rate[h] = $urandom_range(2000) - 1000;
      s.rot[h] = $urandom;
    end
    return s;
  endfunction

  task automatic program_settings(settings_t s);
    apb_write(REG_HYP_LAST, s.hyp_last);
    apb_write(REG_OFFSET_STEP, s.offset_step);
    apb_write(REG_LAG_BASE, s.lag_base);
    apb_write(REG_ENERGY_SHIFT, s.energy_shift);
    for (int h = 0; h < 4; h++) begin
      apb_write(freq_address(h), s.freq[h]);
      apb_write(rate_address(h), s.rate[h]);
      apb_write(rot_address(h), s.rot[h]);
    end
  endtask

  task automatic load_replicas();
    for (int i = 0; i < 512; i++) begin
      apb_write(REPLICA_A_WINDOW + 16'(4 * i), replica_a_memory[i]);
    end
    for (int i = 0; i < 512; i++) begin
      apb_write(REPLICA_B_WINDOW + 16'(4 * i), replica_b_memory[i]);
    end
  endtask

  task automatic clear_grid(int h);
    for (int i = 0; i < 512; i++) begin
      apb_write(grid_address(h, i), 0);
    end
  endtask

  task automatic read_grid(int h, output logic [31:0] words[512]);
    for (int i = 0; i < 512; i++) begin
      apb_read(grid_address(h, i), words[i]);
    end
  endtask

  function automatic logic [31:0] capture_word(logic [23:0] sample);
    return {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
  endfunction

  task automatic check_capture(int base, string when);
    logic [31:0] data;
    int wrong;
    wrong = 0;
    for (int i = 0; i < 512; i++) begin
      apb_read(CAPTURE_WINDOW + 16'(4 * i), data);
      if (data !== capture_word(sample_memory[base + i])) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("capture word %0d %s is %h, expected %h", i, when, data, capture_word(sample_memory[base + i])));
        end
      end else begin
        check(1'b1, "");
      end
    end
  endtask

  function automatic string report_text(logic [47:0] r);
    return $sformatf("{pass %0d rank %0d sat %0d hyp %0d offset %0d lag %0d energy %0d}",
                     r[47:35], r[34:32], r[31], r[30:29], r[28:25], r[24:16], r[15:0]);
  endfunction

  // passes
  logic [31:0] hyp_cycles_seen = '0;
  int     pass_number = 0;
  longint pass_window = 0;

  // program and start one pass whose window is sample_memory[base +: 512]
  task automatic start_pass(settings_t s, int base, int lead);
    logic [31:0] count;
    logic [31:0] passes;
    program_settings(s);
    apb_read(REG_PASS_COUNT, passes);
    pass_number = int'(passes);
    if (!sample_realtime) begin
      pause_samples();
      apb_read(REG_SAMPLE_COUNT, count);
      check_value(count, 32'(sample_mirror), "SAMPLE_COUNT against the samples sent");
    end
    pass_window = sample_mirror + lead;
    window_base = base;
    window_first = pass_window;
    window_done = 1'b0;
    window_armed = 1'b1;
    apb_write(REG_WINDOW_START, 32'(pass_window));
    apb_write(REG_CTRL, 1);
    sample_enable = 1'b1;
    read_check(REG_PASS_COUNT, 32'(pass_number + 1), "PASS_COUNT after an accepted start");
  endtask

  task automatic wait_window(longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (!window_done && cycle < deadline) core_cycles(1);
    check(window_done, "window samples not all sent");
  endtask

  // wait for report 0 of the pass started last; count is first_valid_count before the start
  task automatic wait_first_report(int count, longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (first_valid_count == count && cycle < deadline) core_cycles(1);
    check(first_valid_count > count, "report 0 did not come");
  endtask

  task automatic collect_reports(int number, longint limit, output logic [47:0] got[8]);
    longint deadline;
    deadline = cycle + limit;
    while (report_queue.size() < number && cycle < deadline) core_cycles(1);
    check(report_queue.size() >= number, $sformatf("%0d of %0d reports taken", report_queue.size(), number));
    for (int i = 0; i < number; i++) begin
      got[i] = report_queue.size() > 0 ? report_queue.pop_front() : '0;
    end
  endtask

  function automatic void compare_reports(logic [47:0] got[8], logic [47:0] expected[8], int number, string what);
    for (int i = 0; i < number; i++) begin
      check(got[i] === expected[i], $sformatf("%s report %0d is %s, expected %s", what, i,
                                              report_text(got[i]), report_text(expected[i])));
    end
  endfunction

  function automatic int pass_limit(settings_t s);
    return (int'(s.hyp_last[1:0]) + 1) * (HYPOTHESIS_LIMIT + 8 * 600) + 5000;
  endfunction

  // one whole pass with the reports taken as ready_mode says
  task automatic run_pass(settings_t s, int base, int lead, output logic [47:0] got[8], output longint measured);
    int count;
    logic [31:0] previous;
    logic [31:0] data;
    count = first_valid_count;
    apb_read(REG_HYP_CYCLES, previous);
    start_pass(s, base, lead);
    wait_window(sample_realtime ? 200 * (lead + 520) : 8 * (lead + 520));

    // HYP_CYCLES keeps the last completed hypothesis while the next one runs
    core_cycles(20000);
    read_check(REG_HYP_CYCLES, previous, "HYP_CYCLES during the first hypothesis");
    if (s.hyp_last[1:0] != 0) begin
      core_cycles(50000);
      apb_read(REG_HYP_CYCLES, data);
      check(data != previous || previous != 0, "HYP_CYCLES not set after the first hypothesis");
      hyp_cycles_seen = data;
    end
    wait_first_report(count, pass_limit(s));
    if (s.hyp_last[1:0] != 0) begin
      read_check(REG_HYP_CYCLES, hyp_cycles_seen, "HYP_CYCLES of every hypothesis");
    end
    measured = first_valid_cycle - last_window_cycle;
    check(!irq_reports_on || irq_with_first, "irq low in the cycle of report 0");
    collect_reports(8, 100000, got);
    for (int i = 0; i < 8; i++) begin
      check_value(got[i][34:32], i, "rank of a report");
      check_value(got[i][47:35], pass_number % 8192, "pass field of a report");
    end
  endtask

  // reference pass from reset values with a cleared grid 0
  logic [47:0] reference_reports[8];
  logic [31:0] reference_grid[512];
  settings_t   reference_settings;

  task automatic reference_pass();
    longint measured;
    reference_settings = random_case();
    load_replicas();
    clear_grid(0);
    run_pass(reference_settings, 0, $urandom_range(20), reference_reports, measured);
    apb_write(REG_IRQ_STATUS, 3);
    read_grid(0, reference_grid);
  endtask

  // rerun the reference after a state that is no longer trusted, and compare
  task automatic repeat_reference(string what, bit reload);
    logic [47:0] got[8];
    logic [47:0] expected[8];
    logic [31:0] grid[512];
    longint measured;
    if (reload) begin
      load_replicas();
    end
    clear_grid(0);
    run_pass(reference_settings, 0, $urandom_range(20), got, measured);
    foreach (expected[i]) expected[i] = {13'(pass_number), reference_reports[i][34:0]};
    compare_reports(got, expected, 8, what);
    apb_write(REG_IRQ_STATUS, 3);
    read_grid(0, grid);
    foreach (grid[i]) check(grid[i] === reference_grid[i], $sformatf("%s grid 0 word %0d is %h, expected %h", what, i, grid[i], reference_grid[i]));
  endtask

  task automatic initial_reset();
    int attempts;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    ready_edge_ns = 1.0e30;
    #400;
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    fork
      note_ready_edge(1'b1, 1'b1);
    join_none
    started = 1'b1;
    reset_shadow();
    apb_cycles(2);
    wait_core_ready(20, attempts);
  endtask

  `include "acq_tb_tests.svh"

  // each test runs in a process of its own, which keeps every compiled process small
  bit reset_done = 1'b0;

  initial begin
    #0.01;
    case (test_name)
      "workload", "case": watchdog_us = 20000.0;
      "window", "apb_errors", "backpressure", "core_reset", "apb_reset", "resets", "peaks": watchdog_us = 12000.0;
      default: begin
        fail({"unknown test ", test_name});
        finish_bench();
      end
    endcase
    initial_reset();
    reset_done = 1'b1;
  end

  initial begin
    wait (reset_done);
    if (test_name == "workload" || test_name == "case") begin
      string names[$];
      int first;
      first = 0;

      // +case may name several cases, separated by commas, which run one after another
      for (int i = 0; i <= case_name.len(); i++) begin
        if (i == case_name.len() || case_name[i] == ",") begin
          names.push_back(case_name.substr(first, i - 1));
          first = i + 1;
        end
      end
      foreach (names[i]) begin
        test_case(test_name == "workload", names[i]);
      end
      finish_bench();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "window") begin
      test_window();
      finish_bench();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "apb_errors") begin
      test_apb_errors();
      finish_bench();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_bench();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_bench();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      finish_bench();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "resets") begin
      test_resets();
      finish_bench();
    end
  end

  initial begin
    wait (reset_done);
    if (test_name == "peaks") begin
      test_peaks();
      finish_bench();
    end
  end

endmodule
