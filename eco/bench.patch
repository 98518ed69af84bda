diff -ruN a/tb/dcs_ref_model.sv b/tb/dcs_ref_model.sv
--- a/tb/dcs_ref_model.sv
+++ b/tb/dcs_ref_model.sv
@@ -22,6 +22,61 @@
     logic [63:0]      value;      // value of a counter write
   } event_t;
 
+  // ERROR CAPTURE
+  typedef struct {
+    logic [31:0] info;            // ERROR_INFO of the drop, with VALID set and MORE clear
+    logic [31:0] key;
+    bit          reason_known;    // a drop that fails both checks may show either reason
+  } drop_t;
+
+  typedef struct {
+    bit    valid;
+    bit    more;
+    drop_t held;
+  } capture_t;
+
+  function automatic capture_t capture_empty();
+    capture_t capture;
+
+    capture.valid = 1'b0;
+    capture.more = 1'b0;
+    capture.held = '{32'b0, 32'b0, 1'b1};
+    return capture;
+  endfunction
+
+  // A clearing write acts ahead of the drops of its own cycle, which gives
+  // every row of the outcome table.
+  function automatic void capture_write(inout capture_t capture, input logic [31:0] data);
+    if (data[31]) capture.valid = 1'b0;
+    if (data[28]) capture.more = 1'b0;
+  endfunction
+
+  // Drops of one cycle come in lane order
+  function automatic void capture_drop(inout capture_t capture, input drop_t drop);
+    if (capture.valid) begin
+      capture.more = 1'b1;
+    end else begin
+      capture.valid = 1'b1;
+      capture.held = drop;
+    end
+  endfunction
+
+  function automatic logic [31:0] capture_info(capture_t capture);
+    return (capture.valid ? capture.held.info : 32'b0) | (32'(capture.more) << 28);
+  endfunction
+
+  function automatic logic [31:0] capture_key(capture_t capture);
+    return capture.valid ? capture.held.key : 32'b0;
+  endfunction
+
+  // Bits 27:15 are not defined
+  function automatic bit capture_matches(capture_t capture, logic [31:0] info, logic [31:0] key);
+    logic [31:0] mask;
+
+    mask = (capture.valid && !capture.held.reason_known) ? 32'hD000_7FFF : 32'hF000_7FFF;
+    return (info & mask) == (capture_info(capture) & mask) && key == capture_key(capture);
+  endfunction
+
   // COMMIT ENGINE
   function automatic logic [63:0] apply_op(logic [63:0] counter, logic [OP_W-1:0] op, logic [31:0] operand);
     logic [64:0] sum;
@@ -71,11 +126,8 @@
     int          pointer_floor [BUCKETS];
 
     // ERROR CAPTURE
-    bit          error_valid;
-    bit          error_either;          // two drops on one edge, either may be held
-    bit          error_reason_known;
-    logic [31:0] error_info [2];
-    logic [31:0] error_key [2];
+    capture_t    capture;
+    drop_t       last_drop;
 
     function new();
       reset();
@@ -99,24 +151,14 @@
       end
       lane_drops[0] = 0;
       lane_drops[1] = 0;
-      clear_error();
-    endfunction
-
-    function void clear_error();
-      error_valid = 1'b0;
-      error_either = 1'b0;
-      error_reason_known = 1'b1;
-      error_info[0] = '0;
-      error_info[1] = '0;
-      error_key[0] = '0;
-      error_key[1] = '0;
+      capture = capture_empty();
     endfunction
 
     // INPUT CHECK AND BUCKET ENTRY
     // committed is the value of ord_committed in cycle 1 and committed_abs its
     // absolute value; horizon_abs is the highest horizon shown so far.
     function outcome_t post_update(int lane, logic [UPD_W-1:0] word, logic [SEQ_W-1:0] committed,
-                                   int committed_abs, int horizon_abs, bit second_on_edge, output int seq_abs);
+                                   int committed_abs, int horizon_abs, output int seq_abs);
       logic [SEQ_W-1:0] seq;
       logic [KEY_W-1:0] key;
       logic [OP_W-1:0]  op;
@@ -140,7 +182,8 @@
       bad_op = op > OP_LAST;
       if (bad_window || bad_op) begin
         lane_drops[lane]++;
-        capture_error(lane, bad_window, bad_op, op, seq, tag, key, second_on_edge);
+        last_drop = drop_record(lane, bad_window, bad_op, op, seq, tag, key);
+        capture_drop(capture, last_drop);
         return bad_window ? DROP_WINDOW : DROP_OPCODE;
       end
 
@@ -184,29 +227,19 @@
       return COMMIT;
     endfunction
 
-    function void capture_error(int lane, bit bad_window, bit bad_op, logic [OP_W-1:0] op, logic [SEQ_W-1:0] seq,
-                                logic [7:0] tag, logic [KEY_W-1:0] key, bit second_on_edge);
-      logic [31:0] info;
-      int          choice;
-
-      info = '0;
-      info[31] = 1'b1;
-      info[30] = lane[0];
-      info[29] = !bad_window;
-      info[14:12] = op;
-      info[11:0] = seq;
-      if (!error_valid) begin
-        choice = 0;
-      end else if (second_on_edge && !error_either) begin
-        choice = 1;
-        error_either = 1'b1;
-      end else begin
-        return;
-      end
-      error_valid = 1'b1;
-      error_info[choice] = info;
-      error_key[choice] = {8'b0, tag, 5'b0, key};
-      if (bad_window && bad_op) error_reason_known = 1'b0;
+    function drop_t drop_record(int lane, bit bad_window, bit bad_op, logic [OP_W-1:0] op, logic [SEQ_W-1:0] seq,
+                                logic [7:0] tag, logic [KEY_W-1:0] key);
+      drop_t drop;
+
+      drop.info = '0;
+      drop.info[31] = 1'b1;
+      drop.info[30] = lane[0];
+      drop.info[29] = !bad_window;
+      drop.info[14:12] = op;
+      drop.info[11:0] = seq;
+      drop.key = {8'b0, tag, 5'b0, key};
+      drop.reason_known = !(bad_window && bad_op);
+      return drop;
     endfunction
 
     // New updates go after every counter write already placed, because the
diff -ruN a/tb/havelock_dcs_tb.sv b/tb/havelock_dcs_tb.sv
--- a/tb/havelock_dcs_tb.sv
+++ b/tb/havelock_dcs_tb.sv
@@ -32,6 +32,10 @@
   localparam int CORE_RESET_MIN = 16;
   localparam int AXI_RESET_MIN = 8;
   localparam int AXI_TIMEOUT = 600;      // axi_clk cycles
+  localparam int WRITE_TAKEN = 3;        // core-side cycle of a write, counted from its AXI transfer
+  localparam int HWM_LOADED = 5;         // cycle whose ring occupancy a RING_HWM write loads
+  localparam int DROP_COUNTS = 2;        // cycle of a drop, counted from its lane transfer
+  localparam int DRAIN_START = 7;        // first cycle of a lower occupancy after the horizon frees held updates
 
   // CORE STATES, BY CYCLE
   localparam logic [1:0] STATE_NORMAL = 2'd0;
@@ -228,6 +232,15 @@
   transfer_t fresh [$];
   read_t     reads_open [$];
 
+  // Input check drops by the cycle in which they count
+  typedef struct {
+    int    cycle;
+    drop_t drop;
+  } logged_drop_t;
+
+  bit           drop_logging = 1'b0;
+  logged_drop_t drop_log [$];
+
   function automatic bit core_in_reset();
     return !core_sync[1];
   endfunction
@@ -281,14 +294,11 @@
   function automatic void classify_updates(logic [SEQ_W-1:0] committed);
     outcome_t outcome;
     int       seq_abs;
-    bit       lane0_dropped;
 
-    lane0_dropped = 1'b0;
     foreach (fresh[index]) begin
-      outcome = model.post_update(fresh[index].lane, fresh[index].word, committed, c_abs, fresh[index].horizon_abs,
-                                  fresh[index].lane == 1 && lane0_dropped, seq_abs);
+      outcome = model.post_update(fresh[index].lane, fresh[index].word, committed, c_abs, fresh[index].horizon_abs, seq_abs);
       outcome_count[int'(outcome)]++;
-      if (fresh[index].lane == 0) lane0_dropped = (outcome == DROP_WINDOW || outcome == DROP_OPCODE);
+      if (drop_logging && (outcome == DROP_WINDOW || outcome == DROP_OPCODE)) drop_log.push_back('{fresh[index].cycle + DROP_COUNTS, model.last_drop});
       if (outcome == COMMIT || outcome == UNDECIDED || outcome == DROP_BUCKET) begin
         if (seq_abs > posted_max_abs) posted_max_abs = seq_abs;
         model.fold(fresh[index].word[22:12], fold_bound());
@@ -1335,25 +1345,35 @@
     expect_read(ADDR_LANE1_DROPS, model.lane_drops[1]);
   endtask
 
+  task automatic read_capture(output logic [31:0] info, output logic [31:0] key, output bit ok);
+    bit info_ok;
+    bit key_ok;
+
+    reg_read(ADDR_ERROR_INFO, info, info_ok);
+    reg_read(ADDR_ERROR_KEY, key, key_ok);
+    ok = info_ok && key_ok;
+  endtask
+
   task automatic check_error_capture();
     logic [31:0] info;
     logic [31:0] key;
-    bit          info_ok;
-    bit          key_ok;
-    logic [31:0] mask;
+    bit          ok;
 
-    reg_read(ADDR_ERROR_INFO, info, info_ok);
-    reg_read(ADDR_ERROR_KEY, key, key_ok);
-    if (!info_ok || !key_ok) return;
-    mask = model.error_reason_known ? 32'hE000_7FFF : 32'hC000_7FFF;
-    if (!model.error_valid) begin
-      if (info[31] || key != '0) fail($sformatf("ERROR_INFO %h ERROR_KEY %h, expected empty", info, key));
-    end else if (!(((info & mask) == (model.error_info[0] & mask) && key == model.error_key[0])
-                   || (model.error_either && (info & mask) == (model.error_info[1] & mask) && key == model.error_key[1]))) begin
-      fail($sformatf("ERROR_INFO %h ERROR_KEY %h, expected %h %h", info, key, model.error_info[0], model.error_key[0]));
+    read_capture(info, key, ok);
+    if (ok && !capture_matches(model.capture, info, key)) begin
+      fail($sformatf("ERROR_INFO %h ERROR_KEY %h, expected %h %h", info, key, capture_info(model.capture),
+                     capture_key(model.capture)));
     end
   endtask
 
+  // The model takes the write once it is answered, so no drop may be near it
+  task automatic error_write(logic [31:0] data, logic [1:0] expected = RESP_OKAY, logic [3:0] strobe = 4'hF);
+    axi_result_t result;
+
+    axi_write(ADDR_ERROR_INFO, data, strobe, result);
+    if (judge("write", ADDR_ERROR_INFO, result, expected) && expected == RESP_OKAY) capture_write(model.capture, data);
+  endtask
+
   // DIRECTED SCRIPTS
   function automatic void step_upd(int wait_cycles, int lane, int seq_abs, logic [KEY_W-1:0] key, logic [OP_W-1:0] op,
                                    logic [31:0] operand);
@@ -1579,15 +1599,22 @@
   endtask
 
   // START-UP
+  bit started = 1'b0;
+
   task automatic start_up(int horizon_start);
-    h_abs = horizon_start;
-    next_seq = horizon_start;
-    posted_max_abs = horizon_start;
-    for (int index = 0; index < 64; index++) begin
-      h_abs_hist[index] = horizon_start;
-      c_abs_hist[index] = horizon_start;
+    if (started) begin
+      restart(horizon_start);
+    end else begin
+      h_abs = horizon_start;
+      next_seq = horizon_start;
+      posted_max_abs = horizon_start;
+      for (int index = 0; index < 64; index++) begin
+        h_abs_hist[index] = horizon_start;
+        c_abs_hist[index] = horizon_start;
+      end
+      for (int index = 0; index < 4096; index++) core_state[index] = STATE_RESET;
     end
-    for (int index = 0; index < 4096; index++) core_state[index] = STATE_RESET;
+    started = 1'b1;
     for (int key = 0; key < KEYS; key++) key_locked[key] = 1'b0;
     align_every = 1'b1;
     wait_cycles(5);
@@ -1606,6 +1633,38 @@
     wait_core_ready();
   endtask
 
+  // A test that follows another in the same run starts from both resets asserted with the checks on,
+  // as at power-up. The horizon never falls, so it walks on to the next value with the same low 12 bits
+  // as the test's own start.
+  task automatic restart(int horizon_start);
+    quiet_axi();
+    if (gen_on) drain();
+    settle();
+    @(posedge clk);
+    #(period_ns * random_fraction());
+    rst_n = 1'b0;
+    rst_axi_n = 1'b0;
+    wait_core_effect();
+
+    // bench settings of power-up
+    traffic_defaults();
+    gen_allocate = 1'b1;
+    lane_one_first = 1'b0;
+    background_counters = 1'b0;
+    background_gap = 40;
+    pool.delete();
+    lag_line.delete();
+    script.delete();
+    final_checks.delete();
+    read_requests.delete();
+    take_horizon = -1;
+    drop_logging = 1'b0;
+    drop_log.delete();
+
+    walk_horizon(((h_abs + 4095) / 4096) * 4096 + horizon_start);
+    posted_max_abs = h_abs;
+  endtask
+
   // Rates below the stated throughput fail the run as well as the goal.
   task automatic report_rates(int window_cycles, int updates, int reads);
     real update_rate;
@@ -1645,8 +1704,20 @@
       "reset_xfer": test_reset_xfer();
       "phase": test_phase();
       "test_mode": test_test_mode();
+      "error_info": test_error_info();
+      "ring_hwm": test_ring_hwm();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+
+    // A second test can follow in the same run, because the bench keeps to twelve runs
+    if ($value$plusargs("then=%s", test_name)) begin
+      $display("test %s", test_name);
+      case (test_name)
+        "error_info": test_error_info();
+        "ring_hwm": test_ring_hwm();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+    end
     if (unchecked_reads > 0) note($sformatf("%0d reads of keys with an undecided update were not checked", unchecked_reads));
     $display("run %s: %0d updates, %0d reads, %0d AXI accesses, %0d core and %0d AXI resets", test_name,
              update_transfers[0] + update_transfers[1], read_returns, axi_transfers, core_resets_seen, axi_resets_seen);
diff -ruN a/tb/havelock_dcs_tests.svh b/tb/havelock_dcs_tests.svh
--- a/tb/havelock_dcs_tests.svh
+++ b/tb/havelock_dcs_tests.svh
@@ -151,17 +151,15 @@
     expect_read(ADDR_LANE0_DROPS, 32'd4);
     expect_read(ADDR_LANE1_DROPS, 32'd2);
 
-    // clearing write, two drops in later cycles with no access between, then two drops on one edge
-    reg_write(ADDR_ERROR_INFO, 32'h0);
-    model.clear_error();
+    // write of 0, two drops in later cycles with no access between, then two drops on one edge
+    error_write(32'h0);
     step_upd(0, 1, base + 129, key_second, OP_ADD, 32'd3);
     step_upd(4, 0, base + 6, key_other, 3'd6, 32'd4);
     play();
     wait_lanes_idle();
     wait_cycles(20);
     check_error_capture();
-    reg_write(ADDR_ERROR_INFO, 32'hFFFF_FFFF);
-    model.clear_error();
+    error_write(32'hFFFF_FFFF);
     check_error_capture();
     step_upd(0, 0, base + 130, key_other, OP_ADD, 32'd1);
     step_upd(0, 1, base + 5, key_other, 3'd5, 32'd1);
@@ -1262,3 +1260,399 @@
     drain();
     check_statistics(1'b1);
   endtask
+
+  // ERROR CAPTURE
+  // Lane 0 drops at the opcode check and lane 1 at the window check, so the horizon never has to move.
+  int drop_number = 0;
+
+  task automatic drop_issue(bit lane0, bit lane1);
+    if (lane0) step_upd(0, 0, h_abs + drop_number % 100, KEY_W'(drop_number * 37), OP_W'(5 + drop_number % 3), 32'(drop_number));
+    if (lane1) step_upd(0, 1, h_abs + 200 + drop_number % 1000, KEY_W'(drop_number * 53 + 1), OP_ADD, 32'(drop_number));
+    drop_number++;
+    play();
+  endtask
+
+  task automatic drop_now(bit lane0, bit lane1);
+    drop_issue(lane0, lane1);
+    wait_lanes_idle();
+    wait_cycles(4);
+  endtask
+
+  // The model must stand where the step means it to, and the register must match the model
+  task automatic expect_capture(bit valid, bit more);
+    if (model.capture.valid != valid || model.capture.more != more) begin
+      fail($sformatf("the model holds VALID %0d MORE %0d where the step expects %0d %0d", model.capture.valid,
+                     model.capture.more, valid, more));
+    end
+    check_error_capture();
+  endtask
+
+  function automatic bit same_edge_drops(int count);
+    if (drop_log.size() != count) return 1'b0;
+    return drop_log[0].cycle == drop_log[count - 1].cycle;
+  endfunction
+
+  // The capture after the logged drops, with a clearing write acting at write_cycle
+  function automatic capture_t replay(capture_t start, logic [31:0] data, int write_cycle);
+    capture_t state;
+    bit       written;
+
+    state = start;
+    written = 1'b0;
+    foreach (drop_log[index]) begin
+      if (!written && drop_log[index].cycle >= write_cycle) begin
+        capture_write(state, data);
+        written = 1'b1;
+      end
+      capture_drop(state, drop_log[index].drop);
+    end
+    if (!written) capture_write(state, data);
+    return state;
+  endfunction
+
+  // Meetings of a drop with the write in its own cycle and in the cycles either side
+  int meet_count [3];
+
+  // A clearing write and one or two drops, offset cycles apart (drops first when negative)
+  task automatic meet_write(int offset, logic [31:0] data, bit more_before, bit two_drops);
+    axi_result_t result;
+    capture_t    start;
+    capture_t    outcome;
+    logic [31:0] info;
+    logic [31:0] key;
+    bit          ok;
+    int          distance;
+
+    error_write(32'h9000_0000);
+    drop_now(1'b1, 1'b0);
+    if (more_before) drop_now(1'b1, 1'b0);
+    start = model.capture;
+    drop_log.delete();
+    @(posedge axi_edge);
+    fork
+      begin
+        wait_cycles((offset < 0) ? -offset : 0);
+        axi_write(ADDR_ERROR_INFO, data, 4'hF, result);
+      end
+      begin
+        wait_cycles((offset > 0) ? offset : 0);
+        drop_issue(two_drops, 1'b1);
+      end
+    join
+    wait_lanes_idle();
+    wait_cycles(4);
+    if (!judge("write", ADDR_ERROR_INFO, result, RESP_OKAY)) return;
+    if (!same_edge_drops(two_drops ? 2 : 1)) fail("the drops of a meeting were not taken on one edge");
+    read_capture(info, key, ok);
+    if (!ok) return;
+
+    outcome = replay(start, data, result.request_cycle + WRITE_TAKEN);
+    model.capture = outcome;
+    distance = drop_log[0].cycle - (result.request_cycle + WRITE_TAKEN);
+    if (distance >= -1 && distance <= 1) meet_count[distance + 1]++;
+    if (!capture_matches(outcome, info, key)) begin
+      fail($sformatf("write %h with drops %0d cycles after its own: ERROR_INFO %h ERROR_KEY %h, expected %h %h", data, distance,
+                     info, key, capture_info(outcome), capture_key(outcome)));
+    end
+  endtask
+
+  task automatic test_error_info();
+    axi_result_t result;
+    capture_t    write_first;
+    capture_t    drops_first;
+    logic [31:0] seen;
+    logic [31:0] info;
+    logic [31:0] key;
+    bit          ok;
+
+    start_up(0);
+    drop_logging = 1'b1;
+
+    // EACH BIT CLEARED ALONE AND TOGETHER
+    drop_now(1'b1, 1'b0);
+    expect_capture(1'b1, 1'b0);
+    drop_now(1'b0, 1'b1);
+    expect_capture(1'b1, 1'b1);
+    error_write(32'h0);
+    expect_capture(1'b1, 1'b1);
+    error_write(32'h6FFF_FFFF);
+    expect_capture(1'b1, 1'b1);
+    error_write(32'h9000_0000, RESP_SLVERR, 4'h7);
+    error_write(32'h9000_0000, RESP_SLVERR, 4'hE);
+    expect_capture(1'b1, 1'b1);
+    error_write(32'h1000_0000);
+    expect_capture(1'b1, 1'b0);
+    drop_now(1'b1, 1'b0);
+    expect_capture(1'b1, 1'b1);
+    error_write(32'h8000_0000);
+    expect_capture(1'b0, 1'b1);
+    drop_now(1'b0, 1'b1);
+    expect_capture(1'b1, 1'b1);
+    reg_read(ADDR_ERROR_INFO, seen, ok);
+    error_write(seen);
+    expect_capture(1'b0, 1'b0);
+    drop_now(1'b1, 1'b0);
+    expect_capture(1'b1, 1'b0);
+    error_write(32'h8000_0000);
+    expect_capture(1'b0, 1'b0);
+
+    // TWO DROPS IN ONE CYCLE
+    drop_log.delete();
+    drop_now(1'b1, 1'b1);
+    if (!same_edge_drops(2)) fail("two drops were not taken on one edge");
+    expect_capture(1'b1, 1'b1);
+    error_write(32'h1000_0000);
+    drop_log.delete();
+    drop_now(1'b1, 1'b1);
+    if (!same_edge_drops(2)) fail("two drops were not taken on one edge");
+    expect_capture(1'b1, 1'b1);
+    error_write(32'h9000_0000);
+    expect_capture(1'b0, 1'b0);
+
+    // DROPS MEETING A CLEARING WRITE
+    foreach (meet_count[index]) meet_count[index] = 0;
+    for (int offset = -4; offset <= 12; offset++) begin
+      meet_write(offset, 32'h8000_0000, 1'b0, 1'b0);
+      meet_write(offset, 32'h1000_0000, 1'b1, 1'b0);
+      meet_write(offset, 32'h9000_0000, 1'b1, 1'b1);
+    end
+    if (meet_count[0] == 0 || meet_count[1] == 0 || meet_count[2] == 0) begin
+      fail($sformatf("drops met a clearing write %0d, %0d and %0d times a cycle before, in and after its own cycle",
+                     meet_count[0], meet_count[1], meet_count[2]));
+    end
+    check_error_capture();
+
+    // WRITES DURING AND JUST AFTER CORE RESET
+    // Two drops are offered from inside the reset, so the second write and the drops meet in either order.
+    drop_now(1'b1, 1'b0);
+    fork
+      pulse_core_reset(CORE_RESET_MIN + 40, random_fraction());
+      begin
+        wait_core_effect();
+        wait_cycles(2);
+        error_write(32'h9000_0000);
+      end
+      begin
+        wait_core_effect();
+        wait_cycles(4);
+        drop_log.delete();
+        drop_issue(1'b1, 1'b1);
+      end
+      begin
+        wait_core_end();
+        axi_write(ADDR_ERROR_INFO, 32'h9000_0000, 4'hF, result, 1'b1);
+      end
+    join
+    wait_core_ready();
+    wait_lanes_idle();
+    wait_cycles(4);
+    if (judge("write", ADDR_ERROR_INFO, result, RESP_OKAY)) begin
+      if (!same_edge_drops(2)) fail("the drops after the reset were not taken on one edge");
+      write_first = replay(capture_empty(), 32'h9000_0000, -1);
+      drops_first = replay(capture_empty(), 32'h9000_0000, cycle + 1);
+      read_capture(info, key, ok);
+      if (ok && capture_matches(write_first, info, key)) begin
+        model.capture = write_first;
+      end else if (ok && capture_matches(drops_first, info, key)) begin
+        model.capture = drops_first;
+      end else if (ok) begin
+        fail($sformatf("ERROR_INFO %h ERROR_KEY %h after a write in the first cycle after core reset", info, key));
+      end
+    end
+    drop_now(1'b0, 1'b1);
+    check_error_capture();
+
+    // WRITE-BACK ACROSS A CORE RESET
+    error_write(32'h9000_0000);
+    drop_now(1'b1, 1'b0);
+    drop_now(1'b1, 1'b0);
+    reg_read(ADDR_ERROR_INFO, seen, ok);
+    if (ok && seen != capture_info(model.capture)) fail($sformatf("ERROR_INFO %h before the reset", seen));
+    pulse_core_reset(CORE_RESET_MIN, random_fraction());
+    wait_core_ready();
+    expect_capture(1'b0, 1'b0);
+    drop_now(1'b0, 1'b1);
+    expect_capture(1'b1, 1'b0);
+    error_write(seen);
+    expect_capture(1'b0, 1'b0);
+
+    check_statistics(1'b0);
+  endtask
+
+  // RING HIGH-WATER MARK
+  int hold_next = 0;
+  int hwm_preset [BUCKETS];
+
+  function automatic logic [15:0] hwm_register(int bucket);
+    return bucket_register(bucket, OFFSET_RING_HWM);
+  endfunction
+
+  // Updates held in one bucket's ring behind the horizon
+  task automatic hold_updates(int bucket, int count);
+    if (hold_next < h_abs) hold_next = h_abs;
+    for (int index = 0; index < count; index++) begin
+      step_upd(0, index % 2, hold_next, key_of(bucket % 4, bucket / 4, 100 + hold_next % 64), OP_ADD, 32'(index + 1));
+      hold_next++;
+    end
+    play();
+    wait_lanes_idle();
+    wait_cycles(12);
+  endtask
+
+  // Free every held update and give the cycle in which ord_horizon first shows it
+  task automatic free_held(output int shown);
+    move_horizon(hold_next);
+    do @(posedge clk); while (ord_horizon != SEQ_W'(hold_next));
+    shown = cycle;
+  endtask
+
+  task automatic release_held();
+    if (hold_next > h_abs) move_horizon(hold_next);
+    settle();
+  endtask
+
+  task automatic preset_mark(int bucket);
+    hold_updates(bucket, hwm_preset[bucket]);
+    expect_read(hwm_register(bucket), hwm_preset[bucket]);
+    release_held();
+  endtask
+
+  task automatic test_ring_hwm();
+    logic [31:0] data;
+    bit          valid;
+    int          occupancy;
+    int          commits_before;
+    int          partial;
+    int          target;
+    int          freed;
+    int          drained;
+    axi_result_t result;
+
+    start_up(0);
+    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
+      hwm_preset[bucket] = 20 + 3 * bucket;
+      preset_mark(bucket);
+    end
+
+    // WRITE TO ONE IDLE BUCKET WITH THE OTHERS BUSY
+    for (int target = 0; target < BUCKETS; target++) begin
+      traffic_defaults();
+      key_set.delete();
+      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
+        if (bucket != target) key_set.push_back(key_of(bucket % 4, bucket / 4, 200 + target));
+      end
+      update_keys = KEYS_SET;
+      read_percent = 0;
+      disorder = 1;
+      gen_on = 1'b1;
+      wait_cycles(30);
+      reg_write(hwm_register(target), target[0] ? 32'hFFFF_FFFF : rand32());
+      wait_cycles(30);
+      drain();
+      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
+        expect_read(hwm_register(bucket), (bucket == target) ? 32'd0 : 32'(hwm_preset[bucket]));
+      end
+      preset_mark(target);
+    end
+    traffic_defaults();
+
+    // STROBE ERRORS AND WRITE UNDER TRAFFIC
+    reg_write(hwm_register(0), 32'h0, RESP_SLVERR, 4'h7);
+    reg_write(hwm_register(4), 32'h0, RESP_SLVERR, 4'hE);
+    expect_read(hwm_register(0), hwm_preset[0]);
+    expect_read(hwm_register(4), hwm_preset[4]);
+    hwm_preset[0] = 100;
+    preset_mark(0);
+    gen_on = 1'b1;
+    wait_cycles(100);
+    reg_write(hwm_register(0), 32'h5A5A_5A5A);
+    commits_before = model.commits[0];
+    wait_cycles(200);
+    drain();
+    if (model.commits[0] == commits_before) fail("no update reached bucket 0 after its RING_HWM write");
+    reg_read(hwm_register(0), data, valid);
+    if (valid && (data == 0 || data >= 100)) fail($sformatf("RING_HWM of bucket 0 reads %0d after a write under traffic", data));
+
+    // OCCUPANCY RISING IN THE CYCLE OF THE WRITE
+    // Three commits leave the mark above the occupancy, then one update arrives near the write.
+    hold_updates(0, 40);
+    occupancy = 40;
+    for (int offset = -4; offset <= 12; offset++) begin
+      move_horizon(h_abs + 3);
+      wait_committed(h_abs);
+      wait_cycles(12);
+      occupancy -= 3;
+      @(posedge axi_edge);
+      fork
+        begin
+          wait_cycles((offset < 0) ? -offset : 0);
+          reg_write(hwm_register(0), 32'(offset));
+        end
+        begin
+          wait_cycles((offset > 0) ? offset : 0);
+          step_upd(0, offset & 1, hold_next, key_of(0, 0, 100 + hold_next % 64), OP_ADD, 32'd1);
+          hold_next++;
+          play();
+        end
+      join
+      wait_lanes_idle();
+      wait_cycles(12);
+      occupancy++;
+      expect_read(hwm_register(0), occupancy);
+    end
+    release_held();
+
+    // OCCUPANCY FALLING IN THE CYCLE OF THE WRITE
+    // The ring drains one update a cycle from 24 while the write moves later, in two partitions. The
+    // mark loads the occupancy of its own cycle, and the occupancy only falls after it.
+    reg_write(hwm_register(3), 32'h0);
+    reg_write(hwm_register(4), 32'h0);
+    partial = 0;
+    for (int delay = 0; delay <= 30; delay++) begin
+      target = (delay % 2 == 0) ? 4 : 3;
+      hold_updates(target, 24);
+      expect_read(hwm_register(target), 32'd24);
+      @(posedge axi_edge);
+      fork
+        begin
+          wait_cycles(delay);
+          axi_write(hwm_register(target), ~32'(delay), 4'hF, result);
+        end
+        begin
+          wait_cycles(4);
+          free_held(freed);
+        end
+      join
+      settle();
+      if (judge("write", hwm_register(target), result, RESP_OKAY)) begin
+        drained = result.request_cycle + HWM_LOADED - (freed + DRAIN_START) + 1;
+        occupancy = 24 - ((drained < 0) ? 0 : ((drained > 24) ? 24 : drained));
+        expect_read(hwm_register(target), 32'(occupancy));
+        if (occupancy > 0 && occupancy < 24) partial++;
+      end
+    end
+    if (partial < 16) fail($sformatf("only %0d RING_HWM writes met the ring while it drained", partial));
+
+    // CORE RESET
+    fork
+      pulse_core_reset(CORE_RESET_MIN + 30, random_fraction());
+      begin
+        wait_core_effect();
+        wait_cycles(2);
+        reg_write(hwm_register(1), 32'h0);
+      end
+      begin
+        wait_core_end();
+        axi_write(hwm_register(5), 32'h0, 4'hF, result, 1'b1);
+      end
+    join
+    wait_core_ready();
+    void'(judge("write", hwm_register(5), result, RESP_OKAY));
+    for (int bucket = 0; bucket < BUCKETS; bucket++) expect_read(hwm_register(bucket), 32'd0);
+    hold_updates(1, 5);
+    expect_read(hwm_register(1), 32'd5);
+    release_held();
+    expect_read(hwm_register(1), 32'd5);
+
+    check_statistics(1'b0);
+  endtask
