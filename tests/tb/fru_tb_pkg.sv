// Shared case data, run state and check counters of the karshi_fru testbench
`timescale 1ns / 1ps

package fru_tb_pkg;

  // Case limits
  localparam int MAX_BEATS = 1 << 17;
  localparam int MAX_GROUPS = 1 << 16;
  localparam int MAX_TEXELS = 1 << 17;
  localparam int MAX_REGS = 4096;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_RUN_FRAMES = 1024;
  localparam int MAX_FAULTS = 256;

  // Timing of the unit
  localparam int LATENCY = 24;
  localparam int LATENCY_LIMIT = 26;
  localparam int SUSTAINED_STALL_LIMIT = 48;
  localparam int EARLIEST_FIRST_RELEASE = 3;
  localparam int HISTORY_READ_CYCLE = 9;
  localparam int MARK_FREE_CYCLES = 10;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int RESET_PCLK_CYCLES = 8;

  // First pclk edge, counted after the edge of the event, from which a read
  // that completes there returns the new value (doc/interface.rst)
  localparam int PENDING_CLEAR_EDGE = 5;
  localparam int FRAME_COUNT_EDGE = 4;
  localparam int ERRORS_CLEAR_EDGE = 3;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
  localparam logic [11:0] ADDR_REVISION = 12'h014;
  localparam logic [11:0] ADDR_GEOMETRY = 12'h020;
  localparam logic [11:0] ADDR_JITTER = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4B46_5255;
  localparam logic [7:0] REVISION_MAJOR = 8'd1;
  localparam logic [7:0] REVISION_MINOR = 8'd3;
  localparam int NUM_SETTINGS = 11;
  localparam logic [31:0] CTRL_COMMIT = 32'h1;
  localparam logic [31:0] CTRL_CLEAR_ERRORS = 32'h2;
  localparam logic [7:0] ERROR_SMP_WINDOW = 8'h01;
  localparam logic [7:0] ERROR_SMP_ORDER = 8'h02;
  localparam logic [7:0] ERROR_HPF_MARK = 8'h10;
  localparam logic [7:0] ERROR_HPF_GAP = 8'h20;
  localparam int FAULT_DROP = 1;
  localparam int FAULT_GAP = 2;
  localparam int FAULT_MARK = 3;

  // Frame variants
  localparam int VARIANT_NONE = 0;
  localparam int VARIANT_A = 1;
  localparam int VARIANT_B = 2;
  localparam int VARIANT_EITHER = 3;

  // Stall cycles of the pixel stream within one frame of a case, streamed
  // without gaps and with both east streams ready, from its first to its
  // last beat, or -1 where the case has no figure
  function automatic int frame_stall_limit(string case_name, int case_frame);
    if (case_name == "loopback")
      case (case_frame)
        0: return 192;
        1: return 197;
        2: return 186;
        default: ;
      endcase
    return -1;
  endfunction

  // Stall cycles of the directed run at each region edge and band start,
  // from the specification's delivery-rate table. Every edge owns the
  // columns from 16 before it to 15 after it, and the band start owns the
  // last 16 columns of the left band and the first 16 of the right. The
  // frame start owns the fill and the left band's first 16 columns. A
  // column's stall cycles are the beats refused from its group 0 release to
  // the next column's.
  localparam int EDGE_COUNT = 11;
  localparam int EDGES_FILL_LIMIT = 10;
  localparam int EDGES_TOTAL_LIMIT = 41;

  function automatic string edge_name(int boundary);
    case (boundary)
      0: return "frame_start";
      1: return "x64_left";
      2: return "x96_left";
      3: return "x160_left";
      4: return "x192_left";
      5: return "x0_right";
      6: return "x64_right";
      7: return "x96_right";
      8: return "x160_right";
      9: return "x192_right";
      default: return "elsewhere";
    endcase
  endfunction

  function automatic string edge_kind(int boundary);
    case (boundary)
      0: return "fill and the left band's first columns";
      1, 6: return "4x4 to 2x2";
      2: return "2x2 to a fovea of two block rows";
      3: return "fovea of two block rows to 2x2";
      4, 9: return "2x2 to 4x4";
      5: return "band start in 4x4, inside a frame";
      7: return "2x2 to a full-height fovea";
      8: return "full-height fovea to 2x2";
      default: return "inside a region";
    endcase
  endfunction

  // A region edge cannot cost less than the bound that the plan's rules
  // give it (schedule_model.py --rule-bound): a reloading group is released
  // at least 9 cycles after the group that last read the entries b and b + 1
  // it overwrites, which lies one group on at 2x2 and 1x1 (2 cycles) and up
  // to three at 4x4 (4 cycles), and at x96_right the column's values need 3
  // cycles more than its three lanes give. The total is the sum of the
  // limits.
  function automatic int edge_limit(int boundary);
    case (boundary)
      0: return EDGES_FILL_LIMIT;
      1, 2, 3, 6: return 2;
      4, 9: return 4;
      7: return 3;
      8: return 12;
      default: return 0;
    endcase
  endfunction

  function automatic int edge_of(int eye, int column);
    int centres [0:3];
    centres = '{64, 96, 160, 192};
    if (eye == 0 && column < 16)
      return 0;
    if ((eye == 0 && column >= 240) || (eye == 1 && column < 16))
      return 5;
    for (int i = 0; i < 4; i++)
      if (column >= centres[i] - 16 && column < centres[i] + 16)
        return eye == 0 ? 1 + i : 6 + i;
    return 10;
  endfunction

  function automatic logic [11:0] setting_addr(int index);
    case (index)
      0: return 12'h020;
      1: return 12'h024;
      2: return 12'h028;
      3: return 12'h030;
      4: return 12'h034;
      5: return 12'h038;
      6: return 12'h03C;
      7: return 12'h040;
      8: return 12'h044;
      9: return 12'h048;
      default: return 12'h04C;
    endcase
  endfunction

  function automatic logic [31:0] setting_reset(int index);
    case (index)
      0: return 32'h00A0_03C0;
      1: return 32'h0000_0000;
      2: return 32'h0000_0100;
      3: return 32'h0780_0780;
      4: return 32'h0780_0780;
      5: return 32'h4040_1010;
      6: return 32'h4040_1010;
      7: return 32'h4055_80FF;
      8: return 32'h2025_2B33;
      9: return 32'h1517_1A1C;
      default: return 32'h1011_1214;
    endcase
  endfunction

  function automatic logic [31:0] setting_mask(int index);
    case (index)
      0: return 32'h00FF_03FF;
      1: return 32'h0000_000F;
      2: return 32'h0000_0FFF;
      3: return 32'h0FFF_0FFF;
      4: return 32'h0FFF_0FFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic int setting_index(logic [11:0] addr);
    for (int i = 0; i < NUM_SETTINGS; i++)
      if (setting_addr(i) == addr)
        return i;
    return -1;
  endfunction

  function automatic bit mapped(logic [11:0] addr);
    return addr inside {12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014} || setting_index(addr) >= 0;
  endfunction

  // Case data
  string case_dir = "";
  logic [31:0] info_mem [0:15];
  logic [63:0] regs_mem [0:MAX_REGS-1];
  logic [259:0] smp_mem [0:MAX_BEATS-1];
  logic [31:0] frames_mem [0:MAX_FRAMES-1];
  logic [39:0] hist_mem [0:2*MAX_TEXELS-1];
  logic [130:0] pix_mem [0:MAX_GROUPS-1];
  logic [130:0] hwb_mem [0:MAX_GROUPS-1];
  logic [130:0] pix_b_mem [0:MAX_GROUPS-1];
  logic [130:0] hwb_b_mem [0:MAX_GROUPS-1];
  logic [2:0] undef_mem [0:MAX_GROUPS-1];
  logic [2:0] undef_b_mem [0:MAX_GROUPS-1];
  logic [63:0] lat_mem [0:MAX_GROUPS-1];
  logic [0:0] fovea_mem [0:MAX_GROUPS-1];
  logic [31:0] errors_mem [0:MAX_FRAMES-1];
  logic [31:0] errors_b_mem [0:MAX_FRAMES-1];
  logic [63:0] faults_mem [0:MAX_FAULTS-1];

  int num_frames = 0;
  int num_beats = 0;
  int num_groups = 0;
  int width = 0;
  int bands = 0;
  bit has_b = 0;
  int late_frame = -1;
  bit has_errors = 0;
  bit has_errors_b = 0;
  int num_regs = 0;
  int num_texels = 0;
  int num_faults = 0;
  int texels_per_eye = 0;
  int regs_first [0:MAX_FRAMES];
  int frame_first_group [0:MAX_FRAMES];
  int frame_groups [0:MAX_FRAMES-1];
  int inside_start [0:MAX_FRAMES-1];
  bit delivered [0:MAX_GROUPS-1];
  int group_frame [0:MAX_GROUPS-1];

  // History images of the DMA, two per eye
  logic [39:0] image_mem [0:4*MAX_TEXELS-1];
  int image_tag [0:4*MAX_TEXELS-1];

  function automatic int image_word(int image, int eye, int word);
    return (2 * image + eye) * MAX_TEXELS + word;
  endfunction

  // Run state
  string test = "";
  bit run_ready = 0;
  int seed = 1;
  real clk_period_ns = 0.7407;
  longint cycle = 0;
  bit checks_on = 0;
  bit loopback = 0;
  bit sustained = 0;
  bit east_always_ready = 1;
  bit junk_fields = 0;
  int smp_gap_pct = 0;
  int hpf_gap_pct = 0;
  int probe_pct = 0;
  bit probe_on = 0;
  logic [257:0] probe_word = '0;
  int stall_pct = 0;
  int hold_max = 0;
  bit pix_always_ready = 0;
  int pix_hold = 0;

  // Sample stream progress
  longint smp_accept_cycle [0:MAX_BEATS-1];
  int smp_accept_frame [0:MAX_BEATS-1];
  int case_frame_of [0:MAX_RUN_FRAMES-1];
  int smp_frame_beats_sent = 0;
  int frames_started = 0;
  longint frame_start_cycle [0:MAX_RUN_FRAMES-1];
  real frame_start_time [0:MAX_RUN_FRAMES-1];
  int frame_start_resets [0:MAX_RUN_FRAMES-1];
  int core_count_of [0:MAX_RUN_FRAMES-1];
  int core_frames = 0;
  int smp_open = 0;
  int smp_waiting = -1;
  real smp_target_time = 0.0;
  longint smp_target_cycle = 0;
  int smp_idle_cycles = 0;
  int smp_idle_at_last_beat = 0;
  int smp_beats_accepted = 0;
  int presented_beat = -1;
  int smp_refused [0:MAX_BEATS-1];

  // Prefetch progress
  int dma_open = 0;
  int dma_waiting = -1;
  int dma_pairs_accepted = 0;
  int pair_gap_min = 0;
  int pair_gap_max = 0;

  // Cycle in which the last beat of each pair was taken, for the last four run frames
  localparam int PAIR_FRAMES = 4;
  localparam int MAX_PAIRS = MAX_TEXELS / 24 + 1;
  longint pair_taken_cycle [0:PAIR_FRAMES-1][0:MAX_PAIRS-1];
  int pair_taken_frame [0:PAIR_FRAMES-1][0:MAX_PAIRS-1];
  bit hold_prefetch [0:MAX_RUN_FRAMES-1];
  longint first_pairs_cycle [0:MAX_RUN_FRAMES-1][0:7];

  // Core reset bookkeeping
  int core_resets = 0;
  int core_reset_edges = 0;
  bit core_in_reset = 0;
  bit resync_wanted = 0;
  int resync_frame = -1;

  // Last APB transfer, and the time of the pclk edge that completed it
  longint apb_complete_cycle = 0;
  real apb_complete_time = 0.0;
  int apb_transfers = 0;
  real pclk_phase_ns = 0.0;

  // East streams, index 0 pixels and 1 write-back
  int received [0:1][0:MAX_RUN_FRAMES-1];
  int mismatch_a [0:1][0:MAX_RUN_FRAMES-1];
  int mismatch_b [0:1][0:MAX_RUN_FRAMES-1];
  string first_mismatch_a [0:1][0:MAX_RUN_FRAMES-1];
  string first_mismatch_b [0:1][0:MAX_RUN_FRAMES-1];
  int frame_variant [0:MAX_RUN_FRAMES-1];
  int free_groups [0:MAX_RUN_FRAMES-1];
  bit frame_cut [0:MAX_RUN_FRAMES-1];

  // Prefetch fault that a run adds to one of its frames. Groups from the
  // fault's band to the end of that frame are undefined.
  int injected_kind [0:MAX_RUN_FRAMES-1];
  int injected_band [0:MAX_RUN_FRAMES-1];
  int injected_pair [0:MAX_RUN_FRAMES-1];
  int injected_beat [0:MAX_RUN_FRAMES-1];

  // Run frame and beat after which the sample driver repeats one sample
  int repeat_frame = -1;
  int repeat_beat = -1;
  int east_beats [0:1];
  int frame_beats [0:MAX_RUN_FRAMES-1];
  longint frame_first_cycle [0:MAX_RUN_FRAMES-1];
  longint frame_last_cycle [0:MAX_RUN_FRAMES-1];
  longint east_first_cycle [0:1];
  longint east_last_cycle [0:1];
  real east_first_time = 0.0;
  real east_last_time = 0.0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int last_sample_min = 1 << 30;
  int last_sample_max = -1;
  int last_sample_groups = 0;
  longint progress_cycle = 0;

  // Check counters
  int checks_passed = 0;
  int checks_failed = 0;
  int fail_prints = 0;
  localparam int FAIL_PRINT_LIMIT = 40;

  function automatic void fail(string message);
    checks_failed++;
    if (fail_prints < FAIL_PRINT_LIMIT)
      $display("CHECK FAIL at %t, cycle %0d: %s", $realtime, cycle, message);
    else if (fail_prints == FAIL_PRINT_LIMIT)
      $display("further check failures are counted but not printed");
    fail_prints++;
  endfunction

  function automatic void check(bit condition, string message);
    if (condition)
      checks_passed++;
    else
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  // Explicit generator so that every simulator draws the same stimulus
  function automatic int unsigned draw(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned seed_state(int salt);
    int unsigned state;
    state = 32'h9E37_79B9 ^ (seed * 32'h0101_0001) ^ (salt * 32'h2545_F491);
    if (state == 0)
      state = 1;
    for (int i = 0; i < 8; i++)
      void'(draw(state));
    return state;
  endfunction

  // Rising pclk edges after one time and up to another. A time on an edge counts that edge as reached,
  // whatever the rounding of the division.
  function automatic int pclk_edges(real from_ns, real to_ns);
    return int'($floor((to_ns - pclk_phase_ns) / PCLK_PERIOD_NS + 1.0e-6)) -
           int'($floor((from_ns - pclk_phase_ns) / PCLK_PERIOD_NS + 1.0e-6));
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return (draw(state) % 100) < percent;
  endfunction

  function automatic int below(ref int unsigned state, input int limit);
    return (limit <= 1) ? 0 : int'(draw(state) % limit);
  endfunction

  // Case files
  function automatic bit file_exists(string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Entries of a $readmemh file, so that a short file fails in two-state simulators too
  function automatic int count_entries(string name);
    int fd;
    int count;
    string line;
    fd = $fopen(name, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fgets(line, fd) > 0) begin
      int i;
      i = 0;
      while (i < line.len() && (line[i] == " " || line[i] == "\t"))
        i++;
      if (i < line.len() && line[i] != "/" && line[i] != "\n" && line[i] != "\r")
        count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit need_entries(string name, int expected);
    int count;
    count = count_entries({case_dir, "/", name});
    if (count < 0)
      fail($sformatf("case file %s/%s cannot be read", case_dir, name));
    else if (count != expected)
      fail($sformatf("case file %s/%s has %0d entries, %0d expected", case_dir, name, count, expected));
    return count == expected;
  endfunction

  function automatic bit load_case(string dir);
    bit ok;
    case_dir = dir;
    if (count_entries({dir, "/info.hex"}) < 8) begin
      fail($sformatf("case file %s/info.hex cannot be read or has fewer than 8 words", dir));
      return 0;
    end
    $readmemh({dir, "/info.hex"}, info_mem, 0, 7);
    num_frames = info_mem[0];
    num_beats = info_mem[1];
    num_groups = info_mem[2];
    width = info_mem[3];
    bands = info_mem[4];
    has_b = info_mem[5][0];
    late_frame = has_b ? int'(info_mem[5][15:8]) : -1;
    num_regs = info_mem[6];
    num_texels = info_mem[7];
    texels_per_eye = 24 * bands * width;
    if ($isunknown({info_mem[0], info_mem[1], info_mem[2], info_mem[3], info_mem[4], info_mem[5], info_mem[6], info_mem[7]}) ||
        num_frames < 1 || num_frames > MAX_FRAMES || num_beats < 1 || num_beats > MAX_BEATS ||
        num_groups < 1 || num_groups > MAX_GROUPS || num_regs < 0 || num_regs > MAX_REGS ||
        texels_per_eye > MAX_TEXELS || width < 32 || width % 4 != 0 || bands < 1 ||
        num_texels != 2 * texels_per_eye) begin
      fail($sformatf("case sizes out of range: frames %0d beats %0d groups %0d W %0d NB %0d texels %0d",
                     num_frames, num_beats, num_groups, width, bands, num_texels));
      return 0;
    end

    ok = 1;
    ok &= need_entries("smp.hex", num_beats);
    ok &= need_entries("frames.hex", num_frames);
    ok &= need_entries("hist.hex", num_texels);
    ok &= need_entries("pix.hex", num_groups);
    ok &= need_entries("hwb.hex", num_groups);
    ok &= need_entries("undef.hex", num_groups);
    ok &= need_entries("lat.hex", num_groups);
    ok &= need_entries("fovea.hex", num_groups);
    if (num_regs > 0)
      ok &= need_entries("regs.hex", num_regs);
    if (has_b) begin
      ok &= need_entries("pix_b.hex", num_groups);
      ok &= need_entries("hwb_b.hex", num_groups);
    end
    has_errors = file_exists({dir, "/errors.hex"});
    if (has_errors)
      ok &= need_entries("errors.hex", num_frames);
    has_errors_b = has_b && file_exists({dir, "/errors_b.hex"});
    if (has_errors_b) begin
      ok &= need_entries("errors_b.hex", num_frames);
      ok &= need_entries("undef_b.hex", num_groups);
    end
    num_faults = count_entries({dir, "/faults.hex"});
    if (num_faults > MAX_FAULTS) begin
      fail("faults.hex has too many entries");
      ok = 0;
    end
    if (!ok)
      return 0;

    $readmemh({dir, "/smp.hex"}, smp_mem, 0, num_beats - 1);
    $readmemh({dir, "/frames.hex"}, frames_mem, 0, num_frames - 1);
    $readmemh({dir, "/hist.hex"}, hist_mem, 0, num_texels - 1);
    $readmemh({dir, "/pix.hex"}, pix_mem, 0, num_groups - 1);
    $readmemh({dir, "/hwb.hex"}, hwb_mem, 0, num_groups - 1);
    $readmemh({dir, "/undef.hex"}, undef_mem, 0, num_groups - 1);
    $readmemh({dir, "/lat.hex"}, lat_mem, 0, num_groups - 1);
    $readmemh({dir, "/fovea.hex"}, fovea_mem, 0, num_groups - 1);
    if (num_regs > 0)
      $readmemh({dir, "/regs.hex"}, regs_mem, 0, num_regs - 1);
    if (has_b) begin
      $readmemh({dir, "/pix_b.hex"}, pix_b_mem, 0, num_groups - 1);
      $readmemh({dir, "/hwb_b.hex"}, hwb_b_mem, 0, num_groups - 1);
    end
    for (int i = 0; i < num_groups; i++)
      undef_b_mem[i] = undef_mem[i];
    if (has_b && count_entries({dir, "/undef_b.hex"}) == num_groups)
      $readmemh({dir, "/undef_b.hex"}, undef_b_mem, 0, num_groups - 1);
    if (has_errors)
      $readmemh({dir, "/errors.hex"}, errors_mem, 0, num_frames - 1);
    for (int k = 0; k < num_frames; k++)
      errors_b_mem[k] = has_errors ? errors_mem[k] : 32'h0;
    if (has_errors_b)
      $readmemh({dir, "/errors_b.hex"}, errors_b_mem, 0, num_frames - 1);
    if (num_faults > 0)
      $readmemh({dir, "/faults.hex"}, faults_mem, 0, num_faults - 1);
    else
      num_faults = 0;
    return check_case();
  endfunction

  // Cross-checks of the case files against each other
  function automatic bit check_case();
    int frame;
    int index;
    for (int k = 0; k < num_frames; k++)
      if (frames_mem[k] >= num_beats || (k > 0 && frames_mem[k] <= frames_mem[k-1]) ||
          smp_mem[frames_mem[k]][248] !== 1'b1) begin
        fail($sformatf("frames.hex entry %0d does not point at a frame start", k));
        return 0;
      end
    frame = -1;
    for (int i = 0; i < num_groups; i++) begin
      if (pix_mem[i][128] === 1'b1) begin
        frame++;
        if (frame < num_frames)
          frame_first_group[frame] = i;
      end
      delivered[i] = lat_mem[i] !== '1;
      if (frame < 0 || frame >= num_frames ||
          (delivered[i] && (lat_mem[i][31:0] >= num_beats || lat_mem[i][63:32] >= num_beats))) begin
        fail($sformatf("expected group %0d has no frame or points past smp.hex", i));
        return 0;
      end
      group_frame[i] = frame;
    end
    if (frame != num_frames - 1) begin
      fail($sformatf("pix.hex marks %0d frame starts, info.hex gives %0d frames", frame + 1, num_frames));
      return 0;
    end
    frame_first_group[num_frames] = num_groups;
    for (int k = 0; k < num_frames; k++) begin
      frame_groups[k] = 0;
      for (int i = frame_first_group[k]; i < frame_first_group[k+1]; i++)
        frame_groups[k] += delivered[i];
    end

    // First band-start beat of each case frame that comes before the band before has all its releases
    for (int k = 0; k < num_frames; k++) begin
      int releases;
      releases = 0;
      inside_start[k] = -1;
      for (int beat = frames_mem[k]; beat < last_beat(k) && inside_start[k] < 0; beat++) begin
        if (smp_mem[beat][247] === 1'b1) begin
          if (beat != frames_mem[k] && releases < 8 * width)
            inside_start[k] = beat;
          releases = 0;
        end else if (smp_mem[beat][246] === 1'b1)
          releases++;
      end
    end

    if (has_b && (late_frame < 1 || late_frame >= num_frames)) begin
      fail($sformatf("info.hex names frame %0d as the late commit", late_frame));
      return 0;
    end
    for (int i = 1; i < num_regs; i++)
      if (regs_mem[i][63:48] < regs_mem[i-1][63:48]) begin
        fail($sformatf("regs.hex entry %0d is out of frame order", i));
        return 0;
      end
    index = 0;
    for (int k = 0; k <= num_frames; k++) begin
      while (index < num_regs && int'(regs_mem[index][63:48]) < k)
        index++;
      regs_first[k] = index;
    end
    if (index != num_regs) begin
      fail("regs.hex names a frame beyond the case");
      return 0;
    end
    return 1;
  endfunction

  // errors.hex gives allowed and required bits. A frame with allowed bits must set one at least.
  function automatic bit errors_match(logic [31:0] value, logic [15:0] expected);
    logic [7:0] allowed;
    logic [7:0] required;
    allowed = expected[15:8] | expected[7:0];
    required = expected[7:0];
    return value[31:8] == 0 && (value[7:0] & ~allowed) == 0 && (value[7:0] & required) == required &&
           (allowed == 0 || value[7:0] != 0);
  endfunction

  function automatic int regs_count(int frame);
    return regs_first[frame+1] - regs_first[frame];
  endfunction

  // Index of the last frame at or before this one that writes settings
  function automatic int canonical_set(int frame);
    for (int k = frame; k >= 0; k--)
      if (regs_count(k) > 0)
        return k;
    return -1;
  endfunction

  // Place of a case group in its frame
  function automatic int group_band(int index);
    return (index - frame_first_group[group_frame[index]]) / (8 * width);
  endfunction

  function automatic int group_column(int index);
    return ((index - frame_first_group[group_frame[index]]) % (8 * width)) / 8;
  endfunction

  function automatic int group_row_group(int index);
    return (index - frame_first_group[group_frame[index]]) % 8;
  endfunction

  function automatic int image_texel(int x, int y);
    return (y / 24) * 24 * width + 24 * x + (y % 24);
  endfunction

  function automatic int last_beat(int frame);
    return (frame + 1 < num_frames) ? int'(frames_mem[frame+1]) : num_beats;
  endfunction

  // Case group of a band in stream order, a column and a group of a case frame
  function automatic int group_at(int frame, int band_stream, int column, int index);
    return frame_first_group[frame] + 8 * width * band_stream + 8 * column + index;
  endfunction

  function automatic int pair_slot(int band_stream, int pair);
    return band_stream * (width / 2) + pair;
  endfunction

  function automatic int release_of(int group);
    return delivered[group] ? int'(lat_mem[group][31:0]) : -1;
  endfunction

  // Band-start beat of a band in stream order of a case frame, or -1
  function automatic int band_start_beat(int frame, int band_stream);
    int seen;
    seen = -1;
    for (int beat = frames_mem[frame]; beat < last_beat(frame); beat++)
      if (smp_mem[beat][247] === 1'b1) begin
        seen++;
        if (seen == band_stream)
          return beat;
      end
    return -1;
  endfunction

endpackage
