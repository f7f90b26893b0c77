// ============================================================================
// context_pkg.sv : internal formats of the context partition
// ============================================================================

package context_pkg;

  import edasich_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES           = 4;
  localparam int BANK_QUEUE_SIZE = 8;
  localparam int SUB_QUEUE_SIZE  = 2;    // places of one lane in a bank, a power of two
  localparam int BANK_INDEX_W    = $clog2(BANK_QUEUE_SIZE);
  localparam int BANK_COUNT_W    = BANK_INDEX_W + 1;
  localparam int OUT_QUEUE_SIZE  = 3;
  localparam int PARK_QUEUE_SIZE = 4;
  localparam int SLOT_W          = 6;
  localparam int COUNT_W         = 7;
  localparam int CREDIT_W        = 3;
  localparam int TRANSIT_SIZE    = 3;

  // replays without a miss-table entry carry this index
  localparam logic [ENTRY_W-1:0] NO_ENTRY = '1;

  // lists of the replay buffer
  localparam logic [1:0] LIST_NEW      = 2'd0;
  localparam logic [1:0] LIST_ENTRY    = 2'd1;
  localparam logic [1:0] LIST_NO_ENTRY = 2'd2;
  localparam logic [1:0] LIST_REPLAY   = 2'd3;

  // miss-table entries an invalidation marks stale
  localparam logic [1:0] SCOPE_ALL     = 2'd0;
  localparam logic [1:0] SCOPE_CONTEXT = 2'd1;
  localparam logic [1:0] SCOPE_PASID   = 2'd2;
  localparam logic [1:0] SCOPE_NONE    = 2'd3;

  // --------------------------------------------------------------------------
  // Pipeline items
  // --------------------------------------------------------------------------

  // place in the age order of the requests that found the table full
  typedef struct packed {
    logic                aged;
    logic [SLOT_W-1:0]   place;
  } age_t;

  typedef struct packed {
    logic [1:0]          port;
    request_t            req;
    logic                replay;
    logic                copy_valid;
    logic [ENTRY_W-1:0]  entry;
    age_t                age;
  } lane_item_t;

  // lane request with the age that came back beside it and its bank
  typedef struct packed {
    lane_request_t       request;
    age_t                age;
    logic [1:0]          bank;
  } lane_entry_t;

  // after the device-context lookup, held in the PASID-and-view bank queues
  typedef struct packed {
    lane_item_t          item;
    logic                hit;
    logic                fpd;
    logic [DIR_W-1:0]    dir;
  } device_result_t;

  // After the PASID-and-view lookup. A miss carries dir in root[DIR_W-1:0].
  typedef struct packed {
    logic                miss;
    logic                kind;
    logic [1:0]          slice;
    logic [STATUS_W-1:0] status;
    lane_item_t          item;
    logic                fpd;
    logic [DOMAIN_W-1:0] domain;
    logic [ROOT_W-1:0]   root;
  } output_item_t;

  // park queue and miss-table pipeline
  typedef struct packed {
    logic                kind;
    lane_item_t          item;
    logic                fpd;
    logic [DIR_W-1:0]    dir;
  } miss_item_t;

  // replay-buffer row (the upper bits of the 128-bit row are not written)
  typedef struct packed {
    logic [1:0]          port;
    request_t            req;
    logic [ENTRY_W-1:0]  entry;
    age_t                age;
  } parked_t;

  localparam int PARKED_W = $bits(parked_t);

  // --------------------------------------------------------------------------
  // Miss-table entries
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ENTRY_FREE     = 3'd0,
    ENTRY_RESERVED = 3'd1,
    ENTRY_WAITING  = 3'd2,
    ENTRY_REPLAY   = 3'd3,
    ENTRY_CLOSING  = 3'd4
  } entry_state_t;

  typedef struct packed {
    logic                kind;
    logic [RID_W-1:0]    rid;
    logic [PASID_W-1:0]  pasid;
    logic [VIEW_W-1:0]   view;
  } entry_key_t;

  typedef struct packed {
    logic                present;
    logic                fpd;
    logic [DIR_W-1:0]    dir;
  } device_copy_t;

  typedef struct packed {
    logic                present;
    logic [DOMAIN_W-1:0] domain;
    logic [ROOT_W-1:0]   root;
  } pasid_copy_t;

  // --------------------------------------------------------------------------
  // Cache rows
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                valid;
    logic [RID_W-1:0]    rid;
    logic                fpd;
    logic [DIR_W-1:0]    dir;
    logic [33:0]         zero;
  } device_row_t;

  typedef struct packed {
    logic                valid;
    logic [RID_W-1:0]    rid;
    logic [PASID_W-1:0]  pasid;
    logic [VIEW_W-1:0]   view;
    logic [DOMAIN_W-1:0] domain;
    logic [ROOT_W-1:0]   root;
    logic [31:0]         zero;
  } pasid_row_t;

  // --------------------------------------------------------------------------
  // Priority encoding
  // --------------------------------------------------------------------------

  // Lowest set bit as a one-hot vector. The prefix OR takes five levels
  // instead of a chain of 32.
  function automatic logic [31:0] lowest_one(input logic [31:0] vector);
    logic [31:0] below;
    below = vector << 1;
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  function automatic logic [4:0] one_hot_index(input logic [31:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < 32; i++) begin
      index = index | ({5{one_hot[i]}} & 5'(i));
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Rotating priority
  // --------------------------------------------------------------------------

  // Lanes whose entry goes to the same bank as lane
  function automatic logic [LANES-1:0] same_bank(input logic [LANES-1:0]      valid,
                                                 input logic [LANES-1:0][1:0] bank,
                                                 input int                    lane);
    logic [LANES-1:0] same;
    for (int j = 0; j < LANES; j++) begin
      same[j] = valid[j] && bank[j] == bank[lane];
    end
    return same;
  endfunction

  // Place of a lane among the lanes that want the same resource this cycle,
  // with lane turn first.
  function automatic logic [1:0] lane_rank(input logic [LANES-1:0] same,
                                           input logic [1:0]       lane,
                                           input logic [1:0]       turn);
    logic [1:0] rank;
    logic [1:0] own_order;
    logic [1:0] other_order;
    rank      = '0;
    own_order = lane - turn;
    for (int j = 0; j < LANES; j++) begin
      other_order = 2'(j) - turn;
      if (same[j] && other_order < own_order) begin
        rank = rank + 1'b1;
      end
    end
    return rank;
  endfunction

endpackage
