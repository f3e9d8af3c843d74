include = "signoff/qlb_slice_lp.limits.toml"
design = "build/lowpower/design.json"
patience = 2

[files]
synth = "build/slice_lp/synth.v"
def = "build/slice_lp/final.def"
gds = "build/slice_lp/final.gds"

# Release 1.1's outline and pins
# The revision takes release 1.1's place in the chip, so it keeps the signal pins, their order
# and the outline of release 1.1's final layout. The supply pins are compared by the project's
# own check of the two abstracts.
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power revision is a drop-in replacement for release 1.1 in the chip floorplan"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/slice_lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_lp/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/slice_lp/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/slice_lp/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/slice_lp/tap.sdc"]

# Port budgets beyond the locked interfaces
[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["mig_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["clk", "tck", "rst_n", "trst_n", "scan_en", "test_mode"]
driver = "BUFx4_ASAP7_75t_R"

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "qlb_engine"
lef = "build/engine/views/qlb_engine.lef"
gds = "build/engine/final.gds"
lib = { slow = "build/engine/views/qlb_engine_SS.lib", typical = "build/engine/views/qlb_engine_TT.lib", fast = "build/engine/views/qlb_engine_FF.lib" }
report = "build/engine/signoff_record/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, "qlb_engine/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain wiring and lockup latches are added by the layout flow after synthesis; the engines' scan inputs are tied to the slice's scan inputs in the RTL and driven by the chains after stitching, and the engines read them only while scan_en is high"

[[allow]]
what = "unread_input"
names = ["mig_data[288]", "mig_data[289]", "mig_data[290]", "mig_data[291]", "mig_data[292]", "mig_data[293]", "mig_data[294]", "mig_data[295]"]
reason = "the reserved byte of the migration word is ignored, as the interface specification states"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches keep hold between clock-gated branches of a scan chain"

# BIST status bench
# One run for each BIST fix, with a fault armed in one memory, as tests/bist_status/runs.txt lists
[[extra_bench]]
top = "qlb_bist_status_tb"
files = ["tests/bist_status/qlb_bist_status_tb.sv"]
plusargs = [
    "+test=status_after_reset +sram_fault=g_sram[22]. +sram_fault_addr=139 +sram_fault_bit=17 +sram_fault_value=1",
    "+test=status_after_request +sram_fault=g_sram[16]. +sram_fault_addr=65 +sram_fault_bit=40 +sram_fault_value=0",
    "+test=status_after_sweep +sram_fault=g_sram[4]. +sram_fault_addr=187 +sram_fault_bit=3 +sram_fault_value=1",
    "+test=run_bit_after_tms_reset +sram_fault=g_sram[9]. +sram_fault_addr=33 +sram_fault_bit=58 +sram_fault_value=0",
]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
reason = "rst_n is asynchronous and enters the clk domain only through the three-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the synchronizer is bypassed and the tester drives rst_n as a synchronous input, changed only between scan loads"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP flops asynchronously; IEEE 1149.1 keeps tms high at its release, so the controller stays in Test-Logic-Reset whichever tck edge the release meets"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_run_bit*"]
to = ["u_mbist.u_run_sync.meta"]
reason = "the BIST run bit enters clk through a two-flop synchronizer, and a rising edge of its output starts a run"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
to = ["u_tap.u_done_sync.meta"]
reason = "the BIST done flag is a level that enters tck through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_sram*.u_wrap.fail", "g_sram*.u_wrap.fail_addr"]
gated_by = ["u_tap.u_done_sync.q"]
reason = "the status words stop changing at least 256 cycles before done rises; the TAP copies them into tck only while the synchronized done is low and holds the copy from the edge at which it reads high, so the copy's last load takes settled words, and a capture reads the copy only while the synchronized done is high"

# Power
[power]
sources.VDD = [
    ["M9", 22.700, 19.000], ["M9", 22.700, 25.000], ["M9", 22.700, 31.000],
    ["M9", 22.700, 119.000], ["M9", 22.700, 125.000], ["M9", 22.700, 131.000],
    ["M9", 22.700, 219.000], ["M9", 22.700, 225.000], ["M9", 22.700, 231.000],
    ["M9", 72.700, 69.000], ["M9", 72.700, 75.000], ["M9", 72.700, 81.000],
    ["M9", 72.700, 169.000], ["M9", 72.700, 175.000], ["M9", 72.700, 181.000],
    ["M9", 122.700, 19.000], ["M9", 122.700, 25.000], ["M9", 122.700, 31.000],
    ["M9", 122.700, 119.000], ["M9", 122.700, 125.000], ["M9", 122.700, 131.000],
    ["M9", 122.700, 219.000], ["M9", 122.700, 225.000], ["M9", 122.700, 231.000],
    ["M9", 172.700, 69.000], ["M9", 172.700, 75.000], ["M9", 172.700, 81.000],
    ["M9", 172.700, 169.000], ["M9", 172.700, 175.000], ["M9", 172.700, 181.000],
    ["M9", 222.700, 19.000], ["M9", 222.700, 25.000], ["M9", 222.700, 31.000],
    ["M9", 222.700, 119.000], ["M9", 222.700, 125.000], ["M9", 222.700, 131.000],
    ["M9", 222.700, 219.000], ["M9", 222.700, 225.000], ["M9", 222.700, 231.000],
]
sources.VSS = [
    ["M9", 27.300, 69.000], ["M9", 27.300, 75.000], ["M9", 27.300, 81.000],
    ["M9", 27.300, 169.000], ["M9", 27.300, 175.000], ["M9", 27.300, 181.000],
    ["M9", 77.300, 19.000], ["M9", 77.300, 25.000], ["M9", 77.300, 31.000],
    ["M9", 77.300, 119.000], ["M9", 77.300, 125.000], ["M9", 77.300, 131.000],
    ["M9", 77.300, 219.000], ["M9", 77.300, 225.000], ["M9", 77.300, 231.000],
    ["M9", 127.300, 69.000], ["M9", 127.300, 75.000], ["M9", 127.300, 81.000],
    ["M9", 127.300, 169.000], ["M9", 127.300, 175.000], ["M9", 127.300, 181.000],
    ["M9", 177.300, 19.000], ["M9", 177.300, 25.000], ["M9", 177.300, 31.000],
    ["M9", 177.300, 119.000], ["M9", 177.300, 125.000], ["M9", 177.300, 131.000],
    ["M9", 177.300, 219.000], ["M9", 177.300, 225.000], ["M9", 177.300, 231.000],
    ["M9", 227.300, 69.000], ["M9", 227.300, 75.000], ["M9", 227.300, 81.000],
    ["M9", 227.300, 169.000], ["M9", 227.300, 175.000], ["M9", 227.300, 181.000],
]
