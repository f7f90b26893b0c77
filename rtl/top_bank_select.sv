// ============================================================================
// top_bank_select.sv : slice banks, round-robin pick and output register
// ============================================================================

module top_bank_select
  import edasich_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // slice banks
  input  logic [SLICES-1:0]            push,
  input  logic [SLICES-1:0][WIDTH-1:0] push_data,
  output logic [SLICES-1:0]            full,
  output logic [SLICES-1:0]            pop,

  // output register
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data,
  output logic [1:0]                   out_bank
);

  // ---------------------------------------------------------------------------
  // Slice banks
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                  present;
  logic [SLICES*DEPTH-1:0][WIDTH-1:0] terms;
  logic [1:0]                         picked;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_bank
    logic [DEPTH-1:0]            filled;
    logic [DEPTH-1:0]            head;
    logic [DEPTH-1:0][WIDTH-1:0] entries;

    top_ring_queue #(
      .WIDTH (WIDTH),
      .DEPTH (DEPTH)
    ) u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (push[slice]),
      .push_data (push_data[slice]),
      .pop       (pop[slice]),
      .filled    (filled),
      .head      (head),
      .entries   (entries)
    );

    assign present[slice] = |filled;
    assign full[slice]    = &filled;

    for (genvar i = 0; i < DEPTH; i++) begin : g_term
      assign terms[slice*DEPTH+i] = entries[i] & {WIDTH{(picked == 2'(slice)) && head[i]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin pick
  // ---------------------------------------------------------------------------
  logic [1:0] turn;
  logic       any_waiting;

  assign picked      = slice_pick(present, turn);
  assign any_waiting = |present;

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic [1:0]       out_bank_q;
  logic             out_load;
  logic             take;
  logic [WIDTH-1:0] selected;
  logic             out_clk;

  assign out_load = !out_valid_q || out_ready;
  assign take     = out_load && any_waiting;

  always_comb begin
    pop         = '0;
    pop[picked] = take;
  end

  always_comb begin
    selected = '0;
    for (int term = 0; term < SLICES * DEPTH; term++) begin
      selected = selected | terms[term];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      turn        <= 2'd0;
    end else begin
      if (out_load) begin
        out_valid_q <= any_waiting;
      end
      if (take) begin
        turn <= picked + 2'd1;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= selected;
    out_bank_q <= picked;
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;
  assign out_bank  = out_bank_q;

endmodule
