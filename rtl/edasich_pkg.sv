// ============================================================================
// edasich_pkg.sv : shared widths, encodings and channel formats
// ============================================================================

package edasich_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int PORTS        = 4;
  localparam int SLICES       = 4;
  localparam int BANKS        = 4;

  localparam int RID_W        = 16;
  localparam int PASID_W      = 20;
  localparam int VIEW_W       = 3;
  localparam int ACCESS_W     = 2;
  localparam int TAG_W        = 7;
  localparam int PAGE_W       = 48;
  localparam int DOMAIN_W     = 16;
  localparam int ROOT_W       = 40;
  localparam int DIR_W        = 12;
  localparam int PPN_W        = 48;
  localparam int STATUS_W     = 3;
  localparam int PERM_W       = 3;
  localparam int ATTR_W       = 3;
  localparam int EPOCH_W      = 7;

  localparam int REQ_W        = 96;
  localparam int CPL_W        = 80;
  localparam int FETCH_REQ_W  = 64;
  localparam int FETCH_RSP_W  = 128;
  localparam int WALK_W       = 128;
  localparam int INVAL_W      = 128;
  localparam int PAGEREQ_W    = 128;

  // miss-table index field is sized for the largest accepted depth (24)
  localparam int ENTRY_W      = 5;
  localparam int FETCH_ID_W   = ENTRY_W + EPOCH_W;
  localparam int WALK_SLOT_W  = 3;
  localparam int WALK_ID_W    = 2 + WALK_SLOT_W + EPOCH_W;

  localparam int REPLAY_SLOTS = 64;
  localparam int SLOT_CNT_W   = 7;

  // Queue sizes that the sender's credits and the receiver's places share
  // across a partition boundary
  localparam int SLICE_QUEUE_DEPTH = 2;
  localparam int SLICE_INPUT_DEPTH = 4;
  localparam int CPL_QUEUE_DEPTH   = 4;

  localparam int SCAN_CHAINS_PARTITION = 4;
  localparam int SCAN_CHAINS_TOP       = 5;
  localparam int SCAN_CHAINS = SCAN_CHAINS_TOP + 5 * SCAN_CHAINS_PARTITION;

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------
  localparam logic [ACCESS_W-1:0] ACCESS_READ    = 2'd0;
  localparam logic [ACCESS_W-1:0] ACCESS_WRITE   = 2'd1;
  localparam logic [ACCESS_W-1:0] ACCESS_EXECUTE = 2'd2;
  localparam logic [ACCESS_W-1:0] ACCESS_ATOMIC  = 2'd3;

  localparam logic [STATUS_W-1:0] STATUS_OK          = 3'd0;
  localparam logic [STATUS_W-1:0] STATUS_CONTEXT     = 3'd1;
  localparam logic [STATUS_W-1:0] STATUS_PASID       = 3'd2;
  localparam logic [STATUS_W-1:0] STATUS_PAGE        = 3'd3;
  localparam logic [STATUS_W-1:0] STATUS_PERMISSION  = 3'd4;

  // permission bits of a translation
  localparam int PERM_READ    = 0;
  localparam int PERM_WRITE   = 1;
  localparam int PERM_EXECUTE = 2;

  localparam logic FETCH_KIND_CONTEXT = 1'b0;
  localparam logic FETCH_KIND_PASID   = 1'b1;

  localparam logic [1:0] WALK_OK         = 2'd0;
  localparam logic [1:0] WALK_NOT_PRESENT = 2'd1;

  localparam logic [2:0] INVAL_GLOBAL  = 3'd0;
  localparam logic [2:0] INVAL_CONTEXT = 3'd1;
  localparam logic [2:0] INVAL_PASID   = 3'd2;
  localparam logic [2:0] INVAL_DOMAIN  = 3'd3;
  localparam logic [2:0] INVAL_PAGE    = 3'd4;

  // --------------------------------------------------------------------------
  // Device port formats
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [RID_W-1:0]    rid;
    logic [PASID_W-1:0]  pasid;
    logic [VIEW_W-1:0]   view;
    logic [ACCESS_W-1:0] access;
    logic [TAG_W-1:0]    tag;
    logic [PAGE_W-1:0]   page;
  } request_t;

  typedef struct packed {
    logic [RID_W-1:0]    rid;
    logic [TAG_W-1:0]    tag;
    logic [STATUS_W-1:0] status;
    logic [PERM_W-1:0]   perm;
    logic [ATTR_W-1:0]   attr;
    logic [PPN_W-1:0]    ppn;
  } completion_t;

  // --------------------------------------------------------------------------
  // North and east edge formats
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                  kind;
    logic [FETCH_ID_W-1:0] id;
    logic [RID_W-1:0]      rid;
    logic [PASID_W-1:0]    pasid;
    logic [VIEW_W-1:0]     view;
    logic [DIR_W-1:0]      dir;
  } fetch_request_t;

  typedef struct packed {
    logic [FETCH_RSP_W-FETCH_ID_W-3-DIR_W-DOMAIN_W-ROOT_W-1:0] reserved;
    logic                  kind;
    logic [FETCH_ID_W-1:0] id;
    logic                  present;
    logic                  fpd;
    logic [DIR_W-1:0]      dir;
    logic [DOMAIN_W-1:0]   domain;
    logic [ROOT_W-1:0]     root;
  } fetch_response_t;

  typedef struct packed {
    logic [WALK_W-WALK_ID_W-DOMAIN_W-VIEW_W-ROOT_W-PAGE_W-ACCESS_W-1:0] reserved;
    logic [WALK_ID_W-1:0]  id;
    logic [DOMAIN_W-1:0]   domain;
    logic [VIEW_W-1:0]     view;
    logic [ROOT_W-1:0]     root;
    logic [PAGE_W-1:0]     page;
    logic [ACCESS_W-1:0]   access;
  } walk_request_t;

  typedef struct packed {
    logic [WALK_W-WALK_ID_W-2-PERM_W-ATTR_W-PPN_W-1:0] reserved;
    logic [WALK_ID_W-1:0]  id;
    logic [1:0]            status;
    logic [PERM_W-1:0]     perm;
    logic [ATTR_W-1:0]     attr;
    logic [PPN_W-1:0]      ppn;
  } walk_response_t;

  typedef struct packed {
    logic [INVAL_W-3-RID_W-PASID_W-VIEW_W-DOMAIN_W-PAGE_W-1:0] reserved;
    logic [2:0]            kind;
    logic [RID_W-1:0]      rid;
    logic [PASID_W-1:0]    pasid;
    logic [VIEW_W-1:0]     view;
    logic [DOMAIN_W-1:0]   domain;
    logic [PAGE_W-1:0]     page;
  } invalidation_t;

  typedef struct packed {
    logic [PAGEREQ_W-2-RID_W-PASID_W-VIEW_W-ACCESS_W-TAG_W-PAGE_W-STATUS_W-DOMAIN_W-1:0] reserved;
    logic [1:0]            port;
    logic [RID_W-1:0]      rid;
    logic [PASID_W-1:0]    pasid;
    logic [VIEW_W-1:0]     view;
    logic [ACCESS_W-1:0]   access;
    logic [TAG_W-1:0]      tag;
    logic [PAGE_W-1:0]     page;
    logic [STATUS_W-1:0]   status;
    logic [DOMAIN_W-1:0]   domain;
  } page_request_t;

  // --------------------------------------------------------------------------
  // Partition channel formats
  // --------------------------------------------------------------------------

  // top to context partition, one lane per device port
  typedef struct packed {
    request_t            req;
    logic                replay;
    logic                copy_valid;
    logic [ENTRY_W-1:0]  entry;
  } lane_request_t;

  // context partition to top, one replay a cycle
  typedef struct packed {
    logic [1:0]          port;
    request_t            req;
    logic                copy_valid;
    logic [ENTRY_W-1:0]  entry;
  } replay_t;

  // context partition to top (with slice index) and top to slice (without)
  typedef struct packed {
    logic                marker;
    logic [1:0]          port;
    request_t            req;
    logic [STATUS_W-1:0] status;
    logic                fpd;
    logic [DOMAIN_W-1:0] domain;
    logic [ROOT_W-1:0]   root;
  } slice_request_t;

  typedef struct packed {
    logic [1:0]          slice;
    slice_request_t      body;
  } context_output_t;

  // slice to top
  typedef struct packed {
    logic [1:0]          port;
    completion_t         cpl;
  } slice_completion_t;

  // --------------------------------------------------------------------------
  // Index functions
  // --------------------------------------------------------------------------
  function automatic logic [7:0] context_index(input logic [RID_W-1:0] rid);
    return rid[7:0] ^ rid[15:8];
  endfunction

  function automatic logic [9:0] pasid_hash(input logic [RID_W-1:0] rid,
                                            input logic [PASID_W-1:0] pasid,
                                            input logic [VIEW_W-1:0] view);
    logic [38:0] key;
    key = {rid, pasid, view};
    return key[9:0] ^ key[19:10] ^ key[29:20] ^ {1'b0, key[38:30]};
  endfunction

  function automatic logic [9:0] iotlb_hash(input logic [PAGE_W-1:0] page,
                                            input logic [DOMAIN_W-1:0] domain,
                                            input logic [VIEW_W-1:0] view);
    return page[9:0] ^ page[19:10] ^ domain[9:0] ^ {1'b0, domain[15:10], view};
  endfunction

  // --------------------------------------------------------------------------
  // Rotating priority over the slices
  // --------------------------------------------------------------------------

  // First slice with an entry, counting from slice turn
  function automatic logic [1:0] slice_pick(input logic [SLICES-1:0] present,
                                            input logic [1:0]        turn);
    logic [1:0] slice;
    logic [1:0] picked;
    picked = turn;
    for (int step = SLICES - 1; step >= 0; step--) begin
      slice = turn + 2'(step);
      if (present[slice]) begin
        picked = slice;
      end
    end
    return picked;
  endfunction

endpackage
