Eleventh rebuild: band_route_15, eco_b on it, trestle_route_15, trestle_b
=======================================================================

``make signoff`` stopped before any layout on two other machines. ``make tool-versions`` compared the tools on PATH with ``flow/tool_versions.txt`` and stopped the build on any difference, and there the sign-off command's launcher had another checksum at the same version::

    > signoff | signoff 1.6d | 21f0dbffc33bbfd5
    make: *** [Makefile:67: tool-versions] Error 1

Commit fcd32c7 keeps the comparison before the layout, prints a difference as a note, keeps it in ``build/tool_versions.diff`` and goes on. On a clone whose ``flow/tool_versions.txt`` carried that checksum, the target printed the difference and exited 0, and a target that depends on it ran. This run checks that nothing else in ``make signoff`` changed with it.

How the build ran
-----------------

``make -k -j4 signoff`` ran once at commit fcd32c7, from a clean clone with an empty build folder, from 04:30 to 08:38 UTC (4 h 08 min with the project's checks), and was not restarted. No stage ran by hand, and ``make`` exited 0. On this machine the tools match ``flow/tool_versions.txt``, and ``build/tool_versions.diff`` is empty. A continuous integration run (``.ci/run`` with an empty HOME on a clean clone of the same commit) shared the machine for its first 20 minutes and passed in 1,194 s.

Every database checked equals the tenth rebuild's (first 16 digits of the MD5 sums), and so does every figure that the runs wrote to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Database
     - Tenth rebuild
     - This build
   * - ``band/1_synth.v``
     - 919fc5d0aedd1a21
     - 919fc5d0aedd1a21
   * - ``band/4_cts.odb``
     - 3ecbb496bf0c49a6
     - 44f0aaf24a235b58 (the ninth rebuild's)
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
   * - ``trestle/4_cts.odb``
     - efcbbc752bd739e4
     - efcbbc752bd739e4
   * - ``trestle/5_1_global_route.odb``
     - f9d69e434b10f7f6
     - f9d69e434b10f7f6
   * - ``trestle/6_final.odb``
     - 35ef89c9f2d7923b
     - 35ef89c9f2d7923b

Results
-------

This is the first whole run with the top cases ``generators`` and ``stopped`` in both revisions' top benches.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``band`` (``band_route_15``)
     - SIGNOFF PASS, 28 checks passed
     - setup +20.1 ps, hold +6.5 ps; bench 12 of 12, gate-level 16 of 16; mutants 93.3% and 90% of control; coverage 98.6% of lines and 96.3% of branches
   * - ``band_b`` (eco_b on ``band_route_15``)
     - SIGNOFF PASS, 29 checks passed
     - setup +20.1 ps, hold +6.7 ps; bench 12 of 12, gate-level 16 of 16
   * - ``trestle`` (``trestle_route_15``)
     - SIGNOFF PASS, 29 checks passed
     - setup +27.2 ps at SS; hold +15.2 ps at SS and +4.5 ps at FF; bench 13 of 13, gate-level 16 of 16; mutants 100% and 85% of control; coverage 96.3% of lines and 92.9% of branches
   * - ``trestle_b``
     - SIGNOFF PASS, 29 checks passed
     - the same top database; bench 13 of 13, gate-level 16 of 16; mutants 100% and 85% of control; coverage 96.3% of lines and 92.9% of branches

The sign-off command's last lines::

    SIGNOFF PASS band: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS band_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trestle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS trestle_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks all passed, with the tenth rebuild's figures: four-state simulation at both levels, flat timing at both corners in both modes with each revision's partition (revision A: hold +15.2 ps at SS and +4.5 ps at FF, across the partitions' pins +72.5 ps and +42.3 ps; revision B: +73.6 ps and +41.0 ps across the pins), all targets, the chain output gates, the views' margin in all eight runs, the shift simulation of all four final netlists (top 596 s and 605 s) and the layer XOR of both revisions (differences on V1 and above only).

What was not run
----------------

- ``make signoff`` was not run on a machine whose tools differ from ``flow/tool_versions.txt``. Only the comparison target was run with a different expected checksum, so a whole build with other programs is not shown to repeat these figures.
- ``make handoff``, ``make release``, the boundary table and the hand-off margin were not run on this build. The partition's ``4_cts.odb`` again differs from one clean build to the next while the later databases repeat, and the cause was not traced.
