// Column walk of the delivery plan. From the band's settings it works out
// the rate of every block row at each column, the mode of each row slot and
// the origins that enter the grids, and issues one group record a cycle:
// for each of the group's six steps (block row and column offset) the rows
// of the values whose first entering slot lies in the group.
module fru_plan_walk (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          flush,

  input  logic          start,
  input  logic [9:0]    width4,
  input  logic [11:0]   fovea_col,
  input  logic [11:0]   fovea_row,
  input  logic [31:0]   region,
  input  logic [7:0]    band_index,
  output logic          busy,

  input  logic          issue_ok,
  input  logic          grp_ready,
  output logic          grp_valid,
  output logic          grp_new,
  output logic [4:0]    grp_tag,
  output logic [11:0]   grp_x,
  output logic [6:0]    grp_xm85,
  output logic [2:0]    grp_g,
  output logic          grp_last,
  output logic [20:0]   grp_nb,
  output logic [65:0]   grp_rows,
  output logic [11:0]   grp_rate,
  output logic [11:0]   grp_rate_left,
  output logic [11:0]   grp_rate_right,
  output logic [5:0]    grp_reload,
  output logic [5:0]    grp_shift,
  output logic [2:0]    grp_left_ok,
  output logic [2:0]    grp_right_ok,
  output logic [11:0]   grp_right_edge
);

  // band settings
  logic        run;
  logic [1:0]  setup;
  logic [11:0] right_edge;
  logic signed [12:0] fovea_left;
  logic signed [12:0] fovea_right;
  logic signed [12:0] middle_left;
  logic signed [12:0] middle_right;
  logic [5:0]  fovea_rows;
  logic [5:0]  middle_rows;
  logic [9:0]  width4_q;
  logic [11:0] fovea_col_q;
  logic [11:0] fovea_row_q;
  logic [31:0] region_q;
  logic [7:0]  band_q;

  always_ff @(posedge clk) begin
    if (start) begin
      width4_q <= width4;
      fovea_col_q <= fovea_col;
      fovea_row_q <= fovea_row;
      region_q <= region;
      band_q <= band_index;
    end
  end

  // Block bounds, frame rows of the band's six block rows
  logic signed [12:0] centre_x;
  logic signed [12:0] centre_y;
  logic signed [12:0] fovea_half_w;
  logic signed [12:0] fovea_half_h;
  logic signed [12:0] middle_half_w;
  logic signed [12:0] middle_half_h;
  logic [10:0] block_row0;

  assign centre_x = $signed({3'b000, fovea_col_q[11:2]});
  assign centre_y = $signed({3'b000, fovea_row_q[11:2]});
  assign fovea_half_w = $signed({5'b00000, region_q[7:0]});
  assign fovea_half_h = $signed({5'b00000, region_q[15:8]});
  assign middle_half_w = $signed({5'b00000, region_q[23:16]});
  assign middle_half_h = $signed({5'b00000, region_q[31:24]});
  assign block_row0 = 11'(band_q) * 11'd6;

  always_ff @(posedge clk) begin
    if (setup == 2'd1) begin
      right_edge <= {width4_q - 10'd1, 2'b11};
      fovea_left <= centre_x - fovea_half_w;
      fovea_right <= centre_x + fovea_half_w;
      middle_left <= centre_x - middle_half_w;
      middle_right <= centre_x + middle_half_w;
      for (int r = 0; r < 6; r++) begin
        logic signed [12:0] by;
        by = $signed({2'b00, block_row0 + 11'(r)});
        fovea_rows[r] <= by >= centre_y - fovea_half_h && by < centre_y + fovea_half_h;
        middle_rows[r] <= by >= centre_y - middle_half_h && by < centre_y + middle_half_h;
      end
    end
  end

  // Column producer, stage A: region flags of blocks bx-1, bx and bx+1
  logic        make;
  logic [11:0] make_x;
  logic [6:0]  make_xm85;
  logic        a_valid;
  logic [11:0] a_x;
  logic [6:0]  a_xm85;
  logic [2:0]  a_fovea;
  logic [2:0]  a_middle;
  logic        b_valid;
  logic        b_take;
  logic        a_take;

  assign a_take = make && (!a_valid || (!b_valid || b_take));

  always_ff @(posedge clk) begin
    if (a_take) begin
      a_x <= make_x;
      a_xm85 <= make_xm85;
      for (int k = 0; k < 3; k++) begin
        logic signed [12:0] bx;
        bx = $signed({3'b000, make_x[11:2]}) + 13'(k) - 13'sd1;
        a_fovea[k] <= bx >= fovea_left && bx < fovea_right;
        a_middle[k] <= bx >= middle_left && bx < middle_right;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || start) begin
      make <= 1'b0;
      make_x <= '0;
      make_xm85 <= '0;
      a_valid <= 1'b0;
    end else begin
      if (setup == 2'd2) begin
        make <= 1'b1;
      end
      if (a_take) begin
        make_x <= make_x + 12'd1;
        make_xm85 <= (make_xm85 == 7'd84) ? 7'd0 : make_xm85 + 7'd1;
        make <= make_x != right_edge;
      end
      if (a_take) begin
        a_valid <= 1'b1;
      end else if (!b_valid || b_take) begin
        a_valid <= 1'b0;
      end
    end
  end

  // Stage B: the column record
  function automatic logic [1:0] rate_code(input logic fovea_x, input logic middle_x,
                                           input logic fovea_y, input logic middle_y);
    if (fovea_x && fovea_y) begin
      return 2'd0;
    end
    if (middle_x && middle_y) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  logic [11:0] col_x;
  logic [6:0]  col_xm85;
  logic [11:0] col_rate;
  logic [11:0] col_left;
  logic [11:0] col_right;
  logic [5:0]  col_reload;
  logic [5:0]  col_shift;
  logic [2:0]  col_left_ok;
  logic [2:0]  col_right_ok;
  logic        col_valid;
  logic [11:0] b_x;
  logic [6:0]  b_xm85;
  logic [11:0] b_rate;
  logic [11:0] b_left;
  logic [11:0] b_right;
  logic [5:0]  b_reload;
  logic [5:0]  b_shift;
  logic [2:0]  b_left_ok;
  logic [2:0]  b_right_ok;
  logic        col_take;

  assign b_take = b_valid && (!col_valid || col_take);

  always_ff @(posedge clk) begin
    if (a_valid && (!b_valid || b_take)) begin
      b_x <= a_x;
      b_xm85 <= a_xm85;
      for (int r = 0; r < 6; r++) begin
        logic [1:0] here;
        logic [1:0] prior;
        logic [1:0] code;
        here = rate_code(a_fovea[1], a_middle[1], fovea_rows[r], middle_rows[r]);
        prior = (a_x[1:0] == 2'd0)
               ? rate_code(a_fovea[0], a_middle[0], fovea_rows[r], middle_rows[r]) : here;
        b_rate[2*r+:2] <= here;
        b_left[2*r+:2] <= rate_code(a_fovea[0], a_middle[0], fovea_rows[r], middle_rows[r]);
        b_right[2*r+:2] <= rate_code(a_fovea[2], a_middle[2], fovea_rows[r], middle_rows[r]);
        b_reload[r] <= (a_x == 12'd0) || (prior != here);
        code = here;
        b_shift[r] <= (a_x != 12'd0) && (prior == here)
                   && ((code == 2'd0) || (code == 2'd1 && !a_x[0])
                    || (code == 2'd2 && a_x[1:0] == 2'd0));
      end
      for (int c = 0; c < 3; c++) begin
        b_left_ok[c] <= (a_x >> c) != 12'd0;
      end
      b_right_ok <= {2'b11, a_x != right_edge};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || start) begin
      b_valid <= 1'b0;
    end else if (a_valid && (!b_valid || b_take)) begin
      b_valid <= 1'b1;
    end else if (b_take) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_take) begin
      col_x <= b_x;
      col_xm85 <= b_xm85;
      col_rate <= b_rate;
      col_left <= b_left;
      col_right <= b_right;
      col_reload <= b_reload;
      col_shift <= b_shift;
      col_left_ok <= b_left_ok;
      col_right_ok <= b_right_ok;
    end
  end

  // Group issue
  logic [2:0] g;
  logic       out_take;
  logic       issue;

  assign out_take = grp_ready || !grp_valid;
  assign issue = col_valid && issue_ok && out_take;
  assign col_take = (!col_valid || (issue && g == 3'd7)) && b_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || start) begin
      col_valid <= 1'b0;
      g <= 3'd0;
    end else begin
      if (issue) begin
        g <= g + 3'd1;
      end
      if (col_take) begin
        col_valid <= 1'b1;
      end else if (issue && g == 3'd7) begin
        col_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      run <= 1'b0;
      setup <= 2'd0;
    end else if (start) begin
      run <= 1'b1;
      setup <= 2'd1;
    end else begin
      if (setup == 2'd1 || setup == 2'd2) begin
        setup <= setup + 2'd1;
      end
      if (issue && g == 3'd7 && col_x == right_edge) begin
        run <= 1'b0;
        setup <= 2'd0;
      end
    end
  end

  assign busy = run || grp_valid;

  // Entering origins for each rate code and column offset (-1, 0, +1)
  logic [23:0] enter [3][3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 3; i++) begin
        for (int y = 0; y < 24; y++) begin
          logic origin;
          logic rows_enter;
          origin = (c == 0) || (c == 1 && y % 2 == 0) || (c == 2 && y % 4 == 0);
          rows_enter = (i == 2) ? (col_reload[y / 4] || col_shift[y / 4]) : col_reload[y / 4];
          enter[c][i][y] = origin && rows_enter && col_rate[2*(y/4)+:2] == 2'(c)
                        && (i != 0 || col_left_ok[c]) && (i != 2 || col_right_ok[c]);
        end
      end
    end
  end

  // Rows of each step of group g, bit k for band row 3g - 4 + k
  logic [65:0] rows;
  logic [20:0] nb;

  always_comb begin
    rows = '0;
    for (int j = 0; j < 6; j++) begin
      int first_row;
      int second_row;
      int br;
      int i;
      int c;
      int s;
      logic merged;
      first_row = (3 * int'(g)) / 4;
      second_row = (3 * int'(g) + 2) / 4;
      br = (j == 0 || j == 2 || j == 3) ? first_row : second_row;
      i = (j < 2) ? 1 : ((j == 2 || j == 4) ? 0 : 2);
      c = int'(col_rate[2*br+:2]);
      s = 1 << c;
      // Block rows of equal rate share their steps, rows in order.
      merged = col_rate[2*first_row+:2] == col_rate[2*second_row+:2];
      if (j == 0 || j == 2 || j == 3 || !merged) begin
        for (int d = 0; d < 3; d++) begin
          int y;
          logic above_new;
          logic own_new;
          y = 3 * int'(g) + d;
          above_new = y >= s && !enter[c][i][(y >= s) ? y - s : 0]
                   && (y < 2 * s || !enter[c][i][(y >= 2 * s) ? y - 2 * s : 0]);
          own_new = y < s || !enter[c][i][(y >= s) ? y - s : 0];
          if ((merged || y / 4 == br) && enter[c][i][y]) begin
            if (above_new) begin
              rows[11*j + d + 4 - s] = 1'b1;
            end
            if (own_new) begin
              rows[11*j + d + 4] = 1'b1;
            end
            if (y != 23) begin
              rows[11*j + ((y + s > 23) ? 23 : y + s) - 3 * int'(g) + 4] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      int y;
      int c;
      logic [4:0] oy;
      y = 3 * int'(g) + k;
      c = int'(col_rate[2*(y/4)+:2]);
      oy = 5'(y) & ~5'((1 << c) - 1);
      nb[7*k+6] = oy == 5'd23;
      nb[7*k+5] = oy == 5'd0;
      nb[7*k+4] = c == 0 && col_x == right_edge;
      nb[7*k+3] = !col_left_ok[c];
      nb[7*k+2 -: 2] = 2'(col_x >> c);
      nb[7*k] = y >= 12;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      grp_x <= col_x;
      grp_xm85 <= col_xm85;
      grp_g <= g;
      grp_last <= g == 3'd7 && col_x == right_edge;
      grp_nb <= nb;
      grp_rows <= rows;
      grp_rate <= col_rate;
      grp_rate_left <= col_left;
      grp_rate_right <= col_right;
      grp_reload <= col_reload;
      grp_shift <= col_shift;
      grp_left_ok <= col_left_ok;
      grp_right_ok <= col_right_ok;
      grp_right_edge <= right_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      grp_tag <= 5'd31;
      grp_new <= 1'b0;
    end else begin
      grp_new <= issue;
      if (issue) begin
        grp_tag <= grp_tag + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      grp_valid <= 1'b0;
    end else if (issue) begin
      grp_valid <= 1'b1;
    end else if (grp_ready) begin
      grp_valid <= 1'b0;
    end
  end

endmodule
