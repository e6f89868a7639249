`timescale 1ns/1ps

module chirp_acq_tb;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_SPREAD = 12'h008;
  localparam logic [11:0] ADDRESS_SYMBOLS = 12'h00C;
  localparam logic [11:0] ADDRESS_WINDOW = 12'h010;
  localparam logic [11:0] ADDRESS_GUARD = 12'h014;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h018;
  localparam logic [11:0] ADDRESS_POWER_SHIFT = 12'h01C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h024;
  localparam logic [11:0] ADDRESS_STAT_ELAPSED = 12'h028;
  localparam logic [11:0] ADDRESS_STAT_BUSY = 12'h02C;
  localparam logic [11:0] ADDRESS_STAT_SPECTRUM = 12'h030;
  localparam logic [11:0] ADDRESS_STAT_BLOCKS = 12'h034;
  localparam logic [11:0] ADDRESS_STAT_REPORTS = 12'h038;

  localparam int SPECTRUM_LIMIT = 3600;
  localparam int LATENCY_LIMIT = 19;
  localparam int LOAD_LIMIT_PERCENT = 50;
  localparam int RESET_CYCLES = 4;
  localparam int STALL_CYCLES = 12_000;
  localparam int TRICKLE_ROUNDS = 3;
  localparam int TRICKLE_HOLD = 6_000;
  localparam int RELEASE_REPORTS = 32;
  localparam int MAX_SETTINGS = 1024;
  localparam int MAX_SAMPLES = 1 << 18;
  localparam int MAX_INTERRUPT = 1 << 16;
  localparam int MAX_REPORTS = 1 << 15;

  localparam logic [43:0] SETTINGS_END = '1;
  localparam logic [47:0] SAMPLES_END = '1;
  localparam logic [63:0] REPORTS_END = '1;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic [2:0] smp_chan = '0;
  logic smp_last = 1'b0;

  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [2:0] rpt_chan;
  logic [9:0] rpt_timing;
  logic [9:0] rpt_doppler;
  logic [16:0] rpt_score;
  logic [15:0] rpt_symbol;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // run options
  string test_name = "";
  string case_root = "tests/cases";
  int seed = 1;
  real clk_period = 8.6956;
  int clk_half_ps = 4348;
  int pclk_half_ps = 10000;
  int pclk_offset_ps = 3101;
  longint watchdog_ns = 2_000_000;
  int errors = 0;
  int candidates = 8;

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %t: %s", $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // clocks
  // the clk half period is rounded to an even number of picoseconds and pclk
  // starts at an odd one, so no pclk edge meets a clk edge and bench actions
  // have a defined order against both clocks
  initial begin
    $timeformat(-9, 1, " ns", 14);
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_root));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
      if (random_state == 0) random_state = 32'h1;
      pclk_offset_ps = 1 + 2 * random_below(9999);
    end
    clk_half_ps = 2 * $rtoi(clk_period * 250.0 + 0.5);
    fork
      forever #(clk_half_ps / 1000.0) clk = ~clk;
      begin
        #(pclk_offset_ps / 1000.0);
        forever #(pclk_half_ps / 1000.0) pclk = ~pclk;
      end
    join_none
  end

  initial begin
    forever begin
      #10000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s exceeded %0d ns", test_name, watchdog_ns));
        $finish;
      end
    end
  end

  function automatic void set_watchdog(longint clk_cycles);
    watchdog_ns = longint'($realtime) + longint'(real'(clk_cycles) * clk_half_ps * 2 / 1000.0);
  endfunction

  // register model
  function automatic logic [31:0] clamp_field(logic [3:0] value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return {28'h0, value};
  endfunction

  function automatic logic [31:0] stored_value(logic [11:0] address, logic [31:0] data);
    case ({address[11:2], 2'b00})
      ADDRESS_CONTROL: return {16'h0, data[15:8], 7'h0, data[0]};
      ADDRESS_SPREAD: return clamp_field(data[3:0], 7, 9);
      ADDRESS_SYMBOLS: return clamp_field(data[3:0], 2, 8);
      ADDRESS_WINDOW: return {25'h0, data[6:0]};
      ADDRESS_GUARD: return {24'h0, data[7:0]};
      ADDRESS_THRESHOLD: return {24'h0, data[7:0]};
      ADDRESS_POWER_SHIFT: return {26'h0, data[5:0]};
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      ADDRESS_ID: return {24'h434141, 8'(candidates)};
      ADDRESS_CONTROL: return 32'h0000_FF00;
      ADDRESS_SPREAD: return 32'd9;
      ADDRESS_SYMBOLS: return 32'd8;
      ADDRESS_WINDOW: return 32'd16;
      ADDRESS_GUARD: return 32'd2;
      ADDRESS_THRESHOLD: return 32'd64;
      ADDRESS_POWER_SHIFT: return 32'd28;
      ADDRESS_STATUS: return 32'h1;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_setting(logic [11:0] address);
    return address >= ADDRESS_CONTROL && address <= ADDRESS_POWER_SHIFT;
  endfunction

  // apb master
  realtime last_access_edge = 0;
  realtime pclk_release_time = 0;
  bit setting_written = 1'b0;

  always @(posedge presetn) pclk_release_time = $realtime;

  // an access that starts while the slave's reset synchronizer may still be
  // releasing is allowed four wait states, as the first access after presetn
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    int wait_limit;
    realtime started;
    started = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    wait_limit = started - pclk_release_time < RESET_CYCLES * pclk_half_ps * 2 / 1000.0 ? 4 : 0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < wait_limit + 16) begin
      waits++;
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("apb %s of 0x%03h never completed", write ? "write" : "read", address));
    else if (waits > wait_limit)
      fail($sformatf("apb %s of 0x%03h took %0d wait states, at most %0d allowed",
                     write ? "write" : "read", address, waits, wait_limit));
    read_data = apb_prdata;
    error = apb_pslverr;
    if ($isunknown({apb_pslverr, write ? 32'h0 : apb_prdata}))
      fail($sformatf("apb response to 0x%03h is unknown", address));
    @(negedge pclk);
    last_access_edge = $realtime - pclk_half_ps / 1000.0;
    setting_written = write && is_setting({address[11:2], 2'b00});
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) fail($sformatf("apb write of 0x%08h to 0x%03h gave pslverr", data, address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) fail($sformatf("apb read of 0x%03h gave pslverr", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic apb_expect_error(logic write, logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    apb_access(write, address, data, read_data, error);
    if (error !== 1'b1)
      fail($sformatf("apb %s of 0x%03h gave no pslverr", write ? "write" : "read", address));
    if (!write && read_data !== 32'h0)
      fail($sformatf("erroneous read of 0x%03h returned 0x%08h, expected 0", address, read_data));
  endtask

  // settings transfer
  // no transfer can complete within one pclk cycle, so the read that
  // follows a settings write must still see it pending
  task automatic wait_settings(string what, int poll_limit = 200);
    logic [31:0] status;
    bit written;
    written = setting_written;
    for (int poll = 0; poll < poll_limit; poll++) begin
      apb_read(ADDRESS_STATUS, status);
      if (poll == 0 && written && status[0] !== 1'b1)
        fail($sformatf("%s: STATUS[0] is not 1 right after a settings write", what));
      if (status[0] == 1'b0 && status[2] == 1'b1) return;
    end
    fail($sformatf("%s: settings not delivered, STATUS is 0x%08h after %0d polls", what, status, poll_limit));
  endtask

  // engine settings as the clk domain holds them
  logic engine_enable = 1'b0;
  logic [7:0] engine_mask = 8'hFF;
  int engine_sf = 9;

  function automatic void engine_from_registers(logic [31:0] control, logic [31:0] spread);
    engine_enable = control[0];
    engine_mask = control[15:8];
    engine_sf = int'(spread[3:0]);
  endfunction

  // resets
  realtime clk_release_time = 0;
  bit clk_release_known = 1'b0;

  task automatic clk_reset_assert();
    rst_n = 1'b0;
    clear_clk_expectations();
  endtask

  function automatic void clk_reset_release();
    rst_n = 1'b1;
    clk_release_time = $realtime;
    clk_release_known = 1'b1;
  endfunction

  task automatic apb_reset_pulse();
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge pclk);
    #1;
    presetn = 1'b1;
  endtask

  task automatic both_resets();
    @(posedge clk);
    #1;
    presetn = 1'b0;
    clk_reset_assert();
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #1;
        clk_reset_release();
      end
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        #1;
        presetn = 1'b1;
      end
    join
  endtask

  // report checking
  typedef enum int {REPORTS_NONE, REPORTS_EXACT, REPORTS_PREFIX, REPORTS_ANY} report_mode_t;
  typedef enum int {READY_ALWAYS, READY_LOW, READY_RANDOM, READY_TRICKLE, READY_STRETCH} ready_mode_t;

  report_mode_t report_mode = REPORTS_NONE;
  ready_mode_t ready_mode = READY_ALWAYS;
  logic [63:0] expected_reports [MAX_REPORTS];
  int expected_count = 0;
  int expected_next = 0;
  int port_reports = 0;
  int ready_low_with_report = 0;
  int stretch_left = 0;
  bit hold_after_report = 1'b0;
  int smp_ready_low_run = 0;
  bit release_after_stall = 1'b0;
  bit engine_stalled = 1'b0;
  bit stretch_low = 1'b0;
  int trickle_round = 0;
  int trickle_left = 0;
  int trickle_hold = 0;

  function automatic string describe(logic [63:0] word);
    return $sformatf("chan %0d timing %0d doppler %0d score %0d symbol %0d",
                     word[55:53], word[52:43], $signed(word[42:33]), word[32:16], word[15:0]);
  endfunction

  function automatic void take_report(logic [63:0] word);
    port_reports++;
    if (hold_after_report) ready_mode = READY_LOW;
    if (ready_mode == READY_TRICKLE && trickle_left > 0) trickle_left--;
    case (report_mode)
      REPORTS_NONE: fail({"unexpected report: ", describe(word)});
      REPORTS_ANY: ;
      default: begin
        if (expected_next >= expected_count)
          fail($sformatf("report %0d is beyond the %0d expected: %s", expected_next, expected_count, describe(word)));
        else if (word !== expected_reports[expected_next])
          fail($sformatf("report %0d is %s, expected %s", expected_next, describe(word),
                         describe(expected_reports[expected_next])));
        expected_next++;
      end
    endcase
  endfunction

  function automatic void clear_clk_expectations();
    port_reports = 0;
    clear_block_tracking();
  endfunction

  // protocol checks, clk domain
  bit clk_armed = 1'b0;
  bit clk_reset_event = 1'b0;
  realtime clk_reset_fall = 0;
  bit report_waiting = 1'b0;
  logic [63:0] waiting_word = '0;
  int sample_stall_cycles = 0;
  int cycles_since_release = 0;

  always @(negedge rst_n) begin
    clk_reset_event = 1'b1;
    clk_reset_fall = $realtime;
  end

  always @(negedge clk) begin : clk_monitor
    logic [63:0] word;
    word = {8'h00, rpt_chan, rpt_timing, rpt_doppler, rpt_score, rpt_symbol};

    case (ready_mode)
      READY_ALWAYS: rpt_ready = 1'b1;
      READY_LOW: rpt_ready = 1'b0;
      READY_RANDOM: rpt_ready = random_below(100) < 70;
      READY_TRICKLE: begin
        if (trickle_left > 0) begin
          rpt_ready = 1'b1;
        end else if (trickle_hold > 0) begin
          rpt_ready = 1'b0;
          trickle_hold--;
        end else if (trickle_round < TRICKLE_ROUNDS - 1) begin
          // the last round takes reports back to back, so that a paused extraction ends while the next
          // down-chirp spectrum waits for it, and that readout starts right behind its list load
          trickle_round++;
          trickle_left = trickle_round == TRICKLE_ROUNDS - 1 ? RELEASE_REPORTS : candidates;
          trickle_hold = TRICKLE_HOLD;
          rpt_ready = 1'b1;
        end else begin
          ready_mode = READY_STRETCH;
          stretch_low = 1'b0;
          stretch_left = 1;
          rpt_ready = 1'b0;
        end
      end
      READY_STRETCH: begin
        if (stretch_left == 0) begin
          stretch_low = !stretch_low;
          stretch_left = stretch_low ? 4000 + random_below(26000) : 200 + random_below(3000);
        end
        stretch_left--;
        rpt_ready = !stretch_low && random_below(100) < 80;
      end
    endcase

    if (clk_armed) begin
      // the reset is asserted asynchronously, so its outputs are 0 from the first edge after it falls
      if (!rst_n && $realtime > clk_reset_fall) begin
        if (rpt_valid !== 1'b0) fail("rpt_valid is not 0 during rst_n");
        if (smp_ready !== 1'b0) fail("smp_ready is not 0 during rst_n");
      end
      if (rst_n && !clk_reset_event) begin
        if ($isunknown({rpt_valid, smp_ready})) fail("rpt_valid or smp_ready is unknown");
        if (rpt_valid === 1'b1 && $isunknown(word)) fail("report fields are unknown while rpt_valid is 1");
        if (report_waiting) begin
          if (rpt_valid !== 1'b1) fail("rpt_valid fell before its report was transferred");
          else if (word !== waiting_word)
            fail($sformatf("report changed while waiting: %s became %s", describe(waiting_word), describe(word)));
        end
        if (rpt_valid === 1'b1 && rpt_ready) take_report(word);
        if (rpt_valid === 1'b1 && !rpt_ready) ready_low_with_report++;
        if (smp_valid && smp_ready !== 1'b1) sample_stall_cycles++;

        // the settings need two synchronizer stages after the two of the
        // reset release, so no sample can be taken in the first four cycles
        if (smp_valid && smp_ready === 1'b1 && cycles_since_release < 4)
          fail($sformatf("a sample was taken %0d cycles after rst_n ended, before any settings could arrive",
                         cycles_since_release + 1));
      end
    end
    cycles_since_release = rst_n ? cycles_since_release + 1 : 0;

    // smp_ready low for longer than two blocks take means a down-chirp spectrum waits for queue room
    smp_ready_low_run = rst_n && smp_ready !== 1'b1 ? smp_ready_low_run + 1 : 0;
    // release exactly the K reports of room that a waiting down-chirp spectrum needs, then hold
    // the rest back, so that its extraction pauses on a full queue while the next block is taken
    if (release_after_stall && smp_ready_low_run >= STALL_CYCLES) begin
      release_after_stall = 1'b0;
      engine_stalled = 1'b1;
      ready_mode = READY_TRICKLE;
      trickle_round = 0;
      trickle_left = candidates;
      trickle_hold = TRICKLE_HOLD;
    end

    report_waiting = rst_n && rpt_valid === 1'b1 && !rpt_ready;
    waiting_word = word;
    clk_reset_event = 1'b0;
    if (!rst_n) clk_armed = 1'b1;
  end

  // protocol checks, pclk domain
  bit pclk_armed = 1'b0;
  bit pclk_reset_event = 1'b0;
  realtime pclk_reset_fall = 0;

  always @(negedge presetn) begin
    pclk_reset_event = 1'b1;
    pclk_reset_fall = $realtime;
  end

  always @(negedge pclk) begin : pclk_monitor
    if (pclk_armed) begin
      if (!presetn && $realtime > pclk_reset_fall && apb_pready !== 1'b0) fail("apb_pready is not 0 during presetn");
      if (presetn && !pclk_reset_event && $isunknown({apb_pready, apb_pslverr}))
        fail("apb_pready or apb_pslverr is unknown");
    end
    pclk_reset_event = 1'b0;
    if (!presetn) pclk_armed = 1'b1;
  end

  // block accounting
  int block_length = 0;
  int block_channel = 0;
  int block_sf = 9;
  bit block_mixed = 1'b0;
  bit block_enable = 1'b0;
  logic [7:0] block_mask = '0;
  bit block_ambiguous = 1'b0;
  int blocks_complete = 0;
  int blocks_discarded = 0;
  int blocks_ambiguous = 0;
  int complete_per_channel [8];
  longint minimum_busy = 0;
  int largest_sf = 0;

  function automatic void clear_block_tracking();
    block_length = 0;
    block_mixed = 1'b0;
    blocks_complete = 0;
    blocks_discarded = 0;
    blocks_ambiguous = 0;
    minimum_busy = 0;
    largest_sf = 0;
    for (int channel = 0; channel < 8; channel++) complete_per_channel[channel] = 0;
  endfunction

  function automatic void track_sample(logic [2:0] channel, logic last);
    int size;
    if (block_length == 0) begin
      block_channel = channel;
      block_sf = engine_sf;
      block_enable = engine_enable;
      block_mask = engine_mask;
      block_mixed = 1'b0;
      block_ambiguous = 1'b0;
    end else if (channel != block_channel) begin
      block_mixed = 1'b1;
    end
    block_length++;
    if (!last) return;

    size = 1 << block_sf;
    if (block_ambiguous) begin
      blocks_ambiguous++;
    end else if (block_length == size && !block_mixed && block_enable && block_mask[block_channel]) begin
      blocks_complete++;
      complete_per_channel[block_channel]++;
      minimum_busy += 2 * (block_sf * size / 2 + size);
      if (block_sf > largest_sf) largest_sf = block_sf;
    end else begin
      blocks_discarded++;
    end
    block_length = 0;
  endfunction

  // sample driver
  bit follow_gaps = 1'b1;
  int stall_percent = 0;
  int withdraw_percent = 0;
  int samples_accepted = 0;
  bit stop_stream = 1'b0;

  task automatic offer_sample(logic [2:0] channel, logic [11:0] i, logic [11:0] q, logic last);
    smp_chan = channel;
    smp_i = i;
    smp_q = q;
    smp_last = last;
    smp_valid = 1'b1;
    while (smp_ready !== 1'b1) begin
      if (withdraw_percent > 0 && random_below(100) < withdraw_percent) begin
        smp_valid = 1'b0;
        smp_chan = channel + 3'd1;
        smp_i = ~i;
        smp_q = ~q;
        smp_last = !last;
        @(negedge clk);
        smp_chan = channel;
        smp_i = i;
        smp_q = q;
        smp_last = last;
        smp_valid = 1'b1;
      end else begin
        @(negedge clk);
      end
    end
    @(posedge clk);
    @(negedge clk);
    smp_valid = 1'b0;
    samples_accepted++;
    track_sample(channel, last);
  endtask

  task automatic send_word(logic [47:0] word);
    int gap;
    gap = follow_gaps ? int'(word[47:32]) : 0;
    if (stall_percent > 0 && random_below(100) < stall_percent) gap += 1 + random_below(12);
    repeat (gap) @(negedge clk);
    if (stop_stream) return;
    offer_sample(word[26:24], word[23:12], word[11:0], word[28]);
  endtask

  task automatic send_stream(int from, int to);
    for (int index = from; index < to && !stop_stream; index++) send_word(case_samples[index]);
  endtask

  task automatic send_block(int channel, int length, bit last = 1'b1);
    for (int index = 0; index < length; index++)
      offer_sample(3'(channel), 12'h0, 12'h0, last && index == length - 1);
  endtask

  // case files
  logic [43:0] case_settings [MAX_SETTINGS];
  logic [47:0] case_samples [MAX_SAMPLES];
  logic [63:0] case_reports [MAX_REPORTS];
  logic [47:0] interrupt_samples [MAX_INTERRUPT];
  logic [63:0] interrupt_reports [MAX_REPORTS];
  int settings_count = 0;
  int samples_count = 0;
  int reports_count = 0;
  int interrupt_count = 0;
  int interrupt_reports_count = 0;
  logic [31:0] case_registers [16];

  task automatic load_settings(string path);
    for (int index = 0; index < MAX_SETTINGS; index++) case_settings[index] = '0;
    $readmemh(path, case_settings);
    settings_count = -1;
    for (int index = 0; index < MAX_SETTINGS; index++)
      if (case_settings[index] === SETTINGS_END) begin
        settings_count = index;
        break;
      end
    if (settings_count < 0) begin
      fail({path, ": missing or has no end marker"});
      $finish;
    end
  endtask

  task automatic load_samples(string path, bit interrupt);
    int count;
    count = -1;
    if (interrupt) begin
      for (int index = 0; index < MAX_INTERRUPT; index++) interrupt_samples[index] = '0;
      $readmemh(path, interrupt_samples);
      for (int index = 0; index < MAX_INTERRUPT; index++)
        if (interrupt_samples[index] === SAMPLES_END) begin
          count = index;
          break;
        end
      interrupt_count = count;
    end else begin
      for (int index = 0; index < MAX_SAMPLES; index++) case_samples[index] = '0;
      $readmemh(path, case_samples);
      for (int index = 0; index < MAX_SAMPLES; index++)
        if (case_samples[index] === SAMPLES_END) begin
          count = index;
          break;
        end
      samples_count = count;
    end
    if (count < 0) begin
      fail({path, ": missing or has no end marker"});
      $finish;
    end
    for (int index = 0; index < count; index++) begin
      logic [47:0] word;
      word = interrupt ? interrupt_samples[index] : case_samples[index];
      if (word[31:29] != 3'b000 || word[27] != 1'b0) begin
        fail($sformatf("%s: word %0d (0x%012h) has reserved bits set", path, index, word));
        $finish;
      end
    end
  endtask

  task automatic load_reports(string path, bit interrupt);
    int count;
    count = -1;
    if (interrupt) begin
      for (int index = 0; index < MAX_REPORTS; index++) interrupt_reports[index] = '0;
      $readmemh(path, interrupt_reports);
      for (int index = 0; index < MAX_REPORTS; index++)
        if (interrupt_reports[index] === REPORTS_END) begin
          count = index;
          break;
        end
      interrupt_reports_count = count;
    end else begin
      for (int index = 0; index < MAX_REPORTS; index++) case_reports[index] = '0;
      $readmemh(path, case_reports);
      for (int index = 0; index < MAX_REPORTS; index++)
        if (case_reports[index] === REPORTS_END) begin
          count = index;
          break;
        end
      reports_count = count;
    end
    if (count < 0) begin
      fail({path, ": missing or has no end marker"});
      $finish;
    end
    for (int index = 0; index < count; index++) begin
      logic [63:0] word;
      word = interrupt ? interrupt_reports[index] : case_reports[index];
      if (word[63:56] != 8'h00) begin
        fail($sformatf("%s: word %0d (0x%016h) has reserved bits set", path, index, word));
        $finish;
      end
    end
  endtask

  task automatic load_case(string name);
    string directory;
    directory = {case_root, "/", name};
    load_settings({directory, "/settings.hex"});
    load_samples({directory, "/samples.hex"}, 1'b0);
    load_reports({directory, "/reports.hex"}, 1'b0);
    if (name == "reset") begin
      load_samples({directory, "/interrupt.hex"}, 1'b1);
      load_reports({directory, "/interrupt_reports.hex"}, 1'b1);
    end

    for (int index = 0; index < 16; index++) case_registers[index] = reset_value(12'(index * 4));
    for (int index = 0; index < settings_count; index++) begin
      logic [11:0] address;
      address = {case_settings[index][43:34], 2'b00};
      if (!is_setting(address) && address != ADDRESS_SNAPSHOT)
        fail($sformatf("%s: settings write %0d goes to 0x%03h, which is no setting", name, index, address));
      else if (is_setting(address))
        case_registers[address[5:2]] = stored_value(address, case_settings[index][31:0]);
    end
    note($sformatf("case %s: %0d settings, %0d samples, %0d reports", name, settings_count, samples_count,
                   reports_count));
  endtask

  task automatic apply_case_settings(string what);
    for (int index = 0; index < settings_count; index++)
      apb_write(case_settings[index][43:32], case_settings[index][31:0]);
    wait_settings(what);
    engine_from_registers(case_registers[ADDRESS_CONTROL[5:2]], case_registers[ADDRESS_SPREAD[5:2]]);
  endtask

  // a case that follows another on the same engine keeps the block numbers
  // that its channels have already counted
  int symbol_offset [8] = '{default: 0};

  function automatic void expect_case_reports(report_mode_t mode);
    for (int index = 0; index < reports_count; index++) begin
      expected_reports[index] = case_reports[index];
      expected_reports[index][15:0] = case_reports[index][15:0] + 16'(symbol_offset[case_reports[index][55:53]]);
    end
    expected_count = reports_count;
    expected_next = 0;
    report_mode = mode;
  endfunction

  function automatic void expect_interrupt_reports();
    for (int index = 0; index < interrupt_reports_count; index++) expected_reports[index] = interrupt_reports[index];
    expected_count = interrupt_reports_count;
    expected_next = 0;
    report_mode = REPORTS_PREFIX;
  endfunction

  // rst_n falls 200 samples into the last block of interrupt.hex (or halfway
  // at SF7), and the rest of that block follows the reset
  int interrupt_cut = 0;

  function automatic void find_interrupt_cut(int sf);
    int start;
    start = 0;
    for (int index = 0; index < interrupt_count - 1; index++)
      if (interrupt_samples[index][28]) start = index + 1;
    interrupt_cut = start + ((1 << sf) > 256 ? 200 : (1 << sf) / 2);
    if (interrupt_cut >= interrupt_count || !interrupt_samples[interrupt_count - 1][28])
      fail("interrupt.hex does not end with a whole block");
  endfunction

  task automatic send_interrupt(int from, int to);
    for (int index = from; index < to; index++) send_word(interrupt_samples[index]);
  endtask

  function automatic longint stream_cycles(int count);
    longint cycles;
    cycles = 0;
    for (int index = 0; index < count; index++) cycles += 1 + case_samples[index][47:32];
    return cycles;
  endfunction

  // statistics
  typedef struct packed {
    logic [31:0] elapsed;
    logic [31:0] busy;
    logic [31:0] spectrum;
    logic [31:0] blocks;
    logic [31:0] reports;
  } statistics_t;

  task automatic read_statistics(output statistics_t statistics);
    apb_read(ADDRESS_STAT_ELAPSED, statistics.elapsed);
    apb_read(ADDRESS_STAT_BUSY, statistics.busy);
    apb_read(ADDRESS_STAT_SPECTRUM, statistics.spectrum);
    apb_read(ADDRESS_STAT_BLOCKS, statistics.blocks);
    apb_read(ADDRESS_STAT_REPORTS, statistics.reports);
  endtask

  // snapshot handshake, returning the edge of the request and the time it was seen done
  task automatic request_snapshot(output realtime requested, output realtime finished);
    logic [31:0] status;
    bit done;
    apb_write(ADDRESS_SNAPSHOT, random_next());
    requested = last_access_edge;
    done = 1'b0;
    for (int poll = 0; poll < 100 && !done; poll++) begin
      apb_read(ADDRESS_STATUS, status);
      done = status[1] == 1'b0;
    end
    finished = $realtime;
    if (!done) fail("snapshot never completed, STATUS[1] stays 1");
  endtask

  function automatic void check_elapsed(logic [31:0] elapsed, realtime requested, realtime finished);
    real clk_ns;
    longint low;
    longint high;
    if (!clk_release_known) return;
    clk_ns = clk_half_ps * 2 / 1000.0;
    low = longint'((requested - clk_release_time) / clk_ns) - 6;
    high = longint'((finished - clk_release_time) / clk_ns) + 2;
    if (longint'(elapsed) < low || longint'(elapsed) > high)
      fail($sformatf("STAT_ELAPSED is %0d, expected %0d to %0d cycles since rst_n ended", elapsed, low, high));
  endfunction

  task automatic snapshot(output statistics_t statistics);
    realtime requested;
    realtime finished;
    request_snapshot(requested, finished);
    read_statistics(statistics);
    check_elapsed(statistics.elapsed, requested, finished);
    if (statistics.busy > statistics.elapsed)
      fail($sformatf("STAT_BUSY %0d exceeds STAT_ELAPSED %0d", statistics.busy, statistics.elapsed));
  endtask

  // idle once STAT_BUSY stops growing between two snapshots
  task automatic wait_idle(output statistics_t statistics, input string what);
    statistics_t previous;
    snapshot(previous);
    for (int attempt = 0; attempt < 400; attempt++) begin
      repeat (1000) @(negedge clk);
      snapshot(statistics);
      if (statistics.busy == previous.busy) begin
        statistics = previous;
        return;
      end
      previous = statistics;
    end
    fail({what, ": the engine never became idle"});
  endtask

  task automatic wait_reports(string what, longint cycle_limit);
    longint cycles;
    cycles = 0;
    while (expected_next < expected_count && cycles < cycle_limit) begin
      @(negedge clk);
      cycles++;
    end
    if (expected_next < expected_count)
      fail($sformatf("%s: %0d of %0d expected reports arrived within %0d cycles", what, expected_next,
                     expected_count, cycle_limit));
  endtask

  task automatic check_statistics(statistics_t statistics, string what, bit ready_was_high);
    int complete;
    int discarded;
    int spectrum;
    int latency;
    complete = int'(statistics.blocks[15:0]);
    discarded = int'(statistics.blocks[31:16]);
    spectrum = int'(statistics.spectrum[11:0]);
    latency = int'(statistics.spectrum[23:16]);

    if (blocks_ambiguous == 0) begin
      if (complete != (blocks_complete & 16'hFFFF) || discarded != (blocks_discarded & 16'hFFFF))
        fail($sformatf("%s: STAT_BLOCKS shows %0d complete and %0d discarded, expected %0d and %0d", what,
                       complete, discarded, blocks_complete, blocks_discarded));
    end else if (complete < blocks_complete || complete > blocks_complete + blocks_ambiguous
                 || complete + discarded != blocks_complete + blocks_discarded + blocks_ambiguous) begin
      fail($sformatf("%s: STAT_BLOCKS shows %0d complete and %0d discarded, expected %0d and %0d with %0d either way",
                     what, complete, discarded, blocks_complete, blocks_discarded, blocks_ambiguous));
    end
    if (statistics.reports[15:0] != 16'(port_reports))
      fail($sformatf("%s: STAT_REPORTS is %0d, %0d reports were transferred", what, statistics.reports[15:0],
                     port_reports));
    if (statistics.spectrum[31:24] != 8'h0 || statistics.spectrum[15:12] != 4'h0)
      fail($sformatf("%s: STAT_SPECTRUM 0x%08h has bits set outside its fields", what, statistics.spectrum));

    if (blocks_complete > 0) begin
      int size;
      size = 1 << largest_sf;
      if (spectrum < largest_sf * size / 2 + size)
        fail($sformatf("%s: longest spectrum is %0d cycles, below the %0d that SF%0d needs", what, spectrum,
                       largest_sf * size / 2 + size, largest_sf));

      // a down-chirp spectrum waits for free queue entries while reports are held back,
      // and that wait is counted
      if (ready_was_high && spectrum > SPECTRUM_LIMIT)
        fail($sformatf("%s: longest spectrum is %0d cycles, the limit is %0d", what, spectrum, SPECTRUM_LIMIT));
      if (longint'(statistics.busy) < minimum_busy)
        fail($sformatf("%s: STAT_BUSY is %0d, below the %0d cycles that %0d blocks need", what, statistics.busy,
                       minimum_busy, blocks_complete));
      if (ready_was_high && longint'(statistics.busy) > longint'(blocks_complete + blocks_ambiguous) * 2 * SPECTRUM_LIMIT)
        fail($sformatf("%s: STAT_BUSY is %0d, above %0d spectra of %0d cycles", what, statistics.busy,
                       2 * (blocks_complete + blocks_ambiguous), SPECTRUM_LIMIT));
    end else if (blocks_ambiguous == 0 && (statistics.busy != 0 || spectrum != 0)) begin
      fail($sformatf("%s: no block was processed, yet STAT_BUSY is %0d and STAT_SPECTRUM 0x%08h", what,
                     statistics.busy, statistics.spectrum));
    end
    if (latency > LATENCY_LIMIT)
      fail($sformatf("%s: longest report latency is %0d cycles, the limit is %0d", what, latency, LATENCY_LIMIT));
    if (ready_was_high && port_reports > 0 && latency == 0)
      fail($sformatf("%s: %0d reports left with rpt_ready high, yet no latency was measured", what, port_reports));
    if (port_reports == 0 && latency != 0)
      fail($sformatf("%s: no report left, yet a latency of %0d cycles was measured", what, latency));
  endtask

  // end of a case: every expected report, then an idle engine and the counters
  task automatic finish_case(string what, bit ready_was_high, output statistics_t statistics);
    longint limit;
    limit = 64'd400_000 + 64'd20_000 * expected_count;
    wait_reports(what, limit);
    ready_mode = READY_ALWAYS;
    wait_idle(statistics, what);
    check_statistics(statistics, what, ready_was_high);
    note($sformatf("%s: %0d reports, %0d complete and %0d discarded blocks, longest spectrum %0d cycles, latency %0d",
                   what, port_reports, blocks_complete, blocks_discarded, statistics.spectrum[11:0],
                   statistics.spectrum[23:16]));
  endtask


  task automatic read_id();
    logic [31:0] id;
    logic error;
    apb_access(1'b0, ADDRESS_ID, 32'h0, id, error);
    if (error !== 1'b0 || id[31:8] != 24'h434141 || id[7:0] < 4 || id[7:0] > 16)
      fail($sformatf("ID reads 0x%08h with pslverr %b", id, error));
    else
      candidates = int'(id[7:0]);
  endtask

  task automatic start_run(longint cycles);
    set_watchdog(cycles);
    both_resets();
    read_id();
  endtask

  // presetn with a setup phase in its last cycle, and the access phase after it
  task automatic apb_reset_with_setup(logic write, logic [11:0] address, logic [31:0] data,
                                      output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (RESET_CYCLES - 1) @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 20) begin
      waits++;
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("access to 0x%03h whose setup phase fell in presetn never completed", address));
    else if (waits > 4)
      fail($sformatf("access to 0x%03h whose setup phase fell in presetn took %0d wait states", address, waits));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // detection cases
  task automatic run_case(string name);
    statistics_t statistics;
    string next_name;
    load_case(name);
    start_run(4 * stream_cycles(samples_count) + 2_000_000);
    apply_case_settings(name);
    clear_block_tracking();
    port_reports = 0;
    expect_case_reports(REPORTS_EXACT);
    ready_mode = READY_ALWAYS;
    @(negedge clk);
    send_stream(0, samples_count);
    finish_case(name, 1'b1, statistics);

    // a second case at another SF follows without a reset, so its channels
    // restart their sums and clear their previous down lists and it gives
    // the reports of a fresh engine
    if ($value$plusargs("then=%s", next_name)) begin
      for (int channel = 0; channel < 8; channel++) symbol_offset[channel] = complete_per_channel[channel];
      load_case(next_name);
      set_watchdog(4 * stream_cycles(samples_count) + 2_000_000);
      for (int address = ADDRESS_CONTROL; address <= ADDRESS_POWER_SHIFT; address += 4)
        apb_write(12'(address), reset_value(12'(address)));
      apply_case_settings(next_name);
      expect_case_reports(REPORTS_EXACT);
      @(negedge clk);
      send_stream(0, samples_count);
      finish_case({next_name, " after ", name}, 1'b1, statistics);
    end
  endtask

  // registers and the apb slave
  task automatic test_apb();
    logic [31:0] data;
    logic error;
    statistics_t first;
    statistics_t second;
    set_watchdog(2_000_000);

    // both resets from the start, with the setup phase of the first access in presetn
    apb_reset_with_setup(1'b0, ADDRESS_CONTROL, 32'h0, data, error);
    if (data !== 32'h0000_FF00 || error !== 1'b0)
      fail($sformatf("first access after presetn read 0x%08h with pslverr %b", data, error));

    // reset values while the clk domain is held in reset
    read_id();
    for (int address = 4; address <= ADDRESS_STAT_REPORTS; address += 4)
      apb_expect(12'(address), reset_value(12'(address)), "reset value");
    @(negedge pclk);

    // read and write of every setting, back to back
    for (int address = ADDRESS_CONTROL; address <= ADDRESS_POWER_SHIFT; address += 4) begin
      logic [31:0] patterns [8];
      patterns[0] = 32'h0000_0000;
      patterns[1] = 32'hFFFF_FFFF;
      patterns[2] = 32'h5555_5555;
      patterns[3] = 32'hAAAA_AAAA;
      patterns[4] = 32'h0000_0007;
      patterns[5] = 32'h0000_0008;
      patterns[6] = 32'h0000_0010;
      patterns[7] = random_next();
      for (int pattern = 0; pattern < 8; pattern++) begin
        apb_write(12'(address), patterns[pattern]);
        apb_expect(12'(address), stored_value(12'(address), patterns[pattern]), "read back");
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        apb_write(12'(address), 32'h1 << bit_index);
        apb_expect(12'(address), stored_value(12'(address), 32'h1 << bit_index), "walking one");
      end
    end

    // range limits
    for (int value = 0; value < 16; value++) begin
      apb_write(ADDRESS_SPREAD, value);
      apb_expect(ADDRESS_SPREAD, value < 7 ? 7 : value > 9 ? 9 : value, "SPREAD limit");
      apb_write(ADDRESS_SYMBOLS, value);
      apb_expect(ADDRESS_SYMBOLS, value < 2 ? 2 : value > 8 ? 8 : value, "SYMBOLS limit");
    end

    // byte address bits 1 and 0
    apb_write(ADDRESS_GUARD | 12'h3, 32'h0000_00A5);
    apb_expect(ADDRESS_GUARD | 12'h2, 32'h0000_00A5, "low address bits");
    apb_expect(ADDRESS_GUARD, 32'h0000_00A5, "low address bits");

    // errors
    for (int index = 0; index < 6; index++) begin
      logic [11:0] unmapped [6];
      unmapped[0] = 12'h03C;
      unmapped[1] = 12'h040;
      unmapped[2] = 12'h104;
      unmapped[3] = 12'h43C;
      unmapped[4] = 12'h800;
      unmapped[5] = 12'hFFC;
      apb_expect_error(1'b0, unmapped[index], 32'h0);
      apb_expect_error(1'b1, unmapped[index], 32'hFFFF_FFFF);
      apb_expect(ADDRESS_GUARD, 32'h0000_00A5, "after an unmapped write");
    end
    apb_expect_error(1'b1, ADDRESS_ID, 32'h0);
    apb_expect_error(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF);
    for (int address = ADDRESS_STAT_ELAPSED; address <= ADDRESS_STAT_REPORTS; address += 4)
      apb_expect_error(1'b1, 12'(address), 32'hFFFF_FFFF);
    read_id();
    apb_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS after read-only writes");
    for (int address = ADDRESS_STAT_ELAPSED; address <= ADDRESS_STAT_REPORTS; address += 4)
      apb_expect(12'(address), 32'h0, "statistics after a read-only write");
    apb_access(1'b0, ADDRESS_SNAPSHOT, 32'h0, data, error);
    if (data !== 32'h0 || error !== 1'b0) fail($sformatf("SNAPSHOT read gave 0x%08h with pslverr %b", data, error));

    for (int address = ADDRESS_CONTROL; address <= ADDRESS_POWER_SHIFT; address += 4)
      apb_write(12'(address), reset_value(12'(address)));

    // rst_n ends: an apb access and a sample in the first cycle after it
    @(posedge clk);
    #1;
    clk_reset_release();
    fork
      apb_expect(ADDRESS_CONTROL, 32'h0000_FF00, "first access after rst_n");
      offer_sample(3'd0, 12'h0, 12'h0, 1'b1);
    join
    wait_settings("release of rst_n");
    apb_expect(ADDRESS_STATUS, 32'h0000_0004, "STATUS when configured");

    // snapshots
    snapshot(first);
    if (first.blocks != 32'h0001_0000 || first.reports != 0 || first.busy != 0 || first.spectrum != 0)
      fail($sformatf("first snapshot: blocks 0x%08h reports %0d busy %0d spectrum 0x%08h", first.blocks,
                     first.reports, first.busy, first.spectrum));
    apb_write(ADDRESS_SNAPSHOT, 32'h0);
    apb_write(ADDRESS_SNAPSHOT, 32'hFFFF_FFFF);
    apb_read(ADDRESS_STATUS, data);
    if (data[1] !== 1'b1) fail("STATUS[1] is not 1 after a snapshot request");
    snapshot(second);
    if (second.elapsed <= first.elapsed) fail("STAT_ELAPSED did not advance between snapshots");

    // snapshots back to back, each request as soon as the last one is done
    for (int round = 0; round < 8; round++) begin
      realtime requested;
      realtime finished;
      logic [31:0] elapsed;
      request_snapshot(requested, finished);
      apb_read(ADDRESS_STAT_ELAPSED, elapsed);
      check_elapsed(elapsed, requested, finished);
      if (elapsed <= first.elapsed) fail("STAT_ELAPSED did not advance between back-to-back snapshots");
      first.elapsed = elapsed;
    end
    test_settings_behaviour();

    // presetn with the clk domain running, and accesses in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      logic [31:0] spread;
      int complete_before;
      complete_before = blocks_complete;
      apb_write(ADDRESS_CONTROL, 32'h0000_0F01);
      wait_settings("before presetn");
      apb_read(ADDRESS_SPREAD, spread);
      engine_from_registers(32'h0000_0F01, spread);
      if (round == 0) begin
        apb_reset_with_setup(1'b1, ADDRESS_WINDOW, 32'h0000_0007, data, error);
        if (error !== 1'b0) fail("write whose setup phase fell in presetn gave pslverr");
        apb_expect(ADDRESS_WINDOW, 32'd7, "write whose setup phase fell in presetn");
      end else begin
        apb_reset_pulse();
        if (round == 1) begin
          apb_access(1'b1, ADDRESS_WINDOW, 32'd9, data, error);
          apb_expect(ADDRESS_WINDOW, 32'd9, "write in the first cycle after presetn");
        end else begin
          apb_access(1'b0, ADDRESS_CONTROL, 32'h0, data, error);
          if (data !== 32'h0000_FF00) fail($sformatf("read in the first cycle after presetn gave 0x%08h", data));
        end
        if (error !== 1'b0) fail("access in the first cycle after presetn gave pslverr");
      end
      apb_expect(ADDRESS_CONTROL, 32'h0000_FF00, "CONTROL after presetn");
      apb_expect(ADDRESS_SPREAD, 32'd9, "SPREAD after presetn");
      for (int address = ADDRESS_STAT_ELAPSED; address <= ADDRESS_STAT_REPORTS; address += 4)
        apb_expect(12'(address), 32'h0, "statistics copy after presetn");
      wait_settings("reset set after presetn");
      engine_from_registers(32'h0000_FF00, 32'd9);
      @(negedge clk);
      send_block(1, 512);
      snapshot(second);
      if (blocks_complete != complete_before) fail("the bench counted a complete block with the engine disabled");
      check_statistics(second, "presetn with the clk domain running", 1'b1);
    end
  endtask

  // settings are judged by what the engine does with blocks of zeros,
  // which never give a report
  task automatic test_settings_behaviour();
    statistics_t statistics;
    apb_write(ADDRESS_SPREAD, 32'd9);
    apb_write(ADDRESS_SPREAD, 32'd8);
    apb_write(ADDRESS_SPREAD, 32'd7);
    apb_write(ADDRESS_CONTROL, 32'h0000_0501);
    wait_settings("SPREAD written during a transfer");
    engine_from_registers(32'h0000_0501, 32'd7);
    @(negedge clk);
    send_block(0, 128);
    send_block(2, 128);
    send_block(1, 128);
    send_block(2, 127);
    send_block(2, 129);
    for (int index = 0; index < 128; index++)
      offer_sample(index == 64 ? 3'd2 : 3'd0, 12'h0, 12'h0, index == 127);
    send_block(0, 256);

    // a block keeps the spreading factor of its first sample
    send_block(2, 64, 1'b0);
    apb_write(ADDRESS_SPREAD, 32'd8);
    wait_settings("SPREAD in mid-block");
    send_block(2, 64);
    engine_from_registers(32'h0000_0501, 32'd8);
    send_block(0, 256);
    send_block(0, 128);

    // disabled engine
    apb_write(ADDRESS_CONTROL, 32'h0000_FF00);
    wait_settings("disable");
    engine_from_registers(32'h0000_FF00, 32'd8);
    send_block(0, 256);
    apb_write(ADDRESS_CONTROL, 32'h0000_0501);
    wait_settings("enable");
    engine_from_registers(32'h0000_0501, 32'd8);
    send_block(2, 256);
    finish_case("settings through the crossing", 1'b1, statistics);
    if (blocks_complete != 5 || blocks_discarded != 8)
      fail($sformatf("settings behaviour: the bench counted %0d complete and %0d discarded blocks", blocks_complete,
                     blocks_discarded));
  endtask

  // sweeps of a reset over a settings transfer
  // set 0 enables channel 0 and set 1 channel 1, and with rst_n they differ
  // in SF as well, so three blocks tell the new set from the old one and
  // from a mix, while after presetn the reset set must disable the engine
  task automatic sweep_settings_reset(bit clk_side);
    logic [31:0] control [2];
    logic [31:0] spread [2];
    control[0] = 32'h0000_0101;
    control[1] = 32'h0000_0201;
    spread[0] = clk_side ? 32'd7 : 32'd9;
    spread[1] = clk_side ? 32'd8 : 32'd9;

    for (int offset = 0; offset < 48; offset++) begin
      statistics_t statistics;
      statistics_t earlier;
      logic [31:0] data;
      logic error;
      int old_set;
      int new_set;
      old_set = offset % 2;
      new_set = 1 - old_set;
      apb_write(ADDRESS_CONTROL, control[old_set]);
      apb_write(ADDRESS_SPREAD, spread[old_set]);
      wait_settings("sweep, first set");
      if (!clk_side) snapshot(earlier);

      // the reset falls offset x 6.1 ns after the edge that ends the last write
      fork
        begin
          apb_write(ADDRESS_CONTROL, control[new_set]);
          apb_write(ADDRESS_SPREAD, spread[new_set]);
        end
        begin
          @(posedge apb_penable);
          @(posedge apb_penable);
          #(pclk_half_ps / 1000.0 + 1.0 + offset * 6.1);
          if (clk_side) begin
            clk_reset_assert();
            repeat (RESET_CYCLES) @(posedge clk);
            #1;
            clk_reset_release();
          end else begin
            presetn = 1'b0;
            repeat (RESET_CYCLES) @(posedge pclk);
            #1;
            presetn = 1'b1;
          end
        end
      join

      fork
        begin
          apb_access(1'b0, ADDRESS_CONTROL, 32'h0, data, error);
          if (data !== (clk_side ? control[new_set] : 32'h0000_FF00) || error !== 1'b0)
            fail($sformatf("sweep offset %0d: CONTROL reads 0x%08h after the reset", offset, data));
        end
        offer_sample(3'd3, 12'h0, 12'h0, 1'b1);
      join
      wait_settings($sformatf("sweep offset %0d", offset));

      if (clk_side) begin
        int size_new;
        int size_old;
        engine_from_registers(control[new_set], spread[new_set]);
        size_new = 1 << spread[new_set];
        size_old = 1 << spread[old_set];
        @(negedge clk);
        send_block(new_set, size_new);
        send_block(old_set, size_new);
        send_block(new_set, size_old);
        snapshot(statistics);
        if (statistics.blocks != 32'h0003_0001)
          fail($sformatf("rst_n at offset %0d of a transfer: STAT_BLOCKS is 0x%08h, expected 0x00030001",
                         offset, statistics.blocks));
      end else begin
        for (int address = ADDRESS_CONTROL; address <= ADDRESS_POWER_SHIFT; address += 4)
          apb_expect(12'(address), reset_value(12'(address)), "register after presetn in a transfer");
        engine_from_registers(32'h0000_FF00, 32'd9);
        @(negedge clk);
        send_block(0, 512);
        send_block(1, 512);
        snapshot(statistics);
        if (statistics.blocks[15:0] != earlier.blocks[15:0]
            || statistics.blocks[31:16] != earlier.blocks[31:16] + 16'd3)
          fail($sformatf("presetn at offset %0d of a transfer: STAT_BLOCKS went from 0x%08h to 0x%08h",
                         offset, earlier.blocks, statistics.blocks));
      end
    end
  endtask

  // rst_n alone in mid-traffic, then rst_n over a settings transfer
  task automatic test_reset_clk();
    statistics_t statistics;
    int sent;
    int channel;
    int sf;
    load_case("reset");
    start_run(8 * (stream_cycles(samples_count) + longint'(interrupt_count) * 40) + 4_000_000);
    apply_case_settings("reset");
    sf = engine_sf;
    find_interrupt_cut(sf);
    expect_interrupt_reports();

    // after the first report the later ones are held back, so one is waiting at the reset
    hold_after_report = 1'b1;
    @(negedge clk);
    send_interrupt(0, interrupt_cut);
    sent = block_length;
    channel = block_channel;
    for (int cycle = 0; cycle < 100_000 && !(rpt_valid === 1'b1 && rpt_ready === 1'b0); cycle++) @(negedge clk);
    if (!(rpt_valid === 1'b1 && rpt_ready === 1'b0)) fail("no report is waiting when rst_n falls");
    hold_after_report = 1'b0;
    note($sformatf("rst_n after %0d samples and %0d reports, in a block of channel %0d with %0d samples",
                   interrupt_cut, port_reports, channel, sent));

    // a sample waits through the reset, and the waiting report must go
    @(posedge clk);
    #1;
    clk_reset_assert();
    expect_case_reports(REPORTS_EXACT);
    ready_mode = READY_ALWAYS;
    smp_chan = 3'(channel);
    smp_last = 1'b0;
    smp_valid = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    clk_reset_release();
    fork
      apb_expect(ADDRESS_CONTROL, case_registers[ADDRESS_CONTROL[5:2]], "first access after rst_n");
      send_interrupt(interrupt_cut, interrupt_count);
    join
    wait_settings("settings sent again after rst_n");
    @(negedge clk);
    send_stream(0, samples_count);
    finish_case("rst_n in mid-block", 1'b1, statistics);

    report_mode = REPORTS_NONE;
    sweep_settings_reset(1'b1);
  endtask

  // presetn alone in mid-traffic, both resets together, presetn over a transfer
  task automatic test_reset_apb();
    statistics_t statistics;
    statistics_t earlier;
    logic [31:0] data;
    logic error;
    int channel;
    int sf;
    load_case("reset");
    start_run(12 * (stream_cycles(samples_count) + longint'(interrupt_count) * 40) + 6_000_000);
    apply_case_settings("reset");
    sf = engine_sf;
    find_interrupt_cut(sf);
    expect_interrupt_reports();
    @(negedge clk);
    send_interrupt(0, interrupt_cut);
    channel = block_channel;
    snapshot(earlier);

    // the block goes on arriving through presetn and may see either CONTROL,
    // and blocks processed after the reset set has landed use its settings,
    // so from here on reports are checked by protocol alone
    block_ambiguous = 1'b1;
    report_mode = REPORTS_ANY;
    fork
      begin
        apb_reset_with_setup(1'b0, ADDRESS_CONTROL, 32'h0, data, error);
        if (data !== 32'h0000_FF00 || error !== 1'b0)
          fail($sformatf("read whose setup phase fell in presetn gave 0x%08h with pslverr %b", data, error));
        for (int address = ADDRESS_CONTROL; address <= ADDRESS_POWER_SHIFT; address += 4)
          apb_expect(12'(address), reset_value(12'(address)), "register after presetn");
        for (int address = ADDRESS_STAT_ELAPSED; address <= ADDRESS_STAT_REPORTS; address += 4)
          apb_expect(12'(address), 32'h0, "statistics copy after presetn");
      end
      send_interrupt(interrupt_cut, interrupt_count);
    join
    wait_settings("reset set after presetn");
    engine_from_registers(32'h0000_FF00, 32'd9);
    @(negedge clk);
    send_block(channel, 512);
    wait_idle(statistics, "presetn in mid-traffic");
    if (statistics.elapsed <= earlier.elapsed) fail("STAT_ELAPSED restarted after presetn alone");
    check_statistics(statistics, "presetn in mid-traffic", 1'b1);

    // both resets together in mid-block
    apply_case_settings("settings after presetn");
    @(negedge clk);
    send_interrupt(0, interrupt_cut);
    @(posedge clk);
    #1;
    presetn = 1'b0;
    clk_reset_assert();
    expect_case_reports(REPORTS_EXACT);
    engine_from_registers(32'h0000_FF00, 32'd9);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #1;
        clk_reset_release();
        send_interrupt(interrupt_cut, interrupt_count);
      end
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        #1;
        presetn = 1'b1;
        apb_access(1'b0, ADDRESS_SPREAD, 32'h0, data, error);
        if (data !== 32'd9 || error !== 1'b0)
          fail($sformatf("SPREAD reads 0x%08h in the first access after both resets", data));
        wait_settings("reset set after both resets");
      end
    join
    apply_case_settings("settings after both resets");
    @(negedge clk);
    send_stream(0, samples_count);
    finish_case("both resets in mid-block", 1'b1, statistics);

    report_mode = REPORTS_NONE;
    sweep_settings_reset(1'b0);
  endtask

  // resets at random points of the traffic, then the whole case from a fresh engine
  task automatic test_reset_random();
    statistics_t statistics;
    load_case("reset");
    start_run(16 * stream_cycles(samples_count) + 6_000_000);
    apply_case_settings("reset");
    note($sformatf("seed %0d, pclk starts at %0d ps", seed, pclk_offset_ps));

    for (int round = 0; round < 2; round++) begin
      int cut;
      int start;
      bit both;
      cut = 1 + random_below(samples_count - 1);
      both = random_below(2) == 1;
      start = samples_accepted;
      expect_case_reports(REPORTS_PREFIX);
      ready_mode = READY_RANDOM;
      stall_percent = 10;
      stop_stream = 1'b0;
      @(negedge clk);
      fork
        send_stream(0, samples_count);
        begin
          longint now_ps;
          wait (samples_accepted >= start + cut);
          repeat (random_below(40)) @(negedge clk);
          #((1 + 2 * random_below(clk_half_ps)) / 1000.0);
          now_ps = longint'($realtime * 1000.0 + 0.5);
          if ((now_ps - pclk_offset_ps) % pclk_half_ps == 0) #0.002;
          note($sformatf("round %0d: %s after %0d samples and %0d reports", round,
                         both ? "both resets" : "rst_n alone", samples_accepted - start, port_reports));
          stop_stream = 1'b1;
          if (both) presetn = 1'b0;
          clk_reset_assert();
          report_mode = REPORTS_NONE;
          fork
            begin
              repeat (RESET_CYCLES + random_below(8)) @(posedge clk);
              #1;
              clk_reset_release();
            end
            if (both) begin
              repeat (RESET_CYCLES + random_below(4)) @(posedge pclk);
              #1;
              presetn = 1'b1;
            end
          join
          if (both) engine_from_registers(32'h0000_FF00, 32'd9);
        end
      join
      ready_mode = READY_ALWAYS;
      stall_percent = 0;
      if (block_length > 0) offer_sample(3'(block_channel), 12'h0, 12'h0, 1'b1);
      if (both) apply_case_settings("settings after both resets");
      else wait_settings("settings after rst_n");
      engine_from_registers(case_registers[ADDRESS_CONTROL[5:2]], case_registers[ADDRESS_SPREAD[5:2]]);
    end

    stop_stream = 1'b0;
    expect_case_reports(REPORTS_EXACT);
    @(negedge clk);
    send_stream(0, samples_count);
    finish_case("after random resets", 1'b1, statistics);
  endtask

  // back-pressure on both streams
  // no single case detects in all channels, so the run goes through several
  // cases that together do, each from a fresh reset
  task automatic test_backpressure();
    statistics_t statistics;
    string names [$];
    string list;
    int held_samples;
    int held_reports;
    list = "collide,crowd,paused,detect_sf8,detect_sf7,workload";
    void'($value$plusargs("cases=%s", list));
    names.push_back("");
    for (int index = 0; index < list.len(); index++)
      if (list[index] == ",") names.push_back("");
      else names[names.size() - 1] = {names[names.size() - 1], list.substr(index, index)};

    held_samples = 0;
    held_reports = 0;
    foreach (names[index]) begin
      load_case(names[index]);
      start_run(4 * longint'(samples_count) + longint'(samples_count) * 8 * 4 + 4_000_000);
      apply_case_settings(names[index]);
      clear_block_tracking();
      port_reports = 0;
      expect_case_reports(REPORTS_EXACT);
      follow_gaps = 1'b0;
      stall_percent = 5;
      withdraw_percent = 5;
      sample_stall_cycles = 0;
      ready_low_with_report = 0;

      // no report is taken until the engine stalls on a full queue, then in stretches
      ready_mode = READY_LOW;
      engine_stalled = 1'b0;
      smp_ready_low_run = 0;
      release_after_stall = 1'b1;
      @(negedge clk);
      send_stream(0, samples_count);
      if (release_after_stall) begin
        release_after_stall = 1'b0;
        ready_mode = READY_STRETCH;
        stretch_low = 1'b0;
        stretch_left = 1;
      end
      stall_percent = 0;
      withdraw_percent = 0;
      finish_case({"backpressure on ", names[index]}, 1'b0, statistics);
      if (engine_stalled && statistics.spectrum[11:0] != 12'hFFF)
        fail($sformatf("backpressure on %s: the engine stalled for %0d cycles on a full report queue, yet the longest spectrum is %0d cycles",
                       names[index], STALL_CYCLES, statistics.spectrum[11:0]));
      note($sformatf("backpressure on %s: %0d cycles with a sample held back, %0d with a report held back",
                     names[index], sample_stall_cycles, ready_low_with_report));
      if (engine_stalled) note($sformatf("backpressure on %s: the engine stalled on a full report queue", names[index]));
      held_samples += sample_stall_cycles;
      held_reports += ready_low_with_report;
    end
    if (held_samples == 0) fail("backpressure: smp_ready was never seen low");
    if (held_reports < 1000) fail("backpressure: reports were hardly held back");
  endtask

  // sustained workload at the block rate of the case
  task automatic test_workload();
    statistics_t first;
    statistics_t last;
    real load;
    load_case("workload");
    start_run(2 * stream_cycles(samples_count) + 2_000_000);
    apply_case_settings("workload");
    snapshot(first);
    clear_block_tracking();
    port_reports = 0;
    expect_case_reports(REPORTS_EXACT);
    ready_mode = READY_ALWAYS;
    sample_stall_cycles = 0;
    @(negedge clk);
    send_stream(0, samples_count);
    finish_case("workload", 1'b1, last);

    if (last.elapsed <= first.elapsed) begin
      fail("workload: no time elapsed between the snapshots");
    end else begin
      load = 100.0 * real'(last.busy - first.busy) / real'(last.elapsed - first.elapsed);
      $display("FIGURE spectrum_cycles %0d", last.spectrum[11:0]);
      $display("FIGURE load_pct %0.2f", load);
      $display("FIGURE report_latency_cycles %0d", last.spectrum[23:16]);
      if (last.spectrum[11:0] == 0 || last.spectrum[11:0] > SPECTRUM_LIMIT)
        fail($sformatf("workload: longest spectrum %0d cycles, the limit is %0d", last.spectrum[11:0],
                       SPECTRUM_LIMIT));
      if (load <= 0.0 || load >= LOAD_LIMIT_PERCENT)
        fail($sformatf("workload: load %0.2f%%, the limit is below %0d%%", load, LOAD_LIMIT_PERCENT));
      if (last.spectrum[23:16] == 0 || last.spectrum[23:16] > LATENCY_LIMIT)
        fail($sformatf("workload: report latency %0d cycles, the limit is %0d", last.spectrum[23:16],
                       LATENCY_LIMIT));
    end
    if (sample_stall_cycles != 0)
      fail($sformatf("workload: smp_ready held samples back for %0d cycles at the block rate", sample_stall_cycles));
  endtask

  initial begin
    #1;
    case (test_name)
      "apb": test_apb();
      "detect_sf7", "detect_sf8", "detect_sf9", "wrap", "collide", "threshold": run_case(test_name);
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_random": test_reset_random();
      "backpressure": test_backpressure();
      "workload": test_workload();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    repeat (20) @(negedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  end

endmodule
