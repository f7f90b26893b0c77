// ============================================================================
// context_replay_channel.sv : replay reads and per-port replay credits
// ============================================================================

module context_replay_channel
  import edasich_pkg::*;
  import context_pkg::*;
#(
  parameter int DEPTH = 20
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // replay list of the replay buffer
  input  logic                             replay_empty,
  output logic                             read,
  input  logic [SLOT_W-1:0]                read_slot,
  input  parked_t                          read_data,

  // miss-table state that decides the copy and the reservation
  input  logic [DEPTH-1:0][2:0]            entry_state,
  input  logic [DEPTH-1:0]                 holder_waiting,
  input  logic [DEPTH-1:0][SLOT_W-1:0]     holder_slot,
  output logic                             drain_left,
  output logic                             holder_sent,
  output logic [ENTRY_W-1:0]               left_entry,

  // to the port arbiters at the top
  output logic                             replay_valid,
  output replay_t                          replay_data,
  input  logic [PORTS-1:0]                 replay_credit
);

  localparam int REPLAY_QUEUE_SIZE = 2;

  logic                                    pending;
  logic                                    send;
  logic [PORTS-1:0]                        credit_in;
  logic [PORTS-1:0][1:0]                   credits;
  logic [PORTS-1:0][1:0]                   available;
  logic [2:0]                              state;
  logic                                    has_entry;
  logic [31:0]                             holder_match;
  logic                                    holder;
  logic [ENTRY_W-1:0]                      holder_entry;
  logic                                    with_copy;
  replay_t                                 outgoing;

  // --------------------------------------------------------------------------
  // Credits per port
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= '0;
    end else begin
      credit_in <= replay_credit;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      available[p] = credits[p] + 2'(credit_in[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        credits[p] <= 2'(REPLAY_QUEUE_SIZE);
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        credits[p] <= available[p] - 2'(send && read_data.port == 2'(p));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read ahead into the register-file output
  // --------------------------------------------------------------------------
  assign send = pending && available[read_data.port] != '0;
  assign read = !replay_empty && (!pending || send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= read || (pending && !send);
    end
  end

  // --------------------------------------------------------------------------
  // Copy and reservation of the item
  // --------------------------------------------------------------------------
  // at most one reserved entry waits for a given slot
  always_comb begin
    holder_match = '0;
    for (int e = 0; e < DEPTH; e++) begin
      holder_match[e] = holder_waiting[e] && holder_slot[e] == read_slot;
    end
  end

  assign holder       = (holder_match != '0);
  assign holder_entry = holder ? one_hot_index(holder_match) : NO_ENTRY;
  assign state        = entry_state[read_data.entry];
  assign has_entry    = (read_data.entry != NO_ENTRY);
  assign with_copy    = has_entry && state == ENTRY_REPLAY;

  assign outgoing.port       = read_data.port;
  assign outgoing.req        = read_data.req;
  assign outgoing.copy_valid = with_copy;
  assign outgoing.entry      = with_copy ? read_data.entry : holder_entry;

  assign drain_left  = send && has_entry && state == ENTRY_DRAIN;
  assign holder_sent = send && !has_entry && holder;
  assign left_entry  = has_entry ? read_data.entry : holder_entry;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      replay_data <= outgoing;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !send || !has_entry || state == ENTRY_REPLAY || state == ENTRY_DRAIN);

endmodule
