// Core-side registers: address decode, top statistics and error capture, and the partitions' register bus.
module dcs_regs
  import dcs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       core_ready,

  // STATISTICS SOURCES
  input  logic [1:0]                 drop,
  input  logic                       drop_lane,
  input  logic                       drop_reason,
  input  logic [OP_W-1:0]            drop_op,
  input  logic [SEQ_W-1:0]           drop_seq,
  input  logic [TAG_W-1:0]           drop_tag,
  input  logic [KEY_W-1:0]           drop_key,
  input  logic [SEQ_W-1:0]           committed,
  input  logic [SEQ_W-1:0]           horizon,

  // AXI SLAVE HANDSHAKE
  input  logic                       core_req,
  input  logic                       core_write,
  input  logic [15:0]                core_addr,
  input  logic [DATA_W-1:0]          core_wdata,
  output logic                       core_ack,
  output logic                       core_busy,
  output logic [DATA_W-1:0]          core_rdata,
  output logic [1:0]                 core_resp,

  // PARTITION REGISTER BUS
  output logic [3:0]                 part_reg_req,
  output logic                       part_reg_write,
  output logic [REG_ADDR_W-1:0]      part_reg_addr,
  output logic [DATA_W-1:0]          part_reg_wdata,
  input  logic [3:0]                 part_reg_ack,
  input  logic [3:0]                 part_reg_err,
  input  logic [3:0][DATA_W-1:0]     part_reg_rdata
);

  // Word index of the top registers inside 0x0100 to 0x011F
  localparam logic [2:0] WORD_LANE0_DROPS = 3'd0;
  localparam logic [2:0] WORD_LANE1_DROPS = 3'd1;
  localparam logic [2:0] WORD_ERROR_INFO = 3'd2;
  localparam logic [2:0] WORD_ERROR_KEY = 3'd3;
  localparam logic [2:0] WORD_COMMITTED = 3'd4;
  localparam logic [2:0] WORD_HORIZON = 3'd5;

  // ADDRESS DECODE
  logic [3:0]  region;
  logic [11:2] offset;                  // word offset inside the region
  logic        top_hit;
  logic        part_region;
  logic        part_hit;
  logic [1:0]  part_index;

  assign region = core_addr[15:12];
  assign offset = core_addr[11:2];
  assign top_hit = region == 4'd0 && offset[11:5] == 7'h08 && offset[4:2] <= WORD_HORIZON;
  assign part_region = region >= 4'd1 && region <= 4'd4;
  assign part_index = region[1:0] - 2'd1;

  // Bucket statistics at b x 0x100 (b = 0, 1) up to 0x14, counter access at 0x800 to 0x80C
  assign part_hit = part_region
                    && ((offset[11:9] == 3'd0 && offset[7:5] == 3'd0 && offset[4:2] <= 3'd5)
                        || offset[11:4] == 8'h80);

  // HANDSHAKE
  logic start;
  logic finish;
  logic loaded;
  logic response_ack;
  logic response_err;
  logic [DATA_W-1:0] response_rdata;

  // A request is held while the core is not ready, and ack stays high until the request falls.
  // The result is loaded one cycle before ack rises, because an AXI edge may coincide with this edge
  // and must never take ack together with a result of the same edge.
  assign start = core_req & ~core_busy & core_ready;
  assign finish = core_busy & ~loaded & response_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      loaded <= 1'b0;
      part_reg_req <= '0;
    end else begin
      part_reg_req <= '0;
      if (start) begin
        core_busy <= 1'b1;
        loaded <= ~part_hit;
        if (part_hit) begin
          part_reg_req[part_index] <= 1'b1;
        end
      end else if (finish) begin
        loaded <= 1'b1;
      end else if (loaded && !core_ack) begin
        core_ack <= 1'b1;
      end else if (core_ack && !core_req) begin
        core_busy <= 1'b0;
        core_ack <= 1'b0;
        loaded <= 1'b0;
      end
    end
  end

  // REGISTER BUS REQUEST
  logic bus_clk;

  dcs_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (start & part_hit),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    part_reg_write <= core_write;
    part_reg_addr <= offset[11:2];
    part_reg_wdata <= core_wdata;
  end

  // REGISTER BUS RESPONSE
  logic [DATA_W-1:0] returned_rdata;
  logic              returned_err;
  logic              response_clk;

  always_comb begin
    returned_rdata = '0;
    returned_err = 1'b0;
    for (int part = 0; part < 4; part++) begin
      returned_rdata = returned_rdata | (part_reg_rdata[part] & {DATA_W{part_reg_ack[part]}});
      returned_err = returned_err | (part_reg_err[part] & part_reg_ack[part]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_ack <= 1'b0;
    end else begin
      response_ack <= part_reg_ack != '0;
    end
  end

  dcs_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (part_reg_ack != '0),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= returned_rdata;
    response_err <= returned_err;
  end

  // LANE DROP COUNTERS
  logic [1:0][DATA_W-1:0] lane_drops;

  for (genvar lane = 0; lane < 2; lane++) begin : g_drops
    logic count_clk;

    dcs_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (drop[lane] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        lane_drops[lane] <= '0;
      end else begin
        lane_drops[lane] <= lane_drops[lane] + 1'b1;
      end
    end
  end

  // ERROR CAPTURE
  logic              error_valid;
  logic              error_lane;
  logic              error_reason;
  logic [OP_W-1:0]   error_op;
  logic [SEQ_W-1:0]  error_seq;
  logic [TAG_W-1:0]  error_tag;
  logic [KEY_W-1:0]  error_key;
  logic              error_clear;
  logic              capture;
  logic              capture_clk;

  // A drop in the cycle of the clearing write is captured.
  assign error_clear = start & core_write & top_hit & (offset[4:2] == WORD_ERROR_INFO);
  assign capture = (drop != 2'b00) & (~error_valid | error_clear);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= capture | (error_valid & ~error_clear);
    end
  end

  dcs_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    error_lane <= drop_lane;
    error_reason <= drop_reason;
    error_op <= drop_op;
    error_seq <= drop_seq;
    error_tag <= drop_tag;
    error_key <= drop_key;
  end

  // READ MULTIPLEXER
  logic [DATA_W-1:0] top_rdata;
  logic [DATA_W-1:0] error_info;
  logic [DATA_W-1:0] error_key_word;

  assign error_info = error_valid ? {1'b1, error_lane, error_reason, 14'd0, error_op, error_seq} : '0;
  assign error_key_word = error_valid ? {8'd0, error_tag, 5'd0, error_key} : '0;

  always_comb begin
    case (offset[4:2])
      WORD_LANE0_DROPS: top_rdata = lane_drops[0];
      WORD_LANE1_DROPS: top_rdata = lane_drops[1];
      WORD_ERROR_INFO: top_rdata = error_info;
      WORD_ERROR_KEY: top_rdata = error_key_word;
      WORD_COMMITTED: top_rdata = DATA_W'(committed);
      WORD_HORIZON: top_rdata = DATA_W'(horizon);
      default: top_rdata = '0;
    endcase
  end

  // RESULT REGISTERS
  logic result_clk;

  dcs_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((start & ~part_hit) | finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (finish) begin
      core_rdata <= response_rdata;
      core_resp <= response_err ? RESP_SLVERR : RESP_OKAY;
    end else begin
      core_rdata <= top_hit ? top_rdata : '0;
      core_resp <= top_hit ? RESP_OKAY : RESP_DECERR;
    end
  end

endmodule
