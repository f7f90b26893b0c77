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
  input  logic                         scan_en,
  input  logic [WRITES-1:0]            write_valid,
  input  logic [WRITES-1:0][WIDTH-1:0] write_data,
  input  logic                         pop,
  output logic [DEPTH-1:0]             filled,
  output logic [WIDTH-1:0]             head_data
);

  // The head sits in entry 0, so the output comes straight from a flop, and
  // filled is a thermometer of the occupied entries. Writes beyond the free
  // entries are lost, so every user bounds them by credits or a room check.

  logic [WIDTH-1:0]              entries [DEPTH];
  logic [DEPTH:0]                count_is;
  logic [WRITES-1:0][RANK_W-1:0] rank;
  logic [WRITES*DEPTH-1:0]       lands;
  logic [DEPTH-1:0]              filled_next;
  logic [DEPTH-1:0]              load;
  logic [WIDTH-1:0]              entry_next [DEPTH];

  // ---------------------------------------------------------------------------
  // Occupancy as one-hot count
  // ---------------------------------------------------------------------------
  assign count_is[0]     = !filled[0];
  assign count_is[DEPTH] = filled[DEPTH-1];

  for (genvar c = 1; c < DEPTH; c++) begin : g_count
    assign count_is[c] = filled[c-1] && !filled[c];
  end

  // ---------------------------------------------------------------------------
  // Entry taken by each write
  // ---------------------------------------------------------------------------
  // Writes are packed in index order behind the last item, in entry
  // (count + rank) without a pop and (count - 1 + rank) with one. Bit
  // (j * DEPTH + i) of lands is set when write j lands in entry i.
  always_comb begin
    logic [RANK_W-1:0] preceding;

    preceding = '0;
    for (int j = 0; j < WRITES; j++) begin
      rank[j]   = preceding;
      preceding = preceding + RANK_W'(write_valid[j]);
    end
  end

  always_comb begin
    lands = '0;
    for (int j = 0; j < WRITES; j++) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int r = 0; r < WRITES; r++) begin
          if (rank[j] == RANK_W'(r)) begin
            if (!pop && (i - r >= 0)) begin
              lands[j*DEPTH+i] = write_valid[j] && count_is[i-r];
            end
            if (pop && (i + 1 - r >= 1) && (i + 1 - r <= DEPTH)) begin
              lands[j*DEPTH+i] = write_valid[j] && count_is[i+1-r];
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next state of each entry
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i]  = '0;
      filled_next[i] = pop ? 1'b0 : filled[i];
      if (pop && (i + 1 < DEPTH) && filled[(i+1) % DEPTH]) begin
        entry_next[i]  = entries[(i+1) % DEPTH];
        filled_next[i] = 1'b1;
      end
      for (int j = 0; j < WRITES; j++) begin
        if (lands[j*DEPTH+i]) begin
          entry_next[i]  = entry_next[i] | write_data[j];
          filled_next[i] = 1'b1;
        end
      end
      load[i] = pop || (!filled[i] && (|write_valid));
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  // An entry's gate opens on a pop, or on a write while the entry is empty.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= entry_next[i];
    end

    assign entries[i] = entry_q;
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
