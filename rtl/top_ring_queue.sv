// ============================================================================
// top_ring_queue.sv : circular queue with one clock gate per entry
// ============================================================================

module top_ring_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,

  // occupancy, one-hot head and the entries for the user's read multiplexer
  output logic [DEPTH-1:0]            filled,
  output logic [DEPTH-1:0]            head,
  output logic [DEPTH-1:0][WIDTH-1:0] entries
);

  // A push into a full queue or a pop from an empty one is never made, so
  // the users bound their writes by credits or a room check.

  logic [DEPTH-1:0] tail;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head   <= DEPTH'(1);
      tail   <= DEPTH'(1);
      filled <= '0;
    end else begin
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      if (push) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      filled <= (filled | (tail & {DEPTH{push}})) & ~(head & {DEPTH{pop}});
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entries[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && (&filled)));
      assert (!(pop && !(|filled)));
    end
  end

endmodule
