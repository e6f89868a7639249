`timescale 1ns/1ps

module chirp_acq_scan_tb;

  localparam CHAINS = 8;
  localparam PCLK_CHAIN = 7;
  localparam real PERIOD = 40.0;
  localparam PATTERN_CYCLES = 256;
  localparam MAX_CYCLES = 8192;
  localparam REPORT_LIMIT = 5;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  wire smp_ready;
  wire rpt_valid;
  wire [2:0] rpt_chan;
  wire [9:0] rpt_timing;
  wire [9:0] rpt_doppler;
  wire [16:0] rpt_score;
  wire [15:0] rpt_symbol;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // shift mode with both resets released and every functional input idle
  chirp_acq dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .smp_i(12'd0),
    .smp_q(12'd0),
    .smp_chan(3'd0),
    .smp_last(1'b0),
    .rpt_valid(rpt_valid),
    .rpt_ready(1'b0),
    .rpt_chan(rpt_chan),
    .rpt_timing(rpt_timing),
    .rpt_doppler(rpt_doppler),
    .rpt_score(rpt_score),
    .rpt_symbol(rpt_symbol),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at the shift period, pclk a quarter period behind
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // chain lengths
  integer length [0:CHAINS-1];
  reg [CHAINS-1:0] invert = {CHAINS{1'b0}};
  integer chain;
  integer given;
  integer clk_cycles = 0;
  integer pclk_cycles = 0;
  reg ready = 1'b0;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if ($test$plusargs($sformatf("invert%0d", chain))) invert[chain] = 1'b1;
      if (chain == PCLK_CHAIN) begin
        if (length[chain] + PATTERN_CYCLES > pclk_cycles) pclk_cycles = length[chain] + PATTERN_CYCLES;
      end else begin
        if (length[chain] + PATTERN_CYCLES > clk_cycles) clk_cycles = length[chain] + PATTERN_CYCLES;
      end
    end
    if (clk_cycles > MAX_CYCLES || pclk_cycles > MAX_CYCLES) begin
      $display("SCAN FAIL a chain is longer than the bench's %0d cycles", MAX_CYCLES - PATTERN_CYCLES);
      $finish;
    end
    ready = 1'b1;
  end

  // Each chain's input and output are recorded at every falling edge of its clock, and the bit
  // shifted in at cycle n must come out at cycle n + length, inverted where the scan path inverts.
  reg sent [0:CHAINS-1][0:MAX_CYCLES-1];
  reg seen [0:CHAINS-1][0:MAX_CYCLES-1];
  integer clk_cycle = 0;
  integer lane;
  integer pclk_cycle = 0;
  integer seed = 1;
  reg [31:0] draw;
  reg clk_done = 1'b0;
  reg pclk_done = 1'b0;

  always @(negedge clk) begin
    if (ready && !clk_done) begin
      for (lane = 0; lane < CHAINS; lane = lane + 1) begin
        if (lane != PCLK_CHAIN) begin
          seen[lane][clk_cycle] = scan_out[lane];
          draw = $random(seed);
          sent[lane][clk_cycle] = draw[16] ^ invert[lane];
          scan_in[lane] = draw[16];
        end
      end
      clk_cycle = clk_cycle + 1;
      if (clk_cycle == clk_cycles) clk_done = 1'b1;
    end
  end

  always @(negedge pclk) begin
    if (ready && !pclk_done) begin
      seen[PCLK_CHAIN][pclk_cycle] = scan_out[PCLK_CHAIN];
      draw = $random(seed);
      sent[PCLK_CHAIN][pclk_cycle] = draw[16] ^ invert[PCLK_CHAIN];
      scan_in[PCLK_CHAIN] = draw[16];
      pclk_cycle = pclk_cycle + 1;
      if (pclk_cycle == pclk_cycles) pclk_done = 1'b1;
    end
  end

  // comparison
  integer cycle;
  integer delay;
  integer mismatches;
  integer failed_chains = 0;
  integer found;
  integer shift;

  initial begin
    wait (clk_done && pclk_done);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches = 0;
      for (cycle = length[chain]; cycle < length[chain] + PATTERN_CYCLES; cycle = cycle + 1) begin
        if (seen[chain][cycle] !== sent[chain][cycle - length[chain]]) begin
          if (mismatches < REPORT_LIMIT)
            $display("SCAN chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle,
              seen[chain][cycle], sent[chain][cycle - length[chain]]);
          mismatches = mismatches + 1;
        end
      end
      if (mismatches == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits out after %0d cycles as shifted in", chain, length[chain],
          PATTERN_CYCLES, length[chain]);
      end else begin
        failed_chains = failed_chains + 1;

        // for the diagnosis, the delay that the chain shows instead, if any
        found = -1;
        for (delay = 1; delay <= length[chain] + PATTERN_CYCLES / 2 && found < 0; delay = delay + 1) begin
          shift = 1;
          for (cycle = delay; cycle < delay + PATTERN_CYCLES / 2 && shift; cycle = cycle + 1)
            if (seen[chain][cycle] !== sent[chain][cycle - delay]) shift = 0;
          if (shift) found = delay;
        end
        if (found > 0)
          $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, the chain shifts in %0d cycles instead of %0d",
            chain, mismatches, PATTERN_CYCLES, found, length[chain]);
        else
          $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, and no other delay matches", chain, mismatches,
            PATTERN_CYCLES);
      end
    end
    if (failed_chains == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
