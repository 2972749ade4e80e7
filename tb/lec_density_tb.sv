module lec_density_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lec_pkg::*;
  import lec_model_pkg::*;
  import lec_tb_pkg::beat_t;
  import lec_tb_pkg::random_source;

  // register word offsets
  localparam logic [9:0] REG_ID = 10'd0;
  localparam logic [9:0] REG_GRID = 10'd1;
  localparam logic [9:0] REG_WEIGHT1 = 10'd2;
  localparam logic [9:0] REG_STATUS = 10'd6;
  localparam logic [9:0] REG_SHOTS = 10'd7;
  localparam logic [9:0] REG_TILES = 10'd8;

  localparam logic [31:0] ID_VALUE = 32'h4C454344;

  localparam int STATE_ACCUMULATE = 0;
  localparam int STATE_CLEAR = 1;
  localparam int STATE_WAIT_FREE = 4;

  localparam int CLEAR_CYCLES = 128;
  localparam int TILE_BEATS = 128;
  localparam int BUS_CYCLES = 4;

  // A tile is drained, summed and weighed in well under this many cycles
  // once its stripe has ended and every lane is free.
  localparam int TILE_WAIT_LIMIT = 6000;

  // clock, reset and ports
  real period_ns;
  logic clk;
  logic rst_n;
  logic pass1_valid;
  logic pass1_ready;
  logic [255:0] pass1_data;
  logic [3:0] pass1_keep;
  logic pass1_last;
  logic map_valid;
  logic [MAP_ADDR_BITS-1:0] map_addr;
  logic [MAP_BEAT_BITS-1:0] map_data;
  logic map_done;
  logic [3:0] map_free;
  logic rb_valid;
  logic rb_write;
  logic [RB_ADDR_BITS-1:0] rb_addr;
  logic [RB_DATA_BITS-1:0] rb_wdata;
  logic rb_done;
  logic [RB_DATA_BITS-1:0] rb_rdata;
  logic rb_error;
  logic scan_en;
  logic [DENSITY_SCAN_CHAINS-1:0] scan_in;
  logic [DENSITY_SCAN_CHAINS-1:0] scan_out;

  lec_density dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pass1_valid (pass1_valid),
    .pass1_ready (pass1_ready),
    .pass1_data  (pass1_data),
    .pass1_keep  (pass1_keep),
    .pass1_last  (pass1_last),
    .map_valid   (map_valid),
    .map_addr    (map_addr),
    .map_data    (map_data),
    .map_done    (map_done),
    .map_free    (map_free),
    .rb_valid    (rb_valid),
    .rb_write    (rb_write),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_done     (rb_done),
    .rb_rdata    (rb_rdata),
    .rb_error    (rb_error),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  string test_name;
  int seed;
  int errors = 0;
  longint cycle = 0;
  longint cycle_limit = 80000;
  random_source stimulus;
  random_source timing;
  density_model density;

  // reset as the partition takes it
  bit judged = 0;
  bit reset_now = 0;
  bit reset_before = 0;
  longint reset_end_cycle = 0;
  bit ready_seen = 0;

  // pass-1 stream
  beat_t pass1_queue[$];
  beat_t pass1_beat;
  bit pass1_offer = 0;
  int pass1_gap_percent = 0;
  longint last_beat_cycle = 0;

  // map port
  map_tile expected_tiles[$];
  map_tile tile;
  bit tile_open = 0;
  int beat_index = 0;
  longint tiles_sent = 0;
  longint tile_wait = 0;
  longint first_tile_latency = -1;
  logic [3:0] free_taken[4];

  // the four lanes' spare halves
  logic [3:0] free = 4'b1111;
  longint fall_cycle[4];
  longint rise_cycle[4];
  int fall_low = 1;
  int fall_high = 4;
  int rise_low = 6;
  int rise_high = 60;
  int late_lane_percent = 0;
  int late_low = 200;
  int late_high = 600;

  // register bus
  longint bus_requests = 0;
  longint bus_responses = 0;
  longint bus_request_cycle = 0;
  logic [31:0] bus_data;
  logic bus_error;

  // reporting

  function automatic void fail(string text);
    errors++;
    $error("BENCH FAIL at cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish(0);
    end
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish(0);
  endtask

  // clock

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // reset as the partition takes it, on the edge that samples rst_n low
  task automatic watch_reset();
    reset_before = reset_now;
    reset_now = (rst_n === 1'b0);
    if (reset_now) begin
      judged = 1;
    end else if (reset_before) begin
      reset_end_cycle = cycle;
    end
    if (judged && reset_before) begin
      if (map_valid !== 1'b0 || map_done !== 1'b0 || pass1_ready !== 1'b0 || rb_done !== 1'b0) begin
        fail($sformatf("a port offers a transfer in reset: map_valid=%b map_done=%b pass1_ready=%b rb_done=%b", map_valid, map_done, pass1_ready, rb_done));
      end
    end
  endtask

  // every stripe in flight is lost, and the lanes leave reset with half B free
  task automatic forget_stripes();
    density.reset();
    density.grid = 12;
    foreach (density.weight[i]) begin
      density.weight[i] = 0;
    end
    expected_tiles.delete();
    tile_open = 0;
    tiles_sent = 0;
    pass1_offer = 0;
    ready_seen = 0;
    free = 4'b1111;
    for (int k = 0; k < 4; k++) begin
      fall_cycle[k] = -1;
      rise_cycle[k] = -1;
    end
  endtask

  function automatic bit judging();
    return judged && !reset_before;
  endfunction

  // pass 1: the 128-cycle clear after reset, then beats as pass1_ready allows

  task automatic take_pass1();
    if (cycle - reset_end_cycle < CLEAR_CYCLES) begin
      fail($sformatf("pass-1 beat taken %0d cycles after the reset ended, during the clear", cycle - reset_end_cycle));
    end
    density.add_beat(pass1_beat.data, pass1_beat.keep);
    if (pass1_beat.last) begin
      expected_tiles.push_back(density.end_stripe());
      last_beat_cycle = cycle;
    end
  endtask

  task automatic drive_pass1();
    if (judging() && !reset_now) begin
      if (pass1_ready === 1'b1) begin
        if (!ready_seen && cycle - reset_end_cycle < CLEAR_CYCLES) begin
          fail($sformatf("pass1_ready high %0d cycles after the reset ended, during the clear", cycle - reset_end_cycle));
        end
        ready_seen = 1;
      end else if (pass1_ready !== 1'b0) begin
        fail("pass1_ready is unknown");
      end
      if (!ready_seen && cycle - reset_end_cycle > CLEAR_CYCLES + 4 && expected_tiles.size() == 0 && !tile_open) begin
        fail($sformatf("pass1_ready still low %0d cycles after the reset ended", cycle - reset_end_cycle));
        ready_seen = 1;
      end
      if (pass1_offer && pass1_ready === 1'b1) begin
        take_pass1();
        pass1_offer = 0;
      end
    end
    if (!pass1_offer && !reset_now && pass1_queue.size() > 0 && !timing.chance(pass1_gap_percent)) begin
      pass1_beat = pass1_queue.pop_front();
      pass1_offer = 1;
    end
    pass1_valid <= pass1_offer;
    if (pass1_offer) begin
      pass1_data <= pass1_beat.data;
      pass1_keep <= pass1_beat.keep;
      pass1_last <= pass1_beat.last;
    end else begin
      pass1_data <= {timing.next(), timing.next(), timing.next(), timing.next()};
      pass1_keep <= 4'(timing.next());
      pass1_last <= 1'(timing.next());
    end
  endtask

  // map port: 128 beats a tile in ascending address order, one a cycle,
  // map_done with beat 127, and a tile only when every lane is free

  function automatic string point_text(logic [31:0] point);
    return $sformatf("LB=%0d SRD=%0d", $signed(point[31:16]), point[15:0]);
  endfunction

  task automatic check_beat_data();
    int column;
    int row;
    logic [31:0] want;
    logic [31:0] got;
    for (int bank = 0; bank < 4; bank++) begin
      column = 2 * int'(beat_index % 32) + bank % 2;
      row = 2 * (beat_index / 32) + bank / 2;
      want = tile.point[column][row];
      got = map_data[32 * bank +: 32];
      if (got !== want) begin
        fail($sformatf("tile %0d beat %0d point (%0d, %0d): %s, expected %s", tiles_sent, beat_index, column, row, point_text(got), point_text(want)));
      end
    end
  endtask

  task automatic watch_map();
    if (!judging()) begin
      return;
    end
    if (map_valid !== 1'b1 && map_valid !== 1'b0) begin
      fail("map_valid is unknown");
      return;
    end
    if (map_done === 1'b1 && map_valid !== 1'b1) begin
      fail("map_done without a beat");
    end
    if (map_valid === 1'b1) begin
      if (!tile_open) begin
        // the port register took map_free two edges before the beat shows
        if (free_taken[(cycle - 2) % 4] !== 4'b1111) begin
          fail($sformatf("tile %0d starts while map_free is %b", tiles_sent, free_taken[(cycle - 2) % 4]));
        end
        if (expected_tiles.size() == 0) begin
          fail($sformatf("tile %0d sent with no stripe ended to make it", tiles_sent));
          tile = new();
        end else begin
          tile = expected_tiles.pop_front();
        end
        if (first_tile_latency < 0) begin
          first_tile_latency = cycle - last_beat_cycle;
          note($sformatf("first tile starts %0d cycles after its stripe's last beat", first_tile_latency));
        end
        tile_open = 1;
        beat_index = 0;
        for (int k = 0; k < 4; k++) begin
          fall_cycle[k] = cycle + timing.range(fall_low, fall_high);
        end
      end
      if (map_addr !== MAP_ADDR_BITS'(beat_index)) begin
        fail($sformatf("tile %0d beat %0d has address %0d, expected %0d", tiles_sent, beat_index, map_addr, beat_index));
      end
      if (map_done !== (beat_index == TILE_BEATS - 1)) begin
        fail($sformatf("tile %0d beat %0d has map_done=%b", tiles_sent, beat_index, map_done));
      end
      check_beat_data();
      beat_index++;
      if (beat_index == TILE_BEATS) begin
        tile_open = 0;
        tiles_sent++;
        for (int k = 0; k < 4; k++) begin
          rise_cycle[k] = cycle + (timing.chance(late_lane_percent) ? timing.range(late_low, late_high) : timing.range(rise_low, rise_high));
        end
      end
    end else if (tile_open) begin
      fail($sformatf("tile %0d stops after %0d beats", tiles_sent, beat_index));
      tile_open = 0;
    end
    if (!tile_open && expected_tiles.size() > 0 && free == 4'b1111) begin
      tile_wait++;
      if (tile_wait == TILE_WAIT_LIMIT) begin
        fail($sformatf("no tile %0d cycles after every lane was free with %0d tiles owed", TILE_WAIT_LIMIT, expected_tiles.size()));
      end
    end else begin
      tile_wait = 0;
    end
  endtask

  task automatic drive_map_free();
    free_taken[cycle % 4] = map_free;
    for (int k = 0; k < 4; k++) begin
      if (fall_cycle[k] == cycle) begin
        free[k] = 1'b0;
        fall_cycle[k] = -1;
      end
      if (rise_cycle[k] == cycle) begin
        free[k] = 1'b1;
        rise_cycle[k] = -1;
      end
    end
    map_free <= free;
  endtask

  // register bus: one request at a time, answered within four cycles

  task automatic watch_bus();
    if (judging()) begin
      if (rb_done === 1'b1) begin
        if (bus_responses >= bus_requests) begin
          fail("rb_done with no request");
        end else begin
          bus_data = rb_rdata;
          bus_error = rb_error;
          bus_responses++;
        end
      end else if (bus_responses < bus_requests && cycle - bus_request_cycle > BUS_CYCLES) begin
        fail($sformatf("no register-bus answer %0d cycles after the request", BUS_CYCLES));
        bus_data = 'x;
        bus_error = 1'b1;
        bus_responses++;
      end
    end

    // a request in the first cycle after a reset counts
    if (judged && rb_valid === 1'b1 && !reset_now) begin
      bus_requests++;
      bus_request_cycle = cycle;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    watch_reset();
    watch_bus();
    watch_map();
    if (reset_now) begin
      forget_stripes();
    end
    drive_pass1();
    drive_map_free();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // Sequences drive their inputs a while after the edge. The simulator was
  // seen to leave logic behind an input stale for a whole cycle when a
  // waiting task changed that input on the edge itself.
  task automatic settle();
    #(period_ns * 0.3);
  endtask

  // a request now goes out with the reset's release
  task automatic bus(bit write, logic [9:0] address, logic [31:0] data, output logic [31:0] result, output logic error, input bit now = 0);
    longint target;
    if (!now) begin
      @(posedge clk);
      settle();
    end
    target = bus_responses + 1;
    rb_valid = 1'b1;
    rb_write = write;
    rb_addr = address;
    rb_wdata = data;
    @(posedge clk);
    settle();
    rb_valid = 1'b0;
    rb_write = 1'(timing.next());
    rb_addr = 10'(timing.next());
    rb_wdata = 32'(timing.next());
    while (bus_responses < target) begin
      @(posedge clk);
    end
    result = bus_data;
    error = bus_error;
  endtask

  task automatic reg_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] result;
    logic error;
    bus(1'b1, address, data, result, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of word %0d answered with rb_error", address));
    end
  endtask

  task automatic reg_check(logic [9:0] address, logic [31:0] want, logic [31:0] mask, string name, input bit now = 0);
    logic [31:0] result;
    logic error;
    bus(1'b0, address, 32'(timing.next()), result, error, now);
    if (error !== 1'b0) begin
      fail($sformatf("read of %s answered with rb_error", name));
    end else if ((result & mask) !== (want & mask)) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, result, want, mask));
    end
  endtask

  task automatic reg_refused(bit write, logic [9:0] address);
    logic [31:0] result;
    logic error;
    bus(write, address, 32'(timing.next()), result, error);
    if (error !== 1'b1) begin
      fail($sformatf("%s of undecoded word %0d answered without rb_error", write ? "write" : "read", address));
    end
  endtask

  // configuration, mirrored into the model

  task automatic set_grid(logic [31:0] written);
    reg_write(REG_GRID, written);
    density.grid = grid_clamp(written);
    reg_check(REG_GRID, 32'(density.grid), 32'h0000000F, "GRID");
  endtask

  task automatic set_weights(longint w1, longint w2, longint w4, longint w8);
    longint values[4];
    values = '{w1, w2, w4, w8};
    for (int i = 0; i < 4; i++) begin
      reg_write(REG_WEIGHT1 + 10'(i), {16'(timing.next()), 16'(values[i])});
      density.weight[i] = values[i];
      reg_check(REG_WEIGHT1 + 10'(i), 32'(values[i]), 32'h0000FFFF, $sformatf("WEIGHT%0d", 1 << i));
    end
  endtask

  function automatic longint random_weight(bit extreme);
    if (extreme) begin
      case (timing.below(3))
        0: return 32767;
        1: return -32768;
        default: return timing.range(-32768, 32767);
      endcase
    end
    return timing.range(-20000, 20000);
  endfunction

  // register values after a reset; the request comes in the first cycle after it
  task automatic check_reset_values();
    reg_check(REG_STATUS, STATE_CLEAR, 32'h0000000F, "STATUS in the clear", 1'b1);
    reg_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    reg_check(REG_GRID, 32'd12, 32'h0000000F, "GRID");
    for (int i = 0; i < 4; i++) begin
      reg_check(REG_WEIGHT1 + 10'(i), 32'd0, 32'h0000FFFF, $sformatf("WEIGHT%0d", 1 << i));
    end
    reg_check(REG_SHOTS, 32'd0, 32'hFFFFFFFF, "SHOTS");
    reg_check(REG_TILES, 32'd0, 32'hFFFFFFFF, "TILES");
  endtask

  task automatic core_reset(int low_cycles);
    @(posedge clk);
    settle();
    rst_n = 1'b0;
    pass1_queue.delete();
    repeat (low_cycles) begin
      @(posedge clk);
    end
    settle();
    rst_n = 1'b1;
    check_reset_values();
  endtask

  // stimulus

  function automatic logic [63:0] random_shot(longint base, int size_low, int size_high, int beyond_percent);
    longint height;
    longint width;
    longint w;
    longint h;
    longint x;
    longint y;
    height = 64'sd8 << density.grid;
    width = min_of(64'sd64 << density.grid, COORD_LIMIT);
    w = stimulus.range(size_low, size_high);
    h = stimulus.range(size_low, min_of(size_high, height - 1));
    if (width < COORD_LIMIT && stimulus.chance(beyond_percent)) begin
      x = stimulus.range(width, COORD_LIMIT - 1);
    end else begin
      x = stimulus.range(0, max_of(width - 1 - w, 0));
    end
    y = base + stimulus.range(0, height - 1 - h);
    return make_shot(x, y, w, h, 4'(stimulus.below(16)));
  endfunction

  // Shots of a stripe lie inside its eight rows. Some cluster in a few
  // columns, so that cells fill up and saturate.
  task automatic queue_stripe(int number, int beats, int keep_percent, int size_low, int size_high, int beyond_percent = 0);
    beat_t beat;
    longint base;
    base = (longint'(number) * (64'sd8 << density.grid)) % COORD_LIMIT;
    for (int n = 0; n < beats; n++) begin
      beat = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (stimulus.chance(keep_percent)) begin
          beat.data[64 * slot +: 64] = random_shot(base, size_low, size_high, beyond_percent);
          beat.keep[slot] = 1'b1;
        end else begin
          beat.data[64 * slot +: 64] = stimulus.next();
        end
      end
      beat.last = (n == beats - 1);
      pass1_queue.push_back(beat);
    end
  endtask

  task automatic wait_state(int state, string why);
    logic [31:0] result;
    logic error;
    for (int read = 0; read < TILE_WAIT_LIMIT / 8; read++) begin
      bus(1'b0, REG_STATUS, 32'(timing.next()), result, error);
      if (error === 1'b0 && result[2:0] == 3'(state)) begin
        return;
      end
    end
    fail($sformatf("STATUS never shows state %0d %s", state, why));
  endtask

  // a shot the size of a cell in every cell of the tile
  task automatic queue_full_stripe(int number);
    beat_t beat;
    longint base;
    longint pitch;
    int slot;
    pitch = 64'sd1 << density.grid;
    base = (longint'(number) * (64'sd8 << density.grid)) % COORD_LIMIT;
    beat = '0;
    slot = 0;
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      for (int row = 0; row < TILE_ROWS; row++) begin
        beat.data[64 * slot +: 64] = make_shot(column * pitch, base + row * pitch, pitch, pitch, 4'(row));
        beat.keep[slot] = 1'b1;
        slot++;
        if (slot == 4) begin
          beat.last = (column == TILE_COLUMNS - 1 && row == TILE_ROWS - 1);
          pass1_queue.push_back(beat);
          beat = '0;
          slot = 0;
        end
      end
    end
  endtask

  function automatic bit idle();
    return pass1_queue.size() == 0 && !pass1_offer && expected_tiles.size() == 0 && !tile_open;
  endfunction

  task automatic wait_idle();
    while (!idle()) begin
      @(posedge clk);
    end
    repeat (4) begin
      @(posedge clk);
    end
  endtask

  task automatic check_counters();
    reg_check(REG_SHOTS, 32'(density.shots), 32'hFFFFFFFF, "SHOTS");
    reg_check(REG_TILES, 32'(tiles_sent), 32'hFFFFFFFF, "TILES");
    reg_check(REG_STATUS, 32'h8 | STATE_ACCUMULATE, 32'h0000000F, "STATUS when idle");
  endtask

  task automatic start_up();
    rst_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    rb_valid = 1'b0;
    rb_write = 1'b0;
    rb_addr = '0;
    rb_wdata = '0;
    map_free = 4'b1111;
    repeat (3) begin
      @(posedge clk);
    end
    core_reset(6);
  endtask

  // registers: clamps, undecoded words, read-only words
  task automatic check_registers();
    set_grid(32'd3);
    set_grid(32'd15);
    set_grid(32'hFFFF_FFF9);
    reg_refused(1'b0, 10'd9);
    reg_refused(1'b1, 10'h3FF);
    reg_refused(1'b0, 10'h200);
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    reg_write(REG_TILES, 32'h5);
    reg_check(REG_TILES, 32'(tiles_sent), 32'hFFFFFFFF, "TILES after a write");
  endtask

  // stripes at the reset grid, then back to back against lanes that stay busy
  task automatic test_order();
    int busy_lane;
    check_registers();
    set_grid(32'd12);
    set_weights(random_weight(0), random_weight(0), random_weight(0), random_weight(0));
    pass1_gap_percent = 20;
    for (int number = 0; number < 3; number++) begin
      queue_stripe(number, 24 + int'(stimulus.below(100)), 80, 16, 900);
    end
    wait_idle();
    check_counters();

    set_grid(32'd10);
    set_weights(random_weight(0), random_weight(0), random_weight(0), random_weight(0));
    pass1_gap_percent = 0;
    late_lane_percent = 30;
    for (int number = 3; number < 7; number++) begin
      queue_stripe(number, 16 + int'(stimulus.below(60)), 90, 0, 1023, 5);
    end

    // a finished tile waits for the last free lane
    while (tiles_sent < 5) begin
      @(posedge clk);
    end
    busy_lane = int'(timing.below(4));
    for (int k = 0; k < 4; k++) begin
      rise_cycle[k] = -1;
      free[k] = (k != busy_lane);
    end
    while (expected_tiles.size() == 0) begin
      @(posedge clk);
    end
    wait_state(STATE_WAIT_FREE, "with a lane busy");
    repeat (int'(timing.range(100, 400))) begin
      @(posedge clk);
    end
    for (int k = 0; k < 4; k++) begin
      rise_cycle[k] = cycle + timing.range(1, 40);
    end
    wait_idle();
    check_counters();
  endtask

  // small pitch and large shots saturate cells and weights saturate LB, an
  // empty stripe, shots beyond column 63, and the widest pitch
  task automatic test_dense();
    set_grid(32'd8);
    set_weights(random_weight(1), random_weight(1), random_weight(1), random_weight(1));
    rise_low = 6;
    rise_high = 12;
    queue_stripe(0, 40, 100, 200, 1023, 10);
    queue_stripe(1, 1, 0, 0, 0);
    queue_stripe(2, 60, 70, 0, 1023, 20);
    queue_stripe(3, 30, 100, 600, 1023);
    wait_idle();
    check_counters();

    // Two full stripes saturate every window. Where both reciprocals round
    // up, the column average exceeds 65,535 and is clamped.
    queue_full_stripe(4);
    queue_full_stripe(5);
    wait_idle();
    check_counters();

    set_grid(32'd14);
    set_weights(random_weight(1), random_weight(1), random_weight(1), random_weight(1));
    rise_high = 30;
    pass1_gap_percent = 40;
    queue_stripe(6, 80, 100, 700, 1023);
    queue_stripe(7, 50, 60, 0, 1023);
    wait_idle();
    check_counters();
  endtask

  // a core reset in the clear, in pass 1, after a stripe, in a broadcast and
  // while a tile waits for a busy lane
  task automatic test_reset();
    int hold;
    repeat (int'(timing.range(10, 120))) begin
      @(posedge clk);
    end
    core_reset(4);

    for (int point = 0; point < 4; point++) begin
      set_grid(32'd9);
      set_weights(random_weight(0), random_weight(0), random_weight(0), random_weight(0));
      pass1_gap_percent = 10;
      late_lane_percent = (point == 3) ? 100 : 0;
      late_low = 20000;
      late_high = 20000;
      queue_stripe(0, 40, 90, 16, 700, 5);
      queue_stripe(1, 40, 90, 16, 700, 5);
      case (point)
        0: begin
          while (pass1_queue.size() > 50) begin
            @(posedge clk);
          end
        end
        1: begin
          while (pass1_queue.size() > 0 || pass1_offer) begin
            @(posedge clk);
          end
          hold = int'(timing.range(1, 2400));
          repeat (hold) begin
            @(posedge clk);
          end
          note($sformatf("reset %0d cycles after the last pass-1 beat", hold));
        end
        2: begin
          hold = 1 + int'(timing.below(120));
          while (tiles_sent < 1 || !tile_open || beat_index < hold) begin
            @(posedge clk);
          end
          note($sformatf("reset after beat %0d of tile %0d", beat_index, tiles_sent));
        end
        default: begin
          while (tiles_sent < 1) begin
            @(posedge clk);
          end
          wait_state(STATE_WAIT_FREE, "with every lane busy");
          note("reset while a tile waits");
        end
      endcase
      core_reset(4 + int'(timing.below(4)));
    end

    // a stripe after the reset sees no previous rows
    late_lane_percent = 0;
    set_grid(32'd9);
    set_weights(random_weight(0), random_weight(0), random_weight(0), random_weight(0));
    pass1_gap_percent = 0;
    queue_stripe(0, 40, 90, 16, 700, 5);
    queue_stripe(1, 20, 90, 16, 700, 5);
    wait_idle();
    check_counters();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "order";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stimulus = new(64'h5EED_0000_0000_0000 + longint'(seed));
    timing = new(64'h71AE_0000_0000_0000 + longint'(seed));
    density = new();
    for (int k = 0; k < 4; k++) begin
      fall_cycle[k] = -1;
      rise_cycle[k] = -1;
    end
    note($sformatf("test %s, seed %0d", test_name, seed));
    start_up();
    case (test_name)
      "order": test_order();
      "dense": test_dense();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("%0d tiles, %0d pass-1 shots", tiles_sent, density.shots));
    finish_run();
  end

endmodule
