`timescale 1ns / 1ps

module four_state_bench;

  localparam int SCAN_CHAINS = 50;
  localparam int CONTROL_COUNT = 18;
  localparam int IDLE_CYCLES = 400;
  localparam int READ_COUNT = 6;
  localparam int READ_WAIT = 200;
  localparam realtime TIME_LIMIT = 5000.0;

  logic                   clk;
  logic                   rst_n;
  logic                   axi_clk;
  logic                   axi_rst_n;

  logic                   pass1_valid;
  logic                   pass1_ready;
  logic [255:0]           pass1_data;
  logic [3:0]             pass1_keep;
  logic                   pass1_last;
  logic                   pass2_valid;
  logic                   pass2_ready;
  logic [255:0]           pass2_data;
  logic [3:0]             pass2_keep;
  logic                   pass2_last;
  logic [3:0]             out_valid;
  logic [3:0]             out_ready;
  logic [255:0]           out_data;
  logic [3:0]             out_last;

  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [15:0]            s_axi_awaddr;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [15:0]            s_axi_araddr;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   irq;

  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  lec_top u_top (.*);

  // control outputs, their clock domain and whether they are low in reset
  string control_name [CONTROL_COUNT] = '{
    "pass1_ready", "pass2_ready",
    "out_valid[0]", "out_valid[1]", "out_valid[2]", "out_valid[3]",
    "out_last[0]", "out_last[1]", "out_last[2]", "out_last[3]",
    "s_axi_awready", "s_axi_wready", "s_axi_arready",
    "s_axi_bvalid", "s_axi_bresp", "s_axi_rvalid", "s_axi_rresp", "irq"};
  bit control_axi [CONTROL_COUNT] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1};
  bit control_low [CONTROL_COUNT] = '{
    1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 1, 1, 1, 1, 0, 1, 0, 1};

  function automatic logic [1:0] control_value(int index);
    case (index)
      0:  return {1'b0, pass1_ready};
      1:  return {1'b0, pass2_ready};
      2:  return {1'b0, out_valid[0]};
      3:  return {1'b0, out_valid[1]};
      4:  return {1'b0, out_valid[2]};
      5:  return {1'b0, out_valid[3]};
      6:  return {1'b0, out_last[0]};
      7:  return {1'b0, out_last[1]};
      8:  return {1'b0, out_last[2]};
      9:  return {1'b0, out_last[3]};
      10: return {1'b0, s_axi_awready};
      11: return {1'b0, s_axi_wready};
      12: return {1'b0, s_axi_arready};
      13: return {1'b0, s_axi_bvalid};
      14: return s_axi_bresp;
      15: return {1'b0, s_axi_rvalid};
      16: return s_axi_rresp;
      default: return {1'b0, irq};
    endcase
  endfunction

  // clocks, axi_clk divided from clk with rising edges aligned
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // rising edges of each clock and the edges at which each reset fell and rose
  int core_edges = 0;
  int axi_edges = 0;
  int core_fall = -1;
  int core_rise = -1;
  int axi_fall = -1;
  int axi_rise = -1;

  always @(posedge clk) core_edges++;
  always @(posedge axi_clk) axi_edges++;

  // the first drive of each reset from X to 1 is no release
  always @(negedge rst_n) core_fall = core_edges;
  always @(posedge rst_n) if (core_fall >= 0) core_rise = core_edges;
  always @(negedge axi_rst_n) axi_fall = axi_edges;
  always @(posedge axi_rst_n) if (axi_fall >= 0) axi_rise = axi_edges;

  // a reset takes effect at the third rising edge after it falls and ends
  // four rising edges after it rises
  function automatic int effect_cycle(bit axi);
    return (axi ? axi_fall : core_fall) + 3;
  endfunction

  function automatic int end_cycle(bit axi);
    int rise = axi ? axi_rise : core_rise;
    return rise < 0 ? 32'h7fffffff : rise + 4;
  endfunction

  // quiet inputs; both ready inputs of the AXI responses are held high
  initial begin
    pass1_valid = 1'b0;
    pass1_data = '0;
    pass1_keep = '0;
    pass1_last = 1'b0;
    pass2_valid = 1'b0;
    pass2_data = '0;
    pass2_keep = '0;
    pass2_last = 1'b0;
    out_ready = 4'hf;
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
  end

  // each reset low for four cycles of its clock
  initial begin
    rst_n = 1'b1;
    #0.25;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.75;
    rst_n = 1'b1;
  end

  initial begin
    axi_rst_n = 1'b1;
    #0.25;
    axi_rst_n = 1'b0;
    repeat (4) @(posedge axi_clk);
    #1.75;
    axi_rst_n = 1'b1;
  end

  // per control output: unknown before reset, settled cycle, faults
  bit         unknown_early [CONTROL_COUNT];
  int         known_from [CONTROL_COUNT];
  int         unknown_after [CONTROL_COUNT];
  int         first_unknown [CONTROL_COUNT];
  logic [1:0] unknown_value [CONTROL_COUNT];
  logic [1:0] high_value [CONTROL_COUNT];
  int         high_in_reset [CONTROL_COUNT];
  int         first_high [CONTROL_COUNT];
  int         samples_after [CONTROL_COUNT];
  int         valid_beats [5];
  int         data_unknown [5];
  bit         monitoring = 1'b1;

  initial begin
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      known_from[index] = -1;
      first_unknown[index] = -1;
      first_high[index] = -1;
    end
  end

  // sampled in the middle of every clk cycle, cycles counted in each
  // output's own clock
  always @(negedge clk) begin
    if (monitoring) begin
      for (int index = 0; index < CONTROL_COUNT; index++) begin
        automatic bit axi = control_axi[index];
        automatic int cycle = axi ? axi_edges : core_edges;
        automatic logic [1:0] value = control_value(index);
        automatic bit unknown = $isunknown(value);
        if (unknown) begin
          known_from[index] = -1;
          if (cycle < effect_cycle(axi)) begin
            unknown_early[index] = 1'b1;
          end
        end else if (known_from[index] < 0) begin
          known_from[index] = cycle;
        end
        if (cycle >= end_cycle(axi)) begin
          samples_after[index]++;
          if (unknown) begin
            if (unknown_after[index] == 0) begin
              first_unknown[index] = cycle;
              unknown_value[index] = value;
            end
            unknown_after[index]++;
          end
        end
        if (control_low[index] && cycle >= effect_cycle(axi) && cycle < end_cycle(axi)
            && value !== 2'b00) begin
          if (high_in_reset[index] == 0) begin
            first_high[index] = cycle;
            high_value[index] = value;
          end
          high_in_reset[index]++;
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (out_valid[lane] === 1'b1) begin
          valid_beats[lane]++;
          if ($isunknown(out_data[64 * lane +: 64])) begin
            data_unknown[lane]++;
          end
        end
      end
      if (s_axi_rvalid === 1'b1) begin
        valid_beats[4]++;
        if ($isunknown(s_axi_rdata)) begin
          data_unknown[4]++;
        end
      end
    end
  end

  // register reads, one per address window, after the idle period
  logic [15:0] read_address [READ_COUNT] = '{16'h0000, 16'h1000, 16'h2000, 16'h3000, 16'h4000, 16'h5000};
  logic [31:0] read_expected [READ_COUNT] = '{32'h4c454331, 32'h4c454344, 32'h4c45434c,
                                              32'h4c45434c, 32'h4c45434c, 32'h4c45434c};
  string       read_window [READ_COUNT] = '{"top ID", "density ID", "lane 0 ID", "lane 1 ID",
                                            "lane 2 ID", "lane 3 ID"};
  logic [1:0]  read_resp [READ_COUNT];
  logic [31:0] read_data [READ_COUNT];
  int          read_cycles [READ_COUNT];
  bit          read_done [READ_COUNT];

  task automatic read_register(int index);
    int waited = 0;
    @(negedge axi_clk);
    s_axi_araddr = read_address[index];
    s_axi_arvalid = 1'b1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < READ_WAIT);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    while (s_axi_rvalid !== 1'b1 && waited < READ_WAIT) begin
      @(negedge axi_clk);
      waited++;
    end
    read_cycles[index] = waited;
    if (s_axi_rvalid === 1'b1) begin
      read_done[index] = 1'b1;
      read_resp[index] = s_axi_rresp;
      read_data[index] = s_axi_rdata;
    end
    @(posedge axi_clk);
    @(negedge axi_clk);
  endtask

  // report
  string level;
  string sources;
  string report_path;
  int    report;
  int    failures = 0;

  function automatic string cycle_text(int cycle);
    return cycle < 0 ? "never" : $sformatf("%0d", cycle);
  endfunction

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return {padded, " "};
  endfunction

  task automatic write_report();
    string line;
    int    early = 0;
    $fdisplay(report, "four-state simulation of lec_top, %s", level);
    $fdisplay(report, "sources: %s", sources);
    $fdisplay(report, "registers and memories start unknown; clk 1.0 ns, axi_clk 2.0 ns with rising edges aligned");
    $fdisplay(report, "idle inputs: valids 0, data 0, out_ready 1111, s_axi_bready 1, s_axi_rready 1, scan_en 0, scan_in 0");
    $fdisplay(report, "cycle n is the clock period after the n-th rising edge of the output's own clock");
    $fdisplay(report, "core reset: rst_n low after clk edge %0d, high after edge %0d; took effect at cycle %0d, ended at cycle %0d",
              core_fall, core_rise, effect_cycle(0), end_cycle(0));
    $fdisplay(report, "axi reset: axi_rst_n low after axi_clk edge %0d, high after edge %0d; took effect at cycle %0d, ended at cycle %0d",
              axi_fall, axi_rise, effect_cycle(1), end_cycle(1));
    $fdisplay(report, "idle run: %0d clk cycles after the core reset ended, then %0d register reads", IDLE_CYCLES, READ_COUNT);
    $fdisplay(report, "");
    $fdisplay(report, "control outputs: known (0 or 1, no X or Z) in every cycle from the end of their reset;");
    $fdisplay(report, "those marked low-in-reset are also 0 from the cycle the reset takes effect (stream readies and");
    $fdisplay(report, "valids in the core reset, AXI readies, valids and irq in the AXI reset); known-from is the first");
    $fdisplay(report, "cycle from which the output stayed 0 or 1 to the end of the run");
    $fdisplay(report, "%s%s%s%s%s%s%s", pad("output", 14), pad("clock", 7), pad("low-in-reset", 12),
              pad("known-from", 10), pad("after-reset", 13), pad("unknown-after", 13), "result");
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      automatic bit fail = unknown_after[index] > 0 || high_in_reset[index] > 0 || samples_after[index] == 0;
      line = {pad(control_name[index], 14), pad(control_axi[index] ? "axi_clk" : "clk", 7),
              pad(control_low[index] ? "yes" : "no", 12), pad(cycle_text(known_from[index]), 10),
              pad($sformatf("%0d samples", samples_after[index]), 13),
              pad($sformatf("%0d", unknown_after[index]), 13), fail ? "FAIL" : "PASS"};
      if (unknown_after[index] > 0) begin
        line = {line, $sformatf(" (first %b at cycle %0d)", unknown_value[index], first_unknown[index])};
      end
      if (high_in_reset[index] > 0) begin
        line = {line, $sformatf(" (%b in reset at cycle %0d, %0d samples)", high_value[index],
                                first_high[index], high_in_reset[index])};
      end
      $fdisplay(report, "%s", line);
      if (fail) begin
        failures++;
        $error("four-state: %s failed: %0d unknown samples after reset, %0d not low in reset",
               control_name[index], unknown_after[index], high_in_reset[index]);
      end
      if (unknown_early[index]) begin
        early++;
      end
    end
    $fdisplay(report, "");
    $fdisplay(report, "data outputs: may be unknown while their valid is low, must be known while it is high");
    for (int lane = 0; lane < 5; lane++) begin
      automatic string name = lane < 4 ? $sformatf("out_data[%0d:%0d]", 64 * lane + 63, 64 * lane) : "s_axi_rdata";
      automatic string valid = lane < 4 ? $sformatf("out_valid[%0d]", lane) : "s_axi_rvalid";
      $fdisplay(report, "%s%0d samples with %s high, %0d unknown: %s", pad(name, 17), valid_beats[lane], valid,
                data_unknown[lane], data_unknown[lane] > 0 ? "FAIL" : "PASS");
      if (data_unknown[lane] > 0) begin
        failures++;
        $error("four-state: %s unknown while %s is high", name, valid);
      end
    end
    $fdisplay(report, "not checked: scan_out[49:0], the scan shift path, with scan_en held 0");
    $fdisplay(report, "");
    $fdisplay(report, "register reads after the idle period (rresp and rdata known, OKAY and the register's reset value)");
    for (int index = 0; index < READ_COUNT; index++) begin
      automatic bit fail = !read_done[index] || read_resp[index] !== 2'b00 || read_data[index] !== read_expected[index];
      if (read_done[index]) begin
        $fdisplay(report, "read 0x%h %srresp %b rdata 0x%h expected 0x%h, %0d axi_clk cycles: %s",
                  read_address[index], pad(read_window[index], 10), read_resp[index], read_data[index],
                  read_expected[index], read_cycles[index], fail ? "FAIL" : "PASS");
      end else begin
        $fdisplay(report, "read 0x%h %sno s_axi_rvalid within %0d axi_clk cycles: FAIL",
                  read_address[index], pad(read_window[index], 10), READ_WAIT);
      end
      if (fail) begin
        failures++;
        $error("four-state: read of 0x%h failed", read_address[index]);
      end
    end
    $fdisplay(report, "");
    $fdisplay(report, "four-state start: %0d of %0d control outputs unknown before their reset took effect", early,
              CONTROL_COUNT);
    if (early == 0) begin
      failures++;
      $error("four-state: no control output was unknown before reset, the run did not start from X");
    end
    $fdisplay(report, "four-state %s: %0d failures", level, failures);
    $fdisplay(report, "result: %s", failures == 0 ? "PASS" : "FAIL");
  endtask

  // sequence
  initial begin
    if (!$value$plusargs("level=%s", level)) begin
      level = "unnamed";
    end
    if (!$value$plusargs("sources=%s", sources)) begin
      sources = "not given";
    end
    if (!$value$plusargs("report=%s", report_path)) begin
      $fatal(1, "four-state: no +report=FILE given");
    end
    report = $fopen(report_path, "w");
    if (report == 0) begin
      $fatal(1, "four-state: cannot write %s", report_path);
    end
    wait (core_rise >= 0 && axi_rise >= 0);
    wait (core_edges >= end_cycle(0) + IDLE_CYCLES && axi_edges >= end_cycle(1));
    for (int index = 0; index < READ_COUNT; index++) begin
      read_register(index);
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
    #0.1;
    monitoring = 1'b0;
    write_report();
    $fclose(report);
    $display("four-state %s: %s, %0d failures, report %s", level, failures == 0 ? "PASS" : "FAIL", failures,
             report_path);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $fatal(1, "four-state: time-out at %0t", $realtime);
  end

endmodule
