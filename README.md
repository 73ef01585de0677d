# TRESTLE-BB

TRESTLE-BB is the baseband tracking array of a four-band GNSS receiver, in ASAP7 at 900 MHz. Four copies of the hardened partition `band` each take a 3-bit I/Q sigma-delta ADC pair at 900 Msps, mix it to baseband, decimate it by 12 to 75 Msps (comb by 2, minimum-phase IIR by 3, half-band by 2) and correlate it for 48 channels with four correlator lanes, using 2 x 64x256 state SRAMs. The top, `trestle`, holds the shared memory codes (8 x 256x128 SRAMs behind a four-way arbiter), corrects every dump for the decimator's group delay, and streams records from a 512-record dump buffer (2 x 256x256 SRAMs) over 64-bit AXI4-Stream. A 16-bit register ring on its own clock reaches every level.

![band, placed](runs/band_place.png)

The design is not signed off. It has been built at full size through placement at both levels. Routing, sign-off in full and the metal-only respin are still to come.

## Targets and results

| Target | Required | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Partition bench, all 48 channels busy | 16 clocks a job at most | 16.00 (`bench_chunk_cycles`) | band bench `workload` | 759db58 | met |
| Code round trip, four partitions asking in one cycle | 7 clocks at most | 7 (`bench_max_code_latency`), 4 uncontended | top bench `contention`, `workload` | 759db58 | met |
| Bench runs against the reference model | all pass | band 7 of 7, top 6 of 6 | `signoff --only bench` | 759db58 | met |
| Mutants caught, all / control | 85% / 70% | band 90% / 95%, top 100% / 80% | `signoff --only mutants` | 2c6ef28 | met |
| Coverage, lines / branches | 90% / 90% | band 98.8% / 96.5%, top 96.3% / 92.4% | `signoff --only coverage` | 2c6ef28 | met |
| Constraints and taps before routing | no failure | pass at both levels | `signoff --early` | 759db58 | met |
| Placed setup at SS, functional mode, scan flops and clock gates in, 5% OCV | WNS no worse than -55 ps | band +36.5 ps (+36.7 ps with spares), top +5.3 ps | `band_trial`, `band_spares`, `trestle_trial` | f014def, 759db58 | met |
| Partition utilization and aspect | 52%, 1.25:1 | 52.0% at the floorplan, 1.25:1 | `band_trial` | f014def | met |
| SLVT share | 35% at most | band 0%, top 0.4% | `band_trial`, `trestle_trial` | f014def | met |
| Scan chains | 8 clk_core and 1 clk_ring chain a partition, 10 at the top, lockup latches | stitched; the shift simulation passes every chain at both levels | `flow/scripts/scan_shift.py` on the placed databases | f014def | met |
| No control output unknown after reset | none | none at either level | `checks/four_state.py` | 34433b7 | met |
| Spare cells | 2% of cell area, spread evenly | partition 2.45%, top 2.47%, in a regular grid | `eco_trial` | 759db58 | met at placement |
| Cells, partition | plan 26,000 | 36,729 at 4 lanes | `band_trial` | f014def | planned size corrected |
| Cells, top's own | plan 14,000 | 25,132 | `trestle_trial` | f014def | planned size corrected |
| IIR by 3 stopband (reference Table 5.9) | 25 dB | 22.7 dB | `tests/test_decimator.py` | 9b39e47 | open |
| clk_core 900 MHz at SS after routing, hold at FF | slack not negative | not routed yet | | | open |
| Static IR drop | 0.5% partition, 2.5% top | not run | | | open |
| DRC, LVS, antennas, GDS | clean | not run | | | open |
| Metal-only respin for the two late changes | signed off, XOR clean | patches and spare mix tried on the base netlist; no ECO on a routed database yet | `eco_trial` | 759db58 | open |

The runs are listed in [runs/runs.rst](runs/runs.rst) with the commit that each was made from. `signoff/pending` lists every open item with its figure.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `band/` the partition, `top/` the top, `common/` the ring node and the wrappers for SRAMs, clock gates and synchronizers, `macros/` simulation models of the SRAMs |
| `model/` | the bit-exact Python reference model |
| `tb/`, `tests/` | benches of both levels, the model's tests, and the vector generator with the vectors it writes (`tests/cases/`) |
| `flow/` | constraints by mode, and the Yosys and OpenROAD scripts, one a stage |
| `checks/` | the project's own checks beside the sign-off command |
| `eco/` | RTL patches of the two late changes, applied to a copy |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, decimator, code generator, ring, flow, back end, scan and ECO notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is its sign-off and is configured in `signoff/`, together with Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the kit is copied into the repository.

## Test

```
make test
```

runs the model's tests, the four-state simulation of both levels with its self-test, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement with its floorplan check (and the check's own self-test), and `signoff run --early` on the placed partition and on the top's synthesized netlist. `.ci/run` installs what is missing and calls it. On a clean checkout it took 29 minutes at commit 759db58, most of it in the mutant runs and the partition's placement. Other targets: `make place-band`, `make synth-trestle`, `make -C flow trestle-place` (which first writes the partition's abstract views), and `make cases`, which regenerates the bench vectors from the model.
