// a down-chirp readout never starts in the cycle of its list load
`ifdef APART_PROVED

// proved by task load_apart
always @* begin
  assume (!(readout_start && list_load_start));
end

`else

always @* begin
  assert (!(readout_start && list_load_start));
end

`endif
