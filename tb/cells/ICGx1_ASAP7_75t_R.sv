module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

  // gated edges, counted for the testbench's clock-gate checks
  int gate = -1;

  initial begin
    gate = lec_tb_pkg::gate_index($sformatf("%m"));
  end

  always @(posedge GCLK) begin
    if (gate >= 0) begin
      lec_tb_pkg::gate_edges[gate]++;
    end
  end

endmodule
