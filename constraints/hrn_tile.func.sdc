set period 640

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode: scan shift off, clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north edge, from ingress staging and the configuration extractor
set ingress [get_ports {in_valid in_cut in_data[*] in_seg_* cfg_req_*}]
set_input_delay {*}$outside -max [expr {0.55 * $period}] $ingress
set_input_delay {*}$outside -min 0 $ingress
set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# south edge, to egress staging and the configuration responder
set egress [get_ports {out_valid out_gap out_data[*] out_seg_* cfg_rsp_*}]
set_output_delay {*}$outside -max [expr {0.45 * $period}] $egress
set_output_delay {*}$outside -min 0 $egress
set from_top_registers [get_ports {out_ready rsp_gap_req egr_stall rst_n}]
set_input_delay {*}$outside -max [expr {0.30 * $period}] $from_top_registers
set_input_delay {*}$outside -min 0 $from_top_registers

# scan ports
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
