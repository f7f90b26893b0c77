// ============================================================================
// context_epoch.sv : fetch-ID epoch counted across core resets
// ============================================================================

module context_epoch
  import edasich_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  output logic [EPOCH_W-1:0] epoch
);

  logic reset_seen;

  // Neither flop has a reset, because the count must survive every core
  // reset. The epoch steps once on the first cycle of each reset.
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_seen) begin
      epoch <= epoch + 1'b1;
    end
  end

endmodule
