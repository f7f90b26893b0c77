// ============================================================================
// top_core_control.sv : core side of the register crossings, core ready
// ============================================================================

module top_core_control (
  input  logic       core_clk,
  input  logic       core_rst_n,

  // CTRL transfer from the fabric side
  input  logic       ctrl_req,
  input  logic [4:0] ctrl_data,
  output logic       ctrl_ack,
  output logic       ctrl_wanted,

  // overflow events to the fabric side
  input  logic       overflow_event,
  output logic       overflow_req,
  input  logic       overflow_ack,

  // readiness
  input  logic [4:0] partition_ready,
  output logic       core_ready,
  output logic       core_ready_level,

  // core copy of CTRL
  output logic [3:0] port_enable,
  output logic       pr_enable
);

  // ---------------------------------------------------------------------------
  // CTRL receive
  // ---------------------------------------------------------------------------
  // ctrl_data is held by the fabric side from the rise of ctrl_req until the
  // acknowledge returns, so it is sampled without its own synchronizer.
  logic       ctrl_req_sync;
  logic       ctrl_ack_q;
  logic       ctrl_taken_q;
  logic [4:0] ctrl_copy_q;

  sync_2ff u_ctrl_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ctrl_req),
    .q     (ctrl_req_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctrl_ack_q   <= 1'b0;
      ctrl_taken_q <= 1'b0;
      ctrl_copy_q  <= 5'b11111;
    end else if (ctrl_req_sync && !ctrl_ack_q) begin
      ctrl_ack_q   <= 1'b1;
      ctrl_taken_q <= 1'b1;
      ctrl_copy_q  <= ctrl_data;
    end else if (!ctrl_req_sync && ctrl_ack_q) begin
      ctrl_ack_q <= 1'b0;
    end
  end

  assign ctrl_ack    = ctrl_ack_q && core_rst_n;
  assign ctrl_wanted = !ctrl_taken_q;
  assign port_enable = ctrl_copy_q[4:1];
  assign pr_enable   = ctrl_copy_q[0];

  // ---------------------------------------------------------------------------
  // Overflow send
  // ---------------------------------------------------------------------------
  // Events that arrive while a transfer is under way are merged into one
  // further transfer, since the register bit is sticky.
  logic overflow_ack_sync;
  logic overflow_req_q;
  logic overflow_pending_q;
  logic overflow_idle;
  logic overflow_send;

  sync_2ff u_overflow_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_ack),
    .q     (overflow_ack_sync)
  );

  assign overflow_idle = !overflow_req_q && !overflow_ack_sync;
  assign overflow_send = overflow_idle && (overflow_pending_q || overflow_event);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_req_q     <= 1'b0;
      overflow_pending_q <= 1'b0;
    end else begin
      overflow_pending_q <= (overflow_pending_q || overflow_event) && !overflow_send;
      if (overflow_send) begin
        overflow_req_q <= 1'b1;
      end else if (overflow_ack_sync) begin
        overflow_req_q <= 1'b0;
      end
    end
  end

  assign overflow_req = overflow_req_q && core_rst_n;

  // ---------------------------------------------------------------------------
  // Core ready
  // ---------------------------------------------------------------------------
  logic core_ready_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= (&partition_ready) && ctrl_taken_q;
    end
  end

  assign core_ready       = core_ready_q;
  assign core_ready_level = core_ready_q && core_rst_n;

endmodule
