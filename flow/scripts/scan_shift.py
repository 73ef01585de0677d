import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

FLOW = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(FLOW)
CELL_MODELS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
PARTITION = "band"
CHECKED_BITS = 64
SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DLL|DHL)")


def write_netlist(odb, path):
    # Fill and tap cells are left out, as in the final netlist.
    script = path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"""read_db {odb}
set physical_only {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[$master getType] in {{CORE_SPACER CORE_WELLTAP}}}} {{
      lappend physical_only [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical_only {path}
""")
    result = subprocess.run(["openroad", "-exit", "-no_init", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        sys.exit(f"scan_shift: write_verilog failed on {odb}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def read_chains(report):
    chains = {}
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 8 and fields[0].isdigit():
                chains[int(fields[0])] = {
                    "domain": fields[1],
                    "flops": int(fields[2]),
                    "inverting": fields[3] == "yes",
                    "ends": fields[7],
                }
    if not chains:
        sys.exit(f"scan_shift: no chains in {report}")
    return chains


def prepare(text):
    # The kit models have only the RVT names, and the flavours share one
    # function. Every register output also gets 0.1 ns of delay, because a
    # zero-delay clock tree would otherwise race the data through the chain.
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    aliases = []

    def delay_outputs(match):
        if not SEQUENTIAL.match(match.group(1)):
            return match.group(0)

        def rename(pin):
            net = pin.group(2).strip()
            if not net:
                return pin.group(0)
            alias = f"scan_delay_{len(aliases)}"
            aliases.append((net, alias))
            return f".{pin.group(1)}({alias})"

        return re.sub(r"\.(QN|Q)\(([^()]*)\)", rename, match.group(0))

    text = re.sub(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", delay_outputs, text, flags=re.S | re.M)
    header = text.index(");", text.index("module ")) + 2
    end = text.rindex("endmodule")
    wires = "".join(f"\n wire {alias};" for net, alias in aliases)
    assigns = "".join(f" assign #0.1 {net} = {alias};\n" for net, alias in aliases)
    return "`timescale 1ns/10ps\n" + text[:header] + wires + text[header:end] + assigns + text[end:]


def split_buses(text, module):
    # The top's netlist connects the partition's buses whole, while a
    # partition netlist written before the finish stage has a scalar port for
    # every bit.
    def split(instance):
        def bits(connection):
            members = re.findall(r"\\\S+ |[^\s,{}]+", connection.group(2))
            return ",\n    ".join(f".\\{connection.group(1)}[{len(members) - 1 - i}] ({member.strip()} )"
                                   for i, member in enumerate(members))

        return re.sub(r"\.(\w+)\(\{(.*?)\}\)", bits, instance.group(0), flags=re.S)

    return re.sub(r"^\s*" + module + r"\s+\S+\s*\(.*?\);", split, text, flags=re.S | re.M)


def ports_of(text, module):
    # Up to placement, write_verilog gives every port bit a scalar name, such
    # as \scan_in[3]. The finish stage renames them to the RTL's buses, which
    # are declared with a range (input [8:0] scan_in). A bench that takes only
    # the scalar form leaves scan_in open and scan_out unconnected on a final
    # netlist, and every chain then reads as unknown.
    body = re.search(r"^module\s+" + module + r"\b.*?;(.*?)^endmodule", text, flags=re.S | re.M)
    if not body:
        sys.exit(f"scan_shift: no module {module} in the netlist")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;",
                                               body.group(1), flags=re.M):
        signal = name.lstrip("\\")
        base = re.sub(r"\[\d+\]$", "", signal)
        if msb:
            bits = range(int(lsb), int(msb) + 1)
        elif base != signal:
            bits = [int(signal[len(base) + 1:-1])]
        else:
            bits = None
        ports.append((direction, name, base, f"[{msb}:{lsb}]" if msb else "", bits))
    return ports


def scan_bits(ports, base):
    return sorted(bit for _, _, name, _, bits in ports if name == base for bit in bits or [])


def bench(module, ports, width, cycles):
    connections = []
    for direction, name, base, span, bits in ports:
        if direction == "output":
            value = f"scan_out{span or f'[{bits[0]}]'}" if base == "scan_out" else ""
        elif base == "scan_in":
            value = f"scan_in{span or f'[{bits[0]}]'}"
        elif base.startswith("clk_"):
            value = f"{{{len(bits)}{{clock}}}}" if span else "clock"
        elif base == "scan_en" or base.startswith("rst_"):
            value = f"{{{len(bits)}{{1'b1}}}}" if span else "1'b1"
        else:
            value = f"{{{len(bits)}{{1'b0}}}}" if span else "1'b0"
        connections.append(f"    .{name} ({value})")
    return f"""`timescale 1ns/10ps
module scan_shift_bench;
  reg clock;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer trace;

  {module} dut (
{("," + chr(10)).join(connections)}
  );

  // SHIFT
  // Each bit is applied after the falling edge and scan_out is sampled just
  // before the next rising edge, while the lockup latches are open.
  initial begin
    $readmemb("pattern.txt", pattern);
    trace = $fopen("scan_out.txt", "w");
    clock = 1'b0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4.9;
      $fdisplay(trace, "%b", scan_out);
      clock = 1'b1;
      #5;
      clock = 1'b0;
      #0.1;
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


def macro_models(texts):
    defined = set()
    used = set()
    for text in texts:
        defined.update(re.findall(r"^module\s+(\w+)", text, flags=re.M))
        used.update(re.findall(r"^\s*(fakeram\w*)\s", text, flags=re.M))
    models = []
    for name in sorted(used - defined):
        path = os.path.join(ROOT, "rtl", "macros", name + ".sv")
        if not os.path.exists(path):
            sys.exit(f"scan_shift: no model for macro {name}")
        models.append(path)
    return models


def instances_of(text):
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, flags=re.S | re.M):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        found.append((match, pins))
    return found


def chain_of(instances, start):
    # Follows the scan path from a register through later registers and
    # buffers up to the lockup latch that ends the segment.
    loads = {}
    for index, (match, pins) in enumerate(instances):
        for pin, net in pins.items():
            loads.setdefault(net, []).append((index, pin))
    lockups = set()
    queue = [instances[start][1].get("QN")]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for index, pin in loads.get(net, []):
            match, pins = instances[index]
            name = match.group(2).strip()
            cell = match.group(1)
            if cell.startswith("DLL") and pin == "D" and re.fullmatch(r"scan_lockup_\d+", name):
                lockups.add(int(name.rsplit("_", 1)[1]))
                continue
            if cell.startswith("SDF") and pin == "SI":
                following = pins.get("QN")
            elif re.match(r"(BUF|HB)", cell) and pin == "A":
                following = pins.get("Y")
            else:
                continue
            if following and following not in seen:
                seen.add(following)
                queue.append(following)
    if len(lockups) != 1:
        sys.exit(f"scan_shift: the scan path from {instances[start][0].group(2).strip()} reaches lockup latches {sorted(lockups)}")
    return lockups.pop()


def break_chain(text, mode):
    # Taken out, a register's successor moves to the register's own SI net,
    # so that the chain is one flop short and its inversion flips. Cut, the
    # register's SI is left open.
    instances = instances_of(text)
    registers = [index for index, (match, pins) in enumerate(instances) if match.group(1).startswith("SDF")]
    driver = {instances[index][1]["QN"]: index for index in registers if instances[index][1].get("QN")}
    middle = len(registers) // 2
    for index in registers[middle:] + registers[:middle]:
        match, pins = instances[index]
        previous = driver.get(pins.get("SI"))
        if previous is None or previous == index or instances[previous][1].get("SI") in (None, "", instances[previous][1].get("QN")):
            continue
        if mode == "out":
            net = instances[previous][1]["SI"]
            print(f"selftest: {match.group(2).strip()} now shifts from the SI net of {instances[previous][0].group(2).strip()}")
        else:
            net = ""
            print(f"selftest: the SI pin of {match.group(2).strip()} is left open")
        chain = chain_of(instances, index)
        print(f"selftest: the register is on chain {chain}")
        body = re.sub(r"\.SI\([^()]*\)", f".SI({net} )" if net else ".SI()", match.group(0), count=1)
        return text[:match.start()] + body + text[match.end():], chain
    sys.exit("scan_shift: no register found to break a chain at")


def simulate(work, netlists, module, expected, seed):
    width = max(expected) + 1
    cycles = max(chain["flops"] for chain in expected.values()) + CHECKED_BITS
    # A random burst is followed by zeros. Every register inverts, so a
    # steady input holds the chain still, and only the burst's own registers
    # toggle the logic behind them in each cycle.
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(CHECKED_BITS)]
    pattern += [[0] * width for _ in range(cycles - CHECKED_BITS)]
    with open(os.path.join(work, "pattern.txt"), "w") as handle:
        for row in pattern:
            handle.write("".join(str(row[k]) for k in reversed(range(width))) + "\n")

    with open(netlists[0]) as handle:
        ports = ports_of(handle.read(), module)
    for base in ("scan_in", "scan_out"):
        if scan_bits(ports, base) != list(range(width)):
            sys.exit(f"scan_shift: {module} has {base} bits {scan_bits(ports, base)}, expected 0 to {width - 1}")
    with open(os.path.join(work, "bench.v"), "w") as handle:
        handle.write(bench(module, ports, width, cycles))

    texts = []
    for path in netlists:
        with open(path) as handle:
            texts.append(handle.read())
    cells = sorted(glob.glob(os.path.join(CELL_MODELS, "asap7sc7p5t_*.v"))) + [os.path.join(CELL_MODELS, "empty.v")]
    if len(cells) < 6:
        sys.exit(f"scan_shift: kit cell models not found in {CELL_MODELS}")
    sources = ["bench.v"] + [os.path.abspath(p) for p in netlists] + macro_models(texts) + cells
    compile_command = ["iverilog", "-g2012", "-o", "bench.vvp", "-s", "scan_shift_bench"] + sources
    result = subprocess.run(compile_command, cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"scan_shift: iverilog failed\n{result.stderr[-4000:]}")
    result = subprocess.run(["vvp", "-n", "bench.vvp"], cwd=work, capture_output=True, text=True)
    os.remove(os.path.join(work, "bench.vvp"))
    trace_path = os.path.join(work, "scan_out.txt")
    if result.returncode != 0 or not os.path.exists(trace_path):
        sys.exit(f"scan_shift: vvp failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    with open(trace_path) as handle:
        trace = [line.strip() for line in handle if line.strip()]
    if len(trace) != cycles:
        sys.exit(f"scan_shift: {len(trace)} samples, expected {cycles}")

    failures = {}
    print(f"{'chain':>5}  {'domain':<8}  {'flops':>6}  {'inverting':<9}  {'checked':>7}  result")
    for chain in sorted(expected):
        flops = expected[chain]["flops"]
        inversion = 1 if expected[chain]["inverting"] else 0
        observed = [row[width - 1 - chain] for row in trace]

        def matches(length, flip, end=cycles):
            return [observed[s] == str(pattern[s - length][chain] ^ flip) for s in range(length, end)]

        checked = matches(flops, inversion)
        if all(checked):
            result = "pass"
        else:
            first = flops + checked.index(False)
            unknown = sum(1 for s in range(flops, cycles) if observed[s] not in "01")
            result = f"FAIL from cycle {first}, {unknown} unknown"
            failures[chain] = {"unknown": unknown, "shifts": []}
            for length in range(0, cycles - CHECKED_BITS + 1):
                for flip in (0, 1):
                    if all(matches(length, flip, length + CHECKED_BITS)):
                        failures[chain]["shifts"].append((length, flip))
                        result += f", shifts like {length} flops{' inverting' if flip else ''}"
        print(f"{chain:>5}  {expected[chain]['domain']:<8}  {flops:>6}  "
              f"{'yes' if inversion else 'no':<9}  {cycles - flops:>7}  {result}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["band", "trestle"])
    parser.add_argument("--source", default="3_place", help="stage database to read, such as 3_place")
    parser.add_argument("--partition-source", help="the partition's stage database for the top, by default --source")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--level-dir", help="build folder of the level's database, by default BUILD/LEVEL")
    parser.add_argument("--partition-dir", help="build folder of the partition's database, by default BUILD/band")
    parser.add_argument("--chains", help="stitch report of the level, by default in LEVEL_DIR/reports")
    parser.add_argument("--partition-chains", help="stitch report of the partition, by default in PARTITION_DIR/reports")
    parser.add_argument("--work", help="folder for the netlists and the simulation, by default build/scan_shift/LEVEL")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", nargs="?", const="out", choices=["out", "cut"],
                        help="take one register out of a chain, or cut its scan input, and expect exactly that chain to fail")
    arguments = parser.parse_args()
    started = time.time()

    level_dir = arguments.level_dir or os.path.join(arguments.build, arguments.level)
    partition_dir = arguments.partition_dir or os.path.join(arguments.build, PARTITION)
    work = arguments.work or os.path.join(arguments.build, "scan_shift",
                                          arguments.level + (f"_selftest_{arguments.selftest}" if arguments.selftest else ""))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    expected = read_chains(arguments.chains or os.path.join(level_dir, "reports", "scan_chains.txt"))
    databases = [(arguments.level, os.path.join(level_dir, arguments.source + ".odb"))]
    if arguments.level != PARTITION:
        partition_source = arguments.partition_source or arguments.source
        databases.append((PARTITION, os.path.join(partition_dir, partition_source + ".odb")))
        partition_chains = read_chains(arguments.partition_chains or os.path.join(partition_dir, "reports", "scan_chains.txt"))

    texts = {}
    for name, odb in databases:
        if not os.path.exists(odb):
            sys.exit(f"scan_shift: {odb} not found")
        print(f"{name}: {os.path.abspath(odb)}")
        raw = os.path.join(work, f"{name}_layout.v")
        write_netlist(os.path.abspath(odb), raw)
        with open(raw) as handle:
            texts[name] = handle.read()

    broken = None
    if arguments.selftest:
        texts[arguments.level], broken = break_chain(texts[arguments.level], arguments.selftest)
    if arguments.level != PARTITION and any(bits and span == "" for _, _, _, span, bits in ports_of(texts[PARTITION], PARTITION)):
        texts[arguments.level] = split_buses(texts[arguments.level], PARTITION)

    netlists = []
    for name, text in texts.items():
        path = os.path.join(work, f"{name}_sim.v")
        with open(path, "w") as handle:
            handle.write(prepare(text))
        netlists.append(path)

    # At the top, a chain that hands on to the partitions runs through every
    # copy of the partition's chain of the same number.
    if arguments.level != PARTITION:
        copies = len(re.findall(r"^\s*" + PARTITION + r"\s+\S+\s*\(", texts[arguments.level], flags=re.M))
        for chain, row in expected.items():
            if not row["ends"].startswith("scan_out"):
                if chain not in partition_chains:
                    sys.exit(f"scan_shift: chain {chain} hands on to {row['ends']}, which has no such chain")
                row["flops"] += copies * partition_chains[chain]["flops"]
                row["inverting"] = row["flops"] % 2 == 1

    failures = simulate(work, netlists, arguments.level, expected, arguments.seed)
    elapsed = time.time() - started
    simulated = " with ".join(os.path.relpath(os.path.abspath(odb), ROOT) for _, odb in databases)
    if arguments.selftest:
        # Exactly the broken chain must fail. Taken out, its register leaves
        # the chain one flop short with the opposite inversion, and cut, it
        # fills the chain with unknowns.
        row = expected[broken]
        if arguments.selftest == "out":
            seen = (row["flops"] - 1, 0 if row["inverting"] else 1) in failures.get(broken, {}).get("shifts", [])
            symptom = "one register short"
        else:
            seen = failures.get(broken, {}).get("unknown", 0) > 0
            symptom = "unknown"
        if list(failures) == [broken] and seen:
            print(f"selftest passed on {simulated}: chain {broken} failed as {symptom}, the others passed ({elapsed:.0f} s)")
            return 0
        print(f"selftest FAILED on {simulated}: chains {sorted(failures)} failed, expected chain {broken} alone and {symptom} ({elapsed:.0f} s)")
        return 1
    if failures:
        print(f"scan shift FAILED on {simulated}: {len(failures)} of {len(expected)} chains ({elapsed:.0f} s)")
        return 1
    print(f"scan shift passed on {simulated}: {len(expected)} chains ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
