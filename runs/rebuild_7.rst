Third clean rebuild and release 1.0: band_route_7, eco_b on it, trestle_route_7, trestle_b
=========================================================================================

``make -k -j4 signoff`` ran once, from a clean clone with an empty build folder, at commit 915c48a, and was not restarted. Against the second rebuild (``rebuild_6.rst``) it adds one fix, in commit a7678dc: in the top's global route repair, the ADC inputs (``adc0_*`` to ``adc3_*``) take 30 ps more hold margin, by a minimum input delay 30 ps lower against the SDC's own reference pin, set back after the repair (``global_route.tcl``, port hold margin; ``flow/settings/trestle.tcl``). The margin is the flat figure of ``trestle_route_6`` (-8.7 ps at FF) and its sign-off figure (-0.6 ps), with 20 ps to spare. The pending rows of the top's hold miss were removed before the run.

Thread counts: 4 for every OpenROAD stage, 12 for both detailed routes, and 4, 8, 4 and 6 cores for the whole runs of ``band``, ``trestle``, ``band_b`` and ``trestle_b``. The partition took 30 minutes from synthesis to GDS (detailed route 19.7 minutes), the top 65 minutes (detailed route 46.5 minutes). ``make handoff`` and ``make release`` ran beside the last checks, at the same commit and on the same build folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``band`` (``band_route_7``)
     - SIGNOFF PASS, 28 checks passed
     - setup +28.2 ps, hold +6.0 ps (worst corners), drop 0.31% (2.17 mV), 26.0 mW, 36,713 cells at synthesis, 1,446 hold buffers after the tree; every figure equal to ``band_route_6``, whose sources of the partition are the same
   * - ``band_b`` (eco_b on ``band_route_7``)
     - SIGNOFF PASS, 29 checks passed
     - setup +29.8 ps, hold +2.9 ps; layer XOR differs on V1 and above only
   * - ``trestle`` (``trestle_route_7``)
     - SIGNOFF PASS, 29 checks passed
     - setup +19.4 ps, hold +5.5 ps (worst of SS, TT and FF in both modes); drop 2.00% (14.0 mV) against 2.5%; 178.5 mW; 2,192 hold buffers after the tree and 252 at global route
   * - ``trestle_b``
     - SIGNOFF PASS, 29 checks passed
     - the top database of ``trestle_route_7`` with revision B's partition; setup +19.4 ps, hold +5.5 ps

Tool lines
----------

The top's global route, with the port hold margin (``build/trestle/logs/5_1_global_route.log``)::

    [INFO RSZ-0032] Inserted 252 hold buffers.

A session on the global route database, with the SDC's own input delays, then read the ADC inputs' hold at +190.7 ps at SS and +92.8 ps at FF at the worst (``u_band1/adc_q[0]``), each through a hold buffer before its input buffer.

The top's route ECO (``build/trestle/reports/5_3_route_eco.txt``)::

    routed    setup   19.6 ps at SS, hold  -12.0 ps at SS,  -42.9 ps at FF
    clk_core: partitions 123.4 ps after the top's registers at SS, 100.9 ps at FF
    clk_core: after the swaps 9.0 ps at SS, 62.0 ps at FF
    balanced  setup   19.4 ps at SS, hold  -14.2 ps at SS,  -22.4 ps at FF
    round 1: 82 endpoints under 6.0 ps (partition inputs 25.0 ps), 126 cells swapped
    round 2: 7 endpoints under 6.0 ps (partition inputs 25.0 ps), 0 cells swapped
    memory clocks: 1 runs swapped to SLVT

The flow's final report then read, in functional mode, setup +19.4 ps at SS and hold +7.1 ps at SS and +5.5 ps at FF; in shift mode hold +17.8 ps at SS and +6.0 ps at FF. At FF the partitions' clock pins came 221 to 245 ps after the port, against 215 ps at global route, and the top's registers 397 ps against 439 ps.

The whole runs ended::

    SIGNOFF PASS band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS band_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trestle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS trestle_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks
------------------------

Run by ``make signoff`` after the four whole runs:

- four-state simulation: PASS at both levels;
- targets: all met; spares 2.41% of the top's cell area in 16 of 16 tiles, 72 spare flops on clk_core leaves or in chains; 75 of 191,980 cells SLVT over the top and the four partitions;
- chain output gates: PASS on every partition;
- scan shift on the final netlists: passed on ``band`` and ``band_b`` (9 chains each) and on ``trestle`` with either partition (10 chains);
- layer XOR of the two tops with the partitions in them: see the hand-off below;
- flat timing: FAIL. Hold -8.7 ps at FF in both modes, from the top's ``band_core_rst_n[2]`` register into ``u_band2/decimator_reset_n`` (through the partition's hold buffer and input buffer), and -4.8 ps at SS in functional mode, from ``u_band0/dump_data[36]`` into the top's ``u_dump_ingress.gen_band[0].gathered[36]``. Hold at SS in shift mode +15.3 ps; setup passes at both corners in both modes. No ADC input is among the misses. The top's sign-off with the partition's timing views reads these paths at +5.5 ps or more, so the views read a path across a partition's pins up to 14 ps better than flat timing (see The view against flat timing, below).

``make signoff`` therefore exits with an error, on flat timing only.

The view against flat timing
----------------------------

A session on the final top with the partition's FF view (``report_checks -through u_band2/rst_core_n -path_delay min -corner ff``) read the path that flat timing misses at +2.4 ps: the partition's clock pin at 254.2 ps and the view's hold constraint on ``rst_core_n`` at 144.5 ps. In the flat report the same path goes on inside the partition through 48.0 ps of hold and input buffers to a register clocked at 465.5 ps, which makes the constraint at the pin 163.0 ps, about 18 ps more than the view's (derived from the two reports, with the clock pin taken at the same 254.2 ps). The SDC's derates of 0.95 and 1.05 on the partition's own 211 ps of clock and 48 ps of data account for about 13 ps of it if the view carries none.

To see whether it does, the abstract stage's script ran twice more on ``band_route_7`` for the FF view, into a folder outside the build: once as it stands, and once with the ``set_timing_derate`` lines left out of the constraints that it reads. The first wrote the build's ``band_fast.lib`` byte for byte, and the second the same file again: ``write_timing_model`` takes none of the derates. In the first session the path from ``rst_core_n`` to ``decimator_reset_n`` read a late clock of 205.0 ps at the register and 46.6 ps of early data, a constraint of 158.1 ps with the derates, against 144.5 ps in the view. The views therefore leave out about 13 ps of hold on this path; the rest of the 18 ps is the partition's clock reading later in the flat analysis (211.3 ps against 205.0 ps). A fix would give the top the derates that the views leave out. One trial, in a session on the final top with the FF view: ``set_timing_derate -early 1.09 -cell_check`` on the four partition instances took this path from +2.4 ps to -10.6 ps, near the flat figure, and the same derate with ``-late`` alone left it at +2.4 ps, so OpenSTA scales a view's hold constraints by the early check derate. The factor 1.09 is this path's ratio, 158.1 ps over 144.5 ps; it was tried on this one path only, and is not in this release.

Hand-off and release
--------------------

``make handoff`` ran on these databases (``handoff.rst``): 24 files for revision A and 28 for revision B, with revision B's equivalence PASS and both layer XOR reports PASS.

``make release`` ran as ``make -j2 release-trestle release-band``, ``make release-band_b`` and ``make release-trestle_b``, beside one another and beside the last checks, each ``signoff run signoff/NAME.toml -j N --release --out build/release/NAME``::

    SIGNOFF PASS band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trestle: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS band_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trestle_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.0 is commit 915c48a. Its open rows are flat timing and the half-band's stopband (``signoff/pending``).
