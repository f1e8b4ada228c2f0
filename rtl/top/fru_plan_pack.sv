// Packer of the delivery plan. Values wait in a queue of twelve in their
// generated order, and the packer fills one word at a time from its head,
// up to three values a cycle, closing the word when it is full or when the
// next value does not fit: a second cell of a bank, more than four
// captures of a tile over this word and the last, a group two on from the
// word's first, or a group that starts with priority values joining a
// word already begun. It also closes a word once nothing more is coming.
// Each group's layout goes to the release control when its last word
// closes.
module fru_plan_pack
  import fru_plan_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              flush,

  input  logic              in_valid,
  input  logic [2:0]        in_count,
  input  plan_value_t [3:0] in_values,
  output logic              in_take,
  input  logic              upstream_busy,

  input  logic              word_room,
  output logic              word_push,
  output plan_word_t        word,

  output logic [1:0]        sum_push,
  output plan_summary_t [1:0] sum
);

  localparam int DEPTH = 12;

  // Value queue, read through a one-hot head
  // packed, each entry on its own clock gate
  plan_value_t [DEPTH-1:0] queue;
  logic [DEPTH-1:0] head_hot;
  logic [DEPTH-1:0] tail_hot;
  logic [4:0]  count;
  logic [1:0]  take;

  logic        tail_clk;

  assign in_take = in_valid && count + 5'(in_count) <= 5'(DEPTH);

  // Entry e takes value j when the tail is j entries before it
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [3:0] fill;
    logic       entry_clk;

    for (genvar j = 0; j < 4; j++) begin : g_value
      assign fill[j] = in_take && 3'(j) < in_count && tail_hot[(e - j + DEPTH) % DEPTH];
    end

    fru_clock_gate u_gate (
      .clk     (clk),
      .en      (|fill),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fill[3]) begin
        queue[e] <= in_values[3];
      end
      else if (fill[2]) begin
        queue[e] <= in_values[2];
      end
      else if (fill[1]) begin
        queue[e] <= in_values[1];
      end
      else begin
        queue[e] <= in_values[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_hot <= DEPTH'(1);
      count <= '0;
    end
    else begin
      head_hot <= DEPTH'({head_hot, head_hot} >> (DEPTH - int'(take)));
      count <= count - 5'(take) + (in_take ? 5'(in_count) : 5'd0);
    end
  end

  fru_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (!rst_n || flush || in_take),
    .test_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (!rst_n || flush) begin
      tail_hot <= DEPTH'(1);
    end
    else begin
      tail_hot <= DEPTH'({tail_hot, tail_hot} >> (DEPTH - int'(in_count)));
    end
  end

  plan_value_t candidate [3];
  logic [2:0]  present;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      candidate[i] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (head_hot[(e - i + DEPTH) % DEPTH]) begin
          candidate[i] = candidate[i] | queue[e];
        end
      end
      present[i] = 5'(i) < count;
    end
  end

  // Open word, whether it already spans two groups, and the captures of
  // the last closed word
  plan_value_t [1:0] open;
  logic [1:0]  opened;
  logic        open_cross;
  logic [11:0] previous_two;
  logic [11:0] previous_three;
  logic [3:0]  word_index;

  // Fit of each candidate behind the open lanes and the candidates before
  // it, all worked out side by side
  logic [2:0] fits;
  logic [2:0] taken;

  always_comb begin
    logic [11:0] one [4];
    logic [11:0] two [4];
    logic [1:0]  spread [3];
    one[0] = '0;
    two[0] = '0;
    for (int l = 0; l < 2; l++) begin
      if (2'(l) < opened) begin
        two[0] = two[0] | (one[0] & open[l].tiles);
        one[0] = one[0] | open[l].tiles;
      end
    end
    for (int i = 0; i < 3; i++) begin
      two[i+1] = two[i] | (one[i] & candidate[i].tiles);
      one[i+1] = one[i] | candidate[i].tiles;
    end
    for (int i = 0; i < 3; i++) begin
      logic [1:0] steps;
      steps = (opened != 2'd0) ? 2'(open_cross) : 2'd0;
      for (int j = 0; j <= i; j++) begin
        if (opened != 2'd0 || j != 0) begin
          steps = (steps == 2'd2 || candidate[j].delta == 2'd2 || steps + candidate[j].delta > 2'd2) ? 2'd2 : steps + candidate[j].delta;
        end
      end
      spread[i] = steps;
    end
    for (int i = 0; i < 3; i++) begin
      logic fit;
      int   used;
      used = int'(opened) + i;
      fit = used < 3;
      for (int l = 0; l < 2; l++) begin
        if (2'(l) < opened && open[l].bank == candidate[i].bank
            && {open[l].cell_x, open[l].cell_y} != {candidate[i].cell_x, candidate[i].cell_y}) begin
          fit = 1'b0;
        end
      end
      for (int j = 0; j < i; j++) begin
        if (candidate[j].bank == candidate[i].bank
            && {candidate[j].cell_x, candidate[j].cell_y} != {candidate[i].cell_x, candidate[i].cell_y}) begin
          fit = 1'b0;
        end
      end
      if ((candidate[i].tiles & ((previous_three & one[i]) | (previous_two & two[i]))) != 12'd0) begin
        fit = 1'b0;
      end
      if (used != 0 && (candidate[i].fresh || spread[i] > 2'd1)) begin
        fit = 1'b0;
      end
      fits[i] = fit;
    end
    taken[0] = word_room && present[0] && fits[0];
    taken[1] = taken[0] && present[1] && fits[1];
    taken[2] = taken[1] && present[2] && fits[2];
  end

  logic [1:0] after;
  logic       close;

  assign take = 2'(taken[0]) + 2'(taken[1]) + 2'(taken[2]);
  assign after = opened + take;

  // Close when full, when the next value does not fit, or when the queue
  // is dry and nothing is on its way.
  always_comb begin
    logic stopped;
    stopped = 1'b0;
    for (int i = 0; i < 3; i++) begin
      if (take == 2'(i) && present[i] && !fits[i]) begin
        stopped = 1'b1;
      end
    end
    close = word_room && after != 2'd0
         && (after == 2'd3 || stopped || (5'(take) == count && !upstream_busy));
  end

  // Word lanes. The word goes to the queue's free slot in every cycle and
  // counts only when it closes.
  plan_value_t lane_value [3];
  logic [2:0]  lane_valid;
  logic [2:0]  lane_later;

  always_comb begin
    logic crossed;
    crossed = 1'b0;
    for (int j = 0; j < 3; j++) begin
      lane_valid[j] = 2'(j) < after;
      if (2'(j) < opened) begin
        lane_value[j] = open[(j < 2) ? j : 1];
      end
      else begin
        lane_value[j] = candidate[(j >= int'(opened) && j - int'(opened) < 3) ? j - int'(opened) : 0];
      end
      if (j != 0 && lane_value[j].delta != 2'd0) begin
        crossed = 1'b1;
      end
      lane_later[j] = crossed;
    end
  end

  assign word_push = close;

  always_comb begin
    word.tag = lane_value[0].tag;
    for (int j = 0; j < 3; j++) begin
      word.lane[j].valid = lane_valid[j];
      word.lane[j].later = lane_later[j];
      word.lane[j].bank = lane_value[j].bank;
      word.lane[j].cell_x = lane_value[j].cell_x;
      word.lane[j].cell_y = lane_value[j].cell_y;
      word.lane[j].capture = lane_value[j].capture;
    end
  end

  // An open lane keeps its value until the word closes
  logic [1:0] open_clk;

  for (genvar l = 0; l < 2; l++) begin : g_open
    fru_clock_gate u_gate (
      .clk     (clk),
      .en      (!(2'(l) < opened)),
      .test_en (scan_en),
      .gclk    (open_clk[l])
    );

    always_ff @(posedge open_clk[l]) begin
      open[l] <= lane_value[l];
    end
  end

  always_ff @(posedge clk) begin
    open_cross <= after == 2'd2 && lane_later[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || close) begin
      opened <= '0;
    end
    else begin
      opened <= after;
    end
  end

  logic previous_clk;

  fru_clock_gate u_previous_gate (
    .clk     (clk),
    .en      (!rst_n || flush || close),
    .test_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (!rst_n || flush) begin
      previous_two <= '0;
      previous_three <= '0;
      word_index <= '0;
    end
    else begin
      logic [11:0] one;
      logic [11:0] two;
      logic [11:0] three;
      one = '0;
      two = '0;
      three = '0;
      for (int j = 0; j < 3; j++) begin
        if (lane_valid[j]) begin
          three = three | (two & lane_value[j].tiles);
          two = two | (one & lane_value[j].tiles);
          one = one | lane_value[j].tiles;
        end
      end
      previous_two <= two;
      previous_three <= three;
      word_index <= word_index + 4'd1;
    end
  end

  // Group layouts, worked out a cycle later from the marks of the values
  // taken: first word, sharing, last priority word, and the groups whose
  // last value sits in the open word
  logic [2:0] mark_taken;
  logic [2:0] mark_first;
  logic [2:0] mark_shared;
  logic [2:0] mark_prio;
  logic [2:0] mark_last;
  logic [3:0] mark_word;
  logic       mark_close;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      mark_taken <= '0;
      mark_close <= 1'b0;
    end
    else begin
      mark_taken <= taken;
      mark_close <= close;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      mark_first[i] <= candidate[i].first;
      mark_shared[i] <= 2'(i) + opened != 2'd0;
      mark_prio[i] <= candidate[i].prio_last;
      mark_last[i] <= candidate[i].last;
    end
    mark_word <= word_index;
  end

  logic [3:0]    group_first;
  logic          group_shared;
  logic          group_prio;
  logic [2:0]    group_prio_span;
  plan_summary_t held_sum [2];
  logic [1:0]    held_count;

  logic [3:0]    first_next;
  logic          shared_next;
  logic          prio_next;
  logic [2:0]    prio_span_next;
  plan_summary_t done_sum [2];
  logic [1:0]    done_count;
  logic [2:0]    too_long;
  logic [2:0]    prio_late;

  always_comb begin
    first_next = group_first;
    shared_next = group_shared;
    prio_next = group_prio;
    prio_span_next = group_prio_span;
    done_sum = held_sum;
    done_count = held_count;
    too_long = '0;
    prio_late = '0;
    for (int i = 0; i < 3; i++) begin
      if (mark_taken[i]) begin
        if (mark_first[i]) begin
          first_next = mark_word;
          shared_next = mark_shared[i];
          prio_next = 1'b0;
          prio_span_next = '0;
        end
        if (mark_prio[i]) begin
          prio_next = 1'b1;
          prio_span_next = 3'(mark_word - first_next);
          prio_late[i] = 4'(mark_word - first_next) > 4'd1;
        end
        too_long[i] = 4'(mark_word - first_next) > 4'd6;
        if (mark_last[i]) begin
          done_sum[done_count[0]].shared = shared_next;
          done_sum[done_count[0]].span = 3'(mark_word - first_next);
          done_sum[done_count[0]].prio = prio_next;
          done_sum[done_count[0]].prio_span = prio_span_next;
          done_count = done_count + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held_count <= '0;
      group_prio <= 1'b0;
      group_shared <= 1'b0;
      group_first <= '0;
      group_prio_span <= '0;
    end
    else begin
      group_first <= first_next;
      group_shared <= shared_next;
      group_prio <= prio_next;
      group_prio_span <= prio_span_next;
      held_count <= mark_close ? 2'd0 : done_count;
    end
  end

  always_ff @(posedge clk) begin
    held_sum <= done_sum;
  end

  assign sum_push = mark_close ? done_count : 2'd0;
  assign sum = {done_sum[1], done_sum[0]};

  // Assertions judge nothing until the reset has been seen asserted,
  // because a random start state can begin with the reset released.
  // Only a reset known to be low sets the flag, because the synchronized
  // reset is itself unknown for the first edges of a four-state run.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // A group fits its window only in seven words, its priority values in
  // two. The packing order keeps every geometry inside both; should a group
  // still run longer, these report it before the word queue of eight fills
  // up with it.
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || flush) too_long == 3'd0)
    else $error("group needs more than seven words");
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || flush) prio_late == 3'd0)
    else $error("priority values of a group need more than two words");
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || flush) done_count <= 2'd2)
    else $error("more than two groups end in one word");

endmodule
