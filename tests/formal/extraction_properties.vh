// age of the extraction context
localparam [5:0] AGE_FULL = 6'd63;
localparam LATE = K * K + SWEEP;

wire list_insert = shadow_enable && (|insert_row);
reg [5:0] age;
reg loaded;
reg settled;
reg busy_before;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    age <= AGE_FULL;
    loaded <= 1'b0;
    settled <= 1'b0;
    busy_before <= 1'b0;
  end else begin
    busy_before <= pair_busy;
    if (context_load) begin
      age <= 6'd0;
      loaded <= 1'b1;
    end else if (age != AGE_FULL) begin
      age <= age + 6'd1;
    end
    settled <= (settled || context_load) && !list_insert;
  end
end

// A step that finds no winner leaves the masks and the order as they are, so that the extraction never
// ends. Any other step removes its winner. An extraction that ends late has therefore filled the queue.
wire late_fall = settled && (age >= LATE + 3) && busy_before && !pair_busy;

`ifdef EXTRACTION_PROVED

// proved by task extraction_end
always @* begin
  if (pair_busy)
    assume (loaded);
  if (late_fall)
    assume (queue_free < LIMIT);
end

`else

initial begin
  assume (!rst_n);
end

// pairs left, and reports held or in flight
integer pair_index;
reg [5:0] remaining;
wire [5:0] held = queue_count + {4'd0, pick_valid} + {4'd0, record_valid};
wire running = extracting && (|row_valid);

always @* begin
  remaining = 6'd0;
  for (pair_index = 0; pair_index < K * K; pair_index = pair_index + 1)
    remaining = remaining + {5'd0, mask[pair_index]};
end

// queue bounds and sweep timing
always @* begin
  assert (held <= DEPTH);
  assert (queue_free == DEPTH - queue_count);
  if ((|sweep) || extracting || pick_valid || record_valid)
    assert (loaded);
  for (pair_index = 0; pair_index < SWEEP; pair_index = pair_index + 1)
    if (sweep[pair_index])
      assert (age <= pair_index);
end

// steps without a stall each remove a pair
always @* begin
  if (running && (|winner) && settled && (held < DEPTH - 1))
    assert (remaining + age <= LATE);
  if (settled && (age >= LATE + 1) && pick_valid && !running)
    assert (held >= DEPTH - 1);
  if (settled && (age >= LATE + 2) && record_valid && !pick_valid && !running)
    assert (held >= DEPTH - 2);
  if (pair_busy)
    assert (loaded);
  if (late_fall)
    assert (queue_free < LIMIT);
end

`endif
