module acq_sram_512x32 #(
  parameter bit DUAL_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        p0_read_pending;
  logic        p1_read_pending;
  logic        clk1;
  logic        csb1;
  logic [8:0]  addr1;

  // unused read port is tied off, clock and address low
  assign clk1  = DUAL_PORT ? clk : 1'b0;
  assign csb1  = DUAL_PORT ? ~p1_en : 1'b1;
  assign addr1 = DUAL_PORT ? p1_addr : 9'd0;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // read data arrives after the falling edge: capture it here, beside the pins
  always_ff @(posedge clk) begin
    p0_read_pending <= p0_en & ~p0_we;
    p1_read_pending <= DUAL_PORT & p1_en;
  end

  always_ff @(posedge clk) begin
    if (p0_read_pending) begin
      p0_rdata <= dout0;
    end
    if (p1_read_pending) begin
      p1_rdata <= dout1;
    end
  end

endmodule
