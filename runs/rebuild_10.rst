Sixth rebuild: band_route_10, eco_b on it, trestle_route_10, trestle_b
=====================================================================

The sixth rebuild took up the one open item of the fifth (``rebuild_9.rst``): hold at FF on the ADC inputs of ``u_band2`` and ``u_band3``. Against that build it changes:

- after global routing, the top moves every long M4 guide of its clock branch to the partitions onto M6, so that both halves of the branch run on one layer (commit bbdd735, ``top_branch_layers.tcl``, Clock tree in the back-end note);
- the two rows of ``signoff/pending`` were cleared ahead of the build (same commit).

The fix was first tried on a copy of ``trestle_route_9`` from its global route (``trestle_route_9c``), described below.

How the build ran
-----------------

``make -k -j4 signoff`` ran once from a clean clone at commit bbdd735 with an empty build folder, from 19:25 to 22:59 UTC (3 h 34 min), and was not restarted. No stage ran by hand, and ``make`` exited 0 after the four whole runs and the project's checks. The build shared the machine with the sign-off run of ``trestle_route_9c`` at its start, and with ``make release`` of the two partitions and then of the two tops, and ``make handoff``, which were started on the same clone and build folder as soon as each level's whole run had passed; the fifth rebuild's ``make -k -j4 signoff`` had taken 2 h 26 min without its checks.

Every stage up to the top's global route repeated the fifth rebuild: the partition's ``6_final.odb`` and the top's ``3_place.odb`` and ``4_cts.odb`` are equal by checksum to those of ``rebuild_9.rst``, and the top put in the same 1,786 hold buffers at the tree stage and 613 at global route. From the global route on, the top is the same database as ``trestle_route_9c``, by checksum at ``5_1_global_route.odb``, ``5_2_detail_route.odb`` and ``6_final.odb``: two runs of the same inputs, one by ``make`` and one by hand, gave the same layout.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``band`` (``band_route_10``)
     - SIGNOFF PASS, 28 checks passed
     - setup +52.6 ps, hold +6.2 ps (worst corners); 26.1 mW; the same ``6_final.odb`` as ``band_route_9``
   * - ``band_b`` (eco_b on ``band_route_10``)
     - SIGNOFF PASS, 29 checks passed
     - setup +52.6 ps, hold +6.3 ps
   * - ``trestle`` (``trestle_route_10``)
     - SIGNOFF PASS, 29 checks passed
     - setup +19.5 ps at SS; hold +5.8 ps at SS and +6.0 ps at FF in both modes; clocks 22 of 22 items; 178.9 mW
   * - ``trestle_b``
     - SIGNOFF PASS, 29 checks passed
     - the same top database; setup +19.5 ps, hold +5.8 ps

The sign-off command's lines at the top::

    PASS  slack        42 of 42 items passed, 1841 s
    PASS  clocks       22 of 22 items passed, 2686 s
    figures: ... power_mw=178.87 period_ns=1.111 setup_slack_ns=0.019477 hold_slack_ns=0.00584 timed_endpoints=30566 ...
    SIGNOFF PASS trestle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS trestle_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst hold at FF is now inside the top (``u_delay_correction.s3_record[110]`` into ``s4_record[110]``, +6.0 ps); the ADC inputs are no longer the worst paths.

The branch
----------

The global route stage's report::

    branch layers: 22 runs of 15 nets moved from M4 to M6, 1249.4 um

The detailed route ended with no marker. The route ECO (``reports/5_3_route_eco.txt``)::

    routed    setup   19.5 ps at SS, hold  -22.8 ps at SS,   -5.9 ps at FF
    clk_core: partitions -39.8 ps after the top's registers at SS, 1.8 ps at FF
    clk_ring: partitions -42.5 ps after the top's registers at SS, -10.3 ps at FF
    round 1: 41 endpoints under 6.0 ps (partition inputs 6.0 ps), 42 cells swapped
    round 2: 1 endpoints under 6.0 ps (partition inputs 6.0 ps), 0 cells swapped
    flat round 1: 0 paths across the partitions' pins under the margin, 0 cells swapped
    clk_core at ff: top registers 443.5 ps; u_band0 pin 229.4, with insertion 449.2; u_band1 pin 230.3, with insertion 450.1; u_band2 pin 219.5, with insertion 439.2; u_band3 pin 223.1, with insertion 442.8;

The four clk_core pins now lie within 10.9 ps of each other at FF (against 28.6 ps), and the east half is the earlier one by about 9 ps, where it was 28 ps late. The partitions as a whole moved earlier, 39.8 ps before the top's registers at SS and 1.8 ps after at FF (against 14.5 ps before and 26.8 ps after), since the branch on M6 is faster than the wire value that the tree stage balanced it with (30 ohm/um and 0.15 fF/um, fitted to the mixed layers of ``trestle_route_7``). The swap steps of the route ECO stop once the partitions are early at either corner, so none was taken. Paths from the partitions into the top pay that earliness at SS; the route ECO's flat analysis found none under its margin, and sign-off passes them. Fitting the wire value to a branch on M6, so that the tree stage balances what routing builds, was not done in this build: it changes the tree stage, and the build was meant to repeat the trial.

The flow's own final report (``reports/final_func.txt``)::

    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss               19.5          0.0          5.8          0.0
    ff              346.4          0.0          6.0          0.0

The trial ``trestle_route_9c``
------------------------------

The fix was tried on a copy of ``trestle_route_9``'s folders from its global route: ``top_branch_layers.tcl`` run on its ``5_1_global_route.odb``, then the detailed route, route ECO, finish and final report stage scripts of commit bbdd735 one after the other by hand. Its sign-off run took three checks only (``signoff run signoff/trestle.toml --only slack,clocks,electrical``)::

    PASS  electrical   13 of 13 items passed, 836 s
    FAIL  slack        42 of 43 items passed, 836 s
            fail pending/hold/*/FF: nothing fails under the pending row trestle:slack:hold/*/FF: remove the row
    PASS  clocks       22 of 22 items passed, 1032 s
    figures: period_ns=1.111 setup_slack_ns=0.019477 hold_slack_ns=0.00584

Its only failure is the stale pending row of the miss, which the run asked to remove; the rows were then cleared for this build.

The project's own checks
------------------------

``make signoff`` ran the project's checks itself once the four whole runs had passed::

    PASS four_state band: 13602 control samples, beats with valid high: code_req 2, dump 8, ring_out 102, no unknown value (1 s)
    PASS four_state trestle: 22323 control samples, beats with valid high: axis 8, ring_out 198, no unknown value (11 s)
    PASS flat_timing func slow: setup 19.5 ps, hold 5.8 ps; across partitions setup 165.2 ps, hold 71.1 ps
    PASS flat_timing func fast: setup 380.2 ps, hold 6.0 ps; across partitions setup 380.2 ps, hold 39.5 ps
    PASS flat_timing shift slow: setup 758.1 ps, hold 5.8 ps; across partitions setup 1570.7 ps, hold 71.1 ps
    PASS flat_timing shift fast: setup 903.8 ps, hold 6.0 ps; across partitions setup 1711.7 ps, hold 39.5 ps
    all targets met
    all 9 scan_out ports are 0 while scan_en is 0
    PASS view_margin band func ss: input setup 39.9 ps, input hold 24.3 ps, output early 0.855, output late 1.000, within the margins of trestle_func.sdc
    scan shift passed on build/trestle/6_final.odb with build/band/6_final.odb: 10 chains (578 s)
    scan shift passed on build/trestle/6_final.odb with build/band_b/6_final.odb: 10 chains (596 s)
    PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

The view margin passed all eight runs, and the shift simulation passed every chain of the four final netlists. Across the partitions' pins, flat hold at FF rose from +3.4 ps to +39.5 ps, since the partitions are no longer clocked late at FF; at SS it fell from +88.1 ps to +71.1 ps, since they are now clocked earlier there.

The boundary table (``make -f checks/checks.mk boundary-table``) was not run on this build; ``runs/boundary_table_9.txt`` is of ``trestle_route_9``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``band_route_9``, ``trestle_route_9``
     - ``band_route_10``, ``trestle_route_10``
   * - Verdicts, band / band_b / trestle / trestle_b
     - PASS / PASS / FAIL (slack) / FAIL (slack)
     - PASS / PASS / PASS / PASS
   * - Sign-off setup / hold, top, worst corners
     - +18.9 / -11.8 ps (FF)
     - +19.5 / +5.8 ps (SS), +6.0 ps at FF
   * - Flat hold, whole block, SS / FF (functional)
     - +6.7 / +3.4 ps
     - +5.8 / +6.0 ps
   * - Flat hold across the partitions' pins, SS / FF (functional)
     - +88.1 / +3.4 ps
     - +71.1 / +39.5 ps
   * - Partition pins, clk_core at FF after routing, ``u_band0`` to ``u_band3``
     - 236.1, 237.0, 264.7, 264.1 ps
     - 229.4, 230.3, 219.5, 223.1 ps
   * - Partitions after the top's registers, clk_core, after routing, SS / FF
     - -14.5 / +26.8 ps
     - -39.8 / +1.8 ps
   * - Hold buffers, top, tree stage / global route
     - 1,786 / 613
     - 1,786 / 613 (the same tree stage)
   * - Cells, top (sign-off's cell area)
     - 4,663 um2 (``runs/signoff.csv`` at commit a0142e1)
     - 4,663.3 um2
   * - Setup / hold, partition, worst corners
     - +52.6 / +6.2 ps
     - +52.6 / +6.2 ps (same layout)
   * - Power, top / partition
     - 178.9 / 26.1 mW
     - 178.9 / 26.1 mW
   * - Static drop, top VDD / VSS (sign-off's ir check)
     - passed (not recorded in ``rebuild_9.rst``)
     - 1.62% (11.3 mV) / 1.51% (10.6 mV) against 2.5%; partition 0.31% / 0.30% against 0.5%

Hand-off and release
--------------------

``make handoff`` ran on the same clone and build folder and wrote 24 files for revision A and 28 for revision B (manifests in ``build/handoff/A`` and ``build/handoff/B``). ``make release`` ran the release bars one level at a time on the same folder::

    SIGNOFF PASS band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS band_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trestle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run of ``trestle_b`` was killed by the kernel's out-of-memory killer 22 minutes in (``make: *** [Makefile:153: release-trestle_b] Killed``), while it ran beside the release run of ``trestle``, the hand-off and the project's checks; it had passed every check it reached. Started again alone on the same clone and build folder (``make release-trestle_b``, 02:24 to 03:20 UTC), it passed::

    SIGNOFF PASS trestle_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What was not run
----------------

- The first release run of ``trestle_b`` was killed (above) and ran again alone.
- The boundary table was not run on this build.
- ``make -f checks/checks.mk handoff-margin`` was not run on the new hand-off; the integration notes' margin figures are of ``trestle_route_8``.
- The tree stage's wire value for the branch (``lone_wire_rc``) was not fitted to a branch on M6, so the partitions are clocked 39.8 ps before the top's registers at SS.
