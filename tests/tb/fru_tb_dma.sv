// History prefetch DMA: two images per eye, column pairs of 14 beats sent as bursts
`timescale 1ns / 1ps

module fru_tb_dma (
  input  logic         clk,
  input  logic         rst_n,
  output logic         s_hpf_tvalid,
  input  logic         s_hpf_tready,
  output logic [255:0] s_hpf_tdata,
  output logic [21:0]  s_hpf_tuser
);
  import fru_tb_pkg::*;

  localparam int PAIR_BEATS = 14;

  logic valid_q = 0;
  logic [255:0] data_q = '0;
  logic [21:0] user_q = '0;
  logic [255:0] pair_data [0:PAIR_BEATS-1];
  logic [21:0] pair_user [0:PAIR_BEATS-1];
  int unsigned gap_state = 1;
  int unsigned junk_state = 1;
  int pair_resets = -1;
  int fault_frame = -1;
  bit dropping = 0;

  assign s_hpf_tvalid = probe_on ? ~valid_q : valid_q;
  assign s_hpf_tdata = probe_on ? ~probe_word[255:0] : data_q;
  assign s_hpf_tuser = probe_on ? probe_word[21:0] : user_q;

  initial begin
    wait (run_ready);
    gap_state = seed_state(41);
    junk_state = seed_state(42);
    for (int i = 0; i < PAIR_FRAMES; i++)
      for (int j = 0; j < MAX_PAIRS; j++)
        pair_taken_frame[i][j] = -1;
  end

  task automatic next_cycle();
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic store_group(int image, int group, int tag);
    int band_stream;
    int x;
    int y;
    band_stream = group_band(group);
    x = group_column(group);
    for (int lane = 0; lane < 3; lane++) begin
      y = 24 * (band_stream / 2) + 3 * group_row_group(group) + lane;
      image_mem[image_word(image, band_stream % 2, image_texel(x, y))] = hwb_mem[group][40*lane +: 40];
      image_tag[image_word(image, band_stream % 2, image_texel(x, y))] = tag;
    end
  endtask

  // The image that case frame k reads, as the case frames before it of the other parity left it.
  // Outside loopback it takes their expected write-back, so that a defect shows once.
  task automatic prepare_images(int frame);
    int k;
    int image;
    k = case_frame_of[frame];
    image = (k + 1) % 2;
    if (loopback) begin
      if (frame > 0)
        return;
      for (int eye = 0; eye < 2; eye++)
        for (int word = 0; word < texels_per_eye; word++) begin
          image_mem[image_word(0, eye, word)] = {draw(junk_state), draw(junk_state)};
          image_tag[image_word(0, eye, word)] = -1000;
        end
    end
    for (int eye = 0; eye < 2; eye++)
      for (int word = 0; word < texels_per_eye; word++)
        if (image == 1) begin
          image_mem[image_word(1, eye, word)] = hist_mem[eye * texels_per_eye + word];
          image_tag[image_word(1, eye, word)] = frame - 1;
        end else if (!loopback) begin
          image_mem[image_word(0, eye, word)] = {draw(junk_state), draw(junk_state)};
          image_tag[image_word(0, eye, word)] = -1000;
        end
    if (!loopback)
      for (int j = image; j < k; j += 2)
        for (int i = frame_first_group[j]; i < frame_first_group[j+1]; i++)
          if (delivered[i])
            store_group(image, i, frame - 1);
  endtask

  function automatic logic [63:0] texel(int image, int eye, int x, int y);
    logic [63:0] lane;
    lane = {draw(junk_state), draw(junk_state)};
    if (y >= 0 && y < 24 * bands) begin
      if (!junk_fields)
        lane[63:40] = '0;
      lane[39:0] = image_mem[image_word(image, eye, image_texel(x, y))];
    end else if (!junk_fields)
      lane = '0;
    return lane;
  endfunction

  // In the loopback run a pair waits until the previous frame has written every texel it reads.
  function automatic bit pair_ready(int frame, int image, int eye, int band, int pair);
    for (int q = 0; q < PAIR_BEATS; q++)
      for (int row = 2 * q - 2; row < 2 * q; row++) begin
        int y;
        y = 24 * band + row;
        if (y >= 0 && y < 24 * bands)
          for (int x = 2 * pair; x < 2 * pair + 2; x++)
            if (image_tag[image_word(image, eye, image_texel(x, y))] < frame - 1)
              return 0;
      end
    return 1;
  endfunction

  // Faults of the case's faults.hex, by case frame, or the one that the run adds to this run frame
  function automatic int fault_at(int frame, int band_stream, int pair, int beat);
    int k;
    k = case_frame_of[frame];
    if (injected_kind[frame] != 0 && injected_band[frame] == band_stream && injected_pair[frame] == pair &&
        injected_beat[frame] == beat)
      return injected_kind[frame];
    for (int i = 0; i < num_faults; i++)
      if (faults_mem[i][15:0] == k && faults_mem[i][23:16] == band_stream &&
          faults_mem[i][35:24] == pair && faults_mem[i][39:36] == beat)
        return int'(faults_mem[i][47:40]);
    return 0;
  endfunction

  task automatic build_pair(int frame, int band_stream, int pair);
    int image;
    int eye;
    int band;
    image = (case_frame_of[frame] + 1) % 2;
    eye = band_stream % 2;
    band = band_stream / 2;
    for (int q = 0; q < PAIR_BEATS; q++) begin
      int y;
      y = 24 * band + 2 * q - 2;
      pair_data[q] = {texel(image, eye, 2 * pair + 1, y + 1), texel(image, eye, 2 * pair, y + 1),
                      texel(image, eye, 2 * pair + 1, y), texel(image, eye, 2 * pair, y)};
      if (q == 0)
        pair_user[q] = {band[7:0], band_stream == 0 && pair == 0, eye[0], pair[10:0], 1'b1};
      else if (junk_fields)
        pair_user[q] = {draw(junk_state), 1'b0};
      else
        pair_user[q] = '0;
    end
    if (fault_at(frame, band_stream, pair, 0) == FAULT_MARK)
      pair_user[0][12] = ~pair_user[0][12];
  endtask

  task automatic send_pair(int frame, int band_stream, int pair);
    for (int q = 0; q < PAIR_BEATS; q++) begin
      int fault;
      fault = fault_at(frame, band_stream, pair, q);
      if (fault == FAULT_DROP)
        continue;
      if (fault == FAULT_GAP) begin
        valid_q = 0;
        next_cycle();
      end
      data_q = pair_data[q];
      user_q = pair_user[q];
      valid_q = 1;
      if (fault != 0)
        fault_frame = frame;
      forever begin
        @(posedge clk);
        if (s_hpf_tready === 1'b1)
          break;
        // A pair once started is taken whole, unless a reset or an injected fault came between. After a
        // core reset the unit drops beats until a pair with frame start, and the rule waits for that pair.
        if (q > 0 && pair_resets == core_resets && !core_in_reset && fault_frame != frame && checks_on &&
            !dropping)
          fail($sformatf("s_hpf_tready low inside prefetch pair %0d of band %0d, frame %0d", pair, band_stream, frame));
      end
      if (q == 0)
        pair_resets = core_resets;
      if (q == 0 && user_q[13])
        dropping = 0;
      if (q == PAIR_BEATS - 1 && pair == 3 && band_stream < 8)
        first_pairs_cycle[frame][band_stream] = cycle;
      if (q == PAIR_BEATS - 1) begin
        pair_taken_cycle[frame % PAIR_FRAMES][pair_slot(band_stream, pair)] = cycle;
        pair_taken_frame[frame % PAIR_FRAMES][pair_slot(band_stream, pair)] = frame;
      end
      progress_cycle = cycle;
      @(negedge clk);
    end
    dma_pairs_accepted++;
  endtask

  // A held frame sends no pair of a band before the last group of the band before it has been released.
  task automatic hold_band(int frame, int band_stream);
    int release_beat;
    if (!hold_prefetch[frame] || band_stream == 0)
      return;
    release_beat = release_of(group_at(case_frame_of[frame], band_stream - 1, width - 1, 7));
    if (release_beat < 0)
      return;
    valid_q = 0;
    while (smp_accept_frame[release_beat] != frame)
      next_cycle();
  endtask

  always @(negedge rst_n)
    dropping = 1;

  task automatic run(int total_frames);
    next_cycle();
    for (int frame = 0; frame < total_frames; frame++) begin
      dma_waiting = frame;
      valid_q = 0;
      while (dma_open <= frame)
        next_cycle();
      dma_waiting = -1;
      prepare_images(frame);
      for (int band_stream = 0; band_stream < 2 * bands; band_stream++)
        for (int pair = 0; pair < width / 2; pair++) begin
          int image;
          image = (case_frame_of[frame] + 1) % 2;
          if (hpf_gap_pct > 0 && chance(gap_state, hpf_gap_pct)) begin
            valid_q = 0;
            repeat (1 + below(gap_state, 6))
              next_cycle();
          end
          // A prefetch slower than the pixels
          if (pair_gap_max > 0) begin
            valid_q = 0;
            repeat (pair_gap_min + below(gap_state, pair_gap_max - pair_gap_min + 1))
              next_cycle();
          end
          if (pair == 0)
            hold_band(frame, band_stream);
          while (loopback && !pair_ready(frame, image, band_stream % 2, band_stream / 2, pair)) begin
            valid_q = 0;
            next_cycle();
          end
          build_pair(frame, band_stream, pair);
          send_pair(frame, band_stream, pair);
        end
    end
    valid_q = 0;
  endtask

endmodule
