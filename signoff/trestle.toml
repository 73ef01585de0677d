include = "signoff/trestle.limits.toml"
design = "designs/trestle.json"

[files]
synth = "build/trestle/1_synth.v"
odb = "build/trestle/6_final.odb"
gds = "build/trestle/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/trestle_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/trestle_shift.sdc"]

# TOP PORT BUDGETS OUTSIDE THE LOCKED ONES
# Outside shift the chain ports take the budget of the interface on their clock.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "axis_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "band"
lef = "build/band/band.lef"
gds = "build/band/6_final.gds"
lib = { slow = "build/band/band_slow.lib", typical = "build/band/band_typical.lib", fast = "build/band/band_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports and drives scan_out low"
