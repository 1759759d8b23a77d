# REVISION
# The base runs at 115 MHz. The I/O ECO moves both background buses to the east edge, and the chip
# then leaves less of the cycle to the background and display ports. The speed grade gwe_130 runs at
# 130 MHz with the I/O ECO's pins and budgets. The compact derivative gwe_compact runs at 115 MHz
# with the I/O ECO's pins and budgets in a smaller outline, and the low-power revision gwe_lp takes
# all of the derivative's values. Every other budget is the same in ns in all five.
set revision [expr {[info exists ::env(GWE_REVISION)] ? $::env(GWE_REVISION) : "base"}]
switch -- $revision {
    base    { set period 8.695; set background_budget 3.9; set display_budget 3.5 }
    eco     { set period 8.695; set background_budget 4.7; set display_budget 4.3 }
    gwe_130 { set period 7.692; set background_budget 4.7; set display_budget 4.3 }
    gwe_compact { set period 8.695; set background_budget 4.7; set display_budget 4.3 }
    gwe_lp  { set period 8.695; set background_budget 4.7; set display_budget 4.3 }
    default { error "GWE_REVISION is $revision, not base, eco, gwe_130, gwe_compact or gwe_lp" }
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# The flow leaves scan_en free, so shift paths get hold repair; sign-off holds it per mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY
set input_ports [all_inputs]
set output_ports [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $input_ports
set_load 0.020 $output_ports

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# CONTROL, RESET AND SCAN
# Each port gets its delays once: after the tree they carry a reference pin, which cannot be replaced.
set control_inputs [get_ports {rst_n axi_phase scan_en scan_in*}]
set_input_delay {*}$outside -max 3.5 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 3.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# PIXEL IN
set_input_delay {*}$outside -max 3.5 [get_ports pix_*]
set_input_delay {*}$outside -min 0.0 [get_ports pix_*]

# BACKGROUND IN AND OUT
set_input_delay {*}$outside -max $background_budget [get_ports {bgi_valid bgi_frame_start bgi_frame_tag* bgi_data* bgo_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {bgi_valid bgi_frame_start bgi_frame_tag* bgi_data* bgo_ready}]
set_output_delay {*}$outside -max $background_budget [get_ports {bgi_ready bgo_valid bgo_frame_start bgo_frame_tag* bgo_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bgi_ready bgo_valid bgo_frame_start bgo_frame_tag* bgo_data*}]

# DISPLAY OUT
set_output_delay {*}$outside -max $display_budget [get_ports dsp_*]
set_output_delay {*}$outside -min 0.0 [get_ports dsp_*]

# TIP RESULT
set_output_delay {*}$outside -max 4.3 [get_ports tip_*]
set_output_delay {*}$outside -min 0.0 [get_ports tip_*]

# AXI4-LITE
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$outside -max 8.7 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 8.7 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# The AXI clock is clk divided by two, and the slave samples and launches only on the core edges
# that are AXI edges (axi_phase enables), so its ports get two core cycles. An assertion in the
# slave and a testbench check hold the slave to that.
set_multicycle_path 2 -setup -from $axi_inputs
set_multicycle_path 1 -hold -from $axi_inputs
set_multicycle_path 2 -setup -to $axi_outputs
set_multicycle_path 1 -hold -to $axi_outputs
