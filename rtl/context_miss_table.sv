// ============================================================================
// context_miss_table.sv : miss CAM, entry states, kept copies and age order
// ============================================================================

module context_miss_table
  import edasich_pkg::*;
  import context_pkg::*;
#(
  parameter int DEPTH = 20
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // park queue head, taken every cycle
  input  logic                              park_valid,
  input  miss_item_t                        park_head,
  output logic                              park_pop,

  // output lanes, a cycle after dispatch
  input  logic [LANES-1:0]                  left_valid,
  input  logic [LANES-1:0]                  left_missed,
  input  logic [LANES-1:0]                  left_kind,
  input  logic [LANES-1:0][ENTRY_W-1:0]     left_entry,
  input  logic [LANES-1:0]                  done_aged,
  input  logic [LANES-1:0][SLOT_W-1:0]      done_place,

  // replay buffer
  output logic                              append,
  output logic [1:0]                        append_list,
  output logic [ENTRY_W-1:0]                append_entry,
  output logic [DEPTH-1:0]                  append_new,
  output parked_t                           append_data,
  output logic                              release_entry,
  output logic [ENTRY_W-1:0]                release_index,
  output logic                              release_no_entry,
  input  logic                              no_entry_empty,

  // table fetch
  output logic [DEPTH-1:0]                  fetch_pending,
  input  logic                              fetch_sent,
  input  logic [ENTRY_W-1:0]                fetch_sent_entry,
  input  logic                              response_valid,
  input  logic [ENTRY_W-1:0]                response_entry,
  input  logic                              response_present,
  input  logic                              response_fpd,
  input  logic [DIR_W-1:0]                  response_dir,
  input  logic [DOMAIN_W-1:0]               response_domain,
  input  logic [ROOT_W-1:0]                 response_root,

  // stale marking
  input  logic                              mark,
  input  logic [1:0]                        mark_scope,
  input  logic [RID_W-1:0]                  mark_rid,
  input  logic [PASID_W-1:0]                mark_pasid,
  input  logic [VIEW_W-1:0]                 mark_view,

  // entries as seen by the pipeline, the fetch unit and the replay channel
  output logic [DEPTH-1:0][2:0]             entry_state,
  output logic [DEPTH-1:0]                  entry_stale,
  output entry_key_t [DEPTH-1:0]            entry_key,
  output logic [DEPTH-1:0][1:0]             entry_port,
  output logic [DEPTH-1:0][DIR_W-1:0]       entry_dir,
  output device_copy_t [DEPTH-1:0]          device_copy,
  output pasid_copy_t [DEPTH-1:0]           pasid_copy,
  output logic [DEPTH-1:0]                  pasid_kind,
  output logic [DEPTH-1:0]                  copy_ok,

  output logic                              idle
);

  localparam int AGE_SIZE = REPLAY_SLOTS;

  // --------------------------------------------------------------------------
  // Entry storage
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0][2:0]                    state;
  logic [DEPTH-1:0]                         stale;
  logic [DEPTH-1:0]                         private_entry;
  logic [DEPTH-1:0]                         has_copy;
  logic [DEPTH-1:0][COUNT_W-1:0]            count;
  entry_key_t [DEPTH-1:0]                   key;
  logic [DEPTH-1:0][1:0]                    port;
  device_copy_t [DEPTH-1:0]                 device;
  pasid_copy_t [DEPTH-1:0]                  pasid;

  logic [DEPTH-1:0]                         is_free;
  logic [DEPTH-1:0]                         is_reserved;
  logic [DEPTH-1:0]                         is_waiting;
  logic [DEPTH-1:0]                         is_live;
  logic [DEPTH-1:0]                         matchable;

  // --------------------------------------------------------------------------
  // Age order
  // --------------------------------------------------------------------------
  logic [AGE_SIZE-1:0]                      age_valid;
  logic [SLOT_W:0]                          age_head;
  logic [SLOT_W:0]                          age_tail;
  logic                                     age_full;
  logic                                     holder_valid;
  logic [SLOT_W-1:0]                        holder_place;
  logic                                     holder_done;
  logic                                     holder_busy;
  logic                                     age_join;

  // --------------------------------------------------------------------------
  // Miss pipeline
  // --------------------------------------------------------------------------
  logic                                     m1_valid;
  miss_item_t                               m1_item;
  logic                                     m2_valid;
  miss_item_t                               m2_item;
  logic                                     m2_match;
  logic [DEPTH-1:0]                         m2_match_one;
  logic [ENTRY_W-1:0]                       m2_target;
  logic                                     m2_closing;
  logic [DEPTH-1:0]                         m2_closing_one;

  logic [RID_W-1:0]                         search_rid;
  logic [PASID_W-1:0]                       search_pasid;
  logic [VIEW_W-1:0]                        search_view;
  logic [DEPTH-1:0]                         rid_equal;
  logic [DEPTH-1:0]                         pasid_equal;
  logic [DEPTH-1:0]                         hits;
  logic                                     forward;
  logic                                     m1_match;
  logic [DEPTH-1:0]                         m1_match_one;
  logic [ENTRY_W-1:0]                       m1_target;
  logic                                     m1_closing;
  logic [DEPTH-1:0]                         m1_closing_one;

  logic                                     holder;
  logic                                     target_live;
  logic                                     target_waiting;
  logic                                     hit;
  logic                                     closing_stale;
  logic                                     closing_free;
  logic                                     convert;
  logic                                     rest;
  logic                                     use_reserved;
  logic                                     any_free;
  logic [DEPTH-1:0]                         free_first;
  logic [DEPTH-1:0]                         free_last;
  logic [31:0]                              free_reversed;
  logic                                     single_free;
  logic                                     allocate;
  logic                                     no_entry;
  logic                                     reserve;
  logic                                     release_reservation;
  logic                                     reserved_any;
  logic [DEPTH-1:0]                         create_one;
  logic [DEPTH-1:0]                         merge_one;
  logic [ENTRY_W-1:0]                       target;
  logic                                     creates;
  logic                                     creates_private;
  age_t                                     parked_age;

  logic [DEPTH-1:0]                         freed;
  logic                                     wake;

  // --------------------------------------------------------------------------
  // Entry classes
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < DEPTH; e++) begin : g_class
    assign is_free[e]     = state[e] == ENTRY_FREE;
    assign is_reserved[e] = state[e] == ENTRY_RESERVED;
    assign is_waiting[e]  = state[e] == ENTRY_WAITING;
    assign is_live[e]     = !is_free[e] && !is_reserved[e];
    assign matchable[e]   = (state[e] == ENTRY_WAITING || state[e] == ENTRY_REPLAY)
                         && !stale[e] && !private_entry[e];
  end

  // ==========================================================================
  // Stage M1: CAM search
  // ==========================================================================
  assign park_pop = park_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= park_valid;
    end
  end

  // Stage data loads every cycle and is read only when valid.
  always_ff @(posedge clk) begin
    m1_item <= park_head;
  end

  // The stale marking borrows the comparators, since the miss pipeline is
  // empty while an invalidation is applied.
  assign search_rid   = mark ? mark_rid : m1_item.item.req.rid;
  assign search_pasid = mark ? mark_pasid : m1_item.item.req.pasid;
  assign search_view  = mark ? mark_view : m1_item.item.req.view;

  for (genvar e = 0; e < DEPTH; e++) begin : g_compare
    assign rid_equal[e]   = key[e].rid == search_rid;
    assign pasid_equal[e] = key[e].pasid == search_pasid && key[e].view == search_view;
    assign hits[e]        = matchable[e]
                         && key[e].kind == m1_item.kind
                         && rid_equal[e]
                         && (m1_item.kind == FETCH_KIND_CONTEXT || pasid_equal[e]);
  end

  // An entry created by M2 in this cycle is not yet in the CAM.
  assign forward = m2_valid && creates && !creates_private
                && m2_item.kind == m1_item.kind
                && m2_item.item.req.rid == m1_item.item.req.rid
                && (m1_item.kind == FETCH_KIND_CONTEXT
                    || (m2_item.item.req.pasid == m1_item.item.req.pasid
                        && m2_item.item.req.view == m1_item.item.req.view));

  // No key is held by two matchable entries, so the hits are one-hot.
  assign m1_match     = forward || hits != '0;
  assign m1_match_one = forward ? create_one : hits;
  assign m1_target    = forward ? target : one_hot_index(32'(hits));

  // the last replay of a closing entry, unless M2 handles that entry now
  assign m1_closing = m1_item.kind == FETCH_KIND_PASID
                   && m1_item.item.replay
                   && m1_item.item.entry != NO_ENTRY
                   && state[m1_item.item.entry] == ENTRY_CLOSING
                   && !(m2_valid && m2_closing && m2_item.item.entry == m1_item.item.entry);

  for (genvar e = 0; e < DEPTH; e++) begin : g_closing
    assign m1_closing_one[e] = m1_closing && m1_item.item.entry == ENTRY_W'(e);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    m2_item        <= m1_item;
    m2_match       <= m1_match;
    m2_match_one   <= m1_match_one;
    m2_target      <= m1_target;
    m2_closing     <= m1_closing;
    m2_closing_one <= m1_closing_one;
  end

  // ==========================================================================
  // Stage M2: decision and update
  // ==========================================================================

  // The token holder never merges, so no other request can make its replay
  // anything but the last one of its entry. A match found in M1 counts only
  // if its entry has not freed or closed since.
  assign holder         = m2_item.item.age.aged && holder_valid && m2_item.item.age.place == holder_place;
  assign target_live    = (m2_match_one & matchable) != '0;
  assign target_waiting = (m2_match_one & is_waiting) != '0;
  assign hit            = m2_valid && m2_match && target_live && !holder;
  assign closing_stale  = (m2_closing_one & stale) != '0;
  assign closing_free   = m2_valid && m2_closing && (hit || closing_stale);
  assign convert        = m2_valid && m2_closing && !hit && !closing_stale;
  assign rest           = m2_valid && !hit && !convert;

  // M2 allocates the lowest free entry and a reservation takes the highest.
  // When only one is free the reservation has it, and the holder itself,
  // which makes no reservation, takes its reserved entry or the lowest.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      free_reversed[i] = (31 - i) < DEPTH ? is_free[(31 - i) % DEPTH] : 1'b0;
    end
  end

  always_comb begin
    logic [31:0] last_reversed;
    last_reversed = lowest_one(free_reversed);
    for (int e = 0; e < DEPTH; e++) begin
      free_last[e] = last_reversed[31 - e];
    end
  end

  assign reserved_any = is_reserved != '0;
  assign any_free     = is_free != '0;
  assign free_first   = DEPTH'(lowest_one(32'(is_free)));
  assign single_free  = free_first == free_last;
  assign use_reserved = rest && holder && reserved_any;
  assign allocate     = rest && !use_reserved && any_free && !(reserve && single_free);
  assign no_entry     = rest && !use_reserved && !allocate;

  assign create_one = ({DEPTH{convert}} & m2_closing_one)
                    | ({DEPTH{use_reserved}} & is_reserved)
                    | ({DEPTH{allocate}} & free_first);
  assign merge_one  = {DEPTH{hit}} & m2_match_one;

  always_comb begin
    if (hit) begin
      target = m2_target;
    end else if (convert) begin
      target = m2_item.item.entry;
    end else if (use_reserved) begin
      target = one_hot_index(32'(is_reserved));
    end else begin
      target = one_hot_index(32'(free_first));
    end
  end

  assign creates         = convert || use_reserved || allocate;
  assign creates_private = holder || (convert && (m2_closing_one & private_entry) != '0);

  // --------------------------------------------------------------------------
  // Parking
  // --------------------------------------------------------------------------
  assign age_join   = no_entry && !m2_item.item.age.aged && !age_full;
  assign parked_age = age_join ? {1'b1, age_tail[SLOT_W-1:0]} : m2_item.item.age;

  assign append            = m2_valid;
  assign append_entry      = m2_target;
  assign append_new        = create_one;
  assign append_data.port  = m2_item.item.port;
  assign append_data.req   = m2_item.item.req;
  assign append_data.entry = no_entry ? NO_ENTRY : target;
  assign append_data.age   = parked_age;

  always_comb begin
    if (hit && target_waiting) begin
      append_list = LIST_ENTRY;
    end else if (hit) begin
      append_list = LIST_REPLAY;
    end else if (no_entry) begin
      append_list = LIST_NO_ENTRY;
    end else begin
      append_list = LIST_NEW;
    end
  end

  // --------------------------------------------------------------------------
  // Token reservation and no-entry wakeup
  // --------------------------------------------------------------------------

  // A previous holder's private entry still counts until it frees. A
  // reservation lasts while its holder does, and until the holder converts
  // its closing entry instead.
  assign release_reservation = holder_done || !holder_valid || (convert && holder);

  assign holder_busy = (private_entry & is_live) != '0 || reserved_any;
  assign reserve     = holder_valid && !holder_done && !holder_busy && any_free
                    && !(m2_valid && holder);

  always_comb begin
    holder_done = 1'b0;
    for (int b = 0; b < LANES; b++) begin
      holder_done = holder_done || (done_aged[b] && done_place[b] == holder_place);
    end
  end

  // Every free wakes the no-entry list. A response that releases its own
  // list in the same cycle goes first.
  assign release_entry    = response_valid;
  assign release_index    = response_entry;
  assign release_no_entry = !no_entry_empty && (wake || is_free != '0) && !response_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= 1'b0;
    end else begin
      wake <= (wake || freed != '0) && !release_no_entry;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic               create;
    logic               merge;
    logic               respond;
    logic               left_last_pasid;
    logic [2:0]         left_count;
    logic [COUNT_W-1:0] count_next;
    logic               last_left;
    logic               closes;
    logic               mark_hit;
    logic               key_write;
    logic               device_write;
    logic               pasid_write;
    entry_key_t         key_held;
    logic [1:0]         port_held;
    device_copy_t       device_held;
    pasid_copy_t        pasid_held;

    assign create  = create_one[e];
    assign merge   = merge_one[e];
    assign respond = response_valid && response_entry == ENTRY_W'(e);

    always_comb begin
      left_count      = '0;
      left_last_pasid = 1'b0;
      for (int b = 0; b < LANES; b++) begin
        if (left_valid[b] && left_entry[b] == ENTRY_W'(e)) begin
          left_count      = left_count + 1'b1;
          left_last_pasid = left_last_pasid || (left_missed[b] && left_kind[b] == FETCH_KIND_PASID);
        end
      end
    end

    assign count_next = count[e] + COUNT_W'(merge) - COUNT_W'(left_count);
    assign last_left  = state[e] == ENTRY_REPLAY && left_count != '0 && !merge
                     && count[e] == COUNT_W'(left_count);
    assign closes     = last_left && left_last_pasid && key[e].kind == FETCH_KIND_CONTEXT
                     && has_copy[e] && !stale[e];

    always_comb begin
      case (mark_scope)
        SCOPE_ALL:     mark_hit = 1'b1;
        SCOPE_CONTEXT: mark_hit = rid_equal[e];
        SCOPE_PASID:   mark_hit = key[e].kind == FETCH_KIND_PASID && rid_equal[e] && pasid_equal[e];
        default:       mark_hit = 1'b0;
      endcase
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    // An entry frees when its list is empty and every replay of it has
    // passed edge 6. A CONTEXT entry whose last replay missed the PASID cache
    // closes instead and waits for that miss.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e] <= ENTRY_FREE;
      end else if (create) begin
        state[e] <= ENTRY_WAITING;
      end else if (respond) begin
        state[e] <= ENTRY_REPLAY;
      end else if (closing_free && m2_closing_one[e]) begin
        state[e] <= ENTRY_FREE;
      end else if (closes) begin
        state[e] <= ENTRY_CLOSING;
      end else if (last_left) begin
        state[e] <= ENTRY_FREE;
      end else if (state[e] == ENTRY_RESERVED && release_reservation) begin
        state[e] <= ENTRY_FREE;
      end else if (reserve && free_last[e]) begin
        state[e] <= ENTRY_RESERVED;
      end
    end

    assign freed[e] = (closing_free && m2_closing_one[e])
                   || (last_left && !closes)
                   || (state[e] == ENTRY_RESERVED && release_reservation);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[e] <= '0;
      end else if (create) begin
        count[e] <= COUNT_W'(1);
      end else begin
        count[e] <= count_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale[e] <= 1'b0;
      end else if (create) begin
        stale[e] <= 1'b0;
      end else if (mark && mark_hit && is_live[e]) begin
        stale[e] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        private_entry[e] <= 1'b0;
      end else if (create) begin
        private_entry[e] <= creates_private;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        has_copy[e] <= 1'b0;
      end else if (create) begin
        has_copy[e] <= 1'b0;
      end else if (respond) begin
        has_copy[e] <= !stale[e];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_pending[e] <= 1'b0;
      end else if (create) begin
        fetch_pending[e] <= 1'b1;
      end else if (fetch_sent && fetch_sent_entry == ENTRY_W'(e)) begin
        fetch_pending[e] <= 1'b0;
      end
    end

    // ------------------------------------------------------------------------
    // Key and kept copy, clocked only when written
    // ------------------------------------------------------------------------

    // The writes are decided late in the cycle, so each group loads through an
    // enable multiplexer rather than a clock gate, which the tree clocks well
    // ahead of its registers.
    assign key_write    = create;
    assign device_write = create || (respond && !stale[e] && key_held.kind == FETCH_KIND_CONTEXT);
    assign pasid_write  = !create && respond && !stale[e] && key_held.kind == FETCH_KIND_PASID;

    always_ff @(posedge clk) begin
      if (key_write) begin
        key_held.kind  <= m2_item.kind;
        key_held.rid   <= m2_item.item.req.rid;
        key_held.pasid <= m2_item.item.req.pasid;
        key_held.view  <= m2_item.item.req.view;
        port_held      <= m2_item.item.port;
      end
    end

    // A converted entry keeps its requester ID and takes the device-context
    // fields that its last replay saw.
    always_ff @(posedge clk) begin
      if (create) begin
        device_held.present <= 1'b1;
        device_held.fpd     <= m2_item.fpd;
        device_held.dir     <= m2_item.dir;
      end else if (device_write) begin
        device_held.present <= response_present;
        device_held.fpd     <= response_fpd;
        device_held.dir     <= response_dir;
      end
    end

    always_ff @(posedge clk) begin
      if (pasid_write) begin
        pasid_held.present <= response_present;
        pasid_held.domain  <= response_domain;
        pasid_held.root    <= response_root;
      end
    end

    assign key[e]    = key_held;
    assign port[e]   = port_held;
    assign device[e] = device_held;
    assign pasid[e]  = pasid_held;

    // ------------------------------------------------------------------------
    // Views
    // ------------------------------------------------------------------------
    assign entry_state[e] = state[e];
    assign entry_stale[e] = stale[e];
    assign entry_key[e]   = key[e];
    assign entry_port[e]  = port[e];
    assign entry_dir[e]   = device[e].dir;
    assign device_copy[e] = device[e];
    assign pasid_copy[e]  = pasid[e];
    assign pasid_kind[e]  = key[e].kind == FETCH_KIND_PASID;
    assign copy_ok[e]     = state[e] == ENTRY_REPLAY && has_copy[e] && !stale[e];
  end

  // ==========================================================================
  // Age order
  // ==========================================================================

  // A request joins the first time it finds the table full and leaves when it
  // completes. The oldest member holds the token. Places of members that
  // completed ahead of the head are skipped one a cycle.
  assign age_full     = (age_tail - age_head) == (SLOT_W + 1)'(AGE_SIZE);
  assign holder_place = age_head[SLOT_W-1:0];
  assign holder_valid = age_head != age_tail && age_valid[holder_place];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_head <= '0;
      age_tail <= '0;
    end else begin
      if (age_join) begin
        age_tail <= age_tail + 1'b1;
      end
      if (age_head != age_tail && !age_valid[holder_place]) begin
        age_head <= age_head + 1'b1;
      end
    end
  end

  for (genvar p = 0; p < AGE_SIZE; p++) begin : g_age
    logic done;

    always_comb begin
      done = 1'b0;
      for (int b = 0; b < LANES; b++) begin
        done = done || (done_aged[b] && done_place[b] == SLOT_W'(p));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        age_valid[p] <= 1'b0;
      end else if (age_join && age_tail[SLOT_W-1:0] == SLOT_W'(p)) begin
        age_valid[p] <= 1'b1;
      end else if (done) begin
        age_valid[p] <= 1'b0;
      end
    end
  end

  assign idle = !m1_valid && !m2_valid;

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) $countones(is_reserved) <= 1);
  assert property (@(posedge clk) disable iff (!rst_n) $countones(hits) <= 1);
  assert property (@(posedge clk) disable iff (!rst_n) !convert || state[target] == ENTRY_CLOSING);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(use_reserved || allocate) || state[target] == ENTRY_FREE || state[target] == ENTRY_RESERVED);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !response_valid || state[response_entry] == ENTRY_WAITING);

endmodule
