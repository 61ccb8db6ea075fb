# Merge block top constraints

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.
# A mode file sets clk_period and its case analysis before it sources this
# file. Read alone, as the flow does, this file gives the at-speed clock with
# scan_en and test_mode free, so that shift paths get hold repair.
if {![info exists clk_period]} {
  set clk_period 1000
}
set tck_period 20000

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test clock, asynchronous to clk
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Port groups
set fabric_inputs [get_ports {fab_req_valid fab_req_op* fab_req_tag* fab_req_addr* fab_req_key* fab_req_data* fab_req_be* fab_rsp_ready}]
set fabric_outputs [get_ports {fab_req_ready fab_rsp_valid fab_rsp_kind* fab_rsp_status* fab_rsp_tag* fab_rsp_chan* fab_rsp_data* fab_rsp_last}]
set channel_inputs [get_ports {ch*_rd_req_ready ch*_rd_rsp_valid ch*_rd_rsp_id* ch*_rd_rsp_data* ch*_rd_rsp_mac* ch*_rd_rsp_last ch*_wr_ready}]
set channel_outputs [get_ports {ch*_rd_req_valid ch*_rd_req_addr* ch*_rd_req_id* ch*_rd_rsp_ready ch*_wr_valid ch*_wr_addr* ch*_wr_data* ch*_wr_mac* ch*_wr_last}]
set hazard_inputs [get_ports {hz*_rd_valid hz*_rd_addr* hz*_rd_key* hz*_rd_tag* hz*_wr_valid hz*_wr_addr* hz*_vic_valid hz*_vic_addr*}]
set hazard_outputs [get_ports {hz*_ready hz*_rd_reply* hz*_wr_reply* hz*_vic_reply*}]
set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports tdo]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]

# Port budgets
# Fabric, channel and hazard ports take the specification's outside delays.
# TAP ports take 40% of the tck period. Scan ports meet the tester and take
# half the clk period.
set fabric_budget 450
set channel_budget 400
set hazard_budget 500
set tap_budget [expr {0.4 * $tck_period}]
set test_budget [expr {0.5 * $clk_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_tck [at_mean_arrival tck]

set_input_delay {*}$outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

set_input_delay {*}$outside -max $channel_budget $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max $channel_budget $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

set_input_delay {*}$outside -max $hazard_budget $hazard_inputs
set_input_delay {*}$outside -min 0 $hazard_inputs
set_output_delay {*}$outside -max $hazard_budget $hazard_outputs
set_output_delay {*}$outside -min 0 $hazard_outputs

set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# tdo leaves on the falling edge of tck and is taken on the next rising edge
set_input_delay {*}$outside_tck -max $tap_budget $tap_inputs
set_input_delay {*}$outside_tck -min 0 $tap_inputs
set_output_delay {*}$outside_tck -max $tap_budget $tap_outputs
set_output_delay {*}$outside_tck -min 0 $tap_outputs

# Crossings
# Each path between clk and tck ends on a two-flop synchronizer. Bound it to
# one clk period, which keeps the MBIST fail bits ahead of done (done rises
# three clk cycles after the fail bits settle), and drop its hold check,
# since the clocks are asynchronous.
set crossing_bound 1000
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $crossing_bound
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Asynchronous resets
# rst_n meets the reset synchronizer, or in test mode the reset registers,
# and trst_n clears the TAP at any time, as IEEE 1149.1 allows. Each arrives
# unclocked at the pin, is bounded to one clk period, and has no hold or
# removal check.
set reset_inputs [get_ports {rst_n trst_n}]
set_input_delay 0 $reset_inputs
set_max_delay -ignore_clock_latency -from $reset_inputs $crossing_bound
set_false_path -hold -from $reset_inputs
