import bisect
import collections
import math
import os
import re

import odb
from openroad import Design, Tech

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build_dir = os.environ["BUILD_DIR"]
base_dir = os.environ["BASE_DIR"]
report = os.path.join(build_dir, "reports", "eco_route.txt")
markers = os.path.join(build_dir, "reports", "eco_route_drc.rpt")
landing_report = os.path.join(build_dir, "reports", "eco_landings.txt")
for path in (report, markers, landing_report):
    if os.path.exists(path):
        os.remove(path)

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {root}/flow/scripts/open.tcl")
design.evalTclString("open_stage 5_1_functional_patch 0")
block = design.getBlock()
layers = block.getTech()
m2 = layers.findLayer("M2")
nm = block.getDbUnitsPerMicron() // 1000

base_db = odb.dbDatabase.create()
odb.read_db(base_db, os.path.join(base_dir, "6_final.odb"))
base = base_db.getChip().getBlock()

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


# The path iterator leaves out a wire's patches, the rectangles that the
# router adds at pads and line ends (RECT in DEF). The decoder gives each
# patch's layer and point, and the wire's operands after its opcode give
# the offsets.
patch_opcode = 14


def wire_patches(wire):
    offsets = [[wire.getData(index + step) for step in range(4)] for index in range(wire.length())
               if wire.getOpcode(index) & 0x1F == patch_opcode]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x, y = 0, 0
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        if kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()
        elif kind == odb.dbWireDecoder.RECT:
            left, bottom, right, top = offsets.pop(0)
            yield decoder.getLayer().getName(), (x + left, y + bottom, x + right, y + top)


def via_origin(shape):
    via = shape.getTechVia() or shape.getVia()
    box = via.getBBox()
    return via, shape.xMin() - box.xMin(), shape.yMin() - box.yMin()


def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes() if box.getTechLayer() is not None]


def shape_boxes(shape):
    if shape.isVia():
        return via_boxes(*via_origin(shape))
    return [(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]


def wire_boxes(wire):
    for shape in wire_shapes(wire):
        yield from shape_boxes(shape)
    yield from wire_patches(wire)


def special_boxes(net):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                x, y = sbox.getViaXY()
                yield from via_boxes(sbox.getTechVia() or sbox.getBlockVia(), x, y)
            else:
                yield sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())


def pin_boxes(iterm):
    return [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for layer, box in iterm.getGeometries()
            if layer.getName() == "M1"]


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def gap(one, two):
    return max(one[0] - two[2], two[0] - one[2], 0), max(one[1] - two[3], two[1] - one[3], 0)


def covered(box, boxes):
    xs = sorted({box[0], box[2]} | {v for b in boxes for v in (b[0], b[2]) if box[0] < v < box[2]})
    ys = sorted({box[1], box[3]} | {v for b in boxes for v in (b[1], b[3]) if box[1] < v < box[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                return False
    return True


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# DONT TOUCH
released = []
for inst in block.getInsts():
    if inst.isDoNotTouch():
        inst.setDoNotTouch(False)
        released.append(inst)
for net in block.getNets():
    if net.isDoNotTouch():
        net.setDoNotTouch(False)
        released.append(net)

ports = {net.getName() for net in block.getNets() if not net.isSpecial() and net.getBTerms()} - touched


def outside_vias(net):
    found = set()
    if net.getWire() is None:
        return found
    pins = [pin_boxes(iterm) for iterm in net.getITerms()]
    for shape in wire_shapes(net.getWire()):
        if shape.isVia():
            via, x, y = via_origin(shape)
            boxes = dict(via_boxes(via, x, y))
            if "M1" in boxes and "V1" in boxes:
                for boxes_of_pin in pins:
                    if any(overlaps(boxes["M1"], pin) for pin in boxes_of_pin) and not covered(boxes["M1"], boxes_of_pin):
                        found.add((net.getName(), via.getName(), x, y))
    return found


# NETS IN VIEW BESIDE THE PATCH
# The router checks the end-of-line keep-out only between nets that it
# routes, not against a held net's obstructions: in eco_b on band_route_6 the
# patched u_sequencer.job_config[15] ended an M4 run at (98.627, 38.6) um
# within the keep-out of the held _19005_ (three Lef58EolKeepOut/M4 markers
# in sign-off's routing check). Such a neighbour stays in view with its wires
# and pins, like a port net, so that the router sees both. The same holds for
# M2 corner spacing: in eco_b on band_route_8 the patched net2764 came within
# the corner spacing of the held _00944_ and _00946_ at y = 28.521 um (two
# Corner_Spacing/M2 markers in sign-off's routing check).
beside_patch = {"_19005_", "_00944_", "_00946_"}
missing = sorted(name for name in beside_patch if block.findNet(name) is None)
if missing:
    raise RuntimeError(f"eco route: no net {missing} to keep in view beside the patch")
ports |= beside_patch - touched


# A port net that the router takes up again may move a V1 via that stands
# past its pin, which changes M1 (clk_ring in eco_b on band_route_5). Such a
# net is routed as a touched one, so that its pins keep their base vias.
past_pins = {name for name in ports if outside_vias(block.findNet(name))}
touched |= past_pins
ports -= past_pins


# Pins with shapes above M1 (the flops' D) are reached on M2 and keep their
# own access.
routed_pins = []
for name in sorted(touched):
    net = block.findNet(name)
    for iterm in net.getITerms():
        if {layer.getName() for layer, box in iterm.getGeometries()} == {"M1"}:
            routed_pins.append((net, iterm))

# NEARBY SHAPES
# M1, V1 and M2 of wires, pins and cell obstructions around the routed pins,
# with their nets, for the spacing checks below.
bin_size = 2000 * nm


def bins(box):
    return [(i, j) for i in range(box[0] // bin_size, box[2] // bin_size + 1)
            for j in range(box[1] // bin_size, box[3] // bin_size + 1)]


search = collections.defaultdict(list)
for net, iterm in routed_pins:
    box = iterm.getBBox()
    area = (box.xMin() - 400 * nm, box.yMin() - 400 * nm, box.xMax() + 400 * nm, box.yMax() + 400 * nm)
    for key in bins(area):
        search[key].append(area)


def searched(box):
    return any(overlaps(box, area) for key in bins(box) for area in search.get(key, ()))


nearby = []
for net in block.getNets():
    if net.isSpecial():
        boxes = special_boxes(net)
    elif net.getWire() is not None and net.getName() not in touched:
        boxes = wire_boxes(net.getWire())
    else:
        continue
    for layer, box in boxes:
        if layer in ("M1", "V1", "M2") and searched(box):
            nearby.append((net.getName(), layer, box))
for inst in block.getInsts():
    box = inst.getBBox()
    if not searched((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
        continue
    for iterm in inst.getITerms():
        owner = iterm.getNet().getName() if iterm.getNet() is not None else ""
        for layer, shape in iterm.getGeometries():
            if layer.getName() in ("M1", "V1", "M2"):
                nearby.append((owner, layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    transform = inst.getTransform()
    for obstruction in inst.getMaster().getObstructions():
        layer = obstruction.getTechLayer()
        if layer is not None and layer.getName() in ("M1", "V1", "M2"):
            corners = [odb.Point(obstruction.xMin(), obstruction.yMin()),
                       odb.Point(obstruction.xMax(), obstruction.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs, ys = sorted(corner.x() for corner in corners), sorted(corner.y() for corner in corners)
            nearby.append(("", layer.getName(), (xs[0], ys[0], xs[1], ys[1])))

# LANDINGS
# The M1 mask must not change, yet a V1 via whose M1 enclosure stands past
# the end of a pin draws M1 of its own. The router, left to itself, moves
# such vias from one end of a pin to the other. Every M1 pin of a routed net
# therefore keeps the V1 vias that it had in the base, with the run of base
# M2 that holds each one, and the router wires the nets from M2 between
# those runs, which stand in for the pins as the nets' terminals.
#
# A run takes in the base wire's patches as well. Without them the pieces of
# net2764 and _00946_ lost the two patches by which their pads overlapped
# at (79.767, 28.521) um, and the pads' corners stood 8 nm apart; the
# router reported nothing, since it does not check one terminal against
# another (one Corner_Spacing/M2 marker in sign-off's routing check).
base_cache = {}


def base_wiring(net):
    name = net.getName()
    if name not in base_cache:
        vias, m2_boxes = [], []
        if net.getWire() is not None:
            m2_boxes = [box for layer, box in wire_boxes(net.getWire()) if layer == "M2"]
            for shape in wire_shapes(net.getWire()):
                if shape.isVia():
                    via, x, y = via_origin(shape)
                    boxes = dict(via_boxes(via, x, y))
                    if "M1" in boxes and "V1" in boxes:
                        vias.append((via.getName(), x, y, boxes))
        base_cache[name] = (vias, m2_boxes)
    return base_cache[name]


def m2_run(m2_boxes, pad):
    spans = sorted((b[0], b[2]) for b in m2_boxes if b[1] < pad[3] and pad[1] < b[3])
    low, high = pad[0], pad[2]
    grown = True
    while grown:
        grown = False
        for start, end in spans:
            if start <= high and end >= low and (start < low or end > high):
                low, high = min(low, start), max(high, end)
                grown = True
    return low, high


landings = []
for net, iterm in routed_pins:
    pins = pin_boxes(iterm)
    base_iterm = base.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName())
    base_net = base_iterm.getNet()
    if base_net is None:
        continue
    vias, m2_boxes = base_wiring(base_net)
    for via_name, x, y, boxes in vias:
        if any(overlaps(boxes["M1"], pin) for pin in pins):
            low, high = m2_run(m2_boxes, boxes["M2"])
            landings.append(dict(net=net, iterm=iterm, via=via_name, x=x, y=y, boxes=boxes, pad=boxes["M2"],
                                 run=(base_net.getName(), boxes["M2"][1], low, high),
                                 outside=not covered(boxes["M1"], pins)))


# NEW VIAS
# A pin without a base via gets a VIA12 whose M1 enclosure lies inside the
# pin, on an M2 track where its pad and a piece of 38 to 68 nm keep the
# deck's spacing to every other net. Only where no such place exists may
# the enclosure stand past the pin, which changes M1.
def m1_clear(box, others):
    for layer, other in others:
        if layer == "M1":
            dx, dy = gap(box, other)
            if not (dx >= 18 * nm or dy >= 31 * nm):
                return False
    return True


def m2_clear(box, others, end_to_end=40 * nm):
    for layer, other in others:
        if layer == "M2":
            dx, dy = gap(box, other)
            side_by_side = min(box[2], other[2]) > max(box[0], other[0])
            if not (dy >= 20 * nm or (dy >= 18 * nm and (side_by_side or dx >= 20 * nm)) or dx >= end_to_end):
                return False
    return True


def v1_clear(box, others):
    for layer, other in others:
        if layer == "V1":
            dx, dy = gap(box, other)
            if (dx == 0 or dy == 0) and max(dx, dy) < 27 * nm:
                return False
            if dx > 0 and dy > 0 and math.hypot(dx, dy) < 30 * nm:
                return False
    return True


via12 = layers.findVia("VIA12")
track_ys = sorted(block.findTrackGrid(m2).getGridY())


def other_shapes(net_name, kept, pieces):
    others = [(layer, box) for owner, layer, box in nearby if owner != net_name]
    for item in kept:
        if item["net"].getName() != net_name:
            others += [(layer, box) for layer, box in item["boxes"].items() if layer in ("M1", "V1", "M2")]
    others += [("M2", piece["box"]) for piece in pieces if piece["net"].getName() != net_name]
    return others


def place_via(net, iterm, kept, pieces, inside_only=True):
    pins = pin_boxes(iterm)
    others = other_shapes(net.getName(), kept, pieces)
    bottom, top = min(b[1] for b in pins), max(b[3] for b in pins)
    choices = []
    for x in sorted({(b[0] + b[2]) // 2 for b in pins if b[2] - b[0] == 18 * nm}):
        for y in track_ys[bisect.bisect_left(track_ys, bottom - 11 * nm):bisect.bisect_right(track_ys, top + 11 * nm)]:
            boxes = dict(via_boxes(via12, x, y))
            if not covered(boxes["V1"], pins):
                continue
            inside = covered(boxes["M1"], pins)
            if not inside and (inside_only or not m1_clear(boxes["M1"], others)):
                continue
            if not v1_clear(boxes["V1"], others):
                continue
            pad = boxes["M2"]
            stubs = [(pad[0], pad[1], pad[0] + length * nm, pad[3]) for length in (38, 48, 58, 68)]
            stubs += [(pad[2] - length * nm, pad[1], pad[2], pad[3]) for length in (38, 48, 58, 68)]
            for stub in stubs:
                if m2_clear(stub, others):
                    choices.append((abs(y - (bottom + top) / 2), x, y, stub, boxes, inside))
                    break
    if not choices:
        return None
    distance, x, y, stub, boxes, inside = min(choices)
    return dict(net=net, iterm=iterm, via=via12.getName(), x=x, y=y, boxes=boxes, pad=boxes["M2"], run=None,
                outside=not inside, stub=stub)


# PIECES
# Landings on one base run that now belong to different nets cut it in
# pieces, 36 nm apart for the end-to-end rule. Where two vias stand too close
# for that, one whose enclosure lies inside its pin gives way if its pin can
# take a new via inside it. Two vias that both stand past their pins cannot
# both stay.
def groups_of(members):
    groups = []
    for landing in members:
        if groups and groups[-1][0]["net"].getName() == landing["net"].getName():
            groups[-1].append(landing)
        else:
            groups.append([landing])
    return groups


def can_give_way(group, kept):
    if any(item["outside"] for item in group):
        return False
    rest = [item for item in kept if all(item is not other for other in group)]
    for item in group:
        if any(other["iterm"] is item["iterm"] for other in rest):
            continue
        if place_via(item["net"], item["iterm"], rest, []) is None:
            return False
    return True


unresolved = []
runs = collections.defaultdict(list)
for landing in landings:
    runs[landing["run"]].append(landing)
run_groups = []
for key in sorted(runs, key=lambda item: (item[0], item[1], item[2])):
    low, high = key[2], key[3]
    members = sorted(runs[key], key=lambda item: item["x"])
    while True:
        groups = groups_of(members)
        clash = next(((left, right) for left, right in zip(groups, groups[1:])
                      if right[0]["x"] - left[-1]["x"] < 64 * nm), None)
        if clash is None:
            break
        left, right = clash
        if can_give_way(right, landings):
            loser = right
        elif can_give_way(left, landings):
            loser = left
        else:
            unresolved.append((left, right))
            loser = left if not any(item["outside"] for item in left) else right
        landings = [item for item in landings if all(item is not other for other in loser)]
        members = [item for item in members if all(item is not other for other in loser)]
    run_groups.append((low, high, groups))


# A new line end keeps 20 nm from the corners of shapes on the next tracks,
# those of the pieces already cut included.
def next_track_shapes(band, low, high):
    shapes = [box for owner, layer, box in nearby if layer == "M2"] + [piece["box"] for piece in pieces]
    return [box for box in shapes if 0 < max(box[1] - band[1], band[0] - box[3], 0) < 20 * nm
            and box[0] < high and box[2] > low]


def end_clear(x, facing, shapes):
    for other in shapes:
        if facing > 0 and x <= other[0] < x + 20 * nm:
            return False
        if facing < 0 and x - 20 * nm < other[2] <= x:
            return False
    return True


pieces = []
for low, high, groups in run_groups:
    band = (groups[0][0]["pad"][1], groups[0][0]["pad"][3])
    cuts = [low]
    for left, right in zip(groups, groups[1:]):
        # Where the run leaves room, the cut is twice the end-to-end rule, since
        # the router's access via at a piece's end may stand past it
        # (eco_b on band_route_5: a short across a 36 nm cut).
        room = right[0]["pad"][0] - left[-1]["pad"][2]
        cut = 72 * nm if room >= 72 * nm else 36 * nm
        first, last = left[-1]["pad"][2], right[0]["pad"][0] - cut
        middle = (left[-1]["x"] + right[0]["x"]) // 2 - cut // 2
        # A cut that leaves a piece under the M2 minimum length of 37 nm leaves
        # a stacked V1 and V2 landing on it under the minimum area (eco_b on
        # band_route_5: two Min_Area markers), so cuts that keep both pieces
        # at 38 nm or more come first.
        left_start = min(cuts[-1] if len(cuts) > 1 else low, left[0]["pad"][0])

        def short_pieces(x):
            return (x - left_start < 38 * nm) + (right[-1]["pad"][2] - (x + cut) < 38 * nm and
                                                  x + cut > right[0]["pad"][2] - 38 * nm)

        choices = sorted(range(first, last + 1), key=lambda x: (short_pieces(x), abs(x - middle)))
        shapes = next_track_shapes(band, first - 40 * nm, last + 80 * nm)
        end = next((x for x in choices if end_clear(x, 1, shapes) and end_clear(x + cut, -1, shapes)), middle)
        cuts += [end, end + cut]
    cuts.append(high)
    for index, group in enumerate(groups):
        start = min(cuts[2 * index], group[0]["pad"][0])
        end = max(cuts[2 * index + 1], group[-1]["pad"][2])
        pieces.append(dict(net=group[0]["net"], box=(start, band[0], end, band[1]), landings=group))

# A piece shorter than the M2 minimum length of 37 nm grows to 38 nm where
# its track is clear, since a net in one piece gets no route to cover it,
# and a via that the router stacks on it leaves M2 under the minimum area.
short = []
for piece in pieces:
    box = piece["box"]
    if box[2] - box[0] >= 38 * nm:
        continue
    others = other_shapes(piece["net"].getName(), landings, [other for other in pieces if other is not piece])
    grow = 38 * nm - (box[2] - box[0])
    # Every start that keeps the piece over its pads is tried, nearest the
    # middle first, and a line end may face another one on its track at the
    # end-to-end rule of 31 nm.
    starts = sorted(range(box[2] - 38 * nm, box[0] + 1), key=lambda start: abs(start - (box[0] - grow // 2)))
    for start in starts:
        longer = (start, box[1], start + 38 * nm, box[3])
        if m2_clear(longer, others, end_to_end=32 * nm):
            piece["box"] = longer
            break
    else:
        short.append(piece)

landed = {pin_name(item["iterm"]) for item in landings}
no_via = []
for net, iterm in routed_pins:
    if pin_name(iterm) in landed:
        continue
    landing = place_via(net, iterm, landings, pieces) or place_via(net, iterm, landings, pieces, inside_only=False)
    if landing is None:
        no_via.append(pin_name(iterm))
        continue
    landings.append(landing)
    pieces.append(dict(net=net, box=landing["stub"], landings=[landing]))
if no_via:
    raise RuntimeError(f"eco route: no place for a via on {no_via[:5]}")
odb.dbDatabase.destroy(base_db)

# TERMINALS
# Each piece becomes a port of its net on M2 for the route, and the nets get
# new guides to them. A net in one piece and with no pin of its own left
# needs no route, so its piece only blocks the others.
net_pieces = collections.defaultdict(list)
for piece in pieces:
    net_pieces[piece["net"].getName()].append(piece)
design.evalTclString("set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]")
design.evalTclString("global_route -start_incremental")
for net, iterm in routed_pins:
    iterm.disconnect()
terminals = []
obstructions = []
for name, items in sorted(net_pieces.items()):
    net = block.findNet(name)
    for piece in items:
        if len(items) == 1 and not net.getBTerms() and not any(iterm.getNet() is not None for iterm in net.getITerms()):
            obstructions.append(odb.dbObstruction_create(block, m2, *piece["box"]))
            continue
        bterm = odb.dbBTerm_create(net, f"eco_landing_{len(terminals)}")
        bterm.setIoType("INOUT")
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, m2, *piece["box"])
        bpin.setPlacementStatus("PLACED")
        terminals.append(bterm)
design.evalTclString("global_route -end_incremental")

# HELD WIRES
# On a routed block the router rips up and routes again every wired net in
# its first passes, which took over two hours here and stopped on a pin of an
# untouched net (DRT-1231). Every other net is therefore taken out of its
# view: its wire is detached, its pins are disconnected, and its shapes
# within 2 um of a routed net's guides stand in as obstructions. Farther
# shapes and the held nets' guides are left out for the route, since with
# all 2.1 million shapes the router passed 11.5 GB in its first pass.
#
# The router checks the end-of-line rules against obstructions one rectangle
# at a time, so a wire's segments and via pads are merged along each track
# first. Left apart, a pad over a segment's end hid the real line end, and
# the router broke the keep-out there. Held nets kept as special wiring
# were no better: the router broke end-of-line and corner rules against
# them as well.
directions = {"M1": "V", "M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
reach = collections.defaultdict(list)
for name in touched | ports:
    for guide in block.findNet(name).getGuides():
        box = guide.getBox()
        area = (box.xMin() - 2000 * nm, box.yMin() - 2000 * nm, box.xMax() + 2000 * nm, box.yMax() + 2000 * nm)
        for key in bins(area):
            reach[key].append(area)


def within(box, areas):
    return any(overlaps(box, area) for key in bins(box) for area in areas.get(key, ()))


def merged(boxes):
    tracks = collections.defaultdict(list)
    rest = []
    for layer, box in boxes:
        direction = directions.get(layer)
        if direction == "H":
            tracks[(layer, direction, box[1], box[3])].append((box[0], box[2]))
        elif direction == "V":
            tracks[(layer, direction, box[0], box[2])].append((box[1], box[3]))
        else:
            rest.append((layer, box))
    for (layer, direction, low, high), spans in tracks.items():
        spans.sort()
        start, end = spans[0]
        for span in spans[1:] + [None]:
            if span is not None and span[0] <= end:
                end = max(end, span[1])
                continue
            rest.append((layer, (start, low, end, high) if direction == "H" else (low, start, high, end)))
            if span is not None:
                start, end = span
    return rest


held = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or net.getName() in touched or net.getName() in ports or wire is None:
        continue
    for layer, box in merged(list(wire_boxes(wire))):
        if within(box, reach):
            obstructions.append(odb.dbObstruction_create(block, layers.findLayer(layer), *box))
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(), guide.isJumper(),
               guide.isConnectedToTerm()) for guide in net.getGuides()]
    net.clearGuides()
    wire.detach()
    pins = [(iterm.getInst(), iterm.getMTerm().getName()) for iterm in net.getITerms()]
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    held.append((net, wire, pins, guides))

# Nets on ports stay in view with their wires and pins, since the router
# stops on a port whose net has no pins or no guides. The router routes
# them again, so their V1 vias that stand past a pin are noted, and one that
# moves shows in the report.
port_vias = set().union(*(outside_vias(block.findNet(name)) for name in ports))

# ROUTE
# Pin access runs again, for the new terminals. Four threads, so that a
# rerun gives the same wires. The command's own error is caught here, since
# the Python session would only print it and go on.
design.evalTclString("set_thread_count 4")
status = design.evalTclString(f"catch {{detailed_route -output_drc {markers} -droute_end_iter 30 -verbose 1}} "
                              "route_message")
if status.strip() != "0":
    raise RuntimeError(f"eco route: detailed_route stopped: {design.evalTclString('set route_message')}")

# RESTORE
# The pieces join their nets' wires with their vias, each via on its pin.
for bterm in terminals:
    odb.dbBTerm_destroy(bterm)
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)
for net, iterm in routed_pins:
    iterm.connect(net)
for name, items in sorted(net_pieces.items()):
    net = block.findNet(name)
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    for piece in items:
        # A piece that lies within its vias' pads is no wire: written as one,
        # it stands as an M2 shape of its own under the minimum area
        # (band_route_5: two stacked V1 and V2 landings).
        box = piece["box"]
        if not covered(box, [landing["pad"] for landing in piece["landings"]]):
            y = (box[1] + box[3]) // 2
            half = (box[3] - box[1]) // 2
            encoder.newPath(m2, "ROUTED")
            encoder.addPoint(box[0] + half, y)
            encoder.addPoint(box[2] - half, y)
        for landing in piece["landings"]:
            encoder.newPath(m2, "ROUTED")
            encoder.addPoint(landing["x"], landing["y"])
            encoder.addTechVia(layers.findVia(landing["via"]))
            encoder.addITerm(landing["iterm"])
    encoder.end()
    net.setWireOrdered(False)
rewired = []
for net, wire, pins, guides in held:
    for inst, pin in pins:
        inst.findITerm(pin).connect(net)
    for layer, via_layer, box, congested, jumper, to_term in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(to_term)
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
all_routed = int(design.evalTclString("design_is_routed -verbose"))
moved = port_vias ^ set().union(*(outside_vias(block.findNet(name)) for name in ports))
kept = [item for item in landings if item["run"] is not None]
added = [item for item in landings if item["run"] is None]

with open(landing_report, "w") as handle:
    for item in sorted(landings, key=lambda item: (item["net"].getName(), pin_name(item["iterm"]))):
        kind = ("new" if item["run"] is None else "base") + (", past the pin" if item["outside"] else "")
        handle.write(f"{item['net'].getName():40} {pin_name(item['iterm']):48} {item['x'] / (1000 * nm):9.3f} "
                     f"{item['y'] / (1000 * nm):9.3f}  {kind}\n")
    for net_name, via_name, x, y in sorted(moved):
        handle.write(f"moved on a port net: {net_name} {via_name} at {x / (1000 * nm):.3f} {y / (1000 * nm):.3f}\n")
    for left, right in unresolved:
        handle.write(f"unresolved: {pin_name(left[-1]['iterm'])} and {pin_name(right[0]['iterm'])} "
                     f"stand {(right[0]['x'] - left[-1]['x']) / nm:.0f} nm apart\n")

with open(report, "w") as handle:
    handle.write(f"nets held with their wires: {len(held)}, with {len(obstructions)} obstructions in the "
                 f"router's reach\n")
    handle.write(f"nets routed: {len(touched) - len(past_pins)} touched by the patch, {len(past_pins)} on ports with "
                 f"vias past their pins, {len(ports)} other nets on ports with their own pins or in view beside the patch\n")
    handle.write(f"pin vias: {len(kept)} kept from the base ({sum(item['outside'] for item in kept)} past their pins), "
                 f"{len(added)} new ({sum(item['outside'] for item in added)} past their pins), "
                 f"{len(unresolved)} pairs that could not both stay\n")
    handle.write(f"V1 vias past their pins on port nets: {len(port_vias)}, {len(moved)} of them removed or added\n")
    handle.write(f"pieces under the M2 minimum length of 37 nm, with no room to grow: {len(short)}\n")
    for piece in short:
        box = piece["box"]
        handle.write(f"  short piece: {piece['net'].getName()} {box[0] / (1000 * nm):.3f} {box[1] / (1000 * nm):.3f} "
                     f"{(box[2] - box[0]) / nm:.0f} nm\n")
    handle.write(f"router violations: {violations}\n")
    handle.write(f"antenna nets: {antenna_nets}\n")
    handle.write(f"all nets routed: {all_routed}\n")

if violations > 0 or antenna_nets > 0 or not all_routed:
    design.evalTclString(f"write_db {build_dir}/5_3_route_eco_failed.odb")
    raise RuntimeError(f"eco route is not clean: {violations} markers, {antenna_nets} antenna nets, routed {all_routed}")

design.evalTclString("save_stage 5_3_route_eco")
