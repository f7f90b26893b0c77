// ============================================================================
// top_completion_queue.sv : completion crossbar output and queue of one port
// ============================================================================

module top_completion_queue
  import edasich_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // slice completion outputs
  input  logic [SLICES-1:0]             cpl_valid,
  input  slice_completion_t [SLICES-1:0] cpl_data,
  output logic [SLICES-1:0]             cpl_credit,

  // device pins
  output logic                          dev_cpl_valid,
  output logic [CPL_W-1:0]              dev_cpl_data
);

  localparam int BANK_DEPTH = 2;

  // ---------------------------------------------------------------------------
  // Slice banks
  // ---------------------------------------------------------------------------
  // Completions on a port may return in any order, so the eight places are
  // kept as one two-entry bank per slice, each written by its own slice
  // only. A completion whose bank is empty can go straight to the pin
  // register, which keeps the hit latency at 13 cycles.
  logic [SLICES-1:0]             arriving;
  logic [SLICES-1:0]             bank_push;
  logic [SLICES-1:0]             bank_pop;
  logic [SLICES-1:0]             bank_present;
  completion_t [SLICES-1:0]      bank_head;
  logic [SLICES-1:0]             offer_valid;
  completion_t [SLICES-1:0]      offer;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_bank
    logic [BANK_DEPTH-1:0] filled;

    assign arriving[slice] = cpl_valid[slice] && (cpl_data[slice].port == PORT);

    top_shift_queue #(
      .WIDTH  ($bits(completion_t)),
      .DEPTH  (BANK_DEPTH),
      .WRITES (1)
    ) u_bank (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .write_valid (bank_push[slice]),
      .write_data  (cpl_data[slice].cpl),
      .pop         (bank_pop[slice]),
      .filled      (filled),
      .head_data   (bank_head[slice])
    );

    assign bank_present[slice] = filled[0];
    assign offer_valid[slice]  = filled[0] || arriving[slice];
    assign offer[slice]        = filled[0] ? bank_head[slice] : cpl_data[slice].cpl;
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------
  logic [1:0]        next_slice;
  logic [1:0]        picked;
  logic              any_offer;
  logic [SLICES-1:0] taken;

  always_comb begin
    logic [1:0] slice;

    picked    = next_slice;
    any_offer = 1'b0;
    for (int step = SLICES - 1; step >= 0; step--) begin
      slice = next_slice + 2'(step);
      if (offer_valid[slice]) begin
        picked    = slice;
        any_offer = 1'b1;
      end
    end
  end

  always_comb begin
    taken         = '0;
    taken[picked] = any_offer;
  end

  assign bank_pop  = taken & bank_present;
  assign bank_push = arriving & ~(taken & ~bank_present);

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------
  logic        pin_valid_q;
  completion_t pin_data_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pin_valid_q <= 1'b0;
      next_slice  <= 2'd0;
    end else begin
      pin_valid_q <= any_offer;
      if (any_offer) begin
        next_slice <= picked + 2'd1;
      end
    end
  end

  logic pin_clk;

  clock_gate u_pin_gate (
    .clk         (core_clk),
    .enable      (any_offer),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data_q <= offer[picked];
  end

  assign dev_cpl_valid = pin_valid_q && core_rst_n;
  assign dev_cpl_data  = pin_data_q;

  // ---------------------------------------------------------------------------
  // Credits back to the slices
  // ---------------------------------------------------------------------------
  // A credit returns as its completion moves into the pin register, since
  // the bank place is free from then on.
  logic [SLICES-1:0] credit_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= taken;
    end
  end

  assign cpl_credit = credit_q & {SLICES{core_rst_n}};

endmodule
