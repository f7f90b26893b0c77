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
  // Slice banks
  // ---------------------------------------------------------------------------
  // Room is taken from the bank state at the start of the cycle, so a place
  // freed by a pop in the same cycle is used from the next cycle on. This
  // keeps pagereq_ready out of the write enables.
  logic [SLICES-1:0]                   offered;
  logic [SLICES-1:0]                   accepted;
  logic [SLICES-1:0]                   bank_pop;
  logic [SLICES-1:0]                   bank_present;
  logic [SLICES*DEPTH-1:0][BODY_W-1:0] terms;
  logic [1:0]                          picked;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_bank
    logic [DEPTH-1:0]             filled;
    logic [DEPTH-1:0]             head;
    logic [DEPTH-1:0][BODY_W-1:0] entries;

    assign offered[slice]  = slice_valid[slice] && pr_enable;
    assign accepted[slice] = offered[slice] && !(&filled);

    top_ring_queue #(
      .WIDTH (BODY_W),
      .DEPTH (DEPTH)
    ) u_bank (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .push      (accepted[slice]),
      .push_data (slice_data[slice][BODY_W-1:0]),
      .pop       (bank_pop[slice]),
      .filled    (filled),
      .head      (head),
      .entries   (entries)
    );

    assign bank_present[slice] = |filled;

    for (genvar i = 0; i < DEPTH; i++) begin : g_term
      assign terms[slice*DEPTH+i] = entries[i] & {BODY_W{(picked == 2'(slice)) && head[i]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------
  logic [1:0] turn;
  logic       any_waiting;

  always_comb begin
    logic [1:0] slice;

    picked      = turn;
    any_waiting = 1'b0;
    for (int step = SLICES - 1; step >= 0; step--) begin
      slice = turn + 2'(step);
      if (bank_present[slice]) begin
        picked      = slice;
        any_waiting = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------
  logic              pin_valid_q;
  logic [BODY_W-1:0] pin_data_q;
  logic              pin_load;
  logic              take;
  logic [BODY_W-1:0] selected;
  logic              pin_clk;

  assign pin_load = !pin_valid_q || (pagereq_valid && pagereq_ready);
  assign take     = pin_load && any_waiting;

  always_comb begin
    bank_pop         = '0;
    bank_pop[picked] = take;
  end

  always_comb begin
    selected = '0;
    for (int term = 0; term < SLICES * DEPTH; term++) begin
      selected = selected | terms[term];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pin_valid_q <= 1'b0;
      turn        <= 2'd0;
    end else begin
      if (pin_load) begin
        pin_valid_q <= any_waiting;
      end
      if (take) begin
        turn <= picked + 2'd1;
      end
    end
  end

  clock_gate u_pin_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data_q <= selected;
  end

  assign pagereq_valid = pin_valid_q && output_rst_n;
  assign pagereq_data  = PAGEREQ_W'(pin_data_q);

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
