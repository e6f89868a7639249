module acq_peak #(
  parameter CANDIDATES = 8
) (
  input clk,
  input rst_n,
  input scan_en,

  input pass_start,
  input pass_down,
  input [1:0] pass_sf,
  input [2:0] pass_channel,
  input [7:0] pass_threshold,
  input [4:0] pass_up_count,
  input [4:0] pass_down_count,

  input sum_valid,
  input [8:0] sum_index,
  input [15:0] sum_value,
  input sum_last,
  input floor_valid,
  input [24:0] floor_sum,

  input list_load_start,
  output reg list_load_done,
  output reg list_done,
  output reg [4:0] list_count,

  output entry_valid,
  output entry_list,
  output [3:0] entry_index,
  output [8:0] entry_bin,
  output [15:0] entry_score,

  output [8:0] candidate_bin,
  output [15:0] candidate_score,
  output [CANDIDATES-1:0] insert_row,
  output [CANDIDATES-1:1] insert_new,
  output final_strobe,
  output [CANDIDATES-1:0] final_pass,
  output last_bin
);

  localparam K = CANDIDATES;

  integer r;

  // stream and tail
  reg [1:0] fill;
  reg [1:0] tail;
  reg storing;
  reg loading;

  wire tail_first = (tail == 2'd1);
  wire tail_second = (tail == 2'd2);
  wire tail_final = (tail == 2'd3);
  wire arrival_valid = sum_valid | tail_first | tail_second;

  reg [15:0] first_value;
  reg [15:0] second_value;
  reg [15:0] previous_value;
  reg [15:0] older_value;
  reg [8:0] previous_bin;

  reg [15:0] arrival_value;
  reg [8:0] arrival_bin;

  always @* begin
    if (sum_valid) begin
      arrival_value = sum_value;
      arrival_bin = sum_index;
    end else if (tail_first) begin
      arrival_value = first_value;
      arrival_bin = 9'd0;
    end else begin
      arrival_value = second_value;
      arrival_bin = 9'd1;
    end
  end

  // bins 0 and 1 are fed again after the last bin, so that bins N-1 and 0
  // are tested last and in that order
  wire rising = previous_value > older_value;
  wire falling = previous_value >= arrival_value;
  wire candidate_valid = arrival_valid & (fill == 2'd2) & rising & falling;

  assign candidate_bin = previous_bin;
  assign candidate_score = previous_value;
  assign last_bin = sum_valid & sum_last & pass_down;
  assign final_strobe = tail_final;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'd0;
      tail <= 2'd0;
    end else if (pass_start) begin
      fill <= 2'd0;
      tail <= 2'd0;
    end else begin
      if (sum_valid & (sum_index == 9'd0))
        fill <= 2'd1;
      else if (arrival_valid & (fill != 2'd2))
        fill <= fill + 2'd1;
      if (sum_valid & sum_last)
        tail <= 2'd1;
      else if (tail != 2'd0)
        tail <= tail + 2'd1;
    end
  end

  wire stream_clk;
  wire first_clk;
  wire second_clk;

  acq_clock_gate u_stream_gate (
    .clk(clk),
    .enable(arrival_valid),
    .scan_en(scan_en),
    .gated_clk(stream_clk)
  );

  acq_clock_gate u_first_gate (
    .clk(clk),
    .enable(sum_valid & (sum_index == 9'd0)),
    .scan_en(scan_en),
    .gated_clk(first_clk)
  );

  acq_clock_gate u_second_gate (
    .clk(clk),
    .enable(sum_valid & (sum_index == 9'd1)),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  always @(posedge stream_clk) begin
    older_value <= previous_value;
    previous_value <= arrival_value;
    previous_bin <= arrival_bin;
  end

  always @(posedge first_clk) begin
    first_value <= sum_value;
  end

  always @(posedge second_clk) begin
    second_value <= sum_value;
  end

  // top-K list
  reg [K-1:0] list_valid;
  wire [9*K-1:0] list_bin;
  wire [16*K-1:0] list_score;
  wire [K-1:0] at_or_above;

  genvar g;
  generate
    for (g = 0; g < K; g = g + 1) begin : row
      reg [8:0] bin;
      reg [15:0] score;
      wire row_clk;

      assign list_bin[g*9 +: 9] = bin;
      assign list_score[g*16 +: 16] = score;
      assign at_or_above[g] = list_valid[g] & (score >= candidate_score);
      assign insert_row[g] = candidate_valid & ~at_or_above[g];

      acq_clock_gate u_row_gate (
        .clk(clk),
        .enable(insert_row[g]),
        .scan_en(scan_en),
        .gated_clk(row_clk)
      );

      if (g == 0) begin : head
        always @(posedge row_clk) begin
          bin <= candidate_bin;
          score <= candidate_score;
        end
      end else begin : body
        assign insert_new[g] = at_or_above[g-1];

        always @(posedge row_clk) begin
          bin <= insert_new[g] ? candidate_bin : list_bin[(g-1)*9 +: 9];
          score <= insert_new[g] ? candidate_score : list_score[(g-1)*16 +: 16];
        end
      end
    end
  endgenerate

  generate
    for (g = 0; g < K; g = g + 1) begin : row_valid
      wire shifted_valid;
      if (g == 0) begin : head
        assign shifted_valid = 1'b1;
      end else begin : body
        assign shifted_valid = insert_new[g] | list_valid[g-1];
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          list_valid[g] <= 1'b0;
        else if (pass_start)
          list_valid[g] <= 1'b0;
        else if (insert_row[g])
          list_valid[g] <= shifted_valid;
      end
    end
  endgenerate

  // s * 2^(SF+4) > T * F holds exactly when s > (T * F) >> (SF+4)
  wire floor_clk;
  wire threshold_clk;
  reg [24:0] floor_held;
  reg floor_pending;
  reg [15:0] threshold_level;
  reg threshold_high;
  wire [32:0] threshold_product = pass_threshold * floor_held;
  wire [32:0] threshold_shifted = threshold_product >> ({3'd0, pass_sf} + 5'd11);

  acq_clock_gate u_floor_gate (
    .clk(clk),
    .enable(floor_valid),
    .scan_en(scan_en),
    .gated_clk(floor_clk)
  );

  always @(posedge floor_clk) begin
    floor_held <= floor_sum;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      floor_pending <= 1'b0;
    else
      floor_pending <= floor_valid;
  end

  // the product takes its own cycle and is still ready before the final list
  acq_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(floor_pending),
    .scan_en(scan_en),
    .gated_clk(threshold_clk)
  );

  always @(posedge threshold_clk) begin
    threshold_level <= threshold_shifted[15:0];
    threshold_high <= |threshold_shifted[32:16];
  end

  generate
    for (g = 0; g < K; g = g + 1) begin : pass_test
      assign final_pass[g] = list_valid[g] & ~threshold_high & (list_score[g*16 +: 16] > threshold_level);
    end
  endgenerate

  // passing prefix length
  reg [4:0] pass_total;

  always @* begin
    pass_total = 5'd0;
    for (r = 0; r < K; r = r + 1) begin
      pass_total = pass_total + {4'd0, final_pass[r]};
    end
  end

  // list store and load
  reg [4:0] step;
  reg [4:0] step_limit;
  reg [4:0] second_limit;
  reg load_second;

  wire store_request = storing & (step != step_limit);
  wire load_request = loading & (step != step_limit);
  wire memory_request = store_request | load_request;
  wire load_switch = loading & ~load_second & (step == step_limit);

  reg memory_enable;
  reg memory_write;
  reg [7:0] memory_address;
  reg [31:0] memory_write_data;
  wire [31:0] memory_read_data;
  reg [31:0] read_word;
  wire [6:0] read_word_unused = read_word[31:25];
  reg access_valid;
  reg [4:0] access_tag;
  reg word_valid;
  reg [4:0] word_tag;

  wire [K-1:0] store_select;
  reg [8:0] store_bin;
  reg [15:0] store_score;

  generate
    for (g = 0; g < K; g = g + 1) begin : store_row
      localparam [3:0] ROW = g;
      assign store_select[g] = (step[3:0] == ROW);
    end
  endgenerate

  always @* begin
    store_bin = 9'd0;
    store_score = 16'd0;
    for (r = 0; r < K; r = r + 1) begin
      store_bin = store_bin | ({9{store_select[r]}} & list_bin[r*9 +: 9]);
      store_score = store_score | ({16{store_select[r]}} & list_score[r*16 +: 16]);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      storing <= 1'b0;
      loading <= 1'b0;
      load_second <= 1'b0;
      step <= 5'd0;
      step_limit <= 5'd0;
      second_limit <= 5'd0;
      list_done <= 1'b0;
      list_count <= 5'd0;
      list_load_done <= 1'b0;
    end else begin
      list_done <= storing & ~memory_request & ~memory_enable;
      list_load_done <= loading & load_second & ~memory_request & ~memory_enable & ~access_valid & ~word_valid;
      if (tail_final) begin
        storing <= 1'b1;
        step <= 5'd0;
        step_limit <= pass_total;
        list_count <= pass_total;
      end else if (list_load_start) begin
        loading <= 1'b1;
        load_second <= 1'b0;
        step <= 5'd0;
        step_limit <= pass_up_count;
        second_limit <= pass_down_count;
      end else if (memory_request) begin
        step <= step + 5'd1;
      end else if (load_switch) begin
        load_second <= 1'b1;
        step <= 5'd0;
        step_limit <= second_limit;
      end else if (storing & ~memory_enable) begin
        storing <= 1'b0;
      end else if (loading & load_second & ~memory_enable & ~access_valid & ~word_valid) begin
        loading <= 1'b0;
      end
    end
  end

  // candidate memory
  wire request_clk;
  wire access_clk;
  wire word_clk;

  acq_clock_gate u_request_gate (
    .clk(clk),
    .enable(memory_request),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always @(posedge request_clk) begin
    memory_write <= store_request;
    memory_address <= {pass_channel, store_request ? pass_down : load_second, step[3:0]};
    memory_write_data <= {7'd0, store_bin, store_score};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      access_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      memory_enable <= memory_request;
      access_valid <= memory_enable & ~memory_write;
      word_valid <= access_valid;
    end
  end

  acq_sram_1p_256x32 u_cand (
    .clk(clk),
    .scan_en(scan_en),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  acq_clock_gate u_access_gate (
    .clk(clk),
    .enable(memory_enable & ~memory_write),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always @(posedge access_clk) begin
    access_tag <= memory_address[4:0];
  end

  acq_clock_gate u_word_gate (
    .clk(clk),
    .enable(access_valid),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always @(posedge word_clk) begin
    read_word <= memory_read_data;
    word_tag <= access_tag;
  end

  assign entry_valid = word_valid;
  assign entry_list = word_tag[4];
  assign entry_index = word_tag[3:0];
  assign entry_bin = read_word[24:16];
  assign entry_score = read_word[15:0];

endmodule
