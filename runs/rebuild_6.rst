Second clean rebuild: band_route_6, eco_b on it, trestle_route_6, trestle_b
============================================================================

The build folder of the first rebuild (``closure_rebuild.rst``) was lost with its machine, so ``make -k -j4 signoff`` ran again from a clean clone with an empty build folder, at commit 97233e8, which adds three fixes for the misses of ``trestle_route_5`` and revision B:

- the top's tree stage gives a register more than 70 um from its leaf's driver a run of BUFx12 stages (``top_cts.tcl``, distant sinks);
- the ECO route prefers cuts that keep both pieces of a base run at 38 nm or more, and grows a short piece at any start over its pads (``eco/route.py``);
- the top's route ECO swaps thresholds on paths that a partition captures up to 25 ps of hold (``route_eco.tcl``).

Three more fixes followed during the run, each for a failure that it showed, and make was started again on the same build folder each time:

- commit b0a9d7b: the top's route ECO crashed (signal 11 in ``PathExpanded::expand``) reading the paths of its first hold query after the second query had made them stale; each query's paths are now read out at once. The same commit keeps ``_19005_`` in view beside the ECO's patch, since the router had ended the patched ``u_sequencer.job_config[15]`` on M4 within that held net's end-of-line keep-out (three ``Lef58EolKeepOut/M4`` markers in revision B's routing check).
- commit 54103bf: at FF the clock of code bank 4 came 86 ps after its writers, and two of its write data inputs missed hold by 4.0 and 1.6 ps with every cell of their paths already in RVT; the route ECO now takes such a memory's clock run into SLVT.

The route ECO script's change applies only where a level has partitions, so the partition's route ECO was not run again: in the clone its script was dated back to before the partition's stage, and the top's route ECO database was removed so that make ran it and everything after it. The stale rows of ``signoff/pending`` (revision B's routing and DRC, the top's clock slew) were removed once their checks passed; the top's whole run had read them already and fails on the clock slew row for that reason as well.

Thread counts: 4 for every OpenROAD stage, 12 for both detailed routes, and 4, 8, 4 and 6 cores for the whole runs of ``band``, ``trestle``, ``band_b`` and ``trestle_b``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``band`` (``band_route_6``)
     - SIGNOFF PASS, 28 checks passed
     - setup +28.2 ps, hold +6.0 ps (worst corners), drop 0.31% (2.17 mV), 26.0 mW, 36,713 cells at synthesis, 1,446 hold buffers after the tree, detailed route 21.6 minutes
   * - ``band_b`` (eco_b on ``band_route_6``)
     - SIGNOFF PASS, 29 checks passed (second run, after the stale rows were removed; the first failed only on them)
     - setup +29.8 ps, hold +2.9 ps; ECO route: 56 nets touched by the patch, 120 port nets with vias past their pins, 0 pieces under 37 nm, 0 router markers; layer XOR differs on V1 and above only
   * - ``trestle`` (``trestle_route_6``)
     - SIGNOFF FAIL: slack (hold -0.6 ps at FF on one endpoint) and clocks (only the stale pending row: no clock pin over the slew limit)
     - setup +24.3 ps; hold -0.6 ps at FF on ``adc2_q[0]`` to ``u_band2/adc_q[0]``; 178.5 mW; ir passed; 2,192 hold buffers after the tree (1,816 in ``trestle_route_5``); detailed route 48 minutes; the top from synthesis to GDS in 64 minutes
   * - ``trestle_b``
     - SIGNOFF FAIL: slack only (28 checks passed)
     - the top database of ``trestle_route_6`` with revision B's partition; hold -0.4 ps at FF on the same path, ``adc2_q[0]`` to ``u_band2/adc_q[0]``, in both modes

Tool lines
----------

The distant sinks of the top's tree stage::

    distant sink: spare_0_0_15/CLK on net7695, 140.5 um from its driver
    distant clock sinks given a run of their own: 1

The top's route ECO (``build/trestle/reports/5_3_route_eco.txt``)::

    routed    setup   24.5 ps at SS, hold  -20.0 ps at SS,  -50.5 ps at FF
    clk_core: partitions 123.3 ps after the top's registers at SS, 100.7 ps at FF
    clk_core: after the swaps 8.8 ps at SS, 61.8 ps at FF
    balanced  setup   24.3 ps at SS, hold  -15.8 ps at SS,  -22.0 ps at FF
    round 1: 106 endpoints under 6.0 ps (partition inputs 25.0 ps), 130 cells swapped
    round 2: 46 endpoints under 6.0 ps (partition inputs 25.0 ps), 0 cells swapped
      memory clock: u_code_memory.gen_bank[4].u_bank.u_ram run in SLVT, 2 stages, hold -4.0 to 5.9 ps, setup 119.1 ps
    memory clocks: 1 runs swapped to SLVT

The flow's final report then read hold +12.6 ps at SS and +0.6 ps at FF. The top's whole run::

    FAIL  slack        40 of 42 items passed, 1930 s
            fail hold/func/FF: -0.000575 ns (at least 0), adc2_q[0] to u_band2/adc_q[0]; 1 of 15169 endpoints miss, by 0.000575 ns in all
            fail hold/shift/FF: -0.000575 ns (at least 0), adc2_q[0] to u_band2/adc_q[0]; 1 of 15205 endpoints miss, by 0.000575 ns in all
    FAIL  clocks       22 of 23 items passed, 2245 s
            fail pending/slew/*: nothing fails under the pending row trestle:clocks:slew/*: remove the row
    SIGNOFF FAIL trestle (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The missing path is an ADC input port, one input buffer already in RVT and the partition pin: the route ECO had no LVT cell and no launching register to slow, and a hold buffer needs new wires. Its report.json was removed by make after the failed run, so the lines above are from make's log.

The project's own checks
------------------------

Run as ``make -k -j3 signoff-band_b signoff-trestle_b checks scan-shift-final gds-xor-top`` once the top's run had ended:

- four-state simulation: PASS at both levels;
- targets: all met, spares in every tile, 72 spare flops on clk_core leaves or in chains at the top;
- scan shift on the final netlists: passed on ``band`` and ``band_b`` (9 chains each) and on ``trestle`` with either partition (10 chains);
- layer XOR: PASS for the partition and for the top with the partitions in it (differences on M2 to M6 and V1 to V5 only);
- flat timing: FAIL, hold -8.7 ps at FF in both modes and -5.1 ps at SS in functional mode, on ADC inputs straight into the partitions' input registers (``adc0_q[0]`` to ``u_band0/adc_q_held[0]``); setup passes.

Revision B of the top
---------------------

Its whole run (``signoff run signoff/trestle_b.toml -j 6 --record``) printed::

    fail hold/func/FF: -0.000446 ns (at least 0), adc2_q[0] to u_band2/adc_q[0]; 1 of 15169 endpoints miss, by 0.000446 ns in all
    fail hold/shift/FF: -0.000446 ns (at least 0), adc2_q[0] to u_band2/adc_q[0]; 1 of 15205 endpoints miss, by 0.000446 ns in all

and ended::

    SIGNOFF FAIL trestle_b (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

It read ``signoff/pending`` before the row for this path was added.

Not run
-------

``make handoff`` and the release runs (``make release``) were not run on these databases: the session ended first. Release 1.0 is not made, since the top fails sign-off on one hold path.
