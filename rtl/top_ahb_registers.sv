// ============================================================================
// top_ahb_registers.sv : AHB-Lite register slave on the fabric clock
// ============================================================================

module top_ahb_registers (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // AHB-Lite slave, of which haddr[11:0], htrans[1] and the register bits of hwdata are decoded
  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // CTRL transfer to the core side
  output logic        ctrl_req,
  output logic [4:0]  ctrl_data,
  input  logic        ctrl_ack,
  input  logic        ctrl_wanted,

  // overflow events from the core side
  input  logic        overflow_req,
  output logic        overflow_ack,

  // core readiness
  input  logic        core_ready_level
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ID_OFFSET     = 12'h000;
  localparam logic [11:0] CTRL_OFFSET   = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;

  localparam logic [31:0] ID_VALUE      = 32'hED5A_0001;
  localparam logic [2:0]  SIZE_WORD     = 3'd2;

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  logic transfer;
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic bad_transfer;
  logic good_read;

  assign transfer     = hsel && hready && htrans[1];
  assign is_id        = (haddr[11:0] == ID_OFFSET);
  assign is_ctrl      = (haddr[11:0] == CTRL_OFFSET);
  assign is_status    = (haddr[11:0] == STATUS_OFFSET);
  assign bad_transfer = transfer && ((hsize != SIZE_WORD) || !(is_id || is_ctrl || is_status));
  assign good_read    = transfer && !bad_transfer && !hwrite;

  logic write_ctrl_q;
  logic write_status_q;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      write_ctrl_q   <= 1'b0;
      write_status_q <= 1'b0;
    end else begin
      write_ctrl_q   <= transfer && !bad_transfer && hwrite && is_ctrl;
      write_status_q <= transfer && !bad_transfer && hwrite && is_status;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  // An error takes two cycles: hresp with hreadyout low, then with it high.
  logic hreadyout_q;
  logic hresp_q;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else begin
      hreadyout_q <= !bad_transfer;
      hresp_q     <= bad_transfer || !hreadyout_q;
    end
  end

  assign hreadyout = hreadyout_q || !fabric_rst_n;
  assign hresp     = hresp_q && fabric_rst_n;

  // ---------------------------------------------------------------------------
  // CTRL
  // ---------------------------------------------------------------------------
  logic       pr_enable_q;
  logic [3:0] port_enable_q;
  logic       pr_enable_next;
  logic [3:0] port_enable_next;

  assign pr_enable_next   = write_ctrl_q ? hwdata[0] : pr_enable_q;
  assign port_enable_next = write_ctrl_q ? hwdata[7:4] : port_enable_q;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      pr_enable_q   <= 1'b1;
      port_enable_q <= 4'hF;
    end else begin
      pr_enable_q   <= pr_enable_next;
      port_enable_q <= port_enable_next;
    end
  end

  // ---------------------------------------------------------------------------
  // CTRL send
  // ---------------------------------------------------------------------------
  // A send is owed after reset, after each CTRL write and while the core side
  // asks for CTRL after a core reset. The value is held for the whole
  // request and acknowledge cycle, and a write during it is sent afterwards.
  logic       ctrl_ack_sync;
  logic       ctrl_wanted_sync;
  logic       ctrl_req_q;
  logic       ctrl_owed_q;
  logic [4:0] ctrl_held_q;
  logic       ctrl_idle;
  logic       ctrl_send;
  logic       ctrl_busy;

  sync_2ff u_ctrl_ack_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (ctrl_ack),
    .q     (ctrl_ack_sync)
  );

  sync_2ff u_ctrl_wanted_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (ctrl_wanted),
    .q     (ctrl_wanted_sync)
  );

  assign ctrl_idle = !ctrl_req_q && !ctrl_ack_sync;
  assign ctrl_send = ctrl_idle && (ctrl_owed_q || ctrl_wanted_sync);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ctrl_req_q  <= 1'b0;
      ctrl_owed_q <= 1'b1;
    end else begin
      ctrl_owed_q <= (ctrl_owed_q && !ctrl_send) || write_ctrl_q;
      if (ctrl_send) begin
        ctrl_req_q <= 1'b1;
      end else if (ctrl_ack_sync) begin
        ctrl_req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (ctrl_send) begin
      ctrl_held_q <= {port_enable_q, pr_enable_q};
    end
  end

  assign ctrl_req  = ctrl_req_q && fabric_rst_n;
  assign ctrl_data = ctrl_held_q;

  assign ctrl_busy = ctrl_owed_q || write_ctrl_q || ctrl_req_q || ctrl_ack_sync || ctrl_wanted_sync;

  // ---------------------------------------------------------------------------
  // Overflow receive and STATUS
  // ---------------------------------------------------------------------------
  logic overflow_req_sync;
  logic overflow_ack_q;
  logic overflow_set;
  logic pr_overflow_q;
  logic pr_overflow_next;
  logic core_ready_sync;

  sync_2ff u_overflow_req_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (overflow_req),
    .q     (overflow_req_sync)
  );

  sync_2ff u_core_ready_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (core_ready_level),
    .q     (core_ready_sync)
  );

  assign overflow_set = overflow_req_sync && !overflow_ack_q;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      overflow_ack_q <= 1'b0;
    end else if (overflow_set) begin
      overflow_ack_q <= 1'b1;
    end else if (!overflow_req_sync) begin
      overflow_ack_q <= 1'b0;
    end
  end

  assign overflow_ack = overflow_ack_q && fabric_rst_n;

  // an event in the cycle of a write-1-to-clear wins
  assign pr_overflow_next = overflow_set || (pr_overflow_q && !(write_status_q && hwdata[0]));

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      pr_overflow_q <= 1'b0;
    end else begin
      pr_overflow_q <= pr_overflow_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // Read data is registered at the end of the address phase from the values
  // that the register will hold, so a read right after a write sees it.
  logic [31:0] hrdata_q;
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_id) begin
      read_value = ID_VALUE;
    end
    if (is_ctrl) begin
      read_value[0]   = pr_enable_next;
      read_value[7:4] = port_enable_next;
    end
    if (is_status) begin
      read_value[0] = pr_overflow_next;
      read_value[1] = core_ready_sync;
      read_value[2] = ctrl_busy;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      hrdata_q <= '0;
    end else if (good_read) begin
      hrdata_q <= read_value;
    end else begin
      hrdata_q <= '0;
    end
  end

  assign hrdata = hrdata_q;

endmodule
