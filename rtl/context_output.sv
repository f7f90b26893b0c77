// ============================================================================
// context_output.sv : output lanes, slice credits and markers
// ============================================================================

module context_output
  import edasich_pkg::*;
  import context_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // from the PASID-and-view banks
  input  logic [LANES-1:0]               issue,
  output logic [LANES-1:0]               out_space,
  input  logic [LANES-1:0]               result_valid,
  input  output_item_t [LANES-1:0]       result,

  // to the slice queues at the top
  output logic [LANES-1:0]               out_valid,
  output context_output_t [LANES-1:0]    out_data,
  input  logic [15:0]                    slice_credit,
  output logic [2:0]                     slot_release,

  // misses into the park queue
  input  logic                           park_room,
  output logic [LANES-1:0]               park_request,
  output miss_item_t [LANES-1:0]         park_item,
  input  logic [LANES-1:0]               park_grant,

  // replays of entries past edge 6 and requests of the age order done,
  // reported to the miss table a cycle later
  output logic [LANES-1:0]               left_valid,
  output logic [LANES-1:0]               left_missed,
  output logic [LANES-1:0]               left_kind,
  output logic [LANES-1:0][ENTRY_W-1:0]  left_entry,
  output logic [LANES-1:0]               done_aged,
  output logic [LANES-1:0][SLOT_W-1:0]   done_place,

  // invalidation markers
  input  logic                           marker_request,
  input  logic [1:0]                     marker_lane,
  output logic                           marker_sent,

  output logic                           empty
);

  logic [15:0]                           credit_in;
  logic [15:0][1:0]                      credits;
  logic [15:0][1:0]                      available;
  logic [15:0]                           taken;
  logic [15:0]                           taken_last;
  logic [LANES-1:0][1:0]                 reserved;
  logic [LANES-1:0][1:0]                 queue_count;
  logic [LANES-1:0][SLICES-1:0]         credit_ready;
  logic [LANES-1:0]                      candidate_valid;
  output_item_t [LANES-1:0]              candidate;
  logic [LANES-1:0]                      slice_request;
  logic [LANES-1:0]                      slice_grant;
  logic [LANES-1:0]                      dispatch;
  logic                                  marker_ready;
  logic [2:0]                            sent;

  // --------------------------------------------------------------------------
  // Lane queues
  // --------------------------------------------------------------------------

  // Each lane offers its two oldest items. The second leaves first when the
  // oldest has no credit for its slice, or no park-queue place for a miss,
  // and the second has one.
  for (genvar b = 0; b < LANES; b++) begin : g_lane
    output_item_t                       place [OUT_QUEUE_SIZE];
    // only the two oldest places are read here
    /* verilator lint_off UNUSEDSIGNAL */
    logic [OUT_QUEUE_SIZE-1:0][1:0]     order;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]                         free_place;
    output_item_t                       oldest;
    output_item_t                       second;
    logic                               oldest_ready;
    logic                               second_ready;
    logic                               take_second;
    logic [1:0]                         kept;

    // Items stay in their places, and a list of place numbers in age order
    // moves instead.
    always_comb begin
      oldest = '0;
      second = '0;
      for (int e = 0; e < OUT_QUEUE_SIZE; e++) begin
        oldest = oldest | ({$bits(output_item_t){order[0] == 2'(e)}} & place[e]);
        second = second | ({$bits(output_item_t){order[1] == 2'(e)}} & place[e]);
      end
    end

    assign oldest_ready = oldest.miss ? park_room : credit_ready[b][oldest.slice];
    assign second_ready = second.miss ? park_room : credit_ready[b][second.slice];
    assign take_second  = queue_count[b] >= 2'd2 && !oldest_ready && second_ready;

    // The control fields take the short way through the oldest and second.
    always_comb begin
      candidate[b] = '0;
      for (int e = 0; e < OUT_QUEUE_SIZE; e++) begin
        logic picked;
        picked       = take_second ? order[1] == 2'(e) : order[0] == 2'(e);
        candidate[b] = candidate[b] | ({$bits(output_item_t){picked}} & place[e]);
      end
      candidate[b].miss  = take_second ? second.miss : oldest.miss;
      candidate[b].slice = take_second ? second.slice : oldest.slice;
    end

    assign candidate_valid[b] = queue_count[b] != '0;
    assign slice_request[b]   = candidate_valid[b] && !candidate[b].miss;
    assign park_request[b]    = candidate_valid[b] && candidate[b].miss;
    assign dispatch[b]        = slice_grant[b] || park_grant[b];
    assign out_space[b]       = reserved[b] < 2'(OUT_QUEUE_SIZE);
    assign kept               = queue_count[b] - 2'(dispatch[b]);

    context_place_order #(
      .SIZE (OUT_QUEUE_SIZE)
    ) u_order (
      .clk        (clk),
      .rst_n      (rst_n),
      .remove     (dispatch[b]),
      .second     (take_second),
      .kept       (kept),
      .order      (order),
      .free_place (free_place)
    );

    // The place is chosen in the cycle of the result, too late for a clock
    // gate, which the tree clocks well ahead of its registers.
    for (genvar e = 0; e < OUT_QUEUE_SIZE; e++) begin : g_place
      output_item_t held;

      always_ff @(posedge clk) begin
        if (result_valid[b] && free_place == 2'(e)) begin
          held <= result[b];
        end
      end

      assign place[e] = held;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[b] <= '0;
      end else begin
        queue_count[b] <= kept + 2'(result_valid[b]);
      end
    end

    assign park_item[b].kind = candidate[b].kind;
    assign park_item[b].item = candidate[b].item;
    assign park_item[b].fpd  = candidate[b].fpd;
    assign park_item[b].dir  = candidate[b].root[DIR_W-1:0];
  end

  // The lane queue register is the compare stage. Places are counted from the
  // PASID-and-view read to the dispatch, so the queue never overflows and
  // nothing behind the SRAM has to stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      for (int b = 0; b < LANES; b++) begin
        reserved[b] <= reserved[b] + 2'(issue[b]) - 2'(dispatch[b]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice credits
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= slice_credit;
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      available[c] = credits[c] + 2'(credit_in[c]) - 2'(taken_last[c]);
      credit_ready[c / 4][c % 4] = available[c] != '0;
    end
  end

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      slice_grant[b] = slice_request[b] && credit_ready[b][candidate[b].slice];
    end
  end

  assign marker_ready = marker_request && (&credit_ready[marker_lane]);
  assign marker_sent  = marker_ready;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      taken[c] = (slice_grant[c / 4] && candidate[c / 4].slice == 2'(c % 4)) || (marker_ready && marker_lane == 2'(c / 4));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits    <= {16{2'(SLICE_QUEUE_DEPTH)}};
      taken_last <= '0;
    end else begin
      credits    <= available;
      taken_last <= taken;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      for (int b = 0; b < LANES; b++) begin
        out_valid[b] <= slice_grant[b] || (marker_ready && marker_lane == 2'(b));
      end
    end
  end

  for (genvar b = 0; b < LANES; b++) begin : g_out
    context_output_t request;
    context_output_t marker;
    context_output_t held;
    logic            marker_here;

    always_comb begin
      request             = '0;
      request.slice       = candidate[b].slice;
      request.body.port   = candidate[b].item.port;
      request.body.req    = candidate[b].item.req;
      request.body.status = candidate[b].status;
      request.body.fpd    = candidate[b].fpd;
      request.body.domain = candidate[b].domain;
      request.body.root   = candidate[b].root;
      marker              = '0;
      marker.body.marker  = 1'b1;
      marker.body.port    = 2'(b);
    end

    assign marker_here = marker_ready && marker_lane == 2'(b);

    always_ff @(posedge clk) begin
      if (slice_grant[b]) begin
        held <= request;
      end else if (marker_here) begin
        held <= marker;
      end
    end

    assign out_data[b] = held;
  end

  always_comb begin
    sent = '0;
    for (int b = 0; b < LANES; b++) begin
      sent = sent + 3'(slice_grant[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release <= '0;
    end else begin
      slot_release <= sent;
    end
  end

  // --------------------------------------------------------------------------
  // Replays that left
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < LANES; b++) begin : g_left
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        left_valid[b] <= 1'b0;
        done_aged[b]  <= 1'b0;
      end else begin
        left_valid[b] <= dispatch[b] && candidate[b].item.replay && candidate[b].item.entry != NO_ENTRY;
        done_aged[b]  <= slice_grant[b] && candidate[b].item.age.aged;
      end
    end

    always_ff @(posedge clk) begin
      if (dispatch[b]) begin
        left_missed[b] <= park_grant[b];
        left_kind[b]   <= candidate[b].kind;
        left_entry[b]  <= candidate[b].item.entry;
        done_place[b]  <= candidate[b].item.age.place;
      end
    end
  end

  assign empty = (reserved == '0);

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !marker_request || candidate_valid == '0);
  for (genvar b = 0; b < LANES; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) queue_count[b] <= reserved[b]);
    assert property (@(posedge clk) disable iff (!rst_n) !(slice_grant[b] && park_grant[b]));
  end
  for (genvar c = 0; c < 16; c++) begin : g_credit
    assert property (@(posedge clk) disable iff (!rst_n) available[c] <= 2'd2);
  end

endmodule
