set period 640

# core clock; scan_clk is not defined here because the clock mux holds it off in this mode
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode: the clock mux selects clk, scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set ingress_inputs [get_ports {ing_valid[*] ing_data[*] ing_seg_*}]
set egress_outputs [get_ports {egr_valid[*] egr_data[*] egr_seg_*}]
set other_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $ingress_inputs
set_load 2 [get_ports {ing_ready[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {egr_ready[*]}]
set_load 8 $egress_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $other_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk scan_clk}]
set_load 4 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress interface, north edge (the MAC cluster abuts)
set_input_delay {*}$outside -max 224 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 224 [get_ports {ing_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ing_ready[*]}]

# egress interface, south edge (the packet buffer is across a channel)
set_output_delay {*}$outside -max 288 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 288 [get_ports {egr_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {egr_ready[*]}]

# scan and test ports; scan_clk is a quiet input here, held off at the clock mux
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_clk test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_clk test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
set reset_delay [expr {0.40 * $period}]
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asserted asynchronously and sampled by the reset synchronizer, so the way to its first
# stage is bounded to one core period beyond the port's delay, and it has no hold check
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$reset_delay + 640}]
set_false_path -hold -from [get_ports rst_n]
