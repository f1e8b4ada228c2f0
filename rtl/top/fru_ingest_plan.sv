// Delivery plan and broadcast schedule. From the geometry alone it works
// out, column by column and group by group, which neighbourhood values
// enter which row slots, packs them in a fixed order into broadcast words
// with the group that first needs them, and pops up to three a cycle with
// the tiles' capture entries three cycles later. The plan runs ahead of
// the releases, and the release control tells the ingest whether the next
// group can issue.
module fru_ingest_plan
  import fru_pkg::*;
  import fru_plan_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // bands to plan, in stream order
  input  logic          band_valid,
  output logic          band_ready,
  input  settings_t     band_set,
  input  logic          band_eye,
  input  logic [7:0]    band_index,
  input  logic          flush,

  // the next group to release
  output logic          next_valid,
  output logic          next_ok,
  output logic [11:0]   next_x,
  output logic [2:0]    next_g,
  output logic          next_last,
  output logic [26:0]   next_nb,
  input  logic          release_now,

  // pops (cycle p), three lanes; lanes on one bank read one cell
  output logic [2:0]    pop_valid,
  output logic [8:0]    pop_bank,
  output logic [23:0]   pop_addr,

  // with the bus registers (cycle p + 3)
  output logic [35:0]   cap_en,
  output logic [179:0]  cap_addr,
  output logic [71:0]   mir_mask,
  output logic [2:0]    mir_parity
);

  // Band start
  logic        walk_busy;
  logic        start;
  logic [23:0] fovea;
  logic [31:0] region;

  assign band_ready = !walk_busy && !flush;
  assign start = band_valid && band_ready;
  assign fovea = band_eye ? band_set.fovea_right : band_set.fovea_left;
  assign region = band_eye ? band_set.region_right : band_set.region_left;

  // Columns
  logic         col_valid;
  logic         col_take;
  plan_column_t col;
  logic         col_band_last;
  logic [23:0]  released_base;

  fru_plan_walk u_walk (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .flush_base    (released_base),
    .start         (start),
    .width4        (band_set.width4),
    .fovea_col     (fovea[11:0]),
    .fovea_row     (fovea[23:12]),
    .region        (region),
    .band_index    (band_index),
    .busy          (walk_busy),
    .col_valid     (col_valid),
    .col_take      (col_take),
    .col           (col),
    .col_band_last (col_band_last)
  );

  // Groups
  logic             grp_valid;
  logic             grp_take;
  logic [2:0]       grp_g;
  logic [4:0]       grp_tag;
  logic [5:0]       grp_rates;
  plan_owned_t [8:0] grp_owned;
  logic [7:0]       grp_steps;
  logic [7:0]       grp_big;
  logic [3:0]       grp_merged;
  plan_context_t    grp_context;
  logic             grp_pair;
  logic [2:0]       grp_first_size;
  logic [17:0]      grp_prefill;
  plan_pick_t [8:0] grp_prefill_option;
  plan_context_t    grp_prefill_context;
  logic             taken_write;
  logic [2:0]       taken_g;
  logic [17:0]      taken_value;
  logic             record_push;
  logic             record_room;
  plan_group_t      record;

  fru_plan_group u_group (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .col_valid     (col_valid),
    .col           (col),
    .col_band_last (col_band_last),
    .col_take      (col_take),
    .grp_valid     (grp_valid),
    .grp_take      (grp_take),
    .grp_g         (grp_g),
    .grp_tag       (grp_tag),
    .grp_rates     (grp_rates),
    .grp_owned     (grp_owned),
    .grp_steps     (grp_steps),
    .grp_big       (grp_big),
    .grp_merged    (grp_merged),
    .grp_context   (grp_context),
    .grp_pair      (grp_pair),
    .grp_first_size (grp_first_size),
    .grp_prefill   (grp_prefill),
    .grp_prefill_option (grp_prefill_option),
    .grp_prefill_context (grp_prefill_context),
    .taken_write   (taken_write),
    .taken_g       (taken_g),
    .taken_value   (taken_value),
    .record_push   (record_push),
    .record_room   (record_room),
    .record        (record)
  );

  // Steps and values
  logic             pick_valid;
  logic             pick_take;
  plan_pick_t [3:0] picks;
  logic [3:0][1:0]  pick_cell_rate;
  logic [3:1][3:0]  pick_x_low;
  logic [3:1][6:0]  pick_cell_base;
  plan_issue_t      pick_issue;
  plan_context_t    pick_context;
  logic             step_busy;
  plan_value_t [3:0] values;

  fru_plan_step u_step (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .grp_valid   (grp_valid),
    .grp_take    (grp_take),
    .grp_g       (grp_g),
    .grp_tag     (grp_tag),
    .grp_rates   (grp_rates),
    .grp_owned   (grp_owned),
    .grp_steps   (grp_steps),
    .grp_big     (grp_big),
    .grp_merged  (grp_merged),
    .grp_context (grp_context),
    .grp_pair    (grp_pair),
    .grp_first_size (grp_first_size),
    .grp_prefill (grp_prefill),
    .grp_prefill_option (grp_prefill_option),
    .grp_prefill_context (grp_prefill_context),
    .taken_write (taken_write),
    .taken_g     (taken_g),
    .taken_value (taken_value),
    .out_valid   (pick_valid),
    .out_take    (pick_take),
    .out_pick    (picks),
    .out_cell_rate (pick_cell_rate),
    .out_x_low   (pick_x_low),
    .out_cell_base (pick_cell_base),
    .out_issue   (pick_issue),
    .out_context (pick_context),
    .busy        (step_busy)
  );

  // Lane 0 reads x_low and the cell base from the context, the other lanes
  // from copies of their own
  for (genvar j = 0; j < 4; j++) begin : g_value
    fru_plan_value u_value (
      .pick    (picks[j]),
      .cell_rate (pick_cell_rate[j]),
      .cell_x_low ((j == 0) ? pick_context.x_low : pick_x_low[(j == 0) ? 1 : j]),
      .cell_base ((j == 0) ? pick_context.cell_base : pick_cell_base[(j == 0) ? 1 : j]),
      .issue   (pick_issue),
      .lane    (2'(j)),
      .column  (pick_context),
      .value   (values[j])
    );
  end

  // Words
  logic              word_room;
  logic              word_push;
  plan_word_t        word;
  logic [1:0]        sum_push;
  plan_summary_t [1:0] sum;

  fru_plan_pack u_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (flush),
    .in_valid      (pick_valid),
    .in_count      (pick_issue.count),
    .in_values     (values),
    .in_take       (pick_take),
    .upstream_busy (step_busy || grp_valid),
    .word_room     (word_room),
    .word_push     (word_push),
    .word          (word),
    .sum_push      (sum_push),
    .sum           (sum)
  );

  // Pops and captures
  fru_plan_pop u_pop (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .word_push   (word_push),
    .word        (word),
    .word_room   (word_room),
    .release_now (release_now),
    .pop_valid   (pop_valid),
    .pop_bank    (pop_bank),
    .pop_addr    (pop_addr),
    .cap_en      (cap_en),
    .cap_addr    (cap_addr),
    .mir_mask    (mir_mask),
    .mir_parity  (mir_parity)
  );

  // Release control
  fru_plan_release u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (flush),
    .record_push (record_push),
    .record      (record),
    .record_room (record_room),
    .sum_push    (sum_push),
    .sum         (sum),
    .planning    (walk_busy || grp_valid || step_busy),
    .band_valid  (band_valid),
    .release_now (release_now),
    .next_valid  (next_valid),
    .next_ok     (next_ok),
    .next_x      (next_x),
    .next_g      (next_g),
    .next_last   (next_last),
    .next_nb     (next_nb),
    .released_base (released_base)
  );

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

  // Tile capture limits: four in two cycles, one capture an entry a cycle
  for (genvar t = 0; t < 12; t++) begin : g_tile
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || flush)
      $countones(cap_en[3*t+:3]) + $countones($past(cap_en[3*t+:3])) <= 4)
      else $error("tile %0d captures more than four in two cycles", t);
    for (genvar a = 0; a < 3; a++) begin : g_bus_a
      for (genvar b = a + 1; b < 3; b++) begin : g_bus_b
        assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || flush)
          cap_en[3*t+a] && cap_en[3*t+b] |-> cap_addr[15*t+5*a+:5] != cap_addr[15*t+5*b+:5])
          else $error("two captures of one entry");
      end
    end
  end

  // A release only of a group whose plan is ready and allowed
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || flush)
    release_now |-> next_valid && $past(next_ok, 2));

endmodule
