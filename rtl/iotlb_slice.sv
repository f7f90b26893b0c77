// ============================================================================
// iotlb_slice.sv : four-way IOTLB slice with merging walk queue
// ============================================================================

module iotlb_slice
  import edasich_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  // request lane from this slice's queue at the top
  input  logic                   in_valid,
  input  slice_request_t         in_data,
  output logic                   in_credit,

  // completions to the port completion queues
  output logic                   cpl_valid,
  output slice_completion_t      cpl_data,
  input  logic [3:0]             cpl_credit,

  // page walker
  output logic                   walk_req_valid,
  output walk_request_t          walk_req_data,
  input  logic                   walk_req_credit,
  input  logic                   walk_rsp_valid,
  input  walk_response_t         walk_rsp_data,

  // page-request descriptors to the queue at the top
  output logic                   pagereq_valid,
  output page_request_t          pagereq_data,

  // invalidation broadcast
  input  logic                   inval_valid,
  input  invalidation_t          inval_data,
  output logic                   inval_done,

  // reset sweep finished
  output logic                   ready
);

endmodule
