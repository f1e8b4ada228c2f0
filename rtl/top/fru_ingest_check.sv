// Sample checks between the west port register and the bank queues. In
// cycle 1 each lane finds its cell and tests the jitter phase, and in
// cycle 2 the window, the stream order, the bank and the address follow.
// Accepted samples go to their bank queues in cycle 3. Order is checked
// against the last accepted key and against the beat one stage ahead,
// because the last key trails by a cycle.
module fru_ingest_check (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // cycle 1
  input  logic               beat_valid,
  input  logic               beat_first,
  input  logic [2:0]         lane_valid,
  input  logic [35:0]        lane_column,
  input  logic [14:0]        lane_row,
  input  logic [191:0]       lane_data,

  input  logic signed [11:0] fovea_lo,
  input  logic signed [11:0] fovea_hi,
  input  logic signed [11:0] middle_lo,
  input  logic signed [11:0] middle_hi,
  input  logic [5:0]         fovea_rows,
  input  logic [5:0]         middle_rows,
  input  logic [3:0]         jitter,
  input  logic [9:0]         width4,

  input  logic [25:0]        window,
  input  logic [19:0]        address_base,

  // cycle 3
  output logic               err_jitter,
  output logic               err_window,
  output logic               err_order,
  output logic [2:0]         push_valid,
  output logic [8:0]         push_bank,
  output logic [23:0]        push_addr,
  output logic [191:0]       push_data
);

  // cycle 1: cells
  logic [11:0] cell_x [3];
  logic [4:0]  cell_y [3];
  logic [9:0]  column_x3 [3];
  logic [3:0]  offset_x3 [3];
  logic [2:0]  jitter_ok;
  logic [2:0]  in_frame;

  for (genvar k = 0; k < 3; k++) begin : g_cell
    fru_ingest_cell u_cell (
      .column      (lane_column[12*k +: 12]),
      .row         (lane_row[5*k +: 5]),
      .fovea_lo    (fovea_lo),
      .fovea_hi    (fovea_hi),
      .middle_lo   (middle_lo),
      .middle_hi   (middle_hi),
      .fovea_rows  (fovea_rows),
      .middle_rows (middle_rows),
      .jitter      (jitter),
      .width4      (width4),
      .cell_x      (cell_x[k]),
      .cell_y      (cell_y[k]),
      .column_x3   (column_x3[k]),
      .offset_x3   (offset_x3[k]),
      .jitter_ok   (jitter_ok[k]),
      .in_frame    (in_frame[k])
    );
  end

  // cycle 1: address bases with the row third folded in
  logic [9:0] base_mid [3];
  logic [9:0] base_down [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      base_mid[k] = address_base[9:0] + {8'd0, lane_row[5*k + 3 +: 2]};
      base_down[k] = address_base[19:10] + {8'd0, lane_row[5*k + 3 +: 2]};
    end
  end

  // stage 2 registers
  logic        s2_beat;
  logic        s2_first;
  logic [2:0]  s2_valid;
  logic [2:0]  s2_jitter_ok;
  logic [2:0]  s2_in_frame;
  logic [11:0] s2_x [3];
  logic [4:0]  s2_y [3];
  logic [9:0]  s2_column_x3 [3];
  logic [3:0]  s2_offset_x3 [3];
  logic [63:0] s2_data [3];
  logic signed [12:0] s2_window_lo;
  logic signed [12:0] s2_window_hi;
  logic [9:0]  s2_base_mid [3];
  logic [9:0]  s2_base_down [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_beat <= 1'b0;
      s2_valid <= 3'b000;
    end
    else begin
      s2_beat <= beat_valid;
      s2_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= beat_first;
    s2_jitter_ok <= jitter_ok;
    s2_in_frame <= in_frame;
    s2_window_lo <= $signed(window[12:0]);
    s2_window_hi <= $signed(window[25:13]);
    for (int k = 0; k < 3; k++) begin
      s2_x[k] <= cell_x[k];
      s2_y[k] <= cell_y[k];
      s2_column_x3[k] <= column_x3[k];
      s2_offset_x3[k] <= offset_x3[k];
      s2_base_mid[k] <= base_mid[k];
      s2_base_down[k] <= base_down[k];
      s2_data[k] <= lane_data[64*k +: 64];
    end
  end

  // stage 3 registers, declared here for the order test
  logic        s3_beat;
  logic        s3_first;
  logic [2:0]  s3_ok;
  logic [16:0] s3_key [3];
  logic [2:0]  s3_bank [3];
  logic [7:0]  s3_addr [3];
  logic [63:0] s3_data [3];
  logic [2:0]  s3_above [3];

  logic        last_valid;
  logic [16:0] last_key;

  // cycle 2: window
  logic [2:0] in_window;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      in_window[k] = s2_in_frame[k] && ($signed({1'b0, s2_x[k]}) >= s2_window_lo) && ($signed({1'b0, s2_x[k]}) <= s2_window_hi);
    end
  end

  // cycle 2: order
  logic [16:0] key [3];
  logic [2:0]  in_order;
  logic [2:0]  above [3];

  // Key order in two levels, so that no carry runs along the key: the
  // order within each group of four bits, then the highest group that
  // differs decides
  function automatic logic key_after(input logic [16:0] a, input logic [16:0] b);
    logic [19:0] wide_a;
    logic [19:0] wide_b;
    logic [4:0]  greater;
    logic [4:1]  equal;
    logic        after;
    wide_a = {3'b000, a};
    wide_b = {3'b000, b};
    for (int n = 0; n < 5; n++) begin
      greater[n] = wide_a[4*n +: 4] > wide_b[4*n +: 4];
    end
    for (int n = 1; n < 5; n++) begin
      equal[n] = wide_a[4*n +: 4] == wide_b[4*n +: 4];
    end
    after = greater[4]
         || (equal[4] && greater[3])
         || (equal[4] && equal[3] && greater[2])
         || (equal[4] && equal[3] && equal[2] && greater[1])
         || (equal[4] && equal[3] && equal[2] && equal[1] && greater[0]);
    return after;
  endfunction

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      key[k] = {s2_x[k], s2_y[k]};
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic after_last;
      logic after_ahead;
      logic distinct;
      after_last = (s3_beat && s3_first) || !last_valid || key_after(key[k], last_key);
      after_ahead = 1'b1;
      distinct = 1'b1;
      for (int j = 0; j < 3; j++) begin
        if (s3_beat && s3_ok[j] && !key_after(key[k], s3_key[j])) begin
          after_ahead = 1'b0;
        end
        if (j != k && s2_valid[j] && key[k] == key[j]) begin
          distinct = 1'b0;
        end
        above[k][j] = key[k] > key[j];
      end
      in_order[k] = (s2_first || (after_last && after_ahead)) && distinct;
    end
  end

  // cycle 2: bank and address. The address 3 (x mod 85) + (y >> 3) is
  // found as 3x + (y >> 3) less three times the multiple of 85 at or below
  // the next release column, which stays below 510 inside the window, so
  // one subtraction of 255 wraps it. 3x comes as three times the sample's
  // column less three times its offset in the cell.
  logic [2:0] bank [3];
  logic [7:0] addr [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [9:0] offset_mid;
      logic [9:0] offset_down;
      bank[k] = s2_y[k][2:0] + {1'b0, s2_y[k][4:3]} + s2_x[k][2:0];
      offset_mid = s2_column_x3[k] - {6'd0, s2_offset_x3[k]} + s2_base_mid[k];
      offset_down = s2_column_x3[k] - {6'd0, s2_offset_x3[k]} + s2_base_down[k];
      if (!offset_down[9]) begin
        addr[k] = offset_down[7:0];
      end
      else begin
        addr[k] = offset_mid[7:0];
      end
    end
  end

  // cycle 2: verdict
  logic [2:0] accept;

  assign accept = s2_valid & s2_jitter_ok & in_window & in_order;

  // stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_beat <= 1'b0;
      s3_ok <= 3'b000;
      err_jitter <= 1'b0;
      err_window <= 1'b0;
      err_order <= 1'b0;
    end
    else begin
      s3_beat <= s2_beat;
      s3_ok <= accept;
      err_jitter <= |(s2_valid & ~s2_jitter_ok);
      err_window <= |(s2_valid & ~in_window);
      err_order <= |(s2_valid & ~in_order);
    end
  end

  always_ff @(posedge clk) begin
    s3_first <= s2_first;
    for (int k = 0; k < 3; k++) begin
      s3_key[k] <= key[k];
      s3_bank[k] <= bank[k];
      s3_addr[k] <= addr[k];
      s3_data[k] <= s2_data[k];
      s3_above[k] <= above[k];
    end
  end

  // cycle 3: last accepted key of the band
  logic [2:0]  largest;
  logic [16:0] largest_key;

  always_comb begin
    largest_key = '0;
    for (int k = 0; k < 3; k++) begin
      largest[k] = s3_ok[k];
      for (int j = 0; j < 3; j++) begin
        if (j != k && s3_ok[j] && !s3_above[k][j]) begin
          largest[k] = 1'b0;
        end
      end
      largest_key = largest_key | ({17{largest[k]}} & s3_key[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end
    else if (s3_beat && s3_first) begin
      last_valid <= |s3_ok;
    end
    else if (|s3_ok) begin
      last_valid <= 1'b1;
    end
  end

  logic key_clk;

  fru_clock_gate u_key_gate (
    .clk     (clk),
    .en      (|s3_ok),
    .test_en (scan_en),
    .gclk    (key_clk)
  );

  always_ff @(posedge key_clk) begin
    last_key <= largest_key;
  end

  // outputs
  always_comb begin
    push_valid = s3_ok;
    for (int k = 0; k < 3; k++) begin
      push_bank[3*k +: 3] = s3_bank[k];
      push_addr[8*k +: 8] = s3_addr[k];
      push_data[64*k +: 64] = s3_data[k];
    end
  end

endmodule
