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
  input  logic [1:0][31:0]  bank_p0_rdata,
  output logic [1:0]        bank_p1_en,
  output logic [1:0][7:0]   bank_p1_addr,
  input  logic [1:0][31:0]  bank_p1_rdata
);

  typedef enum logic [1:0] {
    WRITER_NCO,
    WRITER_FFT,
    WRITER_PRODUCT
  } writer_t;

  logic             capture_phase;
  logic             track_phase;
  logic             load_issue;
  logic             butterfly_issue;
  logic             copy_issue;
  logic             product_issue;
  logic [8:0]       index;
  logic [3:0]       stage;
  logic             inverse;
  logic [3:0]       offset;
  logic [8:0]       spectrum_shift;

  logic             nco_capture_en;
  logic [8:0]       nco_capture_addr;
  logic [1:0]       nco_bank_en;
  logic [1:0][7:0]  nco_bank_addr;
  logic [1:0][31:0] nco_bank_wdata;

  logic [1:0]       fft_bank_en;
  logic [1:0]       fft_bank_we;
  logic [1:0][7:0]  fft_bank_addr;
  logic [1:0][31:0] fft_bank_wdata;
  logic             copy_en;
  logic [8:0]       copy_addr;
  logic [31:0]      copy_wdata;
  logic             lag_valid;
  logic [7:0]       lag_index;

  logic             product_spectrum_en;
  logic [8:0]       product_spectrum_addr;
  logic             product_replica_en;
  logic [8:0]       product_replica_addr;
  logic             product_bank_en;
  logic [7:0]       product_bank_addr;
  logic [1:0][31:0] product_bank_wdata;

  logic             combiner_en;
  logic             combiner_we;
  logic [8:0]       combiner_addr;
  logic [31:0]      combiner_wdata;
  logic [1:0]       combiner_select;

  logic             host_capture;
  logic             host_replica_a;
  logic             host_replica_b;
  logic             host_replica_write;
  logic             replica_a_write;
  logic             replica_b_write;
  logic [8:0]       replica_write_addr;
  logic             nco_owns_capture;
  logic [3:0]       host_grid;
  logic [3:0]       track_grid;
  logic [3:0]       combiner_grid;
  writer_t          writer;
  writer_t          writer_held;

  // control
  acq_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .pass_start      (pass_start),
    .hyp_last        (hyp_last),
    .busy            (busy),
    .pass_done       (pass_done),
    .hyp             (hyp),
    .hyp_cycles      (hyp_cycles),
    .offset_step     (offset_step),
    .capture_arm     (capture_arm),
    .capture_done    (capture_done),
    .track_start     (track_start),
    .track_done      (track_done),
    .capture_phase   (capture_phase),
    .track_phase     (track_phase),
    .load_issue      (load_issue),
    .butterfly_issue (butterfly_issue),
    .copy_issue      (copy_issue),
    .product_issue   (product_issue),
    .index           (index),
    .stage           (stage),
    .inverse         (inverse),
    .offset          (offset),
    .spectrum_shift  (spectrum_shift)
  );

  // datapath
  acq_nco #(
    .WIDTH (FFT_WIDTH)
  ) u_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load_issue    (load_issue),
    .load_index    (index),
    .freq          (freq),
    .rate          (rate),
    .capture_en    (nco_capture_en),
    .capture_addr  (nco_capture_addr),
    .capture_rdata (capture_p0_rdata),
    .bank_en       (nco_bank_en),
    .bank_addr     (nco_bank_addr),
    .bank_wdata    (nco_bank_wdata)
  );

  acq_fft #(
    .WIDTH (FFT_WIDTH)
  ) u_fft (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .butterfly_issue (butterfly_issue),
    .stage           (stage),
    .inverse         (inverse),
    .butterfly_index (index[7:0]),
    .copy_issue      (copy_issue),
    .copy_index      (index),
    .host_load       (host_replica_write),
    .host_wdata      (host_wdata),
    .bank_p0_en      (fft_bank_en),
    .bank_p0_we      (fft_bank_we),
    .bank_p0_addr    (fft_bank_addr),
    .bank_p0_wdata   (fft_bank_wdata),
    .bank_p0_rdata   (bank_p0_rdata),
    .bank_p1_en      (bank_p1_en),
    .bank_p1_addr    (bank_p1_addr),
    .bank_p1_rdata   (bank_p1_rdata),
    .spectrum_en     (copy_en),
    .spectrum_addr   (copy_addr),
    .spectrum_wdata  (copy_wdata),
    .lag_valid       (lag_valid),
    .lag_index       (lag_index)
  );

  acq_specmul #(
    .WIDTH (FFT_WIDTH)
  ) u_specmul (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .product_issue   (product_issue),
    .product_index   (index),
    .spectrum_shift  (spectrum_shift),
    .rot             (rot),
    .spectrum_en     (product_spectrum_en),
    .spectrum_addr   (product_spectrum_addr),
    .spectrum_rdata  (spectrum_p0_rdata),
    .replica_en      (product_replica_en),
    .replica_addr    (product_replica_addr),
    .replica_a_rdata (replica_a_p0_rdata),
    .replica_b_rdata (replica_b_p0_rdata),
    .bank_en         (product_bank_en),
    .bank_addr       (product_bank_addr),
    .bank_wdata      (product_bank_wdata)
  );

  acq_combiner #(
    .WIDTH (FFT_WIDTH)
  ) u_combiner (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .lag_valid            (lag_valid),
    .lag_index            (lag_index),
    .lag_data             (fft_bank_wdata),
    .lag_base             (lag_base),
    .energy_shift         (energy_shift),
    .offset               (offset),
    .hypothesis           (hyp),
    .grid_en              (combiner_en),
    .grid_we              (combiner_we),
    .grid_addr            (combiner_addr),
    .grid_wdata           (combiner_wdata),
    .grid_select          (combiner_select),
    .grid_rdata           (grid_p0_rdata),
    .grid_saturated       (grid_saturated),
    .grid_saturated_clear (grid_saturated_clear)
  );

  // capture port 0: capture writes, load reads, host while idle
  assign host_capture     = !busy && host_sel == 3'd0;
  assign nco_owns_capture = busy && !capture_phase;

  assign capture_p0_en    = (capture_phase & capture_we) | nco_capture_en | (host_capture & host_en);
  assign capture_p0_we    = (capture_phase & capture_we) | (host_capture & host_en & host_we);
  assign capture_p0_addr  = ({9{capture_phase}} & capture_waddr) | ({9{nco_owns_capture}} & nco_capture_addr) | ({9{host_capture}} & host_addr);
  assign capture_p0_wdata = ({32{capture_phase}} & capture_wdata) | ({32{host_capture}} & host_wdata);

  // spectrum port 0: copy writes, product reads
  assign spectrum_p0_en    = copy_en | product_spectrum_en;
  assign spectrum_p0_we    = copy_en;
  assign spectrum_p0_addr  = copy_en ? copy_addr : product_spectrum_addr;
  assign spectrum_p0_wdata = copy_wdata;

  // replica ports 0: product reads while busy, host while idle
  assign host_replica_a     = !busy && host_sel == 3'd1;
  assign host_replica_b     = !busy && host_sel == 3'd2;
  assign host_replica_write = (host_replica_a | host_replica_b) & host_en & host_we;

  // A host write reaches the replica one cycle after its request, because its
  // data pass through the FFT's bank write register. Its strobe and address
  // are delayed to match.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_a_write <= 1'b0;
      replica_b_write <= 1'b0;
    end else begin
      replica_a_write <= host_replica_a & host_en & host_we;
      replica_b_write <= host_replica_b & host_en & host_we;
    end
  end

  always_ff @(posedge clk) begin
    if (host_replica_write) begin
      replica_write_addr <= host_addr;
    end
  end

  assign replica_a_p0_en    = product_replica_en | (host_replica_a & host_en & !host_we) | replica_a_write;
  assign replica_a_p0_we    = replica_a_write;
  assign replica_a_p0_addr  = replica_a_write ? replica_write_addr : (host_replica_a ? host_addr : product_replica_addr);
  assign replica_a_p0_wdata = {32{replica_a_write}} & fft_bank_wdata[0];

  assign replica_b_p0_en    = product_replica_en | (host_replica_b & host_en & !host_we) | replica_b_write;
  assign replica_b_p0_we    = replica_b_write;
  assign replica_b_p0_addr  = replica_b_write ? replica_write_addr : (host_replica_b ? host_addr : product_replica_addr);
  assign replica_b_p0_wdata = {32{replica_b_write}} & fft_bank_wdata[1];

  // grid ports 0: combiner while busy, tracker in its phase, host while idle;
  // a grid that is not selected sees zeros, so its inputs stay still
  always_comb begin
    for (int grid = 0; grid < 4; grid++) begin
      host_grid[grid]     = !busy && host_sel == 3'(4 + grid);
      track_grid[grid]    = track_phase && track_sel == 2'(grid);
      combiner_grid[grid] = busy && !track_phase && combiner_select == 2'(grid);
      grid_p0_en[grid]    = (host_grid[grid] & host_en) | (track_grid[grid] & track_en) | (combiner_grid[grid] & combiner_en);
      grid_p0_we[grid]    = (host_grid[grid] & host_en & host_we) | (combiner_grid[grid] & combiner_en & combiner_we);
      grid_p0_addr[grid]  = ({9{host_grid[grid]}} & host_addr) | ({9{track_grid[grid]}} & track_addr) | ({9{combiner_grid[grid]}} & combiner_addr);
      grid_p0_wdata[grid] = ({32{host_grid[grid]}} & host_wdata) | ({32{combiner_grid[grid]}} & combiner_wdata);
    end
  end

  // bank ports 0: the unit that wrote last keeps the inputs between its writes
  always_comb begin
    if (|nco_bank_en) begin
      writer = WRITER_NCO;
    end else if (product_bank_en) begin
      writer = WRITER_PRODUCT;
    end else if (|fft_bank_en) begin
      writer = WRITER_FFT;
    end else begin
      writer = writer_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writer_held <= WRITER_FFT;
    end else begin
      writer_held <= writer;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_p0_en[bank] = nco_bank_en[bank] | fft_bank_en[bank] | product_bank_en;
      bank_p0_we[bank] = nco_bank_en[bank] | (fft_bank_en[bank] & fft_bank_we[bank]) | product_bank_en;
      case (writer)
        WRITER_NCO: begin
          bank_p0_addr[bank]  = nco_bank_addr[bank];
          bank_p0_wdata[bank] = nco_bank_wdata[bank];
        end
        WRITER_PRODUCT: begin
          bank_p0_addr[bank]  = product_bank_addr;
          bank_p0_wdata[bank] = product_bank_wdata[bank];
        end
        default: begin
          bank_p0_addr[bank]  = fft_bank_addr[bank];
          bank_p0_wdata[bank] = fft_bank_wdata[bank];
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // no port 1 read meets a port 0 write to the same word of a bank
  assert property (@(posedge clk) !(bank_p0_we[0] && bank_p1_en[0] && bank_p0_addr[0] == bank_p1_addr[0]));
  assert property (@(posedge clk) !(bank_p0_we[1] && bank_p1_en[1] && bank_p0_addr[1] == bank_p1_addr[1]));

  // one writer of the banks at a time
  assert property (@(posedge clk) $onehot0({|nco_bank_en, |fft_bank_en, product_bank_en}));

  // a delayed replica write meets no product read and no other host request
  assert property (@(posedge clk) !((replica_a_write || replica_b_write) && (busy || host_en)));
`endif

endmodule
