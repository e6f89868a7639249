module acq_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        smp_valid,
    output reg         smp_ready,
    input  wire [11:0] smp_i,
    input  wire [11:0] smp_q,
    input  wire [2:0]  smp_chan,
    input  wire        smp_last,
    input  wire        config_valid,
    input  wire        config_enable,
    input  wire [7:0]  config_channel_mask,
    input  wire [1:0]  config_sf,
    output reg         block_ready,
    output reg         block_buffer,
    output reg  [2:0]  block_channel,
    output reg  [1:0]  block_sf,
    input  wire        block_take,
    input  wire        block_release,
    output reg         block_accepted,
    output reg         block_discarded,
    input  wire        pass_down,
    input  wire        dechirp_start,
    output reg         load_valid,
    output reg  [8:0]  load_index,
    output reg  [15:0] load_re,
    output reg  [15:0] load_im,
    output reg         dechirp_done
);

    // sample port registers
    reg        port_valid;
    reg        port_ready;
    reg        port_last;
    reg [2:0]  port_channel;
    reg [23:0] port_sample;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_ready <= 1'b0;
            port_last <= 1'b0;
            port_channel <= 3'd0;
        end else begin
            port_valid <= smp_valid;
            port_ready <= smp_ready;
            port_last <= smp_last;
            port_channel <= smp_chan;
        end
    end

    always @(posedge clk) begin
        port_sample <= {smp_i, smp_q};
    end

    // block in progress, with the count's compares kept in flops
    reg [8:0] block_count;
    reg       block_start;
    reg       at_last_index;
    reg       block_long;
    reg       block_mixed;
    reg [2:0] current_channel;
    reg [1:0] current_sf;

    wire       push = port_valid & port_ready;
    wire [2:0] channel_now = block_start ? port_channel : current_channel;
    wire [1:0] sf_now = block_start ? config_sf : current_sf;
    wire [8:0] before_last_index = (9'd128 << current_sf) - 9'd2;
    wire       at_before_last = ~block_start & (block_count == before_last_index);
    wire       mixed_now = ~block_start & (block_mixed | (port_channel != current_channel));
    wire       complete = port_last & at_last_index & ~block_long & ~mixed_now & config_enable & config_channel_mask[channel_now];
    wire       completing = push & complete;

    reg [8:0] block_count_next;
    reg       block_start_next;
    reg       at_last_index_next;
    reg       block_long_next;
    reg       block_mixed_next;
    reg [2:0] current_channel_next;
    reg [1:0] current_sf_next;

    always @* begin
        block_count_next = block_count;
        block_start_next = block_start;
        at_last_index_next = at_last_index;
        block_long_next = block_long;
        block_mixed_next = block_mixed;
        current_channel_next = current_channel;
        current_sf_next = current_sf;
        if (push) begin
            current_channel_next = channel_now;
            current_sf_next = sf_now;
            if (port_last) begin
                block_count_next = 9'd0;
                block_start_next = 1'b1;
                at_last_index_next = 1'b0;
                block_long_next = 1'b0;
                block_mixed_next = 1'b0;
            end else if (at_last_index) begin
                block_long_next = 1'b1;
                block_mixed_next = mixed_now;
            end else begin
                block_count_next = block_count + 9'd1;
                block_start_next = 1'b0;
                at_last_index_next = at_before_last;
                block_mixed_next = mixed_now;
            end
        end
    end

    // raw buffer states: a full buffer holds a complete block until it is released
    reg       fill_buffer;
    reg       fill_available;
    reg [1:0] full;
    reg [1:0] taken;
    reg       older;
    reg [2:0] buffer_channel0;
    reg [2:0] buffer_channel1;
    reg [1:0] buffer_sf0;
    reg [1:0] buffer_sf1;

    wire       oldest_taken = (&taken) ? older : taken[1];
    wire [1:0] released = {2{block_release}} & {oldest_taken, ~oldest_taken};
    wire [1:0] took = {2{block_take}} & {block_buffer, ~block_buffer};
    wire [1:0] full_released = full & ~released;
    wire       other_free = ~(fill_buffer ? full_released[0] : full_released[1]);
    wire [1:0] filled = {2{completing}} & {fill_buffer, ~fill_buffer};

    wire [1:0] full_next = full_released | filled;
    wire [1:0] taken_next = (taken & ~released) | took;
    wire       older_next = completing ? (other_free ? fill_buffer : ~fill_buffer) : older;
    wire       fill_buffer_next = completing ? (other_free ? ~fill_buffer : fill_buffer) : ((~fill_available & block_release) ? oldest_taken : fill_buffer);
    wire       fill_available_next = completing ? other_free : (fill_available | block_release);
    wire [2:0] buffer_channel0_next = filled[0] ? channel_now : buffer_channel0;
    wire [2:0] buffer_channel1_next = filled[1] ? channel_now : buffer_channel1;
    wire [1:0] buffer_sf0_next = filled[0] ? sf_now : buffer_sf0;
    wire [1:0] buffer_sf1_next = filled[1] ? sf_now : buffer_sf1;

    // The block outputs follow the registered buffer states, so a block shows
    // one cycle after it completes, while takes and releases act at once.
    // This keeps the completion logic off the paths to the sequencer.
    wire [1:0] waiting = full_released & ~taken_next;
    wire       block_buffer_next = (&waiting) ? older : waiting[1];

    // hold off the sample after one that may complete the block while the other buffer is full
    wire       may_complete_next = at_last_index_next & ~block_long_next & ~block_mixed_next;
    wire       other_full_next = fill_buffer_next ? full_next[0] : full_next[1];
    wire       ready_next = config_valid & fill_available_next & ~(smp_ready & other_full_next & may_complete_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_count <= 9'd0;
            block_start <= 1'b1;
            at_last_index <= 1'b0;
            block_long <= 1'b0;
            block_mixed <= 1'b0;
            current_channel <= 3'd0;
            current_sf <= 2'd0;
            fill_buffer <= 1'b0;
            fill_available <= 1'b1;
            full <= 2'b00;
            taken <= 2'b00;
            older <= 1'b0;
            buffer_channel0 <= 3'd0;
            buffer_channel1 <= 3'd0;
            buffer_sf0 <= 2'd0;
            buffer_sf1 <= 2'd0;
            smp_ready <= 1'b0;
            block_ready <= 1'b0;
            block_buffer <= 1'b0;
            block_channel <= 3'd0;
            block_sf <= 2'd0;
            block_accepted <= 1'b0;
            block_discarded <= 1'b0;
        end else begin
            block_count <= block_count_next;
            block_start <= block_start_next;
            at_last_index <= at_last_index_next;
            block_long <= block_long_next;
            block_mixed <= block_mixed_next;
            current_channel <= current_channel_next;
            current_sf <= current_sf_next;
            fill_buffer <= fill_buffer_next;
            fill_available <= fill_available_next;
            full <= full_next;
            taken <= taken_next;
            older <= older_next;
            buffer_channel0 <= buffer_channel0_next;
            buffer_channel1 <= buffer_channel1_next;
            buffer_sf0 <= buffer_sf0_next;
            buffer_sf1 <= buffer_sf1_next;
            smp_ready <= ready_next;
            block_ready <= |waiting;
            block_buffer <= block_buffer_next;
            block_channel <= block_buffer_next ? buffer_channel1 : buffer_channel0;
            block_sf <= block_buffer_next ? buffer_sf1 : buffer_sf0;
            block_accepted <= completing;
            block_discarded <= push & port_last & ~complete;
        end
    end

    // dechirp issue
    reg       dechirp_valid;
    reg [8:0] dechirp_count;
    reg [9:0] dechirp_phase;
    reg       dechirp_buffer;
    reg [1:0] dechirp_sf;
    reg       dechirp_down;

    wire [8:0] dechirp_last = (9'd128 << dechirp_sf) - 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dechirp_valid <= 1'b0;
            dechirp_count <= 9'd0;
            dechirp_phase <= 10'd0;
            dechirp_buffer <= 1'b0;
            dechirp_sf <= 2'd0;
            dechirp_down <= 1'b0;
        end else if (dechirp_start) begin
            dechirp_valid <= 1'b1;
            dechirp_count <= 9'd0;
            dechirp_phase <= 10'd0;
            dechirp_buffer <= oldest_taken;
            dechirp_sf <= oldest_taken ? buffer_sf1 : buffer_sf0;
            dechirp_down <= pass_down;
        end else if (dechirp_valid) begin
            dechirp_valid <= dechirp_count != dechirp_last;
            dechirp_count <= dechirp_count + 9'd1;
            dechirp_phase <= dechirp_phase + {dechirp_count, 1'b1};
        end
    end

    // chirp octant: the phase index is n*n shifted up by 9 - SF
    wire [9:0] chirp_phase = dechirp_phase << (2'd2 - dechirp_sf);
    wire [7:0] chirp_offset = chirp_phase[7:0];
    wire       chirp_folded = chirp_offset > 8'd128;
    wire [7:0] chirp_index = chirp_folded ? 8'd0 - chirp_offset : chirp_offset;

    // pipeline control
    wire write0 = push & ~block_long & ~fill_buffer;
    wire write1 = push & ~block_long & fill_buffer;
    wire read0 = dechirp_valid & ~dechirp_buffer;
    wire read1 = dechirp_valid & dechirp_buffer;

    reg raw0_enable;
    reg raw0_write;
    reg raw1_enable;
    reg raw1_write;
    reg step0_valid;
    reg step1_valid;
    reg step2_valid;
    reg step3_valid;
    reg step4_valid;
    reg step5_valid;
    reg output_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw0_enable <= 1'b0;
            raw0_write <= 1'b0;
            raw1_enable <= 1'b0;
            raw1_write <= 1'b0;
            step0_valid <= 1'b0;
            step1_valid <= 1'b0;
            step2_valid <= 1'b0;
            step3_valid <= 1'b0;
            step4_valid <= 1'b0;
            step5_valid <= 1'b0;
            output_first <= 1'b0;
            load_valid <= 1'b0;
            load_index <= 9'd0;
            dechirp_done <= 1'b0;
        end else begin
            raw0_enable <= write0 | read0;
            raw0_write <= write0;
            raw1_enable <= write1 | read1;
            raw1_write <= write1;
            step0_valid <= dechirp_valid;
            step1_valid <= step0_valid;
            step2_valid <= step1_valid;
            step3_valid <= step2_valid;
            step4_valid <= step3_valid;
            step5_valid <= step4_valid;
            load_valid <= step5_valid;
            if (dechirp_start) begin
                output_first <= 1'b1;
            end else if (step5_valid) begin
                output_first <= 1'b0;
                load_index <= output_first ? 9'd0 : load_index + 9'd1;
            end
            dechirp_done <= load_valid & (load_index == dechirp_last);
        end
    end

    // datapath clock
    wire datapath_clk;
    wire datapath_enable = push | dechirp_valid | step0_valid | step1_valid | step2_valid | step3_valid | step4_valid | step5_valid;

    acq_clock_gate u_clock_gate (
        .clk(clk),
        .enable(datapath_enable),
        .scan_en(scan_en),
        .gated_clk(datapath_clk)
    );

    // step 0: raw buffer access and chirp octant
    reg [8:0]  raw0_address;
    reg [8:0]  raw1_address;
    reg [23:0] raw0_write_data;
    reg [23:0] raw1_write_data;
    reg [7:0]  step0_chirp_index;
    reg        step0_chirp_swap;
    reg        step0_sine_negative;
    reg        step0_cosine_negative;

    always @(posedge datapath_clk) begin
        raw0_address <= write0 ? block_count : dechirp_count;
        raw1_address <= write1 ? block_count : dechirp_count;
        if (write0) begin
            raw0_write_data <= port_sample;
        end
        if (write1) begin
            raw1_write_data <= port_sample;
        end
        step0_chirp_index <= chirp_index;
        step0_chirp_swap <= chirp_folded ^ chirp_phase[8];
        // the down-dechirp uses -S in the up-dechirp formula
        step0_sine_negative <= chirp_phase[9] ^ dechirp_down;
        step0_cosine_negative <= chirp_phase[9] ^ chirp_phase[8];
    end

    // raw buffers, whose upper byte is always zero
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] raw0_read_data;
    wire [31:0] raw1_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    acq_sram_1p_512x32 u_raw0 (
        .clk(clk),
        .scan_en(scan_en),
        .enable(raw0_enable),
        .write(raw0_write),
        .address(raw0_address),
        .write_data({8'd0, raw0_write_data}),
        .read_data(raw0_read_data)
    );

    acq_sram_1p_512x32 u_raw1 (
        .clk(clk),
        .scan_en(scan_en),
        .enable(raw1_enable),
        .write(raw1_write),
        .address(raw1_address),
        .write_data({8'd0, raw1_write_data}),
        .read_data(raw1_read_data)
    );

    // step 1: raw read and chirp table
    wire [14:0] table_sine;
    wire [14:0] table_cosine;

    acq_sine_table u_chirp_table (
        .index(step0_chirp_index),
        .sine(table_sine),
        .cosine(table_cosine)
    );

    reg [14:0] step1_sine;
    reg [14:0] step1_cosine;
    reg        step1_chirp_swap;
    reg        step1_sine_negative;
    reg        step1_cosine_negative;

    always @(posedge datapath_clk) begin
        step1_sine <= table_sine;
        step1_cosine <= table_cosine;
        step1_chirp_swap <= step0_chirp_swap;
        step1_sine_negative <= step0_sine_negative;
        step1_cosine_negative <= step0_cosine_negative;
    end

    // step 2: capture the raw buffers and fold the octant
    reg [23:0] raw0_data;
    reg [23:0] raw1_data;
    reg [14:0] sine_magnitude;
    reg [14:0] cosine_magnitude;
    reg        step2_sine_negative;
    reg        step2_cosine_negative;

    always @(posedge datapath_clk) begin
        raw0_data <= raw0_read_data[23:0];
        raw1_data <= raw1_read_data[23:0];
        sine_magnitude <= step1_chirp_swap ? step1_cosine : step1_sine;
        cosine_magnitude <= step1_chirp_swap ? step1_sine : step1_cosine;
        step2_sine_negative <= step1_sine_negative;
        step2_cosine_negative <= step1_cosine_negative;
    end

    // step 3: sample of the dechirped buffer and signed chirp
    reg [23:0] sample;
    reg [15:0] chirp_sine;
    reg [15:0] chirp_cosine;

    always @(posedge datapath_clk) begin
        sample <= dechirp_buffer ? raw1_data : raw0_data;
        chirp_sine <= step2_sine_negative ? 16'd0 - {1'b0, sine_magnitude} : {1'b0, sine_magnitude};
        chirp_cosine <= step2_cosine_negative ? 16'd0 - {1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    end

    // step 4: partial products
    wire signed [11:0] sample_real = sample[23:12];
    wire signed [11:0] sample_imag = sample[11:0];
    wire signed [7:0]  cosine_high = chirp_cosine[15:8];
    wire signed [8:0]  cosine_low = {1'b0, chirp_cosine[7:0]};
    wire signed [7:0]  sine_high = chirp_sine[15:8];
    wire signed [8:0]  sine_low = {1'b0, chirp_sine[7:0]};

    reg signed [19:0] product_rc_high;
    reg signed [20:0] product_rc_low;
    reg signed [19:0] product_is_high;
    reg signed [20:0] product_is_low;
    reg signed [19:0] product_ic_high;
    reg signed [20:0] product_ic_low;
    reg signed [19:0] product_rs_high;
    reg signed [20:0] product_rs_low;

    always @(posedge datapath_clk) begin
        product_rc_high <= sample_real * cosine_high;
        product_rc_low <= sample_real * cosine_low;
        product_is_high <= sample_imag * sine_high;
        product_is_low <= sample_imag * sine_low;
        product_ic_high <= sample_imag * cosine_high;
        product_ic_low <= sample_imag * cosine_low;
        product_rs_high <= sample_real * sine_high;
        product_rs_low <= sample_real * sine_low;
    end

    // step 5: products
    reg [28:0] product_rc;
    reg [28:0] product_is;
    reg [28:0] product_ic;
    reg [28:0] product_rs;

    always @(posedge datapath_clk) begin
        product_rc <= {product_rc_high[19], product_rc_high, 8'd0} + {{8{product_rc_low[20]}}, product_rc_low};
        product_is <= {product_is_high[19], product_is_high, 8'd0} + {{8{product_is_low[20]}}, product_is_low};
        product_ic <= {product_ic_high[19], product_ic_high, 8'd0} + {{8{product_ic_low[20]}}, product_ic_low};
        product_rs <= {product_rs_high[19], product_rs_high, 8'd0} + {{8{product_rs_low[20]}}, product_rs_low};
    end

    // step 6: rounded dechirp output, whose low bits only carry into the kept ones
    /* verilator lint_off UNUSEDSIGNAL */
    wire [28:0] dechirp_real = product_rc + product_is + 29'd4096;
    wire [28:0] dechirp_imag = product_ic - product_rs + 29'd4096;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge datapath_clk) begin
        load_re <= dechirp_real[28:13];
        load_im <= dechirp_imag[28:13];
    end

endmodule
