include = "signoff/band.limits.toml"
design = "designs/band.json"

[files]
synth = "build/band/1_synth.v"
odb = "build/band/6_final.odb"
gds = "build/band/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/band_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/band_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports and drives scan_out low"
