// ============================================================================
// context_pasid_bank.sv : PASID-and-view cache bank and outcome
// ============================================================================

module context_pasid_bank
  import edasich_pkg::*;
  import context_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // bank queue head
  input  logic                     head_valid,
  input  device_result_t           head,
  output logic                     pop,
  output logic                     pop_early,

  // place reserved in the output lane
  input  logic                     out_space,

  // Writes take the SRAM slot ahead of lookups. A fill dropped for a stale
  // entry still holds its slot.
  input  logic                     fill,
  input  logic                     busy,
  input  logic [7:0]               fill_row,
  input  pasid_row_t               fill_data,
  input  logic                     clear,
  input  logic [7:0]               clear_row,

  // shared read of the kept copy, asked for before the SRAM read
  output logic                     copy_request,
  input  logic                     copy_grant,
  input  logic                     copy_holder,
  input  logic                     device_usable,
  input  device_copy_t             device_copy,
  input  logic                     pasid_usable,
  input  pasid_copy_t              pasid_copy,

  // to the output lane queue
  output logic                     result_valid,
  output output_item_t             result
);

  logic                            sram_enable;
  logic                            sram_write;
  logic [7:0]                      sram_address;
  pasid_row_t                      sram_write_data;
  // unused row and hash bits: zero padding, the bank number, upper sets
  /* verilator lint_off UNUSEDSIGNAL */
  pasid_row_t                      row;
  logic [9:0]                      head_hash;
  logic [9:0]                      fault_hash;
  logic [9:0]                      slice_hash;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                            stage_valid;
  device_result_t                  stage;
  logic                            hit;
  logic                            needs_copy;
  logic                            with_copy;
  logic                            use_device_copy;
  logic                            device_resolved;
  logic                            device_present;
  logic                            fpd;
  logic [DIR_W-1:0]                dir;
  logic                            use_copy;
  logic                            resolved;
  logic                            present;
  logic [DOMAIN_W-1:0]             domain;
  logic [ROOT_W-1:0]               root;
  output_item_t                    outcome;

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------
  assign head_hash       = pasid_hash(head.item.req.rid, head.item.req.pasid, head.item.req.view);
  assign needs_copy      = head.item.replay && head.item.copy_valid;
  assign copy_request    = head_valid && out_space && !busy && !clear && needs_copy;
  assign pop             = head_valid && out_space && !busy && !clear && (!needs_copy || copy_grant);
  assign pop_early       = head_valid && out_space && !busy && !clear && !needs_copy;
  assign sram_enable     = fill || clear || pop;
  assign sram_write      = fill || clear;
  assign sram_write_data = fill ? fill_data : '0;

  always_comb begin
    if (busy) begin
      sram_address = fill_row;
    end else if (clear) begin
      sram_address = clear_row;
    end else begin
      sram_address = head_hash[9:2];
    end
  end

  sram_256x128 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (row)
  );

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pop;
    end
  end

  // loaded every cycle, read only when valid
  always_ff @(posedge clk) begin
    stage <= head;
  end

  // --------------------------------------------------------------------------
  // Compare and view select
  // --------------------------------------------------------------------------
  // The kept copy stands in for a lookup that missed, here for the device
  // context as well, since the copy port reads both parts together.
  assign with_copy       = stage.item.replay && stage.item.copy_valid && copy_holder;
  assign use_device_copy = !stage.hit && with_copy && device_usable;
  assign device_resolved = stage.hit || use_device_copy;
  assign device_present  = stage.hit || (use_device_copy && device_copy.present);
  assign fpd             = stage.hit ? stage.fpd : device_copy.fpd;
  assign dir             = stage.hit ? stage.dir : device_copy.dir;

  assign hit      = row.valid
                 && row.rid   == stage.item.req.rid
                 && row.pasid == stage.item.req.pasid
                 && row.view  == stage.item.req.view;
  assign use_copy = !hit && with_copy && pasid_usable;
  assign resolved = hit || use_copy;
  assign present  = hit || (use_copy && pasid_copy.present);
  assign domain   = hit ? row.domain : pasid_copy.domain;
  assign root     = hit ? row.root : pasid_copy.root;

  // --------------------------------------------------------------------------
  // Outcome
  // --------------------------------------------------------------------------
  assign fault_hash = iotlb_hash(stage.item.req.page, '0, stage.item.req.view);
  assign slice_hash = iotlb_hash(stage.item.req.page, domain, stage.item.req.view);

  always_comb begin
    outcome      = '0;
    outcome.item = stage.item;
    if (!device_resolved) begin
      outcome.miss = 1'b1;
      outcome.kind = FETCH_KIND_CONTEXT;
    end else if (!device_present) begin
      outcome.status = STATUS_CONTEXT;
      outcome.slice  = fault_hash[1:0];
    end else if (!resolved) begin
      outcome.miss            = 1'b1;
      outcome.kind            = FETCH_KIND_PASID;
      outcome.fpd             = fpd;
      outcome.root[DIR_W-1:0] = dir;
    end else if (!present) begin
      outcome.status = STATUS_PASID;
      outcome.slice  = fault_hash[1:0];
    end else begin
      outcome.status = STATUS_OK;
      outcome.fpd    = fpd;
      outcome.domain = domain;
      outcome.root   = root;
      outcome.slice  = slice_hash[1:0];
    end
  end

  assign result_valid = stage_valid;
  assign result       = outcome;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !(busy && clear));
  assert property (@(posedge clk) disable iff (!rst_n) !fill || busy);

endmodule
