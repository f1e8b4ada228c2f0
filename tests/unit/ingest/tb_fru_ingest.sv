// Unit testbench of fru_ingest with its own stream generator and checkers
module tb_fru_ingest;
  import fru_pkg::*;
  import ingest_tb_pkg::*;

  // clock
  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // device under test
  logic              rst_n;
  logic              s_smp_tvalid;
  logic              s_smp_tready;
  logic [191:0]      s_smp_tdata;
  logic [65:0]       s_smp_tuser;
  logic              core_ready;
  logic              set_load;
  settings_t         set_now;
  logic              next_pending;
  settings_t         set_next;
  logic              next_taken;
  logic              frame_started;
  logic [9:0]        act_width4;
  logic [7:0]        act_bands;
  logic [11:0]       next_x;
  logic              next_eye;
  logic              hist_ok;
  logic [5:0]        pix_free;
  logic [5:0]        hwb_free;
  logic              grp_valid;
  group_t            grp;
  logic              mot_valid;
  logic [71:0]       mot;
  logic [191:0]      bcast_data;
  logic [35:0]       cap_en;
  logic [179:0]      cap_addr;
  logic              smp_dropping;
  logic [ERRORS-1:0] err_event;

  fru_ingest dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .s_smp_tvalid  (s_smp_tvalid),
    .s_smp_tready  (s_smp_tready),
    .s_smp_tdata   (s_smp_tdata),
    .s_smp_tuser   (s_smp_tuser),
    .core_ready    (core_ready),
    .set_load      (set_load),
    .set_now       (set_now),
    .next_pending  (next_pending),
    .set_next      (set_next),
    .next_taken    (next_taken),
    .frame_started (frame_started),
    .act_width4    (act_width4),
    .act_bands     (act_bands),
    .next_x        (next_x),
    .next_eye      (next_eye),
    .hist_ok       (hist_ok),
    .pix_free      (pix_free),
    .hwb_free      (hwb_free),
    .grp_valid     (grp_valid),
    .grp           (grp),
    .mot_valid     (mot_valid),
    .mot           (mot),
    .bcast_data    (bcast_data),
    .cap_en        (cap_en),
    .cap_addr      (cap_addr),
    .smp_dropping  (smp_dropping),
    .err_event     (err_event)
  );

  // entries of the collector's buffer
  localparam int COLLECTOR_GROUPS = 26;

  // knobs
  string test_name;
  int    seed;
  int    width4;
  int    bands;
  int    frames;
  int    lead;
  int    gap_percent;
  int    east_percent;
  int    hist_percent;
  int    inject_percent;
  bit    xprop;
  string mark_kind;
  int    mark_band;

  // expected beats and groups
  typedef struct {
    logic [191:0] data;
    logic [65:0]  user;
    bit           processed;
    bit           frame_start;
    bit           releases;
    int           group;
    bit [2:0]     legal;
    int           bank [3];
    int           addr [3];
    bit [ERRORS-1:0] errors;
  } beat_t;

  typedef struct {
    group_t      grp;
    logic [71:0] motion;
    bit [2:0]    motion_known;
  } group_expect_t;

  typedef struct {
    int          cycle;
    int          group;
    logic [26:0] nb;
  } due_t;

  typedef struct {
    int          cycle;
    int          lane;
    logic [63:0] data;
  } bus_expect_t;

  typedef struct {
    int          cycle;
    logic [63:0] data;
  } write_t;

  beat_t         beats [$];
  group_expect_t groups [$];
  due_t          grp_due [$];
  due_t          mot_due [$];
  bus_expect_t   bus_due [$];
  write_t        written [int][$];

  int cycle;
  int fails;
  int checked_groups;
  int checked_motion;
  int checked_pops;
  int unknown_pops;
  int accepted_beats;
  int expect_errors [ERRORS];
  int seen_errors [ERRORS];
  int expect_frames;
  int seen_frames;
  int seen_taken;
  int held_cycles;
  int pix_used;
  int hwb_used;
  int pix_peak;
  int write_due [int];

  function automatic void fail(string message);
    fails++;
    if (fails <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // One band of the stream. Cells go out in order, each group is released
  // once the cells it needs are out, and no cell leaves more than lead
  // columns ahead of the first group that needs it. With inject set, some
  // beats carry a bad sample as well.
  function automatic void make_band(settings_t set, bit eye, int band, bit frame, bit dropped,
                                    bit inject, string mark);
    int          width;
    int          groups_in_band;
    int          cell_x [$];
    int          cell_y [$];
    int          cell_s [$];
    logic [63:0] cell_data [$];
    bit          cell_bad [$];
    int          index_of [int];
    int          need_max [$];
    int          first_need [$];
    int          jx;
    int          jy;
    int          next_cell;
    int          next_group;
    bit          first;
    bit          drop;
    int          mark_group;
    int          first_group;

    width = 4 * int'(set.width4);
    groups_in_band = 8 * width;
    jx = int'(set.jitter[1:0]);
    jy = int'(set.jitter[3:2]);
    drop = dropped;

    // cells in stream order
    for (int x = 0; x < width; x++) begin
      for (int y = 0; y < 24; y++) begin
        cell_t c;
        c = cell_of(set, eye, band, x, y);
        if (c.x == x && c.y == y) begin
          index_of[32 * x + y] = cell_x.size();
          cell_x.push_back(x);
          cell_y.push_back(y);
          cell_s.push_back(c.s);
          cell_data.push_back({$urandom, $urandom});
          cell_bad.push_back(1'b0);
          first_need.push_back(groups_in_band);
        end
      end
    end

    // what each group needs
    for (int n = 0; n < groups_in_band; n++) begin
      cell_t needs [$];
      int    top;
      group_needs(set, eye, band, n / 8, n % 8, needs);
      top = 0;
      foreach (needs[i]) begin
        int c;
        c = index_of[32 * needs[i].x + needs[i].y];
        if (c > top) begin
          top = c;
        end
        if (first_need[c] > n) begin
          first_need[c] = n;
        end
      end
      need_max.push_back(top);
    end

    mark_group = (mark != "") ? 8 + int'($urandom % (groups_in_band - 16)) : -1;
    first_group = groups.size();
    next_cell = 0;
    next_group = 0;
    first = 1'b1;

    // beats
    while (first || next_group < groups_in_band) begin
      beat_t b;
      int    wanted;
      int    count;
      int    top;
      int    lanes [$];
      int    release_x;
      bit    must;

      b.data = {6{$urandom}};
      b.user = 66'({$urandom, $urandom, $urandom});
      b.processed = !drop;
      b.frame_start = 1'b0;
      b.releases = 1'b0;
      b.group = -1;
      b.legal = '0;
      b.errors = '0;
      for (int k = 0; k < 3; k++) begin
        b.user[18*k + 17] = 1'b0;
        b.bank[k] = 0;
        b.addr[k] = 0;
      end
      b.user[65:54] = '0;
      release_x = next_group / 8;

      // samples
      top = first ? -1 : need_max[next_group];
      must = top >= next_cell;
      wanted = $urandom % 4;
      if (must && wanted == 0) begin
        wanted = 1;
      end
      if (!first && ($urandom % 100) < 3) begin
        wanted = 0;
      end
      count = 0;
      while (count < wanted && next_cell + count < cell_x.size()
             && (next_cell + count <= top || first_need[next_cell + count] / 8 - release_x <= lead)) begin
        count++;
      end
      lanes = {0, 1, 2};
      lanes.shuffle();
      for (int n = 0; n < count; n++) begin
        int c;
        int k;
        int s;
        c = next_cell + n;
        k = lanes[n];
        s = cell_s[c];
        b.user[18*k +: 12] = 12'(cell_x[c] + jx % s);
        b.user[18*k + 12 +: 5] = 5'(cell_y[c] + jy % s);
        b.user[18*k + 17] = 1'b1;
        b.data[64*k +: 64] = cell_data[c];
        b.legal[k] = 1'b1;
        b.bank[k] = bank_of(cell_x[c], cell_y[c]);
        b.addr[k] = addr_of(cell_x[c], cell_y[c]);
        if (cell_x[c] - release_x < 0 || cell_x[c] - release_x > 76) begin
          $fatal(1, "stream generator left the window");
        end
      end
      next_cell += count;

      // A bad sample on a spare lane or in place of a good one. A copy of
      // a cell whose only sample failed the jitter test would be in order,
      // so such cells are not copied.
      if (inject && !first && ($urandom % 100) < inject_percent) begin
        int kind;
        int k;
        int copy_cell;
        kind = $urandom % 3;
        copy_cell = next_cell - count - 1 - int'($urandom % 4);
        k = lanes[count < 3 ? count : 2];
        if (kind == 0 && count > 0 && cell_s[next_cell - 1] > 1) begin
          int c;
          int s;
          c = next_cell - 1;
          s = cell_s[c];
          k = lanes[count - 1];
          b.user[18*k +: 12] = 12'(cell_x[c] + (jx + 1) % s);
          b.legal[k] = 1'b0;
          cell_bad[c] = 1'b1;
          b.errors[ERR_SMP_JITTER] = 1'b1;
        end
        else if (kind == 1 && count < 3 && copy_cell >= 0 && !cell_bad[copy_cell]) begin
          int c;
          c = copy_cell;
          b.user[18*k +: 12] = 12'(cell_x[c] + jx % cell_s[c]);
          b.user[18*k + 12 +: 5] = 5'(cell_y[c] + jy % cell_s[c]);
          b.user[18*k + 17] = 1'b1;
          b.data[64*k +: 64] = ~cell_data[c];
          b.errors[ERR_SMP_ORDER] = 1'b1;
          if (cell_x[c] - release_x < 0) begin
            b.errors[ERR_SMP_WINDOW] = 1'b1;
          end
        end
        else if (kind == 2 && count < 3) begin
          b.user[18*k +: 12] = 12'(width + jx);
          b.user[18*k + 12 +: 5] = 5'(jy);
          b.user[18*k + 17] = 1'b1;
          b.errors[ERR_SMP_WINDOW] = 1'b1;
        end
      end

      // marks and release
      if (first) begin
        b.user[55] = 1'b1;
        b.user[56] = frame;
        b.user[57] = eye;
        b.user[65:58] = 8'(band);
        if (mark == "index") begin
          b.user[65:58] = 8'(band + 1);
        end
        if (mark == "release") begin
          b.user[54] = 1'b1;
        end
        b.frame_start = frame && !drop;
      end
      else if (next_group < groups_in_band && next_cell > need_max[next_group]
               && (($urandom % 100) < 85 || count == 0)) begin
        group_expect_t e;
        b.user[54] = 1'b1;
        b.releases = 1'b1;
        e.grp = '0;
        e.grp.frame_first = frame && !eye && next_group == 0;
        e.grp.band_last = next_group == groups_in_band - 1;
        e.grp.eye = eye;
        e.grp.band = 8'(band);
        e.grp.x = 12'(next_group / 8);
        e.grp.g = 3'(next_group % 8);
        e.grp.width4 = set.width4;
        e.grp.bands = set.bands;
        e.motion_known = '0;
        e.motion = '0;
        b.group = groups.size();
        groups.push_back(e);
        next_group++;
      end
      if (!b.processed) begin
        b.errors = '0;
        b.releases = 1'b0;
      end
      if (first && (mark == "index" || mark == "release")) begin
        b.errors = '0;
        b.errors[ERR_SMP_MARK] = !drop;
        b.processed = 1'b0;
        b.releases = 1'b0;
        drop = 1'b1;
      end
      beats.push_back(b);
      first = 1'b0;

      // a band start inside the band
      if (mark == "start" && next_group == mark_group && b.releases) begin
        beat_t m;
        m = b;
        m.user = '0;
        m.user[55] = 1'b1;
        m.user[57] = !eye;
        m.user[65:58] = 8'(band + int'(eye));
        m.legal = '0;
        m.releases = 1'b0;
        m.processed = 1'b0;
        m.frame_start = 1'b0;
        m.errors = '0;
        m.errors[ERR_SMP_MARK] = !drop;
        beats.push_back(m);
        drop = 1'b1;
      end
    end

    // one release too many
    if (mark == "extra") begin
      beat_t m;
      m = beats[beats.size() - 1];
      m.user = '0;
      m.user[54] = 1'b1;
      m.legal = '0;
      m.releases = 1'b0;
      m.processed = 1'b0;
      m.frame_start = 1'b0;
      m.errors = '0;
      m.errors[ERR_SMP_MARK] = !drop;
      beats.push_back(m);
    end

    // own motion of every pixel of the band's groups
    for (int n = first_group; n < groups.size(); n++) begin
      for (int k = 0; k < 3; k++) begin
        cell_t c;
        int    i;
        c = cell_of(set, eye, band, int'(groups[n].grp.x), 3 * int'(groups[n].grp.g) + k);
        i = index_of[32 * c.x + c.y];
        groups[n].motion[24*k +: 24] = cell_data[i][59:36];
        groups[n].motion_known[k] = !cell_bad[i];
      end
    end
  endfunction

  // A frame: left and right band of each band index
  function automatic bit make_frame(settings_t set, bit inject, string mark, int mark_band);
    bit dropped;
    dropped = 1'b0;
    for (int band = 0; band < int'(set.bands); band++) begin
      for (int eye = 0; eye < 2; eye++) begin
        string m;
        m = (2 * band + eye == mark_band) ? mark : "";
        make_band(set, 1'(eye), band, band == 0 && eye == 0, dropped, inject, m);
        if (m != "") begin
          dropped = 1'b1;
        end
      end
    end
    return dropped;
  endfunction

  // stream driver
  always @(negedge clk) begin
    if (beats.size() > 0 && rst_n && ($urandom % 100) >= gap_percent) begin
      s_smp_tvalid = 1'b1;
      s_smp_tdata = beats[0].data;
      s_smp_tuser = beats[0].user;
    end
    else begin
      s_smp_tvalid = 1'b0;
      s_smp_tdata = xprop ? 'x : {6{$urandom}};
      s_smp_tuser = xprop ? 'x : 66'({$urandom, $urandom, $urandom});
    end
    if (xprop && !s_smp_tready) begin
      s_smp_tvalid = 1'bx;
      s_smp_tdata = 'x;
      s_smp_tuser = 'x;
    end
    hist_ok = ($urandom % 100) >= hist_percent;
    pix_free = 6'(COLLECTOR_GROUPS - pix_used);
    hwb_free = 6'(COLLECTOR_GROUPS - hwb_used);
  end

  // drop what a core reset leaves in flight
  task automatic core_reset_drop();
    grp_due.delete();
    mot_due.delete();
    bus_due.delete();
    write_due.delete();
    pix_used = 0;
    hwb_used = 0;
    foreach (beats[n]) begin
      if (beats[n].user[55] && beats[n].user[56]) begin
        break;
      end
      beats[n].processed = 1'b0;
      beats[n].releases = 1'b0;
      beats[n].errors = '0;
    end
  endtask

  // checkers, one cycle at a time
  logic was_dropping;
  logic was_holding;
  int   reset_cycles;
  int   ready_cycles;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      ready_cycles = 0;
      if (s_smp_tready !== 1'b0 && reset_cycles > 1) begin
        fail("s_smp_tready during reset");
      end
    end
    else begin
      reset_cycles = 0;
      ready_cycles = core_ready ? ready_cycles + 1 : 0;

      // accepted beat
      if (s_smp_tvalid === 1'b1 && s_smp_tready === 1'b1) begin
        beat_t b;
        b = beats.pop_front();
        accepted_beats++;
        for (int e = 0; e < ERRORS; e++) begin
          expect_errors[e] += int'(b.errors[e]);
        end
        if (b.frame_start && b.processed) begin
          expect_frames++;
        end
        if (b.processed) begin
          for (int k = 0; k < 3; k++) begin
            if (b.legal[k]) begin
              write_t w;
              w.cycle = cycle;
              w.data = b.data[64*k +: 64];
              written[256 * b.bank[k] + b.addr[k]].push_back(w);
            end
          end
        end
        if (b.releases && b.processed) begin
          due_t d;
          d.group = b.group;
          d.nb = 'x;
          d.cycle = cycle + 2;
          grp_due.push_back(d);
          d.cycle = cycle + 7;
          mot_due.push_back(d);
          write_due[cycle + 22] = write_due.exists(cycle + 22) ? write_due[cycle + 22] + 1 : 1;
        end
      end

      // released groups, with the descriptor the plan gave at release
      if (dut.release_now === 1'b1) begin
        foreach (grp_due[n]) begin
          if (grp_due[n].cycle == cycle + 1) begin
            grp_due[n].nb = dut.plan_nb;
          end
        end
      end
      if (grp_due.size() > 0 && grp_due[0].cycle == cycle) begin
        group_t want;
        want = groups[grp_due[0].group].grp;
        if (grp_valid !== 1'b1) begin
          fail($sformatf("group %0d missing", grp_due[0].group));
        end
        else if ({grp.frame_first, grp.band_last, grp.eye, grp.band, grp.x, grp.g, grp.width4, grp.bands}
                 !== {want.frame_first, want.band_last, want.eye, want.band, want.x, want.g, want.width4, want.bands}) begin
          fail($sformatf("group fields: got x %0d g %0d band %0d eye %0d first %0d last %0d, want x %0d g %0d band %0d eye %0d first %0d last %0d",
                         grp.x, grp.g, grp.band, grp.eye, grp.frame_first, grp.band_last,
                         want.x, want.g, want.band, want.eye, want.frame_first, want.band_last));
        end
        else if (grp.nb !== grp_due[0].nb) begin
          fail("group descriptor not taken from the plan");
        end
        checked_groups++;
        void'(grp_due.pop_front());
      end
      else if (grp_valid === 1'b1) begin
        fail("unexpected group");
      end

      // own motion
      if (mot_due.size() > 0 && mot_due[0].cycle == cycle) begin
        group_expect_t e;
        e = groups[mot_due[0].group];
        if (mot_valid !== 1'b1) begin
          fail("motion missing");
        end
        for (int k = 0; k < 3; k++) begin
          if (e.motion_known[k] && mot[24*k +: 24] !== e.motion[24*k +: 24]) begin
            fail($sformatf("motion of group %0d pixel %0d: got %h want %h", mot_due[0].group, k,
                           mot[24*k +: 24], e.motion[24*k +: 24]));
          end
          if (e.motion_known[k]) begin
            checked_motion++;
          end
        end
        void'(mot_due.pop_front());
      end
      else if (mot_valid === 1'b1) begin
        fail("unexpected motion");
      end

      // pops and bus registers
      for (int l = 0; l < 3; l++) begin
        if (dut.pop_valid[l] === 1'b1) begin
          int key;
          key = 256 * int'(dut.pop_bank[3*l +: 3]) + int'(dut.pop_addr[8*l +: 8]);
          if (written.exists(key)) begin
            bus_expect_t x;
            int n;
            n = -1;
            for (int i = 0; i < written[key].size(); i++) begin
              if (written[key][i].cycle <= cycle - 2) begin
                n = i;
              end
            end
            if (n >= 0) begin
              x.cycle = cycle + 3;
              x.lane = l;
              x.data = written[key][n].data;
              bus_due.push_back(x);
            end
            else begin
              unknown_pops++;
            end
          end
          else begin
            unknown_pops++;
          end
        end
      end
      while (bus_due.size() > 0 && bus_due[0].cycle == cycle) begin
        if (bcast_data[64*bus_due[0].lane +: 64] !== bus_due[0].data) begin
          fail($sformatf("bus %0d: got %h want %h", bus_due[0].lane,
                         bcast_data[64*bus_due[0].lane +: 64], bus_due[0].data));
        end
        checked_pops++;
        void'(bus_due.pop_front());
      end

      // a flush takes the motion of groups whose pops were still queued
      if (dut.flush === 1'b1) begin
        foreach (mot_due[n]) begin
          groups[mot_due[n].group].motion_known = '0;
        end
      end

      // errors and settings events
      for (int e = 0; e < ERRORS; e++) begin
        seen_errors[e] += int'(err_event[e] === 1'b1);
      end
      seen_frames += int'(frame_started === 1'b1);
      held_cycles += int'(dut.hold === 1'b1);
      seen_taken += int'(next_taken === 1'b1);

      // tready while dropping, and never before the core is ready
      if (was_dropping && smp_dropping && !was_holding && s_smp_tready !== 1'b1 && ready_cycles > 8) begin
        fail("s_smp_tready low while dropping");
      end
      if (!core_ready && s_smp_tready !== 1'b0) begin
        fail("s_smp_tready before core ready");
      end
      was_dropping = smp_dropping === 1'b1;
      was_holding = dut.hold === 1'b1;
      if ($isunknown({s_smp_tready, grp_valid, mot_valid, next_taken, frame_started, err_event,
                      smp_dropping, next_x, next_eye})) begin
        fail("unknown control output");
      end
      if (ready_cycles > 0 && $isunknown({act_width4, act_bands})) begin
        fail("unknown active geometry");
      end

      // collector buffers, written at the end of cycle 22 and counted from
      // cycle 23 as the collector does, drained at random
      if (write_due.exists(cycle)) begin
        pix_used += write_due[cycle];
        hwb_used += write_due[cycle];
        write_due.delete(cycle);
        if (pix_used > COLLECTOR_GROUPS || hwb_used > COLLECTOR_GROUPS) begin
          fail("collector buffer overrun");
        end
        if (pix_used > pix_peak) begin
          pix_peak = pix_used;
        end
      end
      if (pix_used > 0 && ($urandom % 100) >= east_percent) begin
        pix_used--;
      end
      if (hwb_used > 0 && ($urandom % 100) >= east_percent / 2) begin
        hwb_used--;
      end
    end
    cycle++;
  end

  // deepest write queue and longest run of reads of one bank
  int queue_peak [8];
  int read_run [8];
  int read_run_peak [8];

  for (genvar b = 0; b < 8; b++) begin : g_queue_peak
    always @(posedge clk) begin
      if (int'(dut.g_bank[b].u_bank.count) > queue_peak[b]) begin
        queue_peak[b] = int'(dut.g_bank[b].u_bank.count);
      end
      read_run[b] = (dut.bank_read[b] === 1'b1) ? read_run[b] + 1 : 0;
      if (read_run[b] > read_run_peak[b]) begin
        read_run_peak[b] = read_run[b];
      end
    end
  end

  // settings and test sequence
  settings_t first_set;
  settings_t second_set;

  task automatic start_core();
    rst_n = 1'b0;
    core_ready = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    set_load = 1'b1;
    @(negedge clk);
    set_load = 1'b0;
    core_ready = 1'b1;
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((beats.size() > 0 || grp_due.size() > 0 || mot_due.size() > 0 || bus_due.size() > 0)
           && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (30) @(negedge clk);
    if (beats.size() > 0) begin
      fail($sformatf("stream stalled with %0d beats left", beats.size()));
    end
  endtask

  initial begin
    test_name = "stream";
    seed = 0;
    width4 = 8;
    bands = 2;
    frames = 2;
    lead = 64;
    gap_percent = 10;
    east_percent = 5;
    hist_percent = 5;
    inject_percent = 0;
    xprop = 1'b0;
    mark_kind = "";
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("width4=%d", width4));
    void'($value$plusargs("bands=%d", bands));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("east=%d", east_percent));
    void'($value$plusargs("hist=%d", hist_percent));
    void'($value$plusargs("mark=%s", mark_kind));
    mark_band = 1 + int'($urandom % 2);
    void'($value$plusargs("mark_band=%d", mark_band));
    xprop = $test$plusargs("xprop");

    cycle = 0;
    fails = 0;
    was_dropping = 1'b0;
    was_holding = 1'b0;
    reset_cycles = 0;
    ready_cycles = 0;
    pix_used = 0;
    hwb_used = 0;
    pix_peak = 0;
    held_cycles = 0;
    for (int e = 0; e < ERRORS; e++) begin
      expect_errors[e] = 0;
      seen_errors[e] = 0;
    end
    for (int b = 0; b < 8; b++) begin
      queue_peak[b] = 0;
      read_run[b] = 0;
      read_run_peak[b] = 0;
    end

    // fovea near the left third, away from the right edge, or all one rate
    first_set = make_settings(width4, bands, 3, 1, 4 * width4 / 3, 30, 1, 2, 3, 4);
    second_set = make_settings(width4, bands, 1, 2, 4 * width4 / 2, 20, 2, 1, 4, 2);
    if ($test$plusargs("all_fovea")) begin
      first_set = make_settings(width4, bands, 3, 1, 2 * width4, 12 * bands, 255, 255, 255, 255);
      second_set = make_settings(width4, bands, 1, 2, 2 * width4, 12 * bands, 255, 255, 255, 255);
    end
    if ($test$plusargs("all_coarse")) begin
      first_set = make_settings(width4, bands, 3, 1, 0, 0, 0, 0, 0, 0);
      second_set = make_settings(width4, bands, 1, 2, 0, 0, 0, 0, 0, 0);
    end
    set_now = first_set;
    set_next = first_set;
    set_load = 1'b0;
    next_pending = 1'b0;
    s_smp_tvalid = 1'b0;
    hist_ok = 1'b1;
    pix_free = 6'(COLLECTOR_GROUPS);
    hwb_free = 6'(COLLECTOR_GROUPS);

    start_core();

    case (test_name)
      "stream": begin
        void'(make_frame(first_set, 1'b0, "", -1));
        for (int f = 1; f < frames; f++) begin
          void'(make_frame(second_set, 1'b0, "", -1));
        end
        wait (seen_frames == 1);
        @(negedge clk);
        set_next = second_set;
        next_pending = 1'b1;
        wait (seen_taken == 1);
        @(negedge clk);
        next_pending = 1'b0;
        set_now = second_set;
        drain(200000);
        if (seen_taken != 1) begin
          fail("commit not taken exactly once");
        end
      end
      "errors": begin
        inject_percent = 4;
        void'(make_frame(first_set, 1'b1, "", -1));
        void'(make_frame(first_set, 1'b0, mark_kind == "" ? "index" : mark_kind, mark_band));
        void'(make_frame(first_set, 1'b1, "", -1));
        drain(200000);
      end
      "reset": begin
        void'(make_frame(first_set, 1'b0, "", -1));
        void'(make_frame(first_set, 1'b0, "", -1));
        repeat (300 + int'($urandom % 600)) @(negedge clk);
        core_reset_drop();
        start_core();
        drain(200000);
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase

    for (int e = 0; e < ERRORS; e++) begin
      if (seen_errors[e] != expect_errors[e]) begin
        fail($sformatf("error bit %0d: %0d pulses, %0d expected", e, seen_errors[e], expect_errors[e]));
      end
    end
    if (seen_frames != expect_frames) begin
      fail($sformatf("%0d frame starts, %0d expected", seen_frames, expect_frames));
    end
    $display("%s seed %0d: %0d beats, %0d groups, %0d motion words, %0d pops checked (%0d unknown), peak buffer %0d, peak queue %0d, read run %0d",
             test_name, seed, accepted_beats, checked_groups, checked_motion, checked_pops, unknown_pops, pix_peak,
             queue_peak.max()[0], read_run_peak.max()[0]);
    $display("errors seen %0d %0d %0d %0d %0d, frames %0d, commits %0d, band starts held %0d cycles, cycles %0d",
             seen_errors[ERR_SMP_WINDOW], seen_errors[ERR_SMP_ORDER], seen_errors[ERR_SMP_JITTER],
             seen_errors[ERR_SMP_MARK], seen_errors[ERR_SMP_OVERFLOW], seen_frames, seen_taken, held_cycles, cycle);
    if (fails > 0) begin
      $fatal(1, "%0d checks failed", fails);
    end
    $display("PASS");
    $finish;
  end

endmodule
