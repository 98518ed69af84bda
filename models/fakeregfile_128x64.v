// Simulation model of the 1R1W 128 x 64 register file, from its LEF and Liberty pins.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // WRITE PORT
  integer bit_index;

  always @(posedge wclk) begin
    if (wen_in) begin
      for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
        if (wmask_in[bit_index]) begin
          mem[waddr_in][bit_index] <= wdata_in[bit_index];
        end
      end
    end
  end

  // READ PORT
  // The macro gives no read-during-write guarantee. A read of the word being
  // written on the same edge returns the old word inverted, so that two-state
  // simulators also see a wrong value.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= ~mem[raddr_in];
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
