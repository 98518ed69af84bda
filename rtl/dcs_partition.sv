// One hardened partition: two buckets behind registered ports on the spine-facing edge.
module dcs_partition
  import dcs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,          // synchronous, from the spine register
  input  logic                        scan_en,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out,

  // UPDATES
  input  logic                        upd0_valid,
  input  logic [PUPD_W-1:0]           upd0_data,      // {operand, op, key[10:2], seq}
  input  logic                        upd1_valid,
  input  logic [PUPD_W-1:0]           upd1_data,
  output logic [1:0]                  upd_credit,     // one pulse per freed queue entry, by bucket
  input  logic [SEQ_W-1:0]            hzn_value,

  // READS
  input  logic                        rdq_valid,
  input  logic [PRDQ_W-1:0]           rdq_data,       // {tag, key[10:2]}
  output logic                        rdr_valid,
  output logic [RDR_W-1:0]            rdr_data,       // {tag, value}

  // COMMITTED POINTER
  output logic [SEQ_W-1:0]            cmt_pointer,
  output logic                        cmt_ready,      // reset over and counters cleared

  // REGISTER BUS
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [REG_ADDR_W-1:0]       reg_addr,       // word address
  input  logic [DATA_W-1:0]           reg_wdata,
  output logic                        reg_ack,
  output logic                        reg_err,
  output logic [DATA_W-1:0]           reg_rdata
);

  // Chains are stitched in the netlist, the RTL only carries the ports.
  logic [PART_SCAN_CHAINS-1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  // PORT REGISTERS
  logic                          part_rst_n;
  logic [1:0]                    in0_valid;
  logic [1:0]                    in1_valid;
  logic [PUPD_W-1:0]             upd0_q;
  logic [PUPD_W-1:0]             upd1_q;
  logic [SEQ_W-1:0]              hzn_q;
  logic                          rd_valid;
  logic [PRDQ_W-1:0]             rd_data;
  logic                          bus_req;
  logic                          bus_write;
  logic [REG_ADDR_W-1:0]         bus_addr;
  logic [DATA_W-1:0]             bus_wdata;
  logic                          bus_ack;
  logic                          bus_err;
  logic [DATA_W-1:0]             bus_rdata;
  logic [1:0]                    credit;
  logic [1:0]                    out_valid;
  logic [1:0][RDR_W-1:0]         out_data;
  logic [1:0][SEQ_W-1:0]         bucket_pointer;
  logic [1:0]                    bucket_ready;

  dcs_part_ingress u_ingress (
    .clk             (clk),
    .pin_rst_n       (rst_n),
    .pin_upd0_valid  (upd0_valid),
    .pin_upd0_data   (upd0_data),
    .pin_upd1_valid  (upd1_valid),
    .pin_upd1_data   (upd1_data),
    .pin_hzn_value   (hzn_value),
    .pin_rdq_valid   (rdq_valid),
    .pin_rdq_data    (rdq_data),
    .pin_reg_req     (reg_req),
    .pin_reg_write   (reg_write),
    .pin_reg_addr    (reg_addr),
    .pin_reg_wdata   (reg_wdata),
    .pin_upd_credit  (upd_credit),
    .pin_rdr_valid   (rdr_valid),
    .pin_rdr_data    (rdr_data),
    .pin_cmt_pointer (cmt_pointer),
    .pin_cmt_ready   (cmt_ready),
    .pin_reg_ack     (reg_ack),
    .pin_reg_err     (reg_err),
    .pin_reg_rdata   (reg_rdata),
    .rst_n           (part_rst_n),
    .in0_valid       (in0_valid),
    .in1_valid       (in1_valid),
    .upd0_data       (upd0_q),
    .upd1_data       (upd1_q),
    .hzn_value       (hzn_q),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .reg_req         (bus_req),
    .reg_write       (bus_write),
    .reg_addr        (bus_addr),
    .reg_wdata       (bus_wdata),
    .credit          (credit),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .bucket_pointer  (bucket_pointer),
    .bucket_ready    (bucket_ready),
    .reg_ack         (bus_ack),
    .reg_err         (bus_err),
    .reg_rdata       (bus_rdata)
  );

  // REGISTERS
  logic [1:0]                    op_valid;
  logic                          op_write;
  logic [INDEX_W-1:0]            op_index;
  logic [VALUE_W-1:0]            op_wdata;
  logic [1:0]                    op_done;
  logic [1:0][VALUE_W-1:0]       op_rdata;
  logic [1:0][STAT_W-1:0]        stat_commits;
  logic [1:0][STAT_W-1:0]        stat_reads;
  logic [1:0][STAT_W-1:0]        stat_drops;
  logic [1:0][STAT_W-1:0]        stat_queue_stalls;
  logic [1:0][RING_COUNT_W-1:0]  stat_ring_hwm;

  dcs_part_regs u_regs (
    .clk               (clk),
    .rst_n             (part_rst_n),
    .scan_en           (scan_en),
    .reg_req           (bus_req),
    .reg_write         (bus_write),
    .reg_addr          (bus_addr),
    .reg_wdata         (bus_wdata),
    .reg_ack           (bus_ack),
    .reg_err           (bus_err),
    .reg_rdata         (bus_rdata),
    .bucket_ready      (bucket_ready),
    .bucket_pointer    (bucket_pointer),
    .stat_commits      (stat_commits),
    .stat_reads        (stat_reads),
    .stat_drops        (stat_drops),
    .stat_queue_stalls (stat_queue_stalls),
    .stat_ring_hwm     (stat_ring_hwm),
    .op_valid          (op_valid),
    .op_write          (op_write),
    .op_index          (op_index),
    .op_wdata          (op_wdata),
    .op_done           (op_done),
    .op_rdata          (op_rdata)
  );

  // BUCKETS
  dcs_bucket #(
    .BUCKET (1'b0)
  ) u_bucket0 (
    .clk               (clk),
    .rst_n             (part_rst_n),
    .scan_en           (scan_en),
    .in0_valid         (in0_valid[0]),
    .in0_data          (upd0_q),
    .in1_valid         (in1_valid[0]),
    .in1_data          (upd1_q),
    .hzn_value         (hzn_q),
    .credit            (credit[0]),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .out_valid         (out_valid[0]),
    .out_data          (out_data[0]),
    .bucket_pointer    (bucket_pointer[0]),
    .bucket_ready      (bucket_ready[0]),
    .op_valid          (op_valid[0]),
    .op_write          (op_write),
    .op_index          (op_index),
    .op_wdata          (op_wdata),
    .op_done           (op_done[0]),
    .op_rdata          (op_rdata[0]),
    .stat_commits      (stat_commits[0]),
    .stat_reads        (stat_reads[0]),
    .stat_drops        (stat_drops[0]),
    .stat_queue_stalls (stat_queue_stalls[0]),
    .stat_ring_hwm     (stat_ring_hwm[0])
  );

  dcs_bucket #(
    .BUCKET (1'b1)
  ) u_bucket1 (
    .clk               (clk),
    .rst_n             (part_rst_n),
    .scan_en           (scan_en),
    .in0_valid         (in0_valid[1]),
    .in0_data          (upd0_q),
    .in1_valid         (in1_valid[1]),
    .in1_data          (upd1_q),
    .hzn_value         (hzn_q),
    .credit            (credit[1]),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .out_valid         (out_valid[1]),
    .out_data          (out_data[1]),
    .bucket_pointer    (bucket_pointer[1]),
    .bucket_ready      (bucket_ready[1]),
    .op_valid          (op_valid[1]),
    .op_write          (op_write),
    .op_index          (op_index),
    .op_wdata          (op_wdata),
    .op_done           (op_done[1]),
    .op_rdata          (op_rdata[1]),
    .stat_commits      (stat_commits[1]),
    .stat_reads        (stat_reads[1]),
    .stat_drops        (stat_drops[1]),
    .stat_queue_stalls (stat_queue_stalls[1]),
    .stat_ring_hwm     (stat_ring_hwm[1])
  );

endmodule
