// ============================================================================
// context_park_queue.sv : four-entry queue of misses for the miss table
// ============================================================================

module context_park_queue
  import edasich_pkg::*;
  import context_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 turn,

  input  logic [LANES-1:0]           request,
  input  miss_item_t [LANES-1:0]     item,
  output logic [LANES-1:0]           grant,

  output logic                       head_valid,
  output miss_item_t                 head,
  input  logic                       pop,

  output logic                       room,
  output logic                       empty
);

  miss_item_t [PARK_QUEUE_SIZE-1:0]  entries;
  logic [1:0]                        head_pointer;
  logic [1:0]                        tail_pointer;
  logic [1:0]                        tail;
  logic [2:0]                        count;
  logic [2:0]                        occupied;
  logic [2:0]                        free;
  logic [LANES-1:0][1:0]             rank;
  logic [2:0]                        pushed;
  logic [2:0]                        pushed_last;

  // --------------------------------------------------------------------------
  // Places for up to four misses a cycle
  // --------------------------------------------------------------------------

  // pushes are counted a cycle late to keep the adders off the grant path
  assign occupied = count + pushed_last;
  assign tail     = tail_pointer + pushed_last[1:0];
  assign free     = 3'(PARK_QUEUE_SIZE) - occupied;
  assign room     = free != '0;

  always_comb begin
    pushed = '0;
    for (int k = 0; k < LANES; k++) begin
      rank[k]  = lane_rank(request, 2'(k), turn);
      grant[k] = request[k] && 3'(rank[k]) < free;
      pushed   = pushed + 3'(grant[k]);
    end
  end

  for (genvar e = 0; e < PARK_QUEUE_SIZE; e++) begin : g_entry
    logic [LANES-1:0] take;
    logic             write;
    miss_item_t       write_data;
    miss_item_t       held;

    // one lane at most writes an entry, so no priority is needed
    always_comb begin
      write_data = '0;
      for (int k = 0; k < LANES; k++) begin
        take[k]    = grant[k] && tail + rank[k] == 2'(e);
        write_data = write_data | ({$bits(miss_item_t){take[k]}} & item[k]);
      end
    end

    assign write = take != '0;

    // the grants arrive late in the cycle, so the entry loads through an
    // enable multiplexer rather than a clock gate
    always_ff @(posedge clk) begin
      if (write) begin
        held <= write_data;
      end
    end

    assign entries[e] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      count        <= '0;
      pushed_last  <= '0;
    end else begin
      head_pointer <= head_pointer + 2'(pop);
      tail_pointer <= tail;
      count        <= occupied - 3'(pop);
      pushed_last  <= pushed;
    end
  end

  // --------------------------------------------------------------------------
  // Head to the miss table
  // --------------------------------------------------------------------------
  assign head_valid = (occupied != '0);
  assign empty      = (occupied == '0);

  always_comb begin
    head = '0;
    for (int e = 0; e < PARK_QUEUE_SIZE; e++) begin
      head = head | ({$bits(miss_item_t){head_pointer == 2'(e)}} & entries[e]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);

endmodule
