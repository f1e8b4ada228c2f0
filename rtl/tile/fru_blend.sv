// Clamp of the history to the neighbourhood box, rejection, count and
// blend, ending in the tile's output register. The blend is computed as one
// multiply-add, 256 Hc + 128 + w (E - Hc), over three cycles, and its bits
// 19:8 are the output colour. A rejected pixel goes through the same sum
// with E in place of Hc and a weight of 0.
module fru_blend (
  input  logic [8:4]   stage_clk,
  input  logic [159:0] texels,
  input  logic [1:0]   nearest,
  input  logic         outside,
  input  logic [11:0]  threshold,
  input  logic [127:0] blend_table,
  input  logic [35:0]  history,
  input  logic [35:0]  low,
  input  logic [35:0]  high,
  input  logic [35:0]  estimate,
  input  logic [3:0]   flags,
  output logic [39:0]  pixel,
  output logic [39:0]  texel
);

  // Settings of the task
  logic [3:0]  nearest_count;
  logic [7:0]  weight;
  logic [3:0]  next_count;
  logic [11:0] limit;
  logic        band_reject;

  assign nearest_count = texels[40*nearest + 36 +: 4];

  always_ff @(posedge stage_clk[4]) begin
    weight <= blend_table[8*nearest_count +: 8];
    next_count <= nearest_count == 4'd15 ? 4'd15 : nearest_count + 4'd1;
    limit <= threshold;
    band_reject <= outside;
  end

  // Clamp, difference and rejection
  logic [2:0]       channel_reject;
  logic [2:0][11:0] clamped;
  logic [2:0][12:0] step;
  logic             reject;

  for (genvar c = 0; c < 3; c++) begin : g_clamp
    logic [11:0] h;
    logic [11:0] lo;
    logic [11:0] hi;
    logic [11:0] e;
    logic [12:0] above_low;
    logic [12:0] below_high;
    logic [13:0] reach_low;
    logic [13:0] reach_high;
    logic [12:0] step_history;
    logic [12:0] step_low;
    logic [12:0] step_high;
    logic [11:0] clamped_value;
    logic [12:0] step_value;

    assign h = history[12*c +: 12];
    assign lo = low[12*c +: 12];
    assign hi = high[12*c +: 12];
    assign e = estimate[12*c +: 12];

    // Sign bits: H < lo, H > hi, H < lo - T and H > hi + T
    assign above_low = {1'b0, h} - {1'b0, lo};
    assign below_high = {1'b0, hi} - {1'b0, h};
    assign reach_low = {2'b0, h} + {2'b0, limit} - {2'b0, lo};
    assign reach_high = {2'b0, hi} + {2'b0, limit} - {2'b0, h};
    assign channel_reject[c] = reach_low[13] | reach_high[13];

    assign step_history = {1'b0, e} - {1'b0, h};
    assign step_low = {1'b0, e} - {1'b0, lo};
    assign step_high = {1'b0, e} - {1'b0, hi};

    always_ff @(posedge stage_clk[5]) begin
      if (above_low[12]) begin
        clamped_value <= lo;
        step_value <= step_low;
      end else if (below_high[12]) begin
        clamped_value <= hi;
        step_value <= step_high;
      end else begin
        clamped_value <= h;
        step_value <= step_history;
      end
    end

    assign clamped[c] = clamped_value;
    assign step[c] = step_value;
  end

  always_ff @(posedge stage_clk[5]) begin
    reject <= band_reject | (|channel_reject);
  end

  // Blend sums
  // The sum always lies in 0 to 2^20 - 1, because E and Hc both lie in the
  // box and w is below 256. The output therefore needs no saturation, and
  // every partial sum is kept modulo 2^20.
  logic [7:0]       active_weight;
  logic [2:0][19:0] sum_first;
  logic [2:0][19:0] sum_second;
  logic [2:0][19:0] sum_third;
  logic [3:0]       count;
  logic [3:0]       pixel_flags;

  assign active_weight = reject ? 8'd0 : weight;

  always_ff @(posedge stage_clk[6]) begin
    count <= reject ? 4'd1 : next_count;
    pixel_flags <= flags;
  end

  for (genvar c = 0; c < 3; c++) begin : g_sum
    logic [11:0]      base;
    logic [19:0]      addend;
    logic [7:0][19:0] product;
    logic [19:0]      first_value;
    logic [19:0]      second_value;
    logic [19:0]      third_value;

    assign base = reject ? estimate[12*c +: 12] : clamped[c];
    assign addend = {base, 8'h80};

    for (genvar k = 0; k < 8; k++) begin : g_product
      assign product[k] = active_weight[k] ? {{7{step[c][12]}}, step[c]} << k : 20'd0;
    end

    always_ff @(posedge stage_clk[6]) begin
      first_value <= addend + product[0] + product[1];
      second_value <= product[2] + product[3] + product[4];
      third_value <= product[5] + product[6] + product[7];
    end

    assign sum_first[c] = first_value;
    assign sum_second[c] = second_value;
    assign sum_third[c] = third_value;
  end

  // Output register
  logic [2:0][19:0] sum_early;
  logic [35:0]      colour;

  for (genvar c = 0; c < 3; c++) begin : g_result
    logic [19:0] early_value;
    logic [19:0] total;

    always_ff @(posedge stage_clk[7]) begin
      early_value <= sum_first[c] + sum_second[c];
    end

    assign sum_early[c] = early_value;
    assign total = sum_early[c] + sum_third[c];
    assign colour[12*c +: 12] = total[19:8];
  end

  always_ff @(posedge stage_clk[8]) begin
    pixel <= {pixel_flags, colour};
    texel <= {count, colour};
  end

endmodule
