// ============================================================================
// slice_credits.sv : admission reservations and completion credits
// ============================================================================

module slice_credits
  import edasich_pkg::*;
  import slice_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // completion credits from the top, one per port
  input  logic [3:0] cpl_credit,

  // taken at issue
  input  logic       lookup_issued,
  input  logic       credit_used,
  input  logic [1:0] credit_port,

  // returned after compare
  input  logic       lookup_hit,
  input  logic       lookup_miss,
  input  logic [1:0] miss_port,
  input  logic       miss_merged,

  // returned by the walk queue
  input  logic       entry_freed,
  input  logic       place_freed,

  output logic       entry_available,
  output logic       place_available,
  output logic [3:0] credit_available
);


  logic [3:0] entries;
  logic [4:0] places;
  logic [2:0] credits       [PORTS];
  logic [3:0] cpl_credit_q;

  logic       hit_q;
  logic       merged_q;
  logic       entry_freed_q;
  logic       place_freed_q;
  logic [3:0] miss_returned_q;
  logic [3:0] entries_returned;
  logic [4:0] places_returned;

  // --------------------------------------------------------------------------
  // Returns
  // --------------------------------------------------------------------------
  // Returns are counted a cycle late, which only delays an admission, so the
  // paths from the compare and the walk queue end at these flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q           <= 1'b0;
      merged_q        <= 1'b0;
      entry_freed_q   <= 1'b0;
      place_freed_q   <= 1'b0;
      miss_returned_q <= '0;
      cpl_credit_q    <= '0;
    end else begin
      hit_q           <= lookup_hit;
      merged_q        <= miss_merged;
      entry_freed_q   <= entry_freed;
      place_freed_q   <= place_freed;
      miss_returned_q <= {4{lookup_miss}} & (4'b0001 << miss_port);
      cpl_credit_q    <= cpl_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Walk entries and waiting places
  // --------------------------------------------------------------------------
  // A lookup reserves one of each. A hit returns both, a merge returns the
  // entry, and the walk queue returns them as its requests leave.
  assign entries_returned = entries + 4'(hit_q) + 4'(merged_q) + 4'(entry_freed_q);
  assign places_returned  = places + 5'(hit_q) + 5'(place_freed_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= 4'(WALK_ENTRIES);
      places  <= 5'(PLACES);
    end else if (lookup_issued) begin
      entries <= entries_returned - 1'b1;
      places  <= places_returned - 1'b1;
    end else begin
      entries <= entries_returned;
      places  <= places_returned;
    end
  end

  // The flags are registered with the counters: each is the next count
  // being above zero, chosen by the late admission signal.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_available <= 1'b1;
      place_available <= 1'b1;
    end else if (lookup_issued) begin
      entry_available <= (entries_returned > 4'd1);
      place_available <= (places_returned > 5'd1);
    end else begin
      entry_available <= (entries_returned != '0);
      place_available <= (places_returned != '0);
    end
  end

  // --------------------------------------------------------------------------
  // Completion credits
  // --------------------------------------------------------------------------
  // A miss gives its credit back, and each waiting request takes a fresh one
  // when it completes.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [2:0] returned;

    assign returned = credits[port] + 3'(cpl_credit_q[port]) + 3'(miss_returned_q[port]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[port]          <= 3'(CPL_QUEUE_DEPTH);
        credit_available[port] <= 1'b1;
      end else if (credit_used & (credit_port == 2'(port))) begin
        credits[port]          <= returned - 1'b1;
        credit_available[port] <= (returned > 3'd1);
      end else begin
        credits[port]          <= returned;
        credit_available[port] <= (returned != '0);
      end
    end

    always @(posedge clk) begin
      if (rst_n) begin
        assert (credits[port] <= 3'(CPL_QUEUE_DEPTH));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (entries <= 4'(WALK_ENTRIES));
      assert (places <= 5'(PLACES));
    end
  end

endmodule
