// ============================================================================
// context_device_bank.sv : device-context cache bank of one lane
// ============================================================================

module context_device_bank
  import edasich_pkg::*;
  import context_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // lookup from the lane
  input  logic                  read,
  input  lane_item_t            candidate,
  input  logic [7:0]            read_row,
  input  logic                  issue,
  input  logic [1:0]            issue_bank,

  // Writes take the SRAM slot ahead of lookups. A fill dropped for a stale
  // entry still holds its slot.
  input  logic                  fill,
  input  logic                  busy,
  input  logic [7:0]            fill_row,
  input  device_row_t           fill_data,
  input  logic                  clear,
  input  logic [7:0]            clear_row,


  // into the PASID-and-view bank queues
  output logic                  result_valid,
  output logic [1:0]            result_bank,
  output device_result_t        result
);

  logic                         stage_valid;
  lane_item_t                   stage_item;
  logic                         sram_enable;
  logic                         sram_write;
  logic [7:0]                   sram_address;
  device_row_t                  sram_write_data;
  // the low bits of a row are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  device_row_t                  row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                         hit;

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------
  assign sram_enable     = fill || clear || read;
  assign sram_write      = fill || clear;
  assign sram_write_data = fill ? fill_data : '0;

  always_comb begin
    if (busy) begin
      sram_address = fill_row;
    end else if (clear) begin
      sram_address = clear_row;
    end else begin
      sram_address = read_row;
    end
  end

  sram_256x64 u_sram (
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
      stage_valid <= issue;
    end
  end

  // The stage data loads every cycle and is read only when valid, which
  // leaves out a hold multiplexer on every bit.
  always_ff @(posedge clk) begin
    stage_item  <= candidate;
    result_bank <= issue_bank;
  end

  // --------------------------------------------------------------------------
  // Tag compare
  // --------------------------------------------------------------------------

  // A replay that misses here takes its entry's kept copy later, beside the
  // PASID-and-view read, through the shared copy port.
  assign hit = row.valid && row.rid == stage_item.req.rid;

  assign result_valid = stage_valid;
  assign result.item  = stage_item;
  assign result.hit   = hit;
  assign result.fpd   = row.fpd;
  assign result.dir   = row.dir;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !(busy && clear));
  assert property (@(posedge clk) disable iff (!rst_n) !fill || busy);
  assert property (@(posedge clk) disable iff (!rst_n) !issue || (read && !busy && !clear));

endmodule
