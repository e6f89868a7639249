// inputs of the relation register of pairs 7 and 15
localparam OPEN_G = 7;
localparam OPEN_H = 15;
localparam OPEN_SLOT = (OPEN_G % K % GROUP) * K + OPEN_G / K;
localparam OPEN_SWEEP = OPEN_G % K / GROUP;

wire [30:0] open_inputs = {sweep_wrap[OPEN_SLOT], sweep_high[OPEN_SLOT], sweep_low[OPEN_SLOT], pair_timing[OPEN_H*10 +: 10]};
reg [30:0] open_previous;
reg open_moved;

always @(posedge clk) begin
  open_previous <= open_inputs;
end

// set by any change of the inputs after the sweep cycle that loads the register
always @(posedge clk or negedge rst_n) begin
  if (!rst_n)
    open_moved <= 1'b1;
  else if (sweep[OPEN_SWEEP])
    open_moved <= 1'b0;
  else if (open_inputs != open_previous)
    open_moved <= 1'b1;
end

// no list insert and no sweep from the last sweep cycle to the end of the extraction
wire extraction_quiet = !(shadow_enable && (|insert_row)) && !(|sweep_load);

`ifdef QUIET_PROVED

// proved by task relation_inputs on the same copy
always @* begin
  if (extracting || sweep[SWEEP-1])
    assume (extraction_quiet);
end

always @* begin
  if (extracting)
    assert (!open_moved && open_inputs == open_previous);
end

// the extraction step is the only reader of the relation table, and a gate held open would reload the
// register from the same inputs
always @* begin
  if (step)
    assert (!open_moved);
end

`else

always @* begin
  if (extracting || sweep[SWEEP-1])
    assert (extraction_quiet);
end

`endif
