# PICTURE OF A PLACED OR ROUTED DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

set die [ord::get_die_area]
save_image -area $die -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
