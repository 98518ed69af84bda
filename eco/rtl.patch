diff -ruN a/rtl/dcs_bucket.sv b/rtl/dcs_bucket.sv
--- a/rtl/dcs_bucket.sv
+++ b/rtl/dcs_bucket.sv
@@ -39,7 +39,8 @@
   output logic [STAT_W-1:0]       stat_reads,
   output logic [STAT_W-1:0]       stat_drops,
   output logic [STAT_W-1:0]       stat_queue_stalls,
-  output logic [RING_COUNT_W-1:0] stat_ring_hwm
+  output logic [RING_COUNT_W-1:0] stat_ring_hwm,
+  input  logic                    hwm_load
 );
 
   // QUEUE
@@ -228,6 +229,7 @@
     .drop              (ring_drop),
     .queue_stall       (queue_stall),
     .ring_occupancy    (ring_occupancy),
+    .hwm_load          (hwm_load),
     .stat_commits      (stat_commits),
     .stat_reads        (stat_reads),
     .stat_drops        (stat_drops),
diff -ruN a/rtl/dcs_bucket_stats.sv b/rtl/dcs_bucket_stats.sv
--- a/rtl/dcs_bucket_stats.sv
+++ b/rtl/dcs_bucket_stats.sv
@@ -12,6 +12,7 @@
   input  logic                    drop,
   input  logic                    queue_stall,
   input  logic [RING_COUNT_W-1:0] ring_occupancy,
+  input  logic                    hwm_load,
 
   // COUNTS
   output logic [STAT_W-1:0]       stat_commits,
@@ -70,7 +71,7 @@
 
   dcs_clock_gate u_hwm_gate (
     .clk         (clk),
-    .enable      ((ring_occupancy > stat_ring_hwm) | !rst_n),
+    .enable      ((ring_occupancy > stat_ring_hwm) | hwm_load | !rst_n),
     .test_enable (scan_en),
     .gated_clk   (hwm_clk)
   );
diff -ruN a/rtl/dcs_part_regs.sv b/rtl/dcs_part_regs.sv
--- a/rtl/dcs_part_regs.sv
+++ b/rtl/dcs_part_regs.sv
@@ -23,6 +23,7 @@
   input  logic [1:0][STAT_W-1:0]            stat_drops,
   input  logic [1:0][STAT_W-1:0]            stat_queue_stalls,
   input  logic [1:0][RING_COUNT_W-1:0]      stat_ring_hwm,
+  output logic [1:0]                        hwm_load,
 
   // COUNTER OPERATIONS
   output logic [1:0]                        op_valid,
@@ -40,6 +41,9 @@
   logic [DATA_W-1:0]  cnt_data_hi;
   logic               pending;
   logic               pending_write;
+  logic               index_loaded;       // written since core reset
+  logic               lo_loaded;
+  logic               hi_loaded;
 
   // ADDRESS DECODE
   logic                  stat_space;
@@ -50,6 +54,7 @@
   logic                  write_hi;
   logic                  write_command;
   logic                  command_valid;
+  logic                  read_access;
 
   assign stat_space = reg_addr < 2 * REG_BUCKET_STRIDE;
   assign stat_bucket = reg_addr[STAT_SEL_W];
@@ -60,12 +65,18 @@
   assign write_hi = reg_req & reg_write & (reg_addr == REG_CNT_DATA_HI);
   assign write_command = reg_req & reg_write & (reg_addr == REG_CNT_COMMAND);
   assign command_valid = (reg_wdata == CNT_CMD_READ) | (reg_wdata == CNT_CMD_WRITE);
+  assign read_access = reg_req & !reg_write;
+
+  // A write of any value to RING_HWM loads the bucket's occupancy
+  assign hwm_load[0] = reg_req & reg_write & (reg_addr == REG_RING_HWM);
+  assign hwm_load[1] = reg_req & reg_write & (reg_addr == REG_BUCKET_STRIDE + REG_RING_HWM);
 
   // COUNTER OPERATION
   logic bucket;
   logic done;
   logic read_done;
   logic [VALUE_W-1:0] read_value;
+  logic command_loaded;
   logic command_start;
   logic command_clk;
 
@@ -73,7 +84,8 @@
   assign done = pending & op_done[bucket];
   assign read_done = done & !pending_write;
   assign read_value = bucket ? op_rdata[1] : op_rdata[0];
-  assign command_start = write_command & command_valid;
+  assign command_loaded = index_loaded & ((reg_wdata != CNT_CMD_WRITE) | (lo_loaded & hi_loaded));
+  assign command_start = write_command & command_valid & command_loaded;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -159,6 +171,22 @@
     end
   end
 
+  // LOADED FLAGS
+  // Core reset clears the access registers while the AXI side runs on, so a
+  // command or read that would use a register not written since then is
+  // refused.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      index_loaded <= 1'b0;
+      lo_loaded <= 1'b0;
+      hi_loaded <= 1'b0;
+    end else begin
+      index_loaded <= index_loaded | write_index;
+      lo_loaded <= lo_loaded | write_lo | read_done;
+      hi_loaded <= hi_loaded | write_hi | read_done;
+    end
+  end
+
   // READ DATA
   logic [DATA_W-1:0] stat_value;
 
@@ -193,6 +221,9 @@
   // A valid counter command is answered when its operation leaves the
   // pipeline, every other access in the cycle after the request.
   assign reg_ack = (reg_req & !command_start) | done;
-  assign reg_err = write_command & !command_valid;
+  logic read_refused;
+
+  assign read_refused = read_access & (((reg_addr == REG_CNT_INDEX) & !index_loaded) | ((reg_addr == REG_CNT_DATA_LO) & !lo_loaded) | ((reg_addr == REG_CNT_DATA_HI) & !hi_loaded));
+  assign reg_err = (write_command & !(command_valid & command_loaded)) | read_refused;
 
 endmodule
diff -ruN a/rtl/dcs_partition.sv b/rtl/dcs_partition.sv
--- a/rtl/dcs_partition.sv
+++ b/rtl/dcs_partition.sv
@@ -120,6 +120,7 @@
   logic [1:0][STAT_W-1:0]        stat_drops;
   logic [1:0][STAT_W-1:0]        stat_queue_stalls;
   logic [1:0][RING_COUNT_W-1:0]  stat_ring_hwm;
+  logic [1:0]                    hwm_load;
 
   dcs_part_regs u_regs (
     .clk               (clk),
@@ -139,6 +140,7 @@
     .stat_drops        (stat_drops),
     .stat_queue_stalls (stat_queue_stalls),
     .stat_ring_hwm     (stat_ring_hwm),
+    .hwm_load          (hwm_load),
     .op_valid          (op_valid),
     .op_write          (op_write),
     .op_index          (op_index),
@@ -176,7 +178,8 @@
     .stat_reads        (stat_reads[0]),
     .stat_drops        (stat_drops[0]),
     .stat_queue_stalls (stat_queue_stalls[0]),
-    .stat_ring_hwm     (stat_ring_hwm[0])
+    .stat_ring_hwm     (stat_ring_hwm[0]),
+    .hwm_load          (hwm_load[0])
   );
 
   dcs_bucket #(
@@ -207,7 +210,8 @@
     .stat_reads        (stat_reads[1]),
     .stat_drops        (stat_drops[1]),
     .stat_queue_stalls (stat_queue_stalls[1]),
-    .stat_ring_hwm     (stat_ring_hwm[1])
+    .stat_ring_hwm     (stat_ring_hwm[1]),
+    .hwm_load          (hwm_load[1])
   );
 
 endmodule
diff -ruN a/rtl/dcs_regs.sv b/rtl/dcs_regs.sv
--- a/rtl/dcs_regs.sv
+++ b/rtl/dcs_regs.sv
@@ -185,19 +185,29 @@
   logic [SEQ_W-1:0]  error_seq;
   logic [TAG_W-1:0]  error_tag;
   logic [KEY_W-1:0]  error_key;
-  logic              error_clear;
+  logic              error_more;         // a drop was not captured
+  logic              error_write;
+  logic              clear_valid;
+  logic              clear_more;
   logic              capture;
+  logic              lost;
   logic              capture_clk;
 
-  // A drop in the cycle of the clearing write is captured.
-  assign error_clear = start & core_write & top_hit & (offset[4:2] == WORD_ERROR_INFO);
-  assign capture = (drop != 2'b00) & (~error_valid | error_clear);
+  // VALID and MORE are write-1-to-clear. A drop in the cycle of a write that
+  // clears VALID is captured, and a set of MORE wins over its own clear.
+  assign error_write = start & core_write & top_hit & (offset[4:2] == WORD_ERROR_INFO);
+  assign clear_valid = error_write & core_wdata[31];
+  assign clear_more = error_write & core_wdata[28];
+  assign capture = (drop != 2'b00) & (~error_valid | clear_valid);
+  assign lost = (drop == 2'b11) | ((drop != 2'b00) & error_valid & ~clear_valid);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_valid <= 1'b0;
+      error_more <= 1'b0;
     end else begin
-      error_valid <= capture | (error_valid & ~error_clear);
+      error_valid <= capture | (error_valid & ~clear_valid);
+      error_more <= lost | (error_more & ~clear_more);
     end
   end
 
@@ -222,7 +232,7 @@
   logic [DATA_W-1:0] error_info;
   logic [DATA_W-1:0] error_key_word;
 
-  assign error_info = error_valid ? {1'b1, error_lane, error_reason, 14'd0, error_op, error_seq} : '0;
+  assign error_info = {error_valid ? {1'b1, error_lane, error_reason} : 3'd0, error_more, 13'd0, error_valid ? {error_op, error_seq} : 15'd0};
   assign error_key_word = error_valid ? {8'd0, error_tag, 5'd0, error_key} : '0;
 
   always_comb begin
