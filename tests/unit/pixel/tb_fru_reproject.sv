// Reprojection unit bench: random groups, geometry and motion, with the
// footprint, band test, clamp flags and bank words checked against the
// reference
module tb_fru_reproject;
  import fru_pkg::*;
  import tb_pixel_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         grp_valid = 1'b0;
  group_t       grp = '0;
  logic         mot_valid = 1'b0;
  logic [71:0]  mot = '0;
  logic [7:0]   base_slot = '0;
  logic [3:0]   rd_en;
  logic [111:0] rd_addr;
  logic         px_valid;
  group_t       px_grp;
  logic [26:0]  px_info;
  logic [11:0]  px_clamp;

  typedef struct {
    bit     valid;
    group_t grp;
    int     base;
    int     mx [3];
    int     my [3];
  } job_t;

  job_t   line [2:9];
  int     groups = 4000;
  int     checked = 0;
  int     in_band = 0;
  int     clamped = 0;
  int     clamped_y = 0;
  int     failures = 0;

  always #5 clk = ~clk;

  fru_reproject dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .grp_valid (grp_valid),
    .grp       (grp),
    .mot_valid (mot_valid),
    .mot       (mot),
    .base_slot (base_slot),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .px_valid  (px_valid),
    .px_grp    (px_grp),
    .px_info   (px_info),
    .px_clamp  (px_clamp)
  );

  // Pixels whose band test turns on a clamped axis: x, band, row, mx, my,
  // width in blocks and bands of the frame
  localparam int DIRECTED = 7;
  int directed [DIRECTED][7] = '{
    '{8, 0, 10, 73, 0, 64, 4},
    '{9, 0, 10, 73, 0, 64, 4},
    '{249, 1, 10, -49, 0, 64, 4},
    '{248, 1, 10, -57, 0, 64, 4},
    '{40, 0, 0, 0, 17, 64, 4},
    '{40, 1, 0, 0, 200, 64, 4},
    '{40, 3, 23, 0, -17, 64, 4}
  };
  int directed_next = 0;

  function automatic job_t random_job();
    job_t j;
    int width;
    int pick;
    j.valid = $urandom_range(0, 9) < 8;
    j.grp = '0;
    j.grp.width4 = 10'($urandom_range(8, 960));
    j.grp.bands = 8'($urandom_range(1, 160));
    if ($urandom_range(0, 3) == 0) begin
      j.grp.bands = 8'($urandom_range(1, 3));
    end
    width = 4 * int'(j.grp.width4);
    pick = $urandom_range(0, 2);
    j.grp.x = 12'((pick == 0) ? $urandom_range(0, 12) : (pick == 1) ? width - 1 - $urandom_range(0, 12) : $urandom_range(0, width - 1));
    j.grp.band = 8'($urandom_range(0, int'(j.grp.bands) - 1));
    j.grp.g = 3'($urandom);
    j.grp.eye = 1'($urandom);
    j.grp.nb = 27'($urandom);
    j.grp.frame_first = 1'($urandom);
    j.grp.band_last = 1'($urandom);
    j.base = $urandom_range(0, 8);
    for (int k = 0; k < 3; k++) begin
      j.mx[k] = motion();
      j.my[k] = motion();
      // motion at the edges of the unclamped test, near the frame's sides
      if ($urandom_range(0, 3) == 0) begin
        j.mx[k] = $urandom_range(0, 1) ? 64 + $signed($urandom_range(0, 20)) - 10 : -48 + $signed($urandom_range(0, 20)) - 10;
      end
    end
    if (pick != 2 && $urandom_range(0, 1) == 0) begin
      j.grp.x = 12'((pick == 0) ? $urandom_range(0, 9) : width - 1 - $urandom_range(0, 8));
    end
    if (directed_next < DIRECTED && j.valid) begin
      int d [7];
      d = directed[directed_next];
      directed_next++;
      j.grp.width4 = 10'(d[5]);
      j.grp.bands = 8'(d[6]);
      j.grp.x = 12'(d[0]);
      j.grp.band = 8'(d[1]);
      j.grp.g = 3'(d[2] / 3);
      for (int k = 0; k < 3; k++) begin
        j.mx[k] = d[3];
        j.my[k] = d[4];
      end
    end
    return j;
  endfunction

  task automatic check(input job_t j);
    int width;
    width = 4 * int'(j.grp.width4);
    if (px_grp !== j.grp) begin
      failures++;
      $error("px_grp differs");
    end
    for (int k = 0; k < 3; k++) begin
      footprint_t f;
      int y;
      int copy;
      int cp;
      int rp;
      logic [8:0] info;
      y = 3 * int'(j.grp.g) + k;
      f = footprint(int'(j.grp.x), int'(j.grp.band), y, j.mx[k], j.my[k], width, int'(j.grp.bands));
      copy = (k + int'(j.grp.g)) % 4;
      info = px_info[9*k +: 9];
      checked++;
      if (px_clamp[4*k +: 4] !== f.clamp || band_outside(y, j.mx[k], j.my[k], f.clamp) != f.outside) begin
        failures++;
        if (failures < 10) $error("x %0d band %0d y %0d motion (%0d, %0d) width %0d bands %0d: clamp %b, expected %b, band test from the flags %b, expected %b", j.grp.x, j.grp.band, y, j.mx[k], j.my[k], width, j.grp.bands, px_clamp[4*k +: 4], f.clamp, band_outside(y, j.mx[k], j.my[k], f.clamp), f.outside);
      end
      if (8 * int'(j.grp.x) - j.mx[k] < 0 || 8 * int'(j.grp.x) - j.mx[k] > 8 * (width - 1)) begin
        clamped++;
      end
      if (8 * (24 * int'(j.grp.band) + y) - j.my[k] < 0 || 8 * (24 * int'(j.grp.band) + y) - j.my[k] > 8 * (24 * int'(j.grp.bands) - 1)) begin
        clamped_y++;
      end
      if (info[8] !== f.outside || rd_en[copy] !== !f.outside) begin
        failures++;
        if (failures < 10) $error("x %0d band %0d y %0d motion (%0d, %0d) width %0d bands %0d: outside %b rd_en %b, expected outside %b (fx %0d ax %0d fy %0d ay %0d)", j.grp.x, j.grp.band, y, j.mx[k], j.my[k], width, j.grp.bands, info[8], rd_en[copy], f.outside, f.fx, f.ax, f.fy, f.ay);
        continue;
      end
      if (f.outside) begin
        continue;
      end
      in_band++;
      cp = f.fx % 2;
      rp = (f.fy + 2) % 2;
      if (info[2:0] !== 3'(f.ax) || info[5:3] !== 3'(f.ay) || info[6] !== 1'(cp) || info[7] !== 1'(rp)) begin
        failures++;
        if (failures < 10) $error("x %0d y %0d: info %b, expected ax %0d ay %0d cp %0d rp %0d", j.grp.x, y, info, f.ax, f.ay, cp, rp);
      end
      for (int b = 0; b < 4; b++) begin
        int column;
        int row;
        int word;
        column = ((b % 2) == cp) ? f.fx : ((f.ax != 0) ? f.fx + 1 : f.fx ^ 1);
        row = ((b / 2) == rp) ? f.fy : ((f.ay != 0) ? f.fy + 1 : ((f.fy + 2) ^ 1) - 2);
        word = word_of(j.base, row, column);
        if (rd_addr[28*copy+7*b +: 7] !== 7'(word)) begin
          failures++;
          if (failures < 10) $error("x %0d band %0d y %0d motion (%0d, %0d) copy %0d bank %0d: word %0d, expected %0d (column %0d row %0d base %0d)", j.grp.x, j.grp.band, y, j.mx[k], j.my[k], copy, b, rd_addr[28*copy+7*b +: 7], word, column, row, j.base);
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      if ((c - int'(j.grp.g)) % 4 == 3 || (c - int'(j.grp.g) + 8) % 4 == 3) begin
        if (rd_en[c] !== 1'b0) begin
          failures++;
          $error("idle copy %0d read", c);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    job_t j;
    if (rst_n && line[9].valid) begin
      if (px_valid !== 1'b1) begin
        failures++;
        $error("px_valid missing");
      end
      check(line[9]);
    end else if (rst_n && px_valid !== 1'b0) begin
      failures++;
      $error("px_valid without a group");
    end
    if (rst_n && !line[9].valid && rd_en !== 4'd0) begin
      failures++;
      $error("read without a group");
    end
    for (int i = 9; i > 2; i--) begin
      line[i] = line[i-1];
    end
    j = random_job();
    if (!rst_n || groups == 0) begin
      j.valid = 0;
    end
    if (j.valid) begin
      groups--;
    end
    line[2] = j;
    grp_valid <= j.valid;
    grp <= j.grp;
    base_slot <= '0;
    if (j.grp.eye) begin
      base_slot[7:4] <= 4'(j.base);
      base_slot[3:0] <= 4'($urandom_range(0, 8));
    end else begin
      base_slot[3:0] <= 4'(j.base);
      base_slot[7:4] <= 4'($urandom_range(0, 8));
    end
    mot_valid <= line[7].valid;
    for (int k = 0; k < 3; k++) begin
      mot[24*k +: 12] <= line[7].valid ? 12'(line[7].mx[k]) : 12'($urandom);
      mot[24*k+12 +: 12] <= line[7].valid ? 12'(line[7].my[k]) : 12'($urandom);
    end
  end

  initial begin
    for (int i = 2; i <= 9; i++) begin
      line[i].valid = 0;
    end
    void'($value$plusargs("groups=%d", groups));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (groups > 0) begin
      @(posedge clk);
    end
    repeat (12) @(posedge clk);
    $display("RESULT %0d pixels checked, %0d inside the band, %0d clamped in x, %0d in y, %0d failures", checked, in_band, clamped, clamped_y, failures);
    if (failures == 0 && in_band > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_fru_reproject failed");
    end
    $finish;
  end

endmodule
