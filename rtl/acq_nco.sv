module acq_nco #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // schedule
  input  logic             load_issue,
  input  logic [8:0]       load_index,
  input  logic [31:0]      freq,
  input  logic [31:0]      rate,

  // capture read
  output logic             capture_en,
  output logic [8:0]       capture_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      capture_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  // bank write, one bank a cycle
  output logic [1:0]       bank_en,
  output logic [1:0][7:0]  bank_addr,
  output logic [1:0][31:0] bank_wdata
);

  localparam int PRODUCT = WIDTH + 13;

  logic                      clock_enable;
  logic                      gclk;
  logic [4:0]                valid;
  logic [31:0]               freq_hold;
  logic [31:0]               rate_hold;
  logic [31:0]               phase;
  logic [31:0]               rate_sum;
  logic signed [WIDTH-1:0]   cosine;
  logic signed [WIDTH-1:0]   sine;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [PRODUCT-1:0] product_re;
  logic signed [PRODUCT-1:0] product_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]               sample_word;
  logic [8:0]                write_index;
  logic                      write_bank;
  logic [7:0]                write_word;

  // clock gate
  assign clock_enable = load_issue | (|valid) | (|bank_en);

  acq_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // capture read
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en   <= 1'b0;
      capture_addr <= '0;
      valid        <= '0;
    end else begin
      capture_en <= load_issue;
      if (load_issue) begin
        capture_addr <= load_index;
      end
      valid <= {valid[3:0], load_issue};
    end
  end

  // second-order phase accumulator, phase[n] is held while sample n is read
  always_ff @(posedge gclk) begin
    freq_hold <= freq;
    rate_hold <= rate;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= '0;
      rate_sum <= '0;
    end else if (load_issue && load_index == 9'd0) begin
      phase    <= '0;
      rate_sum <= '0;
    end else if (valid[0]) begin
      phase    <= phase + freq_hold + rate_sum;
      rate_sum <= rate_sum + rate_hold;
    end
  end

  acq_phasor #(
    .WIDTH (WIDTH)
  ) u_phasor (
    .clk    (gclk),
    .phase  (phase[31:22]),
    .cosine (cosine),
    .sine   (sine)
  );

  // sample times the conjugate phasor
  acq_complex_multiplier #(
    .DATA_WIDTH        (12),
    .COEFFICIENT_WIDTH (WIDTH),
    .CONJUGATE         (1'b1)
  ) u_multiplier (
    .clk            (gclk),
    .data_re        (capture_rdata[27:16]),
    .data_im        (capture_rdata[11:0]),
    .coefficient_re (cosine),
    .coefficient_im (sine),
    .product_re     (product_re),
    .product_im     (product_im)
  );

  // bit-reversed write
  assign sample_word = {{(16-WIDTH){product_re[WIDTH+11]}}, product_re[12 +: WIDTH], {(16-WIDTH){product_im[WIDTH+11]}}, product_im[12 +: WIDTH]};
  assign write_bank  = ^write_index;

  always_comb begin
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      write_word[bit_number] = write_index[7 - bit_number];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en     <= '0;
      bank_addr   <= '0;
      write_index <= '0;
    end else begin
      bank_en <= {valid[4] & write_bank, valid[4] & !write_bank};
      if (valid[4]) begin
        bank_addr[write_bank] <= write_word;
        write_index           <= write_index + 9'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (valid[4]) begin
      bank_wdata[write_bank] <= sample_word;
    end
  end

endmodule
