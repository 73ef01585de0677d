Seventh rebuild: band_route_11, eco_b on it, trestle_route_11, trestle_b
========================================================================

The build machine of the sixth rebuild (``rebuild_10.rst``, release 1.1) was replaced, and its build folders went with it. We ran the release build once more on the new machine, for two reasons. A clean build on another machine is the case in which the top of the third rebuild did not repeat (D7 in the review table), and the boundary table and the hand-off margin had not been measured on the release's layout.

How the build ran
-----------------

``make -k -j4 signoff`` ran once from a clean clone at commit 9b42a7a with an empty build folder, from 03:44 to 07:24 UTC (3 h 39 min with the project's checks), and was not restarted. The sources equal those of the release commit bbdd735; the commits between them change documents and records only. No stage ran by hand, and ``make`` exited 0. ``make tool-versions`` found the same programs as ``flow/tool_versions.txt``. Beside the build ran a continuous integration run (``.ci/run`` with an empty HOME on a clean clone of commit 7950bd9, passed in 20 min 27 s), the clock calibration below, and, once the four whole runs had passed, ``make handoff``, the boundary table and the hand-off margin on the same build folder.

Repeat of the release build
---------------------------

Every figure that the sign-off command wrote to ``runs/signoff.csv`` in its four whole runs is the same as in the sixth rebuild, to the last digit (``git diff`` of the file after the runs was empty). The stage reports agree line for line with those quoted in ``rebuild_10.rst``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``band_route_10``, ``trestle_route_10`` (old machine)
     - ``band_route_11``, ``trestle_route_11`` (new machine)
   * - Hold buffers, partition, tree stage / global route
     - 1,807 / 97
     - 1,807 / 97
   * - Hold buffers, top, tree stage / global route
     - 1,786 / 613
     - 1,786 / 613
   * - Branch layers at the top's global route
     - 22 runs of 15 nets moved from M4 to M6, 1249.4 um
     - the same
   * - Route ECO at the top, before its swaps
     - setup 19.5 ps at SS, hold -22.8 ps at SS and -5.9 ps at FF
     - the same
   * - clk_core, partitions after the top's registers, routed, SS / FF
     - -39.8 / +1.8 ps
     - -39.8 / +1.8 ps
   * - Flow's final report, top, functional: setup SS / hold SS / hold FF
     - +19.5 / +5.8 / +6.0 ps
     - +19.5 / +5.8 / +6.0 ps
   * - Sign-off, band / band_b / trestle / trestle_b
     - PASS 28 / PASS 29 / PASS 29 / PASS 29
     - PASS 28 / PASS 29 / PASS 29 / PASS 29
   * - Sign-off setup / hold, top
     - 0.019477 / 0.00584 ns
     - 0.019477 / 0.00584 ns
   * - Sign-off setup / hold, partition
     - 0.05263 / 0.00616 ns
     - 0.05263 / 0.00616 ns
   * - Power, top / partition
     - 178.87 / 26.087 mW
     - 178.87 / 26.087 mW

The databases of the sixth rebuild are gone, so they could not be compared by checksum. For a later build the first 16 digits of the MD5 sums that the flow writes beside each database are, in this build::

    band/1_synth.v                01a3f41e949df59e
    band/4_cts.odb                dc8fb651d189a5e9
    band/6_final.odb              05007358bbf7171f
    trestle/1_synth.v             40c74e32c3e4c3c3
    trestle/3_place.odb           2e918e684a1dba60
    trestle/4_cts.odb             067e17cdbeb60e65
    trestle/5_1_global_route.odb  d0612e7e211a271a
    trestle/5_2_detail_route.odb  7012880cf61b4e81
    trestle/6_final.odb           5eb3a8f2932fefd2

Stage times on the new machine: the partition took 32 minutes from synthesis to its final database (detailed route 1,399 s), and the top, which starts once the partition's views exist, 86 minutes (detailed route 3,457 s on twelve threads, route ECO 514 s). The whole runs took 17 minutes for ``band``, 21 for ``band_b``, 59 for ``trestle`` and 67 for ``trestle_b``, the two tops side by side.

The project's checks
--------------------

``make signoff`` ran them once the four whole runs had passed, and every one passed with the sixth rebuild's figures::

    PASS four_state band: 13602 control samples, beats with valid high: code_req 2, dump 8, ring_out 102, no unknown value (1 s)
    PASS four_state trestle: 22323 control samples, beats with valid high: axis 8, ring_out 198, no unknown value (11 s)
    PASS flat_timing func slow: setup 19.5 ps, hold 5.8 ps; across partitions setup 165.2 ps, hold 71.1 ps
    PASS flat_timing func fast: setup 380.2 ps, hold 6.0 ps; across partitions setup 380.2 ps, hold 39.5 ps
    PASS flat_timing shift slow: setup 758.1 ps, hold 5.8 ps; across partitions setup 1570.7 ps, hold 71.1 ps
    PASS flat_timing shift fast: setup 903.8 ps, hold 6.0 ps; across partitions setup 1711.7 ps, hold 39.5 ps
    all targets met
    all 9 scan_out ports are 0 while scan_en is 0
    PASS view_margin band func ss: input setup 39.9 ps, input hold 24.3 ps, output early 0.855, output late 1.000, within the margins of trestle_func.sdc
    scan shift passed on build/trestle/6_final.odb with build/band/6_final.odb: 10 chains (557 s)
    scan shift passed on build/trestle/6_final.odb with build/band_b/6_final.odb: 10 chains (534 s)
    PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

The view margin passed all eight runs (both revisions, both modes, SS and FF), and the shift simulation passed every chain of the four final netlists.

Boundary table on the release layout
------------------------------------

``make -j2 -f checks/checks.mk boundary-table`` ran on this build, so the table now stands for the layout of release 1.1 (``runs/boundary_table_11.txt``; the one before, ``boundary_table_9.txt``, was of ``trestle_route_9``)::

    PASS boundary_table func-ss: none of the 20 worst pin checks reads more than 1.0 ps better with the views than flat
    PASS boundary_table func-ff: none of the 20 worst pin checks reads more than 1.0 ps better with the views than flat
    PASS boundary_table shift-ss: none of the 20 worst pin checks reads more than 1.0 ps better with the views than flat
    PASS boundary_table shift-ff: none of the 20 worst pin checks reads more than 1.0 ps better with the views than flat

The worst pin at FF is now an ADC input of ``u_band1`` (view +24.3 ps with the margin, +54.3 ps without, flat +39.5 ps), where in ``trestle_route_9`` it was one of ``u_band3`` (view -11.8 ps, flat +3.4 ps). At SS the worst pins are partition outputs into the dump ingress (``u_band2/dump_data[35]``: view +51.1 ps, flat +71.1 ps), since the partitions are clocked early there. Beyond the 20 worst, 18 setup checks in the functional mode read more than 1 ps better with the views, none with less than 479.5 ps of flat slack, as in ``trestle_route_9``.

Hand-off and its margin
-----------------------

``make -j3 handoff`` wrote 24 files for revision A and 28 for revision B (manifests in ``runs/handoff.rst``). On that hand-off ``make -f checks/checks.mk handoff-margin`` read::

    view_margin trestle func ss: input setup 62.7 ps, input hold 48.2 ps, output early 0.787, output late 1.026
    view_margin trestle func ff: input setup 37.1 ps, input hold 29.5 ps, output early 0.817, output late 1.032

against 62.6 ps, 57.8 ps, 0.788 and 1.027 at SS on the hand-off of ``trestle_route_8``. The largest setup difference is again on ``ring_in_valid`` and the earliest output is ``axis_tvalid``; the largest hold difference moved from ``scan_in[4]`` to ``scan_in[3]``. The margins that the integration notes give the chip (70 ps, 65 ps, 0.78 and the chip's own 1.05) cover every figure.

Clock wire values for a branch on M6
------------------------------------

The sixth rebuild left the tree stage's wire value for the branch to the partitions (``lone_wire_rc``, 30 ohm/um and 0.15 fF/um) as fitted to the mixed M4 and M6 branch of ``trestle_route_7``. The clock calibration script (``flow/scripts/clock_calibration.tcl``, run by hand with ``REPORT`` outside the build folder, on this build's routed top before its route ECO) reads, at SS and FF, in ps:

.. list-table::
   :header-rows: 1

   * - Wires
     - clk_core registers
     - Partition pins
   * - extracted
     - 763.9 / 443.5
     - 367.0 / 225.6
   * - tree 0.020 and 0.12, lone 30.0 and 0.15 (the settings)
     - 784.3 / 451.1
     - 393.6 / 247.8
   * - tree 0.020 and 0.12, lone 25.0 and 0.15
     - 784.3 / 451.1
     - 377.7 / 232.9
   * - tree 0.020 and 0.12, lone 20.0 and 0.12
     - 784.3 / 451.1
     - 337.7 / 202.9
   * - tree 0.0125 and 0.12, lone 25.0 and 0.15
     - 766.4 / 433.1
     - 375.3 / 230.7

With the branch on M6 the settings read the partition pins 26.6 ps late at SS and 22.2 ps at FF, and 25 ohm/um reads them 10.7 and 7.3 ps late. The tree stage of this build put the partitions 23.8 ps before the top's registers at SS and 20.9 ps after at FF, and routing took both corners about 16 to 19 ps earlier. With 25 ohm/um the tree stage would have seen about 40 ps early at SS and 6 ps late at FF, and would take 10 balance stages in place of 11, which would leave the partitions near 15 ps early at SS and 16 ps late at FF after routing. That is an estimate from these figures, not a run. The value was not changed: a change moves the top's tree stage and every stage after it, and needs a new clean build and release, and a later clock at FF takes hold margin from the ADC inputs into the partitions, which missed at FF in ``trestle_route_9`` at 26.8 ps late.

What was not run
----------------

- ``make release`` was not run on this build. The release bars passed on the sixth rebuild, whose sign-off figures this build repeats.
- The databases of the sixth rebuild could not be compared by checksum with this build's, since they went with the old machine.
- The wire value for a branch on M6 was not changed or tried in a layout.
