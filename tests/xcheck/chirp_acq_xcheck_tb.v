`timescale 1ns/1ps

module chirp_acq_xcheck_tb;

  localparam real CLK_PERIOD = 8.696;
  localparam real PCLK_PERIOD = 20.0;
  localparam RESET_CYCLES = 4;
  localparam IDLE_CYCLES = 300;
  localparam REPORT_TARGET = 2;
  localparam REPORT_WAIT_CYCLES = 20000;
  localparam ERROR_LIMIT = 20;
  localparam MAX_SETTINGS = 64;
  localparam MAX_SAMPLES = 8192;
  localparam [43:0] SETTINGS_END = {44{1'b1}};
  localparam [47:0] SAMPLES_END = {48{1'b1}};

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b1;
  reg presetn = 1'b1;

  reg smp_valid = 1'b0;
  wire smp_ready;
  reg [11:0] smp_i = 12'd0;
  reg [11:0] smp_q = 12'd0;
  reg [2:0] smp_chan = 3'd0;
  reg smp_last = 1'b0;

  wire rpt_valid;
  reg rpt_ready = 1'b0;
  wire [2:0] rpt_chan;
  wire [9:0] rpt_timing;
  wire [9:0] rpt_doppler;
  wire [16:0] rpt_score;
  wire [15:0] rpt_symbol;

  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  chirp_acq dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_chan(smp_chan),
    .smp_last(smp_last),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_chan(rpt_chan),
    .rpt_timing(rpt_timing),
    .rpt_doppler(rpt_doppler),
    .rpt_score(rpt_score),
    .rpt_symbol(rpt_symbol),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #(CLK_PERIOD / 2) clk = ~clk;

  // pclk starts off the clk grid, so no edge of one clock meets an edge of the other
  initial begin
    #1.001;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // known outputs
  integer errors = 0;
  reg clk_checking = 1'b0;
  reg pclk_checking = 1'b0;
  reg [8*12-1:0] phase = "start";

  task unknown(input string name, input string value);
    begin
      errors = errors + 1;
      $display("XCHECK FAIL %0.3f ns, %0s: %0s is %0s", $realtime, phase, name, value);
      if (errors >= ERROR_LIMIT) begin
        $display("XCHECK FAIL %0d unknown outputs, stopped", errors);
        $finish;
      end
    end
  endtask

  `define KNOWN(signal) if (^(signal) === 1'bx) unknown(`"signal`", $sformatf("%b", signal));

  // outputs are read at the rising edge of their clock, before it updates them
  always @(posedge clk) begin
    if (clk_checking) begin
      `KNOWN(smp_ready)
      `KNOWN(rpt_valid)
      `KNOWN(scan_out[6:0])
      if (rpt_valid === 1'b1) begin
        `KNOWN(rpt_chan)
        `KNOWN(rpt_timing)
        `KNOWN(rpt_doppler)
        `KNOWN(rpt_score)
        `KNOWN(rpt_symbol)
      end
    end
  end

  always @(posedge pclk) begin
    if (pclk_checking) begin
      `KNOWN(apb_pready)
      `KNOWN(apb_pslverr)
      `KNOWN(scan_out[7])
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite)
        `KNOWN(apb_prdata)
    end
  end

  // reports
  integer reports = 0;

  always @(posedge clk) begin
    if (rpt_valid === 1'b1 && rpt_ready) begin
      reports = reports + 1;
      $display("XCHECK report %0d: channel %0d, timing %0d, doppler %0d, score %0d, block %0d",
        reports, rpt_chan, rpt_timing, $signed(rpt_doppler), rpt_score, rpt_symbol);
    end
  end

  // case files
  reg [43:0] settings [0:MAX_SETTINGS-1];
  reg [47:0] samples [0:MAX_SAMPLES-1];
  reg [8*256-1:0] case_path;
  integer settings_count;
  integer samples_count;
  integer index;

  // hex words, one a line, after comment lines
  reg [47:0] buffer [0:MAX_SAMPLES-1];
  reg [8*64-1:0] line;
  integer words;
  integer file;
  integer scanned;

  task read_words(input [8*256-1:0] path);
    begin
      words = 0;
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("XCHECK FAIL cannot open %0s", path);
        $finish;
      end
      while (!$feof(file) && words < MAX_SAMPLES) begin
        line = 0;
        scanned = $fgets(line, file);
        if (scanned > 0 && line[8*scanned-1 -: 16] != "//") begin
          scanned = $sscanf(line, "%h", buffer[words]);
          if (scanned == 1) words = words + 1;
        end
      end
      $fclose(file);
    end
  endtask

  task load_case;
    begin
      if (!$value$plusargs("case=%s", case_path)) begin
        $display("XCHECK FAIL no +case=DIR given");
        $finish;
      end
      read_words({case_path, "/settings.hex"});
      settings_count = -1;
      for (index = words - 1; index >= 0; index = index - 1)
        if (buffer[index][43:0] === SETTINGS_END && index < MAX_SETTINGS) settings_count = index;
      for (index = 0; index < settings_count; index = index + 1) settings[index] = buffer[index][43:0];
      read_words({case_path, "/samples.hex"});
      samples_count = -1;
      for (index = words - 1; index >= 0; index = index - 1)
        if (buffer[index] === SAMPLES_END) samples_count = index;
      for (index = 0; index < samples_count; index = index + 1) samples[index] = buffer[index];
      if (settings_count < 0 || samples_count < 0) begin
        $display("XCHECK FAIL %0s: settings or samples missing, or without end marker", case_path);
        $finish;
      end
    end
  endtask

  // APB, driven at the falling edge
  reg [31:0] read_data;
  reg read_error;
  integer waits;

  task apb_access(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      while (apb_pready !== 1'b1 && waits < 8) begin
        @(negedge pclk);
        waits = waits + 1;
      end
      if (apb_pready !== 1'b1) begin
        $display("XCHECK FAIL APB access to 0x%03h never completed", address);
        errors = errors + 1;
      end
      read_data = apb_prdata;
      read_error = apb_pslverr;
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  // samples, driven at the falling edge
  task send_sample(input [47:0] word);
    begin
      repeat (word[47:32]) @(negedge clk);
      smp_valid = 1'b1;
      smp_chan = word[26:24];
      smp_i = word[23:12];
      smp_q = word[11:0];
      smp_last = word[28];
      @(posedge clk);
      while (smp_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      smp_valid = 1'b0;
      smp_last = 1'b0;
    end
  endtask

  // resets of minimum length, each asserted 1 ns after an edge of its own clock
  task reset_engine;
    begin
      @(posedge clk);
      #1 rst_n = 1'b0;
      clk_checking = 1'b1;
      repeat (RESET_CYCLES) @(posedge clk);
      #1 rst_n = 1'b1;
    end
  endtask

  task reset_registers;
    begin
      @(posedge pclk);
      #1 presetn = 1'b0;
      pclk_checking = 1'b1;
      repeat (RESET_CYCLES) @(posedge pclk);
      #1 presetn = 1'b1;
    end
  endtask

  integer cycles;

  initial begin
    load_case;
    $display("XCHECK case %0s: %0d settings, %0d samples", case_path, settings_count, samples_count);

    // every flop and memory is still X here
    repeat (2) @(posedge pclk);
    phase = "reset";
    fork
      reset_engine;
      reset_registers;
    join

    phase = "idle";
    repeat (IDLE_CYCLES) @(negedge clk);

    phase = "apb";
    for (index = 0; index < settings_count; index = index + 1)
      apb_access(1'b1, settings[index][43:32], settings[index][31:0]);
    for (index = 0; index < settings_count; index = index + 1) begin
      apb_access(1'b0, settings[index][43:32], 32'd0);
      $display("XCHECK read 0x%03h: 0x%08h, error %b", settings[index][43:32], read_data, read_error);
    end
    apb_access(1'b0, 12'h000, 32'd0);
    $display("XCHECK read ID: 0x%08h, error %b", read_data, read_error);
    apb_access(1'b0, 12'h020, 32'd0);
    $display("XCHECK read STATUS: 0x%08h, error %b", read_data, read_error);
    apb_access(1'b0, 12'hffc, 32'd0);
    $display("XCHECK read unmapped 0xffc: 0x%08h, error %b", read_data, read_error);

    phase = "samples";
    @(negedge clk);
    rpt_ready = 1'b1;
    for (index = 0; index < samples_count && reports < REPORT_TARGET; index = index + 1)
      send_sample(samples[index]);
    $display("XCHECK %0d samples sent", index);
    cycles = 0;
    while (reports < REPORT_TARGET && cycles < REPORT_WAIT_CYCLES) begin
      @(negedge clk);
      cycles = cycles + 1;
    end

    phase = "drain";
    repeat (IDLE_CYCLES) @(negedge clk);

    if (reports == 0) begin
      $display("XCHECK FAIL no report was offered, so the report fields went unchecked");
      errors = errors + 1;
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d errors", errors);
    $finish;
  end

  // watchdog against a stalled handshake
  initial begin
    #1000000;
    $display("XCHECK FAIL time-out at %0.3f ns in phase %0s", $realtime, phase);
    $finish;
  end

endmodule
