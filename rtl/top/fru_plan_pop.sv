// Broadcast pops of the delivery plan. Words leave in order, one a cycle;
// a word pops those lanes whose group has been released and keeps the rest
// for a later cycle. The captures of each pop follow three cycles later.
module fru_plan_pop
  import fru_plan_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,

  input  logic             word_push,
  input  plan_lane_t [2:0] word,
  output logic             word_room,

  input  logic [4:0]       next_tag,
  input  logic             release_now,

  output logic [2:0]       pop_valid,
  output logic [8:0]       pop_bank,
  output logic [23:0]      pop_addr,

  output logic [35:0]      cap_en,
  output logic [179:0]     cap_addr,
  output logic [71:0]      mir_mask,
  output logic [2:0]       mir_parity
);

  localparam int DEPTH = 16;

  // Word queue
  plan_lane_t [2:0] words [DEPTH];
  logic [4:0] write_ptr;
  logic [4:0] read_ptr;
  logic       stored;

  assign stored = write_ptr != read_ptr;
  assign word_room = (write_ptr - read_ptr) < 5'(DEPTH);

  always_ff @(posedge clk) begin
    if (word_push) begin
      words[write_ptr[3:0]] <= word;
    end
  end

  // Head word and the lanes it still holds
  plan_lane_t [2:0] head;
  logic [2:0] head_left;
  logic [2:0] ready;
  logic       done;
  logic       load;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      logic past;
      past = 5'(head[l].tag - next_tag) >= 5'd16;
      ready[l] = head_left[l] && (past || (release_now && head[l].tag == next_tag));
    end
  end

  assign done = (head_left & ~ready) == 3'd0;
  assign load = done && stored;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      head_left <= '0;
    end else begin
      if (word_push) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (load) begin
        read_ptr <= read_ptr + 5'd1;
        for (int l = 0; l < 3; l++) begin
          head_left[l] <= words[read_ptr[3:0]][l].valid;
        end
      end else begin
        head_left <= head_left & ~ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head <= words[read_ptr[3:0]];
    end
  end

  // Pops, then the capture descriptors three cycles later
  logic [2:0]  one_valid;
  logic [2:0]  two_valid;
  logic [12:0] pop_capture [3];
  logic [12:0] one_capture [3];
  logic [12:0] two_capture [3];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pop_valid <= '0;
      one_valid <= '0;
      two_valid <= '0;
    end else begin
      pop_valid <= ready;
      one_valid <= pop_valid;
      two_valid <= one_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      pop_bank[3*l+:3] <= head[l].bank;
      pop_addr[8*l+:8] <= head[l].addr;
      pop_capture[l] <= {head[l].centre, head[l].ring, head[l].member, head[l].code, head[l].row};
      one_capture[l] <= pop_capture[l];
      two_capture[l] <= one_capture[l];
    end
  end

  // Capturing slots of each bus and their entries
  logic [23:0] slots [3];
  logic [47:0] grid_row [3];

  for (genvar l = 0; l < 3; l++) begin : g_bus
    fru_plan_slots u_slots (
      .row      (two_capture[l][4:0]),
      .rate     (two_capture[l][6:5]),
      .member   (two_capture[l][9:7]),
      .slots    (slots[l]),
      .grid_row (grid_row[l])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      cap_en <= '0;
      mir_mask <= '0;
    end else begin
      for (int t = 0; t < 12; t++) begin
        for (int l = 0; l < 3; l++) begin
          cap_en[3*t+l] <= two_valid[l] && (slots[l][t] || slots[l][t+12]);
        end
      end
      for (int l = 0; l < 3; l++) begin
        for (int y = 0; y < 24; y++) begin
          mir_mask[24*l+y] <= two_valid[l] && two_capture[l][12] && slots[l][y]
                           && grid_row[l][2*y+:2] == 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 12; t++) begin
      for (int l = 0; l < 3; l++) begin
        logic half;
        half = slots[l][t+12];
        cap_addr[15*t+5*l+:5] <= {half, half ? grid_row[l][2*(t+12)+:2] : grid_row[l][2*t+:2],
                                  two_capture[l][11:10]};
      end
    end
    for (int l = 0; l < 3; l++) begin
      mir_parity[l] <= two_capture[l][10];
    end
  end

  // Every value of a group pops by cycle 8: seven cycles after release_now
  // nothing of the group is left in the head word or the word queue.
  function automatic logic waiting(input logic [4:0] tag);
    logic found;
    found = 1'b0;
    for (int l = 0; l < 3; l++) begin
      if (head_left[l] && head[l].tag == tag) begin
        found = 1'b1;
      end
    end
    for (int w = 0; w < DEPTH; w++) begin
      if (5'(w) - 5'(read_ptr) < write_ptr - read_ptr) begin
        for (int l = 0; l < 3; l++) begin
          if (words[w][l].valid && words[w][l].tag == tag) begin
            found = 1'b1;
          end
        end
      end
    end
    return found;
  endfunction

  for (genvar k = 0; k < 32; k++) begin : g_deadline
    assert property (@(posedge clk) disable iff (!rst_n || flush)
      $past(release_now && next_tag == 5'(k), 7) |-> !waiting(5'(k)));
  end

endmodule
