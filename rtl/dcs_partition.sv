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
  input  logic [PUPD_W-1:0]           upd0_data,      // {tag, operand, op, key[10:2], seq}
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

endmodule
