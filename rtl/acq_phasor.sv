module acq_phasor #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic [9:0]              phase,
  output logic signed [WIDTH-1:0] cosine,
  output logic signed [WIDTH-1:0] sine
);

  logic [8:0]       sine_index;
  logic [8:0]       cosine_index;
  logic             sine_negative;
  logic             cosine_negative;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]      sine_value;
  logic [14:0]      cosine_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0] sine_magnitude;
  logic [WIDTH-1:0] cosine_magnitude;

  // quadrant folding
  always_ff @(posedge clk) begin
    sine_index      <= phase[8] ? 9'd256 - {1'b0, phase[7:0]} : {1'b0, phase[7:0]};
    cosine_index    <= phase[8] ? {1'b0, phase[7:0]} : 9'd256 - {1'b0, phase[7:0]};
    sine_negative   <= phase[9];
    cosine_negative <= phase[9] ^ phase[8];
  end

  acq_sine_rom u_sine_rom (
    .index (sine_index),
    .value (sine_value)
  );

  acq_sine_rom u_cosine_rom (
    .index (cosine_index),
    .value (cosine_value)
  );

  assign sine_magnitude   = {1'b0, sine_value[14 -: WIDTH-1]};
  assign cosine_magnitude = {1'b0, cosine_value[14 -: WIDTH-1]};

  always_ff @(posedge clk) begin
    sine   <= sine_negative ? -sine_magnitude : sine_magnitude;
    cosine <= cosine_negative ? -cosine_magnitude : cosine_magnitude;
  end

endmodule
