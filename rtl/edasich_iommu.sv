// ============================================================================
// edasich_iommu.sv : IOMMU translation front end, top level
// ============================================================================

module edasich_iommu
  import edasich_pkg::*;
(
  // clocks and resets
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    fabric_clk,
  input  logic                    fabric_rst_n,

  // device ports, south edge
  input  logic                    dev0_req_valid,
  output logic                    dev0_req_ready,
  input  logic [REQ_W-1:0]        dev0_req_data,
  output logic                    dev0_cpl_valid,
  output logic [CPL_W-1:0]        dev0_cpl_data,
  input  logic                    dev1_req_valid,
  output logic                    dev1_req_ready,
  input  logic [REQ_W-1:0]        dev1_req_data,
  output logic                    dev1_cpl_valid,
  output logic [CPL_W-1:0]        dev1_cpl_data,
  input  logic                    dev2_req_valid,
  output logic                    dev2_req_ready,
  input  logic [REQ_W-1:0]        dev2_req_data,
  output logic                    dev2_cpl_valid,
  output logic [CPL_W-1:0]        dev2_cpl_data,
  input  logic                    dev3_req_valid,
  output logic                    dev3_req_ready,
  input  logic [REQ_W-1:0]        dev3_req_data,
  output logic                    dev3_cpl_valid,
  output logic [CPL_W-1:0]        dev3_cpl_data,

  // table fetch, north edge
  output logic                    fetch_req_valid,
  input  logic                    fetch_req_ready,
  output logic [FETCH_REQ_W-1:0]  fetch_req_data,
  input  logic                    fetch_rsp_valid,
  output logic                    fetch_rsp_ready,
  input  logic [FETCH_RSP_W-1:0]  fetch_rsp_data,

  // page walker, north edge
  output logic                    walk_req_valid,
  input  logic                    walk_req_ready,
  output logic [WALK_W-1:0]       walk_req_data,
  input  logic                    walk_rsp_valid,
  output logic                    walk_rsp_ready,
  input  logic [WALK_W-1:0]       walk_rsp_data,

  // invalidations and page requests, east edge
  input  logic                    inval_valid,
  output logic                    inval_ready,
  input  logic [INVAL_W-1:0]      inval_data,
  output logic                    pagereq_valid,
  input  logic                    pagereq_ready,
  output logic [PAGEREQ_W-1:0]    pagereq_data,

  // AHB-Lite register slave on fabric_clk, west edge
  input  logic                    hsel,
  input  logic [31:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [2:0]              hburst,
  input  logic [3:0]              hprot,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic [31:0]             hrdata,
  output logic                    hresp,

  // scan
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

endmodule
