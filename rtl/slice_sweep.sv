// ============================================================================
// slice_sweep.sv : reset sweep and invalidation sequence
// ============================================================================

module slice_sweep
  import edasich_pkg::*;
  import slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // invalidation broadcast
  input  logic             inval_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  invalidation_t    inval_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             inval_done,

  // progress of the pipeline
  input  logic             marker_taken,
  output logic             mark_no_fill,

  // sweep steps offered to the pipeline
  output logic             sweep_valid,
  output slot_kind_t       sweep_kind,
  output logic [SET_W-1:0] sweep_set,
  output walk_key_t        sweep_key,
  input  logic             sweep_taken,

  // reset sweep
  output logic             clear_enable,
  output logic             ready
);

  typedef enum logic [1:0] {
    INVAL_IDLE,
    INVAL_MARKERS,
    INVAL_SWEEP,
    INVAL_FINISH
  } inval_state_t;

  localparam logic [2:0] MARKERS = 3'd4;

  inval_state_t     state;
  logic             request_valid;
  logic [2:0]       kind;
  logic [2:0]       markers;
  logic             markers_seen;
  logic             finish_wait;
  logic             sweeps_rows;
  logic             last_step;

  // --------------------------------------------------------------------------
  // Invalidation input
  // --------------------------------------------------------------------------
  // Only the kind and the IOTLB key are taken from the descriptor.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= inval_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (inval_valid) begin
      kind             <= inval_data.kind;
      sweep_key.domain <= inval_data.domain;
      sweep_key.view   <= inval_data.view;
      sweep_key.page   <= inval_data.page;
    end
  end

  // --------------------------------------------------------------------------
  // Kind decode
  // --------------------------------------------------------------------------
  // Kinds 5 to 7 are not defined and are swept like GLOBAL.
  always_comb begin
    sweeps_rows = 1'b1;
    case (kind)
      INVAL_CONTEXT,
      INVAL_PASID:  begin
        sweep_kind  = SLOT_CLEAR_ALL;
        sweeps_rows = 1'b0;
      end
      INVAL_DOMAIN: sweep_kind = SLOT_CLEAR_DOMAIN;
      INVAL_PAGE:   sweep_kind = SLOT_CLEAR_PAGE;
      default:      sweep_kind = SLOT_CLEAR_ALL;
    endcase
  end

  // --------------------------------------------------------------------------
  // Marker count
  // --------------------------------------------------------------------------
  // One marker arrives from each context output lane, and the fourth one
  // follows every request that the context partition issued before.
  assign markers_seen = (markers == MARKERS) | ((markers == MARKERS - 3'd1) & marker_taken);
  assign mark_no_fill = (state == INVAL_MARKERS) & markers_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      markers <= '0;
    end else if (mark_no_fill) begin
      markers <= '0;
    end else if (marker_taken & (markers != MARKERS)) begin
      markers <= markers + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  assign sweep_valid = (state == INVAL_SWEEP);
  assign last_step   = (sweep_kind == SLOT_CLEAR_PAGE) | (sweep_set == '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= INVAL_IDLE;
      sweep_set   <= '0;
      finish_wait <= 1'b0;
      inval_done  <= 1'b0;
      ready       <= 1'b0;
    end else begin
      inval_done <= 1'b0;

      // reset sweep of every row, one set a cycle
      if (!ready) begin
        sweep_set <= sweep_set + 1'b1;
        if (sweep_set == '1) begin
          ready <= 1'b1;
        end
      end

      case (state)
        INVAL_IDLE: begin
          if (request_valid) begin
            state <= INVAL_MARKERS;
          end
        end
        INVAL_MARKERS: begin
          if (mark_no_fill) begin
            sweep_set   <= (sweep_kind == SLOT_CLEAR_PAGE) ? set_index(sweep_key) : '0;
            finish_wait <= 1'b0;
            state       <= INVAL_FINISH;
            if (sweeps_rows) begin
              state     <= INVAL_SWEEP;
            end
          end
        end
        // the last step writes its row two edges after it is taken
        INVAL_SWEEP: begin
          if (sweep_taken) begin
            sweep_set <= sweep_set + 1'b1;
            if (last_step) begin
              finish_wait <= 1'b1;
              state       <= INVAL_FINISH;
            end
          end
        end
        INVAL_FINISH: begin
          if (!finish_wait) begin
            inval_done <= 1'b1;
            state      <= INVAL_IDLE;
          end
          finish_wait <= 1'b0;
        end
        default: begin
          state <= INVAL_IDLE;
        end
      endcase
    end
  end

  assign clear_enable = rst_n & !ready;

endmodule
