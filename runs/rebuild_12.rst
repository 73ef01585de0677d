Eighth rebuild: band_route_12, eco_b on it, trestle_route_12, trestle_b
=====================================================================

Release 1.1 left one remainder of D3 in the review table. The tree stage estimates the top's clock branch to the partitions with a wire value (``lone_wire_rc``, 30 ohm/um and 0.15 fF/um) that was fitted to the mixed M4 and M6 branch of ``trestle_route_7``. Since the sixth rebuild, the global route stage holds the branch on M6, and there the value reads the partition pins 26.6 ps late at SS and 22.2 ps late at FF (``rebuild_11.rst``, Clock wire values for a branch on M6). This build changes the value alone, to 25 ohm/um and 0.15 fF/um, which read 10.7 and 7.3 ps late on the same routed top (commit cea43ec, ``flow/settings/trestle.tcl``). Nothing else differs from release 1.1.

How the build ran
-----------------

``make -k -j4 signoff`` ran once from a clean clone at commit cea43ec with an empty build folder, from 08:51 to 15:13 UTC (6 h 22 min with the project's checks; the two top shift simulations took 1,183 and 1,147 s side by side, against 557 and 534 s), and was not restarted. No stage ran by hand, and ``make`` reported no error. ``make tool-versions`` found the same programs as ``flow/tool_versions.txt``. A continuous integration run (``.ci/run`` with an empty HOME on a clean clone of commit 6fa82a2) shared the machine for the first 31 minutes and passed in 1,835 s. The partition's detailed route took 3,143 s, partly beside that run, where the seventh rebuild took 1,399 s. The top's took 5,690 s on twelve threads, against 3,457 s, with no other run on the machine. The cause of the longer times was not looked into.

The partition does not read the changed setting. Its ``1_synth.v``, ``4_cts.odb`` and ``6_final.odb`` have the checksums of the seventh rebuild (``01a3f41e949df59e``, ``dc8fb651d189a5e9``, ``05007358bbf7171f``), and so does the top's ``3_place.odb`` (``2e918e684a1dba60``). From the tree stage on, the top differs: ``4_cts.odb`` ``c5b032a5a080b871``, ``5_1_global_route.odb`` ``0d58fc5692c1ba74``, ``5_2_detail_route.odb`` ``ac0b402d5e29a35f``, ``6_final.odb`` ``6cab418de8c8d92a`` (first 16 digits of the MD5 sums that the flow writes).

Clock balance
-------------

Partitions after the top's registers on clk_core, mean of the four clock pins with the views' insertion delay, against the mean of the top's registers. Figures are from the stage reports (tree stage ``4_cts.txt``, global route ``5_1_global_route.txt``, route ECO ``5_3_route_eco.txt``), in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``trestle_route_11`` (release 1.1 layout), SS / FF
     - ``trestle_route_12``, SS / FF
   * - Balance stages, clk_core / clk_ring
     - 11 / 7
     - 10 / 6
   * - Tree stage, clk_core
     - -23.8 / +20.9
     - -15.8 / +20.0
   * - Tree stage, clk_ring
     - not quoted in ``rebuild_11.rst``
     - -2.4 / +21.4
   * - Routed, clk_core (route ECO, no swap on the clock)
     - -39.8 / +1.8
     - -22.4 / +11.9
   * - Routed, clk_ring
     - -42.5 / -10.3
     - -31.5 / -5.9
   * - Spread of the four clk_core pins at FF with insertion delay, routed
     - 10.9
     - 12.4

The partitions now sit 17.4 ps closer to the top's registers at SS, and the gap between the two corners is 34.3 ps, down from 41.6 ps. Routing still takes both corners earlier than the tree stage estimates: about 7 ps at SS and 8 ps at FF, against 16 and 19 ps in ``trestle_route_11``. The estimate in ``rebuild_11.rst`` (about 15 ps early at SS and 16 ps late at FF after routing) was off by 7 and 4 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trestle_route_11``
     - ``trestle_route_12``
   * - Sign-off, band / band_b / trestle / trestle_b
     - PASS 28 / PASS 29 / PASS 29 / PASS 29
     - PASS 28 / PASS 29 / PASS 29 / PASS 29
   * - Sign-off setup / hold, top (``runs/signoff.csv``)
     - 0.019477 / 0.00584 ns
     - 0.018149 / 0.0019 ns
   * - Worst hold, top, SS / FF (sign-off's reports)
     - +5.8 / +6.0 ps
     - +1.9 ps (``core_write_data[4]`` to ``table_data[4]``, both the top's registers) / +6.1 ps
   * - Hold buffers, top, tree stage / global route
     - 1,786 / 613
     - 1,757 / 626
   * - Branch layers at the top's global route
     - 22 runs of 15 nets moved from M4 to M6, 1249.4 um
     - 23 runs of 15 nets, 1344.1 um
   * - Route ECO at the top, before its swaps
     - setup 19.5 ps at SS, hold -22.8 ps at SS and -5.9 ps at FF
     - setup 18.1 ps at SS, hold -26.6 ps at SS and -4.2 ps at FF
   * - Route ECO swaps (hold rounds; flat round)
     - not quoted in ``rebuild_11.rst``
     - 29 cells in round 1, none in round 2 with 4 endpoints still under 6.0 ps; flat round: no path across the partitions' pins under the margin
   * - Cell area, top (sign-off)
     - 4,663.34 um2
     - 4,661.62 um2
   * - Wire length, top (sign-off)
     - 402,566 um
     - 402,800 um
   * - Power, top, TT workload
     - 178.87 mW
     - 178.865 mW

The worst hold at SS now lies between two of the top's own registers, not across a partition's pins. The route ECO swapped ``core_write_data[4]`` and its inverter to the slower threshold in its first round. In its second round it had no cell left to swap, since it does not insert buffers.

The project's checks
--------------------

``make signoff`` ran them after the four whole runs passed::

    PASS four_state band: 13602 control samples, beats with valid high: code_req 2, dump 8, ring_out 102, no unknown value (1 s)
    PASS four_state trestle: 22323 control samples, beats with valid high: axis 8, ring_out 198, no unknown value (11 s)
    PASS flat_timing func slow: setup 18.1 ps, hold 1.9 ps; across partitions setup 184.1 ps, hold 67.7 ps
    PASS flat_timing func fast: setup 388.3 ps, hold 6.1 ps; across partitions setup 391.2 ps, hold 30.0 ps
    PASS flat_timing shift slow: setup 756.6 ps, hold 1.9 ps; across partitions setup 1552.5 ps, hold 67.7 ps
    PASS flat_timing shift fast: setup 906.4 ps, hold 6.1 ps; across partitions setup 1701.4 ps, hold 30.0 ps
    all targets met
    PASS view_margin band func ss: input setup 39.9 ps, input hold 24.3 ps, output early 0.855, output late 1.000, within the margins of trestle_func.sdc
    PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)
    scan shift passed on build/trestle/6_final.odb with build/band/6_final.odb: 10 chains (1183 s)
    scan shift passed on build/trestle/6_final.odb with build/band_b/6_final.odb: 10 chains (1147 s)

The view margin passed all eight runs (both revisions, both modes, SS and FF). Across the partitions' pins, flat hold at FF is now +30.0 ps, where ``trestle_route_11`` had +39.5 ps. The partitions are clocked later at FF, and that takes margin from the paths into them. At SS it is +67.7 ps, against +71.1 ps.

What was not run
----------------

- ``make handoff``, ``make release``, the boundary table and the hand-off margin were not run on this build, so it is no release: release 1.1 (commit bbdd735) stays the last one. The integration notes and the hand-off manifests describe release 1.1.
- The clock calibration was not run again on this build's routed top, so the value is not checked against a branch routed with it.
- Hold at SS is +1.9 ps, against +5.8 ps in release 1.1, on a path inside the top that the route ECO could not fix, since it does not insert buffers.
