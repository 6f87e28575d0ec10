module acq_combiner #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // last inverse stage: index in the add cycle, data from the write register
  input  logic             lag_valid,
  input  logic [7:0]       lag_index,
  input  logic [1:0][31:0] lag_data,

  // settings
  input  logic [8:0]       lag_base,
  input  logic [4:0]       energy_shift,
  input  logic [3:0]       offset,
  input  logic [1:0]       hypothesis,

  // grid read-modify-write
  output logic             grid_en,
  output logic             grid_we,
  output logic [8:0]       grid_addr,
  output logic [31:0]      grid_wdata,
  output logic [1:0]       grid_select,
  input  logic [3:0][31:0] grid_rdata,

  // sticky saturation flags
  output logic [3:0]       grid_saturated,
  input  logic [3:0]       grid_saturated_clear
);

  localparam int LOW          = WIDTH / 2;
  localparam int HIGH         = WIDTH - LOW;
  localparam int LOW_PRODUCT  = WIDTH + LOW;
  localparam int HIGH_PRODUCT = WIDTH + HIGH;
  localparam int ENERGY       = 2 * WIDTH + 1;

  logic                           clock_enable;
  logic                           gclk;
  logic [8:0]                     lag_distance;
  logic [9:5]                     valid;
  logic [9:5][5:0]                lag_number;
  logic                           lag_bank;
  logic signed [WIDTH-1:0]        lag_re;
  logic signed [WIDTH-1:0]        lag_im;
  logic signed [LOW:0]            re_low;
  logic signed [LOW:0]            im_low;
  logic signed [HIGH-1:0]         re_high;
  logic signed [HIGH-1:0]         im_high;
  logic signed [LOW_PRODUCT-1:0]  re_times_re_low;
  logic signed [LOW_PRODUCT-1:0]  im_times_im_low;
  logic signed [HIGH_PRODUCT-1:0] re_times_re_high;
  logic signed [HIGH_PRODUCT-1:0] im_times_im_high;
  logic signed [ENERGY-1:0]       square_high_wide;
  logic signed [ENERGY-1:0]       square_low_wide;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [ENERGY-1:0]       energy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2*WIDTH-1:0]             energy_shifted;
  logic [15:0]                    energy_clamped;
  logic                           energy_clipped;
  logic [15:0]                    even_energy;
  logic                           even_clipped;
  logic [31:0]                    old_word;
  logic [16:0]                    even_sum;
  logic [16:0]                    odd_sum;
  logic                           saturate;
  logic [3:0]                     saturate_set;

  // clock gate
  assign clock_enable = lag_valid | (|valid) | grid_en;

  acq_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // lag window, taken from position i or i + 256
  assign lag_distance = {1'b0, lag_index} - lag_base;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:5], lag_valid && lag_distance[7:6] == 2'b00};
    end
  end

  always_ff @(posedge gclk) begin
    lag_bank      <= ^lag_index ^ lag_distance[8];
    lag_number[5] <= lag_distance[5:0];
    lag_number[6] <= lag_number[5];
    lag_number[7] <= lag_number[6];
    lag_number[8] <= lag_number[7];
    lag_number[9] <= lag_number[8];
  end

  always_ff @(posedge gclk) begin
    if (valid[5]) begin
      lag_re <= lag_data[lag_bank][16 +: WIDTH];
      lag_im <= lag_data[lag_bank][0 +: WIDTH];
    end
  end

  // energy, two-stage squares
  assign re_low  = $signed({1'b0, lag_re[LOW-1:0]});
  assign im_low  = $signed({1'b0, lag_im[LOW-1:0]});
  assign re_high = lag_re[WIDTH-1:LOW];
  assign im_high = lag_im[WIDTH-1:LOW];

  always_ff @(posedge gclk) begin
    re_times_re_low  <= lag_re * re_low;
    im_times_im_low  <= lag_im * im_low;
    re_times_re_high <= lag_re * re_high;
    im_times_im_high <= lag_im * im_high;
  end

  assign square_high_wide = ENERGY'(re_times_re_high) + ENERGY'(im_times_im_high);
  assign square_low_wide  = ENERGY'(re_times_re_low) + ENERGY'(im_times_im_low);

  always_ff @(posedge gclk) begin
    energy <= (square_high_wide <<< LOW) + square_low_wide;
  end

  // shift and clamp
  assign energy_shifted = energy[2*WIDTH-1:0] >> energy_shift;

  always_ff @(posedge gclk) begin
    energy_clamped <= (|energy_shifted[2*WIDTH-1:16]) ? 16'hffff : energy_shifted[15:0];
    energy_clipped <= |energy_shifted[2*WIDTH-1:16];
    if (valid[9] && !lag_number[9][0]) begin
      even_energy  <= energy_clamped;
      even_clipped <= energy_clipped;
    end
  end

  // accumulate: the even lag waits one cycle for its odd neighbour
  assign old_word = grid_rdata[grid_select];
  assign even_sum = {1'b0, old_word[15:0]} + {1'b0, even_energy};
  assign odd_sum  = {1'b0, old_word[31:16]} + {1'b0, energy_clamped};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      grid_en     <= 1'b0;
      grid_we     <= 1'b0;
      grid_addr   <= '0;
      grid_select <= '0;
      saturate    <= 1'b0;
    end else begin
      if (valid[9] && lag_number[9][0]) begin
        grid_en     <= 1'b1;
        grid_we     <= 1'b1;
        grid_addr   <= {offset, lag_number[9][5:1]};
        grid_select <= hypothesis;
        saturate    <= even_sum[16] | odd_sum[16] | even_clipped | energy_clipped;
      end else if (valid[6] && lag_number[6][0]) begin
        grid_en     <= 1'b1;
        grid_we     <= 1'b0;
        grid_addr   <= {offset, lag_number[6][5:1]};
        grid_select <= hypothesis;
      end else begin
        grid_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (valid[9] && lag_number[9][0]) begin
      grid_wdata[15:0]  <= even_sum[16] ? 16'hffff : even_sum[15:0];
      grid_wdata[31:16] <= odd_sum[16] ? 16'hffff : odd_sum[15:0];
    end
  end

  // flags stay on the free-running clock so firmware can clear them while idle;
  // a saturation in the cycle of a clear is kept
  always_comb begin
    for (int grid = 0; grid < 4; grid++) begin
      saturate_set[grid] = grid_en & grid_we & saturate & (grid_select == 2'(grid));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_saturated <= '0;
    end else begin
      grid_saturated <= (grid_saturated & ~grid_saturated_clear) | saturate_set;
    end
  end

`ifndef SYNTHESIS
  // a read and a write request never share a cycle
  assert property (@(posedge gclk) !(valid[9] && lag_number[9][0] && valid[6] && lag_number[6][0]));
`endif

endmodule
