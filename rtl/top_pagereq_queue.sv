// ============================================================================
// top_pagereq_queue.sv : page-request banks, pin register and overflow
// ============================================================================

module top_pagereq_queue
  import edasich_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         output_rst_n,
  input  logic                         scan_en,
  input  logic                         pr_enable,

  // slice descriptors
  input  logic [SLICES-1:0]            slice_valid,
  input  page_request_t [SLICES-1:0]   slice_data,

  // east edge pins
  output logic                         pagereq_valid,
  input  logic                         pagereq_ready,
  output logic [PAGEREQ_W-1:0]         pagereq_data,

  // one-cycle pulse in a cycle that dropped a descriptor
  output logic                         overflow
);

  localparam int DEPTH  = 2;
  localparam int BODY_W = 2 + RID_W + PASID_W + VIEW_W + ACCESS_W + TAG_W + PAGE_W + STATUS_W + DOMAIN_W;

  // ---------------------------------------------------------------------------
  // Slice banks and pin register
  // ---------------------------------------------------------------------------
  // Room is taken from the bank state at the start of the cycle, so a place
  // freed by a pop in the same cycle is used from the next cycle on. This
  // keeps pagereq_ready out of the write enables.
  logic [SLICES-1:0]             offered;
  logic [SLICES-1:0]             accepted;
  logic [SLICES-1:0]             full;
  logic [SLICES-1:0][BODY_W-1:0] bodies;
  logic                          pin_valid;
  logic [BODY_W-1:0]             pin_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0]             popped;
  logic [1:0]                    pin_bank;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    assign offered[slice]  = slice_valid[slice] && pr_enable;
    assign accepted[slice] = offered[slice] && !full[slice];
    assign bodies[slice]   = slice_data[slice][BODY_W-1:0];
  end

  top_bank_select #(
    .WIDTH (BODY_W),
    .DEPTH (DEPTH)
  ) u_select (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (accepted),
    .push_data (bodies),
    .full      (full),
    .pop       (popped),
    .out_valid (pin_valid),
    .out_ready (pagereq_ready && output_rst_n),
    .out_data  (pin_data),
    .out_bank  (pin_bank)
  );

  assign pagereq_valid = pin_valid && output_rst_n;
  assign pagereq_data  = PAGEREQ_W'(pin_data);

  // ---------------------------------------------------------------------------
  // Overflow event
  // ---------------------------------------------------------------------------
  logic overflow_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= (offered != accepted);
    end
  end

  assign overflow = overflow_q;

endmodule
