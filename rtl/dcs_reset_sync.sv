// Two-stage reset synchronizer of plain flops, bypassed in scan test.
module dcs_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n_pin;
    stage2 <= stage1;
  end

  assign reset_n_sync = test_mode ? reset_n_pin : stage2;

endmodule
