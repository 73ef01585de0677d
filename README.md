# TRESTLE-BB

TRESTLE-BB is the baseband tracking array of a four-band GNSS receiver, in ASAP7 at 900 MHz. Four copies of the hardened partition `band` each take a 3-bit I/Q sigma-delta ADC pair at 900 Msps, mix it to baseband, decimate it by 12 to 75 Msps (comb by 2, minimum-phase IIR by 3, half-band by 2) and correlate it for 48 channels with four correlator lanes, using 2 x 64x256 state SRAMs. The top, `trestle`, holds the shared memory codes (8 x 256x128 SRAMs behind a four-way arbiter), corrects every dump for the decimator's group delay, and streams records from a 512-record dump buffer (2 x 256x256 SRAMs) over 64-bit AXI4-Stream. A 16-bit register ring on its own clock reaches every level.

![band, routed](runs/band_route.png)

![trestle, routed (trestle_route_4), with the four partitions along the south edge](runs/trestle_route.png)

The partition `band` is signed off: its whole sign-off run ends SIGNOFF PASS with all 28 checks that apply passed, on the layout of run `band_route_3` and again on `band_route_4`, which `make` built from an empty build folder and which repeats it figure for figure. The top `trestle` is signed off: its whole sign-off run on the layout of run `trestle_route_4`, built by `make` around the partition's final views, ends SIGNOFF PASS with all 29 checks that apply passed, among them timing at every corner in both modes (setup +32.8 ps, hold +12.9 ps at SS and +6.0 ps at FF), slew, the static IR drop (2.15% on VDD and 1.75% on VSS against 2.5%), routing, DRC, LVS, the gate-level bench, the RTL comparison, clocks and power. The grid that passes the drop carries dense M8 and bundled M9 straps over the code memories and feeds each bump as a 13 um pad (`flow/scripts/top_pdn.tcl`). The metal-only respin of the partition (revision B) is built by `eco/eco.mk` on the routed partition, and its whole sign-off run ends SIGNOFF PASS, with a layer XOR that differs only on V1 and above. The top of revision B (`make trestle_b`) keeps the routed top and streams it out with the new partition; its whole sign-off run ends SIGNOFF PASS too. Both revisions of the top are recorded in `runs/signoff.csv`.

The RTL of both levels is frozen at commit 34433b7. Later RTL changes need a reason from a report, a review or a failing test. The runs since then changed only the benches, their cases, the constraints and the flow.

## Targets and results

Figures of the partition's sign-off come from its whole run (`signoff run signoff/band.toml --record`, figures in `runs/signoff.csv`), on the layout of run `band_route_3`, built with the scripts of commit 50e50c1, and again on `band_route_4`, built by `make` at commit 103579d, which gave the same figures.

| Target | Required | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Partition bench, all 48 channels busy | 16 clocks a job at most | 16.00 (`bench_chunk_cycles`) | band bench `workload` | 0dbdcfc | met |
| Code round trip, four partitions asking in one cycle | 7 clocks at most | 7, 4 uncontended | top bench `contention`, `workload` | 0dbdcfc | met |
| Bench runs against the reference model | all pass | band 7 of 7, top 6 of 6 on the RTL; at gate level both levels pass on their synthesized and final netlists from three random starts and from all ones | `signoff`, bench and gatesim, `band_route_4`, `trestle_route_4` | 4de04da | met |
| Mutants caught, all / control | 85% / 70% | band 90% / 95%, top 100% / 80% | `signoff --only mutants` | 2c6ef28 | met |
| Coverage, lines / branches | 90% / 90% | band 98.8% / 96.5%, top 96.3% / 92.5%; both also in the test command | `signoff`, coverage, `band_route_4`, `trestle_route_4` | 4de04da | met |
| clk_core 900 MHz at SS after routing, hold at FF | slack not negative | partition setup +27.9 ps, hold +2.4 ps; top setup +32.8 ps, hold +6.0 ps (worst of SS, TT, FF in both modes; +12.9 ps at SS) | `band_route_4`, `trestle_route_4` | 4de04da | met |
| Transition, capacitance, fanout | within Liberty and SDC | none over at either level; the top's worst slew 308 ps against 320 ps at SS, after the route ECO took one hold buffer to SLVT (331 ps before) | `band_route_4`, `trestle_route_4` | 4de04da | met |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.33% (2.3 mV); top 2.15% on VDD (15.0 mV) and 1.75% on VSS (12.2 mV), worst on the north edge between the memories, with M8 every 10 um a net, three M9 straps a bump column and 13 um bump pads (7.04% on VDD in `trestle_route_3`) | `band_route_4`, `trestle_route_4` | 4de04da | met |
| DRC, LVS, antennas, routing | clean | DRC, LVS and routing clean at both levels (the command's DRC ran on 36 of 180 windows of the partition and 341 of 1,701 of the top, its LVS traces metal and vias to the cells' pins, since the kit has no LVS deck; the kit has no antenna rules) | `band_route_4`, `trestle_route_4` | 4de04da | met |
| Power | reported | partition 26.0 mW, whole die 178.6 mW in the workload at TT, with every clock at its signed-off period | `band_route_4`, `trestle_route_4` | 4de04da | reported |
| Partition utilization and aspect | 52%, 1.25:1 | 52.0% at the floorplan, 1.25:1; 58.7% routed, with macros | `band_route_3` | 50e50c1 | met |
| SLVT share | 35% at most | partition 0.0% (4 of 42,756 cells), top 0.1% (48 of 33,229), whole die 0.0% (64 of 204,253) | `checks/targets.py` on `band_route_4`, `trestle_route_4` | 4de04da | met |
| Scan chains | 8 clk_core and 1 clk_ring chain a partition, 10 at the top, lockup latches | stitched; the shift simulation passes every chain at both levels on the placed databases | `flow/scripts/scan_shift.py` | f014def | met at placement |
| No control output unknown after reset | none | none at either level | `checks/four_state.py` | 34433b7 | met |
| Spare cells | 2% of cell area, spread evenly, spare flops on clock leaves and in chains | partition 2.17% routed, in every tile, all 96 spare flops on clk_core leaves and in chains; top 2.10% routed, all 72 spare flops on leaves and in chains, but in 15 of 16 tiles (the tile over the code memories has rows only in the gaps between them, and none) | `checks/targets.py` on `band_route_4`, `trestle_route_4` | 4de04da | met for the partition |
| Cells, partition | plan 26,000 | 36,727 at synthesis, 4 lanes | `band_trial` | f014def | planned size corrected |
| Cells, top's own | plan 14,000 | 25,132 | `trestle_trial` | f014def | planned size corrected |
| IIR by 3 stopband (reference Table 5.9) | 25 dB | 22.7 dB | `tests/test_decimator.py` | 9b39e47 | open |
| Top layout and sign-off | signed off | built by `make` (route ECO and finish then run again by hand on its routed database); its whole sign-off run ends SIGNOFF PASS, 29 checks passed | `trestle_route_4` | 4de04da | met |
| Flat timing across the hierarchy | slack not negative | func: setup +27.9 ps, hold +7.8 ps at SS and +3.8 ps at FF; shift: hold +0.3 ps at SS and +4.0 ps at FF | `checks/flat_timing.tcl` on `trestle_route_4` and `band_route_4` | 4de04da | met |
| Metal-only respin for the two late changes | signed off, XOR clean | partition revision B: 24 spare cells rewired, 0 cells added, removed, moved or resized; its whole run ends SIGNOFF PASS; the layer XOR differs only on V1 and above. The top of revision B is the routed top with the new partition; its whole run ends SIGNOFF PASS, with no [frozen] table (see `signoff/pending`) | `eco_b` on `band_route_4`, `trestle_b` on `trestle_route_4` | 4de04da | met |

The runs are listed in [runs/runs.rst](runs/runs.rst) with the commit that each was made from. `signoff/pending` lists every open item with its figure.

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog: `band/` the partition, `top/` the top, `common/` the ring node and the wrappers for SRAMs, clock gates and synchronizers, `macros/` simulation models of the SRAMs |
| `model/` | the bit-exact Python reference model |
| `tb/`, `tests/` | benches of both levels, the model's tests, and the vector generator with the vectors it writes (`tests/cases/`) |
| `flow/` | constraints by mode, and the Yosys and OpenROAD scripts, one a stage |
| `checks/` | the project's own checks beside the sign-off command |
| `eco/` | the two late changes as patches, and the metal-only ECO that builds revision B of the partition from its routed base (`make -f eco/eco.mk band_b`) |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, decimator, code generator, ring, flow, back end, scan and ECO notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command, which is its sign-off and is configured in `signoff/`, together with Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the kit is copied into the repository.

## Test

```
make test
```

runs the model's tests, the four-state simulation of both levels with its self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement with its floorplan check (and the check's own self-test), and `signoff run --early` on the placed partition and on the top's synthesized netlist. `.ci/run` installs what is missing and calls it. On a clean checkout, with an empty environment, it took 18 minutes at commit 482d757, most of it in the mutant runs and the partition's placement; at commit 60c5b54 the partition's grid and spare stages wrote the same databases there, byte for byte, as the build of `band_route_4`. Other targets: `make place-band`, `make synth-trestle`, `make -C flow trestle-place` (which first writes the partition's abstract views), and `make cases`, which regenerates the bench vectors from the model.

`make signoff` builds both levels from the RTL to GDS, writes the partition's views from its routed database, runs the sign-off command on each level, builds revision B of the partition and the top around it (`make band_b trestle_b`, from `eco/eco.mk`) and judges both, and then runs the project's own checks. A level that fails stops it; `make -k signoff` shows every result. Its layout steps ran in full on this project's machine of 15 cores: the partition took 1 hour to GDS (`band_route_4`, 46 minutes of it in the detailed route on eight threads) and the top about 1 h 15 min (`trestle_route_4`, 42 minutes of detailed route on twelve threads). For `trestle_route_4` the top's route ECO and finish stages were then run again by hand, in a copy of the build folder and on the same routed database, with the route ECO of commit 4de04da, and copied back; `make` reproduces them from the committed scripts but was not run end to end on them. The whole sign-off runs and the project's checks ran on their own, each started by hand. `make -C flow wire-calibration` writes the report from which the top's lone-wire values are chosen.
