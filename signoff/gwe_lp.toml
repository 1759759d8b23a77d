# Low-power revision gwe_lp: the released RTL at 115 MHz (8.695 ns), synthesized with clock gates
# inferred from register enables, and laid out in the compact derivative's outline with its pins,
# budgets and supply grid, in build/gwe_lp (make REVISION=gwe_lp). Its feed points are the ends of
# its TopMetal2 straps (make REVISION=gwe_lp power-sources), which are the derivative's.
include = ["signoff/gwe_lp.limits.toml", "signoff/gwe_lp_sources.toml"]
design = "design_compact.json"

[files]
synth = "build/gwe_lp/synth/gwe.v"
def = "build/gwe_lp/final.def"
gds = "build/gwe_lp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gwe_func.sdc"]
vars = { GWE_REVISION = "gwe_lp" }

[[mode]]
name = "shift"
sdc = ["constraints/gwe_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into eight chains after the first placement; the RTL ties the scan outputs low"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word on a word address, and the byte lanes of a write come from s_axi_wstrb, so the two low address bits select nothing"
