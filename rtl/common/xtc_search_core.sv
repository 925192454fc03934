// Correlation search: sweeps groups of eight candidate delays over a decision history,
// sums error sign times decision sign over a dwell, and keeps the four strongest peaks.
module xtc_search_core #(
  parameter int SHORTEST = 144,
  parameter int LATENCY  = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  base,
  input  logic [7:0]  steps,
  input  logic [9:0]  dwell,
  input  logic        word_valid,
  input  logic [5:0]  word_index,
  input  logic [6:0]  word_count,
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [47:0] read_data,
  input  logic [23:0] error_sign,
  output logic        busy,
  output logic        done,
  output logic [3:0]  peak_valid,
  output logic [43:0] peak_delay,
  output logic [63:0] peak_value
);

  localparam int CANDIDATES = 8;
  localparam int SPAN = 24 + CANDIDATES - 1;
  localparam logic [7:0] FIRST_GROUP = 8'(SHORTEST / 8);
  localparam logic [7:0] LAST_GROUP = 8'd194;

  logic [6:0]  start_quotient;
  logic [1:0]  start_phase;
  logic [3:0]  pair_sum;
  logic [2:0]  pair_sum_folded;
  logic        start_runs;

  logic        running;
  logic [7:0]  group_base;
  logic [6:0]  group_quotient;
  logic [1:0]  group_phase;
  logic [7:0]  groups_left;
  logic [9:0]  run_dwell;
  logic [9:0]  dwell_count;
  logic        primed;

  logic        word_read;
  logic        word_counted;
  logic        word_first;
  logic        word_last;
  logic        word_final;

  logic        read_tag;
  logic [1:0]  read_phase;
  logic [47:0] previous;
  logic [2*48-1:0] both_words;
  logic [SPAN-1:0] span_signs;

  logic [SPAN-1:0] window [1:LATENCY];
  logic        tag_counted [1:LATENCY];
  logic        tag_first [1:LATENCY];
  logic        tag_last [1:LATENCY];
  logic        tag_final [1:LATENCY];
  logic        read_counted;
  logic        read_first;
  logic        read_last;
  logic        read_final;

  logic [4:0]  agree_count [CANDIDATES];
  logic [4:0]  count [CANDIDATES];
  logic        count_counted;
  logic        count_first;
  logic        count_last;
  logic        count_final;

  logic signed [15:0] sums [CANDIDATES];
  logic        sums_last;
  logic        sums_final;
  logic [7:0]  sums_base;

  logic signed [15:0] offer [CANDIDATES];
  logic [3:0]  offer_left;
  logic [7:0]  offer_base;
  logic        offer_final;

  logic        candidate_valid;
  logic        candidate_final;
  logic signed [15:0] candidate_value;
  logic [14:0] candidate_magnitude;
  logic [10:0] candidate_delay;

  logic [3:0]  entry_valid;
  logic [10:0] entry_delay [4];
  logic signed [15:0] entry_value [4];
  logic [14:0] entry_magnitude [4];
  logic [3:0]  below;

  // base / 3 by multiplication, exact for 8-bit values; base mod 3 from its bit pairs,
  // since every power of 4 leaves 1
  assign start_quotient = 7'((16'(base) * 16'd171) >> 9);
  assign pair_sum = 4'(base[1:0]) + 4'(base[3:2]) + 4'(base[5:4]) + 4'(base[7:6]);
  assign pair_sum_folded = 3'(pair_sum[1:0]) + 3'(pair_sum[3:2]);

  always_comb begin
    case (pair_sum_folded)
      3'd1, 3'd4: start_phase = 2'd1;
      3'd2, 3'd5: start_phase = 2'd2;
      default: start_phase = 2'd0;
    endcase
  end
  assign start_runs = (steps != 8'd0) && (base >= FIRST_GROUP) && (base <= LAST_GROUP);

  // read side: one word a cycle at most, the first word of each group is read but not counted
  assign word_read = word_valid && running;
  assign word_counted = word_read && primed && (word_count > group_quotient);
  assign word_first = dwell_count == 10'd0;
  assign word_last = dwell_count == run_dwell;
  assign word_final = (groups_left == 8'd1) || (group_base == LAST_GROUP);
  assign read_enable = word_read;
  assign read_address = word_index - group_quotient[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      primed <= 1'b0;
      dwell_count <= 10'd0;
    end else if (start) begin
      running <= start_runs;
      primed <= 1'b0;
      dwell_count <= 10'd0;
    end else if (word_read) begin
      primed <= !(word_counted && word_last);
      if (word_counted && word_last) begin
        dwell_count <= 10'd0;
        running <= !word_final;
      end else if (word_counted) begin
        dwell_count <= dwell_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_base <= base;
      group_quotient <= start_quotient;
      group_phase <= start_phase;
      groups_left <= steps;
      run_dwell <= (dwell < 10'd7) ? 10'd7 : dwell;
    end else if (word_counted && word_last) begin
      group_base <= group_base + 8'd1;
      groups_left <= groups_left - 8'd1;
      if (group_phase == 2'd2) begin
        group_phase <= 2'd0;
        group_quotient <= group_quotient + 7'd1;
      end else begin
        group_phase <= group_phase + 2'd1;
      end
    end
  end

  // tags of the word at the read edge; a start drops every word in flight
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_tag <= 1'b0;
      read_counted <= 1'b0;
    end else begin
      read_tag <= word_read;
      read_counted <= word_counted;
    end
  end

  always_ff @(posedge clk) begin
    read_phase <= group_phase;
    read_first <= word_first;
    read_last <= word_last;
    read_final <= word_final;
  end

  // window of sign bits that covers all eight candidates
  assign both_words = {read_data, previous};

  always_comb begin
    for (int j = 0; j < SPAN; j++) begin
      span_signs[j] = both_words[2 * (17 + j) + 1];
      if (read_phase == 2'd1) begin
        span_signs[j] = both_words[2 * (9 + j) + 1];
      end
      if (read_phase == 2'd2) begin
        span_signs[j] = both_words[2 * (1 + j) + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_tag) begin
      previous <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    window[1] <= span_signs;
    tag_first[1] <= read_first;
    tag_last[1] <= read_last;
    tag_final[1] <= read_final;
    for (int s = 2; s <= LATENCY; s++) begin
      window[s] <= window[s-1];
      tag_first[s] <= tag_first[s-1];
      tag_last[s] <= tag_last[s-1];
      tag_final[s] <= tag_final[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int s = 1; s <= LATENCY; s++) begin
        tag_counted[s] <= 1'b0;
      end
    end else begin
      tag_counted[1] <= read_counted;
      for (int s = 2; s <= LATENCY; s++) begin
        tag_counted[s] <= tag_counted[s-1];
      end
    end
  end

  // agreements of error sign and candidate decision sign
  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      agree_count[i] = 5'd0;
      for (int k = 0; k < 24; k++) begin
        agree_count[i] = agree_count[i] + 5'(error_sign[k] ^ window[LATENCY][k + CANDIDATES - 1 - i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CANDIDATES; i++) begin
      count[i] <= agree_count[i];
    end
    count_first <= tag_first[LATENCY];
    count_last <= tag_last[LATENCY];
    count_final <= tag_final[LATENCY];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      count_counted <= 1'b0;
    end else begin
      count_counted <= tag_counted[LATENCY];
    end
  end

  // sums, 2 x agreements - 24 a word
  always_ff @(posedge clk) begin
    if (count_counted) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        if (count_first) begin
          sums[i] <= 16'(signed'({1'b0, count[i], 1'b0})) - 16'sd24;
        end else begin
          sums[i] <= sums[i] + 16'(signed'({1'b0, count[i], 1'b0})) - 16'sd24;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      sums_last <= 1'b0;
      sums_final <= 1'b0;
    end else begin
      sums_last <= count_counted && count_last;
      sums_final <= count_counted && count_last && count_final;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      sums_base <= base;
    end else if (sums_last) begin
      sums_base <= sums_base + 8'd1;
    end
  end

  // A finished group is copied out and offered one candidate a cycle, while the
  // next group already sums. Its dwell of at least 8 words keeps the two apart.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      offer_left <= 4'd0;
      offer_final <= 1'b0;
    end else if (sums_last) begin
      offer_left <= 4'd8;
      offer_final <= sums_final;
    end else if (offer_left != 4'd0) begin
      offer_left <= offer_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_last) begin
      offer_base <= sums_base;
      for (int i = 0; i < CANDIDATES; i++) begin
        offer[i] <= sums[i];
      end
    end else if (offer_left != 4'd0) begin
      for (int i = 0; i < CANDIDATES - 1; i++) begin
        offer[i] <= offer[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      candidate_valid <= 1'b0;
      candidate_final <= 1'b0;
    end else begin
      candidate_valid <= offer_left != 4'd0;
      candidate_final <= offer_final && (offer_left == 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    candidate_value <= offer[0];
    candidate_magnitude <= offer[0][15] ? 15'(-offer[0]) : offer[0][14:0];
    candidate_delay <= {offer_base, 3'(4'd8 - offer_left)};
  end

  // peak list, ordered by magnitude; a candidate goes above the first entry that is
  // empty or strictly smaller, so of equal peaks the earlier one stays ahead
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      below[p] = !entry_valid[p] || (entry_magnitude[p] < candidate_magnitude);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      entry_valid <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        entry_delay[p] <= 11'd0;
        entry_value[p] <= 16'sd0;
        entry_magnitude[p] <= 15'd0;
      end
    end else if (candidate_valid) begin
      if (below[0]) begin
        entry_valid[0] <= 1'b1;
        entry_delay[0] <= candidate_delay;
        entry_value[0] <= candidate_value;
        entry_magnitude[0] <= candidate_magnitude;
      end
      for (int p = 1; p < 4; p++) begin
        if (below[p] && !below[p-1]) begin
          entry_valid[p] <= 1'b1;
          entry_delay[p] <= candidate_delay;
          entry_value[p] <= candidate_value;
          entry_magnitude[p] <= candidate_magnitude;
        end else if (below[p]) begin
          entry_valid[p] <= entry_valid[p-1];
          entry_delay[p] <= entry_delay[p-1];
          entry_value[p] <= entry_value[p-1];
          entry_magnitude[p] <= entry_magnitude[p-1];
        end
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= start_runs;
      done <= !start_runs;
    end else if (candidate_valid && candidate_final) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      peak_valid[p] = entry_valid[p];
      peak_delay[11*p +: 11] = entry_delay[p];
      peak_value[16*p +: 16] = entry_value[p];
    end
  end

endmodule
