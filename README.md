# TRESTLE-BB

TRESTLE-BB is the baseband tracking array of a four-band GNSS receiver, in ASAP7 at 900 MHz. Four copies of the hardened partition `band` each take a 3-bit I/Q sigma-delta ADC pair at 900 Msps, mix it to baseband, decimate it by 12 to 75 Msps (comb by 2, minimum-phase IIR by 3, half-band by 2) and correlate it for 48 channels with four correlator lanes, using 2 x 64x256 state SRAMs. The top, `trestle`, holds the shared memory codes (8 x 256x128 SRAMs behind a four-way arbiter), corrects every dump for the decimator's group delay, and streams records from a 512-record dump buffer (2 x 256x256 SRAMs) over 64-bit AXI4-Stream. A 16-bit register ring on its own clock reaches every level.

![trestle, routed (trestle_route_14), with the four partitions along the south edge](runs/trestle_route.png)

Main is signed off under the specification's rule (Verification and sign-off) at commit fcd32c7. The eleventh rebuild ran `make -k -j4 signoff` once at that commit, from a clean clone with an empty build folder, and was not restarted (`band_route_15`, revision B on it, `trestle_route_15`; record in [runs/rebuild_15.rst](runs/rebuild_15.rst)). Its databases and figures equal those of the tenth rebuild at commit 5066e10 ([runs/rebuild_14.rst](runs/rebuild_14.rst)). It gave:

- `band`: SIGNOFF PASS, 28 checks passed (setup +20.1 ps, hold +6.5 ps).
- `band_b` (revision B of the partition): SIGNOFF PASS, 29 checks passed.
- `trestle`: SIGNOFF PASS, 29 checks passed (setup +27.2 ps, hold +15.2 ps at SS and +4.5 ps at FF).
- `trestle_b` (the same top with revision B's partition): SIGNOFF PASS, 29 checks passed.
- `make signoff` then ran the project's checks, and all passed: four-state simulation, flat timing of the whole block at both corners in both modes with each revision's partition (revision A: hold +15.2 ps at SS and +4.5 ps at FF; across the partitions' pins +72.5 ps and +42.3 ps; revision B: +73.6 ps and +41.0 ps across the pins), the targets, the chain output gates, the views' margin and the shift simulation of all four final netlists. The layer XOR of the two tops shows differences on V1 and above only.

This layout holds the mends of two faults of the partition's channel access, each of which lost a ring write that had been answered done: a write to a running channel right after an access to a stopped channel, and a write between a channel's epoch strobe and its first job (commit 621ca45, tested by the band case `access`). The final databases of the tenth rebuild equal the ninth's by checksum ([runs/rebuild_13.rst](runs/rebuild_13.rst)). That build was not one clean run, since its top was rebuilt from its tree stage on the same build folder after two mends of the flow (commits a3634f1 and 72ed4d6).

The top's benches in both revisions hold two cases added after the tenth rebuild (commit 131807f): `generators` catches a survivor of the top's mutant draw, and `stopped` tests writes to a channel that stops with a job in flight. In the eleventh rebuild the top passed bench 13 of 13 and gate-level 16 of 16 items in both revisions, with mutants 100% and 85% of control. The remaining survivors of both levels are listed, with the reason that no test reaches them, in the tenth rebuild's record.

Release 1.2 is commit 5066e10, the commit of the tenth rebuild. It holds the channel-access mends, and its release bars passed at all four levels (see Release). Release 1.1 (commit bbdd735) is signed off under the rule ([runs/rebuild_10.rst](runs/rebuild_10.rst), [runs/rebuild_11.rst](runs/rebuild_11.rst)) and carries both channel-access faults. Release 1.0 (commit 915c48a) is not signed off, since the project's flat timing check failed on it ([runs/rebuild_7.rst](runs/rebuild_7.rst)).

The RTL of both levels was frozen at commit 34433b7. Four changes followed: the code window link carries the 15 chips that a job reads (commit 9f4f652), the IIR by 3 takes bb = -3/4 (commit 9b4c903) and the half-band takes (1, 42) and (17, 58) (commit e36569b), each from a finding of a review (doc/design_review.rst, C1, C5 and D6), and the channel-access mends above. The benches, the model and the specification changed with them. Earlier layouts and their verdicts are in [runs/runs.rst](runs/runs.rst) and the history of `runs/signoff.csv`.

## Targets and results

Figures come from the whole sign-off runs (`runs/signoff.csv`) and the project's checks of the tenth rebuild (`band_route_14`, `trestle_route_14` and revision B on them, see [runs/rebuild_14.rst](runs/rebuild_14.rst)), unless a row names another run. The eleventh rebuild (`band_route_15`, `trestle_route_15`, commit fcd32c7) gave the same databases and the same figures.

| Target | Required | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| Partition bench, all 48 channels busy | 16 clocks a job at most | 16.00 (`bench_chunk_cycles`) | band bench `workload`, `band_route_14` | 5066e10 | met |
| Code round trip, four partitions asking in one cycle | 7 clocks at most | 7 with four requests in one cycle, 6 or 7 with one a clock late, 4 uncontended | top bench `contention`, `workload` | c0abf9a | met |
| Bench runs against the reference model | all pass | bench 12 of 12 items at the partition and 13 of 13 at the top; gate-level runs 16 of 16 items at both levels | `signoff`, bench and gatesim, `band_route_15`, `trestle_route_15` | fcd32c7 | met |
| Mutants caught, all / control | 85% / 70% | band 93.3% / 90%, top 100% / 85%; each survivor and why no test reaches it is in [runs/rebuild_14.rst](runs/rebuild_14.rst) | `signoff`, mutants, `band_route_15`, `trestle_route_15` | fcd32c7 | met |
| Coverage, lines / branches | 90% / 90% | band 98.6% / 96.3%; top 96.3% / 92.9% | `signoff`, coverage, `band_route_14`, `trestle_route_14` | 5066e10 | met |
| clk_core 900 MHz at SS after routing, hold at FF | slack not negative | partition setup +20.1 ps, hold +6.5 ps; top setup +27.2 ps, hold +15.2 ps at SS and +4.5 ps at FF in both modes (worst of SS, TT and FF, `runs/signoff.csv`) | `band_route_14`, `trestle_route_14` | 5066e10 | met |
| Partition views against flat timing | no view slack more than 1 ps better than flat among the 20 worst pins | none of the 20 worst pins by flat slack, at SS and FF in both modes, reads better with the views, and the closest reads 10.4 ps worse (without the margin, views read up to 36.6 ps better); the worst pin is `u_band2/code_rsp_valid` at FF, view +26.8 ps against flat +42.3 ps ([runs/boundary_table_14.txt](runs/boundary_table_14.txt)) | `make -f checks/checks.mk boundary-table` on `trestle_route_14` | 5066e10 | met |
| Partition views' margin | each figure within the SDC's margin | partition of both revisions within 45 ps setup, 30 ps hold, early derate 0.84 (`band_route_14`: 37.9 ps, 24.5 ps, 0.851 at SS and 20.8 ps, 14.8 ps, 0.857 at FF; revision B within 0.1 ps of these) | `make checks`, view margin, `band_route_14` | 5066e10 | met |
| Clock balance of partitions against the top's registers | small at both corners | clk_core: the partitions 23.1 ps before the top's registers at SS and 8.6 ps after them at FF on average after routing (10.6 ps before and 22.2 ps after at the tree stage), the four partition pins within 6.3 ps of each other at FF; clk_ring 11.4 ps before at SS and 8.5 ps after at FF. Routing still takes the branch earlier at both corners than the tree stage estimates | route ECO report of `trestle_route_14` | 5066e10 | reported |
| Transition, capacitance, fanout, clock slew | within Liberty, SDC and 60 ps on clock pins | none over at either level (the electrical check passes 13 of 13 items at both) | `band_route_14`, `trestle_route_14` | 5066e10 | met |
| Skew at port registers | 5% of the period (55.6 ps) | partition 43.7 ps; top: 19.5 ps, and the clocks check passes all 22 items | `band_route_14`, `trestle_route_14` | 5066e10 | met |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.31% (2.2 mV); top 1.95% (13.6 mV) | `band_route_14`, `trestle_route_14` | 5066e10 | met |
| DRC, LVS, antennas, routing | clean | clean at every level and in both revisions (the command's DRC ran on 341 of 1,701 windows at the top), routing clean (its LVS traces metal and vias to the cells' pins, since the kit has no LVS deck; the kit has no antenna rules) | `band_route_14`, `trestle_route_14`, revision B | 5066e10 | met |
| Power | reported | partition 26.1 mW, whole die 178.7 mW in the workload at TT | `band_route_14`, `trestle_route_14` | 5066e10 | reported |
| Outline | partition 17,100 um2, top 168,000 um2 at most | 17,091 um2 (core fixed in the settings), 167,896 um2 | `band_route_14`, `trestle_route_14` | 5066e10 | met |
| Hold buffers | as few as the causes allow | partition 1,443 at the tree stage and 138 at global route; top 1,407 at the tree stage and 921 at global route (the views' margin and the ring writes' extra hold uncertainty at global route add to the causes) | tree and global route logs of `band_route_14`, `trestle_route_14` | 5066e10 | reported |
| Spare cells | 2% of cell area, in every tile, spare flops on clock leaves and in chains | all targets met, every spare flop on a clk_core leaf and in a chain (partition 2.27% in 12 of 12 tiles, top 2.42% in 16 of 16) | `checks/targets.py` on `band_route_14`, `trestle_route_14` | 5066e10 | met |
| Scan chains | 8 clk_core and 1 clk_ring chain a partition, 10 at the top, lockup latches | the shift simulation passes every chain of the final netlists of `band`, `band_b`, `trestle` and `trestle_b` | `make scan-shift-final` on `band_route_14`, `trestle_route_14` | 5066e10 | met |
| No control output unknown after reset | none | none at either level | `checks/four_state.py`, tenth rebuild | 5066e10 | met |
| IIR by 3 against the reference's Table 5.9 | 25 dB stopband, 0.007 dB ripple | 25.4 dB, 0.0049 dB with bb = -3/4 (22.7 dB and 0.0105 dB with the Appendix A.2 set) | `tests/test_decimator.py`, `model/iir3_search.py` | 9b4c903 | met |
| Half-band against Table 5.9 | 26 dB stopband, 0.007 dB ripple | 31.5 dB, 0.0031 dB with (1, 42) and (17, 58) (25.6 dB and 0.012 dB with the Appendix A.2 set of release 1.0) | `tests/test_decimator.py`, `model/halfband_search.py` | e36569b | met |
| Cells | plan 118,000 for the whole design | 172,859 placed (4 x 37,340 + 23,499) and 18 SRAMs; the partition's planned size corrected to about 37,000 at four lanes (specification, Lane count) | `band_route_5`, `trestle_route_5` | c0abf9a | planned size corrected |
| Metal-only respin for the two late changes | signed off, XOR clean | partition of revision B: SIGNOFF PASS, 29 checks; top of revision B: SIGNOFF PASS, 29 checks; layer XOR clean | revision B on `band_route_14` | 5066e10 | met |
| Flat timing across the hierarchy | slack not negative, in both revisions | revision A, whole block, functional: setup +20.1 ps and hold +15.2 ps at SS, hold +4.5 ps at FF; shift: hold +15.2 ps at SS and +4.5 ps at FF, with the gated registers timed; across the partitions' pins functional hold +72.5 ps at SS and +42.3 ps at FF. Revision B: the same whole-block figures in both modes, and across the partitions' pins +73.6 ps at SS and +41.0 ps at FF | `checks/flat_timing.tcl` on `trestle_route_14` with `band_route_14` (revision A) and with revision B's partition | 5066e10 | met |
| Layer XOR of the two revisions | V1 and above only | partition and top (with the partitions in it): differences on M2 to M6 and V1 to V5 only | `make gds-xor`, `make gds-xor-top`, tenth rebuild | 5066e10 | met |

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

runs the model's tests, the four-state simulation of both levels with its self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement with its floorplan check (and the check's own self-test), and `signoff run --early` on the placed partition and on the top's synthesized netlist. `.ci/run` installs what is missing and calls it. On a clean checkout, with an empty environment, it passed at commit fcd32c7 in 20 minutes (1,194 s) beside a whole `make signoff`, most of it in the mutant runs and the partition's placement. Other targets: `make place-band`, `make synth-trestle`, `make -C flow trestle-place` (which first writes the partition's abstract views), and `make cases`, which regenerates the bench vectors from the model.

`make signoff` builds both levels from the RTL to GDS, writes the partition's views from its routed database, runs the sign-off command on each level with `--record`, builds revision B of the partition and the top around it (`make band_b trestle_b`, from `eco/eco.mk`) and judges both, and then runs the project's own checks: four-state simulation, flat timing at both corners in both modes with each revision's partition, the targets, the chain output gates, the shift simulation through every chain of all four final netlists (`make scan-shift-final`) and the layer XOR of the two tops (`make gds-xor-top`). Each whole run is a target of its own report, so after a fix make judges again only what the fix touched; `make -k -j4 signoff` shows every result and runs the partition's sign-off and revision B beside the top's layout. Thread counts are pinned in the settings and the Makefile, and before any layout `make tool-versions` compares the tools on PATH with `flow/tool_versions.txt`, the programs of the recorded runs. A difference is printed and kept in `build/tool_versions.diff`, and the layout goes on. With other programs the layout may not repeat the recorded figures, and the sign-off command judges it as built. In the tenth rebuild the partition took 34 minutes from the RTL to its views, the top's detailed route 44 minutes on twelve threads, and a whole sign-off run about 15 minutes for a partition and about an hour for a top. That `make -k -j4 signoff`, one clean run, took 3 h 34 min with its checks, and the eleventh rebuild's 4 h 08 min. The checks include the views' margin (`checks/view_margin.tcl` on both revisions of the partition). Other reports: `make -f checks/checks.mk boundary-table` compares the views' slack with flat timing at every partition pin, `make -f checks/checks.mk handoff-margin` measures on the hand-off the margin that the chip's analysis must add at the block's pins, and `make -C flow clock-calibration` and `make -C flow wire-calibration` write the reports from which the top's clock wire values are chosen.

## Hand-off

`make handoff` writes the views of both revisions from the final databases into `build/handoff/A` and `build/handoff/B`, each with `trestle/` and `band/`: GDS with the partitions, LEF abstract (the top's with the keep-out open for the PLL), Liberty at SS, TT and FF (one OpenROAD session a corner), final netlists with and without physical-only cells, SPEF at sign-off's corners, the SDC of both modes, and a manifest with each file's size and checksum. Revision B adds the ECO's patch log, its equivalence result from the sign-off run of `band_b`, and the layer XOR reports of the partition and the top. For release 1.2 (the tenth rebuild) it wrote 24 files for revision A and 28 for revision B, and the integration notes' run figures describe that hand-off. The Liberty views carry none of the block's derates, and the integration notes (Views) give the margin that the chip's analysis must add at the block's pins. Nothing built is committed; [runs/handoff.rst](runs/handoff.rst) keeps an excerpt of the manifests and reports. The chip team's notes are in `doc/integration.rst`.

## Release

Release 1.2 is commit 5066e10. `make handoff` and `make release` ran on the tenth rebuild's build folder, and the release bars (`signoff run --release`, one folder a level under `build/release/`) passed at `band` (29 checks), `band_b` (30), `trestle` (30) and `trestle_b` (30). It holds the channel-access mends. The two top cases of commit 131807f came after it. The eleventh rebuild (commit fcd32c7) is signed off, but `make handoff` and `make release` were not run on it.

Release 1.1 is commit bbdd735. Its release bars passed at all four levels on the sixth rebuild ([runs/rebuild_10.rst](runs/rebuild_10.rst)). It carries the two channel-access faults.

Release 1.0 is commit 915c48a. It is not signed off, since the project's flat timing check failed on its clean run ([runs/rebuild_7.rst](runs/rebuild_7.rst)), and its release bars passed with that check and the half-band's stopband open in `signoff/pending`.

`signoff/pending` is empty. Other known limits are listed in the integration notes (Known limits).
