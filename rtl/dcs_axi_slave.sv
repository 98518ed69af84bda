// AXI4-Lite slave on axi_clk: AXI-side registers and a four-phase handshake to the core-side registers.
module dcs_axi_slave
  import dcs_pkg::*;
(
  input  logic              axi_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // AXI4-LITE
  input  logic              axi_awvalid,
  output logic              axi_awready,
  input  logic [15:0]       axi_awaddr,
  input  logic              axi_wvalid,
  output logic              axi_wready,
  input  logic [31:0]       axi_wdata,
  input  logic [3:0]        axi_wstrb,
  output logic              axi_bvalid,
  input  logic              axi_bready,
  output logic [1:0]        axi_bresp,
  input  logic              axi_arvalid,
  output logic              axi_arready,
  input  logic [15:0]       axi_araddr,
  output logic              axi_rvalid,
  input  logic              axi_rready,
  output logic [31:0]       axi_rdata,
  output logic [1:0]        axi_rresp,

  // CORE STATUS
  input  logic              core_in_reset,
  input  logic              core_ready,

  // CORE-SIDE HANDSHAKE
  output logic              core_req,
  output logic              core_write,
  output logic [15:0]       core_addr,
  output logic [DATA_W-1:0] core_wdata,
  input  logic              core_ack,
  input  logic              core_busy,
  input  logic [DATA_W-1:0] core_rdata,
  input  logic [1:0]        core_resp
);

  // Word index of the AXI-side registers inside 0x0000 to 0x00FF
  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_STATUS = 6'd1;
  localparam logic [5:0] WORD_SCRATCH = 6'd2;

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    EXEC,
    WAIT,
    RESP
  } state_t;

  state_t            state;
  logic              awready_q;
  logic              wready_q;
  logic              arready_q;
  logic              bvalid_q;
  logic              rvalid_q;
  logic              prefer_read;
  logic [3:0]        strobe_q;
  logic [DATA_W-1:0] result_rdata;
  logic [1:0]        result_resp;
  logic [DATA_W-1:0] scratch;

  // CORE FLAGS
  // The core-side flags are registered on axi_clk before any use. Every second clk edge is also an
  // axi_clk edge, and the state flops and the clock gates of this domain must see one value of a flag.
  logic core_in_reset_q;
  logic core_ready_q;
  logic core_ack_q;
  logic core_busy_q;

  always_ff @(posedge axi_clk) begin
    core_in_reset_q <= core_in_reset;
    core_ready_q <= core_ready;
    core_ack_q <= core_ack;
    core_busy_q <= core_busy;
  end

  // OUTPUTS
  assign axi_awready = awready_q & rst_n;
  assign axi_wready = wready_q & rst_n;
  assign axi_arready = arready_q & rst_n;
  assign axi_bvalid = bvalid_q & rst_n;
  assign axi_rvalid = rvalid_q & rst_n;
  // The response codes read OKAY while no response is offered, so they are known from reset on and
  // change only with bvalid or rvalid, also while a reset moves the divider's phase.
  assign axi_bresp = result_resp & {2{axi_bvalid}};
  assign axi_rresp = result_resp & {2{axi_rvalid}};
  assign axi_rdata = result_rdata;

  // ARBITRATION
  logic write_waiting;
  logic take_write;
  logic take_read;

  // A write waits once both its address and its data are valid; reads and writes alternate when both wait.
  assign write_waiting = axi_awvalid & axi_wvalid;
  assign take_write = write_waiting & (~axi_arvalid | ~prefer_read);
  assign take_read = axi_arvalid & ~take_write;

  // LOCAL DECODE
  logic              axi_side;
  logic              local_hit;
  logic              strobe_error;
  logic              local_done;
  logic              issue;
  logic              scratch_write;
  logic [DATA_W-1:0] local_rdata;
  logic [1:0]        local_resp;

  assign axi_side = core_addr[15:8] == 8'h00;
  assign local_hit = axi_side && core_addr[7:2] <= WORD_SCRATCH;
  assign strobe_error = core_write && strobe_q != 4'hF;
  assign local_done = strobe_error | axi_side | core_in_reset_q;
  assign issue = state == EXEC && !local_done && !core_busy_q;
  assign scratch_write = state == EXEC && core_write && !strobe_error && axi_side && core_addr[7:2] == WORD_SCRATCH;

  always_comb begin
    local_rdata = '0;
    if (!core_write && local_hit) begin
      case (core_addr[7:2])
        WORD_ID: local_rdata = BLOCK_ID;
        WORD_STATUS: local_rdata = {30'd0, core_ready_q, core_in_reset_q};
        default: local_rdata = scratch;
      endcase
    end
  end

  always_comb begin
    if (strobe_error) begin
      local_resp = RESP_SLVERR;
    end else if (axi_side) begin
      local_resp = local_hit ? RESP_OKAY : RESP_DECERR;
    end else begin
      local_resp = RESP_SLVERR;
    end
  end

  // STATE MACHINE
  logic finish_local;
  logic finish_core;
  logic abort_core;
  logic respond;

  // A waiting core-side access ends with SLVERR once the core is seen in reset, unless its ack came first.
  assign finish_local = state == EXEC && local_done;
  assign finish_core = state == WAIT && core_ack_q;
  assign abort_core = state == WAIT && !core_ack_q && core_in_reset_q;
  assign respond = finish_local | finish_core | abort_core;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      prefer_read <= 1'b0;
      core_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_write || take_read) begin
            state <= TAKE;
            awready_q <= take_write;
            wready_q <= take_write;
            arready_q <= take_read;
            prefer_read <= take_write;
          end
        end
        TAKE: begin
          state <= EXEC;
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          arready_q <= 1'b0;
        end
        EXEC: begin
          if (issue) begin
            state <= WAIT;
            core_req <= 1'b1;
          end
        end
        WAIT: begin
          if (finish_core || abort_core) begin
            core_req <= 1'b0;
          end
        end
        default: begin
          if ((bvalid_q && axi_bready) || (rvalid_q && axi_rready)) begin
            state <= IDLE;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
          end
        end
      endcase
      if (respond) begin
        state <= RESP;
        bvalid_q <= core_write;
        rvalid_q <= ~core_write;
      end
    end
  end

  // ACCESS CAPTURE
  // Address and data are taken on the edge that ends TAKE, since valid must stay high until then.
  logic access_clk;

  dcs_clock_gate u_access_gate (
    .clk         (axi_clk),
    .enable      (state == TAKE),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    core_write <= awready_q;
    core_addr <= awready_q ? axi_awaddr : axi_araddr;
    core_wdata <= axi_wdata;
    strobe_q <= axi_wstrb;
  end

  // RESPONSE REGISTERS
  logic result_clk;

  dcs_clock_gate u_result_gate (
    .clk         (axi_clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (finish_core) begin
      result_rdata <= core_rdata;
      result_resp <= core_resp;
    end else if (abort_core) begin
      result_rdata <= '0;
      result_resp <= RESP_SLVERR;
    end else begin
      result_rdata <= local_rdata;
      result_resp <= local_resp;
    end
  end

  // SCRATCH
  logic scratch_clk;

  dcs_clock_gate u_scratch_gate (
    .clk         (axi_clk),
    .enable      (scratch_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= core_wdata;
    end
  end

endmodule
