// Crossbar unit bench: random pixel footprints and bank data, tile tasks
// checked against the footprint order with its repeats
module tb_fru_crossbar;
  import fru_pkg::*;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           px_valid = 1'b0;
  group_t         px_grp = '0;
  logic [26:0]    px_info = '0;
  logic [11:0]    px_clamp = '0;
  logic [639:0]   rd_data = '0;
  logic [11:0]    task_valid;
  logic [107:0]   task_nb;
  logic [1919:0]  task_hist;
  logic [71:0]    task_frac;
  logic [59:0]    task_row;
  logic [47:0]    task_clamp;
  logic           tgrp_valid;
  group_t         tgrp;

  typedef struct {
    bit           valid;
    group_t       grp;
    logic [26:0]  info;
    logic [11:0]  clamp;
    logic [639:0] data;
  } job_t;

  job_t  line [9:12];
  int    groups = 3000;
  int    tasks = 0;
  int    repeats = 0;
  int    failures = 0;

  always #5 clk = ~clk;

  fru_crossbar dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .px_valid     (px_valid),
    .px_grp       (px_grp),
    .px_info      (px_info),
    .px_clamp     (px_clamp),
    .rd_data      (rd_data),
    .task_valid   (task_valid),
    .task_nb      (task_nb),
    .task_hist    (task_hist),
    .task_frac    (task_frac),
    .task_row     (task_row),
    .task_clamp   (task_clamp),
    .tgrp_valid   (tgrp_valid),
    .tgrp         (tgrp)
  );

  function automatic logic [39:0] bank(input job_t j, input int copy, input int row_parity, input int column_parity);
    return j.data[160*copy+40*(2*row_parity+column_parity) +: 40];
  endfunction

  task automatic check(input job_t j);
    logic [11:0] expect_valid;
    expect_valid = 12'd0;
    if (tgrp_valid !== 1'b1 || tgrp !== j.grp) begin
      failures++;
      $error("tgrp differs");
    end
    for (int k = 0; k < 3; k++) begin
      int tile;
      int copy;
      int rp;
      int cp;
      int nx;
      int ny;
      logic [159:0] quad;
      tile = 3 * (int'(j.grp.g) % 4) + k;
      copy = (k + int'(j.grp.g)) % 4;
      expect_valid[tile] = 1'b1;
      cp = j.info[9*k+6];
      rp = j.info[9*k+7];
      nx = j.info[9*k +: 3] != 3'd0;
      ny = j.info[9*k+3 +: 3] != 3'd0;
      quad[39:0] = bank(j, copy, rp, cp);
      quad[79:40] = nx ? bank(j, copy, rp, 1 - cp) : quad[39:0];
      quad[119:80] = ny ? bank(j, copy, 1 - rp, cp) : quad[39:0];
      quad[159:120] = ny ? (nx ? bank(j, copy, 1 - rp, 1 - cp) : quad[119:80]) : quad[79:40];
      repeats += !nx || !ny;
      tasks++;
      if (task_hist[160*tile +: 160] !== quad || task_frac[6*tile +: 6] !== j.info[9*k +: 6] || task_row[5*tile +: 5] !== 5'(3 * int'(j.grp.g) + k) || task_clamp[4*tile +: 4] !== j.clamp[4*k +: 4] || task_nb[9*tile +: 9] !== j.grp.nb[9*k +: 9]) begin
        failures++;
        if (failures < 10) $error("g %0d pixel %0d tile %0d: task differs", j.grp.g, k, tile);
      end
    end
    if (task_valid !== expect_valid) begin
      failures++;
      $error("task_valid %b, expected %b", task_valid, expect_valid);
    end
  endtask

  always @(posedge clk) begin
    job_t j;
    if (rst_n && line[12].valid) begin
      check(line[12]);
    end else if (rst_n && (task_valid !== 12'd0 || tgrp_valid !== 1'b0)) begin
      failures++;
      $error("task without a group");
    end
    for (int i = 12; i > 9; i--) begin
      line[i] = line[i-1];
    end
    j.valid = rst_n && groups > 0 && $urandom_range(0, 9) < 8;
    j.grp = group_t'({$urandom, $urandom, $urandom});
    j.info = 27'({$urandom});
    j.clamp = 12'($urandom);
    for (int w = 0; w < 20; w++) begin
      j.data[32*w +: 32] = $urandom;
    end
    if (j.valid) begin
      groups--;
    end
    line[9] = j;
    px_valid <= j.valid;
    px_grp <= j.grp;
    px_info <= j.info;
    px_clamp <= j.clamp;
    rd_data <= line[11].data;
  end

  initial begin
    line[9].valid = 0;
    line[10].valid = 0;
    line[11].valid = 0;
    line[12].valid = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (groups > 0) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    $display("RESULT %0d tasks checked, %0d with a repeated row or column, %0d failures", tasks, repeats, failures);
    if (failures == 0 && tasks > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_fru_crossbar failed");
    end
    $finish;
  end

endmodule
