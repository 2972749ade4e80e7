diff --git a/model/lec_model_pkg.sv b/model/lec_model_pkg.sv
index 650b27d..8709ab6 100644
--- a/model/lec_model_pkg.sv
+++ b/model/lec_model_pkg.sv
@@ -368,6 +368,15 @@ package lec_model_pkg;
       return max_of(-limit, min_of(limit, bias));
     endfunction
 
+    // LIMIT as the lane reads it: 15:8 lower bound, 6:0 upper bound
+    function logic [31:0] limit_register();
+      logic [7:0] lower;
+      logic [6:0] upper;
+      lower = 8'(min_of(limit, 128));
+      upper = 7'(min_of(limit, 127));
+      return {16'h0000, lower, 1'b0, upper};
+    endfunction
+
     // clip against the newest entry of the row, then keep or drop
     function void place(longint key, longint left, longint right, longint bottom, longint height, logic [3:0] shape, ref out_beat_t outputs[$]);
       longint reference_left;
diff --git a/rtl/lec_lane.sv b/rtl/lec_lane.sv
index 10e6233..8ecca0a 100644
--- a/rtl/lec_lane.sv
+++ b/rtl/lec_lane.sv
@@ -422,6 +422,8 @@ module lec_lane #(
     .entries         (buffer_entries),
     .table_done      (table_done),
     .table_read_data (table_read_data),
+    .limit_upper     (limit_upper),
+    .limit_lower     (limit_lower),
     .table_request   (table_request),
     .table_write     (table_request_write),
     .table_index     (table_request_index),
diff --git a/rtl/lec_lane_registers.sv b/rtl/lec_lane_registers.sv
index a185a0f..1cdb82e 100644
--- a/rtl/lec_lane_registers.sv
+++ b/rtl/lec_lane_registers.sv
@@ -22,6 +22,8 @@ module lec_lane_registers (
   input  logic [9:0]         entries,
   input  logic               table_done,
   input  logic [27:0]        table_read_data,
+  input  logic [6:0]         limit_upper,
+  input  logic [7:0]         limit_lower,
   output logic               table_request,
   output logic               table_write,
   output logic [5:0]         table_index,
@@ -79,6 +81,7 @@ module lec_lane_registers (
       10'h007: read_value = drops;
       10'h008: read_value = clips;
       10'h009: read_value = clip_drops;
+      10'h00A: read_value = {16'b0, limit_lower, 1'b0, limit_upper};
       default: begin
         read_value = 32'b0;
         known = 1'b0;
diff --git a/tb/lec_tb.sv b/tb/lec_tb.sv
index 7979fe9..b3bc7e2 100644
--- a/tb/lec_tb.sv
+++ b/tb/lec_tb.sv
@@ -37,11 +37,13 @@ module lec_tb;
   localparam logic [15:0] LANE_DROPS = 16'h01C;
   localparam logic [15:0] LANE_CLIPS = 16'h020;
   localparam logic [15:0] LANE_CLIP_DROPS = 16'h024;
+  localparam logic [15:0] LANE_LIMIT = 16'h028;
   localparam logic [15:0] LANE_TABLE = 16'h400;
 
   localparam logic [31:0] TOP_ID_VALUE = 32'h4C454331;
   localparam logic [31:0] DENSITY_ID_VALUE = 32'h4C454344;
   localparam logic [31:0] LANE_ID_VALUE = 32'h4C45434C;
+  localparam logic [31:0] LIMIT_RESET_VALUE = 32'h0000807F;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -1595,6 +1597,7 @@ module lec_tb;
     reg_write(lane_address(0, LANE_ID), 32'h0);
     reg_write(lane_address(1, LANE_SHOTS_OUT), 32'h9);
     reg_write(lane_address(2, LANE_STATUS), 32'h0);
+    reg_write(lane_address(0, LANE_LIMIT), 32'h1);
     reg_check(TOP_WINDOW + TOP_ID, TOP_ID_VALUE, '1, "top ID after a write");
     reg_check(TOP_WINDOW + TOP_SHOTS, 32'h0, '1, "top SHOTS after a write");
     reg_check(TOP_WINDOW + TOP_STATUS, 32'h0, 32'h7, "top STATUS after a write");
@@ -1603,6 +1606,7 @@ module lec_tb;
     reg_check(lane_address(0, LANE_ID), LANE_ID_VALUE, '1, "lane ID after a write");
     reg_check(lane_address(1, LANE_SHOTS_OUT), 32'h0, '1, "lane SHOTS_OUT after a write");
     reg_check(lane_address(2, LANE_STATUS), 32'h2, 32'hFFF, "lane STATUS after a write");
+    reg_check(lane_address(0, LANE_LIMIT), LIMIT_RESET_VALUE, '1, "lane LIMIT after a write");
 
     // errors change nothing
     write_expect_error(16'h6000, 32'h1, 4'hF, "outside the windows");
@@ -1616,7 +1620,7 @@ module lec_tb;
     write_expect_error(DENSITY_WINDOW + 16'h024, 32'h1, 4'hF, "undecoded density offset");
     read_expect_error(DENSITY_WINDOW + 16'h400, "undecoded density offset");
     read_expect_error(DENSITY_WINDOW + 16'hFFC, "undecoded density offset");
-    write_expect_error(lane_address(0, 16'h028), 32'h1, 4'hF, "undecoded lane offset");
+    write_expect_error(lane_address(0, 16'h02C), 32'h1, 4'hF, "undecoded lane offset");
     read_expect_error(lane_address(1, 16'h3FC), "undecoded lane offset");
     read_expect_error(lane_address(2, 16'h500), "undecoded lane offset");
     write_expect_error(lane_address(3, 16'hFFC), 32'h1, 4'hF, "undecoded lane offset");
@@ -2638,6 +2642,116 @@ module lec_tb;
     check_counters();
   endtask
 
+  // run 13: limit read-back
+
+  task automatic check_limit_register(string why);
+    for (int k = 0; k < 4; k++) begin
+      reg_check(lane_address(k, LANE_LIMIT), lanes[k].limit_register(), '1, $sformatf("lane %0d LIMIT %s", k, why));
+    end
+  endtask
+
+  task automatic check_limit_reset(string why);
+    for (int k = 0; k < 4; k++) begin
+      reg_check(lane_address(k, LANE_LIMIT), LIMIT_RESET_VALUE, '1, $sformatf("lane %0d LIMIT %s", k, why));
+    end
+  endtask
+
+  task automatic test_readback();
+    int limits[6] = '{0, 128, 1, 129, 127, 255};
+    logic [31:0] ignored[4] = '{32'h00000000, 32'hFFFFFFFF, 32'h0000FF00, 32'h00000001};
+    stripe_data first;
+    stripe_data after;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit lost;
+    int limit;
+    check_limit_reset("after the reset");
+
+    // each limit written through every lane's window; neighbours in the list
+    // read differently, so that every write shows in LIMIT
+    for (int window = 0; window < 4; window++) begin
+      foreach (limits[i]) begin
+        write_entry_value(63, limit_value(limits[i]), window);
+        check_limit_register($sformatf("after L = %0d through lane %0d", limits[i], window));
+        check_entry_63($sformatf("after L = %0d through lane %0d", limits[i], window));
+      end
+    end
+
+    // other entries and a refused write keep the limit
+    write_entry_value(63, limit_value(45), 1);
+    write_entry_value(62, {20'hA5A5A, 8'h80}, 2);
+    write_entry_value(0, {20'h5A5A5, 8'hFF}, 3);
+    write_expect_error(table_address(0, 63), 32'h0ABCD80, 4'b0111, "wstrb 0111");
+    check_limit_register("after writes to other entries");
+    check_entry_63("after writes to other entries");
+
+    // writes to LIMIT are ignored
+    for (int k = 0; k < 4; k++) begin
+      reg_write(lane_address(k, LANE_LIMIT), ignored[k]);
+    end
+    check_limit_register("after writes to LIMIT");
+    check_entry_63("after writes to LIMIT");
+
+    // undecoded offsets after LIMIT and below the table
+    for (int k = 0; k < 4; k++) begin
+      read_expect_error(lane_address(k, 16'h02C), "undecoded lane offset");
+      write_expect_error(lane_address(k, 16'h02C), 32'h00000007, 4'hF, "undecoded lane offset");
+      read_expect_error(lane_address(k, 16'h3FC), "undecoded lane offset");
+      write_expect_error(lane_address(k, 16'h3FC), 32'h00000007, 4'hF, "undecoded lane offset");
+    end
+    check_limit_register("after refused accesses");
+    check_entry_63("after refused accesses");
+
+    // a core reset alone in traffic, once for each lane's first-cycle read
+    load_default_table();
+    configure(12, 10, 3000, -1500, 1200, -900, 700, 400, 100, -200);
+    generator.defaults(12);
+    generator.size_min = 200;
+    generator.size_max = 900;
+    generator.row_percent = 20;
+    out_ready_percent = '{80, 80, 80, 80};
+    for (int k = 0; k < 4; k++) begin
+      limit = int'(stimulus.range(0, 126));
+      write_entry_value(63, limit_value(limit), (k + 1) % 4);
+      check_limit_register("before the core reset");
+      first = generator.random_stripe(240, 4 * k, 12, 1);
+      send(first);
+      send(generator.random_stripe(240, 4 * k + 1, 12, 1));
+      start_background();
+      wait_pass2_index(first.id, 100);
+      core_reset_assert();
+      @(core_reset_taken);
+      after = generator.random_stripe(160, 4 * k + 2, 12, 1);
+      after.pass2_early = 1;
+      pass1_hold_last = 1;
+      send(after);
+      repeat (4) @(posedge axi_clk);
+      read_expect_error(lane_address(k, LANE_LIMIT), "core in reset");
+      write_expect_error(lane_address(k, LANE_LIMIT), 32'h0, 4'hF, "core in reset");
+
+      // the background reads stop before the release, so that the read below
+      // is the only one waiting and goes out in the first cycle
+      stop_background();
+      core_reset_release();
+      @(core_reset_ended);
+      axi_read(lane_address(k, LANE_LIMIT), data, response, lost, 1);
+      if (lost || response !== OKAY || data !== LIMIT_RESET_VALUE) begin
+        fail($sformatf("lane %0d LIMIT read in the first cycle after the core reset: response %b data 0x%08h lost=%0d, expected 0x%08h", k, response, data, lost, LIMIT_RESET_VALUE));
+      end
+      check_limit_reset("after the core reset");
+      check_entry_63("after the core reset");
+      restore_weights_and_gains();
+      pass1_hold_last = 0;
+      send(generator.random_stripe(160, 4 * k + 3, 12, 1));
+      wait_drained();
+      check_counters();
+      check_limit_reset("after traffic");
+      check_entry_63("after traffic");
+      note($sformatf("readback: core reset %0d with L = %0d, first-cycle read in lane %0d", k, limit, k));
+    end
+    out_ready_percent = '{100, 100, 100, 100};
+  endtask
+
   // main
 
   initial begin
@@ -2710,8 +2824,13 @@ module lec_tb;
       "idle": test_idle();
       "density": test_density();
       "random": test_random();
-      "limit": test_limit();
+      // LIMIT's read-back runs first, while the lanes' limits are at reset
+      "limit": begin
+        test_readback();
+        test_limit();
+      end
       "gating": test_gating();
+      "readback": test_readback();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if ($value$plusargs("rest_cycles=%d", rest_cycles) && rest_cycles > 0) begin
