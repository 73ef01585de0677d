# TRESTLE-BB

TRESTLE-BB is the baseband tracking array of a four-band GNSS receiver, in ASAP7 at 900 MHz. Four copies of the hardened partition `band` each take a 3-bit I/Q sigma-delta ADC pair at 900 Msps, mix it to baseband, decimate it by 12 to 75 Msps (comb by 2, minimum-phase IIR by 3, half-band by 2) and correlate it for 48 channels with four correlator lanes, using 2 x 64x256 state SRAMs. The top, `trestle`, holds the shared memory codes (8 x 256x128 SRAMs behind a four-way arbiter), corrects every dump for the decimator's group delay, and streams records from a 512-record dump buffer (2 x 256x256 SRAMs) over 64-bit AXI4-Stream. A 16-bit register ring on its own clock reaches every level.

![band, routed](runs/band_route.png)

The design is not signed off. The partition `band` is routed, filled and streamed to GDS, and its whole sign-off run ends SIGNOFF OPEN on one item: 38 to 42 pins of one net exceed the library's transition limit by up to 25 ps with extracted wires. Every other check of the partition passes, setup and hold included at every corner in both modes. The top `trestle` has been placed and taken through its clock tree and global route, but it is not routed, so the top, flat timing across the hierarchy and the metal-only respin are still to come.

The RTL of both levels is frozen at commit 34433b7. Later RTL changes need a reason from a report, a review or a failing test. The runs since then changed only the bench's cases, the constraints and the flow.

## Targets and results

Figures of the partition's sign-off come from its whole run (`signoff run signoff/band.toml`, figures in `runs/signoff.csv`), on the layout of run `band_route_2`.

| Target | Required | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Partition bench, all 48 channels busy | 16 clocks a job at most | 16.00 (`bench_chunk_cycles`) | band bench `workload` | 0dbdcfc | met |
| Code round trip, four partitions asking in one cycle | 7 clocks at most | 7, 4 uncontended | top bench `contention`, `workload` | 0dbdcfc | met |
| Bench runs against the reference model | all pass | band 7 of 7, top 6 of 6, also at gate level for the partition (synthesized and final netlists, random and all-ones starts) | `signoff`, bench and gatesim | 0dbdcfc | met |
| Mutants caught, all / control | 85% / 70% | band 90% / 95%, top 100% / 80% | `signoff --only mutants` | 2c6ef28 | met |
| Coverage, lines / branches | 90% / 90% | band 98.8% / 96.5%, top 96.3% / 92.4% | `signoff --only coverage` | 2c6ef28 | met |
| clk_core 900 MHz at SS after routing, hold at FF | slack not negative | partition setup +31.5 ps, hold +2.4 ps (worst of SS, TT, FF in both modes); top not routed | `band_route_2` | de79925 | met for the partition |
| Transition, capacitance, fanout | within Liberty and SDC | partition: 42 pins of one net up to 345 ps against 320 ps | `band_route_2` | de79925 | open |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.32% (2.3 mV) on the routed layout; top not run | `band_route_2` | de79925 | met for the partition |
| DRC, LVS, antennas, routing | clean | partition clean: the command's DRC ran on 36 of 180 windows, its LVS traces metal and vias to the cells' pins (the kit has no LVS deck), and the kit has no antenna rules; top not run | `band_route_2` | de79925 | met for the partition |
| Power | reported | partition 26.0 mW in the workload at TT | `band_route_2` | de79925 | reported |
| Partition utilization and aspect | 52%, 1.25:1 | 52.0% at the floorplan, 1.25:1; 58.7% routed, with macros | `band_route_2` | de79925 | met |
| SLVT share | 35% at most | partition 0.0% (4 of 42,755 cells) routed | `checks/targets.py` on `band_route_2` | de79925 | met |
| Scan chains | 8 clk_core and 1 clk_ring chain a partition, 10 at the top, lockup latches | stitched; the shift simulation passes every chain at both levels on the placed databases | `flow/scripts/scan_shift.py` | f014def | met at placement |
| No control output unknown after reset | none | none at either level | `checks/four_state.py` | 34433b7 | met |
| Spare cells | 2% of cell area, spread evenly, spare flops on clock leaves and in chains | partition 2.17% routed, in every tile; 48 of its 96 spare flops on no leaf and in no chain | `checks/targets.py` on `band_route_2` | de79925 | open |
| Cells, partition | plan 26,000 | 36,727 at synthesis, 4 lanes | `band_trial` | f014def | planned size corrected |
| Cells, top's own | plan 14,000 | 25,132 | `trestle_trial` | f014def | planned size corrected |
| IIR by 3 stopband (reference Table 5.9) | 25 dB | 22.7 dB | `tests/test_decimator.py` | 9b39e47 | open |
| Top layout and sign-off | signed off | tree and global route only, around the routed partition's views: setup -1.8 ps, hold +10.0 ps, no overflow; not routed | `trestle_route_attempt` | 7520740 | open |
| Flat timing across the hierarchy | slack not negative | not run: no routed top | | | open |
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

runs the model's tests, the four-state simulation of both levels with its self-test, `signoff run --only lock,design,bench,mutants` at both levels, the partition's flow through placement with its floorplan check (and the check's own self-test), and `signoff run --early` on the placed partition and on the top's synthesized netlist. `.ci/run` installs what is missing and calls it. On a clean checkout, with an empty `HOME`, it took 26 minutes at commit de79925, most of it in the mutant runs and the partition's placement. Other targets: `make place-band`, `make synth-trestle`, `make -C flow trestle-place` (which first writes the partition's abstract views), and `make cases`, which regenerates the bench vectors from the model.

`make signoff` builds both levels from the RTL to GDS (about two hours for the partition and more for the top on 8 threads), writes the partition's views from its routed database, runs the sign-off command on each level and then the project's own checks. A level that fails stops it; `make -k signoff` shows every result. It has not yet run through to the end, since the top is not routed.
