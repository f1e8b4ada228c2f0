// Window bookkeeping of the history band buffer. Pairs take the nine
// slots in turn, and a slot comes free at the end of cycle 6 of the last
// group that can read its pair, so that the next pair's first write falls
// after that read. hist_ok in cycle c promises that a group released in
// cycle c + 1 finds all its pairs written by its read in cycle 9. After a
// mark error the rest of the frame is taken as phantom pairs without data,
// so the sample stream runs on to the next frame start.
module fru_history_window
  import fru_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_ready,

  input  logic              s_hpf_tvalid,
  output logic              s_hpf_tready,
  input  logic [21:0]       s_hpf_tuser,

  input  logic              smp_dropping,
  input  logic [9:0]        width4,
  input  logic [7:0]        bands,

  input  logic              grp_valid,
  input  group_t            grp,
  input  logic [11:0]       next_x,
  input  logic              next_eye,
  output logic              hist_ok,
  output logic [7:0]        base_slot,

  // the beat accepted last cycle, to the write stage
  output logic              write_en,
  output logic [6:0]        write_addr,
  output logic              late,

  output logic [ERRORS-1:0] err_event
);

  localparam logic [1:0] SEEK = 2'd0;
  localparam logic [1:0] NORMAL = 2'd1;
  localparam logic [1:0] PHANTOM = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  logic [1:0]  mode;
  logic [1:0]  mode_next;
  logic [3:0]  beats;
  logic [3:0]  beats_next;
  logic        accept;
  logic        burst_start;
  logic        gap;

  logic        beat_valid;
  logic [3:0]  beat_index;
  logic [21:0] beat_user;

  logic        expect_eye;
  logic [7:0]  expect_band;
  logic [10:0] expect_pair;
  logic [3:0]  next_slot;
  logic [3:0]  occupied;
  logic [3:0]  base_left;
  logic [3:0]  base_right;
  logic [1:0]  newest_band;
  logic [10:0] band_pairs;
  logic        band_done;
  logic        pair_writing;
  logic [6:0]  pair_word;
  logic        burst_gapped;

  logic        frame_first_expected;
  logic        marks_ok;
  logic        start_check;
  logic        allocate;
  logic        allocate_phantom;
  logic        allocate_any;
  logic        mark_error;
  logic        last_pair;
  logic        frame_end;
  logic [10:0] pair_after;
  logic [7:0]  band_after;
  logic [10:0] pair_last_index;
  logic [7:0]  band_last_index;
  logic [2:0]  retire;
  logic [3:0]  occupied_next;
  logic [6:0]  slot_first_word;

  logic        drop_seen;
  logic        drop_rise;
  logic [3:0]  drain_count;
  logic        drain_done;

  logic [1:0]  retire_3;
  logic [1:0]  retire_4;
  logic [1:0]  retire_5;
  logic [1:0]  retire_6;
  logic        grp_retires_one;
  logic        grp_last_column;

  logic [9:0]  width4_last;
  logic [11:0] sample_x;
  logic        sample_eye;
  logic        sample_turn;
  logic        sample_moved;
  logic [2:0]  sample_age;
  logic [10:0] need_here;
  logic [10:0] need_next;
  logic        sample_at_end;
  logic [1:0]  band_lag;
  logic        burst_ok;
  logic        look_next;
  logic        ok_here;
  logic        ok_next;
  logic        hist_ok_next;

  function automatic logic [6:0] slot_word(input logic [3:0] slot);
    slot_word = 7'({slot, 4'b0000} - {3'b000, slot, 1'b0});
  endfunction

  // Bands are counted modulo 4 on both sides, the eye being the low bit.
  // The sample stream's band lags the newest band with a pair by 0 or 3
  // (older, so complete), or leads it by 1 (not started).
  function automatic logic pairs_written(
    input logic [10:0] need,
    input logic [1:0]  lag,
    input logic [10:0] pairs_given,
    input logic        complete,
    input logic        current_ok
  );
    logic below;
    logic equal;
    below = need < pairs_given;
    equal = need == pairs_given;
    pairs_written = (lag == 2'd3) | ((lag == 2'd0) & (below | ((equal | complete) & current_ok)));
  endfunction

  // Acceptance side

  assign accept = s_hpf_tvalid & s_hpf_tready;
  assign gap = (beats != 4'd0) & ~s_hpf_tvalid;

  // In SEEK only a beat with both pair start and frame start opens a burst;
  // its marks are checked a cycle later, like every other pair start.
  always_comb begin
    burst_start = 1'b0;
    if (mode == NORMAL) begin
      burst_start = 1'b1;
    end
    if (mode == SEEK) begin
      burst_start = s_hpf_tuser[0] & s_hpf_tuser[13];
    end
  end

  always_comb begin
    beats_next = beats;
    if (accept) begin
      if (beats == 4'd0) begin
        beats_next = burst_start ? 4'd1 : 4'd0;
      end else if (beats == 4'd13) begin
        beats_next = 4'd0;
      end else begin
        beats_next = beats + 4'd1;
      end
    end
    if (mark_error) begin
      beats_next = 4'd0;
    end
  end

  // The port stays closed until the transfer set is loaded, because the
  // marks of a pair start are checked against its geometry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats <= 4'd0;
      s_hpf_tready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beats <= beats_next;
      s_hpf_tready <= core_ready & ((beats_next != 4'd0) | (((mode_next == NORMAL) | (mode_next == SEEK)) & (occupied < 4'd9)));
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= beats;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_user <= s_hpf_tuser;
    end
  end

  // Marks and allocation, on the beat accepted last cycle

  assign frame_first_expected = (expect_pair == 11'd0) & ~expect_eye & (expect_band == 8'd0);
  assign marks_ok = beat_user[0] & (beat_user[11:1] == expect_pair) & (beat_user[12] == expect_eye) & (beat_user[13] == frame_first_expected) & (beat_user[21:14] == expect_band);
  assign start_check = beat_valid & (beat_index == 4'd0) & ((mode == NORMAL) | ((mode == SEEK) & beat_user[0] & beat_user[13]));
  assign allocate = start_check & marks_ok & ~drop_rise;
  assign mark_error = start_check & ~marks_ok & ~drop_rise;
  assign allocate_phantom = (mode == PHANTOM) & (occupied < 4'd9) & ~drop_rise;
  assign allocate_any = allocate | allocate_phantom;

  assign pair_after = expect_pair + 11'd1;
  assign band_after = expect_band + 8'd1;
  assign last_pair = expect_pair == pair_last_index;
  assign frame_end = last_pair & expect_eye & (expect_band == band_last_index);
  assign slot_first_word = slot_word(next_slot);

  assign write_en = beat_valid & (allocate | ((beat_index != 4'd0) & pair_writing));
  assign write_addr = (allocate ? slot_first_word : pair_word) + {3'b000, beat_index};

  // Retirement, seen in cycle 2 and applied at the end of cycle 6

  assign grp_retires_one = grp.x[0] & ((grp.x[11:4] != 8'd0) | (grp.x[3:0] >= 4'd9));
  assign grp_last_column = (grp.x[1:0] == 2'b11) & ((grp.x[11:2] + 10'd1) == grp.width4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_3 <= 2'b00;
      retire_4 <= 2'b00;
      retire_5 <= 2'b00;
      retire_6 <= 2'b00;
    end else begin
      retire_3[0] <= grp_valid & (grp.g == 3'd7) & grp_retires_one & ~grp_last_column;
      retire_3[1] <= grp_valid & (grp.g == 3'd7) & grp_last_column;
      retire_4 <= retire_3;
      retire_5 <= retire_4;
      retire_6 <= retire_5;
    end
  end

  always_comb begin
    retire = 3'd0;
    if (retire_6[0]) begin
      retire = 3'd1;
    end
    if (retire_6[1]) begin
      retire = 3'd5;
    end
    if (mode == DRAIN) begin
      retire = 3'd0;
    end
  end

  assign occupied_next = occupied + {3'b000, allocate_any} - {1'b0, retire};

  // Modes

  assign drop_rise = smp_dropping & ~drop_seen;
  assign drain_done = (mode == DRAIN) & (drain_count == 4'd0) & (beats == 4'd0);

  always_comb begin
    mode_next = mode;
    if (mode == NORMAL && mark_error) begin
      mode_next = PHANTOM;
    end
    if (mode == SEEK && allocate) begin
      mode_next = NORMAL;
    end
    if (mode == PHANTOM && allocate_phantom && frame_end) begin
      mode_next = SEEK;
    end
    if (drain_done) begin
      mode_next = SEEK;
    end
    if (drop_rise) begin
      mode_next = DRAIN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= SEEK;
      drop_seen <= 1'b1;
    end else begin
      mode <= mode_next;
      drop_seen <= smp_dropping;
    end
  end

  logic drain_clk;

  fru_clock_gate u_drain_gate (
    .clk     (clk),
    .en      (!rst_n || drop_rise || drain_count != 4'd0),
    .test_en (scan_en),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      drain_count <= 4'd0;
    end else if (drop_rise) begin
      drain_count <= 4'd10;
    end else begin
      drain_count <= drain_count - 4'd1;
    end
  end

  // Slots and the writer's position
  logic restart;
  logic pair_start;
  logic slot_clk;
  logic band_clk;
  logic left_clk;
  logic right_clk;

  assign restart = !rst_n || drain_done;
  assign pair_start = allocate_any && expect_pair == 11'd0;

  always_ff @(posedge clk) begin
    if (restart) begin
      expect_eye <= 1'b0;
      occupied <= 4'd0;
      newest_band <= 2'd3;
    end else begin
      occupied <= occupied_next;
      if (allocate_any && last_pair) begin
        expect_eye <= ~expect_eye;
      end
      if (pair_start) begin
        newest_band <= newest_band + 2'd1;
      end
    end
  end

  fru_clock_gate u_slot_gate (
    .clk     (clk),
    .en      (restart || allocate_any),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (restart) begin
      expect_pair <= 11'd0;
      next_slot <= 4'd0;
      band_pairs <= 11'd0;
      band_done <= 1'b0;
    end else begin
      next_slot <= (next_slot == 4'd8) ? 4'd0 : next_slot + 4'd1;
      expect_pair <= last_pair ? 11'd0 : pair_after;
      band_done <= last_pair;
      band_pairs <= (expect_pair == 11'd0) ? 11'd1 : band_pairs + 11'd1;
    end
  end

  fru_clock_gate u_band_gate (
    .clk     (clk),
    .en      (restart || (allocate_any && last_pair && expect_eye)),
    .test_en (scan_en),
    .gclk    (band_clk)
  );

  always_ff @(posedge band_clk) begin
    if (restart || expect_band == band_last_index) begin
      expect_band <= 8'd0;
    end else begin
      expect_band <= band_after;
    end
  end

  // pair 0 slot of each eye
  fru_clock_gate u_left_gate (
    .clk     (clk),
    .en      (restart || (pair_start && !expect_eye)),
    .test_en (scan_en),
    .gclk    (left_clk)
  );

  always_ff @(posedge left_clk) begin
    if (restart) begin
      base_left <= 4'd0;
    end else begin
      base_left <= next_slot;
    end
  end

  fru_clock_gate u_right_gate (
    .clk     (clk),
    .en      (restart || (pair_start && expect_eye)),
    .test_en (scan_en),
    .gclk    (right_clk)
  );

  always_ff @(posedge right_clk) begin
    if (restart) begin
      base_right <= 4'd0;
    end else begin
      base_right <= next_slot;
    end
  end

  assign base_slot = {base_right, base_left};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_writing <= 1'b0;
      burst_gapped <= 1'b0;
    end else begin
      if (allocate) begin
        pair_writing <= 1'b1;
      end else if ((beat_valid && beat_index == 4'd13) || drop_rise) begin
        pair_writing <= 1'b0;
      end
      if (allocate || drain_done) begin
        burst_gapped <= 1'b0;
      end else if (gap) begin
        burst_gapped <= 1'b1;
      end
    end
  end

  logic word_clk;

  fru_clock_gate u_word_gate (
    .clk     (clk),
    .en      (allocate),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    pair_word <= slot_first_word;
  end

  assign late = burst_gapped;

  // Sample side, one cycle behind the ingest

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_x <= 12'd0;
      sample_eye <= 1'b0;
      sample_turn <= 1'b0;
      sample_moved <= 1'b1;
    end else begin
      sample_x <= next_x;
      sample_eye <= next_eye;
      sample_turn <= smp_dropping ? 1'b0 : sample_turn ^ (sample_eye & ~next_eye);
      sample_moved <= (next_x != sample_x) | (next_eye != sample_eye);
    end
  end

  logic age_clk;

  fru_clock_gate u_age_gate (
    .clk     (clk),
    .en      (!rst_n || sample_moved || sample_age != 3'd7),
    .test_en (scan_en),
    .gclk    (age_clk)
  );

  always_ff @(posedge age_clk) begin
    if (!rst_n) begin
      sample_age <= 3'd0;
    end else if (sample_moved) begin
      sample_age <= 3'd1;
    end else begin
      sample_age <= sample_age + 3'd1;
    end
  end

  // Geometry changes only at a frame start, long before a band end, so
  // the last indexes are kept a cycle behind to keep the compares short.

  always_ff @(posedge clk) begin
    pair_last_index <= {width4, 1'b0} - 11'd1;
    band_last_index <= bands - 8'd1;
  end

  always_ff @(posedge clk) begin
    width4_last <= width4 - 10'd1;
    need_here <= 11'((13'(next_x) + 13'd8) >> 1);
    need_next <= 11'((13'(next_x) + 13'd9) >> 1);
    sample_at_end <= (next_x[1:0] == 2'b11) & (next_x[11:2] == width4_last);
  end

  // hist_ok_next in cycle c sets s_smp_tready in c + 2, and the release of
  // the beat taken then is issued in c + 3. sample_x takes a column two
  // cycles after the ingest issues the last release of the column before,
  // so with releases on consecutive beats the group issued in c + 3 is at
  // most group sample_age + 4 of sample_x's column, and can be in the next
  // column once sample_age is 4. The pair
  // in burst counts once five of its beats are in, because the rest then
  // arrive and are written before that group reads. A start beat that is
  // not yet checked leaves the last pair complete.
  //
  // We never look past the band's last column, so a band's last groups
  // never wait for the DMA to start the next band. The ingest moves
  // next_eye to the new band with the last release, in t + 1 for a last
  // release taken in t, and the new band's first release can be taken in
  // t + 3. The hist_ok formed in t + 1 is therefore the one for column 0 of
  // the new band, from the pairs of that band alone, and the regular one
  // follows a cycle later.
  logic [1:0] turn_lag;
  logic       turn_now;
  logic       ok_turn;

  assign band_lag = {sample_turn, sample_eye} - newest_band;
  assign burst_ok = (beats == 4'd0) | (beat_valid & (beat_index == 4'd0)) | ((beats >= 4'd5) & ~burst_gapped);
  assign look_next = ~sample_moved & (sample_age >= 3'd4);
  assign ok_here = pairs_written(need_here, band_lag, band_pairs, band_done, burst_ok);
  assign ok_next = sample_at_end | pairs_written(need_next, band_lag, band_pairs, band_done, burst_ok);
  assign turn_lag = {sample_turn ^ sample_eye, ~sample_eye} - newest_band;
  assign turn_now = next_eye != sample_eye;
  assign ok_turn = pairs_written(11'd4, turn_lag, band_pairs, band_done, burst_ok);
  assign hist_ok_next = (mode != DRAIN) & ~drop_rise & (turn_now ? ok_turn : (ok_here & (~look_next | ok_next)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_ok <= 1'b0;
      err_event <= '0;
    end else begin
      hist_ok <= hist_ok_next;
      err_event <= '0;
      err_event[ERR_HPF_MARK] <= mark_error;
      err_event[ERR_HPF_GAP] <= gap;
    end
  end

  // Invariants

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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) occupied <= 4'd9);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (mode != DRAIN) |-> ({1'b0, occupied} + {4'b0000, allocate_any}) >= {2'b00, retire});
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (beats != 4'd0) |-> s_hpf_tready);
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) allocate_any |-> (occupied < 4'd9));

endmodule
