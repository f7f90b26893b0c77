// ============================================================================
// context_partition.sv : device-context and PASID-and-view caches, miss table
// ============================================================================

module context_partition
  import edasich_pkg::*;
#(
  parameter int MISS_TABLE_DEPTH = 20
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  // request lanes from the port arbiters, one per device port
  input  logic [3:0]             lane_valid,
  input  lane_request_t [3:0]    lane_data,
  output logic [3:0]             lane_credit,

  // replay-slot reservations returned to the top this cycle
  output logic [2:0]             slot_release,

  // replays to the port arbiters, one per cycle
  output logic                   replay_valid,
  output replay_t                replay_data,
  input  logic [3:0]             replay_credit,

  // output lanes to the slice queues
  output logic [3:0]             out_valid,
  output context_output_t [3:0]  out_data,
  input  logic [3:0]             slice_credit,

  // table fetch
  output logic                   fetch_req_valid,
  output fetch_request_t         fetch_req_data,
  input  logic                   fetch_req_credit,
  input  logic                   fetch_rsp_valid,
  input  fetch_response_t        fetch_rsp_data,

  // invalidation broadcast
  input  logic                   inval_valid,
  input  invalidation_t          inval_data,
  output logic                   inval_done,

  // reset sweep finished
  output logic                   ready
);

endmodule
