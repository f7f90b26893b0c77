// ============================================================================
// four_state_tb.sv : unknown values on the top's control outputs
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  import edasich_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  localparam int CORE_RESET_CYCLES   = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int IDLE_CYCLES         = 600;
  localparam int TRAFFIC_CYCLES      = 900;

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;
  logic skip_core_reset;

  // The fabric clock starts off the core grid, since the domains are
  // asynchronous.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================
  logic [PORTS-1:0]             dev_req_valid = '0;
  logic [PORTS-1:0][REQ_W-1:0]  dev_req_data  = '0;
  logic [PORTS-1:0]             dev_req_ready;
  logic [PORTS-1:0]             dev_cpl_valid;
  logic [PORTS-1:0][CPL_W-1:0]  dev_cpl_data;

  logic                   fetch_req_valid;
  logic                   fetch_req_ready = 1'b1;
  logic [FETCH_REQ_W-1:0] fetch_req_data;
  logic                   fetch_rsp_valid = 1'b0;
  logic                   fetch_rsp_ready;
  logic [FETCH_RSP_W-1:0] fetch_rsp_data  = '0;

  logic               walk_req_valid;
  logic               walk_req_ready = 1'b1;
  logic [WALK_W-1:0]  walk_req_data;
  logic               walk_rsp_valid = 1'b0;
  logic               walk_rsp_ready;
  logic [WALK_W-1:0]  walk_rsp_data  = '0;

  logic                 inval_valid = 1'b0;
  logic                 inval_ready;
  logic [INVAL_W-1:0]   inval_data  = '0;
  logic                 pagereq_valid;
  logic                 pagereq_ready = 1'b1;
  logic [PAGEREQ_W-1:0] pagereq_data;

  logic        hsel   = 1'b0;
  logic [31:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [2:0]  hburst = 3'd0;
  logic [3:0]  hprot  = 4'd0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  edasich_iommu u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .dev0_req_valid  (dev_req_valid[0]),
    .dev0_req_ready  (dev_req_ready[0]),
    .dev0_req_data   (dev_req_data[0]),
    .dev0_cpl_valid  (dev_cpl_valid[0]),
    .dev0_cpl_data   (dev_cpl_data[0]),
    .dev1_req_valid  (dev_req_valid[1]),
    .dev1_req_ready  (dev_req_ready[1]),
    .dev1_req_data   (dev_req_data[1]),
    .dev1_cpl_valid  (dev_cpl_valid[1]),
    .dev1_cpl_data   (dev_cpl_data[1]),
    .dev2_req_valid  (dev_req_valid[2]),
    .dev2_req_ready  (dev_req_ready[2]),
    .dev2_req_data   (dev_req_data[2]),
    .dev2_cpl_valid  (dev_cpl_valid[2]),
    .dev2_cpl_data   (dev_cpl_data[2]),
    .dev3_req_valid  (dev_req_valid[3]),
    .dev3_req_ready  (dev_req_ready[3]),
    .dev3_req_data   (dev_req_data[3]),
    .dev3_cpl_valid  (dev_cpl_valid[3]),
    .dev3_cpl_data   (dev_cpl_data[3]),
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
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Unknown-value checks
  // ==========================================================================
  int    core_cycle      = 0;
  int    checks          = 0;
  int    unknowns        = 0;
  bit    core_checking   = 1'b0;
  bit    fabric_checking = 1'b0;
  string signal_name    [32];
  int    signal_unknown [32];
  int    signal_first   [32];
  int    signals         = 0;
  int    completions     = 0;
  int    fetch_answered  = 0;
  int    walk_answered   = 0;

  // The first unknown value of each signal is printed, and every signal's
  // count and first cycle are summed up at the end.
  task automatic check(string name, logic [255:0] value, int width, int cycle);
    logic [255:0] mask;
    int           index;
    mask = (256'd1 << width) - 256'd1;
    checks++;
    if ((^(value & mask)) === 1'bx) begin
      unknowns++;
      index = 0;
      while (index < signals && signal_name[index] != name) index++;
      if (index == signals && signals < 32) begin
        signals++;
        signal_name[index]    = name;
        signal_unknown[index] = 0;
        signal_first[index]   = cycle;
        $display("four-state: unknown %s = %h in cycle %0d after its reset", name, value & mask, cycle);
      end
      if (index < 32) begin
        signal_unknown[index]++;
      end
    end
  endtask

  task automatic close_run();
    for (int index = 0; index < signals; index++) begin
      $display("four-state: %s unknown in %0d cycles from cycle %0d", signal_name[index],
               signal_unknown[index], signal_first[index]);
    end
    $display("four-state: %0d completions, %0d fetches and %0d walks answered", completions,
             fetch_answered, walk_answered);
    $display("four-state: checked %0d values in %0d core cycles, %0d unknown", checks, core_cycle, unknowns);
    $finish;
  endtask

  // The epoch registers and their reset-edge flops are the only state that
  // no reset clears, by design, so they take an arbitrary start value here as
  // silicon does. Every other flop starts unknown. The converted top is flat,
  // so the names are escaped identifiers.
  initial begin
    u_dut.\u_context.u_epoch.epoch  = 7'h35;
    u_dut.\u_context.u_epoch.reset_seen  = 1'b0;
    u_dut.\u_slice0.epoch  = 7'h00;
    u_dut.\u_slice0.reset_seen  = 1'b1;
    u_dut.\u_slice1.epoch  = 7'h7f;
    u_dut.\u_slice1.reset_seen  = 1'b0;
    u_dut.\u_slice2.epoch  = 7'h2a;
    u_dut.\u_slice2.reset_seen  = 1'b1;
    u_dut.\u_slice3.epoch  = 7'h51;
    u_dut.\u_slice3.reset_seen  = 1'b0;
  end

  // The epoch field of fetch and walk IDs is left out of the data checks,
  // since its value is the start value above.
  fetch_request_t fetch_known;
  walk_request_t  walk_known;

  initial begin
    fetch_known = '1;
    fetch_known.id[EPOCH_W-1:0] = '0;
    walk_known  = '1;
    walk_known.id[EPOCH_W-1:0]  = '0;
  end

  // Outputs are sampled on the falling edge, half a cycle after they change.
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_cycle++;
      for (int port = 0; port < PORTS; port++) begin
        check($sformatf("dev%0d_req_ready", port), dev_req_ready[port], 1, core_cycle);
        check($sformatf("dev%0d_cpl_valid", port), dev_cpl_valid[port], 1, core_cycle);
        if (dev_cpl_valid[port] === 1'b1) begin
          check($sformatf("dev%0d_cpl_data", port), dev_cpl_data[port], CPL_W, core_cycle);
        end
      end
      check("fetch_req_valid", fetch_req_valid, 1, core_cycle);
      check("fetch_rsp_ready", fetch_rsp_ready, 1, core_cycle);
      check("walk_req_valid", walk_req_valid, 1, core_cycle);
      check("walk_rsp_ready", walk_rsp_ready, 1, core_cycle);
      check("inval_ready", inval_ready, 1, core_cycle);
      check("pagereq_valid", pagereq_valid, 1, core_cycle);
      check("scan_out", scan_out, SCAN_CHAINS, core_cycle);
      if (fetch_req_valid === 1'b1) begin
        check("fetch_req_data", fetch_req_data & fetch_known, FETCH_REQ_W, core_cycle);
      end
      if (walk_req_valid === 1'b1) begin
        check("walk_req_data", walk_req_data & walk_known, WALK_W, core_cycle);
      end
      if (pagereq_valid === 1'b1) begin
        check("pagereq_data", pagereq_data, PAGEREQ_W, core_cycle);
      end
    end
  end

  int fabric_cycle = 0;

  always @(negedge fabric_clk) begin
    if (fabric_checking) begin
      fabric_cycle++;
      check("hreadyout", hreadyout, 1, fabric_cycle);
      check("hresp", hresp, 1, fabric_cycle);
    end
  end

  // ==========================================================================
  // Table fetch and page walker
  // ==========================================================================
  // Each agent answers one request at a time, 24 cycles after it was taken.
  localparam int ANSWER_DELAY = 24;

  logic [FETCH_REQ_W-1:0] fetch_pending [$];
  logic [WALK_W-1:0]      walk_pending  [$];
  int             fetch_due     [$];
  int             walk_due      [$];

  always @(negedge core_clk) begin
    if (core_checking) begin
      if (fetch_req_valid === 1'b1 && fetch_req_ready) begin
        fetch_pending.push_back(fetch_req_data);
        fetch_due.push_back(core_cycle + ANSWER_DELAY);
      end
      if (walk_req_valid === 1'b1 && walk_req_ready) begin
        walk_pending.push_back(walk_req_data);
        walk_due.push_back(core_cycle + ANSWER_DELAY);
      end

      fetch_rsp_valid <= 1'b0;
      if (fetch_pending.size() > 0 && fetch_due[0] <= core_cycle) begin
        fetch_request_t  request;
        fetch_response_t response;
        request          = fetch_pending[0];
        response         = '0;
        response.kind    = request.kind;
        response.id      = request.id;
        response.present = 1'b1;
        response.fpd     = 1'b0;
        response.dir     = request.dir;
        response.domain  = DOMAIN_W'(request.rid + 16'd3);
        response.root    = ROOT_W'(40'h10_0000 + request.rid);
        fetch_rsp_data  <= response;
        fetch_rsp_valid <= 1'b1;
        fetch_answered++;
        void'(fetch_pending.pop_front());
        void'(fetch_due.pop_front());
      end

      walk_rsp_valid <= 1'b0;
      if (walk_pending.size() > 0 && walk_due[0] <= core_cycle) begin
        walk_request_t  request;
        walk_response_t response;
        request         = walk_pending[0];
        response        = '0;
        response.id     = request.id;
        response.status = WALK_OK;
        response.perm   = 3'b011;
        response.attr   = 3'b001;
        response.ppn    = request.page ^ 48'h0000_0100_0000;
        walk_rsp_data  <= response;
        walk_rsp_valid <= 1'b1;
        walk_answered++;
        void'(walk_pending.pop_front());
        void'(walk_due.pop_front());
      end
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic send_request(int port, logic [RID_W-1:0] rid, logic [PAGE_W-1:0] page, logic [TAG_W-1:0] tag);
    request_t request;
    request        = '0;
    request.rid    = rid;
    request.pasid  = PASID_W'(rid) + 20'd5;
    request.view   = 3'(port);
    request.access = ACCESS_READ;
    request.tag    = tag;
    request.page   = page;
    dev_req_data[port]  = request;
    dev_req_valid[port] = 1'b1;

    // ready is a flop, so its value in the low phase holds at the next edge
    while (dev_req_ready[port] !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    dev_req_valid[port] = 1'b0;
  endtask

  task automatic ahb_transfer(bit write, logic [31:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge fabric_clk);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'd2;
    @(negedge fabric_clk);
    hsel      = 1'b0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    hwdata    = data;
    read_data = hrdata;
    if (!write) begin
      check("hrdata", read_data, 32, fabric_cycle);
    end
  endtask

  always @(negedge core_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (dev_cpl_valid[port] === 1'b1) completions++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [31:0] read_data;
    skip_core_reset = $test$plusargs("skip_core_reset");

    // both resets from time 0 at their minimum lengths
    core_rst_n   = skip_core_reset;
    fabric_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n    = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n    = 1'b1;
        fabric_checking = 1'b1;
      end
    join
    $display("four-state: resets released at %0t", $time);

    core_cycles(IDLE_CYCLES);
    $display("four-state: request readies %b after %0d idle cycles", dev_req_ready, IDLE_CYCLES);

    // register reads and a CTRL write
    fork
      begin
        ahb_transfer(1'b0, 32'h000, '0, read_data);
        $display("four-state: ID reads %h", read_data);
        ahb_transfer(1'b0, 32'h004, '0, read_data);
        $display("four-state: CTRL reads %h", read_data);
        ahb_transfer(1'b1, 32'h004, 32'h0000_00F1, read_data);
        ahb_transfer(1'b0, 32'h008, '0, read_data);
        $display("four-state: STATUS reads %h", read_data);
      end
      begin
        // two requests per port, the second on the first's context
        for (int round = 0; round < 2; round++) begin
          fork
            send_request(0, 16'h0100, 48'h0000_1234_5000 + 48'(round), 7'(round));
            send_request(1, 16'h0201, 48'h0000_2234_6000 + 48'(round), 7'(round));
            send_request(2, 16'h0302, 48'h0000_3234_7000 + 48'(round), 7'(round));
            send_request(3, 16'h0403, 48'h0000_4234_8000 + 48'(round), 7'(round));
          join
        end
      end
    join

    core_cycles(TRAFFIC_CYCLES / 2);

    // a page invalidation, then the same contexts again
    begin
      invalidation_t invalidation;
      invalidation        = '0;
      invalidation.kind   = INVAL_PAGE;
      invalidation.domain = 16'h0103;
      invalidation.page   = 48'h0000_1234_5000;
      @(negedge core_clk);
      while (inval_ready !== 1'b1) @(negedge core_clk);
      inval_data  = invalidation;
      inval_valid = 1'b1;
      @(negedge core_clk);
      inval_valid = 1'b0;
    end
    for (int port = 0; port < PORTS; port++) begin
      send_request(port, 16'h0100 + 16'(port * 16'h0101), 48'h0000_1234_5000 + 48'(port), 7'd9);
    end
    core_cycles(TRAFFIC_CYCLES / 2);

    close_run();
  end

  // A run that waits on a ready forever ends here.
  initial begin
    #(2.0 * (CORE_RESET_CYCLES + IDLE_CYCLES + 2 * TRAFFIC_CYCLES));
    $display("four-state: stalled, the sequence did not end in time");
    close_run();
  end

endmodule
