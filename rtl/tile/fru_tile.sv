// One hardened tile: the sample register file, the 3x3 clamp, the
// bilinear history filter and the blend. The top broadcasts samples into
// the register file and sends one task per pixel, and a task sees exactly
// the captures up to its own cycle. The task reads six neighbourhood
// positions in the next cycle and three in the one after, and its result
// leaves the output register nine cycles after the task.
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
  input  logic [6:0]   task_nb,
  input  logic [159:0] task_hist,
  input  logic [5:0]   task_frac,
  input  logic         task_outside,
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
  logic         outside;
  logic [11:0]  threshold;
  logic [127:0] blend_table;
  logic         later_half;
  logic [1:0]   later_column;
  logic         later_clip_left;
  logic         later_clip_right;
  logic         later_clip_bottom;

  always_ff @(posedge stage_clk[0]) begin
    texels <= task_hist;
    nearest <= {task_frac[5], task_frac[2]};
    outside <= task_outside;
    threshold <= cfg_threshold;
    blend_table <= cfg_blend;
    later_half <= task_nb[0];
    later_column <= task_nb[2:1];
    later_clip_left <= task_nb[3];
    later_clip_right <= task_nb[4];
    later_clip_bottom <= task_nb[6];
  end

  // First batch: rows j = 0 and j = -1, centre on port 0
  // The selects are one-hot, so that the task inputs reach the address
  // registers through a rotate and a mux alone.
  logic        half;
  logic        clip_left;
  logic        clip_right;
  logic        clip_top;
  logic [3:0]  ring;
  logic [3:0]  ring_left;
  logic [3:0]  ring_right;
  logic [7:0]  row_centre;
  logic [7:0]  row_top;
  logic [47:0] first_row;
  logic [23:0] first_column;

  assign half = task_nb[0];
  assign clip_left = task_nb[3];
  assign clip_right = task_nb[4];
  assign clip_top = task_nb[5];

  assign ring = 4'b0001 << task_nb[2:1];
  assign ring_left = clip_left ? ring : {ring[0], ring[3:1]};
  assign ring_right = clip_right ? ring : {ring[2:0], ring[3]};
  assign row_centre = half ? 8'b0010_0000 : 8'b0000_0010;
  assign row_top = half ? {2'b00, clip_top, !clip_top, 4'b0000} : {6'b000000, clip_top, !clip_top};

  assign first_row = {row_top, row_top, row_top, row_centre, row_centre, row_centre};
  assign first_column = {ring_right, ring, ring_left, ring_right, ring_left, ring};

  // Second batch: row j = +1, from the task registers
  logic [3:0]  later_ring;
  logic [3:0]  later_left;
  logic [3:0]  later_right;
  logic [7:0]  row_bottom;
  logic [23:0] second_row;
  logic [11:0] second_column;

  assign later_ring = 4'b0001 << later_column;
  assign later_left = later_clip_left ? later_ring : {later_ring[0], later_ring[3:1]};
  assign later_right = later_clip_right ? later_ring : {later_ring[2:0], later_ring[3]};
  assign row_bottom = later_half ? {1'b0, !later_clip_bottom, later_clip_bottom, 5'b00000}
                                 : {5'b00000, !later_clip_bottom, later_clip_bottom, 1'b0};

  assign second_row = {row_bottom, row_bottom, row_bottom};
  assign second_column = {later_right, later_ring, later_left};

  // Register file
  logic [47:0]  read_row;
  logic [23:0]  read_column;
  logic [383:0] read_data;

  assign read_row[23:0] = stage_valid[1] ? second_row : first_row[23:0];
  assign read_row[47:24] = first_row[47:24];
  assign read_column[11:0] = stage_valid[1] ? second_column : first_column[11:0];
  assign read_column[23:12] = first_column[23:12];

  fru_regfile u_regfile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bcast_data(bcast_data),
    .cap_en(cap_en),
    .cap_addr(cap_addr),
    .read_first(task_valid),
    .read_second(stage_valid[1]),
    .read_row(read_row),
    .read_column(read_column),
    .read_data(read_data)
  );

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

endmodule
