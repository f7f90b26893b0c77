// ============================================================================
// fifo.sv : flop-based first-in first-out queue
// ============================================================================

module fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head_data,
  output logic               empty,
  output logic               full,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entries[tail] <= push_data;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= next_pointer(tail);
      end
      if (pop) begin
        head <= next_pointer(head);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign head_data = entries[head];
  assign empty     = (count == '0);
  assign full      = (count == COUNT_W'(DEPTH));

endmodule
