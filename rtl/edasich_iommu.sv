// ============================================================================
// edasich_iommu.sv : IOMMU translation front end, top level
// ============================================================================

module edasich_iommu
  import edasich_pkg::*;
(
  // clocks and resets
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    fabric_clk,
  input  logic                    fabric_rst_n,

  // device ports, south edge
  input  logic                    dev0_req_valid,
  output logic                    dev0_req_ready,
  input  logic [REQ_W-1:0]        dev0_req_data,
  output logic                    dev0_cpl_valid,
  output logic [CPL_W-1:0]        dev0_cpl_data,
  input  logic                    dev1_req_valid,
  output logic                    dev1_req_ready,
  input  logic [REQ_W-1:0]        dev1_req_data,
  output logic                    dev1_cpl_valid,
  output logic [CPL_W-1:0]        dev1_cpl_data,
  input  logic                    dev2_req_valid,
  output logic                    dev2_req_ready,
  input  logic [REQ_W-1:0]        dev2_req_data,
  output logic                    dev2_cpl_valid,
  output logic [CPL_W-1:0]        dev2_cpl_data,
  input  logic                    dev3_req_valid,
  output logic                    dev3_req_ready,
  input  logic [REQ_W-1:0]        dev3_req_data,
  output logic                    dev3_cpl_valid,
  output logic [CPL_W-1:0]        dev3_cpl_data,

  // table fetch, north edge
  output logic                    fetch_req_valid,
  input  logic                    fetch_req_ready,
  output logic [FETCH_REQ_W-1:0]  fetch_req_data,
  input  logic                    fetch_rsp_valid,
  output logic                    fetch_rsp_ready,
  input  logic [FETCH_RSP_W-1:0]  fetch_rsp_data,

  // page walker, north edge
  output logic                    walk_req_valid,
  input  logic                    walk_req_ready,
  output logic [WALK_W-1:0]       walk_req_data,
  input  logic                    walk_rsp_valid,
  output logic                    walk_rsp_ready,
  input  logic [WALK_W-1:0]       walk_rsp_data,

  // invalidations and page requests, east edge
  input  logic                    inval_valid,
  output logic                    inval_ready,
  input  logic [INVAL_W-1:0]      inval_data,
  output logic                    pagereq_valid,
  input  logic                    pagereq_ready,
  output logic [PAGEREQ_W-1:0]    pagereq_data,

  // AHB-Lite register slave on fabric_clk, west edge
  input  logic                    hsel,
  input  logic [31:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              hburst,
  input  logic [3:0]              hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic [31:0]             hrdata,
  output logic                    hresp,

  // scan
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Both synchronized resets are asserted asynchronously, so ANDing them into
  // every valid and ready that leaves a domain stops a transfer in the cycle
  // the reset arrives.
  logic core_reset_n;
  logic south_reset_n;
  logic north_reset_n;
  logic inval_reset_n;
  logic pagereq_reset_n;
  logic fabric_reset_n;

  reset_sync u_core_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_reset_n)
  );

  // Four more copies drive only the gates of the pin valids and readies, one
  // for each group of pins, so that a gate neither waits behind the buffer
  // tree of every flop's synchronous reset nor crosses the die. Synthesis must
  // keep the copies apart, although they are identical. Channels to the
  // partitions are not gated, since a partition's reset is asserted with the
  // top's and clears the receiving side at the same edge.
  reset_sync u_south_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (south_reset_n)
  );

  reset_sync u_north_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (north_reset_n)
  );

  reset_sync u_inval_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (inval_reset_n)
  );

  reset_sync u_pagereq_reset_sync (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (pagereq_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk    (fabric_clk),
    .arst_n (fabric_rst_n),
    .rst_n  (fabric_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Device pins as arrays
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0]            dev_req_valid;
  logic [PORTS-1:0]            dev_req_ready;
  logic [PORTS-1:0][REQ_W-1:0] dev_req_data;
  logic [PORTS-1:0]            dev_cpl_valid;
  logic [PORTS-1:0][CPL_W-1:0] dev_cpl_data;

  assign dev_req_valid = {dev3_req_valid, dev2_req_valid, dev1_req_valid, dev0_req_valid};
  assign dev_req_data  = {dev3_req_data, dev2_req_data, dev1_req_data, dev0_req_data};

  assign dev0_req_ready = dev_req_ready[0];
  assign dev1_req_ready = dev_req_ready[1];
  assign dev2_req_ready = dev_req_ready[2];
  assign dev3_req_ready = dev_req_ready[3];

  assign dev0_cpl_valid = dev_cpl_valid[0];
  assign dev1_cpl_valid = dev_cpl_valid[1];
  assign dev2_cpl_valid = dev_cpl_valid[2];
  assign dev3_cpl_valid = dev_cpl_valid[3];

  assign dev0_cpl_data = dev_cpl_data[0];
  assign dev1_cpl_data = dev_cpl_data[1];
  assign dev2_cpl_data = dev_cpl_data[2];
  assign dev3_cpl_data = dev_cpl_data[3];

  // ---------------------------------------------------------------------------
  // Core control and register crossings
  // ---------------------------------------------------------------------------
  logic       core_ready;
  logic       core_ready_level;
  logic [3:0] port_enable;
  logic       pr_enable;
  logic       ctrl_req;
  logic [4:0] ctrl_data;
  logic       ctrl_ack;
  logic       ctrl_wanted;
  logic       overflow_event;
  logic       overflow_req;
  logic       overflow_ack;
  logic       context_ready;
  logic [SLICES-1:0] slice_ready;

  top_core_control u_core_control (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .ctrl_req         (ctrl_req),
    .ctrl_data        (ctrl_data),
    .ctrl_ack         (ctrl_ack),
    .ctrl_wanted      (ctrl_wanted),
    .overflow_event   (overflow_event),
    .overflow_req     (overflow_req),
    .overflow_ack     (overflow_ack),
    .partition_ready  ({slice_ready, context_ready}),
    .core_ready       (core_ready),
    .core_ready_level (core_ready_level),
    .port_enable      (port_enable),
    .pr_enable        (pr_enable)
  );

  // hburst and hprot are not decoded
  top_ahb_registers u_registers (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_reset_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .ctrl_req         (ctrl_req),
    .ctrl_data        (ctrl_data),
    .ctrl_ack         (ctrl_ack),
    .ctrl_wanted      (ctrl_wanted),
    .overflow_req     (overflow_req),
    .overflow_ack     (overflow_ack),
    .core_ready_level (core_ready_level)
  );

  // ---------------------------------------------------------------------------
  // Port input queues
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0]     port_valid;
  request_t [PORTS-1:0] port_head;
  logic [PORTS-1:0]     port_pop;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    top_port_queue u_port_queue (
      .core_clk     (core_clk),
      .core_rst_n   (core_reset_n),
      .output_rst_n (south_reset_n),
      .scan_en      (scan_en),
      .req_valid    (dev_req_valid[port]),
      .req_ready    (dev_req_ready[port]),
      .req_data     (dev_req_data[port]),
      .port_enable  (port_enable[port]),
      .core_ready   (core_ready),
      .head_valid   (port_valid[port]),
      .head         (port_head[port]),
      .pop          (port_pop[port])
    );
  end

  // ---------------------------------------------------------------------------
  // Port arbiters
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0]          lane_valid;
  lane_request_t [PORTS-1:0] lane_data;
  logic [PORTS-1:0]          lane_credit;
  logic [2:0]                slot_release;
  logic                      replay_valid;
  replay_t                   replay_data;
  logic [PORTS-1:0]          replay_credit;

  top_port_arbiter u_port_arbiter (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .port_valid    (port_valid),
    .port_head     (port_head),
    .port_pop      (port_pop),
    .replay_valid  (replay_valid),
    .replay_data   (replay_data),
    .replay_credit (replay_credit),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_credit   (lane_credit),
    .slot_release  (slot_release)
  );

  // ---------------------------------------------------------------------------
  // Context partition
  // ---------------------------------------------------------------------------
  logic [3:0]            out_valid;
  context_output_t [3:0] out_data;
  logic [15:0]           slice_credit;
  logic                  context_fetch_valid;
  fetch_request_t        context_fetch_data;
  logic                  context_fetch_credit;
  logic                  context_rsp_valid;
  fetch_response_t       context_rsp_data;
  logic                  inval_start;
  invalidation_t         inval_descriptor;
  logic                  context_inval_done;

  context_partition u_context (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[8:5]),
    .scan_out         (scan_out[8:5]),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .lane_credit      (lane_credit),
    .slot_release     (slot_release),
    .replay_valid     (replay_valid),
    .replay_data      (replay_data),
    .replay_credit    (replay_credit),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .slice_credit     (slice_credit),
    .fetch_req_valid  (context_fetch_valid),
    .fetch_req_data   (context_fetch_data),
    .fetch_req_credit (context_fetch_credit),
    .fetch_rsp_valid  (context_rsp_valid),
    .fetch_rsp_data   (context_rsp_data),
    .inval_valid      (inval_start),
    .inval_data       (inval_descriptor),
    .inval_done       (context_inval_done),
    .ready            (context_ready)
  );

  // ---------------------------------------------------------------------------
  // Slice queues
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]           slice_in_valid;
  slice_request_t [SLICES-1:0] slice_in_data;
  logic [SLICES-1:0]           slice_in_credit;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_queue
    logic [3:0] queue_credit;

    top_slice_queue #(
      .SLICE (2'(slice))
    ) u_slice_queue (
      .core_clk     (core_clk),
      .core_rst_n   (core_reset_n),
      .scan_en      (scan_en),
      .out_valid    (out_valid),
      .out_data     (out_data),
      .lane_credit  (queue_credit),
      .in_valid     (slice_in_valid[slice]),
      .in_data      (slice_in_data[slice]),
      .in_credit    (slice_in_credit[slice])
    );

    // credit of sub-queue (lane k, slice s) on bit 4k+s
    for (genvar lane = 0; lane < 4; lane++) begin : g_credit
      assign slice_credit[4*lane+slice] = queue_credit[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // IOTLB slices
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]              slice_cpl_valid;
  slice_completion_t [SLICES-1:0] slice_cpl_data;
  logic [SLICES-1:0][PORTS-1:0]   slice_cpl_credit;
  logic [SLICES-1:0]              slice_walk_valid;
  walk_request_t [SLICES-1:0]     slice_walk_data;
  logic [SLICES-1:0]              slice_walk_credit;
  logic [SLICES-1:0]              slice_rsp_valid;
  walk_response_t                 slice_rsp_data;
  logic [SLICES-1:0]              slice_pagereq_valid;
  page_request_t [SLICES-1:0]     slice_pagereq_data;
  logic [SLICES-1:0]              slice_inval_done;

  iotlb_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[12:9]),
    .scan_out        (scan_out[12:9]),
    .in_valid        (slice_in_valid[0]),
    .in_data         (slice_in_data[0]),
    .in_credit       (slice_in_credit[0]),
    .cpl_valid       (slice_cpl_valid[0]),
    .cpl_data        (slice_cpl_data[0]),
    .cpl_credit      (slice_cpl_credit[0]),
    .walk_req_valid  (slice_walk_valid[0]),
    .walk_req_data   (slice_walk_data[0]),
    .walk_req_credit (slice_walk_credit[0]),
    .walk_rsp_valid  (slice_rsp_valid[0]),
    .walk_rsp_data   (slice_rsp_data),
    .pagereq_valid   (slice_pagereq_valid[0]),
    .pagereq_data    (slice_pagereq_data[0]),
    .inval_valid     (inval_start),
    .inval_data      (inval_descriptor),
    .inval_done      (slice_inval_done[0]),
    .ready           (slice_ready[0])
  );

  iotlb_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16:13]),
    .scan_out        (scan_out[16:13]),
    .in_valid        (slice_in_valid[1]),
    .in_data         (slice_in_data[1]),
    .in_credit       (slice_in_credit[1]),
    .cpl_valid       (slice_cpl_valid[1]),
    .cpl_data        (slice_cpl_data[1]),
    .cpl_credit      (slice_cpl_credit[1]),
    .walk_req_valid  (slice_walk_valid[1]),
    .walk_req_data   (slice_walk_data[1]),
    .walk_req_credit (slice_walk_credit[1]),
    .walk_rsp_valid  (slice_rsp_valid[1]),
    .walk_rsp_data   (slice_rsp_data),
    .pagereq_valid   (slice_pagereq_valid[1]),
    .pagereq_data    (slice_pagereq_data[1]),
    .inval_valid     (inval_start),
    .inval_data      (inval_descriptor),
    .inval_done      (slice_inval_done[1]),
    .ready           (slice_ready[1])
  );

  iotlb_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[20:17]),
    .scan_out        (scan_out[20:17]),
    .in_valid        (slice_in_valid[2]),
    .in_data         (slice_in_data[2]),
    .in_credit       (slice_in_credit[2]),
    .cpl_valid       (slice_cpl_valid[2]),
    .cpl_data        (slice_cpl_data[2]),
    .cpl_credit      (slice_cpl_credit[2]),
    .walk_req_valid  (slice_walk_valid[2]),
    .walk_req_data   (slice_walk_data[2]),
    .walk_req_credit (slice_walk_credit[2]),
    .walk_rsp_valid  (slice_rsp_valid[2]),
    .walk_rsp_data   (slice_rsp_data),
    .pagereq_valid   (slice_pagereq_valid[2]),
    .pagereq_data    (slice_pagereq_data[2]),
    .inval_valid     (inval_start),
    .inval_data      (inval_descriptor),
    .inval_done      (slice_inval_done[2]),
    .ready           (slice_ready[2])
  );

  iotlb_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[24:21]),
    .scan_out        (scan_out[24:21]),
    .in_valid        (slice_in_valid[3]),
    .in_data         (slice_in_data[3]),
    .in_credit       (slice_in_credit[3]),
    .cpl_valid       (slice_cpl_valid[3]),
    .cpl_data        (slice_cpl_data[3]),
    .cpl_credit      (slice_cpl_credit[3]),
    .walk_req_valid  (slice_walk_valid[3]),
    .walk_req_data   (slice_walk_data[3]),
    .walk_req_credit (slice_walk_credit[3]),
    .walk_rsp_valid  (slice_rsp_valid[3]),
    .walk_rsp_data   (slice_rsp_data),
    .pagereq_valid   (slice_pagereq_valid[3]),
    .pagereq_data    (slice_pagereq_data[3]),
    .inval_valid     (inval_start),
    .inval_data      (inval_descriptor),
    .inval_done      (slice_inval_done[3]),
    .ready           (slice_ready[3])
  );

  // ---------------------------------------------------------------------------
  // Completion queues
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0][SLICES-1:0] port_cpl_credit;

  for (genvar port = 0; port < PORTS; port++) begin : g_completion
    top_completion_queue #(
      .PORT (2'(port))
    ) u_completion_queue (
      .core_clk      (core_clk),
      .core_rst_n    (core_reset_n),
      .output_rst_n  (south_reset_n),
      .scan_en       (scan_en),
      .cpl_valid     (slice_cpl_valid),
      .cpl_data      (slice_cpl_data),
      .cpl_credit    (port_cpl_credit[port]),
      .dev_cpl_valid (dev_cpl_valid[port]),
      .dev_cpl_data  (dev_cpl_data[port])
    );

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
      assign slice_cpl_credit[slice][port] = port_cpl_credit[port][slice];
    end
  end

  // ---------------------------------------------------------------------------
  // Page walker
  // ---------------------------------------------------------------------------
  top_walk_arbiter u_walk_arbiter (
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .output_rst_n     (north_reset_n),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .slice_req_valid  (slice_walk_valid),
    .slice_req_data   (slice_walk_data),
    .slice_req_credit (slice_walk_credit),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_data   (slice_rsp_data),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_data    (walk_req_data),
    .walk_rsp_valid   (walk_rsp_valid),
    .walk_rsp_ready   (walk_rsp_ready),
    .walk_rsp_data    (walk_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Table fetch
  // ---------------------------------------------------------------------------
  top_fetch_path u_fetch_path (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .output_rst_n       (north_reset_n),
    .scan_en            (scan_en),
    .core_ready         (core_ready),
    .context_req_valid  (context_fetch_valid),
    .context_req_data   (context_fetch_data),
    .context_req_credit (context_fetch_credit),
    .context_rsp_valid  (context_rsp_valid),
    .context_rsp_data   (context_rsp_data),
    .fetch_req_valid    (fetch_req_valid),
    .fetch_req_ready    (fetch_req_ready),
    .fetch_req_data     (fetch_req_data),
    .fetch_rsp_valid    (fetch_rsp_valid),
    .fetch_rsp_ready    (fetch_rsp_ready),
    .fetch_rsp_data     (fetch_rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Invalidations
  // ---------------------------------------------------------------------------
  top_invalidation u_invalidation (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .output_rst_n (inval_reset_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .inval_valid  (inval_valid),
    .inval_ready  (inval_ready),
    .inval_data   (inval_data),
    .start        (inval_start),
    .descriptor   (inval_descriptor),
    .done         ({slice_inval_done, context_inval_done})
  );

  // ---------------------------------------------------------------------------
  // Page requests
  // ---------------------------------------------------------------------------
  top_pagereq_queue u_pagereq_queue (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .output_rst_n  (pagereq_reset_n),
    .scan_en       (scan_en),
    .pr_enable     (pr_enable),
    .slice_valid   (slice_pagereq_valid),
    .slice_data    (slice_pagereq_data),
    .pagereq_valid (pagereq_valid),
    .pagereq_ready (pagereq_ready),
    .pagereq_data  (pagereq_data),
    .overflow      (overflow_event)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The top's own chains are stitched at scan insertion, so their outputs are
  // tied low here and scan_in[4:0] is left open.
  assign scan_out[4:0] = '0;

endmodule
