// Eight-entry update queue of one bucket and its registered horizon.
module dcs_bucket_queue
  import dcs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // PARTITION INPUT REGISTER
  input  logic                 in0_valid,
  input  logic [PUPD_W-1:0]    in0_data,
  input  logic                 in1_valid,
  input  logic [PUPD_W-1:0]    in1_data,
  input  logic [SEQ_W-1:0]     hzn_value,

  // TO THE RING
  output logic                 head_valid,
  output logic [SEQ_W-1:0]     head_seq,
  output logic [OP_W-1:0]      head_op,
  output logic [INDEX_W-1:0]   head_index,
  output logic [OPERAND_W-1:0] head_operand,

  output logic                 credit,          // one entry left the queue
  output logic                 stall,           // an entry stays in the queue this cycle
  output logic [SEQ_W-1:0]     hzn_bucket
);

  localparam int ENTRY_W = SEQ_W + OP_W + INDEX_W + OPERAND_W;
  localparam int PTR_W = $clog2(QUEUE_DEPTH);
  localparam int GROUP = 4;

  // Serial minimum of up to four values, first of equal values wins.
  function automatic logic [SEQ_W-1:0] group_min(input logic [GROUP-1:0][SEQ_W-1:0] values,
                                              input logic [GROUP-1:0]            present);
    logic [GROUP-1:0] wins;
    logic [SEQ_W-1:0] lowest;
    lowest = '0;
    for (int i = 0; i < GROUP; i++) begin
      wins[i] = present[i];
      for (int j = 0; j < GROUP; j++) begin
        if (j < i) begin
          wins[i] = wins[i] & (!present[j] | seq_below(values[i], values[j]));
        end else if (j > i) begin
          wins[i] = wins[i] & (!present[j] | !seq_below(values[j], values[i]));
        end
      end
      lowest = lowest | ({SEQ_W{wins[i]}} & values[i]);
    end
    return lowest;
  endfunction

  logic [QUEUE_DEPTH-1:0]              entry_valid;
  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [PTR_W-1:0]                    head;
  logic [PTR_W-1:0]                    tail;

  // LANE FIELDS
  logic [ENTRY_W-1:0] in0_entry;
  logic [ENTRY_W-1:0] in1_entry;
  logic [SEQ_W-1:0]   in0_seq;
  logic [SEQ_W-1:0]   in1_seq;

  // The bucket bit ends at the bucket select.
  logic [1:0] unused_fields;

  assign unused_fields = {in1_data[PUPD_PKEY_LSB], in0_data[PUPD_PKEY_LSB]};

  assign in0_seq = in0_data[PUPD_SEQ_LSB +: SEQ_W];
  assign in1_seq = in1_data[PUPD_SEQ_LSB +: SEQ_W];
  assign in0_entry = {in0_seq,
                      in0_data[PUPD_OP_LSB +: OP_W],
                      in0_data[PUPD_PKEY_LSB + 1 +: INDEX_W],
                      in0_data[PUPD_OPERAND_LSB +: OPERAND_W]};
  assign in1_entry = {in1_seq,
                      in1_data[PUPD_OP_LSB +: OP_W],
                      in1_data[PUPD_PKEY_LSB + 1 +: INDEX_W],
                      in1_data[PUPD_OPERAND_LSB +: OPERAND_W]};

  // HEAD
  logic [QUEUE_DEPTH-1:0] head_select;

  assign head_select = QUEUE_DEPTH'(1) << head;
  assign head_valid = entry_valid[head];
  assign {head_seq, head_op, head_index, head_operand} = entry[head];
  assign credit = head_valid;

  // WRITE SLOTS
  // Lane 0 takes the tail, lane 1 the slot after it when both arrive.
  logic [PTR_W-1:0]       in1_slot;
  logic [QUEUE_DEPTH-1:0] write0;
  logic [QUEUE_DEPTH-1:0] write1;

  assign in1_slot = tail + PTR_W'(in0_valid);
  assign write0 = in0_valid ? (QUEUE_DEPTH'(1) << tail) : '0;
  assign write1 = in1_valid ? (QUEUE_DEPTH'(1) << in1_slot) : '0;

  // ENTRY STORAGE
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    dcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (write0[k] | write1[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write1[k] ? in1_entry : in0_entry;
    end

    assign entry[k] = stored;
  end

  // POINTERS AND VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      entry_valid <= (entry_valid & ~(head_valid ? head_select : '0)) | write0 | write1;
      head <= head + PTR_W'(head_valid);
      tail <= tail + PTR_W'(in0_valid) + PTR_W'(in1_valid);
    end
  end

  // BUCKET HORIZON
  // Two stages of all-pairs comparison instead of a compare tree, so the
  // eleven-way serial minimum stays near twenty gate levels.
  logic [QUEUE_DEPTH-1:0]            stays;
  logic [1:0]                        lane_term;
  logic [QUEUE_DEPTH-1:0]            stay_term;
  logic [SEQ_W-1:0]                  lane_min;
  logic [SEQ_W-1:0]                  low_min;
  logic [SEQ_W-1:0]                  high_min;
  logic [QUEUE_DEPTH-1:0][SEQ_W-1:0] entry_seq;

  assign stays = entry_valid & ~head_select;
  assign stall = |stays;

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_seq
    assign entry_seq[k] = entry[k][ENTRY_W-1 -: SEQ_W];
  end

  // In reset the queue terms are dropped, because those updates are being
  // discarded. The bucket horizon is then the received horizon, and the
  // pointer that loads it follows the ordering unit.
  assign lane_term = {in1_valid, in0_valid} & {2{rst_n}};
  assign stay_term = stays & {QUEUE_DEPTH{rst_n}};

  assign lane_min = group_min({SEQ_W'(0), in1_seq, in0_seq, hzn_value}, {1'b0, lane_term, 1'b1});
  assign low_min = group_min(entry_seq[3:0], stay_term[3:0]);
  assign high_min = group_min(entry_seq[7:4], stay_term[7:4]);

  // no reset, the horizon passes through
  always_ff @(posedge clk) begin
    hzn_bucket <= group_min({SEQ_W'(0), high_min, low_min, lane_min}, {1'b0, |stay_term[7:4], |stay_term[3:0], 1'b1});
  end

endmodule
