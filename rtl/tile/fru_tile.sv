// One hardened tile: the sample register file, the 3x3 clamp, the
// bilinear history filter and the blend. The top broadcasts samples into
// the register file and sends one task per pixel, and a task sees exactly
// the captures up to its own cycle. The task reads six neighbourhood
// positions in the next cycle and three in the one after, the band test
// takes the centre's motion from the first read, and the result leaves the
// output register nine cycles after the task.
module fru_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // broadcast buses and captures (entry of bus b in cap_addr[5b+4:5b])
  input  logic [191:0] bcast_data,
  input  logic [2:0]   cap_en,
  input  logic [14:0]  cap_addr,

  // one task per pixel
  input  logic         task_valid,
  input  logic [8:0]   task_nb,
  input  logic [159:0] task_hist,
  input  logic [5:0]   task_frac,
  input  logic [4:0]   task_row,
  input  logic [3:0]   task_clamp,
  input  logic [11:0]  cfg_threshold,
  input  logic [127:0] cfg_blend,

  output logic         res_valid,
  output logic [39:0]  res_pixel,
  output logic [39:0]  res_texel
);

  // The flow stitches the scan chains.
  assign scan_out = '0;

  // Stage valids
  logic [8:1] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      res_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[7:1], task_valid};
      res_valid <= stage_valid[8];
    end
  end

  // Stage clocks
  // A stage register loads only with its task. Tasks are at least four
  // cycles apart, so every stage register holds its task's value for four
  // cycles, and later stages read it there without a copy.
  logic [8:0] stage_enable;
  logic [8:0] stage_clk;

  assign stage_enable = {stage_valid, task_valid};

  for (genvar k = 0; k < 9; k++) begin : g_stage
    fru_clock_gate u_gate (
      .clk(clk),
      .en(stage_enable[k]),
      .test_en(scan_en),
      .gclk(stage_clk[k])
    );
  end

  // Task registers
  logic [159:0] texels;
  logic [1:0]   nearest;
  logic [4:0]   band_row;
  logic [3:0]   band_clamp;
  logic [11:0]  threshold;
  logic [127:0] blend_table;
  logic         later_half;
  logic [3:0]   later_base;
  logic         later_clip_left;
  logic         later_clip_right;
  logic         later_clip_bottom;

  always_ff @(posedge stage_clk[0]) begin
    texels <= task_hist;
    nearest <= {task_frac[5], task_frac[2]};
    band_row <= task_row;
    band_clamp <= task_clamp;
    threshold <= cfg_threshold;
    blend_table <= cfg_blend;
    later_half <= task_nb[0];
    later_base <= task_nb[4:1];
    later_clip_left <= task_nb[5];
    later_clip_right <= task_nb[6];
    later_clip_bottom <= task_nb[8];
  end

  // Read selects
  // Position (i, j) of a slot's grid with base b is in entry
  // 16 half + (b + 3 c + r) mod 16, where c = i + 1 and r = j + 1 unless
  // clipping makes the position repeat the centre column or row (c = 1,
  // r = 1). The base is decoded to one-hot, so that every position is a
  // constant rotate of it and the clip flags only pick a rotate, and the
  // register file takes the one-hot entry as its address.
  function automatic logic [15:0] rotate(logic [15:0] value, int amount);
    logic [31:0] twice;
    twice = {value, value} >> (16 - amount);
    return twice[15:0];
  endfunction

  function automatic logic [15:0] position_entry(logic [15:0] base, int i, int j, logic clip_column, logic clip_row);
    if (clip_column && i != 0 && clip_row && j != 0) begin
      return rotate(base, 4);
    end else if (clip_column && i != 0) begin
      return rotate(base, 3 + j + 1);
    end else if (clip_row && j != 0) begin
      return rotate(base, 3 * (i + 1) + 1);
    end
    return rotate(base, 3 * (i + 1) + j + 1);
  endfunction

  // Positions 0 to 5 are the first batch, rows j = 0 and j = -1 with the
  // centre on port 0, from the task inputs. Positions 6 to 8 are the second
  // batch, row j = +1 on ports 0 to 2, from the task registers.
  localparam int COLUMN_OF [9] = '{0, -1, 1, -1, 0, 1, -1, 0, 1};
  localparam int ROW_OF [9] = '{0, 0, 0, -1, -1, -1, 1, 1, 1};

  logic [15:0]      base_first;
  logic [15:0]      base_second;
  logic [8:0][1:0]  half_select;
  logic [8:0][15:0] entry_select;

  assign base_first = 16'd1 << task_nb[4:1];
  assign base_second = 16'd1 << later_base;

  for (genvar q = 0; q < 9; q++) begin : g_position
    localparam int I = COLUMN_OF[q];
    localparam int J = ROW_OF[q];

    if (q < 6) begin : g_first
      assign half_select[q] = {task_nb[0], !task_nb[0]};
      assign entry_select[q] = position_entry(base_first, I, J, I < 0 ? task_nb[5] : task_nb[6], task_nb[7]);
    end else begin : g_second
      assign half_select[q] = {later_half, !later_half};
      assign entry_select[q] = position_entry(base_second, I, J, I < 0 ? later_clip_left : later_clip_right,
                                              later_clip_bottom);
    end
  end

  // Register file
  logic [11:0]  read_half;
  logic [95:0]  read_entry;
  logic [243:0] read_data;

  for (genvar p = 0; p < 6; p++) begin : g_port
    if (p < 3) begin : g_both
      assign read_half[2*p +: 2] = stage_valid[1] ? half_select[6 + p] : half_select[p];
      assign read_entry[16*p +: 16] = stage_valid[1] ? entry_select[6 + p] : entry_select[p];
    end else begin : g_first
      assign read_half[2*p +: 2] = half_select[p];
      assign read_entry[16*p +: 16] = entry_select[p];
    end
  end

  fru_regfile u_regfile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bcast_data(bcast_data),
    .cap_en(cap_en),
    .cap_addr(cap_addr),
    .read_first(task_valid),
    .read_second(stage_valid[1]),
    .read_half(read_half),
    .read_entry(read_entry),
    .read_data(read_data)
  );

  // Band test
  // The centre's motion is on port 0 in the second cycle after the task
  // only, because the second batch reloads that port. The result register
  // holds until the blend takes it two cycles later.
  logic signed [11:0] motion_x;
  logic signed [11:0] motion_y;
  logic [5:0]         row_above;
  logic [5:0]         row_below;
  logic signed [11:0] reach_up;
  logic signed [11:0] reach_down;
  logic               inside_x;
  logic               inside_y;
  logic               outside;

  assign motion_x = read_data[47:36];
  assign motion_y = read_data[59:48];

  assign row_above = {1'b0, band_row} + 6'd2;
  assign row_below = {1'b0, band_row} - 6'd25;
  assign reach_up = {3'b000, row_above, 3'b000};
  assign reach_down = {{3{row_below[5]}}, row_below, 3'b000};

  assign inside_x = band_clamp[0] ? band_clamp[1] : (motion_x >= -12'sd48 && motion_x <= 12'sd64);
  assign inside_y = band_clamp[2] ? band_clamp[3] : (motion_y >= reach_down && motion_y <= reach_up);

  always_ff @(posedge stage_clk[2]) begin
    outside <= !(inside_x && inside_y);
  end

  // Datapath
  logic [35:0] history;
  logic [35:0] low;
  logic [35:0] high;
  logic [35:0] estimate;
  logic [3:0]  flags;

  fru_filter u_filter (
    .stage_clk(stage_clk[4:0]),
    .task_frac(task_frac),
    .texels(texels),
    .history(history)
  );

  fru_clamp u_clamp (
    .stage_clk(stage_clk[4:2]),
    .read_data(read_data),
    .low(low),
    .high(high),
    .estimate(estimate),
    .flags(flags)
  );

  fru_blend u_blend (
    .stage_clk(stage_clk[8:4]),
    .texels(texels),
    .nearest(nearest),
    .outside(outside),
    .threshold(threshold),
    .blend_table(blend_table),
    .history(history),
    .low(low),
    .high(high),
    .estimate(estimate),
    .flags(flags),
    .pixel(res_pixel),
    .texel(res_texel)
  );

  // Assertions judge nothing until the reset has been seen asserted,
  // because a random start state can begin with the reset released.
  // Only a reset known to be low sets the flag, because the synchronized
  // reset is itself unknown for the first edges of a four-state run.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  a_task_spacing : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    task_valid |-> !(|stage_valid[3:1]));

  // The fractions come with the task. On an axis that is not clamped they
  // must be those of the centre's motion, ax = -mx mod 8. The level above
  // sets cut_tasks in the cycles whose tasks may come from a group that a
  // flush of its delivery plan cut short, whose centre entry may then hold
  // another sample, and those tasks are not judged. A tile alone judges
  // every task.
`ifndef SYNTHESIS
  bit cut_tasks;

  a_fraction_x : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    stage_valid[2] && !band_clamp[0] && !$past(cut_tasks, 2) |->
    $past(task_frac[2:0], 2) == 3'(3'd0 - read_data[38:36]));

  a_fraction_y : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    stage_valid[2] && !band_clamp[2] && !$past(cut_tasks, 2) |->
    $past(task_frac[5:3], 2) == 3'(3'd0 - read_data[50:48]));
`endif

endmodule
