// Register bus slave of a partition: bucket statistics and indirect counter access.
module dcs_part_regs
  import dcs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // REGISTER BUS, FROM THE INPUT REGISTERS
  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [REG_ADDR_W-1:0]             reg_addr,
  input  logic [DATA_W-1:0]                 reg_wdata,
  output logic                              reg_ack,
  output logic                              reg_err,
  output logic [DATA_W-1:0]                 reg_rdata,

  // BUCKET STATUS
  input  logic [1:0]                        bucket_ready,
  input  logic [1:0][SEQ_W-1:0]             bucket_pointer,
  input  logic [1:0][STAT_W-1:0]            stat_commits,
  input  logic [1:0][STAT_W-1:0]            stat_reads,
  input  logic [1:0][STAT_W-1:0]            stat_drops,
  input  logic [1:0][STAT_W-1:0]            stat_queue_stalls,
  input  logic [1:0][RING_COUNT_W-1:0]      stat_ring_hwm,

  // COUNTER OPERATIONS
  output logic [1:0]                        op_valid,
  output logic                              op_write,
  output logic [INDEX_W-1:0]                op_index,
  output logic [VALUE_W-1:0]                op_wdata,
  input  logic [1:0]                        op_done,
  input  logic [1:0][VALUE_W-1:0]           op_rdata
);

  localparam int STAT_SEL_W = 6;

  logic [INDEX_W:0]   cnt_index;          // bucket, counter index
  logic [DATA_W-1:0]  cnt_data_lo;
  logic [DATA_W-1:0]  cnt_data_hi;
  logic               pending;
  logic               pending_write;

  // ADDRESS DECODE
  logic                  stat_space;
  logic                  stat_bucket;
  logic [STAT_SEL_W-1:0] stat_select;
  logic                  write_index;
  logic                  write_lo;
  logic                  write_hi;
  logic                  write_command;
  logic                  command_valid;

  assign stat_space = reg_addr < 2 * REG_BUCKET_STRIDE;
  assign stat_bucket = reg_addr[STAT_SEL_W];
  assign stat_select = reg_addr[STAT_SEL_W-1:0];

  assign write_index = reg_req & reg_write & (reg_addr == REG_CNT_INDEX);
  assign write_lo = reg_req & reg_write & (reg_addr == REG_CNT_DATA_LO);
  assign write_hi = reg_req & reg_write & (reg_addr == REG_CNT_DATA_HI);
  assign write_command = reg_req & reg_write & (reg_addr == REG_CNT_COMMAND);
  assign command_valid = (reg_wdata == CNT_CMD_READ) | (reg_wdata == CNT_CMD_WRITE);

  // COUNTER OPERATION
  logic bucket;
  logic done;
  logic read_done;
  logic [VALUE_W-1:0] read_value;
  logic command_start;
  logic command_clk;

  assign bucket = cnt_index[INDEX_W];
  assign done = pending & op_done[bucket];
  assign read_done = done & !pending_write;
  assign read_value = bucket ? op_rdata[1] : op_rdata[0];
  assign command_start = write_command & command_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= command_start | (pending & !done);
    end
  end

  dcs_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
    end else begin
      pending_write <= reg_wdata == CNT_CMD_WRITE;
    end
  end

  // Operations wait for the bucket's counter clear, which a core reset restarts.
  assign op_valid[0] = pending & !bucket & bucket_ready[0];
  assign op_valid[1] = pending & bucket & bucket_ready[1];
  assign op_write = pending_write;
  assign op_index = cnt_index[INDEX_W-1:0];
  assign op_wdata = {cnt_data_hi, cnt_data_lo};

  // COUNTER ACCESS REGISTERS
  logic index_clk;
  logic lo_clk;
  logic hi_clk;

  dcs_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (write_index | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  dcs_clock_gate u_lo_gate (
    .clk         (clk),
    .enable      (write_lo | read_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lo_clk)
  );

  dcs_clock_gate u_hi_gate (
    .clk         (clk),
    .enable      (write_hi | read_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hi_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      cnt_index <= '0;
    end else begin
      cnt_index <= reg_wdata[INDEX_W:0];
    end
  end

  always_ff @(posedge lo_clk) begin
    if (!rst_n) begin
      cnt_data_lo <= '0;
    end else if (read_done) begin
      cnt_data_lo <= read_value[DATA_W-1:0];
    end else begin
      cnt_data_lo <= reg_wdata;
    end
  end

  always_ff @(posedge hi_clk) begin
    if (!rst_n) begin
      cnt_data_hi <= '0;
    end else if (read_done) begin
      cnt_data_hi <= read_value[VALUE_W-1:DATA_W];
    end else begin
      cnt_data_hi <= reg_wdata;
    end
  end

  // READ DATA
  logic [DATA_W-1:0] stat_value;

  always_comb begin
    case (stat_select)
      REG_COMMITS[STAT_SEL_W-1:0]:      stat_value = stat_commits[stat_bucket];
      REG_READS[STAT_SEL_W-1:0]:        stat_value = stat_reads[stat_bucket];
      REG_DROPS[STAT_SEL_W-1:0]:        stat_value = stat_drops[stat_bucket];
      REG_QUEUE_STALLS[STAT_SEL_W-1:0]: stat_value = stat_queue_stalls[stat_bucket];
      REG_RING_HWM[STAT_SEL_W-1:0]:     stat_value = DATA_W'(stat_ring_hwm[stat_bucket]);
      REG_POINTER[STAT_SEL_W-1:0]:      stat_value = DATA_W'(bucket_pointer[stat_bucket]);
      default:                          stat_value = '0;
    endcase
  end

  always_comb begin
    reg_rdata = '0;
    if (reg_req & !reg_write) begin
      if (stat_space) begin
        reg_rdata = stat_value;
      end else if (reg_addr == REG_CNT_INDEX) begin
        reg_rdata = DATA_W'(cnt_index);
      end else if (reg_addr == REG_CNT_DATA_LO) begin
        reg_rdata = cnt_data_lo;
      end else if (reg_addr == REG_CNT_DATA_HI) begin
        reg_rdata = cnt_data_hi;
      end
    end
  end

  // RESPONSE
  // A valid counter command is answered when its operation leaves the
  // pipeline, every other access in the cycle after the request.
  assign reg_ack = (reg_req & !command_start) | done;
  assign reg_err = write_command & !command_valid;

endmodule
