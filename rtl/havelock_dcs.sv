// Havelock-DCS top: lane ingress, horizon, read return, AXI4-Lite and four partitions.
module havelock_dcs
  import dcs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_axi_n,
  input  logic                   div_align,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // UPDATE LANES
  input  logic                   upd0_valid,
  output logic                   upd0_ready,
  input  logic [UPD_W-1:0]       upd0_data,
  input  logic                   upd1_valid,
  output logic                   upd1_ready,
  input  logic [UPD_W-1:0]       upd1_data,

  // READ LANE
  input  logic                   rdq_valid,
  output logic                   rdq_ready,
  input  logic [RDQ_W-1:0]       rdq_data,
  output logic                   rdr_valid,
  output logic [RDR_W-1:0]       rdr_data,

  // ORDERING UNIT
  input  logic [SEQ_W-1:0]       ord_horizon,
  output logic [SEQ_W-1:0]       ord_committed,

  // AXI4-LITE
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [15:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [15:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp
);

endmodule
