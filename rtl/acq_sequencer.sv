module acq_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // pass control
  input  logic        pass_start,
  input  logic [1:0]  hyp_last,
  output logic        busy,
  output logic        pass_done,
  output logic [1:0]  hyp,
  output logic [31:0] hyp_cycles,
  input  logic [8:0]  offset_step,

  // capture and tracker phases
  output logic        capture_arm,
  input  logic        capture_done,
  output logic        track_start,
  input  logic        track_done,
  output logic        capture_phase,
  output logic        track_phase,

  // schedule for the datapath, one cycle ahead of the memory requests
  output logic        load_issue,
  output logic        butterfly_issue,
  output logic        copy_issue,
  output logic        product_issue,
  output logic [8:0]  index,
  output logic [3:0]  stage,
  output logic        inverse,
  output logic [3:0]  offset,
  output logic [8:0]  spectrum_shift
);

  typedef enum logic [3:0] {
    IDLE,
    CAPTURE,
    LOAD,
    FORWARD,
    COPY,
    FUSED,
    INVERSE,
    TAIL,
    TRACK
  } state_t;

  // segment lengths
  localparam logic [9:0] LOAD_LAST  = 10'd511;
  localparam logic [9:0] STAGE_LAST = 10'd261;
  localparam logic [9:0] COPY_LAST  = 10'd513;
  localparam logic [9:0] FUSED_LAST = 10'd517;
  localparam logic [9:0] TAIL_LAST  = 10'd5;

  state_t      state;
  logic        segment_end;
  logic        hypothesis_end;
  logic [9:0]  step;
  logic [15:0] cycle_count;
  logic [15:0] last_cycle_count;

  always_comb begin
    case (state)
      LOAD:              segment_end = step == LOAD_LAST;
      FORWARD, INVERSE:  segment_end = step == STAGE_LAST;
      COPY:              segment_end = step == COPY_LAST;
      FUSED:             segment_end = step == FUSED_LAST;
      TAIL:              segment_end = step == TAIL_LAST;
      default:           segment_end = 1'b0;
    endcase
  end

  assign load_issue      = state == LOAD;
  assign butterfly_issue = (state == FORWARD || state == INVERSE) && !step[9] && !step[8];
  assign copy_issue      = state == COPY && !step[9];
  assign product_issue   = state == FUSED && !step[9];
  assign inverse         = state == INVERSE;
  assign index           = step[8:0];
  assign capture_phase   = state == CAPTURE;
  assign track_phase     = state == TRACK;

  // segment order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      step           <= '0;
      stage          <= '0;
      offset         <= '0;
      hyp            <= '0;
      spectrum_shift <= '0;
      busy           <= 1'b0;
      pass_done      <= 1'b0;
      capture_arm    <= 1'b0;
      track_start    <= 1'b0;
    end else begin
      pass_done   <= 1'b0;
      capture_arm <= 1'b0;
      track_start <= 1'b0;
      step        <= segment_end ? 10'd0 : step + 10'd1;
      case (state)
        IDLE: begin
          step <= '0;
          if (pass_start) begin
            state       <= CAPTURE;
            busy        <= 1'b1;
            capture_arm <= 1'b1;
            hyp         <= 2'd0;
          end
        end
        CAPTURE: begin
          step <= '0;
          if (capture_done) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (segment_end) begin
            state <= FORWARD;
            stage <= 4'd1;
          end
        end
        FORWARD: begin
          if (segment_end) begin
            if (stage == 4'd9) begin
              state <= COPY;
            end else begin
              stage <= stage + 4'd1;
            end
          end
        end
        COPY: begin
          if (segment_end) begin
            state          <= FUSED;
            stage          <= 4'd1;
            offset         <= 4'd0;
            spectrum_shift <= 9'd0 - {offset_step[5:0], 3'b000};
          end
        end
        FUSED: begin
          if (segment_end) begin
            state <= INVERSE;
            stage <= 4'd2;
          end
        end
        INVERSE: begin
          if (segment_end) begin
            if (stage == 4'd9) begin
              state <= TAIL;
            end else begin
              stage <= stage + 4'd1;
            end
          end
        end
        TAIL: begin
          if (segment_end) begin
            if (offset != 4'd15) begin
              state          <= FUSED;
              stage          <= 4'd1;
              offset         <= offset + 4'd1;
              spectrum_shift <= spectrum_shift + offset_step;
            end else if (hyp != hyp_last) begin
              state <= LOAD;
              hyp   <= hyp + 2'd1;
            end else begin
              state       <= TRACK;
              track_start <= 1'b1;
            end
          end
        end
        TRACK: begin
          step <= '0;
          if (track_done) begin
            state     <= IDLE;
            busy      <= 1'b0;
            pass_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // cycles of a hypothesis, from its first capture read to the end of the
  // combine tail of offset 15 (which holds its last grid write)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count      <= '0;
      hypothesis_end   <= 1'b0;
      last_cycle_count <= '0;
    end else begin
      hypothesis_end <= state == TAIL && segment_end && offset == 4'd15;
      if (load_issue && step == 10'd0) begin
        cycle_count <= 16'd1;
      end else if (state != IDLE && state != CAPTURE && state != TRACK) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (hypothesis_end) begin
        last_cycle_count <= cycle_count;
      end
    end
  end

  assign hyp_cycles = {16'd0, last_cycle_count};

endmodule
