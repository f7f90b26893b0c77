// ============================================================================
// top_completion_queue.sv : completion crossbar output and queue of one port
// ============================================================================

module top_completion_queue
  import edasich_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // slice completion outputs
  input  logic [SLICES-1:0]             cpl_valid,
  input  slice_completion_t [SLICES-1:0] cpl_data,
  output logic [SLICES-1:0]             cpl_credit,

  // device pins
  output logic                          dev_cpl_valid,
  output logic [CPL_W-1:0]              dev_cpl_data
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [1:0]  slice;
    completion_t cpl;
  } queued_completion_t;

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                             write_valid;
  logic [SLICES-1:0][$bits(queued_completion_t)-1:0] write_data;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      write_valid[slice] = cpl_valid[slice] && (cpl_data[slice].port == PORT);
      write_data[slice]  = {2'(slice), cpl_data[slice].cpl};
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  // Entry 0 drives the pins and leaves after one cycle, so the queue pops
  // whenever it holds anything. The per-(slice, port) credits keep at most
  // eight completions here, entry 0 included.
  logic [DEPTH-1:0]   filled;
  queued_completion_t head;

  top_shift_queue #(
    .WIDTH  ($bits(queued_completion_t)),
    .DEPTH  (DEPTH),
    .WRITES (SLICES)
  ) u_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .pop         (filled[0]),
    .filled      (filled),
    .head_data   (head)
  );

  assign dev_cpl_valid = filled[0] && core_rst_n;
  assign dev_cpl_data  = head.cpl;

  // ---------------------------------------------------------------------------
  // Credits back to the slices
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0] credit_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_q <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        credit_q[slice] <= filled[0] && (head.slice == 2'(slice));
      end
    end
  end

  assign cpl_credit = credit_q & {SLICES{core_rst_n}};

endmodule
