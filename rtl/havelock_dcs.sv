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

  // CLOCK AND RESETS
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;

  dcs_clock_divider u_clock_divider (
    .clk       (clk),
    .div_align (div_align),
    .test_mode (test_mode),
    .axi_clk   (axi_clk)
  );

  dcs_reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n_pin  (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (core_rst_n)
  );

  dcs_reset_sync u_axi_reset_sync (
    .clk          (axi_clk),
    .reset_n_pin  (rst_axi_n),
    .test_mode    (test_mode),
    .reset_n_sync (axi_rst_n)
  );

  // PARTITION RESET REGISTERS
  // No reset on these, they carry the reset itself.
  logic [3:0] part_rst_n;

  always_ff @(posedge clk) begin
    part_rst_n <= {4{core_rst_n}};
  end

  // SPINE NETS
  logic                        all_ready;
  logic                        core_ready;
  logic [1:0][3:0]             part_upd_valid;
  logic [1:0][3:0][PUPD_W-1:0] part_upd_data;
  logic [3:0][1:0]             part_upd_credit;
  logic [3:0][SEQ_W-1:0]       part_hzn_value;
  logic [3:0]                  part_rdq_valid;
  logic [3:0][PRDQ_W-1:0]      part_rdq_data;
  logic [3:0]                  part_rdr_valid;
  logic [3:0][RDR_W-1:0]       part_rdr_data;
  logic [3:0][SEQ_W-1:0]       part_cmt_pointer;
  logic [3:0]                  part_cmt_ready;
  logic [3:0]                  part_reg_req;
  logic                        part_reg_write;
  logic [REG_ADDR_W-1:0]       part_reg_addr;
  logic [DATA_W-1:0]           part_reg_wdata;
  logic [3:0]                  part_reg_ack;
  logic [3:0]                  part_reg_err;
  logic [3:0][DATA_W-1:0]      part_reg_rdata;
  logic [1:0][2:0]             pending_valid;
  logic [1:0][2:0][SEQ_W-1:0]  pending_seq;
  logic [1:0]                  drop;
  logic                        drop_lane;
  logic                        drop_reason;
  logic [OP_W-1:0]             drop_op;
  logic [SEQ_W-1:0]            drop_seq;
  logic [TAG_W-1:0]            drop_tag;
  logic [KEY_W-1:0]            drop_key;
  logic [SEQ_W-1:0]            horizon_sampled;
  logic [SEQ_W-1:0]            check_committed;

  // LANES
  dcs_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .all_ready       (all_ready),
    .committed       (check_committed),
    .upd_valid       ({upd1_valid, upd0_valid}),
    .upd_ready       ({upd1_ready, upd0_ready}),
    .upd_data        ({upd1_data, upd0_data}),
    .rdq_valid       (rdq_valid),
    .rdq_ready       (rdq_ready),
    .rdq_data        (rdq_data),
    .part_upd_valid  (part_upd_valid),
    .part_upd_data   (part_upd_data),
    .part_upd_credit (part_upd_credit),
    .part_rdq_valid  (part_rdq_valid),
    .part_rdq_data   (part_rdq_data),
    .pending_valid   (pending_valid),
    .pending_seq     (pending_seq),
    .drop            (drop),
    .drop_lane       (drop_lane),
    .drop_reason     (drop_reason),
    .drop_op         (drop_op),
    .drop_seq        (drop_seq),
    .drop_tag        (drop_tag),
    .drop_key        (drop_key)
  );

  dcs_horizon u_horizon (
    .clk             (clk),
    .ord_horizon     (ord_horizon),
    .pending_valid   (pending_valid),
    .pending_seq     (pending_seq),
    .horizon_sampled (horizon_sampled),
    .part_hzn_value  (part_hzn_value)
  );

  dcs_read_return u_read_return (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .part_rdr_valid (part_rdr_valid),
    .part_rdr_data  (part_rdr_data),
    .rdr_valid      (rdr_valid),
    .rdr_data       (rdr_data)
  );

  dcs_commit_track u_commit_track (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .part_cmt_pointer (part_cmt_pointer),
    .part_cmt_ready   (part_cmt_ready),
    .ord_committed    (ord_committed),
    .check_committed  (check_committed),
    .all_ready        (all_ready),
    .core_ready       (core_ready)
  );

  // REGISTERS
  logic              core_req;
  logic              core_write;
  logic [15:0]       core_addr;
  logic [DATA_W-1:0] core_wdata;
  logic              core_ack;
  logic              core_busy;
  logic [DATA_W-1:0] core_rdata;
  logic [1:0]        core_resp;
  logic              core_in_reset;

  assign core_in_reset = ~core_rst_n;

  dcs_axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .rst_n         (axi_rst_n),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .core_in_reset (core_in_reset),
    .core_ready    (core_ready),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_busy     (core_busy),
    .core_rdata    (core_rdata),
    .core_resp     (core_resp)
  );

  dcs_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .drop           (drop),
    .drop_lane      (drop_lane),
    .drop_reason    (drop_reason),
    .drop_op        (drop_op),
    .drop_seq       (drop_seq),
    .drop_tag       (drop_tag),
    .drop_key       (drop_key),
    .committed      (ord_committed),
    .horizon        (horizon_sampled),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_busy      (core_busy),
    .core_rdata     (core_rdata),
    .core_resp      (core_resp),
    .part_reg_req   (part_reg_req),
    .part_reg_write (part_reg_write),
    .part_reg_addr  (part_reg_addr),
    .part_reg_wdata (part_reg_wdata),
    .part_reg_ack   (part_reg_ack),
    .part_reg_err   (part_reg_err),
    .part_reg_rdata (part_reg_rdata)
  );

  // SCAN
  // The spine chains are stitched after synthesis, so their outputs are tied low here.
  assign scan_out[SPINE_SCAN_CHAINS-1:0] = '0;

  // PARTITIONS
  dcs_partition u_part_nw (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:6]),
    .scan_out    (scan_out[13:6]),
    .upd0_valid  (part_upd_valid[0][0]),
    .upd0_data   (part_upd_data[0][0]),
    .upd1_valid  (part_upd_valid[1][0]),
    .upd1_data   (part_upd_data[1][0]),
    .upd_credit  (part_upd_credit[0]),
    .hzn_value   (part_hzn_value[0]),
    .rdq_valid   (part_rdq_valid[0]),
    .rdq_data    (part_rdq_data[0]),
    .rdr_valid   (part_rdr_valid[0]),
    .rdr_data    (part_rdr_data[0]),
    .cmt_pointer (part_cmt_pointer[0]),
    .cmt_ready   (part_cmt_ready[0]),
    .reg_req     (part_reg_req[0]),
    .reg_write   (part_reg_write),
    .reg_addr    (part_reg_addr),
    .reg_wdata   (part_reg_wdata),
    .reg_ack     (part_reg_ack[0]),
    .reg_err     (part_reg_err[0]),
    .reg_rdata   (part_reg_rdata[0])
  );

  dcs_partition u_part_sw (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[21:14]),
    .scan_out    (scan_out[21:14]),
    .upd0_valid  (part_upd_valid[0][1]),
    .upd0_data   (part_upd_data[0][1]),
    .upd1_valid  (part_upd_valid[1][1]),
    .upd1_data   (part_upd_data[1][1]),
    .upd_credit  (part_upd_credit[1]),
    .hzn_value   (part_hzn_value[1]),
    .rdq_valid   (part_rdq_valid[1]),
    .rdq_data    (part_rdq_data[1]),
    .rdr_valid   (part_rdr_valid[1]),
    .rdr_data    (part_rdr_data[1]),
    .cmt_pointer (part_cmt_pointer[1]),
    .cmt_ready   (part_cmt_ready[1]),
    .reg_req     (part_reg_req[1]),
    .reg_write   (part_reg_write),
    .reg_addr    (part_reg_addr),
    .reg_wdata   (part_reg_wdata),
    .reg_ack     (part_reg_ack[1]),
    .reg_err     (part_reg_err[1]),
    .reg_rdata   (part_reg_rdata[1])
  );

  dcs_partition u_part_ne (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[29:22]),
    .scan_out    (scan_out[29:22]),
    .upd0_valid  (part_upd_valid[0][2]),
    .upd0_data   (part_upd_data[0][2]),
    .upd1_valid  (part_upd_valid[1][2]),
    .upd1_data   (part_upd_data[1][2]),
    .upd_credit  (part_upd_credit[2]),
    .hzn_value   (part_hzn_value[2]),
    .rdq_valid   (part_rdq_valid[2]),
    .rdq_data    (part_rdq_data[2]),
    .rdr_valid   (part_rdr_valid[2]),
    .rdr_data    (part_rdr_data[2]),
    .cmt_pointer (part_cmt_pointer[2]),
    .cmt_ready   (part_cmt_ready[2]),
    .reg_req     (part_reg_req[2]),
    .reg_write   (part_reg_write),
    .reg_addr    (part_reg_addr),
    .reg_wdata   (part_reg_wdata),
    .reg_ack     (part_reg_ack[2]),
    .reg_err     (part_reg_err[2]),
    .reg_rdata   (part_reg_rdata[2])
  );

  dcs_partition u_part_se (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[37:30]),
    .scan_out    (scan_out[37:30]),
    .upd0_valid  (part_upd_valid[0][3]),
    .upd0_data   (part_upd_data[0][3]),
    .upd1_valid  (part_upd_valid[1][3]),
    .upd1_data   (part_upd_data[1][3]),
    .upd_credit  (part_upd_credit[3]),
    .hzn_value   (part_hzn_value[3]),
    .rdq_valid   (part_rdq_valid[3]),
    .rdq_data    (part_rdq_data[3]),
    .rdr_valid   (part_rdr_valid[3]),
    .rdr_data    (part_rdr_data[3]),
    .cmt_pointer (part_cmt_pointer[3]),
    .cmt_ready   (part_cmt_ready[3]),
    .reg_req     (part_reg_req[3]),
    .reg_write   (part_reg_write),
    .reg_addr    (part_reg_addr),
    .reg_wdata   (part_reg_wdata),
    .reg_ack     (part_reg_ack[3]),
    .reg_err     (part_reg_err[3]),
    .reg_rdata   (part_reg_rdata[3])
  );

endmodule
