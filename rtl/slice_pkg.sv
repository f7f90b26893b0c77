// ============================================================================
// slice_pkg.sv : slot, way and walk-queue formats of the slice
// ============================================================================

package slice_pkg;

  import edasich_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int WAYS         = 4;
  localparam int SET_W        = 8;
  localparam int WALK_ENTRIES = 8;
  localparam int ENTRY_IDX_W  = 3;
  localparam int PLACES       = 16;
  localparam int PLACE_IDX_W  = 4;
  localparam int ROW_W        = 128;

  // --------------------------------------------------------------------------
  // Pipeline slot
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SLOT_LOOKUP,
    SLOT_FAULT,
    SLOT_DRAIN,
    SLOT_FILL,
    SLOT_CLEAR_DOMAIN,
    SLOT_CLEAR_PAGE,
    SLOT_CLEAR_ALL
  } slot_kind_t;

  typedef struct packed {
    logic [PPN_W-1:0]  ppn;
    logic [PERM_W-1:0] perm;
    logic [ATTR_W-1:0] attr;
  } translation_t;

  // a slot carries the whole request, and each stage reads its own fields
  typedef struct packed {
    slot_kind_t         kind;
    logic [SET_W-1:0]   set;
    slice_request_t     request;
    logic               present;
    translation_t       translation;
  } slot_t;

  // slot after compare; present means a lookup hit or a walk found the page
  typedef struct packed {
    slot_kind_t         kind;
    slice_request_t     request;
    logic               present;
    translation_t       translation;
  } result_t;

  // --------------------------------------------------------------------------
  // Tag and data ways (two ways per SRAM row)
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                valid;
    logic [VIEW_W-1:0]   view;
    logic [DOMAIN_W-1:0] domain;
    logic [PAGE_W-11:0]  page;
    logic [5:0]          reserved;
  } tag_way_t;

  typedef struct packed {
    translation_t        translation;
    logic [9:0]          reserved;
  } data_way_t;

  // --------------------------------------------------------------------------
  // Walk queue
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [DOMAIN_W-1:0] domain;
    logic [VIEW_W-1:0]   view;
    logic [PAGE_W-1:0]   page;
  } walk_key_t;

  // one request parked on a walk entry
  typedef struct packed {
    logic [1:0]          port;
    logic [RID_W-1:0]    rid;
    logic [PASID_W-1:0]  pasid;
    logic [ACCESS_W-1:0] access;
    logic [TAG_W-1:0]    tag;
    logic                fpd;
  } waiter_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  // the low two hash bits pick the slice and are used at the top
  function automatic logic [SET_W-1:0] set_index(input walk_key_t key);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] hash;
    /* verilator lint_on UNUSEDSIGNAL */
    hash = iotlb_hash(key.page, key.domain, key.view);
    return hash[9:2];
  endfunction

  function automatic walk_key_t request_key(
    /* verilator lint_off UNUSEDSIGNAL */
    input slice_request_t request
    /* verilator lint_on UNUSEDSIGNAL */
  );
    walk_key_t key;
    key.domain = request.domain;
    key.view   = request.req.view;
    key.page   = request.req.page;
    return key;
  endfunction

  function automatic tag_way_t key_tag(input walk_key_t key);
    tag_way_t tag;
    tag          = '0;
    tag.valid    = 1'b1;
    tag.view     = key.view;
    tag.domain   = key.domain;
    tag.page     = key.page[PAGE_W-1:10];
    return tag;
  endfunction

  // slots that read a row and write it back two edges later
  function automatic logic writes_row(input slot_kind_t kind);
    return (kind == SLOT_FILL) | clears_row(kind);
  endfunction

  function automatic logic clears_row(input slot_kind_t kind);
    return (kind == SLOT_CLEAR_DOMAIN) | (kind == SLOT_CLEAR_PAGE) | (kind == SLOT_CLEAR_ALL);
  endfunction

endpackage
