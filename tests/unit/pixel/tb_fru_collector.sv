// Collector unit bench: groups released against the free counts, tile
// results in cycle 21, random and long back-pressure on each stream, beats
// checked in order and the latency checked while tready stays high
module tb_fru_collector;
  import fru_pkg::*;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          tgrp_valid = 1'b0;
  group_t        tgrp = '0;
  logic [11:0]   res_valid = '0;
  logic [479:0]  res_pixel = '0;
  logic [479:0]  res_texel = '0;
  logic          m_pix_tvalid;
  logic          m_pix_tready = 1'b0;
  logic [127:0]  m_pix_tdata;
  logic          m_pix_tlast;
  logic [1:0]    m_pix_tuser;
  logic          m_hwb_tvalid;
  logic          m_hwb_tready = 1'b0;
  logic [127:0]  m_hwb_tdata;
  logic          m_hwb_tlast;
  logic [1:0]    m_hwb_tuser;
  logic [5:0]    pix_free;
  logic [5:0]    hwb_free;

  typedef struct {
    bit           valid;
    group_t       grp;
    logic [119:0] pixel;
    logic [119:0] texel;
    longint       released;
  } job_t;

  localparam int GROUPS = 26;

  job_t   line [1:22];
  job_t   pix_queue [$];
  job_t   hwb_queue [$];
  longint cycle = 0;
  int     groups = 6000;
  int     released = 0;
  int     pix_beats = 0;
  int     hwb_beats = 0;
  int     on_time = 0;
  int     late = 0;
  int     lowest_free = GROUPS;
  int     failures = 0;
  int     pressure = 0;
  bit     pix_hold;
  bit     hwb_hold;
  logic [130:0] pix_last;
  logic [130:0] hwb_last;

  always #5 clk = ~clk;

  fru_collector dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .tgrp_valid   (tgrp_valid),
    .tgrp         (tgrp),
    .res_valid    (res_valid),
    .res_pixel    (res_pixel),
    .res_texel    (res_texel),
    .m_pix_tvalid (m_pix_tvalid),
    .m_pix_tready (m_pix_tready),
    .m_pix_tdata  (m_pix_tdata),
    .m_pix_tlast  (m_pix_tlast),
    .m_pix_tuser  (m_pix_tuser),
    .m_hwb_tvalid (m_hwb_tvalid),
    .m_hwb_tready (m_hwb_tready),
    .m_hwb_tdata  (m_hwb_tdata),
    .m_hwb_tlast  (m_hwb_tlast),
    .m_hwb_tuser  (m_hwb_tuser),
    .pix_free     (pix_free),
    .hwb_free     (hwb_free)
  );

  function automatic int in_flight();
    int n;
    n = 0;
    for (int i = 1; i <= 22; i++) begin
      n += line[i].valid;
    end
    return n;
  endfunction

  task automatic take(input string name, ref job_t queue [$], input logic [127:0] data, input logic last, input logic [1:0] user, input bit is_pixel);
    job_t j;
    logic [119:0] lanes;
    if (queue.size() == 0) begin
      failures++;
      $error("%s beat without a group", name);
      return;
    end
    j = queue.pop_front();
    lanes = is_pixel ? j.pixel : j.texel;
    if (data !== {8'd0, lanes} || last !== j.grp.band_last || user !== {j.grp.eye, j.grp.frame_first}) begin
      failures++;
      if (failures < 10) $error("%s beat of the group released in cycle %0d differs", name, j.released);
    end
    if (is_pixel && pressure == 0) begin
      if (cycle - j.released == 24) begin
        on_time++;
      end else begin
        late++;
        if (late < 5) $error("pixel beat left %0d cycles after its release", cycle - j.released);
      end
    end
  endtask

  always @(posedge clk) begin
    job_t fresh;
    cycle++;

    if (rst_n && $isunknown({m_pix_tvalid, m_hwb_tvalid, pix_free, hwb_free})) begin
      failures++;
      $error("control output unknown after reset");
    end

    // east ports
    if (rst_n && m_pix_tvalid && m_pix_tready) begin
      pix_beats++;
      take("pixel", pix_queue, m_pix_tdata, m_pix_tlast, m_pix_tuser, 1);
    end
    if (rst_n && m_hwb_tvalid && m_hwb_tready) begin
      hwb_beats++;
      take("write-back", hwb_queue, m_hwb_tdata, m_hwb_tlast, m_hwb_tuser, 0);
    end
    if (rst_n && pix_hold && (!m_pix_tvalid || {m_pix_tlast, m_pix_tuser, m_pix_tdata} !== pix_last)) begin
      failures++;
      $error("pixel beat changed while waiting");
    end
    if (rst_n && hwb_hold && (!m_hwb_tvalid || {m_hwb_tlast, m_hwb_tuser, m_hwb_tdata} !== hwb_last)) begin
      failures++;
      $error("write-back beat changed while waiting");
    end
    pix_hold = m_pix_tvalid && !m_pix_tready;
    hwb_hold = m_hwb_tvalid && !m_hwb_tready;
    pix_last = {m_pix_tlast, m_pix_tuser, m_pix_tdata};
    hwb_last = {m_hwb_tlast, m_hwb_tuser, m_hwb_tdata};
    if (pix_free < lowest_free) lowest_free = pix_free;
    if (hwb_free < lowest_free) lowest_free = hwb_free;

    // a release waits until both buffers can take it and every group in flight
    if (line[21].valid) begin
      pix_queue.push_back(line[21]);
      hwb_queue.push_back(line[21]);
    end
    fresh.valid = rst_n && groups > 0 && $urandom_range(0, 9) < 9 && in_flight() + 1 <= int'(pix_free) && in_flight() + 1 <= int'(hwb_free);
    for (int i = 22; i > 1; i--) begin
      line[i] = line[i-1];
    end
    fresh.grp = group_t'({$urandom, $urandom, $urandom});
    fresh.pixel = {$urandom, $urandom, $urandom, $urandom};
    // a tile's pixel and texel leave one register with one colour
    fresh.texel = {$urandom, $urandom, $urandom, $urandom};
    for (int k = 0; k < 3; k++) begin
      fresh.texel[40*k +: 36] = fresh.pixel[40*k +: 36];
    end
    fresh.released = cycle;
    if (fresh.valid) begin
      groups--;
      released++;
    end
    line[1] = fresh;

    tgrp_valid <= line[12].valid;
    tgrp <= line[12].grp;
    res_valid <= 12'd0;
    for (int t = 0; t < 12; t++) begin
      res_pixel[40*t +: 40] <= {$urandom, $urandom};
      res_texel[40*t +: 40] <= {$urandom, $urandom};
    end
    if (line[21].valid) begin
      for (int k = 0; k < 3; k++) begin
        int t;
        t = 3 * (int'(line[21].grp.g) % 4) + k;
        res_valid[t] <= 1'b1;
        res_pixel[40*t +: 40] <= line[21].pixel[40*k +: 40];
        res_texel[40*t +: 40] <= line[21].texel[40*k +: 40];
      end
    end

    // back-pressure: none, random, or long stalls of one stream
    if (released > 1000 && released < 5000) begin
      pressure = 1;
    end else if (pix_queue.size() == 0 && hwb_queue.size() == 0) begin
      pressure = 0;
    end
    if (pressure == 0) begin
      m_pix_tready <= 1'b1;
      m_hwb_tready <= 1'b1;
    end else begin
      m_pix_tready <= ((cycle / 300) % 3 == 1) ? 1'b0 : ($urandom_range(0, 9) < 6);
      m_hwb_tready <= ((cycle / 450) % 2 == 1) ? 1'b0 : ($urandom_range(0, 9) < 7);
    end
  end

  initial begin
    for (int i = 1; i <= 22; i++) begin
      line[i].valid = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    while (groups > 0 || pix_queue.size() > 0 || hwb_queue.size() > 0 || in_flight() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (pix_beats != released || hwb_beats != released) begin
      failures++;
      $error("%0d groups released, %0d pixel and %0d write-back beats", released, pix_beats, hwb_beats);
    end
    if (pix_free != 6'(GROUPS) || hwb_free != 6'(GROUPS)) begin
      failures++;
      $error("buffers not empty at the end");
    end
    $display("RESULT %0d groups, %0d left exactly 24 cycles after release, %0d did not, lowest free count %0d, %0d failures", released, on_time, late, lowest_free, failures);
    if (failures == 0 && on_time > 0 && lowest_free < 8) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_fru_collector failed");
    end
    $finish;
  end

endmodule
