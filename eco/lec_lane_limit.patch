diff --git a/model/lec_model_pkg.sv b/model/lec_model_pkg.sv
index 897d331..650b27d 100644
--- a/model/lec_model_pkg.sv
+++ b/model/lec_model_pkg.sv
@@ -249,6 +249,7 @@ package lec_model_pkg;
     int grid;
     longint sr_gain;
     logic [27:0] table_entry[64];
+    longint limit;
     longint window_key[$];
     longint window_left[$];
     longint window_right[$];
@@ -269,7 +270,9 @@ package lec_model_pkg;
       reset();
     endfunction
 
+    // the table keeps its entries, the limit register does not
     function void reset();
+      limit = 255;
       window_key.delete();
       window_left.delete();
       window_right.delete();
@@ -282,6 +285,14 @@ package lec_model_pkg;
       stripes = 0;
     endfunction
 
+    // every table write; entry 63 also loads the edge-bias limit
+    function void write_entry(int entry, logic [27:0] value);
+      table_entry[entry] = value;
+      if (entry == 63) begin
+        limit = value[7:0];
+      end
+    endfunction
+
     // index and fraction half a pitch below the centre, clamped to the tile
     function void map_position(longint centre, bit is_row, output int index0, output int index1, output int fraction);
       longint half;
@@ -328,7 +339,8 @@ package lec_model_pkg;
       return base + ((slope * offset) >>> 4);
     endfunction
 
-    function longint edge_bias(logic [63:0] shot, map_tile tile);
+    // lb + cd + sr in 1/16 AU
+    function longint total_bias(logic [63:0] shot, map_tile tile);
       int i0;
       int i1;
       int j0;
@@ -338,18 +350,24 @@ package lec_model_pkg;
       longint lb;
       longint srd;
       longint sr;
-      longint total;
-      longint bias;
       map_position(shot_x(shot) + (shot_w(shot) >> 1), 1'b0, i0, i1, fx);
       map_position(shot_y(shot) + (shot_h(shot) >> 1), 1'b1, j0, j1, fy);
       lb = bilinear(tile.lb(i0, j0), tile.lb(i1, j0), tile.lb(i0, j1), tile.lb(i1, j1), fx, fy);
       srd = bilinear(tile.srd(i0, j0), tile.srd(i1, j0), tile.srd(i0, j1), tile.srd(i1, j1), fx, fy);
       sr = (srd * sr_gain) >>> 16;
-      total = lb + cd_bias(shot_w(shot)) + sr;
-      bias = (total + 8) >>> 4;
+      return lb + cd_bias(shot_w(shot)) + sr;
+    endfunction
+
+    function longint edge_bias(logic [63:0] shot, map_tile tile);
+      longint bias;
+      bias = (total_bias(shot, tile) + 8) >>> 4;
       return max_of(-128, min_of(127, bias));
     endfunction
 
+    function longint limited_bias(longint bias);
+      return max_of(-limit, min_of(limit, bias));
+    endfunction
+
     // clip against the newest entry of the row, then keep or drop
     function void place(longint key, longint left, longint right, longint bottom, longint height, logic [3:0] shape, ref out_beat_t outputs[$]);
       longint reference_left;
@@ -410,7 +428,7 @@ package lec_model_pkg;
       longint piece_bottom;
       longint piece_height;
       shots_in++;
-      bias = edge_bias(shot, tile);
+      bias = limited_bias(edge_bias(shot, tile));
 
       // edge move
       left = max_of(shot_x(shot) - bias, 0);
diff --git a/rtl/lec_lane.sv b/rtl/lec_lane.sv
index 9b1ee43..10e6233 100644
--- a/rtl/lec_lane.sv
+++ b/rtl/lec_lane.sv
@@ -74,6 +74,11 @@ module lec_lane #(
   logic               bias_valid;
   logic               bias_marker;
   logic signed [7:0]  bias;
+  logic        [6:0]  limit_upper;
+  logic        [7:0]  limit_lower;
+  logic               table_write_valid;
+  logic        [5:0]  table_write_addr;
+  logic        [27:0] table_write_data;
   logic        [19:0] bias_x;
   logic        [19:0] bias_y;
   logic        [20:0] bias_x_end;
@@ -232,7 +237,10 @@ module lec_lane #(
     .entry             (table_entry),
     .done              (table_done),
     .read_data         (table_read_data),
-    .busy              (table_busy)
+    .busy              (table_busy),
+    .table_write_valid (table_write_valid),
+    .table_write_addr  (table_write_addr),
+    .table_write_data  (table_write_data)
   );
 
   // stages 4 to 6
@@ -261,6 +269,8 @@ module lec_lane #(
     .loading_bias   (loading_bias),
     .short_range    (short_range),
     .sr_gain        (sr_gain),
+    .limit_upper    (limit_upper),
+    .limit_lower    (limit_lower),
     .bias_valid     (bias_valid),
     .bias_marker    (bias_marker),
     .bias           (bias),
@@ -272,6 +282,17 @@ module lec_lane #(
     .busy           (bias_busy)
   );
 
+  // edge-bias limit from table entry 63
+  lec_lane_limit u_limit (
+    .clk               (core_clk),
+    .rst_n             (rst_n),
+    .table_write_valid (table_write_valid),
+    .table_write_addr  (table_write_addr),
+    .table_write_data  (table_write_data),
+    .upper             (limit_upper),
+    .lower             (limit_lower)
+  );
+
   // stage 9
   lec_lane_edge u_edge (
     .clk          (core_clk),
diff --git a/rtl/lec_lane_bias.sv b/rtl/lec_lane_bias.sv
index b0fc5ca..120a9bf 100644
--- a/rtl/lec_lane_bias.sv
+++ b/rtl/lec_lane_bias.sv
@@ -10,6 +10,8 @@ module lec_lane_bias (
   input  logic signed [15:0] loading_bias,
   input  logic        [15:0] short_range,
   input  logic signed [15:0] sr_gain,
+  input  logic        [6:0]  limit_upper,
+  input  logic        [7:0]  limit_lower,
   output logic               bias_valid,
   output logic               bias_marker,
   output logic signed [7:0]  bias,
@@ -155,23 +157,30 @@ module lec_lane_bias (
     end
   end
 
-  // stage 8: total edge bias, saturated
+  // stage 8: total edge bias, saturated at the limit
   logic signed [32:0] sr_product;
+  logic signed [16:0] sr_part;
   logic signed [18:0] total;
-  logic signed [14:0] rounded;
+  logic signed [19:0] above_margin;
+  logic signed [19:0] below_margin;
   logic signed [7:0]  saturated;
 
   assign sr_product = (33'(s7_sr_high) <<< 8) + 33'(s7_sr_low);
-  assign total = 19'(s7_lb_cd) + 19'(signed'(sr_product[32:16]));
-  assign rounded = total[18:4];
+  assign sr_part = signed'(sr_product[32:16]);
+  assign total = 19'(s7_lb_cd) + 19'(sr_part);
+
+  // Both bounds are compared on the unrounded total, in sums of their own
+  // beside the total, so that the limit adds no adder after it.
+  assign above_margin = 20'(s7_lb_cd) + 20'(sr_part) - 20'({limit_upper, 4'b0000}) - 20'sd16;
+  assign below_margin = 20'(s7_lb_cd) + 20'(sr_part) + 20'({limit_lower, 4'b0000});
 
   always_comb begin
-    if (rounded > 15'sd127) begin
-      saturated = 8'sd127;
-    end else if (rounded < -15'sd128) begin
-      saturated = -8'sd128;
+    if (!above_margin[19]) begin
+      saturated = signed'({1'b0, limit_upper});
+    end else if (below_margin[19]) begin
+      saturated = -signed'(limit_lower);
     end else begin
-      saturated = rounded[7:0];
+      saturated = total[11:4];
     end
   end
 
diff --git a/rtl/lec_lane_limit.sv b/rtl/lec_lane_limit.sv
new file mode 100644
index 0000000..5c9d06f
--- /dev/null
+++ b/rtl/lec_lane_limit.sv
@@ -0,0 +1,31 @@
+module lec_lane_limit (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        table_write_valid,
+  input  logic [5:0]  table_write_addr,
+  input  logic [27:0] table_write_data,
+  output logic [6:0]  upper,
+  output logic [7:0]  lower
+);
+
+  localparam logic [5:0] LIMIT_ENTRY = 6'd63;
+
+  logic       load;
+  logic [7:0] limit;
+
+  assign load = table_write_valid && table_write_addr == LIMIT_ENTRY;
+  assign limit = table_write_data[7:0];
+
+  // The limit is kept as the two bounds that it sets on the 8-bit bias, so
+  // that the bias stage compares against registers. Reset leaves the bias free.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      upper <= 7'd127;
+      lower <= 8'd128;
+    end else if (load) begin
+      upper <= (limit > 8'd127) ? 7'd127 : limit[6:0];
+      lower <= (limit > 8'd128) ? 8'd128 : limit;
+    end
+  end
+
+endmodule
diff --git a/rtl/lec_lane_table.sv b/rtl/lec_lane_table.sv
index c3e856b..a7db5f0 100644
--- a/rtl/lec_lane_table.sv
+++ b/rtl/lec_lane_table.sv
@@ -12,7 +12,10 @@ module lec_lane_table (
   output logic [27:0] entry,
   output logic        done,
   output logic [27:0] read_data,
-  output logic        busy
+  output logic        busy,
+  output logic        table_write_valid,
+  output logic [5:0]  table_write_addr,
+  output logic [27:0] table_write_data
 );
 
   logic        pending;
@@ -25,11 +28,6 @@ module lec_lane_table (
   logic [27:0] saved;
   logic [27:0] macro_data;
 
-  // every write into the table, for the entry-63 register
-  logic        table_write_valid;
-  logic [5:0]  table_write_addr;
-  logic [27:0] table_write_data;
-
   // A register access takes the table in a cycle without a shot read, in the
   // bubble that the address stage inserts or during a stall. A shot that the
   // stall holds in stage 4 then uses its saved entry.
diff --git a/tb/lec_tb.sv b/tb/lec_tb.sv
index d151c37..7979fe9 100644
--- a/tb/lec_tb.sv
+++ b/tb/lec_tb.sv
@@ -1000,7 +1000,7 @@ module lec_tb;
     table_version[entry]++;
     reg_write(table_address(window_lane, entry), {4'h0, value});
     for (int k = 0; k < 4; k++) begin
-      lanes[k].table_entry[entry] = value;
+      lanes[k].write_entry(entry, value);
     end
     table_known[entry] = 1;
     table_version[entry]++;
@@ -1016,13 +1016,14 @@ module lec_tb;
     set_sr_gain(3, g3);
   endtask
 
-  // base and slope in 1/16 AU and 1/256 AU per AU
+  // base and slope in 1/16 AU and 1/256 AU per AU; entry 63 sets the
+  // edge-bias limit to 128, the lowest that leaves every bias unchanged
   task automatic load_default_table();
     for (int e = 0; e < 62; e++) begin
       set_entry(e, ((e * 37) % 61 - 20) * 8, ((e * 53) % 41 - 20) * 12, e % 4);
     end
     set_entry(62, 900, 200);
-    set_entry(63, -32768, -2048);
+    set_entry(63, -32768, -1920);
   endtask
 
   // stimulus
@@ -1511,7 +1512,7 @@ module lec_tb;
         end
       end
       for (int k = 0; k < 4; k++) begin
-        lanes[k].table_entry[entry] = readback[0][27:0];
+        lanes[k].write_entry(entry, readback[0][27:0]);
       end
       note($sformatf("AXI reset trial %0d: TABLE[%0d] %s", trial, entry, (readback[0][27:0] === new_value) ? "written" : "unchanged"));
     end
@@ -1670,7 +1671,7 @@ module lec_tb;
       table_version[50]++;
       write_and_read_together(table_address(round % 4, 50), table_address((round + 1) % 4, 50), 32'(28'h0F0F0F0 + round), 32'h0FFFFFFF, "TABLE[50]");
       for (int k = 0; k < 4; k++) begin
-        lanes[k].table_entry[50] = 28'h0F0F0F0 + 28'(round);
+        lanes[k].write_entry(50, 28'h0F0F0F0 + 28'(round));
       end
       table_version[50]++;
       write_and_read_together(TOP_WINDOW + TOP_IRQ_ENABLE, TOP_WINDOW + TOP_IRQ_ENABLE, 32'(round % 2), 32'h7, "IRQ_ENABLE");
@@ -2218,7 +2219,7 @@ module lec_tb;
     check_counters();
   endtask
 
-  // runs 10 to 12: random mix from a seed
+  // run 10: random mix from a seed
 
   task automatic random_table();
     for (int e = 0; e < 64; e++) begin
@@ -2231,6 +2232,7 @@ module lec_tb;
     int rounds;
     rounds = 3;
     random_table();
+    note($sformatf("random table: edge-bias limit %0d", lanes[0].limit));
     for (int round = 0; round < rounds; round++) begin
       grid = int'(stimulus.range(8, 14));
       configure(grid, int'(stimulus.range(grid - 4, grid + 4)),
@@ -2257,7 +2259,255 @@ module lec_tb;
     end
   endtask
 
-  // run 11: clock gates at rest and the first beats after rest
+  // run 11: edge-bias limit
+
+  // A probe keeps its centre whatever its width, so that its map and
+  // short-range terms stay put and its width alone steps the total through
+  // a CD ramp, one sixteenth of an AU a width. One ramp straddles +L and the
+  // other -L, and both are written again for every limit.
+  localparam int RAMP_ENTRIES = 20;
+  localparam int UPPER_RAMP = 20;
+  localparam int LOWER_RAMP = 40;
+  localparam int HIGH_ENTRY = 60;
+  localparam int LOW_ENTRY = 61;
+  localparam int NO_BIAS = 1000;
+
+  // bits 27:8 of entry 63 are drawn, so that only bits 7:0 can set the limit
+  function automatic logic [27:0] limit_value(int limit);
+    logic [19:0] upper;
+    upper = 20'(stimulus.next());
+    return {upper, 8'(limit)};
+  endfunction
+
+  task automatic write_entry_value(int entry, logic [27:0] value, int window_lane);
+    set_entry(entry, $signed(value[27:12]), $signed(value[11:0]), window_lane);
+  endtask
+
+  task automatic check_entry_63(string why);
+    for (int k = 0; k < 4; k++) begin
+      reg_check(table_address(k, 63), {4'h0, lanes[k].table_entry[63]}, 32'h0FFFFFFF, $sformatf("lane %0d TABLE[63] %s", k, why));
+    end
+  endtask
+
+  function automatic logic [63:0] centred_shot(longint centre, longint y, longint w, longint h, int shape);
+    return make_shot(centre - (w >> 1), y, w, h, 4'(shape));
+  endfunction
+
+  // a centre in the lane's sub-field, far enough in for the widest probe
+  function automatic longint probe_centre(int lane);
+    longint field;
+    field = generator.lane_x(lane, 0, generator.tile_width(density.grid) - 1) >> subfield;
+    return (field << subfield) + stimulus.range(520, (64'sd1 << subfield) - 8);
+  endfunction
+
+  // the tile of the next stripe, known ahead from the rows of the last one
+  function automatic map_tile tile_ahead(ref logic [63:0] pattern[$]);
+    density_model scratch;
+    scratch = new();
+    scratch.grid = density.grid;
+    scratch.weight = density.weight;
+    scratch.previous = density.previous;
+    foreach (pattern[i]) begin
+      scratch.add_shot(i % 4, pattern[i]);
+    end
+    return scratch.end_stripe();
+  endfunction
+
+  // probes whose rounded total (total + 8) >>> 4 lies one below, at and one
+  // above +L and -L (L taken as 127 and 128 at most), each at the lowest, the
+  // highest and a drawn total that rounds to it; the probe centres are drawn
+  // again until the ramp, centred on the first, reaches them
+  function automatic void plan_limit_probes(int limit, longint first_y, map_tile tile, ref logic [63:0] shots[$], ref longint intended[$], output longint upper_start, output longint lower_start);
+    int probe_side[$];
+    longint probe_centre_x[$];
+    longint probe_y[$];
+    longint probe_h[$];
+    longint probe_cd[$];
+    longint targets[2][3];
+    longint ramp_start[2];
+    longint fractions[3];
+    longint upper;
+    longint lower;
+    longint centre;
+    longint rest;
+    longint cd;
+    longint w;
+    longint y;
+    longint h;
+    bit have_start;
+    bit found;
+    upper = (limit > 127) ? 127 : limit;
+    lower = (limit > 128) ? 128 : limit;
+    for (int t = 0; t < 3; t++) begin
+      targets[0][t] = upper - 1 + t;
+      targets[1][t] = -lower - 1 + t;
+    end
+    fractions[0] = 0;
+    fractions[1] = 15;
+    fractions[2] = stimulus.range(1, 14);
+    y = first_y;
+    for (int side = 0; side < 2; side++) begin
+      have_start = 0;
+      for (int t = 0; t < 3; t++) begin
+        for (int f = 0; f < 3; f++) begin
+          for (int k = 0; k < 4; k++) begin
+            found = 0;
+            for (int attempt = 0; attempt < 100 && !found; attempt++) begin
+              centre = probe_centre(k);
+              h = stimulus.range(300, 500);
+              rest = lanes[k].total_bias(centred_shot(centre, y, 16 * UPPER_RAMP, h, 0), tile) - lanes[k].cd_bias(16 * UPPER_RAMP);
+              cd = 16 * targets[side][t] + fractions[f] - 8 - rest;
+              if (!have_start) begin
+                ramp_start[side] = cd - 16 * RAMP_ENTRIES / 2;
+                have_start = 1;
+              end
+              found = cd >= ramp_start[side] && cd < ramp_start[side] + 16 * RAMP_ENTRIES;
+            end
+            if (!found) begin
+              fail($sformatf("limit stimulus: no probe centre in lane %0d reaches a CD of %0d", k, cd));
+            end
+            probe_side.push_back(side);
+            probe_centre_x.push_back(centre);
+            probe_y.push_back(y);
+            probe_h.push_back(h);
+            probe_cd.push_back(cd);
+            intended.push_back(max_of(-128, min_of(127, targets[side][t])));
+            y += 90;
+          end
+        end
+      end
+    end
+
+    // four probes in a row go to the four lanes, one beat
+    foreach (probe_cd[i]) begin
+      if (probe_side[i] == 0) begin
+        w = 16 * UPPER_RAMP + probe_cd[i] - ramp_start[0];
+      end else begin
+        w = 16 * LOWER_RAMP + probe_cd[i] - ramp_start[1];
+      end
+      shots.push_back(centred_shot(probe_centre_x[i], probe_y[i], w, probe_h[i], i % 16));
+    end
+
+    // the ends of the bias range, far beyond it, and drawn widths
+    for (int k = 0; k < 4; k++) begin
+      shots.push_back(centred_shot(probe_centre(k), y, 16 * HIGH_ENTRY + stimulus.range(0, 15), 400, k));
+      intended.push_back(127);
+      shots.push_back(centred_shot(probe_centre(k), y + 90, 16 * LOW_ENTRY + stimulus.range(0, 15), 400, k));
+      intended.push_back(-128);
+      shots.push_back(centred_shot(probe_centre(k), y + 180, stimulus.range(16 * UPPER_RAMP, 16 * LOW_ENTRY - 1), 400, k));
+      intended.push_back(NO_BIAS);
+    end
+    upper_start = ramp_start[0];
+    lower_start = ramp_start[1];
+  endfunction
+
+  // the biases before the limit are the ones the run meant
+  function automatic void check_limit_probes(ref logic [63:0] shots[$], ref longint intended[$], input map_tile tile);
+    int lane;
+    longint bias;
+    foreach (shots[i]) begin
+      lane = int'((shot_x(shots[i]) >> subfield) % 4);
+      bias = lanes[lane].edge_bias(shots[i], tile);
+      if (intended[i] != NO_BIAS && bias != intended[i]) begin
+        fail($sformatf("limit stimulus: %s in lane %0d has bias %0d, the run meant %0d", shot_text(shots[i]), lane, bias, intended[i]));
+      end
+    end
+  endfunction
+
+  task automatic limit_stripe(int number, int limit);
+    logic [63:0] pattern[$];
+    logic [63:0] shots[$];
+    longint intended[$];
+    longint upper_start;
+    longint lower_start;
+    longint base;
+    stripe_data stripe;
+    for (int k = 0; k < 4; k++) begin
+      if (lanes[k].limit != limit) begin
+        fail($sformatf("limit stimulus: model lane %0d holds limit %0d, the run meant %0d", k, lanes[k].limit, limit));
+      end
+    end
+    base = generator.stripe_base(number, density.grid);
+    generator.fill_columns(pattern, 0, 63, density.grid, base, 120);
+    plan_limit_probes(limit, base + 300, tile_ahead(pattern), shots, intended, upper_start, lower_start);
+
+    // ramps, and the ends of the bias range far beyond it
+    for (int j = 0; j < RAMP_ENTRIES; j++) begin
+      set_entry(UPPER_RAMP + j, upper_start + 16 * j, 16, j % 4);
+      set_entry(LOWER_RAMP + j, lower_start + 16 * j, 16, (j + 2) % 4);
+    end
+    set_entry(HIGH_ENTRY, 32767, 2047);
+    set_entry(LOW_ENTRY, -32768, -2048);
+
+    stripe = generator.shot_stripe(pattern, 1, 0);
+    stripe.pack(shots, 0, 1);
+    send(stripe);
+    wait_drained();
+    check_limit_probes(shots, intended, stripe.tile);
+    note($sformatf("limit %0d: %0d probes, ramps from %0d and %0d", limit, shots.size(), upper_start, lower_start));
+  endtask
+
+  task automatic limit_configure();
+    configure(12, 12, 2500, 1200, -600, 300, 900, -700, 400, -1200);
+  endtask
+
+  task automatic test_limit();
+    int limits[7] = '{0, 1, 45, 127, 128, 255, 86};
+    logic [27:0] value;
+    logic [31:0] data;
+    int stripe_number;
+    limit_configure();
+
+    // no write to entry 63 since the reset: no saturation
+    stripe_number = 0;
+    limit_stripe(stripe_number++, 255);
+
+    // each limit through another lane's window, read back from all four
+    foreach (limits[i]) begin
+      write_entry_value(63, limit_value(limits[i]), i % 4);
+      check_entry_63("after a write");
+      limit_stripe(stripe_number++, limits[i]);
+    end
+
+    // other entries, a refused write and reads of entry 63 keep the limit
+    value = lanes[0].table_entry[63];
+    write_entry_value(62, {20'hA5A5A, 8'h00}, 0);
+    write_entry_value(0, {20'h5A5A5, 8'h01}, 1);
+    write_entry_value(31, {20'h12345, 8'h02}, 2);
+    write_entry_value(47, {20'h6789A, 8'h03}, 3);
+    write_entry_value(1, {20'hFFFFF, 8'hFF}, 0);
+    write_expect_error(table_address(1, 63), 32'h0ABCD05, 4'b0111, "wstrb 0111");
+    reg_read(table_address(2, 63), data);
+    reg_check(table_address(3, 62), {4'h0, lanes[3].table_entry[62]}, 32'h0FFFFFFF, "lane 3 TABLE[62]");
+    check_entry_63("after writes to other entries");
+    if (lanes[0].table_entry[63] !== value || data[27:0] !== value) begin
+      fail($sformatf("TABLE[63] reads 0x%07h, written 0x%07h", data[27:0], value));
+    end
+    limit_stripe(stripe_number++, 86);
+    check_counters();
+
+    // a core reset sets the limit to 255 and the table keeps entry 63
+    write_entry_value(63, limit_value(1), 2);
+    limit_stripe(stripe_number++, 1);
+    core_reset_assert();
+    @(core_reset_taken);
+    repeat (3) @(posedge axi_clk);
+    write_expect_error(table_address(0, 63), 32'h0000002, 4'hF, "core in reset");
+    core_reset_release();
+    @(core_reset_ended);
+    check_entry_63("after the core reset");
+    limit_configure();
+    limit_stripe(stripe_number++, 255);
+
+    // the same entry written again after the reset
+    write_entry_value(63, lanes[0].table_entry[63], 3);
+    limit_stripe(stripe_number++, 1);
+    write_entry_value(63, limit_value(128), 1);
+    limit_stripe(stripe_number++, 128);
+    check_counters();
+  endtask
+
+  // run 12: clock gates at rest and the first beats after rest
 
   task automatic gate_counts(output longint counts[GATES]);
     @(negedge clk);
@@ -2460,6 +2710,7 @@ module lec_tb;
       "idle": test_idle();
       "density": test_density();
       "random": test_random();
+      "limit": test_limit();
       "gating": test_gating();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
