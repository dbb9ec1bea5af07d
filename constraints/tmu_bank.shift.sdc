# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# the bank's clock port carries scan_clk in shift mode
create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# scan flops shift and clock gates pass every edge
set_case_analysis 1 [get_ports scan_en]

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

# functional ports toggle during shift
set bank_outside [at_mean_arrival scan_clk]
set bank_inputs [get_ports {rst_n req_valid req_op req_first req_bucket[*] req_data[*] rsp_ready dbg_req_valid dbg_req_address[*]}]
set bank_outputs [get_ports {req_ready rsp_valid rsp_kind rsp_first rsp_ring[*] rsp_data[*] stat_* init_done dbg_req_ready dbg_rsp_valid dbg_rsp_data[*]}]
set_input_delay {*}$bank_outside -max 4500 $bank_inputs
set_input_delay {*}$bank_outside -min 60 $bank_inputs
set_output_delay {*}$bank_outside -max 4500 $bank_outputs
set_output_delay {*}$bank_outside -min -40 $bank_outputs

# scan ports
source [file join [file dirname [info script]] tmu_bank.scan.sdc]
