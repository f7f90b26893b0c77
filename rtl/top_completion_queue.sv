// ============================================================================
// top_completion_queue.sv : completion banks and pin register of one port
// ============================================================================

module top_completion_queue
  import edasich_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           output_rst_n,
  input  logic                           scan_en,

  // slice completion outputs
  input  logic [SLICES-1:0]              cpl_valid,
  input  slice_completion_t [SLICES-1:0] cpl_data,
  output logic [SLICES-1:0]              cpl_credit,

  // device pins
  output logic                           dev_cpl_valid,
  output logic [CPL_W-1:0]               dev_cpl_data
);

  localparam int BANK_DEPTH = CPL_QUEUE_DEPTH;

  // ---------------------------------------------------------------------------
  // Slice banks
  // ---------------------------------------------------------------------------
  // Each slice writes only its own bank. A completion that finds its bank
  // empty and wins the pick goes straight to the pin register, which keeps
  // the hit latency at 13 cycles.
  logic [SLICES-1:0]                           arriving;
  logic [SLICES-1:0]                           bank_push;
  logic [SLICES-1:0]                           bank_pop;
  logic [SLICES-1:0]                           bank_present;
  logic [SLICES-1:0]                           offer_valid;
  logic [SLICES-1:0]                           bypass;
  logic [SLICES*(BANK_DEPTH+1)-1:0][CPL_W-1:0] terms;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_bank
    logic [BANK_DEPTH-1:0]            filled;
    logic [BANK_DEPTH-1:0]            head;
    logic [BANK_DEPTH-1:0][CPL_W-1:0] entries;

    assign arriving[slice] = cpl_valid[slice] && (cpl_data[slice].port == PORT);

    top_ring_queue #(
      .WIDTH (CPL_W),
      .DEPTH (BANK_DEPTH)
    ) u_bank (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .push      (bank_push[slice]),
      .push_data (cpl_data[slice].cpl),
      .pop       (bank_pop[slice]),
      .filled    (filled),
      .head      (head),
      .entries   (entries)
    );

    assign bank_present[slice] = |filled;
    assign offer_valid[slice]  = bank_present[slice] || arriving[slice];

    // pin register input: the bank head, or the arriving completion
    for (genvar i = 0; i < BANK_DEPTH; i++) begin : g_term
      assign terms[slice*(BANK_DEPTH+1)+i] = entries[i] & {CPL_W{bank_pop[slice] && head[i]}};
    end

    assign terms[slice*(BANK_DEPTH+1)+BANK_DEPTH] = cpl_data[slice].cpl & {CPL_W{bypass[slice]}};
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------
  logic [1:0]        turn;
  logic [1:0]        picked;
  logic              any_offer;
  logic [SLICES-1:0] taken;

  assign picked    = slice_pick(offer_valid, turn);
  assign any_offer = |offer_valid;

  always_comb begin
    taken         = '0;
    taken[picked] = any_offer;
  end

  assign bank_pop  = taken & bank_present;
  assign bypass    = taken & ~bank_present;
  assign bank_push = arriving & ~bypass;

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------
  logic [CPL_W-1:0] selected;

  always_comb begin
    selected = '0;
    for (int term = 0; term < SLICES * (BANK_DEPTH + 1); term++) begin
      selected = selected | terms[term];
    end
  end

  logic             pin_valid_q;
  logic [CPL_W-1:0] pin_data_q;
  logic             pin_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pin_valid_q <= 1'b0;
      turn        <= 2'd0;
    end else begin
      pin_valid_q <= any_offer;
      if (any_offer) begin
        turn <= picked + 2'd1;
      end
    end
  end

  clock_gate u_pin_gate (
    .clk         (core_clk),
    .enable      (any_offer),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data_q <= selected;
  end

  assign dev_cpl_valid = pin_valid_q && output_rst_n;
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

  assign cpl_credit = credit_q;

endmodule
