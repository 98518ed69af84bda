// Horizon broadcast: the ordering unit's horizon held below every legal update still at the top.
module dcs_horizon
  import dcs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [SEQ_W-1:0]           ord_horizon,
  input  logic [1:0][2:0]            pending_valid,
  input  logic [1:0][2:0][SEQ_W-1:0] pending_seq,
  output logic [SEQ_W-1:0]           horizon_sampled,
  output logic [3:0][SEQ_W-1:0]      part_hzn_value
);

  // Serial minimum of two terms, either of which may be absent
  function automatic logic [SEQ_W:0] lower_term(
    input logic             a_valid,
    input logic [SEQ_W-1:0] a,
    input logic             b_valid,
    input logic [SEQ_W-1:0] b
  );
    if (!b_valid) begin
      return {a_valid, a};
    end
    if (!a_valid) begin
      return {1'b1, b};
    end
    return {1'b1, seq_min(a, b)};
  endfunction

  // PIN REGISTER
  always_ff @(posedge clk) begin
    horizon_sampled <= ord_horizon;
  end

  // MINIMUM TREE
  logic [1:0][2:0] term_valid;
  logic [SEQ_W:0]  level1_a;
  logic [SEQ_W:0]  level1_b;
  logic [SEQ_W:0]  level1_c;
  logic [SEQ_W:0]  level2_a;
  logic [SEQ_W:0]  level2_b;
  logic [SEQ_W:0]  level3;

  // Terms are masked in reset so that the horizon passes through unchanged while nothing is in flight.
  assign term_valid = pending_valid & {6{rst_n}};

  assign level1_a = lower_term(1'b1, horizon_sampled, term_valid[0][1], pending_seq[0][1]);
  assign level1_b = lower_term(term_valid[0][2], pending_seq[0][2], term_valid[1][1], pending_seq[1][1]);
  assign level1_c = lower_term(term_valid[1][2], pending_seq[1][2], term_valid[0][0], pending_seq[0][0]);
  assign level2_a = lower_term(level1_a[SEQ_W], level1_a[SEQ_W-1:0], level1_b[SEQ_W], level1_b[SEQ_W-1:0]);
  assign level2_b = lower_term(level1_c[SEQ_W], level1_c[SEQ_W-1:0], term_valid[1][0], pending_seq[1][0]);
  assign level3 = lower_term(level2_a[SEQ_W], level2_a[SEQ_W-1:0], level2_b[SEQ_W], level2_b[SEQ_W-1:0]);

  // PARTITION HORIZON REGISTERS
  // No reset, so that the partitions' pointers keep following the horizon through a core reset.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      part_hzn_value[part] <= level3[SEQ_W-1:0];
    end
  end

endmodule
