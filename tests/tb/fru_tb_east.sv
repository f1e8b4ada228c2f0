// East stream checker: expected groups, latency, handshake rules and tready pattern
`timescale 1ns / 1ps

module fru_tb_east #(
  parameter int STREAM = 0
) (
  input  logic         clk,
  input  logic         tvalid,
  output logic         tready,
  input  logic [127:0] tdata,
  input  logic         tlast,
  input  logic [1:0]   tuser
);
  import fru_tb_pkg::*;

  localparam string NAME = (STREAM == 0) ? "pixel" : "write-back";

  logic ready_q = 1;
  int unsigned ready_state = 1;
  int frame = 0;
  int index = -1;
  int seen_resets = 0;
  bit stalled = 0;
  int stall_resets = 0;
  logic [130:0] held = '0;
  int low_left = 0;

  assign tready = probe_on ? ~ready_q : ready_q;

  initial begin
    wait (run_ready);
    ready_state = seed_state(51 + STREAM);
  end

  function automatic bit same(logic [130:0] actual, logic [130:0] expected, logic [2:0] undefined);
    logic [130:0] mask;
    mask = '1;
    for (int lane = 0; lane < 3; lane++)
      if (undefined[lane])
        mask[40*lane +: 40] = '0;
    return ((actual ^ expected) & mask) === '0;
  endfunction

  function automatic string show(logic [130:0] beat);
    return $sformatf("tlast %b tuser %b lanes %010h %010h %010h top %02h",
                     beat[130], beat[129:128], beat[39:0], beat[79:40], beat[119:80], beat[127:120]);
  endfunction

  function automatic string place(int group, int run_frame);
    return $sformatf("%s group %0d (run frame %0d, band %0d of the stream, column %0d, group %0d)",
                     NAME, group, run_frame, group_band(group), group_column(group), group_row_group(group));
  endfunction

  // Every pair that the group's column may read must be in before the group
  // reads its history. A prefetch fault or a core reset after the frame
  // start leaves the frame's pairs unknown, so the check is left out there.
  function automatic void check_pairs(int group, int run_frame, longint released);
    int band_stream;
    int x;
    int first_pair;
    int last_pair;
    int missing;
    longint taken;
    if (injected_kind[run_frame] != 0 || num_faults > 0 || frame_start_resets[run_frame] != core_resets)
      return;
    band_stream = group_band(group);
    x = group_column(group);
    first_pair = (x < 8) ? 0 : (x - 8) / 2;
    last_pair = (x + 6) / 2;
    if (last_pair > width / 2 - 1)
      last_pair = width / 2 - 1;
    missing = -1;
    taken = -1;
    for (int pair = first_pair; pair <= last_pair && missing < 0; pair++) begin
      int slot;
      slot = pair_slot(band_stream, pair);
      taken = (pair_taken_frame[run_frame % PAIR_FRAMES][slot] == run_frame) ?
              pair_taken_cycle[run_frame % PAIR_FRAMES][slot] : -1;
      if (taken < 0 || taken >= released + HISTORY_READ_CYCLE)
        missing = pair;
    end
    check(missing < 0,
          $sformatf("%s released in cycle %0d before pair %0d of its band was in (%s), and reads its history in cycle %0d",
                    place(group, run_frame), released, missing,
                    taken < 0 ? "not taken yet" : $sformatf("last beat taken in cycle %0d", taken),
                    released + HISTORY_READ_CYCLE));
  endfunction

  // Loopback image from the unit's own write-back
  task automatic store_texels(int group, logic [130:0] beat);
    int band_stream;
    int x;
    int y;
    int image;
    band_stream = group_band(group);
    x = group_column(group);
    image = group_frame[group] % 2;
    for (int lane = 0; lane < 3; lane++) begin
      y = 24 * (band_stream / 2) + 3 * group_row_group(group) + lane;
      image_mem[image_word(image, band_stream % 2, image_texel(x, y))] = beat[40*lane +: 40];
      image_tag[image_word(image, band_stream % 2, image_texel(x, y))] = frame;
    end
  endtask

  task automatic accept(logic [130:0] beat);
    logic [130:0] expected_a;
    logic [130:0] expected_b;
    bit equal_a;
    bit equal_b;
    logic [2:0] undefined_a;
    logic [2:0] undefined_b;
    int release_beat;
    int sample_beat;
    int latency;
    int inside_beat;

    // The first beat after a core reset belongs to the first frame started after it.
    if (seen_resets != core_resets && !(core_in_reset && core_reset_edges < 3)) begin
      seen_resets = core_resets;
      if (resync_frame < 0) begin
        fail($sformatf("%s beat after a core reset before any frame start was taken: %s", NAME, show(beat)));
        return;
      end
      frame = resync_frame;
      index = frame_first_group[case_frame_of[frame]] - 1;
    end

    // Next delivered group, in this run frame or the next
    index++;
    while (index < frame_first_group[case_frame_of[frame] + 1] && !delivered[index])
      index++;
    if (index >= frame_first_group[case_frame_of[frame] + 1]) begin
      frame++;
      if (frame >= frames_started) begin
        fail($sformatf("%s beat after the last group of the frames started: %s", NAME, show(beat)));
        frame--;
        return;
      end
      index = frame_first_group[case_frame_of[frame]];
      while (index < frame_first_group[case_frame_of[frame] + 1] - 1 && !delivered[index])
        index++;
    end

    expected_a = (STREAM == 0) ? pix_mem[index] : hwb_mem[index];
    expected_b = expected_a;
    if (has_b)
      expected_b = (STREAM == 0) ? pix_b_mem[index] : hwb_b_mem[index];
    undefined_a = undef_mem[index];
    undefined_b = undef_b_mem[index];
    if (injected_kind[frame] != 0 && group_band(index) >= injected_band[frame]) begin
      undefined_a = 3'b111;
      undefined_b = 3'b111;
    end

    // A band-start beat inside a band leaves free the pixels of the groups released in the ten cycles
    // before it
    release_beat = lat_mem[index][31:0];
    inside_beat = inside_start[case_frame_of[frame]];
    if (inside_beat >= 0 && smp_accept_frame[inside_beat] == frame && smp_accept_frame[release_beat] == frame &&
        smp_accept_cycle[inside_beat] - smp_accept_cycle[release_beat] <= MARK_FREE_CYCLES) begin
      undefined_a = 3'b111;
      undefined_b = 3'b111;
      if (STREAM == 0)
        free_groups[frame]++;
    end
    equal_a = same(beat, expected_a, undefined_a);
    equal_b = same(beat, expected_b, undefined_b);
    received[STREAM][frame]++;
    if (!equal_a) begin
      if (mismatch_a[STREAM][frame] == 0)
        first_mismatch_a[STREAM][frame] = $sformatf("%s at cycle %0d: got %s, expected %s", place(index, frame), cycle,
                                                    show(beat), show(expected_a));
      mismatch_a[STREAM][frame]++;
    end
    if (!equal_b) begin
      if (mismatch_b[STREAM][frame] == 0)
        first_mismatch_b[STREAM][frame] = $sformatf("%s at cycle %0d: got %s, expected %s", place(index, frame), cycle,
                                                    show(beat), show(expected_b));
      mismatch_b[STREAM][frame]++;
    end
    if (!has_b)
      check(equal_a, $sformatf("%s at cycle %0d: got %s, expected %s (undefined lanes %b)", place(index, frame), cycle,
                               show(beat), show(expected_a), undefined_a));
    check(beat[127:120] === 8'h00, $sformatf("%s: bits 127:120 are not zero", place(index, frame)));

    // Latency from the releasing beat and from the last needed sample
    sample_beat = lat_mem[index][63:32];
    if (smp_accept_frame[release_beat] != frame) begin
      fail($sformatf("%s left before its releasing beat %0d was accepted", place(index, frame), release_beat));
    end else begin
      latency = int'(cycle - smp_accept_cycle[release_beat]);
      if (STREAM == 0)
        check_pairs(index, frame, smp_accept_cycle[release_beat]);
      if (east_always_ready || (STREAM == 0 && pix_always_ready))
        check(latency == LATENCY, $sformatf("%s: latency %0d cycles from the releasing beat, %0d expected",
                                            place(index, frame), latency, LATENCY));
      else
        check(latency >= LATENCY, $sformatf("%s: latency %0d cycles from the releasing beat, below %0d",
                                            place(index, frame), latency, LATENCY));
      if (STREAM == 0) begin
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (fovea_mem[index][0] && smp_accept_frame[sample_beat] == frame) begin
          latency = int'(cycle - smp_accept_cycle[sample_beat]);
          if (latency < last_sample_min)
            last_sample_min = latency;
          if (latency > last_sample_max)
            last_sample_max = latency;
          last_sample_groups++;
        end
      end
    end

    if (STREAM == 1 && loopback)
      store_texels(index, beat);

    if (east_beats[STREAM] == 0) begin
      east_first_cycle[STREAM] = cycle;
      if (STREAM == 0)
        east_first_time = $realtime;
    end
    east_last_cycle[STREAM] = cycle;
    if (STREAM == 0)
      east_last_time = $realtime;
    east_beats[STREAM]++;
    if (STREAM == 0) begin
      if (frame_beats[frame] == 0)
        frame_first_cycle[frame] = cycle;
      frame_last_cycle[frame] = cycle;
      frame_beats[frame]++;
    end
    progress_cycle = cycle;
  endtask

  // Handshake rules
  always @(posedge clk) begin
    logic [130:0] beat;
    bit quiet;
    beat = {tlast, tuser, tdata};
    quiet = core_in_reset && core_reset_edges >= 3;
    if (checks_on) begin
      if (!quiet && $isunknown(tvalid))
        fail($sformatf("%s tvalid is unknown", NAME));
      if (quiet && tvalid !== 1'b0)
        fail($sformatf("%s tvalid is not 0 during a core reset", NAME));
      if (stalled && stall_resets == core_resets && !core_in_reset) begin
        if (tvalid !== 1'b1)
          fail($sformatf("%s tvalid fell before the handshake", NAME));
        else if (beat !== held)
          fail($sformatf("%s beat changed while it waited for tready: %s, then %s", NAME, show(held), show(beat)));
      end
      if (tvalid === 1'b1 && ready_q === 1'b1 && !quiet)
        accept(beat);
      stalled = tvalid === 1'b1 && ready_q !== 1'b1;
      stall_resets = core_resets;
      held = beat;
    end
  end

  // tready pattern
  initial begin
    wait (run_ready);
    forever begin
      @(negedge clk);
      if (STREAM == 0 && pix_hold > 0) begin
        pix_hold--;
        ready_q = 0;
      end else if (east_always_ready || (STREAM == 0 && pix_always_ready))
        ready_q = 1;
      else if (low_left > 0) begin
        low_left--;
        ready_q = 0;
      end else if (chance(ready_state, stall_pct)) begin
        if (hold_max > 0)
          low_left = below(ready_state, hold_max);
        else
          low_left = chance(ready_state, 10) ? 40 + below(ready_state, 120) : below(ready_state, 8);
        ready_q = 0;
      end else
        ready_q = 1;
    end
  end

endmodule
