// Read requests of one bucket: bank read address, then merge of window and state data.
module dcs_read_port
  import dcs_pkg::*;
#(
  parameter logic BUCKET = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,

  // REQUEST (cycle 3)
  input  logic               rd_valid,
  input  logic [PRDQ_W-1:0]  rd_data,             // {tag, index, bucket}

  // BANK READ AND WINDOW LOOKUP (cycle 4)
  output logic               state_read_valid,
  output logic [INDEX_W-1:0] state_read_index,    // also the window lookup index
  input  logic               lookup_hit,

  // MERGE (cycle 5)
  input  logic [VALUE_W-1:0] lookup_value,
  input  logic [VALUE_W-1:0] bank0_data,
  input  logic [VALUE_W-1:0] bank1_data,
  output logic               out_valid,
  output logic [RDR_W-1:0]   out_data             // {tag, value}
);

  // REQUEST FIELDS
  logic [TAG_W-1:0]   rd_tag;
  logic [INDEX_W-1:0] rd_index;
  logic               rd_bucket;

  assign rd_tag = rd_data[PRDQ_TAG_LSB +: TAG_W];
  assign rd_index = rd_data[PRDQ_PKEY_LSB + 1 +: INDEX_W];
  assign rd_bucket = rd_data[PRDQ_PKEY_LSB];

  // CYCLE 4
  logic [TAG_W-1:0] request_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_read_valid <= 1'b0;
    end else begin
      state_read_valid <= rd_valid && (rd_bucket == BUCKET);
    end
  end

  always_ff @(posedge clk) begin
    request_tag <= rd_tag;
    state_read_index <= rd_index;
  end

  // CYCLE 5
  logic [TAG_W-1:0] return_tag;
  logic             return_bank0;
  logic             return_bank1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= state_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= request_tag;
    return_bank0 <= !lookup_hit && !state_read_index[0];
    return_bank1 <= !lookup_hit && state_read_index[0];
  end

  assign out_data[RDR_TAG_LSB +: TAG_W] = return_tag;
  assign out_data[RDR_VALUE_LSB +: VALUE_W] = lookup_value | (bank0_data & {VALUE_W{return_bank0}}) | (bank1_data & {VALUE_W{return_bank1}});

endmodule
