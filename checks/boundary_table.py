import argparse
import fnmatch
import sys

# The worst slack through each partition pin from the flat analysis and from
# the top's analysis with the partitions' views, before and after the views'
# margin. Among the pins that flat timing reads worst, a view may read none
# more than the tolerance better than flat timing does.

TOLERANCE = 1.0
UNCONSTRAINED = 1e29


def read(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                sys.exit(f"FAIL boundary_table: {path}: cannot read '{line.strip()}'")
            name, direction, setup, hold, leaves = words
            name = name.strip("{}")
            values[name] = (direction, float(setup), float(hold), int(leaves))
    if not values:
        sys.exit(f"FAIL boundary_table: {path} holds no pin")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--rows", type=int, default=20)
    parser.add_argument("--exclude", action="append", default=[],
                        help="pins, by pattern, whose flat slack is not comparable with the views'")
    args = parser.parse_args()

    flat = read(args.flat)
    before = read(args.before)
    after = read(args.after)
    unlinked = sorted(name for name, value in flat.items() if value[3] == 0)
    if unlinked:
        sys.exit(f"FAIL boundary_table {args.label}: {len(unlinked)} pins reach no leaf pin in the flat netlist, such as {unlinked[0]}")
    missing = sorted(set(flat) ^ set(after))
    if missing:
        sys.exit(f"FAIL boundary_table {args.label}: {len(missing)} pins in one analysis only, such as {missing[0]}")

    excluded = sorted(name for name in flat if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.exclude))
    if args.exclude and not excluded:
        sys.exit(f"FAIL boundary_table {args.label}: no pin matches {args.exclude}")
    rows = []
    for name, (direction, setup, hold, leaves) in flat.items():
        if name in excluded:
            continue
        for check, index, value in (("setup", 1, setup), ("hold", 2, hold)):
            if value > UNCONSTRAINED or after[name][index] > UNCONSTRAINED:
                continue
            rows.append((value, name, direction, check, before[name][index], after[name][index]))
    rows.sort()

    left_out = f", {len(excluded)} pins left out ({', '.join(args.exclude)})" if args.exclude else ""
    print(f"{args.label}: the {args.rows} worst pins by flat slack (ps){left_out}")
    print(f"{'pin':32} {'side':6} {'check':5} {'view before':>11} {'view after':>10} {'flat':>8}")
    for value, name, direction, check, old, new in rows[:args.rows]:
        print(f"{name:32} {direction:6} {check:5} {old:11.1f} {new:10.1f} {value:8.1f}")

    shown = rows[:args.rows]
    kinder = [row for row in shown if row[5] > row[0] + TOLERANCE]
    others = [row for row in rows[args.rows:] if row[5] > row[0] + TOLERANCE]
    if others:
        print(f"{len(others)} further pin checks read more than {TOLERANCE} ps better with the views, "
              f"the lowest at {others[0][0]:.1f} ps of flat slack ({others[0][1]} {others[0][3]})")
    if kinder:
        worst = max(kinder, key=lambda row: row[5] - row[0])
        print(f"FAIL boundary_table {args.label}: {len(kinder)} of the {len(shown)} worst pin checks read more than {TOLERANCE} ps "
              f"better with the views than flat, worst {worst[1]} {worst[3]} {worst[5]:.1f} against {worst[0]:.1f} ps")
        return 1
    print(f"PASS boundary_table {args.label}: none of the {len(shown)} worst pin checks reads more than {TOLERANCE} ps better "
          f"with the views than flat")
    return 0


if __name__ == "__main__":
    sys.exit(main())
