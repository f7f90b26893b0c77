// ============================================================================
// context_copy_port.sv : shared read port of the kept miss-table copies
// ============================================================================

module context_copy_port
  import edasich_pkg::*;
  import context_pkg::*;
#(
  parameter int DEPTH = 20
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [1:0]                     turn,

  // bank queue heads that may need a copy and could be read this cycle
  input  logic [BANKS-1:0]               request,
  input  logic [BANKS-1:0][ENTRY_W-1:0]  request_entry,
  output logic [BANKS-1:0]               grant,

  // kept copies of the miss table
  input  logic [DEPTH-1:0]               copy_ok,
  input  logic [DEPTH-1:0]               pasid_kind,
  input  device_copy_t [DEPTH-1:0]       device_copies,
  input  pasid_copy_t [DEPTH-1:0]        pasid_copies,

  // the copy of the head read in the previous cycle, beside its SRAM read
  output logic [BANKS-1:0]               holder,
  output logic                           device_usable,
  output device_copy_t                   device_copy,
  output logic                           pasid_usable,
  output pasid_copy_t                    pasid_copy
);

  logic                                  active;
  logic [1:0]                            bank;
  logic [ENTRY_W-1:0]                    entry;
  logic [1:0]                            winner;

  // --------------------------------------------------------------------------
  // One replay a cycle
  // --------------------------------------------------------------------------

  // Replays with a copy leave the replay channel one a cycle, so one read
  // port keeps up with them. A head that loses waits in its bank queue,
  // before its SRAM read.
  always_comb begin
    grant  = '0;
    winner = '0;
    for (int i = BANKS - 1; i >= 0; i--) begin
      logic [1:0] b;
      b = 2'(i) + turn;
      if (request[b]) begin
        winner = b;
      end
    end
    grant[winner] = request != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= request != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (request != '0) begin
      bank  <= winner;
      entry <= request_entry[winner];
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_holder
    assign holder[b] = active && bank == 2'(b);
  end

  // Every entry that replays keeps device-context fields. Only a PASID entry
  // also keeps a PASID-and-view entry.
  always_comb begin
    device_usable = 1'b0;
    device_copy   = '0;
    pasid_usable  = 1'b0;
    pasid_copy    = '0;
    for (int e = 0; e < DEPTH; e++) begin
      logic selected;
      selected      = entry == ENTRY_W'(e);
      device_usable = device_usable | (selected && copy_ok[e]);
      device_copy   = device_copy | ({$bits(device_copy_t){selected}} & device_copies[e]);
      pasid_usable  = pasid_usable | (selected && pasid_kind[e] && copy_ok[e]);
      pasid_copy    = pasid_copy | ({$bits(pasid_copy_t){selected}} & pasid_copies[e]);
    end
  end

endmodule
