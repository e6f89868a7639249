module acq_fft (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        pass_start,
    input  wire [1:0]  pass_sf,
    input  wire        load_valid,
    input  wire [8:0]  load_index,
    input  wire [15:0] load_re,
    input  wire [15:0] load_im,
    input  wire        transform_start,
    output reg         transform_done,
    input  wire        readout_start,
    output reg         bin_valid,
    output reg  [8:0]  bin_index,
    output reg  [15:0] bin_re,
    output reg  [15:0] bin_im,
    output reg         bin_last,
    output reg  [4:0]  block_exponent
);

    // the drain leaves seven idle issue slots between stages, so that the next
    // stage reads only after the last write of the previous one has reached the bank
    localparam [2:0] DRAIN_LAST = 3'd6;

    wire [7:0] last_butterfly = (8'd64 << pass_sf) - 8'd1;
    wire [3:0] last_stage = 4'd6 + {2'b00, pass_sf};
    wire [8:0] last_point = (9'd128 << pass_sf) - 9'd1;

    // butterfly issue
    reg       issue_valid;
    reg       issue_first;
    reg [3:0] issue_stage;
    reg [7:0] issue_count;
    reg [7:0] issue_twiddle;
    reg       draining;
    reg [2:0] drain_count;

    wire [7:0] twiddle_step = (issue_stage == 4'd0) ? 8'd0 : 8'h80 >> (issue_stage - 4'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            issue_first <= 1'b0;
            issue_stage <= 4'd0;
            issue_count <= 8'd0;
            issue_twiddle <= 8'd0;
            draining <= 1'b0;
            drain_count <= 3'd0;
            transform_done <= 1'b0;
        end else begin
            transform_done <= 1'b0;
            if (transform_start) begin
                issue_valid <= 1'b1;
                issue_first <= 1'b1;
                issue_stage <= 4'd0;
                issue_count <= 8'd0;
                issue_twiddle <= 8'd0;
                draining <= 1'b0;
            end else if (issue_valid) begin
                issue_first <= 1'b0;
                if (issue_count == last_butterfly) begin
                    issue_valid <= 1'b0;
                    draining <= 1'b1;
                    drain_count <= 3'd0;
                end else begin
                    issue_count <= issue_count + 8'd1;
                    issue_twiddle <= issue_twiddle + twiddle_step;
                end
            end else if (draining) begin
                if (drain_count != DRAIN_LAST) begin
                    drain_count <= drain_count + 3'd1;
                end else if (issue_stage == last_stage) begin
                    draining <= 1'b0;
                    transform_done <= 1'b1;
                end else begin
                    draining <= 1'b0;
                    issue_valid <= 1'b1;
                    issue_first <= 1'b1;
                    issue_stage <= issue_stage + 4'd1;
                    issue_count <= 8'd0;
                    issue_twiddle <= 8'd0;
                end
            end
        end
    end

    // readout issue
    reg       readout_valid;
    reg [8:0] readout_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readout_valid <= 1'b0;
            readout_count <= 9'd0;
        end else if (readout_start) begin
            readout_valid <= 1'b1;
            readout_count <= 9'd0;
        end else if (readout_valid) begin
            readout_valid <= readout_count != last_point;
            readout_count <= readout_count + 9'd1;
        end
    end

    // point addresses of the issued butterfly
    wire [7:0] low_mask = ~(8'hFF << issue_stage);
    wire [8:0] top_point = {issue_count & ~low_mask, 1'b0} | {1'b0, issue_count & low_mask};
    wire [7:0] half_word = 8'h80 >> (4'd8 - issue_stage);
    wire [7:0] top_address = top_point[8:1];
    wire [7:0] bottom_address = top_address | half_word;
    wire       top_in_bank1 = ^top_point;
    wire       readout_bank = ^readout_count;

    // twiddle octant, from p = 2k of the chirp table
    wire       twiddle_folded = issue_twiddle[6:0] > 7'd64;
    wire [7:0] twiddle_offset = {issue_twiddle[6:0], 1'b0};
    wire [7:0] twiddle_index = twiddle_folded ? 8'd0 - twiddle_offset : twiddle_offset;

    // pipeline control
    reg       step0_valid;
    reg       step0_first;
    reg       step0_first_stage;
    reg       step1_valid;
    reg       step1_first;
    reg       step1_first_stage;
    reg       step2_valid;
    reg       step2_first;
    reg       step2_first_stage;
    reg       step3_valid;
    reg       step4_valid;
    reg       step5_valid;
    reg       step6_valid;
    reg       readout0_valid;
    reg       readout0_last;
    reg [8:0] readout0_index;
    reg       readout1_valid;
    reg       readout1_last;
    reg [8:0] readout1_index;
    reg       readout2_valid;
    reg       readout2_last;
    reg [8:0] readout2_index;
    reg       read_enable0;
    reg       read_enable1;
    reg       write_enable0;
    reg       write_enable1;

    wire load_bank = ^load_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step0_valid <= 1'b0;
            step0_first <= 1'b0;
            step0_first_stage <= 1'b0;
            step1_valid <= 1'b0;
            step1_first <= 1'b0;
            step1_first_stage <= 1'b0;
            step2_valid <= 1'b0;
            step2_first <= 1'b0;
            step2_first_stage <= 1'b0;
            step3_valid <= 1'b0;
            step4_valid <= 1'b0;
            step5_valid <= 1'b0;
            step6_valid <= 1'b0;
            readout0_valid <= 1'b0;
            readout0_last <= 1'b0;
            readout0_index <= 9'd0;
            readout1_valid <= 1'b0;
            readout1_last <= 1'b0;
            readout1_index <= 9'd0;
            readout2_valid <= 1'b0;
            readout2_last <= 1'b0;
            readout2_index <= 9'd0;
            read_enable0 <= 1'b0;
            read_enable1 <= 1'b0;
            write_enable0 <= 1'b0;
            write_enable1 <= 1'b0;
            bin_valid <= 1'b0;
            bin_last <= 1'b0;
            bin_index <= 9'd0;
        end else begin
            step0_valid <= issue_valid;
            step0_first <= issue_valid & issue_first;
            step0_first_stage <= issue_stage == 4'd0;
            step1_valid <= step0_valid;
            step1_first <= step0_first;
            step1_first_stage <= step0_first_stage;
            step2_valid <= step1_valid;
            step2_first <= step1_first;
            step2_first_stage <= step1_first_stage;
            step3_valid <= step2_valid;
            step4_valid <= step3_valid;
            step5_valid <= step4_valid;
            step6_valid <= step5_valid;

            readout0_valid <= readout_valid;
            readout0_last <= readout_count == last_point;
            readout0_index <= readout_count;
            readout1_valid <= readout0_valid;
            readout1_last <= readout0_last;
            readout1_index <= readout0_index;
            readout2_valid <= readout1_valid;
            readout2_last <= readout1_last;
            readout2_index <= readout1_index;
            bin_valid <= readout2_valid;
            bin_last <= readout2_valid & readout2_last;
            bin_index <= readout2_index;

            read_enable0 <= issue_valid | (readout_valid & ~readout_bank);
            read_enable1 <= issue_valid | (readout_valid & readout_bank);
            write_enable0 <= step6_valid | (load_valid & ~load_bank);
            write_enable1 <= step6_valid | (load_valid & load_bank);
        end
    end

    // datapath clock
    wire datapath_clk;
    wire datapath_enable = load_valid | issue_valid | step0_valid | step1_valid | step2_valid | step3_valid | step4_valid | step5_valid | step6_valid | readout_valid | readout0_valid | readout1_valid | readout2_valid;

    acq_clock_gate u_clock_gate (
        .clk(clk),
        .enable(datapath_enable),
        .scan_en(scan_en),
        .gated_clk(datapath_clk)
    );

    // step 0: bank read addresses and twiddle octant
    reg [7:0] read_address0;
    reg [7:0] read_address1;
    reg       step0_swap;
    reg [7:0] step0_twiddle_index;
    reg       step0_twiddle_swap;
    reg       step0_twiddle_negate;

    always @(posedge datapath_clk) begin
        if (issue_valid) begin
            read_address0 <= top_in_bank1 ? bottom_address : top_address;
            read_address1 <= top_in_bank1 ? top_address : bottom_address;
        end else begin
            read_address0 <= readout_count[8:1];
            read_address1 <= readout_count[8:1];
        end
        step0_swap <= top_in_bank1;
        step0_twiddle_index <= twiddle_index;
        step0_twiddle_swap <= twiddle_folded ^ issue_twiddle[7];
        step0_twiddle_negate <= issue_twiddle[7];
    end

    // banks
    wire [31:0] bank0_read_data;
    wire [31:0] bank1_read_data;
    reg  [7:0]  write_address0;
    reg  [7:0]  write_address1;
    reg  [31:0] write_data0;
    reg  [31:0] write_data1;

    acq_sram_2p_256x32 u_bank0 (
        .clk(clk),
        .scan_en(scan_en),
        .read_enable(read_enable0),
        .read_address(read_address0),
        .read_data(bank0_read_data),
        .write_enable(write_enable0),
        .write_address(write_address0),
        .write_data(write_data0)
    );

    acq_sram_2p_256x32 u_bank1 (
        .clk(clk),
        .scan_en(scan_en),
        .read_enable(read_enable1),
        .read_address(read_address1),
        .read_data(bank1_read_data),
        .write_enable(write_enable1),
        .write_address(write_address1),
        .write_data(write_data1)
    );

    // step 1: bank read and twiddle table
    wire [14:0] table_sine;
    wire [14:0] table_cosine;

    acq_sine_table u_twiddle_table (
        .index(step0_twiddle_index),
        .sine(table_sine),
        .cosine(table_cosine)
    );

    reg        step1_swap;
    reg [7:0]  step1_address0;
    reg [7:0]  step1_address1;
    reg [14:0] step1_cosine;
    reg [14:0] step1_sine;
    reg        step1_twiddle_negate;

    always @(posedge datapath_clk) begin
        step1_swap <= step0_swap;
        step1_address0 <= read_address0;
        step1_address1 <= read_address1;
        step1_cosine <= step0_twiddle_swap ? table_sine : table_cosine;
        step1_sine <= step0_twiddle_swap ? table_cosine : table_sine;
        step1_twiddle_negate <= step0_twiddle_negate;
    end

    // step 2: capture the banks and finish the twiddle
    reg [31:0]        bank0_data;
    reg [31:0]        bank1_data;
    reg               step2_swap;
    reg               readout2_bank;
    reg [7:0]         step2_address0;
    reg [7:0]         step2_address1;
    reg signed [15:0] twiddle_real;
    reg signed [15:0] twiddle_imag;

    always @(posedge datapath_clk) begin
        bank0_data <= bank0_read_data;
        bank1_data <= bank1_read_data;
        step2_swap <= step1_swap;
        readout2_bank <= ^readout1_index;
        step2_address0 <= step1_address0;
        step2_address1 <= step1_address1;
        twiddle_real <= step1_twiddle_negate ? 16'd0 - {1'b0, step1_cosine} : {1'b0, step1_cosine};
        twiddle_imag <= 16'd0 - {1'b0, step1_sine};
    end

    // step 3: operands in butterfly order and readout output
    reg [31:0] top_word;
    reg [31:0] bottom_word;
    reg        step3_swap;
    reg [7:0]  step3_address0;
    reg [7:0]  step3_address1;
    reg [15:0] step3_twiddle_real;
    reg [15:0] step3_twiddle_imag;

    always @(posedge datapath_clk) begin
        top_word <= step2_swap ? bank1_data : bank0_data;
        bottom_word <= step2_swap ? bank0_data : bank1_data;
        step3_swap <= step2_swap;
        step3_address0 <= step2_address0;
        step3_address1 <= step2_address1;
        step3_twiddle_real <= twiddle_real;
        step3_twiddle_imag <= twiddle_imag;
        bin_re <= readout2_bank ? bank1_data[31:16] : bank0_data[31:16];
        bin_im <= readout2_bank ? bank1_data[15:0] : bank0_data[15:0];
    end

    // step 4: partial products
    wire signed [15:0] bottom_real = bottom_word[31:16];
    wire signed [15:0] bottom_imag = bottom_word[15:0];
    wire signed [7:0]  twiddle_real_high = step3_twiddle_real[15:8];
    wire signed [8:0]  twiddle_real_low = {1'b0, step3_twiddle_real[7:0]};
    wire signed [7:0]  twiddle_imag_high = step3_twiddle_imag[15:8];
    wire signed [8:0]  twiddle_imag_low = {1'b0, step3_twiddle_imag[7:0]};

    reg [31:0]        step4_top;
    reg signed [23:0] product_rr_high;
    reg signed [24:0] product_rr_low;
    reg signed [23:0] product_ii_high;
    reg signed [24:0] product_ii_low;
    reg signed [23:0] product_ri_high;
    reg signed [24:0] product_ri_low;
    reg signed [23:0] product_ir_high;
    reg signed [24:0] product_ir_low;
    reg               step4_swap;
    reg [7:0]         step4_address0;
    reg [7:0]         step4_address1;

    always @(posedge datapath_clk) begin
        step4_top <= top_word;
        product_rr_high <= bottom_real * twiddle_real_high;
        product_rr_low <= bottom_real * twiddle_real_low;
        product_ii_high <= bottom_imag * twiddle_imag_high;
        product_ii_low <= bottom_imag * twiddle_imag_low;
        product_ri_high <= bottom_real * twiddle_imag_high;
        product_ri_low <= bottom_real * twiddle_imag_low;
        product_ir_high <= bottom_imag * twiddle_real_high;
        product_ir_low <= bottom_imag * twiddle_real_low;
        step4_swap <= step3_swap;
        step4_address0 <= step3_address0;
        step4_address1 <= step3_address1;
    end

    // step 5: complex product
    wire [32:0] term_rr_high = {product_rr_high[23], product_rr_high, 8'd0};
    wire [32:0] term_rr_low = {{8{product_rr_low[24]}}, product_rr_low};
    wire [32:0] term_ii_high = {product_ii_high[23], product_ii_high, 8'd0};
    wire [32:0] term_ii_low = {{8{product_ii_low[24]}}, product_ii_low};
    wire [32:0] term_ri_high = {product_ri_high[23], product_ri_high, 8'd0};
    wire [32:0] term_ri_low = {{8{product_ri_low[24]}}, product_ri_low};
    wire [32:0] term_ir_high = {product_ir_high[23], product_ir_high, 8'd0};
    wire [32:0] term_ir_low = {{8{product_ir_low[24]}}, product_ir_low};

    // the rounding constant of the stage shift is added to the top operand
    // here, so that the butterfly sums have two operands
    reg  [1:0]  stage_shift;
    wire [18:0] rounding = 19'd1 << stage_shift;
    wire [18:0] top_real_rounded = {step4_top[31], step4_top[31], step4_top[31:16], 1'b0} + rounding;
    wire [18:0] top_imag_rounded = {step4_top[15], step4_top[15], step4_top[15:0], 1'b0} + rounding;

    reg [18:0] step5_top_real;
    reg [18:0] step5_top_imag;
    reg [32:0] product_real;
    reg [32:0] product_imag;
    reg        step5_swap;
    reg [7:0]  step5_address0;
    reg [7:0]  step5_address1;

    always @(posedge datapath_clk) begin
        step5_top_real <= top_real_rounded;
        step5_top_imag <= top_imag_rounded;
        product_real <= term_rr_high + term_rr_low - term_ii_high - term_ii_low;
        product_imag <= term_ri_high + term_ri_low + term_ir_high + term_ir_low;
        step5_swap <= step4_swap;
        step5_address0 <= step4_address0;
        step5_address1 <= step4_address1;
    end

    // step 6: scaled sums
    wire [32:0] top_scaled_real = {step5_top_real, 14'd0};
    wire [32:0] top_scaled_imag = {step5_top_imag, 14'd0};

    // the low bits only carry into the kept ones
    /* verilator lint_off UNUSEDSIGNAL */
    reg [32:0] sum_top_real;
    reg [32:0] sum_top_imag;
    reg [32:0] sum_bottom_real;
    reg [32:0] sum_bottom_imag;
    /* verilator lint_on UNUSEDSIGNAL */
    reg        step6_swap;
    reg [7:0]  step6_address0;
    reg [7:0]  step6_address1;

    always @(posedge datapath_clk) begin
        sum_top_real <= top_scaled_real + product_real;
        sum_top_imag <= top_scaled_imag + product_imag;
        sum_bottom_real <= top_scaled_real - product_real;
        sum_bottom_imag <= top_scaled_imag - product_imag;
        step6_swap <= step5_swap;
        step6_address0 <= step5_address0;
        step6_address1 <= step5_address1;
    end

    // step 7: stage shift, bank routing and loads
    wire [15:0] out_top_real = stage_shift[1] ? sum_top_real[32:17] : stage_shift[0] ? sum_top_real[31:16] : sum_top_real[30:15];
    wire [15:0] out_top_imag = stage_shift[1] ? sum_top_imag[32:17] : stage_shift[0] ? sum_top_imag[31:16] : sum_top_imag[30:15];
    wire [15:0] out_bottom_real = stage_shift[1] ? sum_bottom_real[32:17] : stage_shift[0] ? sum_bottom_real[31:16] : sum_bottom_real[30:15];
    wire [15:0] out_bottom_imag = stage_shift[1] ? sum_bottom_imag[32:17] : stage_shift[0] ? sum_bottom_imag[31:16] : sum_bottom_imag[30:15];
    wire [31:0] out_top = {out_top_real, out_top_imag};
    wire [31:0] out_bottom = {out_bottom_real, out_bottom_imag};

    // word address of the bit-reversed point, whose lowest bit is dropped
    wire [7:0] load_address9 = {load_index[0], load_index[1], load_index[2], load_index[3], load_index[4], load_index[5], load_index[6], load_index[7]};
    wire [7:0] load_address8 = {1'b0, load_index[0], load_index[1], load_index[2], load_index[3], load_index[4], load_index[5], load_index[6]};
    wire [7:0] load_address7 = {2'b00, load_index[0], load_index[1], load_index[2], load_index[3], load_index[4], load_index[5]};
    wire [7:0] load_address = pass_sf[1] ? load_address9 : pass_sf[0] ? load_address8 : load_address7;

    always @(posedge datapath_clk) begin
        if (step6_valid) begin
            write_address0 <= step6_address0;
            write_address1 <= step6_address1;
            write_data0 <= step6_swap ? out_bottom : out_top;
            write_data1 <= step6_swap ? out_top : out_bottom;
        end else begin
            write_address0 <= load_address;
            write_address1 <= load_address;
            write_data0 <= {load_re, load_im};
            write_data1 <= {load_re, load_im};
        end
    end

    // block floating point: every value written to a bank is the input of
    // the next stage, so its size bits set the shift of that stage
    wire high0 = (write_data0[31] ^ write_data0[30]) | (write_data0[15] ^ write_data0[14]);
    wire high1 = (write_data1[31] ^ write_data1[30]) | (write_data1[15] ^ write_data1[14]);
    wire middle0 = (write_data0[31] ^ write_data0[29]) | (write_data0[15] ^ write_data0[13]);
    wire middle1 = (write_data1[31] ^ write_data1[29]) | (write_data1[15] ^ write_data1[13]);
    wire written_high = (write_enable0 & high0) | (write_enable1 & high1);
    wire written_middle = (write_enable0 & middle0) | (write_enable1 & middle1);

    reg  flag_high;
    reg  flag_middle;
    wire [1:0] next_shift = flag_high ? 2'd2 : flag_middle ? 2'd1 : 2'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flag_high <= 1'b0;
            flag_middle <= 1'b0;
            stage_shift <= 2'd0;
            block_exponent <= 5'd0;
        end else if (pass_start) begin
            flag_high <= 1'b0;
            flag_middle <= 1'b0;
        end else if (step2_first) begin
            flag_high <= 1'b0;
            flag_middle <= 1'b0;
            stage_shift <= next_shift;
            block_exponent <= (step2_first_stage ? 5'd0 : block_exponent) + {3'b000, next_shift};
        end else begin
            flag_high <= flag_high | written_high;
            flag_middle <= flag_middle | written_middle;
        end
    end

endmodule
