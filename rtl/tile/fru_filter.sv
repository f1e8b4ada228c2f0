// Bilinear filter of the history footprint with 3-bit fractions. The rows
// are weighted and summed first and the columns second, each product and
// each sum in a cycle of its own. The sums stay exact and the only rounding
// is the final +32 and shift, which gives exactly the one-step formula.
module fru_filter (
  input  logic [4:0]   stage_clk,
  input  logic [5:0]   task_frac,
  input  logic [159:0] texels,
  output logic [35:0]  history
);

  // Weights
  // They are registered with the task inputs, so that their decode and
  // fan-out stay out of the product cycles.
  logic [2:0] right_weight;
  logic [3:0] left_weight;
  logic [2:0] lower_weight;
  logic [3:0] upper_weight;

  always_ff @(posedge stage_clk[0]) begin
    right_weight <= task_frac[2:0];
    left_weight <= 4'd8 - {1'b0, task_frac[2:0]};
    lower_weight <= task_frac[5:3];
    upper_weight <= 4'd8 - {1'b0, task_frac[5:3]};
  end

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [11:0] top_left;
    logic [11:0] top_right;
    logic [11:0] bottom_left;
    logic [11:0] bottom_right;

    assign top_left = texels[12*c +: 12];
    assign top_right = texels[40 + 12*c +: 12];
    assign bottom_left = texels[80 + 12*c +: 12];
    assign bottom_right = texels[120 + 12*c +: 12];

    // Row products
    logic [14:0] top_left_part;
    logic [14:0] top_right_part;
    logic [14:0] bottom_left_part;
    logic [14:0] bottom_right_part;

    always_ff @(posedge stage_clk[1]) begin
      top_left_part <= 15'(top_left) * 15'(left_weight);
      top_right_part <= 15'(top_right) * 15'(right_weight);
      bottom_left_part <= 15'(bottom_left) * 15'(left_weight);
      bottom_right_part <= 15'(bottom_right) * 15'(right_weight);
    end

    // Row sums
    logic [14:0] top_row;
    logic [14:0] bottom_row;

    always_ff @(posedge stage_clk[2]) begin
      top_row <= top_left_part + top_right_part;
      bottom_row <= bottom_left_part + bottom_right_part;
    end

    // Column products
    logic [17:0] upper_part;
    logic [17:0] lower_part;

    always_ff @(posedge stage_clk[3]) begin
      upper_part <= 18'(top_row) * 18'(upper_weight);
      lower_part <= 18'(bottom_row) * 18'(lower_weight);
    end

    // Sum and rounding
    logic [17:0] total;
    logic [11:0] value;

    assign total = upper_part + lower_part + 18'd32;

    always_ff @(posedge stage_clk[4]) begin
      value <= total[17:6];
    end

    assign history[12*c +: 12] = value;
  end

endmodule
