// Output buffer of 26 groups for both east streams. A group is written
// once, and each stream reads it with its own head and free count into
// its own port register, so either stream is held back by its tready
// alone. The pixel and the texel of a lane share their colour, which is
// kept once. Stream 0 is the pixel stream, stream 1 the write-back.
module fru_collector_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [2:0]   push_tag,
  input  logic [107:0] push_colour,
  input  logic [11:0]  push_flags,
  input  logic [11:0]  push_count,

  output logic [1:0]   m_tvalid,
  input  logic [1:0]   m_tready,
  output logic [122:0] m_beat [2],

  output logic [5:0]   free [2]
);

  // The ingest's room rule admits a release while both free counts cover
  // the groups in flight and the two releases it looks ahead, at most 24.
  // At full rate one group waits here and the late free count hides one
  // more, so 26 entries keep a group a cycle going.
  localparam int GROUPS = 26;

  // packed, each entry on its own clock gate
  logic [GROUPS-1:0][2:0]   tag;
  logic [GROUPS-1:0][107:0] colour;
  logic [GROUPS-1:0][11:0]  flags;
  logic [GROUPS-1:0][11:0]  count;
  logic [GROUPS-1:0] tail;

  for (genvar i = 0; i < GROUPS; i++) begin : g_entry
    logic entry_clk;

    fru_clock_gate u_gate (
      .clk     (clk),
      .en      (push && tail[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag[i] <= push_tag;
      colour[i] <= push_colour;
      flags[i] <= push_flags;
      count[i] <= push_count;
    end
  end

  // one-hot write place
  logic tail_clk;

  fru_clock_gate u_tail_gate (
    .clk     (clk),
    .en      (push || !rst_n),
    .test_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      tail <= GROUPS'(1);
    end else begin
      tail <= {tail[GROUPS-2:0], tail[GROUPS-1]};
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

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic [GROUPS-1:0] head;
    logic              taken;
    logic              filled;
    logic              pop;
    logic [122:0]      head_beat;

    // The free count takes a beat that left the buffer one cycle late,
    // from taken, so that tready reaches no sum. It then shows one entry
    // less than there is for a cycle, which can only hold a release back,
    // never let a group in that finds no entry. The buffer holds an unread
    // beat while the free count and taken do not add up to all entries.
    assign filled = taken ? (free[s] != 6'(GROUPS - 1)) : (free[s] != 6'(GROUPS));

    // The port register takes the head whenever it is empty or taken
    assign pop = filled && (!m_tvalid[s] || m_tready[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taken <= 1'b0;
        free[s] <= 6'(GROUPS);
        m_tvalid[s] <= 1'b0;
      end else begin
        taken <= pop;
        free[s] <= free[s] - {5'd0, push} + {5'd0, taken};
        if (pop) begin
          m_tvalid[s] <= 1'b1;
        end else if (m_tready[s]) begin
          m_tvalid[s] <= 1'b0;
        end
      end
    end

    logic head_clk;

    fru_clock_gate u_head_gate (
      .clk     (clk),
      .en      (pop || !rst_n),
      .test_en (scan_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (!rst_n) begin
        head <= GROUPS'(1);
      end else begin
        head <= {head[GROUPS-2:0], head[GROUPS-1]};
      end
    end

    // beat at the head, lane k: the flags or the count over the colour
    always_comb begin
      head_beat = '0;
      for (int i = 0; i < GROUPS; i++) begin
        logic [122:0] beat;
        beat[122:120] = tag[i];
        for (int k = 0; k < 3; k++) begin
          beat[40*k +: 36] = colour[i][36*k +: 36];
          beat[40*k+36 +: 4] = (s == 0) ? flags[i][4*k +: 4] : count[i][4*k +: 4];
        end
        head_beat = head_beat | ({123{head[i]}} & beat);
      end
    end

    // port register: reset marks, unreset data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        m_beat[s][122:120] <= 3'd0;
      end else if (pop) begin
        m_beat[s][122:120] <= head_beat[122:120];
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        m_beat[s][119:0] <= head_beat[119:0];
      end
    end

    // A group never arrives while every entry holds a beat this stream has
    // not read, unless the oldest leaves in the same cycle
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) push |-> (free[s] != 6'd0) || taken || pop);
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) {1'b0, free[s]} + 7'(taken) <= 7'(GROUPS));
    assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot(head));
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot(tail));

endmodule
