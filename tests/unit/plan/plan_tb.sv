// Testbench of the delivery plan: plays the ingest's release control and
// checks every pop and capture against the expectation file of a run.
module plan_tb;
  import fru_pkg::*;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          band_valid;
  logic          band_ready;
  settings_t     band_set;
  logic          band_eye;
  logic [7:0]    band_index;
  logic          flush;
  logic          next_valid;
  logic          next_ok;
  logic [11:0]   next_x;
  logic [2:0]    next_g;
  logic          next_last;
  logic [26:0]   next_nb;
  logic          release_now;
  logic [2:0]    pop_valid;
  logic [8:0]    pop_bank;
  logic [23:0]   pop_addr;
  logic [35:0]   cap_en;
  logic [179:0]  cap_addr;
  logic [71:0]   mir_mask;
  logic [2:0]    mir_parity;

  fru_ingest_plan dut (.*);

  always #1 clk = !clk;

  // Expectations
  typedef struct {
    int width4;
    int eye;
    int index;
    int lx;
    int ly;
    int rx;
    int ry;
    longint region_left;
    longint region_right;
    int first_group;
    int groups;
  } band_t;

  typedef struct {
    int band;
    int x;
    int g;
    int last;
    longint nb;
    int first_value;
    int values;
    int own_bank [3];
    int own_addr [3];
    longint released;
  } group_t_;

  typedef struct {
    int group;
    int bank;
    int addr;
    int prio;
    int tiles;
    longint addrs;
    int mirror;
    int parity;
    int reload;
    int after;
    longint popped;
  } value_t;

  band_t   bands[$];
  group_t_ groups[$];
  value_t  values[$];

  task automatic read_run(input string path);
    int fd;
    string kind;
    int code;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    forever begin
      code = $fscanf(fd, "%s", kind);
      if (code != 1 || kind == "E") begin
        break;
      end
      if (kind == "B") begin
        band_t b;
        code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d", b.width4, b.eye, b.index,
                       b.lx, b.ly, b.rx, b.ry, b.region_left, b.region_right);
        b.first_group = groups.size();
        b.groups = 0;
        bands.push_back(b);
      end else if (kind == "G") begin
        group_t_ g;
        code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d %d %d", g.x, g.g, g.last, g.nb, g.values,
                       g.own_bank[0], g.own_addr[0], g.own_bank[1], g.own_addr[1],
                       g.own_bank[2], g.own_addr[2]);
        g.band = bands.size() - 1;
        g.first_value = values.size();
        g.released = -1;
        groups.push_back(g);
        bands[bands.size() - 1].groups++;
      end else if (kind == "V") begin
        value_t v;
        code = $fscanf(fd, "%d %d %d %d %d %d %d %d %d", v.bank, v.addr, v.prio, v.tiles,
                       v.addrs, v.mirror, v.parity, v.reload, v.after);
        v.group = groups.size() - 1;
        v.popped = -1;
        values.push_back(v);
      end
    end
    $fclose(fd);
  endtask

  // Stimulus settings; hold keeps tready low for that many cycles after
  // every release of a group 0, and flush_band takes the band-start beat of
  // that band, laid out early, as a mark mismatch: the plan is flushed in
  // the second cycle after the beat, as the ingest does, and the band is
  // offered again as a fresh one. The bases then return to the last
  // released groups' own, so the expectations are those of the run
  // without the flush.
  int     seed;
  int     valid_pct;
  int     ready_pct;
  int     hold_cycles;
  int     hold_left;
  int     flush_band;
  int     flush_wait;
  longint cycle = 0;
  int     errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Ingest model: tready from next_ok, one band start beat, then releases.
  // The next band goes to the plan as soon as the plan is free, at a frame
  // start too, and tready stays high across the band turn. A band that the
  // plan gets only with its start beat drops tready for a cycle after that
  // beat, as the ingest does. The beat right after a band-start beat never
  // releases, because group 0 needs three beats of cells.
  logic   tready;
  logic   planned;
  logic   early;
  int     band_at;
  int     group_at;
  int     released_in_band;
  logic   band_open;
  logic   band_fresh;
  logic   accept_release;
  int     stall_cycles;
  int     stall_fill;
  int     stall_start;
  int     offered;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Pops waiting for their captures
  typedef struct {
    longint cycle;
    int lane;
    int bank;
    int addr;
  } pop_t;

  pop_t pops[$];

  // Motion mirror as the ingest keeps it: for each slot and tag, the
  // buffer word whose motion it holds, or -1
  int mirror_word [24][2];

  task automatic write_mirror(input pop_t p);
    for (int y = 0; y < 24; y++) begin
      if (mir_mask[24*p.lane+y]) begin
        mirror_word[y][mir_parity[p.lane]] = 256 * p.bank + p.addr;
      end
    end
  endtask

  // In cycle 6 of its group reprojection takes the motion of each pixel's
  // own cell from the entry tagged by bit 0 of its slot's base
  task automatic check_mirror(input int gi);
    for (int k = 0; k < 3; k++) begin
      int y;
      int tag;
      y = 3 * groups[gi].g + k;
      tag = (groups[gi].nb >> (9 * k + 1)) & 1;
      if (mirror_word[y][tag] != 256 * groups[gi].own_bank[k] + groups[gi].own_addr[k]) begin
        fail($sformatf("group %0d (x %0d g %0d): mirror entry %0d of slot %0d holds word %0d, not its own cell's %0d",
                       gi, groups[gi].x, groups[gi].g, tag, y, mirror_word[y][tag],
                       256 * groups[gi].own_bank[k] + groups[gi].own_addr[k]));
      end
    end
  endtask

  task automatic match_capture(input pop_t p);
    int tiles;
    longint addrs;
    int mirror;
    int parity;
    int found;
    tiles = 0;
    addrs = 0;
    for (int t = 0; t < 12; t++) begin
      if (cap_en[3*t+p.lane]) begin
        tiles |= 1 << t;
        addrs |= longint'(cap_addr[15*t+5*p.lane+:5]) << (5 * t);
      end
    end
    mirror = int'(mir_mask[24*p.lane+:24]);
    parity = int'(mir_parity[p.lane]);
    found = -1;
    for (int gi = group_at - 40; gi < group_at + 2; gi++) begin
      if (gi >= 0 && gi < groups.size() && groups[gi].released >= 0
          && p.cycle >= groups[gi].released + 2 && p.cycle <= groups[gi].released + 8) begin
        for (int vi = groups[gi].first_value; vi < groups[gi].first_value + groups[gi].values; vi++) begin
          if (found < 0 && values[vi].popped < 0 && values[vi].bank == p.bank
              && values[vi].addr == p.addr && values[vi].tiles == tiles
              && values[vi].addrs == addrs && values[vi].mirror == mirror
              && (mirror == 0 || values[vi].parity == parity)) begin
            found = vi;
          end
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("pop at %0d lane %0d bank %0d addr %0d tiles %03x matches no value in its window",
                     p.cycle, p.lane, p.bank, p.addr, tiles));
      return;
    end
    values[found].popped = p.cycle;
    if (values[found].prio != 0 && p.cycle > groups[values[found].group].released + 3) begin
      fail($sformatf("priority value of group %0d popped in cycle %0d",
                     values[found].group, p.cycle - groups[values[found].group].released));
    end
    // A pop in cycle p is captured in p + 3, so it may overwrite an entry
    // only from cycle 11 after the release of the task that read it last,
    // whose reads end in cycle 14.
    if (values[found].after >= 0) begin
      longint task_cycle;
      task_cycle = groups[values[found].after].released;
      if (task_cycle < 0 || p.cycle < task_cycle + 11) begin
        fail($sformatf("value %0d of group %0d popped in cycle %0d after the release of group %0d, its entries' last reader",
                       found, values[found].group, p.cycle - task_cycle, values[found].after));
      end
    end
  endtask

  // Per-tile captures of the previous cycle
  int prev_caps [12];

  always @(negedge clk) begin
    if (rst_n) begin
      // bank and capture limits, seen independently of the design's assertions
      for (int a = 0; a < 3; a++) begin
        for (int b = a + 1; b < 3; b++) begin
          if (pop_valid[a] && pop_valid[b] && pop_bank[3*a+:3] == pop_bank[3*b+:3]
              && pop_addr[8*a+:8] != pop_addr[8*b+:8]) begin
            fail("two cells of one bank in one cycle");
          end
        end
      end
      for (int t = 0; t < 12; t++) begin
        int n;
        n = int'(cap_en[3*t]) + int'(cap_en[3*t+1]) + int'(cap_en[3*t+2]);
        if (n + prev_caps[t] > 4) begin
          fail($sformatf("tile %0d captures %0d in two cycles", t, n + prev_caps[t]));
        end
        prev_caps[t] = n;
        for (int a = 0; a < 3; a++) begin
          for (int b = a + 1; b < 3; b++) begin
            if (cap_en[3*t+a] && cap_en[3*t+b] && cap_addr[15*t+5*a+:5] == cap_addr[15*t+5*b+:5]) begin
              fail($sformatf("tile %0d captures entry %0d twice in one cycle", t, cap_addr[15*t+5*a+:5]));
            end
          end
        end
      end
      // captures of pops three cycles back, then the mirror reads of the
      // groups in their cycle 6, which see this cycle's captures
      while (pops.size() > 0 && pops[0].cycle + 3 == cycle) begin
        write_mirror(pops[0]);
        match_capture(pops.pop_front());
      end
      for (int gi = group_at - 8; gi < group_at; gi++) begin
        if (gi >= 0 && groups[gi].released + 6 == cycle) begin
          check_mirror(gi);
        end
      end
      for (int l = 0; l < 3; l++) begin
        if (pop_valid[l]) begin
          pop_t p;
          p.cycle = cycle;
          p.lane = l;
          p.bank = int'(pop_bank[3*l+:3]);
          p.addr = int'(pop_addr[8*l+:8]);
          pops.push_back(p);
        end
      end
      // every value of a group popped by its cycle 8
      for (int gi = group_at - 40; gi < group_at + 2; gi++) begin
        if (gi >= 0 && gi < groups.size() && groups[gi].released >= 0
            && groups[gi].released + 12 == cycle) begin
          for (int vi = groups[gi].first_value; vi < groups[gi].first_value + groups[gi].values; vi++) begin
            if (values[vi].popped < 0) begin
              fail($sformatf("value %0d of group %0d (x %0d g %0d) not popped by cycle 8",
                             vi, gi, groups[gi].x, groups[gi].g));
            end
          end
        end
      end
    end
  end

  // Beats and releases
  logic beat;
  logic beat_release;
  logic beat_band;

  task automatic offer_band(input band_t b);
    band_valid = 1'b1;
    band_eye = b.eye[0];
    band_index = 8'(b.index);
    band_set = '0;
    band_set.width4 = 10'(b.width4);
    band_set.fovea_left = {12'(b.ly), 12'(b.lx)};
    band_set.fovea_right = {12'(b.ry), 12'(b.rx)};
    band_set.region_left = 32'(b.region_left);
    band_set.region_right = 32'(b.region_right);
  endtask

  always @(negedge clk) begin
    beat = 1'b0;
    beat_release = 1'b0;
    beat_band = 1'b0;
    band_valid = 1'b0;
    early = 1'b0;
    flush = flush_wait == 1;
    if (rst_n && band_at < bands.size()) begin
      if (($urandom % 100) < valid_pct) begin
        offered++;
        if (tready) begin
          beat = 1'b1;
          if (!band_open) begin
            beat_band = 1'b1;
          end else if (released_in_band < bands[band_at].groups && !band_fresh) begin
            beat_release = ($urandom % 100) < 90 || valid_pct == 100;
          end
        end else if (band_open) begin
          // by cause: before the first release, in column 0 of a band, or
          // in the other columns
          stall_cycles++;
          if (group_at == 0) begin
            stall_fill++;
          end else if (released_in_band < 8) begin
            stall_start++;
          end
        end
      end
    end
    if (beat_band && !planned) begin
      offer_band(bands[band_at]);
    end
    else if (rst_n && band_open && !planned && band_ready && band_at + 1 < bands.size()) begin
      early = 1'b1;
      offer_band(bands[band_at + 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
      release_now <= 1'b0;
      band_open <= 1'b0;
      band_fresh <= 1'b0;
      planned <= 1'b0;
      released_in_band <= 0;
      band_at <= 0;
    end else begin
      tready <= next_ok && (($urandom % 100) < ready_pct) && !(beat_band && !planned)
             && hold_left == 0 && !(beat_release && released_in_band % 8 == 0 && hold_cycles > 0)
             && flush_wait == 0 && !(beat_band && band_at == flush_band && planned);
      if (flush_wait > 0) begin
        flush_wait <= flush_wait - 1;
      end
      if (beat) begin
        band_fresh <= beat_band;
      end
      if (beat_release && released_in_band % 8 == 0) begin
        hold_left <= hold_cycles;
      end
      else if (hold_left > 0) begin
        hold_left <= hold_left - 1;
      end
      release_now <= beat_release;
      if (early) begin
        planned <= 1'b1;
      end
      if (beat_band && band_at == flush_band && planned) begin
        planned <= 1'b0;
        flush_band <= -1;
        flush_wait <= 2;
      end
      else if (beat_band) begin
        if (!planned && !band_ready) begin
          fail("band start while the plan is busy");
        end
        planned <= 1'b0;
        band_open <= 1'b1;
        released_in_band <= 0;
      end
      if (beat_release) begin
        released_in_band <= released_in_band + 1;
        if (released_in_band + 1 == bands[band_at].groups) begin
          band_open <= 1'b0;
          band_at <= band_at + 1;
        end
      end
    end
  end

  // The group being released: descriptors and release cycle
  always @(negedge clk) begin
    if (rst_n && release_now) begin
      group_t_ g;
      g = groups[group_at];
      if (!next_valid) begin
        fail("release while next_valid is low");
      end
      if (next_x != 12'(g.x) || next_g != 3'(g.g) || next_last != g.last[0] || next_nb != 27'(g.nb)) begin
        fail($sformatf("group %0d: next x %0d g %0d last %0d nb %06x, expected x %0d g %0d last %0d nb %06x",
                       group_at, next_x, next_g, next_last, next_nb, g.x, g.g, g.last, g.nb));
      end
      groups[group_at].released = cycle - 1;
      group_at = group_at + 1;
    end
  end

  // Run
  initial begin
    string path;
    longint first_release;
    if (!$value$plusargs("run=%s", path)) begin
      $fatal(1, "no +run=FILE");
    end
    if (!$value$plusargs("valid=%d", valid_pct)) begin
      valid_pct = 100;
    end
    if (!$value$plusargs("ready=%d", ready_pct)) begin
      ready_pct = 100;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("flush_band=%d", flush_band)) begin
      flush_band = -1;
    end
    flush_wait = 0;
    if (!$value$plusargs("hold=%d", hold_cycles)) begin
      hold_cycles = 0;
    end
    hold_left = 0;
    for (int y = 0; y < 24; y++) begin
      mirror_word[y][0] = -1;
      mirror_word[y][1] = -1;
    end
    void'($urandom(seed));
    read_run(path);
    group_at = 0;
    stall_cycles = 0;
    stall_fill = 0;
    stall_start = 0;
    offered = 0;
    band_valid = 1'b0;
    flush = 1'b0;
    band_set = '0;
    band_eye = 1'b0;
    band_index = '0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    wait (group_at == groups.size() || cycle > 64'(40 * values.size() + 20 * groups.size() + 1000));
    repeat (20) @(posedge clk);
    if (group_at != groups.size()) begin
      fail($sformatf("only %0d of %0d groups released", group_at, groups.size()));
    end
    first_release = groups[0].released;
    // Cycles each column took beyond its eight, from one group 0 to the
    // next, and the cost of each band start: from the last release of the
    // band before to the first of the band's column 1, beyond the band start
    // beat and eight releases
    if ($test$plusargs("columns")) begin
      for (int b = 1; b < bands.size(); b++) begin
        int gi;
        gi = bands[b].first_group;
        if (bands[b].groups > 8) begin
          $display("BAND %0d start extra %0d", b, groups[gi + 8].released - groups[gi - 1].released - 10);
        end
      end
      for (int gi = 0; gi + 8 < groups.size(); gi += 8) begin
        longint spent;
        spent = groups[gi + 8].released - groups[gi].released;
        if (spent != 8) begin
          $display("COLUMN band %0d x %0d extra %0d", groups[gi].band, groups[gi].x, spent - 8);
        end
      end
    end
    $display("STALLS fill %0d column_0 %0d columns %0d", stall_fill, stall_start,
             stall_cycles - stall_fill - stall_start);
    $display("RESULT %s groups %0d values %0d cycles %0d stalled %0d errors %0d", path,
             groups.size(), values.size(), groups[groups.size() - 1].released - first_release + 1,
             stall_cycles, errors);
    if (errors != 0) begin
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
