// Cell of one sample lane: the rate of its 4x4 block, the cell origin,
// the jitter test, and three times the column and its offset in the cell,
// whose difference is three times the origin column.
module fru_ingest_cell (
  input  logic [11:0]        column,
  input  logic [4:0]         row,

  input  logic signed [11:0] fovea_lo,
  input  logic signed [11:0] fovea_hi,
  input  logic signed [11:0] middle_lo,
  input  logic signed [11:0] middle_hi,
  input  logic [5:0]         fovea_rows,
  input  logic [5:0]         middle_rows,
  input  logic [3:0]         jitter,
  input  logic [9:0]         width4,

  output logic [11:0]        cell_x,
  output logic [4:0]         cell_y,
  output logic [9:0]         column_x3,
  output logic [3:0]         offset_x3,
  output logic               jitter_ok,
  output logic               in_frame
);

  // block rate
  logic signed [11:0] block_x;
  logic [2:0]         block_y;
  logic               row_fovea;
  logic               row_middle;
  logic               fovea;
  logic               middle;

  assign block_x = $signed({2'b00, column[11:2]});
  assign block_y = row[4:2];
  assign row_fovea = (block_y < 3'd6) && fovea_rows[block_y];
  assign row_middle = (block_y < 3'd6) && middle_rows[block_y];
  assign fovea = row_fovea && (block_x >= fovea_lo) && (block_x < fovea_hi);
  assign middle = !fovea && row_middle && (block_x >= middle_lo) && (block_x < middle_hi);

  // jitter phase
  logic half_ok;
  logic quarter_ok;

  assign half_ok = (column[0] == jitter[0]) && (row[0] == jitter[2]);
  assign quarter_ok = (column[1:0] == jitter[1:0]) && (row[1:0] == jitter[3:2]);
  assign jitter_ok = fovea || (middle ? half_ok : quarter_ok);

  // three times the column, mod 1024, beside the rate test
  assign column_x3 = column[9:0] + {column[8:0], 1'b0};

  // origin
  always_comb begin
    if (fovea) begin
      cell_x = column;
      cell_y = row;
      offset_x3 = 4'd0;
    end
    else if (middle) begin
      cell_x = {column[11:1], 1'b0};
      cell_y = {row[4:1], 1'b0};
      offset_x3 = {2'b00, column[0], column[0]};
    end
    else begin
      cell_x = {column[11:2], 2'b00};
      cell_y = {row[4:2], 2'b00};
      offset_x3 = {1'b0, column[1:0], 1'b0} + {2'b00, column[1:0]};
    end
  end

  // inside the band and the frame
  assign in_frame = (row < 5'd24) && (column[11:2] < width4);

endmodule
