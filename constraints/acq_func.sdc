set core_period 13.333
set apb_period 40.0
set crossing_delay 13.333

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
# The SRAMs have only a typical view, so their own delays are derated by 10%.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# scan controls
# The flow sets ::scan_free to time scan_en and scan_mode as core inputs, so
# that one session repairs the shift paths too.
set timed_scan_controls [expr {[info exists ::scan_free] && $::scan_free}]
if {!$timed_scan_controls} {
  # scan shift is off in functional use
  set_case_analysis 0 [get_ports scan_en]
  # the reset synchronizers drive the reset trees in functional use
  set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {core_clk apb_pclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set apb_clock [at_mean_arrival apb_pclk]

# sample and report ports, core scan chains
set core_inputs [get_ports {sample_data[*] sample_valid report_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 5.3 $core_inputs
set_input_delay {*}$core_clock -min 0.1 $core_inputs
if {$timed_scan_controls} {
  # The scan controls are static in functional use, so the flow gives their
  # trees a whole core period instead of the sample port's budget.
  set scan_controls [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_clock -max 0.0 $scan_controls
  set_input_delay {*}$core_clock -min 0.1 $scan_controls
}
set core_outputs [get_ports {report_data[*] report_valid irq
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 5.3 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# apb ports, apb scan chain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set_input_delay {*}$apb_clock -max 20.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.1 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_output_delay {*}$apb_clock -max 20.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# clock domain crossings
# Every signal between the domains passes a two-flop synchronizer or is held
# until the other side answers, so 13.333 ns, one functional core period,
# bounds it and hold is not checked.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# same bound from the apb side
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# likewise from the apb side
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# ready synchronizers
# A reset clears its own end's toggle at once, and the other end must see the
# reset through its ready synchronizer no later than the toggle, which passes
# one flop more. That holds while the reset reaches the first stage in less
# than a period of the receiving clock, so the path gets half a core period.
set ready_delay [expr {$core_period / 2}]
set_max_delay $ready_delay -ignore_clock_latency -from [get_cells {u_core_reset.stage2*}] -to [get_pins {u_apb.u_core_ready.stage1*/D}]
# same bound into the core end
set_max_delay $ready_delay -ignore_clock_latency -from [get_cells {u_apb_reset.stage2*}] -to [get_pins {u_apb.u_apb_ready.stage1*/D}]

# asynchronous resets
set resets [get_ports {core_rst_n apb_presetn}]
# Both resets are asserted at any time and released through the reset
# synchronizers, so they are bounded like a crossing.
set_max_delay $crossing_delay -ignore_clock_latency -from $resets
# no hold relation for an unclocked input
set_false_path -hold -from $resets
