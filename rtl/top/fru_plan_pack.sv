// Packer of the delivery plan. It turns the value stream into broadcast
// words of up to three values in distinct banks, giving no tile more than
// four captures in two consecutive words. Groups without priority values
// and of at most seven values are packed in stream order, up to three
// values a cycle, sharing words with their neighbours. Larger groups and
// those with priority values are scheduled word by word, one value a
// cycle: priority values first, within two words, then values of banks
// that would otherwise not fit in the group's seven words, then the rest.
module fru_plan_pack
  import fru_plan_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  input  logic [2:0]          in_count,
  input  plan_value_t [4:0]   in_values,
  output logic [4:0]          room,
  input  logic                upstream_idle,
  input  logic [4:0]          next_tag,

  input  logic                word_room,
  output logic                word_push,
  output plan_lane_t [2:0]    word,
  output logic [5:0]          words_pushed,

  output logic                sum_valid,
  output logic [4:0]          sum_tag,
  output plan_summary_t       sum
);

  localparam int DEPTH = 20;
  localparam int GROUP_MAX = 16;

  // Value queue, head at entry 0
  plan_value_t queue [DEPTH];
  logic [4:0]  count;
  logic [1:0]  consume;

  assign room = 5'(DEPTH) - count;

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      int kept;
      kept = int'(count) - int'(consume);
      if (k < kept) begin
        queue[k] <= queue[(k + int'(consume) < DEPTH) ? k + int'(consume) : DEPTH - 1];
      end else if (k - kept < int'(in_count)) begin
        queue[k] <= in_values[(k - kept >= 0 && k - kept < 5) ? k - kept : 0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= '0;
    end else begin
      count <= count - 5'(consume) + 5'(in_count);
    end
  end

  // Open word and the tile counts of the word before it
  plan_value_t open_value [3];
  logic [1:0]  open_lanes;
  logic [7:0]  open_banks;
  logic [1:0]  open_tiles [12];
  logic [1:0]  prev_tiles [12];
  logic [5:0]  word_index;

  assign words_pushed = word_index;

  // Whether value v fits a word that already holds lanes values in banks,
  // with here[t] captures of tile t.
  function automatic logic fits(input plan_value_t v, input logic [1:0] lanes,
                                input logic [7:0] banks, input logic [35:0] here);
    logic ok;
    ok = lanes != 2'd3 && !banks[v.bank];
    for (int t = 0; t < 12; t++) begin
      if (v.tiles[t] && (here[3*t+:3] >= 3'd3 || 3'(prev_tiles[t]) + here[3*t+:3] >= 3'd4)) begin
        ok = 1'b0;
      end
    end
    return ok;
  endfunction

  logic [35:0] open_here;

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      open_here[3*t+:3] = 3'(open_tiles[t]);
    end
  end

  // Summary queue: two may enter a cycle, one leaves
  logic [4:0]    sums_tag [4];
  plan_summary_t sums [4];
  logic [2:0]    sums_count;
  logic [2:0]    sums_free;
  logic          sched_sum_valid;
  logic [4:0]    sched_sum_tag;
  plan_summary_t sched_sum;

  assign sums_free = 3'd4 - sums_count;

  // Stream packing of the head of the queue
  plan_value_t open_or_first;

  assign open_or_first = (open_lanes != 2'd0) ? open_value[0] : queue[0];

  typedef enum logic [1:0] {STREAM, SETUP, SCHEDULE, DRAIN} pack_state_t;
  pack_state_t state;

  logic [2:0]  seen;
  logic [2:0]  value_in;
  logic [2:0]  take;
  logic        stream_close;
  logic        stream_hold;
  logic [1:0]  stream_lanes;

  always_comb begin
    logic stop;
    logic [1:0] ends;
    logic [1:0] lanes;
    logic [7:0] banks;
    logic [35:0] here;
    stop = !word_room || sums_free < 3'd2;
    ends = '0;
    lanes = open_lanes;
    banks = open_banks;
    here = open_here;
    take = '0;
    stream_close = 1'b0;
    stream_hold = 1'b0;
    for (int k = 0; k < 3; k++) begin
      seen[k] = 5'(k) < count;
      value_in[k] = seen[k] && !queue[k].marker;
      if (!stop) begin
        if (!seen[k]) begin
          stop = 1'b1;
        end else if (queue[k].slow) begin
          stop = 1'b1;
          stream_hold = 1'b1;
        end else if (ends == 2'd2 && queue[k].last) begin
          stop = 1'b1;
        end else if (queue[k].marker) begin
          take[k] = 1'b1;
          ends = ends + 2'd1;
        end else if (fits(queue[k], lanes, banks, here)) begin
          take[k] = 1'b1;
          ends = ends + 2'(queue[k].last);
          banks[queue[k].bank] = 1'b1;
          lanes = lanes + 2'd1;
          for (int t = 0; t < 12; t++) begin
            here[3*t+:3] = here[3*t+:3] + 3'(queue[k].tiles[t]);
          end
          if (lanes == 2'd3) begin
            stop = 1'b1;
            stream_close = 1'b1;
          end
        end else begin
          stop = 1'b1;
          stream_close = 1'b1;
        end
      end
    end
    stream_lanes = lanes;
    if (stream_hold && lanes != 2'd0) begin
      stream_close = 1'b1;
    end
    if (lanes != 2'd0 && count == 5'd0 && upstream_idle && word_room) begin
      stream_close = 1'b1;
    end
    // Release is near for the oldest value of the open word: close it.
    if (lanes != 2'd0 && word_room && (5'(open_or_first.tag - next_tag) < 5'd4
                                       || 5'(open_or_first.tag - next_tag) >= 5'd16)) begin
      stream_close = 1'b1;
    end
  end

  logic slow_ready;

  assign slow_ready = count != 5'd0 && queue[0].slow && open_lanes == 2'd0
                   && count >= queue[0].count;

  // Word-by-word schedule of one group
  logic [15:0] left;
  logic [2:0]  word_count;
  logic [3:0]  bank_left [8];
  logic [7:0]  must;
  logic [1:0]  budget;
  logic        group_prio;
  logic [2:0]  last_prio_word;
  logic [4:0]  drain_left;
  logic [4:0]  size;

  logic [15:0] fit;
  logic [15:0] pick_prio;
  logic [15:0] pick_must;
  logic [15:0] pick_any;
  logic [15:0] pick;
  logic [4:0]  chosen;
  logic        chose;

  always_comb begin
    for (int j = 0; j < GROUP_MAX; j++) begin
      fit[j] = left[j] && fits(queue[j], open_lanes, open_banks, open_here);
      pick_prio[j] = fit[j] && queue[j].prio && budget != 2'd0;
      pick_must[j] = fit[j] && must[queue[j].bank];
      pick_any[j] = fit[j];
    end
    pick = (pick_prio != 16'd0) ? pick_prio : ((pick_must != 16'd0) ? pick_must : pick_any);
    chosen = '0;
    for (int j = GROUP_MAX - 1; j >= 0; j--) begin
      if (pick[j]) begin
        chosen = 5'(j);
      end
    end
    chose = pick != 16'd0 && word_room;
  end

  // Group setup: bank counts, priority budget of the first word
  logic [3:0]  setup_bank [8];
  logic [15:0] setup_left;
  logic [2:0]  setup_prio;
  logic [7:0]  setup_must;
  logic [7:0]  setup_prio_banks;
  logic [1:0]  setup_budget;

  always_comb begin
    logic [3:0] need;
    setup_prio = '0;
    setup_prio_banks = '0;
    for (int b = 0; b < 8; b++) begin
      setup_bank[b] = '0;
    end
    for (int j = 0; j < GROUP_MAX; j++) begin
      setup_left[j] = 5'(j) < queue[0].count;
      if (setup_left[j]) begin
        setup_bank[queue[j].bank] = setup_bank[queue[j].bank] + 4'd1;
        if (queue[j].prio) begin
          setup_prio = setup_prio + 3'd1;
          setup_prio_banks[queue[j].bank] = 1'b1;
        end
      end
    end
    need = '0;
    for (int b = 0; b < 8; b++) begin
      setup_must[b] = setup_bank[b] >= 4'd7;
      need = need + 4'(setup_must[b] && !setup_prio_banks[b]);
    end
    setup_budget = (need >= 4'd3) ? 2'd0 : 2'(3 - int'(need));
    if (setup_prio > 3'd3 && 3'(setup_budget) < setup_prio - 3'd3) begin
      setup_budget = 2'(setup_prio - 3'd3);
    end
  end

  // Close of a scheduled word: nothing else fits, or it is full
  logic sched_close;
  logic sched_done;
  logic [1:0] lanes_after;

  assign lanes_after = open_lanes + 2'(chose);
  assign sched_done = state == SCHEDULE && chose && (left & ~(16'd1 << chosen[3:0])) == 16'd0;
  assign sched_close = state == SCHEDULE && word_room
                    && ((!chose && left != 16'd0) || (chose && lanes_after == 2'd3));

  // Word close and push
  logic close;

  assign close = (state == STREAM && stream_close) || sched_close;
  assign word_push = (state == STREAM && stream_close && stream_lanes != 2'd0)
                  || (sched_close && lanes_after != 2'd0);

  // Lanes of the word being closed
  always_comb begin
    plan_value_t lane_value [3];
    logic [2:0] lane_valid;
    int next_lane;
    next_lane = int'(open_lanes);
    for (int l = 0; l < 3; l++) begin
      lane_value[l] = open_value[l];
      lane_valid[l] = 2'(l) < open_lanes;
    end
    if (state == STREAM) begin
      for (int k = 0; k < 3; k++) begin
        if (take[k] && value_in[k] && next_lane < 3) begin
          lane_value[next_lane] = queue[k];
          lane_valid[next_lane] = 1'b1;
          next_lane = next_lane + 1;
        end
      end
    end else if (chose && open_lanes != 2'd3) begin
      lane_value[open_lanes] = queue[chosen];
      lane_valid[open_lanes] = 1'b1;
    end
    for (int l = 0; l < 3; l++) begin
      word[l].valid = lane_valid[l];
      word[l].tag = lane_value[l].tag;
      word[l].centre = lane_value[l].centre;
      word[l].ring = lane_value[l].ring;
      word[l].member = lane_value[l].member;
      word[l].code = lane_value[l].code;
      word[l].row = lane_value[l].row;
      word[l].addr = lane_value[l].addr;
      word[l].bank = lane_value[l].bank;
    end
  end

  // Open word update
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      open_lanes <= '0;
      open_banks <= '0;
      word_index <= '0;
      for (int t = 0; t < 12; t++) begin
        open_tiles[t] <= '0;
        prev_tiles[t] <= '0;
      end
    end else begin
      logic [1:0] lanes;
      logic [7:0] banks;
      logic [1:0] tiles [12];
      lanes = open_lanes;
      banks = open_banks;
      for (int t = 0; t < 12; t++) begin
        tiles[t] = open_tiles[t];
      end
      if (state == STREAM) begin
        for (int k = 0; k < 3; k++) begin
          if (take[k] && value_in[k]) begin
            open_value[lanes] <= queue[k];
            lanes = lanes + 2'd1;
            banks[queue[k].bank] = 1'b1;
            for (int t = 0; t < 12; t++) begin
              tiles[t] = tiles[t] + 2'(queue[k].tiles[t]);
            end
          end
        end
      end else if (chose) begin
        open_value[lanes] <= queue[chosen];
        lanes = lanes + 2'd1;
        banks[queue[chosen].bank] = 1'b1;
        for (int t = 0; t < 12; t++) begin
          tiles[t] = tiles[t] + 2'(queue[chosen].tiles[t]);
        end
      end
      if (close) begin
        open_lanes <= '0;
        open_banks <= '0;
        for (int t = 0; t < 12; t++) begin
          open_tiles[t] <= '0;
          prev_tiles[t] <= tiles[t];
        end
      end else begin
        open_lanes <= lanes;
        open_banks <= banks;
        for (int t = 0; t < 12; t++) begin
          open_tiles[t] <= tiles[t];
        end
      end
      if (word_push) begin
        word_index <= word_index + 6'd1;
      end
    end
  end

  // Summaries of the groups that end in the stream this cycle, two at most
  logic [5:0] group_first_word;
  logic       group_shared;
  logic       group_reload;
  logic [2:0] group_reload_group;

  logic [1:0]    stream_sum_valid;
  logic [4:0]    stream_sum_tag [2];
  plan_summary_t stream_sum [2];
  logic [5:0]    stream_first_word;
  logic          stream_shared;
  logic          stream_reload;
  logic [2:0]    stream_reload_group;

  always_comb begin
    logic [1:0] lanes;
    int n;
    stream_first_word = group_first_word;
    stream_shared = group_shared;
    stream_reload = group_reload;
    stream_reload_group = group_reload_group;
    stream_sum_valid = '0;
    for (int e = 0; e < 2; e++) begin
      stream_sum_tag[e] = '0;
      stream_sum[e] = '0;
    end
    lanes = open_lanes;
    n = 0;
    for (int k = 0; k < 3; k++) begin
      if (state == STREAM && take[k]) begin
        if (queue[k].first) begin
          stream_first_word = word_index;
          stream_shared = lanes != 2'd0;
          stream_reload = 1'b0;
          stream_reload_group = '0;
        end
        if (queue[k].reload) begin
          stream_reload = 1'b1;
          if (queue[k].reload_group > stream_reload_group) begin
            stream_reload_group = queue[k].reload_group;
          end
        end
        if (value_in[k]) begin
          lanes = lanes + 2'd1;
        end
        if (queue[k].last && n < 2) begin
          stream_sum_valid[n] = 1'b1;
          stream_sum_tag[n] = queue[k].tag;
          stream_sum[n].empty = queue[k].marker;
          stream_sum[n].shared = stream_shared;
          stream_sum[n].span = 3'(word_index - stream_first_word);
          stream_sum[n].prio = 1'b0;
          stream_sum[n].prio_span = 1'b0;
          stream_sum[n].reload = stream_reload;
          stream_sum[n].reload_group = stream_reload_group;
          stream_sum[n].last_word = word_index;
          n = n + 1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sums_count <= '0;
      sum_valid <= 1'b0;
    end else begin
      logic [2:0] kept;
      logic [2:0] n;
      sum_valid <= sums_count != 3'd0;
      if (sums_count != 3'd0) begin
        sum_tag <= sums_tag[0];
        sum <= sums[0];
      end
      kept = (sums_count != 3'd0) ? sums_count - 3'd1 : 3'd0;
      for (int e = 0; e < 3; e++) begin
        if (3'(e) < kept) begin
          sums_tag[e] <= sums_tag[e + 1];
          sums[e] <= sums[e + 1];
        end
      end
      n = kept;
      for (int e = 0; e < 2; e++) begin
        if (stream_sum_valid[e]) begin
          sums_tag[n[1:0]] <= stream_sum_tag[e];
          sums[n[1:0]] <= stream_sum[e];
          n = n + 3'd1;
        end
      end
      if (sched_sum_valid) begin
        sums_tag[n[1:0]] <= sched_sum_tag;
        sums[n[1:0]] <= sched_sum;
        n = n + 3'd1;
      end
      sums_count <= n;
    end
  end

  // Group bookkeeping for the summaries
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= STREAM;
      left <= '0;
      word_count <= '0;
      must <= '0;
      budget <= '0;
      group_prio <= 1'b0;
      drain_left <= '0;
      sched_sum_valid <= 1'b0;
    end else begin
      sched_sum_valid <= 1'b0;
      case (state)
        STREAM: begin
          group_first_word <= stream_first_word;
          group_shared <= stream_shared;
          group_reload <= stream_reload;
          group_reload_group <= stream_reload_group;
          if (slow_ready) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          left <= setup_left;
          for (int b = 0; b < 8; b++) begin
            bank_left[b] <= setup_bank[b];
          end
          must <= setup_must;
          budget <= setup_budget;
          word_count <= '0;
          group_prio <= setup_prio != 3'd0;
          group_first_word <= word_index;
          group_reload <= 1'b0;
          group_reload_group <= '0;
          last_prio_word <= '0;
          size <= queue[0].count;
          state <= SCHEDULE;
        end
        SCHEDULE: begin
          if (chose) begin
            left[chosen[3:0]] <= 1'b0;
            bank_left[queue[chosen].bank] <= bank_left[queue[chosen].bank] - 4'd1;
            if (queue[chosen].prio) begin
              last_prio_word <= word_count;
              if (budget != 2'd0) begin
                budget <= budget - 2'd1;
              end
            end
            if (queue[chosen].reload) begin
              group_reload <= 1'b1;
              if (queue[chosen].reload_group > group_reload_group) begin
                group_reload_group <= queue[chosen].reload_group;
              end
            end
          end
          if (sched_close) begin
            logic [2:0] next_word;
            next_word = (word_count == 3'd7) ? 3'd7 : word_count + 3'd1;
            word_count <= next_word;
            for (int b = 0; b < 8; b++) begin
              logic [3:0] remaining;
              remaining = bank_left[b] - 4'((chose && queue[chosen].bank == 3'(b)) ? 1 : 0);
              must[b] <= 4'(remaining) >= 4'(7 - int'(next_word));
            end
            budget <= (next_word == 3'd1) ? 2'd3 : 2'd0;
          end
          if (sched_done) begin
            logic [2:0] last_word;
            logic [2:0] prio_word;
            last_word = word_count;
            prio_word = queue[chosen].prio ? word_count : last_prio_word;
            sched_sum_valid <= 1'b1;
            sched_sum_tag <= queue[0].tag;
            sched_sum.empty <= 1'b0;
            sched_sum.shared <= 1'b0;
            sched_sum.span <= last_word;
            sched_sum.prio <= group_prio;
            sched_sum.prio_span <= prio_word != 3'd0;
            sched_sum.reload <= group_reload || queue[chosen].reload;
            sched_sum.reload_group <= (queue[chosen].reload && queue[chosen].reload_group > group_reload_group)
                                    ? queue[chosen].reload_group : group_reload_group;
            sched_sum.last_word <= word_index;
            drain_left <= size;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_left <= drain_left - 5'(consume);
          if (drain_left <= 5'd3) begin
            state <= STREAM;
          end
        end
        default: begin
          state <= STREAM;
        end
      endcase
    end
  end

  always_comb begin
    consume = '0;
    if (state == STREAM) begin
      consume = 2'(take[0]) + 2'(take[1]) + 2'(take[2]);
    end else if (state == DRAIN) begin
      consume = (drain_left >= 5'd3) ? 2'd3 : 2'(drain_left);
    end
  end

endmodule
