import argparse
import fnmatch
import os
import random
import sys

import odb

# The channels between the partitions, the partition's utilization, and
# cells, wires and pins in the keep-out are held by flow/scripts/check_floorplan.py.
PARTITION = "band"
SLVT_LIMIT = 0.35
SPARE_SHARE = 0.02
SPARE_GRID = 4
KEEP_OUT_SHARE = 0.2
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

failures = []


def check(key, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {key}: {detail}")
    if not passed:
        failures.append(key)


def note(key, detail):
    print(f"INFO {key}: {detail}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, inst):
    master = inst.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def box(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def logic_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or not master.getType().startswith("CORE"):
            continue
        cells.append(inst)
    return cells


def is_spare(inst):
    return fnmatch.fnmatchcase(inst.getName().split("/")[-1], "spare*")


def vt_of(inst):
    return inst.getMaster().getName().rsplit("_", 1)[-1]


# PLANTED FAULTS
# A copy in memory only, for the demonstration that the checks fail.
def plant_slvt(block, share):
    library = {master.getName(): master for lib in block.getDataBase().getLibs() for master in lib.getMasters()}
    cells = [inst for inst in logic_cells(block) if vt_of(inst) != "SL" and not inst.isDoNotTouch()]
    generator = random.Random(1)
    swapped = 0
    for inst in generator.sample(cells, int(share * len(cells))):
        twin = library.get(inst.getMaster().getName().rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"planted: {swapped} cells swapped to SLVT")


def plant_spare_flop(block):
    flop = next(inst for inst in block.getInsts() if is_spare(inst) and inst.getMaster().isSequential())
    tie = odb.dbNet_create(block, "planted_spare_scan")
    iterm = flop.findITerm("SI")
    iterm.disconnect()
    iterm.connect(tie)
    print(f"planted: {flop.getName()}/SI on a floating net")


def plant_fill(block, keep_out):
    layer = block.getDataBase().getTech().findLayer("M3")
    units = block.getDbUnitsPerMicron()
    x = int((keep_out[0] + keep_out[2]) / 2 * units)
    y = int((keep_out[1] + keep_out[3]) / 2 * units)
    odb.dbFill_create(block, False, 0, layer, x, y, x + units, y + units // 10)
    print(f"planted: one M3 fill shape at {x / units:.2f},{y / units:.2f}")


# CHECKS
def check_vt(block, level):
    cells = logic_cells(block)
    counts = {}
    for inst in cells:
        counts[vt_of(inst)] = counts.get(vt_of(inst), 0) + 1
    mix = ", ".join(f"{vt}VT {100 * count / len(cells):.1f}%" for vt, count in sorted(counts.items()))
    share = counts.get("SL", 0) / len(cells) if cells else 1.0
    check(f"targets_{level}_slvt", bool(cells) and share <= SLVT_LIMIT,
          f"{counts.get('SL', 0)} of {len(cells)} cells SLVT, {100 * share:.1f}% (limit {100 * SLVT_LIMIT:.0f}%); {mix}")
    return counts.get("SL", 0), len(cells)


def report_utilization(block, level, keep_out=None):
    core = box(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(area(block, inst) for inst in logic_cells(block))
    taps = sum(area(block, inst) for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP")
    macros = sum(area(block, inst) for inst in block.getInsts() if inst.getMaster().isBlock())
    free = core_area - macros
    if keep_out:
        free -= max(0.0, min(core[2], keep_out[2]) - max(core[0], keep_out[0])) * \
            max(0.0, min(core[3], keep_out[3]) - max(core[1], keep_out[1]))
    note(f"targets_{level}_utilization",
         f"{100 * (cells + taps + macros) / core_area:.1f}% of the {core_area:.0f} um2 core "
         f"(cells {cells:.0f} um2, taps {taps:.0f} um2, macros {macros:.0f} um2); "
         f"cells and taps fill {100 * (cells + taps) / free:.1f}% of the {free:.0f} um2 beside the macros"
         + (" and the keep-out" if keep_out else ""))


def check_spares(block, level):
    cells = logic_cells(block)
    spares = [inst for inst in cells if is_spare(inst)]
    key = f"targets_{level}_spares"
    if not spares:
        check(key, False, f"no spares yet (no cell named spare* among {len(cells)})")
        return

    total = sum(area(block, inst) for inst in cells)
    spare_area = sum(area(block, inst) for inst in spares)
    check(key, spare_area >= SPARE_SHARE * total,
          f"{len(spares)} spares, {spare_area:.1f} um2, {100 * spare_area / total:.2f}% of {total:.0f} um2 of cells "
          f"(target {100 * SPARE_SHARE:.0f}%)")

    # Every tile of a grid over the core that holds logic must hold spares too.
    core = box(block, block.getCoreArea())
    width = (core[2] - core[0]) / SPARE_GRID
    height = (core[3] - core[1]) / SPARE_GRID

    def tile(inst):
        x0, y0, x1, y1 = box(block, inst.getBBox())
        column = min(SPARE_GRID - 1, max(0, int(((x0 + x1) / 2 - core[0]) / width)))
        row = min(SPARE_GRID - 1, max(0, int(((y0 + y1) / 2 - core[1]) / height)))
        return column, row

    logic_area = {}
    for inst in cells:
        logic_area[tile(inst)] = logic_area.get(tile(inst), 0.0) + area(block, inst)
    covered = {tile(inst) for inst in spares}
    mean = total / len(logic_area)
    bare = sorted(t for t, value in logic_area.items() if value >= 0.25 * mean and t not in covered)
    check(f"{key}_spread", not bare,
          f"spares in {len(covered)} of {len(logic_area)} tiles of a {SPARE_GRID} x {SPARE_GRID} grid"
          + (f"; none in tiles (column, row) {bare[:6]}" if bare else ""))

    floating = []
    for inst in spares:
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is None:
                floating.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(f"{key}_inputs", not floating,
          f"{len(floating)} spare inputs unconnected" + (f": {floating[:4]}" if floating else ""))

    # A spare scan flop hangs on a leaf of the clk_core tree, and its scan
    # input comes from a register or a scan port. Both are traced back
    # through buffers and inverters: the tree's own, and the hold buffers
    # that repair puts on a chain.
    flops = [inst for inst in spares if inst.getMaster().isSequential()]
    astray = []
    for inst in flops:
        clock = inst.findITerm("CLK").getNet() if inst.findITerm("CLK") else None
        leaf = clock is not None and tree_leaf(clock) and traced_source(clock) == ("port", "clk_core")
        scan = inst.findITerm("SI").getNet() if inst.findITerm("SI") else None
        source = traced_source(scan) if scan is not None else None
        chained = source is not None and (source[0] == "register" or
                                          (source[0] == "port" and source[1].startswith("scan_in")))
        if not (leaf and chained):
            astray.append(inst.getName())
    check(f"{key}_flops", bool(flops) and not astray,
          f"{len(flops)} spare flops, {len(astray)} off a clk_core leaf or a chain" + (f": {astray[:4]}" if astray else ""))


def single_input(inst):
    """A buffer or an inverter: one signal input, one output, no state."""
    master = inst.getMaster()
    if master.isSequential() or master.isBlock():
        return None
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    return inputs[0]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def traced_source(net):
    """What drives a net once buffers and inverters are passed: ("port",
    name), ("register", instance), ("cell", instance) or ("none", net)."""
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        source = driver(net)
        if source is None:
            return ("none", net.getName())
        inst = source.getInst()
        if inst.getMaster().isSequential():
            return ("register", inst.getName())
        through = single_input(inst)
        if through is None or through.getNet() is None:
            return ("cell", inst.getName())
        net = through.getNet()
    return ("none", net.getName())


def tree_leaf(net):
    """A net of the clock tree: driven by a buffer or an inverter, not
    straight by the port."""
    source = driver(net)
    return source is not None and single_input(source.getInst()) is not None


def check_keep_out_fill(block, level, keep_out):
    shapes = [fill for fill in block.getFills() if overlaps(box(block, fill.getRect()), keep_out)]
    check(f"targets_{level}_keep_out_fill", not shapes,
          f"{len(shapes)} fill shapes in the {keep_out[2] - keep_out[0]:.2f} um keep-out "
          f"at {keep_out[0]:.2f},{keep_out[1]:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+", help="placed or routed databases of band and trestle")
    parser.add_argument("--plant", default="", help="comma-separated faults to plant in memory: slvt, fill, spare")
    arguments = parser.parse_args()
    planted = set(filter(None, arguments.plant.split(",")))
    if planted - {"slvt", "fill", "spare"}:
        sys.exit(f"targets: unknown fault {planted - {'slvt', 'fill', 'spare'}}")

    totals = {}
    copies = 0
    for path in arguments.databases:
        if not os.path.exists(path):
            sys.exit(f"targets: {path} not found")
        database = odb.dbDatabase.create()
        odb.read_db(database, path)
        if database.getChip() is None:
            sys.exit(f"targets: {path} holds no design")
        block = database.getChip().getBlock()
        level = block.getName()
        die = box(block, block.getDieArea())
        side = KEEP_OUT_SHARE * (die[2] - die[0])
        keep_out = (die[2] - side, die[3] - side, die[2], die[3])
        partitions = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == PARTITION)
        copies = max(copies, partitions)
        print(f"{level}: {path}")

        if "slvt" in planted:
            plant_slvt(block, 0.4)
        if "fill" in planted and partitions:
            plant_fill(block, keep_out)
        if "spare" in planted:
            plant_spare_flop(block)

        totals[level] = check_vt(block, level)
        report_utilization(block, level, keep_out if partitions else None)
        check_spares(block, level)
        if partitions:
            check_keep_out_fill(block, level, keep_out)

    # Over the die, each partition counts once for every copy at the top.
    if PARTITION in totals and len(totals) > 1 and copies:
        slvt = sum(count for level, (count, _) in totals.items() if level != PARTITION) + copies * totals[PARTITION][0]
        cells = sum(count for level, (_, count) in totals.items() if level != PARTITION) + copies * totals[PARTITION][1]
        check("targets_die_slvt", slvt <= SLVT_LIMIT * cells,
              f"{slvt} of {cells} cells SLVT over the top and {copies} partitions, {100 * slvt / cells:.1f}%")

    print(f"{len(failures)} failed: {' '.join(failures)}" if failures else "all targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
