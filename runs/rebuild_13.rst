Ninth rebuild: band_route_13, eco_b on it, trestle_route_13, trestle_b
=====================================================================

This build lays out the partition again after two mends of its channel access, and is the first whose project checks time revision B flat. Against the eighth rebuild (``rebuild_12.rst``) it changes:

- ``channel_access`` decides nothing in the first clock of WRITE_WAIT (commit 621ca45). Its running and in-flight lookups are registered from the ``channel`` register, which takes a new access's channel on the clock that leaves IDLE, so that clock still saw the previous access's channel. A write to a running channel right after an access to a stopped one became a read-modify-write, and the job's write-back overwrote it.
- ``slot_schedule`` counts a channel as running from its epoch strobe, armed as well as starting or active (same commit). Between the strobe and the ``chunk_done`` that ends its chunk a channel sat in ``armed`` and counted as stopped, so a write then became a read-modify-write that the first job's clear wiped. Such a write now waits for the first job and is merged after its clear, so it can hold the posted queue for up to about 2,320 clocks (Interface, Channel accesses, and the ring note's latency figures, commit ae30048).
- The band case ``access`` tests both (commit da06454), and the model counts a channel as running from its strobe too.
- ``make checks`` runs the flat timing check a second time with revision B's partition netlist and SPEF in every copy, at both corners in both modes (``flat-timing-b``, commit 39c31fe).

The mends
---------

The case ``access`` runs channel 3 of band 1 (GPS C/A, code rate 0x1000_0000, four chips an integration) and writes its carrier rate ten times, each right after a read of stopped channel 4, from 24 clocks before its load decision to 60 clocks after. Seven of the writes reach the core between the load and the job's write-back. Channels 1 and 2 each start at a strobe early in a chunk (epoch length 100) and get a write of their epoch count (0xB029) and of their integration count 80 clocks after it. Records and read-backs check every write.

With the two files as they were before the mend, the case fails (bench 11 of 12 items)::

    CHECK FAIL record_compare: phase 0 band 1 channel 1 record 0
      expected band 1 channel 1 tag 7 epoch 45098 ...
      received band 1 channel 1 tag 7 epoch 1 ...
    CHECK FAIL record_compare: phase 0 band 1 channel 3 record 30
      expected ... tag 35 ... carrier rate 039c ...
      received ... tag 35 ... carrier rate 038b ...
    CHECK FAIL register_read: node 2 address 10c2 read 038bd23a, expected 03cfd63e under mask ffffffff

Six of the seven writes in the window were lost. With only the old ``channel_access`` the case fails on channel 3, and with only the old ``slot_schedule`` on channel 1. With the mend every band and top case passes, and revision B's bench with the patches applied passes the new case too.

A reading of the partition's and the top's RTL for other decisions taken from a lookup that lags its index, and for other states in which a channel that has seen its strobe counts as stopped, found none that loses a write. Two boundaries were noted and left as they are:

- A write whose ``core_request`` cycle falls before the strobe clock can be decided in the clock after the strobe on the lookup of the strobe clock, which still reads the channel as waiting. It is then a read-modify-write, and the first job's clear takes it, as it would for any write ahead of the strobe. A write whose ``core_request`` falls on the strobe clock or later is merged.
- A cleared enable whose ``core_request`` falls in the last two clocks before the channel's slot (clocks 14 and 15 of the slot ahead) lets that slot still run, since its load is decided at clock 14. The interface says the channel stops from its next slot. No write is lost, because a later write waits for that slot's write-back.

How the build ran
-----------------

``make -k -j4 signoff`` started from a clean clone at commit da06454 with an empty build folder at 01:27 UTC. ``make tool-versions`` found the same programs as ``flow/tool_versions.txt``. A continuous integration run (``.ci/run`` with an empty HOME on a clean clone of the same commit) shared the machine for its first 17 minutes and passed in 1,048 s. The partition reached its views at 02:06 (detailed route about 27 minutes), and ``band`` and ``band_b`` passed sign-off (28 and 29 checks). The top's detailed route took about 68 minutes.

At the top, the run was stopped by hand at 03:39, during the sign-off runs of ``trestle`` and ``trestle_b``, for two faults:

- Sign-off's equivalence failed on three registers: ``u_delay_correction.corrected_record[183]``, ``[251]`` and ``s5_record[222]``, whose next states differed from the synthesized netlist. The tree stage hangs a port register that sits more than 30 ps off the mean on a run of its own (commit 2fdd46b), and took the run from the clock port's tree. These three are behind the delay correction's clock gates (``s6_clk``, ``s5_clk``), so they were moved onto the free-running clock and loaded on every clock. In the earlier rebuilds every hung register was ungated, and equivalence passed. The run now starts from the net that the register's own gate drives, found by walking up the buffers (commit a3634f1, ``top_cts.tcl``).
- The flow's final report read hold -2.9 ps at FF (TNS -17.0 ps), from the ring's write data register into the gated code and delay table registers (``core_write_data[3]`` to ``firmware_word[3]``, the capture clocked 72.7 ps after the launch). The route ECO had swapped the launching register and its inverter to RVT and had nothing left to swap. At global route those registers now take 10 ps more hold uncertainty for the hold repair alone (commit 72ed4d6, ``global_route.tcl``). A first form of the fix, 20 ps of margin on every path of the top (commit a3634f1), found 7,957 endpoints to repair against 1,412 and had not finished its first pass after 12 minutes, so it was stopped at 04:12 and replaced.

``make -k -j4 signoff`` then ran again at commit 72ed4d6 on the same build folder, from 04:12 to 06:52 UTC. It ran the partition's global route again, since its script had changed, and the stage wrote the same database by checksum (``7b8d44b569463c9c``), so nothing after it ran again and the partition's and revision B's sign-off reports stood. The top was built again from its tree stage and judged again, followed by the project's checks. No stage ran by hand, and ``make`` reported no error.

This is not one clean ``make signoff``: the partition was judged at da06454 and the top at 72ed4d6, on one build folder. The two commits change nothing that the partition reads, and its global route repeated by checksum, but a clean run at 72ed4d6 has not been made.

The partition's ``1_synth.v``, ``4_cts.odb`` and ``6_final.odb`` have the checksums ``919fc5d0aedd1a21``, ``44f0aaf24a235b58`` and ``f6ceb8e28dac3ab6``. The top's ``3_place.odb`` is ``025869ba79942d97`` in both runs; from the second run on, ``4_cts.odb`` is ``efcbbc752bd739e4`` and ``5_1_global_route.odb`` ``f9d69e434b10f7f6`` (first 16 digits of the MD5 sums).

The top
-------

The tree stage hung ten port registers on runs of their own, the same ten as in the first run. The three gated ones now hang from their gates' nets::

    u_delay_correction.corrected_record[183] on clknet_port_..._183____DFF_P__1, domain u_delay_correction.s6_clk
    u_delay_correction.corrected_record[251] on clknet_port_..._251____DFF_P__1, domain u_delay_correction.s6_clk
    u_delay_correction.s5_record[222] on clknet_port_..._222____DFF_P__1, domain u_delay_correction.s5_clk

Hold buffers and the route ECO, against the first run (stage reports and logs):

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (commit da06454)
     - Second run (commit 72ed4d6)
   * - Hold buffers, tree stage / global route
     - 1,511 / 490
     - 1,407 / 921
   * - Route ECO, before its swaps
     - setup 28.7 ps at SS, hold -28.1 ps at SS and -13.4 ps at FF
     - setup 27.2 ps at SS, hold -11.8 ps at SS and -11.8 ps at FF
   * - Route ECO swaps
     - 63 cells in round 1; 18 endpoints under 6 ps left
     - 72 cells in round 1; 2 endpoints under 6 ps left
   * - Flow's final report, setup at SS / hold at SS / hold at FF
     - +28.7 / +2.0 / -2.9 ps
     - +27.2 / +15.2 / +4.5 ps
   * - clk_core, partitions after the top's registers, tree stage
     - -10.6 ps at SS, +22.2 ps at FF
     - -10.6 ps at SS, +22.2 ps at FF
   * - clk_core, routed
     - -24.2 ps at SS, +6.9 ps at FF
     - -23.1 ps at SS, +8.6 ps at FF
   * - clk_ring, routed
     - -0.9 ps at SS, +15.6 ps at FF
     - -11.4 ps at SS, +8.5 ps at FF

The global route's hold repair found 1,614 endpoints under its margin, against 1,412 in the first run, and put in 921 buffers. The four clk_core pins of the partitions lie within 6.3 ps of each other at FF after routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``band`` (``band_route_13``, first run)
     - SIGNOFF PASS, 28 checks passed
     - setup +20.1 ps, hold +6.5 ps (worst corners); 26.1 mW; bench 12 of 12, gate-level 16 of 16; mutants 93.3% and 90% of control; coverage 98.6% of lines and 96.3% of branches; IR drop 0.31%
   * - ``band_b`` (eco_b on ``band_route_13``, first run)
     - SIGNOFF PASS, 29 checks passed
     - setup +20.1 ps, hold +6.7 ps
   * - ``trestle`` (``trestle_route_13``, second run)
     - SIGNOFF PASS, 29 checks passed
     - setup +27.2 ps at SS; hold +15.2 ps at SS and +4.5 ps at FF in both modes; equivalence 6 of 6; clocks 22 of 22 (port skew 19.5 ps); IR drop 1.95%; 178.7 mW
   * - ``trestle_b`` (second run)
     - SIGNOFF PASS, 29 checks passed
     - the same top database; setup +27.2 ps, hold +4.5 ps

The sign-off command's last lines::

    SIGNOFF PASS band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS band_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trestle_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS trestle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's setup fell from +52.6 ps (``band_route_12``) to +20.1 ps, on the correlator lane's ``load`` into ``index[2]``, not on the changed logic: the new netlist placed differently. Its cell area fell from 6,395 to 6,256 um2.

The project's checks
--------------------

``make signoff`` ran them after the four whole runs passed. Flat timing now runs twice, with revision A's partition netlist and SPEF in every copy (``flat_timing``) and with revision B's (``flat_timing_b``)::

    PASS four_state band: 13602 control samples, beats with valid high: code_req 2, dump 8, ring_out 102, no unknown value (1 s)
    PASS four_state trestle: 22323 control samples, beats with valid high: axis 8, ring_out 198, no unknown value (7 s)
    A: PASS flat_timing func slow: setup 20.1 ps, hold 15.2 ps; across partitions setup 100.3 ps, hold 72.5 ps
    A: PASS flat_timing func fast: setup 332.9 ps, hold 4.5 ps; across partitions setup 345.2 ps, hold 42.3 ps
    A: PASS flat_timing shift slow: setup 752.3 ps, hold 15.2 ps; across partitions setup 1560.4 ps, hold 72.5 ps
    A: PASS flat_timing shift fast: setup 922.0 ps, hold 4.5 ps; across partitions setup 1705.8 ps, hold 42.3 ps
    B: PASS flat_timing func slow: setup 20.1 ps, hold 15.2 ps; across partitions setup 101.4 ps, hold 73.6 ps
    B: PASS flat_timing func fast: setup 332.9 ps, hold 4.5 ps; across partitions setup 345.9 ps, hold 41.0 ps
    B: PASS flat_timing shift slow: setup 752.3 ps, hold 15.2 ps; across partitions setup 1559.8 ps, hold 73.6 ps
    B: PASS flat_timing shift fast: setup 922.0 ps, hold 4.5 ps; across partitions setup 1705.9 ps, hold 41.0 ps
    all targets met
    all 9 scan_out ports are 0 while scan_en is 0
    PASS view_margin band func ss: input setup 37.9 ps, input hold 24.5 ps, output early 0.851, output late 1.000, within the margins of trestle_func.sdc
    PASS view_margin band func ff: input setup 20.8 ps, input hold 14.8 ps, output early 0.857, output late 1.010, within the margins of trestle_func.sdc
    scan shift passed on build/band/6_final.odb: 9 chains (25 s)
    scan shift passed on build/band_b/6_final.odb: 9 chains (33 s)
    scan shift passed on build/trestle/6_final.odb with build/band/6_final.odb: 10 chains (487 s)
    scan shift passed on build/trestle/6_final.odb with build/band_b/6_final.odb: 10 chains (493 s)
    PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

(The ``A:`` and ``B:`` marks are added here; the reports are ``build/checks/flat_timing`` and ``build/checks/flat_timing_b``.) The flat setup of +20.1 ps at SS is the partition's own worst path. The view margin passed all eight runs (both revisions, both modes, SS and FF).

What was not run
----------------

- One clean ``make signoff`` at commit 72ed4d6. This build judged the partition at da06454 and the top at 72ed4d6 on one build folder, so it does not meet the specification's rule for signing off, though every level passed and every check passed.
- ``make handoff`` and ``make release``, the boundary table and the hand-off margin. Release 1.1 (commit bbdd735) stays the last release and carries both channel-access faults. The integration notes' run figures describe release 1.1.
- The new case ``access`` runs on the partition's bench only. The top's bench was run with the mended RTL and passed, but has no case aimed at the two faults.
- No ECO script or patch became unneeded with the new layout: revision B is built by the same metal-only ECO on the new base.
