module acq_capture (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] sample_data,
  input  logic        sample_valid,

  input  logic [31:0] window_start,
  input  logic        capture_arm,
  output logic [31:0] sample_count,

  output logic        capture_we,
  output logic [8:0]  capture_waddr,
  output logic [31:0] capture_wdata,
  output logic        capture_done
);

  logic [23:0] port_data;
  logic        port_valid;
  logic [23:0] delay_data [2:4];
  logic        delay_valid [2:4];
  logic        delay_match [2:4];
  logic        arm_previous;
  logic        armed;
  logic        arm_now;
  logic        writing;
  logic        window_first;
  logic        window_next;
  logic [8:0]  write_index;
  logic        write_last;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= sample_data;
  end

  // the sample in the port register carries number sample_count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (port_valid) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // the match is used three stages after the count, so that capture_arm may
  // rise up to two cycles after pass_start and still catch sample
  // WINDOW_START of a start accepted with WINDOW_START == SAMPLE_COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 2; s <= 4; s++) begin
        delay_valid[s] <= 1'b0;
        delay_match[s] <= 1'b0;
      end
    end else begin
      delay_valid[2] <= port_valid;
      delay_match[2] <= port_valid & (sample_count == window_start);
      for (int s = 3; s <= 4; s++) begin
        delay_valid[s] <= delay_valid[s-1];
        delay_match[s] <= delay_match[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_data[2] <= port_data;
    for (int s = 3; s <= 4; s++) begin
      delay_data[s] <= delay_data[s-1];
    end
  end

  // window control
  assign arm_now      = armed | (capture_arm & ~arm_previous);
  assign window_first = arm_now & ~writing & delay_valid[4] & delay_match[4];
  assign window_next  = writing & delay_valid[4];
  assign write_last   = window_next & (write_index == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_previous <= 1'b0;
      armed        <= 1'b0;
      writing      <= 1'b0;
      write_index  <= '0;
      capture_we   <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      arm_previous <= capture_arm;
      capture_we   <= window_first | window_next;
      capture_done <= capture_we & (capture_waddr == 9'd511);
      if (window_first) begin
        armed <= 1'b0;
      end else if (capture_arm && !arm_previous) begin
        armed <= 1'b1;
      end
      if (window_first) begin
        writing     <= 1'b1;
        write_index <= 9'd1;
      end else if (write_last) begin
        writing     <= 1'b0;
        write_index <= '0;
      end else if (window_next) begin
        write_index <= write_index + 9'd1;
      end
    end
  end

  // write register: {sign-extended I, sign-extended Q}
  always_ff @(posedge clk) begin
    if (window_first || window_next) begin
      capture_waddr <= window_first ? 9'd0 : write_index;
      capture_wdata <= {{4{delay_data[4][23]}}, delay_data[4][23:12], {4{delay_data[4][11]}}, delay_data[4][11:0]};
    end
  end

endmodule
