module power_window;

  timeunit 1ns;
  timeprecision 1ps;

  string phase;
  string file;
  real skip_ns;
  real length_ns;
  real from_ns;
  bit counting = 0;
  longint cycles = 0;
  longint pass1_beats = 0;
  longint pass2_beats = 0;
  longint pass2_shots = 0;
  longint out_beats = 0;
  longint bus_cycles = 0;

  initial begin
    if (!$value$plusargs("window=%s", phase) || !$value$plusargs("window_vcd=%s", file)
        || !$value$plusargs("window_skip_ns=%f", skip_ns) || !$value$plusargs("window_ns=%f", length_ns)) begin
      $display("WINDOW ERROR: give +window, +window_vcd, +window_skip_ns and +window_ns");
      $finish(0);
    end

    // load starts at the first pass-2 beat of the second stripe, rest once the
    // run is drained, and the whole run at time zero
    case (phase)
      "load": wait (lec_tb.figure_first_cycle >= 0);
      "rest": wait (lec_tb.resting == 1'b1);
      "run": ;
      default: begin
        $display("WINDOW ERROR: unknown window %s", phase);
        $finish(0);
      end
    endcase
    #(skip_ns);

    // the netlists' own nets, without the cell models' insides
    $dumpfile(file);
    $dumpvars(1, lec_tb.dut);
    $dumpvars(1, lec_tb.dut.u_density);
    $dumpvars(1, lec_tb.dut.u_lane0);
    $dumpvars(1, lec_tb.dut.u_lane1);
    $dumpvars(1, lec_tb.dut.u_lane2);
    $dumpvars(1, lec_tb.dut.u_lane3);
    from_ns = $realtime;
    counting = 1;
    if (length_ns > 0) begin
      #(length_ns);
    end else begin
      wait (lec_tb.resting == 1'b1);
    end
    counting = 0;
    $display("WINDOW %s from_ns %0.3f to_ns %0.3f cycles %0d pass1_beats %0d pass2_beats %0d pass2_shots %0d out_beats %0d bus_cycles %0d resting %0d errors %0d",
      phase, from_ns, $realtime, cycles, pass1_beats, pass2_beats, pass2_shots, out_beats, bus_cycles, lec_tb.resting, lec_tb.errors);
    $finish(0);
  end

  always @(posedge lec_tb.clk) begin
    if (counting) begin
      cycles++;
      if (lec_tb.pass1_valid === 1'b1 && lec_tb.pass1_ready === 1'b1) begin
        pass1_beats++;
      end
      if (lec_tb.pass2_valid === 1'b1 && lec_tb.pass2_ready === 1'b1) begin
        pass2_beats++;
        pass2_shots += $countones(lec_tb.pass2_keep);
      end
      for (int k = 0; k < 4; k++) begin
        if (lec_tb.out_valid[k] === 1'b1 && lec_tb.out_ready[k] === 1'b1) begin
          out_beats++;
        end
      end
      if (lec_tb.s_axi_awvalid !== 1'b0 || lec_tb.s_axi_wvalid !== 1'b0 || lec_tb.s_axi_arvalid !== 1'b0
          || lec_tb.s_axi_bvalid !== 1'b0 || lec_tb.s_axi_rvalid !== 1'b0) begin
        bus_cycles++;
      end
    end
  end

endmodule
