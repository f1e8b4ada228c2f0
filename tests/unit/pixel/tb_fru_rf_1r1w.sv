// Register-file wrapper and macro model bench: random reads and writes
// against a reference array, read data held without a read, and unknown
// data for a read and a write of one word where four states exist
module tb_fru_rf_1r1w;

  logic        clk = 1'b0;
  logic        re = 1'b0;
  logic [6:0]  raddr = '0;
  logic [63:0] rdata;
  logic        we = 1'b0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;

  logic [63:0] model [128];
  bit          known [128];
  logic [63:0] expect_data;
  bit          expect_known;
  bit          expect_x;
  int          reads = 0;
  int          failures = 0;
  logic        probe = 1'bx;

  always #5 clk = ~clk;

  fru_rf_1r1w dut (
    .clk   (clk),
    .re    (re),
    .raddr (raddr),
    .rdata (rdata),
    .we    (we),
    .waddr (waddr),
    .wdata (wdata)
  );

  initial begin
    for (int i = 0; i < 128; i++) begin
      known[i] = 0;
    end
    expect_known = 0;
    expect_x = 0;
    for (int n = 0; n < 5000; n++) begin
      bit collide;
      @(negedge clk);
      if (expect_known && rdata !== expect_data) begin
        failures++;
        if (failures < 10) $error("read %h, expected %h", rdata, expect_data);
      end
      if (expect_x && probe === 1'bx && rdata !== 'x) begin
        failures++;
        $error("read and write of one word gave %h, not unknown", rdata);
      end
      collide = n > 100 && $urandom_range(0, 99) == 0;
      re = $urandom_range(0, 2) != 0;
      we = $urandom_range(0, 1);
      raddr = 7'($urandom);
      waddr = collide ? raddr : 7'($urandom);
      wdata = {$urandom, $urandom};
      if (collide) begin
        re = 1'b1;
        we = 1'b1;
      end
      if (re && !(we && waddr == raddr)) begin
        expect_known = known[raddr];
        expect_data = model[raddr];
        expect_x = 0;
        reads += known[raddr];
      end else if (re) begin
        expect_known = 0;
        expect_x = 1;
      end else begin
        expect_x = 0;
      end
      if (we) begin
        model[waddr] = wdata;
        known[waddr] = 1;
      end
    end
    $display("RESULT %0d reads checked, %0d failures", reads, failures);
    if (failures == 0 && reads > 1000) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_fru_rf_1r1w failed");
    end
    $finish;
  end

endmodule
