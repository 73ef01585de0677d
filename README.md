# TRESTLE-BB

TRESTLE-BB is the baseband tracking array of a four-band GNSS receiver, in ASAP7 at 900 MHz. Four copies of the hardened partition `band` each take a 3-bit I/Q sigma-delta ADC pair at 900 Msps, mix it to baseband, decimate it by 12 to 75 Msps (comb by 2, minimum-phase IIR by 3, half-band by 2) and correlate it for 48 channels with four correlator lanes, using 2 x 64x256 state SRAMs. The top, `trestle`, holds the shared memory codes (8 x 256x128 SRAMs behind a four-way arbiter), corrects every dump for the decimator's group delay, and streams records from a 512-record dump buffer (2 x 256x256 SRAMs) over 64-bit AXI4-Stream. A 16-bit register ring on its own clock reaches every level.

![trestle, routed (trestle_route_7), with the four partitions along the south edge](runs/trestle_route.png)

A third clean rebuild by `make signoff`, from an empty build folder at commit 915c48a (`band_route_7`, revision B on it, `trestle_route_7`; record in [runs/rebuild_7.rst](runs/rebuild_7.rst)), signed off both levels in both revisions:

- `band`: SIGNOFF PASS, 28 checks passed (setup +28.2 ps, hold +6.0 ps).
- `band_b` (revision B of the partition): SIGNOFF PASS, 29 checks passed; the ECO routes clean and its layer XOR differs on V1 and above only.
- `trestle`: SIGNOFF PASS, 29 checks passed (setup +19.4 ps, hold +5.5 ps at FF).
- `trestle_b` (the same top with revision B's partition): SIGNOFF PASS, 29 checks passed.

The one fix against the second rebuild ([runs/rebuild_6.rst](runs/rebuild_6.rst), where the top missed hold by 0.6 ps on an ADC input) gives the ADC inputs 30 ps more hold margin in the top's global route repair (commit a7678dc). The project's flat timing check still fails, by 8.7 ps of hold at FF on a path from the top into a partition's reset pin, which sign-off with the partition's timing views passes; it is the one item left open in `signoff/pending`. Release 1.0 is commit 915c48a (see Release).

The RTL of both levels was frozen at commit 34433b7. Two changes followed, each from a finding of the review of the signed-off design (doc/design_review.rst, C1 and C5): the code window link carries the 15 chips that a job reads instead of 128 (commit 9f4f652), and the IIR by 3 takes bb = -3/4, the one 4-bit coefficient set that meets the reference's Table 5.9 (commit 9b4c903). The benches, the model and the specification changed with them. After the release, a search of every 7-bit coefficient set of the half-band (`model/halfband_search.py`, commit 2f9e64e) found 658 that meet Table 5.9, and the half-band takes (1, 42) and (17, 58), the best that keeps every word, with 31.5 dB and 0.0031 dB (commit e36569b). The layouts and release 1.0 above hold the Appendix A.2 set, and none has been built from the new RTL yet. Earlier layouts and their verdicts are in [runs/runs.rst](runs/runs.rst) and the history of `runs/signoff.csv`.

## Targets and results

Figures come from the whole sign-off runs and the project's checks of the third clean rebuild (`band_route_7`, `trestle_route_7` and revision B on them, commit 915c48a), unless a row names another run.

| Target | Required | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Partition bench, all 48 channels busy | 16 clocks a job at most | 16.00 (`bench_chunk_cycles`) | band bench `workload`, `band_route_7` | 915c48a | met |
| Code round trip, four partitions asking in one cycle | 7 clocks at most | 7 with four requests in one cycle, 6 or 7 with one a clock late, 4 uncontended | top bench `contention`, `workload` | c0abf9a | met |
| Bench runs against the reference model | all pass | band 7 of 7, top 6 of 6 on the RTL, and on the synthesized and final netlists from four seeds each | `signoff`, bench and gatesim, `band_route_7`, `trestle_route_7` | 915c48a | met |
| Mutants caught, all / control | 85% / 70% | band 90% / 95%, top 100% / 80% | `signoff`, mutants, `band_route_7`, `trestle_route_7` | 915c48a | met |
| Coverage, lines / branches | 90% / 90% | band 98.8% / 96.5%, top 96.3% / 92.8%; both also in the test command | `signoff`, coverage, `band_route_7`, `trestle_route_7` | 915c48a | met |
| clk_core 900 MHz at SS after routing, hold at FF | slack not negative | partition setup +28.2 ps, hold +6.0 ps; top setup +19.4 ps, hold +5.5 ps (worst of SS, TT and FF in both modes) | `band_route_7`, `trestle_route_7` | 915c48a | met |
| Transition, capacitance, fanout, clock slew | within Liberty, SDC and 60 ps on clock pins | none over at either level | `band_route_7`, `trestle_route_7` | 915c48a | met |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.31% (2.2 mV); top 2.00% on VDD (14.0 mV), 1.84% on VSS | `band_route_7`, `trestle_route_7` | 915c48a | met |
| DRC, LVS, antennas, routing | clean | clean at both levels and in revision B of the partition (the command's DRC ran on 36 of 180 windows of the partition and 341 of 1,701 of the top; its LVS traces metal and vias to the cells' pins, since the kit has no LVS deck; the kit has no antenna rules) | `band_route_7`, `trestle_route_7`, revision B | 915c48a | met |
| Power | reported | partition 26.0 mW, whole die 178.5 mW in the workload at TT | `band_route_7`, `trestle_route_7` | 915c48a | reported |
| Outline | partition 17,100 um2, top 168,000 um2 at most | 17,091 um2 (core fixed in the settings, utilization 0.519), 167,896 um2 | `band_route_7`, `trestle_route_7` | 915c48a | met |
| Hold buffers after the tree | as few as the causes allow | partition 1,446 (3,183 in `band_route_4`); top 2,192 at the tree stage (5,185 in `trestle_route_4`) and 252 at global route, after stitching each chain one clock gate at a time | tree and global route logs | 915c48a | reported |
| Spare cells | 2% of cell area, in every tile, spare flops on clock leaves and in chains | partition 2.23%, 12 of 12 tiles with logic; top 2.41%, 16 of 16 tiles (the gaps between the code memories included); all 96 and 72 spare flops on clk_core leaves and in chains | `checks/targets.py` on `band_route_7`, `trestle_route_7` | 915c48a | met |
| Scan chains | 8 clk_core and 1 clk_ring chain a partition, 10 at the top, lockup latches | the shift simulation passes every chain of the final netlists of `band`, `band_b`, `trestle` and `trestle_b` (the tops with four copies of their partition) | `make scan-shift-final` | 915c48a | met |
| No control output unknown after reset | none | none at either level | `checks/four_state.py` | 915c48a | met |
| IIR by 3 against the reference's Table 5.9 | 25 dB stopband, 0.007 dB ripple | 25.4 dB, 0.0049 dB with bb = -3/4 (22.7 dB and 0.0105 dB with the Appendix A.2 set) | `tests/test_decimator.py`, `model/iir3_search.py` | 9b4c903 | met |
| Half-band against Table 5.9 | 26 dB stopband, 0.007 dB ripple | 31.5 dB, 0.0031 dB with (1, 42) and (17, 58) (25.6 dB and 0.012 dB with the Appendix A.2 set of release 1.0) | `tests/test_decimator.py`, `model/halfband_search.py` | e36569b | met in the RTL, layout not rebuilt |
| Cells | plan 118,000 for the whole design | 172,859 placed (4 x 37,340 + 23,499) and 18 SRAMs; the partition's planned size corrected to about 37,000 at four lanes (specification, Lane count) | `band_route_5`, `trestle_route_5` | c0abf9a | planned size corrected |
| Metal-only respin for the two late changes | signed off, XOR clean | partition and top of revision B: SIGNOFF PASS; ECO route clean, layer XOR on V1 and above only, equivalence passes | revision B on `band_route_7` | 915c48a | met |
| Flat timing across the hierarchy | slack not negative | hold -8.7 ps at FF in both modes (top register `band_core_rst_n[2]` into `u_band2`'s reset pin) and -4.8 ps at SS in functional mode (`u_band0/dump_data[36]` into the top's dump ingress); setup passes; sign-off with the partition's views reads these paths at +5.5 ps or more | `checks/flat_timing.tcl` on `trestle_route_7` with `band_route_7` | 915c48a | open |
| Layer XOR of the two revisions | V1 and above only | partition and top (with the partitions in it): differences on M2 to M6 and V1 to V5 only | `make gds-xor`, `make gds-xor-top` on revision B of `band_route_7` and `trestle_route_7` | 915c48a | met |

The project's own checks ran as the last step of `make signoff` (`make checks scan-shift-final gds-xor-top`); their lines are in the record. `make signoff` exits with an error for the flat timing check alone.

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

runs the model's tests, the four-state simulation of both levels with its self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement with its floorplan check (and the check's own self-test), and `signoff run --early` on the placed partition and on the top's synthesized netlist. `.ci/run` installs what is missing and calls it. On a clean checkout, with an empty environment, it passed at commit 04d83e6 in 15 minutes (898 s) alone on the machine, and took 18 minutes alone at commit 482d757, most of it in the mutant runs and the partition's placement; at commit 60c5b54 the partition's grid and spare stages wrote the same databases there, byte for byte, as the build of `band_route_4`. Other targets: `make place-band`, `make synth-trestle`, `make -C flow trestle-place` (which first writes the partition's abstract views), and `make cases`, which regenerates the bench vectors from the model.

`make signoff` builds both levels from the RTL to GDS, writes the partition's views from its routed database, runs the sign-off command on each level with `--record`, builds revision B of the partition and the top around it (`make band_b trestle_b`, from `eco/eco.mk`) and judges both, and then runs the project's own checks: four-state simulation, flat timing at both corners in both modes, the targets, the chain output gates, the shift simulation through every chain of all four final netlists (`make scan-shift-final`) and the layer XOR of the two tops (`make gds-xor-top`). Each whole run is a target of its own report, so after a fix make judges again only what the fix touched; `make -k -j4 signoff` shows every result and runs the partition's sign-off and revision B beside the top's layout. Thread counts are pinned in the settings and the Makefile. In the third clean rebuild the partition took 30 minutes to GDS (20 minutes of detailed route on twelve threads) and the top 65 minutes (47 minutes of detailed route on twelve threads); a whole run takes 15 to 25 minutes for a partition and 50 minutes for a top. `make -C flow wire-calibration` writes the report from which the top's lone-wire values are chosen.

## Hand-off

`make handoff` writes the views of both revisions from the final databases into `build/handoff/A` and `build/handoff/B`, each with `trestle/` and `band/`: GDS with the partitions, LEF abstract (the top's with the keep-out open for the PLL), Liberty at SS, TT and FF (one OpenROAD session a corner), final netlists with and without physical-only cells, SPEF at sign-off's corners, the SDC of both modes, and a manifest with each file's size and checksum. Revision B adds the ECO's patch log, its equivalence result from the sign-off run of `band_b`, and the layer XOR reports of the partition and the top. It ran on the databases of the third rebuild at commit 915c48a and wrote 24 files for revision A and 28 for revision B. Nothing built is committed; [runs/handoff.rst](runs/handoff.rst) keeps an excerpt of the manifests and reports. The chip team's notes are in `doc/integration.rst`.

## Release

Release 1.0 is commit 915c48a, tagged `v1.0`: its clean `make signoff` run (the third rebuild, [runs/rebuild_7.rst](runs/rebuild_7.rst)) ended SIGNOFF PASS at both levels in both revisions, and `make handoff` ran on its databases. `make release` then ran the release bars on each level (`signoff run --release`, one folder a level under `build/release/`), on the same build folder:

- `band`: SIGNOFF PASS, 29 checks passed.
- `trestle`: SIGNOFF PASS, 30 checks passed.
- `band_b`: SIGNOFF PASS, 30 checks passed.
- `trestle_b`: SIGNOFF PASS, 30 checks passed.

Open at the release, each with its row in `signoff/pending` then: the project's flat timing check (hold -8.7 ps at FF across a partition's reset pin, where sign-off with the partition's views passes: the views carry none of the constraints' derates, which cost such a path about 13 ps) and the half-band's stopband (25.6 dB against 26 dB), which the RTL meets since commit e36569b. Other known limits of the release are listed in the integration notes (Known limits).
