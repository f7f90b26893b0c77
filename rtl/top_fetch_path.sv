// ============================================================================
// top_fetch_path.sv : table fetch queue and response capture
// ============================================================================

module top_fetch_path
  import edasich_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      output_rst_n,
  input  logic                      scan_en,
  input  logic                      core_ready,

  // context partition side
  input  logic                      context_req_valid,
  input  fetch_request_t            context_req_data,
  output logic                      context_req_credit,
  output logic                      context_rsp_valid,
  output fetch_response_t           context_rsp_data,

  // fetch pins
  output logic                      fetch_req_valid,
  input  logic                      fetch_req_ready,
  output logic [FETCH_REQ_W-1:0]    fetch_req_data,
  input  logic                      fetch_rsp_valid,
  output logic                      fetch_rsp_ready,
  input  logic [FETCH_RSP_W-1:0]    fetch_rsp_data
);

  localparam int QUEUE_DEPTH = 2;
  localparam int REQUEST_W   = $bits(fetch_request_t);

  typedef struct packed {
    logic                  kind;
    logic [FETCH_ID_W-1:0] id;
    logic                  present;
    logic                  fpd;
    logic [DIR_W-1:0]      dir;
    logic [DOMAIN_W-1:0]   domain;
    logic [ROOT_W-1:0]     root;
  } response_body_t;

  // ---------------------------------------------------------------------------
  // Fetch queue
  // ---------------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0]                filled;
  logic [QUEUE_DEPTH-1:0]                head_select;
  logic [QUEUE_DEPTH-1:0][REQUEST_W-1:0] entries;
  logic                                  queue_pop;
  fetch_request_t                        queue_head;

  top_ring_queue #(
    .WIDTH (REQUEST_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (context_req_valid),
    .push_data (context_req_data),
    .pop       (queue_pop),
    .filled    (filled),
    .head      (head_select),
    .entries   (entries)
  );

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_head = queue_head | (entries[i] & {REQUEST_W{head_select[i]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic           out_valid_q;
  fetch_request_t out_data_q;
  logic           out_load;

  assign out_load  = !out_valid_q || fetch_req_ready;
  assign queue_pop = out_load && (|filled);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= |filled;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= queue_head;
  end

  assign fetch_req_valid = out_valid_q && output_rst_n;
  assign fetch_req_data  = out_data_q;

  // ---------------------------------------------------------------------------
  // Credit back to the context partition
  // ---------------------------------------------------------------------------
  logic credit_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= queue_pop;
    end
  end

  assign context_req_credit = credit_q;

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  logic            rsp_accept;
  logic            rsp_valid_q;
  response_body_t  rsp_body_q;
  logic            rsp_clk;

  // the reserved bits of the pins are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  fetch_response_t rsp_pin;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fetch_rsp_ready = core_ready && output_rst_n;
  assign rsp_accept      = fetch_rsp_valid && fetch_rsp_ready;
  assign rsp_pin         = fetch_rsp_data;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_accept;
    end
  end

  clock_gate u_rsp_gate (
    .clk         (core_clk),
    .enable      (rsp_accept),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_body_q.kind    <= rsp_pin.kind;
    rsp_body_q.id      <= rsp_pin.id;
    rsp_body_q.present <= rsp_pin.present;
    rsp_body_q.fpd     <= rsp_pin.fpd;
    rsp_body_q.dir     <= rsp_pin.dir;
    rsp_body_q.domain  <= rsp_pin.domain;
    rsp_body_q.root    <= rsp_pin.root;
  end

  always_comb begin
    context_rsp_data         = '0;
    context_rsp_data.kind    = rsp_body_q.kind;
    context_rsp_data.id      = rsp_body_q.id;
    context_rsp_data.present = rsp_body_q.present;
    context_rsp_data.fpd     = rsp_body_q.fpd;
    context_rsp_data.dir     = rsp_body_q.dir;
    context_rsp_data.domain  = rsp_body_q.domain;
    context_rsp_data.root    = rsp_body_q.root;
  end

  assign context_rsp_valid = rsp_valid_q;

endmodule
