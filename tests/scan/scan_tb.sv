// Scan flush of every chain of a level's netlist
`timescale 1ns / 1ps

module scan_tb;
  import scan_setup_pkg::*;

  localparam realtime PERIOD = 10.0;
  localparam int MARGIN = 64;

  logic shift_clock = 1'b0;
  logic scan_enable = 1'b0;
  logic [CHAINS-1:0] scan_input = '0;
  logic [CHAINS-1:0] scan_output;

  scan_dut dut (.*);

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    end
    return result;
  endfunction

  // The pattern opens with 0011 so that both edges go through every
  // flop, then goes on at random until the longest chain has been
  // filled twice
  localparam int CYCLES = 2 * longest() + MARGIN;
  bit pattern [CHAINS][CYCLES];
  int wrong [CHAINS];
  int checked [CHAINS];
  int first_wrong [CHAINS];
  int failed_chains = 0;

  initial begin
    foreach (pattern[chain, cycle]) begin
      pattern[chain][cycle] = cycle < 16 ? cycle[1] : 1'($urandom);
    end
    foreach (wrong[chain]) begin
      wrong[chain] = 0;
      checked[chain] = 0;
      first_wrong[chain] = -1;
    end

    // Inputs change on the falling edge, scan_out is read just before
    // the next rising edge
    @(negedge shift_clock);
    scan_enable = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      foreach (pattern[chain]) begin
        scan_input[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2 - 0.1);
      foreach (pattern[chain]) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          checked[chain]++;
          if (scan_output[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = cycle;
            end
            wrong[chain]++;
          end
        end
      end
      @(negedge shift_clock);
    end

    foreach (wrong[chain]) begin
      if (checked[chain] == 0 || wrong[chain] != 0) begin
        failed_chains++;
        $display("%s: chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d", LEVEL, chain,
                 LENGTH[chain], wrong[chain], checked[chain], first_wrong[chain]);
      end
      else begin
        $display("%s: chain %0d: %0d flops, %0d bits out as shifted in", LEVEL, chain, LENGTH[chain],
                 checked[chain]);
      end
    end
    $display("%s: %0d of %0d chains failed after %0d shifts", LEVEL, failed_chains, CHAINS, CYCLES);
    if (failed_chains != 0) begin
      $error("SCAN FAIL");
    end
    else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
