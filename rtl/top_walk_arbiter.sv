// ============================================================================
// top_walk_arbiter.sv : walk request queues, arbiter and response routing
// ============================================================================

module top_walk_arbiter
  import edasich_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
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
  localparam int BODY_W      = WALK_ID_W + DOMAIN_W + VIEW_W + ROOT_W + PAGE_W + ACCESS_W;

  // ---------------------------------------------------------------------------
  // Walk queues
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]          queue_empty;
  logic [SLICES-1:0]          queue_pop;
  walk_request_t [SLICES-1:0] queue_head;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    walk_request_t incoming;

    assign incoming = WALK_W'(slice_req_data[slice][BODY_W-1:0]);

    fifo #(
      .WIDTH ($bits(walk_request_t)),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .push      (slice_req_valid[slice]),
      .push_data (incoming),
      .pop       (queue_pop[slice]),
      .head_data (queue_head[slice]),
      .empty     (queue_empty[slice]),
      .full      (),
      .count     ()
    );
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------
  logic [1:0]    next_slice;
  logic [1:0]    picked;
  logic          any_waiting;

  always_comb begin
    logic [1:0] slice;

    picked      = next_slice;
    any_waiting = 1'b0;
    for (int step = SLICES - 1; step >= 0; step--) begin
      slice = next_slice + 2'(step);
      if (!queue_empty[slice]) begin
        picked      = slice;
        any_waiting = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // walk_req_ready only enables this register, which sits next to the pins.
  logic          out_valid_q;
  walk_request_t out_data_q;
  logic          out_load;
  logic          take;

  assign out_load = !out_valid_q || walk_req_ready;
  assign take     = out_load && any_waiting;

  always_comb begin
    queue_pop = '0;
    queue_pop[picked] = take;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid_q <= 1'b0;
      next_slice  <= 2'd0;
    end else begin
      if (out_load) begin
        out_valid_q <= any_waiting;
      end
      if (take) begin
        next_slice <= picked + 2'd1;
      end
    end
  end

  // slice number into id[11:10]
  walk_request_t picked_head;
  walk_request_t picked_request;

  assign picked_head    = queue_head[picked];
  assign picked_request = {picked_head.reserved, picked, picked_head.id[WALK_ID_W-3:0], picked_head[BODY_W-WALK_ID_W-1:0]};

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= picked_request;
  end

  assign walk_req_valid = out_valid_q && core_rst_n;
  assign walk_req_data  = out_data_q;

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

  assign slice_req_credit = credit_q & {SLICES{core_rst_n}};

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  // Responses are always accepted once the core is ready, and go to the slice
  // named in id[11:10].
  logic                 rsp_accept;
  logic [SLICES-1:0]    rsp_valid_q;
  walk_response_t       rsp_pin;
  logic [WALK_ID_W-1:0] rsp_id;

  assign walk_rsp_ready = core_ready && core_rst_n;
  assign rsp_accept     = walk_rsp_valid && walk_rsp_ready;

  always_comb begin
    rsp_pin          = walk_rsp_data;
    rsp_pin.reserved = '0;
  end

  assign rsp_id = rsp_pin.id;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid_q <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        rsp_valid_q[slice] <= rsp_accept && (rsp_id[WALK_ID_W-1 -: 2] == 2'(slice));
      end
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
    slice_rsp_data <= rsp_pin;
  end

  assign slice_rsp_valid = rsp_valid_q & {SLICES{core_rst_n}};

endmodule
