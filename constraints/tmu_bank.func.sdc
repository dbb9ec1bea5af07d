# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# clock
create_clock -name core_clk -period 1250 -waveform {0 625} [get_ports core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# clock gates and scan flops stay in their functional state
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]

# neighbours in tmu_top
if {![info exists ::bank_timing_view] || !$::bank_timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# partition budget: every bank input and output is a register, and the top's wire, queue bypass and collect
# logic take 750 ps of the cycle on either side
set bank_outside [at_mean_arrival core_clk]
set bank_inputs [get_ports {rst_n req_valid req_op req_first req_bucket[*] req_data[*] rsp_ready dbg_req_valid dbg_req_address[*]}]
set bank_outputs [get_ports {req_ready rsp_valid rsp_kind rsp_first rsp_ring[*] rsp_data[*] stat_* init_done dbg_req_ready dbg_rsp_valid dbg_rsp_data[*]}]
set_input_delay {*}$bank_outside -max 750 $bank_inputs
set_input_delay {*}$bank_outside -min 60 $bank_inputs
set_output_delay {*}$bank_outside -max 750 $bank_outputs
set_output_delay {*}$bank_outside -min -40 $bank_outputs

# scan ports in functional mode: scan_en is held low, so they only reach scan inputs and leave from
# chain ends, timed at half the period
set_input_delay {*}$bank_outside -max 625 [get_ports {scan_in[*]}]
set_input_delay {*}$bank_outside -min 60 [get_ports {scan_in[*]}]
set_output_delay {*}$bank_outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$bank_outside -min -40 [get_ports {scan_out[*]}]
