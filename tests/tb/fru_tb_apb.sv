// APB3 master of the testbench
`timescale 1ns / 1ps

module fru_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import fru_tb_pkg::*;

  localparam real SKEW_NS = 1.0;
  localparam int WAIT_LIMIT = 16;

  int unsigned random_state = 1;
  bit busy = 0;
  bit start_now = 0;
  int edges_since_reset = 0;
  real chain_time = -1.0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  initial begin
    wait (run_ready);
    random_state = seed_state(11);
  end

  // pready in and after reset
  // pready follows the reset synchronizer, so it falls at the second edge
  // after presetn does; from the third edge on it must read 0.
  int edges_in_reset = 0;
  always @(posedge pclk) begin
    edges_in_reset = (presetn === 1'b0) ? edges_in_reset + 1 : 0;
    if (checks_on && edges_in_reset >= 3)
      check(pready === 1'b0, "apb_pready is not 0 two cycles into a presetn reset");
    edges_since_reset = (presetn === 1'b1) ? edges_since_reset + 1 : 0;
  end

  // One transfer
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output logic error);
    int waits;
    bit soon;
    string kind;
    if (busy)
      fail("two APB transfers were started at once");
    busy = 1;
    kind = "read";
    if (write)
      kind = "write";
    // A transfer asked for as the last one ends follows it with no idle cycle. Right after a reset the
    // setup phase starts at once, and pready may stay low for the two cycles of the reset synchronizer.
    soon = start_now || edges_since_reset < 3;
    if ($realtime != chain_time && !start_now) begin
      @(posedge pclk);
      #(SKEW_NS);
    end
    start_now = 0;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? data : draw(random_state);
    @(posedge pclk);
    #(SKEW_NS);
    penable = 1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1 || waits >= WAIT_LIMIT)
        break;
      waits++;
    end
    check(waits == 0 || (soon && waits <= 3),
          $sformatf("APB %s of 0x%03h had %0d wait states", kind, addr, waits));
    rdata = prdata;
    error = pslverr;
    apb_complete_cycle = cycle;
    apb_complete_time = $realtime;
    apb_transfers++;
    progress_cycle = cycle;
    check(!$isunknown(pslverr) && (write || !$isunknown(prdata)),
          $sformatf("APB %s of 0x%03h returned unknown bits", kind, addr));
    #(SKEW_NS);
    psel = 0;
    penable = 0;
    pwrite = 0;
    chain_time = $realtime;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    transfer(1, addr, data, rdata, error);
    check(error === (mapped(addr) ? 1'b0 : 1'b1),
          $sformatf("APB write of 0x%03h: pslverr %b", addr, error));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    transfer(0, addr, 32'h0, data, error);
    check(error === (mapped(addr) ? 1'b0 : 1'b1),
          $sformatf("APB read of 0x%03h: pslverr %b", addr, error));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read(addr, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, data, addr, expected, mask));
  endtask

endmodule
