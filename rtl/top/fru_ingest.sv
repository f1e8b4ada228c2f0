// Sample ingest: the west sample port, the band and release control, the
// sample checks, the neighbourhood buffer with its write queues, the
// broadcast pops of the delivery plan and the motion mirror. A beat sits
// in the port register in cycle 1, where its marks are checked and its
// release goes to the plan, so a released group leaves in cycle 2 and
// its own motion in cycle 7. s_smp_tready is a register, decided one
// cycle ahead from state alone, never from the beat on offer.
module fru_ingest
  import fru_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              s_smp_tvalid,
  output logic              s_smp_tready,
  input  logic [191:0]      s_smp_tdata,
  input  logic [65:0]       s_smp_tuser,

  // settings
  input  logic              core_ready,
  input  logic              set_load,
  input  settings_t         set_now,
  input  logic              next_pending,
  input  settings_t         set_next,
  output logic              next_taken,
  output logic              frame_started,
  output logic [9:0]        act_width4,
  output logic [7:0]        act_bands,

  // readiness of the pixel path
  output logic [11:0]       next_x,
  output logic              next_eye,
  input  logic              hist_ok,
  input  logic [5:0]        pix_free,
  input  logic [5:0]        hwb_free,

  // released groups (cycle 2) and their own motion (cycle 7)
  output logic              grp_valid,
  output group_t            grp,
  output logic              mot_valid,
  output logic [71:0]       mot,

  // broadcast; tile t: cap_en[3t+2:3t], cap_addr[15t+14:15t]
  output logic [191:0]      bcast_data,
  output logic [35:0]       cap_en,
  output logic [179:0]      cap_addr,

  output logic              smp_dropping,
  output logic [ERRORS-1:0] err_event
);

  localparam int BANKS = 8;

  // Queue depth. In cell order a bank gets at most two of any three
  // consecutive samples and four of any nine, so four entries take what
  // arrives at three samples a cycle while the plan reads that bank in
  // three cycles running. The plan reads one bank for longer only where
  // the samples are sparse.
  localparam int QUEUE_DEPTH = 4;

  // delivery plan
  logic        band_valid;
  logic        band_ready;
  settings_t   band_set;
  logic        flush;
  logic        plan_valid;
  logic        plan_ok;
  logic [11:0] plan_x;
  logic [2:0]  plan_g;
  logic        plan_last;
  logic [26:0] plan_nb;
  logic        release_now;
  logic [2:0]  pop_valid;
  logic [8:0]  pop_bank;
  logic [23:0] pop_addr;
  logic [71:0] mir_mask;
  logic [2:0]  mir_parity;

  // band and release state
  logic        dropping;
  logic        band_open;
  logic        eye;
  logic [7:0]  band;
  logic [11:0] x;
  logic [2:0]  g;
  logic [6:0]  x_mod;
  logic [9:0]  base_mid;
  logic [9:0]  base_down;
  logic signed [12:0] window_lo;
  logic signed [12:0] window_hi;
  logic [11:0] band_last_x;
  logic        band_is_last;
  logic        plan_eye;
  logic [7:0]  plan_band;
  logic        early;
  logic        planned;
  logic        planned_next;
  logic        pending_ready;
  logic        restart;
  logic        replan;

  fru_ingest_plan u_plan (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .band_valid  (band_valid),
    .band_ready  (band_ready),
    .band_set    (band_set),
    .band_eye    (plan_eye),
    .band_index  (plan_band),
    .flush       (flush),
    .next_valid  (plan_valid),
    .next_ok     (plan_ok),
    .next_x      (plan_x),
    .next_g      (plan_g),
    .next_last   (plan_last),
    .next_nb     (plan_nb),
    .release_now (release_now),
    .pop_valid   (pop_valid),
    .pop_bank    (pop_bank),
    .pop_addr    (pop_addr),
    .cap_en      (cap_en),
    .cap_addr    (cap_addr),
    .mir_mask    (mir_mask),
    .mir_parity  (mir_parity)
  );

  // west port register
  logic         port_valid;
  logic [191:0] port_data;
  logic [65:0]  port_user;

  logic         port_checked;
  logic         ready_checked;
  logic         accept;
  logic         hold;

  assign accept = s_smp_tvalid && s_smp_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= accept || hold;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_data <= s_smp_tdata;
      port_user <= s_smp_tuser;
      port_checked <= ready_checked;
    end
  end

  // active settings
  settings_t  active;
  logic       beat_take;
  logic [3:0] pending_delay;
  logic [2:0] settle;
  logic       active_clk;
  logic       settle_clk;

  fru_clock_gate u_active_gate (
    .clk     (clk),
    .en      (set_load || beat_take),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (set_load) begin
      active <= set_now;
    end
    else begin
      active <= set_next;
    end
  end

  // The frame-start bounds trail next_pending by five cycles, so a pending
  // set counts only once its bounds are out, and the port opens only five
  // cycles after a load.
  always_ff @(posedge clk) begin
    pending_delay <= {pending_delay[2:0], next_pending};
  end

  fru_clock_gate u_settle_gate (
    .clk     (clk),
    .en      (!rst_n || !core_ready || set_load || settle != 3'd5),
    .test_en (scan_en),
    .gclk    (settle_clk)
  );

  always_ff @(posedge settle_clk) begin
    if (!rst_n || !core_ready || set_load) begin
      settle <= 3'd0;
    end
    else begin
      settle <= settle + 3'd1;
    end
  end

  assign act_width4 = active.width4;
  assign act_bands = active.bands;

  // the band after the current one
  logic       upcoming_eye;
  logic [7:0] upcoming_band;
  logic       upcoming_frame;

  always_comb begin
    upcoming_eye = eye;
    upcoming_band = band;
    upcoming_frame = !eye && (band == 8'd0);
    if (band_open) begin
      upcoming_eye = !eye;
      upcoming_frame = eye && band_is_last;
      if (eye) begin
        upcoming_band = band + 8'd1;
      end
    end
  end

  // rate bounds of the next band and of a frame start
  logic [23:0]        next_fovea;
  logic [31:0]        next_region;
  logic [7:0]         next_band;
  logic [23:0]        frame_fovea;
  logic [31:0]        frame_region;
  logic signed [11:0] next_bounds [4];
  logic [5:0]         next_fovea_rows;
  logic [5:0]         next_middle_rows;
  logic signed [11:0] frame_bounds [4];
  logic [5:0]         frame_fovea_rows;
  logic [5:0]         frame_middle_rows;

  logic               next_eye_1;
  logic [7:0]         next_band_1;

  always_ff @(posedge clk) begin
    next_eye_1 <= upcoming_eye;
    next_band_1 <= upcoming_band;
    next_band <= next_band_1;
    next_fovea <= next_eye_1 ? active.fovea_right : active.fovea_left;
    next_region <= next_eye_1 ? active.region_right : active.region_left;
    frame_fovea <= next_pending ? set_next.fovea_left : active.fovea_left;
    frame_region <= next_pending ? set_next.region_left : active.region_left;
  end

  fru_ingest_band u_next_band (
    .clk         (clk),
    .fovea       (next_fovea),
    .region      (next_region),
    .band        (next_band),
    .fovea_lo    (next_bounds[0]),
    .fovea_hi    (next_bounds[1]),
    .middle_lo   (next_bounds[2]),
    .middle_hi   (next_bounds[3]),
    .fovea_rows  (next_fovea_rows),
    .middle_rows (next_middle_rows)
  );

  fru_ingest_band u_frame_band (
    .clk         (clk),
    .fovea       (frame_fovea),
    .region      (frame_region),
    .band        (8'd0),
    .fovea_lo    (frame_bounds[0]),
    .fovea_hi    (frame_bounds[1]),
    .middle_lo   (frame_bounds[2]),
    .middle_hi   (frame_bounds[3]),
    .fovea_rows  (frame_fovea_rows),
    .middle_rows (frame_middle_rows)
  );

  // Bounds, jitter and width for the next beat in the port register. They
  // follow the band that is expected next, from registered state alone,
  // and hold while a band is open or its start waits in the port register.
  // They load with the band's last release already, because the band-start
  // beat can be in the port register in the next cycle.
  logic signed [11:0] beat_bounds [4];
  logic [5:0]         beat_fovea_rows;
  logic [5:0]         beat_middle_rows;
  logic [3:0]         beat_jitter;
  logic [9:0]         beat_width4;
  logic               beat_may_take;
  logic               bounds_load;
  logic               bounds_fresh;
  logic               open_next;
  logic               dropping_next;
  logic               bounds_clk;

  assign bounds_load = (!band_open || band_done) && !(port_valid && port_user[55] && bounds_fresh);

  fru_clock_gate u_bounds_gate (
    .clk     (clk),
    .en      (bounds_load),
    .test_en (scan_en),
    .gclk    (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    if (dropping || upcoming_frame) begin
      beat_bounds <= frame_bounds;
      beat_fovea_rows <= frame_fovea_rows;
      beat_middle_rows <= frame_middle_rows;
      beat_may_take <= pending_delay[3];
      beat_jitter <= pending_delay[3] ? set_next.jitter : active.jitter;
      beat_width4 <= pending_delay[3] ? set_next.width4 : active.width4;
    end
    else begin
      beat_bounds <= next_bounds;
      beat_fovea_rows <= next_fovea_rows;
      beat_middle_rows <= next_middle_rows;
      beat_may_take <= 1'b0;
      beat_jitter <= active.jitter;
      beat_width4 <= active.width4;
    end
  end

  // beat marks
  logic       beat_release;
  logic       beat_start;
  logic       beat_frame;
  logic       beat_eye;
  logic [7:0] beat_band;
  logic       marks_ok;
  logic       opening;
  logic       mark_error;
  logic       processed;
  logic       band_done;

  assign beat_release = port_user[54];
  assign beat_start = port_user[55];
  assign beat_frame = port_user[56];
  assign beat_eye = port_user[57];
  assign beat_band = port_user[65:58];

  // A band-start beat waits in the port register while the plan cannot
  // take the band, which is safe only while tready is low. So a frame
  // start that ends dropping can wait only right after the bad beat, and
  // is dropped at other times.
  //
  // A release in a beat that was taken before the plan could vouch for it
  // counts as a mismatch. No legal stream has one, because group 0 needs
  // seven cells or more, which is three beats.
  assign marks_ok = beat_start && !beat_release && (beat_frame == (!eye && band == 8'd0)) && (beat_eye == eye) && (beat_band == band);
  assign opening = port_valid && !band_open && marks_ok && (planned || band_ready) && bounds_fresh;
  assign hold = port_valid && !band_open && marks_ok && !((planned || band_ready) && bounds_fresh) && !s_smp_tready;
  assign mark_error = port_valid && !dropping && (band_open ? (beat_start || (beat_release && !port_checked)) : !marks_ok);
  // A beat that mark_error flags is dropped whole, its release and its
  // samples.
  assign processed = opening || (port_valid && band_open && !beat_start && !(beat_release && !port_checked));
  assign release_now = processed && beat_release;
  assign band_done = release_now && (g == 3'd7) && (x == band_last_x);
  assign beat_take = opening && beat_frame && beat_may_take;

  // band and group count
  // A band start never releases, so band_done and release_now are never
  // high with opening, and the gates below leave it out.
  logic column_done;
  logic band_clk;
  logic x_clk;
  logic g_clk;

  assign column_done = release_now && g == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || mark_error) begin
      dropping <= 1'b1;
      band_open <= 1'b0;
      eye <= 1'b0;
    end
    else if (opening) begin
      dropping <= 1'b0;
      band_open <= 1'b1;
    end
    else if (band_done) begin
      band_open <= 1'b0;
      eye <= !eye;
    end
  end

  fru_clock_gate u_band_gate (
    .clk     (clk),
    .en      (!rst_n || mark_error || (band_done && eye)),
    .test_en (scan_en),
    .gclk    (band_clk)
  );

  always_ff @(posedge band_clk) begin
    if (!rst_n || mark_error || band_is_last) begin
      band <= 8'd0;
    end
    else begin
      band <= band + 8'd1;
    end
  end

  fru_clock_gate u_x_gate (
    .clk     (clk),
    .en      (!rst_n || mark_error || column_done),
    .test_en (scan_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk) begin
    if (!rst_n || mark_error || band_done) begin
      x <= 12'd0;
    end
    else begin
      x <= x + 12'd1;
    end
  end

  fru_clock_gate u_g_gate (
    .clk     (clk),
    .en      (!rst_n || mark_error || release_now),
    .test_en (scan_en),
    .gclk    (g_clk)
  );

  always_ff @(posedge g_clk) begin
    if (!rst_n || mark_error || band_done) begin
      g <= 3'd0;
    end
    else begin
      g <= g + 3'd1;
    end
  end

  // window and address bases of the next column to release
  logic window_clk;
  logic base_clk;

  fru_clock_gate u_window_gate (
    .clk     (clk),
    .en      (dropping || mark_error || column_done),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (dropping || mark_error || band_done) begin
      x_mod <= 7'd0;
      window_lo <= 13'sd0;
      window_hi <= 13'sd76;
    end
    else begin
      window_lo <= window_lo + 13'sd1;
      window_hi <= window_hi + 13'sd1;
      x_mod <= (x_mod == 7'd84) ? 7'd0 : x_mod + 7'd1;
    end
  end

  fru_clock_gate u_base_gate (
    .clk     (clk),
    .en      (dropping || mark_error || band_done || (column_done && x_mod == 7'd84)),
    .test_en (scan_en),
    .gclk    (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (dropping || mark_error || band_done) begin
      base_mid <= 10'd0;
      base_down <= 10'd769;
    end
    else begin
      base_mid <= base_mid - 10'd255;
      base_down <= base_down - 10'd255;
    end
  end

  always_ff @(posedge clk) begin
    band_is_last <= band + 8'd1 == active.bands;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bounds_fresh <= 1'b0;
    end
    else begin
      bounds_fresh <= (bounds_load || bounds_fresh) && !mark_error;
    end
  end

  // last column of the open band
  logic last_x_clk;

  fru_clock_gate u_last_x_gate (
    .clk     (clk),
    .en      (opening),
    .test_en (scan_en),
    .gclk    (last_x_clk)
  );

  always_ff @(posedge last_x_clk) begin
    band_last_x <= {beat_width4 - 10'd1, 2'b11};
  end

  // plan handshake
  // The plan takes the next band as soon as its walk is free, with the eye
  // and band index of the unit's own count, so that the band's first groups
  // are laid out by its band-start beat. The beat is still checked against
  // the count, and a mismatch flushes the plan.
  //
  // A new frame is laid out with the transfer set if it counts as pending
  // then, by the same delayed flag that decides whether the frame-start
  // beat applies it. That flag only rises before the beat, so the plan
  // is wrong only for a set that comes to count later. The beat then
  // flushes the plan, and the frame is laid out again with the set that it
  // applied.
  assign pending_ready = pending_delay[3];
  assign early = band_open && !planned && band_ready && !replan;
  assign restart = opening && planned && beat_frame && (beat_may_take != planned_next);
  assign band_valid = early || (opening && !planned) || (replan && band_ready);
  assign band_set = early ? ((upcoming_frame && pending_ready) ? set_next : active) : (beat_take ? set_next : active);
  assign plan_eye = early ? upcoming_eye : eye;
  assign plan_band = early ? (upcoming_frame ? 8'd0 : upcoming_band) : band;

  always_ff @(posedge clk) begin
    if (!rst_n || mark_error || opening) begin
      planned <= 1'b0;
      planned_next <= 1'b0;
    end
    else if (early) begin
      planned <= 1'b1;
      planned_next <= upcoming_frame && pending_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || mark_error) begin
      replan <= 1'b0;
    end
    else if (restart) begin
      replan <= 1'b1;
    end
    else if (band_valid) begin
      replan <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b1;
    end
    else begin
      flush <= mark_error || restart;
    end
  end

  // settings events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      next_taken <= 1'b0;
    end
    else begin
      frame_started <= opening && beat_frame;
      next_taken <= beat_take;
    end
  end

  // The history gate follows the next group to release, so it moves to the
  // new band with the band's last release.
  assign next_x = band_done ? 12'd0 : x;
  assign next_eye = band_done ? !eye : eye;
  assign smp_dropping = dropping;

  // Groups in flight, released and not yet in the collector's free counts.
  // A group released in cycle 1 enters the buffer at the end of cycle 22
  // and the free counts from cycle 23, when it leaves in_flight.
  logic [20:0] released;
  logic [4:0]  in_flight;
  logic [5:0]  room_needed;
  logic        room_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
      in_flight <= 5'd0;
    end
    else begin
      released <= {released[19:0], release_now};
      in_flight <= in_flight + 5'(release_now) - 5'(released[20]);
    end
  end

  // with the releases of the beat that may be taken now and of the next
  assign room_needed = {1'b0, in_flight} + 6'(release_now) + 6'd2;
  assign room_ok = (pix_free >= room_needed) && (hwb_free >= room_needed);

  // ready for the next cycle
  logic ready_next;
  logic ready_checks;

  assign dropping_next = mark_error || (dropping && !opening);
  assign open_next = !mark_error && (opening || (band_open && !band_done));

  // Band turn. With the next band already in the plan, the band-start beat
  // that follows the last release opens the band for certain, so tready
  // stays high across it. The beat taken right after it is unchecked and
  // cannot release, since group 0 needs seven cells or more. A band that
  // the plan sees only at its start beat keeps tready low for a cycle
  // after that beat, so that its first group is asked for once it is laid
  // out.
  always_comb begin
    ready_next = 1'b0;
    ready_checks = 1'b0;
    if (hold || mark_error) begin
      ready_next = 1'b0;
    end
    else if (dropping_next) begin
      ready_next = 1'b1;
    end
    else if (band_done && planned) begin
      ready_next = 1'b1;
    end
    else if (!open_next) begin
      ready_next = !s_smp_tready;
    end
    else if (opening && (!planned || restart)) begin
      ready_next = 1'b0;
    end
    else begin
      ready_next = !replan && plan_valid && plan_ok && hist_ok && room_ok;
      ready_checks = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_smp_tready <= 1'b0;
    end
    else begin
      s_smp_tready <= core_ready && (settle == 3'd5) && ready_next;
    end
  end

  always_ff @(posedge clk) begin
    ready_checked <= ready_checks;
  end

  // released group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
    end
    else begin
      grp_valid <= release_now;
    end
  end

  logic group_clk;

  fru_clock_gate u_group_gate (
    .clk     (clk),
    .en      (release_now),
    .test_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    grp.frame_first <= !eye && (band == 8'd0) && (x == 12'd0) && (g == 3'd0);
    grp.band_last <= (x == band_last_x) && (g == 3'd7);
    grp.eye <= eye;
    grp.band <= band;
    grp.x <= x;
    grp.g <= g;
    grp.width4 <= active.width4;
    grp.bands <= active.bands;
    grp.nb <= plan_nb;
  end

  // sample checks
  logic [2:0]   lane_valid;
  logic [35:0]  lane_column;
  logic [14:0]  lane_row;
  logic [2:0]   push_valid;
  logic [8:0]   push_bank;
  logic [23:0]  push_addr;
  logic [191:0] push_data;
  logic         err_jitter;
  logic         err_window;
  logic         err_order;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      lane_valid[k] = processed && port_user[18*k + 17];
      lane_column[12*k +: 12] = port_user[18*k +: 12];
      lane_row[5*k +: 5] = port_user[18*k + 12 +: 5];
    end
  end

  fru_ingest_check u_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (processed),
    .beat_first   (opening),
    .lane_valid   (lane_valid),
    .lane_column  (lane_column),
    .lane_row     (lane_row),
    .lane_data    (port_data),
    .fovea_lo     (beat_bounds[0]),
    .fovea_hi     (beat_bounds[1]),
    .middle_lo    (beat_bounds[2]),
    .middle_hi    (beat_bounds[3]),
    .fovea_rows   (beat_fovea_rows),
    .middle_rows  (beat_middle_rows),
    .jitter       (beat_jitter),
    .width4       (beat_width4),
    .window       ({window_hi, window_lo}),
    .address_base ({base_down, base_mid}),
    .err_jitter   (err_jitter),
    .err_window   (err_window),
    .err_order    (err_order),
    .push_valid   (push_valid),
    .push_bank    (push_bank),
    .push_addr    (push_addr),
    .push_data    (push_data)
  );

  // neighbourhood buffer
  logic [BANKS-1:0] bank_read;
  logic [7:0]       bank_addr [BANKS];
  logic [63:0]      bank_data [BANKS];
  logic [BANKS-1:0] bank_overflow;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = 1'b0;
      bank_addr[b] = 8'd0;
      for (int l = 0; l < 3; l++) begin
        if (pop_valid[l] && pop_bank[3*l +: 3] == 3'(b)) begin
          bank_read[b] = 1'b1;
          bank_addr[b] = bank_addr[b] | pop_addr[8*l +: 8];
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fru_ingest_bank #(
      .BANK  (b),
      .DEPTH (QUEUE_DEPTH)
    ) u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .rd         (bank_read[b]),
      .rd_addr    (bank_addr[b]),
      .push_valid (push_valid),
      .push_bank  (push_bank),
      .push_addr  (push_addr),
      .push_data  (push_data),
      .rd_data    (bank_data[b]),
      .overflow   (bank_overflow[b])
    );
  end

  // Bus registers, cycle p + 3. The mirror takes the motion from a copy
  // of its own, so that the buses to the tiles do not carry it.
  logic [2:0]  lane_bank_1 [3];
  logic [2:0]  lane_bank_2 [3];
  logic [71:0] bus_motion;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      lane_bank_1[l] <= pop_bank[3*l +: 3];
      lane_bank_2[l] <= lane_bank_1[l];
      bcast_data[64*l +: 64] <= bank_data[lane_bank_2[l]];
      bus_motion[24*l +: 24] <= bank_data[lane_bank_2[l]][36 +: 24];
    end
  end

  // motion mirror
  fru_ingest_mirror u_mirror (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .bus_motion (bus_motion),
    .mask       (mir_mask),
    .parity     (mir_parity),
    .grp_valid  (grp_valid),
    .grp_g      (grp.g),
    .grp_parity ({grp.nb[19], grp.nb[10], grp.nb[1]}),
    .mot_valid  (mot_valid),
    .mot        (mot)
  );

  // error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_event <= '0;
    end
    else begin
      err_event <= '0;
      err_event[ERR_SMP_MARK] <= mark_error;
      err_event[ERR_SMP_JITTER] <= err_jitter;
      err_event[ERR_SMP_WINDOW] <= err_window;
      err_event[ERR_SMP_ORDER] <= err_order;
      err_event[ERR_SMP_OVERFLOW] <= |bank_overflow;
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

  // invariants
  for (genvar l = 0; l < 3; l++) begin : g_pop_check
    for (genvar m = l + 1; m < 3; m++) begin : g_pair
      assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        !(pop_valid[l] && pop_valid[m] && pop_bank[3*l +: 3] == pop_bank[3*m +: 3]
          && pop_addr[8*l +: 8] != pop_addr[8*m +: 8]))
        else $error("two pops on one bank at different addresses");
      assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
        !(|(mir_mask[SLOTS*l +: SLOTS] & mir_mask[SLOTS*m +: SLOTS]) && mir_parity[l] == mir_parity[m]))
        else $error("two buses write one mirror entry");
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(|bank_overflow))
    else $error("neighbourhood queue overflow");

  // With unknown beats offered while tready is low, this shows that no
  // path runs from the port to tready.
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !$isunknown(s_smp_tready))
    else $error("s_smp_tready unknown");

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    release_now |-> plan_valid && plan_x == x && plan_g == g && plan_last == band_done)
    else $error("plan out of step with the release count");

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) band_valid |-> band_ready)
    else $error("band announced while the plan is not ready");

  // Band turn. With the last release of a band taken in cycle t and the
  // band-start beat in t + 1, the next band's first release comes in t + 3
  // at the earliest, because group 0 needs three beats of cells.
  logic       turn_open;
  logic [2:0] turn_cycles;

  always @(posedge clk) begin
    if (!rst_n || mark_error) begin
      turn_open <= 1'b0;
      turn_cycles <= 3'd0;
    end
    else if (band_done) begin
      turn_open <= 1'b1;
      turn_cycles <= 3'd1;
    end
    else begin
      if (release_now) begin
        turn_open <= 1'b0;
      end
      if (turn_cycles != 3'd7) begin
        turn_cycles <= turn_cycles + 3'd1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    release_now && turn_open |-> turn_cycles >= 3'd3)
    else $error("band turn of %0d cycles, fewer than three", turn_cycles);

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    next_pending && $past(next_pending) |-> set_next == $past(set_next))
    else $error("pending set changed");

endmodule
