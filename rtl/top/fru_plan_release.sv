// Release control of the delivery plan. Groups arrive in order from the
// group stage and, once the packer has laid them out, fill a window of the
// next three. We keep a bound on the cycle in which the last word of the
// released groups pops, as a lag behind the current cycle, both as it
// stands and as it would be had the beat of the last cycle released the
// window's head. next_ok then only compares these two lags and the ages of
// the previous column's tasks with limits set when each group entered the
// window, for the next group and, when a beat may be accepted in this
// cycle, for the one after it.
module fru_plan_release
  import fru_plan_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               flush,

  input  logic               record_push,
  input  plan_group_t        record,
  output logic               record_room,

  input  logic [1:0]         sum_push,
  input  plan_summary_t [1:0] sum,

  input  logic               planning,
  input  logic               band_valid,
  input  logic               release_now,
  output logic               next_valid,
  output logic               next_ok,
  output logic [11:0]        next_x,
  output logic [2:0]         next_g,
  output logic               next_last,
  output logic [26:0]        next_nb,
  output logic [23:0]        released_base
);

  // Groups from the group stage. That stage takes one group a cycle, no
  // more than the releases, so the lead it gains while releases stall has
  // to carry the plan through columns that need more words than groups.
  // Ten records keep that lead within the twelve groups that the pops'
  // tag window allows.
  localparam int GROUPS = 10;

  // packed, each entry on its own clock gate
  plan_group_t [GROUPS-1:0] groups;
  logic [3:0]  group_write;
  logic [GROUPS-1:0] group_read;
  logic [4:0]  group_count;
  logic        merge;

  // A record in flight from the group stage counts as taken.
  assign record_room = group_count + 5'(record_push) < 5'(GROUPS);

  for (genvar k = 0; k < GROUPS; k++) begin : g_group
    logic group_clk;

    fru_clock_gate u_gate (
      .clk     (clk),
      .en      (record_push && group_write == 4'(k)),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      groups[k] <= record;
    end
  end

  logic group_write_clk;
  logic group_read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      group_count <= '0;
    end
    else begin
      group_count <= group_count + 5'(record_push) - 5'(merge);
    end
  end

  fru_clock_gate u_group_write_gate (
    .clk     (clk),
    .en      (!rst_n || flush || record_push),
    .test_en (scan_en),
    .gclk    (group_write_clk)
  );

  always_ff @(posedge group_write_clk) begin
    if (!rst_n || flush) begin
      group_write <= '0;
    end
    else begin
      group_write <= (group_write == 4'(GROUPS - 1)) ? 4'd0 : group_write + 4'd1;
    end
  end

  fru_clock_gate u_group_read_gate (
    .clk     (clk),
    .en      (!rst_n || flush || merge),
    .test_en (scan_en),
    .gclk    (group_read_clk)
  );

  always_ff @(posedge group_read_clk) begin
    if (!rst_n || flush) begin
      group_read <= GROUPS'(1);
    end
    else begin
      group_read <= {group_read[GROUPS-2:0], group_read[GROUPS-1]};
    end
  end

  // Layouts from the packer, two at most a cycle. Each belongs to a group
  // still in the queue above, so the same depth never overflows.
  plan_summary_t [GROUPS-1:0] sums;
  logic [3:0]    sum_write;
  logic [GROUPS-1:0] sum_read;
  logic [4:0]    sum_count;
  logic          sum_pop;

  // Entry k takes the first layout at sum_write and the second one after it
  for (genvar k = 0; k < GROUPS; k++) begin : g_sum
    logic first;
    logic second;
    logic sum_clk;

    assign first = sum_push != 2'd0 && sum_write == 4'(k);
    assign second = sum_push == 2'd2 && sum_write == 4'((k + GROUPS - 1) % GROUPS);

    fru_clock_gate u_gate (
      .clk     (clk),
      .en      (first || second),
      .test_en (scan_en),
      .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (second) begin
        sums[k] <= sum[1];
      end
      else begin
        sums[k] <= sum[0];
      end
    end
  end

  logic sum_read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      sum_write <= '0;
      sum_count <= '0;
    end
    else begin
      sum_write <= 4'((int'(sum_write) + int'(sum_push)) % GROUPS);
      sum_count <= sum_count + 5'(sum_push) - 5'(sum_pop);
    end
  end

  fru_clock_gate u_sum_read_gate (
    .clk     (clk),
    .en      (!rst_n || flush || sum_pop),
    .test_en (scan_en),
    .gclk    (sum_read_clk)
  );

  always_ff @(posedge sum_read_clk) begin
    if (!rst_n || flush) begin
      sum_read <= GROUPS'(1);
    end
    else begin
      sum_read <= {sum_read[GROUPS-2:0], sum_read[GROUPS-1]};
    end
  end

  // Window entries
  typedef struct packed {
    logic       valid;
    logic       empty;
    logic       band_last;
    logic       right;
    logic [5:0] rates;
    logic [7:0] ring_base;
    logic       reload;
    logic [2:0] reload_group;
    logic       fresh_word;
    logic [2:0] span;
    logic [2:0] alone;
    logic [2:0] after;
    logic       never;
  } entry_t;

  entry_t [2:0] window;

  // New entry: the limits on the lag, for the group alone and right after
  // the group before it
  plan_group_t   head_group;
  plan_summary_t head_sum;
  entry_t        entry;
  logic          entry_ready;
  logic          previous_empty;
  logic [3:0]    previous_cost;
  logic [2:0]    previous_span;

  always_comb begin
    head_group = '0;
    head_sum = '0;
    for (int k = 0; k < GROUPS; k++) begin
      if (group_read[k]) begin
        head_group = head_group | groups[k];
      end
      if (sum_read[k]) begin
        head_sum = head_sum | sums[k];
      end
    end
  end

  assign entry_ready = group_count != 5'd0 && (head_group.empty || sum_count != 5'd0);

  // Limits on the lag, alone: 9 - fresh - span words for the deadline and
  // 4 - fresh - prio_span for the priority values; after the group before:
  // less by that group's fresh word and span, and only if its own first
  // word comes soon enough. Both sums are formed side by side.
  always_comb begin
    logic signed [5:0] dead_alone;
    logic signed [5:0] prio_alone;
    logic signed [5:0] dead_after;
    logic signed [5:0] prio_after;
    logic signed [5:0] alone;
    logic signed [5:0] after;
    logic              by_prio;
    dead_alone = 6'sd9 - 6'(!head_sum.shared) - 6'(head_sum.span);
    prio_alone = 6'sd4 - 6'(!head_sum.shared) - 6'(head_sum.prio_span);
    dead_after = dead_alone - 6'(previous_cost);
    prio_after = prio_alone - 6'(previous_cost);
    by_prio = head_sum.prio && prio_alone < dead_alone;
    alone = by_prio ? prio_alone : dead_alone;
    after = by_prio ? prio_after : dead_after;
    entry.valid = 1'b1;
    entry.empty = head_group.empty;
    entry.band_last = head_group.band_last;
    entry.right = head_group.right;
    entry.rates = head_group.rates;
    entry.ring_base = head_group.ring_base;
    entry.reload = head_group.reload;
    entry.reload_group = head_group.reload_group;
    entry.fresh_word = !head_sum.shared;
    entry.span = head_sum.span;
    entry.never = !previous_empty && (after < 0 || 6'sd2 + 6'(previous_span) > alone);
    entry.alone = (alone < 0) ? 3'd0 : ((alone > 6'sd7) ? 3'd7 : 3'(alone));
    entry.after = previous_empty ? entry.alone : ((after < 0) ? 3'd0 : ((after > 6'sd7) ? 3'd7 : 3'(after)));
    if (head_group.empty) begin
      entry.fresh_word = 1'b0;
      entry.span = '0;
      entry.alone = 3'd7;
      entry.after = 3'd7;
      entry.never = 1'b0;
    end
  end

  logic previous_clk;

  fru_clock_gate u_previous_gate (
    .clk     (clk),
    .en      (!rst_n || flush || merge),
    .test_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (!rst_n || flush) begin
      previous_empty <= 1'b1;
      previous_cost <= '0;
      previous_span <= '0;
    end
    else begin
      previous_empty <= head_group.empty;
      previous_cost <= 4'(!head_sum.shared) + 4'(head_sum.span);
      previous_span <= head_sum.span;
    end
  end

  // The new entry joins the window, which moves on with each release
  entry_t     incoming;
  logic [1:0] filled;

  assign filled = 2'(window[0].valid) + 2'(window[1].valid) + 2'(window[2].valid);
  assign merge = entry_ready && (filled != 2'd3 || (release_now && window[0].valid));
  assign sum_pop = merge && !head_group.empty;

  always_comb begin
    incoming = entry;
    incoming.valid = entry_ready;
  end

  // Both next windows are formed ahead of release_now, which only picks one.
  entry_t kept_window [3];
  entry_t moved_window [3];

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      kept_window[e] = window[e];
      moved_window[e] = (e < 2) ? window[(e < 2) ? e + 1 : 0] : '0;
      if (incoming.valid && filled == 2'(e)) begin
        kept_window[e] = incoming;
      end
      if (incoming.valid && filled == 2'(e + 1)) begin
        moved_window[e] = incoming;
      end
    end
  end

  // The valid bits load in every cycle. The other fields hold through a
  // reset or a flush, so their gate is off there.
  logic window_clk;

  fru_clock_gate u_window_gate (
    .clk     (clk),
    .en      (rst_n && !flush),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  for (genvar e = 0; e < 3; e++) begin : g_window
    entry_t next_entry;

    assign next_entry = (release_now && window[0].valid) ? moved_window[e] : kept_window[e];

    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        window[e].valid <= 1'b0;
      end
      else begin
        window[e].valid <= next_entry.valid;
      end
    end

    always_ff @(posedge window_clk) begin
      window[e].empty <= next_entry.empty;
      window[e].band_last <= next_entry.band_last;
      window[e].right <= next_entry.right;
      window[e].rates <= next_entry.rates;
      window[e].ring_base <= next_entry.ring_base;
      window[e].reload <= next_entry.reload;
      window[e].reload_group <= next_entry.reload_group;
      window[e].fresh_word <= next_entry.fresh_word;
      window[e].span <= next_entry.span;
      window[e].alone <= next_entry.alone;
      window[e].after <= next_entry.after;
      window[e].never <= next_entry.never;
    end
  end

  // Lag of the last word of the released groups behind the cycle: plain,
  // and with the head released by the beat of the last cycle
  logic [2:0] lag;
  logic [2:0] lag_head;

  function automatic logic [2:0] older(input logic [2:0] value);
    return (value == 3'd0) ? 3'd0 : value - 3'd1;
  endfunction

  function automatic logic [2:0] settle(input logic [2:0] value, input logic empty,
                                        input logic fresh_word, input logic [2:0] span);
    logic [3:0] start;
    logic [4:0] end_word;
    start = 4'(value) + 4'(fresh_word);
    if (start == 4'd0) begin
      start = 4'd1;
    end
    end_word = 5'(start) + 5'(span);
    if (empty) begin
      return value;
    end
    return (end_word > 5'd7) ? 3'd7 : 3'(end_word);
  endfunction

  // Both cases are worked out ahead of release_now.
  entry_t after_release;
  entry_t without_release;

  always_comb begin
    after_release = window[1].valid ? window[1] : incoming;
    without_release = window[0].valid ? window[0] : incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lag <= '0;
      lag_head <= '0;
    end
    else begin
      logic [2:0] now_released;
      logic [2:0] now_held;
      now_released = older(lag_head);
      now_held = older(lag);
      lag <= release_now ? now_released : now_held;
      lag_head <= release_now
        ? settle(now_released, after_release.empty || !after_release.valid, after_release.fresh_word, after_release.span)
        : settle(now_held, without_release.empty || !without_release.valid, without_release.fresh_word, without_release.span);
    end
  end

  // Cycles since each group index was last released, saturating; bit 3 set
  // means a release of that group in the next cycle is 9 or more after it
  logic [7:0][3:0] age;
  logic [2:0] g;
  logic [11:0] x;

  for (genvar k = 0; k < 8; k++) begin : g_age
    logic released;
    logic age_clk;

    assign released = release_now && g == 3'(k);

    fru_clock_gate u_gate (
      .clk     (clk),
      .en      (!rst_n || released || age[k] != 4'd15),
      .test_en (scan_en),
      .gclk    (age_clk)
    );

    always_ff @(posedge age_clk) begin
      if (!rst_n) begin
        age[k] <= 4'd15;
      end
      else if (released) begin
        age[k] <= 4'd2;
      end
      else begin
        age[k] <= age[k] + 4'd1;
      end
    end
  end

  logic g_clk;
  logic x_clk;

  fru_clock_gate u_g_gate (
    .clk     (clk),
    .en      (!rst_n || flush || release_now),
    .test_en (scan_en),
    .gclk    (g_clk)
  );

  always_ff @(posedge g_clk) begin
    if (!rst_n || flush || window[0].band_last) begin
      g <= '0;
    end
    else begin
      g <= g + 3'd1;
    end
  end

  fru_clock_gate u_x_gate (
    .clk     (clk),
    .en      (!rst_n || flush || (release_now && (window[0].band_last || g == 3'd7))),
    .test_en (scan_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk) begin
    if (!rst_n || flush || window[0].band_last) begin
      x <= '0;
    end
    else begin
      x <= x + 12'd1;
    end
  end

  // Ring base of each block row as its last released group left it, which
  // a flush gives back to the walk
  for (genvar r = 0; r < 6; r++) begin : g_released
    logic first_row;
    logic second_row;
    logic released_clk;

    assign first_row = (3 * int'(g)) / 4 == r;
    assign second_row = (3 * int'(g)) / 4 != (3 * int'(g) + 2) / 4 && (3 * int'(g)) / 4 + 1 == r;

    fru_clock_gate u_gate (
      .clk     (clk),
      .en      (!rst_n || (release_now && (first_row || second_row))),
      .test_en (scan_en),
      .gclk    (released_clk)
    );

    always_ff @(posedge released_clk) begin
      if (!rst_n) begin
        released_base[4*r+:4] <= '0;
      end
      else if (first_row) begin
        released_base[4*r+:4] <= window[0].ring_base[3:0];
      end
      else begin
        released_base[4*r+:4] <= window[0].ring_base[7:4];
      end
    end
  end

  // Release decision for the next cycle
  logic maybe;

  function automatic logic aged(input entry_t e);
    return !e.reload || age[e.reload_group][3];
  endfunction

  function automatic logic fits_alone(input entry_t e, input logic [2:0] value);
    return e.valid && (e.empty || value <= e.alone) && aged(e);
  endfunction

  function automatic logic fits_after(input entry_t prior, input entry_t e, input logic [2:0] value);
    return prior.band_last || (e.valid && (e.empty || (!e.never && value <= e.after)) && aged(e));
  endfunction

  // With no band in hand the answer is yes, so that a band start can come.
  logic idle;
  logic ok;

  assign idle = !planning && group_count == 5'd0 && !window[0].valid;

  always_comb begin
    if (release_now) begin
      ok = fits_alone(window[1], lag_head) && (!maybe || fits_after(window[1], window[2], lag_head));
    end
    else begin
      ok = fits_alone(window[0], lag) && (!maybe || fits_after(window[0], window[1], lag));
    end
    next_ok = !(band_valid && idle) && (idle || ok);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      maybe <= 1'b0;
    end
    else begin
      maybe <= next_ok;
    end
  end

  // The window's head
  assign next_valid = window[0].valid;
  assign next_x = x;
  assign next_g = g;
  assign next_last = window[0].band_last;

  // Task descriptors: the slot's half and ring base, and its clips at the
  // left, right, top and bottom
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [1:0] code;
      logic [4:0] y;
      logic [4:0] oy;
      logic       lower_block;
      code = window[0].rates[2*k+:2];
      y = 5'(3 * int'(g) + k);
      oy = y & ~5'((5'd1 << code) - 5'd1);
      lower_block = y[4:2] != 3'((3 * int'(g)) / 4);
      next_nb[9*k+8] = oy == 5'd23;
      next_nb[9*k+7] = oy == 5'd0;
      next_nb[9*k+6] = code == 2'd0 && window[0].right;
      next_nb[9*k+5] = (x >> code) == 12'd0;
      next_nb[9*k+1+:4] = lower_block ? window[0].ring_base[7:4] : window[0].ring_base[3:0];
      next_nb[9*k] = y >= 5'd12;
    end
  end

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

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || flush) release_now |-> window[0].valid)
    else $error("release of a group not in the window");

endmodule
