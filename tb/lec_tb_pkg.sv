package lec_tb_pkg;

  import lec_model_pkg::*;

  typedef struct packed {
    logic [255:0] data;
    logic [3:0] keep;
    logic last;
  } beat_t;

  // splitmix64, so that every simulator draws the same stimulus
  class random_source;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function longint unsigned next();
      longint unsigned z;
      state = state + 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function longint below(longint count);
      longint unsigned value;
      value = next() % longint'(count);
      return longint'(value);
    endfunction

    function longint range(longint low, longint high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

  class stripe_data;

    int id;
    beat_t pass1[$];
    beat_t pass2[$];
    bit pass2_early;
    map_tile tile;
    bit pass1_done;
    bit pass2_started;
    bit expected;

    function new(int number);
      id = number;
      pass2_early = 0;
      tile = null;
      pass1_done = 0;
      pass2_started = 0;
      expected = 0;
    endfunction

    // pack shots four to a beat, the last beat carries last
    function void pack(ref logic [63:0] shots[$], input bit to_pass1, input bit to_pass2);
      beat_t beat;
      int count;
      count = 0;
      beat = '0;
      foreach (shots[i]) begin
        beat.data[64 * count +: 64] = shots[i];
        beat.keep[count] = 1'b1;
        count++;
        if (count == 4 || i == shots.size() - 1) begin
          beat.last = (i == shots.size() - 1);
          if (to_pass1) begin
            pass1.push_back(beat);
          end
          if (to_pass2) begin
            pass2.push_back(beat);
          end
          beat = '0;
          count = 0;
        end
      end
      if (shots.size() == 0) begin
        beat.last = 1'b1;
        if (to_pass1) begin
          pass1.push_back(beat);
        end
        if (to_pass2) begin
          pass2.push_back(beat);
        end
      end
    endfunction

  endclass

  // stimulus: shots, stripes and the generator's mix
  class shot_generator;

    random_source stimulus;
    int subfield;
    int next_id;
    int size_min;
    int size_max;
    int big_w_percent;
    int big_h_percent;
    int tiny_percent;
    int row_percent;
    int keep_percent;
    longint x_low;
    longint x_high;
    logic [63:0] last_shot[4];
    bit has_last[4];
    longint oversize;

    function new(longint unsigned seed);
      stimulus = new(seed);
      subfield = 10;
      next_id = 0;
      oversize = 0;
      foreach (has_last[k]) begin
        has_last[k] = 0;
        last_shot[k] = '0;
      end
      defaults(12);
    endfunction

    static function longint stripe_base(int number, int grid);
      return (longint'(number) * (64'sd8 << grid)) % COORD_LIMIT;
    endfunction

    static function longint tile_width(int grid);
      return min_of(64'sd64 << grid, COORD_LIMIT);
    endfunction

    // x inside [low, high] in a sub-field of the lane, or -1
    function longint lane_x(int lane, longint low, longint high);
      longint first;
      longint last;
      longint field;
      longint start;
      longint stop;
      if (high < low) begin
        return -1;
      end
      first = low >> subfield;
      last = high >> subfield;
      for (int attempt = 0; attempt < 16; attempt++) begin
        field = stimulus.range(first, last);
        field = field - (field % 4) + lane;
        start = max_of(low, field << subfield);
        stop = min_of(high, ((field + 1) << subfield) - 1);
        if (start <= stop) begin
          return stimulus.range(start, stop);
        end
      end
      for (field = first; field <= last; field++) begin
        if (field % 4 == lane) begin
          start = max_of(low, field << subfield);
          stop = min_of(high, ((field + 1) << subfield) - 1);
          return stimulus.range(start, stop);
        end
      end
      return -1;
    endfunction

    function void defaults(int grid);
      size_min = 16;
      size_max = 600;
      big_w_percent = 0;
      big_h_percent = 0;
      tiny_percent = 0;
      row_percent = 0;
      keep_percent = 100;
      x_low = 0;
      x_high = tile_width(grid) - 1;
    endfunction

    // one shot for a lane, with the generator's mix of sizes and rows
    function logic [63:0] random_shot(int lane, longint base, int grid);
      longint x;
      longint y;
      longint w;
      longint h;
      longint height;
      logic [63:0] previous;
      height = 64'sd8 << grid;
      w = stimulus.range(size_min, size_max);
      h = stimulus.range(size_min, size_max);
      if (stimulus.chance(tiny_percent)) begin
        w = stimulus.range(1, 6);
        h = stimulus.range(1, 6);
      end
      if (stimulus.chance(big_w_percent)) begin
        w = stimulus.range(990, 1023);
      end
      if (stimulus.chance(big_h_percent)) begin
        h = stimulus.range(990, 1023);
      end
      h = min_of(h, height - 1);
      x = -1;
      y = base + stimulus.range(0, height - 1 - h);
      if (has_last[lane] && stimulus.chance(row_percent)) begin
        previous = last_shot[lane];
        x = shot_x(previous) + shot_w(previous) + stimulus.range(-12, 12);
        h = shot_h(previous);
        y = shot_y(previous);
        if (x < x_low || x > x_high || ((x >> subfield) % 4) != lane) begin
          x = -1;
          y = base + stimulus.range(0, height - 1 - h);
        end
      end
      if (x < 0) begin
        x = lane_x(lane, x_low, x_high);
      end
      if (x < 0) begin
        x = stimulus.range(x_low, x_high);
      end
      last_shot[lane] = make_shot(x, y, w, h, 4'(stimulus.below(16)));
      has_last[lane] = 1;
      return last_shot[lane];
    endfunction

    // random stripe, the same shots on both passes
    function stripe_data random_stripe(int beats, int number, int grid, bit interleave);
      stripe_data stripe;
      beat_t beat;
      longint base;
      int lane;
      stripe = new(next_id);
      next_id++;
      base = stripe_base(number, grid);
      for (int k = 0; k < 4; k++) begin
        has_last[k] = 0;
      end
      for (int n = 0; n < beats; n++) begin
        beat = '0;
        for (int slot = 0; slot < 4; slot++) begin
          if (interleave) begin
            lane = (slot + n) % 4;
          end else begin
            lane = int'(stimulus.below(4));
          end
          if (interleave || stimulus.chance(keep_percent)) begin
            beat.data[64 * slot +: 64] = random_shot(lane, base, grid);
            beat.keep[slot] = 1'b1;
          end else begin
            beat.data[64 * slot +: 64] = {stimulus.next()};
          end
        end
        if (beat.keep == 4'b0000 && n != beats - 1) begin
          beat.data[63:0] = random_shot(int'(stimulus.below(4)), base, grid);
          beat.keep[0] = 1'b1;
        end
        beat.last = (n == beats - 1);
        stripe.pass1.push_back(beat);
        stripe.pass2.push_back(beat);
      end
      return stripe;
    endfunction

    function stripe_data shot_stripe(ref logic [63:0] shots[$], input bit to_pass1, input bit to_pass2);
      stripe_data stripe;
      stripe = new(next_id);
      next_id++;
      stripe.pack(shots, to_pass1, to_pass2);
      return stripe;
    endfunction

    function stripe_data workload_stripe(int number, int beats, int grid);
      stripe_data stripe;
      beat_t beat;
      longint base;
      longint height;
      longint w;
      longint h;
      longint x;
      int lane;
      bit big;
      stripe = new(next_id);
      next_id++;
      base = stripe_base(number, grid);
      height = 64'sd8 << grid;
      for (int n = 0; n < beats; n++) begin
        beat = '0;
        for (int slot = 0; slot < 4; slot++) begin
          lane = (slot + n) % 4;
          big = (n % 32) == ((8 * lane + 5) % 32);
          w = big ? stimulus.range(1016, 1023) : stimulus.range(48, 700);
          h = stimulus.range(48, 700);
          x = lane_x(lane, 0, tile_width(grid) - 1 - w);
          beat.data[64 * slot +: 64] = make_shot(x, base + stimulus.range(0, height - 1 - h), w, h, 4'(stimulus.below(16)));
          oversize += big;
        end
        beat.keep = 4'b1111;
        beat.last = (n == beats - 1);
        stripe.pass1.push_back(beat);
        stripe.pass2.push_back(beat);
      end
      return stripe;
    endfunction

    static function void add_shot(ref logic [63:0] shots[$], input longint x, input longint y, input longint w, input longint h);
      shots.push_back(make_shot(x, y, w, h, 4'(shots.size() % 16)));
    endfunction

    function void fill_columns(ref logic [63:0] shots[$], input int first, input int last, input int grid, input longint base, input int count, input int row_first = 0, input int row_last = 7);
      longint pitch;
      pitch = 64'sd1 << grid;
      for (int i = 0; i < count; i++) begin
        add_shot(shots, stimulus.range(first * pitch, (last + 1) * pitch - 800), base + stimulus.range(row_first * pitch, (row_last + 1) * pitch - 800), stimulus.range(400, 780), stimulus.range(400, 780));
      end
    endfunction

    function void add_probes(ref logic [63:0] shots[$], input int grid, input longint base, input int count, input logic [3:0] lane_mask);
      longint pitch;
      longint x;
      int lane;
      pitch = 64'sd1 << grid;
      for (int i = 0; i < count; i++) begin
        lane = i % 4;
        if (lane_mask[lane]) begin
          x = lane_x(lane, 0, 64 * pitch - 200);
          add_shot(shots, x, base + stimulus.range(0, 8 * pitch - 200), stimulus.range(20, 180), stimulus.range(20, 180));
        end
      end
    endfunction

  endclass

  // clock gates that the bench watches: the root gate of the top and of every
  // partition, and two unit gates of the density partition
  localparam int TOP_GATE = 0;
  localparam int DENSITY_GATE = 1;
  localparam int LANE_GATE = 2;
  localparam int ENGINE_GATE = 6;
  localparam int CONFIG_GATE = 7;
  localparam int GATES = 8;

  string gate_names[GATES] = '{
    "u_core_gate",
    "u_density.u_core_gate",
    "u_lane0.u_root_gate",
    "u_lane1.u_root_gate",
    "u_lane2.u_root_gate",
    "u_lane3.u_root_gate",
    "u_density.u_engine_gate",
    "u_density.u_regs.u_config_gate"
  };

  int gate_cells = 0;
  int gate_found[GATES];
  int part_cells[GATES];
  longint gate_edges[GATES];

  function automatic bit ends_with(string text, string tail);
    if (tail.len() > text.len()) begin
      return 0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // partition instance of a gate with its dot, empty for the top's own gate
  function automatic string gate_part(int gate);
    string name;
    name = gate_names[gate];
    if (gate == TOP_GATE) begin
      return "";
    end
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == ".") begin
        return name.substr(0, index);
      end
    end
    return name;
  endfunction

  // A gate is known by the end of its cell's path, which a flattened design
  // keeps in the cell's escaped name. The top's own gate sits right below the
  // design instance.
  function automatic int gate_match(string cell_path);
    string tail;
    for (int gate = 0; gate < GATES; gate++) begin
      tail = {gate_names[gate], ".u_gate"};
      if (gate == TOP_GATE) begin
        tail = {".dut.", tail};
      end
      if (ends_with(cell_path, tail)) begin
        return gate;
      end
    end
    return -1;
  endfunction

  // Every instance of the gate cell model registers here. A gate-level run
  // takes a synthesized netlist's cells from the library instead, so a part of
  // the design whose cells register runs as RTL, and then its watched gates
  // must all be found. Cells outside every partition belong to the top.
  function automatic int gate_index(string cell_path);
    int gate;
    bit in_partition;
    gate_cells++;
    gate = gate_match(cell_path);
    if (gate >= 0) begin
      gate_found[gate]++;
    end
    in_partition = 0;
    for (int watched = 0; watched < GATES; watched++) begin
      if (watched != TOP_GATE && contains(cell_path, gate_part(watched))) begin
        part_cells[watched]++;
        in_partition = 1;
      end
    end
    if (!in_partition) begin
      part_cells[TOP_GATE]++;
    end
    return gate;
  endfunction

endpackage
