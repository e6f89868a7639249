module acq_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg first;
    reg second;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= 1'b1;
            second <= first;
        end
    end

    // bypass in test mode so that the tester drives every reset pin
    assign rst_out_n = test_mode ? rst_in_n : second;

endmodule
