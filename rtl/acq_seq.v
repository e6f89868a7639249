module acq_seq #(
  parameter CANDIDATES = 8
) (
  input clk,
  input rst_n,
  input scan_en,

  input [6:0] config_window,
  input [7:0] config_guard,
  input [7:0] config_threshold,
  input [5:0] config_power_shift,
  input [3:0] config_symbols,

  input block_ready,
  input [2:0] block_channel,
  input [1:0] block_sf,
  output reg block_take,
  output reg block_release,
  input block_accepted,
  input block_discarded,

  output reg pass_start,
  output reg pass_down,
  output reg [1:0] pass_sf,
  output reg [2:0] pass_channel,
  output reg pass_first,
  output reg [6:0] pass_window,
  output reg [7:0] pass_guard,
  output reg [7:0] pass_threshold,
  output reg [5:0] pass_power_shift,
  output reg [15:0] pass_symbol,
  output reg [4:0] pass_up_count,
  output reg [4:0] pass_down_count,

  output reg dechirp_start,
  input dechirp_done,
  output reg transform_start,
  input transform_done,
  output reg readout_start,
  input combine_done,

  output reg list_load_start,
  input list_load_done,
  input list_done,
  input [4:0] list_count,
  input pair_busy,
  input [4:0] queue_free,
  input report_sent,
  input latency_valid,
  input [7:0] latency_cycles,

  output reg [31:0] stat_elapsed,
  output reg [31:0] stat_busy,
  output reg [11:0] stat_spectrum,
  output reg [7:0] stat_latency,
  output reg [15:0] stat_blocks,
  output reg [15:0] stat_discards,
  output reg [15:0] stat_reports
);

  localparam [4:0] ROOM = CANDIDATES[4:0];

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] OPEN = 3'd1;
  localparam [2:0] DECHIRP = 3'd2;
  localparam [2:0] TRANSFORM = 3'd3;
  localparam [2:0] WAIT = 3'd4;
  localparam [2:0] READOUT = 3'd5;

  integer c;

  reg [2:0] state;
  reg transform_seen;
  reg load_issued;
  reg load_seen;
  reg combine_seen;
  reg list_seen;
  reg [4:0] up_count;

  // per-channel state
  reg [3:0] symbol_count [0:7];
  reg [1:0] sums_sf [0:7];
  reg [4:0] down_count [0:7];
  reg [15:0] block_number [0:7];

  wire [3:0] taken_count = symbol_count[block_channel];
  wire sf_changed = sums_sf[block_channel] != block_sf;
  wire take_first = (taken_count == 4'd0) | (taken_count >= config_symbols) | sf_changed;
  wire take = (state == IDLE) & block_ready;

  // a down spectrum reads out only when its first K reports fit in the queue
  wire down_room = ~pair_busy & (queue_free >= ROOM);
  wire readout_go = pass_down ? (load_seen & down_room) : 1'b1;
  wire pass_end = (state == READOUT) & (combine_seen | combine_done) & (list_seen | list_done);

  // block settings
  wire settings_clk;

  acq_clock_gate u_settings_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(settings_clk)
  );

  always @(posedge settings_clk) begin
    pass_sf <= block_sf;
    pass_channel <= block_channel;
    pass_first <= take_first;
    pass_window <= config_window;
    pass_guard <= config_guard;
    pass_threshold <= config_threshold;
    pass_power_shift <= config_power_shift;
    pass_symbol <= block_number[block_channel];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_down <= 1'b0;
      pass_start <= 1'b0;
      block_take <= 1'b0;
      block_release <= 1'b0;
      dechirp_start <= 1'b0;
      transform_start <= 1'b0;
      readout_start <= 1'b0;
      list_load_start <= 1'b0;
      transform_seen <= 1'b0;
      load_issued <= 1'b0;
      load_seen <= 1'b0;
      combine_seen <= 1'b0;
      list_seen <= 1'b0;
      up_count <= 5'd0;
      pass_up_count <= 5'd0;
      pass_down_count <= 5'd0;
      for (c = 0; c < 8; c = c + 1) begin
        symbol_count[c] <= 4'd0;
        sums_sf[c] <= 2'd0;
        down_count[c] <= 5'd0;
        block_number[c] <= 16'd0;
      end
    end else begin
      pass_start <= 1'b0;
      block_take <= 1'b0;
      block_release <= 1'b0;
      dechirp_start <= 1'b0;
      transform_start <= 1'b0;
      readout_start <= 1'b0;
      list_load_start <= 1'b0;

      case (state)
        IDLE: begin
          if (block_ready) begin
            block_take <= 1'b1;
            pass_start <= 1'b1;
            pass_down <= 1'b0;
            pass_up_count <= up_count;
            pass_down_count <= sf_changed ? 5'd0 : down_count[block_channel];
            symbol_count[block_channel] <= take_first ? 4'd1 : taken_count + 4'd1;
            sums_sf[block_channel] <= block_sf;
            block_number[block_channel] <= block_number[block_channel] + 16'd1;
            if (sf_changed)
              down_count[block_channel] <= 5'd0;
            state <= OPEN;
          end
        end

        OPEN: begin
          dechirp_start <= 1'b1;
          transform_seen <= 1'b0;
          load_issued <= 1'b0;
          load_seen <= 1'b0;
          combine_seen <= 1'b0;
          list_seen <= 1'b0;
          state <= DECHIRP;
        end

        DECHIRP: begin
          if (dechirp_done) begin
            block_release <= pass_down;
            transform_start <= 1'b1;
            state <= TRANSFORM;
          end
        end

        TRANSFORM: begin
          if (transform_done)
            transform_seen <= 1'b1;
          // the previous extraction still reads the up list, so the load waits for it
          if (pass_down & ~load_issued & ~pair_busy) begin
            list_load_start <= 1'b1;
            load_issued <= 1'b1;
          end
          if (list_load_done)
            load_seen <= 1'b1;
          if (transform_seen | transform_done)
            state <= WAIT;
        end

        WAIT: begin
          if (pass_down & ~load_issued & ~pair_busy) begin
            list_load_start <= 1'b1;
            load_issued <= 1'b1;
          end
          if (list_load_done)
            load_seen <= 1'b1;
          if (readout_go) begin
            readout_start <= 1'b1;
            state <= READOUT;
          end
        end

        READOUT: begin
          if (combine_done)
            combine_seen <= 1'b1;
          if (list_done)
            list_seen <= 1'b1;
          if (pass_end) begin
            if (pass_down) begin
              down_count[pass_channel] <= list_count;
              state <= IDLE;
            end else begin
              up_count <= list_count;
              pass_up_count <= list_count;
              pass_down <= 1'b1;
              pass_start <= 1'b1;
              state <= OPEN;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // statistics
  reg [11:0] spectrum_count;
  wire spectrum_end = list_done & (state == READOUT);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_count <= 12'd0;
      stat_elapsed <= 32'd0;
      stat_busy <= 32'd0;
      stat_spectrum <= 12'd0;
      stat_latency <= 8'd0;
      stat_blocks <= 16'd0;
      stat_discards <= 16'd0;
      stat_reports <= 16'd0;
    end else begin
      stat_elapsed <= stat_elapsed + 32'd1;
      if (state != IDLE)
        stat_busy <= stat_busy + 32'd1;
      if (dechirp_start)
        spectrum_count <= 12'd2;
      else if (spectrum_count != 12'hfff)
        spectrum_count <= spectrum_count + 12'd1;
      if (spectrum_end & (spectrum_count > stat_spectrum))
        stat_spectrum <= spectrum_count;
      if (latency_valid & (latency_cycles > stat_latency))
        stat_latency <= latency_cycles;
      if (block_accepted)
        stat_blocks <= stat_blocks + 16'd1;
      if (block_discarded)
        stat_discards <= stat_discards + 16'd1;
      if (report_sent)
        stat_reports <= stat_reports + 16'd1;
    end
  end

endmodule
