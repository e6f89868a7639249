// the last bin of a down-chirp readout never meets a pick in flight
always @* begin
  assert (!(last_bin && pick_valid));
end
