module acq_engine #(
  parameter int FFT_WIDTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // pass control
  input  logic              pass_start,
  input  logic [1:0]        hyp_last,
  output logic              busy,
  output logic              pass_done,
  output logic [1:0]        hyp,
  output logic [31:0]       hyp_cycles,

  // registers of hypothesis hyp, and shared settings
  input  logic [31:0]       freq,
  input  logic [31:0]       rate,
  input  logic [31:0]       rot,
  input  logic [8:0]        offset_step,
  input  logic [8:0]        lag_base,
  input  logic [4:0]        energy_shift,
  output logic [3:0]        grid_saturated,
  input  logic [3:0]        grid_saturated_clear,

  // capture and tracker phases
  output logic              capture_arm,
  input  logic              capture_done,
  output logic              track_start,
  input  logic              track_done,

  // host window requests (idle only)
  input  logic              host_en,
  input  logic              host_we,
  input  logic [2:0]        host_sel,
  input  logic [8:0]        host_addr,
  input  logic [31:0]       host_wdata,

  // capture write requests
  input  logic              capture_we,
  input  logic [8:0]        capture_waddr,
  input  logic [31:0]       capture_wdata,

  // tracker grid reads
  input  logic              track_en,
  input  logic [1:0]        track_sel,
  input  logic [8:0]        track_addr,

  // memory ports
  output logic              capture_p0_en,
  output logic              capture_p0_we,
  output logic [8:0]        capture_p0_addr,
  output logic [31:0]       capture_p0_wdata,
  input  logic [31:0]       capture_p0_rdata,

  output logic              spectrum_p0_en,
  output logic              spectrum_p0_we,
  output logic [8:0]        spectrum_p0_addr,
  output logic [31:0]       spectrum_p0_wdata,
  input  logic [31:0]       spectrum_p0_rdata,

  output logic              replica_a_p0_en,
  output logic              replica_a_p0_we,
  output logic [8:0]        replica_a_p0_addr,
  output logic [31:0]       replica_a_p0_wdata,
  input  logic [31:0]       replica_a_p0_rdata,

  output logic              replica_b_p0_en,
  output logic              replica_b_p0_we,
  output logic [8:0]        replica_b_p0_addr,
  output logic [31:0]       replica_b_p0_wdata,
  input  logic [31:0]       replica_b_p0_rdata,

  output logic [3:0]        grid_p0_en,
  output logic [3:0]        grid_p0_we,
  output logic [3:0][8:0]   grid_p0_addr,
  output logic [3:0][31:0]  grid_p0_wdata,
  input  logic [3:0][31:0]  grid_p0_rdata,

  output logic [1:0]        bank_p0_en,
  output logic [1:0]        bank_p0_we,
  output logic [1:0][7:0]   bank_p0_addr,
  output logic [1:0][31:0]  bank_p0_wdata,
  output logic [1:0]        bank_p1_en,
  output logic [1:0][7:0]   bank_p1_addr,
  input  logic [1:0][31:0]  bank_p1_rdata
);

endmodule
