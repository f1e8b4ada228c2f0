// Step stage of the delivery plan. It takes the non-empty groups in turn
// and issues their values up to four a cycle in steps: the priority
// values, the other values of column offset 0, those of offset +1 and
// those of offset -1, each for the first block row of the group and then
// for the second where the two differ in rate. Two small steps share an
// issue. Within a step the values go by owning slot and row, so that rows
// rise. Values that the group takes from the next column follow in an
// issue of their own, with that column's context. The generated order is
// the order of the broadcast.
module fru_plan_step
  import fru_plan_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,

  input  logic             grp_valid,
  output logic             grp_take,
  input  logic [2:0]       grp_g,
  input  logic [4:0]       grp_tag,
  input  logic [5:0]       grp_rates,
  input  plan_owned_t [8:0] grp_owned,
  input  logic [7:0]       grp_steps,
  input  logic [7:0]       grp_big,
  input  logic [3:0]       grp_merged,
  input  plan_context_t    grp_context,
  input  logic             grp_pair,
  input  logic [2:0]       grp_first_size,
  input  logic [17:0]      grp_prefill,
  input  plan_pick_t [8:0] grp_prefill_option,
  input  plan_context_t    grp_prefill_context,

  output logic             taken_write,
  output logic [2:0]       taken_g,
  output logic [17:0]      taken_value,

  output logic             out_valid,
  input  logic             out_take,
  output plan_pick_t [3:0] out_pick,
  output logic [3:0][1:0]  out_cell_rate,
  output logic [3:1][3:0]  out_x_low,
  output logic [3:1][6:0]  out_cell_base,
  output plan_issue_t      out_issue,
  output plan_context_t    out_context,
  output logic             busy
);

  // Group in hand
  logic          held;
  logic [2:0]    g;
  logic [4:0]    tag;
  logic [5:0]    rates;
  plan_owned_t   owned [9];
  logic [7:0]    pending;
  logic [7:0]    big;
  logic [3:0]    merged;
  logic          started;
  logic [8:0]    issued;
  logic [4:0]    prior_tag;
  plan_context_t context_q;
  logic [17:0]   prefill_offered;
  plan_pick_t    prefill_option [9];
  plan_context_t prefill_context;
  logic          prefill_left;
  logic          in_prefill;

  logic          issue;
  logic          last_issue;
  logic          steps_last;

  logic          group_clk;

  assign issue = held && (!out_valid || out_take);
  assign grp_take = grp_valid && (!held || (issue && last_issue));

  fru_clock_gate u_group_gate (
    .clk     (clk),
    .en      (grp_take),
    .test_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    g <= grp_g;
    tag <= grp_tag;
    rates <= grp_rates;
    for (int i = 0; i < 9; i++) begin
      owned[i] <= grp_owned[i];
    end
    merged <= grp_merged;
    big <= grp_big;
    context_q <= grp_context;
    prefill_offered <= grp_prefill;
    for (int i = 0; i < 9; i++) begin
      prefill_option[i] <= grp_prefill_option[i];
    end
    prefill_context <= grp_prefill_context;
  end

  // Values of the next column that a group without values of its own
  // takes: the first three candidates
  logic [17:0]   prefill_chosen;
  plan_pick_t    prefill_pick [3];
  logic [1:0]    prefill_count;

  always_comb begin
    logic [1:0] n;
    plan_pick_t p;
    n = '0;
    p = '0;
    prefill_chosen = '0;
    for (int j = 0; j < 3; j++) begin
      prefill_pick[j] = '0;
    end
    for (int i = 0; i < 18; i++) begin
      p = prefill_option[i % 9];
      p.offset = (i < 9) ? 2'd0 : 2'd2;
      if (prefill_offered[i] && n < 2'd3) begin
        prefill_chosen[i] = 1'b1;
        prefill_pick[n] = p;
        n = n + 2'd1;
      end
    end
    prefill_count = n;
  end

  // The choice goes back to the group stage in the first cycle of the
  // group here, at least seven advances before that stage reaches the same
  // group of the next column.
  logic took;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      took <= 1'b0;
    end
    else begin
      took <= grp_take;
    end
  end

  assign taken_write = took && prefill_left;
  assign taken_g = g;
  assign taken_value = prefill_chosen;

  // Candidates of the first two pending steps, entry 3d + kind
  logic [7:0] step;
  logic [7:0] step_next;
  logic       step_done;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       block;
  logic       block_next;
  logic [2:0] second;
  logic [8:0] candidate;
  logic [8:0] candidate_next;
  logic       pair;

  function automatic logic [7:0] first_step(input logic [7:0] steps);
    logic [7:0] one;
    one = '0;
    for (int j = 7; j >= 0; j--) begin
      if (steps[j]) begin
        one = 8'(1 << j);
      end
    end
    return one;
  endfunction

  function automatic logic [8:0] step_values(input logic [1:0] p, input logic k, input logic [2:0] later_rows);
    logic [8:0] found;
    for (int d = 0; d < 3; d++) begin
      plan_owned_t o;
      logic        mine;
      mine = merged[p] ? !k : (later_rows[d] == k);
      case (p)
        2'd0: begin
          o = owned[3*d];
          found[3*d] = 1'b0;
          found[3*d+1] = o.own;
          found[3*d+2] = o.below && o.next;
        end
        2'd1: begin
          o = owned[3*d];
          found[3*d] = o.above;
          found[3*d+1] = 1'b0;
          found[3*d+2] = o.below && !o.next;
        end
        2'd2: begin
          o = owned[3*d+1];
          found[3*d] = o.above;
          found[3*d+1] = o.own;
          found[3*d+2] = o.below;
        end
        default: begin
          o = owned[3*d+2];
          found[3*d] = o.above;
          found[3*d+1] = o.own;
          found[3*d+2] = o.below;
        end
      endcase
      for (int kind = 0; kind < 3; kind++) begin
        found[3*d+kind] = found[3*d+kind] && mine;
      end
    end
    return found;
  endfunction

  function automatic logic [3:0] ones(input logic [8:0] bits);
    logic [3:0] n;
    n = '0;
    for (int i = 0; i < 9; i++) begin
      n = n + 4'(bits[i]);
    end
    return n;
  endfunction

  // Phase and block row of a one-hot step, kept in registers beside the
  // steps, so that the decode stays off the path to the picks
  function automatic logic [2:0] step_code(input logic [7:0] one);
    logic [2:0] code;
    code = '0;
    for (int j = 0; j < 8; j++) begin
      if (one[j]) begin
        code = 3'(j);
      end
    end
    return code;
  endfunction

  always_comb begin
    case (g[1:0])
      2'd1: second = 3'b110;
      2'd2: second = 3'b100;
      default: second = 3'b000;
    endcase
    candidate = step_values(phase, block, second) & ~issued;
    candidate_next = step_values(phase_next, block_next, second);
  end

  // Two steps go out as one issue when they hold four values or fewer. A
  // reload otherwise spends a cycle on each small step and starves the
  // packer. The choice is made a cycle ahead from the sizes of the steps,
  // to keep it off the path to the picks, and the group stage makes it for
  // the first issue of a group.
  logic [2:0] step_size [8];
  logic       pair_after;
  logic [2:0] pair_base;
  logic [7:0] step_after;
  logic [7:0] next_after;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      step_size[j] = 3'(ones(step_values(2'(j / 2), 1'(j % 2), second)));
    end
  end

  function automatic logic [2:0] size_of(input logic [7:0] one);
    logic [2:0] n;
    n = '0;
    for (int j = 0; j < 8; j++) begin
      if (one[j]) begin
        n = step_size[j];
      end
    end
    return n;
  endfunction

  // Row of each candidate: above, at or below its origin, clipped to 23,
  // and its block row counted from the group's first
  logic [4:0] row_of [9];
  logic [1:0] block_of [9];

  always_comb begin
    logic [2:0] first_block;
    first_block = (g < 3'd3) ? 3'd0 : ((g == 3'd3) ? 3'd1 : 3'd2);
    for (int d = 0; d < 3; d++) begin
      logic [4:0] origin;
      logic [4:0] size;
      logic [5:0] below;
      origin = 5'(3 * int'(g) + d);
      size = 5'd1 << rates[2*d+:2];
      below = {1'b0, origin} + {1'b0, size};
      row_of[3*d] = origin - size;
      row_of[3*d+1] = origin;
      row_of[3*d+2] = (below > 6'd23) ? 5'd23 : below[4:0];
      for (int kind = 0; kind < 3; kind++) begin
        block_of[3*d+kind] = 2'(3'(row_of[3*d+kind] >> 2) - first_block);
      end
    end
  end

  // First four candidates of the issue, those of the second step after
  // those of the first
  logic [17:0] both;
  logic [17:0] chosen;
  logic [2:0]  slot_of [18];
  logic [17:0] left_over;
  logic [7:0]  taken_steps;
  logic [7:0]  pending_after;

  assign both = {pair ? candidate_next : 9'd0, candidate};

  // A paired issue holds four values or fewer, so all of them are chosen,
  // those of the second step after the first step's size.
  always_comb begin
    logic [3:0] n;
    logic [2:0] m;
    n = '0;
    for (int i = 0; i < 9; i++) begin
      slot_of[i] = 3'(n);
      chosen[i] = candidate[i] && n < 4'd4;
      n = n + 4'(candidate[i]);
    end
    m = pair_base;
    for (int i = 9; i < 18; i++) begin
      slot_of[i] = m;
      chosen[i] = both[i];
      m = m + 3'(both[i]);
    end
    left_over = both & ~chosen;
  end

  // A step of more than four values issues twice, the second time with
  // some of its values marked as issued.
  assign step_done = (big & step) == 8'd0 || issued != 9'd0;
  assign taken_steps = step | (pair ? step_next : 8'd0);
  assign pending_after = step_done ? pending & ~taken_steps : pending;
  assign steps_last = (pending & ~taken_steps) == 8'd0 && step_done;
  assign in_prefill = prefill_left && pending == 8'd0;
  assign last_issue = in_prefill || (steps_last && !prefill_left);

  assign step_after = first_step(pending_after);
  assign next_after = first_step(pending_after & ~step_after);
  assign pair_after = next_after != 8'd0 && ((step_after | next_after) & big) == 8'd0
                   && 4'(size_of(step_after)) + 4'(size_of(next_after)) <= 4'd4;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held <= 1'b0;
    end
    else if (grp_take) begin
      held <= 1'b1;
    end
    else if (issue && last_issue) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      prefill_left <= 1'b0;
    end
    else if (grp_take) begin
      prefill_left <= grp_steps == 8'd0 && grp_prefill != 18'd0;
    end
    else if (issue && in_prefill) begin
      prefill_left <= 1'b0;
    end
  end

  logic steps_clk;

  fru_clock_gate u_steps_gate (
    .clk     (clk),
    .en      (!rst_n || flush || grp_take || issue),
    .test_en (scan_en),
    .gclk    (steps_clk)
  );

  always_ff @(posedge steps_clk) begin
    if (!rst_n || flush) begin
      pending <= '0;
      step <= '0;
      step_next <= '0;
      {phase, block} <= '0;
      {phase_next, block_next} <= '0;
      pair <= 1'b0;
      pair_base <= '0;
      issued <= '0;
      started <= 1'b0;
    end
    else if (grp_take) begin
      pending <= grp_steps;
      step <= first_step(grp_steps);
      step_next <= first_step(grp_steps & ~first_step(grp_steps));
      {phase, block} <= step_code(first_step(grp_steps));
      {phase_next, block_next} <= step_code(first_step(grp_steps & ~first_step(grp_steps)));
      pair <= grp_pair;
      pair_base <= grp_first_size;
      issued <= '0;
      started <= 1'b0;
    end
    else begin
      pending <= pending_after;
      step <= step_after;
      step_next <= next_after;
      {phase, block} <= step_code(step_after);
      {phase_next, block_next} <= step_code(next_after);
      pair <= pair_after;
      pair_base <= size_of(step_after);
      issued <= step_done ? 9'd0 : issued | chosen[8:0];
      started <= 1'b1;
    end
  end

  // Tag of the group issued last, for the group steps between values
  logic prior_clk;

  fru_clock_gate u_prior_gate (
    .clk     (clk),
    .en      (!rst_n || flush || (issue && !started)),
    .test_en (scan_en),
    .gclk    (prior_clk)
  );

  always_ff @(posedge prior_clk) begin
    if (!rst_n || flush) begin
      prior_tag <= '1;
    end
    else begin
      prior_tag <= tag;
    end
  end

  // Lanes
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end
    else if (issue) begin
      out_valid <= 1'b1;
    end
    else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  function automatic logic [1:0] offset_of(input logic [1:0] p);
    return (p == 2'd0 || p == 2'd1) ? 2'd0 : 2'(p - 2'd1);
  endfunction

  logic issue_clk;

  fru_clock_gate u_issue_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    logic [2:0] count;
    count = '0;
    for (int i = 0; i < 18; i++) begin
      count = count + 3'(chosen[i]);
    end
    out_issue.g <= g;
    out_issue.turn <= 4'(1 << g[1:0]);
    out_issue.first_slot <= 5'(3 * int'(g));
    out_issue.tag <= tag;
    out_issue.count <= in_prefill ? 3'(prefill_count) : count;
    out_issue.first <= !started;
    out_issue.delta <= started ? 2'd0 : ((5'(tag - prior_tag) == 5'd1) ? 2'd1 : 2'd2);
    out_issue.fresh <= !started && phase == 2'd0 && !in_prefill;
    out_issue.last <= last_issue;
    out_issue.prio_last <= phase == 2'd0 && (pending_after & 8'b0000_0011) == 8'd0 && !in_prefill;
    out_issue.prio_count <= in_prefill ? 3'd0
                          : (phase == 2'd0 ? 3'(ones(chosen[8:0])) : 3'd0)
                            + (phase_next == 2'd0 ? 3'(ones(chosen[17:9])) : 3'd0);
    out_context <= in_prefill ? prefill_context : context_q;
    for (int j = 1; j < 4; j++) begin
      out_x_low[j] <= in_prefill ? prefill_context.x_low : context_q.x_low;
      out_cell_base[j] <= in_prefill ? prefill_context.cell_base : context_q.cell_base;
    end
    for (int j = 0; j < 4; j++) begin
      plan_pick_t p;
      p = '0;
      for (int i = 0; i < 18; i++) begin
        if (chosen[i] && slot_of[i] == 3'(j)) begin
          plan_owned_t o;
          logic [1:0]  at_phase;
          int          e;
          e = i % 9;
          at_phase = (i < 9) ? phase : phase_next;
          o = owned[3 * (e / 3) + ((at_phase == 2'd0 || at_phase == 2'd1) ? 0 : int'(at_phase) - 1)];
          p.d = 2'(e / 3);
          p.kind = 2'(e % 3);
          p.offset = offset_of(at_phase);
          p.next = o.next;
          p.after = o.after;
          p.rate = rates[2*(e/3)+:2];
          p.row = row_of[e];
          p.block = block_of[e];
        end
      end
      if (in_prefill) begin
        p = (j < 3) ? prefill_pick[(j < 3) ? j : 0] : '0;
      end
      out_pick[j] <= p;
      out_cell_rate[j] <= p.rate;
    end
  end

  assign busy = held || out_valid;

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

  // A step of more than four values is marked big, and only it issues twice.
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || flush)
    issue && step_done |-> left_over == 18'd0)
    else $error("step of more than four values not marked big");

endmodule
