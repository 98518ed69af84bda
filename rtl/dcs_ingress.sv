// Lane ingress: pin registers, input check, skid buffers, bucket credits and steering to the partitions.
module dcs_ingress
  import dcs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        all_ready,          // every partition reports cmt_ready
  input  logic [SEQ_W-1:0]            committed,

  // UPDATE LANES
  input  logic [1:0]                  upd_valid,
  output logic [1:0]                  upd_ready,
  input  logic [1:0][UPD_W-1:0]       upd_data,

  // READ LANE
  input  logic                        rdq_valid,
  output logic                        rdq_ready,
  input  logic [RDQ_W-1:0]            rdq_data,

  // PARTITIONS
  output logic [1:0][3:0]             part_upd_valid,     // [lane][partition]
  output logic [1:0][3:0][PUPD_W-1:0] part_upd_data,
  input  logic [3:0][1:0]             part_upd_credit,    // [partition][bucket]
  output logic [3:0]                  part_rdq_valid,
  output logic [3:0][PRDQ_W-1:0]      part_rdq_data,

  // HORIZON TERMS
  output logic [1:0][2:0]             pending_valid,      // [lane][pin register, skid entry 0, skid entry 1]
  output logic [1:0][2:0][SEQ_W-1:0]  pending_seq,

  // INPUT CHECK FAILURES
  output logic [1:0]                  drop,
  output logic                        drop_lane,
  output logic                        drop_reason,        // 0 window, 1 opcode
  output logic [OP_W-1:0]             drop_op,
  output logic [SEQ_W-1:0]            drop_seq,
  output logic [TAG_W-1:0]            drop_tag,
  output logic [KEY_W-1:0]            drop_key
);

  localparam int KEY_LSB = SEQ_W;
  localparam int OP_LSB = KEY_LSB + KEY_W;
  localparam int TAG_LSB = UPD_W - TAG_W;
  localparam int CREDIT_W = 4;                             // 0 to CREDITS

  // LANE PIN REGISTERS
  logic [1:0]            lane_ready_q;
  logic [1:0]            lane_valid_pin;
  logic [1:0]            lane_offered;
  logic [1:0][UPD_W-1:0] lane_data;
  logic [1:0]            lane_valid;

  assign upd_ready = lane_ready_q & {2{rst_n}};

  // Both flops take their pin or ready directly and need no reset, because lane_offered is low after any reset cycle.
  always_ff @(posedge clk) begin
    lane_valid_pin <= upd_valid;
    lane_offered <= upd_ready;
  end

  assign lane_valid = lane_valid_pin & lane_offered;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_pin
    logic data_clk;

    dcs_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (upd_ready[lane]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    logic [UPD_W-1:0] pin_data;

    always_ff @(posedge data_clk) begin
      pin_data <= upd_data[lane];
    end

    assign lane_data[lane] = pin_data;
  end

  // INPUT CHECK
  logic [1:0][SEQ_W-1:0] lane_seq;
  logic [1:0][OP_W-1:0]  lane_op;
  logic [1:0][TAG_W-1:0] lane_tag;
  logic [1:0][KEY_W-1:0] lane_key;
  logic [1:0][SEQ_W-1:0] window_offset;
  logic [1:0]            in_window;
  logic [1:0]            op_known;
  logic [1:0]            legal;

  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    assign lane_seq[lane] = lane_data[lane][SEQ_W-1:0];
    assign lane_op[lane] = lane_data[lane][OP_LSB +: OP_W];
    assign lane_tag[lane] = lane_data[lane][TAG_LSB +: TAG_W];
    assign lane_key[lane] = lane_data[lane][KEY_LSB +: KEY_W];
    assign window_offset[lane] = lane_seq[lane] - committed;
    assign in_window[lane] = window_offset[lane] < SEQ_W'(WINDOW);
    assign op_known[lane] = lane_op[lane] <= OP_LAST;
    assign legal[lane] = in_window[lane] & op_known[lane];
  end

  // SKID BUFFERS
  logic [1:0][1:0]            skid_count;
  logic [1:0]                 skid_read_ptr;
  logic [1:0]                 skid_write_ptr;
  logic [1:0][1:0][UPD_W-1:0] skid_entry;                  // [lane][entry]

  // Every valid pin register is written into the free entry, and the pointer moves only when it stays.
  for (genvar lane = 0; lane < 2; lane++) begin : g_skid
    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic entry_clk;

      dcs_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (lane_valid[lane] && skid_write_ptr[lane] == 1'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [UPD_W-1:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= lane_data[lane];
      end

      assign skid_entry[lane][entry] = stored;
    end
  end

  // LANE HEADS
  logic [1:0]            head_from_skid;
  logic [1:0]            head_present;
  logic [1:0]            head_valid;
  logic [1:0][UPD_W-1:0] head_data;
  logic [1:0][1:0]       head_partition;
  logic [1:0][2:0]       head_bucket;                   // {partition, bucket}, the credit index

  for (genvar lane = 0; lane < 2; lane++) begin : g_head
    assign head_from_skid[lane] = skid_count[lane] != 2'd0;
    assign head_data[lane] = head_from_skid[lane] ? skid_entry[lane][skid_read_ptr[lane]] : lane_data[lane];
    assign head_present[lane] = head_from_skid[lane] | lane_valid[lane];
    assign head_valid[lane] = head_from_skid[lane] | (lane_valid[lane] & legal[lane]);
    assign head_partition[lane] = head_data[lane][KEY_LSB +: 2];
    assign head_bucket[lane] = {head_data[lane][KEY_LSB +: 2], head_data[lane][KEY_LSB + 2]};
  end

  // CREDIT ARBITRATION
  logic [7:0][CREDIT_W-1:0] credit_count;
  logic [7:0]               credit_return;
  logic [7:0]               lane1_turn;                 // lane 1 takes the next contested last credit
  logic [1:0]               head_has_one;
  logic                     lane0_has_two;
  logic                     same_bucket;
  logic                     contested;
  logic                     turn_is_lane1;
  logic [1:0]               leave;

  for (genvar lane = 0; lane < 2; lane++) begin : g_credit_look
    assign head_has_one[lane] = credit_count[head_bucket[lane]] != '0;
  end

  assign lane0_has_two = credit_count[head_bucket[0]] > CREDIT_W'(1);
  assign same_bucket = head_bucket[0] == head_bucket[1];
  assign contested = head_valid[0] & head_valid[1] & same_bucket & head_has_one[0] & ~lane0_has_two;
  assign turn_is_lane1 = lane1_turn[head_bucket[0]];

  assign leave[0] = head_valid[0] & head_has_one[0] & ~(contested & turn_is_lane1);
  assign leave[1] = head_valid[1] & head_has_one[1] & ~(contested & ~turn_is_lane1);

  // BUCKET CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= part_upd_credit;
    end
  end

  for (genvar bucket = 0; bucket < 8; bucket++) begin : g_bucket_credit
    logic [1:0] take;

    for (genvar lane = 0; lane < 2; lane++) begin : g_take
      assign take[lane] = leave[lane] && head_bucket[lane] == 3'(bucket);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[bucket] <= CREDIT_W'(CREDITS);
        lane1_turn[bucket] <= 1'b0;
      end else begin
        credit_count[bucket] <= credit_count[bucket] + CREDIT_W'(credit_return[bucket])
                                - CREDIT_W'(take[0]) - CREDIT_W'(take[1]);
        if (contested && head_bucket[0] == 3'(bucket)) begin
          lane1_turn[bucket] <= ~lane1_turn[bucket];
        end
      end
    end
  end

  // SKID CONTROL AND READY
  logic [1:0]      enters;
  logic [1:0]      departs;
  logic [1:0][1:0] count_next;

  // Ready stays high only while the skid buffer can take the update in the pin register and one more transfer.
  for (genvar lane = 0; lane < 2; lane++) begin : g_skid_control
    assign enters[lane] = lane_valid[lane] & legal[lane] & (head_from_skid[lane] | ~leave[lane]);
    assign departs[lane] = leave[lane] & head_from_skid[lane];
    assign count_next[lane] = skid_count[lane] + 2'(enters[lane]) - 2'(departs[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_count[lane] <= 2'd0;
        skid_read_ptr[lane] <= 1'b0;
        skid_write_ptr[lane] <= 1'b0;
        lane_ready_q[lane] <= 1'b0;
      end else begin
        skid_count[lane] <= count_next[lane];
        if (enters[lane]) begin
          skid_write_ptr[lane] <= ~skid_write_ptr[lane];
        end
        if (departs[lane]) begin
          skid_read_ptr[lane] <= ~skid_read_ptr[lane];
        end
        lane_ready_q[lane] <= all_ready && (count_next[lane] == 2'd0 || (count_next[lane] == 2'd1 && !upd_ready[lane]));
      end
    end
  end

  // PARTITION UPDATE REGISTERS
  for (genvar lane = 0; lane < 2; lane++) begin : g_steer_lane
    for (genvar part = 0; part < 4; part++) begin : g_steer_part
      logic steer_clk;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          part_upd_valid[lane][part] <= 1'b0;
        end else begin
          part_upd_valid[lane][part] <= leave[lane] && head_partition[lane] == 2'(part);
        end
      end

      dcs_clock_gate u_steer_gate (
        .clk         (clk),
        .enable      (head_present[lane] && head_partition[lane] == 2'(part)),
        .test_enable (scan_en),
        .gated_clk   (steer_clk)
      );

      logic [PUPD_W-1:0] steered;

      // key[1:0] and the thread tag are dropped here, because a commit returns nothing to the thread
      always_ff @(posedge steer_clk) begin
        steered <= {head_data[lane][PUPD_W+1:KEY_LSB+2], head_data[lane][SEQ_W-1:0]};
      end

      assign part_upd_data[lane][part] = steered;
    end
  end

  // HORIZON TERMS
  for (genvar lane = 0; lane < 2; lane++) begin : g_pending
    assign pending_valid[lane][0] = lane_valid[lane] & legal[lane];
    assign pending_seq[lane][0] = lane_seq[lane];

    for (genvar entry = 0; entry < 2; entry++) begin : g_pending_entry
      assign pending_valid[lane][entry+1] = skid_count[lane] == 2'd2
                                            || (skid_count[lane] == 2'd1 && skid_read_ptr[lane] == 1'(entry));
      assign pending_seq[lane][entry+1] = skid_entry[lane][entry][SEQ_W-1:0];
    end
  end

  // INPUT CHECK FAILURES
  logic [1:0] failed;
  logic       failed_lane;
  logic       drop_clk;

  assign failed = lane_valid & ~legal;
  assign failed_lane = ~failed[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 2'b00;
    end else begin
      drop <= failed;
    end
  end

  dcs_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (lane_valid != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  // Lane 0 is captured when both lanes fail in one cycle
  always_ff @(posedge drop_clk) begin
    drop_lane <= failed_lane;
    drop_reason <= in_window[failed_lane];
    drop_op <= lane_op[failed_lane];
    drop_seq <= lane_seq[failed_lane];
    drop_tag <= lane_tag[failed_lane];
    drop_key <= lane_key[failed_lane];
  end

  // READ LANE PIN REGISTERS
  logic              rdq_ready_q;
  logic              rdq_valid_pin;
  logic              rdq_offered;
  logic [RDQ_W-1:0]  rdq_pin_data;
  logic              rdq_pin_valid;
  logic [3:0]        rdq_bank;
  logic              rdq_data_clk;

  assign rdq_ready = rdq_ready_q & rst_n;

  always_ff @(posedge clk) begin
    rdq_valid_pin <= rdq_valid;
    rdq_offered <= rdq_ready;
  end

  dcs_clock_gate u_rdq_gate (
    .clk         (clk),
    .enable      (rdq_ready),
    .test_enable (scan_en),
    .gated_clk   (rdq_data_clk)
  );

  always_ff @(posedge rdq_data_clk) begin
    rdq_pin_data <= rdq_data;
  end

  assign rdq_pin_valid = rdq_valid_pin & rdq_offered;
  assign rdq_bank = rdq_pin_data[3:0];

  // STATE BANK GAP
  logic       rdq_prev_valid;
  logic [3:0] rdq_prev_bank;
  logic [1:0] bank_run;
  logic [1:0] run_now;
  logic       fourth_read;

  always_ff @(posedge clk) begin
    rdq_prev_bank <= rdq_bank;
  end

  assign run_now = !rdq_pin_valid ? 2'd0 : (rdq_prev_valid && rdq_bank == rdq_prev_bank) ? bank_run + 2'd1 : 2'd1;

  // The fourth read must close ready on its own edge, so this one path runs from the pins into the ready flop.
  assign fourth_read = rdq_valid && rdq_ready && rdq_data[3:0] == rdq_bank && run_now == 2'd3;

  // The run wraps to zero after the fourth read, which is harmless because the gap follows it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdq_prev_valid <= 1'b0;
      bank_run <= 2'd0;
      rdq_ready_q <= 1'b0;
    end else begin
      rdq_prev_valid <= rdq_pin_valid;
      bank_run <= run_now;
      rdq_ready_q <= all_ready & ~fourth_read;
    end
  end

  // PARTITION READ REGISTERS
  for (genvar part = 0; part < 4; part++) begin : g_rdq_part
    logic rdq_steer_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_rdq_valid[part] <= 1'b0;
      end else begin
        part_rdq_valid[part] <= rdq_pin_valid && rdq_bank[1:0] == 2'(part);
      end
    end

    dcs_clock_gate u_rdq_steer_gate (
      .clk         (clk),
      .enable      (rdq_pin_valid && rdq_bank[1:0] == 2'(part)),
      .test_enable (scan_en),
      .gated_clk   (rdq_steer_clk)
    );

    logic [PRDQ_W-1:0] steered;

    always_ff @(posedge rdq_steer_clk) begin
      steered <= rdq_pin_data[RDQ_W-1:2];
    end

    assign part_rdq_data[part] = steered;
  end

endmodule
