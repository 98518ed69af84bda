// One bucket: update queue, reorder ring, commit pipeline, counter state and statistics.
module dcs_bucket
  import dcs_pkg::*;
#(
  parameter logic BUCKET = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // UPDATES (partition input register)
  input  logic                    in0_valid,
  input  logic [PUPD_W-1:0]       in0_data,
  input  logic                    in1_valid,
  input  logic [PUPD_W-1:0]       in1_data,
  input  logic [SEQ_W-1:0]        hzn_value,
  output logic                    credit,

  // READS
  input  logic                    rd_valid,       // cycle 3, either bucket
  input  logic [PRDQ_W-1:0]       rd_data,
  output logic                    out_valid,      // cycle 5
  output logic [RDR_W-1:0]        out_data,

  // STATUS
  output logic [SEQ_W-1:0]        bucket_pointer,
  output logic                    bucket_ready,

  // REGISTER OPERATIONS
  input  logic                    op_valid,
  input  logic                    op_write,
  input  logic [INDEX_W-1:0]      op_index,
  input  logic [VALUE_W-1:0]      op_wdata,
  output logic                    op_done,
  output logic [VALUE_W-1:0]      op_rdata,

  // STATISTICS
  output logic [STAT_W-1:0]       stat_commits,
  output logic [STAT_W-1:0]       stat_reads,
  output logic [STAT_W-1:0]       stat_drops,
  output logic [STAT_W-1:0]       stat_queue_stalls,
  output logic [RING_COUNT_W-1:0] stat_ring_hwm
);

  // QUEUE
  logic                 head_valid;
  logic [SEQ_W-1:0]     head_seq;
  logic [OP_W-1:0]      head_op;
  logic [INDEX_W-1:0]   head_index;
  logic [OPERAND_W-1:0] head_operand;
  logic                 queue_stall;
  logic [SEQ_W-1:0]     hzn_bucket;

  dcs_bucket_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in0_valid    (in0_valid),
    .in0_data     (in0_data),
    .in1_valid    (in1_valid),
    .in1_data     (in1_data),
    .hzn_value    (hzn_value),
    .head_valid   (head_valid),
    .head_seq     (head_seq),
    .head_op      (head_op),
    .head_index   (head_index),
    .head_operand (head_operand),
    .credit       (credit),
    .stall        (queue_stall),
    .hzn_bucket   (hzn_bucket)
  );

  // RING
  logic                    clear_done;
  logic                    c1_valid;
  logic [SEQ_W-1:0]        c1_seq;
  logic [OP_W-1:0]         c1_op;
  logic [INDEX_W-1:0]      c1_index;
  logic [OPERAND_W-1:0]    c1_operand;
  logic                    c1_hold;
  logic                    c0_pause;
  logic [SEQ_W-1:0]        ring_pointer;
  logic                    ring_drop;
  logic [RING_COUNT_W-1:0] ring_occupancy;

  dcs_reorder_ring u_ring (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear_done (clear_done),
    .in_valid   (head_valid),
    .in_seq     (head_seq),
    .in_op      (head_op),
    .in_index   (head_index),
    .in_operand (head_operand),
    .hzn_bucket (hzn_bucket),
    .c1_valid   (c1_valid),
    .c1_seq     (c1_seq),
    .c1_op      (c1_op),
    .c1_index   (c1_index),
    .c1_operand (c1_operand),
    .c1_hold    (c1_hold),
    .c0_pause   (c0_pause),
    .pointer    (ring_pointer),
    .drop       (ring_drop),
    .occupancy  (ring_occupancy)
  );

  // COMMIT ENGINE
  logic [INDEX_W-1:0] lookup_index;
  logic               lookup_hit;
  logic [VALUE_W-1:0] lookup_value;
  logic               push;
  logic [INDEX_W-1:0] push_index;
  logic [VALUE_W-1:0] push_value;
  logic               state_read_request;
  logic               state_read_blocked;
  logic [VALUE_W-1:0] bank0_data;
  logic [VALUE_W-1:0] bank1_data;
  logic               state_write;
  logic               commit_retire;

  dcs_commit_engine u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .c1_valid           (c1_valid),
    .c1_seq             (c1_seq),
    .c1_op              (c1_op),
    .c1_index           (c1_index),
    .c1_operand         (c1_operand),
    .ring_pointer       (ring_pointer),
    .c1_hold            (c1_hold),
    .c0_pause           (c0_pause),
    .op_valid           (op_valid),
    .op_write           (op_write),
    .op_index           (op_index),
    .op_wdata           (op_wdata),
    .op_done            (op_done),
    .op_rdata           (op_rdata),
    .lookup_index       (lookup_index),
    .lookup_hit         (lookup_hit),
    .lookup_value       (lookup_value),
    .push               (push),
    .push_index         (push_index),
    .push_value         (push_value),
    .state_read_request (state_read_request),
    .state_read_blocked (state_read_blocked),
    .bank0_data         (bank0_data),
    .bank1_data         (bank1_data),
    .state_write        (state_write),
    .bucket_pointer     (bucket_pointer),
    .commit_retire      (commit_retire)
  );

  // FORWARDING WINDOW
  logic [INDEX_W-1:0] newest_index;
  logic [VALUE_W-1:0] newest_value;
  logic               read_valid;
  logic [INDEX_W-1:0] read_index;
  logic               read_hit;
  logic [VALUE_W-1:0] read_value;

  dcs_forward_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (push),
    .push_index       (push_index),
    .push_value       (push_value),
    .newest_index     (newest_index),
    .newest_value     (newest_value),
    .commit_from_ring (c1_valid),
    .ring_index       (c1_index),
    .operation_index  (op_index),
    .commit_hit       (lookup_hit),
    .commit_value     (lookup_value),
    .read_index       (read_index),
    .read_hit         (read_hit),
    .read_value       (read_value)
  );

  // STATE TABLE
  dcs_state_table u_state (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .commit_request (state_read_request),
    .commit_index   (lookup_index),
    .commit_blocked (state_read_blocked),
    .bank0_data     (bank0_data),
    .bank1_data     (bank1_data),
    .write_enable   (state_write),
    .write_index    (newest_index),
    .write_value    (newest_value),
    .clear_done     (clear_done)
  );

  assign bucket_ready = rst_n & clear_done;

  // READ PORT
  dcs_read_port #(
    .BUCKET (BUCKET)
  ) u_read (
    .clk              (clk),
    .rst_n            (rst_n),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .state_read_valid (read_valid),
    .state_read_index (read_index),
    .lookup_hit       (read_hit),
    .lookup_value     (read_value),
    .bank0_data       (bank0_data),
    .bank1_data       (bank1_data),
    .out_valid        (out_valid),
    .out_data         (out_data)
  );

  // STATISTICS
  dcs_bucket_stats u_stats (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .commit            (commit_retire),
    .read              (out_valid),
    .drop              (ring_drop),
    .queue_stall       (queue_stall),
    .ring_occupancy    (ring_occupancy),
    .stat_commits      (stat_commits),
    .stat_reads        (stat_reads),
    .stat_drops        (stat_drops),
    .stat_queue_stalls (stat_queue_stalls),
    .stat_ring_hwm     (stat_ring_hwm)
  );

endmodule
