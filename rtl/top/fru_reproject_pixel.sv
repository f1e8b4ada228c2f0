// Footprint of one pixel from its own motion, registered at the end of cycle 7
module fru_reproject_pixel (
  input  logic               clk,

  input  logic signed [11:0] mx,
  input  logic signed [11:0] my,

  // geometry of the pixel, from the group
  input  logic signed [11:0] left_limit,
  input  logic signed [11:0] right_limit,
  input  logic signed [11:0] top_limit,
  input  logic signed [11:0] bottom_limit,
  input  logic signed [9:0]  my_least,
  input  logic signed [9:0]  my_most,
  input  logic [3:0]         window_column,
  input  logic [4:0]         window_row,
  input  logic [2:0]         offset_right,
  input  logic               in_left,
  input  logic               in_right,
  input  logic               in_top,
  input  logic               in_bottom,

  output logic [2:0]         ax,
  output logic               column_parity,
  output logic [2:0]         pair_offset,
  output logic [2:0]         offset_even,
  output logic [2:0]         ay,
  output logic [4:0]         footprint_row,
  output logic [3:0]         word_even,
  output logic               outside,
  output logic [3:0]         clamp
);

  logic       clamp_left;
  logic       clamp_right;
  logic       clamp_top;
  logic       clamp_bottom;
  logic [6:0] hx_low;
  logic [7:0] hy_low;
  logic [2:0] pair_up;
  logic [3:0] word_up;
  logic       in_x;
  logic       in_y;

  // Clamps to the frame, compared on the motion alone

  assign clamp_left = mx > left_limit;
  assign clamp_right = mx < right_limit;
  assign clamp_top = my > top_limit;
  assign clamp_bottom = my < bottom_limit;

  // Low bits of the unclamped position. window_column counts from the
  // first column of the lowest pair that the pixel's column may read, and
  // window_row is the band row plus 2, so bits 6:4 give the pair offset and
  // bits 7:3 the footprint row plus 2.

  assign hx_low = {window_column, 3'b000} - mx[6:0];
  assign hy_low = {window_row, 3'b000} - my[7:0];

  // The same plus 7: its upper bits are the pair of the footprint's even
  // column and the word of its even row, which move on only where the
  // fraction is not 0

  assign pair_up = 3'(({window_column, 3'b111} - mx[6:0]) >> 4);
  assign word_up = 4'(({window_row, 3'b111} - my[7:0]) >> 4);

  // Band test without a clamp: -8 <= fx - x, fx + (ax != 0) - x <= 6,
  // fy >= -2 and fy + (ay != 0) <= 25

  assign in_x = (mx >= -12'sd48) & (mx <= 12'sd64);
  assign in_y = (my >= 12'(my_least)) & (my <= 12'(my_most));

  // A clamped footprint can be inside the band only beside the frame edge
  // (fx of 0 or W - 1, fy of 0 or 23), where its offsets are fixed.

  always_ff @(posedge clk) begin
    if (clamp_left) begin
      ax <= 3'd0;
      column_parity <= 1'b0;
      pair_offset <= 3'd0;
      offset_even <= 3'd0;
    end else if (clamp_right) begin
      ax <= 3'd0;
      column_parity <= 1'b1;
      pair_offset <= offset_right;
      offset_even <= offset_right;
    end else begin
      ax <= hx_low[2:0];
      column_parity <= hx_low[3];
      pair_offset <= hx_low[6:4];
      offset_even <= pair_up;
    end
  end

  always_ff @(posedge clk) begin
    if (clamp_top) begin
      ay <= 3'd0;
      footprint_row <= 5'd2;
      word_even <= 4'd1;
    end else if (clamp_bottom) begin
      ay <= 3'd0;
      footprint_row <= 5'd25;
      word_even <= 4'd12;
    end else begin
      ay <= hy_low[2:0];
      footprint_row <= hy_low[7:3];
      word_even <= word_up;
    end
  end

  // The band test is kept as its two halves and joined in cycle 8

  logic inside_x;
  logic inside_y;

  always_ff @(posedge clk) begin
    inside_x <= clamp_left ? in_left : (clamp_right ? in_right : in_x);
    inside_y <= clamp_top ? in_top : (clamp_bottom ? in_bottom : in_y);
  end

  assign outside = ~(inside_x & inside_y);

  // Clamp flags for the tile's band test: per axis, whether the position
  // is clamped at the frame, and if so whether the clamped footprint passes

  always_ff @(posedge clk) begin
    clamp[0] <= clamp_left || clamp_right;
    clamp[1] <= clamp_left ? in_left : (clamp_right && in_right);
    clamp[2] <= clamp_top || clamp_bottom;
    clamp[3] <= clamp_top ? in_top : (clamp_bottom && in_bottom);
  end

endmodule
