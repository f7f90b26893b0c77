// ============================================================================
// top_shift_queue.sv : shifting queue taking several writes a cycle
// ============================================================================

module top_shift_queue #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 4,
  parameter int WRITES = 1,
  localparam int RANK_W = (WRITES > 1) ? $clog2(WRITES) : 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [WRITES-1:0]            write_valid,
  input  logic [WRITES-1:0][WIDTH-1:0] write_data,
  input  logic                         pop,
  output logic [DEPTH-1:0]             filled,
  output logic [WIDTH-1:0]             head_data
);

  // The head always sits in entry 0, so the queue output comes straight from
  // a flop. Entry i holds an item exactly when filled[i] is set (thermometer).
  // The user must never write more than the free entries.

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [DEPTH:0]          count_is;
  logic [WRITES-1:0][RANK_W-1:0] rank;
  logic [WRITES-1:0]       ordered_valid;
  logic [WRITES-1:0][WIDTH-1:0] ordered_data;
  logic [DEPTH-1:0]        filled_next;
  logic [DEPTH-1:0]        load;
  logic [WIDTH-1:0]        entry_next [DEPTH];

  // ---------------------------------------------------------------------------
  // Occupancy as one-hot count
  // ---------------------------------------------------------------------------
  assign count_is[0]     = !filled[0];
  assign count_is[DEPTH] = filled[DEPTH-1];

  for (genvar c = 1; c < DEPTH; c++) begin : g_count
    assign count_is[c] = filled[c-1] && !filled[c];
  end

  // ---------------------------------------------------------------------------
  // Writes of this cycle in index order
  // ---------------------------------------------------------------------------
  always_comb begin
    logic [RANK_W-1:0] preceding;

    preceding = '0;
    for (int j = 0; j < WRITES; j++) begin
      rank[j] = preceding;
      preceding  = preceding + RANK_W'(write_valid[j]);
    end
  end

  always_comb begin
    for (int r = 0; r < WRITES; r++) begin
      ordered_valid[r] = 1'b0;
      ordered_data[r]  = '0;
      for (int j = 0; j < WRITES; j++) begin
        if (write_valid[j] && (rank[j] == RANK_W'(r))) begin
          ordered_valid[r] = 1'b1;
          ordered_data[r]  = ordered_data[r] | write_data[j];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next state of each entry
  // ---------------------------------------------------------------------------
  // Without a pop, write r lands in entry (count + r); with a pop, every item
  // moves down one place and write r lands in entry (count - 1 + r).
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic             held_valid;
      logic [WIDTH-1:0] held_data;
      logic             shifted_valid;
      logic [WIDTH-1:0] shifted_data;

      held_valid = filled[i];
      held_data  = entries[i];
      if (!filled[i]) begin
        held_data = '0;
        for (int r = 0; r < WRITES; r++) begin
          if (i - r >= 0) begin
            if (count_is[i-r] && ordered_valid[r]) begin
              held_valid = 1'b1;
              held_data  = held_data | ordered_data[r];
            end
          end
        end
      end

      shifted_valid = 1'b0;
      shifted_data  = '0;
      if ((i + 1 < DEPTH) && filled[(i+1) % DEPTH]) begin
        shifted_valid = 1'b1;
        shifted_data  = entries[(i+1) % DEPTH];
      end else begin
        for (int r = 0; r < WRITES; r++) begin
          if ((i + 1 - r >= 1) && (i + 1 - r <= DEPTH)) begin
            if (count_is[i+1-r] && ordered_valid[r]) begin
              shifted_valid = 1'b1;
              shifted_data  = shifted_data | ordered_data[r];
            end
          end
        end
      end

      filled_next[i] = pop ? shifted_valid : held_valid;
      entry_next[i]  = pop ? shifted_data : held_data;
      load[i]        = pop || !filled[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i]) begin
        entries[i] <= entry_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= filled_next;
    end
  end

  assign head_data = entries[0];

endmodule
