// Sample stream driver: smp.hex in order, frame starts held at a gate
`timescale 1ns / 1ps

module fru_tb_sample (
  input  logic         clk,
  input  logic         rst_n,
  output logic         s_smp_tvalid,
  input  logic         s_smp_tready,
  output logic [191:0] s_smp_tdata,
  output logic [65:0]  s_smp_tuser
);
  import fru_tb_pkg::*;

  logic valid_q = 0;
  logic [191:0] data_q = '0;
  logic [65:0] user_q = '0;
  int unsigned gap_state = 1;
  int unsigned junk_state = 1;
  bit started = 0;
  bit finished = 0;
  int drop_state = 0;

  // The probe flips the offered beat for part of a cycle.
  assign s_smp_tvalid = probe_on ? ~valid_q : valid_q;
  assign s_smp_tdata = probe_on ? probe_word[191:0] : data_q;
  assign s_smp_tuser = probe_on ? probe_word[257:192] : user_q;

  initial begin
    wait (run_ready);
    gap_state = seed_state(31);
    junk_state = seed_state(33);
  end

  // Inputs change on the falling edge, away from the edge that samples them.
  task automatic next_cycle();
    @(posedge clk);
    @(negedge clk);
  endtask

  // Fields that the unit must ignore get random values outside the sustained run.
  task automatic load_beat(int beat);
    data_q = smp_mem[beat][191:0];
    user_q = smp_mem[beat][257:192];
    if (junk_fields) begin
      for (int lane = 0; lane < 3; lane++)
        if (!user_q[18*lane+17]) begin
          user_q[18*lane +: 17] = draw(junk_state);
          data_q[64*lane +: 32] = draw(junk_state);
          data_q[64*lane+32 +: 32] = draw(junk_state);
        end
      if (!user_q[55])
        user_q[65:56] = draw(junk_state);
    end
  endtask

  task automatic wait_gate(int frame);
    smp_waiting = frame;
    valid_q = 0;
    while (smp_open <= frame ||
           (smp_target_time > 0.0 && $realtime + 0.5 * clk_period_ns < smp_target_time) ||
           cycle < smp_target_cycle)
      next_cycle();
    smp_target_time = 0.0;
    smp_target_cycle = 0;
    smp_waiting = -1;
  endtask

  task automatic send(int beat, int frame, bit frame_first);
    load_beat(beat);
    valid_q = 1;
    started = 1;
    presented_beat = beat;
    smp_refused[beat] = 0;
    forever begin
      @(posedge clk);
      if (s_smp_tready === 1'b1)
        break;
      smp_refused[beat]++;
    end
    smp_accept_cycle[beat] = cycle;
    smp_accept_frame[beat] = frame;
    smp_beats_accepted++;
    smp_idle_at_last_beat = smp_idle_cycles;
    if (frame >= 0)
      smp_frame_beats_sent = beat - int'(frames_mem[case_frame_of[frame]]) + 1;
    progress_cycle = cycle;
    if (frame_first) begin
      frame_start_cycle[frame] = cycle;
      frame_start_time[frame] = $realtime;
      frame_start_resets[frame] = core_resets;
      core_frames++;
      core_count_of[frame] = core_frames;
      if (resync_wanted) begin
        resync_frame = frame;
        resync_wanted = 0;
      end
      frames_started = frame + 1;
    end
    @(negedge clk);
  endtask

  // A beat that the case does not hold
  task automatic send_extra(logic [191:0] data, logic [65:0] user);
    data_q = data;
    user_q = user;
    valid_q = 1;
    forever begin
      @(posedge clk);
      if (s_smp_tready === 1'b1)
        break;
    end
    progress_cycle = cycle;
    @(negedge clk);
  endtask

  // An empty beat, then one sample of the beat before it again, with its
  // colour inverted and no release or marks. The unit must drop the repeat
  // as out of order, although the beat just before it carried no sample.
  task automatic send_repeat(int beat);
    int lane;
    logic [191:0] data;
    logic [65:0] user;
    load_beat(beat);
    lane = 0;
    while (lane < 2 && !user_q[18*lane+17])
      lane++;
    data = data_q;
    user = user_q;
    for (int other = 0; other < 3; other++)
      if (other != lane)
        user[18*other+17] = 1'b0;
    user[56:54] = 3'b000;
    data[64*lane +: 36] = ~data[64*lane +: 36];
    send_extra(data, user & ~(66'(1) << (18 * lane + 17)));
    send_extra(data, user);
  endtask

  // The control names the case frame of every run frame before it opens the gate.
  task automatic run(int total_frames);
    next_cycle();
    for (int beat = 0; beat < int'(frames_mem[0]); beat++)
      send(beat, -1, 0);
    for (int frame = 0; frame < total_frames; frame++) begin
      int k;
      int first;
      wait_gate(frame);
      k = case_frame_of[frame];
      first = frames_mem[k];
      for (int beat = first; beat < last_beat(k); beat++) begin
        if (beat != first && smp_gap_pct > 0 && chance(gap_state, smp_gap_pct)) begin
          valid_q = 0;
          repeat (1 + below(gap_state, 4))
            next_cycle();
        end
        send(beat, frame, beat == first);
        if (frame == repeat_frame && beat == repeat_beat)
          send_repeat(beat);
      end
    end
    valid_q = 0;
    finished = 1;
  endtask

  // Idle cycles
  always @(posedge clk)
    if (started && !finished && valid_q !== 1'b1)
      smp_idle_cycles++;

  // Drop phase after a core reset
  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      drop_state = 1;
    else if (drop_state == 1 && s_smp_tready === 1'b1)
      drop_state = 2;
    else if (drop_state == 2)
      check(s_smp_tready === 1'b1, "s_smp_tready fell while beats were dropped after a core reset");
    if (drop_state == 2 && valid_q === 1'b1 && s_smp_tready === 1'b1 && user_q[56])
      drop_state = 0;
    if (checks_on && !core_in_reset)
      check(!$isunknown(s_smp_tready), "s_smp_tready is unknown");
  end

endmodule
