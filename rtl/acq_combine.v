module acq_combine (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    // the stream carries its own start, index and last flag
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        pass_start,
    input  wire [1:0]  pass_sf,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        pass_down,
    input  wire [2:0]  pass_channel,
    input  wire        pass_first,
    input  wire [5:0]  pass_power_shift,
    input  wire        bin_valid,
    input  wire [8:0]  bin_index,
    input  wire [15:0] bin_re,
    input  wire [15:0] bin_im,
    input  wire        bin_last,
    input  wire [4:0]  block_exponent,
    output reg         sum_valid,
    output reg  [8:0]  sum_index,
    output reg  [15:0] sum_value,
    output reg         sum_last,
    output reg         floor_valid,
    output reg  [24:0] floor_sum,
    output reg         combine_done
);

    // right shift of the power, P - 2E, with 16 added so that it is
    // non-negative unless every nonzero power saturates
    reg [7:0] scale_shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scale_shift <= 8'd0;
        end else if (bin_valid && bin_index == 9'd0) begin
            scale_shift <= {2'b00, pass_power_shift} + 8'd16 - {2'b00, block_exponent, 1'b0};
        end
    end

    // pipeline control, one bin per cycle with no gap
    reg       step1_valid;
    reg       step1_last;
    reg [8:0] step1_index;
    reg       step2_valid;
    reg       step2_last;
    reg [8:0] step2_index;
    reg       step3_valid;
    reg       step3_last;
    reg [8:0] step3_index;
    reg       step4_valid;
    reg       step4_last;
    reg [8:0] step4_index;
    reg [3:0] access_enable;
    reg [3:0] access_write;
    reg       done_pending;

    wire [3:0] macro_select = 4'd1 << pass_channel[2:1];
    wire       read_now = bin_valid & (bin_index[1:0] == 2'd0) & ~pass_first;
    wire       write_now = step4_valid & (step4_index[1:0] == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step1_valid <= 1'b0;
            step1_last <= 1'b0;
            step1_index <= 9'd0;
            step2_valid <= 1'b0;
            step2_last <= 1'b0;
            step2_index <= 9'd0;
            step3_valid <= 1'b0;
            step3_last <= 1'b0;
            step3_index <= 9'd0;
            step4_valid <= 1'b0;
            step4_last <= 1'b0;
            step4_index <= 9'd0;
            sum_valid <= 1'b0;
            sum_last <= 1'b0;
            sum_index <= 9'd0;
            floor_valid <= 1'b0;
            access_enable <= 4'd0;
            access_write <= 4'd0;
            done_pending <= 1'b0;
            combine_done <= 1'b0;
        end else begin
            step1_valid <= bin_valid;
            step1_last <= bin_valid & bin_last;
            step1_index <= bin_index;
            step2_valid <= step1_valid;
            step2_last <= step1_last;
            step2_index <= step1_index;
            step3_valid <= step2_valid;
            step3_last <= step2_last;
            step3_index <= step2_index;
            step4_valid <= step3_valid;
            step4_last <= step3_last;
            step4_index <= step3_index;
            sum_valid <= step4_valid;
            sum_last <= step4_last;
            sum_index <= step4_index;
            floor_valid <= sum_last;
            access_enable <= {4{read_now | write_now}} & macro_select;
            access_write <= {4{write_now}} & macro_select;
            done_pending <= write_now & step4_last;
            combine_done <= done_pending;
        end
    end

    // datapath clock
    wire datapath_clk;
    wire datapath_enable = bin_valid | step1_valid | step2_valid | step3_valid | step4_valid | sum_valid;

    acq_clock_gate u_clock_gate (
        .clk(clk),
        .enable(datapath_enable),
        .scan_en(scan_en),
        .gated_clk(datapath_clk)
    );

    // step 1: partial squares and accumulator address
    wire signed [15:0] real_part = bin_re;
    wire signed [15:0] imag_part = bin_im;
    wire signed [7:0]  real_high = bin_re[15:8];
    wire signed [8:0]  real_low = {1'b0, bin_re[7:0]};
    wire signed [7:0]  imag_high = bin_im[15:8];
    wire signed [8:0]  imag_low = {1'b0, bin_im[7:0]};

    // each macro has its own drive flops, placed beside it
    wire [8:0] access_address = {pass_channel[0], pass_down, write_now ? step4_index[8:2] : bin_index[8:2]};

    reg signed [23:0] square_real_high;
    reg signed [24:0] square_real_low;
    reg signed [23:0] square_imag_high;
    reg signed [24:0] square_imag_low;
    reg [8:0]         access_address0;
    reg [8:0]         access_address1;
    reg [8:0]         access_address2;
    reg [8:0]         access_address3;

    always @(posedge datapath_clk) begin
        square_real_high <= real_part * real_high;
        square_real_low <= real_part * real_low;
        square_imag_high <= imag_part * imag_high;
        square_imag_low <= imag_part * imag_low;
        if (macro_select[0]) begin
            access_address0 <= access_address;
        end
        if (macro_select[1]) begin
            access_address1 <= access_address;
        end
        if (macro_select[2]) begin
            access_address2 <= access_address;
        end
        if (macro_select[3]) begin
            access_address3 <= access_address;
        end
    end

    // accumulators, four 16-bit sums to a word
    wire [63:0] read_data0;
    wire [63:0] read_data1;
    wire [63:0] read_data2;
    wire [63:0] read_data3;
    reg  [63:0] write_data0;
    reg  [63:0] write_data1;
    reg  [63:0] write_data2;
    reg  [63:0] write_data3;

    acq_sram_1p_512x64 u_acc0 (
        .clk(clk),
        .scan_en(scan_en),
        .enable(access_enable[0]),
        .write(access_write[0]),
        .address(access_address0),
        .write_data(write_data0),
        .read_data(read_data0)
    );

    acq_sram_1p_512x64 u_acc1 (
        .clk(clk),
        .scan_en(scan_en),
        .enable(access_enable[1]),
        .write(access_write[1]),
        .address(access_address1),
        .write_data(write_data1),
        .read_data(read_data1)
    );

    acq_sram_1p_512x64 u_acc2 (
        .clk(clk),
        .scan_en(scan_en),
        .enable(access_enable[2]),
        .write(access_write[2]),
        .address(access_address2),
        .write_data(write_data2),
        .read_data(read_data2)
    );

    acq_sram_1p_512x64 u_acc3 (
        .clk(clk),
        .scan_en(scan_en),
        .enable(access_enable[3]),
        .write(access_write[3]),
        .address(access_address3),
        .write_data(write_data3),
        .read_data(read_data3)
    );

    // step 2: power
    wire [31:0] term_real_high = {square_real_high, 8'd0};
    wire [31:0] term_real_low = {{7{square_real_low[24]}}, square_real_low};
    wire [31:0] term_imag_high = {square_imag_high, 8'd0};
    wire [31:0] term_imag_low = {{7{square_imag_low[24]}}, square_imag_low};

    reg [31:0] power;

    always @(posedge datapath_clk) begin
        power <= term_real_high + term_real_low + term_imag_high + term_imag_low;
    end

    // step 3: scaled power, and the word read for this group of four bins
    wire [47:0] power_shifted = {power, 16'd0} >> scale_shift[6:0];
    wire        power_overflow = scale_shift[7] ? (power != 32'd0) : (power_shifted[47:16] != 32'd0);

    reg [15:0] scaled_low;
    reg        scaled_overflow;
    reg [63:0] captured0;
    reg [63:0] captured1;
    reg [63:0] captured2;
    reg [63:0] captured3;

    always @(posedge datapath_clk) begin
        scaled_low <= power_shifted[15:0];
        scaled_overflow <= power_overflow;
        captured0 <= read_data0 & {64{macro_select[0]}};
        captured1 <= read_data1 & {64{macro_select[1]}};
        captured2 <= read_data2 & {64{macro_select[2]}};
        captured3 <= read_data3 & {64{macro_select[3]}};
    end

    // step 4: saturated power, and the old sums shifted down one bin per cycle
    // Only the bank of the pass's channel is captured, and the others hold zero, so the old sums
    // are an OR of the four words: the channel select acts beside each bank one step earlier, and
    // the path from the banks to the old sums carries no select. The channel is the pass's setting,
    // which holds from the pass's start until the combine is done.

    reg [15:0] power_value;
    reg [63:0] old_sums;

    always @(posedge datapath_clk) begin
        power_value <= scaled_overflow ? 16'hFFFF : scaled_low;
        if (step3_index[1:0] == 2'd0) begin
            old_sums <= captured0 | captured1 | captured2 | captured3;
        end else begin
            old_sums <= {16'd0, old_sums[63:16]};
        end
    end

    // step 5: new sum, placed in its bin of the write word
    wire [16:0] sum_total = {1'b0, old_sums[15:0]} + {1'b0, power_value};
    wire [15:0] sum_new = pass_first ? power_value : sum_total[16] ? 16'hFFFF : sum_total[15:0];
    wire [3:0]  bin_slot = 4'd1 << step4_index[1:0];
    wire [63:0] slot_mask = {{16{bin_slot[3]}}, {16{bin_slot[2]}}, {16{bin_slot[1]}}, {16{bin_slot[0]}}};
    wire [63:0] slot_data = {4{sum_new}} & slot_mask;

    always @(posedge datapath_clk) begin
        sum_value <= sum_new;
        if (step4_valid && macro_select[0]) begin
            write_data0 <= (write_data0 & ~slot_mask) | slot_data;
        end
        if (step4_valid && macro_select[1]) begin
            write_data1 <= (write_data1 & ~slot_mask) | slot_data;
        end
        if (step4_valid && macro_select[2]) begin
            write_data2 <= (write_data2 & ~slot_mask) | slot_data;
        end
        if (step4_valid && macro_select[3]) begin
            write_data3 <= (write_data3 & ~slot_mask) | slot_data;
        end
    end

    // noise floor
    always @(posedge datapath_clk) begin
        if (sum_valid) begin
            floor_sum <= (sum_index == 9'd0 ? 25'd0 : floor_sum) + {9'd0, sum_value};
        end
    end

endmodule
