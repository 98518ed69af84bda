// Horizon broadcast: the ordering unit's horizon held below every legal update still at the top.
module dcs_horizon
  import dcs_pkg::*;
(
  input  logic                       clk,
  input  logic [SEQ_W-1:0]           ord_horizon,
  input  logic [1:0][2:0]            pending_valid,
  input  logic [1:0][2:0][SEQ_W-1:0] pending_seq,
  output logic [SEQ_W-1:0]           horizon_sampled,
  output logic [3:0][SEQ_W-1:0]      part_hzn_value
);

  localparam int TERMS = 7;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    horizon_sampled <= ord_horizon;
  end

  // TERMS
  // Term 0 is the horizon and is always present. The pending terms need no reset mask: after the first
  // reset edge the skid buffers and pin registers hold nothing, and before it they hold real updates.
  logic [TERMS-1:0]            present;
  logic [TERMS-1:0][SEQ_W-1:0] value;

  assign present = {pending_valid[1], pending_valid[0], 1'b1};
  assign value = {pending_seq[1], pending_seq[0], horizon_sampled};

  // ALL-PAIRS MINIMUM
  // Every pair is compared at once and the one-hot winner selects the value, so the minimum
  // costs one serial compare instead of three in a row.
  logic [TERMS*TERMS-1:0]      later_below;             // at a * TERMS + b: b is below a, for a < b
  logic [TERMS-1:0]            wins;
  logic [SEQ_W-1:0]            lowest;

  always_comb begin
    later_below = '0;
    for (int a = 0; a < TERMS; a++) begin
      for (int b = 0; b < TERMS; b++) begin
        if (b > a) begin
          later_below[a * TERMS + b] = seq_below(value[b], value[a]);
        end
      end
    end
  end

  // The first of equal values wins, so exactly one present term wins.
  always_comb begin
    for (int term = 0; term < TERMS; term++) begin
      wins[term] = present[term];
      for (int other = 0; other < TERMS; other++) begin
        if (other < term) begin
          wins[term] = wins[term] & (!present[other] | later_below[other * TERMS + term]);
        end else if (other > term) begin
          wins[term] = wins[term] & (!present[other] | !later_below[term * TERMS + other]);
        end
      end
    end
  end

  always_comb begin
    lowest = '0;
    for (int term = 0; term < TERMS; term++) begin
      lowest = lowest | (value[term] & {SEQ_W{wins[term]}});
    end
  end

  // PARTITION HORIZON REGISTERS
  // No reset, so that the partitions' pointers keep following the horizon through a core reset.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      part_hzn_value[part] <= lowest;
    end
  end

endmodule
