// ============================================================================
// top_invalidation.sv : invalidation capture, broadcast and completion
// ============================================================================

module top_invalidation
  import edasich_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 output_rst_n,
  input  logic                 scan_en,
  input  logic                 core_ready,

  // east edge pins
  input  logic                 inval_valid,
  output logic                 inval_ready,
  input  logic [INVAL_W-1:0]   inval_data,

  // broadcast to the context partition and the slices
  output logic                 start,
  output invalidation_t        descriptor,
  input  logic [4:0]           done
);

  typedef struct packed {
    logic [2:0]          kind;
    logic [RID_W-1:0]    rid;
    logic [PASID_W-1:0]  pasid;
    logic [VIEW_W-1:0]   view;
    logic [DOMAIN_W-1:0] domain;
    logic [PAGE_W-1:0]   page;
  } descriptor_body_t;

  logic          ready_q;
  logic          start_q;
  logic          busy_q;
  logic [4:0]    done_seen_q;
  logic          accept;
  logic          all_done;

  // the reserved bits of the pins are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  invalidation_t pin_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */

  assign inval_ready    = ready_q && output_rst_n;
  assign accept         = inval_valid && inval_ready;
  assign all_done       = &(done_seen_q | done);
  assign pin_descriptor = inval_data;

  // held descriptor, stable until every unit is done
  logic             descriptor_clk;
  descriptor_body_t held_q;

  clock_gate u_descriptor_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    held_q.kind   <= pin_descriptor.kind;
    held_q.rid    <= pin_descriptor.rid;
    held_q.pasid  <= pin_descriptor.pasid;
    held_q.view   <= pin_descriptor.view;
    held_q.domain <= pin_descriptor.domain;
    held_q.page   <= pin_descriptor.page;
  end

  always_comb begin
    descriptor        = '0;
    descriptor.kind   = held_q.kind;
    descriptor.rid    = held_q.rid;
    descriptor.pasid  = held_q.pasid;
    descriptor.view   = held_q.view;
    descriptor.domain = held_q.domain;
    descriptor.page   = held_q.page;
  end

  // start pulse and completion gathering
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_q     <= 1'b0;
      start_q     <= 1'b0;
      busy_q      <= 1'b0;
      done_seen_q <= '0;
    end else begin
      start_q <= accept;
      if (accept) begin
        ready_q     <= 1'b0;
        busy_q      <= 1'b1;
        done_seen_q <= '0;
      end else if (busy_q) begin
        if (all_done) begin
          ready_q     <= 1'b1;
          busy_q      <= 1'b0;
          done_seen_q <= '0;
        end else begin
          done_seen_q <= done_seen_q | done;
        end
      end else begin
        ready_q <= core_ready;
      end
    end
  end

  assign start = start_q;

endmodule
