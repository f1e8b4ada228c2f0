// Four-state reset check of fru_tile: res_valid known after reset
`timescale 1ns / 1ps

module reset_tile_tb;

  localparam realtime CLK_PERIOD = 0.7407;
  localparam realtime RESET_LENGTH = 80.0;
  localparam int KNOWN_EDGE = 1;
  localparam int CYCLES = 3000;
  localparam int TASK_SPACING = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 'x;
  logic [1:0] scan_out;
  logic [191:0] bcast_data = 'x;
  logic [2:0] cap_en = '0;
  logic [14:0] cap_addr = 'x;
  logic task_valid = 1'b0;
  logic [8:0] task_nb = 'x;
  logic [159:0] task_hist = 'x;
  logic [5:0] task_frac = 'x;
  logic [4:0] task_row = 'x;
  logic [3:0] task_clamp = 'x;
  logic [11:0] cfg_threshold = 'x;
  logic [127:0] cfg_blend = 'x;
  logic res_valid;
  logic [39:0] res_pixel;
  logic [39:0] res_texel;

  fru_tile dut (.*);

  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // Captures and tasks at random, also in reset. Captures come one a
  // cycle at most, to keep within the register file's capture rules, and
  // a tile takes at most one task every four cycles. Data is random with
  // its enable and unknown otherwise. Both axes of a task are clamped, so
  // the tile's check of the fractions against the motion stays off.
  int since_task = TASK_SPACING;

  always @(negedge clk) begin
    cap_en = ($urandom % 2) == 0 ? 3'b001 << ($urandom % 3) : 3'b000;
    cap_addr = cap_en != 0 ? 15'($urandom) : 'x;
    bcast_data = cap_en != 0 ? {6{$urandom}} : 'x;
    task_valid = since_task >= TASK_SPACING && ($urandom % 2) == 0;
    since_task = task_valid ? 1 : since_task + 1;
    task_nb = task_valid ? 9'($urandom) : 'x;
    task_hist = task_valid ? {5{$urandom}} : 'x;
    task_frac = task_valid ? 6'($urandom) : 'x;
    task_row = task_valid ? 5'($urandom) : 'x;
    task_clamp = task_valid ? {1'($urandom), 1'b1, 1'($urandom), 1'b1} : 'x;
    cfg_threshold = 12'($urandom);
    cfg_blend = {4{$urandom}};
  end

  // The tile's reset is synchronous, so res_valid is checked from the
  // first clk edge in reset on
  int edges = 0;
  int checks = 0;
  int unknown = 0;
  realtime first_unknown;

  always @(posedge clk) begin
    if (edges < KNOWN_EDGE && (edges > 0 || !rst_n)) begin
      edges <= edges + 1;
    end
  end

  always @(negedge clk) begin
    if (edges >= KNOWN_EDGE) begin
      checks++;
      if ($isunknown(res_valid)) begin
        if (unknown == 0) begin
          first_unknown = $realtime;
        end
        unknown++;
      end
    end
  end

  initial begin
    #(RESET_LENGTH + ($urandom % 700) / 1000.0);
    rst_n = 1'b1;
    repeat (CYCLES / 2) @(posedge clk);
    #(0.1);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    repeat (CYCLES / 2) @(posedge clk);

    if (unknown != 0) begin
      $display("res_valid unknown in %0d of %0d clk cycles, first at %0.3f ns", unknown, checks, first_unknown);
    end
    $display("fru_tile: %0d of 1 control outputs unknown after reset, %0d clk cycles checked",
             unknown != 0, checks);
    if (unknown != 0 || checks == 0) begin
      $error("RESET FAIL");
    end
    else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
