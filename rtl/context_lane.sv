// ============================================================================
// context_lane.sv : lane input register, skid queue and lane credit
// ============================================================================

module context_lane
  import edasich_pkg::*;
  import context_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            lane_valid,
  input  lane_request_t   lane_data,
  output logic            lane_credit,

  input  logic            stop,
  input  logic            busy,
  output logic            request,
  output logic [1:0]      request_bank,
  output lane_item_t      candidate,
  input  logic            grant
);

  localparam int SKID_SIZE = 4;

  logic                   input_valid;
  lane_request_t          input_data;
  logic                   skid_push;
  logic                   skid_pop;
  lane_request_t          skid_head;
  logic                   skid_empty;
  logic                   skid_full;
  logic [2:0]             skid_count;
  lane_request_t          chosen;
  // only the bank bits of the hash are needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]             pasid_hash_value;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Input register at the pin
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= lane_data;
  end

  // --------------------------------------------------------------------------
  // Skid queue
  // --------------------------------------------------------------------------
  fifo #(
    .WIDTH ($bits(lane_request_t)),
    .DEPTH (SKID_SIZE)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (skid_push),
    .push_data (input_data),
    .pop       (skid_pop),
    .head_data (skid_head),
    .empty     (skid_empty),
    .full      (skid_full),
    .count     (skid_count)
  );

  // --------------------------------------------------------------------------
  // Candidate for the device-context read
  // --------------------------------------------------------------------------
  assign chosen = skid_empty ? input_data : skid_head;

  assign candidate.port       = PORT;
  assign candidate.req        = chosen.req;
  assign candidate.replay     = chosen.replay;
  assign candidate.copy_valid = chosen.copy_valid;
  assign candidate.entry      = chosen.entry;

  assign pasid_hash_value = pasid_hash(chosen.req.rid, chosen.req.pasid, chosen.req.view);
  assign request_bank     = pasid_hash_value[1:0];
  assign request          = (input_valid || !skid_empty) && !stop && !busy;

  // The queue takes the input unless the input itself was issued.
  assign skid_pop  = grant && !skid_empty;
  assign skid_push = input_valid && !(grant && skid_empty);

  // --------------------------------------------------------------------------
  // Credit, one per issued item
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= 1'b0;
    end else begin
      lane_credit <= grant;
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !(grant) || (request));
  assert property (@(posedge clk) disable iff (!rst_n) !(skid_push) || (!skid_full || skid_pop));
  assert property (@(posedge clk) disable iff (!rst_n) 4'(skid_count) + 4'(input_valid) <= 4'(SKID_SIZE));

endmodule
