module acq_fft #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // schedule
  input  logic             butterfly_issue,
  input  logic [3:0]       stage,
  input  logic             inverse,
  input  logic [7:0]       butterfly_index,
  input  logic             copy_issue,
  input  logic [8:0]       copy_index,

  // firmware replica writes, idle only
  input  logic             host_load,
  input  logic [31:0]      host_wdata,

  // banks
  output logic [1:0]       bank_p0_en,
  output logic [1:0]       bank_p0_we,
  output logic [1:0][7:0]  bank_p0_addr,
  output logic [1:0][31:0] bank_p0_wdata,
  input  logic [1:0][31:0] bank_p0_rdata,
  output logic [1:0]       bank_p1_en,
  output logic [1:0][7:0]  bank_p1_addr,
  input  logic [1:0][31:0] bank_p1_rdata,

  // spectrum copy
  output logic             spectrum_en,
  output logic [8:0]       spectrum_addr,
  output logic [31:0]      spectrum_wdata,

  // last inverse stage, add cycle
  output logic             lag_valid,
  output logic [7:0]       lag_index
);

  logic                    clock_enable;
  logic                    gclk;
  logic [8:0]              low_mask;
  logic [7:0]              twiddle;
  logic                    issue_swap;
  logic                    issue_bank;
  logic [5:0]              butterfly_valid;
  logic [2:0]              swap;
  logic [2:0]              unity;
  logic [9:0]              phase;
  logic [1:0]              copy_valid;
  logic [1:0]              copy_bank;
  logic [1:0][8:0]         copy_position;
  logic [1:0]              copy_select;
  logic signed [WIDTH-1:0] cosine;
  logic signed [WIDTH-1:0] sine;
  logic signed [WIDTH-1:0] upper_re;
  logic signed [WIDTH-1:0] upper_im;
  logic signed [WIDTH-1:0] lower_re;
  logic signed [WIDTH-1:0] lower_im;
  logic [31:0]             upper_word;
  logic [31:0]             lower_word;
  logic [7:0]              write_index;
  logic                    write_swap;
  logic                    take_upper;
  logic                    take_lower;

  // word of position a (upper = 0) or b (upper = 1) of a butterfly
  function automatic logic [7:0] bank_word(input logic [7:0] index, input logic [3:0] stage_number, input logic upper);
    logic [8:0] mask;
    logic [8:0] position;
    mask     = (9'd1 << (stage_number - 4'd1)) - 9'd1;
    position = (({1'b0, index} & ~mask) << 1) | ({1'b0, index} & mask);
    if (upper) begin
      position = position | (9'd1 << (stage_number - 4'd1));
    end
    return position[8:1];
  endfunction

  // clock gate
  assign clock_enable = butterfly_issue | copy_issue | host_load | (|butterfly_valid) | (|bank_p0_en) | (|copy_valid) | spectrum_en;

  acq_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // twiddle of the issued butterfly
  assign low_mask   = (9'd1 << (stage - 4'd1)) - 9'd1;
  assign twiddle    = 8'(({1'b0, butterfly_index} & low_mask) << (4'd9 - stage));
  assign issue_swap = ^butterfly_index;
  assign issue_bank = ^copy_index;

  // butterfly reads on port 1
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_p1_en   <= '0;
      bank_p1_addr <= '0;
    end else begin
      if (butterfly_issue) begin
        bank_p1_en      <= 2'b11;
        bank_p1_addr[0] <= bank_word(butterfly_index, stage, issue_swap);
        bank_p1_addr[1] <= bank_word(butterfly_index, stage, !issue_swap);
      end else begin
        bank_p1_en <= 2'b00;
      end
    end
  end

  // butterfly control pipeline
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      butterfly_valid <= '0;
      swap            <= '0;
      unity           <= '0;
      phase           <= '0;
    end else begin
      butterfly_valid <= {butterfly_valid[4:0], butterfly_issue};
      swap            <= {swap[1:0], issue_swap};
      unity           <= {unity[1:0], twiddle == 8'd0};
      if (butterfly_issue) begin
        phase <= inverse ? 10'd0 - {1'b0, twiddle, 1'b0} : {1'b0, twiddle, 1'b0};
      end
    end
  end

  acq_phasor #(
    .WIDTH (WIDTH)
  ) u_twiddle (
    .clk    (gclk),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  acq_fft_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly (
    .clk       (gclk),
    .bank_data (bank_p1_rdata),
    .swap      (swap[2]),
    .unity     (unity[2]),
    .cosine    (cosine),
    .sine      (sine),
    .upper_re  (upper_re),
    .upper_im  (upper_im),
    .lower_re  (lower_re),
    .lower_im  (lower_im)
  );

  // write-back and copy reads on port 0
  // The copy reads port 0, whose pins face the spectrum SRAM across the
  // lower channel, so that its data need not cross the middle SRAM row.
  // The last write-back of the forward transform precedes the first copy
  // read, so the two never meet.
  assign upper_word = {{(16-WIDTH){upper_re[WIDTH-1]}}, upper_re, {(16-WIDTH){upper_im[WIDTH-1]}}, upper_im};
  assign lower_word = {{(16-WIDTH){lower_re[WIDTH-1]}}, lower_re, {(16-WIDTH){lower_im[WIDTH-1]}}, lower_im};
  assign write_swap = ^write_index;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_p0_en   <= '0;
      bank_p0_we   <= '0;
      bank_p0_addr <= '0;
      write_index  <= '0;
    end else begin
      if (butterfly_valid[5]) begin
        bank_p0_en      <= 2'b11;
        bank_p0_we      <= 2'b11;
        bank_p0_addr[0] <= bank_word(write_index, stage, write_swap);
        bank_p0_addr[1] <= bank_word(write_index, stage, !write_swap);
        write_index     <= write_index + 8'd1;
      end else if (copy_issue) begin
        bank_p0_en               <= issue_bank ? 2'b10 : 2'b01;
        bank_p0_we               <= 2'b00;
        bank_p0_addr[issue_bank] <= copy_index[8:1];
      end else begin
        bank_p0_en <= 2'b00;
      end
    end
  end

  // Firmware's replica writes also load the write register while no pass
  // runs, so that their data cross the middle SRAM row on the butterfly's
  // write wires. Replica A takes word 0 and replica B word 1.
  assign take_upper = !host_load & !write_swap;
  assign take_lower = !host_load & write_swap;

  always_ff @(posedge gclk) begin
    if (host_load || butterfly_valid[5]) begin
      bank_p0_wdata[0] <= ({32{take_upper}} & upper_word) | ({32{take_lower}} & lower_word) | ({32{host_load}} & host_wdata);
      bank_p0_wdata[1] <= ({32{take_lower}} & upper_word) | ({32{take_upper}} & lower_word) | ({32{host_load}} & host_wdata);
    end
  end

  assign lag_valid = butterfly_valid[5] & inverse & (stage == 4'd9);
  assign lag_index = write_index;

  // spectrum copy: read on port 0, write two cycles later
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid    <= '0;
      copy_bank     <= '0;
      copy_position <= '0;
      spectrum_en   <= 1'b0;
      spectrum_addr <= '0;
      copy_select   <= '0;
    end else begin
      copy_valid       <= {copy_valid[0], copy_issue};
      copy_bank        <= {copy_bank[0], issue_bank};
      if (copy_issue) begin
        copy_position[0] <= copy_index;
      end
      if (copy_valid[0]) begin
        copy_position[1] <= copy_position[0];
      end
      spectrum_en      <= copy_valid[1];
      copy_select      <= {copy_valid[1] & copy_bank[1], copy_valid[1] & !copy_bank[1]};
      if (copy_valid[1]) begin
        spectrum_addr <= copy_position[1];
      end
    end
  end

  // read data go straight to the spectrum; the select is zero outside the copy
  assign spectrum_wdata = ({32{copy_select[1]}} & bank_p0_rdata[1]) | ({32{copy_select[0]}} & bank_p0_rdata[0]);

`ifndef SYNTHESIS
  // firmware loads never meet a butterfly result
  assert property (@(posedge clk) !(host_load && (|butterfly_valid)));
`endif

endmodule
