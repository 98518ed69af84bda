// Port registers of a partition and the bucket select of its lanes.
module dcs_part_ingress
  import dcs_pkg::*;
(
  input  logic                         clk,

  // PINS IN
  input  logic                         pin_rst_n,
  input  logic                         pin_upd0_valid,
  input  logic [PUPD_W-1:0]            pin_upd0_data,
  input  logic                         pin_upd1_valid,
  input  logic [PUPD_W-1:0]            pin_upd1_data,
  input  logic [SEQ_W-1:0]             pin_hzn_value,
  input  logic                         pin_rdq_valid,
  input  logic [PRDQ_W-1:0]            pin_rdq_data,
  input  logic                         pin_reg_req,
  input  logic                         pin_reg_write,
  input  logic [REG_ADDR_W-1:0]        pin_reg_addr,
  input  logic [DATA_W-1:0]            pin_reg_wdata,

  // PINS OUT
  output logic [1:0]                   pin_upd_credit,
  output logic                         pin_rdr_valid,
  output logic [RDR_W-1:0]             pin_rdr_data,
  output logic [SEQ_W-1:0]             pin_cmt_pointer,
  output logic                         pin_cmt_ready,
  output logic                         pin_reg_ack,
  output logic                         pin_reg_err,
  output logic [DATA_W-1:0]            pin_reg_rdata,

  // TO THE BUCKETS AND REGISTERS
  output logic                         rst_n,
  output logic [1:0]                   in0_valid,
  output logic [1:0]                   in1_valid,
  output logic [PUPD_W-1:0]            upd0_data,
  output logic [PUPD_W-1:0]            upd1_data,
  output logic [SEQ_W-1:0]             hzn_value,
  output logic                         rd_valid,       // the read port picks its bucket
  output logic [PRDQ_W-1:0]            rd_data,
  output logic                         reg_req,
  output logic                         reg_write,
  output logic [REG_ADDR_W-1:0]        reg_addr,
  output logic [DATA_W-1:0]            reg_wdata,

  // FROM THE BUCKETS AND REGISTERS
  input  logic [1:0]                   credit,
  input  logic [1:0]                   out_valid,
  input  logic [1:0][RDR_W-1:0]        out_data,
  input  logic [1:0][SEQ_W-1:0]        bucket_pointer,
  input  logic [1:0]                   bucket_ready,
  input  logic                         reg_ack,
  input  logic                         reg_err,
  input  logic [DATA_W-1:0]            reg_rdata
);

  // INPUT REGISTERS
  logic upd0_valid;
  logic upd1_valid;

  always_ff @(posedge clk) begin
    rst_n <= pin_rst_n;
    upd0_valid <= pin_upd0_valid;
    upd0_data <= pin_upd0_data;
    upd1_valid <= pin_upd1_valid;
    upd1_data <= pin_upd1_data;
    hzn_value <= pin_hzn_value;
    rd_valid <= pin_rdq_valid;
    rd_data <= pin_rdq_data;
    reg_req <= pin_reg_req;
    reg_write <= pin_reg_write;
    reg_addr <= pin_reg_addr;
    reg_wdata <= pin_reg_wdata;
  end

  // BUCKET SELECT
  logic upd0_bucket;
  logic upd1_bucket;

  assign upd0_bucket = upd0_data[PUPD_PKEY_LSB];
  assign upd1_bucket = upd1_data[PUPD_PKEY_LSB];

  assign in0_valid = {upd0_valid & upd0_bucket, upd0_valid & !upd0_bucket};
  assign in1_valid = {upd1_valid & upd1_bucket, upd1_valid & !upd1_bucket};

  // OUTPUT REGISTERS
  // The data registers load every cycle. Only one bucket returns a read in a
  // cycle, so the read data is an OR of the two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_upd_credit <= '0;
      pin_rdr_valid <= 1'b0;
      pin_cmt_ready <= 1'b0;
    end else begin
      pin_upd_credit <= credit;
      pin_rdr_valid <= |out_valid;
      pin_cmt_ready <= &bucket_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_rdr_data <= ({RDR_W{out_valid[0]}} & out_data[0]) | ({RDR_W{out_valid[1]}} & out_data[1]);
    pin_cmt_pointer <= seq_min(bucket_pointer[0], bucket_pointer[1]);
    pin_reg_ack <= reg_ack;
    pin_reg_err <= reg_err;
    pin_reg_rdata <= reg_rdata;
  end

endmodule
