// list entries loaded since the pass started
reg [K-1:0] up_loaded;
reg [K-1:0] down_loaded;

always @(posedge clk or negedge rst_n) begin
  if (!rst_n) begin
    up_loaded <= {K{1'b0}};
    down_loaded <= {K{1'b0}};
  end else if (pass_start) begin
    up_loaded <= {K{1'b0}};
    down_loaded <= {K{1'b0}};
  end else if (entry_valid & ~entry_list) begin
    up_loaded[entry_index] <= 1'b1;
  end else if (entry_valid) begin
    down_loaded[entry_index] <= 1'b1;
  end
end

// a candidate meets the evaluators only after every entry of both lists has arrived
always @* begin
  if (shadow_enable && (|insert_row)) begin
    assert ((up_valid & ~up_loaded) == {K{1'b0}});
    assert ((down_valid & ~down_loaded) == {K{1'b0}});
  end
end
