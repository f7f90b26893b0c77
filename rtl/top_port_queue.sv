// ============================================================================
// top_port_queue.sv : device port input queue with registered ready
// ============================================================================

module top_port_queue
  import edasich_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // device pins
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [REQ_W-1:0] req_data,

  // admission
  input  logic             port_enable,
  input  logic             core_ready,

  // head to the port arbiter
  output logic             head_valid,
  output request_t         head,
  input  logic             pop
);

  localparam int DEPTH = 3;

  logic             ready_q;
  logic             push;
  logic [DEPTH-1:0] filled;
  logic             full_next;

  assign req_ready = ready_q && core_rst_n;
  assign push      = req_valid && req_ready;

  // The queue entries are the capture flops of the request pins.
  top_shift_queue #(
    .WIDTH  (REQ_W),
    .DEPTH  (DEPTH),
    .WRITES (1)
  ) u_queue (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (push),
    .write_data  (req_data),
    .pop         (pop),
    .filled      (filled),
    .head_data   (head)
  );

  assign head_valid = filled[0];

  // ready for the next cycle
  assign full_next = !pop && (filled[DEPTH-1] || (filled[DEPTH-2] && push));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !full_next && port_enable && core_ready;
    end
  end

endmodule
