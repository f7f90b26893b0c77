// ============================================================================
// top_slice_queue.sv : lane sub-queues and input channel of one slice
// ============================================================================

module top_slice_queue
  import edasich_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // context output lanes, one credit per lane for this slice
  input  logic [3:0]             out_valid,
  input  context_output_t [3:0]  out_data,
  output logic [3:0]             lane_credit,

  // slice input channel
  output logic                   in_valid,
  output slice_request_t         in_data,
  input  logic                   in_credit
);

  localparam int LANES    = 4;
  localparam int DEPTH    = SLICE_QUEUE_DEPTH;
  localparam int SLICE_IN = SLICE_INPUT_DEPTH;
  localparam int BODY_W   = $bits(slice_request_t);

  logic [LANES-1:0]                         push;
  logic [LANES-1:0]                         pop_q;
  logic [LANES-1:0]                         waiting;
  logic [LANES-1:0][DEPTH-1:0]              filled;
  logic [LANES-1:0][DEPTH-1:0]              next_head;
  logic [LANES-1:0][DEPTH-1:0]              select_q;
  logic [LANES-1:0][DEPTH-1:0][BODY_W-1:0]  entries;
  logic [LANES*DEPTH-1:0][BODY_W-1:0]       terms;
  logic [LANES-1:0]                         next_lane;
  logic                                     next_open;

  // ---------------------------------------------------------------------------
  // Sub-queues
  // ---------------------------------------------------------------------------
  // Lane k writes only sub-queue k, so every entry takes the lane's data
  // with no select. Markers go into the sub-queue of every slice.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [DEPTH-1:0] head;

    assign push[lane] = out_valid[lane] && (out_data[lane].body.marker || (out_data[lane].slice == SLICE));

    top_ring_queue #(
      .WIDTH (BODY_W),
      .DEPTH (DEPTH)
    ) u_queue (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .push      (push[lane]),
      .push_data (out_data[lane].body),
      .pop       (pop_q[lane]),
      .filled    (filled[lane]),
      .head      (head),
      .entries   (entries[lane])
    );

    // A sub-queue has an item next cycle when it is written, full, or holds
    // one that does not leave.
    assign waiting[lane]   = push[lane] || (&filled[lane]) || ((|filled[lane]) && !pop_q[lane]);
    assign next_head[lane] = pop_q[lane] ? {head[0], head[1]} : head;

    for (genvar i = 0; i < DEPTH; i++) begin : g_term
      assign terms[lane*DEPTH+i] = entries[lane][i] & {BODY_W{select_q[lane][i]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick for the next cycle
  // ---------------------------------------------------------------------------
  // The pick is registered as a one-hot select of the eight entries, so the
  // input channel is only an AND-OR behind flops. The pop is registered with
  // it, and so is the credit, which pulses in the cycle of the pop.
  logic [1:0] turn;
  logic [1:0] next_turn;
  logic [1:0] picked;

  always_comb begin
    picked = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pop_q[lane]) begin
        picked = 2'(lane);
      end
    end
  end

  assign next_turn = (|pop_q) ? picked + 2'd1 : turn;

  always_comb begin
    logic [1:0] lane;

    next_lane = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      lane = next_turn + 2'(step);
      if (waiting[lane]) begin
        next_lane       = '0;
        next_lane[lane] = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn     <= 2'd0;
      select_q <= '0;
      pop_q    <= '0;
    end else begin
      turn  <= next_turn;
      pop_q <= next_lane & {LANES{next_open}};
      for (int lane = 0; lane < LANES; lane++) begin
        select_q[lane] <= next_head[lane] & {DEPTH{next_lane[lane]}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slice input credits
  // ---------------------------------------------------------------------------
  logic [2:0] in_count;
  logic [2:0] next_in_count;

  assign next_in_count = in_count + 3'(in_credit) - 3'(|pop_q);
  assign next_open     = (next_in_count != 3'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_count <= 3'(SLICE_IN);
    end else begin
      in_count <= next_in_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Input channel
  // ---------------------------------------------------------------------------
  logic [BODY_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int term = 0; term < LANES * DEPTH; term++) begin
      selected = selected | terms[term];
    end
  end

  assign in_data  = selected;
  assign in_valid = |pop_q;

  // ---------------------------------------------------------------------------
  // Credits to the context partition
  // ---------------------------------------------------------------------------
  assign lane_credit = pop_q;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (in_count <= 3'(SLICE_IN));
    end
  end

endmodule
