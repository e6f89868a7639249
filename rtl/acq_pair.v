module acq_pair #(
  parameter CANDIDATES = 8
) (
  input clk,
  input rst_n,
  input scan_en,

  input pass_start,
  input pass_down,
  input [1:0] pass_sf,
  input [2:0] pass_channel,
  input [6:0] pass_window,
  input [7:0] pass_guard,
  input [15:0] pass_symbol,
  input [4:0] pass_up_count,
  input [4:0] pass_down_count,

  input entry_valid,
  input entry_list,
  input [3:0] entry_index,
  input [8:0] entry_bin,
  input [15:0] entry_score,

  input [8:0] candidate_bin,
  input [15:0] candidate_score,
  input [CANDIDATES-1:0] insert_row,
  input [CANDIDATES-1:1] insert_new,
  input final_strobe,
  input [CANDIDATES-1:0] final_pass,
  input last_bin,

  output reg rpt_valid,
  input rpt_ready,
  output reg [2:0] rpt_chan,
  output reg [9:0] rpt_timing,
  output reg [9:0] rpt_doppler,
  output reg [16:0] rpt_score,
  output reg [15:0] rpt_symbol,

  output pair_busy,
  output reg [4:0] queue_free,
  output reg report_sent,
  output reg latency_valid,
  output reg [7:0] latency_cycles
);

  localparam K = CANDIDATES;
  localparam DEPTH = 16;
  localparam [4:0] LIMIT = CANDIDATES[4:0];

  integer r;
  integer i;
  genvar g;
  genvar h;

  // pass constants
  wire settings_clk;
  reg [8:0] bin_mask;
  reg [9:0] period;
  reg [7:0] window_twice;
  reg [9:0] window_low;
  reg [K-1:0] up_valid;
  reg [K-1:0] down_valid;
  reg shadow_enable;

  wire [7:0] window_cap = (8'd32 << pass_sf) - 8'd1;
  wire [6:0] window_used = ({1'b0, pass_window} < window_cap) ? pass_window : window_cap[6:0];
  wire [9:0] period_next = 10'd128 << pass_sf;

  acq_clock_gate u_settings_gate (
    .clk(clk),
    .enable(pass_start),
    .scan_en(scan_en),
    .gated_clk(settings_clk)
  );

  always @(posedge settings_clk) begin
    bin_mask <= period_next[8:0] - 9'd1;
    period <= period_next;
    window_twice <= {window_used, 1'b0};
    window_low <= period_next - {2'd0, window_used, 1'b0};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shadow_enable <= 1'b0;
    else if (pass_start)
      shadow_enable <= pass_down;
  end

  generate
    for (g = 0; g < K; g = g + 1) begin : entry_valid_flag
      localparam [4:0] ENTRY = g;

      always @(posedge settings_clk) begin
        up_valid[g] <= ENTRY < pass_up_count;
        down_valid[g] <= ENTRY < pass_down_count;
      end
    end
  endgenerate

  // up list and previous down list
  wire [9*K-1:0] up_bin;
  wire [16*K-1:0] up_score;
  wire [9*K-1:0] down_bin;

  generate
    for (g = 0; g < K; g = g + 1) begin : list
      localparam [3:0] ENTRY = g;
      reg [8:0] up_entry_bin;
      reg [15:0] up_entry_score;
      reg [8:0] down_entry_bin;
      wire up_clk;
      wire down_clk;

      assign up_bin[g*9 +: 9] = up_entry_bin;
      assign up_score[g*16 +: 16] = up_entry_score;
      assign down_bin[g*9 +: 9] = down_entry_bin;

      acq_clock_gate u_up_gate (
        .clk(clk),
        .enable(entry_valid & ~entry_list & (entry_index == ENTRY)),
        .scan_en(scan_en),
        .gated_clk(up_clk)
      );

      acq_clock_gate u_down_gate (
        .clk(clk),
        .enable(entry_valid & entry_list & (entry_index == ENTRY)),
        .scan_en(scan_en),
        .gated_clk(down_clk)
      );

      always @(posedge up_clk) begin
        up_entry_bin <= entry_bin;
        up_entry_score <= entry_score;
      end

      always @(posedge down_clk) begin
        down_entry_bin <= entry_bin;
      end
    end
  endgenerate

  // pair evaluators
  wire [K-1:0] near_previous;
  wire persistent = |near_previous;
  wire [K-1:0] in_window;
  wire [K*10-1:0] new_timing;
  wire [K*17-1:0] new_score;
  wire [K-1:0] new_mask = in_window & {K{persistent}};

  generate
    for (g = 0; g < K; g = g + 1) begin : evaluator
      wire [9:0] sum = {1'b0, up_bin[g*9 +: 9]} + {1'b0, candidate_bin};
      wire [9:0] difference = {1'b0, up_bin[g*9 +: 9]} - {1'b0, candidate_bin};
      wire [8:0] doppler_bins = sum[8:0] & bin_mask;
      wire [8:0] timing_bins = difference[8:0] & bin_mask;
      wire same_wrap = (|(sum & period)) == difference[9];
      wire positive_root = {1'b0, doppler_bins} <= {2'd0, window_twice};
      wire negative_root = {1'b0, doppler_bins} >= window_low;
      wire upper_half = positive_root ^ same_wrap;
      wire [8:0] distance = (candidate_bin - down_bin[g*9 +: 9]) & bin_mask;

      assign in_window[g] = up_valid[g] & (positive_root | negative_root);
      assign new_timing[g*10 +: 10] = {1'b0, timing_bins} | (period & {10{upper_half}});
      assign new_score[g*17 +: 17] = {1'b0, up_score[g*16 +: 16]} + {1'b0, candidate_score};
      assign near_previous[g] = down_valid[g] & ((distance == 9'd0) | (distance == 9'd1) | (distance == bin_mask));
    end
  endgenerate

  // scores and timings are formed at insertion and shift with the list, to
  // keep the adders out of the extraction loop
  wire [17*K*K-1:0] pair_score;
  wire [10*K*K-1:0] pair_timing;
  reg [K*K-1:0] mask;

  generate
    for (g = 0; g < K; g = g + 1) begin : shadow
      reg [17*K-1:0] row_score;
      reg [10*K-1:0] row_timing;
      wire shadow_clk;

      assign pair_score[g*17*K +: 17*K] = row_score;
      assign pair_timing[g*10*K +: 10*K] = row_timing;

      acq_clock_gate u_shadow_gate (
        .clk(clk),
        .enable(shadow_enable & insert_row[g]),
        .scan_en(scan_en),
        .gated_clk(shadow_clk)
      );

      if (g == 0) begin : head
        always @(posedge shadow_clk) begin
          row_score <= new_score;
          row_timing <= new_timing;
        end
      end else begin : body
        always @(posedge shadow_clk) begin
          row_score <= insert_new[g] ? new_score : pair_score[(g-1)*17*K +: 17*K];
          row_timing <= insert_new[g] ? new_timing : pair_timing[(g-1)*10*K +: 10*K];
        end
      end
    end
  endgenerate

  // extraction context
  wire context_clk;
  wire context_load = final_strobe & shadow_enable;
  reg [2:0] context_channel;
  reg [15:0] context_symbol;
  reg [1:0] context_sf;
  reg [9:0] context_mask;
  reg [10:0] context_period;
  reg [8:0] guard_twice;
  reg guard_all;

  acq_clock_gate u_context_gate (
    .clk(clk),
    .enable(context_load),
    .scan_en(scan_en),
    .gated_clk(context_clk)
  );

  always @(posedge context_clk) begin
    context_channel <= pass_channel;
    context_symbol <= pass_symbol;
    context_sf <= pass_sf;
    context_mask <= {bin_mask, 1'b1};
    context_period <= {period, 1'b0};
    guard_twice <= {pass_guard, 1'b0};
    guard_all <= {1'b0, pass_guard, 1'b0} >= period;
  end

  // the first remaining pair of a row is its strongest, because the up list
  // is in score order
  reg [K-1:0] head_valid;
  reg [16:0] head_score [0:K-1];
  reg [9:0] head_timing [0:K-1];
  reg [K-1:0] head_column [0:K-1];

  reg record_valid;
  reg [4:0] queue_count;
  wire room = (queue_count + {4'd0, record_valid}) < 5'd16;
  wire step = (|head_valid) & room;

  // winner, ties to the lower row
  wire [K*K-1:0] ahead;
  wire [K-1:0] winner;

  generate
    for (g = 0; g < K; g = g + 1) begin : contest
      for (h = 0; h < K; h = h + 1) begin : rival
        if (h > g) begin : compare
          assign ahead[g*K+h] = {head_valid[g], head_score[g]} >= {head_valid[h], head_score[h]};
        end else if (h < g) begin : reuse
          assign ahead[g*K+h] = ~ahead[h*K+g];
        end else begin : self
          assign ahead[g*K+h] = head_valid[g];
        end
      end
      assign winner[g] = &ahead[g*K +: K];
    end
  endgenerate

  // guard interval of every head
  wire [9:0] head_low [0:K-1];
  wire [9:0] head_high [0:K-1];
  wire [K-1:0] head_wrap;

  generate
    for (g = 0; g < K; g = g + 1) begin : interval
      wire [10:0] low = {1'b0, head_timing[g]} - {2'd0, guard_twice};
      wire [10:0] high = {1'b0, head_timing[g]} + {2'd0, guard_twice};
      assign head_low[g] = low[9:0] & context_mask;
      assign head_high[g] = high[9:0] & context_mask;
      assign head_wrap[g] = low[10] | (high >= context_period);
    end
  endgenerate

  reg [9:0] winner_low;
  reg [9:0] winner_high;
  reg winner_wrap;
  reg [9:0] winner_timing;
  reg [16:0] winner_score;
  reg [K-1:0] winner_column;

  always @* begin
    winner_low = 10'd0;
    winner_high = 10'd0;
    winner_wrap = 1'b0;
    winner_timing = 10'd0;
    winner_score = 17'd0;
    winner_column = {K{1'b0}};
    for (r = 0; r < K; r = r + 1) begin
      winner_low = winner_low | ({10{winner[r]}} & head_low[r]);
      winner_high = winner_high | ({10{winner[r]}} & head_high[r]);
      winner_wrap = winner_wrap | (winner[r] & head_wrap[r]);
      winner_timing = winner_timing | ({10{winner[r]}} & head_timing[r]);
      winner_score = winner_score | ({17{winner[r]}} & head_score[r]);
      winner_column = winner_column | ({K{winner[r]}} & head_column[r]);
    end
  end

  // guard clearing
  wire [K*K-1:0] conflict;

  generate
    for (g = 0; g < K * K; g = g + 1) begin : guard
      wire above = pair_timing[g*10 +: 10] >= winner_low;
      wire below = pair_timing[g*10 +: 10] <= winner_high;
      assign conflict[g] = guard_all | (winner_wrap ? (above | below) : (above & below));
    end
  endgenerate

  reg [K*K-1:0] remaining;
  reg [K*K-1:0] first;
  reg [K-1:0] next_valid;
  reg [16:0] next_score [0:K-1];
  reg [9:0] next_timing [0:K-1];
  reg seen;

  always @* begin
    for (r = 0; r < K; r = r + 1) begin
      for (i = 0; i < K; i = i + 1) begin
        if (context_load)
          remaining[r*K+i] = mask[r*K+i] & final_pass[r];
        else
          remaining[r*K+i] = mask[r*K+i] & ~conflict[r*K+i];
      end
    end
    for (r = 0; r < K; r = r + 1) begin
      seen = 1'b0;
      next_score[r] = 17'd0;
      next_timing[r] = 10'd0;
      for (i = 0; i < K; i = i + 1) begin
        first[r*K+i] = remaining[r*K+i] & ~seen;
        seen = seen | remaining[r*K+i];
        next_score[r] = next_score[r] | ({17{first[r*K+i]}} & pair_score[(r*K+i)*17 +: 17]);
        next_timing[r] = next_timing[r] | ({10{first[r*K+i]}} & pair_timing[(r*K+i)*10 +: 10]);
      end
      next_valid[r] = seen;
    end
  end

  wire heads_load = context_load | step;
  wire heads_clk;

  acq_clock_gate u_heads_gate (
    .clk(clk),
    .enable(heads_load),
    .scan_en(scan_en),
    .gated_clk(heads_clk)
  );

  always @(posedge heads_clk) begin
    for (r = 0; r < K; r = r + 1) begin
      head_score[r] <= next_score[r];
      head_timing[r] <= next_timing[r];
      head_column[r] <= first[r*K +: K];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= {K{1'b0}};
    end else if (heads_load) begin
      head_valid <= next_valid;
    end
  end

  // pair masks
  generate
    for (g = 0; g < K; g = g + 1) begin : mask_row
      wire [K-1:0] shifted;
      if (g == 0) begin : head
        assign shifted = new_mask;
      end else begin : body
        assign shifted = insert_new[g] ? new_mask : mask[(g-1)*K +: K];
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          mask[g*K +: K] <= {K{1'b0}};
        else if (shadow_enable & insert_row[g])
          mask[g*K +: K] <= shifted;
        else if (heads_load)
          mask[g*K +: K] <= remaining[g*K +: K];
      end
    end
  endgenerate

  // detection record
  reg [4:0] extracted;
  reg record_first;
  reg [9:0] record_timing;
  reg [16:0] record_score;
  reg [K-1:0] record_column;
  reg [8:0] record_up;
  wire record_clk;

  acq_clock_gate u_record_gate (
    .clk(clk),
    .enable(step),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always @(posedge record_clk) begin
    record_timing <= winner_timing;
    record_score <= winner_score;
    record_column <= winner_column;
  end

  always @* begin
    record_up = 9'd0;
    for (i = 0; i < K; i = i + 1) begin
      record_up = record_up | ({9{record_column[i]}} & up_bin[i*9 +: 9]);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_first <= 1'b0;
      extracted <= 5'd0;
    end else begin
      record_valid <= step;
      if (step)
        record_first <= (extracted < LIMIT) & ~last_bin;
      else if (last_bin)
        record_first <= 1'b0;
      if (context_load)
        extracted <= 5'd0;
      else if (step & (extracted < LIMIT))
        extracted <= extracted + 5'd1;
    end
  end

  // doppler from (2u - timing) mod 2N
  wire [9:0] doppler_raw = ({record_up, 1'b0} - record_timing) & context_mask;
  reg [9:0] record_doppler;

  always @* begin
    case (context_sf)
      2'd0: record_doppler = {{2{doppler_raw[7]}}, doppler_raw[7:0]};
      2'd1: record_doppler = {doppler_raw[8], doppler_raw[8:0]};
      default: record_doppler = doppler_raw;
    endcase
  end

  // report queue and port register
  localparam WIDTH = 56;
  wire [WIDTH*DEPTH-1:0] queue_data;
  wire [WIDTH-1:0] record_data = {context_channel, record_timing, record_doppler, record_score, context_symbol};
  reg [WIDTH-1:0] head_data;
  reg [DEPTH-1:0] queue_first;
  reg [3:0] write_pointer;
  reg [3:0] read_pointer;
  reg rpt_first;

  wire transfer = rpt_valid & rpt_ready;
  wire port_free = ~rpt_valid | transfer;
  wire queue_empty = (queue_count == 5'd0);
  wire from_queue = port_free & ~queue_empty;
  wire bypass = port_free & queue_empty & record_valid;
  wire push = record_valid & ~bypass;

  generate
    for (g = 0; g < DEPTH; g = g + 1) begin : slot
      localparam [3:0] SLOT = g;
      reg [WIDTH-1:0] data;
      wire slot_clk;
      wire slot_write = push & (write_pointer == SLOT);

      assign queue_data[g*WIDTH +: WIDTH] = data;

      acq_clock_gate u_slot_gate (
        .clk(clk),
        .enable(slot_write),
        .scan_en(scan_en),
        .gated_clk(slot_clk)
      );

      always @(posedge slot_clk) begin
        data <= record_data;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          queue_first[g] <= 1'b0;
        else if (slot_write)
          queue_first[g] <= record_first & ~last_bin;
        else if (last_bin)
          queue_first[g] <= 1'b0;
      end
    end
  endgenerate

  always @* begin
    head_data = {WIDTH{1'b0}};
    for (r = 0; r < DEPTH; r = r + 1) begin
      head_data = head_data | ({WIDTH{read_pointer == r[3:0]}} & queue_data[r*WIDTH +: WIDTH]);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      queue_count <= 5'd0;
      queue_free <= 5'd16;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (from_queue)
        read_pointer <= read_pointer + 4'd1;
      queue_count <= queue_count + {4'd0, push} - {4'd0, from_queue};
      queue_free <= 5'd16 - (queue_count + {4'd0, push} - {4'd0, from_queue});
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_first <= 1'b0;
      rpt_chan <= 3'd0;
      rpt_timing <= 10'd0;
      rpt_doppler <= 10'd0;
      rpt_score <= 17'd0;
      rpt_symbol <= 16'd0;
    end else begin
      if (from_queue) begin
        rpt_valid <= 1'b1;
        rpt_first <= queue_first[read_pointer] & ~last_bin;
        {rpt_chan, rpt_timing, rpt_doppler, rpt_score, rpt_symbol} <= head_data;
      end else if (bypass) begin
        rpt_valid <= 1'b1;
        rpt_first <= record_first & ~last_bin;
        {rpt_chan, rpt_timing, rpt_doppler, rpt_score, rpt_symbol} <= record_data;
      end else begin
        if (transfer)
          rpt_valid <= 1'b0;
        if (last_bin)
          rpt_first <= 1'b0;
      end
    end
  end

  // report latency
  reg [7:0] latency_count;
  reg latency_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_count <= 8'd0;
      latency_ready <= 1'b0;
      latency_valid <= 1'b0;
      latency_cycles <= 8'd0;
      report_sent <= 1'b0;
    end else begin
      if (last_bin) begin
        latency_count <= 8'd1;
        latency_ready <= rpt_ready;
      end else begin
        if (latency_count != 8'hff)
          latency_count <= latency_count + 8'd1;
        latency_ready <= latency_ready & rpt_ready;
      end
      report_sent <= transfer;
      latency_valid <= transfer & rpt_first & latency_ready;
      latency_cycles <= latency_count;
    end
  end

  assign pair_busy = (|head_valid) | record_valid;

endmodule
