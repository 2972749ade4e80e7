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
@@ -1350,6 +1350,96 @@
     end
   endtask
 
+  // A table write is sent to all four lanes; a core reset that meets it must
+  // leave it done in every lane with OKAY, or in none with SLVERR. The reset
+  // falls from two clk cycles before to 15 after the edge that takes the
+  // write's address and data, with shots flowing and the lanes' outputs
+  // stalled in different ways.
+  task automatic table_write_reset_sweep();
+    int patterns[4][4] = '{'{100, 100, 100, 100}, '{0, 100, 100, 100}, '{100, 100, 100, 0}, '{100, 40, 100, 100}};
+    int trial = 0;
+    int answered[2] = '{0, 0};
+    int taken_edges;
+    stripe_data stripe;
+    logic [27:0] old_value;
+    logic [27:0] new_value;
+    logic [27:0] want;
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    bit lost;
+    int entry;
+    for (int pattern = 0; pattern < 4; pattern++) begin
+      for (int offset = -2; offset <= 15; offset++) begin
+        out_ready_percent = patterns[pattern];
+        if (pattern > 0) begin
+          stripe = generator.random_stripe(250, 7, 12, 1);
+          send(stripe);
+          wait_pass2_index(stripe.id, 120);
+        end
+        entry = 1 + trial % 10;
+        old_value = lanes[0].table_entry[entry];
+        new_value = old_value ^ 28'(28'h5A5A5A5 + 28'(trial * 16'h1357));
+        taken_edges = 0;
+        fork
+          axi_write(table_address(trial % 4, entry), {4'h0, new_value}, 4'hF, response, lost);
+          begin
+            @(posedge axi_clk);
+            repeat (2 + offset) @(posedge clk);
+            #(period_ns * 0.3);
+            rst_n = 1'b0;
+          end
+          begin
+            @(posedge axi_clk);
+            do begin
+              @(posedge axi_clk);
+              taken_edges += 2;
+            end while (!(s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) && taken_edges < 40);
+          end
+        join
+        if (taken_edges != 2) begin
+          fail($sformatf("table write sweep trial %0d: address and data taken %0d clk cycles after the write started, not 2", trial, taken_edges));
+        end
+        repeat (6) @(posedge clk);
+        core_reset_release();
+        @(core_reset_ended);
+        if (lost || (response !== OKAY && response !== SLVERR)) begin
+          fail($sformatf("table write sweep trial %0d: response %b lost=%0d", trial, response, lost));
+          continue;
+        end
+        answered[response == OKAY]++;
+        want = (response == OKAY) ? new_value : old_value;
+        for (int k = 0; k < 4; k++) begin
+          axi_read(table_address(k, entry), data, read_response, lost);
+          if (lost || read_response !== OKAY || data[27:0] !== want) begin
+            fail($sformatf("table write sweep trial %0d (outputs %0d %0d %0d %0d, reset falls %0d cycles after the write is taken): response %s, lane %0d TABLE[%0d] reads 0x%07h (%b), old 0x%07h, new 0x%07h",
+              trial, patterns[pattern][0], patterns[pattern][1], patterns[pattern][2], patterns[pattern][3], offset,
+              (response == OKAY) ? "OKAY" : "SLVERR", k, entry, data[27:0], read_response, old_value, new_value));
+          end
+        end
+        if (response == OKAY) begin
+          for (int k = 0; k < 4; k++) begin
+            lanes[k].write_entry(entry, new_value);
+          end
+          table_version[entry]++;
+        end
+        trial++;
+      end
+    end
+    note($sformatf("table write sweep: %0d trials, %0d answered OKAY, %0d SLVERR", trial, answered[1], answered[0]));
+    if (answered[0] == 0 || answered[1] == 0) begin
+      fail("table write sweep: the resets did not reach both sides of the point where the write is taken");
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
@@ -1419,6 +1509,7 @@
     wait_drained();
     check_counters();
     out_ready_percent = '{100, 100, 100, 100};
+    table_write_reset_sweep();
   endtask
 
   // run 4: AXI reset alone while shots flow
