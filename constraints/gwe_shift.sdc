# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift holds both resets inactive and every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports s_axi_aresetn]

# BOUNDARY
set input_ports [all_inputs]
set output_ports [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $input_ports
set_load 0.020 $output_ports

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [all_inputs -no_clocks]

# ALL PORTS
set_input_delay {*}$outside -max 10.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 10.0 $output_ports
set_output_delay {*}$outside -min 0.0 $output_ports
