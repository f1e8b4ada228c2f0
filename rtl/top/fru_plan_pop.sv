// Broadcast pops of the delivery plan. Words leave the queue in order, one
// a cycle; the head word pops those lanes whose group has been released and
// keeps the rest for a later cycle. Three cycles after a pop, with the bus
// registers, each capturing slot gets its tile's capture enable and entry.
module fru_plan_pop
  import fru_plan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         word_push,
  input  plan_word_t   word,
  output logic         word_room,

  input  logic         release_now,

  output logic [2:0]   pop_valid,
  output logic [8:0]   pop_bank,
  output logic [23:0]  pop_addr,

  output logic [35:0]  cap_en,
  output logic [179:0] cap_addr,
  output logic [71:0]  mir_mask,
  output logic [2:0]   mir_parity
);

  localparam int DEPTH = 10;

  // Word queue
  // packed, each entry on its own clock gate
  plan_word_t [DEPTH-1:0] words;
  logic [3:0] write_ptr;
  logic [DEPTH-1:0] read_hot;
  logic [3:0] count;
  logic       advance;

  assign word_room = count != 4'(DEPTH);

  // The free slot takes the packer's word in every cycle; a push keeps it.
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic word_clk;

    fru_clock_gate u_gate (
      .clk     (clk),
      .en      (word_room && write_ptr == 4'(w)),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      words[w] <= word;
    end
  end

  // queue pointers and count
  logic write_clk;
  logic read_clk;
  logic count_clk;

  fru_clock_gate u_write_gate (
    .clk     (clk),
    .en      (!rst_n || flush || word_push),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n || flush) begin
      write_ptr <= '0;
    end
    else begin
      write_ptr <= (write_ptr == 4'(DEPTH - 1)) ? 4'd0 : write_ptr + 4'd1;
    end
  end

  fru_clock_gate u_read_gate (
    .clk     (clk),
    .en      (!rst_n || flush || advance),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n || flush) begin
      read_hot <= DEPTH'(1);
    end
    else begin
      read_hot <= {read_hot[DEPTH-2:0], read_hot[DEPTH-1]};
    end
  end

  fru_clock_gate u_count_gate (
    .clk     (clk),
    .en      (!rst_n || flush || word_push != advance),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || flush) begin
      count <= '0;
    end
    else if (word_push) begin
      count <= count + 4'd1;
    end
    else begin
      count <= count - 4'd1;
    end
  end

  // Groups released so far: the next one to release carries this tag
  logic [4:0] release_tag;
  logic       tag_clk;

  fru_clock_gate u_tag_gate (
    .clk     (clk),
    .en      (!rst_n || flush || release_now),
    .test_en (scan_en),
    .gclk    (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (!rst_n || flush) begin
      release_tag <= '0;
    end
    else begin
      release_tag <= release_tag + 5'd1;
    end
  end

  // Head word
  plan_word_t head;
  logic [2:0] popped;
  logic [2:0] ready;

  always_comb begin
    head = '0;
    for (int w = 0; w < DEPTH; w++) begin
      if (read_hot[w]) begin
        head = head | words[w];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic [4:0] lane_tag;
      logic [4:0] age;
      lane_tag = head.tag + 5'(head.lane[l].later);
      age = release_tag - lane_tag;
      ready[l] = count != 4'd0 && head.lane[l].valid && !popped[l]
              && ((age != 5'd0 && age < 5'd16) || (age == 5'd0 && release_now));
    end
  end

  assign advance = count != 4'd0 && ((head.lane[0].valid && !popped[0] && !ready[0])
                                  || (head.lane[1].valid && !popped[1] && !ready[1])
                                  || (head.lane[2].valid && !popped[2] && !ready[2])) == 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || advance) begin
      popped <= '0;
    end
    else begin
      popped <= popped | ready;
    end
  end

  // Ring entry of cell k: the base of its slots, three entries a ring
  // column and the cell's grid row, kind - k. The mirror keeps a slot's
  // centre-row motion under bit 0 of that entry, which toggles with every
  // change of own cell but at column 0, and only the cell that takes the
  // value at grid row 1 writes it.
  function automatic logic mirror_parity(input plan_capture_t capture);
    logic [3:0] ring_base;
    if (capture.kind == 2'd0) begin
      return 1'b0;
    end
    ring_base = 4'(capture.ring_base >> (4 * (int'(capture.kind) - 1)));
    return ring_base[0] ^ capture.column[0] ^ 1'b1;
  endfunction

  // Pops, then the capture descriptors three cycles later. One cycle ahead
  // of the captures each lane's cells are turned into slot bounds: its first
  // slot, the first slots of its second and third cells, and its last slot.
  typedef struct packed {
    logic [4:0] first;
    logic [4:0] second;
    logic [4:0] third;
    logic [4:0] last;
    logic       gap;
    logic [1:0] kind;
    logic       centre;
    logic       parity;
  } bounds_t;

  plan_capture_t pop_capture [3];
  plan_capture_t one_capture [3];
  bounds_t       two_bounds [3];
  logic [2:0]    one_valid;
  logic [2:0]    two_valid;
  logic [11:0]   entry [3];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pop_valid <= '0;
      one_valid <= '0;
      two_valid <= '0;
    end
    else begin
      pop_valid <= ready;
      one_valid <= pop_valid;
      two_valid <= one_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      logic [4:0] step;
      logic [4:0] span;
      pop_bank[3*l+:3] <= head.lane[l].bank;
      pop_addr[8*l+:8] <= {1'b0, head.lane[l].cell_x} + {head.lane[l].cell_x, 1'b0} + 8'(head.lane[l].cell_y);
      pop_capture[l] <= head.lane[l].capture;
      one_capture[l] <= pop_capture[l];
      step = 5'd1 << one_capture[l].rate;
      if (one_capture[l].more[1]) begin
        span = (step << 1) + step;
      end
      else if (one_capture[l].more[0]) begin
        span = step << 1;
      end
      else begin
        span = step;
      end
      two_bounds[l].first <= one_capture[l].origin;
      two_bounds[l].second <= one_capture[l].origin + step;
      two_bounds[l].third <= one_capture[l].origin + (step << 1);
      two_bounds[l].last <= one_capture[l].origin + span - 5'd1;
      two_bounds[l].gap <= one_capture[l].more == 2'b10;
      two_bounds[l].kind <= one_capture[l].kind;
      two_bounds[l].centre <= one_capture[l].column != 2'd0;
      two_bounds[l].parity <= mirror_parity(one_capture[l]);
      for (int k = 0; k < 3; k++) begin
        entry[l][4*k+:4] <= one_capture[l].ring_base[4*k+:4] + 4'(3 * int'(one_capture[l].column))
                          + 4'(one_capture[l].kind) - 4'(k);
      end
    end
  end

  // Capturing slots, their grid rows and their cells
  logic [23:0] captured [3];
  logic [1:0]  grid_row [3][24];
  logic [1:0]  slot_cell [3][24];

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      for (int y = 0; y < 24; y++) begin
        logic past_second;
        logic past_third;
        past_second = 5'(y) >= two_bounds[l].second;
        past_third = 5'(y) >= two_bounds[l].third;
        captured[l][y] = two_valid[l] && 5'(y) >= two_bounds[l].first && 5'(y) <= two_bounds[l].last
                      && !(two_bounds[l].gap && past_second && !past_third);
        grid_row[l][y] = two_bounds[l].kind - 2'(past_second) - 2'(past_third);
        slot_cell[l][y] = 2'(past_second) + 2'(past_third);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cap_en <= '0;
    end
    else begin
      for (int t = 0; t < 12; t++) begin
        for (int l = 0; l < 3; l++) begin
          cap_en[3*t+l] <= captured[l][t] || captured[l][t+12];
        end
      end
    end
  end

  // Each lane's three ring entries, one for each of its cells, are the same
  // in every tile, so one register per lane drives them and each tile picks
  // its slot's cell. The mirror's mask follows from the captures and their
  // grid rows.
  logic [2:0]  half_row [12][3];
  logic [1:0]  cap_cell [12][3];
  logic [11:0] cap_entry [3];
  logic [2:0]  cap_centre;
  logic [2:0]  cap_parity;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      for (int l = 0; l < 3; l++) begin
        logic half;
        half = captured[l][t+12];
        half_row[t][l] <= {half, half ? grid_row[l][t+12] : grid_row[l][t]};
        cap_cell[t][l] <= half ? slot_cell[l][t+12] : slot_cell[l][t];
      end
    end
    for (int l = 0; l < 3; l++) begin
      cap_entry[l] <= entry[l];
      cap_centre[l] <= two_bounds[l].centre;
      cap_parity[l] <= two_bounds[l].parity;
    end
  end

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      for (int l = 0; l < 3; l++) begin
        logic centre_row;
        cap_addr[15*t+5*l+:5] = {half_row[t][l][2], cap_entry[l][4*cap_cell[t][l]+:4]};
        centre_row = cap_en[3*t+l] && half_row[t][l][1:0] == 2'd1 && cap_centre[l];
        mir_mask[24*l+t] = centre_row && !half_row[t][l][2];
        mir_mask[24*l+t+12] = centre_row && half_row[t][l][2];
      end
    end
    for (int l = 0; l < 3; l++) begin
      mir_parity[l] = cap_parity[l];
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

  // A waiting lane's group is at most twelve groups ahead of the releases
  // (the release control's queue and window), so the tag compare above is
  // never fooled by the wrap of the tags.
  for (genvar l = 0; l < 3; l++) begin : g_tag
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || flush)
      count != 4'd0 && head.lane[l].valid && !popped[l]
      |-> 5'(release_tag - head.tag - 5'(head.lane[l].later)) < 5'd16
       || 5'(release_tag - head.tag - 5'(head.lane[l].later)) >= 5'd20)
      else $error("lane tag out of the release window");
  end

  // Lanes of one bank in one cycle read one cell
  for (genvar a = 0; a < 3; a++) begin : g_bank_a
    for (genvar b = a + 1; b < 3; b++) begin : g_bank_b
      assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || flush)
        ready[a] && ready[b] && head.lane[a].bank == head.lane[b].bank
        |-> {head.lane[a].cell_x, head.lane[a].cell_y} == {head.lane[b].cell_x, head.lane[b].cell_y})
        else $error("two cells of one bank in one pop");
    end
  end

endmodule
