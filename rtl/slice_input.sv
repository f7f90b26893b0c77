// ============================================================================
// slice_input.sv : slice input register, skid queue and credit
// ============================================================================

module slice_input
  import edasich_pkg::*;
  import slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  slice_request_t   in_data,
  output logic             in_credit,

  output logic             candidate_valid,
  output slice_request_t   candidate,
  output logic [SET_W-1:0] candidate_set,
  input  logic             candidate_taken
);

  localparam int SKID_DEPTH = SLICE_INPUT_DEPTH;
  localparam int SKID_W     = $bits(slice_request_t) + SET_W;

  logic                  arrival_valid;
  slice_request_t        arrival;
  logic [SET_W-1:0]      arrival_set;

  logic                  skid_push;
  logic                  skid_pop;
  logic [SKID_W-1:0]     skid_head;
  logic                  skid_empty;
  logic                  skid_full;
  logic [2:0]            skid_count;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_valid;
    end
  end

  // The data register loads every cycle, so that in_valid, which arrives from
  // across the top, drives one flop and not the enables of the whole request.
  always_ff @(posedge clk) begin
    arrival <= in_data;
  end

  assign arrival_set = set_index(request_key(arrival));

  // --------------------------------------------------------------------------
  // Skid queue
  // --------------------------------------------------------------------------
  // Every arrival is written into the queue, and one that bypasses an empty
  // queue is popped in the same cycle. This keeps the issue decision off the
  // write enables of the queue.
  assign skid_push = arrival_valid;
  assign skid_pop  = candidate_taken;

  fifo #(
    .WIDTH (SKID_W),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (skid_push),
    .push_data ({arrival, arrival_set}),
    .pop       (skid_pop),
    .head_data (skid_head),
    .empty     (skid_empty),
    .full      (skid_full),
    .count     (skid_count)
  );

  // the input register bypasses an empty queue
  assign candidate_valid            = skid_empty ? arrival_valid : 1'b1;
  assign {candidate, candidate_set} = skid_empty ? {arrival, arrival_set} : skid_head;

  // --------------------------------------------------------------------------
  // Credit
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= candidate_taken;
    end
  end

  // sender holds at most SKID_DEPTH credits
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_push && skid_full));
      assert (skid_count + 3'(arrival_valid) <= 3'(SKID_DEPTH));
    end
  end

endmodule
