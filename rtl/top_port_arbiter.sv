// ============================================================================
// top_port_arbiter.sv : replay queues, lane arbiters and slot reservations
// ============================================================================

module top_port_arbiter
  import edasich_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  // port input queue heads
  input  logic [PORTS-1:0]           port_valid,
  input  request_t [PORTS-1:0]       port_head,
  output logic [PORTS-1:0]           port_pop,

  // replays from the context partition
  input  logic                       replay_valid,
  input  replay_t                    replay_data,
  output logic [PORTS-1:0]           replay_credit,

  // request lanes into the context partition
  output logic [PORTS-1:0]           lane_valid,
  output lane_request_t [PORTS-1:0]  lane_data,
  input  logic [PORTS-1:0]           lane_credit,

  // replay-slot reservations returned by the context partition
  input  logic [2:0]                 slot_release
);

  localparam int REPLAY_DEPTH = 2;
  localparam int LANE_DEPTH   = 4;

  typedef struct packed {
    request_t           req;
    logic               copy_valid;
    logic [ENTRY_W-1:0] entry;
  } parked_request_t;

  localparam int PARKED_W = $bits(parked_request_t);

  // ---------------------------------------------------------------------------
  // Replay queues
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0]            replay_present;
  parked_request_t [PORTS-1:0] replay_head;
  logic [PORTS-1:0]            replay_grant;
  parked_request_t             replay_incoming;

  assign replay_incoming.req        = replay_data.req;
  assign replay_incoming.copy_valid = replay_data.copy_valid;
  assign replay_incoming.entry      = replay_data.entry;

  for (genvar port = 0; port < PORTS; port++) begin : g_replay
    logic                                  replay_push;
    logic [REPLAY_DEPTH-1:0]               filled;
    logic [REPLAY_DEPTH-1:0]               head_select;
    logic [REPLAY_DEPTH-1:0][PARKED_W-1:0] entries;
    logic [PARKED_W-1:0]                   selected;

    assign replay_push          = replay_valid && (replay_data.port == 2'(port));
    assign replay_present[port] = |filled;

    top_ring_queue #(
      .WIDTH (PARKED_W),
      .DEPTH (REPLAY_DEPTH)
    ) u_replay_queue (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .push      (replay_push),
      .push_data (replay_incoming),
      .pop       (replay_grant[port]),
      .filled    (filled),
      .head      (head_select),
      .entries   (entries)
    );

    always_comb begin
      selected = '0;
      for (int i = 0; i < REPLAY_DEPTH; i++) begin
        selected = selected | (entries[i] & {PARKED_W{head_select[i]}});
      end
    end

    assign replay_head[port] = selected;
  end

  // ---------------------------------------------------------------------------
  // Lane credits
  // ---------------------------------------------------------------------------
  // Each lane's credits are a thermometer (bit k set when more than k remain),
  // so a grant or a returned credit only shifts it by one place.
  logic [PORTS-1:0][LANE_DEPTH-1:0] lane_credits;
  logic [PORTS-1:0]                 lane_open;
  logic [PORTS-1:0]                 lane_grant;

  for (genvar port = 0; port < PORTS; port++) begin : g_lane_credits
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        lane_credits[port] <= '1;
      end else if (lane_credit[port] && !lane_grant[port]) begin
        lane_credits[port] <= {lane_credits[port][LANE_DEPTH-2:0], 1'b1};
      end else if (!lane_credit[port] && lane_grant[port]) begin
        lane_credits[port] <= {1'b0, lane_credits[port][LANE_DEPTH-1:1]};
      end
    end

    assign lane_open[port] = lane_credits[port][0];
  end

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------
  // Replays go first and need no reservation. New requests share the free
  // reservations in rotating order, so no port starves while slots are short.
  // A new request is granted when fewer candidates stand ahead of it in that
  // order than there are free slots.
  logic [PORTS-1:0] candidate;
  logic [PORTS-1:0] new_grant;
  logic [1:0]       first_port;
  logic [1:0]       next_first;
  logic [4:1]       slots_for;
  logic [4:1]       candidates_at_least;
  logic [4:1]       granted_at_least;
  logic [2:0]       new_count;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      replay_grant[port] = replay_present[port] && lane_open[port];
      candidate[port]    = port_valid[port] && !replay_present[port] && lane_open[port];
    end
  end

  // Places in the order are unsigned 2-bit differences from first_port. A
  // size cast of an int expression stays signed and would order ports 2 and
  // 3 before 0 and 1.
  for (genvar port = 0; port < PORTS; port++) begin : g_grant
    logic [PORTS-1:0] ahead;
    logic [2:0]       ahead_count;
    logic [1:0]       port_place;
    logic [1:0]       other_place;

    always_comb begin
      port_place  = 2'(port) - first_port;
      ahead_count = 3'd0;
      for (int other = 0; other < PORTS; other++) begin
        other_place  = 2'(other) - first_port;
        ahead[other] = other_place < port_place;
        ahead_count  = ahead_count + 3'(candidate[other] && ahead[other]);
      end
    end

    assign new_grant[port] = candidate[port] && slots_for[ahead_count + 3'd1];
  end

  // number of grants, as the smaller of candidates and free slots
  assign candidates_at_least[1] = |candidate;
  assign candidates_at_least[2] = (candidate[0] && candidate[1]) || (candidate[0] && candidate[2])
                                  || (candidate[0] && candidate[3]) || (candidate[1] && candidate[2])
                                  || (candidate[1] && candidate[3]) || (candidate[2] && candidate[3]);
  assign candidates_at_least[3] = (candidate[0] && candidate[1] && candidate[2]) || (candidate[0] && candidate[1] && candidate[3])
                                  || (candidate[0] && candidate[2] && candidate[3]) || (candidate[1] && candidate[2] && candidate[3]);
  assign candidates_at_least[4] = &candidate;
  assign granted_at_least       = candidates_at_least & slots_for;

  always_comb begin
    new_count = 3'd0;
    for (int count = 1; count <= 4; count++) begin
      if (granted_at_least[count]) begin
        new_count = 3'(count);
      end
    end
  end

  // The order restarts after the last port granted, so a refused port comes
  // first within three grants. Moving on one port per refused cycle instead
  // lets freed slots that return in a steady rhythm favour one port.
  logic [1:0] step_port;

  always_comb begin
    next_first = first_port;
    step_port  = first_port;
    for (int step = 0; step < PORTS; step++) begin
      step_port = first_port + 2'(step);
      if (new_grant[step_port]) begin
        next_first = step_port + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      first_port <= 2'd0;
    end else if (new_grant != '0) begin
      first_port <= next_first;
    end
  end

  assign lane_grant = replay_grant | new_grant;
  assign port_pop   = new_grant;

  // ---------------------------------------------------------------------------
  // Reservation counter
  // ---------------------------------------------------------------------------
  // slots_for[k] is a flop holding (free_slots >= k), so the grant logic does
  // not wait for the counter compare. The next value is picked from five
  // precomputed differences once the grant count is known.
  logic [SLOT_CNT_W-1:0]      free_slots;
  logic [SLOT_CNT_W-1:0]      slots_base;
  logic [SLOT_CNT_W-1:0]      slots_after [5];
  logic [8:1]                 base_covers;
  logic [4:1]                 slots_for_next;

  // Returned reservations are counted a cycle late, from a flop at the pin,
  // to keep the partition output out of the counter's adder.
  logic [2:0] released_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      released_q <= 3'd0;
    end else begin
      released_q <= slot_release;
    end
  end

  assign slots_base = free_slots + SLOT_CNT_W'(released_q);

  always_comb begin
    for (int count = 0; count <= 4; count++) begin
      slots_after[count] = slots_base - SLOT_CNT_W'(count);
    end
    for (int level = 1; level <= 8; level++) begin
      base_covers[level] = (slots_base >= SLOT_CNT_W'(level));
    end
    for (int level = 1; level <= 4; level++) begin
      slots_for_next[level] = base_covers[4'(new_count) + 4'(level)];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_slots <= SLOT_CNT_W'(REPLAY_SLOTS);
      slots_for  <= '1;
    end else begin
      free_slots <= slots_after[new_count];
      slots_for  <= slots_for_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      assert (free_slots <= SLOT_CNT_W'(REPLAY_SLOTS));
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  for (genvar port = 0; port < PORTS; port++) begin : g_lane
    assign lane_valid[port]           = lane_grant[port];
    assign lane_data[port].req        = replay_present[port] ? replay_head[port].req : port_head[port];
    assign lane_data[port].replay     = replay_present[port];
    assign lane_data[port].copy_valid = replay_present[port] && replay_head[port].copy_valid;
    assign lane_data[port].entry      = replay_present[port] ? replay_head[port].entry : ENTRY_W'(0);
  end

  // ---------------------------------------------------------------------------
  // Replay credits
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0] replay_credit_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      replay_credit_q <= '0;
    end else begin
      replay_credit_q <= replay_grant;
    end
  end

  assign replay_credit = replay_credit_q;

endmodule
