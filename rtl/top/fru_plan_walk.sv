// Column walk of the delivery plan. At a band start it turns the fovea
// centre and region sizes into block bounds, then offers one column at a
// time: the rate of each block row at the column's block and at both
// neighbouring blocks, and the mode of each block row. Block column flags
// move along one block every four columns, so only the block two to the
// right is compared against the bounds. Each block row also keeps the base
// of its slots' register-file rings, moved on with every column taken.
module fru_plan_walk
  import fru_plan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic [23:0]  flush_base,

  input  logic         start,
  input  logic [9:0]   width4,
  input  logic [11:0]  fovea_col,
  input  logic [11:0]  fovea_row,
  input  logic [31:0]  region,
  input  logic [7:0]   band_index,
  output logic         busy,

  output logic         col_valid,
  input  logic         col_take,
  output plan_column_t col,
  output logic         col_band_last
);

  // Setup: bounds in blocks at the band start (block rows relative to the
  // band's first), then the block rows of the band inside each region and
  // the flags of blocks 0 and 1
  logic               setup;
  logic               run;
  logic signed [12:0] fovea_lo;
  logic signed [12:0] fovea_hi;
  logic signed [12:0] middle_lo;
  logic signed [12:0] middle_hi;
  logic signed [12:0] row_base;
  logic [7:0]         fovea_half;
  logic [7:0]         middle_half;
  logic [11:0]        last_x;

  logic signed [12:0] centre_x;
  logic signed [12:0] centre_y;
  logic signed [12:0] band_row;

  assign centre_x = $signed({3'b000, fovea_col[11:2]});
  assign centre_y = $signed({3'b000, fovea_row[11:2]});
  assign band_row = $signed({3'b000, band_index, 2'b00}) + $signed({4'b0000, band_index, 1'b0});

  // Loaded in every idle cycle, so that the band start itself needs no
  // enable on them.
  logic bounds_clk;

  fru_clock_gate u_bounds_gate (
    .clk     (clk),
    .en      (!busy),
    .test_en (scan_en),
    .gclk    (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    fovea_lo <= centre_x - $signed({5'b00000, region[7:0]});
    fovea_hi <= centre_x + $signed({5'b00000, region[7:0]});
    middle_lo <= centre_x - $signed({5'b00000, region[23:16]});
    middle_hi <= centre_x + $signed({5'b00000, region[23:16]});
    row_base <= centre_y - band_row;
    fovea_half <= region[15:8];
    middle_half <= region[31:24];
    last_x <= {width4 - 10'd1, 2'b11};
  end

  logic [5:0] fovea_rows;
  logic [5:0] middle_rows;
  logic       rows_clk;

  fru_clock_gate u_rows_gate (
    .clk     (clk),
    .en      (setup),
    .test_en (scan_en),
    .gclk    (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    for (int r = 0; r < 6; r++) begin
      fovea_rows[r] <= row_base - $signed({5'b00000, fovea_half}) <= 13'(r)
                    && 13'(r) < row_base + $signed({5'b00000, fovea_half});
      middle_rows[r] <= row_base - $signed({5'b00000, middle_half}) <= 13'(r)
                     && 13'(r) < row_base + $signed({5'b00000, middle_half});
    end
  end

  // Column state: x, x - 8 modulo 85 (the address column of the leftmost
  // cell that a value of the column can lie in), and the region flags of
  // blocks bx - 1, bx and bx + 1. A block enters a region at the low bound
  // and leaves it at the high one.
  logic [11:0]        x;
  logic [6:0]         cell_base;
  logic [2:0]         fovea_cols;
  logic [2:0]         middle_cols;
  logic signed [12:0] probe;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      setup <= 1'b0;
      run <= 1'b0;
    end
    else begin
      setup <= start;
      if (setup) begin
        run <= 1'b1;
      end
      else if (start || (col_take && x == last_x)) begin
        run <= 1'b0;
      end
    end
  end

  logic column_clk;
  logic block_clk;

  fru_clock_gate u_column_gate (
    .clk     (clk),
    .en      (setup || col_take),
    .test_en (scan_en),
    .gclk    (column_clk)
  );

  always_ff @(posedge column_clk) begin
    if (setup) begin
      x <= 12'd0;
      cell_base <= 7'd77;
    end
    else begin
      x <= x + 12'd1;
      cell_base <= (cell_base == 7'd84) ? 7'd0 : cell_base + 7'd1;
    end
  end

  // block flags, moved on in the last column of each block
  fru_clock_gate u_block_gate (
    .clk     (clk),
    .en      (setup || (col_take && x[1:0] == 2'd3)),
    .test_en (scan_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (setup) begin
      fovea_cols <= {fovea_lo <= 13'sd1 && 13'sd1 < fovea_hi, fovea_lo <= 13'sd0 && 13'sd0 < fovea_hi, 1'b0};
      middle_cols <= {middle_lo <= 13'sd1 && 13'sd1 < middle_hi, middle_lo <= 13'sd0 && 13'sd0 < middle_hi, 1'b0};
      probe <= 13'sd2;
    end
    else begin
      fovea_cols <= {(fovea_cols[2] || probe == fovea_lo) && probe != fovea_hi, fovea_cols[2:1]};
      middle_cols <= {(middle_cols[2] || probe == middle_lo) && probe != middle_hi, middle_cols[2:1]};
      probe <= probe + 13'sd1;
    end
  end

  // Ring bases of the column taken last. They run on across bands. The walk
  // can be a band ahead of the releases, so a flush takes the bases back to
  // those of each block row's last released group, whose grid the entries
  // still hold.
  logic [23:0] ring_base;
  logic        ring_clk;

  fru_clock_gate u_ring_gate (
    .clk     (clk),
    .en      (!rst_n || flush || col_take),
    .test_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_base <= '0;
    end
    else if (flush) begin
      ring_base <= flush_base;
    end
    else begin
      ring_base <= col.ring_base;
    end
  end

  // Column record, straight from the column state; the group stage copies
  // what it needs when it takes the column
  function automatic logic [1:0] rate_code(input logic fovea, input logic middle);
    if (fovea) begin
      return 2'd0;
    end
    if (middle) begin
      return 2'd1;
    end
    return 2'd2;
  endfunction

  always_comb begin
    col.x = x;
    col.cell_base = cell_base;
    for (int c = 0; c < 3; c++) begin
      col.near_right[c] = (x >> c) == (last_x >> c);
    end
    for (int r = 0; r < 6; r++) begin
      logic [1:0] left;
      logic [1:0] here;
      logic       changed;
      left = rate_code(fovea_cols[0] && fovea_rows[r], middle_cols[0] && middle_rows[r]);
      here = rate_code(fovea_cols[1] && fovea_rows[r], middle_cols[1] && middle_rows[r]);
      changed = x == 12'd0 || (x[1:0] == 2'd0 && left != here);
      col.left[2*r+:2] = left;
      col.here[2*r+:2] = here;
      col.right[2*r+:2] = rate_code(fovea_cols[2] && fovea_rows[r], middle_cols[2] && middle_rows[r]);
      // Rates change only at block edges.
      col.reload[r] = changed;
      col.shift[r] = !changed && (here == 2'd0 || (here == 2'd1 && !x[0]) || x[1:0] == 2'd0);
      if (x == 12'd0) begin
        col.ring_base[4*r+:4] = ring_base[4*r+:4] + 4'd6;
      end
      else if (changed) begin
        col.ring_base[4*r+:4] = ring_base[4*r+:4] + 4'd9;
      end
      else if (col.shift[r]) begin
        col.ring_base[4*r+:4] = ring_base[4*r+:4] + 4'd3;
      end
      else begin
        col.ring_base[4*r+:4] = ring_base[4*r+:4];
      end
    end
    col_band_last = x == last_x;
  end

  assign col_valid = run;
  assign busy = setup || run;

endmodule
