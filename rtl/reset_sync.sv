// ============================================================================
// reset_sync.sv : asynchronous-assert, synchronous-release reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic first_stage;

  // the only asynchronous-reset flops of the design, kept off the scan chains
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage <= 1'b0;
      rst_n       <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_n       <= first_stage;
    end
  end

endmodule
