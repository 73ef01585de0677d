import os
import re

import odb
from openroad import Design, Tech

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build_dir = os.environ["BUILD_DIR"]
report = os.path.join(build_dir, "reports", "eco_route.txt")
markers = os.path.join(build_dir, "reports", "eco_route_drc.rpt")
for path in (report, markers):
    if os.path.exists(path):
        os.remove(path)

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {root}/flow/scripts/open.tcl")
design.evalTclString("open_stage 5_1_functional_patch 0")
block = design.getBlock()

with open(os.path.join(build_dir, "reports", "eco_nets.txt")) as handle:
    touched = set(handle.read().split())


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            yield piece.shape


def obstruct(shape, obstructions):
    if not shape.isVia():
        obstructions.append(odb.dbObstruction_create(block, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                                     shape.xMax(), shape.yMax()))
        return
    via = shape.getTechVia() or shape.getVia()
    origin = via.getBBox()
    dx = shape.xMin() - origin.xMin()
    dy = shape.yMin() - origin.yMin()
    for box in via.getBoxes():
        if box.getTechLayer() is not None:
            obstructions.append(odb.dbObstruction_create(block, box.getTechLayer(), box.xMin() + dx, box.yMin() + dy,
                                                         box.xMax() + dx, box.yMax() + dy))


# HELD WIRES
# On a routed block the router rips up and routes again every wired net in
# its first passes, which took over two hours here and stopped on a pin of an
# untouched net (DRT-1231). Every net that the patch did not touch is taken
# out of its view instead: the wire is detached, its shapes stand in as
# obstructions, and its pins are disconnected. Nets on ports stay, because
# the router stops on a port without a net. The router keeps the end-of-line
# keep-out only between wires, so a new wire can still break it against a
# held one, which sign-off's routing check finds.
released = []
for inst in block.getInsts():
    if inst.isDoNotTouch():
        inst.setDoNotTouch(False)
        released.append(inst)
for net in block.getNets():
    if net.isDoNotTouch():
        net.setDoNotTouch(False)
        released.append(net)

held = []
obstructions = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or net.getName() in touched or wire is None or len(net.getBTerms()) > 0:
        continue
    for shape in wire_shapes(wire):
        obstruct(shape, obstructions)
    wire.detach()
    pins = [(iterm.getInst(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    held.append((net, wire, pins))

# ROUTE
# The stored pin access of the base serves, since no cell moved. Four
# threads, so that a rerun gives the same wires.
design.evalTclString("set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
design.evalTclString("set_thread_count 4")
design.evalTclString(f"detailed_route -no_pin_access -output_drc {markers} -droute_end_iter 30 -verbose 1")

# RESTORE
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
rewired = []
for net, wire, pins in held:
    for inst, pin in pins:
        inst.findITerm(pin).connect(net)
    if net.getWire() is not None:
        rewired.append(net.getName())
        odb.dbWire_destroy(net.getWire())
    wire.attach(net)
for item in released:
    item.setDoNotTouch(True)
if rewired:
    raise RuntimeError(f"eco route: the router wired held nets {rewired[:5]}")

# CHECKS
violations = 0
if os.path.exists(markers):
    with open(markers) as handle:
        violations = len(re.findall(r"^\s*violation type:", handle.read(), flags=re.M))
antenna_nets = int(design.evalTclString(f"check_antennas -report_file {build_dir}/reports/eco_antennas.txt"))
routed = int(design.evalTclString("design_is_routed -verbose"))
port_nets = sum(1 for net in block.getNets() if not net.isSpecial() and len(net.getBTerms()) > 0)

with open(report, "w") as handle:
    handle.write(f"nets held with their wires: {len(held)}\n")
    handle.write(f"nets routed: {len(touched)} touched by the patch, {port_nets} on ports\n")
    handle.write(f"router violations: {violations}\n")
    handle.write(f"antenna nets: {antenna_nets}\n")
    handle.write(f"all nets routed: {routed}\n")

if violations > 0 or antenna_nets > 0 or not routed:
    design.evalTclString(f"write_db {build_dir}/5_3_route_eco_failed.odb")
    raise RuntimeError(f"eco route is not clean: {violations} markers, {antenna_nets} antenna nets, routed {routed}")

design.evalTclString("save_stage 5_3_route_eco")
