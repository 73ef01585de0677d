import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
BENCH = os.path.join(CHECKS, "four_state_tb.sv")
CELL_MODEL = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell",
                          "asap7sc7p5t_SEQ_RVT_TT_220101.v")
RUN_SECONDS = 120

# Beats with valid high that a run must see, so that no data output passes
# unexamined.
TRAFFIC = {
    "band": {"code_req": 1, "dump": 8, "ring_out": 1},
    "trestle": {"axis": 8, "ring_out": 1},
}

# The self-test takes the reset out of the chunk counter in a copy, which
# must show as an unknown time tag in the records. Registers that only a
# condition or a table reads are a poor choice, because an unknown select
# takes the else branch in RTL simulation and the fault stays hidden.
RESET_REMOVED = "rtl/band/band_timing.sv"
CHUNK_RESET = re.compile(r"if \(!rst_n\) begin(\s+chunk_number <= )")
RECORD_DATA = {"band": "dump_data", "trestle": "axis_tdata"}


def fail(message):
    print(f"FAIL four_state: {message}")
    sys.exit(1)


def design_sources(level):
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            fail(f"{pattern} of designs/{level}.json matches no file")
        files += found

    # A macro is either a model in rtl/macros or a module of the RTL itself.
    defined = set()
    for path in files:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    models = []
    for name in design["macros"]:
        path = os.path.join(ROOT, "rtl", "macros", f"{name}.sv")
        if os.path.exists(path):
            models.append(path)
        elif name not in defined:
            fail(f"macro {name} has neither a model in rtl/macros nor RTL")

    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    return files, models, periods


def simulate(level, work, files, models, periods, plusargs=()):
    if not os.path.exists(CELL_MODEL):
        fail(f"clock gate model {CELL_MODEL} not found")
    image = os.path.join(work, f"{level}.vvp")
    parameters = [f"-Pfour_state_tb.TOP={1 if level == 'trestle' else 0}"]
    names = {"clk_core": "CORE_PERIOD", "clk_nav": "NAV_PERIOD", "clk_ring": "RING_PERIOD"}
    for port, name in names.items():
        if port in periods:
            parameters.append(f"-Pfour_state_tb.{name}={periods[port]}")
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", image] + parameters + \
        [BENCH] + files + models + [CELL_MODEL]
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, f"{level}_compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        # Icarus explains its limits with many "sorry" notes; the errors are the rest.
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry:" not in line]
        print("\n".join(errors[:20]))
        fail(f"{level} does not compile under Icarus")

    try:
        result = subprocess.run(["vvp", "-n", image] + [f"+{arg}" for arg in plusargs],
                                cwd=work, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"{level} simulation ran past {RUN_SECONDS} s")
    output = result.stdout + result.stderr
    with open(os.path.join(work, f"{level}_run.log"), "w") as handle:
        handle.write(output)

    samples = re.search(r"^four_state: (\d+) control samples, beats with valid high: (.*)$", output, flags=re.M)
    total = re.search(r"^four_state: (\d+) unknown values$", output, flags=re.M)
    answers = re.search(r"^four_state: (\d+) writes, (\d+) answers, (\d+) not taken$", output, flags=re.M)
    if result.returncode != 0 or not samples or not total or not answers:
        print(output[-2000:])
        fail(f"{level} simulation ended without its summary")
    if int(samples.group(1)) == 0:
        fail(f"{level} simulation sampled no control output")

    unknown = {name: int(count) for count, name in
               re.findall(r"^four_state: (\d+) unknown values on (\w+)$", output, flags=re.M)}
    first = re.findall(r"^UNKNOWN (\w+ = \S+ at \S+ ns)$", output, flags=re.M)
    beats = {name: int(count) for name, count in re.findall(r"(\w+) (\d+)", samples.group(2))}
    short = [f"{name} {beats.get(name, 0)} of {least}" for name, least in TRAFFIC[level].items()
             if beats.get(name, 0) < least]
    writes, answered, refused = (int(value) for value in answers.groups())
    if answered < writes or refused:
        short.append(f"{writes} ring writes, {answered} answered, {refused} not taken")
    seen = ", ".join(f"{name} {beats.get(name, 0)}" for name in TRAFFIC[level])
    summary = f"{samples.group(1)} control samples, beats with valid high: {seen}"
    return int(total.group(1)), unknown, first, summary, short


def describe(unknown):
    return ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())) or "nothing"


def check_level(level, work):
    started = time.time()
    files, models, periods = design_sources(level)
    total, unknown, first, summary, short = simulate(level, work, files, models, periods)
    elapsed = time.time() - started
    if total:
        for line in first[:10]:
            print(f"  {line}")
        print(f"FAIL four_state {level}: {total} unknown values on {describe(unknown)} ({elapsed:.0f} s)")
        return False
    if short:
        print(f"FAIL four_state {level}: too little traffic ({', '.join(short)}); {summary}")
        return False
    print(f"PASS four_state {level}: {summary}, no unknown value ({elapsed:.0f} s)")
    return True


def selftest(level, work):
    # An unknown ring input must reach the ring output, and the chunk counter
    # without its reset must leave unknown bits in the records.
    files, models, periods = design_sources(level)

    _, unknown, _, _, _ = simulate(level, work, files, models, periods, ["unknown_ring_in_valid"])
    input_caught = "ring_out_valid" in unknown
    print(f"{'PASS' if input_caught else 'FAIL'} selftest {level}, ring_in_valid unknown: "
          f"unknown values on {describe(unknown)}")

    original = os.path.join(ROOT, RESET_REMOVED)
    with open(original) as handle:
        text, replaced = CHUNK_RESET.subn(r"if (1'b0) begin\1", handle.read())
    if replaced != 1:
        fail(f"selftest found no chunk counter reset in {RESET_REMOVED}")
    copy = os.path.join(work, os.path.basename(RESET_REMOVED))
    with open(copy, "w") as handle:
        handle.write(text)
    files = [copy if path == original else path for path in files]
    _, unknown, _, _, _ = simulate(level, work, files, models, periods)
    reset_caught = RECORD_DATA[level] in unknown
    print(f"{'PASS' if reset_caught else 'FAIL'} selftest {level}, chunk counter reset removed: "
          f"unknown values on {describe(unknown)}")
    return input_caught and reset_caught


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["band", "trestle"], action="append")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "four_state"))
    parser.add_argument("--selftest", action="store_true",
                        help="expect failure with the ring input unknown and with the chunk counter's reset removed")
    arguments = parser.parse_args()

    passed = True
    for level in arguments.level or ["band", "trestle"]:
        work = os.path.join(arguments.work, level + ("_selftest" if arguments.selftest else ""))
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        if arguments.selftest:
            passed &= selftest(level, work)
        else:
            passed &= check_level(level, work)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
