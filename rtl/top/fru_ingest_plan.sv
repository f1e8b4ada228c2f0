// Delivery plan and broadcast schedule. From the geometry alone it works
// out, group by group, which neighbourhood values enter which row slots,
// packs them into broadcast words with the group that first needs them,
// and pops up to three a cycle with the tiles' capture entries three
// cycles later. It also tells the release control whether the next group
// can issue.
module fru_ingest_plan
  import fru_pkg::*;
  import fru_plan_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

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
  output logic [20:0]   next_nb,
  input  logic          release_now,

  // pops (cycle p), three lanes, distinct banks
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

  // Column walk
  logic        issue_ok;
  logic        grp_valid;
  logic        grp_ready;
  logic        grp_new;
  logic [4:0]  grp_tag;
  logic [11:0] grp_x;
  logic [6:0]  grp_xm85;
  logic [2:0]  grp_g;
  logic        grp_last;
  logic [20:0] grp_nb;
  logic [65:0] grp_rows;
  logic [11:0] grp_rate;
  logic [11:0] grp_rate_left;
  logic [11:0] grp_rate_right;
  logic [5:0]  grp_reload;
  logic [5:0]  grp_shift;
  logic [2:0]  grp_left_ok;
  logic [2:0]  grp_right_ok;
  logic [11:0] grp_right_edge;
  logic [4:0]  next_tag;

  // Groups issued and not released stay within the plan table of sixteen.
  assign issue_ok = 5'(grp_tag + 5'd1 - next_tag) < 5'd16;

  fru_plan_walk u_walk (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .start          (start),
    .width4         (band_set.width4),
    .fovea_col      (fovea[11:0]),
    .fovea_row      (fovea[23:12]),
    .region         (region),
    .band_index     (band_index),
    .busy           (walk_busy),
    .issue_ok       (issue_ok),
    .grp_ready      (grp_ready),
    .grp_valid      (grp_valid),
    .grp_new        (grp_new),
    .grp_tag        (grp_tag),
    .grp_x          (grp_x),
    .grp_xm85       (grp_xm85),
    .grp_g          (grp_g),
    .grp_last       (grp_last),
    .grp_nb         (grp_nb),
    .grp_rows       (grp_rows),
    .grp_rate       (grp_rate),
    .grp_rate_left  (grp_rate_left),
    .grp_rate_right (grp_rate_right),
    .grp_reload     (grp_reload),
    .grp_shift      (grp_shift),
    .grp_left_ok    (grp_left_ok),
    .grp_right_ok   (grp_right_ok),
    .grp_right_edge (grp_right_edge)
  );

  // Values
  logic [4:0]        room;
  logic              step_idle;
  logic [2:0]        value_count;
  plan_value_t [4:0] values;

  fru_plan_step u_step (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_tag        (grp_tag),
    .grp_x          (grp_x),
    .grp_xm85       (grp_xm85),
    .grp_g          (grp_g),
    .grp_rows       (grp_rows),
    .grp_rate       (grp_rate),
    .grp_rate_left  (grp_rate_left),
    .grp_rate_right (grp_rate_right),
    .grp_reload     (grp_reload),
    .grp_shift      (grp_shift),
    .grp_left_ok    (grp_left_ok),
    .grp_right_ok   (grp_right_ok),
    .grp_right_edge (grp_right_edge),
    .room           (room),
    .idle           (step_idle),
    .out_count      (value_count),
    .out_values     (values)
  );

  // Words and group summaries
  logic             word_room;
  logic             word_push;
  plan_lane_t [2:0] word;
  logic [5:0]       words_pushed;
  logic             sum_valid;
  logic [4:0]       sum_tag;
  plan_summary_t    sum;

  fru_plan_pack u_pack (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .in_count      (value_count),
    .in_values     (values),
    .room          (room),
    .upstream_idle (!grp_valid && step_idle),
    .next_tag      (next_tag),
    .word_room     (word_room),
    .word_push     (word_push),
    .word          (word),
    .words_pushed  (words_pushed),
    .sum_valid     (sum_valid),
    .sum_tag       (sum_tag),
    .sum           (sum)
  );

  // Pops and captures
  fru_plan_pop u_pop (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .word_push   (word_push),
    .word        (word),
    .word_room   (word_room),
    .next_tag    (next_tag),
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
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .info_write   (grp_new),
    .info_tag     (grp_tag),
    .info_x       (grp_x),
    .info_g       (grp_g),
    .info_last    (grp_last),
    .info_nb      (grp_nb),
    .sum_valid    (sum_valid),
    .sum_tag      (sum_tag),
    .sum          (sum),
    .words_pushed (words_pushed),
    .planning     (walk_busy),
    .band_valid   (band_valid),
    .release_now  (release_now),
    .next_tag     (next_tag),
    .next_valid   (next_valid),
    .next_ok      (next_ok),
    .next_x       (next_x),
    .next_g       (next_g),
    .next_last    (next_last),
    .next_nb      (next_nb)
  );

  // One read per bank and cycle
  for (genvar a = 0; a < 3; a++) begin : g_bank_a
    for (genvar b = a + 1; b < 3; b++) begin : g_bank_b
      assert property (@(posedge clk) disable iff (!rst_n)
        pop_valid[a] && pop_valid[b] |-> pop_bank[3*a+:3] != pop_bank[3*b+:3]);
    end
  end

  // Tile capture limits: four in two cycles, one capture an entry a cycle
  for (genvar t = 0; t < 12; t++) begin : g_tile
    assert property (@(posedge clk) disable iff (!rst_n)
      $countones(cap_en[3*t+:3]) + $countones($past(cap_en[3*t+:3])) <= 4);
    for (genvar a = 0; a < 3; a++) begin : g_bus_a
      for (genvar b = a + 1; b < 3; b++) begin : g_bus_b
        assert property (@(posedge clk) disable iff (!rst_n)
          cap_en[3*t+a] && cap_en[3*t+b] |-> cap_addr[15*t+5*a+:5] != cap_addr[15*t+5*b+:5]);
      end
    end
  end

  // A release only of a group whose plan is ready and allowed
  assert property (@(posedge clk) disable iff (!rst_n || flush)
    release_now |-> next_valid && $past(next_ok, 2));

endmodule
