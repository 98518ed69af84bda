// Counter state of one bucket in two SRAM banks, with reads ahead of commits and a clear after reset.
module dcs_state_table
  import dcs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // READ PATH (cycle 4)
  input  logic               read_valid,
  input  logic [INDEX_W-1:0] read_index,

  // COMMIT READ (C1)
  input  logic               commit_request,
  input  logic [INDEX_W-1:0] commit_index,
  output logic               commit_blocked,

  // READ DATA (cycle 5 and C2)
  output logic [VALUE_W-1:0] bank0_data,
  output logic [VALUE_W-1:0] bank1_data,

  // WRITE (C3)
  input  logic               write_enable,
  input  logic [INDEX_W-1:0] write_index,
  input  logic [VALUE_W-1:0] write_value,

  output logic               clear_done
);

  localparam int ADDR_W = INDEX_W - 1;

  // CLEAR
  logic [ADDR_W-1:0] clear_address;
  logic              clear_clk;

  dcs_clock_gate u_clear_gate (
    .clk         (clk),
    .enable      (!clear_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    if (!rst_n) begin
      clear_address <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_address <= clear_address + 1'b1;
      clear_done <= (clear_address == '1);
    end
  end

  // READ PORTS
  logic [1:0]        read_bank;
  logic [1:0]        commit_bank;
  logic [1:0]        bank_read_enable;
  logic [ADDR_W-1:0] bank_read_address [2];

  assign read_bank = {read_valid && read_index[0], read_valid && !read_index[0]};
  assign commit_bank = {commit_request && commit_index[0], commit_request && !commit_index[0]};
  assign commit_blocked = read_valid && (read_index[0] == commit_index[0]);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read_enable[bank] = read_bank[bank] || commit_bank[bank];
      bank_read_address[bank] = read_bank[bank] ? read_index[INDEX_W-1:1] : commit_index[INDEX_W-1:1];
    end
  end

  // WRITE PORTS
  logic [1:0]         bank_write_enable;
  logic [ADDR_W-1:0]  bank_write_address;
  logic [VALUE_W-1:0] bank_write_data;

  assign bank_write_enable[0] = !clear_done || (write_enable && !write_index[0]);
  assign bank_write_enable[1] = !clear_done || (write_enable && write_index[0]);
  assign bank_write_address = clear_done ? write_index[INDEX_W-1:1] : clear_address;
  assign bank_write_data = write_value & {VALUE_W{clear_done}};

  // BANKS
  dcs_sram_2p_128x64 u_bank0 (
    .clk          (clk),
    .read_enable  (bank_read_enable[0]),
    .read_addr    (bank_read_address[0]),
    .read_data    (bank0_data),
    .write_enable (bank_write_enable[0]),
    .write_addr   (bank_write_address),
    .write_data   (bank_write_data)
  );

  dcs_sram_2p_128x64 u_bank1 (
    .clk          (clk),
    .read_enable  (bank_read_enable[1]),
    .read_addr    (bank_read_address[1]),
    .read_data    (bank1_data),
    .write_enable (bank_write_enable[1]),
    .write_addr   (bank_write_address),
    .write_data   (bank_write_data)
  );

endmodule
