// Window of the newest commit results of one bucket, with a lookup port for commits and one for reads.
module dcs_forward_window
  import dcs_pkg::*;
#(
  parameter int DEPTH = FWD_DEPTH
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // PUSH FROM C2
  input  logic               push,
  input  logic [INDEX_W-1:0] push_index,
  input  logic [VALUE_W-1:0] push_value,
  output logic [INDEX_W-1:0] newest_index,     // entry 0 is the result register
  output logic [VALUE_W-1:0] newest_value,

  // COMMIT LOOKUP
  input  logic               commit_from_ring, // else a register operation
  input  logic [INDEX_W-1:0] ring_index,       // C1
  input  logic [INDEX_W-1:0] operation_index,
  output logic               commit_hit,       // C1
  output logic [VALUE_W-1:0] commit_value,     // C2

  // READ LOOKUP
  input  logic [INDEX_W-1:0] read_index,       // cycle 4
  output logic               read_hit,         // cycle 4
  output logic [VALUE_W-1:0] read_value        // cycle 5
);

  logic [DEPTH-1:0]   entry_valid;
  logic [INDEX_W-1:0] entry_index [DEPTH];
  logic [VALUE_W-1:0] entry_value [DEPTH];

  // ENTRIES
  logic window_clk;

  dcs_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= {entry_valid[DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge window_clk) begin
    entry_index[0] <= push_index;
    entry_value[0] <= push_value;
    for (int i = 1; i < DEPTH; i++) begin
      entry_index[i] <= entry_index[i-1];
      entry_value[i] <= entry_value[i-1];
    end
  end

  assign newest_index = entry_index[0];
  assign newest_value = entry_value[0];

  // MATCH VECTORS
  // The ring index arrives late from the ring SRAM, so both commit indices
  // are compared and the flags are selected after the compare.
  logic [DEPTH-1:0] ring_match;
  logic [DEPTH-1:0] operation_match;
  logic [DEPTH-1:0] commit_match;
  logic [DEPTH-1:0] read_match;
  logic             ring_push_match;
  logic             operation_push_match;
  logic             commit_push_match;
  logic             read_push_match;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ring_match[i] = entry_valid[i] && (entry_index[i] == ring_index);
      operation_match[i] = entry_valid[i] && (entry_index[i] == operation_index);
      read_match[i] = entry_valid[i] && (entry_index[i] == read_index);
    end
  end

  assign ring_push_match = push && (push_index == ring_index);
  assign operation_push_match = push && (push_index == operation_index);
  assign read_push_match = push && (push_index == read_index);

  assign commit_match = commit_from_ring ? ring_match : operation_match;
  assign commit_push_match = commit_from_ring ? ring_push_match : operation_push_match;

  // HIT FLAGS
  // A push on this edge shifts the oldest entry out before its select is used, so a
  // match on it is not a hit. The state word already holds that value by then.
  logic [DEPTH-1:0] live_mask;

  assign live_mask = push ? {1'b0, {(DEPTH-1){1'b1}}} : '1;
  assign commit_hit = commit_push_match || |(commit_match & live_mask);
  assign read_hit = read_push_match || |(read_match & live_mask);

  // NEXT-CYCLE SELECTS
  function automatic logic [DEPTH-1:0] next_select(
    input logic [DEPTH-1:0] match,
    input logic             shift,
    input logic             push_match
  );
    logic [DEPTH-1:0] newest;
    logic             seen;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      newest[i] = match[i] && !seen;
      seen = seen || match[i];
    end
    if (push_match) begin
      return DEPTH'(1);
    end
    return shift ? (newest << 1) : newest;
  endfunction

  logic [DEPTH-1:0] commit_select;
  logic [DEPTH-1:0] read_select;

  always_ff @(posedge clk) begin
    commit_select <= next_select(commit_match, push, commit_push_match);
    read_select <= next_select(read_match, push, read_push_match);
  end

  // SELECTED VALUES
  always_comb begin
    commit_value = '0;
    read_value = '0;
    for (int i = 0; i < DEPTH; i++) begin
      commit_value = commit_value | (entry_value[i] & {VALUE_W{commit_select[i]}});
      read_value = read_value | (entry_value[i] & {VALUE_W{read_select[i]}});
    end
  end

endmodule
