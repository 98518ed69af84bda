// Statistics counters of one bucket.
module dcs_bucket_stats
  import dcs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // EVENTS
  input  logic                    commit,
  input  logic                    read,
  input  logic                    drop,
  input  logic                    queue_stall,
  input  logic [RING_COUNT_W-1:0] ring_occupancy,

  // COUNTS
  output logic [STAT_W-1:0]       stat_commits,
  output logic [STAT_W-1:0]       stat_reads,
  output logic [STAT_W-1:0]       stat_drops,
  output logic [STAT_W-1:0]       stat_queue_stalls,
  output logic [RING_COUNT_W-1:0] stat_ring_hwm
);

  localparam int EVENTS = 4;

  logic [EVENTS-1:0]             event_pulse;
  logic [EVENTS-1:0][STAT_W-1:0] counter;

  // Events are counted one cycle late, so that every counter's gate enable
  // starts at a flop. Drops and queue stalls come from long queue and ring
  // logic, which would otherwise lose the gate's insertion delay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {queue_stall, drop, read, commit};
    end
  end

  // EVENT COUNTERS
  for (genvar k = 0; k < EVENTS; k++) begin : g_counter
    logic              counter_clk;
    logic [STAT_W-1:0] count;

    dcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_pulse[k] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + STAT_W'(1);
      end
    end

    assign counter[k] = count;
  end

  assign stat_commits = counter[0];
  assign stat_reads = counter[1];
  assign stat_drops = counter[2];
  assign stat_queue_stalls = counter[3];

  // RING HIGH-WATER MARK
  logic hwm_clk;

  dcs_clock_gate u_hwm_gate (
    .clk         (clk),
    .enable      ((ring_occupancy > stat_ring_hwm) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hwm_clk)
  );

  always_ff @(posedge hwm_clk) begin
    if (!rst_n) begin
      stat_ring_hwm <= '0;
    end else begin
      stat_ring_hwm <= ring_occupancy;
    end
  end

endmodule
