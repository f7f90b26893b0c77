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
  output logic [LANES-1:0][BANK_INDEX_W-1:0] grant_slot,
  output logic [BANKS-1:0][BANK_COUNT_W-1:0] room,

  // device-context results written into their places
  input  logic [LANES-1:0]              result_valid,
  input  logic [LANES-1:0][1:0]         result_bank,
  input  logic [LANES-1:0][BANK_INDEX_W-1:0] result_slot,
  input  device_result_t [LANES-1:0]    result,

  // queue heads
  output logic [BANKS-1:0]              head_valid,
  output device_result_t [BANKS-1:0]    head,
  input  logic [BANKS-1:0]              pop,
  input  logic [BANKS-1:0]              pop_early,

  output logic                          empty
);

  device_result_t                            slots      [BANKS][BANK_QUEUE_SIZE];
  device_result_t                            write_data [BANKS][BANK_QUEUE_SIZE];
  logic [BANKS-1:0][BANK_QUEUE_SIZE-1:0]     slot_valid;
  logic [BANKS-1:0][BANK_QUEUE_SIZE-1:0]     write;
  logic [BANKS-1:0][BANK_INDEX_W-1:0]        head_pointer;
  logic [BANKS-1:0][BANK_INDEX_W-1:0]        alloc_pointer;
  logic [BANKS-1:0][BANK_COUNT_W-1:0]        used;
  logic [BANKS-1:0][BANK_COUNT_W-1:0]        granted;
  logic [BANKS-1:0][BANK_COUNT_W-1:0]        granted_last;
  logic [BANKS-1:0][BANK_COUNT_W-1:0]        occupied;
  logic [BANKS-1:0][BANK_INDEX_W-1:0]        tail;
  logic [BANKS-1:0][BANK_COUNT_W-1:0]        free;
  logic [LANES-1:0][1:0]                     rank;

  // --------------------------------------------------------------------------
  // Reservation
  // --------------------------------------------------------------------------

  // Grants are counted into the pointers a cycle late, which keeps the adders
  // off the path from the lane registers through the grant. A place read out
  // in this cycle can be granted again at once, unless that read waits for
  // the shared copy port. The lanes choose between their two oldest requests
  // by the room counted without that read.
  for (genvar b = 0; b < BANKS; b++) begin : g_occupied
    assign occupied[b] = used[b] + granted_last[b];
    assign tail[b]     = alloc_pointer[b] + BANK_INDEX_W'(granted_last[b]);
    assign room[b]     = BANK_COUNT_W'(BANK_QUEUE_SIZE) - occupied[b];
    assign free[b]     = room[b] + BANK_COUNT_W'(pop_early[b]);
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [LANES-1:0] same;
      for (int j = 0; j < LANES; j++) begin
        same[j] = request[j] && request_bank[j] == request_bank[k];
      end
      rank[k]       = lane_rank(same, 2'(k), turn);
      grant[k]      = request[k] && BANK_COUNT_W'(rank[k]) < free[request_bank[k]];
      grant_slot[k] = tail[request_bank[k]] + BANK_INDEX_W'(rank[k]);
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

  for (genvar b = 0; b < BANKS; b++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted_last[b]  <= '0;
        alloc_pointer[b] <= '0;
        head_pointer[b]  <= '0;
        used[b]          <= '0;
      end else begin
        granted_last[b]  <= granted[b];
        alloc_pointer[b] <= tail[b];
        head_pointer[b]  <= head_pointer[b] + BANK_INDEX_W'(pop[b]);
        used[b]          <= occupied[b] - BANK_COUNT_W'(pop[b]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue writes, up to four a cycle
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    for (genvar s = 0; s < BANK_QUEUE_SIZE; s++) begin : g_slot
      // At most one lane writes a place, so the lanes' data are ORed under
      // their selects instead of passing a priority chain.
      logic [LANES-1:0] take;

      always_comb begin
        write_data[b][s] = '0;
        for (int k = 0; k < LANES; k++) begin
          take[k]          = result_valid[k] && result_bank[k] == 2'(b) && result_slot[k] == BANK_INDEX_W'(s);
          write_data[b][s] = write_data[b][s] | ({$bits(device_result_t){take[k]}} & result[k]);
        end
      end

      assign write[b][s] = take != '0;

      device_result_t held;
      logic           gated_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write[b][s]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        held <= write_data[b][s];
      end

      assign slots[b][s] = held;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_valid[b][s] <= 1'b0;
        end else if (write[b][s]) begin
          slot_valid[b][s] <= 1'b1;
        end else if (pop[b] && head_pointer[b] == BANK_INDEX_W'(s)) begin
          slot_valid[b][s] <= 1'b0;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------
    always_comb begin
      head[b] = '0;
      for (int s = 0; s < BANK_QUEUE_SIZE; s++) begin
        head[b] = head[b] | ({$bits(device_result_t){head_pointer[b] == BANK_INDEX_W'(s)}} & slots[b][s]);
      end
    end

    assign head_valid[b] = slot_valid[b][head_pointer[b]];
  end

  assign empty = (occupied == '0);

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !pop[b] || head_valid[b]);
    assert property (@(posedge clk) disable iff (!rst_n) occupied[b] <= BANK_COUNT_W'(BANK_QUEUE_SIZE));
  end

endmodule
