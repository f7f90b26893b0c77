// ============================================================================
// context_partition.sv : device-context and PASID-and-view caches, miss table
// ============================================================================

module context_partition
  import edasich_pkg::*;
#(
  parameter int MISS_TABLE_DEPTH = 18
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]             scan_out,

  // request lanes from the port arbiters, one per device port
  input  logic [3:0]             lane_valid,
  input  lane_request_t [3:0]    lane_data,
  output logic [3:0]             lane_credit,

  // replay-slot reservations returned to the top this cycle
  output logic [2:0]             slot_release,

  // replays to the port arbiters, one per cycle
  output logic                   replay_valid,
  output replay_t                replay_data,
  input  logic [3:0]             replay_credit,

  // output lanes to the slice queues
  output logic [3:0]             out_valid,
  output context_output_t [3:0]  out_data,
  input  logic [15:0]            slice_credit,

  // table fetch
  output logic                   fetch_req_valid,
  output fetch_request_t         fetch_req_data,
  input  logic                   fetch_req_credit,
  input  logic                   fetch_rsp_valid,
  input  fetch_response_t        fetch_rsp_data,

  // invalidation broadcast
  input  logic                   inval_valid,
  input  invalidation_t          inval_data,
  output logic                   inval_done,

  // reset sweep finished
  output logic                   ready
);

  import context_pkg::*;

  localparam int DEPTH = MISS_TABLE_DEPTH;

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------
  logic                                rst_n;
  logic [EPOCH_W-1:0]                  epoch;
  logic [1:0]                          turn;

  logic [LANES-1:0]                    lane_request;
  logic [LANES-1:0][1:0]               lane_bank;
  lane_item_t [LANES-1:0]              lane_candidate;
  logic [LANES-1:0][7:0]               lane_row;
  logic [LANES-1:0]                    lane_grant;
  logic [LANES-1:0][BANKS-1:0][BANK_COUNT_W-1:0] bank_room;

  logic [LANES-1:0]                    device_valid;
  logic [LANES-1:0][1:0]               device_bank;
  device_result_t [LANES-1:0]          device_result;

  logic [BANKS-1:0]                    queue_valid;
  device_result_t [BANKS-1:0]          queue_head;
  logic [BANKS-1:0]                    queue_pop;
  logic [BANKS-1:0]                    queue_pop_early;
  logic                                crossbar_empty;

  logic [LANES-1:0]                    out_space;
  logic [BANKS-1:0]                    copy_request;
  logic [BANKS-1:0]                    copy_grant;
  logic [BANKS-1:0]                    copy_holder;
  logic                                device_usable;
  device_copy_t                        shared_device_copy;
  logic                                pasid_usable;
  pasid_copy_t                         shared_pasid_copy;
  logic [BANKS-1:0][ENTRY_W-1:0]       head_entry;
  logic [LANES-1:0]                    pasid_valid;
  output_item_t [LANES-1:0]            pasid_result;
  logic                                output_empty;

  logic [LANES-1:0]                    park_request;
  miss_item_t [LANES-1:0]              park_item;
  logic [LANES-1:0]                    park_grant;
  logic                                park_valid;
  miss_item_t                          park_head;
  logic                                park_pop;
  logic                                park_empty;
  logic                                park_room;

  logic [LANES-1:0]                    left_valid;
  logic [LANES-1:0]                    left_missed;
  logic [LANES-1:0]                    left_kind;
  logic [LANES-1:0][ENTRY_W-1:0]       left_entry;
  logic [LANES-1:0]                    done_aged;
  logic [LANES-1:0][SLOT_W-1:0]        done_place;

  logic                                marker_request;
  logic [1:0]                          marker_lane;
  logic                                marker_sent;

  logic [DEPTH-1:0][2:0]               entry_state;
  logic [DEPTH-1:0]                    entry_stale;
  entry_key_t [DEPTH-1:0]              entry_key;
  logic [DEPTH-1:0][1:0]               entry_port;
  device_copy_t [DEPTH-1:0]            device_copy;
  pasid_copy_t [DEPTH-1:0]             pasid_copy;
  logic [DEPTH-1:0]                    pasid_kind;
  logic [DEPTH-1:0][DIR_W-1:0]         entry_dir;
  logic [DEPTH-1:0]                    copy_ok;
  logic [DEPTH-1:0]                    fetch_pending;
  logic                                miss_idle;

  logic                                append;
  logic [1:0]                          append_list;
  logic [ENTRY_W-1:0]                  append_entry;
  logic [DEPTH-1:0]                    append_new;
  parked_t                             append_data;
  logic                                release_entry;
  logic [ENTRY_W-1:0]                  release_index;
  logic                                release_no_entry;
  logic                                no_entry_empty;
  logic                                replay_empty;
  logic                                replay_read;
  parked_t                             read_data;
  logic [PORTS-1:0]                    transit_push;
  age_t                                transit_age;

  logic                                fetch_sent;
  logic [ENTRY_W-1:0]                  fetch_sent_entry;
  logic                                response_valid;
  logic [ENTRY_W-1:0]                  response_entry;
  logic                                response_present;
  logic                                response_fpd;
  logic [DIR_W-1:0]                    response_dir;
  logic [DOMAIN_W-1:0]                 response_domain;
  logic [ROOT_W-1:0]                   response_root;
  logic [LANES-1:0]                    device_fill;
  logic [LANES-1:0]                    device_busy;
  logic [7:0]                          fill_row;
  device_row_t                         device_fill_data;
  logic [BANKS-1:0]                    pasid_fill;
  logic [BANKS-1:0]                    pasid_busy;
  pasid_row_t                          pasid_fill_data;

  logic                                stop;
  logic                                drained;
  logic                                mark;
  logic [1:0]                          mark_scope;
  logic [RID_W-1:0]                    mark_rid;
  logic [PASID_W-1:0]                  mark_pasid;
  logic [VIEW_W-1:0]                   mark_view;
  logic                                device_clear;
  logic [7:0]                          device_clear_row;
  logic [BANKS-1:0]                    pasid_clear;
  logic [7:0]                          pasid_clear_row;

  // --------------------------------------------------------------------------
  // Reset, epoch and arbitration turn
  // --------------------------------------------------------------------------
  reset_sync u_reset (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (rst_n)
  );

  context_epoch u_epoch (
    .clk   (core_clk),
    .rst_n (rst_n),
    .epoch (epoch)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes and device-context banks
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    context_lane #(
      .PORT (2'(k))
    ) u_lane (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .lane_valid   (lane_valid[k]),
      .lane_data    (lane_data[k]),
      .lane_credit  (lane_credit[k]),
      .transit_push (transit_push[k]),
      .transit_age  (transit_age),
      .stop         (stop),
      .busy         (device_busy[k]),
      .room         (bank_room[k]),
      .request      (lane_request[k]),
      .request_bank (lane_bank[k]),
      .request_row  (lane_row[k]),
      .candidate    (lane_candidate[k]),
      .grant        (lane_grant[k])
    );

    context_device_bank u_device_bank (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .read         (lane_request[k]),
      .read_row     (lane_row[k]),
      .candidate    (lane_candidate[k]),
      .issue        (lane_grant[k]),
      .issue_bank   (lane_bank[k]),
      .fill         (device_fill[k]),
      .busy         (device_busy[k]),
      .fill_row     (fill_row),
      .fill_data    (device_fill_data),
      .clear        (device_clear),
      .clear_row    (device_clear_row),
      .result_valid (device_valid[k]),
      .result_bank  (device_bank[k]),
      .result       (device_result[k])
    );
  end

  // --------------------------------------------------------------------------
  // Crossbar and PASID-and-view banks
  // --------------------------------------------------------------------------
  context_crossbar u_crossbar (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .turn         (turn),
    .request      (lane_request),
    .request_bank (lane_bank),
    .grant        (lane_grant),
    .room         (bank_room),
    .result_valid (device_valid),
    .result_bank  (device_bank),
    .result       (device_result),
    .head_valid   (queue_valid),
    .head         (queue_head),
    .pop          (queue_pop),
    .pop_early    (queue_pop_early),
    .empty        (crossbar_empty)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign head_entry[b] = queue_head[b].item.entry;

    context_pasid_bank u_pasid_bank (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .head_valid    (queue_valid[b]),
      .head          (queue_head[b]),
      .pop           (queue_pop[b]),
      .pop_early     (queue_pop_early[b]),
      .out_space     (out_space[b]),
      .fill          (pasid_fill[b]),
      .busy          (pasid_busy[b]),
      .fill_row      (fill_row),
      .fill_data     (pasid_fill_data),
      .clear         (pasid_clear[b]),
      .clear_row     (pasid_clear_row),
      .copy_request  (copy_request[b]),
      .copy_grant    (copy_grant[b]),
      .copy_holder   (copy_holder[b]),
      .device_usable (device_usable),
      .device_copy   (shared_device_copy),
      .pasid_usable  (pasid_usable),
      .pasid_copy    (shared_pasid_copy),
      .result_valid  (pasid_valid[b]),
      .result        (pasid_result[b])
    );
  end

  context_copy_port #(
    .DEPTH (DEPTH)
  ) u_copy_port (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .turn          (turn),
    .request       (copy_request),
    .request_entry (head_entry),
    .grant         (copy_grant),
    .copy_ok       (copy_ok),
    .pasid_kind    (pasid_kind),
    .device_copies (device_copy),
    .pasid_copies  (pasid_copy),
    .holder        (copy_holder),
    .device_usable (device_usable),
    .device_copy   (shared_device_copy),
    .pasid_usable  (pasid_usable),
    .pasid_copy    (shared_pasid_copy)
  );

  // --------------------------------------------------------------------------
  // Output lanes and park queue
  // --------------------------------------------------------------------------
  context_output u_output (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .issue          (queue_pop),
    .out_space      (out_space),
    .result_valid   (pasid_valid),
    .result         (pasid_result),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .slice_credit   (slice_credit),
    .slot_release   (slot_release),
    .park_room      (park_room),
    .park_request   (park_request),
    .park_item      (park_item),
    .park_grant     (park_grant),
    .left_valid     (left_valid),
    .left_missed    (left_missed),
    .left_kind      (left_kind),
    .left_entry     (left_entry),
    .done_aged      (done_aged),
    .done_place     (done_place),
    .marker_request (marker_request),
    .marker_lane    (marker_lane),
    .marker_sent    (marker_sent),
    .empty          (output_empty)
  );

  context_park_queue u_park_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .turn       (turn),
    .request    (park_request),
    .item       (park_item),
    .grant      (park_grant),
    .head_valid (park_valid),
    .head       (park_head),
    .pop        (park_pop),
    .room       (park_room),
    .empty      (park_empty)
  );

  // --------------------------------------------------------------------------
  // Miss table, replay buffer and replay channel
  // --------------------------------------------------------------------------
  context_miss_table #(
    .DEPTH (DEPTH)
  ) u_miss_table (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .park_valid       (park_valid),
    .park_head        (park_head),
    .park_pop         (park_pop),
    .left_valid       (left_valid),
    .left_missed      (left_missed),
    .left_kind        (left_kind),
    .left_entry       (left_entry),
    .done_aged        (done_aged),
    .done_place       (done_place),
    .append           (append),
    .append_list      (append_list),
    .append_entry     (append_entry),
    .append_new       (append_new),
    .append_data      (append_data),
    .release_entry    (release_entry),
    .release_index    (release_index),
    .release_no_entry (release_no_entry),
    .no_entry_empty   (no_entry_empty),
    .fetch_pending    (fetch_pending),
    .fetch_sent       (fetch_sent),
    .fetch_sent_entry (fetch_sent_entry),
    .response_valid   (response_valid),
    .response_entry   (response_entry),
    .response_present (response_present),
    .response_fpd     (response_fpd),
    .response_dir     (response_dir),
    .response_domain  (response_domain),
    .response_root    (response_root),
    .mark             (mark),
    .mark_scope       (mark_scope),
    .mark_rid         (mark_rid),
    .mark_pasid       (mark_pasid),
    .mark_view        (mark_view),
    .entry_state      (entry_state),
    .entry_stale      (entry_stale),
    .entry_key        (entry_key),
    .entry_port       (entry_port),
    .entry_dir        (entry_dir),
    .device_copy      (device_copy),
    .pasid_copy       (pasid_copy),
    .pasid_kind       (pasid_kind),
    .copy_ok          (copy_ok),
    .idle             (miss_idle)
  );

  context_replay_buffer #(
    .DEPTH (DEPTH)
  ) u_replay_buffer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .append           (append),
    .append_list      (append_list),
    .append_entry     (append_entry),
    .append_new       (append_new),
    .append_data      (append_data),
    .release_entry    (release_entry),
    .release_index    (release_index),
    .release_no_entry (release_no_entry),
    .no_entry_empty   (no_entry_empty),
    .replay_empty     (replay_empty),
    .read             (replay_read),
    .read_data        (read_data)
  );

  context_replay_channel #(
    .DEPTH (DEPTH)
  ) u_replay_channel (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .replay_empty   (replay_empty),
    .read           (replay_read),
    .read_data      (read_data),
    .copy_ok        (copy_ok),
    .transit_push   (transit_push),
    .transit_age    (transit_age),
    .replay_valid   (replay_valid),
    .replay_data    (replay_data),
    .replay_credit  (replay_credit)
  );

  // --------------------------------------------------------------------------
  // Table fetch
  // --------------------------------------------------------------------------
  context_fetch #(
    .DEPTH (DEPTH)
  ) u_fetch (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .epoch            (epoch),
    .fetch_pending    (fetch_pending),
    .entry_state      (entry_state),
    .entry_stale      (entry_stale),
    .entry_key        (entry_key),
    .entry_kind       (pasid_kind),
    .entry_port       (entry_port),
    .entry_dir        (entry_dir),
    .sent             (fetch_sent),
    .sent_entry       (fetch_sent_entry),
    .response_valid   (response_valid),
    .response_entry   (response_entry),
    .response_present (response_present),
    .response_fpd     (response_fpd),
    .response_dir     (response_dir),
    .response_domain  (response_domain),
    .response_root    (response_root),
    .device_fill      (device_fill),
    .device_busy      (device_busy),
    .fill_row         (fill_row),
    .device_fill_data (device_fill_data),
    .pasid_fill       (pasid_fill),
    .pasid_busy       (pasid_busy),
    .pasid_fill_data  (pasid_fill_data),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_data   (fetch_req_data),
    .fetch_req_credit (fetch_req_credit),
    .fetch_rsp_valid  (fetch_rsp_valid),
    .fetch_rsp_data   (fetch_rsp_data)
  );

  // --------------------------------------------------------------------------
  // Invalidation and sweeps
  // --------------------------------------------------------------------------
  assign drained = (device_valid == '0) && crossbar_empty && output_empty && park_empty && miss_idle;

  context_inval u_inval (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .inval_valid      (inval_valid),
    .inval_data       (inval_data),
    .inval_done       (inval_done),
    .stop             (stop),
    .drained          (drained),
    .mark             (mark),
    .mark_scope       (mark_scope),
    .mark_rid         (mark_rid),
    .mark_pasid       (mark_pasid),
    .mark_view        (mark_view),
    .device_busy      (device_busy),
    .pasid_busy       (pasid_busy),
    .device_clear     (device_clear),
    .device_clear_row (device_clear_row),
    .pasid_clear      (pasid_clear),
    .pasid_clear_row  (pasid_clear_row),
    .marker_request   (marker_request),
    .marker_lane      (marker_lane),
    .marker_sent      (marker_sent),
    .ready            (ready)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  assert property (@(posedge core_clk) MISS_TABLE_DEPTH >= 17 && MISS_TABLE_DEPTH <= 24);

endmodule
