`timescale 1ps/1ps

module reset_xstate_tb;

  localparam int PERIOD_PS = 1176;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 300;

  // PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        div_align = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [37:0] scan_in = '0;
  logic [37:0] scan_out;
  logic        upd0_valid = 1'b0;
  logic        upd0_ready;
  logic [65:0] upd0_data = '0;
  logic        upd1_valid = 1'b0;
  logic        upd1_ready;
  logic [65:0] upd1_data = '0;
  logic        rdq_valid = 1'b0;
  logic        rdq_ready;
  logic [18:0] rdq_data = '0;
  logic        rdr_valid;
  logic [71:0] rdr_data;
  logic [11:0] ord_horizon = 12'd100;
  logic [11:0] ord_committed;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [15:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  havelock_dcs dut (.*);

  always #(PERIOD_PS / 2) clk = ~clk;

  // CONTROL OUTPUTS
  // Ready and valid outputs must be known and, while the pin of their
  // domain's reset is low, also low. The others must be known once both
  // resets have ended.
  function automatic string wrong_outputs(bit core_in_reset, bit axi_in_reset, bit both_ended);
    string names = "";
    if ($isunknown(upd0_ready) || (core_in_reset && upd0_ready)) names = {names, " upd0_ready"};
    if ($isunknown(upd1_ready) || (core_in_reset && upd1_ready)) names = {names, " upd1_ready"};
    if ($isunknown(rdq_ready) || (core_in_reset && rdq_ready)) names = {names, " rdq_ready"};
    if ($isunknown(rdr_valid) || (core_in_reset && rdr_valid)) names = {names, " rdr_valid"};
    if ($isunknown(axi_awready) || (axi_in_reset && axi_awready)) names = {names, " axi_awready"};
    if ($isunknown(axi_wready) || (axi_in_reset && axi_wready)) names = {names, " axi_wready"};
    if ($isunknown(axi_bvalid) || (axi_in_reset && axi_bvalid)) names = {names, " axi_bvalid"};
    if ($isunknown(axi_arready) || (axi_in_reset && axi_arready)) names = {names, " axi_arready"};
    if ($isunknown(axi_rvalid) || (axi_in_reset && axi_rvalid)) names = {names, " axi_rvalid"};
    if (both_ended && $isunknown(ord_committed)) names = {names, " ord_committed"};
    if (both_ended && $isunknown(axi_bresp)) names = {names, " axi_bresp"};
    if (both_ended && $isunknown(axi_rresp)) names = {names, " axi_rresp"};
    return names;
  endfunction

  // RESETS
  // Both resets are asserted at power-up and released at their minimum
  // lengths, with div_align sampled high at edge 2.
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    @(negedge clk);
    div_align = 1'b1;
    @(negedge clk);
    div_align = 1'b0;
    repeat (AXI_RESET_CYCLES - 2) @(negedge clk);
    rst_axi_n = 1'b1;
    repeat (CORE_RESET_CYCLES - AXI_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  // MONITOR
  // The divider's state before div_align is unknown, so edge 4 is the first
  // certain rising edge of axi_clk and the AXI reset takes effect at edge 6.
  // Both resets have ended four core edges after the core pin rises, the
  // second rising edge of axi_clk after its own pin rose. Outputs are
  // sampled on the falling edge.
  initial begin
    string names;
    int failures = 0;
    int checked = 0;

    wait (cycle == 6);
    @(negedge clk);
    while (cycle < CORE_RESET_CYCLES + 4 + RUN_CYCLES) begin
      names = wrong_outputs(!rst_n, !rst_axi_n, cycle >= CORE_RESET_CYCLES + 4);
      checked++;
      if (names != "") begin
        failures++;
        if (failures <= 10 && !rst_n) $display("cycle %0d in reset: unknown or high%s", cycle, names);
        if (failures <= 10 && rst_n) $display("cycle %0d after the core reset pin rose: unknown%s", cycle, names);
      end
      @(negedge clk);
    end
    $display("lanes ready %b%b%b, ord_committed %0d at cycle %0d", upd0_ready, upd1_ready, rdq_ready, ord_committed, cycle);
    if (failures == 0) begin
      $display("XSTATE PASS: %0d cycles from edge 6, ready and valid low in reset, no control output unknown", checked);
    end else begin
      $display("XSTATE FAIL: %0d of %0d cycles with a control output unknown, or ready or valid high in reset",
               failures, checked);
    end
    $finish;
  end

endmodule
