// ============================================================================
// edasich_reference.sv : transaction-level model of the translation function
// ============================================================================

package edasich_reference_pkg;

  import edasich_pkg::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Accepted miss-table depths
  localparam int SMALLEST_TABLE_DEPTH = 17;
  localparam int LARGEST_TABLE_DEPTH  = 24;

  // --------------------------------------------------------------------------
  // Table entries held by the fetch agent and the walker
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                present;
    logic                fpd;
    logic [DIR_W-1:0]    dir;
  } context_entry_t;

  typedef struct packed {
    logic                present;
    logic [DOMAIN_W-1:0] domain;
    logic [ROOT_W-1:0]   root;
  } pasid_entry_t;

  typedef struct packed {
    logic                present;
    logic [PERM_W-1:0]   perm;
    logic [ATTR_W-1:0]   attr;
    logic [PPN_W-1:0]    ppn;
  } page_entry_t;

  typedef logic [ROOT_W+PAGE_W-1:0] walk_key_t;

  // --------------------------------------------------------------------------
  // Records of responses given
  // --------------------------------------------------------------------------
  // A record key is {kind, body}. Bodies: context {rid}, PASID {rid, pasid,
  // view}, translation {domain, view, page}.
  typedef logic [69:0] record_key_t;

  localparam logic [1:0] RECORD_CONTEXT     = 2'd0;
  localparam logic [1:0] RECORD_PASID       = 2'd1;
  localparam logic [1:0] RECORD_TRANSLATION = 2'd2;

  // A response may be used by a request accepted before it was killed and
  // completing after it was given.
  typedef struct {
    longint      snapshot;
    longint      given;
    longint      killed;
    logic [63:0] value;
  } record_t;

  typedef struct {
    bit          valid;
    request_t    req;
    longint      accepted;
  } pending_t;

  typedef struct {
    logic              kind;
    logic [RID_W-1:0]  rid;
    logic [PASID_W-1:0] pasid;
    logic [VIEW_W-1:0] view;
    longint            requested;
    bit                invalidated;
    int                pending_peak;
  } fetch_outstanding_t;

  typedef struct {
    logic [DOMAIN_W-1:0] domain;
    logic [VIEW_W-1:0]   view;
    logic [PAGE_W-1:0]   page;
    longint              requested;
    bit                  invalidated;
  } walk_outstanding_t;

  typedef struct {
    int                  port;
    request_t            req;
    logic [STATUS_W-1:0] status;
    logic [DOMAIN_W-1:0] domains [4];
    int                  domain_count;
    bit                  must;
    longint              completed;
  } page_request_expected_t;

  typedef struct {
    page_request_t       descriptor;
    longint              seen;
  } page_request_seen_t;

  typedef struct {
    invalidation_t       descriptor;
    longint              started;
    longint              ended;
  } invalidation_record_t;

  // --------------------------------------------------------------------------
  // Key helpers
  // --------------------------------------------------------------------------
  function automatic record_key_t context_key(logic [RID_W-1:0] rid);
    return {RECORD_CONTEXT, 52'd0, rid};
  endfunction

  function automatic record_key_t pasid_key(logic [RID_W-1:0] rid, logic [PASID_W-1:0] pasid,
                                            logic [VIEW_W-1:0] view);
    return {RECORD_PASID, 29'd0, rid, pasid, view};
  endfunction

  function automatic record_key_t translation_key(logic [DOMAIN_W-1:0] domain,
                                                  logic [VIEW_W-1:0] view,
                                                  logic [PAGE_W-1:0] page);
    return {RECORD_TRANSLATION, 1'b0, domain, view, page};
  endfunction

  function automatic bit record_present(record_key_t key, logic [63:0] value);
    case (key[69:68])
      RECORD_CONTEXT: return value[DIR_W+1];
      RECORD_PASID:   return value[DOMAIN_W+ROOT_W];
      default:        return value[PERM_W+ATTR_W+PPN_W];
    endcase
  endfunction

  function automatic bit permitted(logic [PERM_W-1:0] perm, logic [ACCESS_W-1:0] access);
    case (access)
      ACCESS_READ:    return perm[PERM_READ];
      ACCESS_WRITE:   return perm[PERM_WRITE];
      ACCESS_EXECUTE: return perm[PERM_EXECUTE];
      default:        return perm[PERM_READ] && perm[PERM_WRITE];
    endcase
  endfunction

  function automatic bit is_global(logic [2:0] kind);
    return kind == INVAL_GLOBAL || kind > INVAL_PAGE;
  endfunction

  // Cached device contexts, PASID-and-view entries and translations that an
  // invalidation removes. A PASID-and-view line survives a context
  // invalidation, but a miss entry of that requester does not, so only the
  // not-present PASID answers (which are never cached) die with it.
  function automatic bit invalidation_covers(invalidation_t inv, record_key_t key, logic [63:0] value);
    if (is_global(inv.kind)) begin
      return 1'b1;
    end
    case (inv.kind)
      INVAL_CONTEXT: begin
        if (key[69:68] == RECORD_CONTEXT) begin
          return key[15:0] == inv.rid;
        end
        if (key[69:68] == RECORD_PASID) begin
          return key[38:23] == inv.rid && !record_present(key, value);
        end
        return 1'b0;
      end
      INVAL_PASID: begin
        return key[69:68] == RECORD_PASID && key[38:0] == {inv.rid, inv.pasid, inv.view};
      end
      INVAL_DOMAIN: begin
        return key[69:68] == RECORD_TRANSLATION && key[66:51] == inv.domain;
      end
      default: begin
        return key[69:68] == RECORD_TRANSLATION && key[66:0] == {inv.domain, inv.view, inv.page};
      end
    endcase
  endfunction

  // perm, attr and ppn carry nothing for the fault statuses without a leaf
  function automatic bit same_completion(completion_t expected, completion_t seen);
    if (expected.status == STATUS_OK || expected.status == STATUS_PERMISSION) begin
      return expected == seen;
    end
    return expected.rid == seen.rid && expected.tag == seen.tag && expected.status == seen.status;
  endfunction

  // Table fetches in flight that an invalidation drops when they return.
  function automatic bit invalidation_drops_fetch(invalidation_t inv, record_key_t key);
    if (is_global(inv.kind)) begin
      return key[69:68] != RECORD_TRANSLATION;
    end
    if (inv.kind == INVAL_CONTEXT) begin
      return (key[69:68] == RECORD_CONTEXT && key[15:0] == inv.rid) ||
             (key[69:68] == RECORD_PASID && key[38:23] == inv.rid);
    end
    if (inv.kind == INVAL_PASID) begin
      return key[69:68] == RECORD_PASID && key[38:0] == {inv.rid, inv.pasid, inv.view};
    end
    return 1'b0;
  endfunction

  function automatic string describe_completion(completion_t cpl);
    return $sformatf("rid=%04h tag=%0d status=%0d perm=%03b attr=%0d ppn=%012h",
                     cpl.rid, cpl.tag, cpl.status, cpl.perm, cpl.attr, cpl.ppn);
  endfunction

  function automatic string describe_request(request_t req);
    return $sformatf("rid=%04h pasid=%05h view=%0d access=%0d tag=%0d page=%012h",
                     req.rid, req.pasid, req.view, req.access, req.tag, req.page);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class edasich_reference;

    // ------------------------------------------------------------------------
    // Table data and responses
    // ------------------------------------------------------------------------
    context_entry_t         context_table [logic [RID_W-1:0]];
    pasid_entry_t           pasid_table [logic [RID_W+PASID_W+VIEW_W-1:0]];
    page_entry_t            page_table [walk_key_t];
    longint                 root_retired [logic [ROOT_W-1:0]];

    record_t                records [record_key_t][$];
    invalidation_record_t   invalidations [$];
    invalidation_record_t   invalidation_now;
    bit                     invalidation_busy;

    // ------------------------------------------------------------------------
    // Requests and agents
    // ------------------------------------------------------------------------
    pending_t               pending [PORTS][128];
    int                     pending_count;
    fetch_outstanding_t     fetches [logic [FETCH_ID_W-1:0]];
    walk_outstanding_t      walks [logic [WALK_ID_W-1:0]];
    int                     generation;

    bit                     fetch_epoch_known;
    logic [EPOCH_W-1:0]     fetch_epoch;
    int                     fetch_resets;
    bit                     walk_epoch_known [SLICES];
    logic [EPOCH_W-1:0]     walk_epoch [SLICES];
    int                     walk_resets [SLICES];

    // ------------------------------------------------------------------------
    // Page requests
    // ------------------------------------------------------------------------
    bit                     page_requests_enabled;
    page_request_expected_t page_requests_expected [$];
    page_request_seen_t     page_requests_early [$];
    int                     page_requests_matched;

    // ------------------------------------------------------------------------
    // Counters and errors
    // ------------------------------------------------------------------------
    longint                 now;
    int                     errors;
    int                     completions;
    int                     fetch_count;
    int                     walk_count;
    int                     fetches_in_flight_peak;
    longint                 table_full_seen;

    // A miss-table entry holds at least one request in flight, or is stale and
    // waits for its fetch. While these together stay below the depth the table
    // cannot be full. A request that once found it full takes private entries
    // until it completes, and only such an entry fetches a key that is already
    // being fetched. Until the bench has measured the depth, the smallest and
    // largest accepted depths stand in for it.
    int                     table_full_requests;
    int                     table_entries;

    function new();
      generation            = 0;
      pending_count         = 0;
      invalidation_busy     = 0;
      fetch_epoch_known     = 0;
      fetch_epoch           = '0;
      fetch_resets          = 0;
      page_requests_enabled = 1;
      page_requests_matched = 0;
      now                   = 0;
      errors                = 0;
      completions           = 0;
      fetch_count           = 0;
      walk_count            = 0;
      fetches_in_flight_peak = 0;
      table_full_seen        = -1;
      table_full_requests    = SMALLEST_TABLE_DEPTH;
      table_entries          = LARGEST_TABLE_DEPTH;
      for (int s = 0; s < SLICES; s++) begin
        walk_epoch_known[s] = 0;
        walk_epoch[s]       = '0;
        walk_resets[s]      = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int t = 0; t < 128; t++) begin
          pending[p][t].valid = 0;
        end
      end
    endfunction

    function void set_table_depth(int depth);
      table_full_requests = depth;
      table_entries       = depth;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 40) begin
        $display("ERROR cycle %0d: %s", now, text);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Table contents, with defaults for entries never written
    // ------------------------------------------------------------------------
    function context_entry_t context_of(logic [RID_W-1:0] rid);
      context_entry_t entry;
      if (context_table.exists(rid)) begin
        return context_table[rid];
      end
      entry.present = 1'b1;
      entry.fpd     = 1'b0;
      entry.dir     = rid[11:0] ^ {3{rid[15:12]}} ^ 12'h5a3;
      return entry;
    endfunction

    function logic [ROOT_W-1:0] default_root(logic [DOMAIN_W-1:0] domain, logic [VIEW_W-1:0] view);
      return {8'h5c, domain, 13'h1a3, view};
    endfunction

    function pasid_entry_t pasid_of(logic [RID_W-1:0] rid, logic [PASID_W-1:0] pasid, logic [VIEW_W-1:0] view);
      pasid_entry_t entry;
      if (pasid_table.exists({rid, pasid, view})) begin
        return pasid_table[{rid, pasid, view}];
      end
      entry.present = 1'b1;
      entry.domain  = 16'h0100 + 16'(rid[5:0] ^ pasid[5:0]);
      entry.root    = default_root(entry.domain, view);
      return entry;
    endfunction

    function page_entry_t page_of(logic [ROOT_W-1:0] root, logic [PAGE_W-1:0] page);
      page_entry_t entry;
      if (page_table.exists({root, page})) begin
        return page_table[{root, page}];
      end
      entry.present = page[7:0] != 8'he7;
      entry.perm    = (page[5:0] == 6'h2d) ? 3'b001 : 3'b111;
      entry.attr    = root[2:0] ^ page[10:8] ^ root[26:24];
      entry.ppn     = page ^ {root, 8'h00} ^ 48'h0000_4000_0000;
      return entry;
    endfunction

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------
    function bit usable(record_t record, longint accepted, longint completed);
      return record.given < completed && accepted < record.killed;
    endfunction

    function void add_record(record_key_t key, logic [63:0] value, longint snapshot, longint given);
      record_t record;
      record.snapshot = snapshot;
      record.given    = given;
      record.killed   = NEVER;
      record.value    = value;

      // a fetch answered after an invalidation of it has finished is dropped
      foreach (invalidations[i]) begin
        if (invalidations[i].started > snapshot && invalidations[i].ended < given &&
            invalidation_drops_fetch(invalidations[i].descriptor, key)) begin
          return;
        end
      end

      foreach (invalidations[i]) begin
        if (invalidations[i].started > snapshot && invalidation_covers(invalidations[i].descriptor, key, value)) begin
          if (invalidations[i].ended < record.killed) begin
            record.killed = invalidations[i].ended;
          end
        end
      end

      // merge with an equal live record, so repeated fetches do not grow the list
      if (record.killed == NEVER && records.exists(key)) begin
        foreach (records[key][i]) begin
          if (records[key][i].killed == NEVER && records[key][i].value == value) begin
            if (snapshot > records[key][i].snapshot) begin
              records[key][i].snapshot = snapshot;
            end
            return;
          end
        end
      end
      records[key].push_back(record);
    endfunction

    function string describe_records(string name, record_key_t key);
      string text;
      text = "";
      if (records.exists(key)) begin
        foreach (records[key][i]) begin
          text = {text, $sformatf("\n    %s answer %h snapshot %0d given %0d killed %0d", name, records[key][i].value,
                                  records[key][i].snapshot, records[key][i].given,
                                  records[key][i].killed == NEVER ? -1 : records[key][i].killed)};
        end
      end
      return text;
    endfunction

    // Drop records that no request in flight or to come can use.
    function void prune();
      longint oldest;
      record_key_t keys [$];
      oldest = now;
      for (int p = 0; p < PORTS; p++) begin
        for (int t = 0; t < 128; t++) begin
          if (pending[p][t].valid && pending[p][t].accepted < oldest) begin
            oldest = pending[p][t].accepted;
          end
        end
      end
      foreach (records[key]) begin
        for (int i = records[key].size() - 1; i >= 0; i--) begin
          if (records[key][i].killed <= oldest) begin
            records[key].delete(i);
          end
        end
        if (records[key].size() == 0) begin
          keys.push_back(key);
        end
      end
      foreach (keys[i]) begin
        records.delete(keys[i]);
      end
      while (invalidations.size() > 0 && invalidations[0].ended + 4096 < now) begin
        void'(invalidations.pop_front());
      end
    endfunction

    // ------------------------------------------------------------------------
    // Device ports
    // ------------------------------------------------------------------------
    function void accept(int port, request_t req, longint cycle);
      now = cycle;
      if (pending[port][req.tag].valid) begin
        error($sformatf("bench issued tag %0d twice on port %0d", req.tag, port));
      end
      pending[port][req.tag].valid    = 1;
      pending[port][req.tag].req      = req;
      pending[port][req.tag].accepted = cycle;
      pending_count++;
      note_occupancy();
    endfunction

    function void note_occupancy();
      int bound;
      bound = pending_count;
      foreach (fetches[id]) begin
        if (fetches[id].invalidated) bound++;
      end
      foreach (fetches[id]) begin
        if (bound > fetches[id].pending_peak) begin
          fetches[id].pending_peak = bound;
        end
      end
      if (bound >= table_full_requests) begin
        table_full_seen = now;
      end
    endfunction

    function longint oldest_accepted();
      longint oldest;
      oldest = NEVER;
      for (int p = 0; p < PORTS; p++) begin
        for (int t = 0; t < 128; t++) begin
          if (pending[p][t].valid && pending[p][t].accepted < oldest) begin
            oldest = pending[p][t].accepted;
          end
        end
      end
      return oldest;
    endfunction

    function void complete(int port, completion_t cpl, longint cycle);
      pending_t               entry;
      request_t               req;
      completion_t            candidate;
      completion_t            first_candidate;
      int                     candidates;
      bit                     matched;
      bit                     must;
      bit                     may;
      page_request_expected_t expected;
      record_key_t            ck;
      record_key_t            pk;
      record_key_t            tk;
      context_entry_t         device;
      pasid_entry_t           pasid;
      page_entry_t            page;
      bit                     descriptor;

      now = cycle;
      if (!pending[port][cpl.tag].valid) begin
        error($sformatf("port %0d completion with no request outstanding: %s", port, describe_completion(cpl)));
        return;
      end
      entry = pending[port][cpl.tag];
      req   = entry.req;
      pending[port][cpl.tag].valid = 0;
      pending_count--;
      completions++;

      expected.port         = port;
      expected.req          = req;
      expected.status       = cpl.status;
      expected.domain_count = 0;
      expected.completed    = cycle;
      candidates = 0;
      matched    = 0;
      must       = 1;
      may        = 0;
      first_candidate = '0;

      // every combination of usable answers
      ck = context_key(req.rid);
      pk = pasid_key(req.rid, req.pasid, req.view);
      if (records.exists(ck)) begin
        foreach (records[ck][i]) begin
          if (!usable(records[ck][i], entry.accepted, cycle)) begin
            continue;
          end
          device = context_entry_t'(records[ck][i].value[DIR_W+1:0]);
          if (!device.present) begin
            candidate = '{rid: req.rid, tag: req.tag, status: STATUS_CONTEXT, perm: '0, attr: '0, ppn: '0};
            if (candidates == 0) first_candidate = candidate;
            candidates++;
            if (same_completion(candidate, cpl)) begin
              matched = 1;
              must    = 0;
            end
            continue;
          end
          if (!records.exists(pk)) begin
            continue;
          end
          foreach (records[pk][j]) begin
            if (!usable(records[pk][j], entry.accepted, cycle)) begin
              continue;
            end
            pasid = pasid_entry_t'(records[pk][j].value[DOMAIN_W+ROOT_W:0]);
            if (!pasid.present) begin
              candidate = '{rid: req.rid, tag: req.tag, status: STATUS_PASID, perm: '0, attr: '0, ppn: '0};
              if (candidates == 0) first_candidate = candidate;
              candidates++;
              if (same_completion(candidate, cpl)) begin
                matched = 1;
                must    = 0;
              end
              continue;
            end
            tk = translation_key(pasid.domain, req.view, req.page);
            if (!records.exists(tk)) begin
              continue;
            end
            foreach (records[tk][k]) begin
              if (!usable(records[tk][k], entry.accepted, cycle)) begin
                continue;
              end
              page = page_entry_t'(records[tk][k].value[PERM_W+ATTR_W+PPN_W:0]);
              if (!page.present) begin
                candidate  = '{rid: req.rid, tag: req.tag, status: STATUS_PAGE, perm: '0, attr: '0, ppn: '0};
                descriptor = !device.fpd && page_requests_enabled;
              end else if (permitted(page.perm, req.access)) begin
                candidate  = '{rid: req.rid, tag: req.tag, status: STATUS_OK, perm: page.perm, attr: page.attr, ppn: page.ppn};
                descriptor = 0;
              end else begin
                candidate  = '{rid: req.rid, tag: req.tag, status: STATUS_PERMISSION, perm: page.perm, attr: page.attr, ppn: page.ppn};
                descriptor = !device.fpd && page_requests_enabled;
              end
              if (candidates == 0) first_candidate = candidate;
              candidates++;
              if (same_completion(candidate, cpl)) begin
                matched = 1;
                if (descriptor) begin
                  may = 1;
                  if (expected.domain_count < 4) begin
                    expected.domains[expected.domain_count] = pasid.domain;
                    expected.domain_count++;
                  end
                end else begin
                  must = 0;
                end
              end
            end
          end
        end
      end

      if (!matched) begin
        error($sformatf("port %0d completion differs from the model\n    request  %s accepted %0d\n    seen     %s\n    expected %s (%0d allowed)%s%s",
                        port, describe_request(req), entry.accepted, describe_completion(cpl),
                        candidates > 0 ? describe_completion(first_candidate) : "no answer given for this request",
                        candidates, describe_records("context", ck), describe_records("PASID", pk)));
        return;
      end

      // descriptor seen before its completion
      for (int i = 0; i < page_requests_early.size(); i++) begin
        page_request_t d;
        d = page_requests_early[i].descriptor;
        if (d.port == 2'(port) && d.tag == req.tag && d.rid == req.rid && d.page == req.page) begin
          if (!may) begin
            error($sformatf("port %0d tag %0d: page request sent for a completion that must not send one", port, req.tag));
          end else begin
            expected.must = must;
            if (!descriptor_matches(expected, d)) begin
              error($sformatf("port %0d tag %0d: page request fields differ from the completion", port, req.tag));
            end
            page_requests_matched++;
          end
          page_requests_early.delete(i);
          return;
        end
      end
      if (may) begin
        expected.must = must;
        page_requests_expected.push_back(expected);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Page requests
    // ------------------------------------------------------------------------
    function bit descriptor_matches(page_request_expected_t expected, page_request_t d);
      bit domain_ok;
      domain_ok = 0;
      for (int i = 0; i < expected.domain_count; i++) begin
        if (expected.domains[i] == d.domain) begin
          domain_ok = 1;
        end
      end
      return domain_ok && d.reserved == '0 && d.port == 2'(expected.port) &&
             d.rid == expected.req.rid && d.pasid == expected.req.pasid && d.view == expected.req.view &&
             d.access == expected.req.access && d.tag == expected.req.tag && d.page == expected.req.page &&
             d.status == expected.status;
    endfunction

    function void page_request(page_request_t d, longint cycle);
      page_request_seen_t seen;
      now = cycle;
      for (int i = 0; i < page_requests_expected.size(); i++) begin
        if (descriptor_matches(page_requests_expected[i], d)) begin
          page_requests_expected.delete(i);
          page_requests_matched++;
          return;
        end
      end
      seen.descriptor = d;
      seen.seen       = cycle;
      page_requests_early.push_back(seen);
    endfunction

    // Reconcile the descriptors seen with the sticky overflow bit, then start
    // a fresh account. Called once the ports have drained.
    function void page_requests_settle(bit overflow, longint cycle);
      int missing_must;
      int missing_may;
      now = cycle;
      missing_must = 0;
      missing_may  = 0;
      foreach (page_requests_expected[i]) begin
        if (page_requests_expected[i].must) begin
          missing_must++;
          if (!overflow && missing_must <= 4) begin
            error($sformatf("page request missing: port %0d %s status %0d, completed %0d",
                            page_requests_expected[i].port, describe_request(page_requests_expected[i].req),
                            page_requests_expected[i].status, page_requests_expected[i].completed));
          end
        end else begin
          missing_may++;
        end
      end
      foreach (page_requests_early[i]) begin
        page_request_t d;
        d = page_requests_early[i].descriptor;
        error($sformatf("page request without a faulting completion: port %0d rid %04h tag %0d page %012h status %0d (cycle %0d)",
                        d.port, d.rid, d.tag, d.page, d.status, page_requests_early[i].seen));
      end
      if (overflow && missing_must == 0 && missing_may == 0) begin
        error("PR_OVERFLOW set but every descriptor was delivered");
      end
      page_requests_expected.delete();
      page_requests_early.delete();
    endfunction

    // Descriptors in the crossing may be lost or counted late around a fabric reset.
    function void page_requests_fabric_reset();
      foreach (page_requests_expected[i]) begin
        page_requests_expected[i].must = 0;
      end
    endfunction

    function int page_requests_missing();
      return page_requests_expected.size();
    endfunction

    // ------------------------------------------------------------------------
    // Table fetch
    // ------------------------------------------------------------------------
    function bit request_waiting(logic kind, logic [RID_W-1:0] rid, logic [PASID_W-1:0] pasid,
                                 logic [VIEW_W-1:0] view, logic [DIR_W-1:0] dir);
      record_key_t ck;
      ck = context_key(rid);
      for (int p = 0; p < PORTS; p++) begin
        for (int t = 0; t < 128; t++) begin
          if (!pending[p][t].valid || pending[p][t].req.rid != rid) begin
            continue;
          end
          if (kind == FETCH_KIND_CONTEXT) begin
            return 1;
          end
          if (pending[p][t].req.pasid != pasid || pending[p][t].req.view != view || !records.exists(ck)) begin
            continue;
          end
          foreach (records[ck][i]) begin
            context_entry_t device;
            device = context_entry_t'(records[ck][i].value[DIR_W+1:0]);
            if (usable(records[ck][i], pending[p][t].accepted, now) && device.present && device.dir == dir) begin
              return 1;
            end
          end
        end
      end
      return 0;
    endfunction

    function void fetch_request(fetch_request_t f, longint cycle);
      logic [ENTRY_W-1:0] entry;
      logic [EPOCH_W-1:0] epoch;
      fetch_outstanding_t fetch;
      now   = cycle;
      entry = f.id[FETCH_ID_W-1:EPOCH_W];
      epoch = f.id[EPOCH_W-1:0];
      fetch_count++;

      if (fetch_epoch_known && epoch != EPOCH_W'(fetch_epoch + fetch_resets)) begin
        error($sformatf("fetch epoch %0d, expected %0d after %0d resets", epoch, EPOCH_W'(fetch_epoch + fetch_resets), fetch_resets));
      end
      fetch_epoch_known = 1;
      fetch_epoch       = epoch;
      fetch_resets      = 0;

      if (entry >= table_entries) begin
        error($sformatf("fetch entry %0d beyond a miss table of %0d entries", entry, table_entries));
      end
      if (fetches.exists(f.id)) begin
        error($sformatf("fetch id %03h reused while its response is outstanding", f.id));
      end
      foreach (fetches[id]) begin
        if (fetches[id].kind == f.kind && fetches[id].rid == f.rid && !fetches[id].invalidated &&
            fetches[id].pending_peak < table_full_requests && oldest_accepted() > table_full_seen &&
            (f.kind == FETCH_KIND_CONTEXT || (fetches[id].pasid == f.pasid && fetches[id].view == f.view))) begin
          error($sformatf("second %s fetch for rid %04h pasid %05h view %0d while id %03h is outstanding (sent %0d, at most %0d entries in use since)",
                          f.kind == FETCH_KIND_CONTEXT ? "context" : "PASID", f.rid, f.pasid, f.view, id,
                          fetches[id].requested, fetches[id].pending_peak));
        end
      end
      if (f.kind == FETCH_KIND_CONTEXT) begin
        if (!request_waiting(f.kind, f.rid, f.pasid, f.view, f.dir)) begin
          error($sformatf("context fetch for rid %04h matches no waiting request", f.rid));
        end
      end else if (!request_waiting(f.kind, f.rid, f.pasid, f.view, f.dir)) begin
        error($sformatf("PASID fetch rid %04h pasid %05h view %0d dir %03h matches no waiting request and device context",
                        f.rid, f.pasid, f.view, f.dir));
      end

      fetch.kind        = f.kind;
      fetch.rid         = f.rid;
      fetch.pasid       = f.pasid;
      fetch.view        = f.view;
      fetch.requested    = cycle;
      fetch.invalidated  = invalidation_busy;
      fetch.pending_peak = pending_count;
      fetches[f.id]      = fetch;
      note_occupancy();
      if (fetches.size() > fetches_in_flight_peak) begin
        fetches_in_flight_peak = fetches.size();
      end
    endfunction

    function void fetch_response(logic [FETCH_ID_W-1:0] id, logic kind, logic [RID_W-1:0] rid,
                                 logic [PASID_W-1:0] pasid, logic [VIEW_W-1:0] view,
                                 logic [63:0] value, longint snapshot, longint cycle);
      now = cycle;
      fetches.delete(id);
      if (kind == FETCH_KIND_CONTEXT) begin
        add_record(context_key(rid), value, snapshot, cycle);
      end else begin
        add_record(pasid_key(rid, pasid, view), value, snapshot, cycle);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Page walker
    // ------------------------------------------------------------------------
    function void walk_request(walk_request_t w, longint cycle);
      logic [1:0]         slice;
      logic [EPOCH_W-1:0] epoch;
      logic [9:0]         hash;
      walk_outstanding_t  walk;
      bit                 found;
      now   = cycle;
      slice = w.id[WALK_ID_W-1:WALK_ID_W-2];
      epoch = w.id[EPOCH_W-1:0];
      hash  = iotlb_hash(w.page, w.domain, w.view);
      walk_count++;

      if (w.reserved != '0) begin
        error($sformatf("walk request reserved bits %h", w.reserved));
      end
      if (slice != hash[1:0]) begin
        error($sformatf("walk request from slice %0d for a page of slice %0d", slice, hash[1:0]));
      end
      if (walk_epoch_known[slice] && epoch != EPOCH_W'(walk_epoch[slice] + walk_resets[slice])) begin
        error($sformatf("slice %0d walk epoch %0d, expected %0d after %0d resets", slice, epoch,
                        EPOCH_W'(walk_epoch[slice] + walk_resets[slice]), walk_resets[slice]));
      end
      walk_epoch_known[slice] = 1;
      walk_epoch[slice]       = epoch;
      walk_resets[slice]      = 0;

      if (walks.exists(w.id)) begin
        error($sformatf("walk id %03h reused while its response is outstanding", w.id));
      end
      foreach (walks[id]) begin
        if (!walks[id].invalidated && walks[id].domain == w.domain && walks[id].view == w.view &&
            walks[id].page == w.page) begin
          error($sformatf("second walk for domain %04h view %0d page %012h while id %03h is outstanding",
                          w.domain, w.view, w.page, id));
        end
      end

      // some request in flight must have resolved to this domain and root
      found = 0;
      for (int p = 0; p < PORTS && !found; p++) begin
        for (int t = 0; t < 128 && !found; t++) begin
          if (pending[p][t].valid && pending[p][t].req.page == w.page && pending[p][t].req.view == w.view &&
              pending[p][t].req.access == w.access) begin
            found = resolves_to(pending[p][t], w.domain, w.root);
          end
        end
      end
      if (!found) begin
        error($sformatf("walk request domain %04h view %0d root %010h page %012h access %0d matches no waiting request",
                        w.domain, w.view, w.root, w.page, w.access));
      end

      walk.domain      = w.domain;
      walk.view        = w.view;
      walk.page        = w.page;
      walk.requested   = cycle;
      walk.invalidated = invalidation_busy;
      walks[w.id]      = walk;
    endfunction

    function bit resolves_to(pending_t entry, logic [DOMAIN_W-1:0] domain, logic [ROOT_W-1:0] root);
      record_key_t ck;
      record_key_t pk;
      bit          context_ok;
      ck = context_key(entry.req.rid);
      pk = pasid_key(entry.req.rid, entry.req.pasid, entry.req.view);
      context_ok = 0;
      if (!records.exists(ck) || !records.exists(pk)) begin
        return 0;
      end
      foreach (records[ck][i]) begin
        if (usable(records[ck][i], entry.accepted, now) && record_present(ck, records[ck][i].value)) begin
          context_ok = 1;
        end
      end
      if (!context_ok) begin
        return 0;
      end
      foreach (records[pk][i]) begin
        pasid_entry_t pasid;
        pasid = pasid_entry_t'(records[pk][i].value[DOMAIN_W+ROOT_W:0]);
        if (usable(records[pk][i], entry.accepted, now) && pasid.present && pasid.domain == domain && pasid.root == root) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // A walk answer is no fresher than the root it was read from.
    function void walk_response(logic [WALK_ID_W-1:0] id, logic [DOMAIN_W-1:0] domain, logic [VIEW_W-1:0] view,
                                logic [PAGE_W-1:0] page, logic [ROOT_W-1:0] root, logic [63:0] value,
                                longint snapshot, longint cycle);
      now = cycle;
      walks.delete(id);
      if (root_retired.exists(root) && root_retired[root] < snapshot) begin
        snapshot = root_retired[root];
      end
      add_record(translation_key(domain, view, page), value, snapshot, cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Invalidations
    // ------------------------------------------------------------------------
    // A fetch or walk sent while an invalidation is in progress may be made
    // stale by it, so a second one for its key is allowed as well.
    function void invalidation_start(invalidation_t inv, longint cycle);
      now = cycle;
      invalidation_now.descriptor = inv;
      invalidation_now.started    = cycle;
      invalidation_now.ended      = NEVER;
      invalidation_busy           = 1;
      foreach (fetches[id]) begin
        fetches[id].invalidated = 1;
      end
      note_occupancy();
      foreach (walks[id]) begin
        walks[id].invalidated = 1;
      end
    endfunction

    function void invalidation_end(longint cycle);
      now = cycle;
      if (!invalidation_busy) begin
        return;
      end
      invalidation_busy        = 0;
      invalidation_now.ended   = cycle;
      foreach (records[key]) begin
        foreach (records[key][i]) begin
          if (records[key][i].snapshot < invalidation_now.started &&
              invalidation_covers(invalidation_now.descriptor, key, records[key][i].value) &&
              cycle < records[key][i].killed) begin
            records[key][i].killed = cycle;
          end
        end
      end
      invalidations.push_back(invalidation_now);
      prune();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset: everything in flight is lost
    // ------------------------------------------------------------------------
    // The epoch advances only when the partitions saw the previous reset end,
    // so a reset that follows a release closely may or may not count.
    function void core_reset(longint cycle, int epoch_step);
      now = cycle;
      generation++;
      records.delete();
      invalidations.delete();
      invalidation_busy = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int t = 0; t < 128; t++) begin
          pending[p][t].valid = 0;
        end
      end
      pending_count = 0;
      fetches.delete();
      walks.delete();
      if (epoch_step < 0) begin
        fetch_epoch_known = 0;
      end
      fetch_resets += (epoch_step > 0) ? 1 : 0;
      for (int s = 0; s < SLICES; s++) begin
        if (epoch_step < 0) begin
          walk_epoch_known[s] = 0;
        end
        walk_resets[s] += (epoch_step > 0) ? 1 : 0;
      end
      foreach (page_requests_expected[i]) begin
        page_requests_expected[i].must = 0;
      end
      page_requests_early.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Table changes made by the bench
    // ------------------------------------------------------------------------
    function void set_context(logic [RID_W-1:0] rid, context_entry_t entry);
      context_table[rid] = entry;
    endfunction

    function void set_pasid(logic [RID_W-1:0] rid, logic [PASID_W-1:0] pasid, logic [VIEW_W-1:0] view,
                            pasid_entry_t entry);
      pasid_table[{rid, pasid, view}] = entry;
    endfunction

    function void set_page(logic [ROOT_W-1:0] root, logic [PAGE_W-1:0] page, page_entry_t entry);
      page_table[{root, page}] = entry;
    endfunction

    function void retire_root(logic [ROOT_W-1:0] root, longint cycle);
      root_retired[root] = cycle;
    endfunction

    // Not-present answers are never cached, and reach later requests only
    // through a miss-table entry or a walk entry. Once nothing is in flight
    // neither is left, so such answers can no longer be used.
    function void expire_absent(longint cycle);
      now = cycle;
      foreach (records[key]) begin
        foreach (records[key][i]) begin
          if (!record_present(key, records[key][i].value) && records[key][i].killed > cycle) begin
            records[key][i].killed = cycle;
          end
        end
      end
    endfunction

    function int outstanding();
      return pending_count;
    endfunction

    function string oldest_pending();
      longint oldest;
      string  text;
      oldest = NEVER;
      text   = "none";
      for (int p = 0; p < PORTS; p++) begin
        for (int t = 0; t < 128; t++) begin
          if (pending[p][t].valid && pending[p][t].accepted < oldest) begin
            oldest = pending[p][t].accepted;
            text   = $sformatf("port %0d %s accepted %0d", p, describe_request(pending[p][t].req), oldest);
          end
        end
      end
      return text;
    endfunction

  endclass

endpackage
