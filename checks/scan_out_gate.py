"""Proof for the top's functional case analysis on the partitions' scan_out pins.

The top's functional constraints hold every u_band*/scan_out pin at 0, because
the partition gates each chain output with scan_en, which the functional mode
holds at 0. This check proves that on the partition's final database: each
scan_out port is driven, through buffers only, by an AND gate one of whose
inputs comes, through buffers and an even number of inverters, from the
scan_en port. Anything else on the way fails the check. Given the top's
database too, it proves that every copy's scan_en pin comes from the top's
scan_en port in the same way.

Run with openroad -python. --plant cuts one gate's scan_en input in memory, so
that the check can be seen to fail.
"""
import argparse
import os
import sys

import odb

failures = []


def check(key, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {key}: {detail}")
    if not passed:
        failures.append(key)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_pins(inst, output):
    return [iterm for iterm in inst.getITerms()
            if (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def kind(inst):
    """buffer, inverter, and or other, from the master's name."""
    name = inst.getMaster().getName()
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith("INV"):
        return "inverter"
    if name.startswith("AND") and len(signal_pins(inst, False)) >= 2:
        return "and"
    return "other"


def back_through(net, allow_inverters):
    """Follows a net back through buffers (and inverters, if allowed) and
    returns the driving pin or port where the chain ends, with the number of
    inverters passed."""
    inversions = 0
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName()), inversions
        source = driver(net)
        if source is None:
            return ("none", net.getName()), inversions
        inst = source.getInst()
        step = kind(inst)
        if step == "buffer" or (step == "inverter" and allow_inverters):
            inputs = signal_pins(inst, False)
            if len(inputs) != 1 or inputs[0].getNet() is None:
                return ("cell", inst.getName()), inversions
            inversions += step == "inverter"
            net = inputs[0].getNet()
            continue
        return ("cell", inst.getName()), inversions
    return ("none", net.getName()), inversions


def check_top(path):
    if not os.path.exists(path):
        sys.exit(f"scan_out_gate: {path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        sys.exit(f"scan_out_gate: {path} holds no design")
    block = database.getChip().getBlock()
    copies = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.findITerm("scan_en") is not None]
    if not copies:
        sys.exit(f"scan_out_gate: {path} has no partition with a scan_en pin")
    for inst in sorted(copies, key=lambda inst: inst.getName()):
        net = inst.findITerm("scan_en").getNet()
        origin, count = back_through(net, allow_inverters=True) if net is not None else (("none", ""), 0)
        check(f"scan_out_gate {inst.getName()}/scan_en", origin == ("port", "scan_en") and count % 2 == 0,
              f"from {origin} through {count} inverters")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="final database of the partition")
    parser.add_argument("top", nargs="?", help="final database of the top")
    parser.add_argument("--plant", action="store_true", help="cut the first gate's scan_en input in memory")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.database):
        sys.exit(f"scan_out_gate: {arguments.database} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    if database.getChip() is None:
        sys.exit(f"scan_out_gate: {arguments.database} holds no design")
    block = database.getChip().getBlock()

    outputs = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out")),
                     key=lambda bterm: bterm.getName())
    if not outputs:
        sys.exit("scan_out_gate: the partition has no scan_out port")
    planted = not arguments.plant
    for bterm in outputs:
        name = bterm.getName()
        net = bterm.getNet()
        if net is None:
            check(f"scan_out_gate {name}", False, "port without a net")
            continue
        source, inversions = back_through(net, allow_inverters=False)
        gate = block.findInst(source[1]) if source[0] == "cell" else None
        if gate is None or kind(gate) != "and":
            check(f"scan_out_gate {name}", False, f"driven through buffers by {source}, not by an AND gate")
            continue
        if not planted:
            pin = signal_pins(gate, False)[-1]
            pin.disconnect()
            pin.connect(odb.dbNet_create(block, "planted_scan_out_gate"))
            print(f"planted: {gate.getName()}/{pin.getMTerm().getName()} cut from its net")
            planted = True
        enables = []
        for pin in signal_pins(gate, False):
            if pin.getNet() is None:
                continue
            origin, count = back_through(pin.getNet(), allow_inverters=True)
            if origin == ("port", "scan_en") and count % 2 == 0:
                enables.append(pin.getMTerm().getName())
        check(f"scan_out_gate {name}", bool(enables),
              f"{gate.getName()} ({gate.getMaster().getName()})"
              + (f" takes scan_en on {', '.join(enables)}" if enables else " takes no input from scan_en"))

    if arguments.top:
        check_top(arguments.top)

    print(f"{len(failures)} failed: {' '.join(failures)}" if failures
          else f"all {len(outputs)} scan_out ports are 0 while scan_en is 0")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
