set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out

set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The cells come first, because the first Liberty file sets the units.
read_liberty \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# Reading the technology LEF gives wires by layer, not the library's wire load model.
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
flow_source $platform/setRC.tcl

# CELLS
# Scan flops are placed by the scan step after the floorplan, and delay cells only by hold repair.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
# The low-power revision frees the scan-enabled clock gate, which it infers from register enables.
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)} {
    unset_dont_use sg13g2_slgcp_1
}
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_port_buffer sg13g2_buf_1

# RULES
# Registers keep their polarity and their twins, so that the equivalence and sign-off checks
# can pair them one to one with the RTL.
set_design_rules -same_polarity -no_loops -keep_tap_names -keep_macros -keep_cells
set_register_policy keep
set_keep_registers

# The placement stage keeps the buffers built here, so none are handed over to it.
set_layout_estimate -figures {hand_over 0}

# DESIGN
set files {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend files $line
    }
}
close $list

set read_args [list -top $top -ignore_assertions -no_data_files]
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend read_args -parameter $parameter
    }
}
foreach dir [expr {[info exists ::env(SYNTH_INCLUDE)] ? $::env(SYNTH_INCLUDE) : {}}] {
    lappend read_args -include $dir
}
read_rtl {*}$read_args {*}$files

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# A clock gate whose enable is constant would otherwise be dropped.
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# CLOCK GATING
# Only the low-power revision gates. A group of fewer than 11 register bits saves less than its gate
# draws, and the tree builder may leave a clock of ten registers or fewer with no tree.
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells sg13g2_slgcp_1 -min_bits 11
}

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
if {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING)} {
    write_hints $out/hints
}
write_netlist $out/$top.v
