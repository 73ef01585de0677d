include = "signoff/band.limits.toml"
design = "designs/band.json"

# POWER
# The workload runs the ring at the 20 ns that the functional mode signs off
# from the start, and power is taken from the start of the tracking run.
[power]
workload = "test=workload"
from_ns = "clocks_set_ns"

[files]
synth = "build/band/1_synth_ports.v"
odb = "build/band/6_final.odb"
gds = "build/band/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/band_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/band_shift.sdc"]

# PARTITION PORT BUDGETS
# Top link ports are registered on both sides: each side gets 35% of the period.
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "code_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.722]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "band_id*"
modes = ["func"]
input_ns = [0.0, 0.722]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.722]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "code_req_*"
modes = ["func"]
output_ns = [0.0, 0.722]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "dump_*"
modes = ["func"]
output_ns = [0.0, 0.722]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.722]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.722]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "rst_ring_n"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
# Shift: chains pass from one partition to the next within the 10 ns shift period.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 6.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 4.95]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "code_rsp_*"
modes = ["shift"]
input_ns = [0.0, 6.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "band_id*"
modes = ["shift"]
input_ns = [0.0, 6.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 6.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "code_req_*"
modes = ["shift"]
output_ns = [0.0, 6.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "dump_*"
modes = ["shift"]
output_ns = [0.0, 6.5]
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
name = "rst_ring_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
# Clock and scan enable drivers.
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports and drives scan_out low"

# CLOCK DOMAIN CROSSINGS
# The ring node's four-phase link between clk_ring and clk_core.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.transfer_request", "u_ring.transfer_acknowledge", "u_ring.core_up", "u_ring.core_in_reset"]
reason = "single-bit handshake and status flags, each straight from a register into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_address", "u_ring.transfer_write", "u_ring.transfer_data"]
reason = "transfer register held from the request until the acknowledge; captured by the core port when its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_return_data"]
reason = "read data held from the acknowledge until the request falls; captured by the ring side when its synchronized acknowledge ends a read"

[[crossing]]
scheme = "static"
from = ["band_id"]
reason = "partition number, tied to a constant at the top; it only selects the node's ring address"

# NETLIST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of the scan chains, inserted by the scan stitching"

