// Commit pipeline C1 to C3 of one bucket, shared by ring commits and register operations.
module dcs_commit_engine
  import dcs_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // RING (C1)
  input  logic                 c1_valid,
  input  logic [SEQ_W-1:0]     c1_seq,
  input  logic [OP_W-1:0]      c1_op,
  input  logic [INDEX_W-1:0]   c1_index,
  input  logic [OPERAND_W-1:0] c1_operand,
  input  logic [SEQ_W-1:0]     ring_pointer,
  output logic                 c1_hold,
  output logic                 c0_pause,

  // REGISTER OPERATIONS
  input  logic                 op_valid,
  input  logic                 op_write,
  input  logic [INDEX_W-1:0]   op_index,
  input  logic [VALUE_W-1:0]   op_wdata,
  output logic                 op_done,
  output logic [VALUE_W-1:0]   op_rdata,

  // FORWARDING WINDOW
  output logic [INDEX_W-1:0]   lookup_index,       // C1, also the state read index
  input  logic                 lookup_hit,         // C1
  input  logic [VALUE_W-1:0]   lookup_value,       // C2
  output logic                 push,
  output logic [INDEX_W-1:0]   push_index,
  output logic [VALUE_W-1:0]   push_value,

  // STATE TABLE
  output logic                 state_read_request,
  input  logic                 state_read_blocked,
  input  logic [VALUE_W-1:0]   bank0_data,         // C2
  input  logic [VALUE_W-1:0]   bank1_data,
  output logic                 state_write,        // C3, of the newest window entry

  // STATUS
  output logic [SEQ_W-1:0]     bucket_pointer,
  output logic                 commit_retire
);

  // C1 SLOT
  // A register operation takes C1 only when the ring leaves it empty. While the
  // operation waits, c0_pause keeps the ring from launching into C1.
  logic op_issued;
  logic c1_register;
  logic c1_active;
  logic c1_needs_value;
  logic c1_stall;
  logic c1_advance;

  assign c1_register = op_valid && !op_issued && !c1_valid;
  assign c1_active = c1_valid || c1_register;
  assign c1_needs_value = c1_valid || !op_write;
  assign lookup_index = c1_valid ? c1_index : op_index;

  assign state_read_request = c1_active && c1_needs_value && !lookup_hit;
  assign c1_stall = state_read_request && state_read_blocked;
  assign c1_advance = c1_active && !c1_stall;
  assign c1_hold = c1_valid && c1_stall;
  assign c0_pause = op_valid && !op_issued;

  // OPCODE DECODE
  logic c1_sum;
  logic c1_saturate;
  logic c1_min;
  logic c1_max;
  logic c1_cas;

  assign c1_sum = c1_valid && ((c1_op == OP_ADD) || (c1_op == OP_SATADD));
  assign c1_saturate = c1_valid && (c1_op == OP_SATADD);
  assign c1_min = c1_valid && (c1_op == OP_MIN);
  assign c1_max = c1_valid && (c1_op == OP_MAX);
  assign c1_cas = c1_valid && (c1_op == OP_CAS);

  // OPERAND EXTENSION
  // Compare-and-set keeps its new value in the operand register and its compare
  // value, which is always below 2^16, in a register of its own.
  logic [VALUE_W-1:0] c1_value;

  always_comb begin
    c1_value = {{(VALUE_W-OPERAND_W){1'b0}}, c1_operand};
    if (!c1_valid) begin
      c1_value = op_wdata;
    end else if (c1_op == OP_ADD) begin
      c1_value = {{(VALUE_W-OPERAND_W){c1_operand[OPERAND_W-1]}}, c1_operand};
    end else if (c1_op == OP_CAS) begin
      c1_value = {{(VALUE_W-16){1'b0}}, c1_operand[15:0]};
    end
  end

  // C2 REGISTERS
  logic               c2_valid;
  logic               c2_write;
  logic               c2_register;
  logic [SEQ_W-1:0]   c2_seq;
  logic [INDEX_W-1:0] c2_index;
  logic               c2_sum;
  logic               c2_saturate;
  logic               c2_min;
  logic               c2_max;
  logic               c2_cas;
  logic               c2_bank0;        // bypass from state bank 0
  logic               c2_bank1;
  logic [VALUE_W-1:0] c2_value;
  logic [15:0]        c2_compare;
  logic               c2_clk;

  dcs_clock_gate u_c2_gate (
    .clk         (clk),
    .enable      (c1_advance),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_write <= c1_valid || op_write;
    c2_register <= !c1_valid;
    c2_seq <= c1_seq;
    c2_index <= lookup_index;
    c2_sum <= c1_sum;
    c2_saturate <= c1_saturate;
    c2_min <= c1_min;
    c2_max <= c1_max;
    c2_cas <= c1_cas;
    c2_bank0 <= state_read_request && !lookup_index[0];
    c2_bank1 <= state_read_request && lookup_index[0];
    c2_value <= c1_value;
    c2_compare <= c1_operand[31:16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      state_write <= 1'b0;
      op_issued <= 1'b0;
    end else begin
      c2_valid <= c1_advance;
      state_write <= push;
      op_issued <= op_valid && (op_issued || (c1_register && c1_advance));
    end
  end

  // BYPASS SELECT
  logic [VALUE_W-1:0] base;

  assign base = lookup_value | (bank0_data & {VALUE_W{c2_bank0}}) | (bank1_data & {VALUE_W{c2_bank1}});

  // ALU
  logic [VALUE_W-1:0] sum;
  logic               sum_carry;
  logic               less;
  logic               equal;
  logic               take_value;
  logic               take_base;

  assign {sum_carry, sum} = {1'b0, base} + {1'b0, c2_value};
  assign less = (base[VALUE_W-1:OPERAND_W] == '0) && (base[OPERAND_W-1:0] < c2_value[OPERAND_W-1:0]);
  assign equal = (base[VALUE_W-1:16] == '0) && (base[15:0] == c2_compare);

  assign take_value = c2_register || (c2_min && !less) || (c2_max && less) || (c2_cas && equal);
  assign take_base = (c2_min && less) || (c2_max && !less) || (c2_cas && !equal);

  // RESULT SELECT
  assign push = c2_valid && c2_write;
  assign push_index = c2_index;
  assign push_value = (sum & {VALUE_W{c2_sum}}) | {VALUE_W{c2_saturate && sum_carry}} | (c2_value & {VALUE_W{take_value}}) | (base & {VALUE_W{take_base}});

  // RETIREMENT
  assign op_done = c2_valid && c2_register;
  assign op_rdata = base;
  assign commit_retire = c2_valid && !c2_register;

  always_comb begin
    bucket_pointer = ring_pointer;
    if (commit_retire) begin
      bucket_pointer = c2_seq;
    end else if (c1_valid) begin
      bucket_pointer = c1_seq;
    end
  end

endmodule
