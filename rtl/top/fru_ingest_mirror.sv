// Motion mirror: the motion of each row slot's centre entry at both ring
// parities, written from the bus registers as the plan marks them. A
// released group reads the motion of its three pixels in cycle 6, with a
// bypass from the bus registers of that cycle, and gives it in cycle 7.
module fru_ingest_mirror
  import fru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // motion of the bus registers and their mirror marks
  input  logic [71:0]  bus_motion,
  input  logic [71:0]  mask,
  input  logic [2:0]   parity,

  // cycle 2
  input  logic         grp_valid,
  input  logic [2:0]   grp_g,
  input  logic [2:0]   grp_parity,

  // cycle 7
  output logic         mot_valid,
  output logic [71:0]  mot
);

  // storage, packed, each entry on its own clock gate
  logic [SLOTS-1:0][1:0][23:0] motion;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar p = 0; p < 2; p++) begin : g_parity
      logic [2:0] hit;
      logic       entry_clk;

      for (genvar b = 0; b < 3; b++) begin : g_bus
        assign hit[b] = mask[SLOTS*b + s] && parity[b] == 1'(p);
      end

      fru_clock_gate u_gate (
        .clk     (clk),
        .en      (|hit),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      // The highest bus would win where two mark one entry, which the
      // ingest asserts never happens.
      always_ff @(posedge entry_clk) begin
        if (hit[2]) begin
          motion[s][p] <= bus_motion[48 +: 24];
        end
        else if (hit[1]) begin
          motion[s][p] <= bus_motion[24 +: 24];
        end
        else begin
          motion[s][p] <= bus_motion[0 +: 24];
        end
      end
    end
  end

  // group from cycle 2 to cycle 6, its index one-hot in cycle 6
  logic       stage_valid [3:6];
  logic [2:0] stage_g [3:5];
  logic [7:0] group_6;
  logic [2:0] stage_parity [3:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 3; c <= 6; c++) begin
        stage_valid[c] <= 1'b0;
      end
    end
    else begin
      stage_valid[3] <= grp_valid;
      for (int c = 4; c <= 6; c++) begin
        stage_valid[c] <= stage_valid[c - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_g[3] <= grp_g;
    stage_parity[3] <= grp_parity;
    for (int c = 4; c <= 5; c++) begin
      stage_g[c] <= stage_g[c - 1];
    end
    for (int c = 4; c <= 6; c++) begin
      stage_parity[c] <= stage_parity[c - 1];
    end
    group_6 <= 8'd1 << stage_g[5];
  end

  // cycle 6: read with bypass. Pixel k of group g reads slot 3 g + k.
  logic [71:0] read;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [23:0] stored;
      logic [2:0]  marked;
      stored = '0;
      marked = '0;
      for (int g = 0; g < 8; g++) begin
        stored = stored | ({24{group_6[g]}} & motion[3*g + k][stage_parity[6][k]]);
        for (int b = 0; b < 3; b++) begin
          marked[b] = marked[b] | (group_6[g] & mask[SLOTS*b + 3*g + k]);
        end
      end
      read[24*k +: 24] = stored;
      for (int b = 0; b < 3; b++) begin
        if (marked[b] && parity[b] == stage_parity[6][k]) begin
          read[24*k +: 24] = bus_motion[24*b +: 24];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mot_valid <= 1'b0;
    end
    else begin
      mot_valid <= stage_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    mot <= read;
  end

endmodule
