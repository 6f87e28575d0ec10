module acq_regs (
  input  logic             clk,
  input  logic             rst_n,

  // accesses from the bridge
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [15:2]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,
  output logic             access_error,

  // pass control
  output logic             pass_start,
  output logic [12:0]      pass_number,
  input  logic             busy,
  input  logic [1:0]       hyp,
  input  logic [31:0]      hyp_cycles,
  output logic [1:0]       hyp_last,
  output logic [31:0]      freq,
  output logic [31:0]      rate,
  output logic [31:0]      rot,
  output logic [8:0]       offset_step,
  output logic [8:0]       lag_base,
  output logic [4:0]       energy_shift,
  input  logic [3:0]       grid_saturated,
  output logic [3:0]       grid_saturated_clear,

  // capture
  output logic [31:0]      window_start,
  input  logic [31:0]      sample_count,

  // tracker
  input  logic             reports_pending,
  input  logic             reports_shown,
  input  logic             reports_accepted,
  output logic             irq,

  // sram windows
  output logic             host_en,
  output logic             host_we,
  output logic [2:0]       host_sel,
  output logic [8:0]       host_addr,
  output logic [31:0]      host_wdata,
  input  logic [31:0]      capture_rdata,
  input  logic [31:0]      replica_a_rdata,
  input  logic [31:0]      replica_b_rdata,
  input  logic [3:0][31:0] grid_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h00AC_0001;

  localparam logic [2:0] CAUSE_NONE            = 3'd0;
  localparam logic [2:0] CAUSE_BUSY            = 3'd1;
  localparam logic [2:0] CAUSE_REPORTS_PENDING = 3'd2;
  localparam logic [2:0] CAUSE_LATE_WINDOW     = 3'd3;
  localparam logic [2:0] CAUSE_BAD_ADDRESS     = 3'd4;

  localparam logic [2:0] SEL_CAPTURE   = 3'd0;
  localparam logic [2:0] SEL_REPLICA_A = 3'd1;
  localparam logic [2:0] SEL_REPLICA_B = 3'd2;

  // window reads wait this many cycles after host_en before rdata is taken,
  // which covers up to two register stages in the engine's port mux
  localparam int READ_WAIT = 4;

  logic [31:0]      freq_reg [4];
  logic [31:0]      rate_reg [4];
  logic [31:0]      rot_reg [4];
  logic [31:0]      window_start_reg;
  logic [1:0]       hyp_last_reg;
  logic [8:0]       offset_step_reg;
  logic [8:1]       lag_base_reg;
  logic [4:0]       energy_shift_reg;
  logic [1:0]       irq_enable;
  logic [1:0]       irq_status;
  logic [1:0]       irq_status_next;
  logic [1:0]       irq_enable_next;
  logic [2:0]       error_cause;
  logic [12:0]      pass_count;

  logic [5:0]       index;
  logic [1:0]       group;
  logic             decode_register;
  logic             decode_hyp_register;
  logic             execute;
  logic             is_capture;
  logic             is_replica_a;
  logic             is_replica_b;
  logic             is_grid;
  logic             is_window;
  logic             is_id;
  logic             is_ctrl;
  logic             is_status;
  logic             is_error;
  logic             is_irq_enable;
  logic             is_irq_status;
  logic             is_grid_sat;
  logic             is_hyp_last;
  logic             is_window_start;
  logic             is_sample_count;
  logic             is_offset_step;
  logic             is_lag_base;
  logic             is_energy_shift;
  logic             is_pass_count;
  logic             is_hyp_cycles;
  logic             is_freq;
  logic             is_rate;
  logic             is_rot;
  logic             mapped;
  logic             exempt;
  logic             status_busy;
  logic             start_request;
  logic             late_window;
  logic [2:0]       cause;
  logic             refused;
  logic             register_write;
  logic             window_access;
  logic             start_accepted;
  logic [31:0]      read_value;
  logic             read_busy;
  logic [2:0]       read_count;
  logic [31:0]      window_rdata;

  // address decode, registered; address and data stay held by the bridge
  // until the access is done
  assign index               = access_addr[7:2];
  assign group               = access_addr[5:4];
  assign decode_register     = access_addr[15:8] == 8'h00;
  assign decode_hyp_register = decode_register & access_addr[6] & ~access_addr[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute <= 1'b0;
    end else begin
      execute <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      is_capture      <= access_addr[15:11] == 5'b00010;
      is_replica_a    <= access_addr[15:11] == 5'b00100;
      is_replica_b    <= access_addr[15:11] == 5'b00101;
      is_grid         <= access_addr[15:13] == 3'b010;
      is_window       <= access_addr[15:11] == 5'b00010 || access_addr[15:12] == 4'h2 || access_addr[15:13] == 3'b010;
      is_id           <= decode_register & (index == 6'h00);
      is_ctrl         <= decode_register & (index == 6'h01);
      is_status       <= decode_register & (index == 6'h02);
      is_error        <= decode_register & (index == 6'h03);
      is_irq_enable   <= decode_register & (index == 6'h04);
      is_irq_status   <= decode_register & (index == 6'h05);
      is_grid_sat     <= decode_register & (index == 6'h06);
      is_hyp_last     <= decode_register & (index == 6'h07);
      is_window_start <= decode_register & (index == 6'h08);
      is_sample_count <= decode_register & (index == 6'h09);
      is_offset_step  <= decode_register & (index == 6'h0A);
      is_lag_base     <= decode_register & (index == 6'h0B);
      is_energy_shift <= decode_register & (index == 6'h0C);
      is_pass_count   <= decode_register & (index == 6'h0D);
      is_hyp_cycles   <= decode_register & (index == 6'h0E);
      is_freq         <= decode_hyp_register & (access_addr[3:2] == 2'd0);
      is_rate         <= decode_hyp_register & (access_addr[3:2] == 2'd1);
      is_rot          <= decode_hyp_register & (access_addr[3:2] == 2'd2);
      mapped          <= (decode_register & (index <= 6'h0E)) | (decode_hyp_register & (access_addr[3:2] != 2'd3));
      exempt          <= decode_register & (index >= 6'h03) & (index <= 6'h06);
    end
  end

  // refusal causes, in order of precedence
  assign status_busy   = busy | pass_start;
  assign start_request = access_write & is_ctrl & access_wdata[0];
  assign late_window   = $signed(window_start_reg - sample_count) < 0;

  always_comb begin
    if (is_window && status_busy) begin
      cause = CAUSE_BUSY;
    end else if (is_window && is_capture && access_write) begin
      cause = CAUSE_BAD_ADDRESS;
    end else if (!is_window && !mapped) begin
      cause = CAUSE_BAD_ADDRESS;
    end else if (access_write && !exempt && status_busy) begin
      cause = CAUSE_BUSY;
    end else if (start_request && reports_pending) begin
      cause = CAUSE_REPORTS_PENDING;
    end else if (start_request && late_window) begin
      cause = CAUSE_LATE_WINDOW;
    end else begin
      cause = CAUSE_NONE;
    end
  end

  // register writes do not wait for the start checks, which only gate START
  assign refused        = execute & (cause != CAUSE_NONE);
  assign register_write = execute & access_write & ~is_window & mapped & ~(status_busy & ~exempt);
  assign window_access  = execute & is_window & (cause == CAUSE_NONE);
  assign start_accepted = register_write & start_request & ~reports_pending & ~late_window;

  // register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start_reg <= '0;
      hyp_last_reg     <= '0;
      offset_step_reg  <= '0;
      lag_base_reg     <= '0;
      energy_shift_reg <= '0;
      irq_enable       <= '0;
      for (int h = 0; h < 4; h++) begin
        freq_reg[h] <= '0;
        rate_reg[h] <= '0;
        rot_reg[h]  <= 32'h7FFF_0000;
      end
    end else if (register_write) begin
      if (is_window_start) begin
        window_start_reg <= access_wdata;
      end
      if (is_hyp_last) begin
        hyp_last_reg <= access_wdata[1:0];
      end
      if (is_offset_step) begin
        offset_step_reg <= access_wdata[8:0];
      end
      if (is_lag_base) begin
        lag_base_reg <= access_wdata[8:1];
      end
      if (is_energy_shift) begin
        energy_shift_reg <= access_wdata[4:0];
      end
      if (is_irq_enable) begin
        irq_enable <= access_wdata[1:0];
      end
      if (is_freq) begin
        freq_reg[group] <= access_wdata;
      end
      if (is_rate) begin
        rate_reg[group] <= access_wdata;
      end
      if (is_rot) begin
        rot_reg[group] <= access_wdata;
      end
    end
  end

  // error cause
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_cause <= CAUSE_NONE;
    end else if (refused) begin
      error_cause <= cause;
    end else if (register_write && is_error) begin
      error_cause <= CAUSE_NONE;
    end
  end

  // pass start and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start  <= 1'b0;
      pass_count  <= '0;
      pass_number <= '0;
    end else begin
      pass_start <= start_accepted;
      if (start_accepted) begin
        pass_count  <= pass_count + 13'd1;
        pass_number <= pass_count;
      end
    end
  end

  // saturation flags are held by the engine, cleared by one-cycle pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_saturated_clear <= '0;
    end else if (register_write && is_grid_sat) begin
      grid_saturated_clear <= access_wdata[3:0];
    end else begin
      grid_saturated_clear <= '0;
    end
  end

  // interrupt: a new event wins over a clear in the same cycle; irq is
  // registered from the next status so that it rises with the status bit
  always_comb begin
    irq_status_next = irq_status;
    if (reports_shown) begin
      irq_status_next[0] = 1'b1;
    end else if (register_write && is_irq_status && access_wdata[0]) begin
      irq_status_next[0] = 1'b0;
    end
    if (reports_accepted) begin
      irq_status_next[1] = 1'b1;
    end else if (register_write && is_irq_status && access_wdata[1]) begin
      irq_status_next[1] = 1'b0;
    end
  end

  assign irq_enable_next = (register_write && is_irq_enable) ? access_wdata[1:0] : irq_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // settings of the current hypothesis; the engine registers them where
  // they are used
  assign freq = freq_reg[hyp];
  assign rate = rate_reg[hyp];
  assign rot  = rot_reg[hyp];

  assign hyp_last     = hyp_last_reg;
  assign window_start = window_start_reg;
  assign offset_step  = offset_step_reg;
  assign lag_base     = {lag_base_reg, 1'b0};
  assign energy_shift = energy_shift_reg;

  // register read mux
  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_status) begin
      read_value[2:0] = {1'b1, reports_pending, status_busy};
    end
    if (is_error) begin
      read_value[2:0] = error_cause;
    end
    if (is_irq_enable) begin
      read_value[1:0] = irq_enable;
    end
    if (is_irq_status) begin
      read_value[1:0] = irq_status;
    end
    if (is_grid_sat) begin
      read_value[3:0] = grid_saturated;
    end
    if (is_hyp_last) begin
      read_value[1:0] = hyp_last_reg;
    end
    if (is_window_start) begin
      read_value = window_start_reg;
    end
    if (is_sample_count) begin
      read_value = sample_count;
    end
    if (is_offset_step) begin
      read_value[8:0] = offset_step_reg;
    end
    if (is_lag_base) begin
      read_value[8:0] = {lag_base_reg, 1'b0};
    end
    if (is_energy_shift) begin
      read_value[4:0] = energy_shift_reg;
    end
    if (is_pass_count) begin
      read_value[12:0] = pass_count;
    end
    if (is_hyp_cycles) begin
      read_value = hyp_cycles;
    end
    if (is_freq) begin
      read_value = freq_reg[group];
    end
    if (is_rate) begin
      read_value = rate_reg[group];
    end
    if (is_rot) begin
      read_value = rot_reg[group];
    end
  end

  // window requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_en <= 1'b0;
    end else begin
      host_en <= window_access;
    end
  end

  always_ff @(posedge clk) begin
    if (window_access) begin
      host_we    <= access_write;
      host_addr  <= access_addr[10:2];
      host_wdata <= access_wdata;
      if (is_grid) begin
        host_sel <= {1'b1, access_addr[12:11]};
      end else if (is_replica_b) begin
        host_sel <= SEL_REPLICA_B;
      end else if (is_replica_a) begin
        host_sel <= SEL_REPLICA_A;
      end else begin
        host_sel <= SEL_CAPTURE;
      end
    end
  end

  always_comb begin
    case (host_sel)
      SEL_CAPTURE:   window_rdata = capture_rdata;
      SEL_REPLICA_A: window_rdata = replica_a_rdata;
      SEL_REPLICA_B: window_rdata = replica_b_rdata;
      default:       window_rdata = grid_rdata[host_sel[1:0]];
    endcase
  end

  // window reads finish after READ_WAIT cycles, everything else at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy   <= 1'b0;
      read_count  <= '0;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (window_access && !access_write) begin
        read_busy  <= 1'b1;
        read_count <= 3'(READ_WAIT);
      end else if (read_busy && read_count != 3'd0) begin
        read_count <= read_count - 3'd1;
      end else if (read_busy) begin
        read_busy   <= 1'b0;
        access_done <= 1'b1;
      end
      if (execute && !(window_access && !access_write)) begin
        access_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      access_error <= refused;
    end
    if (execute && (refused || is_window)) begin
      access_rdata <= '0;
    end else if (execute) begin
      access_rdata <= access_write ? 32'd0 : read_value;
    end else if (read_busy && read_count == 3'd0) begin
      access_rdata <= window_rdata;
    end
  end

endmodule
