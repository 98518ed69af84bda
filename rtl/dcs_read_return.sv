// Read return: one spine register per partition, then the OR of the four into the rdr_ register.
module dcs_read_return
  import dcs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            part_rdr_valid,
  input  logic [3:0][RDR_W-1:0] part_rdr_data,
  output logic                  rdr_valid,
  output logic [RDR_W-1:0]      rdr_data
);

  logic [3:0]            return_valid;
  logic [3:0][RDR_W-1:0] return_data;
  logic [RDR_W-1:0]      merged;
  logic                  rdr_valid_q;
  logic                  rdr_clk;

  // PARTITION RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= part_rdr_valid;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_return
    logic return_clk;

    dcs_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (part_rdr_valid[part]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    logic [RDR_W-1:0] held;

    always_ff @(posedge return_clk) begin
      held <= part_rdr_data[part];
    end

    assign return_data[part] = held;
  end

  // MERGE
  always_comb begin
    merged = '0;
    for (int part = 0; part < 4; part++) begin
      merged = merged | (return_data[part] & {RDR_W{return_valid[part]}});
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdr_valid_q <= 1'b0;
    end else begin
      rdr_valid_q <= return_valid != '0;
    end
  end

  dcs_clock_gate u_rdr_gate (
    .clk         (clk),
    .enable      (return_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (rdr_clk)
  );

  always_ff @(posedge rdr_clk) begin
    rdr_data <= merged;
  end

  assign rdr_valid = rdr_valid_q & rst_n;

endmodule
