include = "signoff/trestle.limits.toml"
design = "designs/trestle_b.json"

# REVISION B
# The top of revision B is the routed top of revision A, unchanged, around
# four copies of the partition's metal-only ECO. Only its GDS is written again,
# with the partition's new layout (make trestle_b). Its database is revision
# A's own file, so there is nothing to freeze it against.

# POWER
# The workload runs the ring at the 20 ns that the functional mode signs off
# from the start, so its set-up takes about 425 us, and power is taken from
# the start of the tracking run.
[power]
workload = "test=workload"
from_ns = "clocks_set_ns"
# Feed points: one bump site every bump pitch along each M9 strap. Generated:
# the power grid stage (flow/scripts/pdn.tcl) writes these lines to
# build/trestle/reports/bump_sites.toml, and 'make bump-sites-check' compares
# them with the lines here.
sources.VDD = [["M9", 580.080, 25.000], ["M9", 580.080, 75.000], ["M9", 580.080, 125.000], ["M9", 530.080, 25.000], ["M9", 530.080, 75.000], ["M9", 530.080, 125.000], ["M9", 480.080, 25.000], ["M9", 480.080, 75.000], ["M9", 480.080, 125.000], ["M9", 480.080, 175.000], ["M9", 480.080, 225.000], ["M9", 430.080, 25.000], ["M9", 430.080, 75.000], ["M9", 430.080, 125.000], ["M9", 430.080, 175.000], ["M9", 430.080, 225.000], ["M9", 380.080, 25.000], ["M9", 380.080, 75.000], ["M9", 380.080, 125.000], ["M9", 380.080, 175.000], ["M9", 380.080, 225.000], ["M9", 330.080, 25.000], ["M9", 330.080, 75.000], ["M9", 330.080, 125.000], ["M9", 330.080, 175.000], ["M9", 330.080, 225.000], ["M9", 280.080, 25.000], ["M9", 280.080, 75.000], ["M9", 280.080, 125.000], ["M9", 280.080, 175.000], ["M9", 280.080, 225.000], ["M9", 230.080, 25.000], ["M9", 230.080, 75.000], ["M9", 230.080, 125.000], ["M9", 230.080, 175.000], ["M9", 230.080, 225.000], ["M9", 180.080, 25.000], ["M9", 180.080, 75.000], ["M9", 180.080, 125.000], ["M9", 180.080, 175.000], ["M9", 180.080, 225.000], ["M9", 130.080, 25.000], ["M9", 130.080, 75.000], ["M9", 130.080, 125.000], ["M9", 130.080, 175.000], ["M9", 130.080, 225.000], ["M9", 80.080, 25.000], ["M9", 80.080, 75.000], ["M9", 80.080, 125.000], ["M9", 80.080, 175.000], ["M9", 80.080, 225.000], ["M9", 30.080, 25.000], ["M9", 30.080, 75.000], ["M9", 30.080, 125.000], ["M9", 30.080, 175.000], ["M9", 30.080, 225.000]]
sources.VSS = [["M9", 605.080, 50.000], ["M9", 605.080, 100.000], ["M9", 555.080, 50.000], ["M9", 555.080, 100.000], ["M9", 505.080, 50.000], ["M9", 505.080, 100.000], ["M9", 455.080, 50.000], ["M9", 455.080, 100.000], ["M9", 455.080, 150.000], ["M9", 455.080, 200.000], ["M9", 455.080, 250.000], ["M9", 405.080, 50.000], ["M9", 405.080, 100.000], ["M9", 405.080, 150.000], ["M9", 405.080, 200.000], ["M9", 405.080, 250.000], ["M9", 355.080, 50.000], ["M9", 355.080, 100.000], ["M9", 355.080, 150.000], ["M9", 355.080, 200.000], ["M9", 355.080, 250.000], ["M9", 305.080, 50.000], ["M9", 305.080, 100.000], ["M9", 305.080, 150.000], ["M9", 305.080, 200.000], ["M9", 305.080, 250.000], ["M9", 255.080, 50.000], ["M9", 255.080, 100.000], ["M9", 255.080, 150.000], ["M9", 255.080, 200.000], ["M9", 255.080, 250.000], ["M9", 205.080, 50.000], ["M9", 205.080, 100.000], ["M9", 205.080, 150.000], ["M9", 205.080, 200.000], ["M9", 205.080, 250.000], ["M9", 155.080, 50.000], ["M9", 155.080, 100.000], ["M9", 155.080, 150.000], ["M9", 155.080, 200.000], ["M9", 155.080, 250.000], ["M9", 105.080, 50.000], ["M9", 105.080, 100.000], ["M9", 105.080, 150.000], ["M9", 105.080, 200.000], ["M9", 105.080, 250.000], ["M9", 55.080, 50.000], ["M9", 55.080, 100.000], ["M9", 55.080, 150.000], ["M9", 55.080, 200.000], ["M9", 55.080, 250.000], ["M9", 5.080, 50.000], ["M9", 5.080, 100.000], ["M9", 5.080, 150.000], ["M9", 5.080, 200.000], ["M9", 5.080, 250.000]]

[files]
synth = "build/trestle/1_synth_ports.v"
odb = "build/trestle/6_final.odb"
gds = "build/trestle_b/6_final.gds"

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
lef = "build/band_b/band.lef"
gds = "build/band_b/6_final.gds"
lib = { slow = "build/band_b/band_slow.lib", typical = "build/band_b/band_typical.lib", fast = "build/band_b/band_fast.lib" }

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
hold = { scan_en = 0, "scan_in*" = 0, "u_band*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL declares the ports, drives scan_out low and passes scan_in from one partition to the next, the stitching puts the top's own segment ahead of the partitions behind a gate on scan_en, and a partition reads scan_in only in shift, so the functional comparison holds scan_in low"

# CLOCK DOMAIN CROSSINGS
# Reset inputs enter their own synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_nav_n", "rst_ring_n"]
reason = "asynchronous reset inputs, asserted asynchronously and released through a two-flop reset synchronizer in each domain that they reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_record_fifo.read_gray", "u_record_fifo.u_write_pointer_sync.async_in"]
reason = "Gray-coded pointers of the two-entry record FIFO between clk_core and clk_nav, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_record_fifo.entries"]
reason = "FIFO words written before the write pointer moves; read only while the synchronized write pointer shows them full"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.transfer_request", "u_ring.transfer_acknowledge", "u_ring.core_up", "u_ring.core_in_reset"]
reason = "the ring node's single-bit handshake and status flags, each straight from a register into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_address", "u_ring.transfer_write", "u_ring.transfer_data"]
reason = "transfer register held from the request until the acknowledge; captured by the core port when its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_return_data"]
reason = "read data held from the acknowledge until the request falls; captured by the ring side when its synchronized acknowledge ends a read"

# NETLIST STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the top's chain segments and the partitions, inserted by the scan stitching"
