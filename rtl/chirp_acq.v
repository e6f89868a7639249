module chirp_acq #(
  parameter CANDIDATES = 4
) (
  input clk,
  input rst_n,
  input pclk,
  input presetn,

  input smp_valid,
  output smp_ready,
  input [11:0] smp_i,
  input [11:0] smp_q,
  input [2:0] smp_chan,
  input smp_last,

  output rpt_valid,
  input rpt_ready,
  output [2:0] rpt_chan,
  output [9:0] rpt_timing,
  output [9:0] rpt_doppler,
  output [16:0] rpt_score,
  output [15:0] rpt_symbol,

  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output apb_pready,
  output apb_pslverr,

  input scan_en,
  input test_mode,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  // scan chains are stitched after placement, so the ports stay open here
  assign scan_out = 8'd0;
  wire [7:0] scan_in_unused = scan_in;

  // resets
  wire engine_rst_n;
  wire register_rst_n;

  acq_reset_sync u_engine_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(engine_rst_n)
  );

  acq_reset_sync u_register_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(register_rst_n)
  );

  // settings
  wire config_valid;
  wire config_enable;
  wire [7:0] config_channel_mask;
  wire [1:0] config_sf;
  wire [6:0] config_window;
  wire [7:0] config_guard;
  wire [7:0] config_threshold;
  wire [5:0] config_power_shift;
  wire [3:0] config_symbols;

  // statistics
  wire [31:0] stat_elapsed;
  wire [31:0] stat_busy;
  wire [11:0] stat_spectrum;
  wire [7:0] stat_latency;
  wire [15:0] stat_blocks;
  wire [15:0] stat_discards;
  wire [15:0] stat_reports;

  // blocks and passes
  wire block_ready;
  wire block_buffer_unused;
  wire [2:0] block_channel;
  wire [1:0] block_sf;
  wire block_take;
  wire block_release;
  wire block_accepted;
  wire block_discarded;
  wire pass_start;
  wire pass_down;
  wire [1:0] pass_sf;
  wire [2:0] pass_channel;
  wire pass_first;
  wire [6:0] pass_window;
  wire [7:0] pass_guard;
  wire [7:0] pass_threshold;
  wire [5:0] pass_power_shift;
  wire [15:0] pass_symbol;
  wire [4:0] pass_up_count;
  wire [4:0] pass_down_count;
  wire dechirp_start;
  wire dechirp_done;
  wire transform_start;
  wire transform_done;
  wire readout_start;
  wire combine_done;

  // data path streams
  wire load_valid;
  wire [8:0] load_index;
  wire [15:0] load_re;
  wire [15:0] load_im;
  wire bin_valid;
  wire [8:0] bin_index;
  wire [15:0] bin_re;
  wire [15:0] bin_im;
  wire bin_last;
  wire [4:0] block_exponent;
  wire sum_valid;
  wire [8:0] sum_index;
  wire [15:0] sum_value;
  wire sum_last;
  wire floor_valid;
  wire [24:0] floor_sum;

  // peak search to pairing
  wire list_load_start;
  wire list_load_done;
  wire list_done;
  wire [4:0] list_count;
  wire entry_valid;
  wire entry_list;
  wire [3:0] entry_index;
  wire [8:0] entry_bin;
  wire [15:0] entry_score;
  wire [8:0] candidate_bin;
  wire [15:0] candidate_score;
  wire [CANDIDATES-1:0] insert_row;
  wire [CANDIDATES-1:1] insert_new;
  wire final_strobe;
  wire [CANDIDATES-1:0] final_pass;
  wire last_bin;
  wire pair_busy;
  wire [4:0] queue_free;
  wire report_sent;
  wire latency_valid;
  wire [7:0] latency_cycles;

  acq_regs #(
    .CANDIDATES(CANDIDATES)
  ) u_regs (
    .pclk(pclk),
    .presetn(register_rst_n),
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .config_valid(config_valid),
    .config_enable(config_enable),
    .config_channel_mask(config_channel_mask),
    .config_sf(config_sf),
    .config_window(config_window),
    .config_guard(config_guard),
    .config_threshold(config_threshold),
    .config_power_shift(config_power_shift),
    .config_symbols(config_symbols),
    .stat_elapsed(stat_elapsed),
    .stat_busy(stat_busy),
    .stat_spectrum(stat_spectrum),
    .stat_latency(stat_latency),
    .stat_blocks(stat_blocks),
    .stat_discards(stat_discards),
    .stat_reports(stat_reports)
  );

  acq_seq #(
    .CANDIDATES(CANDIDATES)
  ) u_seq (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .config_window(config_window),
    .config_guard(config_guard),
    .config_threshold(config_threshold),
    .config_power_shift(config_power_shift),
    .config_symbols(config_symbols),
    .block_ready(block_ready),
    .block_channel(block_channel),
    .block_sf(block_sf),
    .block_take(block_take),
    .block_release(block_release),
    .block_accepted(block_accepted),
    .block_discarded(block_discarded),
    .pass_start(pass_start),
    .pass_down(pass_down),
    .pass_sf(pass_sf),
    .pass_channel(pass_channel),
    .pass_first(pass_first),
    .pass_window(pass_window),
    .pass_guard(pass_guard),
    .pass_threshold(pass_threshold),
    .pass_power_shift(pass_power_shift),
    .pass_symbol(pass_symbol),
    .pass_up_count(pass_up_count),
    .pass_down_count(pass_down_count),
    .dechirp_start(dechirp_start),
    .dechirp_done(dechirp_done),
    .transform_start(transform_start),
    .transform_done(transform_done),
    .readout_start(readout_start),
    .combine_done(combine_done),
    .list_load_start(list_load_start),
    .list_load_done(list_load_done),
    .list_done(list_done),
    .list_count(list_count),
    .pair_busy(pair_busy),
    .queue_free(queue_free),
    .report_sent(report_sent),
    .latency_valid(latency_valid),
    .latency_cycles(latency_cycles),
    .stat_elapsed(stat_elapsed),
    .stat_busy(stat_busy),
    .stat_spectrum(stat_spectrum),
    .stat_latency(stat_latency),
    .stat_blocks(stat_blocks),
    .stat_discards(stat_discards),
    .stat_reports(stat_reports)
  );

  acq_input u_input (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_chan(smp_chan),
    .smp_last(smp_last),
    .config_valid(config_valid),
    .config_enable(config_enable),
    .config_channel_mask(config_channel_mask),
    .config_sf(config_sf),
    .block_ready(block_ready),
    .block_buffer(block_buffer_unused),
    .block_channel(block_channel),
    .block_sf(block_sf),
    .block_take(block_take),
    .block_release(block_release),
    .block_accepted(block_accepted),
    .block_discarded(block_discarded),
    .pass_down(pass_down),
    .dechirp_start(dechirp_start),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_re(load_re),
    .load_im(load_im),
    .dechirp_done(dechirp_done)
  );

  acq_fft u_fft (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_sf(pass_sf),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_re(load_re),
    .load_im(load_im),
    .transform_start(transform_start),
    .transform_done(transform_done),
    .readout_start(readout_start),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .bin_last(bin_last),
    .block_exponent(block_exponent)
  );

  acq_combine u_combine (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_down(pass_down),
    .pass_sf(pass_sf),
    .pass_channel(pass_channel),
    .pass_first(pass_first),
    .pass_power_shift(pass_power_shift),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_re(bin_re),
    .bin_im(bin_im),
    .bin_last(bin_last),
    .block_exponent(block_exponent),
    .sum_valid(sum_valid),
    .sum_index(sum_index),
    .sum_value(sum_value),
    .sum_last(sum_last),
    .floor_valid(floor_valid),
    .floor_sum(floor_sum),
    .combine_done(combine_done)
  );

  acq_peak #(
    .CANDIDATES(CANDIDATES)
  ) u_peak (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_down(pass_down),
    .pass_sf(pass_sf),
    .pass_channel(pass_channel),
    .pass_threshold(pass_threshold),
    .pass_up_count(pass_up_count),
    .pass_down_count(pass_down_count),
    .sum_valid(sum_valid),
    .sum_index(sum_index),
    .sum_value(sum_value),
    .sum_last(sum_last),
    .floor_valid(floor_valid),
    .floor_sum(floor_sum),
    .list_load_start(list_load_start),
    .list_load_done(list_load_done),
    .list_done(list_done),
    .list_count(list_count),
    .entry_valid(entry_valid),
    .entry_list(entry_list),
    .entry_index(entry_index),
    .entry_bin(entry_bin),
    .entry_score(entry_score),
    .candidate_bin(candidate_bin),
    .candidate_score(candidate_score),
    .insert_row(insert_row),
    .insert_new(insert_new),
    .final_strobe(final_strobe),
    .final_pass(final_pass),
    .last_bin(last_bin)
  );

  acq_pair #(
    .CANDIDATES(CANDIDATES)
  ) u_pair (
    .clk(clk),
    .rst_n(engine_rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_down(pass_down),
    .pass_sf(pass_sf),
    .pass_channel(pass_channel),
    .pass_window(pass_window),
    .pass_guard(pass_guard),
    .pass_symbol(pass_symbol),
    .pass_up_count(pass_up_count),
    .pass_down_count(pass_down_count),
    .entry_valid(entry_valid),
    .entry_list(entry_list),
    .entry_index(entry_index),
    .entry_bin(entry_bin),
    .entry_score(entry_score),
    .candidate_bin(candidate_bin),
    .candidate_score(candidate_score),
    .insert_row(insert_row),
    .insert_new(insert_new),
    .final_strobe(final_strobe),
    .final_pass(final_pass),
    .last_bin(last_bin),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_chan(rpt_chan),
    .rpt_timing(rpt_timing),
    .rpt_doppler(rpt_doppler),
    .rpt_score(rpt_score),
    .rpt_symbol(rpt_symbol),
    .pair_busy(pair_busy),
    .queue_free(queue_free),
    .report_sent(report_sent),
    .latency_valid(latency_valid),
    .latency_cycles(latency_cycles)
  );

endmodule
