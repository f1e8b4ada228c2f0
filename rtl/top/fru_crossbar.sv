// Crossbar: each copy's four bank outputs to the tile whose pixel read
// them, in footprint order, with the tasks of the group's three tiles.
//
// A copy serves a fixed column of three tiles, one pixel a cycle, so each
// copy has one registered task bus that its three tiles share, and only
// task_valid says which of them takes it. The bank selects are worked out
// in cycle 9 and wait beside the group for the data in cycle 11.
module fru_crossbar
  import fru_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           px_valid,
  input  group_t         px_grp,
  input  logic [26:0]    px_info,
  input  logic [11:0]    px_clamp,
  input  logic [639:0]   rd_data,

  // cycle 12, tile t in its own slice
  output logic [11:0]    task_valid,
  output logic [107:0]   task_nb,
  output logic [1919:0]  task_hist,
  output logic [71:0]    task_frac,
  output logic [59:0]    task_row,
  output logic [47:0]    task_clamp,
  output logic           tgrp_valid,
  output group_t         tgrp
);

  logic         valid_10;
  logic         valid_11;
  group_t       grp_10;
  group_t       grp_11;

  logic [1:0]   copy_pixel [4];
  logic [3:0]   copy_used;
  logic [7:0]   copy_select [4];
  logic [5:0]   copy_frac [4];
  logic [4:0]   copy_row [4];
  logic [3:0]   copy_clamp [4];
  logic [8:0]   copy_nb [4];
  logic [11:0]  tile_valid;

  logic [3:0]   used_10;
  logic [7:0]   select_10 [4];
  logic [5:0]   frac_10 [4];
  logic [4:0]   row_10 [4];
  logic [3:0]   clamp_10 [4];
  logic [8:0]   nb_10 [4];
  logic [11:0]  tile_valid_10;
  logic [3:0]   used_11;
  logic [7:0]   select_11 [4];
  logic [5:0]   frac_11 [4];
  logic [4:0]   row_11 [4];
  logic [3:0]   clamp_11 [4];
  logic [8:0]   nb_11 [4];
  logic [11:0]  tile_valid_11;

  logic [159:0] quad [4];
  // packed, each copy on its own clock gate
  logic [3:0][159:0] hist_12;
  logic [3:0][5:0]   frac_12;
  logic [3:0][4:0]   row_12;
  logic [3:0][3:0]   clamp_12;
  logic [3:0][8:0]   nb_12;

  // Cycle 9: the pixel that read each copy, its bank swap and repeats

  always_comb begin
    for (int copy = 0; copy < 4; copy++) begin
      copy_pixel[copy] = 2'(copy) - px_grp.g[1:0];
      copy_used[copy] = 1'b0;
      copy_select[copy] = 8'd0;
      copy_frac[copy] = 6'd0;
      copy_row[copy] = 5'd0;
      copy_clamp[copy] = 4'd0;
      copy_nb[copy] = 9'd0;
      for (int pixel = 0; pixel < 3; pixel++) begin
        if (copy_pixel[copy] == 2'(pixel)) begin
          copy_used[copy] = px_valid;
          copy_select[copy][1:0] = {px_info[9*pixel+7], px_info[9*pixel+6]};
          copy_select[copy][3:2] = {px_info[9*pixel+7], px_info[9*pixel+6] ^ (px_info[9*pixel +: 3] != 3'd0)};
          copy_select[copy][5:4] = {px_info[9*pixel+7] ^ (px_info[9*pixel+3 +: 3] != 3'd0), px_info[9*pixel+6]};
          copy_select[copy][7:6] = {px_info[9*pixel+7] ^ (px_info[9*pixel+3 +: 3] != 3'd0), px_info[9*pixel+6] ^ (px_info[9*pixel +: 3] != 3'd0)};
          copy_frac[copy] = px_info[9*pixel +: 6];
          copy_row[copy] = {px_grp.g, 1'b0} + {2'b00, px_grp.g} + 5'(pixel);
          copy_clamp[copy] = px_clamp[4*pixel +: 4];
          copy_nb[copy] = px_grp.nb[9*pixel +: 9];
        end
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < 12; tile++) begin
      tile_valid[tile] = px_valid & (px_grp.g[1:0] == 2'(tile / 3));
    end
  end

  // Cycles 10 and 11

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
      used_10 <= 4'd0;
      used_11 <= 4'd0;
      tile_valid_10 <= 12'd0;
      tile_valid_11 <= 12'd0;
    end else begin
      valid_10 <= px_valid;
      valid_11 <= valid_10;
      used_10 <= copy_used;
      used_11 <= used_10;
      tile_valid_10 <= tile_valid;
      tile_valid_11 <= tile_valid_10;
    end
  end

  always_ff @(posedge clk) begin
    grp_10 <= px_grp;
    grp_11 <= grp_10;
    select_10 <= copy_select;
    select_11 <= select_10;
    frac_10 <= copy_frac;
    frac_11 <= frac_10;
    row_10 <= copy_row;
    row_11 <= row_10;
    clamp_10 <= copy_clamp;
    clamp_11 <= clamp_10;
    nb_10 <= copy_nb;
    nb_11 <= nb_10;
  end

  // Cycle 11: bank data in footprint order

  for (genvar copy = 0; copy < 4; copy++) begin : g_copy
    fru_crossbar_copy u_copy (
      .bank_data (rd_data[160*copy +: 160]),
      .select_00 (select_11[copy][1:0]),
      .select_01 (select_11[copy][3:2]),
      .select_10 (select_11[copy][5:4]),
      .select_11 (select_11[copy][7:6]),
      .quad      (quad[copy])
    );
  end

  // Cycle 12: one task bus a copy

  for (genvar copy = 0; copy < 4; copy++) begin : g_task
    logic task_clk;

    fru_clock_gate u_gate (
      .clk     (clk),
      .en      (used_11[copy]),
      .test_en (scan_en),
      .gclk    (task_clk)
    );

    always_ff @(posedge task_clk) begin
      hist_12[copy] <= quad[copy];
      frac_12[copy] <= frac_11[copy];
      row_12[copy] <= row_11[copy];
      clamp_12[copy] <= clamp_11[copy];
      nb_12[copy] <= nb_11[copy];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_valid <= 12'd0;
      tgrp_valid <= 1'b0;
    end else begin
      task_valid <= tile_valid_11;
      tgrp_valid <= valid_11;
    end
  end

  always_ff @(posedge clk) begin
    tgrp <= grp_11;
  end

  // Tile t is in column (t mod 3 + t div 3) mod 4, the copy it reads

  for (genvar tile = 0; tile < 12; tile++) begin : g_tile
    localparam int COPY = (tile % 3 + tile / 3) % 4;
    assign task_hist[160*tile +: 160] = hist_12[COPY];
    assign task_frac[6*tile +: 6] = frac_12[COPY];
    assign task_row[5*tile +: 5] = row_12[COPY];
    assign task_clamp[4*tile +: 4] = clamp_12[COPY];
    assign task_nb[9*tile +: 9] = nb_12[COPY];
  end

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

  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) tgrp_valid == (task_valid != 12'd0));
  assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) tgrp_valid |-> $countones(task_valid) == 3);

endmodule
