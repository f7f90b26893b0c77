// ============================================================================
// slice_ways.sv : tag and data SRAMs, compare and row writes
// ============================================================================

module slice_ways
  import edasich_pkg::*;
  import slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // reset sweep
  input  logic             clear_enable,
  input  logic [SET_W-1:0] clear_set,

  // read at issue
  input  logic             read_enable,
  input  logic [SET_W-1:0] read_set,

  // slot in the SRAM read cycle
  input  logic             slot_valid,
  input  slot_t            slot,

  // slot after compare and way select
  output logic             result_valid,
  output result_t          result,
  output logic             write_pending
);

  logic [ROW_W-1:0]     tag_rows  [2];
  logic [ROW_W-1:0]     data_rows [2];
  tag_way_t  [WAYS-1:0] tag_ways;
  data_way_t [WAYS-1:0] data_ways;

  tag_way_t             lookup_tag;
  logic [WAYS-1:0]      way_valid;
  logic [WAYS-1:0]      way_match;
  logic [WAYS-1:0]      domain_match;
  logic                 hit;
  translation_t         hit_translation;

  logic [1:0]           round_robin;
  logic [1:0]           fill_way;
  logic                 fill_victim;
  tag_way_t             fill_tag;
  data_way_t            fill_data;
  logic [ROW_W-1:0]     fill_tag_row;
  logic [ROW_W-1:0]     fill_data_row;
  logic [WAYS-1:0]      cleared;
  tag_way_t  [WAYS-1:0] swept_ways;

  logic                 is_fill;
  logic                 is_clear;
  logic                 is_request;
  logic [3:0]           next_write_enable;

  logic [3:0]           write_enable;
  logic                 write_fill;
  logic [SET_W-1:0]     write_set;
  logic [ROW_W-1:0]     write_rows [2];
  logic [SET_W-1:0]     address;

  // --------------------------------------------------------------------------
  // SRAMs
  // --------------------------------------------------------------------------
  // write enables in the order tag RAM 0, tag RAM 1, data RAM 0, data RAM 1
  assign address = clear_enable ? clear_set : (write_pending ? write_set : read_set);

  sram_256x128 u_tag_ram0 (
    .clk        (clk),
    .enable     (clear_enable | read_enable | write_enable[0]),
    .write      (clear_enable | write_enable[0]),
    .address    (address),
    .write_data (write_rows[0]),
    .read_data  (tag_rows[0])
  );

  sram_256x128 u_tag_ram1 (
    .clk        (clk),
    .enable     (clear_enable | read_enable | write_enable[1]),
    .write      (clear_enable | write_enable[1]),
    .address    (address),
    .write_data (write_fill ? write_rows[0] : write_rows[1]),
    .read_data  (tag_rows[1])
  );

  sram_256x128 u_data_ram0 (
    .clk        (clk),
    .enable     (clear_enable | read_enable | write_enable[2]),
    .write      (clear_enable | write_enable[2]),
    .address    (address),
    .write_data (write_rows[1]),
    .read_data  (data_rows[0])
  );

  sram_256x128 u_data_ram1 (
    .clk        (clk),
    .enable     (clear_enable | read_enable | write_enable[3]),
    .write      (clear_enable | write_enable[3]),
    .address    (address),
    .write_data (write_rows[1]),
    .read_data  (data_rows[1])
  );

  // --------------------------------------------------------------------------
  // Tag compare
  // --------------------------------------------------------------------------
  // ways 0 and 1 are the low and high half of a band 0 row
  assign tag_ways  = {tag_rows[1], tag_rows[0]};
  assign data_ways = {data_rows[1], data_rows[0]};

  assign lookup_tag = key_tag(request_key(slot.request));

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_valid[way]    = tag_ways[way].valid;
      way_match[way]    = tag_ways[way].valid
                        & (tag_ways[way].view == lookup_tag.view)
                        & (tag_ways[way].domain == lookup_tag.domain)
                        & (tag_ways[way].page == lookup_tag.page);
      domain_match[way] = tag_ways[way].valid & (tag_ways[way].domain == slot.request.domain);
    end
  end

  // --------------------------------------------------------------------------
  // Way select
  // --------------------------------------------------------------------------
  assign hit = |way_match;

  always_comb begin
    hit_translation = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_translation |= way_match[way] ? data_ways[way].translation : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Fill way
  // --------------------------------------------------------------------------
  // A fill rewrites the way that already holds its tag, else the lowest
  // invalid way, else the round-robin victim.
  always_comb begin
    fill_way    = round_robin;
    fill_victim = 1'b1;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!way_valid[way]) begin
        fill_way    = 2'(way);
        fill_victim = 1'b0;
      end
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_match[way]) begin
        fill_way    = 2'(way);
        fill_victim = 1'b0;
      end
    end
  end

  assign fill_tag = lookup_tag;

  always_comb begin
    fill_data             = '0;
    fill_data.translation = slot.translation;
  end

  always_comb begin
    if (fill_way[0]) begin
      fill_tag_row  = {fill_tag, tag_ways[{fill_way[1], 1'b0}]};
      fill_data_row = {fill_data, data_ways[{fill_way[1], 1'b0}]};
    end else begin
      fill_tag_row  = {tag_ways[{fill_way[1], 1'b1}], fill_tag};
      fill_data_row = {data_ways[{fill_way[1], 1'b1}], fill_data};
    end
  end

  // --------------------------------------------------------------------------
  // Sweep step
  // --------------------------------------------------------------------------
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      case (slot.kind)
        SLOT_CLEAR_ALL:    cleared[way] = 1'b1;
        SLOT_CLEAR_DOMAIN: cleared[way] = domain_match[way];
        SLOT_CLEAR_PAGE:   cleared[way] = way_match[way];
        default:           cleared[way] = 1'b0;
      endcase
      swept_ways[way] = cleared[way] ? '0 : tag_ways[way];
    end
  end

  // --------------------------------------------------------------------------
  // Row write, two edges after the read
  // --------------------------------------------------------------------------
  assign is_fill    = slot_valid & (slot.kind == SLOT_FILL);
  assign is_clear   = slot_valid & clears_row(slot.kind);
  assign is_request = slot_valid & !is_fill & !is_clear;

  // A sweep step that clears nothing in a band leaves that row unwritten.
  always_comb begin
    next_write_enable = '0;
    if (is_fill) begin
      next_write_enable[{1'b0, fill_way[1]}] = 1'b1;
      next_write_enable[{1'b1, fill_way[1]}] = 1'b1;
    end
    if (is_clear) begin
      next_write_enable[0] = |cleared[1:0];
      next_write_enable[1] = |cleared[3:2];
    end
  end

  // Rows reset to zero, so the reset sweep writes zero from them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable  <= '0;
      write_pending <= 1'b0;
      write_fill    <= 1'b0;
      write_rows[0] <= '0;
      write_rows[1] <= '0;
    end else begin
      write_enable  <= next_write_enable;
      write_pending <= |next_write_enable;
      if (is_fill | is_clear) begin
        write_fill    <= is_fill;
        write_rows[0] <= is_fill ? fill_tag_row : {swept_ways[1], swept_ways[0]};
        write_rows[1] <= is_fill ? fill_data_row : {swept_ways[3], swept_ways[2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_fill | is_clear) begin
      write_set <= slot.set;
    end
  end

  // victim counter moves on only when it is used
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (is_fill & fill_victim) begin
      round_robin <= round_robin + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= is_request;
    end
  end

  always_ff @(posedge clk) begin
    if (is_request) begin
      result.kind        <= slot.kind;
      result.request     <= slot.request;
      result.present     <= (slot.kind == SLOT_LOOKUP) ? hit : slot.present;
      result.translation <= (slot.kind == SLOT_LOOKUP) ? hit_translation : slot.translation;
    end
  end

  // a tag is held by one way of a set at most
  always @(posedge clk) begin
    if (rst_n && slot_valid && ((slot.kind == SLOT_LOOKUP) || (slot.kind == SLOT_FILL))) begin
      assert ((way_match & (way_match - 1'b1)) == '0);
    end
  end

endmodule
