# Merge slice constraints

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.
# A mode file sets clk_period and its case analysis before it sources this
# file. Read alone, as the flow does, this file gives the at-speed clock with
# scan_en and test_mode free, so that shift paths get hold repair.
if {![info exists clk_period]} {
  set clk_period 1000
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Output edges
# Many outputs leave registers far from their pins, through up to 170 um of
# wire, and reached the top with edges of up to 380 ps at SS against the
# 320 ps limit of the cell behind them. The limit has the flow buffer those
# wires, so that the top's wires start from a sharp edge.
set_max_transition 150 [all_outputs]

# Port groups
set spine_inputs [get_ports {rst_n req_valid req_op* req_tag* req_addr* req_key* req_data* req_be* rsp_ready mbist_start}]
set spine_outputs [get_ports {req_ready rsp_valid rsp_kind* rsp_status* rsp_tag* rsp_data* rsp_last key_done mbist_done mbist_fail*}]
set channel_inputs [get_ports {link_rd_req_ready link_rd_rsp_valid link_rd_rsp_id* link_rd_rsp_data* link_rd_rsp_mac* link_rd_rsp_last link_wr_ready}]
set channel_outputs [get_ports {link_rd_req_valid link_rd_req_addr* link_rd_req_id* link_rd_rsp_ready link_wr_valid link_wr_addr* link_wr_data* link_wr_mac* link_wr_last}]
set hazard_inputs [get_ports {hz_rd_valid hz_rd_addr* hz_rd_key* hz_rd_tag* hz_wr_valid hz_wr_addr* hz_vic_valid hz_vic_addr*}]
set hazard_outputs [get_ports {hz_ready hz_rd_reply* hz_wr_reply* hz_vic_reply*}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]

# Port budgets
# The request, response, reset and MBIST ports meet a register of the top's
# spine, whose wire to the farthest slice takes 500 ps of the cycle. The
# channel and hazard ports go straight to the top's pins, so they take the
# top's 400 ps and 500 ps plus 50 ps for its port buffer and edge band. Scan
# ports meet a top pin or a lockup latch in the spine and take half the cycle.
set spine_budget 500
set channel_budget 450
set hazard_budget 550
set test_budget [expr {0.5 * $clk_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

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
