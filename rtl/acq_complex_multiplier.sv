module acq_complex_multiplier #(
  parameter int DATA_WIDTH        = 16,
  parameter int COEFFICIENT_WIDTH = 16,
  parameter bit CONJUGATE         = 1'b1
) (
  input  logic                                          clk,
  input  logic signed [DATA_WIDTH-1:0]                  data_re,
  input  logic signed [DATA_WIDTH-1:0]                  data_im,
  input  logic signed [COEFFICIENT_WIDTH-1:0]           coefficient_re,
  input  logic signed [COEFFICIENT_WIDTH-1:0]           coefficient_im,
  output logic signed [DATA_WIDTH+COEFFICIENT_WIDTH:0]  product_re,
  output logic signed [DATA_WIDTH+COEFFICIENT_WIDTH:0]  product_im
);

  // the coefficient is split in two halves, each half product is summed in
  // the first stage and the halves are joined in the second
  localparam int LOW       = COEFFICIENT_WIDTH / 2;
  localparam int HIGH      = COEFFICIENT_WIDTH - LOW;
  localparam int LOW_SUM   = DATA_WIDTH + LOW + 2;
  localparam int HIGH_SUM  = DATA_WIDTH + HIGH + 1;
  localparam int PRODUCT   = DATA_WIDTH + COEFFICIENT_WIDTH + 1;

  logic signed [LOW:0]          re_low;
  logic signed [LOW:0]          im_low;
  logic signed [HIGH-1:0]       re_high;
  logic signed [HIGH-1:0]       im_high;
  logic signed [LOW_SUM-1:0]    real_low_sum;
  logic signed [LOW_SUM-1:0]    imag_low_sum;
  logic signed [HIGH_SUM-1:0]   real_high_sum;
  logic signed [HIGH_SUM-1:0]   imag_high_sum;
  logic signed [PRODUCT-1:0]    real_high_wide;
  logic signed [PRODUCT-1:0]    imag_high_wide;
  logic signed [PRODUCT-1:0]    real_low_wide;
  logic signed [PRODUCT-1:0]    imag_low_wide;

  assign re_low  = $signed({1'b0, coefficient_re[LOW-1:0]});
  assign im_low  = $signed({1'b0, coefficient_im[LOW-1:0]});
  assign re_high = coefficient_re[COEFFICIENT_WIDTH-1:LOW];
  assign im_high = coefficient_im[COEFFICIENT_WIDTH-1:LOW];

  // stage 1: half products
  generate
    if (CONJUGATE) begin : g_conjugate
      always_ff @(posedge clk) begin
        real_low_sum  <= data_re * re_low + data_im * im_low;
        imag_low_sum  <= data_im * re_low - data_re * im_low;
        real_high_sum <= data_re * re_high + data_im * im_high;
        imag_high_sum <= data_im * re_high - data_re * im_high;
      end
    end else begin : g_direct
      always_ff @(posedge clk) begin
        real_low_sum  <= data_re * re_low - data_im * im_low;
        imag_low_sum  <= data_im * re_low + data_re * im_low;
        real_high_sum <= data_re * re_high - data_im * im_high;
        imag_high_sum <= data_im * re_high + data_re * im_high;
      end
    end
  endgenerate

  // stage 2: join the halves
  assign real_high_wide = PRODUCT'(real_high_sum);
  assign imag_high_wide = PRODUCT'(imag_high_sum);
  assign real_low_wide  = PRODUCT'(real_low_sum);
  assign imag_low_wide  = PRODUCT'(imag_low_sum);

  always_ff @(posedge clk) begin
    product_re <= (real_high_wide <<< LOW) + real_low_wide;
    product_im <= (imag_high_wide <<< LOW) + imag_low_wide;
  end

endmodule
