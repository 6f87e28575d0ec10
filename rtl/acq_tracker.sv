module acq_tracker #(
  parameter int READ_LATENCY = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // search control
  input  logic             track_start,
  output logic             track_done,
  input  logic [1:0]       hyp_last,
  input  logic [8:0]       lag_base,
  input  logic [12:0]      pass_number,
  input  logic [3:0]       grid_saturated,

  // grid reads
  output logic             track_en,
  output logic [1:0]       track_sel,
  output logic [8:0]       track_addr,
  input  logic [3:0][31:0] grid_rdata,

  // report port
  output logic [47:0]      report_data,
  output logic             report_valid,
  input  logic             report_ready,
  output logic             reports_pending,
  output logic             reports_shown,
  output logic             reports_accepted
);

  logic        gclk;
  logic        clock_enable;
  logic        searching;

  logic        issuing;
  logic [1:0]  issue_gap;
  logic [2:0]  issue_scan;
  logic [1:0]  issue_hyp;
  logic [8:0]  issue_word;
  logic        issue_last;
  logic        track_first;
  logic        track_last;

  logic        delay_valid [1:READ_LATENCY];
  logic        delay_first [1:READ_LATENCY];
  logic        delay_last [1:READ_LATENCY];
  logic [1:0]  delay_hyp [1:READ_LATENCY];
  logic [8:0]  delay_word [1:READ_LATENCY];

  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [1:0]  word_hyp;
  logic [8:0]  word_address;
  logic [31:0] word_data;

  logic [3:0]  word_offset;
  logic [5:0]  even_lag;
  logic [5:0]  odd_lag;
  logic [7:0]  even_excluded;
  logic [7:0]  odd_excluded;
  logic [16:0] even_key;
  logic [16:0] odd_key;
  logic [8:0]  even_position;
  logic [8:0]  odd_position;

  logic        entry_valid;
  logic        entry_first;
  logic        entry_last;
  logic [1:0]  entry_hyp;
  logic [3:0]  entry_offset;
  logic [4:0]  entry_pair;
  logic [16:0] entry_even_key;
  logic [16:0] entry_odd_key;
  logic [8:0]  entry_even_position;
  logic [8:0]  entry_odd_position;
  logic        take_odd;

  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [16:0] pair_key;
  logic [1:0]  pair_hyp;
  logic [3:0]  pair_offset;
  logic [5:0]  pair_lag;
  logic [8:0]  pair_position;

  logic [16:0] best_key;
  logic [1:0]  best_hyp;
  logic [3:0]  best_offset;
  logic [5:0]  best_lag;
  logic [8:0]  best_position;
  logic        best_replace;
  logic [16:0] next_key;
  logic [1:0]  next_hyp;
  logic [3:0]  next_offset;
  logic [5:0]  next_lag;
  logic [8:0]  next_position;

  logic [7:0]  peak_valid;
  logic [15:0] peak_energy [8];
  logic [1:0]  peak_hyp [8];
  logic [3:0]  peak_offset [8];
  logic [5:0]  peak_lag [8];
  logic [8:0]  peak_position [8];
  logic [2:0]  store_index;
  logic        search_complete;

  logic [8:0]  lag_origin;
  logic [3:0]  saturated;
  logic [2:0]  report_rank;
  logic [2:0]  following_rank;
  logic [2:0]  select_rank;
  logic [47:0] select_report;

  // clock gate: running from track_start until report 7 is taken
  assign clock_enable = track_start | searching | report_valid;

  acq_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // read issue: eight scans over grids 0..hyp_last, with two idle cycles
  // between scans so that a peak is stored before the next scan checks it
  assign issue_last = (issue_word == 9'd511) & (issue_hyp == hyp_last);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issuing    <= 1'b0;
      issue_gap  <= '0;
      issue_scan <= '0;
      issue_hyp  <= '0;
      issue_word <= '0;
    end else if (track_start) begin
      issuing    <= 1'b1;
      issue_gap  <= '0;
      issue_scan <= '0;
      issue_hyp  <= '0;
      issue_word <= '0;
    end else if (issue_gap != 2'd0) begin
      issue_gap <= issue_gap - 2'd1;
    end else if (issuing) begin
      issue_word <= issue_word + 9'd1;
      if (issue_last) begin
        issue_hyp  <= '0;
        issue_scan <= issue_scan + 3'd1;
        issue_gap  <= 2'd2;
        issuing    <= issue_scan != 3'd7;
      end else if (issue_word == 9'd511) begin
        issue_hyp <= issue_hyp + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      track_en <= 1'b0;
    end else begin
      track_en <= issuing & (issue_gap == 2'd0) & ~track_start;
    end
  end

  always_ff @(posedge gclk) begin
    track_sel   <= issue_hyp;
    track_addr  <= issue_word;
    track_first <= (issue_word == 9'd0) & (issue_hyp == 2'd0);
    track_last  <= issue_last;
  end

  // follow each read until its data are in the wrapper's rdata
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= READ_LATENCY; s++) begin
        delay_valid[s] <= 1'b0;
      end
      word_valid <= 1'b0;
    end else begin
      delay_valid[1] <= track_en;
      for (int s = 2; s <= READ_LATENCY; s++) begin
        delay_valid[s] <= delay_valid[s-1];
      end
      word_valid <= delay_valid[READ_LATENCY];
    end
  end

  always_ff @(posedge gclk) begin
    delay_first[1] <= track_first;
    delay_last[1]  <= track_last;
    delay_hyp[1]   <= track_sel;
    delay_word[1]  <= track_addr;
    for (int s = 2; s <= READ_LATENCY; s++) begin
      delay_first[s] <= delay_first[s-1];
      delay_last[s]  <= delay_last[s-1];
      delay_hyp[s]   <= delay_hyp[s-1];
      delay_word[s]  <= delay_word[s-1];
    end
    word_first   <= delay_first[READ_LATENCY];
    word_last    <= delay_last[READ_LATENCY];
    word_hyp     <= delay_hyp[READ_LATENCY];
    word_address <= delay_word[READ_LATENCY];
    word_data    <= grid_rdata[delay_hyp[READ_LATENCY]];
  end

  // eligibility of the two entries of a word
  assign word_offset = word_address[8:5];
  assign even_lag     = {word_address[4:0], 1'b0};
  assign odd_lag      = {word_address[4:0], 1'b1};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      even_excluded[i] = peak_valid[i] & near_offset(word_offset, peak_offset[i]) & near_lag(even_lag, peak_lag[i]);
      odd_excluded[i]  = peak_valid[i] & near_offset(word_offset, peak_offset[i]) & near_lag(odd_lag, peak_lag[i]);
    end
  end

  assign even_key = (|even_excluded) ? 17'd0 : {1'b1, word_data[15:0]};
  assign odd_key  = (|odd_excluded) ? 17'd0 : {1'b1, word_data[31:16]};

  // lag n of each entry
  assign even_position = lag_origin + {3'd0, even_lag};
  assign odd_position  = lag_origin + {3'd0, odd_lag};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= word_valid;
    end
  end

  always_ff @(posedge gclk) begin
    entry_first         <= word_first;
    entry_last          <= word_last;
    entry_hyp           <= word_hyp;
    entry_offset        <= word_offset;
    entry_pair          <= word_address[4:0];
    entry_even_key      <= even_key;
    entry_odd_key       <= odd_key;
    entry_even_position <= even_position;
    entry_odd_position  <= odd_position;
  end

  // the odd entry follows the even one in scan order, so it wins only when larger
  assign take_odd = entry_odd_key > entry_even_key;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= entry_valid;
    end
  end

  always_ff @(posedge gclk) begin
    pair_first    <= entry_first;
    pair_last     <= entry_last;
    pair_hyp      <= entry_hyp;
    pair_offset   <= entry_offset;
    pair_key      <= take_odd ? entry_odd_key : entry_even_key;
    pair_lag      <= {entry_pair, take_odd};
    pair_position <= take_odd ? entry_odd_position : entry_even_position;
  end

  // running best of a scan: only a larger entry replaces it, so ties keep
  // the first in scan order
  assign best_replace = pair_first | (pair_key > best_key);
  assign next_key     = best_replace ? pair_key : best_key;
  assign next_hyp     = best_replace ? pair_hyp : best_hyp;
  assign next_offset  = best_replace ? pair_offset : best_offset;
  assign next_lag     = best_replace ? pair_lag : best_lag;
  assign next_position = best_replace ? pair_position : best_position;

  always_ff @(posedge gclk) begin
    if (pair_valid) begin
      best_key    <= next_key;
      best_hyp    <= next_hyp;
      best_offset <= next_offset;
      best_lag    <= next_lag;
      best_position <= next_position;
    end
  end

  // peaks taken, one per scan
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid      <= '0;
      store_index     <= '0;
      search_complete <= 1'b0;
    end else if (track_start) begin
      peak_valid      <= '0;
      store_index     <= '0;
      search_complete <= 1'b0;
    end else begin
      search_complete <= pair_valid & pair_last & (store_index == 3'd7);
      if (pair_valid && pair_last) begin
        peak_valid[store_index] <= 1'b1;
        store_index             <= store_index + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (pair_valid && pair_last) begin
      peak_energy[store_index] <= next_key[15:0];
      peak_hyp[store_index]    <= next_hyp;
      peak_offset[store_index] <= next_offset;
      peak_lag[store_index]    <= next_lag;
      peak_position[store_index] <= next_position;
    end
    if (pair_valid && pair_last && store_index == 3'd7) begin
      saturated <= grid_saturated;
    end
    if (track_start) begin
      lag_origin <= lag_base;
    end
  end

  // report of the selected rank
  assign select_rank   = search_complete ? 3'd0 : following_rank;
  assign select_report = {pass_number,
                          select_rank,
                          saturated[peak_hyp[select_rank]],
                          peak_hyp[select_rank],
                          peak_offset[select_rank],
                          peak_position[select_rank],
                          peak_energy[select_rank]};

  // report port: report 0 is shown with track_done, the next one in the
  // cycle after each transfer
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      searching        <= 1'b0;
      report_valid     <= 1'b0;
      report_rank      <= '0;
      following_rank   <= 3'd1;
      track_done       <= 1'b0;
    end else begin
      track_done       <= search_complete;
      if (track_start) begin
        searching <= 1'b1;
      end else if (search_complete) begin
        searching <= 1'b0;
      end
      if (search_complete) begin
        report_valid   <= 1'b1;
        report_rank    <= '0;
        following_rank <= 3'd1;
      end else if (report_valid && report_ready && report_rank == 3'd7) begin
        report_valid <= 1'b0;
      end else if (report_valid && report_ready) begin
        report_rank    <= following_rank;
        following_rank <= following_rank + 3'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (search_complete || (report_valid && report_ready && report_rank != 3'd7)) begin
      report_data <= select_report;
    end
  end

  assign reports_pending = report_valid;

  // IRQ_STATUS.ACCEPTED is set at the edge that takes report 7
  assign reports_accepted = report_valid & report_ready & (report_rank == 3'd7);

  // IRQ_STATUS.REPORTS is set at the edge that shows report 0
  assign reports_shown = search_complete;

  function automatic logic near_offset(logic [3:0] a, logic [3:0] b);
    logic [4:0] difference;
    difference  = {1'b0, a} - {1'b0, b};
    near_offset = (difference == 5'd0) | (difference == 5'd1) | (difference == 5'h1F);
  endfunction

  function automatic logic near_lag(logic [5:0] a, logic [5:0] b);
    logic [6:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    near_lag   = (difference == 7'd0) | (difference == 7'd1) | (difference == 7'h7F);
  endfunction

endmodule
