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
  logic [20:0]   next_nb;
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
    int nb;
    int first_value;
    int values;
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
        code = $fscanf(fd, "%d %d %d %d %d", g.x, g.g, g.last, g.nb, g.values);
        g.band = bands.size() - 1;
        g.first_value = values.size();
        g.released = -1;
        groups.push_back(g);
        bands[bands.size() - 1].groups++;
      end else if (kind == "V") begin
        value_t v;
        code = $fscanf(fd, "%d %d %d %d %d %d %d %d", v.bank, v.addr, v.prio, v.tiles,
                       v.addrs, v.mirror, v.parity, v.reload);
        v.group = groups.size() - 1;
        v.popped = -1;
        values.push_back(v);
      end
    end
    $fclose(fd);
  endtask

  // Stimulus settings
  int     seed;
  int     valid_pct;
  int     ready_pct;
  int     flush_group;
  longint cycle = 0;
  int     errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Ingest model: tready from next_ok, one band start beat, then releases
  logic   tready;
  int     band_at;
  int     group_at;
  int     released_in_band;
  logic   band_open;
  logic   accept_release;
  int     stall_cycles;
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

  function automatic longint prev_release(input int group, input int slot);
    // release cycle of the previous column's group of the slot, or -1
    int gi;
    int prev_g;
    prev_g = slot / 3;
    gi = group - groups[group].g - 8 + prev_g;
    if (gi < 0) begin
      return -1;
    end
    if (groups[group].x == 0 && groups[gi].band != groups[group].band - 1) begin
      return -1;
    end
    return groups[gi].released;
  endfunction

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
              && values[vi].parity == parity) begin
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
    for (int y = 0; y < 24; y++) begin
      if (values[found].reload >> y & 1) begin
        longint task_cycle;
        task_cycle = prev_release(values[found].group, y);
        // A pop in cycle p is captured in p + 3, so a reloading slot may
        // take it only from cycle 11 after its previous task's release, whose
        // reads end in cycle 14.
        if (task_cycle >= 0 && p.cycle < task_cycle + 11) begin
          fail($sformatf("slot %0d reloads with a pop in cycle %0d after the task of the previous column, released in %0d",
                         y, p.cycle - task_cycle, task_cycle));
        end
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
      // captures of pops three cycles back
      while (pops.size() > 0 && pops[0].cycle + 3 == cycle) begin
        match_capture(pops.pop_front());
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

  always @(negedge clk) begin
    beat = 1'b0;
    beat_release = 1'b0;
    beat_band = 1'b0;
    band_valid = 1'b0;
    flush = 1'b0;
    if (rst_n && band_at < bands.size()) begin
      if (($urandom % 100) < valid_pct) begin
        offered++;
        if (tready) begin
          beat = 1'b1;
          if (!band_open) begin
            beat_band = 1'b1;
          end else if (released_in_band < bands[band_at].groups) begin
            beat_release = ($urandom % 100) < 90 || valid_pct == 100;
          end
        end else if (band_open) begin
          stall_cycles++;
        end
      end
    end
    if (beat_band) begin
      band_t b;
      b = bands[band_at];
      band_valid = 1'b1;
      band_eye = b.eye[0];
      band_index = 8'(b.index);
      band_set = '0;
      band_set.width4 = 10'(b.width4);
      band_set.fovea_left = {12'(b.ly), 12'(b.lx)};
      band_set.fovea_right = {12'(b.ry), 12'(b.rx)};
      band_set.region_left = 32'(b.region_left);
      band_set.region_right = 32'(b.region_right);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
      release_now <= 1'b0;
      band_open <= 1'b0;
      released_in_band <= 0;
      band_at <= 0;
    end else begin
      tready <= next_ok && (($urandom % 100) < ready_pct);
      release_now <= beat_release;
      if (beat_band) begin
        if (!band_ready) begin
          fail("band start while the plan is busy");
        end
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
      if (next_x != 12'(g.x) || next_g != 3'(g.g) || next_last != g.last[0] || next_nb != 21'(g.nb)) begin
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
    void'($urandom(seed));
    read_run(path);
    group_at = 0;
    stall_cycles = 0;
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
    $display("RESULT %s groups %0d values %0d cycles %0d stalled %0d errors %0d", path,
             groups.size(), values.size(), groups[groups.size() - 1].released - first_release + 1,
             stall_cycles, errors);
    if (errors != 0) begin
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
