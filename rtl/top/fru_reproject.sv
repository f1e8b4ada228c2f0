// Reprojection: for the three pixels of a group, the history footprint
// from the own motion, its fractions, the band test, the clamp flags that
// the tiles' own band test needs and the bank addresses in the pixels'
// copies.
//
// Everything that does not depend on motion is prepared in cycles 2 to 6,
// so that cycle 7 holds only the clamp compares and four short subtractions
// and cycle 8 the bank addresses. A pixel inside the band reads pairs that
// lie 0 to 7 above the lowest pair its column may read, so the slot is
// taken from a table of eight words built from that lowest pair's slot.
module fru_reproject
  import fru_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          grp_valid,
  input  group_t        grp,
  input  logic          mot_valid,
  input  logic [71:0]   mot,
  input  logic [7:0]    base_slot,

  // cycle 9
  output logic [3:0]    rd_en,
  output logic [111:0]  rd_addr,
  output logic          px_valid,
  output group_t        px_grp,
  output logic [26:0]   px_info,
  output logic [11:0]   px_clamp
);

  logic         valid_3;
  logic         valid_4;
  logic         valid_5;
  logic         valid_6;
  logic         valid_7;
  logic         valid_8;
  group_t       grp_3;
  group_t       grp_4;
  group_t       grp_5;
  group_t       grp_6;
  group_t       grp_7;
  group_t       grp_8;

  logic [3:0]   base_3;
  logic [3:0]   base_4;
  logic [3:0]   base_5;
  logic [6:0]   fold_3;
  logic [6:0]   fold_4;
  logic [3:0]   pair_mod_5;
  logic [11:0]  band_top_3;
  logic [11:0]  frame_rows_3;
  logic [11:0]  row_4;
  logic [11:0]  last_row_4;
  logic [11:0]  row_5;
  logic signed [12:0] row_over_5;
  logic signed [12:0] column_over_5;
  logic         in_left_3;
  logic         in_top_3;
  logic         in_bottom_3;
  logic         in_left_4;
  logic         in_top_4;
  logic         in_bottom_4;
  logic         in_left_5;
  logic         in_top_5;
  logic         in_bottom_5;

  logic [11:0]  row_6;
  logic signed [12:0] row_over_6;
  logic signed [12:0] column_over_6;
  logic         in_left_6;
  logic         in_top_6;
  logic         in_bottom_6;

  logic signed [4:0] fold_diff;
  logic [4:0]   slot_sum;
  logic [3:0]   slot_low_6;
  logic [3:0]   slot_low_7;
  logic [2:0]   lowest_pair;
  logic [4:0]   band_row [3];
  logic [4:0]   table_slot [8];
  logic [6:0]   slot_table [8];

  logic signed [11:0] left_limit_7;
  logic signed [11:0] right_limit_7;
  logic signed [11:0] top_limit_7 [3];
  logic signed [11:0] bottom_limit_7 [3];
  logic signed [9:0]  my_least_7 [3];
  logic signed [9:0]  my_most_7 [3];
  logic [3:0]   window_column_7;
  logic [4:0]   window_row_7 [3];
  logic [2:0]   offset_right_7;
  logic         in_left_7;
  logic         in_right_7;
  logic         in_top_7;
  logic         in_bottom_7;

  logic [2:0]   ax_8 [3];
  logic         column_parity_8 [3];
  logic [2:0]   pair_offset_8 [3];
  logic [2:0]   offset_even_8 [3];
  logic [2:0]   ay_8 [3];
  logic [4:0]   footprint_row_8 [3];
  logic [3:0]   word_even_8 [3];
  logic         outside_8 [3];
  logic [3:0]   clamp_8 [3];

  logic [3:0]   word_odd [3];
  logic [6:0]   pixel_addr [3][4];
  logic [2:0]   copy_read_8 [4];
  logic [3:0]   copy_en;
  logic [111:0] copy_addr;
  logic [26:0]  info_8;

  // Group pipeline

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      px_valid <= 1'b0;
    end else begin
      valid_3 <= grp_valid;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      px_valid <= valid_8;
    end
  end

  always_ff @(posedge clk) begin
    grp_3 <= grp;
    grp_4 <= grp_3;
    grp_5 <= grp_4;
    grp_6 <= grp_5;
    grp_7 <= grp_6;
    grp_8 <= grp_7;
    px_grp <= grp_8;
  end

  // Cycle 2: 64 = 1 mod 9, so (x >> 1) mod 9 starts as a fold of two
  // fields. The eye's pair-0 slot is stable from release until the
  // band's last read.

  always_ff @(posedge clk) begin
    base_3 <= grp.eye ? base_slot[7:4] : base_slot[3:0];
    fold_3 <= {2'b00, grp.x[11:7]} + {1'b0, grp.x[6:1]};
    band_top_3 <= {grp.band, 4'b0000} + {1'b0, grp.band, 3'b000};
    frame_rows_3 <= {grp.bands, 4'b0000} + {1'b0, grp.bands, 3'b000};
    in_left_3 <= grp.x <= 12'd8;
    in_top_3 <= grp.band == 8'd0;
    in_bottom_3 <= (grp.band + 8'd1) == grp.bands;
  end

  // Cycle 3

  always_ff @(posedge clk) begin
    base_4 <= base_3;
    fold_4 <= {1'b0, fold_3[5:0]} + {6'd0, fold_3[6]};
    row_4 <= band_top_3 + {7'd0, grp_3.g, 1'b0} + {9'd0, grp_3.g};
    last_row_4 <= frame_rows_3 - 12'd1;
    in_left_4 <= in_left_3;
    in_top_4 <= in_top_3;
    in_bottom_4 <= in_bottom_3;
  end

  // Cycle 4: 8 = -1 mod 9

  assign fold_diff = $signed({2'b00, fold_4[2:0]}) - $signed({1'b0, fold_4[6:3]});

  always_ff @(posedge clk) begin
    pair_mod_5 <= (fold_diff < 0) ? 4'(fold_diff + 5'sd9) : fold_diff[3:0];
    base_5 <= base_4;
    row_5 <= row_4;
    row_over_5 <= $signed({1'b0, row_4}) - $signed({1'b0, last_row_4});
    column_over_5 <= $signed({1'b0, grp_4.x}) + 13'sd1 - $signed({1'b0, grp_4.width4, 2'b00});
    in_left_5 <= in_left_4;
    in_top_5 <= in_top_4;
    in_bottom_5 <= in_bottom_4;
  end

  // Cycle 5: slot of the column's lowest pair, (x >> 1) - 4 or pair 0

  assign slot_sum = {1'b0, base_5} + {1'b0, pair_mod_5} + 5'd5;

  always_ff @(posedge clk) begin
    if (grp_5.x < 12'd8) begin
      slot_low_6 <= base_5;
    end else if (slot_sum >= 5'd18) begin
      slot_low_6 <= 4'(slot_sum - 5'd18);
    end else if (slot_sum >= 5'd9) begin
      slot_low_6 <= 4'(slot_sum - 5'd9);
    end else begin
      slot_low_6 <= slot_sum[3:0];
    end
  end

  // Cycle 6: geometry of the three pixels

  assign lowest_pair = (grp_6.x < 12'd8) ? 3'd0 : (grp_6.x[3:1] ^ 3'b100);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      band_row[k] = {grp_6.g, 1'b0} + {2'b00, grp_6.g} + 5'(k);
    end
  end

  // The clamp limits are compared with 12-bit motion, so a limit beyond
  // its range is held at the end of the range, which gives the same
  // verdict for every motion.

  always_ff @(posedge clk) begin
    left_limit_7 <= (grp_6.x < 12'd256) ? $signed({1'b0, grp_6.x[7:0], 3'b000}) : 12'sd2047;
    right_limit_7 <= (column_over_6 >= -13'sd255) ? $signed({column_over_6[8:0], 3'b000}) : -12'sd2048;
    window_column_7 <= (grp_6.x < 12'd8) ? grp_6.x[3:0] : {3'b100, grp_6.x[0]};
    offset_right_7 <= {grp_6.width4[1:0], 1'b0} - 3'd1 - lowest_pair;
    in_left_7 <= in_left_6;
    in_right_7 <= column_over_6 >= -13'sd6;
    in_top_7 <= in_top_6;
    in_bottom_7 <= in_bottom_6;
    slot_low_7 <= slot_low_6;
    for (int k = 0; k < 3; k++) begin
      top_limit_7[k] <= (row_6 < 12'(256 - k)) ? $signed({1'b0, 8'(row_6 + 12'(k)), 3'b000}) : 12'sd2047;
      bottom_limit_7[k] <= (row_over_6 >= 13'(-255 - k)) ? $signed({9'(row_over_6 + 13'(k)), 3'b000}) : -12'sd2048;
      my_least_7[k] <= $signed({1'b0, band_row[k], 3'b000}) - 10'sd200;
      my_most_7[k] <= $signed({1'b0, band_row[k], 3'b000}) + 10'sd16;
      window_row_7[k] <= band_row[k] + 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    row_6 <= row_5;
    row_over_6 <= row_over_5;
    column_over_6 <= column_over_5;
    in_left_6 <= in_left_5;
    in_top_6 <= in_top_5;
    in_bottom_6 <= in_bottom_5;
  end

  // Cycle 7: footprints, and the slot table for cycle 8

  for (genvar k = 0; k < 3; k++) begin : g_pixel
    fru_reproject_pixel u_pixel (
      .clk           (clk),
      .mx            (mot[24*k +: 12]),
      .my            (mot[24*k+12 +: 12]),
      .left_limit    (left_limit_7),
      .right_limit   (right_limit_7),
      .top_limit     (top_limit_7[k]),
      .bottom_limit  (bottom_limit_7[k]),
      .my_least      (my_least_7[k]),
      .my_most       (my_most_7[k]),
      .window_column (window_column_7),
      .window_row    (window_row_7[k]),
      .offset_right  (offset_right_7),
      .in_left       (in_left_7),
      .in_right      (in_right_7),
      .in_top        (in_top_7),
      .in_bottom     (in_bottom_7),
      .ax            (ax_8[k]),
      .column_parity (column_parity_8[k]),
      .pair_offset   (pair_offset_8[k]),
      .offset_even   (offset_even_8[k]),
      .ay            (ay_8[k]),
      .footprint_row (footprint_row_8[k]),
      .word_even     (word_even_8[k]),
      .outside       (outside_8[k]),
      .clamp         (clamp_8[k])
    );
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      table_slot[j] = {1'b0, slot_low_7} + 5'(j);
      if (table_slot[j] >= 5'd9) begin
        table_slot[j] = table_slot[j] - 5'd9;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      slot_table[j] <= 7'({table_slot[j][3:0], 4'b0000} - {3'b000, table_slot[j][3:0], 1'b0});
    end
  end

  // Pixel k reads copy (k + g) mod 4, one copy stays idle

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      for (int pixel = 0; pixel < 3; pixel++) begin
        copy_read_8[copy][pixel] <= 2'(copy - pixel) == grp_7.g[1:0];
      end
    end
  end

  // Cycle 8: word 14 slot + (row + 2) / 2 in each bank. The second column
  // of a footprint with ax = 0, and the second row with ay = 0, are read
  // from the same pair and word as the first, so that no read leaves the
  // pixel's window. The pixel gives the even column's pair and the even
  // row's word ready made.

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      word_odd[k] = footprint_row_8[k][4:1];
      pixel_addr[k][0] = slot_table[offset_even_8[k]] + {3'b000, word_even_8[k]};
      pixel_addr[k][1] = slot_table[pair_offset_8[k]] + {3'b000, word_even_8[k]};
      pixel_addr[k][2] = slot_table[offset_even_8[k]] + {3'b000, word_odd[k]};
      pixel_addr[k][3] = slot_table[pair_offset_8[k]] + {3'b000, word_odd[k]};
      info_8[9*k +: 9] = {outside_8[k], footprint_row_8[k][0], column_parity_8[k], ay_8[k], ax_8[k]};
    end
  end

  always_comb begin
    copy_en = 4'd0;
    copy_addr = '0;
    for (int copy = 0; copy < 4; copy++) begin
      for (int pixel = 0; pixel < 3; pixel++) begin
        copy_en[copy] = copy_en[copy] | (valid_8 & copy_read_8[copy][pixel] & ~outside_8[pixel]);
        for (int bank = 0; bank < 4; bank++) begin
          copy_addr[28*copy+7*bank +: 7] = copy_addr[28*copy+7*bank +: 7] | ({7{copy_read_8[copy][pixel]}} & pixel_addr[pixel][bank]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 4'd0;
    end else begin
      rd_en <= copy_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= copy_addr;
    px_info <= info_8;
    px_clamp <= {clamp_8[2], clamp_8[1], clamp_8[0]};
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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) mot_valid == valid_7);

endmodule
