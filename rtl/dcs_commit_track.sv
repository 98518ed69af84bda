// Committed pointer: serial minimum of the four partitions' pointers, and the core ready flag.
module dcs_commit_track
  import dcs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0][SEQ_W-1:0] part_cmt_pointer,
  input  logic [3:0]            part_cmt_ready,
  output logic [SEQ_W-1:0]      ord_committed,
  output logic [SEQ_W-1:0]      check_committed,      // copy of ord_committed for the input check
  output logic                  all_ready,
  output logic                  core_ready
);

  logic [3:0][SEQ_W-1:0] pointer_q;
  logic [3:0]            ready_q;
  logic [SEQ_W-1:0]      lower_west;
  logic [SEQ_W-1:0]      lower_east;
  logic [SEQ_W-1:0]      lowest;

  // POINTER REGISTERS
  // No reset on the pointer path, so that ord_committed keeps following the horizon through a core reset.
  always_ff @(posedge clk) begin
    pointer_q <= part_cmt_pointer;
  end

  // The ready flags take the same two register stages as the pointers, so the lanes open in the
  // cycle in which ord_committed and its copy first show the pointers loaded at the end of the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else begin
      ready_q <= part_cmt_ready;
    end
  end

  // SERIAL MINIMUM
  assign lower_west = seq_min(pointer_q[0], pointer_q[1]);
  assign lower_east = seq_min(pointer_q[2], pointer_q[3]);
  assign lowest = seq_min(lower_west, lower_east);

  // The port register drives only the pin, and the input check reads its own copy.
  always_ff @(posedge clk) begin
    ord_committed <= lowest;
    check_committed <= lowest;
  end

  // CORE READY
  assign all_ready = &ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= all_ready;
    end
  end

endmodule
