import argparse
import fnmatch
import os
import re
import sys

import odb

FLOW = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(FLOW)

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def read_settings(level):
    settings = {}
    with open(os.path.join(FLOW, "settings", f"{level}.tcl")) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (.*)$", line.split(";#")[0].strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_limits(level):
    limits = {}
    with open(os.path.join(ROOT, "signoff", f"{level}.limits.toml")) as handle:
        for line in handle:
            match = re.match(r'(top_layer|top_supply_layer) = "(\w+)"', line.strip())
            if match:
                limits[match.group(1)] = match.group(2)
    return limits


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def pin_boxes(block, bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            boxes.append(box(block, shape))
    return boxes


def side_of(die, pin):
    x0, y0, x1, y1 = pin
    sides = []
    if abs(y1 - die[3]) < 0.01:
        sides.append("north")
    if abs(y0 - die[1]) < 0.01:
        sides.append("south")
    if abs(x0 - die[0]) < 0.01:
        sides.append("west")
    if abs(x1 - die[2]) < 0.01:
        sides.append("east")
    return sides


def check_pin_sides(block, groups):
    die = box(block, block.getDieArea())
    for patterns, side, span in groups:
        wrong = []
        count = 0
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            if not any(fnmatch.fnmatchcase(bterm.getName(), p) for p in patterns):
                continue
            boxes = pin_boxes(block, bterm)
            count += 1
            if not boxes:
                wrong.append(f"{bterm.getName()} unplaced")
                continue
            for pin in boxes:
                if side not in side_of(die, pin):
                    wrong.append(f"{bterm.getName()} at {pin[0]:.2f},{pin[1]:.2f}")
                elif span:
                    along = (pin[0] + pin[2]) / 2 if side in ("north", "south") else (pin[1] + pin[3]) / 2
                    if not span[0] <= along <= span[1]:
                        wrong.append(f"{bterm.getName()} at {along:.2f} outside {span[0]:.1f}-{span[1]:.1f}")
        where = f" within {span[0]:.1f}-{span[1]:.1f} um" if span else ""
        check(f"pins {' '.join(patterns)}", count > 0 and not wrong,
              f"{count} pins on the {side} edge{where}" if not wrong else "; ".join(wrong[:5]))


def macros(block, master=None):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if master:
        found = [inst for inst in found if inst.getMaster().getName() == master]
    return sorted(found, key=lambda inst: inst.getName())


def pin_side(block, inst):
    # The side of the macro that holds the centre of its signal pins.
    bbox = box(block, inst.getBBox())
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        shape = iterm.getBBox()
        xs.append(microns(block, (shape.xMin() + shape.xMax()) / 2))
    center = sum(xs) / len(xs)
    return "west" if center - bbox[0] < bbox[2] - center else "east"


def check_utilization(block, target, low, high, label):
    core = box(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP":
            continue
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = area / core_area
    check(f"utilization {label}", low <= utilization <= high,
          f"{100 * utilization:.1f}% of the core (target {100 * target:.0f}%, allowed {100 * low:.0f}-{100 * high:.0f}%)")


def check_layers(block, settings, limits):
    tech = block.getDataBase().getTech()
    low, high = settings["signal_layers"]
    minimum = tech.findRoutingLayer(block.getMinRoutingLayer())
    maximum = tech.findRoutingLayer(block.getMaxRoutingLayer())
    found = (minimum.getName() if minimum else "?", maximum.getName() if maximum else "?")
    check("signal layers", found == (low, high) and high == limits.get("top_layer"),
          f"{found[0]} to {found[1]} (plan {low} to {high}, limit {limits.get('top_layer')})")
    tops = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes():
            if not shape.isVia():
                tops.add(shape.getTechLayer().getRoutingLevel())
    highest = tech.findLayer(high).getRoutingLevel()
    check("signal wires", all(level <= highest for level in tops),
          f"routed on levels {sorted(tops) or 'none yet'}, {high} is level {highest}")


def check_supply_pins(block, layer):
    found = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                found.add(shape.getTechLayer().getName())
    check("supply pins", found == {layer}, f"on {sorted(found)} (plan {layer})")


def check_supply_connections(block):
    # check_power_grid only follows the grid, so a cell whose supply pin hangs
    # free passes it. Every supply pin of every instance must be on a supply net.
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check("supply connections", not loose,
          f"{len(loose)} supply pins off their supply net {loose[:3]}" if loose else "every instance supply pin is on its net")


def check_scan(block, exempt):
    plain = []
    scan = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan += 1
        elif re.match(r"(DFF|ASYNC_DFF)", master):
            if not any(fnmatch.fnmatchcase(inst.getName(), p) for p in exempt):
                plain.append(f"{inst.getName()} ({master})")
    check("scan flops", scan > 0 and not plain,
          f"{scan} scan flops, {len(plain)} plain flops not listed" + (": " + ", ".join(plain[:5]) if plain else ""))


def check_chains(block):
    # The swap leaves each scan input on its own flop's output, and the stitch
    # moves every one of them into a chain, so none may be left.
    loose = 0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        scan_input = inst.findITerm("SI").getNet()
        if scan_input is not None and scan_input == inst.findITerm("QN").getNet():
            loose += 1
    tied = []
    count = 0
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_out"):
            continue
        count += 1
        net = bterm.getNet()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
        if not drivers or drivers[0].getInst().getMaster().getName().startswith("TIE"):
            tied.append(bterm.getName())
    check("scan chains", loose == 0 and not tied,
          f"{count} scan outputs, {len(tied)} not driven by a chain, {loose} scan flops not stitched")


def check_band(block, settings):
    core = box(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = float(settings["aspect_ratio"][0])
    check("aspect ratio", abs(width / height - aspect) <= 0.02,
          f"core {width:.2f} x {height:.2f} um, {width / height:.3f}:1 (plan {aspect}:1)")

    memories = macros(block, "fakeram7_64x256")
    middle = (core[0] + core[2]) / 2
    for inst in memories:
        bbox = box(block, inst.getBBox())
        west = bbox[0] < middle
        # A memory moved down onto the M4 track grid, by less than one M4
        # pitch, still counts as flush with the core's north edge.
        corner = -0.001 < core[3] - bbox[3] < 0.048 and (abs(bbox[0] - core[0]) < 0.01 if west else abs(bbox[2] - core[2]) < 0.01)
        facing = pin_side(block, inst) == ("east" if west else "west")
        check(f"macro {inst.getName()}", corner and facing,
              f"{inst.getOrient()} at {bbox[0]:.2f},{bbox[1]:.2f}, "
              f"{'north-west' if west else 'north-east'} corner {'held' if corner else 'missed'}, "
              f"pins face {pin_side(block, inst)}")
    check("macro count", len(memories) == 2, f"{len(memories)} state memories")

    die = box(block, block.getDieArea())
    mid = (die[1] + die[3]) / 2
    between = (max(box(block, m.getBBox())[2] for m in memories if box(block, m.getBBox())[0] < middle),
               min(box(block, m.getBBox())[0] for m in memories if box(block, m.getBBox())[0] >= middle))
    check_pin_sides(block, [
        (["clk_*", "rst_*", "band_id*", "code_*", "dump_*", "scan_*"], "north", between),
        (["adc_*"], "south", None),
        (["ring_in_*"], "west", (mid - 0.15 * (die[3] - die[1]), mid + 0.15 * (die[3] - die[1]))),
        (["ring_out_*"], "east", (mid - 0.15 * (die[3] - die[1]), mid + 0.15 * (die[3] - die[1]))),
    ])


def check_top(block, settings):
    die = box(block, block.getDieArea())
    side = float(settings["keep_out_share"][0]) * (die[2] - die[0])
    keep_out = (die[2] - side, die[3] - side, die[2], die[3])

    def overlaps(rect):
        return rect[0] < keep_out[2] - 0.001 and rect[2] > keep_out[0] + 0.001 and \
            rect[1] < keep_out[3] - 0.001 and rect[3] > keep_out[1] + 0.001

    tech = block.getDataBase().getTech()
    blocked_layers = set()
    for obstruction in block.getObstructions():
        rect = box(block, obstruction.getBBox())
        if all(abs(a - b) < 0.01 for a, b in zip(rect, keep_out)):
            blocked_layers.add(obstruction.getBBox().getTechLayer().getName())
    layers = [layer.getName() for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
    missing = [name for name in layers if name not in blocked_layers]
    check("keep-out obstructions", not missing,
          f"{side:.2f} um square at {keep_out[0]:.2f},{keep_out[1]:.2f}, "
          + ("every routing and cut layer blocked" if not missing else f"open on {missing[:6]}"))

    blocked = any(all(abs(a - b) < 0.01 for a, b in zip(box(block, b.getBBox()), keep_out)) for b in block.getBlockages())
    cells = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(box(block, inst.getBBox()))]
    check("keep-out cells", blocked and not cells,
          f"placement blockage {'present' if blocked else 'missing'}, {len(cells)} cells inside" + (f": {cells[:3]}" if cells else ""))

    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box(block, shape)):
                    shapes += 1
        wire = net.getWire()
        if wire is not None:
            for shape in wire.getShapes():
                if overlaps(box(block, shape)):
                    shapes += 1
        for bterm in net.getBTerms():
            for pin in pin_boxes(block, bterm):
                if overlaps(pin):
                    shapes += 1
    check("keep-out wiring", shapes == 0, f"{shapes} wire, via or pin shapes inside")

    partitions = macros(block, "band")
    gaps = []
    for west, east in zip(partitions, partitions[1:]):
        gaps.append(box(block, east.getBBox())[0] - box(block, west.getBBox())[2])
    limit = float(settings["partition_gap_limit"][0])
    check("partition channels", len(partitions) == 4 and all(0 < gap <= limit for gap in gaps),
          f"{len(partitions)} partitions, gaps {', '.join(f'{gap:.2f}' for gap in gaps)} um (limit {limit})")
    south = all(abs(box(block, p.getBBox())[1] - box(block, partitions[0].getBBox())[1]) < 0.01 for p in partitions)
    check("partition row", south and all(p.getOrient() == "R0" for p in partitions),
          "one row along the south edge, all R0" if south else "partitions not in one row")

    for master in ("fakeram_256x128", "fakeram7_256x256"):
        found = macros(block, master)
        found.sort(key=lambda inst: box(block, inst.getBBox())[0])
        wrong = []
        for west, east in zip(found[0::2], found[1::2]):
            if pin_side(block, west) != "east" or pin_side(block, east) != "west":
                wrong.append(f"{west.getName()}/{east.getName()}")
        # A memory is moved down by less than one M4 pitch to put its pins on
        # the tracks, so that much counts as flush.
        north = all(-0.001 < box(block, block.getCoreArea())[3] - box(block, inst.getBBox())[3] < 0.048 for inst in found)
        check(f"macros {master}", found and not wrong and north,
              f"{len(found)} in facing pairs along the north edge" if not wrong and north else f"misplaced: {wrong[:3]}")

    spans = {}
    for inst in partitions:
        number = re.search(r"(\d)$", inst.getName()).group(1)
        bbox = box(block, inst.getBBox())
        spans[number] = (bbox[0], bbox[2])
    groups = [([f"adc{n}_*"], "south", spans[n]) for n in sorted(spans)]
    groups.append((["axis_*", "ring_*", "clk_*", "rst_*", "scan_*"], "north", (die[0], keep_out[0])))
    groups.append((["clk_core"], "north", (keep_out[0] - 10.0, keep_out[0])))
    check_pin_sides(block, groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("database")
    arguments = parser.parse_args()

    settings = read_settings(arguments.level)
    limits = read_limits(arguments.level)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    print(f"{arguments.level}: {arguments.database}")

    exempt = settings.get("scan_exempt", [])
    check_scan(block, exempt)
    check_chains(block)
    check_layers(block, settings, limits)
    check_supply_pins(block, limits["top_supply_layer"])
    check_supply_connections(block)
    if arguments.level == "band":
        target = float(settings["target_utilization"][0])
        floorplan = arguments.floorplan or os.path.join(os.path.dirname(arguments.database), "2_1_floorplan.odb")
        start = odb.dbDatabase.create()
        odb.read_db(start, floorplan)
        check_utilization(start.getChip().getBlock(), target, target - 0.01, target + 0.01, "at the floorplan")
        check_utilization(block, target, target - 0.01, target + 0.10, "as placed")
        check_band(block, settings)
    else:
        check_top(block, settings)

    print(f"{len(failures)} failed" if failures else "all floorplan checks passed")
    sys.exit(1 if failures else 0)


main()
