module lec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lec_pkg::*;
  import lec_model_pkg::*;
  import lec_tb_pkg::*;

  // register map
  localparam logic [15:0] TOP_WINDOW = 16'h0000;
  localparam logic [15:0] DENSITY_WINDOW = 16'h1000;
  localparam logic [15:0] LANE_WINDOW = 16'h2000;

  localparam logic [15:0] TOP_ID = 16'h000;
  localparam logic [15:0] TOP_SUBFIELD = 16'h004;
  localparam logic [15:0] TOP_STATUS = 16'h008;
  localparam logic [15:0] TOP_IRQ_STATUS = 16'h00C;
  localparam logic [15:0] TOP_IRQ_ENABLE = 16'h010;
  localparam logic [15:0] TOP_STRIPES = 16'h014;
  localparam logic [15:0] TOP_SHOTS = 16'h018;

  localparam logic [15:0] DENSITY_ID = 16'h000;
  localparam logic [15:0] DENSITY_GRID = 16'h004;
  localparam logic [15:0] DENSITY_WEIGHT = 16'h008;
  localparam logic [15:0] DENSITY_STATUS = 16'h018;
  localparam logic [15:0] DENSITY_SHOTS = 16'h01C;
  localparam logic [15:0] DENSITY_TILES = 16'h020;

  localparam logic [15:0] LANE_ID = 16'h000;
  localparam logic [15:0] LANE_GRID = 16'h004;
  localparam logic [15:0] LANE_SR_GAIN = 16'h008;
  localparam logic [15:0] LANE_STATUS = 16'h00C;
  localparam logic [15:0] LANE_SHOTS_IN = 16'h010;
  localparam logic [15:0] LANE_SHOTS_OUT = 16'h014;
  localparam logic [15:0] LANE_SPLITS = 16'h018;
  localparam logic [15:0] LANE_DROPS = 16'h01C;
  localparam logic [15:0] LANE_CLIPS = 16'h020;
  localparam logic [15:0] LANE_CLIP_DROPS = 16'h024;
  localparam logic [15:0] LANE_TABLE = 16'h400;

  localparam logic [31:0] TOP_ID_VALUE = 32'h4C454331;
  localparam logic [31:0] DENSITY_ID_VALUE = 32'h4C454344;
  localparam logic [31:0] LANE_ID_VALUE = 32'h4C45434C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int AXI_TIMEOUT = 2000;
  localparam int CLEAR_CYCLES = 128;

  // clocks and resets
  real period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  // ports
  logic pass1_valid;
  logic pass1_ready;
  logic [255:0] pass1_data;
  logic [3:0] pass1_keep;
  logic pass1_last;
  logic pass2_valid;
  logic pass2_ready;
  logic [255:0] pass2_data;
  logic [3:0] pass2_keep;
  logic pass2_last;
  logic [3:0] out_valid;
  logic [3:0] out_ready;
  logic [255:0] out_data;
  logic [3:0] out_last;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic scan_en;
  logic [ALL_SCAN_CHAINS-1:0] scan_in;
  logic [ALL_SCAN_CHAINS-1:0] scan_out;

  lec_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .pass1_valid   (pass1_valid),
    .pass1_ready   (pass1_ready),
    .pass1_data    (pass1_data),
    .pass1_keep    (pass1_keep),
    .pass1_last    (pass1_last),
    .pass2_valid   (pass2_valid),
    .pass2_ready   (pass2_ready),
    .pass2_data    (pass2_data),
    .pass2_keep    (pass2_keep),
    .pass2_last    (pass2_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit start_now;
    int order;
    int delay;
  } axi_request_t;

  // order of the write address and data channels
  localparam int CHANNELS_TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  localparam int WRITE_OKAY = 0;
  localparam int WRITE_REFUSED = 1;
  localparam int READ_OKAY = 2;
  localparam int READ_CHECK = 3;
  localparam int READ_REFUSED = 4;

  typedef struct {
    int kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0] strobe;
  } bus_operation_t;

  // run state
  string test_name;
  int seed;
  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 400000;
  shot_generator generator;
  random_source stimulus;
  random_source timing;
  random_source channel_timing;
  density_model density;
  lane_model lanes[4];
  int subfield;
  longint top_stripes;
  longint top_shots;

  // stripes in flight
  stripe_data pass1_queue[$];
  stripe_data pass2_queue[$];
  stripe_data pass1_stripe;
  stripe_data pass2_stripe;
  int pass1_index;
  int pass2_index;
  bit pass1_offer;
  bit pass2_offer;
  bit pass1_hold_last;
  int pass1_gap_percent;
  int pass2_gap_percent;
  int out_ready_percent[4];
  logic [3:0] out_ready_block;

  // expected lane outputs
  out_beat_t expected[4][$];
  int expected_stripe[4][$];
  longint lane_beats[4];
  longint last_output_cycle;
  bit held[4];
  out_beat_t held_beat[4];

  // throughput
  int figure_stripe;
  longint figure_first_cycle;
  longint figure_last_cycle;
  longint figure_shots;

  // rest after the run, for idle power
  int rest_cycles = 0;
  bit resting = 0;

  // clock gates, one bit for each watched gate
  localparam logic [GATES-1:0] TOP_ROOT = 8'b0000_0001;
  localparam logic [GATES-1:0] DENSITY_ROOT = 8'b0000_0010;
  localparam logic [GATES-1:0] LANE_ROOTS = 8'b0011_1100;
  localparam logic [GATES-1:0] ENGINE_UNIT = 8'b0100_0000;
  localparam logic [GATES-1:0] CONFIG_UNIT = 8'b1000_0000;
  localparam logic [GATES-1:0] ROOT_GATES = TOP_ROOT | DENSITY_ROOT | LANE_ROOTS;
  localparam logic [GATES-1:0] UNIT_GATES = ENGINE_UNIT | CONFIG_UNIT;
  logic [GATES-1:0] gates_required = '0;
  logic [GATES-1:0] gates_watched = '0;
  longint gate_edges_before[GATES];
  longint pass1_taken_cycle = -10;
  longint pass2_taken_cycle = -10;

  // core reset tracking
  bit checking = 0;
  bit core_quiet = 0;
  bit inputs_blocked = 1;
  int core_low_edges = 0;
  int core_high_edges = 0;
  longint core_reset_end_cycle;
  int reset_epoch = 0;
  event core_reset_taken;
  event core_reset_ended;

  // axi reset tracking
  bit axi_checking = 0;
  bit axi_quiet = 0;
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  int axi_writes_open = 0;
  int axi_reads_open = 0;
  bit axi_write_accepted;
  axi_request_t write_requests[$];
  axi_request_t read_requests[$];
  logic [2:0] write_responses[$];
  logic [34:0] read_responses[$];
  int write_requested = 0;
  int write_finished = 0;
  int read_requested = 0;
  int read_finished = 0;
  bus_operation_t operations[$];
  string operation_names[$];
  logic [31:0] operation_results[$];
  int operations_requested = 0;
  event write_posted;
  event write_answered;
  event read_posted;
  event read_answered;
  event operation_posted;
  event operation_answered;
  int operations_finished = 0;
  event axi_reset_ended;

  // background register reads
  bit background_on = 0;
  bit background_busy = 0;
  bit table_known[64];
  int table_version[64];

  // reporting

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish(0);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  task automatic finish_run();
    for (int k = 0; k < 4; k++) begin
      if (expected[k].size() != 0) begin
        fail($sformatf("lane %0d: %0d expected shots never came out, first %s last=%0d of stripe %0d", k, expected[k].size(), shot_text(expected[k][0][63:0]), expected[k][0][64], expected_stripe[k][0]));
      end
    end
    note($sformatf("lane beats out: %0d %0d %0d %0d", lane_beats[0], lane_beats[1], lane_beats[2], lane_beats[3]));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish(0);
  endtask

  // clocks: axi_clk is clk divided by two, rising edges aligned

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // model state on a core reset

  function automatic void model_core_reset();
    density.reset();
    density.grid = 12;
    foreach (density.weight[i]) begin
      density.weight[i] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      lanes[k].reset();
      lanes[k].grid = 12;
      lanes[k].sr_gain = 0;
      expected[k].delete();
      expected_stripe[k].delete();
      held[k] = 0;
    end
    subfield = 10;
    if (generator != null) begin
      generator.subfield = 10;
    end
    top_stripes = 0;
    top_shots = 0;
    pass1_queue.delete();
    pass2_queue.delete();
    pass1_stripe = null;
    pass2_stripe = null;
    pass1_offer = 0;
    pass2_offer = 0;
  endfunction

  // expected outputs of a stripe, once its tile and its pass 2 are known

  function automatic void expect_stripe(stripe_data stripe);
    out_beat_t produced[$];
    logic [63:0] shot;
    int lane;
    if (stripe.expected || !stripe.pass1_done || !stripe.pass2_started) begin
      return;
    end
    stripe.expected = 1;
    foreach (stripe.pass2[b]) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (stripe.pass2[b].keep[slot]) begin
          shot = stripe.pass2[b].data[64 * slot +: 64];
          lane = int'((shot_x(shot) >> subfield) % 4);
          produced.delete();
          lanes[lane].process(shot, stripe.tile, produced);
          foreach (produced[i]) begin
            expected[lane].push_back(produced[i]);
            expected_stripe[lane].push_back(stripe.id);
          end
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      produced.delete();
      lanes[k].end_stripe(produced);
      expected[k].push_back(produced[0]);
      expected_stripe[k].push_back(stripe.id);
    end
  endfunction

  // core clock: monitors, reset tracking, stream drivers

  task automatic check_quiet_outputs();
    if (!core_quiet) begin
      return;
    end
    if (pass1_ready !== 1'b0 || pass2_ready !== 1'b0 || out_valid !== 4'b0000) begin
      fail($sformatf("during core reset: pass1_ready=%b pass2_ready=%b out_valid=%b, all must be low", pass1_ready, pass2_ready, out_valid));
    end
  endtask

  task automatic monitor_lanes();
    out_beat_t got;
    out_beat_t want;
    int stripe_id;
    if (!checking || core_quiet) begin
      return;
    end
    if ($isunknown(out_valid)) begin
      fail($sformatf("out_valid is unknown: %b", out_valid));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      got = {out_last[k], out_data[64 * k +: 64]};
      if (held[k] && (out_valid[k] !== 1'b1 || got !== held_beat[k])) begin
        fail($sformatf("lane %0d changed or withdrew a shot before it was taken: had %s last=%0d, now valid=%b %s last=%0d", k, shot_text(held_beat[k][63:0]), held_beat[k][64], out_valid[k], shot_text(got[63:0]), got[64]));
      end
      held[k] = out_valid[k] && !out_ready[k];
      held_beat[k] = got;
      if (out_valid[k] && out_ready[k]) begin
        lane_beats[k]++;
        last_output_cycle = cycle;
        if (expected[k].size() == 0) begin
          fail($sformatf("lane %0d: unexpected beat %s last=%0d", k, shot_text(got[63:0]), got[64]));
        end else begin
          want = expected[k].pop_front();
          stripe_id = expected_stripe[k].pop_front();
          if (got !== want) begin
            fail($sformatf("lane %0d stripe %0d beat %0d: expected %s last=%0d, got %s last=%0d", k, stripe_id, lane_beats[k], shot_text(want[63:0]), want[64], shot_text(got[63:0]), got[64]));
          end
        end
      end
    end
  endtask

  task automatic track_core_reset();
    if (rst_n !== 1'b1) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges == 3) begin
        // every flop of the core is reset on this edge
        core_quiet = 1;
        inputs_blocked = 1;
        checking = 1;
        model_core_reset();
        -> core_reset_taken;
      end
    end else begin
      core_low_edges = 0;
      if (core_quiet) begin
        core_high_edges++;
        if (core_high_edges == 4) begin
          core_reset_end_cycle = cycle;
          inputs_blocked = 0;
          reset_epoch++;
          -> core_reset_ended;
        end
        if (core_high_edges == 5) begin
          core_quiet = 0;
        end
      end
    end
  endtask

  task automatic take_pass1();
    beat_t beat;
    beat = pass1_stripe.pass1[pass1_index];
    pass1_taken_cycle = cycle;
    if (cycle - core_reset_end_cycle < CLEAR_CYCLES) begin
      fail($sformatf("pass-1 beat taken %0d cycles after the core reset ended, during the clear", cycle - core_reset_end_cycle));
    end
    density.add_beat(beat.data, beat.keep);
    pass1_index++;
    if (beat.last) begin
      pass1_stripe.tile = density.end_stripe();
      pass1_stripe.pass1_done = 1;
      expect_stripe(pass1_stripe);
      pass1_stripe = null;
    end
  endtask

  task automatic drive_pass1();
    beat_t beat;
    if (pass1_offer && pass1_ready === 1'b1) begin
      take_pass1();
      pass1_offer = 0;
    end
    if (!pass1_offer && !inputs_blocked) begin
      if (pass1_stripe == null && pass1_queue.size() > 0) begin
        pass1_stripe = pass1_queue.pop_front();
        pass1_index = 0;
      end
      if (pass1_stripe != null && !timing.chance(pass1_gap_percent)) begin
        beat = pass1_stripe.pass1[pass1_index];
        if (!(beat.last && pass1_hold_last)) begin
          pass1_offer = 1;
          pass1_data <= beat.data;
          pass1_keep <= beat.keep;
          pass1_last <= beat.last;
        end
      end
    end
    if (!pass1_offer && !resting) begin
      pass1_data <= {timing.next(), timing.next(), timing.next(), timing.next()};
      pass1_keep <= timing.next();
      pass1_last <= timing.next();
    end
    pass1_valid <= pass1_offer;
  endtask

  task automatic take_pass2();
    beat_t beat;
    int count;
    beat = pass2_stripe.pass2[pass2_index];
    pass2_taken_cycle = cycle;
    count = $countones(beat.keep);
    top_shots += count;
    if (pass2_stripe.id >= figure_stripe) begin
      if (figure_first_cycle < 0) begin
        figure_first_cycle = cycle;
      end
      figure_last_cycle = cycle;
      figure_shots += count;
    end
    pass2_index++;
    if (beat.last) begin
      top_stripes++;
      pass2_stripe = null;
    end
  endtask

  task automatic drive_pass2();
    beat_t beat;
    if (pass2_offer && pass2_ready === 1'b1) begin
      take_pass2();
      pass2_offer = 0;
    end
    if (!pass2_offer && !inputs_blocked) begin
      if (pass2_stripe == null && pass2_queue.size() > 0) begin
        if (pass2_queue[0].pass1_done || pass2_queue[0].pass2_early) begin
          pass2_stripe = pass2_queue.pop_front();
          pass2_index = 0;
          pass2_stripe.pass2_started = 1;
          expect_stripe(pass2_stripe);
        end
      end
      if (pass2_stripe != null && !timing.chance(pass2_gap_percent)) begin
        beat = pass2_stripe.pass2[pass2_index];
        pass2_offer = 1;
        pass2_data <= beat.data;
        pass2_keep <= beat.keep;
        pass2_last <= beat.last;
      end
    end
    if (!pass2_offer && !resting) begin
      pass2_data <= {timing.next(), timing.next(), timing.next(), timing.next()};
      pass2_keep <= timing.next();
      pass2_last <= timing.next();
    end
    pass2_valid <= pass2_offer;
  endtask

  task automatic drive_out_ready();
    logic [3:0] ready;
    for (int k = 0; k < 4; k++) begin
      ready[k] = !out_ready_block[k] && (out_ready_percent[k] >= 100 || timing.chance(out_ready_percent[k]));
    end
    out_ready <= ready;
  endtask

  always @(posedge clk) begin
    cycle++;
    check_quiet_outputs();
    monitor_lanes();
    track_core_reset();
    drive_pass1();
    drive_pass2();
    drive_out_ready();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // gate edge counts, read at the falling edge of clk

  // The gate cell model counts the edges, so a gate in a netlist, whose cells
  // come from the library, is left unchecked. The gating run fails on a gate
  // that is missing from a part that runs as RTL.
  initial begin
    string unchecked;
    @(negedge clk);
    unchecked = "";
    for (int gate = 0; gate < GATES; gate++) begin
      gates_required[gate] = part_cells[gate] > 0;
      gates_watched[gate] = gate_found[gate] == 1;
      if (!gates_watched[gate]) begin
        unchecked = {unchecked, " ", gate_names[gate]};
      end
    end
    if (unchecked != "") begin
      note($sformatf("clock gates: %0d gate cells, not checked:%s", gate_cells, unchecked));
    end
  end

  // The root enable is true while the core reset acts, and for every beat in a
  // port register, which a stream beat reaches on the edge that takes it.
  always @(negedge clk) begin
    logic [GATES-1:0] opened;
    for (int gate = 0; gate < GATES; gate++) begin
      opened[gate] = gate_edges[gate] != gate_edges_before[gate];
    end
    opened |= ~gates_watched;
    if (core_low_edges >= 4) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (ROOT_GATES[gate] && !opened[gate]) begin
          fail($sformatf("%s closed on an edge in the core reset", gate_names[gate]));
        end
      end
    end
    if (pass1_taken_cycle == cycle - 1 && !opened[DENSITY_GATE]) begin
      fail($sformatf("%s closed on the edge after a pass-1 beat was taken", gate_names[DENSITY_GATE]));
    end
    if (pass2_taken_cycle == cycle - 1 && !opened[TOP_GATE]) begin
      fail($sformatf("%s closed on the edge after a pass-2 beat was taken", gate_names[TOP_GATE]));
    end
    gate_edges_before = gate_edges;
  end

  // axi clock: reset tracking and response accounting

  always @(posedge axi_clk) begin
    if (axi_quiet) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("during AXI reset: awready=%b wready=%b arready=%b bvalid=%b rvalid=%b irq=%b, all must be low", s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
      end
    end else if (axi_checking) begin
      if ($isunknown({s_axi_bvalid, s_axi_rvalid, irq})) begin
        fail($sformatf("AXI outputs unknown: bvalid=%b rvalid=%b irq=%b", s_axi_bvalid, s_axi_rvalid, irq));
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (axi_writes_open == 0) begin
          fail("write response with no write open");
        end else begin
          axi_writes_open--;
        end
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (axi_reads_open == 0) begin
          fail("read response with no read open");
        end else begin
          axi_reads_open--;
        end
      end
    end
    if (axi_rst_n !== 1'b1) begin
      axi_high_edges = 0;
      axi_low_edges++;
      if (axi_low_edges == 3) begin
        axi_quiet = 1;
        axi_checking = 1;
        axi_writes_open = 0;
        axi_reads_open = 0;
      end
    end else begin
      axi_low_edges = 0;
      if (axi_quiet) begin
        axi_high_edges++;
        if (axi_high_edges == 4) begin
          -> axi_reset_ended;
        end
        if (axi_high_edges == 5) begin
          axi_quiet = 0;
        end
      end
    end
  end

  // axi master engines
  // requests change a fifth of a cycle after the edge, because some simulators let the design
  // see a value written by a process woken on an edge in that same edge

  task automatic axi_settle();
    #(period_ns * 0.2);
  endtask

  initial begin
    axi_request_t request;
    bit address_done;
    bit data_done;
    bit address_on;
    bit data_on;
    bit lost;
    logic [1:0] response;
    int waited;
    int paused;
    forever begin
      while (!(write_requested > write_finished)) begin
        @(write_posted);
      end
      request = write_requests.pop_front();
      axi_write_accepted = 0;
      lost = 0;
      response = 2'bxx;
      if (!request.start_now) begin
        @(posedge axi_clk);
      end
      axi_settle();
      address_on = (request.order != DATA_FIRST);
      data_on = (request.order != ADDRESS_FIRST);
      if (address_on) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = request.address;
      end
      if (data_on) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = request.data;
        s_axi_wstrb = request.strobe;
      end
      address_done = 0;
      data_done = 0;
      waited = 0;
      paused = 0;
      while (!(address_done && data_done) && !lost) begin
        @(posedge axi_clk);
        if (address_on && !address_done && s_axi_awready === 1'b1) begin
          address_done = 1;
        end
        if (data_on && !data_done && s_axi_wready === 1'b1) begin
          data_done = 1;
        end
        if (address_done && data_done) begin
          axi_writes_open++;
        end
        if (axi_rst_n !== 1'b1) begin
          lost = 1;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to 0x%04h: address or data never taken", request.address));
          lost = 1;
        end
        axi_settle();

        // a channel that has handed over its beat carries noise, which the slave must not take
        if (s_axi_awvalid && (address_done || lost)) begin
          s_axi_awvalid = 1'b0;
          s_axi_awaddr = 16'(channel_timing.next());
        end
        if (s_axi_wvalid && (data_done || lost)) begin
          s_axi_wvalid = 1'b0;
          s_axi_wdata = 32'(channel_timing.next());
          s_axi_wstrb = 4'(channel_timing.next());
        end

        // the second channel follows the first one's handshake after a pause
        if (!lost && (address_done || data_done) && !(address_on && data_on)) begin
          if (paused >= request.delay) begin
            if (!address_on) begin
              address_on = 1;
              s_axi_awvalid = 1'b1;
              s_axi_awaddr = request.address;
            end else begin
              data_on = 1;
              s_axi_wvalid = 1'b1;
              s_axi_wdata = request.data;
              s_axi_wstrb = request.strobe;
            end
          end
          paused++;
        end
      end
      if (!lost) begin
        axi_write_accepted = 1;
        waited = 0;
        do begin
          @(posedge axi_clk);
          if (axi_rst_n !== 1'b1) begin
            lost = 1;
          end
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("AXI write to 0x%04h: no response", request.address));
            lost = 1;
          end
        end while (s_axi_bvalid !== 1'b1 && !lost);
        if (!lost) begin
          response = s_axi_bresp;
        end
      end
      write_responses.push_back({lost, response});
      write_finished++;
      -> write_answered;
    end
  end

  initial begin
    axi_request_t request;
    bit address_done;
    bit lost;
    logic [1:0] response;
    logic [31:0] data;
    int waited;
    forever begin
      while (!(read_requested > read_finished)) begin
        @(read_posted);
      end
      request = read_requests.pop_front();
      lost = 0;
      response = 2'bxx;
      data = 'x;
      if (!request.start_now) begin
        @(posedge axi_clk);
      end
      axi_settle();
      s_axi_arvalid = 1'b1;
      s_axi_araddr = request.address;
      waited = 0;
      address_done = 0;
      while (!address_done && !lost) begin
        @(posedge axi_clk);
        if (s_axi_arready === 1'b1) begin
          address_done = 1;
          axi_reads_open++;
        end
        if (axi_rst_n !== 1'b1) begin
          lost = 1;
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of 0x%04h: address never taken", request.address));
          lost = 1;
        end
        axi_settle();
        if (address_done || lost) begin
          s_axi_arvalid = 1'b0;
          s_axi_araddr = 16'(channel_timing.next());
        end
      end
      if (!lost) begin
        waited = 0;
        do begin
          @(posedge axi_clk);
          if (axi_rst_n !== 1'b1) begin
            lost = 1;
          end
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("AXI read of 0x%04h: no response", request.address));
            lost = 1;
          end
        end while (s_axi_rvalid !== 1'b1 && !lost);
        if (!lost) begin
          response = s_axi_rresp;
          data = s_axi_rdata;
        end
      end
      read_responses.push_back({lost, response, data});
      read_finished++;
      -> read_answered;
    end
  end

  // requests wait for their own turn, so each caller stays small
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response, output bit lost, input bit start_now = 0, input int order = CHANNELS_TOGETHER, input int delay = 0);
    int ticket;
    logic [2:0] result;
    ticket = write_requested;
    write_requests.push_back('{address, data, strobe, start_now, order, delay});
    write_requested++;
    -> write_posted;
    while (!(write_finished > ticket)) begin
      @(write_answered);
    end
    result = write_responses[ticket];
    {lost, response} = result;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response, output bit lost, input bit start_now = 0);
    int ticket;
    logic [34:0] result;
    ticket = read_requested;
    read_requests.push_back('{address, 32'h0, 4'h0, start_now, CHANNELS_TOGETHER, 0});
    read_requested++;
    -> read_posted;
    while (!(read_finished > ticket)) begin
      @(read_answered);
    end
    result = read_responses[ticket];
    {lost, response, data} = result;
  endtask

  // register operations with their expected outcome, run one at a time by one process

  initial begin
    bus_operation_t operation;
    string name;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    bit write;
    logic [1:0] wanted;
    forever begin
      while (!(operations_requested > operations_finished)) begin
        @(operation_posted);
      end
      operation = operations.pop_front();
      name = operation_names.pop_front();
      write = (operation.kind == WRITE_OKAY || operation.kind == WRITE_REFUSED);
      wanted = (operation.kind == WRITE_REFUSED || operation.kind == READ_REFUSED) ? SLVERR : OKAY;
      if (write) begin
        axi_write(operation.address, operation.data, operation.strobe, response, lost, 0, int'(channel_timing.below(3)), int'(channel_timing.range(0, 3)));
        data = operation.data;
      end else begin
        axi_read(operation.address, data, response, lost);
      end
      if (lost || response !== wanted) begin
        fail($sformatf("%s of 0x%04h (%s): response %b lost=%0d, expected %s", write ? "write" : "read", operation.address, name, response, lost, (wanted == OKAY) ? "OKAY" : "SLVERR"));
      end else if (operation.kind == READ_CHECK && (data & operation.mask) !== (operation.data & operation.mask)) begin
        fail($sformatf("%s at 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, operation.address, data, operation.data, operation.mask));
      end
      operation_results.push_back(data);
      operations_finished++;
      -> operation_answered;
    end
  end

  task automatic bus(int kind, logic [15:0] address, logic [31:0] data, logic [31:0] mask, logic [3:0] strobe, string name, output logic [31:0] result);
    int ticket;
    ticket = operations_requested;
    operations.push_back('{kind, address, data, mask, strobe});
    operation_names.push_back(name);
    operations_requested++;
    -> operation_posted;
    while (!(operations_finished > ticket)) begin
      @(operation_answered);
    end
    result = operation_results[ticket];
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] result;
    bus(WRITE_OKAY, address, data, '1, 4'hF, "register", result);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bus(READ_OKAY, address, 32'h0, '0, 4'hF, "register", data);
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] want, logic [31:0] mask, string name);
    logic [31:0] result;
    bus(READ_CHECK, address, want, mask, 4'hF, name, result);
  endtask

  task automatic write_expect_error(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, string why);
    logic [31:0] result;
    bus(WRITE_REFUSED, address, data, '1, strobe, why, result);
  endtask

  task automatic read_expect_error(logic [15:0] address, string why);
    logic [31:0] result;
    bus(READ_REFUSED, address, 32'h0, '0, 4'hF, why, result);
  endtask

  function automatic logic [15:0] lane_address(int lane, logic [15:0] offset);
    return LANE_WINDOW + 16'(lane * 16'h1000) + offset;
  endfunction

  function automatic logic [15:0] table_address(int lane, int entry);
    return lane_address(lane, LANE_TABLE + 16'(4 * entry));
  endfunction

  // configuration, mirrored into the model once the write is answered

  task automatic set_grid(int grid);
    reg_write(DENSITY_WINDOW + DENSITY_GRID, grid);
    density.grid = grid_clamp(grid);
    for (int k = 0; k < 4; k++) begin
      reg_write(lane_address(k, LANE_GRID), grid);
      lanes[k].grid = grid_clamp(grid);
    end
  endtask

  task automatic set_weights(longint w1, longint w2, longint w4, longint w8);
    longint weights[4];
    weights = '{w1, w2, w4, w8};
    for (int i = 0; i < 4; i++) begin
      reg_write(DENSITY_WINDOW + DENSITY_WEIGHT + 16'(4 * i), {16'h0000, 16'(weights[i])});
      density.weight[i] = weights[i];
    end
  endtask

  task automatic set_sr_gain(int lane, longint gain);
    reg_write(lane_address(lane, LANE_SR_GAIN), {16'h0000, 16'(gain)});
    lanes[lane].sr_gain = gain;
  endtask

  task automatic set_subfield(int value);
    reg_write(TOP_WINDOW + TOP_SUBFIELD, value);
    subfield = value;
    generator.subfield = value;
  endtask

  task automatic set_entry(int entry, longint base, longint slope, int window_lane = 0);
    logic [27:0] value;
    value = {16'(base), 12'(slope)};
    table_version[entry]++;
    reg_write(table_address(window_lane, entry), {4'h0, value});
    for (int k = 0; k < 4; k++) begin
      lanes[k].table_entry[entry] = value;
    end
    table_known[entry] = 1;
    table_version[entry]++;
  endtask

  task automatic configure(int grid, int sub, longint w1, longint w2, longint w4, longint w8, longint g0, longint g1, longint g2, longint g3);
    set_grid(grid);
    set_subfield(sub);
    set_weights(w1, w2, w4, w8);
    set_sr_gain(0, g0);
    set_sr_gain(1, g1);
    set_sr_gain(2, g2);
    set_sr_gain(3, g3);
  endtask

  // base and slope in 1/16 AU and 1/256 AU per AU
  task automatic load_default_table();
    for (int e = 0; e < 62; e++) begin
      set_entry(e, ((e * 37) % 61 - 20) * 8, ((e * 53) % 41 - 20) * 12, e % 4);
    end
    set_entry(62, 900, 200);
    set_entry(63, -32768, -2048);
  endtask

  // stimulus

  function automatic void send(stripe_data stripe);
    pass1_queue.push_back(stripe);
    pass2_queue.push_back(stripe);
  endfunction

  // waits

  function automatic bit streams_idle();
    if (pass1_queue.size() != 0 || pass2_queue.size() != 0 || pass1_stripe != null || pass2_stripe != null) begin
      return 0;
    end
    for (int k = 0; k < 4; k++) begin
      if (expected[k].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_drained(longint limit = 200000);
    longint start;
    start = cycle;
    while (!streams_idle()) begin
      @(posedge clk);
      if (cycle - start > limit || (cycle - last_output_cycle > 20000 && cycle - start > 20000)) begin
        fail($sformatf("streams stalled: pass1 %0d queued (offer=%0d ready=%b), pass2 %0d queued (offer=%0d ready=%b), expected %0d %0d %0d %0d, out_valid=%b",
          pass1_queue.size() + (pass1_stripe != null), pass1_offer, pass1_ready, pass2_queue.size() + (pass2_stripe != null), pass2_offer, pass2_ready,
          expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size(), out_valid));
        finish_run();
      end
    end
    repeat (40) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pass2_index(int stripe_id, int index);
    while (!(pass2_stripe != null && pass2_stripe.id == stripe_id && pass2_index >= index)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_pass1_index(int stripe_id, int index);
    while (!(pass1_stripe != null && pass1_stripe.id == stripe_id && pass1_index >= index)) begin
      @(posedge clk);
    end
  endtask

  // counters and status at rest, against the model

  task automatic check_counters();
    reg_check(TOP_WINDOW + TOP_STRIPES, 32'(top_stripes), '1, "top STRIPES");
    reg_check(TOP_WINDOW + TOP_SHOTS, 32'(top_shots), '1, "top SHOTS");
    reg_check(TOP_WINDOW + TOP_STATUS, 32'h0, 32'h7, "top STATUS at rest");
    reg_check(DENSITY_WINDOW + DENSITY_SHOTS, 32'(density.shots), '1, "density SHOTS");
    reg_check(DENSITY_WINDOW + DENSITY_TILES, 32'(density.tiles), '1, "density TILES");
    reg_check(DENSITY_WINDOW + DENSITY_STATUS, (density.tiles > 0) ? 32'h8 : 32'h0, 32'hF, "density STATUS at rest");
    for (int k = 0; k < 4; k++) begin
      reg_check(lane_address(k, LANE_SHOTS_IN), 32'(lanes[k].shots_in), '1, $sformatf("lane %0d SHOTS_IN", k));
      reg_check(lane_address(k, LANE_SHOTS_OUT), 32'(lanes[k].shots_out), '1, $sformatf("lane %0d SHOTS_OUT", k));
      reg_check(lane_address(k, LANE_SPLITS), 32'(lanes[k].splits), '1, $sformatf("lane %0d SPLITS", k));
      reg_check(lane_address(k, LANE_DROPS), 32'(lanes[k].drops), '1, $sformatf("lane %0d DROPS", k));
      reg_check(lane_address(k, LANE_CLIPS), 32'(lanes[k].clips), '1, $sformatf("lane %0d CLIPS", k));
      reg_check(lane_address(k, LANE_CLIP_DROPS), 32'(lanes[k].clip_drops), '1, $sformatf("lane %0d CLIP_DROPS", k));
      reg_check(lane_address(k, LANE_STATUS), {20'h0, 10'h0, 1'b1, 1'(lanes[k].stripes % 2)}, 32'hFFF, $sformatf("lane %0d STATUS at rest", k));
    end
  endtask

  task automatic check_reset_values();
    reg_check(TOP_WINDOW + TOP_ID, TOP_ID_VALUE, '1, "top ID");
    reg_check(TOP_WINDOW + TOP_SUBFIELD, 32'd10, 32'h1F, "SUBFIELD reset");
    reg_check(TOP_WINDOW + TOP_STATUS, 32'h0, 32'h7, "top STATUS reset");
    reg_check(TOP_WINDOW + TOP_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS reset");
    reg_check(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE reset");
    reg_check(TOP_WINDOW + TOP_STRIPES, 32'h0, '1, "STRIPES reset");
    reg_check(TOP_WINDOW + TOP_SHOTS, 32'h0, '1, "top SHOTS reset");
    reg_check(DENSITY_WINDOW + DENSITY_ID, DENSITY_ID_VALUE, '1, "density ID");
    reg_check(DENSITY_WINDOW + DENSITY_GRID, 32'd12, 32'hF, "density GRID reset");
    for (int i = 0; i < 4; i++) begin
      reg_check(DENSITY_WINDOW + DENSITY_WEIGHT + 16'(4 * i), 32'h0, 32'hFFFF, "WEIGHT reset");
    end
    reg_check(DENSITY_WINDOW + DENSITY_STATUS, 32'h0, 32'h8, "density STATUS reset");
    reg_check(DENSITY_WINDOW + DENSITY_TILES, 32'h0, '1, "density TILES reset");
    for (int k = 0; k < 4; k++) begin
      reg_check(lane_address(k, LANE_ID), LANE_ID_VALUE, '1, $sformatf("lane %0d ID", k));
      reg_check(lane_address(k, LANE_GRID), 32'd12, 32'hF, $sformatf("lane %0d GRID reset", k));
      reg_check(lane_address(k, LANE_SR_GAIN), 32'h0, 32'hFFFF, $sformatf("lane %0d SR_GAIN reset", k));
      reg_check(lane_address(k, LANE_STATUS), 32'h2, 32'hFFF, $sformatf("lane %0d STATUS reset", k));
      reg_check(lane_address(k, LANE_SHOTS_IN), 32'h0, '1, $sformatf("lane %0d SHOTS_IN reset", k));
      reg_check(lane_address(k, LANE_SHOTS_OUT), 32'h0, '1, $sformatf("lane %0d SHOTS_OUT reset", k));
      reg_check(lane_address(k, LANE_SPLITS), 32'h0, '1, $sformatf("lane %0d SPLITS reset", k));
      reg_check(lane_address(k, LANE_DROPS), 32'h0, '1, $sformatf("lane %0d DROPS reset", k));
      reg_check(lane_address(k, LANE_CLIPS), 32'h0, '1, $sformatf("lane %0d CLIPS reset", k));
      reg_check(lane_address(k, LANE_CLIP_DROPS), 32'h0, '1, $sformatf("lane %0d CLIP_DROPS reset", k));
    end
  endtask

  task automatic check_table(int lane);
    for (int e = 0; e < 64; e++) begin
      if (table_known[e]) begin
        reg_check(table_address(lane, e), {4'h0, lanes[lane].table_entry[e]}, 32'h0FFFFFFF, $sformatf("lane %0d TABLE[%0d]", lane, e));
      end
    end
  endtask

  // background reads of identities, table entries and counters
  task automatic background_loop();
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    int epoch;
    int pick;
    int lane;
    int entry;
    logic [15:0] address;
    logic [31:0] want;
    logic [31:0] mask;
    bit exact;
    int version;
    while (background_on) begin
      background_busy = 1;
      pick = int'(timing.below(4));
      lane = int'(timing.below(4));
      entry = int'(timing.below(64));
      exact = 1;
      mask = '1;
      case (pick)
        0: begin
          address = TOP_WINDOW + TOP_ID;
          want = TOP_ID_VALUE;
        end
        1: begin
          address = DENSITY_WINDOW + DENSITY_ID;
          want = DENSITY_ID_VALUE;
        end
        2: begin
          address = lane_address(lane, LANE_ID);
          want = LANE_ID_VALUE;
        end
        default: begin
          address = table_address(lane, entry);
          want = {4'h0, lanes[lane].table_entry[entry]};
          mask = 32'h0FFFFFFF;
          exact = table_known[entry];
        end
      endcase
      epoch = reset_epoch;
      version = table_version[entry];
      axi_read(address, data, response, lost);
      if (pick == 3 && (version % 2 == 1 || version != table_version[entry])) begin
        exact = 0;
      end
      if (!lost) begin
        if (response === OKAY) begin
          if (exact && (data & mask) !== (want & mask)) begin
            fail($sformatf("background read of 0x%04h: 0x%08h, expected 0x%08h", address, data, want));
          end
        end else if (!(response === SLVERR && (epoch != reset_epoch || core_quiet || rst_n !== 1'b1))) begin
          fail($sformatf("background read of 0x%04h: response %b outside any core reset", address, response));
        end
      end
      background_busy = 0;
      repeat (int'(timing.range(0, 6))) @(posedge axi_clk);
    end
  endtask

  task automatic start_background();
    background_on = 1;
    fork
      background_loop();
    join_none
  endtask

  task automatic stop_background();
    background_on = 0;
    while (background_busy) begin
      @(posedge axi_clk);
    end
    @(posedge axi_clk);
  endtask

  // resets

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  // release after an axi edge, so that the reset also ends on an axi edge
  task automatic core_reset_release();
    @(posedge axi_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int low_cycles);
    core_reset_assert();
    repeat (low_cycles) @(posedge clk);
    core_reset_release();
  endtask

  task automatic axi_reset_pulse(int low_cycles);
    #(period_ns * 0.3);
    axi_rst_n = 1'b0;
    repeat (low_cycles) @(posedge axi_clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
  endtask

  // both resets fall just after time zero, so that a power-up state that
  // already reads them low still sees the asynchronous edge
  task automatic start_up();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    #(period_ns * 0.1);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(period_ns * 9.2);
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(core_reset_ended);
    while (axi_quiet || !axi_checking) begin
      @(posedge axi_clk);
    end
  endtask

  // clocks run on with no shots and no register traffic; the stream inputs hold
  // their last values, since an idle writer drives no noise onto its data lines
  task automatic rest();
    @(posedge clk);
    resting = 1;
    note($sformatf("rest: %0d cycles with no shots", rest_cycles));
    wait_cycles(rest_cycles);
    resting = 0;
  endtask

  // run 1: sustained workload

  task automatic test_workload();
    stripe_data stripe;
    longint splits;
    longint cycles;
    longint figure;
    int stripe_count;
    int beats;
    if (!$value$plusargs("stripes=%d", stripe_count)) begin
      stripe_count = 3;
    end
    if (!$value$plusargs("beats=%d", beats)) begin
      beats = 5000;
    end
    load_default_table();
    configure(12, 10, 1200, 600, 300, 150, 300, 200, 400, 100);
    for (int s = 0; s < stripe_count; s++) begin
      stripe = generator.workload_stripe(s, beats, density.grid);
      if (s == 1) begin
        figure_stripe = stripe.id;
      end
      send(stripe);
    end
    wait_drained();
    splits = 0;
    for (int k = 0; k < 4; k++) begin
      splits += lanes[k].splits;
    end
    if (splits != generator.oversize) begin
      fail($sformatf("workload stimulus: %0d pieces split off, %0d shots meant to be oversize", splits, generator.oversize));
    end
    cycles = figure_last_cycle - figure_first_cycle + 1;
    figure = (figure_shots * 1000) / cycles;
    note($sformatf("workload: %0d pass-2 shots in %0d cycles from the second stripe, %0d split", figure_shots, cycles, splits));
    $display("FIGURE pass2_shots_per_kcycle %0d", figure);
    check_counters();
  endtask

  // run 2: random back-pressure on out_ready

  task automatic test_backpressure();
    load_default_table();
    configure(10, 9, 3000, -1500, 1200, -900, 800, -600, 1000, -300);
    generator.defaults(10);
    generator.big_w_percent = 6;
    generator.big_h_percent = 4;
    generator.tiny_percent = 4;
    generator.row_percent = 30;
    generator.keep_percent = 85;
    out_ready_percent = '{50, 70, 30, 90};
    for (int s = 0; s < 5; s++) begin
      send(generator.random_stripe(300, s, 10, 0));
    end
    wait_cycles(1500);

    // stall lane 2 until its buffer fills and the dealer backs up
    out_ready_block = 4'b0100;
    wait_cycles(4000);
    out_ready_block = 4'b0000;
    wait_cycles(500);

    // every lane stalled, then released together
    out_ready_block = 4'b1111;
    wait_cycles(1500);
    out_ready_block = 4'b0000;
    out_ready_percent = '{20, 20, 20, 20};
    wait_drained();
    out_ready_percent = '{100, 100, 100, 100};
    check_counters();
  endtask

  // run 3: core reset in traffic, then DR-4

  task automatic restore_weights_and_gains();
    set_weights(3000, -1500, 1200, -900);
    for (int k = 0; k < 4; k++) begin
      set_sr_gain(k, 700 - 300 * k);
    end
  endtask

  task automatic test_core_reset();
    stripe_data first;
    stripe_data second;
    stripe_data after;
    logic [1:0] response;
    bit lost;
    load_default_table();
    configure(12, 10, 3000, -1500, 1200, -900, 700, 400, 100, -200);
    generator.defaults(12);
    generator.size_min = 200;
    generator.size_max = 900;
    generator.big_w_percent = 3;
    generator.row_percent = 20;
    out_ready_percent = '{80, 80, 80, 80};
    first = generator.random_stripe(240, 0, 12, 1);
    second = generator.random_stripe(240, 1, 12, 1);
    send(first);
    send(second);
    start_background();

    // reset with pass 2 of the first stripe and pass 1 of the second in flight
    wait_pass2_index(first.id, 100);
    core_reset_assert();
    @(core_reset_taken);
    after = generator.random_stripe(160, 2, 12, 1);
    after.pass2_early = 1;
    pass1_hold_last = 1;
    send(after);
    repeat (4) @(posedge axi_clk);
    write_expect_error(lane_address(1, LANE_SR_GAIN), 32'h1234, 4'hF, "core in reset");
    read_expect_error(DENSITY_WINDOW + DENSITY_GRID, "core in reset");
    write_expect_error(table_address(2, 60), 32'h0ABCDEF, 4'hF, "core in reset");
    repeat (6) @(posedge clk);
    core_reset_release();

    // first cycle after the reset: a pass-1 beat, a pass-2 beat and an AXI write
    @(core_reset_ended);
    axi_write(DENSITY_WINDOW + DENSITY_WEIGHT, 32'(16'(3000)), 4'hF, response, lost, 1);
    if (lost || response !== OKAY) begin
      fail($sformatf("AXI write in the first cycle after the core reset: response %b lost=%0d", response, lost));
    end
    density.weight[0] = 3000;
    stop_background();
    restore_weights_and_gains();
    check_table(3);
    pass1_hold_last = 0;
    send(generator.random_stripe(160, 3, 12, 1));
    wait_drained();
    check_counters();

    // DR-4: reset in the middle of pass 1, previous rows nonzero before it
    first = generator.random_stripe(200, 4, 12, 1);
    send(first);
    wait_pass1_index(first.id, 90);
    core_reset_assert();
    @(core_reset_taken);
    after = generator.random_stripe(200, 5, 12, 1);
    pass1_hold_last = 1;
    send(after);
    repeat (3) @(posedge clk);
    core_reset_release();
    @(core_reset_ended);
    check_reset_values();
    restore_weights_and_gains();
    pass1_hold_last = 0;
    send(generator.random_stripe(200, 6, 12, 1));
    wait_drained();
    check_counters();
    out_ready_percent = '{100, 100, 100, 100};
  endtask

  // run 4: AXI reset alone while shots flow

  task automatic check_config_unchanged();
    reg_check(TOP_WINDOW + TOP_SUBFIELD, subfield, 32'h1F, "SUBFIELD after AXI reset");
    reg_check(DENSITY_WINDOW + DENSITY_GRID, density.grid, 32'hF, "density GRID after AXI reset");
    for (int i = 0; i < 4; i++) begin
      reg_check(DENSITY_WINDOW + DENSITY_WEIGHT + 16'(4 * i), 32'(density.weight[i]), 32'hFFFF, "WEIGHT after AXI reset");
    end
    for (int k = 0; k < 4; k++) begin
      reg_check(lane_address(k, LANE_GRID), lanes[k].grid, 32'hF, "lane GRID after AXI reset");
      reg_check(lane_address(k, LANE_SR_GAIN), 32'(lanes[k].sr_gain), 32'hFFFF, "SR_GAIN after AXI reset");
    end
  endtask

  task automatic wait_irq(logic level, string why, int limit = 40);
    int waited;
    waited = 0;
    while (irq !== level) begin
      @(posedge axi_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("irq is %b, expected %b (%s)", irq, level, why));
        return;
      end
    end
  endtask

  task automatic test_axi_reset();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] readback[4];
    logic [27:0] old_value;
    logic [27:0] new_value;
    bit lost;
    int entry;
    load_default_table();
    configure(10, 10, 3000, -1500, 1200, -900, 800, -600, 1000, -300);
    reg_write(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h7);
    generator.defaults(10);
    generator.size_max = 780;
    generator.row_percent = 20;
    generator.keep_percent = 80;
    out_ready_percent = '{90, 90, 90, 90};
    for (int s = 0; s < 8; s++) begin
      send(generator.random_stripe(150, s, 10, 0));
    end
    wait_irq(1'b1, "IRQ_STATUS events enabled", 20000);

    // idle AXI, then an access in the first cycle after the reset
    axi_reset_pulse(6);
    @(axi_reset_ended);
    axi_read(lane_address(2, LANE_SR_GAIN), data, response, lost, 1);
    if (lost || response !== OKAY || data[15:0] !== 16'(lanes[2].sr_gain)) begin
      fail($sformatf("read in the first cycle after the AXI reset: response %b data 0x%08h lost=%0d", response, data, lost));
    end
    wait_irq(1'b1, "IRQ_STATUS kept over the AXI reset");

    // a write pending when the AXI reset falls, at several points of its way
    for (int trial = 0; trial < 6; trial++) begin
      entry = 52 + trial;
      old_value = lanes[0].table_entry[entry];
      new_value = 28'(32'h0A5C3E1 * (trial + 3));
      axi_write_accepted = 0;
      fork
        axi_write(table_address(trial % 4, entry), {4'h0, new_value}, 4'hF, response, lost);
        begin
          if (trial == 0) begin
            @(posedge axi_clk);
          end else begin
            while (!axi_write_accepted) begin
              @(posedge axi_clk);
            end
            repeat (trial - 1) @(posedge clk);
          end
          axi_reset_pulse(5);
        end
      join
      @(axi_reset_ended);
      for (int k = 0; k < 4; k++) begin
        reg_read(table_address(k, entry), data);
        readback[k] = data;
      end
      if (readback[0][27:0] !== old_value && readback[0][27:0] !== new_value) begin
        fail($sformatf("TABLE[%0d] after a write cut by the AXI reset: 0x%07h, neither old 0x%07h nor new 0x%07h", entry, readback[0][27:0], old_value, new_value));
      end
      for (int k = 1; k < 4; k++) begin
        if (readback[k][27:0] !== readback[0][27:0]) begin
          fail($sformatf("TABLE[%0d] differs between lanes after the AXI reset: lane 0 0x%07h, lane %0d 0x%07h", entry, readback[0][27:0], k, readback[k][27:0]));
        end
      end
      for (int k = 0; k < 4; k++) begin
        lanes[k].table_entry[entry] = readback[0][27:0];
      end
      note($sformatf("AXI reset trial %0d: TABLE[%0d] %s", trial, entry, (readback[0][27:0] === new_value) ? "written" : "unchanged"));
    end

    // a read cut by the AXI reset
    fork
      axi_read(TOP_WINDOW + TOP_SHOTS, data, response, lost);
      begin
        @(posedge axi_clk);
        @(posedge axi_clk);
        axi_reset_pulse(4);
      end
    join
    @(axi_reset_ended);
    check_config_unchanged();
    check_table(1);
    wait_irq(1'b1, "IRQ_STATUS kept over the AXI reset");
    wait_drained();
    check_counters();
    out_ready_percent = '{100, 100, 100, 100};
  endtask

  // run 5: register accesses during traffic

  task automatic write_and_read_together(logic [15:0] write_address, logic [15:0] read_address, logic [31:0] value, logic [31:0] mask, string name);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit write_lost;
    bit read_lost;
    fork
      axi_write(write_address, value, 4'hF, write_response, write_lost);
      axi_read(read_address, data, read_response, read_lost);
    join
    if (write_lost || write_response !== OKAY || read_lost || read_response !== OKAY) begin
      fail($sformatf("%s: write and read in one cycle gave responses %b and %b", name, write_response, read_response));
    end else if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read in the cycle of the write returned 0x%08h, expected the new value 0x%08h", name, data, value));
    end
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] previous;
    logic [27:0] value;
    longint counts[4];
    check_reset_values();

    // read-back and clamps
    reg_write(TOP_WINDOW + TOP_SUBFIELD, 32'h0000001F);
    reg_check(TOP_WINDOW + TOP_SUBFIELD, 32'h1F, 32'h1F, "SUBFIELD read-back");
    reg_write(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h5);
    reg_check(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE read-back");
    reg_write(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h0);
    reg_write(DENSITY_WINDOW + DENSITY_GRID, 32'd5);
    reg_check(DENSITY_WINDOW + DENSITY_GRID, 32'd8, 32'hF, "density GRID below 8");
    reg_write(DENSITY_WINDOW + DENSITY_GRID, 32'd15);
    reg_check(DENSITY_WINDOW + DENSITY_GRID, 32'd14, 32'hF, "density GRID above 14");
    reg_write(lane_address(3, LANE_GRID), 32'd0);
    reg_check(lane_address(3, LANE_GRID), 32'd8, 32'hF, "lane GRID below 8");
    reg_write(lane_address(2, LANE_GRID), 32'd15);
    reg_check(lane_address(2, LANE_GRID), 32'd14, 32'hF, "lane GRID above 14");
    reg_write(lane_address(1, LANE_GRID), 32'd11);
    reg_check(lane_address(1, LANE_GRID), 32'd11, 32'hF, "lane GRID");
    for (int i = 0; i < 4; i++) begin
      reg_write(DENSITY_WINDOW + DENSITY_WEIGHT + 16'(4 * i), 32'h8001 + 32'(i * 16'h1111));
      reg_check(DENSITY_WINDOW + DENSITY_WEIGHT + 16'(4 * i), 32'h8001 + 32'(i * 16'h1111), 32'hFFFF, "WEIGHT read-back");
    end
    for (int k = 0; k < 4; k++) begin
      reg_write(lane_address(k, LANE_SR_GAIN), 32'h0000F00D + 32'(k));
      reg_check(lane_address(k, LANE_SR_GAIN), 32'h0000F00D + 32'(k), 32'hFFFF, "SR_GAIN read-back");
    end

    // read-only registers ignore writes
    reg_write(TOP_WINDOW + TOP_ID, 32'h0);
    reg_write(TOP_WINDOW + TOP_SHOTS, 32'h55);
    reg_write(TOP_WINDOW + TOP_STATUS, 32'h7);
    reg_write(DENSITY_WINDOW + DENSITY_ID, 32'h0);
    reg_write(DENSITY_WINDOW + DENSITY_TILES, 32'h3);
    reg_write(lane_address(0, LANE_ID), 32'h0);
    reg_write(lane_address(1, LANE_SHOTS_OUT), 32'h9);
    reg_write(lane_address(2, LANE_STATUS), 32'h0);
    reg_check(TOP_WINDOW + TOP_ID, TOP_ID_VALUE, '1, "top ID after a write");
    reg_check(TOP_WINDOW + TOP_SHOTS, 32'h0, '1, "top SHOTS after a write");
    reg_check(TOP_WINDOW + TOP_STATUS, 32'h0, 32'h7, "top STATUS after a write");
    reg_check(DENSITY_WINDOW + DENSITY_ID, DENSITY_ID_VALUE, '1, "density ID after a write");
    reg_check(DENSITY_WINDOW + DENSITY_TILES, 32'h0, '1, "density TILES after a write");
    reg_check(lane_address(0, LANE_ID), LANE_ID_VALUE, '1, "lane ID after a write");
    reg_check(lane_address(1, LANE_SHOTS_OUT), 32'h0, '1, "lane SHOTS_OUT after a write");
    reg_check(lane_address(2, LANE_STATUS), 32'h2, 32'hFFF, "lane STATUS after a write");

    // errors change nothing
    write_expect_error(16'h6000, 32'h1, 4'hF, "outside the windows");
    read_expect_error(16'h6000, "outside the windows");
    write_expect_error(16'hF004, 32'h1, 4'hF, "outside the windows");
    read_expect_error(16'hFFFC, "outside the windows");
    read_expect_error(16'h7010, "outside the windows");
    write_expect_error(TOP_WINDOW + 16'h01C, 32'h1, 4'hF, "undecoded top offset");
    read_expect_error(TOP_WINDOW + 16'h020, "undecoded top offset");
    read_expect_error(TOP_WINDOW + 16'hFFC, "undecoded top offset");
    write_expect_error(DENSITY_WINDOW + 16'h024, 32'h1, 4'hF, "undecoded density offset");
    read_expect_error(DENSITY_WINDOW + 16'h400, "undecoded density offset");
    read_expect_error(DENSITY_WINDOW + 16'hFFC, "undecoded density offset");
    write_expect_error(lane_address(0, 16'h028), 32'h1, 4'hF, "undecoded lane offset");
    read_expect_error(lane_address(1, 16'h3FC), "undecoded lane offset");
    read_expect_error(lane_address(2, 16'h500), "undecoded lane offset");
    write_expect_error(lane_address(3, 16'hFFC), 32'h1, 4'hF, "undecoded lane offset");
    write_expect_error(TOP_WINDOW + TOP_SUBFIELD, 32'h3, 4'b0111, "wstrb 0111");
    write_expect_error(DENSITY_WINDOW + DENSITY_WEIGHT, 32'h3, 4'b0000, "wstrb 0000");
    write_expect_error(lane_address(1, LANE_SR_GAIN), 32'h3, 4'b1110, "wstrb 1110");
    write_expect_error(table_address(2, 5), 32'h3, 4'b0001, "wstrb 0001");
    reg_check(TOP_WINDOW + TOP_SUBFIELD, 32'h1F, 32'h1F, "SUBFIELD after refused writes");
    reg_check(DENSITY_WINDOW + DENSITY_WEIGHT, 32'h8001, 32'hFFFF, "WEIGHT1 after a refused write");
    for (int i = 0; i < 4; i++) begin
      reg_check(DENSITY_WINDOW + DENSITY_WEIGHT + 16'(4 * i), 32'h8001 + 32'(i * 16'h1111), 32'hFFFF, "WEIGHT after writes to other density registers");
    end
    reg_check(lane_address(1, LANE_SR_GAIN), 32'hF00E, 32'hFFFF, "SR_GAIN after a refused write");

    // table broadcast: written in one lane's window, read from all four
    load_default_table();
    for (int e = 0; e < 64; e += 9) begin
      value = 28'h1234567 ^ 28'(e * 28'h0111111);
      set_entry(e, $signed(value[27:12]), $signed(value[11:0]), (e / 9) % 4);
      for (int k = 0; k < 4; k++) begin
        reg_check(table_address(k, e), {4'h0, value}, 32'h0FFFFFFF, $sformatf("TABLE[%0d] broadcast, lane %0d", e, k));
      end
    end
    load_default_table();
    for (int k = 0; k < 4; k++) begin
      check_table(k);
    end

    // traffic with reads and harmless writes alongside
    configure(10, 10, 3000, -1500, 1200, -900, 800, -600, 1000, -300);
    generator.defaults(10);
    generator.size_max = 780;
    generator.keep_percent = 70;
    pass1_gap_percent = 10;
    pass2_gap_percent = 10;
    for (int s = 0; s < 4; s++) begin
      send(generator.random_stripe(200, s, 10, 0));
    end
    start_background();
    previous = 0;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(300);
      reg_read(lane_address(round % 4, LANE_SHOTS_IN), data);
      if (data < previous && round % 4 != 0) begin
        fail("lane SHOTS_IN went back");
      end
      reg_check(TOP_WINDOW + TOP_ID, TOP_ID_VALUE, '1, "top ID in traffic");
      set_entry(56 + round, 1000 + 7 * round, -5 * round, round % 4);
      for (int k = 0; k < 4; k++) begin
        reg_check(table_address(k, 56 + round), {4'h0, lanes[k].table_entry[56 + round]}, 32'h0FFFFFFF, "TABLE written in traffic");
      end
      table_version[50]++;
      write_and_read_together(table_address(round % 4, 50), table_address((round + 1) % 4, 50), 32'(28'h0F0F0F0 + round), 32'h0FFFFFFF, "TABLE[50]");
      for (int k = 0; k < 4; k++) begin
        lanes[k].table_entry[50] = 28'h0F0F0F0 + 28'(round);
      end
      table_version[50]++;
      write_and_read_together(TOP_WINDOW + TOP_IRQ_ENABLE, TOP_WINDOW + TOP_IRQ_ENABLE, 32'(round % 2), 32'h7, "IRQ_ENABLE");
    end
    stop_background();
    wait_drained();
    check_counters();

    // interrupt: events, enable and write-one-to-clear at rest
    reg_check(TOP_WINDOW + TOP_IRQ_STATUS, 32'h7, 32'h7, "IRQ_STATUS after stripes");
    reg_write(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h0);
    wait_irq(1'b0, "nothing enabled");
    reg_write(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h1);
    wait_irq(1'b1, "tile sent enabled");
    reg_write(TOP_WINDOW + TOP_IRQ_STATUS, 32'h0);
    reg_check(TOP_WINDOW + TOP_IRQ_STATUS, 32'h7, 32'h7, "IRQ_STATUS after writing zeros");
    reg_write(TOP_WINDOW + TOP_IRQ_STATUS, 32'h1);
    reg_check(TOP_WINDOW + TOP_IRQ_STATUS, 32'h6, 32'h7, "IRQ_STATUS after clearing bit 0");
    wait_irq(1'b0, "enabled bit cleared");
    reg_write(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h4);
    wait_irq(1'b1, "stripe taken enabled");
    reg_write(TOP_WINDOW + TOP_IRQ_STATUS, 32'h4);
    wait_irq(1'b0, "stripe taken cleared");
    reg_write(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h2);
    wait_irq(1'b1, "stripe released enabled");
    reg_write(TOP_WINDOW + TOP_IRQ_STATUS, 32'h2);
    wait_irq(1'b0, "stripe released cleared");
    reg_check(TOP_WINDOW + TOP_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS cleared");

    // one more stripe raises every event again
    reg_write(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h7);
    send(generator.random_stripe(20, 4, 10, 0));
    wait_drained();
    wait_irq(1'b1, "events of a new stripe");
    reg_check(TOP_WINDOW + TOP_IRQ_STATUS, 32'h7, 32'h7, "IRQ_STATUS after a new stripe");
    check_counters();

    // accesses while the core is in reset change nothing
    previous = {4'h0, lanes[0].table_entry[60]};
    core_reset_assert();
    @(core_reset_taken);
    repeat (3) @(posedge axi_clk);
    write_expect_error(table_address(1, 60), 32'h0DEAD01, 4'hF, "core in reset");
    read_expect_error(table_address(1, 60), "core in reset");
    read_expect_error(TOP_WINDOW + TOP_ID, "core in reset");
    write_expect_error(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h7, 4'hF, "core in reset");
    core_reset_release();
    @(core_reset_ended);
    wait_irq(1'b0, "core reset cleared IRQ_STATUS");
    reg_check(table_address(1, 60), previous, 32'h0FFFFFFF, "TABLE[60] after a write during the core reset");
    reg_check(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after a write during the core reset");
    check_reset_values();
    for (int k = 0; k < 4; k++) begin
      check_table(k);
    end
  endtask

  // run 6: shapes and edges

  task automatic shapes_table();
    for (int e = 0; e < 62; e++) begin
      set_entry(e, 16 * (e / 2) - 160, ((e * 29) % 31 - 15) * 16, e % 4);
    end
    set_entry(0, -800, 0);
    set_entry(1, -480, 64);
    set_entry(61, 560, -96);
    set_entry(62, 640, 256);
    set_entry(63, -32768, 2047);
  endtask

  task automatic test_shapes();
    logic [63:0] shots[$];
    logic [63:0] probes[$];
    logic [63:0] sequences[4][$];
    longint left;
    stripe_data stripe;
    longint base;
    longint pitch;
    longint top;
    int widths[6];

    // G = 14: the tile spans every x
    shapes_table();
    configure(14, 16, 900, -400, 300, -200, 300, -200, 250, -150);
    pitch = 64'sd1 << 14;
    generator.defaults(14);
    generator.size_min = 300;
    generator.size_max = 1000;
    for (int s = 0; s < 2; s++) begin
      base = (s == 0) ? 0 : COORD_LIMIT - 8 * pitch;
      shots.delete();
      for (int i = 0; i < 600; i++) begin
        generator.add_shot(shots, stimulus.range(0, COORD_LIMIT - 1024), base + stimulus.range(0, 8 * pitch - 1024), stimulus.range(300, 1000), stimulus.range(300, 1000));
      end
      stripe = generator.shot_stripe(shots, 1, 0);
      probes.delete();
      top = base + 8 * pitch;

      // corners of the coordinate range
      generator.add_shot(probes, 0, base, 40, 40);
      generator.add_shot(probes, 1, base + 1, 300, 20);
      generator.add_shot(probes, 3, base + 2, 1023, 1023);
      generator.add_shot(probes, 0, top - 1, 1, 1);
      generator.add_shot(probes, 0, top - 50, 60, 50);
      generator.add_shot(probes, COORD_LIMIT - 1, base, 1, 1);
      generator.add_shot(probes, COORD_LIMIT - 40, base + 100, 40, 40);
      generator.add_shot(probes, COORD_LIMIT - 1, top - 1, 30, 1);
      generator.add_shot(probes, COORD_LIMIT - 600, top - 700, 600, 700);
      generator.add_shot(probes, COORD_LIMIT - 1023, top - 1023, 1023, 1023);
      generator.add_shot(probes, COORD_LIMIT - 10, top - 1, 20, 1);

      // cell centres, cell edges and the last row and column
      for (int c = 0; c < 64; c += 9) begin
        for (int r = 0; r < 8; r++) begin
          generator.add_shot(probes, c * pitch + pitch / 2 - 50, base + r * pitch + pitch / 2 - 50, 100, 100);
          generator.add_shot(probes, c * pitch, base + r * pitch, 64, 64);
          generator.add_shot(probes, c * pitch + pitch - 20, base + r * pitch + pitch - 20, 40, 40);
        end
      end
      for (int r = 0; r < 8; r++) begin
        generator.add_shot(probes, 63 * pitch + pitch / 2 + 10, base + r * pitch + 7, 300, 200);
        generator.add_shot(probes, 63 * pitch + pitch / 2 - 2, base + 7 * pitch + pitch / 2 + r, 4, 2);
        generator.add_shot(probes, 62 * pitch + pitch / 2, base + 7 * pitch + 10 * r, 500, 100);
      end
      generator.add_shot(probes, pitch / 2 - 1, base + pitch / 2 - 1, 1, 1);
      generator.add_shot(probes, pitch / 2, base + pitch / 2, 1, 1);
      generator.add_shot(probes, pitch / 2 - 2, base + pitch / 2 - 2, 2, 2);

      // splits in x, in y and in both, and collapsed shots
      for (int i = 0; i < 24; i++) begin
        generator.add_shot(probes, stimulus.range(0, COORD_LIMIT - 1100), base + stimulus.range(0, 6 * pitch), 1000 + i, 200);
        generator.add_shot(probes, stimulus.range(0, COORD_LIMIT - 1100), base + stimulus.range(0, 6 * pitch), 700 + 10 * i, 990 + i);
        generator.add_shot(probes, stimulus.range(0, COORD_LIMIT - 1100), base + stimulus.range(0, 6 * pitch), 992 + i, 990 + i);
        generator.add_shot(probes, stimulus.range(0, COORD_LIMIT - 100), base + stimulus.range(0, 6 * pitch), stimulus.range(1, 12), stimulus.range(1, 12));
        generator.add_shot(probes, stimulus.range(0, COORD_LIMIT - 100), base + stimulus.range(0, 6 * pitch), stimulus.range(16, 40), stimulus.range(1, 3));
      end
      stripe.pack(probes, 0, 1);
      send(stripe);
    end
    wait_drained();
    check_counters();

    // DR-3: widths at the end of the table, entry 63 distinctive
    set_weights(0, 0, 0, 0);
    for (int k = 0; k < 4; k++) begin
      set_sr_gain(k, 0);
    end
    set_subfield(14);
    widths = '{991, 992, 1007, 1008, 1015, 1023};
    shots.delete();
    base = 2 * 8 * pitch;
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 6; i++) begin
        generator.add_shot(shots, lane * 16384 + 4 * 16384 * (i + 1) + 100, base + 1000 + 2000 * i + 40 * lane, widths[i], 100);
        generator.add_shot(shots, lane * 16384 + 4 * 16384 * (i + 7) + 100, base + 20000 + 2000 * i, widths[i], 400 + 100 * lane);
      end
    end
    send(generator.shot_stripe(shots, 1, 1));
    wait_drained();

    // clip: B is dropped, not wrapped, and the next shot is still clipped against A
    set_entry(6, 80, 0);
    set_entry(0, 16, 0);
    set_entry(2, 48, 0);
    shots.delete();
    base = 3 * 8 * pitch;
    generator.add_shot(shots, 900, base + 5000, 100, 50);
    generator.add_shot(shots, 1000, base + 5000, 2, 50);
    generator.add_shot(shots, 1003, base + 5000, 10, 50);
    generator.add_shot(shots, 2000, base + 6000, 100, 50);
    generator.add_shot(shots, 1950, base + 6000, 100, 50);
    generator.add_shot(shots, 1900, base + 6000, 40, 50);
    generator.add_shot(shots, 1990, base + 6000, 8, 50);
    generator.add_shot(shots, 3000, base + 7000, 100, 50);
    for (int i = 0; i < CONFLICT_DEPTH - 1; i++) begin
      generator.add_shot(shots, 5000 + 200 * i, base + 8000 + 100 * i, 100, 50);
    end
    generator.add_shot(shots, 3050, base + 7000, 100, 50);
    generator.add_shot(shots, 4000, base + 9000, 100, 50);
    for (int i = 0; i < CONFLICT_DEPTH; i++) begin
      generator.add_shot(shots, 5000 + 200 * i, base + 12000 + 100 * i, 100, 50);
    end
    generator.add_shot(shots, 4050, base + 9000, 100, 50);
    generator.add_shot(shots, 6000, base + 14000, 100, 50);
    generator.add_shot(shots, 6000, base + 14000, 100, 50);
    generator.add_shot(shots, 6100, base + 14000, 2, 50);
    generator.add_shot(shots, 6104, base + 14000, 10, 50);
    generator.add_shot(shots, 7000, base + 15000, 1000, 50);
    generator.add_shot(shots, 7980, base + 15000, 100, 50);
    generator.add_shot(shots, 9000, base + 16000, 100, 1020);
    generator.add_shot(shots, 9050, base + 16000, 100, 1020);
    send(generator.shot_stripe(shots, 1, 1));

    // the next stripe repeats a row of the last one: the window was emptied
    shots.delete();
    generator.add_shot(shots, 910, base + 5000, 100, 50);
    generator.add_shot(shots, 2000, base + 6000, 100, 50);
    send(generator.shot_stripe(shots, 1, 1));
    wait_drained();
    check_counters();

    // every lane clips against the oldest entry of a window filled to each depth
    for (int s = 0; s < CONFLICT_DEPTH; s++) begin
      for (int lane = 0; lane < 4; lane++) begin
        sequences[lane].delete();
        left = lane * 16384 + 1000;
        generator.add_shot(sequences[lane], left, base + 20000, 100, 50);
        for (int i = 0; i < (s + 3 * lane) % CONFLICT_DEPTH; i++) begin
          generator.add_shot(sequences[lane], left + 300 * (i + 1), base + 21000 + 100 * i, 100, 50);
        end
        generator.add_shot(sequences[lane], left + 50, base + 20000, 100, 50);
      end

      // one shot for each lane in a beat, so that every lane takes its pieces back to back
      shots.delete();
      for (int position = 0; position <= CONFLICT_DEPTH; position++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (position < sequences[lane].size()) begin
            shots.push_back(sequences[lane][position]);
          end
        end
      end
      probes.delete();
      stripe = generator.shot_stripe(probes, 1, 0);
      stripe.pack(shots, 0, 1);
      send(stripe);
    end
    wait_drained();
    check_counters();

    // right edges at the end of the coordinate range, the last four sub-fields in four lanes
    set_subfield(8);
    shots.delete();
    for (int i = 0; i < 24; i++) begin
      left = COORD_LIMIT - 1024 + 256 * (i % 4) + 16 * (i / 4);
      generator.add_shot(shots, left, base + 30000 + 400 * i, min_of(COORD_LIMIT - left - 40 + 40 * (i / 4), SIZE_LIMIT), 200);
    end
    send(generator.shot_stripe(shots, 1, 1));
    wait_drained();
    check_counters();

    // G = 8: short stripes, shots along the upper edge
    shapes_table();
    configure(8, 8, 2500, -1200, 900, -500, 600, -400, 500, -300);
    generator.defaults(8);
    generator.size_min = 8;
    generator.size_max = 400;
    generator.big_w_percent = 5;
    generator.big_h_percent = 5;
    generator.tiny_percent = 5;
    generator.row_percent = 25;
    generator.keep_percent = 75;
    for (int s = 0; s < 3; s++) begin
      stripe = generator.random_stripe(120, 300 + s, 8, 0);
      shots.delete();
      base = generator.stripe_base(300 + s, 8);
      for (int i = 0; i < 24; i++) begin
        generator.add_shot(shots, stimulus.range(0, generator.tile_width(8) + 2000), base + 2047 - 8 * (i % 4) - 1, 4 + 2 * i, 8 * (i % 4) + 1);
      end
      stripe.pack(shots, 1, 1);
      stripe.pass1[stripe.pass1.size() - shots.size() / 4 - 1].last = 1'b0;
      stripe.pass2[stripe.pass2.size() - shots.size() / 4 - 1].last = 1'b0;
      send(stripe);
    end
    wait_drained();
    check_counters();
  endtask

  // run 7: DR-1 and DR-5

  task automatic test_maps();
    logic [63:0] pattern[$];
    logic [63:0] probes[$];
    stripe_data stripe;
    longint base;
    longint pitch;
    int grid;
    grid = 10;
    pitch = 64'sd1 << grid;
    load_default_table();
    set_entry(0, -2000, 0);
    configure(grid, 11, 6000, 3000, -2000, 1000, 900, -700, 500, -400);
    for (int s = 0; s < 9; s++) begin
      base = generator.stripe_base(s, grid);
      pattern.delete();
      probes.delete();
      case (s)
        0: generator.fill_columns(pattern, 0, 31, grid, base, 700);
        1: generator.fill_columns(pattern, 32, 63, grid, base, 700);
        2: ;
        3: begin
          for (int c = 0; c < 64; c += 2) begin
            generator.fill_columns(pattern, c, c, grid, base, 12, (c % 4 == 0) ? 0 : 4, (c % 4 == 0) ? 3 : 7);
          end
        end
        4: generator.fill_columns(pattern, 0, 63, grid, base, 400, 0, 3);
        5: generator.fill_columns(pattern, 10, 50, grid, base, 500);
        6: generator.fill_columns(pattern, 0, 20, grid, base, 300);
        7: generator.fill_columns(pattern, 40, 63, grid, base, 600);
        default: generator.fill_columns(pattern, 0, 63, grid, base, 300, 4, 7);
      endcase
      case (s)
        5: generator.add_probes(probes, grid, base, 600, 4'b0111);
        6: begin
          // the last shot of lane 1 collapses
          generator.add_probes(probes, grid, base, 600, 4'b1111);
          generator.add_shot(probes, generator.lane_x(1, 60 * pitch, 63 * pitch), base + 5 * pitch, 1, 1);
        end
        7: ;
        8: generator.add_probes(probes, grid, base, 300, 4'b0001);
        default: generator.add_probes(probes, grid, base, 800, 4'b1111);
      endcase
      stripe = generator.shot_stripe(pattern, 1, 0);
      stripe.pack(probes, 0, 1);
      send(stripe);
    end
    wait_drained();
    if (lanes[1].drops == 0) begin
      fail("map stimulus: the shot meant to collapse in lane 1 was kept");
    end
    check_counters();
  endtask

  // run 8: DR-2, long idle periods

  task automatic test_idle();
    logic [63:0] shots[$];
    stripe_data stripe;
    int grid;
    grid = 10;
    load_default_table();
    configure(grid, 10, 3000, -1500, 1200, -900, 800, -600, 1000, -300);
    wait_cycles(3000);

    // a single map tile after a long idle period
    shots.delete();
    generator.add_shot(shots, 5000, 3000, 700, 700);
    stripe = generator.shot_stripe(shots, 1, 0);
    shots.delete();
    generator.add_shot(shots, 5200, 3100, 200, 100);
    stripe.pack(shots, 0, 1);
    pass2_queue.push_back(stripe);
    wait_cycles(100);
    pass1_queue.push_back(stripe);
    wait_cycles(3000);

    // a single shot after a long idle period
    shots.delete();
    generator.add_shot(shots, 9000, generator.stripe_base(1, grid) + 2000, 300, 300);
    stripe = generator.shot_stripe(shots, 1, 0);
    pass1_queue.push_back(stripe);
    wait_cycles(3000);
    shots.delete();
    generator.add_shot(shots, 9100, generator.stripe_base(1, grid) + 2100, 120, 80);
    stripe.pack(shots, 0, 1);
    pass2_queue.push_back(stripe);
    wait_cycles(3000);
    if (lane_beats[(9100 >> 10) % 4] < 3) begin
      fail("a single shot after an idle period did not come out");
    end

    // a register write after a long idle period, then a shot that uses it
    set_sr_gain(1, -32768);
    reg_check(lane_address(1, LANE_SR_GAIN), 32'h8000, 32'hFFFF, "SR_GAIN written after idle");
    wait_cycles(3000);
    set_entry(12, 1500, -300, 2);
    check_table(0);
    wait_cycles(3000);
    shots.delete();
    generator.add_shot(shots, 1024 + 300, generator.stripe_base(2, grid) + 500, 200, 150);
    generator.add_shot(shots, 2048 + 300, generator.stripe_base(2, grid) + 600, 200, 150);
    send(generator.shot_stripe(shots, 1, 1));
    wait_drained();

    // a single beat of each pass at once, after idle
    wait_cycles(3000);
    shots.delete();
    generator.add_shot(shots, 3000 + 1024 * 3, generator.stripe_base(3, grid) + 4000, 900, 120);
    send(generator.shot_stripe(shots, 1, 1));
    wait_drained();
    check_counters();
  endtask

  // run 9: density arithmetic

  task automatic test_density();
    logic [63:0] pattern[$];
    logic [63:0] probes[$];
    stripe_data stripe;
    stripe_data uniform[$];
    longint base;
    longint pitch;
    longint lb;
    longint sr;
    longint w;
    longint h;
    longint spread;
    int grid;
    density_model scratch;
    map_tile tile;
    int cells[4][3] = '{'{10, 3, 32774}, '{0, 5, 32774}, '{63, 2, 32768}, '{63, 6, 32960}};

    // small shots at G = 14 accumulate through the remainders
    grid = 14;
    pitch = 64'sd1 << grid;
    load_default_table();
    configure(grid, 14, 32767, 0, 0, 0, 32767, 16000, -16000, 8000);
    for (int s = 0; s < 2; s++) begin
      base = generator.stripe_base(s, grid);
      pattern.delete();
      for (int i = 0; i < 3000; i++) begin
        generator.add_shot(pattern, 5 * pitch + 100 + 4 * (i % 50), base + 3 * pitch + 100 + 3 * (i / 50), 60, 60);
      end
      for (int i = 0; i < 1200; i++) begin
        generator.add_shot(pattern, 20 * pitch + stimulus.range(0, 4 * pitch), base + stimulus.range(0, 8 * pitch - 100), 60, 60);
      end
      for (int i = 0; i < 400; i++) begin
        generator.add_shot(pattern, 40 * pitch + stimulus.range(0, pitch - 100), base + 6 * pitch + stimulus.range(0, pitch - 100), stimulus.range(1, 90), stimulus.range(1, 90));
      end
      probes.delete();
      for (int c = 0; c < 64; c += 1) begin
        for (int r = 0; r < 8; r += 2) begin
          generator.add_shot(probes, c * pitch + stimulus.range(0, pitch - 200), base + r * pitch + stimulus.range(0, 2 * pitch - 200), 100, 100);
        end
      end
      stripe = generator.shot_stripe(pattern, 1, 0);
      stripe.pack(probes, 0, 1);
      send(stripe);
    end
    wait_drained();
    check_counters();

    // a uniform pattern: the same loading bias in every row
    grid = 12;
    pitch = 64'sd1 << grid;
    set_grid(grid);
    set_subfield(12);
    set_weights(9000, 5000, 3000, 2000);
    for (int s = 2; s < 5; s++) begin
      base = generator.stripe_base(s, grid);
      pattern.delete();
      for (int c = 0; c < 64; c++) begin
        for (int r = 0; r < 8; r++) begin
          for (int i = 0; i < 3; i++) begin
            generator.add_shot(pattern, c * pitch + 500 + 1100 * i, base + r * pitch + 1000, 1000, 992);
          end
        end
      end
      probes.delete();
      for (int c = 0; c < 64; c += 3) begin
        for (int r = 0; r < 8; r++) begin
          generator.add_shot(probes, c * pitch + stimulus.range(0, pitch - 200), base + r * pitch + stimulus.range(0, pitch - 200), 150, 150);
        end
      end
      stripe = generator.shot_stripe(pattern, 1, 0);
      stripe.pack(probes, 0, 1);
      uniform.push_back(stripe);
      send(stripe);
    end
    wait_drained();
    for (int i = 1; i < uniform.size(); i++) begin
      for (int c = 8; c < 56; c++) begin
        spread = 0;
        for (int r = 1; r < 8; r++) begin
          lb = uniform[i].tile.lb(c, r) - uniform[i].tile.lb(c, 0);
          spread = max_of(spread, (lb < 0) ? -lb : lb);
        end
        if (spread > 2) begin
          fail($sformatf("model: uniform stripe %0d column %0d has LB spread %0d over its rows", uniform[i].id, c, spread));
        end
      end
    end
    note($sformatf("uniform pattern: LB %0d, SRD %0d in 1/16 AU and counts", uniform[2].tile.lb(30, 4), uniform[2].tile.srd(30, 4)));

    // big shots saturate the sums and the maps, both signs
    grid = 8;
    pitch = 64'sd1 << grid;
    set_grid(grid);
    set_subfield(9);
    for (int s = 5; s < 7; s++) begin
      if (s == 5) begin
        set_weights(32767, 32767, 32767, 32767);
      end else begin
        set_weights(-32768, -32768, -32768, -32768);
      end
      base = generator.stripe_base(s, grid);
      pattern.delete();
      for (int i = 0; i < 400; i++) begin
        generator.add_shot(pattern, stimulus.range(0, 40 * pitch), base + stimulus.range(0, 8 * pitch - 1024), 1023, 1023);
      end
      for (int i = 0; i < 200; i++) begin
        generator.add_shot(pattern, stimulus.range(0, 64 * pitch), base + stimulus.range(0, 8 * pitch - 300), stimulus.range(100, 300), stimulus.range(100, 300));
      end
      probes.delete();
      for (int i = 0; i < 400; i++) begin
        generator.add_shot(probes, stimulus.range(0, 64 * pitch), base + stimulus.range(0, 8 * pitch - 500), stimulus.range(100, 500), stimulus.range(100, 500));
      end
      for (int i = 0; i < 40; i++) begin
        generator.add_shot(probes, stimulus.range(0, 64 * pitch), base + stimulus.range(0, 8 * pitch - 1023), stimulus.range(900, 1023), stimulus.range(900, 1023));
      end
      stripe = generator.shot_stripe(pattern, 1, 0);
      stripe.pack(probes, 0, 1);
      send(stripe);
      wait_drained();
    end
    check_counters();

    // single cells whose row sum normalizes to just below or exactly one half;
    // with W1 and SR_GAIN at -32768 one more in avg[1] takes one from the total,
    // and sixteen probes whose CD steps by one straddle a rounding step of b
    set_weights(-32768, 0, 0, 0);
    for (int k = 0; k < 4; k++) begin
      set_sr_gain(k, -32768);
    end
    base = generator.stripe_base(7, grid);
    pattern.delete();
    foreach (cells[i]) begin
      generator.add_shot(pattern, cells[i][0] * pitch, base + cells[i][1] * pitch + 64, 256, cells[i][2] / 256);
      if (cells[i][2] % 256 != 0) begin
        generator.add_shot(pattern, cells[i][0] * pitch + 100, base + cells[i][1] * pitch + 100, cells[i][2] % 256, 1);
      end
    end
    scratch = new();
    scratch.grid = grid;
    scratch.weight = density.weight;
    foreach (pattern[i]) begin
      scratch.add_shot(i % 4, pattern[i]);
    end
    tile = scratch.end_stripe();
    probes.delete();
    foreach (cells[i]) begin
      lb = tile.lb(cells[i][0], cells[i][1]);
      sr = (tile.srd(cells[i][0], cells[i][1]) * -32768) >>> 16;
      set_entry(8 + i, -(lb + sr) - 8, 16);
      for (int offset = 0; offset < 16; offset++) begin
        w = 16 * (8 + i) + offset;
        h = 100 + 2 * offset;
        generator.add_shot(probes, cells[i][0] * pitch + pitch / 2 - w / 2, base + cells[i][1] * pitch + pitch / 2 - h / 2, w, h);
      end
    end
    stripe = generator.shot_stripe(pattern, 1, 0);
    stripe.pack(probes, 0, 1);
    send(stripe);
    wait_drained();
    check_counters();
  endtask

  // runs 10 to 12: random mix from a seed

  task automatic random_table();
    for (int e = 0; e < 64; e++) begin
      set_entry(e, stimulus.range(-900, 900), stimulus.range(-2048, 2047), int'(stimulus.below(4)));
    end
  endtask

  task automatic test_random();
    int grid;
    int rounds;
    rounds = 3;
    random_table();
    for (int round = 0; round < rounds; round++) begin
      grid = int'(stimulus.range(8, 14));
      configure(grid, int'(stimulus.range(grid - 4, grid + 4)),
        stimulus.range(-12000, 12000), stimulus.range(-8000, 8000), stimulus.range(-6000, 6000), stimulus.range(-4000, 4000),
        stimulus.range(-3000, 3000), stimulus.range(-3000, 3000), stimulus.range(-3000, 3000), stimulus.range(-3000, 3000));
      generator.defaults(grid);
      generator.size_min = int'(stimulus.range(1, 100));
      generator.size_max = int'(stimulus.range(200, 1023));
      generator.big_w_percent = int'(stimulus.range(0, 10));
      generator.big_h_percent = int'(stimulus.range(0, 10));
      generator.tiny_percent = int'(stimulus.range(0, 10));
      generator.row_percent = int'(stimulus.range(0, 60));
      generator.keep_percent = int'(stimulus.range(40, 100));
      pass1_gap_percent = int'(stimulus.range(0, 30));
      pass2_gap_percent = int'(stimulus.range(0, 30));
      for (int k = 0; k < 4; k++) begin
        out_ready_percent[k] = stimulus.chance(50) ? 100 : int'(stimulus.range(20, 95));
      end
      for (int s = 0; s < 3; s++) begin
        send(generator.random_stripe(int'(stimulus.range(1, 150)), 3 * round + s, grid, stimulus.chance(30)));
      end
      wait_drained();
      check_counters();
    end
  endtask

  // run 11: clock gates at rest and the first beats after rest

  task automatic gate_counts(output longint counts[GATES]);
    @(negedge clk);
    counts = gate_edges;
  endtask

  // closed gates give no edge between the two counts, open ones at least one
  function automatic void expect_gates(longint start_counts[GATES], longint end_counts[GATES], logic [GATES-1:0] closed, logic [GATES-1:0] opened, string phase);
    closed &= gates_watched;
    opened &= gates_watched;
    for (int gate = 0; gate < GATES; gate++) begin
      if (closed[gate] && end_counts[gate] != start_counts[gate]) begin
        fail($sformatf("%s: %s gave %0d clock edges, expected none", phase, gate_names[gate], end_counts[gate] - start_counts[gate]));
      end
      if (opened[gate] && end_counts[gate] == start_counts[gate]) begin
        fail($sformatf("%s: %s never opened", phase, gate_names[gate]));
      end
    end
  endfunction

  task automatic expect_rest(int cycles, string phase);
    longint start_counts[GATES];
    longint end_counts[GATES];
    wait_cycles(32);
    gate_counts(start_counts);
    wait_cycles(cycles);
    gate_counts(end_counts);
    expect_gates(start_counts, end_counts, '1, '0, phase);
  endtask

  function automatic logic [GATES-1:0] lane_root(int lane);
    return GATES'(1) << (LANE_GATE + lane);
  endfunction

  task automatic test_gating();
    logic [63:0] pattern[$];
    logic [63:0] probes[$];
    stripe_data stripe;
    longint start_counts[GATES];
    longint end_counts[GATES];
    longint base;
    int grid;
    grid = 10;
    for (int gate = 0; gate < GATES; gate++) begin
      if (gates_required[gate] && !gates_watched[gate]) begin
        fail($sformatf("clock gates: %s has %0d gate cells in a part that runs as RTL, expected one", gate_names[gate], gate_found[gate]));
      end
    end

    // the monitor checks every root gate on each edge of the reset
    core_reset_pulse(6);
    @(core_reset_ended);
    while (pass1_ready !== 1'b1) begin
      @(posedge clk);
    end
    expect_rest(400, "at rest after a core reset");

    // a register access opens the top and the partition it goes to, and only
    // a write opens the configuration registers
    gate_counts(start_counts);
    reg_write(DENSITY_WINDOW + DENSITY_GRID, grid);
    density.grid = grid_clamp(grid);
    gate_counts(end_counts);
    expect_gates(start_counts, end_counts, LANE_ROOTS | ENGINE_UNIT, TOP_ROOT | DENSITY_ROOT | CONFIG_UNIT, "density GRID write");
    gate_counts(start_counts);
    reg_check(DENSITY_WINDOW + DENSITY_GRID, grid, 32'hF, "density GRID");
    gate_counts(end_counts);
    expect_gates(start_counts, end_counts, LANE_ROOTS | UNIT_GATES, TOP_ROOT | DENSITY_ROOT, "density GRID read");
    for (int k = 0; k < 4; k++) begin
      gate_counts(start_counts);
      reg_write(lane_address(k, LANE_GRID), grid);
      lanes[k].grid = grid_clamp(grid);
      reg_check(lane_address(k, LANE_GRID), grid, 32'hF, $sformatf("lane %0d GRID", k));
      gate_counts(end_counts);
      expect_gates(start_counts, end_counts, (DENSITY_ROOT | LANE_ROOTS | UNIT_GATES) & ~lane_root(k), TOP_ROOT | lane_root(k), $sformatf("lane %0d GRID access", k));
    end
    gate_counts(start_counts);
    set_subfield(10);
    reg_check(TOP_WINDOW + TOP_SUBFIELD, 32'd10, 32'h1F, "SUBFIELD");
    gate_counts(end_counts);
    expect_gates(start_counts, end_counts, ~TOP_ROOT, TOP_ROOT, "SUBFIELD access");
    load_default_table();
    set_weights(3000, -1500, 1200, -900);
    for (int k = 0; k < 4; k++) begin
      set_sr_gain(k, 800 - 500 * k);
    end
    reg_write(TOP_WINDOW + TOP_IRQ_ENABLE, 32'h1);
    expect_rest(300, "at rest after programming");

    // pass 1 alone opens the density partition, but neither the lanes, the top
    // nor the engine, which starts only after the drain
    base = generator.stripe_base(0, grid);
    generator.fill_columns(pattern, 0, 63, grid, base, 120);
    generator.add_probes(probes, grid, base, 48, 4'b1111);
    stripe = generator.shot_stripe(pattern, 1, 0);
    stripe.pack(probes, 0, 1);
    gate_counts(start_counts);
    pass1_queue.push_back(stripe);
    while (!stripe.pass1_done) begin
      @(posedge clk);
    end
    gate_counts(end_counts);
    expect_gates(start_counts, end_counts, ~DENSITY_ROOT, DENSITY_ROOT, "pass 1 alone");

    // the tile is computed and sent, then everything rests with pass 2 to come
    start_counts = end_counts;
    wait_irq(1'b1, "tile sent", 20000);
    gate_counts(end_counts);
    expect_gates(start_counts, end_counts, CONFIG_UNIT, ROOT_GATES | ENGINE_UNIT, "tile computed and sent");
    expect_rest(300, "at rest with a tile in the lanes");

    // pass 2 after rest: the top opens for its first beat (monitor), every lane
    // for its marker and shots, the density partition stays closed, and the
    // model checks every beat that comes out
    gate_counts(start_counts);
    pass2_queue.push_back(stripe);
    wait_drained();
    gate_counts(end_counts);
    expect_gates(start_counts, end_counts, DENSITY_ROOT | UNIT_GATES, TOP_ROOT | LANE_ROOTS, "pass 2 after rest");
    expect_rest(400, "at rest after a stripe");

    // one shot for lane 2, both passes at once after rest
    pattern.delete();
    generator.add_shot(pattern, 2 * 1024 + 300, generator.stripe_base(1, grid) + 500, 200, 150);
    send(generator.shot_stripe(pattern, 1, 1));
    wait_drained();
    expect_rest(400, "at rest after a single shot");
    check_counters();
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    generator = new(64'(seed) * 64'd1000003 + 64'd17);
    stimulus = generator.stimulus;
    timing = new(64'(seed) * 64'd7919 + 64'd5);
    channel_timing = new(64'(seed) * 64'd104729 + 64'd3);
    density = new();
    for (int k = 0; k < 4; k++) begin
      lanes[k] = new();
      lane_beats[k] = 0;
      out_ready_percent[k] = 100;
      held[k] = 0;
    end
    foreach (table_known[e]) begin
      table_known[e] = 0;
      table_version[e] = 0;
    end
    pass1_hold_last = 0;
    pass1_gap_percent = 0;
    pass2_gap_percent = 0;
    out_ready_block = 4'b0000;
    figure_stripe = 1 << 30;
    figure_first_cycle = -1;
    figure_last_cycle = -1;
    figure_shots = 0;
    core_reset_end_cycle = -1000;
    axi_write_accepted = 0;
    last_output_cycle = 0;
    model_core_reset();
    generator.defaults(12);

    pass1_valid = 1'b0;
    pass1_data = '0;
    pass1_keep = '0;
    pass1_last = 1'b0;
    pass2_valid = 1'b0;
    pass2_data = '0;
    pass2_keep = '0;
    pass2_last = 1'b0;
    out_ready = 4'b1111;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    note($sformatf("test %s, seed %0d, clk period %0.3f ns, conflict window %0d", test_name, seed, period_ns, CONFLICT_DEPTH));
    start_up();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "registers": test_registers();
      "shapes": test_shapes();
      "maps": test_maps();
      "idle": test_idle();
      "density": test_density();
      "random": test_random();
      "gating": test_gating();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($value$plusargs("rest_cycles=%d", rest_cycles) && rest_cycles > 0) begin
      rest();
    end
    finish_run();
  end

endmodule
