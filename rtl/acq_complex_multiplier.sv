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

  // the coefficient is split in two halves, and each half product is registered
  // on its own so that the sums fall in the second stage with the join
  localparam int LOW          = COEFFICIENT_WIDTH / 2;
  localparam int HIGH         = COEFFICIENT_WIDTH - LOW;
  localparam int LOW_PRODUCT  = DATA_WIDTH + LOW;
  localparam int HIGH_PRODUCT = DATA_WIDTH + HIGH;
  localparam int PRODUCT      = DATA_WIDTH + COEFFICIENT_WIDTH + 1;

  logic signed [LOW:0]              re_low;
  logic signed [LOW:0]              im_low;
  logic signed [HIGH-1:0]           re_high;
  logic signed [HIGH-1:0]           im_high;
  logic signed [LOW_PRODUCT-1:0]    re_times_re_low;
  logic signed [LOW_PRODUCT-1:0]    im_times_im_low;
  logic signed [LOW_PRODUCT-1:0]    im_times_re_low;
  logic signed [LOW_PRODUCT-1:0]    re_times_im_low;
  logic signed [HIGH_PRODUCT-1:0]   re_times_re_high;
  logic signed [HIGH_PRODUCT-1:0]   im_times_im_high;
  logic signed [HIGH_PRODUCT-1:0]   im_times_re_high;
  logic signed [HIGH_PRODUCT-1:0]   re_times_im_high;
  logic signed [PRODUCT-1:0]        real_high_wide;
  logic signed [PRODUCT-1:0]        imag_high_wide;
  logic signed [PRODUCT-1:0]        real_low_wide;
  logic signed [PRODUCT-1:0]        imag_low_wide;

  assign re_low  = $signed({1'b0, coefficient_re[LOW-1:0]});
  assign im_low  = $signed({1'b0, coefficient_im[LOW-1:0]});
  assign re_high = coefficient_re[COEFFICIENT_WIDTH-1:LOW];
  assign im_high = coefficient_im[COEFFICIENT_WIDTH-1:LOW];

  // stage 1: half products
  always_ff @(posedge clk) begin
    re_times_re_low  <= data_re * re_low;
    im_times_im_low  <= data_im * im_low;
    im_times_re_low  <= data_im * re_low;
    re_times_im_low  <= data_re * im_low;
    re_times_re_high <= data_re * re_high;
    im_times_im_high <= data_im * im_high;
    im_times_re_high <= data_im * re_high;
    re_times_im_high <= data_re * im_high;
  end

  // stage 2: sums, then join the halves
  generate
    if (CONJUGATE) begin : g_conjugate
      assign real_high_wide = PRODUCT'(re_times_re_high) + PRODUCT'(im_times_im_high);
      assign imag_high_wide = PRODUCT'(im_times_re_high) - PRODUCT'(re_times_im_high);
      assign real_low_wide  = PRODUCT'(re_times_re_low) + PRODUCT'(im_times_im_low);
      assign imag_low_wide  = PRODUCT'(im_times_re_low) - PRODUCT'(re_times_im_low);
    end else begin : g_direct
      assign real_high_wide = PRODUCT'(re_times_re_high) - PRODUCT'(im_times_im_high);
      assign imag_high_wide = PRODUCT'(im_times_re_high) + PRODUCT'(re_times_im_high);
      assign real_low_wide  = PRODUCT'(re_times_re_low) - PRODUCT'(im_times_im_low);
      assign imag_low_wide  = PRODUCT'(im_times_re_low) + PRODUCT'(re_times_im_low);
    end
  endgenerate

  always_ff @(posedge clk) begin
    product_re <= (real_high_wide <<< LOW) + real_low_wide;
    product_im <= (imag_high_wide <<< LOW) + imag_low_wide;
  end

endmodule
