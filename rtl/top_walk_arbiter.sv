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
  // Walk queues
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                         queue_present;
  logic [SLICES-1:0]                         queue_pop;
  logic [SLICES*QUEUE_DEPTH-1:0][BODY_W-1:0] terms;
  logic [1:0]                                picked;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    logic [QUEUE_DEPTH-1:0]             filled;
    logic [QUEUE_DEPTH-1:0]             head;
    logic [QUEUE_DEPTH-1:0][BODY_W-1:0] entries;
    walk_body_t                         incoming;

    always_comb begin
      incoming.id     = slice_req_data[slice].id[WALK_ID_W-3:0];
      incoming.domain = slice_req_data[slice].domain;
      incoming.view   = slice_req_data[slice].view;
      incoming.root   = slice_req_data[slice].root;
      incoming.page   = slice_req_data[slice].page;
      incoming.access = slice_req_data[slice].access;
    end

    top_ring_queue #(
      .WIDTH (BODY_W),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .push      (slice_req_valid[slice]),
      .push_data (incoming),
      .pop       (queue_pop[slice]),
      .filled    (filled),
      .head      (head),
      .entries   (entries)
    );

    assign queue_present[slice] = |filled;

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_term
      assign terms[slice*QUEUE_DEPTH+i] = entries[i] & {BODY_W{(picked == 2'(slice)) && head[i]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------
  logic [1:0] turn;
  logic       any_waiting;

  always_comb begin
    logic [1:0] slice;

    picked      = turn;
    any_waiting = 1'b0;
    for (int step = SLICES - 1; step >= 0; step--) begin
      slice = turn + 2'(step);
      if (queue_present[slice]) begin
        picked      = slice;
        any_waiting = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // walk_req_ready only enables this register, which sits next to the pins.
  logic       out_valid_q;
  walk_body_t out_body_q;
  logic [1:0] out_slice_q;
  logic       out_load;
  logic       take;
  walk_body_t selected;
  logic       out_clk;

  assign out_load = !out_valid_q || walk_req_ready;
  assign take     = out_load && any_waiting;

  always_comb begin
    queue_pop         = '0;
    queue_pop[picked] = take;
  end

  always_comb begin
    selected = '0;
    for (int term = 0; term < SLICES * QUEUE_DEPTH; term++) begin
      selected = selected | terms[term];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid_q <= 1'b0;
      turn        <= 2'd0;
    end else begin
      if (out_load) begin
        out_valid_q <= any_waiting;
      end
      if (take) begin
        turn <= picked + 2'd1;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_body_q  <= selected;
    out_slice_q <= picked;
  end

  // slice number into id[11:10]
  walk_request_t out_request;

  always_comb begin
    out_request        = '0;
    out_request.id     = {out_slice_q, out_body_q.id};
    out_request.domain = out_body_q.domain;
    out_request.view   = out_body_q.view;
    out_request.root   = out_body_q.root;
    out_request.page   = out_body_q.page;
    out_request.access = out_body_q.access;
  end

  assign walk_req_valid = out_valid_q && output_rst_n;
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

  assign slice_req_credit = credit_q & {SLICES{output_rst_n}};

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

  assign slice_rsp_valid = rsp_valid_q & {SLICES{output_rst_n}};

endmodule
