source /opt/signoff/sdc.tcl

# mode and corner role
# Sign-off sets SIGNOFF_MODE and SIGNOFF_ROLE for each session. The flow sets FLOW_MODE to flow, which
# leaves scan_en and test_mode free so that shift paths get hold repair, and FLOW_ROLE to slow.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set role $::env(SIGNOFF_ROLE)
} else {
    set mode $::env(FLOW_MODE)
    set role $::env(FLOW_ROLE)
}
if {$mode ni {func shift flow}} { error "chirp_acq.sdc: unknown mode $mode" }
if {$role ni {slow typical fast}} { error "chirp_acq.sdc: unknown corner role $role" }

# clocks
if {$mode eq "shift"} {
    set clk_period 40.0
    set pclk_period 40.0
} else {
    set clk_period 8.6956
    set pclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# test controls
if {$mode eq "func"} {
    # functional mode: scan shift off and the reset synchronizers in use
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # shift mode: every flop takes its scan input and the tester drives the flop resets directly
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# derates
# The slow corner carries the aging derate of 1.07 on top of 5% OCV on cell delays.
if {$role eq "slow"} {
    set late_cell_derate [expr {1.05 * 1.07}]
} else {
    set late_cell_derate 1.05
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $late_cell_derate
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# transition limits
set_max_transition 0.8 [current_design]
set_max_transition 0.4 -clock_path [get_clocks {clk pclk}]

# port budgets from the mean register clock arrival
set clk_reference [at_mean_arrival clk]
set pclk_reference [at_mean_arrival pclk]

# sample stream
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_chan[*] smp_last}]
set_input_delay {*}$clk_reference -max 3.5 $sample_inputs
set_input_delay {*}$clk_reference -min 0.0 $sample_inputs
set_output_delay {*}$clk_reference -max 4.35 [get_ports smp_ready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports smp_ready]

# report stream
set report_outputs [get_ports {rpt_valid rpt_chan[*] rpt_timing[*] rpt_doppler[*] rpt_score[*] rpt_symbol[*]}]
set_output_delay {*}$clk_reference -max 4.35 $report_outputs
set_output_delay {*}$clk_reference -min 0.0 $report_outputs
set_input_delay {*}$clk_reference -max 3.5 [get_ports rpt_ready]
set_input_delay {*}$clk_reference -min 0.0 [get_ports rpt_ready]

# apb slave
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_reference -max 9.0 $apb_inputs
set_input_delay {*}$pclk_reference -min 0.0 $apb_inputs
set_output_delay {*}$pclk_reference -max 9.0 $apb_outputs
set_output_delay {*}$pclk_reference -min 0.0 $apb_outputs

# scan chains: 0 to 6 shift on clk, 7 on pclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_reference -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_reference -min 0.0 $clk_scan_in
set_output_delay {*}$clk_reference -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_reference -min 0.0 $clk_scan_out
set_input_delay {*}$pclk_reference -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_reference -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_reference -min 0.0 [get_ports {scan_out[7]}]

# resets and, in the flow, the test controls
set_input_delay {*}$clk_reference 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_reference 0.0 [get_ports presetn]
if {$mode eq "flow"} {
    set_input_delay {*}$clk_reference 0.0 [get_ports {scan_en test_mode}]

    # scan_en and test_mode change only while both clocks are stopped or shifting, and reach both domains.
    # In the flow they are bounded by one clk period like the resets, and have no hold check.
    set_max_delay -ignore_clock_latency 8.6956 -from [get_ports {scan_en test_mode}]
    # see the bound above
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# rst_n is asserted asynchronously and reaches the reset synchronizer, or every clk flop in test mode.
# Its delay is bounded by one clk period and it has no hold or removal check.
set_max_delay -ignore_clock_latency 8.6956 -from [get_ports rst_n]
# see the bound above
set_false_path -hold -from [get_ports rst_n]

# presetn is asserted asynchronously and reaches the reset synchronizer, or every pclk flop in test mode.
# Its delay is bounded by one pclk period and it has no hold or removal check.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports presetn]
# see the bound above
set_false_path -hold -from [get_ports presetn]

# clock domain crossings
# The settings holding register is loaded on pclk only while its handshake is idle, and the clk side
# captures it two synchronizer stages after the request. One clk period keeps the data ahead of the request.
set settings_hold [get_cells {u_regs.settings_hold*}]
set settings_capture [get_pins {u_regs.config_*/D}]
set_max_delay -ignore_clock_latency 8.6956 -from $settings_hold -to $settings_capture
# the settings holding register is stable while it is captured, so it has no hold check
set_false_path -hold -from $settings_hold -to $settings_capture

# The snapshot holding register is loaded on clk only while its handshake is idle, and the pclk side
# copies it two synchronizer stages after the request. One clk period keeps the data ahead of the request.
set snapshot_hold [get_cells {u_regs.snapshot_hold*}]
set snapshot_copy [get_pins {u_regs.copy_*/D}]
set_max_delay -ignore_clock_latency 8.6956 -from $snapshot_hold -to $snapshot_copy
# the snapshot holding register is stable while it is copied, so it has no hold check
set_false_path -hold -from $snapshot_hold -to $snapshot_copy

# Request, acknowledge and configured flags enter the other domain only at the first stage of an
# acq_sync. One clk period leaves the second stage most of a cycle to settle.
set synchronizer_inputs [get_pins {u_regs.u_*_sync.first*/D}]
set_max_delay -ignore_clock_latency 8.6956 -to $synchronizer_inputs
# a synchronizer input is asynchronous to its capture clock, so it has no hold check
set_false_path -hold -to $synchronizer_inputs
