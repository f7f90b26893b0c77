// ============================================================================
// sync_2ff.sv : two-stage synchronizer for one level signal
// ============================================================================

module sync_2ff #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      q           <= RESET_VALUE;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end
  end

endmodule
