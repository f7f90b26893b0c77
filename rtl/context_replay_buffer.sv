// ============================================================================
// context_replay_buffer.sv : parked requests in linked lists of 64 slots
// ============================================================================

module context_replay_buffer
  import edasich_pkg::*;
  import context_pkg::*;
#(
  parameter int DEPTH = 20
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // one parked request a cycle
  input  logic                 append,
  input  logic [1:0]           append_list,
  input  logic [ENTRY_W-1:0]   append_entry,
  input  logic [DEPTH-1:0]     append_new,
  input  parked_t              append_data,

  // lists handed to the replay list
  input  logic                 release_entry,
  input  logic [ENTRY_W-1:0]   release_index,
  input  logic                 release_no_entry,
  output logic                 no_entry_empty,

  // replay list head, read one a cycle
  output logic                 replay_empty,
  input  logic                 read,
  output parked_t              read_data
);

  localparam int ROWS = REPLAY_SLOTS;

  logic [SLOT_W-1:0]           next_slot [ROWS];
  logic [SLOT_W-1:0]           list_head [DEPTH];
  logic [SLOT_W-1:0]           list_tail [DEPTH];

  logic [SLOT_W-1:0]           free_head;
  logic [SLOT_W-1:0]           free_next;
  logic [SLOT_W:0]             free_count;
  logic [SLOT_W-1:0]           replay_head;
  logic [SLOT_W-1:0]           replay_tail;
  logic [SLOT_W-1:0]           replay_next;
  logic                        replay_none;
  logic [SLOT_W-1:0]           retry_head;
  logic [SLOT_W-1:0]           retry_tail;
  logic [SLOT_W-1:0]           retry_next;
  logic                        retry_none;
  logic [1:0]                  retry_passed;
  logic [SLOT_W-1:0]           no_entry_head;
  logic [SLOT_W-1:0]           no_entry_tail;

  logic [SLOT_W-1:0]           slot;
  logic                        to_entry;
  logic                        to_no_entry;
  logic                        to_replay;
  logic [SLOT_W-1:0]           entry_tail;
  logic [SLOT_W-1:0]           release_head;
  logic [SLOT_W-1:0]           release_tail;
  logic [SLOT_W-1:0]           segment_tail;
  logic                        read_retry;
  logic                        read_replay;
  logic [SLOT_W-1:0]           read_slot;
  logic                        replay_last;
  logic                        retry_last;
  logic                        replay_drained;
  logic                        retry_drained;

  logic                        link_write;
  logic [SLOT_W-1:0]           link_address;
  logic [SLOT_W-1:0]           link_data;
  logic                        entry_link;
  logic                        no_entry_link;
  logic                        replay_link;
  logic [SLOT_W-1:0]           replay_end;
  logic                        free_write;
  logic [SLOT_W-1:0]           free_data;

  logic [127:0]                row_write;
  // the pad above the parked request is written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]                row_read;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Storage, one write and one read a cycle
  // --------------------------------------------------------------------------
  assign slot        = free_head;
  assign row_write   = 128'(append_data);

  regfile_64x64 u_low (
    .clk           (clk),
    .write         (append),
    .write_address (slot),
    .write_data    (row_write[63:0]),
    .read          (read),
    .read_address  (read_slot),
    .read_data     (row_read[63:0])
  );

  regfile_64x64 u_high (
    .clk           (clk),
    .write         (append),
    .write_address (slot),
    .write_data    (row_write[127:64]),
    .read          (read),
    .read_address  (read_slot),
    .read_data     (row_read[127:64])
  );

  assign read_data = row_read[PARKED_W-1:0];

  // --------------------------------------------------------------------------
  // Next pointers of the list heads
  // --------------------------------------------------------------------------
  always_comb begin
    replay_next = '0;
    retry_next  = '0;
    free_next   = '0;
    for (int i = 0; i < ROWS; i++) begin
      replay_next = replay_next | ({SLOT_W{replay_head == SLOT_W'(i)}} & next_slot[i]);
      retry_next  = retry_next | ({SLOT_W{retry_head == SLOT_W'(i)}} & next_slot[i]);
      free_next   = free_next | ({SLOT_W{free_head == SLOT_W'(i)}} & next_slot[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Read order
  // --------------------------------------------------------------------------

  // Replays of entries go ahead of retries from the no-entry list, because an
  // entry is held until its replays pass and a released no-entry list can be
  // as long as the buffer. A retry that has waited behind three replays goes
  // next, so the retry list is never starved.
  assign replay_empty = replay_none && retry_none;
  assign read_retry   = read && (replay_none || (!retry_none && retry_passed == 2'd3));
  assign read_replay  = read && !read_retry;
  assign read_slot    = (replay_none || (!retry_none && retry_passed == 2'd3)) ? retry_head : replay_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_passed <= '0;
    end else if (read_retry || retry_none) begin
      retry_passed <= '0;
    end else if (read_replay) begin
      retry_passed <= retry_passed + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Segments joining the read lists
  // --------------------------------------------------------------------------
  assign to_entry    = append && append_list == LIST_ENTRY;
  assign to_no_entry = append && append_list == LIST_NO_ENTRY;
  assign to_replay   = append && append_list == LIST_REPLAY;

  always_comb begin
    entry_tail   = '0;
    release_head = '0;
    release_tail = '0;
    for (int e = 0; e < DEPTH; e++) begin
      entry_tail   = entry_tail | ({SLOT_W{append_entry == ENTRY_W'(e)}} & list_tail[e]);
      release_head = release_head | ({SLOT_W{release_index == ENTRY_W'(e)}} & list_head[e]);
      release_tail = release_tail | ({SLOT_W{release_index == ENTRY_W'(e)}} & list_tail[e]);
    end
  end

  // A request merged in the cycle its list is released goes with the list.
  always_comb begin
    segment_tail = release_tail;
    if (to_entry && append_entry == release_index) begin
      segment_tail = slot;
    end
  end

  assign replay_last    = (replay_head == replay_tail);
  assign retry_last     = (retry_head == retry_tail);
  assign replay_drained = replay_none || (read_replay && replay_last);
  assign retry_drained  = retry_none || (read_retry && retry_last);

  // --------------------------------------------------------------------------
  // Replay list
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_none <= 1'b1;
    end else begin
      replay_none <= replay_drained && !release_entry && !to_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (read_replay && !replay_last) begin
      replay_head <= replay_next;
    end else if (replay_drained && release_entry) begin
      replay_head <= release_head;
    end else if (replay_drained && to_replay) begin
      replay_head <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (to_replay) begin
      replay_tail <= slot;
    end else if (release_entry) begin
      replay_tail <= segment_tail;
    end
  end

  // --------------------------------------------------------------------------
  // Retry list
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_none <= 1'b1;
    end else begin
      retry_none <= retry_drained && !release_no_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (read_retry && !retry_last) begin
      retry_head <= retry_next;
    end else if (retry_drained && release_no_entry) begin
      retry_head <= no_entry_head;
    end
  end

  always_ff @(posedge clk) begin
    if (release_no_entry) begin
      retry_tail <= no_entry_tail;
    end
  end

  // --------------------------------------------------------------------------
  // No-entry list
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      no_entry_empty <= 1'b1;
    end else if (to_no_entry) begin
      no_entry_empty <= 1'b0;
    end else if (release_no_entry) begin
      no_entry_empty <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (to_no_entry && (no_entry_empty || release_no_entry)) begin
      no_entry_head <= slot;
    end
  end

  always_ff @(posedge clk) begin
    if (to_no_entry) begin
      no_entry_tail <= slot;
    end
  end

  // --------------------------------------------------------------------------
  // Entry lists
  // --------------------------------------------------------------------------
  for (genvar e = 0; e < DEPTH; e++) begin : g_list
    always_ff @(posedge clk) begin
      if (append && append_list == LIST_NEW && append_new[e]) begin
        list_head[e] <= slot;
      end
    end

    always_ff @(posedge clk) begin
      if ((append && append_list == LIST_NEW && append_new[e]) || (to_entry && append_entry == ENTRY_W'(e))) begin
        list_tail[e] <= slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next pointers, three write ports
  // --------------------------------------------------------------------------

  // link of a released list behind the tail of its read list
  assign link_write   = (release_entry && !replay_drained) || (release_no_entry && !retry_drained);
  assign link_address = release_entry ? replay_tail : retry_tail;
  assign link_data    = release_entry ? release_head : no_entry_head;

  // Link of the appended slot behind the tail of its list. The list is known
  // late, so each tail is decoded first and the list picks among them. A
  // released segment never has its tail moved by a replay-list append.
  assign entry_link    = to_entry;
  assign no_entry_link = to_no_entry && !no_entry_empty && !release_no_entry;
  assign replay_link   = to_replay && (release_entry || !replay_drained);
  assign replay_end    = release_entry ? release_tail : replay_tail;

  // The free list is a stack. A slot freed in the cycle another is taken
  // goes on top of the remainder.
  assign free_write = read;
  assign free_data  = append ? free_next : free_head;

  // Each pointer has its own clock gate, which also opens in reset, so the
  // write ports need no hold multiplexer. No two ports write one pointer in
  // the same cycle, so their data are simply ORed.
  for (genvar i = 0; i < ROWS; i++) begin : g_next
    logic              by_free;
    logic              by_link;
    logic              by_append;
    logic              load;
    logic [SLOT_W-1:0] write_data;
    logic [SLOT_W-1:0] held;

    assign by_free   = free_write && read_slot == SLOT_W'(i);
    assign by_link   = link_write && link_address == SLOT_W'(i);
    assign by_append = (entry_link && entry_tail == SLOT_W'(i))
                    || (no_entry_link && no_entry_tail == SLOT_W'(i))
                    || (replay_link && replay_end == SLOT_W'(i));
    assign load      = by_free || by_link || by_append;

    assign write_data = ({SLOT_W{by_free}} & free_data)
                      | ({SLOT_W{by_link}} & link_data)
                      | ({SLOT_W{by_append}} & slot);

    // The write ports are decoded late in the cycle, so the pointer loads
    // through an enable multiplexer rather than a clock gate.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= SLOT_W'(i + 1);
      end else if (load) begin
        held <= write_data;
      end
    end

    assign next_slot[i] = held;
  end

  // --------------------------------------------------------------------------
  // Free list
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head  <= '0;
      free_count <= (SLOT_W + 1)'(ROWS);
    end else begin
      if (read) begin
        free_head <= read_slot;
      end else if (append) begin
        free_head <= free_next;
      end
      free_count <= free_count + (SLOT_W + 1)'(read) - (SLOT_W + 1)'(append);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !append || free_count != '0);
  assert property (@(posedge clk) disable iff (!rst_n) !read || !replay_empty);
  assert property (@(posedge clk) disable iff (!rst_n) !(release_entry && release_no_entry));
  for (genvar i = 0; i < ROWS; i++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     $onehot0({g_next[i].by_free, g_next[i].by_link, g_next[i].by_append}));
  end

endmodule
