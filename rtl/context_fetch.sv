// ============================================================================
// context_fetch.sv : table fetch requests, responses and cache fills
// ============================================================================

module context_fetch
  import edasich_pkg::*;
  import context_pkg::*;
#(
  parameter int DEPTH = 20
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [EPOCH_W-1:0]                epoch,

  // miss-table entries
  input  logic [DEPTH-1:0]                  fetch_pending,
  input  logic [DEPTH-1:0][2:0]             entry_state,
  input  logic [DEPTH-1:0]                  entry_stale,
  input  entry_key_t [DEPTH-1:0]            entry_key,
  input  logic [DEPTH-1:0]                  entry_kind,
  input  logic [DEPTH-1:0][1:0]             entry_port,
  input  logic [DEPTH-1:0][DIR_W-1:0]       entry_dir,
  output logic                              sent,
  output logic [ENTRY_W-1:0]                sent_entry,

  // accepted response, one cycle after the input register
  output logic                              response_valid,
  output logic [ENTRY_W-1:0]                response_entry,
  output logic                              response_present,
  output logic                              response_fpd,
  output logic [DIR_W-1:0]                  response_dir,
  output logic [DOMAIN_W-1:0]               response_domain,
  output logic [ROOT_W-1:0]                 response_root,

  // cache fills
  output logic [LANES-1:0]                  device_fill,
  output logic [LANES-1:0]                  device_busy,
  output logic [7:0]                        fill_row,
  output device_row_t                       device_fill_data,
  output logic [BANKS-1:0]                  pasid_fill,
  output logic [BANKS-1:0]                  pasid_busy,
  output pasid_row_t                        pasid_fill_data,

  // table fetch channel
  output logic                              fetch_req_valid,
  output fetch_request_t                    fetch_req_data,
  input  logic                              fetch_req_credit,
  input  logic                              fetch_rsp_valid,
  // the reserved bits of a response are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  fetch_response_t                   fetch_rsp_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int FETCH_QUEUE_SIZE = 2;

  logic                                     credit_in;
  logic [1:0]                               credits;
  logic [1:0]                               available;
  logic [31:0]                              pick_one;
  logic [ENTRY_W-1:0]                       pick;
  entry_key_t                               pick_key;
  logic [DEPTH-1:0]                         key_select;
  entry_key_t                               key_read;
  logic [DIR_W-1:0]                         pick_dir;
  fetch_request_t                           request;

  logic                                     input_valid;
  logic                                     input_kind;
  logic [FETCH_ID_W-1:0]                    input_id;
  logic                                     input_present;
  logic                                     input_fpd;
  logic [DIR_W-1:0]                         input_dir;
  logic [DOMAIN_W-1:0]                      input_domain;
  logic [ROOT_W-1:0]                        input_root;
  logic [ENTRY_W-1:0]                       input_entry;
  logic [EPOCH_W-1:0]                       input_epoch;
  logic                                     waiting;
  logic                                     accept;

  entry_key_t                               response_key;
  logic [1:0]                               response_port;
  logic                                     response_stale;
  // only the bank and row bits of the hash are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]                               response_hash;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                                     fill_valid;
  logic                                     fill_kind;
  logic [1:0]                               fill_bank;
  logic [ENTRY_W-1:0]                       fill_entry;
  logic                                     fill_stale;

  // --------------------------------------------------------------------------
  // Request channel
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= fetch_req_credit;
    end
  end

  // A response and a request share one read of the entry keys. The response
  // goes first and the request waits a cycle.
  assign available = credits + 2'(credit_in);
  assign sent      = (fetch_pending != '0) && available != '0 && !response_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(FETCH_QUEUE_SIZE);
    end else begin
      credits <= available - 2'(sent);
    end
  end

  // lowest pending entry first
  assign pick_one = lowest_one(32'(fetch_pending));
  assign pick     = one_hot_index(pick_one);

  always_comb begin
    key_read = '0;
    pick_dir = '0;
    for (int e = 0; e < DEPTH; e++) begin
      key_select[e] = response_valid ? response_entry == ENTRY_W'(e) : pick_one[e];
      key_read      = key_read | ({$bits(entry_key_t){key_select[e]}} & entry_key[e]);
      pick_dir      = pick_dir | ({DIR_W{pick_one[e]}} & entry_dir[e]);
    end
  end

  assign pick_key = key_read;

  assign sent_entry = pick;

  // A device-context fetch names the requester alone.
  always_comb begin
    request       = '0;
    request.kind  = pick_key.kind;
    request.id    = {pick, epoch};
    request.rid   = pick_key.rid;
    if (pick_key.kind == FETCH_KIND_PASID) begin
      request.pasid = pick_key.pasid;
      request.view  = pick_key.view;
      request.dir   = pick_dir;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_req_valid <= 1'b0;
    end else begin
      fetch_req_valid <= sent;
    end
  end

  // Data registers here load every cycle and are read only with their valid.
  always_ff @(posedge clk) begin
    fetch_req_data <= request;
  end

  // --------------------------------------------------------------------------
  // Response input register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fetch_rsp_valid;
    end
  end

  // no enable, so that nothing but the flop sits behind the pins
  always_ff @(posedge clk) begin
    input_kind    <= fetch_rsp_data.kind;
    input_id      <= fetch_rsp_data.id;
    input_present <= fetch_rsp_data.present;
    input_fpd     <= fetch_rsp_data.fpd;
    input_dir     <= fetch_rsp_data.dir;
    input_domain  <= fetch_rsp_data.domain;
    input_root    <= fetch_rsp_data.root;
  end

  // --------------------------------------------------------------------------
  // Response check
  // --------------------------------------------------------------------------
  assign input_entry = input_id[FETCH_ID_W-1:EPOCH_W];
  assign input_epoch = input_id[EPOCH_W-1:0];

  // A response is taken only by an entry whose fetch has gone out, in this
  // epoch and of the same kind. A repeat of the response just taken is
  // dropped, since that entry has not left the waiting state yet.
  assign waiting = input_entry < ENTRY_W'(DEPTH)
                && entry_state[input_entry] == ENTRY_WAITING
                && !fetch_pending[input_entry]
                && entry_kind[input_entry] == input_kind;

  assign accept = input_valid
               && input_epoch == epoch
               && waiting
               && !(response_valid && response_entry == input_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    response_entry   <= input_entry;
    response_present <= input_present;
    response_fpd     <= input_fpd;
    response_dir     <= input_dir;
    response_domain  <= input_domain;
    response_root    <= input_root;
  end

  // --------------------------------------------------------------------------
  // Fill register
  // --------------------------------------------------------------------------
  assign response_key   = key_read;
  assign response_port  = entry_port[response_entry];
  assign response_stale = entry_stale[response_entry];

  assign response_hash = pasid_hash(response_key.rid, response_key.pasid, response_key.view);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= response_valid && response_present && !response_stale;
    end
  end

  always_ff @(posedge clk) begin
    fill_kind  <= response_key.kind;
    fill_entry <= response_entry;
    if (response_key.kind == FETCH_KIND_CONTEXT) begin
      fill_bank <= response_port;
      fill_row  <= context_index(response_key.rid);
    end else begin
      fill_bank <= response_hash[1:0];
      fill_row  <= response_hash[9:2];
    end
    device_fill_data.valid <= 1'b1;
    device_fill_data.rid   <= response_key.rid;
    device_fill_data.fpd   <= response_fpd;
    device_fill_data.dir   <= response_dir;
    device_fill_data.zero  <= '0;
    pasid_fill_data.valid  <= 1'b1;
    pasid_fill_data.rid    <= response_key.rid;
    pasid_fill_data.pasid  <= response_key.pasid;
    pasid_fill_data.view   <= response_key.view;
    pasid_fill_data.domain <= response_domain;
    pasid_fill_data.root   <= response_root;
    pasid_fill_data.zero   <= '0;
  end

  // An invalidation that marks the entry stale while its fill waits for the
  // SRAM drops the write. The slot stays taken, so busy needs no entry lookup.
  assign fill_stale = entry_stale[fill_entry];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      device_busy[b] = fill_valid && fill_kind == FETCH_KIND_CONTEXT && fill_bank == 2'(b);
      pasid_busy[b]  = fill_valid && fill_kind == FETCH_KIND_PASID && fill_bank == 2'(b);
      device_fill[b] = device_busy[b] && !fill_stale;
      pasid_fill[b]  = pasid_busy[b] && !fill_stale;
    end
  end

endmodule
