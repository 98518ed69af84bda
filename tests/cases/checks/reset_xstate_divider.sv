// Divider without its phase input, so its flop never leaves the unknown power-up state.
module dcs_clock_divider (
  input  logic clk,
  input  logic div_align,
  input  logic test_mode,
  output logic axi_clk
);

  logic phase;

  always_ff @(posedge clk) begin
    phase <= ~phase;
  end

  assign axi_clk = test_mode ? clk : phase;

endmodule
