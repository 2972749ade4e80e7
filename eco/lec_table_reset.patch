diff --git a/rtl/lec_lane.sv b/rtl/lec_lane.sv
--- a/rtl/lec_lane.sv
+++ b/rtl/lec_lane.sv
@@ -226,6 +226,7 @@
   lec_lane_table u_table (
     .clk               (core_clk),
     .rst_n             (rst_n),
+    .in_reset          (in_reset),
     .stall             (stall),
     .shot_read         (address_shot_read),
     .shot_entry        (address_entry),
diff --git a/rtl/lec_lane_registers.sv b/rtl/lec_lane_registers.sv
--- a/rtl/lec_lane_registers.sv
+++ b/rtl/lec_lane_registers.sv
@@ -39,12 +39,11 @@
   logic [9:0]  port_addr;
   logic [31:0] port_wdata;
 
+  // not reset, so that a table write taken by the bus master before a core
+  // reset still reaches the table; the reset clears every register that
+  // another access could change
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      port_valid <= 1'b0;
-    end else begin
-      port_valid <= rb_valid;
-    end
+    port_valid <= rb_valid;
   end
 
   always_ff @(posedge clk) begin
@@ -142,11 +141,7 @@
 
   // table requests
   always_ff @(posedge regs_clk) begin
-    if (!rst_n) begin
-      table_request <= 1'b0;
-    end else begin
-      table_request <= port_valid && table_access;
-    end
+    table_request <= port_valid && table_access;
   end
 
   // responses
diff --git a/rtl/lec_lane_table.sv b/rtl/lec_lane_table.sv
--- a/rtl/lec_lane_table.sv
+++ b/rtl/lec_lane_table.sv
@@ -1,6 +1,7 @@
 module lec_lane_table (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        in_reset,
   input  logic        stall,
   input  logic        shot_read,
   input  logic [5:0]  shot_entry,
@@ -35,13 +36,18 @@
   assign shot_access = !stall && shot_read;
   assign hold = pending && !access;
 
+  // A write sent to the four lanes is done in each of them even when a core
+  // reset meets it, so that their tables stay equal. During reset no shot
+  // reads the table, so a pending access takes it at once.
+  always_ff @(posedge clk) begin
+    pending <= request_valid || (pending && !access && !in_reset);
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pending <= 1'b0;
       done <= 1'b0;
       fresh <= 1'b0;
     end else begin
-      pending <= request_valid || (pending && !access);
       done <= access;
       fresh <= shot_access;
     end
diff --git a/rtl/lec_top_axi_slave.sv b/rtl/lec_top_axi_slave.sv
--- a/rtl/lec_top_axi_slave.sv
+++ b/rtl/lec_top_axi_slave.sv
@@ -34,6 +34,8 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [3:0] LAST_WINDOW = 4'h5;
+  localparam logic [3:0] FIRST_LANE_WINDOW = 4'h2;
+  localparam logic [3:0] TABLE_PAGE = 4'h4;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -63,6 +65,9 @@
   logic        write_refused;
   logic        read_refused;
   logic        idle_next;
+  logic        taken;
+  logic        table_write;
+  logic        done_in_reset;
 
   assign aw_take = s_axi_awvalid & s_axi_awready;
   assign w_take = s_axi_wvalid & s_axi_wready;
@@ -179,6 +184,23 @@
     end
   end
 
+  // A table write that the core has taken goes on to every lane's table
+  // through a core reset, so that reset does not make it fail.
+  assign table_write = request_write
+                     && request_addr[15:12] >= FIRST_LANE_WINDOW
+                     && request_addr[11:8] == TABLE_PAGE;
+  assign done_in_reset = taken && table_write;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      taken <= 1'b0;
+    end else if (state == WAIT_CORE) begin
+      taken <= taken | core_engaged;
+    end else begin
+      taken <= 1'b0;
+    end
+  end
+
   // responses
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -197,7 +219,11 @@
       s_axi_rdata <= '0;
     end else begin
       if (state != WRITE_RESPONSE && state_next == WRITE_RESPONSE) begin
-        s_axi_bresp <= (state == WAIT_CORE && acknowledge && !response_error) ? OKAY : SLVERR;
+        if (state == WAIT_CORE && acknowledge) begin
+          s_axi_bresp <= response_error ? SLVERR : OKAY;
+        end else begin
+          s_axi_bresp <= (state == WAIT_CORE && done_in_reset) ? OKAY : SLVERR;
+        end
       end
       if (state != READ_RESPONSE && state_next == READ_RESPONSE) begin
         s_axi_rresp <= (state == WAIT_CORE && acknowledge && !response_error) ? OKAY : SLVERR;
diff --git a/tb/lec_tb.sv b/tb/lec_tb.sv
--- a/tb/lec_tb.sv
+++ b/tb/lec_tb.sv
@@ -1350,6 +1350,202 @@
     end
   endtask
 
+  // A table write is sent to all four lanes. A core reset in effect on any of
+  // the three clk edges after the edge that takes the write's address and data
+  // makes it complete with SLVERR and change no lane; a later one lets it finish
+  // in all four lanes with OKAY. A lane GRID write that the reset meets before
+  // its response completes with SLVERR. The reset falls at each cycle around
+  // the write, held for the least time allowed or longer, with the lanes idle
+  // or with shots flowing and their outputs stalled in different ways, and in
+  // some trials with the AXI reset at the same time.
+  localparam int SWEEP_TABLE = 0;
+  localparam int SWEEP_LIMIT = 1;
+  localparam int SWEEP_GRID = 2;
+
+  task automatic reset_trial(int kind, int pattern, int offset, bit axi_too, int trial, ref int answered[2]);
+    int patterns[4][4] = '{'{100, 100, 100, 100}, '{0, 100, 100, 100}, '{100, 100, 100, 0}, '{100, 40, 100, 100}};
+    string what;
+    stripe_data stripe;
+    logic [15:0] address;
+    logic [27:0] old_value;
+    logic [27:0] new_value;
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    logic [27:0] readback[4];
+    logic [27:0] want;
+    bit lost;
+    bit read_lost;
+    bit refused;
+    int entry;
+    int lane;
+    int hold;
+    int epoch;
+    longint taken_cycle;
+    longint answer_cycle;
+    longint reset_cycle;
+    longint reset_end;
+
+    out_ready_percent = patterns[pattern];
+    if (pattern > 0) begin
+      stripe = generator.random_stripe(250, 7, 12, 1);
+      send(stripe);
+      wait_pass2_index(stripe.id, 120);
+    end
+    hold = (offset & 1) ? 6 : 3;
+    lane = trial % 4;
+    entry = (kind == SWEEP_LIMIT) ? 63 : 1 + trial % 10;
+    old_value = lanes[0].table_entry[entry];
+    case (kind)
+      SWEEP_TABLE: new_value = old_value ^ 28'(28'h5A5A5A5 + 28'(trial * 16'h1357));
+      SWEEP_LIMIT: new_value = {old_value[27:8], 8'(4 + trial % 7)};
+      default: new_value = 28'(9 + trial % 3);
+    endcase
+    address = (kind == SWEEP_GRID) ? lane_address(lane, LANE_GRID) : table_address(lane, entry);
+    what = $sformatf("reset sweep trial %0d (%s, outputs %0d %0d %0d %0d, reset falls %0d cycles after the write is taken, held %0d%s)",
+      trial, (kind == SWEEP_GRID) ? "GRID" : $sformatf("TABLE[%0d]", entry), patterns[pattern][0], patterns[pattern][1],
+      patterns[pattern][2], patterns[pattern][3], offset, hold, axi_too ? ", AXI reset too" : "");
+
+    // the write starts four axi_clk edges on, so its address and data are
+    // taken twelve clk edges on; the resets fall relative to that edge
+    taken_cycle = -1;
+    answer_cycle = -1;
+    reset_cycle = -1;
+    epoch = reset_epoch;
+    @(posedge axi_clk);
+    fork
+      begin
+        repeat (4) @(posedge axi_clk);
+        axi_write(address, {4'h0, new_value}, 4'hF, response, lost);
+      end
+      begin
+        repeat (12 + offset) @(posedge clk);
+        #(period_ns * 0.3);
+        rst_n = 1'b0;
+        reset_cycle = cycle + 3;
+        repeat (hold) @(posedge clk);
+        core_reset_release();
+      end
+      if (axi_too) begin
+        repeat (12 + offset) @(posedge clk);
+        axi_reset_pulse(4);
+      end
+      begin
+        for (int edges = 0; edges < 40 && answer_cycle < 0; edges++) begin
+          @(posedge axi_clk);
+          if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
+            #(period_ns * 0.1);
+            taken_cycle = cycle;
+          end else begin
+            #(period_ns * 0.1);
+          end
+          if (s_axi_bvalid === 1'b1) begin
+            answer_cycle = cycle;
+          end
+        end
+      end
+    join
+    while (reset_epoch == epoch) begin
+      @(posedge clk);
+    end
+    reset_end = core_reset_end_cycle;
+    if (axi_too) begin
+      while (axi_quiet) begin
+        @(posedge axi_clk);
+      end
+    end
+    if (taken_cycle < 0) begin
+      fail($sformatf("%s: the address and data were never taken together", what));
+      return;
+    end
+
+    // the outcome that the specification gives
+    refused = reset_cycle <= taken_cycle + 3 && reset_end >= taken_cycle + 1;
+    if (!lost) begin
+      answered[response == OKAY]++;
+      if (kind == SWEEP_GRID) begin
+        if (response !== ((answer_cycle > reset_cycle) ? SLVERR : OKAY)) begin
+          fail($sformatf("%s: response %b at cycle %0d, reset from cycle %0d", what, response, answer_cycle, reset_cycle));
+        end
+      end else if (response !== (refused ? SLVERR : OKAY)) begin
+        fail($sformatf("%s: response %b, expected %s (taken at cycle %0d, reset from %0d to %0d)", what, response,
+          refused ? "SLVERR" : "OKAY", taken_cycle, reset_cycle, reset_end));
+      end
+    end else if (!axi_too) begin
+      fail($sformatf("%s: response lost", what));
+    end
+
+    // every lane as the response says, or all alike when it was lost
+    if (kind == SWEEP_GRID) begin
+      reg_check(lane_address(lane, LANE_GRID), 32'd12, 32'hF, $sformatf("%s: GRID after the reset", what));
+      return;
+    end
+    for (int k = 0; k < 4; k++) begin
+      axi_read(table_address(k, entry), data, read_response, read_lost);
+      if (read_lost || read_response !== OKAY) begin
+        fail($sformatf("%s: read of lane %0d TABLE[%0d]: response %b lost=%0d", what, k, entry, read_response, read_lost));
+      end
+      readback[k] = data[27:0];
+    end
+    want = lost ? readback[0] : ((response == OKAY) ? new_value : old_value);
+    if (want !== old_value && want !== new_value) begin
+      fail($sformatf("%s: lane 0 TABLE[%0d] reads 0x%07h, neither old 0x%07h nor new 0x%07h", what, entry, want, old_value, new_value));
+    end
+    for (int k = 0; k < 4; k++) begin
+      if (readback[k] !== want) begin
+        fail($sformatf("%s: response %s lost=%0d, lane %0d TABLE[%0d] reads 0x%07h, old 0x%07h, new 0x%07h", what,
+          (response == OKAY) ? "OKAY" : "SLVERR", lost, k, entry, readback[k], old_value, new_value));
+      end
+    end
+
+    // the reset came after the write, so the limit register holds no limit
+    // whatever entry 63 now holds
+    if (want === new_value) begin
+      for (int k = 0; k < 4; k++) begin
+        lanes[k].table_entry[entry] = new_value;
+      end
+      table_version[entry]++;
+    end
+  endtask
+
+  task automatic table_write_reset_sweep();
+    int answered[2] = '{0, 0};
+    int trial = 0;
+    for (int offset = -10; offset <= 15; offset++) begin
+      reset_trial(SWEEP_TABLE, 0, offset, 0, trial++, answered);
+    end
+    for (int pattern = 1; pattern < 4; pattern++) begin
+      for (int offset = -2; offset <= 12; offset++) begin
+        reset_trial(SWEEP_TABLE, pattern, offset, 0, trial++, answered);
+      end
+    end
+    for (int offset = -1; offset <= 3; offset++) begin
+      reset_trial(SWEEP_LIMIT, 0, offset, 0, trial++, answered);
+    end
+    for (int pattern = 0; pattern < 2; pattern++) begin
+      for (int offset = -2; offset <= 12; offset++) begin
+        reset_trial(SWEEP_GRID, pattern, offset, 0, trial++, answered);
+      end
+    end
+    for (int pattern = 0; pattern < 4; pattern += 3) begin
+      for (int offset = -2; offset <= 8; offset++) begin
+        reset_trial(SWEEP_TABLE, pattern, offset, 1, trial++, answered);
+      end
+    end
+    note($sformatf("reset sweep: %0d trials, %0d answered OKAY, %0d SLVERR", trial, answered[1], answered[0]));
+    if (answered[0] == 0 || answered[1] == 0) begin
+      fail("reset sweep: the resets did not reach both sides of the point where the write is taken");
+    end
+    out_ready_percent = '{100, 100, 100, 100};
+    send(generator.random_stripe(160, 8, 12, 1));
+    send(generator.random_stripe(160, 9, 12, 1));
+    wait_drained();
+    check_counters();
+    for (int k = 0; k < 4; k++) begin
+      check_table(k);
+    end
+  endtask
+
   task automatic test_core_reset();
     stripe_data first;
     stripe_data second;
@@ -1419,6 +1615,7 @@
     wait_drained();
     check_counters();
     out_ready_percent = '{100, 100, 100, 100};
+    table_write_reset_sweep();
   endtask
 
   // run 4: AXI reset alone while shots flow
