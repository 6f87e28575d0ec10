module acq #(
  parameter int FFT_WIDTH = 16
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [23:0] sample_data,
  input  logic        sample_valid,
  output logic [47:0] report_data,
  output logic        report_valid,
  input  logic        report_ready,
  output logic        irq,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // grid reads from the tracker pass the engine's port mux unregistered
  localparam int TRACK_READ_LATENCY = 2;

  logic             core_rst_n_sync;
  logic             apb_rst_n_sync;

  logic             access_valid;
  logic             access_write;
  logic [15:2]      access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;
  logic             access_error;

  logic             pass_start;
  logic [12:0]      pass_number;
  logic             busy;
  logic [1:0]       hyp;
  logic [31:0]      hyp_cycles;
  logic [1:0]       hyp_last;
  logic [31:0]      freq;
  logic [31:0]      rate;
  logic [31:0]      rot;
  logic [8:0]       offset_step;
  logic [8:0]       lag_base;
  logic [4:0]       energy_shift;
  logic [3:0]       grid_saturated;
  logic [3:0]       grid_saturated_clear;

  logic [31:0]      window_start;
  logic [31:0]      sample_count;
  logic             capture_arm;
  logic             capture_done;
  logic             capture_we;
  logic [8:0]       capture_waddr;
  logic [31:0]      capture_wdata;

  logic             track_start;
  logic             track_done;
  logic             track_en;
  logic [1:0]       track_sel;
  logic [8:0]       track_addr;
  logic             reports_pending;
  logic             reports_shown;
  logic             reports_accepted;

  logic             host_en;
  logic             host_we;
  logic [2:0]       host_sel;
  logic [8:0]       host_addr;
  logic [31:0]      host_wdata;

  logic             capture_p0_en;
  logic             capture_p0_we;
  logic [8:0]       capture_p0_addr;
  logic [31:0]      capture_p0_wdata;
  logic [31:0]      capture_p0_rdata;
  logic             spectrum_p0_en;
  logic             spectrum_p0_we;
  logic [8:0]       spectrum_p0_addr;
  logic [31:0]      spectrum_p0_wdata;
  logic [31:0]      spectrum_p0_rdata;
  logic             replica_a_p0_en;
  logic             replica_a_p0_we;
  logic [8:0]       replica_a_p0_addr;
  logic [31:0]      replica_a_p0_wdata;
  logic [31:0]      replica_a_p0_rdata;
  logic             replica_b_p0_en;
  logic             replica_b_p0_we;
  logic [8:0]       replica_b_p0_addr;
  logic [31:0]      replica_b_p0_wdata;
  logic [31:0]      replica_b_p0_rdata;
  logic [3:0]       grid_p0_en;
  logic [3:0]       grid_p0_we;
  logic [3:0][8:0]  grid_p0_addr;
  logic [3:0][31:0] grid_p0_wdata;
  logic [3:0][31:0] grid_p0_rdata;
  logic [1:0]       bank_p0_en;
  logic [1:0]       bank_p0_we;
  logic [1:0][7:0]  bank_p0_addr;
  logic [1:0][31:0] bank_p0_wdata;
  logic [1:0]       bank_p1_en;
  logic [1:0][7:0]  bank_p1_addr;
  logic [1:0][31:0] bank_p0_rdata;
  logic [1:0][31:0] bank_p1_rdata;

  // outputs of tied-off ports, and inputs kept for scan stitching
  /* verilator lint_off UNUSEDSIGNAL */
  logic             pass_done;
  logic [31:0]      capture_p1_rdata;
  logic [31:0]      spectrum_p1_rdata;
  logic [31:0]      replica_a_p1_rdata;
  logic [31:0]      replica_b_p1_rdata;
  logic [3:0][31:0] grid_p1_rdata;
  logic [7:0]       scan_input;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_input = scan_in;
  assign scan_out   = '0;

  // resets
  acq_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  acq_reset_sync u_apb_reset (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .scan_mode  (scan_mode),
    .rst_n_sync (apb_rst_n_sync)
  );

  // host interface
  acq_apb u_apb (
    .apb_pclk     (apb_pclk),
    .apb_rst_n    (apb_rst_n_sync),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  acq_regs u_regs (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .access_error         (access_error),
    .pass_start           (pass_start),
    .pass_number          (pass_number),
    .busy                 (busy),
    .hyp                  (hyp),
    .hyp_cycles           (hyp_cycles),
    .hyp_last             (hyp_last),
    .freq                 (freq),
    .rate                 (rate),
    .rot                  (rot),
    .offset_step          (offset_step),
    .lag_base             (lag_base),
    .energy_shift         (energy_shift),
    .grid_saturated       (grid_saturated),
    .grid_saturated_clear (grid_saturated_clear),
    .window_start         (window_start),
    .sample_count         (sample_count),
    .reports_pending      (reports_pending),
    .reports_shown        (reports_shown),
    .reports_accepted     (reports_accepted),
    .irq                  (irq),
    .host_en              (host_en),
    .host_we              (host_we),
    .host_sel             (host_sel),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .capture_rdata        (capture_p0_rdata),
    .replica_a_rdata      (replica_a_p0_rdata),
    .replica_b_rdata      (replica_b_p0_rdata),
    .grid_rdata           (grid_p0_rdata)
  );

  // sample input and window capture
  acq_capture u_capture_unit (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .window_start  (window_start),
    .capture_arm   (capture_arm),
    .sample_count  (sample_count),
    .capture_we    (capture_we),
    .capture_waddr (capture_waddr),
    .capture_wdata (capture_wdata),
    .capture_done  (capture_done)
  );

  // peak search and report port
  acq_tracker #(
    .READ_LATENCY (TRACK_READ_LATENCY)
  ) u_tracker (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .track_start      (track_start),
    .track_done       (track_done),
    .hyp_last         (hyp_last),
    .lag_base         (lag_base),
    .pass_number      (pass_number),
    .grid_saturated   (grid_saturated),
    .track_en         (track_en),
    .track_sel        (track_sel),
    .track_addr       (track_addr),
    .grid_rdata       (grid_p0_rdata),
    .report_data      (report_data),
    .report_valid     (report_valid),
    .report_ready     (report_ready),
    .reports_pending  (reports_pending),
    .reports_shown    (reports_shown),
    .reports_accepted (reports_accepted)
  );

  // sequencer and datapath
  acq_engine #(
    .FFT_WIDTH (FFT_WIDTH)
  ) u_engine (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .scan_en              (scan_en),
    .pass_start           (pass_start),
    .hyp_last             (hyp_last),
    .busy                 (busy),
    .pass_done            (pass_done),
    .hyp                  (hyp),
    .hyp_cycles           (hyp_cycles),
    .freq                 (freq),
    .rate                 (rate),
    .rot                  (rot),
    .offset_step          (offset_step),
    .lag_base             (lag_base),
    .energy_shift         (energy_shift),
    .grid_saturated       (grid_saturated),
    .grid_saturated_clear (grid_saturated_clear),
    .capture_arm          (capture_arm),
    .capture_done         (capture_done),
    .track_start          (track_start),
    .track_done           (track_done),
    .host_en              (host_en),
    .host_we              (host_we),
    .host_sel             (host_sel),
    .host_addr            (host_addr),
    .host_wdata           (host_wdata),
    .capture_we           (capture_we),
    .capture_waddr        (capture_waddr),
    .capture_wdata        (capture_wdata),
    .track_en             (track_en),
    .track_sel            (track_sel),
    .track_addr           (track_addr),
    .capture_p0_en        (capture_p0_en),
    .capture_p0_we        (capture_p0_we),
    .capture_p0_addr      (capture_p0_addr),
    .capture_p0_wdata     (capture_p0_wdata),
    .capture_p0_rdata     (capture_p0_rdata),
    .spectrum_p0_en       (spectrum_p0_en),
    .spectrum_p0_we       (spectrum_p0_we),
    .spectrum_p0_addr     (spectrum_p0_addr),
    .spectrum_p0_wdata    (spectrum_p0_wdata),
    .spectrum_p0_rdata    (spectrum_p0_rdata),
    .replica_a_p0_en      (replica_a_p0_en),
    .replica_a_p0_we      (replica_a_p0_we),
    .replica_a_p0_addr    (replica_a_p0_addr),
    .replica_a_p0_wdata   (replica_a_p0_wdata),
    .replica_a_p0_rdata   (replica_a_p0_rdata),
    .replica_b_p0_en      (replica_b_p0_en),
    .replica_b_p0_we      (replica_b_p0_we),
    .replica_b_p0_addr    (replica_b_p0_addr),
    .replica_b_p0_wdata   (replica_b_p0_wdata),
    .replica_b_p0_rdata   (replica_b_p0_rdata),
    .grid_p0_en           (grid_p0_en),
    .grid_p0_we           (grid_p0_we),
    .grid_p0_addr         (grid_p0_addr),
    .grid_p0_wdata        (grid_p0_wdata),
    .grid_p0_rdata        (grid_p0_rdata),
    .bank_p0_en           (bank_p0_en),
    .bank_p0_we           (bank_p0_we),
    .bank_p0_addr         (bank_p0_addr),
    .bank_p0_wdata        (bank_p0_wdata),
    .bank_p0_rdata        (bank_p0_rdata),
    .bank_p1_en           (bank_p1_en),
    .bank_p1_addr         (bank_p1_addr),
    .bank_p1_rdata        (bank_p1_rdata)
  );

  // memories
  acq_sram_512x32 #(
    .DUAL_PORT (1'b0)
  ) u_capture (
    .clk      (core_clk),
    .p0_en    (capture_p0_en),
    .p0_we    (capture_p0_we),
    .p0_addr  (capture_p0_addr),
    .p0_wdata (capture_p0_wdata),
    .p0_rdata (capture_p0_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (capture_p1_rdata)
  );

  acq_sram_512x32 #(
    .DUAL_PORT (1'b0)
  ) u_spectrum (
    .clk      (core_clk),
    .p0_en    (spectrum_p0_en),
    .p0_we    (spectrum_p0_we),
    .p0_addr  (spectrum_p0_addr),
    .p0_wdata (spectrum_p0_wdata),
    .p0_rdata (spectrum_p0_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (spectrum_p1_rdata)
  );

  acq_sram_512x32 #(
    .DUAL_PORT (1'b0)
  ) u_replica_a (
    .clk      (core_clk),
    .p0_en    (replica_a_p0_en),
    .p0_we    (replica_a_p0_we),
    .p0_addr  (replica_a_p0_addr),
    .p0_wdata (replica_a_p0_wdata),
    .p0_rdata (replica_a_p0_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (replica_a_p1_rdata)
  );

  acq_sram_512x32 #(
    .DUAL_PORT (1'b0)
  ) u_replica_b (
    .clk      (core_clk),
    .p0_en    (replica_b_p0_en),
    .p0_we    (replica_b_p0_we),
    .p0_addr  (replica_b_p0_addr),
    .p0_wdata (replica_b_p0_wdata),
    .p0_rdata (replica_b_p0_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (replica_b_p1_rdata)
  );

  acq_sram_512x32 #(
    .DUAL_PORT (1'b0)
  ) u_grid0 (
    .clk      (core_clk),
    .p0_en    (grid_p0_en[0]),
    .p0_we    (grid_p0_we[0]),
    .p0_addr  (grid_p0_addr[0]),
    .p0_wdata (grid_p0_wdata[0]),
    .p0_rdata (grid_p0_rdata[0]),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (grid_p1_rdata[0])
  );

  acq_sram_512x32 #(
    .DUAL_PORT (1'b0)
  ) u_grid1 (
    .clk      (core_clk),
    .p0_en    (grid_p0_en[1]),
    .p0_we    (grid_p0_we[1]),
    .p0_addr  (grid_p0_addr[1]),
    .p0_wdata (grid_p0_wdata[1]),
    .p0_rdata (grid_p0_rdata[1]),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (grid_p1_rdata[1])
  );

  acq_sram_512x32 #(
    .DUAL_PORT (1'b0)
  ) u_grid2 (
    .clk      (core_clk),
    .p0_en    (grid_p0_en[2]),
    .p0_we    (grid_p0_we[2]),
    .p0_addr  (grid_p0_addr[2]),
    .p0_wdata (grid_p0_wdata[2]),
    .p0_rdata (grid_p0_rdata[2]),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (grid_p1_rdata[2])
  );

  acq_sram_512x32 #(
    .DUAL_PORT (1'b0)
  ) u_grid3 (
    .clk      (core_clk),
    .p0_en    (grid_p0_en[3]),
    .p0_we    (grid_p0_we[3]),
    .p0_addr  (grid_p0_addr[3]),
    .p0_wdata (grid_p0_wdata[3]),
    .p0_rdata (grid_p0_rdata[3]),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata (grid_p1_rdata[3])
  );

  acq_sram_256x32 #(
    .DUAL_PORT (1'b1)
  ) u_bank0 (
    .clk      (core_clk),
    .p0_en    (bank_p0_en[0]),
    .p0_we    (bank_p0_we[0]),
    .p0_addr  (bank_p0_addr[0]),
    .p0_wdata (bank_p0_wdata[0]),
    .p0_rdata (bank_p0_rdata[0]),
    .p1_en    (bank_p1_en[0]),
    .p1_addr  (bank_p1_addr[0]),
    .p1_rdata (bank_p1_rdata[0])
  );

  acq_sram_256x32 #(
    .DUAL_PORT (1'b1)
  ) u_bank1 (
    .clk      (core_clk),
    .p0_en    (bank_p0_en[1]),
    .p0_we    (bank_p0_we[1]),
    .p0_addr  (bank_p0_addr[1]),
    .p0_wdata (bank_p0_wdata[1]),
    .p0_rdata (bank_p0_rdata[1]),
    .p1_en    (bank_p1_en[1]),
    .p1_addr  (bank_p1_addr[1]),
    .p1_rdata (bank_p1_rdata[1])
  );

endmodule
