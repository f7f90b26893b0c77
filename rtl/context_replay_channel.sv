// ============================================================================
// context_replay_channel.sv : replay reads and per-port replay credits
// ============================================================================

module context_replay_channel
  import edasich_pkg::*;
  import context_pkg::*;
#(
  parameter int DEPTH = 20
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // replay list of the replay buffer
  input  logic                   replay_empty,
  output logic                   read,
  input  parked_t                read_data,

  // entries whose kept copy may be used
  input  logic [DEPTH-1:0]       copy_ok,

  // age of each replay, to the lane of its port
  output logic [PORTS-1:0]       transit_push,
  output age_t                   transit_age,

  // to the port arbiters at the top
  output logic                   replay_valid,
  output replay_t                replay_data,
  input  logic [PORTS-1:0]       replay_credit
);

  localparam int REPLAY_QUEUE_SIZE = 2;

  logic                          pending;
  logic                          send;
  logic [PORTS-1:0]              credit_in;
  logic [PORTS-1:0][1:0]         credits;
  logic [PORTS-1:0][1:0]         available;
  logic                          has_entry;
  replay_t                       outgoing;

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

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign available[p]    = credits[p] + 2'(credit_in[p]);
    assign transit_push[p] = send && read_data.port == 2'(p);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[p] <= 2'(REPLAY_QUEUE_SIZE);
      end else begin
        credits[p] <= available[p] - 2'(transit_push[p]);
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
  // Output register
  // --------------------------------------------------------------------------

  // The entry number goes out with every replay of an entry, also without a
  // copy, so that the entry can count the replay at edge 6.
  assign has_entry           = (read_data.entry != NO_ENTRY);
  assign outgoing.port       = read_data.port;
  assign outgoing.req        = read_data.req;
  assign outgoing.copy_valid = has_entry && copy_ok[read_data.entry];
  assign outgoing.entry      = read_data.entry;
  assign transit_age         = read_data.age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= send;
    end
  end

  // The data register loads every cycle, and the top reads it only with valid.
  always_ff @(posedge clk) begin
    replay_data <= outgoing;
  end

endmodule
