# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The chip can reach the block's TopMetal2 straps only at the block's edges. Fed from both ends,
# a strap of width w and pitch p across a die of width L drops J p (R/w) L^2 / 8; at twice the
# expected 2.7e-8 A/um2, L = 2,160 um and 0.0145 ohm/sq, 4 um every 150 um gives 17 mV (1.5%),
# half the limit. TopMetal1 and the Metal1 rails add under 0.2 mV at 75.6 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 150.0 -offset 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross each macro's upright Metal4 supply pins. Six pairs over a 512x32 macro
# take an eighth of its Metal5 tracks, and the rest carry signals across the macro rows.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
