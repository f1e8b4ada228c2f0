// Rate bounds of one band of one eye. The column bounds are in 4-pixel
// blocks, and the row flags tell for each of the band's six block rows
// whether it lies inside the fovea or the middle region. The result
// follows the inputs three cycles later.
module fru_ingest_band (
  input  logic               clk,

  input  logic [23:0]        fovea,
  input  logic [31:0]        region,
  input  logic [7:0]         band,

  output logic signed [11:0] fovea_lo,
  output logic signed [11:0] fovea_hi,
  output logic signed [11:0] middle_lo,
  output logic signed [11:0] middle_hi,
  output logic [5:0]         fovea_rows,
  output logic [5:0]         middle_rows
);

  // stage 1: centre block, row bounds in the frame, band origin
  logic [9:0]         centre_x;
  logic [7:0]         fovea_width;
  logic [7:0]         middle_width;
  logic signed [11:0] fovea_top;
  logic signed [11:0] fovea_bottom;
  logic signed [11:0] middle_top;
  logic signed [11:0] middle_bottom;
  logic [11:0]        band_row;

  always_ff @(posedge clk) begin
    centre_x <= fovea[11:2];
    fovea_width <= region[7:0];
    middle_width <= region[23:16];
    fovea_top <= $signed({2'b00, fovea[23:14]}) - $signed({4'b0000, region[15:8]});
    fovea_bottom <= $signed({2'b00, fovea[23:14]}) + $signed({4'b0000, region[15:8]});
    middle_top <= $signed({2'b00, fovea[23:14]}) - $signed({4'b0000, region[31:24]});
    middle_bottom <= $signed({2'b00, fovea[23:14]}) + $signed({4'b0000, region[31:24]});
    band_row <= {2'b00, band, 2'b00} + {3'b000, band, 1'b0};
  end

  // stage 2: row bounds relative to the band
  logic [9:0]         centre_x_2;
  logic [7:0]         fovea_width_2;
  logic [7:0]         middle_width_2;
  logic signed [11:0] fovea_top_2;
  logic signed [11:0] fovea_bottom_2;
  logic signed [11:0] middle_top_2;
  logic signed [11:0] middle_bottom_2;

  always_ff @(posedge clk) begin
    centre_x_2 <= centre_x;
    fovea_width_2 <= fovea_width;
    middle_width_2 <= middle_width;
    fovea_top_2 <= fovea_top - $signed(band_row);
    fovea_bottom_2 <= fovea_bottom - $signed(band_row);
    middle_top_2 <= middle_top - $signed(band_row);
    middle_bottom_2 <= middle_bottom - $signed(band_row);
  end

  // stage 3: column bounds and row flags
  always_ff @(posedge clk) begin
    fovea_lo <= $signed({2'b00, centre_x_2}) - $signed({4'b0000, fovea_width_2});
    fovea_hi <= $signed({2'b00, centre_x_2}) + $signed({4'b0000, fovea_width_2});
    middle_lo <= $signed({2'b00, centre_x_2}) - $signed({4'b0000, middle_width_2});
    middle_hi <= $signed({2'b00, centre_x_2}) + $signed({4'b0000, middle_width_2});
    for (int r = 0; r < 6; r++) begin
      fovea_rows[r] <= (fovea_top_2 <= $signed(12'(r))) && ($signed(12'(r)) < fovea_bottom_2);
      middle_rows[r] <= (middle_top_2 <= $signed(12'(r))) && ($signed(12'(r)) < middle_bottom_2);
    end
  end

endmodule
