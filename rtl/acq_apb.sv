module acq_apb (
  // apb side
  input  logic        apb_pclk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        apb_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        core_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        core_ready;
  logic        ack_sync;
  logic        ack_delayed;
  logic        start;
  logic        pending;
  logic        req_toggle;
  logic        held_write;
  logic [15:2] held_addr;
  logic [31:0] held_wdata;

  logic        apb_ready;
  logic        req_sync;
  logic        req_delayed;
  logic        req_seen;
  logic        outstanding;
  logic        take;
  logic        ack_toggle;
  logic [31:0] response_data;
  logic        response_error;

  // other domain's reset, seen in each domain
  // The reset of the other domain is sampled as data, so each end is cleared
  // only at an edge of its own clock.
  acq_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  acq_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_ready (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (apb_ready)
  );

  // handshake synchronizers
  acq_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  acq_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // toggles one flop behind the ready synchronizers
  // A reset clears the toggles of its own end at once, so the other end must
  // see that reset first; the extra flop holds each toggle back by one edge.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ack_delayed <= 1'b0;
    end else begin
      ack_delayed <= ack_sync;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_delayed <= 1'b0;
    end else begin
      req_delayed <= req_sync;
    end
  end

  // apb end: in reset pready and pslverr are high, so an access ends at once
  // with an error; an access phase that ends in this cycle starts nothing
  assign start = apb_psel & ~pending & ~(apb_penable & apb_pready);

  // core_ready low is a synchronous clear of this end, so a waiting access
  // and every new one end at once with an error
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending     <= 1'b0;
      req_toggle  <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (!core_ready) begin
      pending     <= 1'b0;
      req_toggle  <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= start | pending;
      apb_prdata  <= '0;
    end else if (start) begin
      pending     <= 1'b1;
      req_toggle  <= ~req_toggle;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (pending && ack_delayed == req_toggle) begin
      pending     <= 1'b0;
      apb_pready  <= 1'b1;
      apb_pslverr <= response_error;
      apb_prdata  <= response_data;
    end else if (!pending) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b0;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (core_ready && start) begin
      held_write <= apb_pwrite;
      held_addr  <= apb_paddr[15:2];
      held_wdata <= apb_pwdata;
    end
  end

  // core end
  assign take = apb_ready & ~outstanding & (req_delayed != req_seen);

  // apb_ready low is a synchronous clear of this end; an access already
  // handed to the registers still completes there, but its answer is dropped
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_seen     <= 1'b0;
      outstanding  <= 1'b0;
      access_valid <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      access_valid <= take;
      if (!apb_ready) begin
        req_seen <= 1'b0;
      end else if (take) begin
        req_seen <= req_delayed;
      end
      if (take) begin
        outstanding <= 1'b1;
      end else if (access_done) begin
        outstanding <= 1'b0;
      end
      if (!apb_ready) begin
        ack_toggle <= 1'b0;
      end else if (access_done) begin
        ack_toggle <= req_seen;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      access_write <= held_write;
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
    end
    if (access_done) begin
      response_data  <= access_rdata;
      response_error <= access_error;
    end
  end

endmodule
