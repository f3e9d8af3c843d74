include = "signoff/qlb_engine_1500.limits.toml"
design = "build/grade1500/qlb_engine.json"

[files]
synth = "build/engine_1500/synth.v"
def = "build/engine_1500/final.def"
gds = "build/engine_1500/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/engine_1500/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_1500/shift.sdc"]

# Port budgets against the slice
[[timing.port]]
name = ["start", "rst_n", "ct_in*", "key_in*"]
input_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["done", "sid_out*"]
output_ns = [0.0, 0.500]
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["clk", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and segment wiring are added by the layout flow after synthesis"

