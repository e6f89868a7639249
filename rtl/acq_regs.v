module acq_regs #(
  parameter CANDIDATES = 8
) (
  input pclk,
  input presetn,
  input clk,
  input rst_n,
  input scan_en,

  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output reg [31:0] apb_prdata,
  output reg apb_pready,
  output reg apb_pslverr,

  output reg config_valid,
  output reg config_enable,
  output reg [7:0] config_channel_mask,
  output reg [1:0] config_sf,
  output reg [6:0] config_window,
  output reg [7:0] config_guard,
  output reg [7:0] config_threshold,
  output reg [5:0] config_power_shift,
  output reg [3:0] config_symbols,

  input [31:0] stat_elapsed,
  input [31:0] stat_busy,
  input [11:0] stat_spectrum,
  input [7:0] stat_latency,
  input [15:0] stat_blocks,
  input [15:0] stat_discards,
  input [15:0] stat_reports
);

  localparam [7:0] IDENTITY = CANDIDATES[7:0];

  localparam [9:0] ID = 10'h000;
  localparam [9:0] CONTROL = 10'h001;
  localparam [9:0] SPREAD = 10'h002;
  localparam [9:0] SYMBOLS = 10'h003;
  localparam [9:0] WINDOW = 10'h004;
  localparam [9:0] GUARD = 10'h005;
  localparam [9:0] THRESHOLD = 10'h006;
  localparam [9:0] POWER_SHIFT = 10'h007;
  localparam [9:0] STATUS = 10'h008;
  localparam [9:0] SNAPSHOT = 10'h009;
  localparam [9:0] STAT_ELAPSED = 10'h00a;
  localparam [9:0] STAT_BUSY = 10'h00b;
  localparam [9:0] STAT_SPECTRUM = 10'h00c;
  localparam [9:0] STAT_BLOCKS = 10'h00d;
  localparam [9:0] STAT_REPORTS = 10'h00e;

  // an access phase without a setup phase, as after presetn, starts the
  // transfer itself and completes one cycle later
  wire [9:0] word = apb_paddr[11:2];
  wire [1:0] byte_unused = apb_paddr[1:0];
  wire [15:0] data_unused = apb_pwdata[31:16];
  wire capture = apb_psel & (~apb_penable | ~apb_pready);
  wire complete = apb_psel & apb_penable & apb_pready;

  reg access_write;
  reg [9:0] access_word;
  reg [15:0] access_data;
  wire access_clk;

  acq_clock_gate u_access_gate (
    .clk(pclk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always @(posedge access_clk) begin
    access_write <= apb_pwrite;
    access_word <= word;
    access_data <= apb_pwdata[15:0];
  end

  // register file
  reg control_enable;
  reg [7:0] control_mask;
  reg [3:0] spread;
  reg [3:0] symbols;
  reg [6:0] window;
  reg [7:0] guard;
  reg [7:0] threshold;
  reg [5:0] power_shift;
  reg dirty;
  reg carrying;
  reg settings_request;
  reg snapshot_pending;
  reg snapshot_request;
  wire settings_acknowledged;
  wire snapshot_acknowledged;
  wire configured;

  reg [31:0] copy_elapsed;
  reg [31:0] copy_busy;
  reg [11:0] copy_spectrum;
  reg [7:0] copy_latency;
  reg [15:0] copy_blocks;
  reg [15:0] copy_discards;
  reg [15:0] copy_reports;

  wire commit = complete & access_write & ~apb_pslverr;
  wire [3:0] spread_written = access_data[3:0];
  wire [3:0] symbols_written = access_data[3:0];

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      control_enable <= 1'b0;
      control_mask <= 8'hff;
      spread <= 4'd9;
      symbols <= 4'd8;
      window <= 7'd16;
      guard <= 8'd2;
      threshold <= 8'd64;
      power_shift <= 6'd28;
    end else if (commit) begin
      case (access_word)
        CONTROL: begin
          control_enable <= access_data[0];
          control_mask <= access_data[15:8];
        end
        SPREAD: begin
          if (spread_written < 4'd7)
            spread <= 4'd7;
          else if (spread_written > 4'd9)
            spread <= 4'd9;
          else
            spread <= spread_written;
        end
        SYMBOLS: begin
          if (symbols_written < 4'd2)
            symbols <= 4'd2;
          else if (symbols_written > 4'd8)
            symbols <= 4'd8;
          else
            symbols <= symbols_written;
        end
        WINDOW: window <= access_data[6:0];
        GUARD: guard <= access_data[7:0];
        THRESHOLD: threshold <= access_data[7:0];
        POWER_SHIFT: power_shift <= access_data[5:0];
        default: begin
        end
      endcase
    end
  end

  // read data and error
  reg [31:0] read_value;
  reg read_error;
  reg write_error;

  always @* begin
    read_value = 32'd0;
    read_error = 1'b0;
    write_error = 1'b1;
    case (word)
      ID: read_value = {24'h434141, IDENTITY};
      CONTROL: begin
        read_value = {16'd0, control_mask, 7'd0, control_enable};
        write_error = 1'b0;
      end
      SPREAD: begin
        read_value = {28'd0, spread};
        write_error = 1'b0;
      end
      SYMBOLS: begin
        read_value = {28'd0, symbols};
        write_error = 1'b0;
      end
      WINDOW: begin
        read_value = {25'd0, window};
        write_error = 1'b0;
      end
      GUARD: begin
        read_value = {24'd0, guard};
        write_error = 1'b0;
      end
      THRESHOLD: begin
        read_value = {24'd0, threshold};
        write_error = 1'b0;
      end
      POWER_SHIFT: begin
        read_value = {26'd0, power_shift};
        write_error = 1'b0;
      end
      STATUS: read_value = {29'd0, configured, snapshot_pending, dirty | carrying};
      SNAPSHOT: write_error = 1'b0;
      STAT_ELAPSED: read_value = copy_elapsed;
      STAT_BUSY: read_value = copy_busy;
      STAT_SPECTRUM: read_value = {8'd0, copy_latency, 4'd0, copy_spectrum};
      STAT_BLOCKS: read_value = {copy_discards, copy_blocks};
      STAT_REPORTS: read_value = {16'd0, copy_reports};
      default: begin
        read_error = 1'b1;
      end
    endcase
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= capture;
      if (capture) begin
        apb_pslverr <= apb_pwrite ? write_error : read_error;
        apb_prdata <= (apb_pwrite | read_error) ? 32'd0 : read_value;
      end
    end
  end

  // settings crossing
  wire settings_idle = ~settings_request & ~settings_acknowledged;
  wire settings_send = settings_idle & (dirty | ~configured);
  wire settings_written = commit & (access_word >= CONTROL) & (access_word <= POWER_SHIFT);
  reg [1:0] spread_code;

  always @* begin
    case (spread)
      4'd7: spread_code = 2'd0;
      4'd8: spread_code = 2'd1;
      default: spread_code = 2'd2;
    endcase
  end

  wire [43:0] settings_set = {control_enable, control_mask, spread_code, symbols, window, guard, threshold, power_shift};
  reg [43:0] settings_hold;
  wire hold_clk;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      dirty <= 1'b1;
      carrying <= 1'b0;
      settings_request <= 1'b0;
    end else begin
      if (settings_written)
        dirty <= 1'b1;
      else if (settings_send)
        dirty <= 1'b0;
      if (settings_send)
        carrying <= dirty;
      else if (settings_request & settings_acknowledged)
        carrying <= 1'b0;
      if (settings_send)
        settings_request <= 1'b1;
      else if (settings_acknowledged)
        settings_request <= 1'b0;
    end
  end

  acq_clock_gate u_hold_gate (
    .clk(pclk),
    .enable(settings_send),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  // no reset, so that presetn never changes a set that the clk side may be capturing
  always @(posedge hold_clk) begin
    settings_hold <= settings_set;
  end

  wire settings_request_clk;
  reg settings_acknowledge;
  wire settings_capture = settings_request_clk & ~settings_acknowledge;
  wire config_clk;

  acq_sync u_settings_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(settings_request),
    .q(settings_request_clk)
  );

  acq_sync u_settings_acknowledge_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(settings_acknowledge),
    .q(settings_acknowledged)
  );

  acq_sync u_configured_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(config_valid),
    .q(configured)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_acknowledge <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      if (settings_capture) begin
        settings_acknowledge <= 1'b1;
        config_valid <= 1'b1;
      end else if (~settings_request_clk) begin
        settings_acknowledge <= 1'b0;
      end
    end
  end

  acq_clock_gate u_config_gate (
    .clk(clk),
    .enable(settings_capture),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_enable <= 1'b0;
      config_channel_mask <= 8'd0;
      config_sf <= 2'd0;
      config_symbols <= 4'd0;
      config_window <= 7'd0;
      config_guard <= 8'd0;
      config_threshold <= 8'd0;
      config_power_shift <= 6'd0;
    end else begin
      {config_enable, config_channel_mask, config_sf, config_symbols, config_window, config_guard, config_threshold, config_power_shift} <= settings_hold;
    end
  end

  // statistics crossing
  wire snapshot_written = commit & (access_word == SNAPSHOT);
  wire snapshot_idle = ~snapshot_request & ~snapshot_acknowledged;
  wire snapshot_done = snapshot_request & snapshot_acknowledged;
  reg [131:0] snapshot_hold;
  wire copy_clk;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snapshot_pending <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (snapshot_done)
        snapshot_pending <= 1'b0;
      else if (snapshot_written)
        snapshot_pending <= 1'b1;
      if (snapshot_idle & snapshot_pending)
        snapshot_request <= 1'b1;
      else if (snapshot_done)
        snapshot_request <= 1'b0;
    end
  end

  acq_clock_gate u_copy_gate (
    .clk(pclk),
    .enable(snapshot_done),
    .scan_en(scan_en),
    .gated_clk(copy_clk)
  );

  always @(posedge copy_clk or negedge presetn) begin
    if (!presetn) begin
      copy_elapsed <= 32'd0;
      copy_busy <= 32'd0;
      copy_spectrum <= 12'd0;
      copy_latency <= 8'd0;
      copy_blocks <= 16'd0;
      copy_discards <= 16'd0;
      copy_reports <= 16'd0;
    end else begin
      {copy_elapsed, copy_busy, copy_spectrum, copy_latency, copy_blocks, copy_discards, copy_reports} <= snapshot_hold;
    end
  end

  wire snapshot_request_clk;
  reg snapshot_acknowledge;
  wire snapshot_capture = snapshot_request_clk & ~snapshot_acknowledge;
  wire snapshot_clk;

  acq_sync u_snapshot_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(snapshot_request),
    .q(snapshot_request_clk)
  );

  acq_sync u_snapshot_acknowledge_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(snapshot_acknowledge),
    .q(snapshot_acknowledged)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      if (snapshot_capture)
        snapshot_acknowledge <= 1'b1;
      else if (~snapshot_request_clk)
        snapshot_acknowledge <= 1'b0;
    end
  end

  acq_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot_capture),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    snapshot_hold <= {stat_elapsed, stat_busy, stat_spectrum, stat_latency, stat_blocks, stat_discards, stat_reports};
  end

endmodule
