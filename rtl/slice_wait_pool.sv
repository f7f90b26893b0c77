// ============================================================================
// slice_wait_pool.sv : shared places of the walk waiting lists
// ============================================================================

module slice_wait_pool
  import edasich_pkg::*;
  import slice_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // append a request in the lowest free place
  output logic [PLACE_IDX_W-1:0] free_place,
  input  logic                   append,
  input  waiter_t                append_waiter,

  // link the new place behind a list tail
  input  logic [PLACES-1:0]      link,

  // return a place once its request has left
  input  logic                   retire,
  input  logic [PLACE_IDX_W-1:0] retire_place,

  // list head and its successor
  input  logic [PLACE_IDX_W-1:0] read_place,
  output waiter_t                read_waiter,
  output logic [PLACE_IDX_W-1:0] read_next,
  output logic [1:0]             read_next_port
);

  waiter_t [PLACES-1:0]   waiters;
  logic [PLACE_IDX_W-1:0] next      [PLACES];
  logic [PLACES-1:0]      free;
  logic [PLACES-1:0]      place_clock;

  // --------------------------------------------------------------------------
  // Free places
  // --------------------------------------------------------------------------
  always_comb begin
    free_place = '0;
    for (int place = PLACES - 1; place >= 0; place--) begin
      if (free[place]) begin
        free_place = PLACE_IDX_W'(place);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '1;
    end else begin
      for (int place = 0; place < PLACES; place++) begin
        if (retire && (retire_place == PLACE_IDX_W'(place))) begin
          free[place] <= 1'b1;
        end else if (append && (free_place == PLACE_IDX_W'(place))) begin
          free[place] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request storage, one clock gate per place
  // --------------------------------------------------------------------------
  for (genvar place = 0; place < PLACES; place++) begin : g_place
    clock_gate u_gate (
      .clk         (clk),
      .enable      (append & (free_place == PLACE_IDX_W'(place))),
      .test_enable (scan_en),
      .gated_clk   (place_clock[place])
    );

    waiter_t place_waiter;

    always_ff @(posedge place_clock[place]) begin
      place_waiter <= append_waiter;
    end

    assign waiters[place] = place_waiter;
  end

  // --------------------------------------------------------------------------
  // Links
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int place = 0; place < PLACES; place++) begin
      if (link[place]) begin
        next[place] <= free_place;
      end
    end
  end

  assign read_waiter    = waiters[read_place];
  assign read_next      = next[read_place];
  assign read_next_port = waiters[read_next].port;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(append && !free[free_place]));
      assert (!(retire && free[retire_place]));
    end
  end

endmodule
