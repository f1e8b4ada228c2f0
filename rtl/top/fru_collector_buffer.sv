// Output buffer of 32 groups in front of one east stream's port register
module fru_collector_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [122:0] push_beat,

  output logic         m_tvalid,
  input  logic         m_tready,
  output logic [122:0] m_beat,

  output logic [5:0]   free
);

  logic [122:0] entry [32];
  logic [4:0]   head;
  logic [4:0]   tail;
  logic [5:0]   count;
  logic         pop;

  // The port register takes the head whenever it is empty or taken
  assign pop = (count != 6'd0) & (~m_tvalid | m_tready);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 5'd0;
      tail <= 5'd0;
      count <= 6'd0;
      free <= 6'd32;
      m_tvalid <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 5'd1;
      end
      if (pop) begin
        head <= head + 5'd1;
      end
      count <= count + {5'd0, push} - {5'd0, pop};
      free <= free - {5'd0, push} + {5'd0, pop};
      if (pop) begin
        m_tvalid <= 1'b1;
      end else if (m_tready) begin
        m_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_beat <= entry[head];
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push |-> (count != 6'd32) || pop);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) free == 6'd32 - count);

endmodule
