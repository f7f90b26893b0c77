// ============================================================================
// context_place_order.sv : age order of a queue's fixed places
// ============================================================================

module context_place_order #(
  parameter int SIZE = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // the oldest or, with second set, the second oldest leaves
  input  logic                 remove,
  input  logic                 second,
  input  logic [1:0]           kept,

  output logic [SIZE-1:0][1:0] order,
  output logic [1:0]           free_place
);

  logic [SIZE-1:0][1:0] order_left;

  // The place of an item that leaves goes to the end of the list, where the
  // next item is written.
  always_comb begin
    order_left = order;
    for (int i = 0; i < SIZE; i++) begin
      if (remove && i >= int'(second)) begin
        order_left[i] = i < SIZE - 1 ? order[(i + 1) % SIZE] : order[second];
      end
    end
  end

  assign free_place = order_left[kept];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SIZE; i++) begin
        order[i] <= 2'(i);
      end
    end else begin
      order <= order_left;
    end
  end

endmodule
