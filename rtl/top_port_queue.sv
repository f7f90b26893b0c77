// ============================================================================
// top_port_queue.sv : device port input queue with registered ready
// ============================================================================

module top_port_queue
  import edasich_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             output_rst_n,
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

  logic                        ready_q;
  logic                        push;
  logic [DEPTH-1:0]            filled;
  logic [DEPTH-1:0]            head_select;
  logic [DEPTH-1:0][REQ_W-1:0] entries;
  logic [REQ_W-1:0]            selected;
  logic                        two_filled;
  logic                        full_next;

  assign req_ready = ready_q && output_rst_n;
  assign push      = req_valid && req_ready;

  // The entries capture the request pins directly.
  top_ring_queue #(
    .WIDTH (REQ_W),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (req_data),
    .pop       (pop),
    .filled    (filled),
    .head      (head_select),
    .entries   (entries)
  );

  always_comb begin
    selected = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected = selected | (entries[i] & {REQ_W{head_select[i]}});
    end
  end

  assign head_valid = |filled;
  assign head       = selected;

  // ready for the next cycle
  assign two_filled = (filled[0] && filled[1]) || (filled[1] && filled[2]) || (filled[0] && filled[2]);
  assign full_next  = !pop && ((&filled) || (two_filled && push));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !full_next && port_enable && core_ready;
    end
  end

endmodule
