include = ["signoff/gwe.limits.toml", "signoff/gwe_sources.toml"]
design = "design.json"

# The function mode takes the ECO budgets with revision = "eco".
[vars]
revision = "eco"

[files]
synth = "build/gwe/synth/gwe.v"
def = "build/gwe_eco/final.def"
gds = "build/gwe_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gwe_func.sdc"]
vars = { GWE_REVISION = "$revision" }

[[mode]]
name = "shift"
sdc = ["constraints/gwe_shift.sdc"]

# ECO PORT BUDGETS
# The included limits name these ports first, and the first entry that matches binds, so the sdc
# check holds them only to the base budgets: a run with -D revision=base passed it. The ECO budgets
# are held by the floorplan check's ECO mode (make eco-check), which reads them from the constraints.
[[timing.port]]
name = "bgi_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bgo_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "dsp_*"
modes = ["func"]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# FROZEN BASE
[frozen]
start = "build/gwe/final.def"
keep = ["ports", "logic", "clock_tree", "outline", "placement", "pins", "pin_order"]
except = ["bgi_*", "bgo_*"]
reason = "the I/O ECO moves the background pins to the east edge below the keep-out; every other pin, every cell of the base and the clock tree stay where the base has them"

[[goal]]
figure = "eco_disturbance_pct"
value = "100.0 * (cells_added + cells_moved + cells_removed) / placed_cells"
max = 2.0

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
