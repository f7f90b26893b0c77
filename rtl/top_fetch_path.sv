// ============================================================================
// top_fetch_path.sv : table fetch queue and response capture
// ============================================================================

module top_fetch_path
  import edasich_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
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

  // ---------------------------------------------------------------------------
  // Fetch queue
  // ---------------------------------------------------------------------------
  logic           queue_empty;
  logic           queue_pop;
  fetch_request_t queue_head;

  fifo #(
    .WIDTH ($bits(fetch_request_t)),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .push      (context_req_valid),
    .push_data (context_req_data),
    .pop       (queue_pop),
    .head_data (queue_head),
    .empty     (queue_empty),
    .full      (),
    .count     ()
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic           out_valid_q;
  fetch_request_t out_data_q;
  logic           out_load;

  assign out_load  = !out_valid_q || fetch_req_ready;
  assign queue_pop = out_load && !queue_empty;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= !queue_empty;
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

  assign fetch_req_valid = out_valid_q && core_rst_n;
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

  assign context_req_credit = credit_q && core_rst_n;

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  logic            rsp_accept;
  logic            rsp_valid_q;
  fetch_response_t rsp_pin;

  assign fetch_rsp_ready = core_ready && core_rst_n;
  assign rsp_accept      = fetch_rsp_valid && fetch_rsp_ready;

  always_comb begin
    rsp_pin          = fetch_rsp_data;
    rsp_pin.reserved = '0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_accept;
    end
  end

  logic rsp_clk;

  clock_gate u_rsp_gate (
    .clk         (core_clk),
    .enable      (rsp_accept),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    context_rsp_data <= rsp_pin;
  end

  assign context_rsp_valid = rsp_valid_q && core_rst_n;

endmodule
