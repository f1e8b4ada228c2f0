// Four-state reset check of karshi_fru: no control output unknown after reset
`timescale 1ns / 1ps

module reset_top_tb;

  localparam realtime CLK_PERIOD = 0.7407;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 8 * PCLK_PERIOD;
  localparam int CORE_KNOWN_EDGE = 4;
  localparam int APB_KNOWN_EDGE = 2;
  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic s_smp_tvalid = 1'b0;
  logic s_smp_tready;
  logic [191:0] s_smp_tdata = 'x;
  logic [65:0] s_smp_tuser = 'x;
  logic s_hpf_tvalid = 1'b0;
  logic s_hpf_tready;
  logic [255:0] s_hpf_tdata = 'x;
  logic [21:0] s_hpf_tuser = 'x;
  logic m_pix_tvalid;
  logic m_pix_tready = 1'b0;
  logic [127:0] m_pix_tdata;
  logic m_pix_tlast;
  logic [1:0] m_pix_tuser;
  logic m_hwb_tvalid;
  logic m_hwb_tready = 1'b0;
  logic [127:0] m_hwb_tdata;
  logic m_hwb_tlast;
  logic [1:0] m_hwb_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  karshi_fru dut (.*);

  // Clocks
  realtime pclk_phase;

  initial begin
    pclk_phase = ($urandom % 10_000) / 1000.0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(pclk_phase);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Control outputs by domain
  wire [9:0] core_controls = {s_smp_tready, s_hpf_tready, m_pix_tvalid, m_pix_tlast, m_pix_tuser,
                              m_hwb_tvalid, m_hwb_tlast, m_hwb_tuser};
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};
  localparam string CORE_NAMES [10] = '{"s_smp_tready", "s_hpf_tready", "m_pix_tvalid", "m_pix_tlast",
                                        "m_pix_tuser[1]", "m_pix_tuser[0]", "m_hwb_tvalid", "m_hwb_tlast",
                                        "m_hwb_tuser[1]", "m_hwb_tuser[0]"};
  localparam string APB_NAMES [2] = '{"apb_pready", "apb_pslverr"};

  // Edges since each reset fell, counted up to the edge from which the
  // outputs must be known
  int core_edges = 0;
  int apb_edges = 0;
  int core_unknown [10];
  int apb_unknown [2];
  int core_checks = 0;
  int apb_checks = 0;
  realtime core_first [10];
  realtime apb_first [2];

  initial begin
    foreach (core_unknown[index]) begin
      core_unknown[index] = 0;
    end
    foreach (apb_unknown[index]) begin
      apb_unknown[index] = 0;
    end
  end

  always @(posedge clk) begin
    if (core_edges < CORE_KNOWN_EDGE && (core_edges > 0 || !rst_n)) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (apb_edges < APB_KNOWN_EDGE && (apb_edges > 0 || !presetn)) begin
      apb_edges <= apb_edges + 1;
    end
  end

  always @(negedge clk) begin
    if (core_edges >= CORE_KNOWN_EDGE) begin
      core_checks++;
      for (int index = 0; index < 10; index++) begin
        if ($isunknown(core_controls[9 - index])) begin
          if (core_unknown[index] == 0) begin
            core_first[index] = $realtime;
          end
          core_unknown[index]++;
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_edges >= APB_KNOWN_EDGE) begin
      apb_checks++;
      for (int index = 0; index < 2; index++) begin
        if ($isunknown(apb_controls[1 - index])) begin
          if (apb_unknown[index] == 0) begin
            apb_first[index] = $realtime;
          end
          apb_unknown[index]++;
        end
      end
    end
  end

  // Streams: valid and ready at random in every cycle, also in reset.
  // Data is random while valid and unknown otherwise.
  always @(negedge clk) begin
    s_smp_tvalid <= ($urandom % 4) == 0;
    s_hpf_tvalid <= ($urandom % 4) == 0;
    m_pix_tready <= ($urandom % 2) == 0;
    m_hwb_tready <= ($urandom % 2) == 0;
  end

  always @(s_smp_tvalid) begin
    s_smp_tdata = s_smp_tvalid ? {6{$urandom}} : 'x;
    s_smp_tuser = s_smp_tvalid ? {3{$urandom}} : 'x;
  end

  always @(s_hpf_tvalid) begin
    s_hpf_tdata = s_hpf_tvalid ? {8{$urandom}} : 'x;
    s_hpf_tuser = s_hpf_tvalid ? 22'($urandom) : 'x;
  end

  // APB master, idle while presetn is low
  localparam logic [11:0] ADDRESSES [12] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020,
                                             12'h024, 12'h028, 12'h038, 12'h040, 12'h100, 12'h002};

  task automatic apb_access();
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = $urandom % 2;
    apb_paddr = ADDRESSES[$urandom % 12];
    apb_pwdata = apb_pwrite ? $urandom : 'x;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1 && presetn);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  logic apb_quiet = 1'b0;

  initial begin
    @(posedge presetn);
    forever begin
      if (presetn && !apb_quiet && ($urandom % 3) == 0) begin
        apb_access();
      end
      else begin
        @(negedge pclk);
      end
    end
  end

  // Resets: both from time 0, then rst_n alone and presetn alone, each at
  // the minimum length and released off any clock edge
  initial begin
    #(RESET_LENGTH + ($urandom % 1000) / 1000.0);
    rst_n = 1'b1;
    #(($urandom % 1000) / 1000.0);
    presetn = 1'b1;

    repeat (CYCLES / 3) @(posedge clk);
    #(($urandom % 700) / 1000.0);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;

    repeat (CYCLES / 3) @(posedge clk);
    apb_quiet = 1'b1;
    repeat (4) @(posedge pclk);
    #(($urandom % 700) / 1000.0);
    presetn = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
    apb_quiet = 1'b0;

    repeat (CYCLES / 3) @(posedge clk);
    report();
  end

  task automatic report();
    int failed = 0;
    for (int index = 0; index < 10; index++) begin
      if (core_unknown[index] != 0) begin
        failed++;
        $display("%s unknown in %0d of %0d clk cycles, first at %0.3f ns", CORE_NAMES[index],
                 core_unknown[index], core_checks, core_first[index]);
      end
    end
    for (int index = 0; index < 2; index++) begin
      if (apb_unknown[index] != 0) begin
        failed++;
        $display("%s unknown in %0d of %0d pclk cycles, first at %0.3f ns", APB_NAMES[index],
                 apb_unknown[index], apb_checks, apb_first[index]);
      end
    end
    $display("karshi_fru: %0d of 12 control outputs unknown after reset, %0d clk and %0d pclk cycles checked",
             failed, core_checks, apb_checks);
    if (failed != 0 || core_checks == 0 || apb_checks == 0) begin
      $error("RESET FAIL");
    end
    else begin
      $display("RESET PASS");
    end
    $finish;
  endtask

endmodule
