// the kit model of this clock gate is a UDP latch, which Verilator cannot build, so tb/run_bench.sh uses this one
module sg13g2_slgcp_1 (
  output wire GCLK,
  input wire GATE,
  input wire CLK,
  input wire SCE
);

  reg open;

  always_latch begin
    if (!CLK)
      open = GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule
