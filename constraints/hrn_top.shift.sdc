set period 5000

# test clock; clk is not defined here because the clock mux holds it off in this mode
create_clock -name scan_clk -period $period [get_ports scan_clk]
set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode: the clock mux selects scan_clk, scan enable high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads: in shift mode every port has the test equipment's driver and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every port at 40% of the test clock
# clk is a quiet input here, held off at the clock mux
set data_inputs [get_ports {clk ing_valid[*] ing_data[*] ing_seg_* egr_ready[*] test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
set reset_delay [expr {0.40 * $period}]
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
# rst_n is asserted asynchronously and sampled by the reset synchronizer, so the way to its first
# stage is bounded to one period of the test clock, which samples it in this mode, beyond the port's
# delay, and it has no hold check. The bound ignores clock latency but the port's delay counts from
# a register's arrival, about 600 ps at SS, so one core period (640 ps) left 36 ps for the path.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {$reset_delay + $period}]
set_false_path -hold -from [get_ports rst_n]
