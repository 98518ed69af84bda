// Reorder ring of one bucket: 128 pending updates by sequence number and the commit pointer search.
module dcs_reorder_ring
  import dcs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear_done,

  // FROM THE QUEUE
  input  logic                    in_valid,
  input  logic [SEQ_W-1:0]        in_seq,
  input  logic [OP_W-1:0]         in_op,
  input  logic [INDEX_W-1:0]      in_index,
  input  logic [OPERAND_W-1:0]    in_operand,
  input  logic [SEQ_W-1:0]        hzn_bucket,

  // C1 TO THE ENGINE
  output logic                    c1_valid,
  output logic [SEQ_W-1:0]        c1_seq,
  output logic [OP_W-1:0]         c1_op,
  output logic [INDEX_W-1:0]      c1_index,
  output logic [OPERAND_W-1:0]    c1_operand,
  input  logic                    c1_hold,
  input  logic                    c0_pause,

  // STATUS
  output logic [SEQ_W-1:0]        pointer,        // commit pointer P
  output logic                    drop,
  output logic [RING_COUNT_W-1:0] occupancy
);

  localparam int BLOCK_W = SEQ_W - SLOT_W;

  // Lowest set bit as a one-hot vector, through a log-depth prefix OR.
  function automatic logic [RING_SLOTS-1:0] first_set(input logic [RING_SLOTS-1:0] bits);
    logic [RING_SLOTS-1:0] seen;
    seen = bits;
    for (int step = 1; step < RING_SLOTS; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return bits & ~(seen << 1);
  endfunction

  function automatic logic [SLOT_W-1:0] encode(input logic [RING_SLOTS-1:0] one_hot);
    logic [SLOT_W-1:0] slot;
    slot = '0;
    for (int i = 0; i < RING_SLOTS; i++) begin
      slot = slot | ({SLOT_W{one_hot[i]}} & SLOT_W'(i));
    end
    return slot;
  endfunction

  logic                    active;
  logic [RING_SLOTS-1:0]   valid;
  logic                    any_valid;
  logic [RING_COUNT_W-1:0] count;
  logic                    launched;   // a slot was launched on the last edge

  // P is kept as base_seq plus base_taken. A launch loads the slot's own seq
  // and sets base_taken, so the search loop carries no incrementer.
  logic [SEQ_W-1:0]      base_seq;
  logic                  base_taken;
  logic                  base_far;   // base_taken, except on the edge after a launch

  assign active = rst_n & clear_done;
  assign pointer = base_seq + SEQ_W'(base_taken);

  // SEARCH MASKS
  // Every valid slot lies in [P, P + 128), so slots at or after P's slot
  // belong to P's block of 128 and the others to the next block. The first
  // valid slot in that order is the candidate whatever the horizon, which
  // keeps the horizon out of the priority encoder. The horizon only decides
  // whether the candidate launches, by block comparison and a thermometer of
  // its low bits, both taken from registers.
  // A launched slot keeps its valid bit until the next edge. It is P's base
  // slot then, so behind leaves it out until base_far is set.
  logic [SLOT_W-1:0]     base_slot;
  logic [BLOCK_W-1:0]    base_block;
  logic [SLOT_W-1:0]     hzn_slot;
  logic [BLOCK_W-1:0]    hzn_block;
  logic [RING_SLOTS-1:0] from_base;
  logic [RING_SLOTS-1:0] behind;
  logic [RING_SLOTS-1:0] below_hzn;

  assign base_slot = base_seq[SLOT_W-1:0];
  assign base_block = base_seq[SEQ_W-1:SLOT_W];
  assign hzn_slot = hzn_bucket[SLOT_W-1:0];
  assign hzn_block = hzn_bucket[SEQ_W-1:SLOT_W];

  always_comb begin
    for (int i = 0; i < RING_SLOTS; i++) begin
      from_base[i] = (SLOT_W'(i) > base_slot) | ((SLOT_W'(i) == base_slot) & !base_taken);
      behind[i] = (SLOT_W'(i) < base_slot) | ((SLOT_W'(i) == base_slot) & base_far);
      below_hzn[i] = SLOT_W'(i) < hzn_slot;
    end
  end

  // FIRST VALID SLOT
  logic [RING_SLOTS-1:0] near;
  logic [RING_SLOTS-1:0] far;
  logic                  near_any;
  logic [RING_SLOTS-1:0] near_first;
  logic [RING_SLOTS-1:0] far_first;
  logic [SLOT_W-1:0]     first_slot;
  logic [SEQ_W-1:0]      first_seq;

  assign near = valid & from_base;
  assign far = valid & behind;
  assign near_any = |near;
  assign near_first = first_set(near);
  assign far_first = first_set(far);
  assign first_slot = near_any ? encode(near_first) : encode(far_first);
  assign first_seq = {near_any ? base_block : base_block + BLOCK_W'(1), first_slot};

  // HORIZON TEST
  // The horizon stays within 1024 of P, so a block distance of 2 to 15 means
  // every slot is below it and 16 to 31 means it is behind P.
  logic [BLOCK_W-1:0] block_gap;
  logic               same_block;
  logic               next_block;
  logic               far_block;
  logic               candidate;
  logic [SEQ_W-1:0]   hzn_gap;
  logic               hzn_above;
  logic               launch;

  assign block_gap = hzn_block - base_block;
  assign same_block = block_gap == BLOCK_W'(0);
  assign next_block = block_gap == BLOCK_W'(1);
  assign far_block = !block_gap[BLOCK_W-1] & (block_gap[BLOCK_W-2:1] != '0);

  assign candidate = (same_block & |(near & below_hzn))
                   | (next_block & (near_any | |(far & below_hzn)))
                   | (far_block & (near_any | |far));

  assign hzn_gap = hzn_bucket - pointer;
  assign hzn_above = (hzn_gap != '0) & !hzn_gap[SEQ_W-1];

  assign launch = candidate & active & !c0_pause & !c1_hold;

  // COMMIT POINTER
  // P loads the horizon in every cycle of reset and of the counter clear.
  // The gate enables of the pointer and C1 groups come from registers, so
  // launch and the search decide in the data, which has the clock tree's
  // insertion delay in hand over a gate enable.
  logic pointer_clk;
  logic pointer_load;

  assign any_valid = |valid;
  assign pointer_load = !active | (!candidate & hzn_above);

  dcs_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (!active | any_valid | hzn_above),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (launch) begin
      base_seq <= first_seq;
      base_taken <= 1'b1;
      base_far <= 1'b0;
    end else if (pointer_load) begin
      base_seq <= hzn_bucket;
      base_taken <= 1'b0;
      base_far <= 1'b0;
    end else begin
      base_far <= base_taken;
    end
  end

  // C1 STAGE
  logic c1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      launched <= 1'b0;
    end else begin
      c1_valid <= launch | (c1_valid & c1_hold);
      launched <= launch;
    end
  end

  dcs_clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    if (launch) begin
      c1_seq <= first_seq;
    end
  end

  // RING WRITE
  // A launched slot drops its valid bit one edge late, so launch, which ends
  // the ring read, window compare and C1 stall path, drives none of the 128
  // valid bits. Until then the slot counts as full. No legal update can meet
  // it, since it would lie 128 past the reported pointer. The set vector
  // leaves out the full-slot test, because setting a set bit changes nothing
  // and the clear wins.
  logic [SLOT_W-1:0]     in_slot;
  logic [SEQ_W-1:0]      in_offset;
  logic                  in_window;
  logic                  accept;
  logic [RING_SLOTS-1:0] set;
  logic [RING_SLOTS-1:0] clear;

  assign in_slot = in_seq[SLOT_W-1:0];
  assign in_offset = in_seq - pointer;
  assign in_window = in_offset < SEQ_W'(RING_SLOTS);
  assign accept = in_valid & in_window & !valid[in_slot];
  assign drop = in_valid & !accept;
  assign set = (in_valid & in_window) ? (RING_SLOTS'(1) << in_slot) : '0;
  assign clear = launched ? (RING_SLOTS'(1) << c1_seq[SLOT_W-1:0]) : '0;

  // VALID BITS
  logic valid_clk;

  dcs_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (in_valid | launched | !active),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!active) begin
      valid <= '0;
    end else begin
      valid <= (valid | set) & ~clear;
    end
  end

  // OCCUPANCY
  // The count follows the valid bits one cycle late, so that the slot check
  // ends at a flop instead of running on through the adder.
  logic accepted;
  logic cleared;
  logic count_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      cleared <= 1'b0;
    end else begin
      accepted <= accept & active;
      cleared <= launched;
    end
  end

  dcs_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (accepted | cleared | !active),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!active) begin
      count <= '0;
    end else begin
      count <= count + RING_COUNT_W'(accepted) - RING_COUNT_W'(cleared);
    end
  end

  assign occupancy = count;

  // RING SRAM
  localparam int ENTRY_W = OP_W + INDEX_W + OPERAND_W;

  logic [VALUE_W-1:0]         read_data;
  logic [VALUE_W-ENTRY_W-1:0] unused_read_bits;     // stored as zero

  dcs_sram_2p_128x64 u_sram (
    .clk          (clk),
    .read_enable  (launch),
    .read_addr    (first_slot),
    .read_data    (read_data),
    .write_enable (accept),
    .write_addr   (in_slot),
    .write_data   (VALUE_W'({in_op, in_index, in_operand}))
  );

  // A held commit keeps its data because the macro output holds while
  // read_enable is low. No legal update reaches its slot meanwhile, since it
  // would lie 128 past the reported pointer.
  assign {c1_op, c1_index, c1_operand} = read_data[ENTRY_W-1:0];
  assign unused_read_bits = read_data[VALUE_W-1:ENTRY_W];

endmodule
