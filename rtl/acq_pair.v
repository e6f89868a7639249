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

  // extraction context, loaded with the last bin so that it is ready when
  // the final list is
  wire context_clk;
  wire context_load = final_strobe & shadow_enable;
  reg [2:0] context_channel;
  reg [15:0] context_symbol;
  reg [1:0] context_sf;
  reg [9:0] context_mask;
  reg [8:0] guard_twice;
  reg guard_all;

  acq_clock_gate u_context_gate (
    .clk(clk),
    .enable(last_bin),
    .scan_en(scan_en),
    .gated_clk(context_clk)
  );

  always @(posedge context_clk) begin
    context_channel <= pass_channel;
    context_symbol <= pass_symbol;
    context_sf <= pass_sf;
    context_mask <= {bin_mask, 1'b1};
    guard_twice <= {pass_guard, 1'b0};
    guard_all <= {1'b0, pass_guard, 1'b0} >= period;
  end

  // The extraction loop holds only the pair masks. The order of the pairs
  // and their guard conflicts do not change once the list is final, so they
  // are tabulated first, which keeps every comparator out of the loop.

  // order of pairs in different rows, registered with the final list: the
  // lists are in score order, so a pair of a higher row comes first unless
  // its column is further right
  wire order_clk;

  acq_clock_gate u_order_gate (
    .clk(clk),
    .enable(context_load),
    .scan_en(scan_en),
    .gated_clk(order_clk)
  );

  wire [K*K*K*K-1:0] order_first;

  generate
    for (g = 0; g < K * K; g = g + 1) begin : order_row
      for (h = 0; h < K * K; h = h + 1) begin : order_column
        if ((g / K < h / K) && (g % K > h % K)) begin : compare
          reg first_pair;

          always @(posedge order_clk) begin
            first_pair <= pair_score[g*17 +: 17] >= pair_score[h*17 +: 17];
          end

          assign order_first[g*K*K+h] = first_pair;
        end else begin : fixed
          assign order_first[g*K*K+h] = 1'b1;
        end
      end
    end
  endgenerate

  // guard conflicts, tabulated a group of columns per cycle after the final
  // list: the guard intervals of the group's pairs are registered first, then
  // tested against every pair timing
  localparam GROUP = (K + 3) / 4;
  localparam SWEEP = (K + GROUP - 1) / GROUP;

  reg [SWEEP-1:0] sweep;
  wire [SWEEP-1:0] sweep_load = {sweep[SWEEP-2:0], context_load};
  wire sweep_clk;

  acq_clock_gate u_sweep_gate (
    .clk(clk),
    .enable(|sweep_load),
    .scan_en(scan_en),
    .gated_clk(sweep_clk)
  );

  reg [9:0] sweep_low [0:GROUP*K-1];
  reg [9:0] sweep_high [0:GROUP*K-1];
  reg [GROUP*K-1:0] sweep_wrap;

  generate
    for (g = 0; g < GROUP; g = g + 1) begin : sweep_slot
      for (h = 0; h < K; h = h + 1) begin : sweep_row
        reg [9:0] timing;
        integer step_index;
        wire [10:0] low = {1'b0, timing} - {2'd0, guard_twice};
        wire [10:0] high = {1'b0, timing} + {2'd0, guard_twice};

        always @* begin
          timing = 10'd0;
          for (step_index = 0; step_index < SWEEP; step_index = step_index + 1) begin
            if (step_index * GROUP + g < K)
              timing = timing | ({10{sweep_load[step_index]}} & pair_timing[(h*K+step_index*GROUP+g)*10 +: 10]);
          end
        end

        // a guard of N bins or more covers every timing
        always @(posedge sweep_clk) begin
          sweep_low[g*K+h] <= low[9:0] & context_mask & {10{~guard_all}};
          sweep_high[g*K+h] <= high[9:0] & context_mask;
          sweep_wrap[g*K+h] <= guard_all | low[10] | (|(high & ~{1'b0, context_mask}));
        end
      end
    end
  endgenerate

  // conflict table, one bit for each unordered pair of pairs, written in the
  // cycle that holds the guard of the pair with the lower column
  wire [K*K*K*K-1:0] related;

  generate
    for (g = 0; g < K * K; g = g + 1) begin : relation_row
      for (h = 0; h < K * K; h = h + 1) begin : relation_column
        localparam ROW_G = g / K;
        localparam COLUMN_G = g % K;
        localparam ROW_H = h / K;
        localparam COLUMN_H = h % K;

        if (g == h) begin : same
          assign related[g*K*K+h] = 1'b1;
        end else if ((COLUMN_G < COLUMN_H) || ((COLUMN_G == COLUMN_H) && (ROW_G < ROW_H))) begin : test
          localparam SLOT = (COLUMN_G % GROUP) * K + ROW_G;
          wire relation_clk;
          wire above = pair_timing[h*10 +: 10] >= sweep_low[SLOT];
          wire below = pair_timing[h*10 +: 10] <= sweep_high[SLOT];
          reg conflict_pair;

          acq_clock_gate u_relation_gate (
            .clk(clk),
            .enable(sweep[COLUMN_G / GROUP]),
            .scan_en(scan_en),
            .gated_clk(relation_clk)
          );

          always @(posedge relation_clk) begin
            conflict_pair <= sweep_wrap[SLOT] ? (above | below) : (above & below);
          end

          assign related[g*K*K+h] = conflict_pair;
        end else begin : mirror
          assign related[g*K*K+h] = related[h*K*K+g];
        end
      end
    end
  endgenerate

  // extraction state
  reg extracting;
  reg pick_valid;
  reg record_valid;
  reg [4:0] queue_count;
  wire room = (queue_count + {4'd0, pick_valid} + {4'd0, record_valid}) < 5'd16;

  // the first remaining pair of a row is its strongest
  reg [K*K-1:0] first;
  reg [K-1:0] row_valid;
  reg seen;

  always @* begin
    for (r = 0; r < K; r = r + 1) begin
      seen = 1'b0;
      for (i = 0; i < K; i = i + 1) begin
        first[r*K+i] = mask[r*K+i] & ~seen;
        seen = seen | mask[r*K+i];
      end
      row_valid[r] = seen;
    end
  end

  wire step = extracting & (|row_valid) & room;

  // winner, ties to the lower row
  wire [K*K-1:0] ahead;
  wire [K-1:0] winner;

  generate
    for (g = 0; g < K; g = g + 1) begin : contest
      for (h = 0; h < K; h = h + 1) begin : rival
        if (h > g) begin : compare
          reg leads;
          integer upper;
          integer lower;

          always @* begin
            leads = 1'b0;
            for (upper = 0; upper < K; upper = upper + 1) begin
              for (lower = 0; lower < K; lower = lower + 1) begin
                leads = leads | (first[g*K+upper] & first[h*K+lower] & order_first[(g*K+upper)*K*K+h*K+lower]);
              end
            end
          end

          assign ahead[g*K+h] = row_valid[g] & (~row_valid[h] | leads);
        end else if (h < g) begin : reuse
          assign ahead[g*K+h] = ~ahead[h*K+g];
        end else begin : self
          assign ahead[g*K+h] = row_valid[g];
        end
      end
      assign winner[g] = &ahead[g*K +: K];
    end
  endgenerate

  // the reported pair, and every remaining pair within its guard
  reg [K*K-1:0] winner_pair;
  reg [K*K-1:0] conflict;

  always @* begin
    for (r = 0; r < K; r = r + 1) begin
      winner_pair[r*K +: K] = {K{winner[r]}} & first[r*K +: K];
    end
    conflict = {K*K{1'b0}};
    for (r = 0; r < K * K; r = r + 1) begin
      conflict = conflict | ({K*K{winner_pair[r]}} & related[r*K*K +: K*K]);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep <= {SWEEP{1'b0}};
      extracting <= 1'b0;
    end else begin
      sweep <= sweep_load;
      if (sweep[SWEEP-1])
        extracting <= 1'b1;
      else if (~|row_valid)
        extracting <= 1'b0;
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
        else if (context_load)
          mask[g*K +: K] <= mask[g*K +: K] & {K{final_pass[g]}};
        else if (step)
          mask[g*K +: K] <= mask[g*K +: K] & ~conflict[g*K +: K];
      end
    end
  endgenerate

  // detection record: the pair is picked in the extraction step, and its
  // fields are read from the pair rows in the next cycle, which keeps the
  // table lookup apart from the doppler subtraction
  reg [4:0] extracted;
  reg pick_first;
  reg record_first;
  reg [K*K-1:0] pick_pair;
  reg [9:0] pick_timing;
  reg [16:0] pick_score;
  reg [8:0] pick_up;
  reg [9:0] record_timing;
  reg [16:0] record_score;
  reg [8:0] record_up;
  wire pick_clk;
  wire fields_clk;

  acq_clock_gate u_pick_gate (
    .clk(clk),
    .enable(step),
    .scan_en(scan_en),
    .gated_clk(pick_clk)
  );

  always @(posedge pick_clk) begin
    pick_pair <= winner_pair;
  end

  always @* begin
    pick_timing = 10'd0;
    pick_score = 17'd0;
    pick_up = 9'd0;
    for (r = 0; r < K * K; r = r + 1) begin
      pick_timing = pick_timing | ({10{pick_pair[r]}} & pair_timing[r*10 +: 10]);
      pick_score = pick_score | ({17{pick_pair[r]}} & pair_score[r*17 +: 17]);
      pick_up = pick_up | ({9{pick_pair[r]}} & up_bin[(r%K)*9 +: 9]);
    end
  end

  acq_clock_gate u_fields_gate (
    .clk(clk),
    .enable(pick_valid),
    .scan_en(scan_en),
    .gated_clk(fields_clk)
  );

  always @(posedge fields_clk) begin
    record_timing <= pick_timing;
    record_score <= pick_score;
    record_up <= pick_up;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_first <= 1'b0;
      record_valid <= 1'b0;
      record_first <= 1'b0;
      extracted <= 5'd0;
    end else begin
      pick_valid <= step;
      record_valid <= pick_valid;
      if (step)
        pick_first <= (extracted < LIMIT) & ~last_bin;
      else if (last_bin)
        pick_first <= 1'b0;
      if (pick_valid)
        record_first <= pick_first & ~last_bin;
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

  // Everything that the port register loads is chosen without rpt_ready,
  // which comes late from the pin and only enables the load.
  wire queue_empty = (queue_count == 5'd0);
  wire waiting = ~queue_empty | record_valid;
  wire [WIDTH-1:0] next_data = queue_empty ? record_data : head_data;
  wire next_first = (queue_empty ? record_first : queue_first[read_pointer]) & ~last_bin;
  wire transfer = rpt_valid & rpt_ready;
  wire port_free = ~rpt_valid | rpt_ready;
  wire load = port_free & waiting;
  wire from_queue = load & ~queue_empty;
  wire push = record_valid & ~(port_free & queue_empty);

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

  // The report fields load through a clock gate, so that the late load
  // enable drives one gate pin instead of a mux in front of every field bit.
  wire port_clk;

  acq_clock_gate u_port_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_chan <= 3'd0;
      rpt_timing <= 10'd0;
      rpt_doppler <= 10'd0;
      rpt_score <= 17'd0;
      rpt_symbol <= 16'd0;
    end else begin
      {rpt_chan, rpt_timing, rpt_doppler, rpt_score, rpt_symbol} <= next_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_first <= 1'b0;
    end else if (load) begin
      rpt_valid <= 1'b1;
      rpt_first <= next_first;
    end else begin
      if (transfer)
        rpt_valid <= 1'b0;
      if (last_bin)
        rpt_first <= 1'b0;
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

  assign pair_busy = ((|sweep) | extracting) & (|row_valid) | pick_valid | record_valid;

endmodule
