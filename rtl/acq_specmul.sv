module acq_specmul #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // schedule
  input  logic             product_issue,
  input  logic [8:0]       product_index,
  input  logic [8:0]       spectrum_shift,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      rot,
  /* verilator lint_on UNUSEDSIGNAL */

  // spectrum and replicas
  output logic             spectrum_en,
  output logic [8:0]       spectrum_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      spectrum_rdata,
  output logic             replica_en,
  output logic [8:0]       replica_addr,
  input  logic [31:0]      replica_a_rdata,
  input  logic [31:0]      replica_b_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // first inverse stage write-back, same word in both banks
  output logic             bank_en,
  output logic [7:0]       bank_addr,
  output logic [1:0][31:0] bank_wdata
);

  localparam int PRODUCT   = 2 * WIDTH + 1;
  localparam int ROTATED   = 2 * WIDTH + 3;

  logic                      clock_enable;
  logic                      gclk;
  logic [8:0]                frequency;
  logic [8:0]                valid;
  logic [8:0]                second;
  logic signed [WIDTH-1:0]   spectrum_re_operand;
  logic signed [WIDTH-1:0]   spectrum_im_operand;
  logic signed [WIDTH-1:0]   replica_a_re_operand;
  logic signed [WIDTH-1:0]   replica_a_im_operand;
  logic signed [WIDTH-1:0]   replica_b_re_operand;
  logic signed [WIDTH-1:0]   replica_b_im_operand;
  logic [2*WIDTH-1:0]        rot_hold;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT-1:0] replica_a_re;
  logic signed [PRODUCT-1:0] replica_a_im;
  logic signed [PRODUCT-1:0] replica_b_re;
  logic signed [PRODUCT-1:0] replica_b_im;
  logic signed [WIDTH+1:0]   a_re_rotate;
  logic signed [WIDTH+1:0]   a_im_rotate;
  logic signed [WIDTH+1:0]   a_re_add;
  logic signed [WIDTH+1:0]   a_im_add;
  logic signed [ROTATED-1:0] rotated_re;
  logic signed [ROTATED-1:0] rotated_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [WIDTH+2:0]   r_re;
  logic signed [WIDTH+2:0]   r_im;
  logic signed [WIDTH+3:0]   sum_re;
  logic signed [WIDTH+3:0]   sum_im;
  logic signed [WIDTH-1:0]   product_re;
  logic signed [WIDTH-1:0]   product_im;
  logic signed [WIDTH-1:0]   first_re;
  logic signed [WIDTH-1:0]   first_im;
  logic signed [WIDTH:0]     upper_re;
  logic signed [WIDTH:0]     upper_im;
  logic signed [WIDTH:0]     lower_re;
  logic signed [WIDTH:0]     lower_im;
  logic [31:0]               upper_word;
  logic [31:0]               lower_word;
  logic [7:0]                pair_index;
  logic [7:0]                pair_word;
  logic                      pair_swap;

  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [WIDTH+3:0] value);
    if (value[WIDTH+3:WIDTH] != {4{value[WIDTH+3]}}) begin
      return value[WIDTH+3] ? {1'b1, {(WIDTH-1){1'b0}}} : {1'b0, {(WIDTH-1){1'b1}}};
    end
    return value[WIDTH:1];
  endfunction

  // clock gate
  assign clock_enable = product_issue | (|valid) | bank_en | spectrum_en;

  acq_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // products k and k + 256 are issued back to back
  assign frequency = {product_index[0], product_index[8:1]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_en   <= 1'b0;
      spectrum_addr <= '0;
      replica_en    <= 1'b0;
      replica_addr  <= '0;
      valid         <= '0;
      second        <= '0;
    end else begin
      spectrum_en <= product_issue;
      replica_en  <= product_issue;
      if (product_issue) begin
        spectrum_addr <= frequency + spectrum_shift;
        replica_addr  <= frequency;
      end
      valid  <= {valid[7:0], product_issue};
      second <= {second[7:0], product_index[0]};
    end
  end

  always_ff @(posedge gclk) begin
    rot_hold <= {rot[31 -: WIDTH], rot[15 -: WIDTH]};
  end

  // The three read registers stand beside their SRAMs along the south row,
  // so the operands get a cycle of their own to reach the multipliers.
  always_ff @(posedge gclk) begin
    spectrum_re_operand  <= spectrum_rdata[16 +: WIDTH];
    spectrum_im_operand  <= spectrum_rdata[0 +: WIDTH];
    replica_a_re_operand <= replica_a_rdata[31 -: WIDTH];
    replica_a_im_operand <= replica_a_rdata[15 -: WIDTH];
    replica_b_re_operand <= replica_b_rdata[31 -: WIDTH];
    replica_b_im_operand <= replica_b_rdata[15 -: WIDTH];
  end

  // spectrum times the conjugate replicas
  acq_complex_multiplier #(
    .DATA_WIDTH        (WIDTH),
    .COEFFICIENT_WIDTH (WIDTH),
    .CONJUGATE         (1'b1)
  ) u_replica_a (
    .clk            (gclk),
    .data_re        (spectrum_re_operand),
    .data_im        (spectrum_im_operand),
    .coefficient_re (replica_a_re_operand),
    .coefficient_im (replica_a_im_operand),
    .product_re     (replica_a_re),
    .product_im     (replica_a_im)
  );

  acq_complex_multiplier #(
    .DATA_WIDTH        (WIDTH),
    .COEFFICIENT_WIDTH (WIDTH),
    .CONJUGATE         (1'b1)
  ) u_replica_b (
    .clk            (gclk),
    .data_re        (spectrum_re_operand),
    .data_im        (spectrum_im_operand),
    .coefficient_re (replica_b_re_operand),
    .coefficient_im (replica_b_im_operand),
    .product_re     (replica_b_re),
    .product_im     (replica_b_im)
  );

  // phase rotation of the second product
  acq_complex_multiplier #(
    .DATA_WIDTH        (WIDTH + 2),
    .COEFFICIENT_WIDTH (WIDTH),
    .CONJUGATE         (1'b0)
  ) u_rotation (
    .clk            (gclk),
    .data_re        (replica_b_re[WIDTH-1 +: WIDTH+2]),
    .data_im        (replica_b_im[WIDTH-1 +: WIDTH+2]),
    .coefficient_re (rot_hold[WIDTH +: WIDTH]),
    .coefficient_im (rot_hold[0 +: WIDTH]),
    .product_re     (rotated_re),
    .product_im     (rotated_im)
  );

  always_ff @(posedge gclk) begin
    a_re_rotate <= replica_a_re[WIDTH-1 +: WIDTH+2];
    a_im_rotate <= replica_a_im[WIDTH-1 +: WIDTH+2];
    a_re_add    <= a_re_rotate;
    a_im_add    <= a_im_rotate;
  end

  // product spectrum
  assign r_re   = rotated_re[WIDTH-1 +: WIDTH+3];
  assign r_im   = rotated_im[WIDTH-1 +: WIDTH+3];
  assign sum_re = (WIDTH+4)'(a_re_add) + (WIDTH+4)'(r_re);
  assign sum_im = (WIDTH+4)'(a_im_add) + (WIDTH+4)'(r_im);

  always_ff @(posedge gclk) begin
    product_re <= saturate(sum_re);
    product_im <= saturate(sum_im);
    if (valid[8] && !second[8]) begin
      first_re <= product_re;
      first_im <= product_im;
    end
  end

  // fused first inverse stage; halving two W-bit values cannot overflow
  assign upper_re   = first_re + product_re;
  assign upper_im   = first_im + product_im;
  assign lower_re   = first_re - product_re;
  assign lower_im   = first_im - product_im;
  assign upper_word = {{(17-WIDTH){upper_re[WIDTH]}}, upper_re[WIDTH-1:1], {(17-WIDTH){upper_im[WIDTH]}}, upper_im[WIDTH-1:1]};
  assign lower_word = {{(17-WIDTH){lower_re[WIDTH]}}, lower_re[WIDTH-1:1], {(17-WIDTH){lower_im[WIDTH]}}, lower_im[WIDTH-1:1]};
  assign pair_swap  = ^pair_index;

  always_comb begin
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      pair_word[bit_number] = pair_index[7 - bit_number];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en    <= 1'b0;
      bank_addr  <= '0;
      pair_index <= '0;
    end else begin
      bank_en <= valid[8] & second[8];
      if (valid[8] && second[8]) begin
        bank_addr  <= pair_word;
        pair_index <= pair_index + 8'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (valid[8] && second[8]) begin
      bank_wdata[0] <= pair_swap ? lower_word : upper_word;
      bank_wdata[1] <= pair_swap ? upper_word : lower_word;
    end
  end

endmodule
