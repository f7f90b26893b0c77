// ============================================================================
// context_lane.sv : lane input register, skid queue and lane credit
// ============================================================================

module context_lane
  import edasich_pkg::*;
  import context_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   lane_valid,
  input  lane_request_t          lane_data,
  output logic                   lane_credit,

  // age of each replay sent to this port, in sending order
  input  logic                   transit_push,
  input  age_t                   transit_age,

  // issue into the device-context read
  input  logic                   stop,
  input  logic                   busy,
  input  logic [BANKS-1:0][BANK_COUNT_W-1:0] room,
  output logic                   request,
  output logic [1:0]             request_bank,
  output lane_item_t             candidate,
  output logic [7:0]             request_row,
  input  logic                   grant
);

  localparam int SKID_SIZE = 4;

  logic                   input_valid;
  lane_request_t          input_data;
  lane_entry_t            arriving;
  logic                   transit_pop;
  age_t                   transit_head;
  logic                   transit_empty;
  logic                   transit_full;
  logic [1:0]             transit_count;
  // only the bank bits of the hash are needed here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]             pasid_hash_value;
  /* verilator lint_on UNUSEDSIGNAL */

  lane_entry_t            place [SKID_SIZE];
  // only the two oldest places are read here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SKID_SIZE-1:0][1:0] order;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]             free_place;
  logic [1:0]             skid_oldest_bank;
  logic [1:0]             skid_second_bank;
  logic [2:0]             skid_count;
  logic                   oldest_valid;
  logic                   second_valid;
  logic [1:0]             oldest_bank;
  logic [1:0]             second_bank;
  logic                   take_second;
  logic                   choose_input;
  logic                   choose_oldest;
  logic                   choose_second;
  logic [SKID_SIZE-1:0]   picked;
  logic                   passed;
  lane_entry_t            chosen;
  logic                   input_taken;
  logic                   remove;
  logic [2:0]             kept;
  logic                   push;

  // --------------------------------------------------------------------------
  // Input register at the pin
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= lane_data;
  end

  // --------------------------------------------------------------------------
  // Ages of replays in transit
  // --------------------------------------------------------------------------

  // The top keeps the replays of a port in order from the replay channel to
  // this lane, so the ages sent with them return in the same order.
  fifo #(
    .WIDTH ($bits(age_t)),
    .DEPTH (TRANSIT_SIZE)
  ) u_transit (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (transit_push),
    .push_data (transit_age),
    .pop       (transit_pop),
    .head_data (transit_head),
    .empty     (transit_empty),
    .full      (transit_full),
    .count     (transit_count)
  );

  assign transit_pop      = input_valid && input_data.replay;
  assign pasid_hash_value = pasid_hash(input_data.req.rid, input_data.req.pasid, input_data.req.view);
  assign arriving.request = input_data;
  assign arriving.age     = transit_pop ? transit_head : '0;
  assign arriving.bank    = pasid_hash_value[1:0];

  // --------------------------------------------------------------------------
  // Two oldest requests
  // --------------------------------------------------------------------------

  // The input register follows the skid queue in age. The second oldest goes
  // ahead when its bank has more room than the bank of the oldest, which
  // removes most head-of-line waits. It may not do so twice in a row, so the
  // oldest is never passed for long.
  always_comb begin
    skid_oldest_bank = '0;
    skid_second_bank = '0;
    for (int e = 0; e < SKID_SIZE; e++) begin
      skid_oldest_bank = skid_oldest_bank | ({2{order[0] == 2'(e)}} & place[e].bank);
      skid_second_bank = skid_second_bank | ({2{order[1] == 2'(e)}} & place[e].bank);
    end
  end

  always_comb begin
    oldest_bank  = skid_oldest_bank;
    second_bank  = skid_second_bank;
    oldest_valid = 1'b1;
    second_valid = 1'b1;
    if (skid_count == 3'd0) begin
      oldest_bank  = arriving.bank;
      oldest_valid = input_valid;
      second_valid = 1'b0;
    end else if (skid_count == 3'd1) begin
      second_bank  = arriving.bank;
      second_valid = input_valid;
    end
  end

  assign take_second  = second_valid && !passed && room[second_bank] > room[oldest_bank];
  assign request      = oldest_valid && !stop && !busy;
  assign request_bank = take_second ? second_bank : oldest_bank;

  // chosen request, from one of three places
  assign choose_input  = skid_count == 3'd0 || (skid_count == 3'd1 && take_second);
  assign choose_oldest = skid_count != 3'd0 && !take_second;
  assign choose_second = skid_count >= 3'd2 && take_second;

  always_comb begin
    for (int e = 0; e < SKID_SIZE; e++) begin
      picked[e] = (choose_oldest && order[0] == 2'(e)) || (choose_second && order[1] == 2'(e));
    end
  end

  always_comb begin
    chosen = {$bits(lane_entry_t){choose_input}} & arriving;
    for (int e = 0; e < SKID_SIZE; e++) begin
      chosen = chosen | ({$bits(lane_entry_t){picked[e]}} & place[e]);
    end
  end

  // The device-context row is formed in every place before the select,
  // which keeps the hash off the path from the bank rooms to the SRAM.
  always_comb begin
    request_row = {8{choose_input}} & context_index(arriving.request.req.rid);
    for (int e = 0; e < SKID_SIZE; e++) begin
      request_row = request_row | ({8{picked[e]}} & context_index(place[e].request.req.rid));
    end
  end

  assign candidate.port       = PORT;
  assign candidate.req        = chosen.request.req;
  assign candidate.replay     = chosen.request.replay;
  assign candidate.copy_valid = chosen.request.copy_valid;
  assign candidate.entry      = chosen.request.entry;
  assign candidate.age        = chosen.age;

  // --------------------------------------------------------------------------
  // Skid queue
  // --------------------------------------------------------------------------
  assign input_taken = grant && skid_count == (take_second ? 3'd1 : 3'd0);
  assign remove      = grant && !input_taken;
  assign kept        = skid_count - 3'(remove);
  assign push        = input_valid && !input_taken;

  // Requests stay in their places, and a list of place numbers in age order
  // moves instead.
  context_place_order #(
    .SIZE (SKID_SIZE)
  ) u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .remove     (remove),
    .second     (take_second),
    .kept       (kept[1:0]),
    .order      (order),
    .free_place (free_place)
  );

  // The write select is decoded from the lane input in this cycle, too late
  // for a clock gate, which the tree clocks well ahead of its registers.
  for (genvar e = 0; e < SKID_SIZE; e++) begin : g_skid
    lane_entry_t held;

    always_ff @(posedge clk) begin
      if (push && free_place == 2'(e)) begin
        held <= arriving;
      end
    end

    assign place[e] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= kept + 3'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed <= 1'b0;
    end else if (grant) begin
      passed <= take_second;
    end
  end

  // --------------------------------------------------------------------------
  // Credit, one per issued item
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= 1'b0;
    end else begin
      lane_credit <= grant;
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !grant || request);
  assert property (@(posedge clk) disable iff (!rst_n) 4'(skid_count) + 4'(input_valid) <= 4'(SKID_SIZE));
  assert property (@(posedge clk) disable iff (!rst_n) !transit_pop || !transit_empty);
  assert property (@(posedge clk) disable iff (!rst_n) !transit_push || !transit_full || transit_pop);
  assert property (@(posedge clk) disable iff (!rst_n) transit_count <= 2'(TRANSIT_SIZE));

endmodule
