// ============================================================================
// iotlb_slice.sv : four-way IOTLB slice with merging walk queue
// ============================================================================

module iotlb_slice
  import edasich_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  import slice_pkg::*;

  logic               rst_n;
  logic               inval_valid_q;
  logic               reset_seen;
  logic [EPOCH_W-1:0] epoch;

  logic               candidate_valid;
  slice_request_t     candidate;
  logic [SET_W-1:0]   candidate_set;
  logic               candidate_taken;
  logic               marker_taken;

  logic               fill_valid;
  walk_key_t          fill_key;
  translation_t       fill_translation;
  logic               fill_taken;

  logic               drain_valid;
  logic [1:0]         drain_port;
  walk_key_t          drain_key;
  waiter_t            drain_waiter;
  logic               drain_present;
  translation_t       drain_translation;
  logic               drain_taken;
  logic               entry_freed;

  logic               sweep_valid;
  slot_kind_t         sweep_kind;
  logic [SET_W-1:0]   sweep_set;
  walk_key_t          sweep_key;
  logic               sweep_taken;
  logic               clear_enable;
  logic               mark_no_fill;

  logic               entry_available;
  logic               place_available;
  logic [3:0]         credit_available;
  logic               lookup_issued;
  logic               credit_used;
  logic [1:0]         credit_port;

  logic               read_enable;
  logic [SET_W-1:0]   read_set;
  logic               write_pending;
  logic               slot_valid;
  slot_t              slot;
  logic               result_valid;
  result_t            result;
  logic               lookup_hit;
  logic               lookup_miss;
  logic               miss_merged;

  // --------------------------------------------------------------------------
  // Reset and epoch
  // --------------------------------------------------------------------------
  reset_sync u_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (rst_n)
  );

  // The epoch and its edge detector have no reset, so that the epoch moves on
  // by one at every core reset and a walk response from before it is dropped.
  always_ff @(posedge core_clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && !reset_seen) begin
      epoch <= epoch + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------
  slice_input u_input (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_credit       (in_credit),
    .candidate_valid (candidate_valid),
    .candidate       (candidate),
    .candidate_set   (candidate_set),
    .candidate_taken (candidate_taken)
  );

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  slice_issue u_issue (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .ready             (ready),
    .candidate_valid   (candidate_valid),
    .candidate         (candidate),
    .candidate_set     (candidate_set),
    .candidate_taken   (candidate_taken),
    .marker_taken      (marker_taken),
    .fill_valid        (fill_valid),
    .fill_key          (fill_key),
    .fill_translation  (fill_translation),
    .fill_taken        (fill_taken),
    .drain_valid       (drain_valid),
    .drain_port        (drain_port),
    .drain_key         (drain_key),
    .drain_waiter      (drain_waiter),
    .drain_present     (drain_present),
    .drain_translation (drain_translation),
    .drain_taken       (drain_taken),
    .sweep_valid       (sweep_valid),
    .sweep_kind        (sweep_kind),
    .sweep_set         (sweep_set),
    .sweep_key         (sweep_key),
    .sweep_taken       (sweep_taken),
    .entry_available   (entry_available),
    .place_available   (place_available),
    .credit_available  (credit_available),
    .lookup_issued     (lookup_issued),
    .credit_used       (credit_used),
    .credit_port       (credit_port),
    .write_pending     (write_pending),
    .read_enable       (read_enable),
    .read_set          (read_set),
    .slot_valid        (slot_valid),
    .slot              (slot)
  );

  // --------------------------------------------------------------------------
  // SRAMs, compare and way select
  // --------------------------------------------------------------------------
  slice_ways u_ways (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .clear_enable  (clear_enable),
    .clear_set     (sweep_set),
    .read_enable   (read_enable),
    .read_set      (read_set),
    .slot_valid    (slot_valid),
    .slot          (slot),
    .result_valid  (result_valid),
    .result        (result),
    .write_pending (write_pending)
  );

  assign lookup_hit  = result_valid & (result.kind == SLOT_LOOKUP) & result.present;
  assign lookup_miss = result_valid & (result.kind == SLOT_LOOKUP) & !result.present;

  // --------------------------------------------------------------------------
  // Completion and page request
  // --------------------------------------------------------------------------
  slice_complete u_complete (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .result_valid  (result_valid),
    .result        (result),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .pagereq_valid (pagereq_valid),
    .pagereq_data  (pagereq_data)
  );

  // --------------------------------------------------------------------------
  // Walk queue
  // --------------------------------------------------------------------------
  slice_walk_queue u_walk_queue (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .epoch             (epoch),
    .probe_key         (request_key(slot.request)),
    .miss_valid        (lookup_miss),
    .miss_request      (result.request),
    .miss_merged       (miss_merged),
    .mark_no_fill      (mark_no_fill),
    .walk_req_valid    (walk_req_valid),
    .walk_req_data     (walk_req_data),
    .walk_req_credit   (walk_req_credit),
    .walk_rsp_valid    (walk_rsp_valid),
    .walk_rsp_data     (walk_rsp_data),
    .fill_valid        (fill_valid),
    .fill_key          (fill_key),
    .fill_translation  (fill_translation),
    .fill_taken        (fill_taken),
    .credit_available  (credit_available),
    .drain_valid       (drain_valid),
    .drain_port        (drain_port),
    .drain_key         (drain_key),
    .drain_waiter      (drain_waiter),
    .drain_present     (drain_present),
    .drain_translation (drain_translation),
    .drain_taken       (drain_taken),
    .entry_freed       (entry_freed)
  );

  // --------------------------------------------------------------------------
  // Reservations and credits
  // --------------------------------------------------------------------------
  slice_credits u_credits (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .cpl_credit       (cpl_credit),
    .lookup_issued    (lookup_issued),
    .credit_used      (credit_used),
    .credit_port      (credit_port),
    .lookup_hit       (lookup_hit),
    .lookup_miss      (lookup_miss),
    .miss_port        (result.request.port),
    .miss_merged      (miss_merged),
    .entry_freed      (entry_freed),
    .place_freed      (drain_taken),
    .entry_available  (entry_available),
    .place_available  (place_available),
    .credit_available (credit_available)
  );

  // --------------------------------------------------------------------------
  // Reset sweep and invalidation
  // --------------------------------------------------------------------------
  // start pulse captured at the pin; the descriptor stays stable until done
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      inval_valid_q <= 1'b0;
    end else begin
      inval_valid_q <= inval_valid;
    end
  end

  slice_sweep u_sweep (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .inval_valid  (inval_valid_q),
    .inval_data   (inval_data),
    .inval_done   (inval_done),
    .marker_taken (marker_taken),
    .mark_no_fill (mark_no_fill),
    .sweep_valid  (sweep_valid),
    .sweep_kind   (sweep_kind),
    .sweep_set    (sweep_set),
    .sweep_key    (sweep_key),
    .sweep_taken  (sweep_taken),
    .clear_enable (clear_enable),
    .ready        (ready)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
