// ============================================================================
// top_pagereq_queue.sv : page-request descriptor queue with overflow drop
// ============================================================================

module top_pagereq_queue
  import edasich_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         pr_enable,

  // slice descriptors
  input  logic [SLICES-1:0]            slice_valid,
  input  page_request_t [SLICES-1:0]   slice_data,

  // east edge pins
  output logic                         pagereq_valid,
  input  logic                         pagereq_ready,
  output logic [PAGEREQ_W-1:0]         pagereq_data,

  // one-cycle pulse when a descriptor was dropped
  output logic                         overflow
);

  localparam int DEPTH  = 8;
  localparam int BODY_W = 2 + RID_W + PASID_W + VIEW_W + ACCESS_W + TAG_W + PAGE_W + STATUS_W + DOMAIN_W;

  logic [DEPTH-1:0]                 filled;
  logic [SLICES-1:0]                offered;
  logic [SLICES-1:0]                accepted;
  logic [SLICES-1:0][BODY_W-1:0]    write_data;
  logic [SLICES-1:0][2:0]           rank;
  logic [BODY_W-1:0]                head;
  logic                             pop;
  logic                             overflow_q;

  // ---------------------------------------------------------------------------
  // Room check
  // ---------------------------------------------------------------------------
  // Room is counted at the start of the cycle, so an entry that leaves in the
  // same cycle frees its place only from the next cycle on. This keeps the
  // pin ready out of the write selects.
  always_comb begin
    logic [2:0] preceding;

    preceding = 3'd0;
    for (int slice = 0; slice < SLICES; slice++) begin
      offered[slice]    = slice_valid[slice] && pr_enable;
      rank[slice]       = preceding;
      preceding            = preceding + 3'(offered[slice]);
      accepted[slice]   = offered[slice] && !filled[DEPTH - 1 - int'(rank[slice])];
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_body
    assign write_data[slice] = slice_data[slice][BODY_W-1:0];
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  assign pop = filled[0] && pagereq_ready && core_rst_n;

  top_shift_queue #(
    .WIDTH  (BODY_W),
    .DEPTH  (DEPTH),
    .WRITES (SLICES)
  ) u_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (accepted),
    .write_data  (write_data),
    .pop         (pop),
    .filled      (filled),
    .head_data   (head)
  );

  assign pagereq_valid = filled[0] && core_rst_n;
  assign pagereq_data  = PAGEREQ_W'(head);

  // ---------------------------------------------------------------------------
  // Overflow event
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= (offered != accepted);
    end
  end

  assign overflow = overflow_q;

endmodule
