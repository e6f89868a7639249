// functional mode, starting in reset
always @* begin
  assume (!scan_en && !test_mode);
end

initial begin
  assume (!rst_n);
end
