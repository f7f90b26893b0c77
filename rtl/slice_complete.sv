// ============================================================================
// slice_complete.sv : permission check, completion and page-request registers
// ============================================================================

module slice_complete
  import edasich_pkg::*;
  import slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              result_valid,
  input  result_t           result,

  output logic              cpl_valid,
  output slice_completion_t cpl_data,
  output logic              pagereq_valid,
  output page_request_t     pagereq_data
);

  logic                is_fault;
  logic                translated;
  logic                completes;
  logic                permitted;
  logic [STATUS_W-1:0] status;
  logic                reports;
  translation_t        returned;
  slice_completion_t   completion;
  page_request_t       descriptor;

  // --------------------------------------------------------------------------
  // Permission check
  // --------------------------------------------------------------------------
  always_comb begin
    case (result.request.req.access)
      ACCESS_READ:    permitted = result.translation.perm[PERM_READ];
      ACCESS_WRITE:   permitted = result.translation.perm[PERM_WRITE];
      ACCESS_EXECUTE: permitted = result.translation.perm[PERM_EXECUTE];
      default:        permitted = result.translation.perm[PERM_READ] & result.translation.perm[PERM_WRITE];
    endcase
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign is_fault   = (result.kind == SLOT_FAULT);
  assign translated = !is_fault & result.present;
  assign completes  = result_valid & (is_fault | (result.kind == SLOT_DRAIN) | translated);

  always_comb begin
    if (is_fault) begin
      status = result.request.status;
    end else if (!result.present) begin
      status = STATUS_PAGE;
    end else if (!permitted) begin
      status = STATUS_PERMISSION;
    end else begin
      status = STATUS_OK;
    end
  end

  // faults from the context partition send no descriptor
  assign reports = completes & !is_fault & (status != STATUS_OK) & !result.request.fpd;

  // --------------------------------------------------------------------------
  // Completion and descriptor
  // --------------------------------------------------------------------------
  assign returned = translated ? result.translation : '0;

  always_comb begin
    completion            = '0;
    completion.port       = result.request.port;
    completion.cpl.rid    = result.request.req.rid;
    completion.cpl.tag    = result.request.req.tag;
    completion.cpl.status = status;
    completion.cpl.perm   = returned.perm;
    completion.cpl.attr   = returned.attr;
    completion.cpl.ppn    = returned.ppn;
  end

  always_comb begin
    descriptor        = '0;
    descriptor.port   = result.request.port;
    descriptor.rid    = result.request.req.rid;
    descriptor.pasid  = result.request.req.pasid;
    descriptor.view   = result.request.req.view;
    descriptor.access = result.request.req.access;
    descriptor.tag    = result.request.req.tag;
    descriptor.page   = result.request.req.page;
    descriptor.status = status;
    descriptor.domain = result.request.domain;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid     <= 1'b0;
      pagereq_valid <= 1'b0;
    end else begin
      cpl_valid     <= completes;
      pagereq_valid <= reports;
    end
  end

  // data registers load for every result, so the status logic stays off
  // their enables
  always_ff @(posedge clk) begin
    if (result_valid) begin
      cpl_data     <= completion;
      pagereq_data <= descriptor;
    end
  end

endmodule
