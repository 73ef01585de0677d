import argparse
import collections
import sys

import klayout.db as db

# ASAP7 GDS layer numbers, and those that a metal-only change may touch
NAMES = {
    1: "well", 2: "fin", 3: "psub", 7: "gate", 8: "dummy", 10: "gcut", 11: "active", 12: "nselect",
    13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3",
    35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7",
    80: "M8", 85: "V8", 90: "M9", 95: "V9", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC",
    100: "boundary", 101: "text", 110: "SRAMVT", 235: "die",
}
METAL_ONLY = {21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def layer_name(info):
    return f"{NAMES.get(info.layer, 'layer')} {info.layer}/{info.datatype}"


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL gds_xor: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def instance_key(layout, instance):
    array = ""
    if instance.is_regular_array():
        array = f"{instance.na}x{instance.nb} {instance.a} {instance.b}"
    return (layout.cell(instance.cell_index).name, str(instance.dcplx_trans), array)


def instances(layout, top):
    found = collections.defaultdict(list)
    for instance in top.each_inst():
        found[instance_key(layout, instance)].append(instance)
    return found


def cell_region(layout, cache, cell_index, layer):
    if layer is None:
        return db.Region()
    key = (cell_index, layer)
    if key not in cache:
        cache[key] = db.Region(layout.cell(cell_index).begin_shapes_rec(layer))
    return cache[key]


def placed_region(layout, cache, chosen, layer):
    region = db.Region()
    for instance in chosen:
        shapes = cell_region(layout, cache, instance.cell_index, layer)
        if shapes.is_empty():
            continue
        transforms = [instance.cplx_trans]
        if instance.is_regular_array():
            transforms = [db.ICplxTrans(db.Trans(instance.a * i + instance.b * j)) * instance.cplx_trans
                          for i in range(instance.na) for j in range(instance.nb)]
        for transform in transforms:
            region += shapes.transformed(transform)
    return region


def texts(top, layer):
    if layer is None:
        return collections.Counter()
    return collections.Counter(str(shape.text) for shape in top.shapes(layer).each() if shape.is_text())


def exact_xor(first, first_top, first_layer, second, second_top, second_layer, area):
    """Flat XOR of both layouts on one layer, inside the boxes around a difference."""
    difference = db.Region()
    boxes = db.Region([polygon.bbox() for polygon in area.each()]).sized(400).merged()
    for polygon in boxes.each():
        box = polygon.bbox()
        one = db.Region(first_top.begin_shapes_rec_overlapping(first_layer, box)) & db.Region(box) \
            if first_layer is not None else db.Region()
        two = db.Region(second_top.begin_shapes_rec_overlapping(second_layer, box)) & db.Region(box) \
            if second_layer is not None else db.Region()
        difference += one ^ two
    return difference.merged()


def plant(layout, top, kind):
    """Moves one shape of layer M1 or active in memory, to show that the check fails."""
    shift = db.Trans(db.Vector(216, 0))
    if kind == "M1":
        layer = layout.find_layer(19, 0)
        for shape in top.shapes(layer).each():
            shape.transform(shift)
            return
        raise SystemExit("FAIL gds_xor: no top-level M1 shape to move")
    layer = layout.find_layer(11, 0)
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        shapes = list(cell.shapes(layer).each()) if layer is not None else []
        if cell.name.startswith("VIA") or not shapes:
            continue
        moved = layout.create_cell(cell.name + "_moved")
        moved.copy_tree(cell)
        for shape in moved.shapes(layer).each():
            shape.transform(shift)
            break
        instance.cell_index = moved.cell_index()
        return
    raise SystemExit("FAIL gds_xor: no instance with an active shape to move")


def main():
    parser = argparse.ArgumentParser(description="Layer XOR of a block's GDS before and after a metal-only change")
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--report")
    parser.add_argument("--plant", choices=["M1", "active"], help="move one shape of the revised layout first")
    arguments = parser.parse_args()

    first, first_top = read(arguments.base)
    second, second_top = read(arguments.revised)
    if arguments.plant:
        plant(second, second_top, arguments.plant)
    scale = first.dbu

    # Kit cells of one name must hold the same shapes in both files.
    first_layers = layers_of(first)
    second_layers = layers_of(second)
    all_layers = sorted(set(first_layers) | set(second_layers))
    first_cache = {}
    second_cache = {}
    changed_cells = set()
    second_cells = {second.cell(index).name: index for index in range(second.cells())}
    for index in range(first.cells()):
        name = first.cell(index).name
        if index == first_top.cell_index() or name not in second_cells:
            continue
        for key in all_layers:
            one = cell_region(first, first_cache, index, first_layers.get(key))
            two = cell_region(second, second_cache, second_cells[name], second_layers.get(key))
            if not (one ^ two).is_empty():
                changed_cells.add(name)
                break

    # Instances that differ, by cell and placement
    first_instances = instances(first, first_top)
    second_instances = instances(second, second_top)
    first_only = []
    second_only = []
    for key in set(first_instances) | set(second_instances):
        one = first_instances.get(key, [])
        two = second_instances.get(key, [])
        if key[0] in changed_cells:
            first_only += one
            second_only += two
        elif len(one) > len(two):
            first_only += one[len(two):]
        elif len(two) > len(one):
            second_only += two[len(one):]

    rows = []
    failures = []
    places = []
    for key in all_layers:
        first_layer = first_layers.get(key)
        second_layer = second_layers.get(key)
        info = db.LayerInfo(*key)
        one = placed_region(first, first_cache, first_only, first_layer)
        two = placed_region(second, second_cache, second_only, second_layer)
        if first_layer is not None:
            one += db.Region(first_top.shapes(first_layer))
        if second_layer is not None:
            two += db.Region(second_top.shapes(second_layer))
        difference = one ^ two
        # A change that other shapes cover is no change in the flat layout.
        if not difference.is_empty():
            difference = exact_xor(first, first_top, first_layer, second, second_top, second_layer, difference)
        text_change = texts(first_top, first_layer) != texts(second_top, second_layer)
        if difference.is_empty() and not text_change:
            continue
        area = difference.area() * scale * scale
        rows.append(f"{layer_name(info):16} {difference.count():8d} {area:12.4f}{'  labels' if text_change else ''}")
        if key[0] not in METAL_ONLY:
            failures.append(layer_name(info))
            for polygon in list(difference.each())[:20]:
                box = polygon.bbox()
                places.append(f"{layer_name(info):16} {box.left * scale:10.3f} {box.bottom * scale:10.3f} "
                              f"{box.right * scale:10.3f} {box.top * scale:10.3f}")

    lines = [f"base     {arguments.base}", f"revised  {arguments.revised}"]
    if arguments.plant:
        lines.append(f"planted  one {arguments.plant} shape moved in the revised layout")
    lines += [f"instances only in base: {len(first_only)}, only in revised: {len(second_only)}",
              f"cells of one name that differ: {', '.join(sorted(changed_cells)) or 'none'}",
              "", f"{'layer':16} {'polygons':>8} {'area_um2':>12}"]
    lines += rows or ["(no layer differs)"]
    lines.append("")
    if places:
        lines += ["Differences below V1 (the first 20 of each layer, um)", *places, ""]
    if failures:
        lines.append(f"FAIL gds_xor: layers below V1 differ: {', '.join(failures)}")
    else:
        changed = ", ".join(row.split()[0] for row in rows) or "none"
        lines.append(f"PASS gds_xor: differences only on V1 and above ({changed})")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
