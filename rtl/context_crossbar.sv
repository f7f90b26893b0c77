// ============================================================================
// context_crossbar.sv : lane crossbar into the PASID-and-view bank queues
// ============================================================================

module context_crossbar
  import edasich_pkg::*;
  import context_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    turn,

  // places reserved before the device-context read
  input  logic [LANES-1:0]              request,
  input  logic [LANES-1:0][1:0]         request_bank,
  output logic [LANES-1:0]              grant,
  output logic [LANES-1:0][BANKS-1:0][BANK_COUNT_W-1:0] room,

  // device-context results, each into the sub-queue of its lane and bank
  input  logic [LANES-1:0]              result_valid,
  input  logic [LANES-1:0][1:0]         result_bank,
  input  device_result_t [LANES-1:0]    result,

  // queue heads
  output logic [BANKS-1:0]              head_valid,
  output device_result_t [BANKS-1:0]    head,
  input  logic [BANKS-1:0]              pop,
  input  logic [BANKS-1:0]              pop_early,

  output logic                          empty
);

  localparam int SUB_INDEX_W = $clog2(SUB_QUEUE_SIZE);
  localparam int SUB_COUNT_W = $clog2(SUB_QUEUE_SIZE + 1);

  logic [BANKS-1:0][BANK_COUNT_W-1:0]        used;
  logic [BANKS-1:0][BANK_COUNT_W-1:0]        granted;
  logic [BANKS-1:0][BANK_COUNT_W-1:0]        granted_last;
  logic [BANKS-1:0][BANK_COUNT_W-1:0]        occupied;
  logic [BANKS-1:0][BANK_COUNT_W-1:0]        bank_room;
  logic [BANKS-1:0][BANK_COUNT_W-1:0]        free;
  logic [LANES-1:0][1:0]                     rank;
  logic [LANES-1:0]                          lane_ok;

  logic [LANES-1:0][BANKS-1:0][SUB_COUNT_W-1:0] sub_count;
  logic [LANES-1:0][BANKS-1:0][SUB_COUNT_W-1:0] sub_used;
  logic [LANES-1:0][BANKS-1:0]               sub_push;
  logic [LANES-1:0][BANKS-1:0]               sub_pop;
  device_result_t                            sub_entry [BANKS][LANES][SUB_QUEUE_SIZE];
  logic [BANKS-1:0][LANES-1:0][SUB_QUEUE_SIZE-1:0] sub_read;

  logic [1:0]                                turn_last;
  logic [LANES-1:0][1:0]                     write_rank;
  logic [BANKS-1:0][BANK_QUEUE_SIZE-1:0][1:0] order_lane;
  logic [BANKS-1:0][1:0]                     head_lane;

  // --------------------------------------------------------------------------
  // Reservation
  // --------------------------------------------------------------------------

  // Grants are counted into the bank a cycle late, which keeps the adders off
  // the path from the lane registers through the grant. A place read out in
  // this cycle can be granted again at once, unless that read waits for the
  // shared copy port. A lane holds at most SUB_QUEUE_SIZE places of a bank,
  // and the lanes choose between their two oldest requests by the room
  // counted without that read.
  for (genvar b = 0; b < BANKS; b++) begin : g_occupied
    assign occupied[b]  = used[b] + granted_last[b];
    assign bank_room[b] = BANK_COUNT_W'(BANK_QUEUE_SIZE) - occupied[b];
    assign free[b]      = bank_room[b] + BANK_COUNT_W'(pop_early[b]);
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane_room
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [SUB_COUNT_W-1:0] sub_room;

      assign sub_used[k][b] = sub_count[k][b] + SUB_COUNT_W'(result_valid[k] && result_bank[k] == 2'(b));
      assign sub_room       = SUB_COUNT_W'(SUB_QUEUE_SIZE) - sub_used[k][b];

      // the smaller of the two rooms, counted as a thermometer to stay shallow
      always_comb begin
        room[k][b] = '0;
        for (int j = 1; j <= SUB_QUEUE_SIZE; j++) begin
          room[k][b] = room[k][b] + BANK_COUNT_W'(bank_room[b] >= BANK_COUNT_W'(j) && sub_room >= SUB_COUNT_W'(j));
        end
      end
    end

    assign lane_ok[k] = sub_used[k][request_bank[k]] != SUB_COUNT_W'(SUB_QUEUE_SIZE)
                     || (pop_early[request_bank[k]] && head_lane[request_bank[k]] == 2'(k));
  end

  // A lane refused by its own sub-queue still takes its rank, so the bank
  // never grants more than its free places.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      rank[k]  = lane_rank(same_bank(request, request_bank, k), 2'(k), turn);
      grant[k] = request[k] && BANK_COUNT_W'(rank[k]) < free[request_bank[k]] && lane_ok[k];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      granted[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (grant[k] && request_bank[k] == 2'(b)) begin
          granted[b] = granted[b] + 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted_last[b] <= '0;
        used[b]         <= '0;
      end else begin
        granted_last[b] <= granted[b];
        used[b]         <= occupied[b] - BANK_COUNT_W'(pop[b]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sub-queues, one writer each
  // --------------------------------------------------------------------------

  // Each sub-queue is circular, so an entry is written only from its own
  // lane and never moves. The bank head reads one entry of the eight.
  for (genvar k = 0; k < LANES; k++) begin : g_sub_lane
    for (genvar b = 0; b < BANKS; b++) begin : g_sub_bank
      logic [SUB_INDEX_W-1:0] write_pointer;
      logic [SUB_INDEX_W-1:0] read_pointer;

      assign sub_push[k][b] = result_valid[k] && result_bank[k] == 2'(b);
      assign sub_pop[k][b]  = pop[b] && head_lane[b] == 2'(k);

      for (genvar i = 0; i < SUB_QUEUE_SIZE; i++) begin : g_entry
        logic           gated_clk;
        device_result_t held;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (sub_push[k][b] && write_pointer == SUB_INDEX_W'(i)),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          held <= result[k];
        end

        assign sub_entry[b][k][i] = held;
        assign sub_read[b][k][i]  = head_lane[b] == 2'(k) && read_pointer == SUB_INDEX_W'(i);
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          sub_count[k][b] <= '0;
          write_pointer   <= '0;
          read_pointer    <= '0;
        end else begin
          sub_count[k][b] <= sub_count[k][b] + SUB_COUNT_W'(sub_push[k][b]) - SUB_COUNT_W'(sub_pop[k][b]);
          write_pointer   <= write_pointer + SUB_INDEX_W'(sub_push[k][b]);
          read_pointer    <= read_pointer + SUB_INDEX_W'(sub_pop[k][b]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Order of each bank, as lane numbers
  // --------------------------------------------------------------------------

  // Results of one cycle take their places in the order in which they were
  // granted, so the turn of that cycle ranks them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_last <= '0;
    end else begin
      turn_last <= turn;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      write_rank[k] = lane_rank(same_bank(result_valid, result_bank, k), 2'(k), turn_last);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_order
    logic [BANK_COUNT_W-1:0]            base;
    logic [BANK_QUEUE_SIZE-1:0][1:0]    order_next;

    assign base = used[b] - BANK_COUNT_W'(pop[b]);

    always_comb begin
      for (int i = 0; i < BANK_QUEUE_SIZE; i++) begin
        if (pop[b] && i < BANK_QUEUE_SIZE - 1) begin
          order_next[i] = order_lane[b][(i + 1) % BANK_QUEUE_SIZE];
        end else begin
          order_next[i] = order_lane[b][i];
        end
        for (int k = 0; k < LANES; k++) begin
          if (sub_push[k][b] && base + BANK_COUNT_W'(write_rank[k]) == BANK_COUNT_W'(i)) begin
            order_next[i] = 2'(k);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      order_lane[b] <= order_next;
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------
    assign head_lane[b]  = order_lane[b][0];
    assign head_valid[b] = used[b] != '0;

    always_comb begin
      head[b] = '0;
      for (int k = 0; k < LANES; k++) begin
        for (int i = 0; i < SUB_QUEUE_SIZE; i++) begin
          head[b] = head[b] | ({$bits(device_result_t){sub_read[b][k][i]}} & sub_entry[b][k][i]);
        end
      end
    end
  end

  assign empty = (occupied == '0);

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !pop[b] || head_valid[b]);
    assert property (@(posedge clk) disable iff (!rst_n) occupied[b] <= BANK_COUNT_W'(BANK_QUEUE_SIZE));
  end
  for (genvar k = 0; k < LANES; k++) begin : g_sub_check
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assert property (@(posedge clk) disable iff (!rst_n) sub_used[k][b] <= SUB_COUNT_W'(SUB_QUEUE_SIZE));
      assert property (@(posedge clk) disable iff (!rst_n) !sub_pop[k][b] || sub_count[k][b] != '0);
    end
  end

endmodule
