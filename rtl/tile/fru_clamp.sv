// Per-channel minimum and maximum of the nine neighbourhood samples, and
// the current estimate. Each batch of three samples is reduced in one cycle
// by three compares that the minimum and the maximum share, and the three
// partial results of the box in the cycle after the second batch.
module fru_clamp (
  input  logic [4:2]   stage_clk,
  input  logic [243:0] read_data,
  output logic [35:0]  low,
  output logic [35:0]  high,
  output logic [35:0]  estimate,
  output logic [3:0]   flags
);

  function automatic logic [11:0] minimum3(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    if (a <= b && a <= c) begin
      return a;
    end
    return b <= c ? b : c;
  endfunction

  function automatic logic [11:0] maximum3(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
    if (!(a <= b) && !(a <= c)) begin
      return a;
    end
    return b <= c ? c : b;
  endfunction

  // Current estimate, the centre on port 0 of the first batch
  always_ff @(posedge stage_clk[2]) begin
    estimate <= read_data[35:0];
    flags <= read_data[63:60];
  end

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [5:0][11:0] sample;
    logic [11:0]      first_low;
    logic [11:0]      first_high;
    logic [11:0]      second_low;
    logic [11:0]      second_high;
    logic [11:0]      third_low;
    logic [11:0]      third_high;
    logic [11:0]      box_low;
    logic [11:0]      box_high;

    assign sample[0] = read_data[12*c +: 12];

    for (genvar p = 1; p < 6; p++) begin : g_port
      assign sample[p] = read_data[36*p + 28 + 12*c +: 12];
    end

    // First batch, ports 0 to 5
    always_ff @(posedge stage_clk[2]) begin
      first_low <= minimum3(sample[0], sample[1], sample[2]);
      first_high <= maximum3(sample[0], sample[1], sample[2]);
      second_low <= minimum3(sample[3], sample[4], sample[5]);
      second_high <= maximum3(sample[3], sample[4], sample[5]);
    end

    // Second batch, ports 0 to 2
    always_ff @(posedge stage_clk[3]) begin
      third_low <= minimum3(sample[0], sample[1], sample[2]);
      third_high <= maximum3(sample[0], sample[1], sample[2]);
    end

    // Whole box
    always_ff @(posedge stage_clk[4]) begin
      box_low <= minimum3(first_low, second_low, third_low);
      box_high <= maximum3(first_high, second_high, third_high);
    end

    assign low[12*c +: 12] = box_low;
    assign high[12*c +: 12] = box_high;
  end

endmodule
