Tenth rebuild: band_route_14, eco_b on it, trestle_route_14, trestle_b
=====================================================================

This is the clean run that the ninth rebuild (``rebuild_13.rst``) lacked. That build judged the partition at commit da06454 and the top at 72ed4d6 on one build folder, after the top's tree stage and global route were mended. Here ``make -k -j4 signoff`` ran once, at commit 5066e10 (the sources of 72ed4d6 with documents and records), from a clean clone with an empty build folder, and was not restarted. No stage ran by hand.

How the build ran
-----------------

The run started at 07:07 UTC. ``make tool-versions`` reported that the tools match as ``flow/tool_versions.txt``. A continuous integration run (``.ci/run`` with an empty HOME on a clean clone of the same commit) shared the machine for its first 15 minutes and passed in 922 s. The partition reached its views in 34 minutes, and the top's detailed route took 44 minutes (07:57 to 08:41). The partition's sign-off runs ended at 07:54 (``band``) and 08:07 (``band_b``). The top's whole runs took about an hour each and passed at 09:53 (``trestle``) and 10:03 (``trestle_b``), and the project's checks ended at 10:41, 3 h 34 min after the start. ``make`` reported no error. The boundary table, ``make handoff`` and the release runs of both partitions and of ``trestle`` ran on the same clone and build folder beside the last whole runs and the checks, as each level's whole run passed, and ``make -f checks/checks.mk handoff-margin`` and the release run of ``trestle_b`` after them (below).

The databases repeated the ninth rebuild's by checksum (first 16 digits of the MD5 sums), with the exceptions given below the table:

.. list-table::
   :header-rows: 1

   * - Database
     - Ninth rebuild
     - This build
   * - ``band/1_synth.v``
     - 919fc5d0aedd1a21
     - 919fc5d0aedd1a21
   * - ``band/5_1_global_route.odb``
     - 7b8d44b569463c9c
     - 7b8d44b569463c9c
   * - ``band/6_final.odb``
     - f6ceb8e28dac3ab6
     - f6ceb8e28dac3ab6
   * - ``band/6_final.v`` and ``band_b/6_final.v``
     - 9667a62cee70544e and 0ddbfd386caae4e5
     - 9667a62cee70544e and 0ddbfd386caae4e5
   * - ``trestle/3_place.odb``
     - 025869ba79942d97
     - 025869ba79942d97
   * - ``trestle/4_cts.odb`` (second run)
     - efcbbc752bd739e4
     - efcbbc752bd739e4
   * - ``trestle/5_1_global_route.odb`` (second run)
     - f9d69e434b10f7f6
     - f9d69e434b10f7f6
   * - ``trestle/6_final.odb`` (second run)
     - 35ef89c9f2d7923b
     - 35ef89c9f2d7923b

The partition's ``4_cts.odb`` differs by checksum (``3ecbb496bf0c49a6`` against ``44f0aaf24a235b58``) although the global route that reads it wrote the same database, and the GDS files differ too. Neither was traced further. So the layouts judged here are those of the ninth rebuild, and this run shows that its partition at da06454 and its top at 72ed4d6 come out of one clean ``make signoff``. The top's route ECO read the same figures as there (setup 27.2 ps at SS, hold -11.8 ps at SS and FF before its swaps, 72 cells swapped, 2 endpoints under 6 ps left).

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``band`` (``band_route_14``)
     - SIGNOFF PASS, 28 checks passed
     - setup +20.1 ps, hold +6.5 ps (worst corners); 26.1 mW; bench 12 of 12, gate-level 16 of 16; mutants 93.3% and 90% of control; coverage 98.6% of lines and 96.3% of branches; IR drop 0.31%; port skew 43.7 ps
   * - ``band_b`` (eco_b on ``band_route_14``)
     - SIGNOFF PASS, 29 checks passed
     - setup +20.1 ps, hold +6.7 ps
   * - ``trestle`` (``trestle_route_14``)
     - SIGNOFF PASS, 29 checks passed
     - setup +27.2 ps at SS; hold +15.2 ps at SS and +4.5 ps at FF in both modes; equivalence 6 of 6; clocks 22 of 22 (port skew 19.5 ps); IR drop 1.95% (13.6 mV); 178.7 mW; mutants 100% and 80% of control; coverage 96.3% of lines and 92.9% of branches
   * - ``trestle_b``
     - SIGNOFF PASS, 29 checks passed
     - the same top database; setup +27.2 ps, hold +4.5 ps

The sign-off command's last lines::

    SIGNOFF PASS band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS band_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trestle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS trestle_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure that the runs wrote to ``runs/signoff.csv`` equals the ninth rebuild's.

The project's checks
--------------------

``make signoff`` ran them after the four whole runs passed (report paths left out)::

    PASS four_state band: 13602 control samples, beats with valid high: code_req 2, dump 8, ring_out 102, no unknown value (2 s)
    PASS four_state trestle: 22323 control samples, beats with valid high: axis 8, ring_out 198, no unknown value (10 s)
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
    PASS view_margin band_b func ff: input setup 20.8 ps, input hold 14.9 ps, output early 0.857, output late 1.009, within the margins of trestle_func.sdc
    scan shift passed on build/band/6_final.odb: 9 chains (43 s)
    scan shift passed on build/band_b/6_final.odb: 9 chains (42 s)
    scan shift passed on build/trestle/6_final.odb with build/band/6_final.odb: 10 chains (660 s)
    scan shift passed on build/trestle/6_final.odb with build/band_b/6_final.odb: 10 chains (696 s)
    PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

(The ``A:`` and ``B:`` marks are added here; the reports are ``build/checks/flat_timing`` and ``build/checks/flat_timing_b``.) The view margin passed all eight runs (both revisions, both modes, SS and FF), and the targets all 12 of their lines.

The boundary table (``make -f checks/checks.mk boundary-table``) ran on this build, for the first time since the seventh rebuild, and passed at SS and FF in both modes (``runs/boundary_table_14.txt``). With the views' margin, none of the 20 worst pins by flat slack reads better through the views than flat, and the closest reads 10.4 ps worse. Without it, the views read up to 36.6 ps better at SS and 18.9 ps better at FF. The worst pin is ``u_band2/code_rsp_valid`` at FF, +26.8 ps through the view and +42.3 ps flat.

Hand-off and release
--------------------

``make handoff`` wrote 24 files for revision A and 28 for revision B (``runs/handoff.rst``). ``make -f checks/checks.mk handoff-margin`` measured on it::

    view_margin trestle func ss: input setup 60.0 ps, input hold 48.4 ps, output early 0.786, output late 1.025
    view_margin trestle func ff: input setup 35.9 ps, input hold 28.8 ps, output early 0.818, output late 1.032

The margin that the integration notes give (70 ps of setup and 65 ps of hold uncertainty, an early derate of 0.78) covers these figures. ``make release`` ran the release bars one level at a time on the same folder::

    SIGNOFF PASS band: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS band_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS trestle: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS trestle_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs of ``band`` and ``band_b`` ran one after the other beside the top's detailed route, that of ``trestle`` beside the last whole run, the checks and the hand-off, and that of ``trestle_b`` from 10:42 to 11:46 beside a continuous integration run. None was killed. Release 1.2 is this build's commit, 5066e10.

Mutant survivors
----------------

Each sign-off run lists the mutants that no bench run caught. The partition's draw leaves the same four in both revisions, and the top's draw left four. The top's bench had no C/A channel on ``u_band3``, so a mutant that forces the L2C branch of the generator's step select (number 103, reported in the logic of ``shorted_once``) changed nothing that it checked. The new top case ``generators`` (commit 131807f) runs six C/A channels on band 3, one of them with a 13-chip code that restarts inside every window, and fails on that mutant (41 record mismatches on band 3) while passing on the RTL. The same commit adds the case ``stopped``, in which band 1's channels are disabled a few clocks after a load decision and a carrier rate write reaches the core before that job's write-back. It passes on the RTL and does not catch mutant 102 (below). At that commit the top's bench passed 13 of 13 items, its gate-level runs on this build's netlists 16 of 16, and its mutant check 100% and 85% of control, and a continuous integration run on a clean clone passed in 1,173 s. A later commit adds both cases to revision B's top bench (``designs/trestle_b.json``). With the patched sources generated again, the revision B cases from before are the same files, and the design, bench (13 of 13), coverage, mutant and gate-level (16 of 16) checks of ``trestle_b`` passed on this build's netlists.

No test was found for the others. Our reading of the RTL gives these reasons, which no proof backs, since the command's own proof was undecided within its time:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output shows it
   * - band 25: ``acc_write_data[238]`` stuck at 1 at the accumulator memory's write data
     - Bit 238 lies in the accumulator word's unused bits (255:218), which no field reads back and no record carries.
   * - band 26: ``code_rsp_held`` loses its reset
     - In reset the register follows ``code_rsp_valid``. A response held into the first clock after the release only loads the code window register, which every job loads from its own generator or response before it reads it, and no channel is enabled then.
   * - band 91: ``running`` stuck at 1 in MERGE_WAIT of ``channel_access``
     - A channel stops running only when its enable is cleared or at a core reset. The enable is written through the same core port, which serves one access at a time, so it cannot change while a write waits in MERGE_WAIT, and a core reset returns the state machine to IDLE.
   * - band 92 and top 104: ``read_value`` of the ring frame loads on every return
     - ``read_full`` is set only by a return that meets ``read_waiting``, which loads the same value in both, and every later access that can change the return data empties the buffer first.
   * - top 95: the generator's ``done`` on every running clock
     - The extra loads of the window register come before the last one, at clock 14 of the slot, which is the correct value, and nothing reads the register in between.
   * - top 102: the in-flight compare of ``u_band1`` stuck at 0
     - The forced term covers only the load decision's clock and the two after it. Two accesses through a partition's port are at least 8 clocks apart (22 were measured at a 1.25 ns ring period), and the first clock of a waiting write decides nothing, so a write to a channel disabled at its load decision is decided after that window.

What was not run
----------------

- At commit 131807f, which adds the top cases ``generators`` and ``stopped``, and at the commit that adds them to revision B's top bench, only the top's design, bench, coverage, mutant and gate-level checks ran again in each revision (``signoff run ... --only``, on a clean clone or on this build's netlists). The partition's bench vectors are the same files there, and no RTL, constraint or flow script changed, so the other checks were not run again. Release 1.2 is the commit of this build and does not hold the two cases.
- The remaining mutant survivors (above) rest on reading the RTL, not on a proof. The case ``stopped`` passes with mutant 102 in place.
- The partition's ``4_cts.odb`` and the GDS files differ from the ninth rebuild's by checksum, while every later database and every figure is the same. The difference was not traced.
- The route ECO of the top swaps threshold flavours only and inserts no buffer. It left 2 endpoints under its 6 ps target, both with positive slack.
- The limits found by reading the RTL and listed in the integration notes (Known limits) were not simulated.
