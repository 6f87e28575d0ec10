`timescale 1ns / 1fs

module acq_apb_reset_tb;

  localparam real APB_PERIOD = 40.0;
  localparam int  RESPONSE_MIN = 2;
  localparam int  RESPONSE_MAX = 6;
  localparam int  MAX_ACCESSES = 65536;
  localparam int  HANG_CYCLES = 64;
  localparam int  PRINT_LIMIT = 40;
  localparam int  COVER_MIN = 3;
  localparam int  PHASES = 5;
  localparam int  KINDS = 3;

  localparam int IDLE = 0;
  localparam int SETUP = 1;
  localparam int ACCESS = 2;

  localparam int READY_TIMING = 0;
  localparam int ACCESS_END = 1;
  localparam int ANSWER = 2;
  localparam int EXECUTION = 3;
  localparam int RELEASE = 4;
  localparam int COVERAGE = 5;
  localparam int GROUPS = 6;

  // plusargs
  real core_period = 13.37;
  int  seed = 1;
  int  reset_count = 1200;

  initial begin
    int seed_state;
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", reset_count));
    seed_state = seed;
    void'($urandom(seed_state));
  end

  // checks
  int group_checks[GROUPS];
  int group_fails[GROUPS];
  int failures = 0;

  function automatic string group_name(int group);
    case (group)
      READY_TIMING: return "ready timing";
      ACCESS_END:   return "access end";
      ANSWER:       return "answer";
      EXECUTION:    return "execution";
      RELEASE:      return "release";
      default:      return "coverage";
    endcase
  endfunction

  function automatic void check(int group, bit ok, string what);
    group_checks[group]++;
    if (!ok) begin
      group_fails[group]++;
      failures++;
      if (failures <= PRINT_LIMIT) begin
        $display("[%0.3f ns] FAIL %s: %s", $realtime, group_name(group), what);
      end
    end
  endfunction

  // clocks
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    #0.9;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #3.1;
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  real apb_edge_ns = -1.0;
  real core_edge_ns = -1.0;

  always @(posedge apb_pclk) begin
    apb_edge_ns = $realtime;
  end

  always @(posedge core_clk) begin
    core_edge_ns = $realtime;
  end

  // reset synchronizers of the top
  logic       core_reset_pin = 1'b0;
  logic       apb_reset_pin = 1'b0;
  logic [1:0] core_reset_stages = 2'b00;
  logic [1:0] apb_reset_stages = 2'b00;
  wire        core_rst_n = core_reset_stages[1];
  wire        apb_rst_n = apb_reset_stages[1];

  always @(posedge core_clk or negedge core_reset_pin) begin
    if (!core_reset_pin) begin
      core_reset_stages <= 2'b00;
    end else begin
      core_reset_stages <= {core_reset_stages[0], 1'b1};
    end
  end

  always @(posedge apb_pclk or negedge apb_reset_pin) begin
    if (!apb_reset_pin) begin
      apb_reset_stages <= 2'b00;
    end else begin
      apb_reset_stages <= {apb_reset_stages[0], 1'b1};
    end
  end

  // bridge
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         access_valid;
  wire         access_write;
  wire  [15:2] access_addr;
  wire  [31:0] access_wdata;
  logic        access_done = 1'b0;
  logic [31:0] access_rdata = '0;
  logic        access_error = 1'b0;

  acq_apb dut (
    .apb_pclk     (apb_pclk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  // register model answers
  function automatic logic [31:0] read_value(logic [15:2] address);
    return {address, 2'b10, ~address, 2'b01};
  endfunction

  function automatic bit refused_address(logic [15:2] address);
    return address[15:13] == 3'b111;
  endfunction

  // issued accesses; the low half of pwdata is the access number, so every access is unique
  int          issued = 0;
  bit          issued_write[MAX_ACCESSES];
  logic [15:2] issued_address[MAX_ACCESSES];
  logic [31:0] issued_wdata[MAX_ACCESSES];
  real         issued_ns[MAX_ACCESSES];
  int          executions[MAX_ACCESSES];
  real         answered_ns[MAX_ACCESSES];
  bit          ended[MAX_ACCESSES];
  bit          refused_at_once[MAX_ACCESSES];
  int          last_executed = -1;

  // reset history
  bit  started = 1'b0;
  int  core_falls = 0;
  int  apb_falls = 0;
  real core_fall_ns = -1.0e9;
  real apb_fall_ns = -1.0e9;
  bit  core_fall_late = 1'b0;
  bit  apb_fall_late = 1'b0;

  // ready synchronizers change only at an edge of their own clock, or with their own
  // domain's reset, which clears that whole end
  always @(dut.core_ready) begin
    if (started && apb_rst_n === 1'b1) begin
      check(READY_TIMING, $realtime == apb_edge_ns,
            $sformatf("core_ready went to %b %0.3f ns after an apb_pclk edge", dut.core_ready, $realtime - apb_edge_ns));
    end
  end

  always @(dut.apb_ready) begin
    if (started && core_rst_n === 1'b1) begin
      check(READY_TIMING, $realtime == core_edge_ns,
            $sformatf("apb_ready went to %b %0.3f ns after a core_clk edge", dut.apb_ready, $realtime - core_edge_ns));
    end
  end

  // apb master
  int  state = IDLE;
  int  current = -1;
  int  gap = 0;
  int  waits = 0;
  bit  master_enable = 1'b0;
  int  issue_core_falls;
  int  issue_apb_falls;
  int  start_core_falls;
  int  start_apb_falls;
  int  start_core_edges;
  int  start_apb_edges;
  bit  start_not_ready;
  real start_ns;
  int  core_falls_seen = 0;
  int  apb_falls_seen = 0;
  int  core_edges = 1000;
  int  apb_edges = 1000;

  // release probe and figures
  bit  probe_wanted = 1'b0;
  real probe_after_ns = 0.0;
  bit  probe_done = 1'b0;
  real answer_limit_ns;
  real longest_answer_ns = 0.0;
  int  longest_answer_waits = 0;
  int  latest_core_end_edges[2];
  real latest_core_end_ns[2];
  int  late_resolutions[4];
  int  answered_after_core_fall = 0;
  int  refused_after_core_fall = 0;
  int  late_executions = 0;
  real latest_execution_ns = 0.0;

  task automatic issue_access();
    logic [15:2] address;
    check(ACCESS_END, issued < MAX_ACCESSES, "more accesses than the bench can record");
    if (issued >= MAX_ACCESSES) begin
      finish_bench();
    end
    current = issued;
    issued++;
    address = 14'($urandom);
    if (probe_wanted) begin
      address[15] = 1'b0;
    end
    issued_write[current] = 1'($urandom);
    issued_address[current] = address;
    issued_wdata[current] = {16'($urandom), 16'(current)};
    issued_ns[current] = $realtime;
    issue_core_falls = core_falls;
    issue_apb_falls = apb_falls;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= issued_write[current];
    apb_paddr <= {address, 2'($urandom)};
    apb_pwdata <= issued_wdata[current];
    state = SETUP;
  endtask

  function automatic int limit_after_fall(int clear_edge, int start_edges);
    return start_edges + 1 > clear_edge ? start_edges + 1 : clear_edge;
  endfunction

  task automatic end_access();
    bit          error;
    logic [31:0] data;
    bit          write;
    logic [15:2] address;
    bit          core_cut;
    bit          apb_cut;
    bit          quiet;
    string       name;
    error = apb_pslverr;
    data = apb_prdata;
    write = issued_write[current];
    address = issued_address[current];
    if (write) begin
      name = $sformatf("access %0d (write %h)", current, {address, 2'b00});
    end else begin
      name = $sformatf("access %0d (read %h)", current, {address, 2'b00});
    end
    ended[current] = 1'b1;
    refused_at_once[current] = start_not_ready;
    check(ANSWER, !$isunknown(error), {name, " ended with apb_pslverr unknown"});

    // end of the access
    core_cut = core_falls != issue_core_falls || start_core_edges <= 4;
    apb_cut = apb_falls != issue_apb_falls || start_apb_edges <= 4;
    quiet = !core_cut && !apb_cut && !start_not_ready;
    if (start_not_ready) begin
      check(ACCESS_END, waits == 0 && error === 1'b1,
            $sformatf("%s started while the bridge was not ready, ended after %0d wait states with pslverr %b", name, waits, error));
    end
    if (core_cut) begin
      check(ACCESS_END, core_edges <= limit_after_fall(4 + core_fall_late, core_falls != start_core_falls ? 0 : start_core_edges),
            $sformatf("%s ended at apb_pclk edge %0d after core_rst_n fell", name, core_edges));
      if (core_falls != start_core_falls && core_edges > latest_core_end_edges[core_fall_late]) begin
        latest_core_end_edges[core_fall_late] = core_edges;
      end
      if (core_falls != start_core_falls && $realtime - core_fall_ns > latest_core_end_ns[core_fall_late]) begin
        latest_core_end_ns[core_fall_late] = $realtime - core_fall_ns;
      end
    end
    if (apb_cut) begin
      check(ACCESS_END, apb_edges <= limit_after_fall(1, apb_falls != start_apb_falls ? 0 : start_apb_edges),
            $sformatf("%s ended at apb_pclk edge %0d after apb_presetn fell", name, apb_edges));
    end
    if (quiet) begin
      check(ACCESS_END, $realtime - start_ns <= answer_limit_ns,
            $sformatf("%s took %0.1f ns with no reset near it", name, $realtime - start_ns));
      if ($realtime - start_ns > longest_answer_ns) begin
        longest_answer_ns = $realtime - start_ns;
        longest_answer_waits = waits;
      end
    end

    // answer
    if (error === 1'b0) begin
      check(ANSWER, executions[current] == 1 && answered_ns[current] > 0.0 && answered_ns[current] < $realtime,
            $sformatf("%s ended without pslverr, executed %0d times", name, executions[current]));
      check(ANSWER, !refused_address(address), {name, " ended without the pslverr of its answer"});
      check(ANSWER, write || data === read_value(address),
            $sformatf("%s returned %h, its own answer is %h", name, data, read_value(address)));
      check(ANSWER, !apb_cut, {name, " met apb_presetn and ended without pslverr"});
      if (core_falls != issue_core_falls) begin
        check(ANSWER, start_core_falls == issue_core_falls && answered_ns[current] > 0.0 && answered_ns[current] < core_fall_ns,
              {name, " ended without pslverr although its answer left the core after core_rst_n fell"});
      end else begin
        check(ANSWER, start_core_edges > 4, {name, " started just after core_rst_n fell and ended without pslverr"});
      end
    end
    if (core_falls != start_core_falls) begin
      if (error === 1'b0) begin
        answered_after_core_fall++;
      end else begin
        refused_after_core_fall++;
      end
    end
    if (quiet) begin
      check(ANSWER, error === refused_address(address),
            $sformatf("%s ended with pslverr %b with no reset near it", name, error));
      check(ANSWER, executions[current] == 1, $sformatf("%s executed %0d times with no reset near it", name, executions[current]));
    end

    // the first access after the refusal window of a release
    if (probe_wanted && quiet && start_ns >= probe_after_ns && !refused_address(address)) begin
      check(RELEASE, error === 1'b0 && executions[current] == 1 && (write || data === read_value(address)),
            $sformatf("%s, the first after the release, ended with pslverr %b and %h", name, error, data));
      probe_wanted = 1'b0;
      probe_done = 1'b1;
    end
  endtask

  always @(posedge apb_pclk) begin
    // apb_pclk edges since the last fall of each reset
    if (core_falls != core_falls_seen) begin
      core_falls_seen = core_falls;
      core_edges = 1;
    end else if (core_edges < 1000) begin
      core_edges++;
    end
    if (apb_falls != apb_falls_seen) begin
      apb_falls_seen = apb_falls;
      apb_edges = 1;
    end else if (apb_edges < 1000) begin
      apb_edges++;
    end

    if (started && apb_rst_n === 1'b0) begin
      check(ACCESS_END, apb_pready === 1'b1 && apb_pslverr === 1'b1, "apb_pready or apb_pslverr low while the APB end is in reset");
    end

    case (state)
      IDLE: begin
        if (gap > 0) begin
          gap--;
        end else if (master_enable) begin
          issue_access();
        end
      end

      // the bridge takes the setup phase at this edge
      SETUP: begin
        start_ns = $realtime;
        start_not_ready = apb_rst_n !== 1'b1 || dut.core_ready !== 1'b1;
        start_core_falls = core_falls;
        start_apb_falls = apb_falls;
        start_core_edges = core_falls != issue_core_falls ? 1 : core_edges;
        start_apb_edges = apb_falls != issue_apb_falls ? 1 : apb_edges;
        apb_penable <= 1'b1;
        waits = 0;
        state = ACCESS;
      end

      default: begin
        if (started) begin
          check(ACCESS_END, !$isunknown(apb_pready), "apb_pready unknown in an access phase");
        end
        if (apb_pready === 1'b1) begin
          end_access();
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
          apb_pwrite <= 1'($urandom);
          apb_paddr <= 16'($urandom);
          apb_pwdata <= $urandom;
          state = IDLE;
          gap = $urandom_range(3);
          if (gap == 0 && master_enable) begin
            issue_access();
          end else if (gap > 0) begin
            gap--;
          end
        end else begin
          waits++;
          if (waits > HANG_CYCLES) begin
            check(ACCESS_END, 1'b0, $sformatf("access %0d not answered after %0d cycles", current, HANG_CYCLES));
            finish_bench();
          end
        end
      end
    endcase
  end

  // register model
  int serving = -1;
  int remaining = 0;
  bit serving_write;
  logic [15:2] serving_address;

  function automatic int note_execution(bit write, logic [15:2] address, logic [31:0] wdata);
    int  index;
    bit  whole;
    bit  late;
    index = int'(wdata[15:0]);
    if ($isunknown(write) || $isunknown(address) || $isunknown(wdata)) begin
      check(EXECUTION, 1'b0, "access_valid with unknown address, data or direction");
      return -1;
    end
    whole = index < issued && issued_write[index] == write && issued_address[index] == address && issued_wdata[index] == wdata;
    check(EXECUTION, whole, $sformatf("executed access (write %b, address %h, data %h) that the master never issued",
                                      write, {address, 2'b00}, wdata));
    if (!whole) begin
      return -1;
    end
    check(EXECUTION, executions[index] == 0, $sformatf("access %0d executed again", index));
    check(EXECUTION, index > last_executed, $sformatf("access %0d executed after access %0d", index, last_executed));
    check(EXECUTION, !refused_at_once[index], $sformatf("access %0d executed after it was refused at once", index));

    // an access that apb_presetn cut may still be taken by the core in the edges before its end clears
    late = ended[index];
    if (late) begin
      late_executions++;
      if ($realtime - apb_fall_ns > latest_execution_ns) begin
        latest_execution_ns = $realtime - apb_fall_ns;
      end
      check(EXECUTION, apb_fall_ns > issued_ns[index] && $realtime - apb_fall_ns <= (3 + apb_fall_late) * core_period + 0.001,
            $sformatf("access %0d executed after it ended, %0.1f ns after apb_presetn fell", index, $realtime - apb_fall_ns));
    end
    executions[index]++;
    last_executed = index;
    return index;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      serving = -1;
      remaining = 0;
      access_done <= 1'b0;
      access_rdata <= $urandom;
      access_error <= 1'($urandom);
    end else begin
      if (access_done === 1'b1 && serving >= 0) begin
        answered_ns[serving] = $realtime;
      end
      if (access_done === 1'b1) begin
        serving = -1;
      end
      access_done <= 1'b0;
      access_rdata <= $urandom;
      access_error <= 1'($urandom);
      if (remaining > 0) begin
        remaining--;
        if (remaining == 0) begin
          access_done <= 1'b1;
          access_rdata <= serving_write ? $urandom : read_value(serving_address);
          access_error <= refused_address(serving_address);
        end
      end
      if (access_valid === 1'b1) begin
        check(EXECUTION, remaining == 0 && access_done !== 1'b1, "access_valid while the registers still execute an access");
        serving = note_execution(access_write, access_addr, access_wdata);
        serving_write = access_write;
        serving_address = access_addr;
        remaining = $urandom_range(RESPONSE_MAX, RESPONSE_MIN) - 1;
      end else if (started) begin
        check(EXECUTION, access_valid === 1'b0, "access_valid unknown");
      end
    end
  end

  // reset sequences
  real minimum_length;
  int  phase_hits[KINDS * PHASES];
  int  length_hits[KINDS * 2];
  real window_min_ns[KINDS];
  real window_max_ns[KINDS];
  int  window_min_edges[KINDS];
  int  window_max_edges[KINDS];
  int  kind_count[KINDS];

  // every reset edge falls half a picosecond off the clocks' grid, so that no edge meets it
  task automatic wait_off_grid(real delay);
    real target;
    target = $floor(($realtime + delay) * 1000.0) / 1000.0 + 0.0005;
    if (target <= $realtime) begin
      target = target + 0.001;
    end
    #(target - $realtime);
  endtask

  function automatic real reset_length(bit long_reset);
    if (!long_reset) begin
      return minimum_length + 0.001;
    end
    return minimum_length + $urandom_range(1000000) / 1000.0;
  endfunction

  function automatic int access_phase();
    if (state == IDLE || current < 0) begin
      return 0;
    end
    if (state == SETUP) begin
      return 1;
    end
    if (executions[current] == 0) begin
      return 2;
    end
    if (answered_ns[current] == 0.0) begin
      return 3;
    end
    return 4;
  endfunction

  // A metastable first flop of a ready synchronizer resolves to its old value, so the new value
  // arrives one edge late; the flop is held for that edge, and only outside its own domain's reset.
  task automatic hold_core_ready_flop(output bit held);
    logic value;
    @(posedge apb_pclk);
    held = apb_rst_n === 1'b1;
    if (held) begin
      late_resolutions[0]++;
      value = dut.u_core_ready.stage1;
      if (value) begin
        force dut.u_core_ready.stage1 = 1'b1;
      end else begin
        force dut.u_core_ready.stage1 = 1'b0;
      end
      @(negedge apb_pclk);
      check(COVERAGE, dut.u_core_ready.stage1 === value, "the first flop of u_core_ready was not held");
      release dut.u_core_ready.stage1;
    end
  endtask

  task automatic hold_apb_ready_flop(output bit held);
    logic value;
    @(posedge core_clk);
    held = core_rst_n === 1'b1;
    if (held) begin
      late_resolutions[1]++;
      value = dut.u_apb_ready.stage1;
      if (value) begin
        force dut.u_apb_ready.stage1 = 1'b1;
      end else begin
        force dut.u_apb_ready.stage1 = 1'b0;
      end
      @(negedge core_clk);
      check(COVERAGE, dut.u_apb_ready.stage1 === value, "the first flop of u_apb_ready was not held");
      release dut.u_apb_ready.stage1;
    end
  endtask

  task automatic core_reset(real skew, real length, output real ready_edge_ns);
    bit  late_fall;
    bit  held;
    bit  late_release;
    real release_ns;
    late_fall = 1'($urandom);
    late_release = 1'($urandom);
    wait_off_grid(skew);
    core_reset_pin = 1'b0;
    core_falls++;
    core_fall_ns = $realtime;
    core_fall_late = 1'b0;
    release_ns = $realtime + length;
    if (late_fall) begin
      hold_core_ready_flop(held);
      core_fall_late = held;
    end
    wait_off_grid(release_ns - $realtime);
    core_reset_pin = 1'b1;

    // last refused edge of the core side
    repeat (2) @(posedge core_clk);
    #0.0001;
    held = 1'b0;
    if (late_release) begin
      hold_core_ready_flop(held);
    end else begin
      @(posedge apb_pclk);
    end
    repeat (held ? 2 : 1) @(posedge apb_pclk);
    ready_edge_ns = $realtime;
  endtask

  task automatic apb_reset(real skew, real length, output real ready_edge_ns);
    bit  late_fall;
    bit  held;
    bit  late_release;
    real release_ns;
    late_fall = 1'($urandom);
    late_release = 1'($urandom);
    wait_off_grid(skew);
    apb_reset_pin = 1'b0;
    apb_falls++;
    apb_fall_ns = $realtime;
    apb_fall_late = 1'b0;
    release_ns = $realtime + length;
    if (late_fall) begin
      hold_apb_ready_flop(held);
      apb_fall_late = held;
    end
    wait_off_grid(release_ns - $realtime);
    apb_reset_pin = 1'b1;

    // last refused edge of the apb side
    fork
      begin
        repeat (4) @(posedge apb_pclk);
        ready_edge_ns = $realtime;
      end
      if (late_release) begin
        repeat (2) @(posedge apb_pclk);
        #0.0001;
        hold_apb_ready_flop(held);
      end
    join
  endtask

  // the first apb_pclk edge after both releases at which the bridge takes a setup phase
  task automatic first_accepting_edge(real after_ns, output real accepted_ns, output real release_ns);
    int edges;
    #(after_ns);
    wait (core_reset_pin === 1'b1 && apb_reset_pin === 1'b1);
    release_ns = $realtime;
    accepted_ns = 0.0;
    edges = 0;
    while (accepted_ns == 0.0 && edges < 100) begin
      @(posedge apb_pclk);
      edges++;
      if (apb_rst_n === 1'b1 && dut.core_ready === 1'b1) begin
        accepted_ns = $realtime;
      end
    end
  endtask

  task automatic reset_sequence(int kind);
    bit  long_core;
    bit  long_apb;
    real core_skew;
    real apb_skew;
    real core_ready_ns;
    real apb_ready_ns;
    real accepted_ns;
    real release_ns;
    real expected_ns;
    int  edges;
    int  phase;
    real deadline;

    long_core = 1'($urandom);
    long_apb = 1'($urandom);
    core_skew = 0.0;
    apb_skew = 0.0;
    if (kind == 2 && $urandom_range(1)) begin
      if ($urandom_range(1)) begin
        core_skew = $urandom_range(200000) / 1000.0;
      end else begin
        apb_skew = $urandom_range(200000) / 1000.0;
      end
    end
    core_ready_ns = 0.0;
    apb_ready_ns = 0.0;

    // the phase of the access at the first fall
    wait_off_grid($urandom_range(400000) / 1000.0);
    phase = access_phase();
    phase_hits[kind * PHASES + phase]++;
    length_hits[kind * 2 + (kind == 1 ? long_apb : long_core)]++;
    kind_count[kind]++;

    fork
      if (kind != 1) begin
        core_reset(core_skew, reset_length(long_core), core_ready_ns);
      end
      if (kind != 0) begin
        apb_reset(apb_skew, reset_length(long_apb), apb_ready_ns);
      end
      first_accepting_edge(core_skew + apb_skew + 0.01, accepted_ns, release_ns);
    join

    // refusal window after the release
    expected_ns = core_ready_ns > apb_ready_ns ? core_ready_ns : apb_ready_ns;
    check(RELEASE, accepted_ns != 0.0, "the bridge takes no access after the release");
    check(RELEASE, accepted_ns == 0.0 || accepted_ns - APB_PERIOD - expected_ns < 0.01 && expected_ns - accepted_ns + APB_PERIOD < 0.01,
          $sformatf("after a release the first start is taken %0.1f ns after it, expected %0.1f ns",
                    accepted_ns - release_ns, expected_ns + APB_PERIOD - release_ns));
    if (kind == 1) begin
      edges = int'($floor((accepted_ns - release_ns) / APB_PERIOD));
      check(RELEASE, edges == 4, $sformatf("apb_presetn alone refuses %0d edges after the release", edges));
    end
    if (accepted_ns != 0.0) begin
      edges = int'($floor((accepted_ns - release_ns) / APB_PERIOD));
      if (accepted_ns - release_ns < window_min_ns[kind]) window_min_ns[kind] = accepted_ns - release_ns;
      if (accepted_ns - release_ns > window_max_ns[kind]) window_max_ns[kind] = accepted_ns - release_ns;
      if (edges < window_min_edges[kind]) window_min_edges[kind] = edges;
      if (edges > window_max_edges[kind]) window_max_edges[kind] = edges;
    end

    // an access after the window completes with its own answer
    probe_after_ns = accepted_ns;
    probe_done = 1'b0;
    probe_wanted = 1'b1;
    deadline = $realtime + 2000.0;
    while (!probe_done && $realtime < deadline) begin
      @(posedge apb_pclk);
    end
    check(RELEASE, probe_done, "no access completed within 2 us of the release");
    probe_wanted = 1'b0;
  endtask

  // summary
  function automatic string kind_name(int kind);
    case (kind)
      0:       return "core_rst_n";
      1:       return "apb_presetn";
      default: return "both resets";
    endcase
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      0:       return "idle";
      1:       return "setup";
      2:       return "request";
      3:       return "execution";
      default: return "answer";
    endcase
  endfunction

  task automatic finish_bench();
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        check(COVERAGE, phase_hits[kind * PHASES + phase] >= COVER_MIN,
              $sformatf("%s fell %0d times in the %s phase", kind_name(kind), phase_hits[kind * PHASES + phase], phase_name(phase)));
      end
      check(COVERAGE, length_hits[kind * 2] >= COVER_MIN, $sformatf("%s at the minimum length %0d times", kind_name(kind), length_hits[kind * 2]));
      check(COVERAGE, length_hits[kind * 2 + 1] >= COVER_MIN, $sformatf("%s longer %0d times", kind_name(kind), length_hits[kind * 2 + 1]));
    end
    check(COVERAGE, answered_after_core_fall >= COVER_MIN,
          $sformatf("%0d accesses completed with their answer after core_rst_n fell", answered_after_core_fall));
    check(COVERAGE, late_executions >= COVER_MIN, $sformatf("%0d accesses executed after apb_presetn cut them", late_executions));

    for (int group = 0; group < GROUPS; group++) begin
      if (group_fails[group] == 0) begin
        $display("CHECK %-14s %0d checks, ok", group_name(group), group_checks[group]);
      end else begin
        $display("CHECK %-14s %0d checks, %0d failed", group_name(group), group_checks[group], group_fails[group]);
      end
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%s: %0d falls (idle %0d, setup %0d, request %0d, execution %0d, answer %0d), %0d at the minimum length",
               kind_name(kind), kind_count[kind], phase_hits[kind * PHASES], phase_hits[kind * PHASES + 1],
               phase_hits[kind * PHASES + 2], phase_hits[kind * PHASES + 3], phase_hits[kind * PHASES + 4], length_hits[kind * 2]);
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind_count[kind] > 0) begin
        $display("after %s: %0d to %0d apb_pclk edges refused, first start taken %0.1f to %0.1f ns after the release",
                 kind_name(kind), window_min_edges[kind], window_max_edges[kind], window_min_ns[kind], window_max_ns[kind]);
      end
    end
    $display("waiting at core_rst_n: %0d ended with pslverr, %0d with their answer, the last at edge %0d, %0.1f ns after the fall",
             refused_after_core_fall, answered_after_core_fall, latest_core_end_edges[0], latest_core_end_ns[0]);
    $display("the same with u_core_ready one edge late: the last at edge %0d, %0.1f ns after the fall",
             latest_core_end_edges[1], latest_core_end_ns[1]);
    $display("first flops held one edge: %0d in u_core_ready, %0d in u_apb_ready", late_resolutions[0], late_resolutions[1]);
    $display("executed after apb_presetn ended them: %0d accesses, the last %0.1f ns after the fall",
             late_executions, latest_execution_ns);
    $display("longest access with no reset near it: %0.1f ns, %0d wait states (bound %0.1f ns)",
             longest_answer_ns, longest_answer_waits, answer_limit_ns);
    if (failures == 0) begin
      $display("BRIDGE_RESET PASS: %0d resets, %0d accesses, core_clk %0.3f ns, seed %0d",
               reset_count, issued, core_period, seed);
      $finish;
    end
    $display("BRIDGE_RESET FAIL: %0d failures, %0d resets, %0d accesses, core_clk %0.3f ns, seed %0d",
             failures, reset_count, issued, core_period, seed);
    $fatal(1, "bridge reset bench failed");
  endtask

  initial begin
    #0.01;
    minimum_length = 8.0 * APB_PERIOD > 24.0 * core_period ? 8.0 * APB_PERIOD : 24.0 * core_period;

    // from the register model's longest answer: the request through three core_clk flops and the
    // register handshake, the answer through three apb_pclk flops and the end of the access phase
    answer_limit_ns = (5 + RESPONSE_MAX) * core_period + 5.0 * APB_PERIOD;
    for (int kind = 0; kind < KINDS; kind++) begin
      window_min_ns[kind] = 1.0e9;
      window_max_ns[kind] = 0.0;
      window_min_edges[kind] = 1000;
      window_max_edges[kind] = 0;
    end

    wait_off_grid(minimum_length);
    core_reset_pin = 1'b1;
    apb_reset_pin = 1'b1;
    repeat (8) @(posedge apb_pclk);
    started = 1'b1;
    master_enable = 1'b1;
    repeat (20) @(posedge apb_pclk);

    for (int n = 0; n < reset_count; n++) begin
      reset_sequence($urandom_range(KINDS - 1));
    end

    master_enable = 1'b0;
    wait (state == IDLE);
    repeat (4) @(posedge apb_pclk);
    finish_bench();
  end

endmodule
