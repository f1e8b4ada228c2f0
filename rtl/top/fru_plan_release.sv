// Release control of the delivery plan. It keeps the plans of the groups
// issued and not yet released, predicts when the last broadcast word of
// the released groups will pop, and allows a release in the next cycle
// only if the next group (and the one after it, when the beat in this
// cycle may release too) can keep its pop deadlines, its priority pops and
// the reload rule against the tasks of the previous column.
module fru_plan_release
  import fru_plan_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush,

  input  logic          info_write,
  input  logic [4:0]    info_tag,
  input  logic [11:0]   info_x,
  input  logic [2:0]    info_g,
  input  logic          info_last,
  input  logic [20:0]   info_nb,

  input  logic          sum_valid,
  input  logic [4:0]    sum_tag,
  input  plan_summary_t sum,
  input  logic [5:0]    words_pushed,

  input  logic          planning,
  input  logic          band_valid,
  input  logic          release_now,

  output logic [4:0]    next_tag,
  output logic          next_valid,
  output logic          next_ok,
  output logic [11:0]   next_x,
  output logic [2:0]    next_g,
  output logic          next_last,
  output logic [20:0]   next_nb
);

  // Plans by tag
  logic               issued [16];
  logic               summed [16];
  logic [11:0]        plan_x [16];
  logic [2:0]         plan_g [16];
  logic               plan_last [16];
  logic [20:0]        plan_nb [16];
  plan_summary_t      plan_sum [16];
  logic signed [4:0]  alone_limit [16];
  logic signed [4:0]  alone_prio [16];
  logic signed [4:0]  after_limit [16];
  logic signed [4:0]  after_prio [16];
  logic               after_ok [16];

  // Limits on the lag, from the group alone and after its predecessor
  logic               before_empty;
  logic [3:0]         before_reach;
  logic [2:0]         before_span;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      before_empty <= 1'b1;
      before_reach <= '0;
      before_span <= '0;
    end else if (sum_valid) begin
      before_empty <= sum.empty;
      before_reach <= 4'(!sum.shared) + 4'(sum.span);
      before_span <= sum.span;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      logic signed [5:0] deadline;
      logic signed [5:0] prio;
      deadline = 6'sd9 - $signed(6'(!sum.shared)) - $signed(6'(sum.span));
      prio = 6'sd4 - $signed(6'(!sum.shared)) - $signed(6'(sum.prio_span));
      plan_sum[sum_tag[3:0]] <= sum;
      alone_limit[sum_tag[3:0]] <= 5'(deadline);
      alone_prio[sum_tag[3:0]] <= 5'(prio);
      if (before_empty) begin
        after_limit[sum_tag[3:0]] <= 5'(deadline);
        after_prio[sum_tag[3:0]] <= 5'(prio);
        after_ok[sum_tag[3:0]] <= 1'b1;
      end else begin
        after_limit[sum_tag[3:0]] <= 5'(deadline - $signed(6'(before_reach)));
        after_prio[sum_tag[3:0]] <= 5'(prio - $signed(6'(before_reach)));
        after_ok[sum_tag[3:0]] <= 6'(before_span) + 6'd1 + 6'(!sum.shared) + 6'(sum.span) <= 6'd8
                               && (!sum.prio || 6'(before_span) + 6'd1 + 6'(!sum.shared)
                                               + 6'(sum.prio_span) <= 6'd3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (info_write) begin
      plan_x[info_tag[3:0]] <= info_x;
      plan_g[info_tag[3:0]] <= info_g;
      plan_last[info_tag[3:0]] <= info_last;
      plan_nb[info_tag[3:0]] <= info_nb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int k = 0; k < 16; k++) begin
        issued[k] <= 1'b0;
        summed[k] <= 1'b0;
      end
    end else begin
      if (release_now) begin
        issued[next_tag[3:0]] <= 1'b0;
        summed[next_tag[3:0]] <= 1'b0;
      end
      if (info_write) begin
        issued[info_tag[3:0]] <= 1'b1;
      end
      if (sum_valid) begin
        summed[sum_tag[3:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      next_tag <= '0;
    end else if (release_now) begin
      next_tag <= next_tag + 5'd1;
    end
  end

  // The next three groups
  logic [3:0]         ahead [3];
  logic [2:0]         ready;
  logic [2:0]         reload_ok;
  logic [2:0]         exists;

  // Cycles since the last release of each group index, saturating
  logic [3:0]         age [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        age[k] <= 4'd15;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (release_now && plan_g[next_tag[3:0]] == 3'(k)) begin
          age[k] <= 4'd2;
        end else if (age[k] != 4'd15) begin
          age[k] <= age[k] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [5:0] waiting;
      ahead[k] = next_tag[3:0] + 4'(k);
      waiting = words_pushed - plan_sum[ahead[k]].last_word - 6'd1;
      ready[k] = issued[ahead[k]] && summed[ahead[k]]
              && (plan_sum[ahead[k]].empty || !waiting[5]);
      reload_ok[k] = !plan_sum[ahead[k]].reload || age[plan_sum[ahead[k]].reload_group] >= 4'd9;
    end
    exists[0] = 1'b1;
    exists[1] = !plan_last[ahead[0]];
    exists[2] = !plan_last[ahead[0]] && !plan_last[ahead[1]];
  end

  // Predicted lag of the last released word behind this cycle: without and
  // with a release of the next group in the previous cycle
  logic signed [4:0] lag;
  logic signed [4:0] lag_after;

  function automatic logic signed [4:0] settle(input logic signed [4:0] prior,
                                               input plan_summary_t s);
    logic signed [5:0] from_release;
    logic signed [5:0] from_queue;
    from_release = 6'sd1 + $signed(6'(s.span));
    from_queue = 6'(prior) + $signed(6'(!s.shared)) + $signed(6'(s.span));
    if (s.empty) begin
      return prior;
    end
    return 5'((from_queue > from_release) ? from_queue : from_release);
  endfunction

  function automatic logic signed [4:0] older(input logic signed [4:0] value);
    return (value > -5'sd1) ? value - 5'sd1 : -5'sd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lag <= -5'sd1;
      lag_after <= -5'sd1;
    end else if (release_now) begin
      lag <= older(lag_after);
      lag_after <= settle(older(lag_after), plan_sum[ahead[1]]);
    end else begin
      lag <= older(lag);
      lag_after <= settle(older(lag), plan_sum[ahead[0]]);
    end
  end

  // The four cases, by whether the previous cycle released and whether a
  // beat may be accepted in this cycle
  logic ok_idle;
  logic ok_after_none;
  logic ok_after_one;
  logic ok_two_none;
  logic ok_two_one;
  logic maybe;

  assign ok_after_none = ready[0] && lag <= alone_limit[ahead[0]]
                      && (!plan_sum[ahead[0]].prio || lag <= alone_prio[ahead[0]]) && reload_ok[0];
  assign ok_after_one = !exists[1] || (ready[1] && lag_after <= alone_limit[ahead[1]]
                      && (!plan_sum[ahead[1]].prio || lag_after <= alone_prio[ahead[1]]) && reload_ok[1]);
  assign ok_two_none = !exists[1] || (ready[1] && after_ok[ahead[1]] && lag <= after_limit[ahead[1]]
                     && (!plan_sum[ahead[1]].prio || lag <= after_prio[ahead[1]]) && reload_ok[1]);
  assign ok_two_one = !exists[2] || (ready[2] && after_ok[ahead[2]] && lag_after <= after_limit[ahead[2]]
                    && (!plan_sum[ahead[2]].prio || lag_after <= after_prio[ahead[2]]) && reload_ok[2]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      maybe <= 1'b0;
    end else begin
      maybe <= next_ok;
    end
  end

  logic pending;

  assign pending = planning || issued[next_tag[3:0]];
  assign ok_idle = !pending;

  always_comb begin
    logic ok;
    if (release_now) begin
      ok = maybe ? ok_two_one : ok_after_one;
    end else begin
      ok = maybe ? ok_two_none : ok_after_none;
    end
    next_ok = !band_valid && (ok_idle || ok);
  end

  assign next_valid = pending && ready[0];
  assign next_x = plan_x[ahead[0]];
  assign next_g = plan_g[ahead[0]];
  assign next_last = plan_last[ahead[0]];
  assign next_nb = plan_nb[ahead[0]];

endmodule
