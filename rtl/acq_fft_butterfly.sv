module acq_fft_butterfly #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic [1:0][31:0]        bank_data,
  input  logic                    swap,
  input  logic                    unity,
  input  logic signed [WIDTH-1:0] cosine,
  input  logic signed [WIDTH-1:0] sine,
  output logic signed [WIDTH-1:0] upper_re,
  output logic signed [WIDTH-1:0] upper_im,
  output logic signed [WIDTH-1:0] lower_re,
  output logic signed [WIDTH-1:0] lower_im
);

  localparam int PRODUCT = 2 * WIDTH + 2;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]               a_word;
  logic [31:0]               b_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [WIDTH:0]     coefficient_re;
  logic signed [WIDTH:0]     coefficient_im;
  logic signed [WIDTH-1:0]   a_re_operand;
  logic signed [WIDTH-1:0]   a_im_operand;
  logic signed [WIDTH-1:0]   b_re_operand;
  logic signed [WIDTH-1:0]   b_im_operand;
  logic signed [WIDTH:0]     coefficient_re_operand;
  logic signed [WIDTH:0]     coefficient_im_operand;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT-1:0] product_re;
  logic signed [PRODUCT-1:0] product_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [WIDTH-1:0]   a_re_multiply;
  logic signed [WIDTH-1:0]   a_im_multiply;
  logic signed [WIDTH-1:0]   a_re_add;
  logic signed [WIDTH-1:0]   a_im_add;
  logic signed [WIDTH:0]     twiddled_re;
  logic signed [WIDTH:0]     twiddled_im;
  logic signed [WIDTH+1:0]   sum_re;
  logic signed [WIDTH+1:0]   sum_im;
  logic signed [WIDTH+1:0]   difference_re;
  logic signed [WIDTH+1:0]   difference_im;

  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [WIDTH+1:0] value);
    if (value[WIDTH+1] != value[WIDTH]) begin
      return value[WIDTH+1] ? {1'b1, {(WIDTH-1){1'b0}}} : {1'b0, {(WIDTH-1){1'b1}}};
    end
    return value[WIDTH:1];
  endfunction

  // operand select
  assign a_word = swap ? bank_data[1] : bank_data[0];
  assign b_word = swap ? bank_data[0] : bank_data[1];

  // twiddle index 0 multiplies by exactly one, which needs the extra bit
  assign coefficient_re = unity ? $signed({2'b01, {(WIDTH-1){1'b0}}}) : (WIDTH+1)'(cosine);
  assign coefficient_im = unity ? '0 : (WIDTH+1)'(sine);

  // The read registers stand beside the banks, up to a millimetre from the
  // multiplier, so the operands get a cycle of their own to cross over.
  always_ff @(posedge clk) begin
    a_re_operand           <= a_word[16 +: WIDTH];
    a_im_operand           <= a_word[0 +: WIDTH];
    b_re_operand           <= b_word[16 +: WIDTH];
    b_im_operand           <= b_word[0 +: WIDTH];
    coefficient_re_operand <= coefficient_re;
    coefficient_im_operand <= coefficient_im;
  end

  acq_complex_multiplier #(
    .DATA_WIDTH        (WIDTH),
    .COEFFICIENT_WIDTH (WIDTH + 1),
    .CONJUGATE         (1'b1)
  ) u_multiplier (
    .clk            (clk),
    .data_re        (b_re_operand),
    .data_im        (b_im_operand),
    .coefficient_re (coefficient_re_operand),
    .coefficient_im (coefficient_im_operand),
    .product_re     (product_re),
    .product_im     (product_im)
  );

  always_ff @(posedge clk) begin
    a_re_multiply <= a_re_operand;
    a_im_multiply <= a_im_operand;
    a_re_add      <= a_re_multiply;
    a_im_add      <= a_im_multiply;
  end

  // add, halve and saturate
  assign twiddled_re   = product_re[WIDTH-1 +: WIDTH+1];
  assign twiddled_im   = product_im[WIDTH-1 +: WIDTH+1];
  assign sum_re        = (WIDTH+2)'(a_re_add) + (WIDTH+2)'(twiddled_re);
  assign sum_im        = (WIDTH+2)'(a_im_add) + (WIDTH+2)'(twiddled_im);
  assign difference_re = (WIDTH+2)'(a_re_add) - (WIDTH+2)'(twiddled_re);
  assign difference_im = (WIDTH+2)'(a_im_add) - (WIDTH+2)'(twiddled_im);

  assign upper_re = saturate(sum_re);
  assign upper_im = saturate(sum_im);
  assign lower_re = saturate(difference_re);
  assign lower_im = saturate(difference_im);

endmodule
