Runs
====

Each row is one run of the flow that decided something. Slack is at SS in functional mode unless a row says otherwise; before the clock tree it is taken with ideal clocks and parasitics estimated from placement. The commit is the one whose RTL, constraints and scripts the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Commit
     - Record
   * - band_route_15
     - band
     - GDS by make signoff from a clean clone, one run not restarted (eleventh rebuild), whole sign-off run: SIGNOFF PASS; the same 6_final.odb as band_route_14 by checksum
     - +20.1 ps (worst corner)
     - 0
     - +6.5 ps (worst corner)
     - 0
     - clean
     - core 16,528 um2 (fixed), cells 6,256 um2
     - fcd32c7
     - ``rebuild_15.rst``
   * - eco_b on band_route_15
     - band_b
     - metal-only ECO and whole sign-off run: SIGNOFF PASS
     - +20.1 ps (worst corner)
     - 0
     - +6.7 ps (worst corner)
     - 0
     - clean
     - as band_route_15
     - fcd32c7, on band_route_15
     - ``rebuild_15.rst``
   * - trestle_route_15
     - trestle
     - GDS by make signoff from a clean clone, one run not restarted (eleventh rebuild), whole sign-off run: SIGNOFF PASS, and revision B's top SIGNOFF PASS; the same 6_final.odb as trestle_route_14 by checksum
     - +27.2 ps (worst corner)
     - 0
     - +15.2 ps (SS), +4.5 ps (FF)
     - 0
     - clean
     - die 167,896 um2
     - fcd32c7
     - ``rebuild_15.rst``
   * - band_route_14
     - band
     - GDS by make signoff from a clean clone, one run not restarted (tenth rebuild), whole sign-off run: SIGNOFF PASS; the same 6_final.odb as band_route_13 by checksum; release bars passed
     - +20.1 ps (worst corner)
     - 0
     - +6.5 ps (worst corner)
     - 0
     - clean
     - core 16,528 um2 (fixed), cells 6,256 um2
     - 5066e10
     - ``rebuild_14.rst``
   * - eco_b on band_route_14
     - band_b
     - metal-only ECO and whole sign-off run: SIGNOFF PASS; release bars passed
     - +20.1 ps (worst corner)
     - 0
     - +6.7 ps (worst corner)
     - 0
     - clean
     - as band_route_14
     - 5066e10, on band_route_14
     - ``rebuild_14.rst``
   * - trestle_route_14
     - trestle
     - GDS by make signoff from a clean clone, one run not restarted (tenth rebuild), whole sign-off run: SIGNOFF PASS, and revision B's top SIGNOFF PASS; the same 6_final.odb as trestle_route_13 by checksum; boundary table, hand-off, hand-off margin and release bars
     - +27.2 ps (worst corner)
     - 0
     - +15.2 ps (SS), +4.5 ps (FF)
     - 0
     - clean
     - die 167,896 um2
     - 5066e10
     - ``rebuild_14.rst``
   * - band_route_13
     - band
     - GDS by make signoff from a clean clone after the channel-access mends (ninth rebuild), whole sign-off run: SIGNOFF PASS
     - +20.1 ps (worst corner)
     - 0
     - +6.5 ps (worst corner)
     - 0
     - clean
     - core 16,528 um2 (fixed), cells 6,256 um2
     - da06454
     - ``rebuild_13.rst``
   * - eco_b on band_route_13
     - band_b
     - metal-only ECO and whole sign-off run: SIGNOFF PASS
     - +20.1 ps (worst corner)
     - 0
     - +6.7 ps (worst corner)
     - 0
     - clean
     - as band_route_13
     - da06454, on band_route_13
     - ``rebuild_13.rst``
   * - trestle_route_13
     - trestle
     - GDS by make signoff after the channel-access mends (ninth rebuild; the tree stage's port-register runs and the global route's hold repair mended, and the top rebuilt from its tree stage on the same build folder), whole sign-off run: SIGNOFF PASS, and revision B's top SIGNOFF PASS; no hand-off or release
     - +27.2 ps (worst corner)
     - 0
     - +15.2 ps (SS), +4.5 ps (FF)
     - 0
     - clean
     - die 167,896 um2
     - 72ed4d6
     - ``rebuild_13.rst``
   * - band_route_12
     - band
     - GDS by make signoff from a clean clone (eighth rebuild, the top's branch wire value refit), whole sign-off run: SIGNOFF PASS; the same 6_final.odb as band_route_11 by checksum
     - +52.6 ps (worst corner)
     - 0
     - +6.2 ps (worst corner)
     - 0
     - clean
     - core 16,528 um2 (fixed), cells 6,395 um2
     - cea43ec
     - ``rebuild_12.rst``
   * - eco_b on band_route_12
     - band_b
     - metal-only ECO and whole sign-off run: SIGNOFF PASS
     - +52.6 ps (worst corner)
     - 0
     - +6.3 ps (worst corner)
     - 0
     - clean
     - as band_route_12
     - cea43ec, on band_route_12
     - ``rebuild_12.rst``
   * - trestle_route_12
     - trestle
     - GDS by make signoff from a clean clone with lone_wire_rc 25 ohm/um (eighth rebuild), whole sign-off run: SIGNOFF PASS, and revision B's top SIGNOFF PASS; partitions 22.4 ps early at SS and 11.9 ps late at FF on clk_core; no hand-off or release
     - +18.1 ps (worst corner)
     - 0
     - +1.9 ps (SS), +6.1 ps (FF)
     - 0
     - clean
     - die 167,896 um2
     - cea43ec
     - ``rebuild_12.rst``
   * - band_route_11
     - band
     - GDS by make signoff from a clean clone on another machine (seventh rebuild), whole sign-off run: SIGNOFF PASS with every figure of band_route_10; hand-off written
     - +52.6 ps (worst corner)
     - 0
     - +6.2 ps (worst corner)
     - 0
     - clean
     - core 16,528 um2 (fixed), cells 6,395 um2
     - 9b42a7a (sources of bbdd735)
     - ``rebuild_11.rst``
   * - eco_b on band_route_11
     - band_b
     - metal-only ECO and whole sign-off run: SIGNOFF PASS with every figure of eco_b on band_route_10
     - +52.6 ps (worst corner)
     - 0
     - +6.3 ps (worst corner)
     - 0
     - clean
     - as band_route_11
     - 9b42a7a, on band_route_11
     - ``rebuild_11.rst``
   * - trestle_route_11
     - trestle
     - GDS by make signoff from a clean clone on another machine (seventh rebuild), whole sign-off run: SIGNOFF PASS, and revision B's top SIGNOFF PASS, with every figure of trestle_route_10; boundary table and hand-off margin measured
     - +19.5 ps (worst corner)
     - 0
     - +5.8 ps (SS), +6.0 ps (FF)
     - 0
     - clean
     - die 167,896 um2
     - 9b42a7a (sources of bbdd735)
     - ``rebuild_11.rst``
   * - band_route_10
     - band
     - GDS by make signoff from a clean clone (sixth rebuild), whole sign-off run: SIGNOFF PASS; the same layout as band_route_9 and band_route_8; release bars: SIGNOFF PASS
     - +52.6 ps (worst corner)
     - 0
     - +6.2 ps (worst corner)
     - 0
     - clean
     - core 16,528 um2 (fixed), cells 6,395 um2
     - bbdd735
     - ``rebuild_10.rst``
   * - eco_b on band_route_10
     - band_b
     - metal-only ECO and whole sign-off run: SIGNOFF PASS; release bars: SIGNOFF PASS
     - +52.6 ps (worst corner)
     - 0
     - +6.3 ps (worst corner)
     - 0
     - clean
     - as band_route_10
     - bbdd735, on band_route_10
     - ``rebuild_10.rst``
   * - trestle_route_10
     - trestle
     - GDS by make signoff from a clean clone (sixth rebuild), whole sign-off run: SIGNOFF PASS, and revision B's top SIGNOFF PASS; the same database as trestle_route_9c
     - +19.5 ps (worst corner)
     - 0
     - +5.8 ps (SS), +6.0 ps (FF)
     - 0
     - clean
     - die 167,896 um2
     - bbdd735
     - ``rebuild_10.rst``
   * - band_route_9
     - band
     - GDS by make signoff from a clean clone (fifth rebuild), whole sign-off run: SIGNOFF PASS; the same layout as band_route_8
     - +52.6 ps (worst corner)
     - 0
     - +6.2 ps (worst corner)
     - 0
     - clean
     - core 16,528 um2 (fixed), cells 6,395 um2
     - da662e5
     - ``rebuild_9.rst``
   * - eco_b on band_route_9
     - band_b
     - metal-only ECO and whole sign-off run: SIGNOFF PASS
     - +52.6 ps (worst corner)
     - 0
     - +6.3 ps (worst corner)
     - 0
     - clean
     - as band_route_9
     - da662e5, on band_route_9
     - ``rebuild_9.rst``
   * - trestle_route_9
     - trestle
     - GDS by make signoff from a clean clone (fifth rebuild), whole sign-off run: SIGNOFF FAIL on hold at FF on the ADC inputs of two partitions; port skew passes; the project's checks pass
     - +18.9 ps (worst corner)
     - 0
     - -11.8 ps (FF)
     - 0
     - clean
     - die 167,896 um2
     - da662e5
     - ``rebuild_9.rst``
   * - trestle_route_9b
     - trestle
     - copy of trestle_route_9 from its tree stage, global route to GDS with 60 ps of hold margin on the ADC and chain inputs (commit 50236cd, stage scripts run by hand); the flow's final report only: the same hold misses at FF
     - +13.7 ps (SS)
     - 0
     - -9.6 ps (FF, flow's report)
     - 0
     - clean
     - die 167,896 um2
     - 50236cd
     - ``rebuild_9.rst``
   * - trestle_route_9c
     - trestle
     - copy of trestle_route_9 from its global route, with the branch's M4 guides moved to M6 (commit bbdd735, stage scripts run by hand), detailed route to GDS; sign-off run of slack, clocks and electrical only: all three pass but for the stale pending row of the ADC miss, which the run asked to remove
     - +19.5 ps (SS)
     - 0
     - +5.8 ps (SS), +6.0 ps (FF)
     - 0
     - 0 router markers; drc not run
     - die 167,896 um2
     - bbdd735
     - ``rebuild_10.rst``
   * - band_route_8
     - band
     - GDS by make signoff from a clean clone (fourth rebuild, new half-band), whole sign-off run: SIGNOFF PASS
     - +52.6 ps (worst corner)
     - 0
     - +6.2 ps (worst corner)
     - 0
     - clean
     - core 16,528 um2 (fixed), cells 6,395 um2
     - e25c8db
     - ``rebuild_8.rst``
   * - eco_b on band_route_8
     - band_b
     - metal-only ECO and whole sign-off run: SIGNOFF FAIL on one M2 corner-spacing marker (two in the first build)
     - +52.6 ps (worst corner)
     - 0
     - +6.3 ps (worst corner)
     - 0
     - 1 marker
     - as band_route_8
     - e25c8db, on band_route_8
     - ``rebuild_8.rst``
   * - trestle_route_8
     - trestle
     - GDS by make signoff from a clean clone (fourth rebuild; resumed once), whole sign-off run: SIGNOFF FAIL on port skew at one port register (clocks); flat timing passes across every partition pin
     - +14.0 ps (worst corner)
     - 0
     - +0.3 ps (worst corner)
     - 0
     - clean
     - die 167,896 um2
     - 877856e (from global route), e25c8db before
     - ``rebuild_8.rst``
   * - band_route_7
     - band
     - GDS by make signoff from a clean clone (third rebuild), whole sign-off run: SIGNOFF PASS, and PASS with --release
     - +28.2 ps (worst corner)
     - 0
     - +6.0 ps (worst corner)
     - 0
     - clean
     - core 16,528 um2 (fixed), cells 6,369 um2
     - 915c48a
     - ``rebuild_7.rst``
   * - eco_b on band_route_7
     - band, revision B
     - GDS by make, layer XOR clean, whole sign-off run: SIGNOFF PASS, and PASS with --release
     - +29.8 ps (worst corner)
     - 0
     - +2.9 ps (worst corner)
     - 0
     - clean
     - as band_route_7
     - 915c48a, on band_route_7
     - ``rebuild_7.rst``
   * - trestle_route_7
     - trestle
     - GDS by make signoff from a clean clone (third rebuild), whole sign-off run: SIGNOFF PASS, and PASS with --release
     - +19.4 ps (worst corner)
     - 0
     - +5.5 ps (worst corner)
     - 0
     - clean
     - die 167,896 um2, cells 4,677 um2
     - 915c48a
     - ``rebuild_7.rst``
   * - band_route_6
     - band
     - GDS by make signoff from a clean clone (second rebuild), whole sign-off run: SIGNOFF PASS
     - +28.2 ps (worst corner)
     - 0
     - +6.0 ps (worst corner)
     - 0
     - clean
     - core 16,528 um2 (fixed), cells 6,369 um2
     - 97233e8
     - ``rebuild_6.rst``
   * - eco_b on band_route_6
     - band, revision B
     - GDS by make, layer XOR clean, whole sign-off run: SIGNOFF PASS
     - +29.8 ps (worst corner)
     - 0
     - +2.9 ps (worst corner)
     - 0
     - clean
     - as band_route_6
     - b0a9d7b, on band_route_6
     - ``rebuild_6.rst``
   * - trestle_route_6
     - trestle
     - GDS by make signoff from a clean clone (second rebuild), whole sign-off run: SIGNOFF FAIL on one hold path at FF
     - +24.3 ps (worst corner)
     - 0
     - -0.6 ps at FF (adc2_q[0] into u_band2)
     - 0
     - clean
     - die 167,896 um2, cells 4,675 um2
     - 54103bf
     - ``rebuild_6.rst``
   * - band_route_5
     - band
     - GDS by make signoff from a clean clone, whole sign-off run: SIGNOFF PASS, and PASS with --release
     - +32.2 ps (worst corner)
     - 0
     - +4.4 ps (worst corner)
     - 0
     - clean
     - core 16,528 um2 (fixed), cells 6,369 um2
     - c0abf9a
     - ``closure_rebuild.rst``
   * - eco_b on band_route_5
     - band, revision B
     - GDS by make after two ECO script fixes, layer XOR clean, whole sign-off run: SIGNOFF FAIL on two M2 minimum-area markers
     - see the record
     - 0
     - see the record
     - 0
     - two routing markers
     - as band_route_5
     - a4393c5, on band_route_5
     - ``closure_rebuild.rst``
   * - trestle_route_5
     - trestle
     - GDS by make signoff from a clean clone, whole sign-off run: SIGNOFF FAIL on one clock pin's slew (96.6 ps at TT against 60)
     - +19.8 ps (worst corner)
     - 0
     - +2.4 ps (worst corner)
     - 0
     - clean
     - die 167,896 um2, cells 4,642 um2
     - c0abf9a
     - ``closure_rebuild.rst``
   * - band_trial
     - band
     - detailed placement
     - +36.5 ps
     - 0
     - -13.1 ps (ideal clocks)
     - 0
     - not routed
     - core 16,528 um2, cells 5,738 um2
     - f014def
     - ``band_trial.rst``
   * - band_spares
     - band
     - detailed placement
     - +36.7 ps
     - 0
     - -13.5 ps (ideal clocks)
     - 0
     - not routed
     - core 16,528 um2, 37,286 cells with 1,368 spares
     - 759db58
     - ``eco_trial.rst``
   * - band_route_attempt
     - band
     - detailed route, failed
     - +17.4 ps (after global route)
     - 0
     - +9.9 ps
     - 0
     - 27,680 in the first pass, then DRT-0206
     - not recorded
     - working copy, not in main
     - ``band_route_attempt.rst``
   * - band_route_1
     - band
     - GDS, with the hold swap
     - +38.0 ps
     - 0
     - +0.1 ps at FF
     - 0
     - 0 router markers; drop 0.89% VDD and 1.01% VSS, over the limit
     - core 16,528 um2
     - working tree between 66b4115 and 06bdf11
     - ``band_route.rst``
   * - band_route_2
     - band
     - GDS, whole sign-off run
     - +31.5 ps (worst corner)
     - 0
     - +2.4 ps (worst corner)
     - 0
     - clean; open only on 42 slew pins of one net
     - core 16,528 um2, cells 6,535 um2
     - 66b4115 to de79925
     - ``band_route.rst``
   * - band_route_3
     - band
     - GDS, whole sign-off run: SIGNOFF PASS
     - +27.9 ps (worst corner)
     - 0
     - +2.4 ps (worst corner)
     - 0
     - clean
     - core 16,528 um2, cells 6,536 um2
     - 50e50c1, from the tree of band_route_2
     - ``band_route.rst``
   * - band_route_4
     - band
     - GDS by make from an empty build folder, whole sign-off run: SIGNOFF PASS
     - +27.9 ps (worst corner)
     - 0
     - +2.4 ps (worst corner)
     - 0
     - clean
     - as band_route_3
     - 103579d
     - ``band_route.rst``
   * - eco_b
     - band, revision B
     - GDS, whole sign-off run: SIGNOFF PASS
     - +27.9 ps (worst corner)
     - 0
     - +2.4 ps (worst corner)
     - 0
     - clean; layer XOR differs only on V1 and above
     - as band_route_4
     - 2427e91, on band_route_4
     - ``eco_b.rst``
   * - trestle_route_4
     - trestle
     - GDS by make, route ECO and finish again by hand, whole sign-off run: SIGNOFF PASS
     - +32.8 ps (worst corner)
     - 0
     - +6.0 ps (worst corner)
     - 0
     - clean; IR drop 2.15% against 2.5%
     - die 167,900 um2, cells 5,288 um2
     - bdf0b2c, route ECO and finish of 4de04da
     - ``trestle_route.rst``
   * - trestle_b (second)
     - trestle, revision B
     - GDS streamed again with the partition's ECO, whole sign-off run: SIGNOFF PASS
     - as trestle_route_4
     - 0
     - as trestle_route_4
     - 0
     - as trestle_route_4
     - as trestle_route_4
     - 4de04da, on trestle_route_4 and eco_b
     - ``trestle_route.rst``
   * - trestle_route_3
     - trestle
     - GDS by make, route ECO again by hand, whole sign-off run
     - +27.8 ps (worst corner)
     - 0
     - +4.8 ps (worst corner)
     - 0
     - one corner-spacing marker on M4; IR drop 7.04% against 2.5%
     - die 167,900 um2, cells 5,222 um2
     - d28abfc, route ECO and finish run again by hand
     - ``trestle_route.rst``
   * - trestle_b
     - trestle, revision B
     - GDS streamed again with the partition's ECO, whole sign-off run
     - as trestle_route_3
     - 0
     - as trestle_route_3
     - 0
     - as trestle_route_3
     - as trestle_route_3
     - a632ce9, on trestle_route_3 and eco_b
     - ``trestle_route.rst``
   * - trestle_route_2
     - trestle
     - GDS by make, whole sign-off run
     - +22.5 ps (extracted)
     - 0
     - -11.8 ps at FF (extracted)
     - 0
     - no router violation
     - die 167,900 um2
     - 207fe49, route ECO of 6092de6
     - ``trestle_route.rst``
   * - trestle_wire_trial
     - trestle
     - global route, and its own clock nets routed alone
     - -1.2 ps (after global route)
     - -2.3 ps
     - +7.3 ps
     - 0
     - not routed
     - around views of the partition's tree stage
     - working tree before dbd7c71
     - ``trestle_route.rst``
   * - trestle_route_1
     - trestle
     - GDS, whole sign-off run
     - +14.7 ps (extracted)
     - 0
     - -92.5 ps at SS (extracted)
     - 0
     - no router violation
     - die 167,900 um2
     - 50e50c1, from the grid
     - ``trestle_route.rst``
   * - trestle_route_attempt
     - trestle
     - detailed route, stopped in its first pass
     - -73.2 ps (after global route)
     - -208.8 ps
     - +0.4 ps
     - 0
     - 2,629 at 30% of the first pass
     - not recorded
     - 5f90037, with four routing threads
     - ``trestle_route_attempt.rst``
   * - trestle_trial
     - trestle
     - detailed placement
     - +5.3 ps
     - 0
     - -26.7 ps (ideal clocks)
     - 0
     - not routed
     - core 165,970 um2, cells 4,769 um2
     - f014def
     - ``trestle_trial.rst``

The trial of the two late changes and of the spare stage is recorded in ``eco_trial.rst``: with the spares in, the partition placed at +36.7 ps and 0 TNS, and the spares took 2.45% of the partition's cell area and 2.47% of the top's.

Runs that failed or were stopped are described in the record of the run that followed them.
