// Statistics crossing: each snapshot that the pclk domain copies was loaded into the holding register after
// its own request rose. Every request gets a tag in the pclk domain, the holding register takes the tag of
// the request that the clk domain sees when it loads, and the tags must agree whenever the pclk domain is
// about to copy (snapshot_done). The tags are formal-only registers and drive nothing.

(* gclk *) wire formal_clock;
reg formal_started = 1'b0;

// functional mode, both domains in reset in the first step and never again
initial assume (!rst_n && !presetn);
always @* assume (!scan_en);
always @(posedge formal_clock) begin
  formal_started <= 1'b1;
  if (formal_started && $past(rst_n)) assume (rst_n);
  if (formal_started && $past(presetn)) assume (presetn);
end

// With CLOCK_RATIO, two or three clk edges lie between consecutive pclk edges, as at 115 MHz and 50 MHz.
// Without it the clocks are free.
reg clk_last = 1'b0;
reg pclk_last = 1'b0;
reg pclk_seen = 1'b0;
reg [2:0] clk_rises = 3'd0;
wire clk_rise = clk && !clk_last;
wire pclk_rise = pclk && !pclk_last;

always @(posedge formal_clock) begin
  clk_last <= clk;
  pclk_last <= pclk;
  if (pclk_rise) begin
    pclk_seen <= 1'b1;
    clk_rises <= 3'd0;
  end else if (clk_rise && clk_rises != 3'd7) begin
    clk_rises <= clk_rises + 3'd1;
  end
end

`ifdef CLOCK_RATIO
always @* begin
  if (pclk_seen && pclk_rise)
    assume (clk_rises >= 3'd2 && clk_rises <= 3'd3);
  if (clk_rises > 3'd3)
    assume (0);
end
`endif

reg [1:0] request_tag = 2'd0;
reg [1:0] hold_tag = 2'd0;

// the edge at which snapshot_request rises
always @(posedge pclk) begin
  if (presetn && snapshot_idle && snapshot_pending)
    request_tag <= request_tag + 2'd1;
end

// the edge at which snapshot_hold loads
always @(posedge clk) begin
  if (rst_n && snapshot_capture)
    hold_tag <= request_tag;
end

always @* begin
  if (rst_n && presetn && snapshot_done)
    assert (hold_tag == request_tag);
end

// a completed snapshot after an earlier one, which the proof must reach
reg snapshot_completed = 1'b0;
always @(posedge pclk) begin
  if (presetn && snapshot_done)
    snapshot_completed <= 1'b1;
end

always @* begin
  cover (rst_n && presetn && snapshot_done && snapshot_completed);
end
