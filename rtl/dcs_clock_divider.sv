// Divide-by-two of the core clock for the AXI4-Lite domain, phased by div_align.
module dcs_clock_divider (
  input  logic clk,
  input  logic div_align,
  input  logic test_mode,
  output logic axi_clk
);

  logic phase;
  logic divided;

  always_ff @(posedge clk) begin
    phase <= div_align | ~phase;
  end

  assign divided = test_mode ? clk : phase;

  // Kit buffer, so that the generated clock can be defined on a leaf pin
  BUFx4_ASAP7_75t_L u_axi_clk_buf (
    .A (divided),
    .Y (axi_clk)
  );

endmodule
