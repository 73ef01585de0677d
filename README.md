# TRESTLE-BB

TRESTLE-BB is the baseband tracking array of a four-band GNSS receiver, in ASAP7 at 900 MHz. Four copies of the hardened partition `band` each take a 3-bit I/Q sigma-delta ADC pair at 900 Msps, mix it to baseband, decimate it by 12 to 75 Msps (comb by 2, minimum-phase IIR by 3, half-band by 2) and correlate it for 48 channels with four correlator lanes, using 2 x 64x256 state SRAMs. The top, `trestle`, holds the shared memory codes (8 x 256x128 SRAMs behind a four-way arbiter), corrects every dump for the decimator's group delay, and streams records from a 512-record dump buffer (2 x 256x256 SRAMs) over 64-bit AXI4-Stream. A 16-bit register ring on its own clock reaches every level.

![trestle, routed (trestle_route_10), with the four partitions along the south edge](runs/trestle_route.png)

Release 1.1 is commit bbdd735, and it is signed off under the specification's rule (Verification and sign-off). A sixth rebuild by `make signoff`, run once from a clean clone at that commit with an empty build folder and not restarted (`band_route_10`, revision B on it, `trestle_route_10`; record in [runs/rebuild_10.rst](runs/rebuild_10.rst)), gave:

- `band`: SIGNOFF PASS, 28 checks passed (setup +52.6 ps, hold +6.2 ps). The layout is the same as `band_route_8` and `band_route_9`, byte for byte.
- `band_b` (revision B of the partition): SIGNOFF PASS, 29 checks passed.
- `trestle`: SIGNOFF PASS, 29 checks passed (setup +19.5 ps, hold +5.8 ps at SS and +6.0 ps at FF).
- `trestle_b` (the same top with revision B's partition): SIGNOFF PASS, 29 checks passed.
- `make signoff` then ran the project's checks, and all passed: four-state simulation, flat timing of the whole block at both corners in both modes (hold +5.8 ps at SS and +6.0 ps at FF; across the partitions' pins +71.1 ps and +39.5 ps), the targets, the chain output gates, the views' margin, the shift simulation of all four final netlists and the layer XOR of the two tops.

`make handoff` then ran on the same build folder (24 files for revision A, 28 for revision B), and `make release` passed the release bars at `band` (29 checks), `band_b` (30) and `trestle` (30). The first release run of `trestle_b` was killed by the out-of-memory killer while it ran beside other runs; started again alone on the same folder, it passed the release bars (30 checks). Release 1.1 is tagged `v1.1`. `signoff/pending` is empty. `.ci/run` passed on a clean clone of commit bbdd735 with an empty HOME in 1,067 s, beside the release runs.

A seventh rebuild ran the same sources (commit 9b42a7a) on another machine, by one `make -k -j4 signoff` from a clean clone with an empty build folder (`band_route_11`, `trestle_route_11`; record in [runs/rebuild_11.rst](runs/rebuild_11.rst)). It ended SIGNOFF PASS at all four levels, and every figure that the sign-off command wrote to `runs/signoff.csv` equals the sixth rebuild's, as do the tree stage's and global route's hold buffer counts and the route ECO's report. Every project check passed again. On that build the boundary table and the hand-off margin were measured for the release layout (both pass, below), and `make handoff` wrote 24 and 28 files ([runs/handoff.rst](runs/handoff.rst)). `make release` was not run on it.

After release 1.1, main takes one change of the flow's settings. The tree stage's wire value for the top's clock branch to the partitions (`lone_wire_rc`) goes from 30 to 25 ohm/um, fitted to the branch on M6 (commit cea43ec). An eighth rebuild, one `make -k -j4 signoff` from a clean clone at that commit with an empty build folder, not restarted (`band_route_12`, `trestle_route_12`; record in [runs/rebuild_12.rst](runs/rebuild_12.rst)), ended SIGNOFF PASS at all four levels (28, 29, 29 and 29 checks), and every project check passed. The partition is the same layout as release 1.1's. At the top, the partitions' clk_core pins now sit 22.4 ps before the top's registers at SS and 11.9 ps after them at FF, against 39.8 ps before and 1.8 ps after in release 1.1. Setup is +18.1 ps. Hold is +1.9 ps at SS, on a path between two of the top's registers that the route ECO could not fix, and +6.1 ps at FF. `make handoff` and `make release` were not run on this build, so it is not a release. The target table and the integration notes below describe release 1.1, except where a row names `trestle_route_12`, and `runs/signoff.csv` holds the eighth rebuild's figures.

The fifth rebuild's one miss, hold at FF on the ADC inputs of `u_band2` and `u_band3`, came from the router, which laid the east half of the top's clock branch to the partitions on M4 and the west half on M6, so that those two partitions were clocked 28 ps late at FF. The global route stage now holds the branch's long runs on M6 in both halves (`flow/scripts/top_branch_layers.tcl`), and the four partition pins lie within 10.9 ps at FF.

Release 1.0 (commit 915c48a, tag `v1.0`) is not signed off under the specification's rule (Verification and sign-off), which needs one clean `make signoff` with SIGNOFF PASS at every level and every project script passing. Its run ended SIGNOFF PASS at all four levels, but the project's flat timing check failed: hold -8.7 ps at FF from the top's `band_core_rst_n[2]` into `u_band2`, and -4.8 ps at SS from `u_band0/dump_data[36]` into the top's dump ingress. The partition's timing views carry none of the constraints' derates and hold only the late clock-to-output table, so the top was repaired and judged against views that read the paths that flat timing finds worst about 30 ps kinder (`u_band0/dump_data[36]`: +26.8 ps against -4.8 ps at SS). The fourth rebuild answers that review (doc/design_review.rst, D1 to D8): the top's SDC now gives the views that margin, measured on the partition by `checks/view_margin.tcl`; the top's clock tree is estimated with wire values from a routed top and balanced at SS and FF; the route ECO ends with a flat analysis across the partitions' pins; and the half-band takes (1, 42) and (17, 58), which meet Table 5.9 (31.5 dB and 0.0031 dB, from a search of every stable 7-bit set, `model/halfband_search.py`).

The RTL of both levels was frozen at commit 34433b7. Three changes followed, each from a finding of a review (doc/design_review.rst, C1, C5 and D6): the code window link carries the 15 chips that a job reads instead of 128 (commit 9f4f652), the IIR by 3 takes bb = -3/4 (commit 9b4c903), and the half-band takes the coefficients above (commit e36569b). The benches, the model and the specification changed with them. Earlier layouts and their verdicts are in [runs/runs.rst](runs/runs.rst) and the history of `runs/signoff.csv`.

## Targets and results

Figures come from the whole sign-off runs (`runs/signoff.csv` at commit bbdd735) and the project's checks of the sixth rebuild (`band_route_10`, `trestle_route_10` and revision B on them; commit bbdd735, see [runs/rebuild_10.rst](runs/rebuild_10.rst)), unless a row names another run. The partition of the sixth rebuild is the same layout as `band_route_8` and `band_route_9`, so rows that name `band_route_8` hold for all three.

| Target | Required | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Partition bench, all 48 channels busy | 16 clocks a job at most | 16.00 (`bench_chunk_cycles`) | band bench `workload`, `band_route_8` | 877856e | met |
| Code round trip, four partitions asking in one cycle | 7 clocks at most | 7 with four requests in one cycle, 6 or 7 with one a clock late, 4 uncontended | top bench `contention`, `workload` | c0abf9a | met |
| Bench runs against the reference model | all pass | bench 11 of 11 items at both levels; gate-level runs band 14 of 14, top 12 of 12 items | `signoff`, bench and gatesim, `band_route_8`, `trestle_route_8` | 877856e | met |
| Mutants caught, all / control | 85% / 70% | band 90% / 95%; top passed its two items (its survivors are listed in the run) | `signoff`, mutants, `band_route_8`, `trestle_route_8` | 877856e | met |
| Coverage, lines / branches | 90% / 90% | band 98.8% / 96.5%; top passed its three items | `signoff`, coverage, `band_route_8`, `trestle_route_8` | 877856e | met |
| clk_core 900 MHz at SS after routing, hold at FF | slack not negative | partition setup +52.6 ps, hold +6.2 ps; top setup +19.5 ps, hold +5.8 ps at SS and +6.0 ps at FF in both modes (worst of SS, TT and FF, `runs/signoff.csv`) | `band_route_10`, `trestle_route_10` | bbdd735 | met |
| Partition views against flat timing | no view slack more than 1 ps better than flat among the 20 worst pins | none of the 20 worst pins by flat slack, at SS and FF in both modes, reads more than 1 ps better with the views (without the margin up to 30 ps do); the worst is an ADC input of `u_band1` at FF, view +24.3 ps against flat +39.5 ps ([runs/boundary_table_11.txt](runs/boundary_table_11.txt)) | `make -f checks/checks.mk boundary-table` on `trestle_route_11` | 9b42a7a | met |
| Partition views' margin | each figure within the SDC's margin | partition of both revisions within 45 ps setup, 30 ps hold, early derate 0.84 (`band_route_8`: 39.9 ps, 24.3 ps, 0.855 at SS) | `make checks`, view margin | 877856e | met |
| Clock balance of partitions against the top's registers | small at both corners | clk_core: the four partition pins within 10.9 ps of each other at FF after routing (28.6 ps in `trestle_route_9`, where the router laid the branch's east half on M4); the partitions 39.8 ps before the top's registers at SS and 1.8 ps after at FF on average, since the branch on M6 is faster than the tree stage's wire value assumes; clk_ring 42.5 ps early at SS and 10.3 ps early at FF. With the branch's wire value refit on main (`trestle_route_12`): clk_core 22.4 ps early at SS and 11.9 ps late at FF, clk_ring 31.5 and 5.9 ps early | route ECO reports of `trestle_route_10` and `trestle_route_12` | bbdd735, cea43ec | reported |
| Transition, capacitance, fanout, clock slew | within Liberty, SDC and 60 ps on clock pins | none over at either level | `band_route_11`, `trestle_route_11` | 9b42a7a | met |
| Skew at port registers | 5% of the period (55.6 ps) | partition 53.2 ps; top: the clocks check passes all 22 items | `band_route_10`, `trestle_route_10` | bbdd735 | met |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.31% (2.2 mV); top VDD 1.62% (11.3 mV), VSS 1.51% (10.6 mV) | `band_route_11`, `trestle_route_11` | 9b42a7a | met |
| DRC, LVS, antennas, routing | clean | clean at every level and in both revisions (the command's DRC ran on 341 of 1,701 windows at the top; its LVS traces metal and vias to the cells' pins, since the kit has no LVS deck; the kit has no antenna rules). Revision B's routing is clean | `band_route_10`, `trestle_route_10`, revision B | bbdd735 | met |
| Power | reported | partition 26.1 mW, whole die 178.9 mW in the workload at TT | `band_route_10`, `trestle_route_10` | bbdd735 | reported |
| Outline | partition 17,100 um2, top 168,000 um2 at most | 17,091 um2 (core fixed in the settings), 167,896 um2 | `band_route_11`, `trestle_route_11` | 9b42a7a | met |
| Hold buffers | as few as the causes allow | partition 1,807 at the tree stage and 97 at global route; top 1,786 at the tree stage and 613 at global route, the same as `trestle_route_9` (2,192 and 252 in `trestle_route_7`; the views' margin adds the rest) | tree and global route logs of `band_route_10`, `trestle_route_10` | bbdd735 | reported |
| Spare cells | 2% of cell area, in every tile, spare flops on clock leaves and in chains | all targets met, every spare flop on a clk_core leaf and in a chain (partition 2.22% in 12 of 12 tiles, top 2.42% in 16 of 16) | `checks/targets.py` on `band_route_11`, `trestle_route_11` | 9b42a7a | met |
| Scan chains | 8 clk_core and 1 clk_ring chain a partition, 10 at the top, lockup latches | the shift simulation passes every chain of the final netlists of `band`, `band_b`, `trestle` and `trestle_b` | `make scan-shift-final` on `band_route_11`, `trestle_route_11` | 9b42a7a | met |
| No control output unknown after reset | none | none at either level | `checks/four_state.py`, seventh rebuild | 9b42a7a | met |
| IIR by 3 against the reference's Table 5.9 | 25 dB stopband, 0.007 dB ripple | 25.4 dB, 0.0049 dB with bb = -3/4 (22.7 dB and 0.0105 dB with the Appendix A.2 set) | `tests/test_decimator.py`, `model/iir3_search.py` | 9b4c903 | met |
| Half-band against Table 5.9 | 26 dB stopband, 0.007 dB ripple | 31.5 dB, 0.0031 dB with (1, 42) and (17, 58) (25.6 dB and 0.012 dB with the Appendix A.2 set of release 1.0) | `tests/test_decimator.py`, `model/halfband_search.py` | e36569b | met |
| Cells | plan 118,000 for the whole design | 172,859 placed (4 x 37,340 + 23,499) and 18 SRAMs; the partition's planned size corrected to about 37,000 at four lanes (specification, Lane count) | `band_route_5`, `trestle_route_5` | c0abf9a | planned size corrected |
| Metal-only respin for the two late changes | signed off, XOR clean | partition of revision B: SIGNOFF PASS, 29 checks; top of revision B: SIGNOFF PASS, 29 checks; layer XOR clean | revision B on `band_route_10` | bbdd735 | met |
| Flat timing across the hierarchy | slack not negative | whole block, functional: setup +19.5 ps and hold +5.8 ps at SS, hold +6.0 ps at FF; shift: hold +5.8 ps at SS and +6.0 ps at FF, with the gated registers timed. Across the partitions' pins: functional hold +71.1 ps at SS and +39.5 ps at FF | `checks/flat_timing.tcl` on `trestle_route_10` with `band_route_10` | bbdd735 | met |
| Layer XOR of the two revisions | V1 and above only | partition and top (with the partitions in it): differences on M2 to M6 and V1 to V5 only | `make gds-xor`, `make gds-xor-top` | 877856e | met |

`make signoff` ran the project's checks itself after the four whole runs passed; their lines are in the record.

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

runs the model's tests, the four-state simulation of both levels with its self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement with its floorplan check (and the check's own self-test), and `signoff run --early` on the placed partition and on the top's synthesized netlist. `.ci/run` installs what is missing and calls it. On a clean checkout, with an empty environment, it passed at commit 07dd46b in 14 minutes (832 s), at commit c87d151 in 20 minutes (1,189 s) beside two layout runs, and at commit 04d83e6 in 15 minutes (898 s) alone on the machine, and took 18 minutes alone at commit 482d757, most of it in the mutant runs and the partition's placement; at commit 60c5b54 the partition's grid and spare stages wrote the same databases there, byte for byte, as the build of `band_route_4`. Other targets: `make place-band`, `make synth-trestle`, `make -C flow trestle-place` (which first writes the partition's abstract views), and `make cases`, which regenerates the bench vectors from the model.

`make signoff` builds both levels from the RTL to GDS, writes the partition's views from its routed database, runs the sign-off command on each level with `--record`, builds revision B of the partition and the top around it (`make band_b trestle_b`, from `eco/eco.mk`) and judges both, and then runs the project's own checks: four-state simulation, flat timing at both corners in both modes, the targets, the chain output gates, the shift simulation through every chain of all four final netlists (`make scan-shift-final`) and the layer XOR of the two tops (`make gds-xor-top`). Each whole run is a target of its own report, so after a fix make judges again only what the fix touched; `make -k -j4 signoff` shows every result and runs the partition's sign-off and revision B beside the top's layout. Thread counts are pinned in the settings and the Makefile, and `make tool-versions` stops the layout when a tool on PATH differs from `flow/tool_versions.txt`, since a layout repeats only with the same programs. In the fourth rebuild the top took 55 minutes of detailed route on twelve threads; a whole run takes 15 to 25 minutes for a partition and 40 to 50 minutes for a top. The fifth rebuild's `make -k -j4 signoff` took 2 h 26 min, and its project checks another 31 minutes; the sixth's took 3 h 34 min with its checks, sharing the machine with other runs, and the seventh's 3 h 39 min with its checks, on another machine. The checks include the views' margin (`checks/view_margin.tcl` on both revisions of the partition). Other reports: `make -f checks/checks.mk boundary-table` compares the views' slack with flat timing at every partition pin, `make -f checks/checks.mk handoff-margin` measures on the hand-off the margin that the chip's analysis must add at the block's pins, and `make -C flow clock-calibration` and `make -C flow wire-calibration` write the reports from which the top's clock wire values are chosen.

## Hand-off

`make handoff` writes the views of both revisions from the final databases into `build/handoff/A` and `build/handoff/B`, each with `trestle/` and `band/`: GDS with the partitions, LEF abstract (the top's with the keep-out open for the PLL), Liberty at SS, TT and FF (one OpenROAD session a corner), final netlists with and without physical-only cells, SPEF at sign-off's corners, the SDC of both modes, and a manifest with each file's size and checksum. Revision B adds the ECO's patch log, its equivalence result from the sign-off run of `band_b`, and the layer XOR reports of the partition and the top. It ran on the databases of the third rebuild at commit 915c48a and wrote 24 files for revision A and 28 for revision B; on the fourth rebuild it ran for revision A only (24 files), on the fifth it was not run, on the sixth (release 1.1) it wrote 24 and 28 files, and on the seventh, which repeats the sixth, 24 and 28 files again, whose manifests are recorded. The Liberty views carry none of the block's derates, and the integration notes (Views) give the margin that the chip's analysis must add at the block's pins. Nothing built is committed; [runs/handoff.rst](runs/handoff.rst) keeps an excerpt of the manifests and reports. The chip team's notes are in `doc/integration.rst`.

## Release

Release 1.0 is commit 915c48a, tagged `v1.0`. It is not signed off under the specification's rule: its clean `make signoff` run (the third rebuild, [runs/rebuild_7.rst](runs/rebuild_7.rst)) ended SIGNOFF PASS at both levels in both revisions, but the project's flat timing check failed. `make handoff` ran on its databases. `make release` then ran the release bars on each level (`signoff run --release`, one folder a level under `build/release/`), on the same build folder:

- `band`: SIGNOFF PASS, 29 checks passed.
- `trestle`: SIGNOFF PASS, 30 checks passed.
- `band_b`: SIGNOFF PASS, 30 checks passed.
- `trestle_b`: SIGNOFF PASS, 30 checks passed.

Open at the release, each with its row in `signoff/pending` then: the project's flat timing check (hold -8.7 ps at FF across a partition's reset pin and -4.8 ps at SS across a partition output, where sign-off with the partition's views passed: the views carry none of the constraints' derates and only the late clock-to-output table) and the half-band's stopband (25.6 dB against 26 dB). The fourth rebuild closes both across the partitions' pins and in the RTL, and is not released (see the top of this page). The top's hold at FF on the ADC inputs of `u_band2` and `u_band3`, open after the fifth rebuild, is closed in release 1.1 (commit bbdd735, the sixth rebuild, [runs/rebuild_10.rst](runs/rebuild_10.rst)), whose state is given at the top of this page; `signoff/pending` is empty. Other known limits are listed in the integration notes (Known limits).
