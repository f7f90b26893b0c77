// ============================================================================
// top_walk_arbiter.sv : walk request queues, arbiter and response routing
// ============================================================================

module top_walk_arbiter
  import edasich_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        output_rst_n,
  input  logic                        scan_en,
  input  logic                        core_ready,

  // slice walk requests
  input  logic [SLICES-1:0]           slice_req_valid,
  input  walk_request_t [SLICES-1:0]  slice_req_data,
  output logic [SLICES-1:0]           slice_req_credit,

  // walk responses to the slices
  output logic [SLICES-1:0]           slice_rsp_valid,
  output walk_response_t              slice_rsp_data,

  // walker pins
  output logic                        walk_req_valid,
  input  logic                        walk_req_ready,
  output logic [WALK_W-1:0]           walk_req_data,
  input  logic                        walk_rsp_valid,
  output logic                        walk_rsp_ready,
  input  logic [WALK_W-1:0]           walk_rsp_data
);

  localparam int QUEUE_DEPTH = 2;

  // A queued request keeps neither the reserved bits nor the slice field of
  // its id, which the arbiter fills in.
  typedef struct packed {
    logic [WALK_ID_W-3:0] id;
    logic [DOMAIN_W-1:0]  domain;
    logic [VIEW_W-1:0]    view;
    logic [ROOT_W-1:0]    root;
    logic [PAGE_W-1:0]    page;
    logic [ACCESS_W-1:0]  access;
  } walk_body_t;

  typedef struct packed {
    logic [WALK_ID_W-1:0] id;
    logic [1:0]           status;
    logic [PERM_W-1:0]    perm;
    logic [ATTR_W-1:0]    attr;
    logic [PPN_W-1:0]     ppn;
  } response_body_t;

  localparam int BODY_W = $bits(walk_body_t);

  // ---------------------------------------------------------------------------
  // Walk queues and output register
  // ---------------------------------------------------------------------------
  // walk_req_ready only enables the output register, which sits next to the
  // pins.
  logic [SLICES-1:0]             queue_pop;
  logic [SLICES-1:0][BODY_W-1:0] incoming;
  logic                          out_valid;
  walk_body_t                    out_body;
  logic [1:0]                    out_slice;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0]             queue_full;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    walk_body_t body;

    always_comb begin
      body.id     = slice_req_data[slice].id[WALK_ID_W-3:0];
      body.domain = slice_req_data[slice].domain;
      body.view   = slice_req_data[slice].view;
      body.root   = slice_req_data[slice].root;
      body.page   = slice_req_data[slice].page;
      body.access = slice_req_data[slice].access;
    end

    assign incoming[slice] = body;
  end

  top_bank_select #(
    .WIDTH (BODY_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_select (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (slice_req_valid),
    .push_data (incoming),
    .full      (queue_full),
    .pop       (queue_pop),
    .out_valid (out_valid),
    .out_ready (walk_req_ready && output_rst_n),
    .out_data  (out_body),
    .out_bank  (out_slice)
  );

  // slice number into id[11:10]
  walk_request_t out_request;

  always_comb begin
    out_request        = '0;
    out_request.id     = {out_slice, out_body.id};
    out_request.domain = out_body.domain;
    out_request.view   = out_body.view;
    out_request.root   = out_body.root;
    out_request.page   = out_body.page;
    out_request.access = out_body.access;
  end

  assign walk_req_valid = out_valid && output_rst_n;
  assign walk_req_data  = out_request;

  // ---------------------------------------------------------------------------
  // Credits back to the slices
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0] credit_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= queue_pop;
    end
  end

  assign slice_req_credit = credit_q;

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  // Responses are always accepted once the core is ready, and go to the slice
  // named in id[11:10].
  logic              rsp_accept;
  logic [1:0]        rsp_slice;
  logic [SLICES-1:0] rsp_valid_q;
  response_body_t    rsp_body_q;
  logic              rsp_clk;

  // the reserved bits of the pins are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  walk_response_t    rsp_pin;
  /* verilator lint_on UNUSEDSIGNAL */

  assign walk_rsp_ready = core_ready && output_rst_n;
  assign rsp_accept     = walk_rsp_valid && walk_rsp_ready;
  assign rsp_pin        = walk_rsp_data;
  assign rsp_slice      = rsp_pin.id[WALK_ID_W-1:WALK_ID_W-2];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid_q <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        rsp_valid_q[slice] <= rsp_accept && (rsp_slice == 2'(slice));
      end
    end
  end

  clock_gate u_rsp_gate (
    .clk         (core_clk),
    .enable      (rsp_accept),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_body_q.id     <= rsp_pin.id;
    rsp_body_q.status <= rsp_pin.status;
    rsp_body_q.perm   <= rsp_pin.perm;
    rsp_body_q.attr   <= rsp_pin.attr;
    rsp_body_q.ppn    <= rsp_pin.ppn;
  end

  always_comb begin
    slice_rsp_data        = '0;
    slice_rsp_data.id     = rsp_body_q.id;
    slice_rsp_data.status = rsp_body_q.status;
    slice_rsp_data.perm   = rsp_body_q.perm;
    slice_rsp_data.attr   = rsp_body_q.attr;
    slice_rsp_data.ppn    = rsp_body_q.ppn;
  end

  assign slice_rsp_valid = rsp_valid_q;

endmodule
