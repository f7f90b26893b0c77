// ============================================================================
// edasich_tb.sv : self-checking top-level testbench
// ============================================================================

module edasich_tb;

  import edasich_pkg::*;
  import edasich_reference_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic   core_clk     = 1'b0;
  logic   fabric_clk   = 1'b0;
  logic   core_rst_n   = 1'b1;
  logic   fabric_rst_n = 1'b1;
  real    core_period  = 1.0;
  real    fabric_period = 2.013;
  real    core_skew     = 0.25;
  real    fabric_skew   = 0.5;
  longint cycle        = 0;
  longint fabric_cycle = 0;

  // The fabric clock runs 0.65% slow against twice the core period and starts
  // off-grid, so its edges drift across every core phase during a run.
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      fabric_period = core_period * 2.013;
    end

    // Inputs change a quarter period after the edge, because flops behind
    // clock gates see the edge a delta later than the bench.
    core_skew   = core_period * 0.25;
    fabric_skew = fabric_period * 0.25;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.371);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [PORTS-1:0]       req_valid = '0;
  logic [PORTS-1:0]       req_ready;
  request_t               req_data [PORTS];
  logic [PORTS-1:0]       cpl_valid;
  logic [CPL_W-1:0]       cpl_data [PORTS];

  logic                   fetch_req_valid;
  logic                   fetch_req_ready = 1'b0;
  logic [FETCH_REQ_W-1:0] fetch_req_data;
  logic                   fetch_rsp_valid = 1'b0;
  logic                   fetch_rsp_ready;
  logic [FETCH_RSP_W-1:0] fetch_rsp_data  = '0;

  logic                   walk_req_valid;
  logic                   walk_req_ready = 1'b0;
  logic [WALK_W-1:0]      walk_req_data;
  logic                   walk_rsp_valid = 1'b0;
  logic                   walk_rsp_ready;
  logic [WALK_W-1:0]      walk_rsp_data  = '0;

  logic                   inval_valid = 1'b0;
  logic                   inval_ready;
  logic [INVAL_W-1:0]     inval_data  = '0;
  logic                   pagereq_valid;
  logic                   pagereq_ready = 1'b0;
  logic [PAGEREQ_W-1:0]   pagereq_data;

  logic                   hsel   = 1'b0;
  logic [31:0]            haddr  = '0;
  logic [1:0]             htrans = 2'b00;
  logic                   hwrite = 1'b0;
  logic [2:0]             hsize  = 3'd2;
  logic [2:0]             hburst = 3'd0;
  logic [3:0]             hprot  = 4'b0011;
  logic [31:0]            hwdata = '0;
  logic                   hready;
  logic                   hreadyout;
  logic [31:0]            hrdata;
  logic                   hresp;
  logic                   hready_hold_low = 1'b0;

  logic [SCAN_CHAINS-1:0] scan_out;

  assign hready = hreadyout && !hready_hold_low;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_data[p]      = '0;
      req_data_next[p] = '0;
    end
  end

  edasich_iommu dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .dev0_req_valid  (req_valid[0]),
    .dev0_req_ready  (req_ready[0]),
    .dev0_req_data   (req_data[0]),
    .dev0_cpl_valid  (cpl_valid[0]),
    .dev0_cpl_data   (cpl_data[0]),
    .dev1_req_valid  (req_valid[1]),
    .dev1_req_ready  (req_ready[1]),
    .dev1_req_data   (req_data[1]),
    .dev1_cpl_valid  (cpl_valid[1]),
    .dev1_cpl_data   (cpl_data[1]),
    .dev2_req_valid  (req_valid[2]),
    .dev2_req_ready  (req_ready[2]),
    .dev2_req_data   (req_data[2]),
    .dev2_cpl_valid  (cpl_valid[2]),
    .dev2_cpl_data   (cpl_data[2]),
    .dev3_req_valid  (req_valid[3]),
    .dev3_req_ready  (req_ready[3]),
    .dev3_req_data   (req_data[3]),
    .dev3_cpl_valid  (cpl_valid[3]),
    .dev3_cpl_data   (cpl_data[3]),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_data  (fetch_req_data),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_ready (fetch_rsp_ready),
    .fetch_rsp_data  (fetch_rsp_data),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_data   (walk_req_data),
    .walk_rsp_valid  (walk_rsp_valid),
    .walk_rsp_ready  (walk_rsp_ready),
    .walk_rsp_data   (walk_rsp_data),
    .inval_valid     (inval_valid),
    .inval_ready     (inval_ready),
    .inval_data      (inval_data),
    .pagereq_valid   (pagereq_valid),
    .pagereq_ready   (pagereq_ready),
    .pagereq_data    (pagereq_data),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run control and error reporting
  // ==========================================================================
  edasich_reference model;
  string  test_name     = "workload";
  bit     trace         = 1'b0;
  logic [31:0] ctrl_value = 32'h0000_00f1;
  longint      ctrl_written = 0;
  bit          ctrl_busy_unbounded = 1'b1;
  int     seed          = 1;
  int     bench_errors  = 0;
  bit     armed         = 1'b0;
  longint watchdog_cycles = 200000;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int error_total();
    return bench_errors + ((model != null) ? model.errors : 0);
  endfunction

  task automatic finish_run();
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_total());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (error_total() > 60) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  // ==========================================================================
  // Device port drivers
  // ==========================================================================
  localparam int GEN_IDLE   = 0;
  localparam int GEN_SET    = 1;
  localparam int GEN_FRESH  = 2;
  localparam int GEN_STREAM = 3;
  localparam int GEN_RANDOM = 4;
  localparam int GEN_MERGE  = 5;
  localparam int GEN_FRESH_RID = 6;
  localparam int GEN_COLD_RID  = 7;

  request_t port_queue [PORTS][$];
  request_t working_set [PORTS][$];
  int       gen_mode [PORTS]      = '{default: GEN_IDLE};
  int       gen_rate [PORTS]      = '{default: 100};
  int       gen_limit [PORTS]     = '{default: 128};
  int       gen_period [PORTS]    = '{default: 0};
  int       gen_phase [PORTS]     = '{default: 0};
  bit       tag_busy [PORTS][128];
  int       tag_cursor [PORTS]    = '{default: 0};
  int       port_outstanding [PORTS] = '{default: 0};
  longint   accepted_total [PORTS] = '{default: 0};
  longint   completed_total [PORTS] = '{default: 0};
  longint   accepted_at [PORTS][128];
  longint   accepted_last [PORTS] = '{default: -1};
  longint   completed_last [PORTS] = '{default: -1};
  int       latency_last [PORTS]  = '{default: 0};
  int       latency_max [PORTS]   = '{default: 0};
  logic [RID_W-1:0] watch_rid    = 16'hffff;
  int       watch_status [8]      = '{default: 0};
  longint   watch_completed       = -1;
  bit       rid_latency_on        = 1'b0;
  int       rid_latency [logic [RID_W-1:0]];

  logic [RID_W-1:0]   fresh_rid [PORTS];
  logic [PASID_W-1:0] fresh_pasid = 20'h40000;
  request_t           stream_base [PORTS];
  int                 stream_run = 8;
  int                 stream_count [PORTS] = '{default: 0};
  logic [RID_W-1:0]   random_rids [$];
  logic [PASID_W-1:0] random_pasids [$];
  logic [PAGE_W-1:0]  random_pages [$];
  request_t           hot_request;
  logic [RID_W-1:0]   fresh_rid_next = 16'hc000;
  int                 fresh_rid_uses [PORTS] = '{default: 0};
  int                 hot_share = 15;

  logic [RID_W-1:0]    cold_rid_next = 16'h1000;
  logic [VIEW_W-1:0]   cold_view     = 3'd0;
  logic [PAGE_W-1:0]   cold_page     = 48'h0000_00c7_0000;
  logic [DOMAIN_W-1:0] cold_domain   = 16'h0e00;
  logic [ROOT_W-1:0]   cold_root     = 40'h5e_0e00_3000;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < 128; t++) begin
        tag_busy[p][t]    = 1'b0;
        accepted_at[p][t] = 0;
      end
      fresh_rid[p]   = '0;
      stream_base[p] = '0;
    end
    hot_request = '0;
  end

  function automatic request_t make_request(logic [RID_W-1:0] rid, logic [PASID_W-1:0] pasid,
                                            logic [VIEW_W-1:0] view, logic [ACCESS_W-1:0] access,
                                            logic [PAGE_W-1:0] page);
    request_t req;
    req.rid    = rid;
    req.pasid  = pasid;
    req.view   = view;
    req.access = access;
    req.tag    = '0;
    req.page   = page;
    return req;
  endfunction

  function automatic logic [ACCESS_W-1:0] random_access();
    int roll;
    roll = $urandom_range(99);
    if (roll < 60) return ACCESS_READ;
    if (roll < 85) return ACCESS_WRITE;
    if (roll < 95) return ACCESS_EXECUTE;
    return ACCESS_ATOMIC;
  endfunction

  // pages whose default leaf is present with all permissions
  function automatic logic [PAGE_W-1:0] clean_page(logic [PAGE_W-1:0] page);
    if (page[7:0] == 8'he7) page[0] = 1'b0;
    if (page[5:0] == 6'h2d) page[1] = 1'b1;
    return page;
  endfunction

  // next PASID after start whose row is free and lies in the given bank
  function automatic logic [PASID_W-1:0] pasid_in_bank(logic [RID_W-1:0] rid, logic [PASID_W-1:0] start,
                                                       logic [VIEW_W-1:0] view, int bank,
                                                       ref bit used_pasid_row [1024]);
    logic [PASID_W-1:0] pasid;
    logic [9:0]         hash;
    pasid = start;
    do begin
      pasid = pasid + 1;
      hash  = pasid_hash(rid, pasid, view);
    end while (used_pasid_row[hash] || hash[1:0] != 2'(bank));
    used_pasid_row[hash] = 1;
    return pasid;
  endfunction

  // first clean page from start that falls on the slice and finds fewer than
  // most pages already in its set
  function automatic logic [PAGE_W-1:0] page_in_set(logic [PAGE_W-1:0] start, logic [DOMAIN_W-1:0] domain,
                                                    logic [VIEW_W-1:0] view, int slice, int most,
                                                    ref int used_set [1024]);
    logic [PAGE_W-1:0] page;
    logic [9:0]        set;
    page = clean_page(start);
    set  = iotlb_hash(page, domain, view);
    while (used_set[set] >= most || set[1:0] != 2'(slice)) begin
      page = clean_page(page + 1);
      set  = iotlb_hash(page, domain, view);
    end
    used_set[set]++;
    return page;
  endfunction

  function automatic request_t generate_request(int p);
    request_t req;
    case (gen_mode[p])
      GEN_SET: begin
        req = working_set[p][$urandom_range(working_set[p].size() - 1)];
        req.access = random_access();
      end
      GEN_FRESH: begin
        req = make_request(fresh_rid[p], fresh_pasid, 3'd0, ACCESS_READ,
                           clean_page({16'h0, 12'h3a5, fresh_pasid}));
        fresh_pasid = fresh_pasid + 1;
      end
      GEN_FRESH_RID: begin
        if (fresh_rid_uses[p] == 0) begin
          fresh_rid[p]   = fresh_rid_next;
          fresh_rid_next = fresh_rid_next + 16'h0101;
          fresh_rid_uses[p] = 1 + $urandom_range(4);
        end
        fresh_rid_uses[p]--;
        req = make_request(fresh_rid[p], 20'($urandom_range(1)), 3'd0, random_access(),
                           clean_page(48'h0000_00c0_0000 + PAGE_W'($urandom_range(63))));
      end
      GEN_COLD_RID: begin
        req = make_request(cold_rid_next, 20'($urandom), cold_view, random_access(), cold_page);
        cold_rid_next = cold_rid_next + 1;
        model.set_pasid(req.rid, req.pasid, req.view, pasid_entry(1'b1, cold_domain, cold_root));
      end
      GEN_STREAM: begin
        req = stream_base[p];
        req.page = stream_base[p].page + PAGE_W'(stream_count[p] / stream_run);
        req.access = random_access();
        stream_count[p]++;
      end
      GEN_RANDOM: begin
        req = make_request(random_rids[$urandom_range(random_rids.size() - 1)],
                           random_pasids[$urandom_range(random_pasids.size() - 1)],
                           3'($urandom_range(1)), random_access(),
                           random_pages[$urandom_range(random_pages.size() - 1)]);
        if ($urandom_range(15) == 0) begin
          req.view = 3'($urandom_range(7));
        end
        if ($urandom_range(31) == 0) begin
          req.pasid = 20'($urandom);
        end
      end
      default: begin
        if ($urandom_range(99) < hot_share) begin
          req = hot_request;
          req.page = hot_request.page + PAGE_W'($urandom_range(3));
          req.access = random_access();
        end else begin
          req = working_set[p][$urandom_range(working_set[p].size() - 1)];
          req.access = random_access();
        end
      end
    endcase
    return req;
  endfunction

  function automatic int free_tag(int p);
    for (int i = 0; i < 128; i++) begin
      int t;
      t = (tag_cursor[p] + i) % 128;
      if (!tag_busy[p][t]) begin
        tag_cursor[p] = (t + 1) % 128;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic bit next_request(int p, output request_t req);
    bit from_queue;
    int tag;
    from_queue = 0;
    if (port_queue[p].size() > 0) begin
      req = port_queue[p].pop_front();
      from_queue = 1;
    end else if (gen_mode[p] != GEN_IDLE && port_outstanding[p] < gen_limit[p] &&
                 (gen_period[p] == 0 || cycle % gen_period[p] == gen_phase[p]) &&
                 $urandom_range(99) < gen_rate[p]) begin
      req = generate_request(p);
    end else begin
      return 0;
    end
    tag = free_tag(p);
    if (tag < 0) begin
      if (from_queue) port_queue[p].push_front(req);
      return 0;
    end
    req.tag = 7'(tag);
    tag_busy[p][tag] = 1'b1;
    port_outstanding[p]++;
    return 1;
  endfunction

  logic [PORTS-1:0] req_valid_next = '0;
  request_t         req_data_next [PORTS];

  always @(posedge core_clk) begin
    if (model != null) begin
      for (int p = 0; p < PORTS; p++) begin
        bit       taken;
        request_t next;
        taken = req_valid[p] && req_ready[p];
        if (taken) begin
          model.accept(p, req_data[p], cycle);
          accepted_total[p]++;
          accepted_at[p][req_data[p].tag] = cycle;
          accepted_last[p] = cycle;
        end
        if (!req_valid[p] || taken) begin
          if (next_request(p, next)) begin
            req_data_next[p]  = next;
            req_valid_next[p] = 1'b1;
          end else begin
            req_valid_next[p] = 1'b0;
          end
        end
      end
    end
  end

  always @(posedge core_clk) begin
    #(core_skew);
    req_valid = req_valid_next;
    for (int p = 0; p < PORTS; p++) begin
      req_data[p] = req_data_next[p];
    end
  end

  // ==========================================================================
  // Completion monitors
  // ==========================================================================
  bit     completion_log_on = 1'b0;
  longint completion_cycles [$];

  always @(posedge core_clk) begin
    if (completion_log_on && cpl_valid != '0) begin
      completion_cycles.push_back(cycle);
    end
  end

  always @(posedge core_clk) begin
    if (model != null && armed) begin
      for (int p = 0; p < PORTS; p++) begin
        if (cpl_valid[p]) begin
          completion_t cpl;
          cpl = completion_t'(cpl_data[p]);
          if (model.pending[p][cpl.tag].valid) begin
            latency_last[p] = int'(cycle - accepted_at[p][cpl.tag]);
            completed_last[p] = cycle;
            if (rid_latency_on) rid_latency[cpl.rid] = latency_last[p];
            if (latency_last[p] > latency_max[p]) latency_max[p] = latency_last[p];
            tag_busy[p][cpl.tag] = 1'b0;
            port_outstanding[p]--;
            completed_total[p]++;
          end
          if (cpl.rid == watch_rid) begin
            watch_status[cpl.status]++;
            watch_completed = cycle;
          end
          model.complete(p, cpl, cycle);
        end
      end
    end
  end

  // ==========================================================================
  // Table fetch agent
  // ==========================================================================
  typedef struct {
    fetch_request_t request;
    longint         requested;
    longint         due;
    int             generation;
    logic [63:0]    value;
    bit             held;
  } fetch_item_t;

  typedef struct {
    fetch_request_t request;
    longint         requested;
  } fetch_log_t;

  fetch_item_t fetch_items [$];
  fetch_item_t fetch_current;
  fetch_log_t  fetch_log [$];
  fetch_log_t  fetch_answer_log [$];   // requested holds the cycle of the answer
  int          fetch_latency    = 320;
  int          fetch_jitter     = 0;
  bit          fetch_reorder    = 1'b0;
  int          fetch_ready_rate = 100;
  bit          fetch_hold_old   = 1'b0;
  int          fetch_late_delivered = 0;
  longint      fetch_taken_last = -1;

  // fetches of rids in the hold range wait for a release, at most 1,900 cycles
  bit               hold_enable = 1'b0;
  logic [RID_W-1:0] hold_low    = '0;
  logic [RID_W-1:0] hold_high   = '0;
  int               hold_limit  = 1900;

  // an invalidation, with a change of one device context, timed from a fetch
  bit               trigger_armed       = 1'b0;
  bit               trigger_on_response = 1'b0;
  logic [RID_W-1:0] trigger_rid         = '0;
  int               trigger_delay       = 0;
  invalidation_t    trigger_inval       = '0;
  context_entry_t   trigger_entry       = '0;
  longint           trigger_at          = -1;

  task automatic release_held(int count);
    for (int i = 0; i < fetch_items.size() && count > 0; i++) begin
      if (fetch_items[i].held) begin
        fetch_items[i].held = 1'b0;
        count--;
      end
    end
  endtask

  task automatic release_held_entry(int entry, output bit released);
    released = 1'b0;
    for (int i = 0; i < fetch_items.size() && !released; i++) begin
      if (fetch_items[i].held && fetch_items[i].request.id[FETCH_ID_W-1:EPOCH_W] == ENTRY_W'(entry)) begin
        fetch_items[i].held = 1'b0;
        released = 1'b1;
      end
    end
  endtask

  task automatic release_held_rid(logic [RID_W-1:0] rid, output bit released);
    released = 1'b0;
    for (int i = 0; i < fetch_items.size() && !released; i++) begin
      if (fetch_items[i].held && fetch_items[i].request.rid == rid) begin
        fetch_items[i].held = 1'b0;
        released = 1'b1;
      end
    end
  endtask

  function automatic bit fetch_entry_live(logic [ENTRY_W-1:0] entry);
    foreach (model.fetches[id]) begin
      if (id[FETCH_ID_W-1:EPOCH_W] == entry) return 1;
    end
    return 0;
  endfunction

  // Fields that the block ignores carry noise so that a use of them shows.
  function automatic fetch_response_t fetch_response_of(fetch_item_t item);
    fetch_response_t rsp;
    context_entry_t  device;
    pasid_entry_t    pasid;
    rsp          = '0;
    rsp.kind     = item.request.kind;
    rsp.id       = item.request.id;
    rsp.fpd      = 1'($urandom);
    rsp.dir      = 12'($urandom);
    rsp.domain   = 16'($urandom);
    rsp.root     = {8'($urandom), 32'($urandom)};
    if (item.request.kind == FETCH_KIND_CONTEXT) begin
      device     = context_entry_t'(item.value[DIR_W+1:0]);
      rsp.present = device.present;
      if (device.present) begin
        rsp.fpd = device.fpd;
        rsp.dir = device.dir;
      end
    end else begin
      pasid       = pasid_entry_t'(item.value[DOMAIN_W+ROOT_W:0]);
      rsp.present = pasid.present;
      if (pasid.present) begin
        rsp.domain = pasid.domain;
        rsp.root   = pasid.root;
      end
    end
    return rsp;
  endfunction

  always @(posedge core_clk) begin
    if (model != null) begin
      bit taken;
      int pick;

      // requests
      if (fetch_req_valid && fetch_req_ready) begin
        fetch_item_t    item;
        fetch_log_t     entry;
        fetch_request_t request;
        request = fetch_request_t'(fetch_req_data);
        if (trace) $display("%0d fetch request kind %0d id %03h rid %04h pasid %05h view %0d dir %03h", cycle,
                            request.kind, request.id, request.rid, request.pasid, request.view, request.dir);
        model.fetch_request(request, cycle);
        item.request    = request;
        item.requested  = cycle;
        item.due        = cycle + fetch_latency + ((fetch_jitter > 0) ? $urandom_range(fetch_jitter) : 0);
        item.generation = model.generation;
        item.held       = hold_enable && request.rid >= hold_low && request.rid <= hold_high;
        if (trigger_armed && !trigger_on_response && request.rid == trigger_rid && request.kind == FETCH_KIND_CONTEXT) begin
          trigger_at    = cycle + trigger_delay;
          trigger_armed = 1'b0;
        end
        if (request.kind == FETCH_KIND_CONTEXT) begin
          item.value = 64'(model.context_of(request.rid));
        end else begin
          item.value = 64'(model.pasid_of(request.rid, request.pasid, request.view));
        end
        fetch_items.push_back(item);
        entry.request   = request;
        entry.requested = cycle;
        fetch_log.push_back(entry);
      end
      fetch_req_ready <= #(core_skew) ($urandom_range(99) < fetch_ready_rate);

      // responses
      taken = fetch_rsp_valid && fetch_rsp_ready;
      if (taken) begin
        if (trigger_armed && trigger_on_response && fetch_current.request.rid == trigger_rid &&
            fetch_current.request.kind == FETCH_KIND_CONTEXT) begin
          trigger_at    = cycle + trigger_delay;
          trigger_armed = 1'b0;
        end
        if (trace) $display("%0d fetch response id %03h value %h", cycle, fetch_current.request.id, fetch_current.value);
        fetch_taken_last = cycle;
        fetch_answer_log.push_back('{request: fetch_current.request, requested: cycle});
        if (fetch_current.generation == model.generation) begin
          model.fetch_response(fetch_current.request.id, fetch_current.request.kind, fetch_current.request.rid,
                               fetch_current.request.pasid, fetch_current.request.view,
                               fetch_current.value, fetch_current.requested, cycle);
        end else begin
          fetch_late_delivered++;
        end
      end
      if (!fetch_rsp_valid || taken) begin
        pick = -1;
        for (int i = 0; i < fetch_items.size(); i++) begin
          if (fetch_items[i].due > cycle + 1) continue;
          if (fetch_items[i].held && hold_enable && cycle < fetch_items[i].requested + hold_limit) continue;
          if (fetch_hold_old && fetch_items[i].generation != model.generation &&
              cycle < fetch_items[i].requested + 1800 &&
              !fetch_entry_live(fetch_items[i].request.id[FETCH_ID_W-1:EPOCH_W])) continue;
          if (pick < 0 || (!fetch_reorder && fetch_items[i].due < fetch_items[pick].due) ||
              (fetch_reorder && $urandom_range(2) == 0)) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          fetch_current = fetch_items[pick];
          fetch_items.delete(pick);
          fetch_rsp_data  <= #(core_skew) fetch_response_of(fetch_current);
          fetch_rsp_valid <= #(core_skew) 1'b1;
        end else begin
          fetch_rsp_valid <= #(core_skew) 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Page walker
  // ==========================================================================
  typedef struct {
    walk_request_t  request;
    longint         requested;
    longint         due;
    int             generation;
    page_entry_t    leaf;
  } walk_item_t;

  typedef struct {
    walk_request_t  request;
    longint         requested;
    longint         answered;
  } walk_log_t;

  walk_item_t walk_items [$];
  walk_item_t walk_current;
  walk_log_t  walk_log [$];
  int         walk_latency    = 48;
  int         walk_jitter     = 0;
  bit         walk_reorder    = 1'b0;
  int         walk_ready_rate = 100;
  bit         walk_hold_old   = 1'b0;
  int         walk_late_delivered = 0;

  function automatic bit walk_slot_live(logic [4:0] slot);
    foreach (model.walks[id]) begin
      if (id[WALK_ID_W-1:EPOCH_W] == slot) return 1;
    end
    return 0;
  endfunction

  function automatic walk_response_t walk_response_of(walk_item_t item);
    walk_response_t rsp;
    rsp        = '0;
    rsp.id     = item.request.id;
    rsp.status = item.leaf.present ? WALK_OK : WALK_NOT_PRESENT;
    rsp.perm   = item.leaf.present ? item.leaf.perm : 3'($urandom);
    rsp.attr   = item.leaf.present ? item.leaf.attr : 3'($urandom);
    rsp.ppn    = item.leaf.present ? item.leaf.ppn : {16'($urandom), 32'($urandom)};
    return rsp;
  endfunction

  always @(posedge core_clk) begin
    if (model != null) begin
      bit taken;
      int pick;

      // requests
      if (walk_req_valid && walk_req_ready) begin
        walk_item_t    item;
        walk_log_t     entry;
        walk_request_t request;
        request = walk_request_t'(walk_req_data);
        if (trace) $display("%0d walk request id %03h domain %04h view %0d root %010h page %012h", cycle,
                            request.id, request.domain, request.view, request.root, request.page);
        model.walk_request(request, cycle);
        item.request    = request;
        item.requested  = cycle;
        item.due        = cycle + walk_latency + ((walk_jitter > 0) ? $urandom_range(walk_jitter) : 0);
        item.generation = model.generation;
        item.leaf       = model.page_of(request.root, request.page);
        walk_items.push_back(item);
        entry.request   = request;
        entry.requested = cycle;
        entry.answered  = -1;
        walk_log.push_back(entry);
      end
      walk_req_ready <= #(core_skew) ($urandom_range(99) < walk_ready_rate);

      // responses
      taken = walk_rsp_valid && walk_rsp_ready;
      if (taken) begin
        if (trace) $display("%0d walk response id %03h leaf %h", cycle, walk_current.request.id, walk_current.leaf);
        for (int i = walk_log.size() - 1; i >= 0; i--) begin
          if (walk_log[i].requested == walk_current.requested && walk_log[i].request.id == walk_current.request.id) begin
            walk_log[i].answered = cycle;
            break;
          end
        end
        if (walk_current.generation == model.generation) begin
          model.walk_response(walk_current.request.id, walk_current.request.domain, walk_current.request.view,
                              walk_current.request.page, walk_current.request.root,
                              64'(walk_current.leaf), walk_current.requested, cycle);
        end else begin
          walk_late_delivered++;
        end
      end
      if (!walk_rsp_valid || taken) begin
        pick = -1;
        for (int i = 0; i < walk_items.size(); i++) begin
          if (walk_items[i].due > cycle + 1) continue;
          if (walk_hold_old && walk_items[i].generation != model.generation &&
              cycle < walk_items[i].requested + 1800 &&
              !walk_slot_live(walk_items[i].request.id[WALK_ID_W-1:EPOCH_W])) continue;
          if (pick < 0 || (!walk_reorder && walk_items[i].due < walk_items[pick].due) ||
              (walk_reorder && $urandom_range(2) == 0)) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          walk_current = walk_items[pick];
          walk_items.delete(pick);
          walk_rsp_data  <= #(core_skew) walk_response_of(walk_current);
          walk_rsp_valid <= #(core_skew) 1'b1;
        end else begin
          walk_rsp_valid <= #(core_skew) 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Page-request sink
  // ==========================================================================
  typedef struct {
    page_request_t descriptor;
    longint        seen;
  } page_request_log_t;

  page_request_log_t page_request_log [$];
  int                pagereq_ready_rate = 100;

  always @(posedge core_clk) begin
    if (model != null) begin
      if (pagereq_valid && pagereq_ready) begin
        page_request_log_t entry;
        entry.descriptor = page_request_t'(pagereq_data);
        entry.seen       = cycle;
        page_request_log.push_back(entry);
        model.page_request(entry.descriptor, cycle);
      end
      pagereq_ready <= #(core_skew) ($urandom_range(99) < pagereq_ready_rate);
    end
  end

  // ==========================================================================
  // Offers held by the block
  // ==========================================================================
  logic                   fetch_offer_held   = 1'b0;
  logic [FETCH_REQ_W-1:0] fetch_offer_data   = '0;
  logic                   walk_offer_held    = 1'b0;
  logic [WALK_W-1:0]      walk_offer_data    = '0;
  logic                   pagereq_offer_held = 1'b0;
  logic [PAGEREQ_W-1:0]   pagereq_offer_data = '0;

  // An offer not taken must stay, with the same data, until the next edge.
  always @(posedge core_clk) begin
    if (armed && core_rst_n && !core_low_since_edge) begin
      if (fetch_offer_held && (!fetch_req_valid || fetch_req_data != fetch_offer_data)) begin
        fail("fetch request withdrawn or changed before it was taken");
      end
      if (walk_offer_held && (!walk_req_valid || walk_req_data != walk_offer_data)) begin
        fail("walk request withdrawn or changed before it was taken");
      end
      if (pagereq_offer_held && (!pagereq_valid || pagereq_data != pagereq_offer_data)) begin
        fail("page request withdrawn or changed before it was taken");
      end
    end
    fetch_offer_held   = fetch_req_valid && !fetch_req_ready;
    fetch_offer_data   = fetch_req_data;
    walk_offer_held    = walk_req_valid && !walk_req_ready;
    walk_offer_data    = walk_req_data;
    pagereq_offer_held = pagereq_valid && !pagereq_ready;
    pagereq_offer_data = pagereq_data;
  end

  // ==========================================================================
  // Invalidation source
  // ==========================================================================
  invalidation_t inval_queue [$];
  bit            inval_active  = 1'b0;
  longint        inval_started = 0;
  int            inval_done    = 0;
  longint        inval_last_end = 0;

  always @(posedge core_clk) begin
    if (model != null) begin
      if (trigger_at >= 0 && cycle >= trigger_at) begin
        model.set_context(trigger_rid, trigger_entry);
        inval_queue.push_back(trigger_inval);
        trigger_at = -1;
      end
      if (inval_valid && inval_ready) begin
        if (trace) $display("%0d invalidation start %h", cycle, inval_data);
        model.invalidation_start(invalidation_t'(inval_data), cycle);
        inval_active  = 1'b1;
        inval_started = cycle;
        inval_valid  <= #(core_skew) 1'b0;
      end else if (inval_active && inval_ready) begin
        if (cycle == inval_started + 1) begin
          fail("inval_ready high in the cycle after an invalidation was accepted");
        end
        if (trace) $display("%0d invalidation end", cycle);
        model.invalidation_end(cycle);
        inval_active   = 1'b0;
        inval_last_end = cycle;
        inval_done++;
      end
      if (!inval_valid && !inval_active && inval_queue.size() > 0 && core_rst_n) begin
        inval_data  <= #(core_skew) inval_queue.pop_front();
        inval_valid <= #(core_skew) 1'b1;
      end
    end
  end

  function automatic invalidation_t make_invalidation(logic [2:0] kind, logic [RID_W-1:0] rid,
                                                      logic [PASID_W-1:0] pasid, logic [VIEW_W-1:0] view,
                                                      logic [DOMAIN_W-1:0] domain, logic [PAGE_W-1:0] page);
    invalidation_t inv;
    inv          = '0;
    inv.kind     = kind;
    inv.rid      = rid;
    inv.pasid    = pasid;
    inv.view     = view;
    inv.domain   = domain;
    inv.page     = page;
    return inv;
  endfunction

  task automatic invalidate(invalidation_t inv);
    int     target;
    longint start;
    target = inval_done + inval_queue.size() + (inval_valid ? 1 : 0) + (inval_active ? 1 : 0) + 1;
    inval_queue.push_back(inv);
    start = cycle;
    while (inval_done < target) begin
      @(posedge core_clk);
      if (cycle - start > 3000) begin
        fail($sformatf("invalidation kind %0d not finished after 3000 cycles", inv.kind));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Reset behaviour at the ports
  // ==========================================================================
  bit     core_low_since_edge = 1'b1;
  longint core_release        = 0;
  longint fabric_release_core = 0;
  bit     core_ready_seen     = 1'b0;
  bit     port_enable_known   = 1'b1;
  logic [3:0] port_enable_value = 4'hf;
  int     fabric_high_edges   = 0;
  bit     fabric_low_since_edge = 1'b1;

  always @(negedge core_rst_n) begin
    core_low_since_edge = 1'b1;
  end

  always @(negedge fabric_rst_n) begin
    fabric_low_since_edge = 1'b1;
  end

  always @(posedge core_clk) begin
    if (armed) begin
      if (core_low_since_edge || !core_rst_n) begin
        if (req_ready != '0 || cpl_valid != '0 || fetch_req_valid || fetch_rsp_ready || walk_req_valid ||
            walk_rsp_ready || inval_ready || pagereq_valid) begin
          fail($sformatf("core port active in reset: req_ready %b cpl_valid %b fetch %b%b walk %b%b inval_ready %b pagereq_valid %b",
                         req_ready, cpl_valid, fetch_req_valid, fetch_rsp_ready, walk_req_valid, walk_rsp_ready,
                         inval_ready, pagereq_valid));
        end
        core_ready_seen = 1'b0;
      end else begin
        if (cycle < core_release + 256 && (req_ready != '0 || inval_ready)) begin
          fail($sformatf("port ready %0d cycles after the core reset release, before the sweep ended",
                         cycle - core_release));
        end
        if (req_ready != '0 || inval_ready) begin
          if (!core_ready_seen && !(fetch_rsp_ready && walk_rsp_ready)) begin
            fail("core ready before fetch_rsp_ready and walk_rsp_ready");
          end
          if (!core_ready_seen) begin
            ctrl_written        = fabric_cycle;
            ctrl_busy_unbounded = 1'b0;
          end
          core_ready_seen = 1'b1;
        end
        if (core_ready_seen && !(fetch_rsp_ready && walk_rsp_ready)) begin
          fail("fetch_rsp_ready or walk_rsp_ready low while the core is ready");
        end
        if (!core_ready_seen && cycle == (core_release > fabric_release_core ? core_release : fabric_release_core) + 300) begin
          fail("core not ready 300 cycles after the reset release");
        end
      end
      if (port_enable_known) begin
        for (int p = 0; p < PORTS; p++) begin
          if (!port_enable_value[p] && req_ready[p]) begin
            fail($sformatf("dev%0d_req_ready high while PORT_EN[%0d] is 0", p, p));
          end
        end
      end
    end
    core_low_since_edge = !core_rst_n;
  end

  always @(posedge fabric_clk) begin
    if (fabric_rst_n && !fabric_low_since_edge) begin
      fabric_high_edges++;
    end else begin
      fabric_high_edges = 0;
    end
    if (armed && fabric_high_edges <= 3) begin
      if (!hreadyout || hresp) begin
        fail($sformatf("hreadyout %b hresp %b in or just after the fabric reset", hreadyout, hresp));
      end
    end
    fabric_low_since_edge = !fabric_rst_n;
  end

  task automatic reset_bookkeeping();
    longint gap;
    ctrl_busy_unbounded = 1'b1;
    gap = cycle - core_release;
    model.core_reset(cycle, (gap >= 8) ? 1 : (gap <= 2) ? 0 : -1);
    for (int p = 0; p < PORTS; p++) begin
      port_outstanding[p] = 0;
      for (int t = 0; t < 128; t++) begin
        tag_busy[p][t] = 1'b0;
      end
      if (req_valid[p]) begin
        tag_busy[p][req_data[p].tag] = 1'b1;
        port_outstanding[p] = 1;
      end
    end
    inval_active = 1'b0;
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    reset_bookkeeping();
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.45);
    core_rst_n   = 1'b1;
    core_release = cycle;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(posedge fabric_clk);
    #(fabric_period * 0.4);
    fabric_rst_n = 1'b0;
    port_enable_known = 1'b0;
    ctrl_value = 32'h0000_00f1;
    model.page_requests_fabric_reset();
    repeat (cycles) @(posedge fabric_clk);
    #(fabric_period * 0.45);
    fabric_rst_n = 1'b1;
    fabric_release_core = cycle;
    ctrl_written = fabric_cycle;

    // the first two edges after the release ignore transfers
    repeat (3) @(posedge fabric_clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_core_ready();
    longint start;
    start = cycle;
    while (!core_ready_seen) begin
      @(posedge core_clk);
      if (cycle - start > 2000) begin
        fail("core never became ready");
        break;
      end
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p]   = GEN_IDLE;
      gen_period[p] = 0;
    end
  endtask

  task automatic wait_idle(int timeout);
    longint start;
    bit     busy;
    start = cycle;
    do begin
      @(posedge core_clk);
      busy = model.outstanding() != 0 || req_valid != '0 || inval_active || inval_valid || inval_queue.size() > 0;
      for (int p = 0; p < PORTS; p++) begin
        if (port_queue[p].size() > 0) busy = 1;
      end
      if (busy && cycle - start > timeout) begin
        fail($sformatf("%0d requests outstanding and %0d offered after %0d cycles, oldest %s",
                       model.outstanding(), $countones(req_valid), timeout, model.oldest_pending()));
        break;
      end
    end while (busy);
    wait_cycles(16);
    if (model.outstanding() == 0 && req_valid == '0) begin
      model.expire_absent(cycle);
    end
  endtask

  function automatic int count_fetches(logic kind, logic [RID_W-1:0] rid, logic [PASID_W-1:0] pasid,
                                       logic [VIEW_W-1:0] view, longint since);
    int count;
    count = 0;
    foreach (fetch_log[i]) begin
      if (fetch_log[i].requested >= since && fetch_log[i].request.kind == kind && fetch_log[i].request.rid == rid &&
          (kind == FETCH_KIND_CONTEXT ||
           (fetch_log[i].request.pasid == pasid && fetch_log[i].request.view == view))) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int count_walks(logic [DOMAIN_W-1:0] domain, logic [VIEW_W-1:0] view,
                                     logic [PAGE_W-1:0] page, longint since);
    int count;
    count = 0;
    foreach (walk_log[i]) begin
      if (walk_log[i].requested >= since && walk_log[i].request.domain == domain &&
          walk_log[i].request.view == view && walk_log[i].request.page == page) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int fetches_since(longint since);
    int count;
    count = 0;
    foreach (fetch_log[i]) begin
      if (fetch_log[i].requested >= since) count++;
    end
    return count;
  endfunction

  function automatic int walks_since(longint since);
    int count;
    count = 0;
    foreach (walk_log[i]) begin
      if (walk_log[i].requested >= since) count++;
    end
    return count;
  endfunction

  function automatic longint accepted_sum();
    longint sum;
    sum = 0;
    for (int p = 0; p < PORTS; p++) sum += accepted_total[p];
    return sum;
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  localparam logic [31:0] REG_ID     = 32'h000;
  localparam logic [31:0] REG_CTRL   = 32'h004;
  localparam logic [31:0] REG_STATUS = 32'h008;
  localparam logic [31:0] ID_VALUE   = 32'hed5a_0001;

  typedef struct {
    bit          write;
    logic [31:0] address;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] data;
  } ahb_transfer_t;

  function automatic ahb_transfer_t ahb_op(bit write, logic [31:0] address, logic [31:0] data);
    ahb_transfer_t op;
    op.write   = write;
    op.address = address;
    op.size    = 3'd2;
    op.trans   = 2'b10;
    op.data    = data;
    return op;
  endfunction

  // Address phases back to back, each data phase in the following cycle.
  // Signals change a quarter period after the edge and the data phase is
  // sampled at the falling edge in its middle.
  task automatic ahb_sequence(ahb_transfer_t ops [$], output logic [31:0] read_data [$]);
    read_data.delete();
    @(posedge fabric_clk);
    #(fabric_skew);
    for (int i = 0; i <= ops.size(); i++) begin
      if (i < ops.size()) begin
        hsel   = 1'b1;
        haddr  = ops[i].address;
        htrans = ops[i].trans;
        hwrite = ops[i].write;
        hsize  = ops[i].size;
        hburst = 3'($urandom);
        hprot  = 4'($urandom);
      end else begin
        hsel   = 1'($urandom);
        haddr  = $urandom;
        htrans = 2'b00;
        hwrite = 1'($urandom);
        hsize  = 3'd2;
      end
      if (i > 0) begin
        hwdata = ops[i-1].write ? ops[i-1].data : $urandom;
        @(negedge fabric_clk);
        if (!hreadyout || hresp) begin
          fail($sformatf("AHB %s %03h: hreadyout %b hresp %b in the data phase",
                         ops[i-1].write ? "write" : "read", ops[i-1].address[11:0], hreadyout, hresp));
        end
        read_data.push_back(hrdata);
      end
      @(posedge fabric_clk);
      #(fabric_skew);
    end
    hsel = 1'b0;
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data);
    ahb_transfer_t ops [$];
    logic [31:0]   read_data [$];
    ops.push_back(ahb_op(1'b1, address, data));
    ahb_sequence(ops, read_data);
    if (address[11:0] == REG_CTRL[11:0]) begin
      ctrl_value = data & 32'h0000_00f1;
      port_enable_known = 1'b0;
      ctrl_written = fabric_cycle;
    end
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data);
    ahb_transfer_t ops [$];
    logic [31:0]   read_data [$];
    ops.push_back(ahb_op(1'b0, address, 32'h0));
    ahb_sequence(ops, read_data);
    data = read_data[0];
  endtask

  task automatic ahb_expect(logic [31:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %03h read %08h, expected %08h (mask %08h)", what, address[11:0], data, expected, mask));
    end
  endtask

  task automatic ahb_expect_error(bit write, logic [31:0] address, logic [2:0] size, logic [31:0] data);
    @(posedge fabric_clk);
    #(fabric_skew);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    @(posedge fabric_clk);
    #(fabric_skew);
    hsel   = 1'b0;
    htrans = 2'b00;
    hsize  = 3'd2;
    hwdata = data;
    @(negedge fabric_clk);
    if (hreadyout || !hresp) begin
      fail($sformatf("AHB %s %08h size %0d: first ERROR cycle shows hreadyout %b hresp %b",
                     write ? "write" : "read", address, size, hreadyout, hresp));
    end
    @(negedge fabric_clk);
    if (!hreadyout || !hresp) begin
      fail($sformatf("AHB %s %08h size %0d: second ERROR cycle shows hreadyout %b hresp %b",
                     write ? "write" : "read", address, size, hreadyout, hresp));
    end
    @(posedge fabric_clk);
  endtask

  // Poll CTRL_BUSY. Once it reads 0, the core holds CTRL and disabled ports
  // are held. It must read 0 within 32 fabric cycles of the last write, or of
  // the core becoming ready when the write met a core reset, and the data
  // phase of a poll ends two cycles after the poll starts.
  task automatic ahb_wait_ctrl_idle();
    logic [31:0] status;
    longint      start;
    int          polls;
    polls = 0;
    do begin
      start = fabric_cycle;
      ahb_read(REG_STATUS, status);
      polls++;
      if (status[2] && !ctrl_busy_unbounded && start > ctrl_written + 32) begin
        fail($sformatf("CTRL_BUSY set %0d fabric cycles after the last CTRL write", start - ctrl_written));
      end
    end while (status[2] && polls < 40);
    if (status[2]) begin
      fail("CTRL_BUSY still set 40 polls after a CTRL write");
    end
    port_enable_value = ctrl_value[7:4];
    port_enable_known = 1'b1;
    model.page_requests_enabled = ctrl_value[0];
  endtask

  task automatic ahb_write_ctrl(logic [31:0] data);
    logic [31:0] status;
    ahb_write(REG_CTRL, data);
    ahb_read(REG_STATUS, status);
    if (!status[2]) begin
      fail("CTRL_BUSY not set after a CTRL write");
    end
    ahb_wait_ctrl_idle();
    ahb_expect(REG_CTRL, data & 32'h0000_00f1, 32'hffff_ffff, "CTRL after write");
  endtask

  task automatic read_overflow(output bit overflow);
    logic [31:0] status;
    repeat (20) @(posedge fabric_clk);
    ahb_read(REG_STATUS, status);
    overflow = status[0];
  endtask

  // Drain the ports, reconcile page requests and clear PR_OVERFLOW.
  task automatic settle_page_requests();
    bit overflow;
    wait_cycles(64);
    read_overflow(overflow);
    model.page_requests_settle(overflow, cycle);
    if (overflow) begin
      ahb_write(REG_STATUS, 32'h1);
    end
  endtask

  // ==========================================================================
  // Table helpers
  // ==========================================================================
  logic [ROOT_W-1:0]   root_counter   = 40'hd0_0000_0000;
  logic [DOMAIN_W-1:0] domain_counter = 16'h2000;

  function automatic logic [ROOT_W-1:0] fresh_root();
    root_counter = root_counter + 40'h1_0001;
    return root_counter;
  endfunction

  function automatic logic [DOMAIN_W-1:0] fresh_domain();
    domain_counter = domain_counter + 1;
    return domain_counter;
  endfunction

  function automatic pasid_entry_t pasid_entry(bit present, logic [DOMAIN_W-1:0] domain, logic [ROOT_W-1:0] root);
    pasid_entry_t entry;
    entry.present = present;
    entry.domain  = domain;
    entry.root    = root;
    return entry;
  endfunction

  function automatic context_entry_t context_entry(bit present, bit fpd, logic [DIR_W-1:0] dir);
    context_entry_t entry;
    entry.present = present;
    entry.fpd     = fpd;
    entry.dir     = dir;
    return entry;
  endfunction

  function automatic page_entry_t page_entry(bit present, logic [PERM_W-1:0] perm, logic [ATTR_W-1:0] attr,
                                             logic [PPN_W-1:0] ppn);
    page_entry_t entry;
    entry.present = present;
    entry.perm    = perm;
    entry.attr    = attr;
    entry.ppn     = ppn;
    return entry;
  endfunction

  // Four templates per port spread evenly over the PASID-and-view banks and
  // the slices, with no two keys in one direct-mapped row and at most two
  // translations in one IOTLB set.
  task automatic build_hit_set(int keys_per_port, int pages_per_key);
    bit used_pasid_row [1024];
    int used_set [1024];
    for (int i = 0; i < 1024; i++) begin
      used_pasid_row[i] = 0;
      used_set[i]       = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      working_set[p].delete();
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < keys_per_port; k++) begin
        logic [RID_W-1:0]   rid;
        logic [PASID_W-1:0] pasid;
        logic [VIEW_W-1:0]  view;
        pasid_entry_t       entry;
        rid   = {8'(8'h20 + p), 8'((k / 4) * 8'h11)};
        view  = 3'(k % 2);
        pasid = pasid_in_bank(rid, 20'h00100 + 20'(k * 64), view, (p + k) % 4, used_pasid_row);
        entry = model.pasid_of(rid, pasid, view);
        for (int j = 0; j < pages_per_key; j++) begin
          logic [PAGE_W-1:0] page;
          page = page_in_set({16'h0, 8'(p), 8'(k), 16'(j * 977)}, entry.domain, view, (k + j) % 4, 2, used_set);
          working_set[p].push_back(make_request(rid, pasid, view, ACCESS_READ, page));
        end
      end
    end
  endtask

  // A device context is filled only into the bank of the port whose request
  // fetched it, so each port is warmed on its own.
  task automatic warm_every_port(request_t req);
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].push_back(req);
      wait_idle(3000);
    end
  endtask

  task automatic warm_working_set();
    for (int p = 0; p < PORTS; p++) begin
      foreach (working_set[p][i]) begin
        port_queue[p].push_back(working_set[p][i]);
      end
    end
    wait_idle(20000);
  endtask

  // ==========================================================================
  // Run start
  // ==========================================================================
  // Both resets fall just after time 0, so that flops with an asynchronous
  // reset see an edge from any start state.
  task automatic start_run();
    #(0.1);
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    armed = 1'b1;
    repeat (20) @(posedge core_clk);
    #(core_period * 0.2);
    fabric_rst_n = 1'b1;
    #(core_period * 0.35);
    core_rst_n          = 1'b1;
    core_release        = cycle;
    fabric_release_core = cycle;
    wait_core_ready();
  endtask

  // ==========================================================================
  // Test: sustained all-hit workload
  // ==========================================================================
  task automatic test_workload();
    longint start;
    longint accepted_before;
    int     fetches_before;
    int     walks_before;
    int     window;
    real    rate;

    build_hit_set(16, 4);
    warm_working_set();
    if (walks_since(0) != 256) begin
      fail($sformatf("warm-up took %0d walks for 256 pages", walks_since(0)));
    end
    start          = cycle;
    fetches_before = fetches_since(0);
    warm_working_set();
    if (fetches_since(start) != 0 || walks_since(start) != 0) begin
      fail($sformatf("second pass over the warm set took %0d fetches and %0d walks", fetches_since(start), walks_since(start)));
    end

    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_SET;
      gen_rate[p] = 100;
    end
    wait_cycles(200);
    window          = 3000;
    start           = cycle;
    accepted_before = accepted_sum();
    fetches_before  = fetches_since(0);
    walks_before    = walks_since(0);
    wait_cycles(window);
    rate = real'(accepted_sum() - accepted_before) / real'(window);
    if (fetches_since(0) != fetches_before || walks_since(0) != walks_before) begin
      fail($sformatf("all-hit window saw %0d fetches and %0d walks", fetches_since(0) - fetches_before,
                     walks_since(0) - walks_before));
    end
    stop_traffic();
    wait_idle(2000);
    $display("hit workload: %0d requests accepted in %0d cycles from cycle %0d", accepted_sum() - accepted_before,
             window, start);
    $display("FIGURE hit_lookups_per_cycle %0.3f", rate);
    hits_through_full_lanes();
  endtask

  // Port offers refused while the lanes are backed up
  bit     stall_count_on = 1'b0;
  longint stall_cycles [PORTS] = '{default: 0};

  always @(posedge core_clk) begin
    if (stall_count_on) begin
      for (int p = 0; p < PORTS; p++) begin
        if (req_valid[p] && !req_ready[p]) stall_cycles[p]++;
      end
    end
  end

  // Eight requesters per port, whose requester IDs take every bit at 0 and
  // at 1, keep their PASID-and-view keys in banks 0 and 1 only. The two banks
  // take at most two lookups per cycle against four offered, which backs up
  // every lane and sends requests to the device-context read from each skid
  // place. Every key is warm and none can be evicted, because no two share a
  // cache row and no IOTLB set holds more than four. The phase must therefore
  // make no fetch and no walk, and a completion as late as one fetch round
  // trip means that a hit waited for a fetch.
  task automatic hits_through_full_lanes();
    logic [7:0] low_bytes [8];
    bit         used_pasid_row [1024];
    int         used_set [1024];
    longint     start;
    longint     accepted_before;
    longint     port_before [PORTS];
    int         window;
    int         worst;

    low_bytes = '{8'h00, 8'hff, 8'h0f, 8'hf0, 8'h33, 8'hcc, 8'h55, 8'haa};
    for (int i = 0; i < 1024; i++) begin
      used_pasid_row[i] = 0;
      used_set[i]       = 0;
    end

    // IOTLB sets already holding the workload's translations
    for (int p = 0; p < PORTS; p++) begin
      foreach (working_set[p][i]) begin
        request_t     req;
        pasid_entry_t entry;
        req   = working_set[p][i];
        entry = model.pasid_of(req.rid, req.pasid, req.view);
        used_set[iotlb_hash(req.page, entry.domain, req.view)]++;
      end
      working_set[p].delete();
    end

    // two keys per requester, two pages per key
    for (int p = 0; p < PORTS; p++) begin
      for (int r = 0; r < 8; r++) begin
        logic [7:0]       high;
        logic [RID_W-1:0] rid;
        high = 8'(8'h60 + p);
        if (r >= 4) high = ~high;
        rid = {high, low_bytes[r]};
        for (int q = 0; q < 2; q++) begin
          logic [PASID_W-1:0] pasid;
          logic [VIEW_W-1:0]  view;
          pasid_entry_t       entry;
          view  = 3'(q);
          pasid = pasid_in_bank(rid, 20'h00600 + 20'(r * 64 + q * 16), view, (r + q) % 2, used_pasid_row);
          entry = model.pasid_of(rid, pasid, view);
          for (int j = 0; j < 2; j++) begin
            logic [PAGE_W-1:0] page;
            page = page_in_set({16'h0, 8'(8'h60 + p), 8'(r * 2 + q), 16'(j * 613)}, entry.domain, view,
                               (p + r + q + j) % 4, 4, used_set);
            working_set[p].push_back(make_request(rid, pasid, view, ACCESS_READ, page));
          end
        end
      end
    end
    warm_working_set();

    // full-rate window
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p]     = GEN_SET;
      gen_rate[p]     = 100;
      latency_max[p]  = 0;
      stall_cycles[p] = 0;
      port_before[p]  = accepted_total[p];
    end
    window          = 1500;
    start           = cycle;
    accepted_before = accepted_sum();
    stall_count_on  = 1'b1;
    wait_cycles(window);
    stall_count_on  = 1'b0;
    stop_traffic();
    wait_idle(2000);

    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (latency_max[p] > worst) worst = latency_max[p];
    end
    $display("hits through full lanes: %0d requests accepted in %0d cycles (port 1: %0d), worst latency %0d cycles",
             accepted_sum() - accepted_before, window, accepted_total[1] - port_before[1], worst);
    $display("hits through full lanes: offers held with ready low for %0d %0d %0d %0d cycles on ports 0 to 3",
             stall_cycles[0], stall_cycles[1], stall_cycles[2], stall_cycles[3]);
    if (fetches_since(start) != 0 || walks_since(start) != 0) begin
      fail($sformatf("warm hits through full lanes took %0d fetches and %0d walks", fetches_since(start),
                     walks_since(start)));
    end
    if (worst >= fetch_latency) begin
      fail($sformatf("a warm hit through full lanes took %0d cycles, as long as a fetch", worst));
    end
    if (accepted_total[1] - port_before[1] < longint'(window / 8) || stall_cycles[1] < longint'(window / 4)) begin
      fail($sformatf("port 1 was not backed up: %0d requests, %0d cycles held", accepted_total[1] - port_before[1],
                     stall_cycles[1]));
    end
  endtask

  // ==========================================================================
  // Test: hit latency without contention
  // ==========================================================================
  task automatic test_latency();
    int worst;
    zero_keys();
    invalidate(make_invalidation(INVAL_GLOBAL, '0, '0, '0, '0, '0));
    zero_keys();
    build_hit_set(4, 4);
    warm_working_set();
    worst = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < working_set[p].size(); i++) begin
        wait_cycles(40);
        port_queue[p].push_back(working_set[p][i]);
        wait_idle(200);
        if (latency_last[p] != 13) begin
          fail($sformatf("port %0d hit latency %0d cycles, expected 13", p, latency_last[p]));
        end
        if (latency_last[p] > worst) worst = latency_last[p];
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    hits_during_walks();
    fills_to_own_lane();
    lane_order_per_cycle();
    copy_reads_in_each_phase();
    roots_in_every_bank();
    second_oldest_ahead();
  endtask

  // Four hits, one per port and all on PASID-and-view bank 0, are accepted in
  // one cycle and leave for four different slices. The bank reads them in the
  // crossbar's grant order, so their latencies name the lane that went first.
  // That lane follows a 2-bit counter, so it must advance by one lane for each
  // cycle that the acceptance moves.
  task automatic lane_order_per_cycle();
    request_t hits [PORTS];
    bit       used_row [256];
    int       phase;
    int       first;
    int       latency [PORTS];
    bit       parity_seen [2];

    for (int i = 0; i < 256; i++) used_row[i] = 0;
    fetch_latency = 40;
    for (int p = 0; p < PORTS; p++) begin
      logic [RID_W-1:0]   rid;
      logic [PASID_W-1:0] pasid;
      logic [PAGE_W-1:0]  page;
      pasid_entry_t       entry;
      rid   = 16'h4e00 + 16'(p);
      pasid = 20'h004e0;
      while (pasid_hash(rid, pasid, 3'd0) % 4 != 0 || used_row[pasid_hash(rid, pasid, 3'd0) / 4]) pasid++;
      used_row[pasid_hash(rid, pasid, 3'd0) / 4] = 1;
      entry = model.pasid_of(rid, pasid, 3'd0);
      page  = 48'h0000_004e_0000;
      while (iotlb_hash(page, entry.domain, 3'd0) % 4 != p || clean_page(page) != page) page++;
      hits[p] = make_request(rid, pasid, 3'd0, ACCESS_READ, page);
      port_queue[p].push_back(hits[p]);
      wait_idle(2000);
    end
    fetch_latency = 320;

    phase       = -1;
    parity_seen = '{default: 0};
    for (int round = 0; round < 8; round++) begin
      wait_cycles(20 + round % 4);
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].push_back(hits[p]);
      end
      wait_idle(200);
      for (int p = 0; p < PORTS; p++) begin
        latency[p] = latency_last[p];
      end
      if (accepted_last[1] != accepted_last[0] || accepted_last[2] != accepted_last[0] ||
          accepted_last[3] != accepted_last[0]) begin
        fail($sformatf("four hits offered together were accepted in cycles %0d %0d %0d %0d", accepted_last[0],
                       accepted_last[1], accepted_last[2], accepted_last[3]));
        continue;
      end
      first = 0;
      for (int p = 1; p < PORTS; p++) begin
        if (latency[p] < latency[first]) first = p;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (latency[p] - latency[first] != (p - first + 4) % 4) begin
          fail($sformatf("four hits to one bank accepted in cycle %0d took %0d %0d %0d %0d cycles, not in rotating order from lane %0d",
                         accepted_last[0], latency[0], latency[1], latency[2], latency[3], first));
          break;
        end
      end
      parity_seen[accepted_last[0] % 2] = 1;
      if (phase < 0) begin
        phase = int'((longint'(first) - accepted_last[0]) % 4 + 4) % 4;
      end else if (int'((longint'(first) - accepted_last[0]) % 4 + 4) % 4 != phase) begin
        fail($sformatf("lane %0d went first for hits accepted in cycle %0d, which does not follow one lane per cycle",
                       first, accepted_last[0]));
      end
    end
    if (!parity_seen[0] || !parity_seen[1]) begin
      fail("lane order was not seen for acceptances in both odd and even cycles");
    end
  endtask

  // A replay alone at the copy port is granted in the cycle that it asks,
  // whichever bank the turn counter puts first. One PASID-and-view miss of a
  // warm requester and page is answered in each of four consecutive cycle
  // phases, for a key in each of banks 1 to 3, and the time from the fetch
  // response to the completion must not change with the phase.
  task automatic copy_reads_in_each_phase();
    logic [RID_W-1:0]    rid;
    logic [PASID_W-1:0]  pasid;
    logic [DOMAIN_W-1:0] domain;
    logic [ROOT_W-1:0]   root;
    logic [PAGE_W-1:0]   page;
    int                  span [4];

    rid    = 16'h4d01;
    pasid  = 20'h4d000;
    domain = fresh_domain();
    root   = fresh_root();
    page   = 48'h0000_004d_0000;
    fetch_latency = 40;
    model.set_pasid(rid, pasid, 3'd0, pasid_entry(1'b1, domain, root));
    port_queue[0].push_back(make_request(rid, pasid, 3'd0, ACCESS_READ, page));
    wait_idle(2000);

    for (int bank = 1; bank < BANKS; bank++) begin
      for (int phase = 0; phase < 4; phase++) begin
        do begin
          pasid++;
        end while (pasid_hash(rid, pasid, 3'd0) % 4 != bank);
        model.set_pasid(rid, pasid, 3'd0, pasid_entry(1'b1, domain, root));
        while (cycle % 4 != 0) wait_cycles(1);
        fetch_latency = 40 + phase;
        port_queue[0].push_back(make_request(rid, pasid, 3'd0, ACCESS_READ, page));
        wait_idle(1000);
        span[phase] = int'(completed_last[0] - fetch_taken_last);
      end
      $display("lone replays of bank %0d: %0d %0d %0d %0d cycles from fetch response to completion", bank,
               span[0], span[1], span[2], span[3]);
      if (span[1] != span[0] || span[2] != span[0] || span[3] != span[0]) begin
        fail($sformatf("lone replays of bank %0d completed %0d %0d %0d %0d cycles after their fetch responses in four phases",
                       bank, span[0], span[1], span[2], span[3]));
      end
    end
    fetch_latency = 320;
  endtask

  // Eight IOTLB misses of port p hold every walk entry of one slice, so it
  // admits no lookup until a walk returns. Eleven hits of the same key then
  // fill that slice's input (4), its sub-queue at the top (2), the output
  // lane queue (3) and lane p's two places in the PASID-and-view bank. With
  // the lane empty, a hit A of that key finds no room, and a hit B to an idle
  // bank and slice, the second oldest, must go ahead of it and take 13
  // cycles. A hit C behind B in the idle bank may not pass A as well, so it
  // waits for the walks.
  task automatic second_oldest_ahead();
    bit       used_row [1024];
    int       used_set [1024];
    request_t held [PORTS];
    request_t ahead [PORTS];
    request_t behind [PORTS];

    for (int i = 0; i < 1024; i++) begin
      used_row[i] = 0;
      used_set[i] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      held[p]   = hit_in({8'h5b, 8'(p)}, (p + 2) % 4, (p + 1) % 4, used_row, used_set);
      ahead[p]  = hit_in({8'h5c, 8'(p)}, (p + 3) % 4, (p + 3) % 4, used_row, used_set);
      behind[p] = hit_in({8'h5d, 8'(p)}, (p + 3) % 4, (p + 3) % 4, used_row, used_set);
      port_queue[p].push_back(held[p]);
      port_queue[p].push_back(ahead[p]);
      port_queue[p].push_back(behind[p]);
    end
    wait_idle(3000);

    walk_latency   = 150;
    rid_latency_on = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      pasid_entry_t      entry;
      logic [PAGE_W-1:0] page;
      int                misses;

      // walk entries of the slice, then its path back to the bank
      entry  = model.pasid_of(held[p].rid, held[p].pasid, 3'd0);
      page   = 48'h0000_005d_0000 + PAGE_W'(p * 16'h1000);
      misses = 0;
      while (misses < 8) begin
        logic [9:0] set;
        page = clean_page(page + 1);
        set  = iotlb_hash(page, entry.domain, 3'd0);
        if (set % 4 == (p + 1) % 4 && used_set[set] == 0) begin
          request_t miss;
          miss      = held[p];
          miss.page = page;
          port_queue[p].push_back(miss);
          used_set[set]++;
          misses++;
        end
      end
      for (int i = 0; i < 11; i++) begin
        port_queue[p].push_back(held[p]);
      end
      wait_cycles(60);

      // oldest, second and third
      rid_latency.delete();
      port_queue[p].push_back(held[p]);
      port_queue[p].push_back(ahead[p]);
      port_queue[p].push_back(behind[p]);
      wait_idle(2000);
      if (!rid_latency.exists(ahead[p].rid) || !rid_latency.exists(behind[p].rid)) begin
        fail($sformatf("port %0d: hits behind a full bank did not complete", p));
      end else begin
        if (rid_latency[ahead[p].rid] != 13) begin
          fail($sformatf("port %0d: second oldest hit took %0d cycles with the oldest's bank full, not 13", p,
                         rid_latency[ahead[p].rid]));
        end
        if (rid_latency[behind[p].rid] <= 13) begin
          fail($sformatf("port %0d: hit took %0d cycles, passing the oldest twice in a row", p,
                         rid_latency[behind[p].rid]));
        end
      end
    end
    rid_latency_on = 1'b0;
    rid_latency.delete();
    walk_latency = 48;
  endtask

  // A hit of one requester in a chosen PASID-and-view bank and slice, on a
  // PASID-and-view row of its own and an IOTLB set that holds at most two
  // others.
  function automatic request_t hit_in(logic [RID_W-1:0] rid, int bank, int slice, ref bit used_row [1024],
                                      ref int used_set [1024]);
    logic [PASID_W-1:0] pasid;
    logic [PAGE_W-1:0]  page;
    logic [9:0]         set;
    pasid_entry_t       entry;
    pasid = 20'h005a0;
    while (pasid_hash(rid, pasid, 3'd0) % 4 != bank || used_row[pasid_hash(rid, pasid, 3'd0)]) pasid++;
    used_row[pasid_hash(rid, pasid, 3'd0)] = 1;
    entry = model.pasid_of(rid, pasid, 3'd0);
    page  = 48'h0000_005a_0000;
    set   = iotlb_hash(page, entry.domain, 3'd0);
    while (set % 4 != slice || used_set[set] >= 2 || clean_page(page) != page) begin
      page++;
      set = iotlb_hash(page, entry.domain, 3'd0);
    end
    used_set[set]++;
    return make_request(rid, pasid, 3'd0, ACCESS_READ, page);
  endfunction

  // Each PASID-and-view bank holds two keys whose domains and roots take
  // opposite bit patterns, so every stored bit is used at 1 and at 0, by the
  // replay that follows the fill and by a hit that walks a new page.
  task automatic roots_in_every_bank();
    logic [DOMAIN_W-1:0] domains [2];
    logic [ROOT_W-1:0]   roots [2];
    domains = '{16'haaaa, 16'h5555};
    roots   = '{40'haa_aaaa_aaaa, 40'h55_5555_5555};
    fetch_latency = 40;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int k = 0; k < 2; k++) begin
        logic [RID_W-1:0]   rid;
        logic [PASID_W-1:0] pasid;
        rid   = 16'h4f10 + 16'(bank * 2 + k);
        pasid = 20'h4f000;
        while (pasid_hash(rid, pasid, 3'd0) % 4 != bank) pasid++;
        model.set_pasid(rid, pasid, 3'd0, pasid_entry(1'b1, domains[k], roots[k]));
        for (int i = 0; i < 2; i++) begin
          port_queue[bank].push_back(make_request(rid, pasid, 3'd0, ACCESS_READ,
                                                  clean_page(48'h0000_004f_0000 + PAGE_W'(bank * 64 + k * 16 + i))));
          wait_idle(2000);
        end
      end
    end
    fetch_latency = 320;
  endtask

  // Twelve requesters, three per port and each on its own device-context
  // row, miss a few cycles apart, so that many miss-table entries wait at
  // once, and misses of ports 0 to 2 then pass the miss table every other
  // cycle while the fetches return. A device context is filled into the
  // bank of the port that fetched it, so asked again on that port no
  // requester is fetched again.
  task automatic fills_to_own_lane();
    longint since;
    fetch_latency = 40;
    for (int i = 0; i < 12; i++) begin
      port_queue[i % 4].push_back(make_request({8'h44, 8'(i)}, 20'h4, 3'd0, ACCESS_READ, 48'h0000_0044_0000));
      wait_cycles(3);
    end
    for (int k = 0; k < 40; k++) begin
      port_queue[k % 3].push_back(make_request({8'hc6, 8'(k)}, 20'h4, 3'd0, ACCESS_READ, 48'h0000_0046_0000));
      wait_cycles(2);
    end
    wait_idle(3000);
    since = cycle;
    for (int i = 0; i < 12; i++) begin
      port_queue[i % 4].push_back(make_request({8'h44, 8'(i)}, 20'h4, 3'd0, ACCESS_WRITE, 48'h0000_0044_0001));
    end
    wait_idle(3000);
    if (fetches_since(since) != 0) begin
      fail($sformatf("%0d fetches when twelve device contexts were asked again on the ports that fetched them",
                     fetches_since(since)));
    end
    fetch_latency = 320;
    copies_through_one_lane();
    copies_behind_one_bank();
  endtask

  // Port 3 alone parks six requests on each of four requesters whose
  // device context is not present and on four whose context is, with
  // jittered fetches that return after the last request is accepted, so that
  // the replays meet the fills of lane 3's bank and wait in the lane's skid
  // places. Every replay takes its entry's copy, so each requester is
  // fetched exactly once.
  task automatic copies_through_one_lane();
    longint since;
    fetch_latency = 80;
    fetch_jitter  = 12;
    for (int round = 0; round < 3; round++) begin
      since = cycle;
      for (int r = 0; r < 8; r++) begin
        model.set_context({8'h45, 8'(round * 16 + r)}, context_entry(r % 2 == 1, 1'b0, 12'(r * 12'h111 + round)));
      end
      for (int i = 0; i < 6; i++) begin
        for (int r = 0; r < 8; r++) begin
          port_queue[3].push_back(make_request({8'h45, 8'(round * 16 + r)}, 20'h4, 3'd0, ACCESS_READ,
                                               48'h0000_0045_0000 + PAGE_W'(i)));
        end
      end
      wait_idle(3000);
      for (int r = 0; r < 8; r++) begin
        if (count_fetches(FETCH_KIND_CONTEXT, {8'h45, 8'(round * 16 + r)}, '0, '0, since) != 1) begin
          fail($sformatf("requester %04h with replays through one lane fetched %0d times", {8'h45, 8'(round * 16 + r)},
                         count_fetches(FETCH_KIND_CONTEXT, {8'h45, 8'(round * 16 + r)}, '0, '0, since)));
        end
      end
    end
    fetch_latency = 320;
    fetch_jitter  = 0;
  endtask

  // Ports 0 to 2 keep one PASID-and-view bank busy with hits while port 3
  // sends one request on each of 24 requesters whose device context is not
  // present, keyed to the same bank. Their replays queue in every skid place
  // of lane 3, and each is the only replay of its entry, so a replay that
  // lost its copy would miss again and fetch a second time.
  task automatic copies_behind_one_bank();
    logic [RID_W-1:0]   rids [24];
    logic [PASID_W-1:0] pasids [24];
    request_t           hits [3];
    logic [PASID_W-1:0] pasid;
    longint             since;

    // warm hits of bank 1 on ports 0 to 2
    for (int p = 0; p < 3; p++) begin
      pasid = 20'h470;
      while (pasid_hash(16'h4700 + 16'(p), pasid, 3'd0) % 4 != 1) pasid++;
      hits[p] = make_request(16'h4700 + 16'(p), pasid, 3'd0, ACCESS_READ, 48'h0000_0047_0000);
      port_queue[p].push_back(hits[p]);
    end
    wait_idle(2000);

    for (int k = 0; k < 24; k++) begin
      rids[k]   = 16'h4810 + 16'(k);
      pasids[k] = 20'h480;
      while (pasid_hash(rids[k], pasids[k], 3'd0) % 4 != 1) pasids[k]++;
      model.set_context(rids[k], context_entry(1'b0, 1'b0, 12'h0));
    end

    fetch_latency = 80;
    fetch_jitter  = 12;
    since = cycle;
    for (int i = 0; i < 150; i++) begin
      for (int p = 0; p < 3; p++) begin
        port_queue[p].push_back(hits[p]);
      end
    end
    for (int k = 0; k < 24; k++) begin
      port_queue[3].push_back(make_request(rids[k], pasids[k], 3'd0, ACCESS_READ, 48'h0000_0048_0000));
    end
    wait_idle(5000);
    for (int k = 0; k < 24; k++) begin
      if (count_fetches(FETCH_KIND_CONTEXT, rids[k], '0, '0, since) != 1) begin
        fail($sformatf("requester %04h replayed behind a busy bank fetched %0d times", rids[k],
                       count_fetches(FETCH_KIND_CONTEXT, rids[k], '0, '0, since)));
      end
    end
    fetch_latency = 320;
    fetch_jitter  = 0;
  endtask

  // Each port sends four misses to the slice of one of its warm pages, held
  // by 300-cycle walks, and then hits that page one at a time. A miss gives
  // its completion credit back, so the hits still take 13 cycles although
  // the misses outnumber the port's three credits in that slice.
  task automatic hits_during_walks();
    for (int p = 0; p < PORTS; p++) begin
      request_t          hit;
      pasid_entry_t      entry;
      logic [PAGE_W-1:0] page;
      logic [9:0]        set;
      int                misses;
      hit   = working_set[p][0];
      entry = model.pasid_of(hit.rid, hit.pasid, hit.view);
      set   = iotlb_hash(hit.page, entry.domain, hit.view);
      page  = hit.page + 48'h0100_0000;
      walk_latency = 300;
      misses = 0;
      while (misses < 4) begin
        page = clean_page(page + 1);
        if (iotlb_hash(page, entry.domain, hit.view) % 4 == set % 4) begin
          hit.page = page;
          port_queue[p].push_back(hit);
          misses++;
        end
      end
      hit = working_set[p][0];
      wait_cycles(40);
      for (int i = 0; i < 6; i++) begin
        port_queue[p].push_back(hit);
        wait_cycles(20);
        if (latency_last[p] != 13) begin
          fail($sformatf("port %0d hit latency %0d cycles while four misses of that slice walk", p, latency_last[p]));
        end
      end
      walk_latency = 48;
      wait_idle(2000);
    end
  endtask

  // Swept and cleared rows are all zero, so requester 0 with PASID 0, view 0
  // and a domain-0 page 0 meets an invalid row with an equal key in the
  // device-context bank of every lane, in PASID bank 0 and in set 0 of
  // slice 0. Each port asks once, so each lane's bank is met cold.
  task automatic zero_keys();
    model.set_pasid(16'h0000, 20'h0, 3'd0, pasid_entry(1'b1, 16'h0000, 40'h00_0000_1000));
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].push_back(make_request(16'h0000, 20'h0, 3'd0, ACCESS_READ, 48'h0));
      wait_idle(2000);
    end
  endtask

  // ==========================================================================
  // Test: context misses against the 320-cycle fetch agent
  // ==========================================================================
  // Both resets together at their minimum lengths, so that the caches, the
  // miss table and CTRL start from their reset values. Nothing may be left in
  // the agents, because no answer from before the reset is expected after it.
  task automatic cold_reset();
    if (model.outstanding() != 0 || req_valid != '0 || fetch_items.size() != 0 || walk_items.size() != 0) begin
      fail($sformatf("cold reset with %0d requests, %0d fetches and %0d walks outstanding",
                     model.outstanding(), fetch_items.size(), walk_items.size()));
    end
    fork
      core_reset_pulse(16);
      fabric_reset_pulse(8);
    join
  endtask

  // Each request takes a requester ID never used before, so it misses the
  // device context and then its PASID entry, two fetches on one entry.
  task automatic cold_miss_run(int ports, string what, output real interval);
    longint released;
    longint window_start;
    longint window_end;
    longint first;
    longint last;
    longint accepted_before [PORTS];
    int     count;
    int     contexts;
    int     idle_offers;

    cold_reset();
    released     = core_release;
    window_start = released + 3000;
    window_end   = released + 15000;
    model.fetches_in_flight_peak = 0;
    for (int p = 0; p < ports; p++) begin
      gen_mode[p] = GEN_COLD_RID;
      gen_rate[p] = 100;
    end
    wait_core_ready();
    ahb_wait_ctrl_idle();
    ahb_expect(REG_CTRL, 32'h0000_00f1, 32'hffff_ffff, "CTRL after the cold reset");

    // steady state
    wait_cycles(int'(window_start - cycle));
    for (int p = 0; p < PORTS; p++) accepted_before[p] = accepted_total[p];
    idle_offers = 0;
    while (cycle <= window_end) begin
      @(posedge core_clk);
      for (int p = 0; p < ports; p++) begin
        if (!req_valid[p]) idle_offers++;
      end
    end
    wait_cycles(4);
    stop_traffic();

    // fetch requests in the window
    first    = -1;
    last     = -1;
    count    = 0;
    contexts = 0;
    foreach (fetch_log[i]) begin
      if (fetch_log[i].requested < window_start || fetch_log[i].requested > window_end) continue;
      if (first < 0) first = fetch_log[i].requested;
      last = fetch_log[i].requested;
      count++;
      if (fetch_log[i].request.kind == FETCH_KIND_CONTEXT) contexts++;
    end
    interval = (count > 1) ? real'(last - first) / real'(count - 1) : real'(window_end - window_start);
    $display("%s: %0d fetch requests, %0d of them CONTEXT, from cycle %0d to %0d after the release, one per %0.2f cycles",
             what, count, contexts, first - released, last - released, interval);
    $display("%s: accepted per port %0d %0d %0d %0d, at most %0d fetches outstanding", what,
             accepted_total[0] - accepted_before[0], accepted_total[1] - accepted_before[1],
             accepted_total[2] - accepted_before[2], accepted_total[3] - accepted_before[3],
             model.fetches_in_flight_peak);

    // Every port in use offers in every cycle. A port runs out of offers only
    // when all 128 of its tags are outstanding.
    if (idle_offers != 0) begin
      fail($sformatf("%s: %0d port cycles without an offer in the window", what, idle_offers));
    end
    wait_idle(20000);
  endtask

  // One warm requester per port, so that every request misses only its PASID
  // entry and takes one fetch.
  task automatic single_fetch_run(output real interval);
    longint start;
    int     fetches_before;
    int     count;
    int     window;

    // warm one requester per port
    for (int p = 0; p < PORTS; p++) begin
      fresh_rid[p] = {8'(8'h60 + p), 8'h05};
      port_queue[p].push_back(make_request(fresh_rid[p], 20'h1, 3'd0, ACCESS_READ, 48'h1000));
    end
    wait_idle(2000);

    // offered at one miss per 20 cycles, round robin over the ports
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p]   = GEN_FRESH;
      gen_rate[p]   = 100;
      gen_period[p] = 80;
      gen_phase[p]  = 20 * p;
    end
    wait_cycles(600);
    start          = cycle;
    fetches_before = fetches_since(0);
    for (int p = 0; p < PORTS; p++) latency_max[p] = 0;
    wait_cycles(2000);
    count = fetches_since(0) - fetches_before;
    stop_traffic();
    wait_idle(3000);
    $display("offered one miss per 20 cycles: %0d fetches in 2000 cycles, worst miss latency %0d cycles",
             count, latency_max[0] > latency_max[1] ? latency_max[0] : latency_max[1]);
    if (count < 99) begin
      fail($sformatf("one miss per 20 cycles not sustained: %0d fetches in 2000 cycles", count));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (latency_max[p] > 480) begin
        fail($sformatf("port %0d miss latency grew to %0d cycles at one miss per 20 cycles", p, latency_max[p]));
      end
    end

    // every request on a new PASID, all ports offering every cycle
    model.fetches_in_flight_peak = 0;
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_FRESH;
      gen_rate[p] = 100;
    end
    wait_cycles(1000);
    window         = 3000;
    start          = cycle;
    fetches_before = fetches_since(0);
    note_port_shares();
    wait_cycles(window);
    count = fetches_since(0) - fetches_before;
    check_port_shares("saturated misses");
    stop_traffic();
    wait_idle(20000);
    interval = (count > 0) ? real'(window) / real'(count) : real'(window);
    $display("saturated: %0d fetches in %0d cycles, at most %0d fetches outstanding (miss-table depth)",
             count, window, model.fetches_in_flight_peak);
  endtask

  task automatic test_context_miss();
    real four_ports;
    real one_port;
    real single_fetch;
    real worst;
    int  entries_in_use;

    // new requesters, four ports then one
    fetch_latency    = 320;
    fetch_jitter     = 0;
    fetch_reorder    = 1'b0;
    fetch_ready_rate = 100;
    walk_latency     = 10;
    cold_miss_run(PORTS, "four ports", four_ports);
    entries_in_use = model.fetches_in_flight_peak;
    cold_miss_run(1, "one port", one_port);

    // new PASIDs on warm requesters
    walk_latency = 48;
    cold_reset();
    wait_core_ready();
    ahb_wait_ctrl_idle();
    single_fetch_run(single_fetch);

    worst = (four_ports > one_port) ? four_ports : one_port;
    $display("FIGURE context_miss_interval_cycles %0.2f", worst);
    $display("FIGURE context_miss_interval_four_ports_cycles %0.2f", four_ports);
    $display("FIGURE context_miss_interval_one_port_cycles %0.2f", one_port);
    $display("FIGURE context_miss_single_fetch_interval_cycles %0.2f", single_fetch);
    $display("FIGURE miss_table_entries_in_use %0d", entries_in_use);
    if (four_ports > 20.0) begin
      fail($sformatf("one context miss per %0.2f cycles on four ports, above 20", four_ports));
    end
    if (one_port > 20.0) begin
      fail($sformatf("one context miss per %0.2f cycles on one port, above 20", one_port));
    end
  endtask

  // ==========================================================================
  // Test: merges on one context
  // ==========================================================================
  task automatic test_merge();
    logic [RID_W-1:0] rid;
    longint           since;
    longint           accepted_before;
    int               window;
    real              rate;

    // device-context kind: 16 requests, two PASID-and-view keys, one rid
    rid   = 16'h7a31;
    since = cycle;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 4; i++) begin
        port_queue[p].push_back(make_request(rid, (p < 2) ? 20'h00a11 : 20'h00b22, (p < 2) ? 3'd0 : 3'd1,
                                             random_access(), clean_page(48'h0000_5500_0000 + PAGE_W'(p * 4 + i))));
      end
    end
    wait_idle(3000);
    if (count_fetches(FETCH_KIND_CONTEXT, rid, '0, '0, since) != 1 ||
        count_fetches(FETCH_KIND_PASID, rid, 20'h00a11, 3'd0, since) != 1 ||
        count_fetches(FETCH_KIND_PASID, rid, 20'h00b22, 3'd1, since) != 1) begin
      fail($sformatf("device-context merge: %0d context fetches and %0d + %0d PASID fetches, expected 1, 1 and 1",
                     count_fetches(FETCH_KIND_CONTEXT, rid, '0, '0, since),
                     count_fetches(FETCH_KIND_PASID, rid, 20'h00a11, 3'd0, since),
                     count_fetches(FETCH_KIND_PASID, rid, 20'h00b22, 3'd1, since)));
    end

    // PASID-and-view kind: rid warm on every port, then one new key from all ports
    warm_every_port(make_request(rid, 20'h00a11, 3'd0, ACCESS_READ, 48'h0000_5500_0000));
    since = cycle;
    for (int i = 0; i < 4; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].push_back(make_request(rid, 20'h00c33, 3'd2, random_access(),
                                             clean_page(48'h0000_5600_0000 + PAGE_W'(i))));
      end
    end
    wait_cycles(300);

    // more requests to the same key while the response and replays arrive
    for (int i = 0; i < 24; i++) begin
      port_queue[i % 4].push_back(make_request(rid, 20'h00c33, 3'd2, random_access(),
                                               clean_page(48'h0000_5600_0000 + PAGE_W'(i % 4))));
      wait_cycles(3);
    end
    wait_idle(3000);
    if (count_fetches(FETCH_KIND_PASID, rid, 20'h00c33, 3'd2, since) != 1 ||
        count_fetches(FETCH_KIND_CONTEXT, rid, '0, '0, since) != 0) begin
      fail($sformatf("PASID-and-view merge: %0d PASID and %0d context fetches, expected 1 and 0",
                     count_fetches(FETCH_KIND_PASID, rid, 20'h00c33, 3'd2, since),
                     count_fetches(FETCH_KIND_CONTEXT, rid, '0, '0, since)));
    end
    for (int i = 0; i < 4; i++) begin
      logic [PAGE_W-1:0] page;
      pasid_entry_t      entry;
      page  = clean_page(48'h0000_5600_0000 + PAGE_W'(i));
      entry = model.pasid_of(rid, 20'h00c33, 3'd2);
      if (count_walks(entry.domain, 3'd2, page, since) != 1) begin
        fail($sformatf("page %012h walked %0d times under merged misses", page, count_walks(entry.domain, 3'd2, page, since)));
      end
    end

    // two keys on one PASID-and-view row in each bank: fills evict each other, replays take copies
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [PASID_W-1:0] pasid_a;
      logic [PASID_W-1:0] pasid_b;
      pasid_a = 20'h01000 + 20'(bank * 64);
      while (pasid_hash(rid, pasid_a, 3'd3) % 4 != bank) pasid_a++;
      pasid_b = pasid_a + 1;
      while (pasid_hash(rid, pasid_b, 3'd3) != pasid_hash(rid, pasid_a, 3'd3)) pasid_b++;
      since = cycle;
      for (int i = 0; i < 8; i++) begin
        port_queue[i % 4].push_back(make_request(rid, (i % 2 == 0) ? pasid_a : pasid_b, 3'd3, random_access(),
                                                 clean_page(48'h0000_5700_0000 + PAGE_W'(bank * 16 + i))));
      end
      wait_idle(3000);
      if (count_fetches(FETCH_KIND_PASID, rid, pasid_a, 3'd3, since) != 1 ||
          count_fetches(FETCH_KIND_PASID, rid, pasid_b, 3'd3, since) != 1) begin
        fail($sformatf("bank %0d: keys sharing a row fetched %0d and %0d times, expected once each", bank,
                       count_fetches(FETCH_KIND_PASID, rid, pasid_a, 3'd3, since),
                       count_fetches(FETCH_KIND_PASID, rid, pasid_b, 3'd3, since)));
      end
    end

    // merge-heavy workload: hits with a share of requests on a new shared context
    build_hit_set(8, 4);
    warm_working_set();
    hot_share = 10;
    hot_request = make_request(rid, 20'h10000, 3'd1, ACCESS_READ, 48'h0000_7000_0000);
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_MERGE;
      gen_rate[p] = 100;
    end
    wait_cycles(400);
    window          = 3000;
    accepted_before = accepted_sum();
    since           = cycle;
    note_port_shares();
    for (int i = 0; i < window / 100; i++) begin
      hot_request.pasid = hot_request.pasid + 1;
      hot_request.page  = hot_request.page + 48'h100;
      wait_cycles(100);
    end
    rate = real'(accepted_sum() - accepted_before) / real'(window);
    check_port_shares("merge-heavy workload");
    stop_traffic();
    wait_idle(5000);
    $display("merge-heavy workload: %0d PASID fetches for %0d new contexts", fetches_since(since), window / 100);
    $display("FIGURE merge_lookups_per_cycle %0.3f", rate);

    merge_against_conversion();
  endtask

  // A request of one requester on another port misses its own lane's
  // device-context bank and merges onto the requester's CONTEXT entry, timed
  // in each cycle around the entry's only replay, which misses the
  // PASID-and-view cache and converts the entry in place. The two requests
  // name different PASIDs, so a merge counted after the conversion would
  // replay with the other PASID's copy.
  task automatic merge_against_conversion();
    logic [RID_W-1:0] rid;
    longint           since;
    fetch_latency = 24;
    for (int delay = 0; delay < 32; delay++) begin
      rid   = 16'h7b00 + 16'(delay);
      since = cycle;
      port_queue[0].push_back(make_request(rid, 20'h00b01, 3'd0, ACCESS_READ, 48'h0000_7b00_0000));
      while (count_fetches(FETCH_KIND_CONTEXT, rid, '0, '0, since) == 0 && cycle - since < 200) wait_cycles(1);
      wait_cycles(delay);
      port_queue[1 + delay % 3].push_back(make_request(rid, 20'h00b02, 3'd1, ACCESS_READ, 48'h0000_7b00_0001));
      wait_idle(2000);
    end
    fetch_latency = 320;
  endtask

  // Requests accepted per port over a window of equal offered load. Grants
  // rotate when reservations run short, so no port may fall below half of
  // the busiest one.
  longint share_start [PORTS];

  function automatic void note_port_shares();
    for (int p = 0; p < PORTS; p++) share_start[p] = accepted_total[p];
  endfunction

  function automatic void check_port_shares(string what);
    longint counts [PORTS];
    longint most;
    longint least;
    most  = 0;
    least = -1;
    for (int p = 0; p < PORTS; p++) begin
      counts[p] = accepted_total[p] - share_start[p];
      if (counts[p] > most) most = counts[p];
      if (least < 0 || counts[p] < least) least = counts[p];
    end
    $display("%s: accepted per port %0d %0d %0d %0d", what, counts[0], counts[1], counts[2], counts[3]);
    if (2 * least < most) begin
      fail($sformatf("%s: port acceptance %0d %0d %0d %0d, the least below half of the most", what,
                     counts[0], counts[1], counts[2], counts[3]));
    end
  endfunction

  // ==========================================================================
  // Test: retry list against a long replay list
  // ==========================================================================
  // Every miss-table entry holds a held fetch, one of them the PASID entry
  // of a list of port 0 requests that hit every cache once it is filled, and
  // a waiter on port 2 then finds the table full. A filler entry of port 1 is
  // answered first and the list's entry a gap later, so the waiter joins the
  // retry list when the filler's entry frees, with most of the list still on
  // the replay list. A negative gap keeps the list held and times the
  // waiter with no replay ahead of it.
  task automatic retry_order_round(int round, int gap, int list_length, output int waited);
    logic [RID_W-1:0]    base;
    logic [RID_W-1:0]    filler;
    logic [RID_W-1:0]    list_rid;
    logic [RID_W-1:0]    waiter;
    logic [PASID_W-1:0]  warm_pasid;
    logic [PASID_W-1:0]  list_pasid;
    logic [PASID_W-1:0]  waiter_pasid;
    logic [DOMAIN_W-1:0] domain;
    logic [ROOT_W-1:0]   root;
    logic [PAGE_W-1:0]   pages [SLICES];
    bit                  released;
    int                  held;
    int                  overtaken;
    longint              start;
    longint              since;
    longint              completed_before;
    longint              filler_answered;
    longint              list_answered;
    longint              waiter_fetched;

    base         = 16'h6200 + 16'(round * 16'h0100);
    filler       = base;
    list_rid     = base + 16'h0080;
    waiter       = 16'h6100 + 16'(round);
    list_pasid   = 20'h00e40 + 20'(round);
    warm_pasid   = list_pasid + 20'h00100;
    waiter_pasid = 20'h00f00;
    while (pasid_hash(waiter, waiter_pasid, 3'd0) % 4 == pasid_hash(list_rid, list_pasid, 3'd0) % 4) waiter_pasid++;
    domain = fresh_domain();
    root   = fresh_root();
    for (int s = 0; s < SLICES; s++) begin
      pages[s] = clean_page(48'h0000_0062_0000 + PAGE_W'(round * 64 + s * 8));
      while (iotlb_hash(pages[s], domain, 3'd0) % 4 != s) pages[s] = clean_page(pages[s] + 1);
    end

    // list requester and one translation per slice, warm on port 0
    model.set_pasid(list_rid, warm_pasid, 3'd0, pasid_entry(1'b1, domain, root));
    model.set_pasid(list_rid, list_pasid, 3'd0, pasid_entry(1'b1, domain, root));
    model.set_context(waiter, context_entry(1'b0, 1'b0, 12'h0));
    for (int s = 0; s < SLICES; s++) begin
      port_queue[0].push_back(make_request(list_rid, warm_pasid, 3'd0, ACCESS_READ, pages[s]));
    end
    wait_idle(3000);

    // table full with the list on one entry
    start       = cycle;
    hold_enable = 1'b1;
    hold_low    = base;
    hold_high   = base + 16'h00ff;
    for (int i = 0; i < table_depth - 1; i++) begin
      model.set_context(base + 16'(i), context_entry(1'b0, 1'b0, 12'h0));
      port_queue[(i % 2 == 0) ? 1 : 3].push_back(make_request(base + 16'(i), 20'h1, 3'd0, ACCESS_READ,
                                                               48'h0000_0063_0000));
    end
    port_queue[0].push_back(make_request(list_rid, list_pasid, 3'd0, ACCESS_READ, pages[0]));
    while (!fetched_since(list_rid, start) && cycle - start < 200) wait_cycles(1);
    for (int i = 1; i < list_length; i++) begin
      port_queue[0].push_back(make_request(list_rid, list_pasid, 3'd0, ACCESS_READ, pages[i % SLICES]));
    end
    wait_cycles(list_length + 40);
    held = held_fetches();
    if (held != table_depth) begin
      fail($sformatf("retry round %0d: %0d fetches held before the waiter, not %0d", round, held, table_depth));
    end

    // waiter parked without an entry
    port_queue[2].push_back(make_request(waiter, waiter_pasid, 3'd0, ACCESS_READ, 48'h0000_0064_0000));
    wait_cycles(40);
    if (fetched_since(waiter, start)) begin
      fail($sformatf("retry round %0d: waiter fetched with all %0d entries held", round, table_depth));
    end

    // filler answered, then the list
    since = cycle;
    release_held_rid(filler, released);
    if (gap >= 0) begin
      wait_cycles(gap);
      release_held_rid(list_rid, released);
    end
    completed_before = completed_total[0];
    overtaken        = 0;
    while (!fetched_since(waiter, since) && cycle - since < 400) begin
      wait_cycles(1);
      overtaken = int'(completed_total[0] - completed_before);
    end
    filler_answered = answered_since(filler, since);
    list_answered   = answered_since(list_rid, since);
    waiter_fetched  = first_fetch_since(waiter, since);
    waited          = (waiter_fetched >= 0 && filler_answered >= 0) ? int'(waiter_fetched - filler_answered) : 400;
    if (gap < 0) begin
      $display("retry round %0d: no list, waiter fetched %0d cycles after the filler's answer", round, waited);
    end else begin
      $display("retry round %0d: list of %0d answered %0d cycles after the filler, waiter fetched %0d cycles after the filler's answer, %0d list completions before it",
               round, list_length, list_answered - filler_answered, waited, overtaken);
    end
    if (waiter_fetched < 0) begin
      fail($sformatf("retry round %0d: waiter not fetched within 400 cycles of the filler's answer", round));
    end
    if (gap >= 0 && (filler_answered < 0 || list_answered <= filler_answered)) begin
      fail($sformatf("retry round %0d: list answered at %0d, not after the filler at %0d", round, list_answered,
                     filler_answered));
    end

    hold_enable = 1'b0;
    release_held(1000);
    wait_idle(5000);
    if (count_fetches(FETCH_KIND_PASID, list_rid, list_pasid, 3'd0, start) != 1) begin
      fail($sformatf("retry round %0d: list key fetched %0d times, expected once", round,
                     count_fetches(FETCH_KIND_PASID, list_rid, list_pasid, 3'd0, start)));
    end
  endtask

  task automatic test_retry_order();
    int gaps [5];
    int first_reference;
    int last_reference;
    int reference;
    int waited [5];
    int worst;
    int bound;

    fetch_latency = 80;
    walk_latency  = 10;
    check_table_depth(16'h6000, "the start");

    // rounds with the list answered 1 to 8 cycles after the filler
    gaps = '{1, 2, 3, 5, 8};
    retry_order_round(0, -1, 36, first_reference);
    foreach (gaps[i]) begin
      retry_order_round(1 + i, gaps[i], 36, waited[i]);
    end
    retry_order_round(1 + $size(gaps), -1, 36, last_reference);

    // The waiter is passed by the replay that holds the channel and three
    // counted reads, all of port 0, which sends two per 4-cycle credit round
    // trip with D = 2, so the four leave within three round trips (12 cycles)
    // including one spent waiting for a credit. A response in the cycle of the
    // free defers the release by one more cycle.
    reference = (first_reference > last_reference) ? first_reference : last_reference;
    bound     = 3 * 4 + 1;
    worst     = 0;
    foreach (gaps[i]) begin
      if (waited[i] - reference > worst) worst = waited[i] - reference;
      if (waited[i] - reference > bound) begin
        fail($sformatf("retry round %0d: waiter fetched %0d cycles later than with no list, bound %0d", 1 + i,
                       waited[i] - reference, bound));
      end
    end
    $display("retry reference %0d and %0d cycles from the filler's answer to the waiter's fetch", first_reference,
             last_reference);
    $display("FIGURE retry_wait_cycles %0d", worst);
    $display("FIGURE retry_wait_bound_cycles %0d", bound);
    fetch_latency = 320;
    walk_latency  = 48;
  endtask

  // ==========================================================================
  // Test: IOTLB misses, walks, faults and page requests
  // ==========================================================================
  task automatic test_iotlb();
    logic [RID_W-1:0]    rid;
    logic [ROOT_W-1:0]   root;
    logic [ROOT_W-1:0]   root_a;
    logic [ROOT_W-1:0]   root_b;
    logic [DOMAIN_W-1:0] domain;
    longint              since;
    bit                  overflow;
    int                  delivered;
    logic [PAGE_W-1:0]   page;
    logic [PAGE_W-1:0]   pages [$];

    // four pages filled into an empty set all stay, after the reset sweep and after a global sweep
    fill_one_set_per_slice(16'h3b01, 8'd0);
    invalidate(make_invalidation(INVAL_GLOBAL, '0, '0, '0, '0, '0));
    fill_one_set_per_slice(16'h3b02, 8'd255);

    rid    = 16'h3c01;
    domain = fresh_domain();
    root   = fresh_root();
    model.set_pasid(rid, 20'h77, 3'd0, pasid_entry(1'b1, domain, root));

    // one miss, one walk with exact fields
    since = cycle;
    port_queue[0].push_back(make_request(rid, 20'h77, 3'd0, ACCESS_READ, 48'h0000_0123_4000));
    wait_idle(2000);
    if (count_walks(domain, 3'd0, 48'h0000_0123_4000, since) != 1) begin
      fail("single IOTLB miss did not walk exactly once");
    end

    // two misses to one page on two ports in one cycle: one walk
    for (int i = 0; i < 6; i++) begin
      since = cycle;
      page  = clean_page(48'h0000_0123_5000 + PAGE_W'(i * 31));
      for (int p = 0; p < PORTS; p++) begin
        if (p <= i % 4 || p == 3) begin
          port_queue[p].push_back(make_request(rid, 20'h77, 3'd0, 2'(p + i), page));
        end
      end
      wait_idle(2000);
      if (count_walks(domain, 3'd0, page, since) != 1) begin
        fail($sformatf("merged IOTLB misses to page %012h walked %0d times", page, count_walks(domain, 3'd0, page, since)));
      end
    end

    // long waiting lists, two walks interleaved in each slice
    merge_chains_per_slice(rid, domain);
    waiting_list_places(rid, domain);

    // faults: not present, each permission, fpd
    model.set_page(root, 48'h0000_0123_6000, page_entry(1'b0, 3'b111, 3'd0, 48'h0));
    model.set_page(root, 48'h0000_0123_6001, page_entry(1'b1, 3'b001, 3'd5, 48'h0000_8888_1000));
    model.set_page(root, 48'h0000_0123_6002, page_entry(1'b1, 3'b010, 3'd2, 48'h0000_8888_2000));
    model.set_page(root, 48'h0000_0123_6003, page_entry(1'b1, 3'b100, 3'd7, 48'h0000_8888_3000));
    model.set_page(root, 48'h0000_0123_6004, page_entry(1'b1, 3'b011, 3'd1, 48'h0000_8888_4000));
    model.set_page(root, 48'h0000_0123_6005, page_entry(1'b1, 3'b101, 3'd6, 48'h0000_8888_5000));
    for (int a = 0; a < 4; a++) begin
      for (int i = 0; i < 6; i++) begin
        port_queue[(a + i) % 4].push_back(make_request(rid, 20'h77, 3'd0, 2'(a), 48'h0000_0123_6000 + PAGE_W'(i)));
      end
      wait_idle(2000);
    end
    model.set_context(16'h3c02, context_entry(1'b1, 1'b1, 12'h3c2));
    model.set_pasid(16'h3c02, 20'h77, 3'd0, pasid_entry(1'b1, domain, root));
    for (int i = 0; i < 6; i++) begin
      port_queue[i % 4].push_back(make_request(16'h3c02, 20'h77, 3'd0, ACCESS_WRITE, 48'h0000_0123_6000 + PAGE_W'(i)));
    end
    wait_idle(2000);
    settle_page_requests();

    // not-present contexts and PASID entries
    model.set_context(16'h3c03, context_entry(1'b0, 1'b0, 12'h0));
    model.set_pasid(rid, 20'h78, 3'd0, pasid_entry(1'b0, 16'h0, 40'h0));
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].push_back(make_request(16'h3c03, 20'h77, 3'd0, ACCESS_READ, 48'h0000_0123_7000));
      port_queue[p].push_back(make_request(rid, 20'h78, 3'd0, ACCESS_WRITE, 48'h0000_0123_7001));
    end
    wait_idle(3000);

    // not-present entries are not cached: made present, they are fetched again
    model.set_context(16'h3c03, context_entry(1'b1, 1'b0, 12'h3c3));
    model.set_pasid(rid, 20'h78, 3'd0, pasid_entry(1'b1, domain, root));
    model.set_page(root, 48'h0000_0123_6000, page_entry(1'b1, 3'b111, 3'd6, 48'h0000_8888_0000));
    model.set_pasid(16'h3c03, 20'h77, 3'd0, pasid_entry(1'b1, domain, root));
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].push_back(make_request(16'h3c03, 20'h77, 3'd0, ACCESS_READ, 48'h0000_0123_7000));
      port_queue[p].push_back(make_request(rid, 20'h78, 3'd0, ACCESS_WRITE, 48'h0000_0123_7001));
      port_queue[p].push_back(make_request(rid, 20'h77, 3'd0, ACCESS_READ, 48'h0000_0123_6000));
    end
    wait_idle(3000);

    // PR_EN at 0 discards descriptors without overflow
    ahb_write_ctrl(32'h0000_00f0);
    for (int i = 0; i < 12; i++) begin
      port_queue[i % 4].push_back(make_request(rid, 20'h77, 3'd0, ACCESS_WRITE, 48'h0000_0123_6001));
    end
    wait_idle(2000);
    settle_page_requests();
    ahb_write_ctrl(32'h0000_00f1);

    // queue overflow: twelve faults against a stalled sink, one at a time
    pagereq_ready_rate = 0;
    for (int i = 0; i < 12; i++) begin
      page = 48'h0000_0124_0000 + PAGE_W'(i);
      model.set_page(root, page, page_entry(1'b0, 3'b000, 3'd0, 48'h0));
      port_queue[i % 4].push_back(make_request(rid, 20'h77, 3'd0, ACCESS_READ, page));
      pages.push_back(page);
      wait_idle(2000);
    end
    read_overflow(overflow);
    delivered = page_request_log.size();
    pagereq_ready_rate = 100;
    wait_cycles(50);
    delivered = page_request_log.size() - delivered;
    check_kept_descriptors(pages, domain, delivered, overflow);
    model.page_requests_settle(overflow, cycle);

    // sticky bit: write 0 and read-only bits keep it, write 1 clears it
    ahb_write(REG_STATUS, 32'h0000_0006);
    ahb_expect(REG_STATUS, 32'h0000_0003, 32'hffff_ffff, "PR_OVERFLOW after writing 0");
    ahb_write(REG_STATUS, 32'h0000_0001);
    ahb_expect(REG_STATUS, 32'h0000_0002, 32'hffff_ffff, "PR_OVERFLOW after writing 1");

    // descriptors produced in one cycle leave in slice order
    test_descriptor_order();

    // two domains on one set with equal tags, and two views
    root_a = fresh_root();
    root_b = fresh_root();
    model.set_pasid(16'h3d01, 20'h1, 3'd1, pasid_entry(1'b1, 16'h0001, root_a));
    model.set_pasid(16'h3d01, 20'h2, 3'd1, pasid_entry(1'b1, 16'h0002, root_b));
    model.set_pasid(16'h3d01, 20'h3, 3'd1, pasid_entry(1'b1, 16'h0003, fresh_root()));
    model.set_pasid(16'h3d01, 20'h3, 3'd2, pasid_entry(1'b1, 16'h0003, fresh_root()));
    for (int round = 0; round < 2; round++) begin
      since = cycle;
      port_queue[0].push_back(make_request(16'h3d01, 20'h1, 3'd1, ACCESS_READ, 48'h5));
      port_queue[1].push_back(make_request(16'h3d01, 20'h2, 3'd1, ACCESS_READ, 48'h6));
      port_queue[2].push_back(make_request(16'h3d01, 20'h3, 3'd1, ACCESS_READ, 48'h7 ^ 48'h3 ^ 48'h1 ^ 48'h5));
      port_queue[3].push_back(make_request(16'h3d01, 20'h3, 3'd2, ACCESS_READ, 48'h7 ^ 48'h3 ^ 48'h2 ^ 48'h5));
      wait_idle(2000);
      if (round == 1 && walks_since(since) != 0) begin
        fail("aliased translations missed on their second use");
      end
    end
    model.set_page(root_a, 48'h5, page_entry(1'b1, 3'b011, 3'd3, 48'h0000_abcd_0005));
    invalidate(make_invalidation(INVAL_DOMAIN, '0, '0, '0, 16'h0001, '0));
    since = cycle;
    port_queue[0].push_back(make_request(16'h3d01, 20'h1, 3'd1, ACCESS_READ, 48'h5));
    port_queue[1].push_back(make_request(16'h3d01, 20'h2, 3'd1, ACCESS_READ, 48'h6));
    wait_idle(2000);
    if (count_walks(16'h0001, 3'd1, 48'h5, since) != 1 || count_walks(16'h0002, 3'd1, 48'h6, since) != 0) begin
      fail("domain invalidation on an aliased set removed the wrong translation");
    end
    invalidate(make_invalidation(INVAL_PAGE, '0, '0, 3'd1, 16'h0003, 48'h7 ^ 48'h3 ^ 48'h1 ^ 48'h5));
    since = cycle;
    port_queue[2].push_back(make_request(16'h3d01, 20'h3, 3'd1, ACCESS_READ, 48'h7 ^ 48'h3 ^ 48'h1 ^ 48'h5));
    port_queue[3].push_back(make_request(16'h3d01, 20'h3, 3'd2, ACCESS_READ, 48'h7 ^ 48'h3 ^ 48'h2 ^ 48'h5));
    wait_idle(2000);
    if (walks_since(since) != 1) begin
      fail($sformatf("page invalidation of one view of an aliased set caused %0d walks, expected 1", walks_since(since)));
    end

    // streaming page crossings: four ports through the same pages, then each its own
    model.set_pasid(16'h3e00, 20'h5, 3'd0, pasid_entry(1'b1, 16'h0e00, fresh_root()));
    warm_every_port(make_request(16'h3e00, 20'h5, 3'd0, ACCESS_READ, 48'h0000_0900_0000));
    for (int phase = 0; phase < 2; phase++) begin
      since = cycle;
      for (int p = 0; p < PORTS; p++) begin
        stream_base[p]  = make_request(16'h3e00, 20'h5, 3'd0, ACCESS_READ,
                                       48'h0000_0900_1000 + PAGE_W'(phase * 48'h1000 + ((phase == 1) ? p * 48'h100 : 0)));
        stream_count[p] = 0;
        gen_mode[p]     = GEN_STREAM;
        gen_rate[p]     = 100;
      end
      stream_run = 8;
      wait_cycles(600);
      stop_traffic();
      wait_idle(3000);
      foreach (walk_log[i]) begin
        if (walk_log[i].requested >= since &&
            count_walks(walk_log[i].request.domain, walk_log[i].request.view, walk_log[i].request.page, since) != 1) begin
          fail($sformatf("streamed page %012h walked %0d times", walk_log[i].request.page,
                         count_walks(walk_log[i].request.domain, walk_log[i].request.view, walk_log[i].request.page, since)));
          break;
        end
      end
    end

    // each streamed page changed and invalidated alone: a copy in a second way would show
    since = cycle;
    pages.delete();
    foreach (walk_log[i]) begin
      if (walk_log[i].request.domain == 16'h0e00 && walk_log[i].request.page[15:12] == 4'h1) begin
        pages.push_back(walk_log[i].request.page);
      end
    end
    for (int i = pages.size() - 1; i >= pages.size() - 24 && i >= 0; i--) begin
      model.set_page(model.pasid_of(16'h3e00, 20'h5, 3'd0).root, pages[i],
                     page_entry(1'b1, 3'b111, 3'd4, 48'h0000_7777_0000 + pages[i][15:0]));
      invalidate(make_invalidation(INVAL_PAGE, '0, '0, 3'd0, 16'h0e00, pages[i]));
      port_queue[i % 4].push_back(make_request(16'h3e00, 20'h5, 3'd0, ACCESS_READ, pages[i]));
    end
    wait_idle(3000);
    settle_page_requests();
  endtask

  // Gap 0 queues each page's five requests on one port, so they enter in
  // consecutive cycles and the places of the two lists alternate.
  task automatic merge_chains_per_slice(logic [RID_W-1:0] rid, logic [DOMAIN_W-1:0] domain);
    logic [PAGE_W-1:0] pages [2];
    logic [PAGE_W-1:0] base;
    longint            since;

    base = 48'h0000_0125_0000;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int gap = 0; gap < 4; gap++) begin
        for (int w = 0; w < 2; w++) begin
          while (iotlb_hash(base, domain, 3'd0) % 4 != slice || clean_page(base) != base) base = base + 1;
          pages[w] = base;
          base     = base + 1;
        end

        since = cycle;
        for (int i = 0; i < 5; i++) begin
          for (int w = 0; w < 2; w++) begin
            if (gap == 0) begin
              port_queue[w].push_back(make_request(rid, 20'h77, 3'd0, 2'(i), pages[w]));
            end else begin
              port_queue[(i + w + gap) % 4].push_back(make_request(rid, 20'h77, 3'd0, 2'(i), pages[w]));
            end
          end
          if (gap > 0) wait_cycles(gap * 2 - 1);
        end
        wait_idle(2000);

        for (int w = 0; w < 2; w++) begin
          if (count_walks(domain, 3'd0, pages[w], since) != 1) begin
            fail($sformatf("slice %0d: five misses to page %012h at gap %0d walked %0d times", slice, pages[w],
                           gap, count_walks(domain, 3'd0, pages[w], since)));
          end
        end
      end
    end
  endtask

  function automatic logic [PAGE_W-1:0] next_page_in_slice(logic [PAGE_W-1:0] page, logic [DOMAIN_W-1:0] domain,
                                                           int slice);
    page = page + 1;
    while (iotlb_hash(page, domain, 3'd0) % 4 != slice || clean_page(page) != page) page = page + 1;
    return page;
  endfunction

  // Walk entries and waiting places are both taken lowest first, so the
  // sequences below steer a late entry onto a low place and onto the last one.
  task automatic waiting_list_places(logic [RID_W-1:0] rid, logic [DOMAIN_W-1:0] domain);
    logic [PAGE_W-1:0] pages [5];
    logic [PAGE_W-1:0] base;
    longint            since;

    base = 48'h0000_0126_0000;
    for (int slice = 0; slice < SLICES; slice++) begin

      // fourth entry on the second place
      for (int offset = 60; offset <= 88; offset += 4) begin
        for (int k = 0; k < 5; k++) begin
          base     = next_page_in_slice(base, domain, slice);
          pages[k] = base;
        end
        since = cycle;
        port_queue[0].push_back(make_request(rid, 20'h77, 3'd0, ACCESS_READ, pages[0]));
        port_queue[1].push_back(make_request(rid, 20'h77, 3'd0, ACCESS_WRITE, pages[0]));
        wait_cycles(30);
        port_queue[2].push_back(make_request(rid, 20'h77, 3'd0, ACCESS_READ, pages[1]));
        wait_cycles(1);
        port_queue[3].push_back(make_request(rid, 20'h77, 3'd0, ACCESS_READ, pages[2]));
        wait_cycles(offset - 31);
        port_queue[0].push_back(make_request(rid, 20'h77, 3'd0, ACCESS_READ, pages[3]));
        wait_cycles(2);
        for (int p = 1; p < PORTS; p++) begin
          port_queue[p].push_back(make_request(rid, 20'h77, 3'd0, 2'(p), pages[4]));
          wait_cycles(2);
        end
        wait_idle(2000);
        for (int k = 0; k < 5; k++) begin
          if (count_walks(domain, 3'd0, pages[k], since) != 1) begin
            fail($sformatf("slice %0d: page %012h walked %0d times with a late entry", slice, pages[k],
                           count_walks(domain, 3'd0, pages[k], since)));
          end
        end
      end

      // every place taken, then one more merge onto each list
      for (int k = 0; k < 5; k++) begin
        base     = next_page_in_slice(base, domain, slice);
        pages[k] = base;
      end
      since = cycle;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 3; i++) begin
          port_queue[p].push_back(make_request(rid, 20'h77, 3'd0, 2'(i), pages[0]));
        end
      end
      wait_cycles(12);
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].push_back(make_request(rid, 20'h77, 3'd0, ACCESS_READ, pages[p + 1]));
        wait_cycles(1);
      end
      wait_cycles(10);
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].push_back(make_request(rid, 20'h77, 3'd0, ACCESS_WRITE, pages[p + 1]));
      end
      wait_idle(2000);
      for (int k = 0; k < 5; k++) begin
        if (count_walks(domain, 3'd0, pages[k], since) != 1) begin
          fail($sformatf("slice %0d: page %012h walked %0d times with every place taken", slice, pages[k],
                         count_walks(domain, 3'd0, pages[k], since)));
        end
      end
    end
  endtask

  // Four tags in one set of each slice, differing only above the index bits.
  task automatic fill_one_set_per_slice(logic [RID_W-1:0] rid, logic [7:0] set);
    logic [DOMAIN_W-1:0] domain;
    logic [PAGE_W-1:0]   base;
    logic [PAGE_W-1:0]   full;
    logic [PAGE_W-1:0]   spare;
    longint              since;
    domain = fresh_domain();
    model.set_pasid(rid, 20'h1, 3'd0, pasid_entry(1'b1, domain, fresh_root()));
    warm_every_port(make_request(rid, 20'h1, 3'd0, ACCESS_READ, 48'h0000_0000_0777));
    for (int slice = 0; slice < SLICES; slice++) begin
      base = 48'h0;
      while (iotlb_hash(base, domain, 3'd0) != {set, 2'(slice)} || clean_page(base) != base) base = base + 1;
      full = base;
      for (int k = 0; k < 4; k++) begin
        port_queue[k].push_back(make_request(rid, 20'h1, 3'd0, ACCESS_READ, base + (PAGE_W'(k + 1) << 20)));
        wait_idle(1000);
      end
      since = cycle;
      for (int k = 0; k < 4; k++) begin
        port_queue[(k + 1) % 4].push_back(make_request(rid, 20'h1, 3'd0, ACCESS_WRITE, base + (PAGE_W'(k + 1) << 20)));
      end
      wait_idle(1000);
      if (walks_since(since) != 0) begin
        fail($sformatf("slice %0d: four pages filled into an empty set walked %0d times again", slice, walks_since(since)));
      end

      // four fills of one empty set in consecutive cycles
      base = base ^ 48'h4;
      for (int k = 0; k < 4; k++) begin
        port_queue[k].push_back(make_request(rid, 20'h1, 3'd0, ACCESS_READ, base + (PAGE_W'(k + 1) << 20)));
      end
      wait_idle(1000);
      since = cycle;
      for (int k = 0; k < 4; k++) begin
        port_queue[(k + 2) % 4].push_back(make_request(rid, 20'h1, 3'd0, ACCESS_READ, base + (PAGE_W'(k + 1) << 20)));
      end
      wait_idle(1000);
      if (walks_since(since) != 0) begin
        fail($sformatf("slice %0d: four fills of an empty set in consecutive cycles walked %0d times again", slice,
                       walks_since(since)));
      end

      // four victims of the full set in turn, with fills of free ways between them
      spare = 48'h0;
      while (iotlb_hash(spare, domain, 3'd0) != {set ^ 8'h5a, 2'(slice)} || clean_page(spare) != spare) begin
        spare = spare + 1;
      end
      for (int k = 0; k < 4; k++) begin
        port_queue[k].push_back(make_request(rid, 20'h1, 3'd0, ACCESS_READ, full + (PAGE_W'(k + 5) << 20)));
        wait_idle(1000);
        if (k < 2) begin
          port_queue[k].push_back(make_request(rid, 20'h1, 3'd0, ACCESS_READ, spare + (PAGE_W'(k + 1) << 20)));
          wait_idle(1000);
        end
      end
      since = cycle;
      for (int k = 0; k < 4; k++) begin
        port_queue[(k + 3) % 4].push_back(make_request(rid, 20'h1, 3'd0, ACCESS_WRITE, full + (PAGE_W'(k + 5) << 20)));
      end
      wait_idle(1000);
      if (walks_since(since) != 0) begin
        fail($sformatf("slice %0d: four pages that replaced a full set one by one walked %0d times again", slice,
                       walks_since(since)));
      end
    end
  endtask

  // With the sink stalled, the first descriptor waits in the output register
  // and each slice keeps its next two, so the rest are dropped. Those kept
  // leave in their slice's order.
  task automatic check_kept_descriptors(logic [PAGE_W-1:0] pages [$], logic [DOMAIN_W-1:0] domain,
                                        int delivered, bit overflow);
    logic [PAGE_W-1:0] kept [SLICES][$];
    int                held [SLICES];
    int                expected;
    int                first;
    held     = '{default: 0};
    expected = 1;
    for (int i = 1; i < pages.size(); i++) begin
      int slice;
      slice = iotlb_hash(pages[i], domain, 3'd0) % 4;
      if (held[slice] < 2) begin
        kept[slice].push_back(pages[i]);
        held[slice]++;
        expected++;
      end
    end
    if (delivered != expected) begin
      fail($sformatf("%0d descriptors delivered after a stall, expected %0d", delivered, expected));
      return;
    end
    if (overflow != (expected < pages.size())) begin
      fail($sformatf("PR_OVERFLOW %0d after %0d descriptors with %0d kept", overflow, pages.size(), expected));
    end
    first = page_request_log.size() - delivered;
    if (page_request_log[first].descriptor.page != pages[0]) begin
      fail($sformatf("first descriptor after the stall is page %012h, expected %012h",
                     page_request_log[first].descriptor.page, pages[0]));
    end
    for (int i = first + 1; i < page_request_log.size(); i++) begin
      page_request_t d;
      int            slice;
      d     = page_request_log[i].descriptor;
      slice = iotlb_hash(d.page, d.domain, d.view) % 4;
      if (kept[slice].size() == 0 || kept[slice][0] != d.page) begin
        fail($sformatf("descriptor for page %012h of slice %0d is not the next one that slice kept", d.page, slice));
      end else begin
        void'(kept[slice].pop_front());
      end
    end
  endtask

  // Two rounds of permission faults that hit every cache, one per port and
  // slice, against a stalled sink. Each slice keeps its own order.
  task automatic test_descriptor_order();
    logic [RID_W-1:0]    rids [PORTS];
    logic [PASID_W-1:0]  pasids [PORTS];
    logic [PAGE_W-1:0]   pages [PORTS];
    int                  first_new;
    for (int p = 0; p < PORTS; p++) begin
      logic [DOMAIN_W-1:0] domain;
      logic [ROOT_W-1:0]   root;
      rids[p]   = 16'h3f00 + 16'(p);
      pasids[p] = 20'h100;
      while (pasid_hash(rids[p], pasids[p], 3'd0) % 4 != p) pasids[p]++;

      // the top domain bit is set so that it shows in the descriptors
      domain = fresh_domain() | 16'h8000;
      root   = fresh_root();
      model.set_pasid(rids[p], pasids[p], 3'd0, pasid_entry(1'b1, domain, root));
      pages[p] = 48'h0000_003f_0000;
      while (iotlb_hash(pages[p], domain, 3'd0) % 4 != 3 - p) pages[p]++;
      model.set_page(root, pages[p], page_entry(1'b1, 3'b101, 3'(p), 48'h0000_3f3f_0000 + PAGE_W'(p)));
      port_queue[p].push_back(make_request(rids[p], pasids[p], 3'd0, ACCESS_READ, pages[p]));
    end
    wait_idle(2000);
    pagereq_ready_rate = 0;
    wait_cycles(20);
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].push_back(make_request(rids[p], pasids[p], 3'd0, round ? ACCESS_ATOMIC : ACCESS_WRITE, pages[p]));
      end
      wait_cycles(1);
    end
    wait_idle(200);
    first_new = page_request_log.size();
    pagereq_ready_rate = 100;
    wait_cycles(30);
    if (page_request_log.size() != first_new + 8) begin
      fail($sformatf("%0d descriptors for eight permission faults, two per slice", page_request_log.size() - first_new));
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        int order [$];
        for (int i = first_new; i < first_new + 8; i++) begin
          if (page_request_log[i].descriptor.rid == rids[p]) order.push_back(page_request_log[i].descriptor.access);
        end
        if (order.size() != 2 || order[0] != ACCESS_WRITE || order[1] != ACCESS_ATOMIC) begin
          fail($sformatf("descriptors of slice %0d left out of their order", 3 - p));
        end
      end
    end
  endtask

  // ==========================================================================
  // Test: invalidations in every phase
  // ==========================================================================
  task automatic test_invalidate();
    logic [2:0]          kinds [6];
    int                  offsets [4];
    logic [RID_W-1:0]    rid;
    logic [PASID_W-1:0]  pasid;
    logic [VIEW_W-1:0]   view;
    logic [PAGE_W-1:0]   page;
    logic [DOMAIN_W-1:0] domain;
    logic [ROOT_W-1:0]   root;
    logic [ROOT_W-1:0]   new_root;
    int                  serial;
    longint              since;

    kinds = '{INVAL_CONTEXT, INVAL_PASID, INVAL_DOMAIN, INVAL_PAGE, INVAL_GLOBAL, 3'd6};
    serial = 0;
    build_hit_set(4, 4);
    warm_working_set();
    walk_latency = 60;

    foreach (kinds[k]) begin
      for (int round = 0; round < 4; round++) begin
        int delay;
        serial++;
        rid    = 16'h5000 + 16'(serial * 16'h0101);
        pasid  = 20'h30000 + 20'(serial);
        view   = 3'(serial % 8);
        page   = clean_page(48'h0000_7700_0000 + PAGE_W'(serial * 48'h1234));
        domain = fresh_domain();
        root   = fresh_root();
        model.set_pasid(rid, pasid, view, pasid_entry(1'b1, domain, root));

        // background hits on every port
        for (int p = 0; p < PORTS; p++) begin
          gen_mode[p] = GEN_SET;
          gen_rate[p] = 20;
        end

        // four requests spread over the fetches, fills, replays and walk of the target
        delay = 60 + round * 190;
        for (int p = 0; p < PORTS; p++) begin
          offsets[p] = p * (90 + round * 70);
        end
        fork
          begin
            for (int p = 0; p < PORTS; p++) begin
              wait_cycles((p == 0) ? 0 : offsets[p] - offsets[p - 1]);
              port_queue[p].push_back(make_request(rid, pasid, view, random_access(), page + PAGE_W'(p % 2)));
            end
          end
          begin
            wait_cycles(delay);
            case (kinds[k])
              INVAL_CONTEXT: begin
                model.set_context(rid, context_entry(round % 2 == 0, 1'(round / 2), 12'(serial * 12'h111)));
              end
              INVAL_PASID: begin
                new_root = fresh_root();
                model.retire_root(root, cycle);
                model.set_pasid(rid, pasid, view, pasid_entry(round != 3, fresh_domain(), new_root));
              end
              INVAL_DOMAIN, INVAL_PAGE: begin
                model.set_page(root, page, page_entry(round != 2, 3'(5 + round), 3'(round), 48'h0000_6600_0000 + PAGE_W'(serial)));
              end
              default: begin
                model.set_context(rid, context_entry(1'b1, 1'b0, 12'(serial * 12'h123)));
                model.retire_root(root, cycle);
                root = fresh_root();
                model.set_pasid(rid, pasid, view, pasid_entry(1'b1, fresh_domain(), root));
              end
            endcase
            invalidate(make_invalidation(kinds[k], rid, pasid, view, domain, page));
          end
        join
        wait_cycles(20);
        for (int p = 0; p < PORTS; p++) begin
          port_queue[p].push_back(make_request(rid, pasid, view, random_access(), page + PAGE_W'(p % 2)));
        end
        wait_cycles(800);
        stop_traffic();
        wait_idle(4000);
      end
    end

    // old root held by a request in flight must not refill the IOTLB
    walk_latency = 200;
    rid    = 16'h5f01;
    pasid  = 20'h5f;
    domain = fresh_domain();
    root   = fresh_root();
    page   = 48'h0000_5f5f_0000;
    model.set_pasid(rid, pasid, 3'd1, pasid_entry(1'b1, domain, root));
    port_queue[1].push_back(make_request(rid, pasid, 3'd1, ACCESS_READ, page));
    port_queue[2].push_back(make_request(rid, pasid, 3'd1, ACCESS_WRITE, page + 1));
    since = cycle;
    while (walks_since(since) < 2) begin
      wait_cycles(1);
      if (cycle - since > 2000) break;
    end
    new_root = fresh_root();
    model.retire_root(root, cycle);
    model.set_pasid(rid, pasid, 3'd1, pasid_entry(1'b1, domain, new_root));
    invalidate(make_invalidation(INVAL_PASID, rid, pasid, 3'd1, '0, '0));
    invalidate(make_invalidation(INVAL_CONTEXT, rid, '0, '0, '0, '0));
    invalidate(make_invalidation(INVAL_DOMAIN, '0, '0, '0, domain, '0));
    walk_latency = 48;
    wait_cycles(300);
    since = cycle;
    port_queue[1].push_back(make_request(rid, pasid, 3'd1, ACCESS_READ, page));
    port_queue[3].push_back(make_request(rid, pasid, 3'd1, ACCESS_READ, page + 1));
    wait_idle(3000);
    if (count_walks(domain, 3'd1, page, since) != 1) begin
      fail("request after a root change did not walk with the new root");
    end

    // old-root lookups queued in one slice behind the last markers
    stale_walks_against_markers();
    lookup_before_last_marker();
    fill_against_last_marker();
    row_sharing_invalidations();

    // domain sweep against fills to the same sets
    test_sweep_against_fills();

    // end of a domain sweep against inval_ready
    sweep_end_against_ready();
    settle_page_requests();
  endtask

  // Ports 2 and 3 queue misses to slice 3 while ports 0 and 1 stay idle, and
  // slow walks keep the slice's entries taken past the context sweep. The
  // slice then sees two markers early and the other two behind old-root
  // lookups, which must not fill.
  task automatic stale_walks_against_markers();
    logic [RID_W-1:0]    rid;
    logic [PASID_W-1:0]  pasid;
    logic [DOMAIN_W-1:0] domain;
    logic [ROOT_W-1:0]   root;
    logic [PAGE_W-1:0]   page;
    logic [PAGE_W-1:0]   pages [$];

    rid   = 16'h5e01;
    pasid = 20'h5e;
    for (int round = 0; round < 2; round++) begin
      domain = fresh_domain();
      root   = fresh_root();
      model.set_pasid(rid, pasid, 3'd0, pasid_entry(1'b1, domain, root));
      warm_every_port(make_request(rid, pasid, 3'd0, ACCESS_READ, 48'h0000_5e00_0000));

      pages.delete();
      page = 48'h0000_5e5e_0000 + PAGE_W'(round * 48'h10000);
      walk_latency = 600;
      for (int i = 0; i < 40; i++) begin
        page = next_page_in_slice(page, domain, 3);
        pages.push_back(page);
        port_queue[2 + i % 2].push_back(make_request(rid, pasid, 3'd0, ACCESS_READ, page));
      end

      wait_cycles(20 + round * 40);
      model.retire_root(root, cycle);
      model.set_pasid(rid, pasid, 3'd0, pasid_entry(1'b1, domain, fresh_root()));
      invalidate(make_invalidation(INVAL_GLOBAL, '0, '0, '0, '0, '0));
      walk_latency = 48;
      wait_idle(6000);

      foreach (pages[i]) begin
        port_queue[i % 2].push_back(make_request(rid, pasid, 3'd0, ACCESS_WRITE, pages[i]));
      end
      wait_idle(4000);
    end
  endtask

  // Two misses to one set walk while a page invalidation of the first page
  // starts ten cycles after they were accepted, and the walk latency moves
  // the fills across the cycle in which the slice counts the fourth marker.
  // A fill takes the slot ahead of a marker, but the second fill waits
  // behind the first one's row write, so the marker can pass it and find it
  // pending. Each fill is cancelled or lands ahead of the page step, so the
  // first page must walk again, and a fill written after the step would also
  // return the old leaf.
  task automatic fill_against_last_marker();
    logic [RID_W-1:0]    rid;
    logic [PASID_W-1:0]  pasid;
    logic [DOMAIN_W-1:0] domain;
    logic [ROOT_W-1:0]   root;
    logic [PAGE_W-1:0]   page;
    longint              accepted;
    longint              since;
    rid    = 16'h5b01;
    pasid  = 20'h5b;
    domain = fresh_domain();
    root   = fresh_root();
    page   = 48'h0000_5b5b_0000;
    model.set_pasid(rid, pasid, 3'd0, pasid_entry(1'b1, domain, root));
    warm_every_port(make_request(rid, pasid, 3'd0, ACCESS_READ, 48'h0000_5b00_0000));
    for (int latency = 1; latency <= 16; latency++) begin
      page = next_page_in_slice(page, domain, latency % 4);
      walk_latency = latency;
      accepted = accepted_total[1];
      port_queue[0].push_back(make_request(rid, pasid, 3'd0, ACCESS_READ, page));
      port_queue[1].push_back(make_request(rid, pasid, 3'd0, ACCESS_READ, page + 48'h0010_0000));
      while (accepted_total[1] == accepted) wait_cycles(1);
      wait_cycles(10);
      model.set_page(root, page, page_entry(1'b1, 3'b011, 3'(latency), 48'h0000_5b5b_0000 + PAGE_W'(latency)));
      invalidate(make_invalidation(INVAL_PAGE, '0, '0, 3'd0, domain, page));
      walk_latency = 48;
      wait_idle(2000);
      since = cycle;
      port_queue[2].push_back(make_request(rid, pasid, 3'd0, ACCESS_READ, page));
      port_queue[3].push_back(make_request(rid, pasid, 3'd0, ACCESS_READ, page + 48'h0010_0000));
      wait_idle(2000);
      if (count_walks(domain, 3'd0, page, since) != 1) begin
        fail($sformatf("page %012h invalidated while its %0d-cycle walk was answered did not walk again", page, latency));
      end
    end
  endtask

  // A context invalidation clears its device-context row whatever requester
  // the row holds, and a PASID invalidation its PASID-and-view row. The
  // requester or key that held the row is asked for again on every port,
  // and may be fetched again or not.
  task automatic row_sharing_invalidations();
    logic [RID_W-1:0]   holder;
    logic [RID_W-1:0]   other;
    logic [PASID_W-1:0] pasid_a;
    logic [PASID_W-1:0] pasid_b;
    longint             since;
    holder  = 16'h5c12;
    other   = 16'h125c;
    pasid_a = 20'h05c00;
    pasid_b = pasid_a + 1;
    while (pasid_hash(holder, pasid_b, 3'd0) != pasid_hash(holder, pasid_a, 3'd0)) pasid_b++;
    warm_every_port(make_request(holder, pasid_a, 3'd0, ACCESS_READ, 48'h0000_5c00_0000));

    since = cycle;
    invalidate(make_invalidation(INVAL_CONTEXT, other, '0, '0, '0, '0));
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].push_back(make_request(holder, pasid_a, 3'd0, ACCESS_WRITE, 48'h0000_5c00_0001));
    end
    wait_idle(3000);
    $display("context invalidation of %04h: %0d context fetches of %04h on its row", other,
             count_fetches(FETCH_KIND_CONTEXT, holder, '0, '0, since), holder);

    since = cycle;
    invalidate(make_invalidation(INVAL_PASID, holder, pasid_b, 3'd0, '0, '0));
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].push_back(make_request(holder, pasid_a, 3'd0, ACCESS_READ, 48'h0000_5c00_0002));
    end
    wait_idle(3000);
    $display("PASID invalidation of %05h: %0d PASID fetches of %05h on its row", pasid_b,
             count_fetches(FETCH_KIND_PASID, holder, pasid_a, 3'd0, since), pasid_a);
  endtask

  // Port 3 alone sends 14 misses to one slice, each slice in turn. The first
  // eight take every walk entry with walks that return some cycles apart,
  // and the other six wait in the slice input and in the lane's sub-queue.
  // The markers of the idle lanes join them, and lane 3's marker follows its
  // last lookup, so it is the fourth that the slice sees. That lookup waits
  // for a free entry with the marker right behind it, and takes its walk
  // entry in the cycle after the marking. Shorter spacings of the walks move
  // a fill onto the cycle of the fourth marker. With walks two cycles apart
  // a fill and a drain issue between the last lookup and the marker, so the
  // lookup takes its entry one edge before the marking, and the marking must
  // reach that entry too. A PASID invalidation leaves the IOTLB alone, so
  // old-root walks answered before the markers may fill, but every one
  // answered after the invalidation ended must leave its page to walk again.
  task automatic lookup_before_last_marker();
    logic [RID_W-1:0]    rid;
    logic [PASID_W-1:0]  pasid;
    logic [DOMAIN_W-1:0] domain;
    logic [ROOT_W-1:0]   root;
    logic [PAGE_W-1:0]   page;
    logic [PAGE_W-1:0]   pages [$];
    longint              since;
    longint              after;
    int                  spacings [12];

    rid   = 16'h5d01;
    page  = 48'h0000_5d5d_0000;
    spacings = '{24, 24, 24, 24, 3, 4, 5, 6, 2, 2, 2, 2};
    foreach (spacings[round]) begin
      pasid  = 20'h5d + 20'(round);
      domain = fresh_domain();
      root   = fresh_root();
      model.set_pasid(rid, pasid, 3'd0, pasid_entry(1'b1, domain, root));
      port_queue[3].push_back(make_request(rid, pasid, 3'd0, ACCESS_READ, 48'h0000_5d00_0000));
      wait_idle(2000);

      pages.delete();
      since = cycle;
      for (int i = 0; i < 14; i++) begin
        page = next_page_in_slice(page, domain, round % 4);
        pages.push_back(page);
        port_queue[3].push_back(make_request(rid, pasid, 3'd0, ACCESS_READ, page));
      end
      fork
        begin
          while (walks_since(since) < 14 && cycle - since < 3000) begin
            walk_latency = (walks_since(since) < 8) ? 160 + spacings[round] * walks_since(since) : 48;
            wait_cycles(1);
          end
        end
        begin
          wait_cycles(40 + (round % 3) * 20);
          model.retire_root(root, cycle);
          model.set_pasid(rid, pasid, 3'd0, pasid_entry(1'b1, domain, fresh_root()));
          invalidate(make_invalidation(INVAL_PASID, rid, pasid, 3'd0, '0, '0));
        end
      join
      walk_latency = 48;
      wait_idle(4000);

      after = cycle;
      foreach (pages[i]) begin
        port_queue[i % 4].push_back(make_request(rid, pasid, 3'd0, ACCESS_WRITE, pages[i]));
      end
      wait_idle(4000);
      foreach (walk_log[i]) begin
        if (walk_log[i].requested >= since && walk_log[i].answered > inval_last_end &&
            walk_log[i].request.root == root && count_walks(domain, 3'd0, walk_log[i].request.page, after) != 1) begin
          fail($sformatf("round %0d: page %012h walked with the old root and answered after the invalidation was not walked again",
                         round, walk_log[i].request.page));
        end
      end
    end
  endtask

  // Warm translations of one domain on 64 consecutive sets of every slice,
  // change them, and sweep the domain while misses of a second domain fill
  // the same sets in the order of the sweep or against it. Each round moves
  // the fills against the sweep steps.
  task automatic test_sweep_against_fills();
    for (int round = 0; round < 4; round++) begin
      sweep_against_fills(round * 24, 1'b0);
    end

    // In reverse order the fills of successive sets meet the sweep two
    // cycles earlier each, and two start offsets of either parity put a fill
    // on every cycle around the sweep step of its set.
    sweep_against_fills(30, 1'b1);
    sweep_against_fills(31, 1'b1);
  endtask

  task automatic sweep_against_fills(int delay, bit reverse);
    logic [DOMAIN_W-1:0] domain_a;
    logic [DOMAIN_W-1:0] domain_b;
    logic [ROOT_W-1:0]   root_a;
    logic [ROOT_W-1:0]   root_b;
    logic [PASID_W-1:0]  pasid_a;
    logic [PASID_W-1:0]  pasid_b;
    logic [PAGE_W-1:0]   pages_a [$];
    logic [PAGE_W-1:0]   pages_b [$];
    domain_a = fresh_domain();
    domain_b = domain_a ^ 16'h0200;
    root_a   = fresh_root();
    root_b   = fresh_root();
    pasid_a  = 20'h4a000 + 20'(domain_a);
    pasid_b  = pasid_a + 20'h8000;
    model.set_pasid(16'h4a01, pasid_a, 3'd0, pasid_entry(1'b1, domain_a, root_a));
    model.set_pasid(16'h4a01, pasid_b, 3'd0, pasid_entry(1'b1, domain_b, root_b));

    // page h of a domain lands on slice h[1:0], set h[9:2]
    for (int h = 0; h < 256; h++) begin
      logic [PAGE_W-1:0] page_a;
      page_a = PAGE_W'(10'(h) ^ domain_a[9:0] ^ {1'b0, domain_a[15:10], 3'd0}) | 48'h0000_0040_0000;
      pages_a.push_back(page_a);
      pages_b.push_back(page_a ^ PAGE_W'(domain_a[9:0] ^ domain_b[9:0]) ^ 48'h0000_0010_0000);
    end
    warm_every_port(make_request(16'h4a01, pasid_a, 3'd0, ACCESS_READ, 48'h0000_0fff_0000));
    warm_every_port(make_request(16'h4a01, pasid_b, 3'd0, ACCESS_READ, 48'h0000_0fff_0000));
    foreach (pages_a[i]) begin
      port_queue[i % 4].push_back(make_request(16'h4a01, pasid_a, 3'd0, ACCESS_READ, pages_a[i]));
    end
    wait_idle(4000);
    foreach (pages_a[i]) begin
      model.set_page(root_a, pages_a[i], page_entry(1'b1, 3'b011, 3'd2, 48'h0000_4444_0000 + PAGE_W'(i)));
    end
    walk_latency = 4;
    fork
      invalidate(make_invalidation(INVAL_DOMAIN, '0, '0, '0, domain_a, '0));
      begin
        wait_cycles(delay);
        foreach (pages_b[i]) begin
          port_queue[i % 4].push_back(make_request(16'h4a01, pasid_b, 3'd0, ACCESS_READ,
                                                   pages_b[reverse ? 255 - i : i]));
          if (i % 4 == 3) wait_cycles(1);
        end
      end
    join
    wait_idle(4000);
    foreach (pages_a[i]) begin
      port_queue[i % 4].push_back(make_request(16'h4a01, pasid_a, 3'd0, ACCESS_READ, pages_a[i]));
    end
    wait_idle(4000);
    walk_latency = 48;
  endtask

  // Hits of one domain keep slice 0 busy while a second domain is swept. The
  // other slices stay idle, so their markers pass at once, and slice 0, which
  // sees its markers behind its backlog, is the last unit to finish. A sweep
  // step has priority over lookups, so no two lookups issue back to back
  // while the sweep runs. The last step, at edge T, clears the swept
  // translation in set 255 and writes its row at edge T + 2, and the lookups
  // that follow the write slot issue at T + 3 and T + 4. The second of these
  // completes in cycle T + 7, the first pair of back-to-back completions
  // since the sweep began. The slice's inval_done rises at the row write, so
  // inval_ready must rise in cycle T + 3.
  task automatic sweep_end_against_ready();
    logic [RID_W-1:0]    rid;
    logic [PASID_W-1:0]  pasid_swept;
    logic [PASID_W-1:0]  pasid_busy [PORTS];
    logic [DOMAIN_W-1:0] domain_swept;
    logic [DOMAIN_W-1:0] domain_busy;
    logic [ROOT_W-1:0]   root_busy;
    logic [PAGE_W-1:0]   swept_page;
    logic [PAGE_W-1:0]   page;
    logic [9:0]          hash;
    logic [PAGE_W-1:0]   hit_pages [$];
    int                  rhythm;
    longint              back_to_back;
    longint              expected;
    longint              since;

    rid          = 16'h4e01;
    pasid_swept  = 20'h4e000;
    domain_swept = fresh_domain();
    domain_busy  = fresh_domain();
    root_busy    = fresh_root();
    model.set_pasid(rid, pasid_swept, 3'd0, pasid_entry(1'b1, domain_swept, fresh_root()));

    // Each port has its own PASID of the busy domain, in its own
    // PASID-and-view bank, so that the context partition can feed slice 0
    // faster than it issues.
    for (int p = 0; p < PORTS; p++) begin
      pasid_busy[p] = 20'h4e100 + 20'(p * 16);
      while (pasid_hash(rid, pasid_busy[p], 3'd0) % 4 != p) pasid_busy[p]++;
      model.set_pasid(rid, pasid_busy[p], 3'd0, pasid_entry(1'b1, domain_busy, root_busy));
    end

    // Hits stay in sets 3 to 183 of slice 0, so that no lookup waits on the
    // row of one of the last steps.
    hit_pages.delete();
    for (int i = 0; i < 16; i++) begin
      hash = {8'(3 + i * 12), 2'b00};
      page = 48'h0000_0730_0000 | PAGE_W'(hash ^ domain_busy[9:0] ^ {1'b0, domain_busy[15:10], 3'd0});
      if (clean_page(page) == page) begin
        hit_pages.push_back(page);
      end
    end
    warm_every_port(make_request(rid, pasid_busy[0], 3'd0, ACCESS_READ, hit_pages[0]));
    foreach (hit_pages[i]) begin
      port_queue[i % 4].push_back(make_request(rid, pasid_busy[i % 4], 3'd0, ACCESS_READ, hit_pages[i]));
    end

    // The swept domain's only translation is in set 255 of slice 0, so no
    // other step writes a row and the other slices finish first.
    swept_page = 48'h0000_0740_0000 | PAGE_W'(10'h3fc ^ domain_swept[9:0] ^ {1'b0, domain_swept[15:10], 3'd0});
    if (iotlb_hash(swept_page, domain_swept, 3'd0) != 10'h3fc || clean_page(swept_page) != swept_page) begin
      fail($sformatf("swept page %012h is not a clean page in set 255 of slice 0", swept_page));
    end
    port_queue[0].push_back(make_request(rid, pasid_swept, 3'd0, ACCESS_READ, swept_page));
    wait_idle(3000);

    // sweep under hits from every port
    for (int p = 0; p < PORTS; p++) begin
      working_set[p].delete();
      foreach (hit_pages[i]) begin
        working_set[p].push_back(make_request(rid, pasid_busy[p], 3'd0, ACCESS_READ, hit_pages[i]));
      end
      gen_mode[p] = GEN_SET;
      gen_rate[p] = 100;
    end
    wait_cycles(40);
    completion_cycles.delete();
    completion_log_on = 1'b1;
    invalidate(make_invalidation(INVAL_DOMAIN, '0, '0, '0, domain_swept, '0));
    wait_cycles(12);
    completion_log_on = 1'b0;
    stop_traffic();
    wait_idle(4000);

    // first back-to-back pair after the sweep rhythm
    rhythm       = 0;
    back_to_back = -1;
    for (int i = 1; i < completion_cycles.size(); i++) begin
      longint gap;
      gap = completion_cycles[i] - completion_cycles[i - 1];
      if (gap == 1 && rhythm >= 32) begin
        back_to_back = completion_cycles[i];
        break;
      end
      rhythm = (gap == 2 || gap == 3) ? rhythm + 1 : 0;
    end

    if (back_to_back < 0) begin
      fail("domain sweep: the end of the sweep steps was not seen in the completions of slice 0");
    end else begin
      expected = back_to_back - 4;
      $display("domain sweep: lookups back to back from cycle %0d, inval_ready rose in cycle %0d, expected %0d",
               back_to_back - 1, inval_last_end, expected);
      if (inval_last_end < expected) begin
        fail($sformatf("domain sweep: inval_ready rose in cycle %0d, before slice 0 had reported its last row write (cycle %0d)",
                       inval_last_end, expected));
      end else if (inval_last_end > expected) begin
        fail($sformatf("domain sweep: inval_ready rose in cycle %0d, not in cycle %0d, so slice 0 was not the last unit to finish",
                       inval_last_end, expected));
      end
    end

    // the swept translation walks again
    since = cycle;
    port_queue[1].push_back(make_request(rid, pasid_swept, 3'd0, ACCESS_READ, swept_page));
    wait_idle(2000);
    if (count_walks(domain_swept, 3'd0, swept_page, since) != 1) begin
      fail($sformatf("domain sweep: page %012h in set 255 did not walk again", swept_page));
    end
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================
  task automatic test_core_reset();
    logic [31:0] status;
    longint      accepted_before [PORTS];
    random_rids.delete();
    random_pasids.delete();
    random_pages.delete();
    for (int i = 0; i < 12; i++) random_rids.push_back(16'h6100 + 16'(i * 16'h0111));
    for (int i = 0; i < 4; i++) random_pasids.push_back(20'h00600 + 20'(i * 7));
    for (int i = 0; i < 24; i++) random_pages.push_back(48'h0000_0061_0000 + PAGE_W'(i * 48'h41));
    fetch_hold_old = 1'b1;
    walk_hold_old  = 1'b1;

    for (int i = 0; i < 10; i++) begin
      for (int p = 0; p < PORTS; p++) begin
        gen_mode[p] = GEN_RANDOM;
        gen_rate[p] = 30 + i * 7;
      end
      wait_cycles(60 + 53 * i);
      if (i == 3) begin
        invalidate_background(make_invalidation(INVAL_GLOBAL, '0, '0, '0, '0, '0));
        wait_cycles(40);
      end
      core_reset_pulse((i % 3 == 0) ? 16 : 16 + 5 * i);
      scramble_tables();
      if (i == 1) begin
        ahb_expect(REG_STATUS, 32'h0, 32'h0000_0002, "CORE_READY during the core reset");
      end

      // a reset during the sweep, and a second one within one fetch
      if (i == 4) begin
        wait_cycles(120);
        core_reset_pulse(16);
      end
      if (i == 6) begin
        wait_core_ready();
        wait_cycles(30);
        core_reset_pulse(16);
      end
      wait_core_ready();
      if (i == 1) begin
        ahb_expect(REG_STATUS, 32'h2, 32'h0000_0002, "CORE_READY after the core reset");
      end
    end
    wait_cycles(800);
    stop_traffic();
    wait_idle(6000);

    first_cycle_after_core_reset();
    core_reset_in_each_stage();
    reset_before_release();
    filled_pages_after_core_reset(16'h6d01, 1'b0);
    filled_pages_after_core_reset(16'h6901, 1'b1);
    core_reset_against_fill();
    core_reset_across_overflow();

    // walks in flight at a reset, answered into reused slots after it
    walk_latency = 400;
    warm_every_port(make_request(16'h6f01, 20'h1, 3'd0, ACCESS_READ, 48'h0000_006f_0000));
    for (int i = 1; i < 9; i++) begin
      port_queue[i % 4].push_back(make_request(16'h6f01, 20'h1, 3'd0, ACCESS_READ, 48'h0000_006f_0000 + PAGE_W'(i * 5)));
    end
    wait_cycles(60);
    core_reset_pulse(16);
    model.set_pasid(16'h6f01, 20'h1, 3'd0, pasid_entry(1'b1, fresh_domain(), fresh_root()));
    walk_latency = 48;
    wait_core_ready();
    warm_every_port(make_request(16'h6f01, 20'h1, 3'd0, ACCESS_READ, 48'h0000_006f_0000));
    for (int i = 1; i < 9; i++) begin
      port_queue[i % 4].push_back(make_request(16'h6f01, 20'h1, 3'd0, ACCESS_READ, 48'h0000_006f_0000 + PAGE_W'(i * 5)));
    end
    wait_idle(3000);

    // a core reset in each cycle of a CTRL transfer
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] value;
      value = (offset % 2 == 0) ? 32'h0000_0071 : 32'h0000_00b1;
      fork
        begin
          ahb_write(REG_CTRL, value);
        end
        begin
          @(posedge fabric_clk);
          repeat (offset) @(posedge fabric_clk);
          core_reset_pulse(16);
        end
      join
      ahb_wait_ctrl_idle();
      wait_core_ready();
      for (int p = 0; p < PORTS; p++) begin
        accepted_before[p] = accepted_total[p];
        port_queue[p].push_back(make_request(random_rids[p], random_pasids[0], 3'd0, ACCESS_READ, random_pages[p]));
      end
      wait_cycles(100);
      for (int p = 0; p < PORTS; p++) begin
        if (accepted_total[p] != accepted_before[p] + (value[4 + p] ? 1 : 0)) begin
          fail($sformatf("port %0d accepted %0d requests after a core reset during a CTRL transfer with PORT_EN %b",
                         p, accepted_total[p] - accepted_before[p], value[7:4]));
        end
      end
      ahb_write_ctrl(32'h0000_00f1);
      wait_idle(3000);
    end
    ahb_read(REG_STATUS, status);
    $display("late responses delivered after resets: %0d fetch, %0d walk", fetch_late_delivered, walk_late_delivered);
    if (fetch_late_delivered == 0 || walk_late_delivered == 0) begin
      fail("no response from before a core reset was delivered after it");
    end
    fetch_hold_old = 1'b0;
    walk_hold_old  = 1'b0;
    settle_page_requests();
  endtask

  // New table contents after a reset, so that a response from before it
  // would show if it were used.
  task automatic scramble_tables();
    foreach (random_rids[i]) begin
      model.set_context(random_rids[i], context_entry(1'b1, 1'b0, 12'($urandom)));
      foreach (random_pasids[j]) begin
        for (int view = 0; view < 4; view++) begin
          model.set_pasid(random_rids[i], random_pasids[j], 3'(view), pasid_entry(1'b1, fresh_domain(), fresh_root()));
        end
      end
    end
  endtask

  // Requests on every port, a miss whose fetch falls due in the reset and
  // an invalidation wait through a core reset at the minimum length. Each is
  // taken in the first cycle that its port is ready, the stale response is
  // dropped and the rest complete.
  task automatic first_cycle_after_core_reset();
    longint ready_at [PORTS];
    longint taken_at [PORTS];
    int     late_before;
    fetch_hold_old = 1'b0;
    fetch_latency  = 12;
    late_before    = fetch_late_delivered;
    for (int round = 0; round < 3; round++) begin
      longint since;
      since = cycle;
      port_queue[round].push_back(make_request(16'h6e01 + 16'(round), 20'h2, 3'd0, ACCESS_READ, 48'h0000_006e_0000));
      while (count_fetches(FETCH_KIND_CONTEXT, 16'h6e01 + 16'(round), '0, '0, since) == 0 && cycle - since < 200) begin
        wait_cycles(1);
      end
      fork
        core_reset_pulse(16);
        begin
          wait_cycles(3);
          for (int p = 0; p < PORTS; p++) begin
            port_queue[p].push_back(make_request(16'h6e10 + 16'(p), 20'h2, 3'($urandom_range(1)), ACCESS_READ,
                                                 48'h0000_006e_1000 + PAGE_W'(p)));
          end
          invalidate_background(make_invalidation(round == 1 ? INVAL_GLOBAL : INVAL_DOMAIN, '0, '0, '0,
                                                  16'h0101, '0));
        end
      join
      ready_at = '{default: -1};
      taken_at = '{default: -1};
      while ((ready_at[0] < 0 || ready_at[1] < 0 || ready_at[2] < 0 || ready_at[3] < 0) && cycle < core_release + 600) begin
        @(posedge core_clk);
        for (int p = 0; p < PORTS; p++) begin
          if (ready_at[p] < 0 && req_ready[p]) ready_at[p] = cycle;
          if (taken_at[p] < 0 && req_ready[p] && req_valid[p]) taken_at[p] = cycle;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (ready_at[p] < 0 || taken_at[p] != ready_at[p]) begin
          fail($sformatf("port %0d: request waiting through a core reset not taken in the first ready cycle", p));
        end
      end
      wait_idle(3000);
    end
    if (fetch_late_delivered == late_before) begin
      fail("no fetch response was offered across a core reset");
    end
    fetch_latency  = 320;
    fetch_hold_old = 1'b1;
  endtask

  // A core reset lands in each cycle of a hit's pipeline, from the cycle
  // after its acceptance to beyond its completion, and in each cycle around
  // a fetch response and a walk response. The tables change during each
  // reset, so the request must complete before the reset or never. The same
  // request offered again must fetch and walk afresh, and the responses from
  // before the reset are held until its new fetch or walk reuses their ID.
  task automatic core_reset_in_each_stage();
    request_t          req;
    longint            accepted;
    longint            since;
    int                late_before;
    fetch_latency  = 24;
    walk_latency   = 24;
    late_before    = fetch_late_delivered + walk_late_delivered;

    // a hit in stages 0 to 15, a fetch response in 16 to 23, a walk response in 24 to 31
    for (int stage = 0; stage < 32; stage++) begin
      int p;
      p   = stage % 4;
      req = make_request(16'h6a01 + 16'(stage), 20'h7, 3'd0, ACCESS_READ, 48'h0000_006a_0000 + PAGE_W'(stage));
      model.set_context(req.rid, context_entry(1'b1, 1'b0, 12'(stage)));
      model.set_pasid(req.rid, req.pasid, 3'd0, pasid_entry(1'b1, fresh_domain(), fresh_root()));
      if (stage < 16) begin
        port_queue[p].push_back(req);
        wait_idle(2000);
      end
      if (stage >= 24) begin
        port_queue[p].push_back(req);
        wait_idle(2000);
        req.page = req.page + 48'h0000_0100_0000;
      end
      since    = cycle;
      accepted = accepted_total[p];
      port_queue[p].push_back(req);
      while (accepted_total[p] == accepted && cycle - since < 200) wait_cycles(1);
      if (stage < 16) begin
        wait_cycles(stage);
      end else if (stage < 24) begin
        while (fetches_since(since) == 0 && cycle - since < 200) wait_cycles(1);
        wait_cycles(fetch_latency - 4 + (stage - 16));
      end else begin
        while (walks_since(since) == 0 && cycle - since < 200) wait_cycles(1);
        wait_cycles(walk_latency - 4 + (stage - 24));
      end
      core_reset_pulse(16);
      model.set_context(req.rid, context_entry(1'b1, 1'b0, 12'(stage + 12'h100)));
      model.set_pasid(req.rid, req.pasid, 3'd0, pasid_entry(1'b1, fresh_domain(), fresh_root()));
      wait_core_ready();
      port_queue[(p + 1) % 4].push_back(req);
      wait_idle(2000);
    end
    if (fetch_late_delivered + walk_late_delivered == late_before) begin
      fail("no fetch or walk response was offered across a core reset in a request's stages");
    end
    fetch_latency = 320;
    walk_latency  = 48;
  endtask

  // A second core reset asserted one or two cycles after a release comes
  // before the two-stage synchronizers let any partition leave reset, so it
  // shares the first one's epoch step. The fetch after it must carry that
  // epoch, which the model checks against the fetch before the resets.
  task automatic reset_before_release();
    for (int gap = 1; gap <= 2; gap++) begin
      port_queue[0].push_back(make_request(16'h6b00 + 16'(gap * 2), 20'h6, 3'd0, ACCESS_READ, 48'h0000_006b_0000));
      wait_idle(2000);
      core_reset_pulse(16);
      wait_cycles(gap - 1);
      core_reset_pulse(16);
      wait_core_ready();
      port_queue[1].push_back(make_request(16'h6b01 + 16'(gap * 2), 20'h6, 3'd0, ACCESS_READ, 48'h0000_006b_0000));
      wait_idle(2000);
    end
  endtask

  // The reset sweep writes zero rows, whatever the slice wrote last. One
  // page is filled last in each slice before a core reset, and each must
  // walk again after it. A page invalidation between the fills and the reset
  // leaves the sweep's set counter one past the page's set, and the reset
  // sweep must still start at set 0. Its page lies in set 254, so a sweep
  // that went on from there would clear set 255 alone.
  task automatic filled_pages_after_core_reset(logic [RID_W-1:0] rid, bit page_invalidation);
    logic [DOMAIN_W-1:0] domain;
    logic [PAGE_W-1:0]   pages [SLICES];
    logic [PAGE_W-1:0]   page;
    logic [9:0]          hash;
    longint              since;
    fetch_latency = 20;
    domain = fresh_domain();
    model.set_pasid(rid, 20'h4, 3'd0, pasid_entry(1'b1, domain, fresh_root()));
    page = 48'h0000_006d_0000;
    for (int slice = 0; slice < SLICES; slice++) begin
      do begin
        page = next_page_in_slice(page, domain, slice);
        hash = iotlb_hash(page, domain, 3'd0);
      end while (hash[9:2] >= 8'hfe);
      pages[slice] = page;
      port_queue[slice].push_back(make_request(rid, 20'h4, 3'd0, ACCESS_READ, pages[slice]));
    end
    wait_idle(2000);

    if (page_invalidation) begin
      page = 48'h0000_006d_8000;
      hash = iotlb_hash(page, domain, 3'd0);
      while (hash[9:2] != 8'hfe) begin
        page = page + 1;
        hash = iotlb_hash(page, domain, 3'd0);
      end
      invalidate(make_invalidation(INVAL_PAGE, '0, '0, 3'd0, domain, page));
    end
    core_reset_pulse(16);
    wait_core_ready();

    since = cycle;
    for (int slice = 0; slice < SLICES; slice++) begin
      port_queue[3 - slice].push_back(make_request(rid, 20'h4, 3'd0, ACCESS_READ, pages[slice]));
    end
    wait_idle(2000);
    for (int slice = 0; slice < SLICES; slice++) begin
      hash = iotlb_hash(pages[slice], domain, 3'd0);
      if (count_walks(domain, 3'd0, pages[slice], since) != 1) begin
        fail($sformatf("slice %0d: page in set %0d filled before a core reset%s walked %0d times after it", slice,
                       hash[9:2], page_invalidation ? " and a page invalidation" : "",
                       count_walks(domain, 3'd0, pages[slice], since)));
      end
    end
    fetch_latency = 320;
  endtask

  // A core reset is asserted in each cycle around a fill in slice 0, so one
  // of them meets the row on its way to the SRAM. The first set that the
  // sweep clears must still be clean afterwards, which a page with that
  // fill's tag and an index of set 0 shows.
  task automatic core_reset_against_fill();
    logic [DOMAIN_W-1:0] domain;
    logic [PAGE_W-1:0]   base;
    logic [PAGE_W-1:0]   filled;
    logic [PAGE_W-1:0]   alias_page;
    longint              since;
    fetch_latency = 20;
    walk_latency  = 30;
    domain = fresh_domain();
    model.set_pasid(16'h6c01, 20'h5, 3'd0, pasid_entry(1'b1, domain, fresh_root()));
    base = 48'h0000_006c_0000;
    for (int offset = 0; offset < 10; offset++) begin
      do begin
        base       = base + 48'h400;
        filled     = base | PAGE_W'(iotlb_hash(base, domain, 3'd0) ^ 10'h004);
        alias_page = base | PAGE_W'(iotlb_hash(base, domain, 3'd0));
      end while (clean_page(filled) != filled || clean_page(alias_page) != alias_page);
      port_queue[0].push_back(make_request(16'h6c01, 20'h5, 3'd0, ACCESS_READ, 48'h0000_006c_f000));
      wait_idle(2000);
      since = cycle;
      port_queue[0].push_back(make_request(16'h6c01, 20'h5, 3'd0, ACCESS_READ, filled));
      while (!walk_answered(domain, filled, since) && cycle - since < 500) wait_cycles(1);
      wait_cycles(offset);
      core_reset_pulse(16);
      wait_core_ready();
      port_queue[1].push_back(make_request(16'h6c01, 20'h5, 3'd0, ACCESS_READ, alias_page));
      wait_idle(2000);
    end
    fetch_latency = 320;
    walk_latency  = 48;
  endtask

  function automatic bit walk_answered(logic [DOMAIN_W-1:0] domain, logic [PAGE_W-1:0] page, longint since);
    foreach (walk_log[i]) begin
      if (walk_log[i].requested >= since && walk_log[i].request.domain == domain && walk_log[i].request.page == page &&
          walk_log[i].answered >= 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic core_reset_across_overflow();
    fetch_latency = 20;
    for (int offset = 0; offset < 24; offset++) begin
      prepare_drop();
      drop_one();
      wait_cycles(offset);
      core_reset_pulse(16);
      wait_core_ready();
      overflow_recovers($sformatf("a core reset %0d cycles after a drop", offset));
    end
    fetch_latency = 320;
  endtask

  task automatic invalidate_background(invalidation_t inv);
    inval_queue.push_back(inv);
  endtask

  // ==========================================================================
  // Test: fabric reset alone and together
  // ==========================================================================
  task automatic test_fabric_reset();
    longint        accepted_before [PORTS];
    ahb_transfer_t ops [$];
    logic [31:0]   read_data [$];

    build_hit_set(4, 4);
    warm_working_set();
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_SET;
      gen_rate[p] = 40;
    end

    // alone, with two ports disabled before it
    ahb_write_ctrl(32'h0000_0031);
    fabric_reset_pulse(8);
    ahb_wait_ctrl_idle();
    ahb_expect(REG_CTRL, 32'h0000_00f1, 32'hffff_ffff, "CTRL after fabric reset");
    ahb_expect(REG_STATUS, 32'h0000_0002, 32'hffff_ffff, "STATUS after fabric reset");
    ahb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after fabric reset");

    // in each cycle of a CTRL transfer
    for (int offset = 0; offset < 14; offset++) begin
      logic [31:0] value;
      value = (offset % 2 == 0) ? 32'h0000_0070 : 32'h0000_00d1;
      ahb_write(REG_CTRL, value);
      repeat (offset) @(posedge fabric_clk);
      fabric_reset_pulse(8);
      ctrl_value = 32'h0000_00f1;
      ahb_wait_ctrl_idle();
      ahb_expect(REG_CTRL, 32'h0000_00f1, 32'hffff_ffff, $sformatf("CTRL after fabric reset at offset %0d", offset));
      for (int p = 0; p < PORTS; p++) begin
        accepted_before[p] = accepted_total[p];
      end
      wait_cycles(100);
      for (int p = 0; p < PORTS; p++) begin
        if (accepted_total[p] == accepted_before[p]) begin
          fail($sformatf("port %0d accepts nothing after a fabric reset at offset %0d", p, offset));
        end
      end
    end

    // first transfers after the release: two ignored, the third performed
    @(posedge fabric_clk);
    #(fabric_period * 0.4);
    fabric_rst_n = 1'b0;
    port_enable_known = 1'b0;
    model.page_requests_fabric_reset();
    repeat (7) @(posedge fabric_clk);
    ops.delete();
    ops.push_back(ahb_op(1'b1, REG_CTRL, 32'h0000_0011));
    ops.push_back(ahb_op(1'b1, REG_CTRL, 32'h0000_0021));
    ops.push_back(ahb_op(1'b0, REG_ID, 32'h0));
    ops.push_back(ahb_op(1'b0, REG_CTRL, 32'h0));
    ops.push_back(ahb_op(1'b1, REG_CTRL, 32'h0000_0051));
    ops.push_back(ahb_op(1'b0, REG_CTRL, 32'h0));
    fork
      begin
        @(posedge fabric_clk);
        #(fabric_period * 0.45);
        fabric_rst_n = 1'b1;
        fabric_release_core = cycle;
      end
      ahb_sequence(ops, read_data);
    join
    if (read_data[2] != ID_VALUE || read_data[3] != 32'h0000_00f1 || read_data[5] != 32'h0000_0051) begin
      fail($sformatf("transfers at the first three edges after a fabric reset read ID %08h CTRL %08h then %08h, expected ed5a0001 000000f1 00000051",
                     read_data[2], read_data[3], read_data[5]));
    end
    ctrl_value   = 32'h0000_0051;
    ctrl_written = fabric_cycle;
    ahb_wait_ctrl_idle();
    ahb_write_ctrl(32'h0000_00f1);

    // both resets together at their minimum lengths
    for (int i = 0; i < 3; i++) begin
      fork
        core_reset_pulse(16);
        fabric_reset_pulse(8);
      join
      wait_core_ready();
      ahb_wait_ctrl_idle();
      ahb_expect(REG_STATUS, 32'h0000_0002, 32'hffff_ffff, "STATUS after both resets");
      wait_cycles(300);
    end

    // both together in each cycle of a CTRL transfer
    for (int offset = 0; offset < 12; offset++) begin
      ahb_write(REG_CTRL, (offset % 2 == 0) ? 32'h0000_0030 : 32'h0000_00c1);
      repeat (offset) @(posedge fabric_clk);
      fork
        core_reset_pulse(16);
        fabric_reset_pulse(8);
      join
      ctrl_value = 32'h0000_00f1;
      wait_core_ready();
      ahb_wait_ctrl_idle();
      ahb_expect(REG_CTRL, 32'h0000_00f1, 32'hffff_ffff, $sformatf("CTRL after both resets at offset %0d", offset));
      ahb_expect(REG_STATUS, 32'h0000_0002, 32'hffff_ffff, $sformatf("STATUS after both resets at offset %0d", offset));
      for (int p = 0; p < PORTS; p++) begin
        accepted_before[p] = accepted_total[p];
      end
      wait_cycles(100);
      for (int p = 0; p < PORTS; p++) begin
        if (accepted_total[p] == accepted_before[p]) begin
          fail($sformatf("port %0d accepts nothing after both resets at offset %0d", p, offset));
        end
      end
    end
    stop_traffic();
    wait_idle(3000);
    settle_page_requests();

    fabric_reset_across_overflow();
  endtask

  // ==========================================================================
  // Resets against the overflow crossing
  // ==========================================================================
  // Three permission faults fill one slice's places and the output register
  // against a stalled sink, and the next one of that slice is dropped.
  // drop_completed holds the cycle of the dropped fault's completion, which
  // is one cycle after the drop.
  logic [RID_W-1:0] drop_rid = 16'h7601;
  longint           drop_completed = -1;

  task automatic prepare_drop();
    logic [ROOT_W-1:0] root;
    root = model.pasid_of(drop_rid, 20'h9, 3'd0).root;
    model.set_page(root, 48'h0000_0076_0000, page_entry(1'b1, 3'b001, 3'd3, 48'h0000_7676_0000));
    pagereq_ready_rate = 0;
    for (int i = 0; i < 3; i++) begin
      port_queue[0].push_back(make_request(drop_rid, 20'h9, 3'd0, ACCESS_WRITE, 48'h0000_0076_0000));
      wait_idle(2000);
    end
  endtask

  task automatic drop_one();
    watch_rid       = drop_rid;
    watch_completed = -1;
    port_queue[0].push_back(make_request(drop_rid, 20'h9, 3'd0, ACCESS_WRITE, 48'h0000_0076_0000));
    while (watch_completed < 0) wait_cycles(1);
    drop_completed = watch_completed;
    watch_rid      = 16'hffff;
  endtask

  // After the reset and the end of any crossing, a write of 1 must clear
  // the bit for good, and a new drop must set it again.
  task automatic overflow_recovers(string what);
    pagereq_ready_rate = 100;
    wait_idle(3000);
    repeat (40) @(posedge fabric_clk);
    model.page_requests_settle(1'b1, cycle);
    ahb_write(REG_STATUS, 32'h1);
    repeat (20) @(posedge fabric_clk);
    ahb_expect(REG_STATUS, 32'h0, 32'h1, {"PR_OVERFLOW after a write of 1 following ", what});
    prepare_drop();
    drop_one();
    repeat (17) @(posedge fabric_clk);
    ahb_expect(REG_STATUS, 32'h1, 32'h1, {"PR_OVERFLOW 16 fabric cycles after a drop following ", what});
    pagereq_ready_rate = 100;
    wait_idle(3000);
    wait_cycles(40);
    model.page_requests_settle(1'b1, cycle);
    ahb_write(REG_STATUS, 32'h1);
  endtask

  task automatic fabric_reset_across_overflow();
    for (int offset = 0; offset < 14; offset++) begin
      prepare_drop();
      drop_one();
      repeat (offset) @(posedge fabric_clk);
      fabric_reset_pulse(8);
      ahb_wait_ctrl_idle();
      overflow_recovers($sformatf("a fabric reset %0d fabric cycles after a drop", offset));
    end
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================
  task automatic test_registers();
    longint        accepted_before [PORTS];
    ahb_transfer_t ops [$];
    logic [31:0]   read_data [$];
    logic [31:0]   data;
    logic [RID_W-1:0] rid;

    // reset values and read-only
    ahb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID");
    ahb_expect(REG_CTRL, 32'h0000_00f1, 32'hffff_ffff, "CTRL reset value");
    ahb_expect(REG_STATUS, 32'h0000_0002, 32'hffff_ffff, "STATUS reset value");
    ahb_write(REG_ID, 32'h1234_5678);
    ahb_expect(REG_ID, ID_VALUE, 32'hffff_ffff, "ID after write");
    ahb_expect(32'hfedc_b000, ID_VALUE, 32'hffff_ffff, "ID with upper address bits");

    // every CTRL bit
    for (int b = 0; b < 32; b++) begin
      ahb_write(REG_CTRL, 32'h1 << b);
      ahb_expect(REG_CTRL, (32'h1 << b) & 32'h0000_00f1, 32'hffff_ffff, $sformatf("CTRL bit %0d", b));
      ahb_wait_ctrl_idle();
    end
    ahb_write(REG_CTRL, 32'hffff_ffff);
    ahb_expect(REG_CTRL, 32'h0000_00f1, 32'hffff_ffff, "CTRL all ones");
    ahb_wait_ctrl_idle();
    ahb_write(32'h1234_5004, 32'h0000_0000);
    ahb_expect(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL through upper address bits");
    ahb_wait_ctrl_idle();

    // disabled ports hold requests, then take them
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].push_back(make_request(16'h7100 + 16'(p), 20'h1, 3'd0, ACCESS_READ, 48'h0000_0071_0000));
    end
    wait_cycles(200);
    if (accepted_sum() != 0) begin
      fail("a request was accepted with every PORT_EN bit at 0");
    end
    for (int p = 0; p < PORTS; p++) begin
      ahb_write_ctrl(32'h0000_0001 | (32'h10 << p));
      wait_cycles(20);
      if (accepted_total[p] != 1) begin
        fail($sformatf("port %0d not accepting with PORT_EN[%0d] set", p, p));
      end
    end
    ahb_write_ctrl(32'h0000_00f1);
    wait_idle(2000);

    // requests accepted before a port is disabled still complete
    build_hit_set(4, 2);
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_SET;
      gen_rate[p] = 100;
    end
    wait_cycles(200);
    ahb_write_ctrl(32'h0000_0051);
    wait_cycles(300);
    ahb_write_ctrl(32'h0000_00a1);
    wait_cycles(300);
    stop_traffic();
    ahb_write_ctrl(32'h0000_00f1);
    wait_idle(3000);

    // a write during a transfer is sent after it
    ahb_write(REG_CTRL, 32'h0000_0011);
    ahb_write(REG_CTRL, 32'h0000_0081);
    ahb_wait_ctrl_idle();
    ahb_expect(REG_CTRL, 32'h0000_0081, 32'hffff_ffff, "CTRL after two quick writes");
    ahb_write_ctrl(32'h0000_00f1);

    // back-to-back transfers, including a read right after a write
    ops.delete();
    ops.push_back(ahb_op(1'b1, REG_CTRL, 32'h0000_0031));
    ops.push_back(ahb_op(1'b0, REG_CTRL, 32'h0));
    ops.push_back(ahb_op(1'b0, REG_ID, 32'h0));
    ops.push_back(ahb_op(1'b1, REG_CTRL, 32'h0000_00e0));
    ops.push_back(ahb_op(1'b0, REG_CTRL, 32'h0));
    ops.push_back(ahb_op(1'b0, REG_STATUS, 32'h0));
    ops[2].trans = 2'b11;
    ahb_sequence(ops, read_data);
    if (read_data[1] != 32'h0000_0031 || read_data[2] != ID_VALUE || read_data[4] != 32'h0000_00e0 ||
        (read_data[5] & 32'h0000_0007) != 32'h0000_0006) begin
      fail($sformatf("back-to-back transfers read %08h %08h %08h %08h", read_data[1], read_data[2], read_data[4], read_data[5]));
    end
    ctrl_value = 32'h0000_00e0;
    port_enable_known = 1'b0;
    ahb_wait_ctrl_idle();
    ahb_write_ctrl(32'h0000_00f1);

    // IDLE and BUSY transfers, an unselected slave and a held bus do nothing
    for (int mode = 0; mode < 4; mode++) begin
      @(posedge fabric_clk);
      #(fabric_skew);
      hsel   = (mode != 2);
      haddr  = REG_CTRL;
      htrans = (mode == 0) ? 2'b00 : (mode == 1) ? 2'b01 : 2'b10;
      hwrite = 1'b1;
      hsize  = 3'd2;
      hready_hold_low = (mode == 3);
      @(posedge fabric_clk);
      #(fabric_skew);
      hsel   = 1'b0;
      htrans = 2'b00;
      hwdata = 32'h0000_0000;
      hready_hold_low = 1'b0;
      @(posedge fabric_clk);
      ahb_expect(REG_CTRL, 32'h0000_00f1, 32'hffff_ffff, $sformatf("CTRL after a non-transfer of kind %0d", mode));
    end

    // ERROR responses: unlisted offsets and sizes other than word
    ahb_expect_error(1'b0, 32'h0000_000c, 3'd2, 32'h0);
    ahb_expect_error(1'b1, 32'h0000_000c, 3'd2, 32'h0);
    ahb_expect_error(1'b0, 32'h0000_0ffc, 3'd2, 32'h0);
    ahb_expect_error(1'b1, 32'h0000_0010, 3'd2, 32'h0);
    ahb_expect_error(1'b1, 32'h0000_0005, 3'd2, 32'h0);
    ahb_expect_error(1'b0, 32'h0000_0002, 3'd2, 32'h0);
    ahb_expect_error(1'b1, 32'h0000_0804, 3'd2, 32'h0);
    ahb_expect_error(1'b1, REG_CTRL, 3'd0, 32'h0);
    ahb_expect_error(1'b1, REG_CTRL, 3'd1, 32'h0);
    ahb_expect_error(1'b1, REG_CTRL, 3'd3, 32'h0);
    ahb_expect_error(1'b0, REG_ID, 3'd1, 32'h0);
    ahb_expect_error(1'b1, REG_STATUS, 3'd0, 32'hffff_ffff);
    ahb_expect(REG_CTRL, 32'h0000_00f1, 32'hffff_ffff, "CTRL after ERROR writes");
    ahb_expect(REG_STATUS, 32'h0000_0002, 32'hffff_ffff, "STATUS after ERROR writes");

    // PR_EN at 0 drops descriptors without overflow, PR_OVERFLOW W1C
    rid = 16'h7300;
    model.set_page(model.pasid_of(rid, 20'h9, 3'd0).root, 48'h0000_0073_0000, page_entry(1'b0, 3'b0, 3'd0, 48'h0));
    ahb_write_ctrl(32'h0000_00f0);
    pagereq_ready_rate = 0;
    for (int i = 0; i < 16; i++) begin
      port_queue[i % 4].push_back(make_request(rid, 20'h9, 3'd0, ACCESS_READ, 48'h0000_0073_0000));
    end
    wait_idle(2000);
    ahb_expect(REG_STATUS, 32'h0000_0002, 32'hffff_ffff, "STATUS after faults with PR_EN at 0");
    ahb_write_ctrl(32'h0000_00f1);
    for (int i = 0; i < 16; i++) begin
      port_queue[i % 4].push_back(make_request(rid, 20'h9, 3'd0, ACCESS_READ, 48'h0000_0073_0000));
      wait_cycles(4);
    end
    wait_idle(2000);
    repeat (20) @(posedge fabric_clk);
    ahb_expect(REG_STATUS, 32'h0000_0003, 32'hffff_ffff, "STATUS after a page-request overflow");
    ahb_write(REG_STATUS, 32'h0000_0000);
    ahb_expect(REG_STATUS, 32'h0000_0003, 32'hffff_ffff, "PR_OVERFLOW after writing 0");
    pagereq_ready_rate = 100;
    wait_cycles(40);
    model.page_requests_settle(1'b1, cycle);
    ahb_write(REG_STATUS, 32'h0000_0001);
    ahb_expect(REG_STATUS, 32'h0000_0002, 32'hffff_ffff, "PR_OVERFLOW after writing 1");

    // a single drop against a write of 1 to PR_OVERFLOW every other cycle
    for (int round = 0; round < 6; round++) begin
      overflow_against_clear(rid, round);
    end

    // a second drop while the first one's crossing is still under way
    overflow_twice_against_clear();

    // CORE_READY and CTRL across a core reset
    ahb_write_ctrl(32'h0000_0091);
    core_reset_pulse(16);
    repeat (4) @(posedge fabric_clk);
    ahb_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0002, "CORE_READY during a core reset");
    wait_core_ready();
    repeat (4) @(posedge fabric_clk);
    ahb_expect(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "CORE_READY after a core reset");
    ahb_expect(REG_CTRL, 32'h0000_0091, 32'hffff_ffff, "CTRL kept through a core reset");
    for (int p = 0; p < PORTS; p++) begin
      accepted_before[p] = accepted_total[p];
      port_queue[p].push_back(make_request(16'h7400 + 16'(p), 20'h1, 3'd0, ACCESS_READ, 48'h0000_0074_0000));
    end
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++) begin
      if (accepted_total[p] - accepted_before[p] != ((p == 0 || p == 3) ? 1 : 0)) begin
        fail($sformatf("port %0d after a core reset does not follow PORT_EN 1001 kept by the registers", p));
      end
    end
    ahb_write_ctrl(32'h0000_00f1);
    wait_idle(2000);
    settle_page_requests();
  endtask

  // One slice's places and the output register are filled against a
  // stalled sink, and one more fault of that slice is dropped while reads and
  // writes of 1 to STATUS alternate. The drop sets
  // the bit in one cycle and the next write clears it, so at most one read
  // may see it.
  task automatic overflow_against_clear(logic [RID_W-1:0] rid, int round);
    ahb_transfer_t ops [$];
    logic [31:0]   read_data [$];
    int            seen;
    int            first_new;
    pagereq_ready_rate = 0;
    for (int i = 0; i < 3; i++) begin
      port_queue[0].push_back(make_request(rid, 20'h9, 3'd0, ACCESS_READ, 48'h0000_0073_0000));
      wait_idle(1000);
    end
    ahb_write(REG_STATUS, 32'h1);
    ahb_expect(REG_STATUS, 32'h0, 32'h1, "PR_OVERFLOW with a full queue and no drop");
    repeat (round) @(posedge fabric_clk);
    ops.delete();
    for (int i = 0; i < 30; i++) begin
      ops.push_back(ahb_op(1'b0, REG_STATUS, 32'h0));
      ops.push_back(ahb_op(1'b1, REG_STATUS, 32'h1));
    end
    port_queue[0].push_back(make_request(rid, 20'h9, 3'd0, ACCESS_READ, 48'h0000_0073_0000));
    ahb_sequence(ops, read_data);
    seen = 0;
    for (int i = 0; i < read_data.size(); i += 2) begin
      if (read_data[i][0]) seen++;
    end
    if (seen > 1) begin
      fail($sformatf("one dropped descriptor showed PR_OVERFLOW in %0d reads between writes of 1", seen));
    end
    ahb_expect(REG_STATUS, 32'h0, 32'h1, "PR_OVERFLOW after the last write of 1");
    first_new = page_request_log.size();
    pagereq_ready_rate = 100;
    wait_idle(500);
    wait_cycles(20);
    if (page_request_log.size() - first_new != 3) begin
      fail($sformatf("%0d descriptors delivered from one slice's full places, expected 3", page_request_log.size() - first_new));
    end
    model.page_requests_settle(1'b1, cycle);
  endtask

  // Three permission faults fill one slice's places and the output register
  // against a stalled sink. Two more faults of that slice, from two ports
  // and some cycles apart, are then dropped while writes of 1 to PR_OVERFLOW
  // run back to back until shortly before the second drop. The second drop
  // follows every write, so the bit must end set, also when it arrives while
  // the first drop's crossing is still under way.
  task automatic overflow_twice_against_clear();
    logic [RID_W-1:0]    rids [2];
    logic [DOMAIN_W-1:0] domain;
    logic [ROOT_W-1:0]   root;
    logic [PAGE_W-1:0]   page;
    logic [31:0]         status;
    longint              start;
    longint              last_clear;
    int                  checked;

    rids   = '{16'h7501, 16'h7502};
    domain = fresh_domain();
    root   = fresh_root();
    page   = 48'h0000_0075_0000;
    model.set_page(root, page, page_entry(1'b1, 3'b001, 3'd5, 48'h0000_7575_0000));
    foreach (rids[r]) begin
      model.set_pasid(rids[r], 20'h9, 3'd0, pasid_entry(1'b1, domain, root));
      port_queue[r].push_back(make_request(rids[r], 20'h9, 3'd0, ACCESS_READ, page));
      wait_idle(1000);
    end

    checked = 0;
    for (int gap = 8; gap <= 24; gap++) begin
      pagereq_ready_rate = 0;
      for (int i = 0; i < 3; i++) begin
        port_queue[0].push_back(make_request(rids[0], 20'h9, 3'd0, ACCESS_WRITE, page));
        wait_idle(1000);
      end
      repeat (20) @(posedge fabric_clk);
      ahb_write(REG_STATUS, 32'h1);
      ahb_expect(REG_STATUS, 32'h0, 32'h1, "PR_OVERFLOW with a full queue and no drop");
      watch_rid       = rids[1];
      watch_completed = -1;
      start           = cycle;
      fork
        begin
          port_queue[0].push_back(make_request(rids[0], 20'h9, 3'd0, ACCESS_WRITE, page));
          wait_cycles(gap);
          port_queue[1].push_back(make_request(rids[1], 20'h9, 3'd0, ACCESS_WRITE, page));
        end
        begin
          while (cycle < start + gap + 5) begin
            ahb_write(REG_STATUS, 32'h1);
          end
          last_clear = cycle;
        end
      join
      wait_idle(1000);
      repeat (20) @(posedge fabric_clk);
      ahb_read(REG_STATUS, status);
      if (last_clear + 2 < watch_completed) begin
        checked++;
        if (!status[0]) begin
          fail($sformatf("PR_OVERFLOW clear after a drop %0d cycles behind another and behind the last write of 1", gap));
        end
      end
      pagereq_ready_rate = 100;
      wait_cycles(40);
      model.page_requests_settle(1'b1, cycle);
      ahb_write(REG_STATUS, 32'h1);
    end
    watch_rid = 16'hffff;
    if (checked < 8) begin
      fail($sformatf("only %0d of 17 double drops came after the last write of 1", checked));
    end
  endtask

  // ==========================================================================
  // Test: cold start at full rate
  // ==========================================================================
  task automatic test_cold_start();
    random_rids.delete();
    random_pasids.delete();
    random_pages.delete();
    for (int i = 0; i < 24; i++) random_rids.push_back(16'h8100 + 16'(i * 16'h0203));
    for (int i = 0; i < 6; i++) random_pasids.push_back(20'h00800 + 20'(i * 5));
    for (int i = 0; i < 64; i++) random_pages.push_back(clean_page(48'h0000_0081_0000 + PAGE_W'(i * 48'h53)));

    // from reset, with the fetch agent and walker pushing back
    fetch_ready_rate = 70;
    walk_ready_rate  = 70;
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_RANDOM;
      gen_rate[p] = 100;
    end
    wait_cycles(2500);
    stop_traffic();
    wait_idle(10000);
    fetch_ready_rate = 100;
    walk_ready_rate  = 100;

    // after a global invalidation
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_RANDOM;
      gen_rate[p] = 100;
    end
    wait_cycles(300);
    invalidate(make_invalidation(INVAL_GLOBAL, '0, '0, '0, '0, '0));
    wait_cycles(2500);
    stop_traffic();
    wait_idle(10000);

    // requesters sharing a device-context row while the miss table is full
    for (int p = 1; p < PORTS; p++) begin
      fresh_rid[p] = {8'(8'h90 + p), 8'h11};
      gen_mode[p]  = GEN_FRESH;
      gen_rate[p]  = 100;
    end
    wait_cycles(200);
    for (int i = 0; i < 48; i++) begin
      port_queue[0].push_back(make_request((i % 2 == 0) ? 16'h0102 : 16'h0201, 20'h00901, 3'd0, random_access(),
                                           clean_page(48'h0000_0091_0000 + PAGE_W'(i % 8))));
      port_queue[0].push_back(make_request((i % 3 == 0) ? 16'h0300 : 16'h0201, 20'h00902, 3'd1, random_access(),
                                           clean_page(48'h0000_0092_0000 + PAGE_W'(i % 8))));
      wait_cycles(25);
    end
    stop_traffic();
    wait_idle(20000);
    settle_page_requests();

    // fresh requesters at full rate: full table, merges, conversions, the age token
    for (int p = 0; p < PORTS; p++) begin
      gen_mode[p] = GEN_FRESH_RID;
      gen_rate[p] = 100;
    end
    wait_cycles(3000);
    stop_traffic();
    wait_idle(20000);

    check_table_depth(16'hb800, "the cold start");
    conversion_in_each_entry();
    murphi_full_table_cases();
    check_table_depth(16'hb900, "the protocol model cases");
    full_table_against_flood();
    check_table_depth(16'hba00, "the flood against a full table");
    reservation_against_misses();
    murphi_epoch_case();
    murphi_invalidation_cases();
    clears_against_fills();
    check_table_depth(16'he800, "the core resets");
    settle_page_requests();
  endtask

  // ==========================================================================
  // Protocol model counterexamples
  // ==========================================================================
  function automatic longint pending_since(int p, logic [RID_W-1:0] rid, logic [PASID_W-1:0] pasid);
    longint oldest;
    oldest = -1;
    for (int t = 0; t < 128; t++) begin
      if (model.pending[p][t].valid && model.pending[p][t].req.rid == rid && model.pending[p][t].req.pasid == pasid &&
          (oldest < 0 || model.pending[p][t].accepted < oldest)) begin
        oldest = model.pending[p][t].accepted;
      end
    end
    return oldest;
  endfunction

  // Hold every miss-table entry but one with slow fetches of not-present
  // contexts. Fillers go one at a time until one finds the table full, and
  // two are then released, one for that filler and one left free.
  task automatic fill_table_but_one(logic [RID_W-1:0] base, output int depth);
    int count_before;
    hold_enable = 1'b1;
    hold_low    = base;
    hold_high   = base + 16'h00ff;
    depth       = 0;
    for (int i = 0; i < 30; i++) begin
      model.set_context(base + 16'(i), context_entry(1'b0, 1'b0, 12'h0));
      count_before = model.fetches.size();
      port_queue[1 + i % 3].push_back(make_request(base + 16'(i), 20'h1, 3'd0, ACCESS_READ, 48'h0000_009a_0000));
      wait_cycles(40);
      if (model.fetches.size() == count_before) begin
        break;
      end
      depth++;
    end
    release_held(2);
    wait_cycles(60);
  endtask

  // The usable miss-table depth, counted with held fetches until a request
  // finds the table full. An entry left reserved by the age-token cases
  // would show as one entry fewer than before them. The first count gives
  // the depth that the full-table cases and the reference model use, so it
  // must lie in the accepted range, and every later count must equal it.
  int table_depth = -1;

  task automatic check_table_depth(logic [RID_W-1:0] base, string after);
    int depth;
    fill_table_but_one(base, depth);
    hold_enable = 1'b0;
    release_held(1000);
    wait_idle(3000);
    $display("usable miss-table depth after %s: %0d entries", after, depth);
    if (table_depth < 0 && (depth < SMALLEST_TABLE_DEPTH || depth > LARGEST_TABLE_DEPTH)) begin
      fail($sformatf("usable miss-table depth %0d after %s, outside the accepted %0d to %0d", depth, after,
                     SMALLEST_TABLE_DEPTH, LARGEST_TABLE_DEPTH));
    end
    if (table_depth >= 0 && depth != table_depth) begin
      fail($sformatf("usable miss-table depth %0d after %s, %0d before", depth, after, table_depth));
    end
    if (table_depth < 0) begin
      table_depth = depth;
      model.set_table_depth(depth);
    end
  endtask

  // Every miss-table entry but one holds a slow fetch, and no request waits
  // for the table. A misses on port 0 and takes the free entry, B shares A's
  // device-context row and finds the table full. A's entry must be converted
  // in place when A's replay misses the PASID-and-view cache, so A keeps it
  // and neither requester is fetched twice. Had it freed, the reservation
  // for B would take it, and B's fill would evict A's device context before
  // A replayed. Each entry in turn is the free one.
  task automatic conversion_in_each_entry();
    logic [RID_W-1:0] rid_a;
    logic [RID_W-1:0] rid_b;
    logic [RID_W-1:0] base;
    bit               released;
    longint           since;
    fetch_latency = 80;
    for (int entry = 0; entry < table_depth; entry++) begin
      base        = 16'hbb00 + 16'(entry * 8'h20);
      hold_enable = 1'b1;
      hold_low    = base;
      hold_high   = base + 16'h001f;
      for (int i = 0; i < table_depth; i++) begin
        model.set_context(base + 16'(i), context_entry(1'b0, 1'b0, 12'h0));
        port_queue[1 + i % 3].push_back(make_request(base + 16'(i), 20'h1, 3'd0, ACCESS_READ, 48'h0000_00bb_0000));
      end
      wait_cycles(60);
      release_held_entry(entry, released);
      if (!released) begin
        fail($sformatf("no held fetch of miss-table entry %0d to release", entry));
      end
      wait_cycles(120);

      rid_a = {8'h2c, 8'(entry)};
      rid_b = {8'(entry), 8'h2c};
      since = cycle;
      port_queue[0].push_back(make_request(rid_a, 20'h1, 3'd0, ACCESS_READ, 48'h0000_00bc_0000));
      port_queue[0].push_back(make_request(rid_b, 20'h2, 3'd0, ACCESS_READ, 48'h0000_00bd_0000));
      wait_cycles(4);
      while ((port_outstanding[0] > 0 || port_queue[0].size() > 0) && cycle - since < 1500) wait_cycles(1);
      if (port_outstanding[0] > 0) begin
        fail($sformatf("entry %0d free alone: requests of %04h and %04h not complete: %s", entry, rid_a, rid_b,
                       model.oldest_pending()));
      end
      if (count_fetches(FETCH_KIND_CONTEXT, rid_a, '0, '0, since) != 1 ||
          count_fetches(FETCH_KIND_CONTEXT, rid_b, '0, '0, since) != 1) begin
        fail($sformatf("entry %0d free alone: device contexts of %04h and %04h fetched %0d and %0d times", entry,
                       rid_a, rid_b, count_fetches(FETCH_KIND_CONTEXT, rid_a, '0, '0, since),
                       count_fetches(FETCH_KIND_CONTEXT, rid_b, '0, '0, since)));
      end
      hold_enable = 1'b0;
      release_held(1000);
      wait_idle(3000);
    end
    fetch_latency = 320;
  endtask

  task automatic murphi_full_table_cases();
    logic [RID_W-1:0]   rid_a;
    logic [RID_W-1:0]   rid_b;
    logic [PASID_W-1:0] pasid_b0;
    logic [PASID_W-1:0] pasid_b1;
    int                 depth;
    longint             start;

    // A and B share a device-context row on port 0 and a PASID-and-view row
    rid_a = 16'h1234;
    rid_b = 16'h3412;
    pasid_b0 = 20'h0;
    while (pasid_hash(rid_b, pasid_b0, 3'd0) != pasid_hash(rid_a, 20'h0, 3'd0)) pasid_b0++;
    pasid_b1 = pasid_b0 + 1;
    while (pasid_hash(rid_b, pasid_b1, 3'd0) != pasid_hash(rid_a, 20'h1, 3'd0)) pasid_b1++;
    fetch_latency = 80;

    // device-context refetch livelock with one free entry
    fill_table_but_one(16'h9a00, depth);
    $display("miss table held full: %0d entries", depth);
    start = cycle;
    for (int i = 0; i < 8; i++) begin
      port_queue[0].push_back(make_request(rid_a, 20'h1, 3'd0, ACCESS_READ, 48'h0000_00a1_0000 + PAGE_W'(i)));
      port_queue[0].push_back(make_request(rid_b, pasid_b1, 3'd0, ACCESS_READ, 48'h0000_00b1_0000 + PAGE_W'(i)));
      wait_cycles(12);
    end
    while (port_outstanding[0] > 0 && cycle - start < 1500) wait_cycles(1);
    if (port_outstanding[0] > 0) begin
      fail($sformatf("requesters sharing a device-context row did not complete with one free entry: %s", model.oldest_pending()));
    end
    hold_enable = 1'b0;
    wait_idle(3000);

    // starvation under conversion and reservation
    fill_table_but_one(16'h9b00, depth);
    start = cycle;
    port_queue[0].push_back(make_request(rid_a, 20'h1, 3'd0, ACCESS_READ, 48'h0000_00a2_0000));
    port_queue[0].push_back(make_request(rid_b, pasid_b0, 3'd0, ACCESS_READ, 48'h0000_00b2_0000));
    for (int i = 0; i < 40; i++) begin
      port_queue[0].push_back(make_request(rid_a, 20'h0, 3'd0, ACCESS_READ, 48'h0000_00a3_0000 + PAGE_W'(i % 4)));
      wait_cycles(25);
    end
    if (pending_since(0, rid_a, 20'h1) >= 0 || pending_since(0, rid_b, pasid_b0) >= 0) begin
      fail("request starved behind merges on its requester with one free miss-table entry");
    end
    hold_enable = 1'b0;
    wait_idle(3000);
    fetch_latency = 320;
  endtask

  function automatic bit fetched_since(logic [RID_W-1:0] rid, longint since);
    foreach (fetch_log[i]) begin
      if (fetch_log[i].requested >= since && fetch_log[i].request.rid == rid) return 1;
    end
    return 0;
  endfunction

  function automatic longint first_logged_since(const ref fetch_log_t entries [$], logic [RID_W-1:0] rid,
                                                 longint since);
    foreach (entries[i]) begin
      if (entries[i].requested >= since && entries[i].request.rid == rid) return entries[i].requested;
    end
    return -1;
  endfunction

  function automatic longint first_fetch_since(logic [RID_W-1:0] rid, longint since);
    return first_logged_since(fetch_log, rid, since);
  endfunction

  function automatic longint answered_since(logic [RID_W-1:0] rid, longint since);
    return first_logged_since(fetch_answer_log, rid, since);
  endfunction

  function automatic int held_fetches();
    int count;
    count = 0;
    foreach (fetch_items[i]) begin
      if (fetch_items[i].held) count++;
    end
    return count;
  endfunction

  // Every entry holds a held fetch when the first request finds the table
  // full. Entries are then freed one at a time while three ports keep
  // offering new misses, so only the entry kept for the oldest waiter lets it
  // through. In the first four rounds the flood is queued at once and soon
  // fills the replay slots. In the other eight it arrives one miss every two
  // cycles while entries free every 12 cycles, so fresh misses are in flight
  // whenever an entry frees and would take it ahead of the waiter's replay.
  // In four of them every entry freed is one chosen entry, taken again by a
  // new miss whenever the waiter does not get it, and in the last four only
  // the first freed is chosen and the rest free oldest first, so that the
  // entry kept for the waiter is found at several places of the table, the
  // last entry among them. The waiter's key is placed in each PASID-and-view
  // bank in turn. Its replay misses again and leaves that bank's output lane
  // for the park queue, which must not end its place in the age order.
  task automatic full_table_against_flood();
    logic [RID_W-1:0]   victim;
    logic [PASID_W-1:0] pasid;
    int                 released;
    int                 next;
    int                 held;
    longint             since;
    longint             first_release;
    int                 first_freed [4];

    first_freed = '{table_depth - 1, 9, 4, 12};

    fetch_latency = 80;
    wait_idle(3000);
    for (int round = 0; round < 12; round++) begin
      hold_enable = 1'b1;
      hold_low    = (round < 4) ? 16'h9c00 + 16'(round * 256) :
                    (round < 8) ? 16'hb400 + 16'((round - 4) * 256) : 16'hbc00 + 16'((round - 8) * 256);
      hold_high   = hold_low + 16'h00ff;
      victim      = 16'h7c00 + 16'(round);
      pasid       = 20'h1;
      while (pasid_hash(victim, pasid, 3'd0) % 4 != round % 4) pasid++;
      model.set_context(victim, context_entry(1'b0, 1'b0, 12'h0));
      for (int i = 0; i < 120; i++) begin
        model.set_context(hold_low + 16'(i), context_entry(1'b0, 1'b0, 12'h0));
      end

      // table full, then the waiter and the flood behind it
      for (int i = 0; i < table_depth; i++) begin
        port_queue[1 + i % 3].push_back(make_request(hold_low + 16'(i), 20'h1, 3'd0, ACCESS_READ, 48'h0000_009c_0000));
      end
      wait_cycles(60);
      held = held_fetches();
      if (held != table_depth) begin
        fail($sformatf("flood round %0d: %0d fetches held before the waiter, not %0d", round, held, table_depth));
      end
      since = cycle;
      port_queue[0].push_back(make_request(victim, pasid, 3'd0, ACCESS_READ, 48'h0000_007c_0000));
      wait_cycles(10 + (round % 4) * 7);
      next = table_depth;
      if (round < 4) begin
        for (int i = table_depth; i < 120; i++) begin
          port_queue[1 + i % 3].push_back(make_request(hold_low + 16'(i), 20'h1, 3'd0, ACCESS_READ, 48'h0000_009c_0000));
        end
      end else begin
        for (int k = 0; k < 6; k++) begin
          port_queue[1 + next % 3].push_back(make_request(hold_low + 16'(next), 20'h1, 3'd0, ACCESS_READ, 48'h0000_009c_0000));
          next++;
          wait_cycles(2);
        end
      end

      // the oldest waiter takes one of the first entries that free
      if (fetched_since(victim, since)) begin
        fail($sformatf("flood round %0d: waiter fetched with all %0d entries held", round, table_depth));
      end
      first_release = cycle;
      released = 0;
      for (int step = 0; step < 64 && !fetched_since(victim, since) && released < table_depth - 1; step++) begin
        bit freed;
        freed = 1'b1;
        if (round >= 4 && (round < 8 || released == 0)) begin
          release_held_entry(first_freed[round % 4], freed);
        end else begin
          release_held(1);
        end
        if (freed) released++;
        if (round < 4) begin
          wait_cycles(30);
        end else begin
          for (int k = 0; k < 6; k++) begin
            port_queue[1 + next % 3].push_back(make_request(hold_low + 16'(next), 20'h1, 3'd0, ACCESS_READ,
                                                            48'h0000_009c_0000));
            next++;
            wait_cycles(2);
          end
        end
      end
      if (released > 4 || !fetched_since(victim, since)) begin
        fail($sformatf("request that found the miss table full was %s after %0d entries freed under new misses",
                       fetched_since(victim, since) ? "fetched only" : "not fetched", released));
      end
      if (fetched_since(victim, since)) begin
        $display("flood round %0d: %0d of %0d entries held when the waiter came, fetched %0d cycles after the first release, %0d freed",
                 round, held, table_depth, first_fetch_since(victim, since) - first_release, released);
      end

      hold_enable = 1'b0;
      release_held(1000);
      wait_idle(5000);
    end
    fetch_latency = 320;
  endtask

  // Every entry holds a held fetch and one waiter finds the table full, after
  // a core reset so that the waiter holds age place 0. One entry is then
  // freed while ports 2 and 3 bring a new miss to the miss table in every
  // cycle, the cycle of the free included. The entry must be kept for the
  // waiter, so the next fetch request carries the waiter's requester ID and
  // that entry. The fillers use port 1 alone, so that the replay that frees
  // the entry does not queue behind the new misses.
  task automatic reservation_against_misses();
    logic [RID_W-1:0] base;
    logic [RID_W-1:0] waiter;
    int               freed_entries [3];
    int               entry;
    int               held;
    int               first;
    bit               released;
    longint           since;

    freed_entries = '{9, 4, table_depth - 1};
    fetch_latency = 80;
    for (int round = 0; round < 3; round++) begin
      entry  = freed_entries[round];
      base   = 16'h5100 + 16'(round * 16'h0100);
      waiter = 16'h5080 + 16'(round);
      wait_idle(3000);
      core_reset_pulse(16);
      wait_core_ready();

      // table full, then the waiter
      hold_enable = 1'b1;
      hold_low    = base;
      hold_high   = base + 16'h001f;
      model.set_context(waiter, context_entry(1'b0, 1'b0, 12'h0));
      for (int i = 0; i < 96; i++) begin
        model.set_context(base + 16'(i), context_entry(1'b0, 1'b0, 12'h0));
      end
      for (int i = 0; i < table_depth; i++) begin
        port_queue[1].push_back(make_request(base + 16'(i), 20'h1, 3'd0, ACCESS_READ, 48'h0000_0051_0000));
      end
      wait_cycles(60);
      held = held_fetches();
      if (held != table_depth) begin
        fail($sformatf("reservation round %0d: %0d fetches held before the waiter, not %0d", round, held, table_depth));
      end
      port_queue[0].push_back(make_request(waiter, 20'h1, 3'd0, ACCESS_READ, 48'h0000_0050_0000));
      wait_cycles(40);

      // one entry freed under a new miss in every cycle
      since = cycle;
      release_held_entry(entry, released);
      if (!released) begin
        fail($sformatf("reservation round %0d: no held fetch of entry %0d to release", round, entry));
      end
      for (int i = 0; i < 40; i++) begin
        port_queue[2 + i % 2].push_back(make_request(base + 16'h0020 + 16'(i), 20'h1, 3'd0, ACCESS_READ,
                                                     48'h0000_0052_0000));
      end
      while (!fetched_since(waiter, since) && cycle - since < 400) wait_cycles(1);

      first = -1;
      foreach (fetch_log[i]) begin
        if (first < 0 && fetch_log[i].requested >= since) first = i;
      end
      if (first < 0) begin
        fail($sformatf("reservation round %0d: no fetch request within 400 cycles of freeing entry %0d", round, entry));
      end else if (fetch_log[first].request.rid != waiter ||
                   fetch_log[first].request.id[FETCH_ID_W-1:EPOCH_W] != ENTRY_W'(entry)) begin
        fail($sformatf("reservation round %0d: entry %0d freed for waiter %04h, next fetch is %04h on entry %0d",
                       round, entry, waiter, fetch_log[first].request.rid,
                       fetch_log[first].request.id[FETCH_ID_W-1:EPOCH_W]));
      end else begin
        $display("reservation round %0d: entry %0d kept for the waiter, fetched %0d cycles after its release", round,
                 entry, fetch_log[first].requested - since);
      end

      hold_enable = 1'b0;
      release_held(1000);
    end
    wait_idle(5000);
    fetch_latency = 320;
  endtask

  // A fetch answered after many core resets at the minimum length carries an
  // old epoch. Each reset needs 16 cycles low and 8 high to step the epoch,
  // so at most 78 fit in the 2,048 cycles a response may take, and 128 never
  // do. The response is held to the end of the resets, at most 2,040 cycles.
  task automatic murphi_epoch_case();
    logic [RID_W-1:0] rid;
    int               resets;
    longint           start;
    rid = 16'h9c01;
    fetch_hold_old = 1'b1;
    hold_enable    = 1'b1;
    hold_low       = rid;
    hold_high      = rid;
    hold_limit     = 2040;
    start = cycle;
    port_queue[0].push_back(make_request(rid, 20'h3, 3'd0, ACCESS_READ, 48'h0000_009c_0000));
    while (count_fetches(FETCH_KIND_CONTEXT, rid, '0, '0, start) == 0 && cycle - start < 500) wait_cycles(1);
    resets = 78;
    for (int i = 0; i < resets; i++) begin
      core_reset_pulse(16);
      wait_cycles(8);
    end
    $display("%0d core resets at the minimum length in %0d cycles within one fetch; 128 need at least %0d cycles",
             resets, cycle - start, 128 * 24);
    hold_enable = 1'b0;
    wait_core_ready();
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].push_back(make_request(16'h9c10 + 16'(p), 20'h3, 3'd0, ACCESS_READ, 48'h0000_009c_0000));
    end
    wait_idle(3000);
    fetch_hold_old = 1'b0;
  endtask

  // Invalidations of one requester timed against its fetch request and its
  // fill, with the device context changed just before each.
  task automatic murphi_invalidation_cases();
    logic [RID_W-1:0] rid;
    int               serial;
    serial = 0;
    for (int present = 0; present < 2; present++) begin
      for (int on_response = 0; on_response < 2; on_response++) begin
        for (int delay = 0; delay < 10; delay++) begin
          serial++;
          rid = 16'h9d00 + 16'(serial);
          model.set_context(rid, context_entry(1'(present), 1'b0, 12'(serial)));
          fetch_latency       = on_response ? 40 : 1 + delay % 4;
          trigger_rid         = rid;
          trigger_on_response = 1'(on_response);
          trigger_delay       = on_response ? delay : delay / 4;
          trigger_entry       = context_entry(1'(1 - present), 1'b0, 12'(serial + 16'h800));
          trigger_inval       = make_invalidation(INVAL_CONTEXT, rid, '0, '0, '0, '0);
          trigger_armed       = 1'b1;
          port_queue[0].push_back(make_request(rid, 20'h5, 3'd0, ACCESS_READ, 48'h0000_009d_0000));
          while (trigger_armed || trigger_at >= 0 || inval_queue.size() > 0 || inval_valid || inval_active) begin
            wait_cycles(1);
          end
          port_queue[0].push_back(make_request(rid, 20'h5, 3'd0, ACCESS_READ, 48'h0000_009d_0000));
          port_queue[1].push_back(make_request(rid, 20'h5, 3'd0, ACCESS_READ, 48'h0000_009d_0001));
          wait_idle(2000);
        end
      end
    end
    // replays after a context invalidation ignore the kept copy
    for (int round = 0; round < 2; round++) begin
      rid = 16'h9e00 + 16'(round);
      model.set_context(rid, context_entry(1'b1, 1'b0, 12'h9e0));
      fetch_latency       = 60;
      trigger_rid         = rid;
      trigger_on_response = 1'b1;
      trigger_delay       = round;
      trigger_entry       = context_entry(1'b0, 1'b0, 12'h9e1);
      trigger_inval       = make_invalidation(INVAL_CONTEXT, rid, '0, '0, '0, '0);
      trigger_armed       = 1'b1;
      watch_rid           = rid;
      watch_status        = '{default: 0};
      for (int i = 0; i < 40; i++) begin
        port_queue[0].push_back(make_request(rid, 20'h5, 3'd0, ACCESS_READ, 48'h0000_009e_0000 + PAGE_W'(i % 8)));
      end
      wait_idle(3000);
      $display("40 requests parked on a context invalidated at its fill: %0d translated, %0d not present",
               watch_status[STATUS_OK], watch_status[STATUS_CONTEXT]);
      if (watch_status[STATUS_OK] > 4) begin
        fail($sformatf("%0d replays used the old device context after it was invalidated", watch_status[STATUS_OK]));
      end
    end
    watch_rid     = 16'hffff;
    fetch_latency = 320;
  endtask

  // A context or PASID-and-view invalidation of one requester is started in
  // each cycle across the device-context fill and across the PASID-and-view
  // fill of another requester's misses, so that its row clear meets the fill
  // write and must wait for the slot. The windows follow the 24-cycle
  // fetches, which put the clear on the first fill for offsets near 20 and
  // on the second near 64.
  task automatic clears_against_fills();
    logic [RID_W-1:0]   target;
    logic [RID_W-1:0]   filler;
    logic [PASID_W-1:0] pasid;
    longint             since;
    int                 delays [$];
    target = 16'h8e80;
    pasid  = 20'h00f0;
    fetch_latency = 24;
    for (int delay = 12; delay <= 30; delay++) delays.push_back(delay);
    for (int delay = 56; delay <= 74; delay++) delays.push_back(delay);
    port_queue[1].push_back(make_request(target, pasid, 3'd0, ACCESS_READ, 48'h0000_008e_8000));
    wait_idle(2000);
    foreach (delays[i]) begin
      for (int kind = 0; kind < 2; kind++) begin
        filler = 16'h8e00 + 16'(i * 2 + kind);
        since  = cycle;
        port_queue[0].push_back(make_request(filler, pasid, 3'd0, ACCESS_READ, 48'h0000_008e_0000));
        while (count_fetches(FETCH_KIND_CONTEXT, filler, '0, '0, since) == 0 && cycle - since < 200) wait_cycles(1);
        wait_cycles(delays[i]);
        if (kind == 0) begin
          model.set_context(target, context_entry(i % 4 != 2, 1'b0, 12'(i * 12'h25)));
          invalidate_background(make_invalidation(INVAL_CONTEXT, target, '0, '0, '0, '0));
        end else begin
          model.set_pasid(target, pasid, 3'd0, pasid_entry(i % 4 != 1, fresh_domain(), fresh_root()));
          invalidate_background(make_invalidation(INVAL_PASID, target, pasid, 3'd0, '0, '0));
        end
        wait_idle(2000);
        port_queue[1].push_back(make_request(target, pasid, 3'd0, ACCESS_READ, 48'h0000_008e_8000));
        port_queue[2].push_back(make_request(filler, pasid, 3'd0, ACCESS_READ, 48'h0000_008e_0001));
        wait_idle(2000);
      end
    end
    fetch_latency = 320;
  endtask

  // ==========================================================================
  // Test: mixed random traffic
  // ==========================================================================
  task automatic test_random();
    int rounds;
    random_rids.delete();
    random_pasids.delete();
    random_pages.delete();
    for (int i = 0; i < 5; i++) random_rids.push_back(16'(16'ha100 + $urandom_range(16'h3fff)));
    random_rids.push_back(16'h0102);
    random_rids.push_back(16'h0201);
    for (int i = 0; i < 3; i++) random_pasids.push_back(20'($urandom_range(20'hfffff)));
    for (int i = 0; i < 64; i++) random_pages.push_back(48'(i < 56 ? 48'h0000_00a0_0000 + $urandom_range(511)
                                                                 : {16'($urandom), 32'($urandom)}));
    foreach (random_rids[i]) begin
      if ($urandom_range(9) == 0) model.set_context(random_rids[i], context_entry(1'b1, 1'b1, 12'($urandom)));
      if ($urandom_range(19) == 0) model.set_context(random_rids[i], context_entry(1'b0, 1'b0, 12'($urandom)));
    end
    fetch_latency    = 200 + $urandom_range(150);
    fetch_jitter     = $urandom_range(200);
    fetch_reorder    = 1'($urandom);
    fetch_ready_rate = 60 + $urandom_range(40);
    walk_latency     = 10 + $urandom_range(120);
    walk_jitter      = $urandom_range(150);
    walk_reorder     = 1'($urandom);
    walk_ready_rate  = 60 + $urandom_range(40);
    pagereq_ready_rate = 30 + $urandom_range(70);

    rounds = 10;
    for (int r = 0; r < rounds; r++) begin
      for (int p = 0; p < PORTS; p++) begin
        gen_mode[p] = GEN_RANDOM;
        gen_rate[p] = 20 + $urandom_range(80);
      end
      wait_cycles(400 + $urandom_range(800));
      random_change_and_invalidate();
      wait_cycles($urandom_range(300));
      if ($urandom_range(3) == 0) begin
        logic [31:0] value;
        value = 32'h0000_0001 | (32'($urandom_range(15)) << 4);
        ahb_write(REG_CTRL, value);
        ahb_wait_ctrl_idle();
        wait_cycles(100 + $urandom_range(200));
        ahb_write(REG_CTRL, 32'h0000_00f1);
        ahb_wait_ctrl_idle();
      end
    end
    stop_traffic();
    wait_idle(20000);
    settle_page_requests();
  endtask

  task automatic random_change_and_invalidate();
    logic [2:0]          kind;
    logic [RID_W-1:0]    rid;
    logic [PASID_W-1:0]  pasid;
    logic [VIEW_W-1:0]   view;
    logic [PAGE_W-1:0]   page;
    pasid_entry_t        entry;
    rid   = random_rids[$urandom_range(random_rids.size() - 1)];
    pasid = random_pasids[$urandom_range(random_pasids.size() - 1)];
    view  = 3'($urandom_range(3));
    page  = random_pages[$urandom_range(random_pages.size() - 1)];
    entry = model.pasid_of(rid, pasid, view);
    kind  = 3'($urandom_range(7));
    case (kind)
      INVAL_CONTEXT: begin
        model.set_context(rid, context_entry($urandom_range(3) != 0, 1'($urandom), 12'($urandom)));
      end
      INVAL_PASID: begin
        if (model.pasid_table.exists({rid, pasid, view})) begin
          model.retire_root(entry.root, cycle);
        end
        model.set_pasid(rid, pasid, view, pasid_entry($urandom_range(3) != 0, fresh_domain(), fresh_root()));
      end
      INVAL_DOMAIN, INVAL_PAGE: begin
        model.set_page(entry.root, page, page_entry($urandom_range(3) != 0, 3'($urandom), 3'($urandom),
                                                     {16'($urandom), 32'($urandom)}));
      end
      default: begin
      end
    endcase
    invalidate(make_invalidation(kind, rid, pasid, view, entry.domain, page));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    model = new();
    $display("test %s seed %0d core period %0.3f ns fabric period %0.3f ns", test_name, seed, core_period, fabric_period);
    start_run();
    case (test_name)
      "workload":     begin watchdog_cycles = 40000;  test_workload();     end
      "latency":      begin watchdog_cycles = 30000;  test_latency();      end
      "context_miss": begin watchdog_cycles = 80000;  test_context_miss(); end
      "merge":        begin watchdog_cycles = 80000;  test_merge();        wait_idle(20000); test_retry_order(); end
      "iotlb":        begin watchdog_cycles = 80000;  test_iotlb();        end
      "invalidate":   begin watchdog_cycles = 120000; test_invalidate();   end
      "core_reset":   begin watchdog_cycles = 100000; test_core_reset();   end
      "fabric_reset": begin watchdog_cycles = 60000;  test_fabric_reset(); end
      "registers":    begin watchdog_cycles = 60000;  test_registers();    end
      "cold_start":   begin watchdog_cycles = 90000;  test_cold_start();   end
      "random":       begin watchdog_cycles = 80000;  test_random();       end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(20000);
    $display("%0d requests completed, %0d fetches, %0d walks, %0d page requests, %0d invalidations, %0d cycles",
             model.completions, model.fetch_count, model.walk_count, page_request_log.size(), inval_done, cycle);
    finish_run();
  end

endmodule
