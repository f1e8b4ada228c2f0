// Footprint order for one copy: T00 to T11 from its four banks
module fru_crossbar_copy (
  input  logic [159:0] bank_data,
  input  logic [1:0]   select_00,
  input  logic [1:0]   select_01,
  input  logic [1:0]   select_10,
  input  logic [1:0]   select_11,
  output logic [159:0] quad
);

  assign quad[39:0] = bank_data[40*select_00 +: 40];
  assign quad[79:40] = bank_data[40*select_01 +: 40];
  assign quad[119:80] = bank_data[40*select_10 +: 40];
  assign quad[159:120] = bank_data[40*select_11 +: 40];

endmodule
