// ============================================================================
// top_slice_queue.sv : crossbar input and request queue of one slice
// ============================================================================

module top_slice_queue
  import edasich_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        output_rst_n,
  input  logic                        scan_en,

  // context output lanes
  input  logic [3:0]                  out_valid,
  input  context_output_t [3:0]       out_data,
  output logic                        slice_credit,

  // slice input lane
  output logic                        in_valid,
  output slice_request_t              in_data,
  input  logic                        in_credit
);

  localparam int DEPTH    = 4;
  localparam int SLICE_IN = 4;

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  // Markers are copied into every slice queue, whatever their slice field.
  logic [3:0]                          write_valid;
  logic [3:0][$bits(slice_request_t)-1:0] write_data;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_valid[lane] = out_valid[lane] && (out_data[lane].body.marker || (out_data[lane].slice == SLICE));
      write_data[lane]  = out_data[lane].body;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0] filled;
  logic             pop;

  top_shift_queue #(
    .WIDTH  ($bits(slice_request_t)),
    .DEPTH  (DEPTH),
    .WRITES (4)
  ) u_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_data  (write_data),
    .pop         (pop),
    .filled      (filled),
    .head_data   (in_data)
  );

  // ---------------------------------------------------------------------------
  // Slice input credits
  // ---------------------------------------------------------------------------
  logic [2:0] in_count;

  assign pop      = filled[0] && (in_count != 3'd0);
  assign in_valid = pop && output_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_count <= 3'(SLICE_IN);
    end else begin
      in_count <= in_count + 3'(in_credit) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Credit to the context partition
  // ---------------------------------------------------------------------------
  logic slice_credit_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slice_credit_q <= 1'b0;
    end else begin
      slice_credit_q <= pop;
    end
  end

  assign slice_credit = slice_credit_q && output_rst_n;

endmodule
