// Step stage of the delivery plan. It takes the non-empty groups in turn
// and issues their values one step a cycle, up to four at once: the
// priority values, the other values of column offset 0, those of offset +1
// and those of offset -1, each for the first block row of the group and
// then for the second where the two differ in rate. Within a step the
// values go by owning slot and row, so that rows rise. The generated order
// is the order of the broadcast.
module fru_plan_step
  import fru_plan_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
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

  output logic             out_valid,
  input  logic             out_take,
  output plan_pick_t [3:0] out_pick,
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

  logic          issue;
  logic          last_issue;

  assign issue = held && (!out_valid || out_take);
  assign grp_take = grp_valid && (!held || (issue && last_issue));

  always_ff @(posedge clk) begin
    if (grp_take) begin
      g <= grp_g;
      tag <= grp_tag;
      rates <= grp_rates;
      for (int i = 0; i < 9; i++) begin
        owned[i] <= grp_owned[i];
      end
      merged <= grp_merged;
      big <= grp_big;
      context_q <= grp_context;
    end
  end

  // Candidates of the first pending step, entry 3d + kind
  logic [7:0] step;
  logic       step_done;
  logic [1:0] phase;
  logic       block;
  logic [2:0] second;
  logic [8:0] candidate;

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

  always_comb begin
    phase = '0;
    block = 1'b0;
    for (int j = 0; j < 8; j++) begin
      if (step[j]) begin
        phase = 2'(j / 2);
        block = 1'(j % 2);
      end
    end
    case (g[1:0])
      2'd1: second = 3'b110;
      2'd2: second = 3'b100;
      default: second = 3'b000;
    endcase
    for (int d = 0; d < 3; d++) begin
      plan_owned_t o;
      logic mine;
      mine = merged[phase] ? !block : (second[d] == block);
      case (phase)
        2'd0: begin
          o = owned[3*d];
          candidate[3*d] = 1'b0;
          candidate[3*d+1] = o.own;
          candidate[3*d+2] = o.below && o.next;
        end
        2'd1: begin
          o = owned[3*d];
          candidate[3*d] = o.above;
          candidate[3*d+1] = 1'b0;
          candidate[3*d+2] = o.below && !o.next;
        end
        2'd2: begin
          o = owned[3*d+1];
          candidate[3*d] = o.above;
          candidate[3*d+1] = o.own;
          candidate[3*d+2] = o.below;
        end
        default: begin
          o = owned[3*d+2];
          candidate[3*d] = o.above;
          candidate[3*d+1] = o.own;
          candidate[3*d+2] = o.below;
        end
      endcase
      for (int kind = 0; kind < 3; kind++) begin
        candidate[3*d+kind] = candidate[3*d+kind] && mine && !issued[3*d+kind];
      end
    end
  end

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

  // First four candidates
  logic [8:0] chosen;
  logic [3:0] slot_of [9];
  logic [8:0] left_over;
  logic [7:0] pending_after;

  always_comb begin
    logic [3:0] n;
    n = '0;
    for (int i = 0; i < 9; i++) begin
      slot_of[i] = n;
      chosen[i] = candidate[i] && n < 4'd4;
      n = n + 4'(candidate[i]);
    end
    left_over = candidate & ~chosen;
  end

  // A step of more than four values issues twice, the second time with
  // some of its values marked as issued.
  assign step_done = (big & step) == 8'd0 || issued != 9'd0;
  assign pending_after = step_done ? pending & ~step : pending;
  assign last_issue = (pending & ~step) == 8'd0 && step_done;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      held <= 1'b0;
      pending <= '0;
      step <= '0;
      issued <= '0;
      started <= 1'b0;
    end
    else begin
      if (grp_take) begin
        held <= 1'b1;
        pending <= grp_steps;
        step <= first_step(grp_steps);
        issued <= '0;
        started <= 1'b0;
      end
      else if (issue) begin
        if (last_issue) begin
          held <= 1'b0;
        end
        pending <= pending_after;
        step <= first_step(pending_after);
        issued <= step_done ? 9'd0 : issued | chosen;
        started <= 1'b1;
      end
    end
  end

  // Tag of the group issued last, for the group steps between values
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      prior_tag <= '1;
    end
    else if (issue && !started) begin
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

  always_ff @(posedge clk) begin
    if (issue) begin
      logic [2:0] count;
      count = '0;
      for (int i = 0; i < 9; i++) begin
        count = count + 3'(chosen[i]);
      end
      out_issue.g <= g;
      out_issue.turn <= 4'(1 << g[1:0]);
      out_issue.first_slot <= 5'(3 * int'(g));
      out_issue.tag <= tag;
      out_issue.offset <= (phase == 2'd0 || phase == 2'd1) ? 2'd0 : 2'(phase - 2'd1);
      out_issue.count <= count;
      out_issue.first <= !started;
      out_issue.delta <= started ? 2'd0 : ((5'(tag - prior_tag) == 5'd1) ? 2'd1 : 2'd2);
      out_issue.fresh <= !started && phase == 2'd0;
      out_issue.last <= last_issue;
      out_issue.prio_last <= phase == 2'd0 && (pending_after & 8'b0000_0011) == 8'd0;
      out_context <= context_q;
      for (int j = 0; j < 4; j++) begin
        plan_pick_t p;
        p = '0;
        for (int i = 0; i < 9; i++) begin
          if (chosen[i] && slot_of[i] == 4'(j)) begin
            plan_owned_t o;
            o = owned[3 * (i / 3) + ((phase == 2'd0 || phase == 2'd1) ? 0 : int'(phase) - 1)];
            p.d = 2'(i / 3);
            p.kind = 2'(i % 3);
            p.next = o.next;
            p.after = o.after;
            p.rate = rates[2*(i/3)+:2];
            p.row = row_of[i];
            p.block = block_of[i];
          end
        end
        out_pick[j] <= p;
      end
    end
  end

  assign busy = held || out_valid;

  // Assertions judge nothing until the reset has been seen asserted,
  // because a random start state can begin with the reset released.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    reset_seen <= reset_seen || !rst_n;
  end

  // A step of more than four values is marked big, and only it issues twice.
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || flush)
    issue && step_done |-> left_over == 9'd0)
    else $error("step of more than four values not marked big");

endmodule
