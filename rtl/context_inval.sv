// ============================================================================
// context_inval.sv : invalidation sequence, SRAM sweeps and ready
// ============================================================================

module context_inval
  import edasich_pkg::*;
  import context_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // invalidation broadcast
  input  logic                  inval_valid,
  // the domain, page and reserved bits concern the slices alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  invalidation_t         inval_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  inval_done,

  // lookups held and the pipeline behind them drained
  output logic                  stop,
  input  logic                  drained,

  // stale marking in the miss table
  output logic                  mark,
  output logic [1:0]            mark_scope,
  output logic [RID_W-1:0]      mark_rid,
  output logic [PASID_W-1:0]    mark_pasid,
  output logic [VIEW_W-1:0]     mark_view,

  // SRAM clears, held off while a fill owns the slot
  input  logic [LANES-1:0]      device_busy,
  input  logic [BANKS-1:0]      pasid_busy,
  output logic                  device_clear,
  output logic [7:0]            device_clear_row,
  output logic [BANKS-1:0]      pasid_clear,
  output logic [7:0]            pasid_clear_row,

  // markers on the output lanes
  output logic                  marker_request,
  output logic [1:0]            marker_lane,
  input  logic                  marker_sent,

  output logic                  ready
);

  typedef enum logic [2:0] {
    STEP_SWEEP   = 3'd0,
    STEP_IDLE    = 3'd1,
    STEP_DRAIN   = 3'd2,
    STEP_MARK    = 3'd3,
    STEP_CLEAR   = 3'd4,
    STEP_MARKERS = 3'd5,
    STEP_DONE    = 3'd6
  } step_t;

  step_t                        step;
  logic                         start;
  logic [2:0]                   kind;
  logic [1:0]                   scope;
  logic [7:0]                   row;
  logic                         any_busy;
  logic                         clear_now;
  // only the bank and row bits of the hash are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]                   pasid_hash_value;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= inval_valid;
    end
  end

  // The descriptor holds still until done, so the pin flops need no enable.
  always_ff @(posedge clk) begin
    kind       <= inval_data.kind;
    mark_rid   <= inval_data.rid;
    mark_pasid <= inval_data.pasid;
    mark_view  <= inval_data.view;
  end

  // kinds 5 to 7 act as a global invalidation
  always_comb begin
    case (kind)
      INVAL_CONTEXT: scope = SCOPE_CONTEXT;
      INVAL_PASID:   scope = SCOPE_PASID;
      INVAL_DOMAIN:  scope = SCOPE_NONE;
      INVAL_PAGE:    scope = SCOPE_NONE;
      default:       scope = SCOPE_ALL;
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  assign any_busy  = (device_busy != '0) || (pasid_busy != '0);
  assign clear_now = (step == STEP_SWEEP || step == STEP_CLEAR) && !any_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_SWEEP;
    end else begin
      case (step)
        STEP_SWEEP: begin
          if (clear_now && row == 8'hFF && ready) begin
            step <= STEP_MARKERS;
          end else if (clear_now && row == 8'hFF) begin
            step <= STEP_IDLE;
          end
        end
        STEP_IDLE: begin
          if (start) begin
            step <= STEP_DRAIN;
          end
        end
        STEP_DRAIN: begin
          if (drained) begin
            step <= STEP_MARK;
          end
        end
        STEP_MARK: begin
          case (scope)
            SCOPE_ALL:  step <= STEP_SWEEP;
            SCOPE_NONE: step <= STEP_MARKERS;
            default:    step <= STEP_CLEAR;
          endcase
        end
        STEP_CLEAR: begin
          if (clear_now) begin
            step <= STEP_MARKERS;
          end
        end
        STEP_MARKERS: begin
          if (marker_sent && marker_lane == 2'd3) begin
            step <= STEP_DONE;
          end
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= '0;
    end else if (step == STEP_SWEEP && clear_now) begin
      row <= row + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_lane <= '0;
    end else if (marker_sent) begin
      marker_lane <= marker_lane + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (step == STEP_SWEEP && clear_now && row == 8'hFF) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_done <= 1'b0;
    end else begin
      inval_done <= (step == STEP_DONE);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign stop           = (step != STEP_IDLE);
  assign mark           = (step == STEP_MARK);
  assign mark_scope     = scope;
  assign marker_request = (step == STEP_MARKERS);

  assign pasid_hash_value = pasid_hash(mark_rid, mark_pasid, mark_view);

  always_comb begin
    device_clear     = 1'b0;
    device_clear_row = row;
    pasid_clear      = '0;
    pasid_clear_row  = row;
    if (step == STEP_SWEEP) begin
      device_clear = clear_now;
      pasid_clear  = {BANKS{clear_now}};
    end else if (step == STEP_CLEAR && scope == SCOPE_CONTEXT) begin
      device_clear     = clear_now;
      device_clear_row = context_index(mark_rid);
    end else if (step == STEP_CLEAR) begin
      pasid_clear_row = pasid_hash_value[9:2];
      for (int b = 0; b < BANKS; b++) begin
        pasid_clear[b] = clear_now && pasid_hash_value[1:0] == 2'(b);
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !start || step == STEP_IDLE);

endmodule
