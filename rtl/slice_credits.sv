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

  localparam int COMPLETION_CREDITS = 2;

  logic [3:0] entries;
  logic [4:0] places;
  logic [1:0] credits [PORTS];
  logic [3:0] cpl_credit_q;

  // --------------------------------------------------------------------------
  // Walk entries and waiting places
  // --------------------------------------------------------------------------
  // A lookup reserves one of each. A hit returns both, a merge returns the
  // entry, and the walk queue returns them as its requests leave.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= 4'(WALK_ENTRIES);
      places  <= 5'(PLACES);
    end else begin
      entries <= entries - 4'(lookup_issued) + 4'(lookup_hit) + 4'(miss_merged) + 4'(entry_freed);
      places  <= places - 5'(lookup_issued) + 5'(lookup_hit) + 5'(place_freed);
    end
  end

  assign entry_available = (entries != '0);
  assign place_available = (places != '0);

  // --------------------------------------------------------------------------
  // Completion credits
  // --------------------------------------------------------------------------
  // A miss gives its credit back, and each waiting request takes a fresh one
  // when it completes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_credit_q <= '0;
    end else begin
      cpl_credit_q <= cpl_credit;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[port] <= 2'(COMPLETION_CREDITS);
      end else begin
        credits[port] <= credits[port]
                       - 2'(credit_used & (credit_port == 2'(port)))
                       + 2'(cpl_credit_q[port])
                       + 2'(lookup_miss & (miss_port == 2'(port)));
      end
    end

    assign credit_available[port] = (credits[port] != '0);

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (credits[port] <= 2'(COMPLETION_CREDITS));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (entries <= 4'(WALK_ENTRIES));
      assert (places <= 5'(PLACES));
    end
  end

endmodule
