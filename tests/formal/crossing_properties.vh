(* gclk *) wire formal_clock;
reg formal_started = 1'b0;

// functional mode, both domains in reset in the first step
initial assume (!rst_n && !presetn);
always @* assume (!scan_en);

// clock edges
reg clk_last = 1'b0;
reg pclk_last = 1'b0;
wire clk_rise = clk && !clk_last;
wire pclk_rise = pclk && !pclk_last;

// Either reset may fall in any step and may rise once RESET_EDGES rising edges of its own clock have passed
// in reset, counted at the register file. Six is what the block gives there, the four edges of the minimum
// reset at the port and the two with which acq_reset_sync releases it. The default of four allows more.
`ifndef RESET_EDGES
`define RESET_EDGES 4
`endif

reg rst_n_last = 1'b0;
reg presetn_last = 1'b0;
reg [2:0] clk_reset_edges = 3'd0;
reg [2:0] pclk_reset_edges = 3'd0;

always @(posedge formal_clock) begin
  formal_started <= 1'b1;
  clk_last <= clk;
  pclk_last <= pclk;
  rst_n_last <= rst_n;
  presetn_last <= presetn;
  if (rst_n)
    clk_reset_edges <= 3'd0;
  else if (clk_rise && clk_reset_edges != `RESET_EDGES)
    clk_reset_edges <= clk_reset_edges + 3'd1;
  if (presetn)
    pclk_reset_edges <= 3'd0;
  else if (pclk_rise && pclk_reset_edges != `RESET_EDGES)
    pclk_reset_edges <= pclk_reset_edges + 3'd1;
end

always @* begin
  if (rst_n && !rst_n_last)
    assume (clk_reset_edges == `RESET_EDGES);
  if (presetn && !presetn_last)
    assume (pclk_reset_edges == `RESET_EDGES);
end

// resets held after the first
`ifdef RST_N_ONCE
always @* if (rst_n_last) assume (rst_n);
`endif
`ifdef PRESETN_ONCE
always @* if (presetn_last) assume (presetn);
`endif

// With CLOCK_RATIO, two or three clk edges lie strictly between consecutive pclk edges. Edges that meet the
// pclk edges are not counted, so a pclk period can hold up to five. Without a clock option the clocks are free.
reg pclk_seen = 1'b0;
reg [2:0] clk_rises = 3'd0;

always @(posedge formal_clock) begin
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

// With CLOCK_PERIODS, clk has a period of 20 units and pclk one of 46, which is 115 MHz against 50 MHz, at
// free phases. Periods of 10 and 23 would give the ratio, and the finer grid adds the phases between whole
// units of that one, where no clk edge meets a pclk edge. Each phase counts the units since its clock last
// rose.
// Between edges only the resets can change, and any run of such units acts as one, so a step moves the phases
// to the unit just before the next edge and the step after onto the edge.
`ifdef CLOCK_PERIODS
reg [4:0] clk_phase;
reg [5:0] pclk_phase;
wire [5:0] clk_distance = 6'd20 - {1'b0, clk_phase};
wire [5:0] pclk_distance = 6'd46 - pclk_phase;
wire [5:0] edge_distance = (clk_distance < pclk_distance) ? clk_distance : pclk_distance;
wire [5:0] advance = (edge_distance > 6'd1) ? edge_distance - 6'd1 : 6'd1;
wire [5:0] clk_next = {1'b0, clk_phase} + advance;
wire [5:0] pclk_next = pclk_phase + advance;

always @(posedge formal_clock) begin
  clk_phase <= (clk_next == 6'd20) ? 5'd0 : clk_next[4:0];
  pclk_phase <= (pclk_next == 6'd46) ? 6'd0 : pclk_next;
end

always @* begin
  assume (clk_phase <= 5'd19 && pclk_phase <= 6'd45);
  assume (clk == (clk_phase < 5'd10));
  assume (pclk == (pclk_phase < 6'd23));
end
`endif

// settings held while the clk side can capture them
wire settings_requested = u_settings_request_sync_first || settings_request_clk || settings_capture;

// The pclk side copies at an edge with snapshot_done and presetn high. An acknowledge in the first stage can
// still end in a copy, because the request may rise at the edge that moves it on, but one left in the second
// stage after the request fell cannot.
wire snapshot_acknowledge_held = u_snapshot_acknowledge_sync_first || snapshot_done;

always @(posedge formal_clock) begin
  if (formal_started) begin
`ifdef SETTINGS_STABLE
    if (settings_requested || $past(settings_requested))
      settings_stable: assert (settings_hold == $past(settings_hold));
`endif
`ifdef SNAPSHOT_STABLE
    if (snapshot_acknowledge_held || $past(snapshot_acknowledge_held))
      snapshot_stable: assert (snapshot_hold == $past(snapshot_hold));
`endif
  end
end

// a presetn in mid-transfer on either crossing, which the cover task must reach
reg settings_reset = 1'b0;
reg snapshot_reset = 1'b0;

always @(posedge formal_clock) begin
  if (!presetn && (u_settings_request_sync_first || settings_request_clk))
    settings_reset <= 1'b1;
  if (!presetn && (u_snapshot_request_sync_first || snapshot_request_clk || snapshot_acknowledge))
    snapshot_reset <= 1'b1;
end

always @* begin
  settings_after_reset: cover (settings_reset && presetn && settings_capture);
  snapshot_after_reset: cover (snapshot_reset && presetn && snapshot_done);
end
