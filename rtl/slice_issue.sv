// ============================================================================
// slice_issue.sv : slot arbiter and SRAM read-cycle register
// ============================================================================

module slice_issue
  import edasich_pkg::*;
  import slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready,

  // head of the input
  input  logic             candidate_valid,
  input  slice_request_t   candidate,
  input  logic [SET_W-1:0] candidate_set,
  output logic             candidate_taken,
  output logic             marker_taken,

  // fill from the walk queue
  input  logic             fill_valid,
  input  walk_key_t        fill_key,
  input  translation_t     fill_translation,
  output logic             fill_taken,

  // waiting request from the walk queue
  input  logic             drain_valid,
  input  logic [1:0]       drain_port,
  input  walk_key_t        drain_key,
  input  waiter_t          drain_waiter,
  input  logic             drain_present,
  input  translation_t     drain_translation,
  output logic             drain_taken,

  // invalidation sweep step
  input  logic             sweep_valid,
  input  slot_kind_t       sweep_kind,
  input  logic [SET_W-1:0] sweep_set,
  input  walk_key_t        sweep_key,
  output logic             sweep_taken,

  // reservations
  input  logic             entry_available,
  input  logic             place_available,
  input  logic [3:0]       credit_available,
  output logic             lookup_issued,
  output logic             credit_used,
  output logic [1:0]       credit_port,

  // SRAM read
  input  logic             write_pending,
  output logic             read_enable,
  output logic [SET_W-1:0] read_set,

  // slot in the SRAM read cycle
  output logic             slot_valid,
  output slot_t            slot
);

  logic             slot_rmw;
  logic             rmw_allowed;
  logic             rmw_taken;
  logic [SET_W-1:0] fill_set;
  logic             is_marker;
  logic             is_fault;
  logic             is_lookup;
  logic             set_blocked;
  logic             candidate_ready;
  slot_t            next_slot;

  // --------------------------------------------------------------------------
  // Row writes
  // --------------------------------------------------------------------------
  // Only one read-modify-write is in flight. It reads in its own slot and
  // writes two edges later, and the edge in between issues no other one.
  assign rmw_allowed = ready & !slot_rmw & !write_pending;
  assign rmw_taken   = rmw_allowed & (fill_valid | sweep_valid);
  assign fill_set    = set_index(fill_key);
  assign fill_taken  = rmw_allowed & fill_valid;
  assign sweep_taken = rmw_allowed & sweep_valid & !fill_valid;

  // --------------------------------------------------------------------------
  // Waiting requests
  // --------------------------------------------------------------------------
  assign drain_taken = ready & drain_valid & !rmw_taken;

  // --------------------------------------------------------------------------
  // Input requests
  // --------------------------------------------------------------------------
  assign is_marker = candidate.marker;
  assign is_fault  = !candidate.marker & (candidate.status != STATUS_OK);
  assign is_lookup = !candidate.marker & (candidate.status == STATUS_OK);

  // a lookup may not read a set whose row write is still pending
  assign set_blocked = write_pending | (slot_rmw & (slot.set == candidate_set));

  assign candidate_ready = is_marker
                         | (credit_available[candidate.port]
                            & (is_fault | (entry_available & place_available & !set_blocked)));

  assign candidate_taken = ready & candidate_valid & candidate_ready & !rmw_taken & !drain_valid;
  assign marker_taken    = candidate_taken & is_marker;
  assign lookup_issued   = candidate_taken & is_lookup;

  // --------------------------------------------------------------------------
  // Completion credit and SRAM read
  // --------------------------------------------------------------------------
  assign credit_used = drain_taken | (candidate_taken & !is_marker);
  assign credit_port = drain_taken ? drain_port : candidate.port;

  assign read_enable = fill_taken | (sweep_taken & (sweep_kind != SLOT_CLEAR_ALL)) | lookup_issued;
  assign read_set    = fill_taken ? fill_set : (sweep_taken ? sweep_set : candidate_set);

  // --------------------------------------------------------------------------
  // Slot register
  // --------------------------------------------------------------------------
  always_comb begin
    next_slot             = '0;
    next_slot.request     = candidate;
    next_slot.set         = candidate_set;
    next_slot.kind        = SLOT_LOOKUP;
    if (is_fault) begin
      next_slot.kind      = SLOT_FAULT;
    end
    if (fill_taken) begin
      next_slot.kind               = SLOT_FILL;
      next_slot.set                = fill_set;
      next_slot.request.domain     = fill_key.domain;
      next_slot.request.req.view   = fill_key.view;
      next_slot.request.req.page   = fill_key.page;
      next_slot.present            = 1'b1;
      next_slot.translation        = fill_translation;
    end else if (sweep_taken) begin
      next_slot.kind               = sweep_kind;
      next_slot.set                = sweep_set;
      next_slot.request.domain     = sweep_key.domain;
      next_slot.request.req.view   = sweep_key.view;
      next_slot.request.req.page   = sweep_key.page;
    end else if (drain_taken) begin
      next_slot.kind               = SLOT_DRAIN;
      next_slot.request.port       = drain_waiter.port;
      next_slot.request.req.rid    = drain_waiter.rid;
      next_slot.request.req.pasid  = drain_waiter.pasid;
      next_slot.request.req.access = drain_waiter.access;
      next_slot.request.req.tag    = drain_waiter.tag;
      next_slot.request.fpd        = drain_waiter.fpd;
      next_slot.request.status     = STATUS_OK;
      next_slot.request.domain     = drain_key.domain;
      next_slot.request.req.view   = drain_key.view;
      next_slot.request.req.page   = drain_key.page;
      next_slot.present            = drain_present;
      next_slot.translation        = drain_translation;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_rmw   <= 1'b0;
    end else begin
      slot_valid <= fill_taken | sweep_taken | drain_taken | (candidate_taken & !is_marker);
      slot_rmw   <= fill_taken | sweep_taken;
    end
  end

  // The register loads whenever a source is offered, not taken, to keep the
  // late issue decision off its enable. Only a valid slot is read.
  always_ff @(posedge clk) begin
    if (fill_valid | sweep_valid | drain_valid | candidate_valid) begin
      slot <= next_slot;
    end
  end

endmodule
