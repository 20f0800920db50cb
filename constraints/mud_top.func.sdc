create_clock -name clk -period 1017.25 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the reorder memories have a typical view only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# scan_en low selects the functional data inputs and leaves clock gating to its enables
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports {in_gram_ready in_mf_ready stat_* scan_out*}]
set_load 10 [get_ports {out_data* out_first out_valid}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress from the combiner
set ingress [get_ports {in_gram_data* in_gram_valid in_gram_last in_mf_data* in_mf_valid in_mf_first in_mf_last in_mf_slot*}]
set_input_delay {*}$outside -max 400 $ingress
set_input_delay {*}$outside -min 0 $ingress
set_output_delay {*}$outside -max 400 [get_ports {in_gram_ready in_mf_ready}]
set_output_delay {*}$outside -min 0 [get_ports {in_gram_ready in_mf_ready}]

# egress to the demapper
set egress [get_ports {out_data* out_first out_valid}]
set_output_delay {*}$outside -max 510 $egress
set_output_delay {*}$outside -min 0 $egress
set_input_delay {*}$outside -max 510 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# reset, status and scan, 40% of the cycle outside
set_input_delay {*}$outside -max 406.9 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 406.9 [get_ports {stat_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {stat_* scan_out*}]
