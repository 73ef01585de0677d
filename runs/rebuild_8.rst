Fourth rebuild: band_route_8, eco_b on it, trestle_route_8, trestle_b
======================================================================

The fourth rebuild answers the review of release 1.0 (the design review, D1 to D8). Against ``rebuild_7.rst`` it changes:

- the half-band's coefficients, (1, 42) and (17, 58) (commit e36569b), so the partition is a new layout;
- the top's SDC gives the partitions' views a margin on their clock pins and arcs (Partition views in the back-end note), and the global route repair's own partition derate goes from 0.90 to 0.80;
- the tree stage estimates the top's clock wires with values from a routed top and sizes the partition balance for both corners, the route ECO trims the balance on the worse corner only and ends with a flat analysis across the partitions' pins (commit 0540fb0);
- the ECO of revision B keeps two more held neighbours in the router's view (commit e25c8db);
- the top's clk_core chain inputs take the ADC inputs' hold margin at global route (commit 877856e).

How the build ran
-----------------

The build ran twice, and the second run did not run end to end on one commit.

1. **First build, commit 0540fb0** (``make -k -j4 signoff`` from a clean clone, 04:42 UTC). ``band`` ended SIGNOFF PASS. ``band_b`` ended SIGNOFF FAIL on routing alone, with two markers that the ECO's router does not check against held nets::

       FAIL  routing      5 of 6 items passed, 826 s
               fail rules/Corner_Spacing/M2: 2 in .../signoff/band_b/routing/violations.txt: _00944_ and net2764 at 88.623 28.521 um, _00946_ and net2764 at 79.769 28.521 um

   The top reached its final database. Its route ECO and the flow's final report read hold misses at FF on three clk_core chain inputs (see Top below), so this build was stopped before the top's whole run, and its results are used below only where they show the tree stage and the route ECO.

2. **Second build, commit e25c8db** (``make -k -j4 signoff`` from a clean clone, 05:57 UTC), with the ECO fix. While its top was at the tree stage, the chain inputs' fix (commit 877856e, a setting that only the global route stage reads) was pulled into its clone, so that its global route, and every later stage, ran with it. At 06:52 its make was killed by mistake, together with the first build's, while the top's global route ran on; that stage finished and wrote its database. Make was started again in the same build folder at 06:59. Because the settings file was newer than the top's early databases, it rewrote the top's synthesis to power grid stages, byte for byte the same as before, and was stopped; the top's databases were then touched to stand after the settings, and make was started once more at 07:01, first for revision B's partition alone (a copy race in its final reports had failed it, since fixed in commit 7752299) and then for the whole run. No stage ran by hand. The figures below are of this build.

Two builds of the same top
--------------------------

The two builds agree with each other wherever they ran the same sources. The partition is the same database at every stage (``4_cts.odb``, ``5_2_detail_route.odb``, ``6_final.v`` and ``6_final.def`` equal by checksum, and the same three views). The top is the same database up to the tree stage (``4_cts.odb`` equal), with 1,741 hold buffers at the tree stage in both. A third build of the top at commit 0540fb0, from the first build's partition, also gave the same global route database, with 655 hold buffers there, as the first build did.

The third rebuild's top was built a second time from the same sources (commit 31b950a, as 915c48a) on this machine: every stage's database, the final netlist, DEF and the flow's final report came out the same as in ``rebuild_7.rst`` (2,192 hold buffers at the tree stage, setup +19.4 ps and hold +7.1 and +5.5 ps at SS and FF). Its top up to the tree stage was built once more in a bare environment (``env -i`` with an empty HOME), and came out the same. A build elsewhere can then differ only in the programs, which ``make tool-versions`` now checks before any layout (flow/tool_versions.txt).

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``band`` (``band_route_8``)
     - SIGNOFF PASS, 28 checks passed
     - setup +52.6 ps, hold +6.2 ps (worst corners); drop 0.31% (2.17 mV); 26.1 mW; 36,757 cells at synthesis; 1,807 hold buffers after the tree and 97 at global route
   * - ``band_b`` (eco_b on ``band_route_8``)
     - SIGNOFF FAIL, 28 checks passed, routing failed
     - one Corner_Spacing/M2 marker (two in the first build); setup +52.6 ps, hold +6.3 ps
   * - ``trestle`` (``trestle_route_8``)
     - SIGNOFF FAIL, 28 checks passed, clocks failed
     - port skew: ``u_dump_buffer.write_pointer[0]`` (first register of chain 4) 94.1 ps after the mean at SS, 85.5 ps at TT, 80.1 ps at FF, against 55.6 ps; setup +14.0 ps, hold +0.3 ps (worst corners); 178.7 mW; 1,741 hold buffers after the tree and 660 at global route
   * - ``trestle_b``
     - SIGNOFF FAIL, 27 checks passed, clocks and levels failed
     - the same port skew as ``trestle``; levels fails because revision B's partition has no passing run of its own

Tool lines
----------

The top's tree stage (``build/trestle/reports/4_cts.txt``; both builds)::

    clk_core: 11 BUFx4 stages of balance (positive on the top's side), partitions 246.7 ps after the top's registers at SS and 177.2 ps at FF before
      ss top registers 774.5 ps, partitions 750.7 ps
      ff top registers 446.6 ps, partitions 467.5 ps
    clk_ring: 7 BUFx4 stages of balance (positive on the top's side), partitions 167.4 ps after the top's registers at SS and 126.7 ps at FF before
      ss top registers 603.7 ps, partitions 596.3 ps
      ff top registers 356.1 ps, partitions 382.1 ps
    [INFO RSZ-0032] Inserted 1741 hold buffers.

The top's global route (``logs/5_1_global_route.log``; 655 in the first build, without the chain inputs' margin)::

    [INFO RSZ-0032] Inserted 660 hold buffers.

The top's route ECO (``reports/5_3_route_eco.txt``)::

    routed    setup   14.1 ps at SS, hold  -28.3 ps at SS,  -12.0 ps at FF
    clk_core: partitions -25.9 ps after the top's registers at SS, 19.8 ps at FF
    clk_core: after the swaps -25.9 ps at SS, 19.8 ps at FF
    clk_ring: partitions -0.1 ps after the top's registers at SS, 29.1 ps at FF
    clk_ring: after the swaps -0.1 ps at SS, 29.1 ps at FF
    round 1: 48 endpoints under 6.0 ps (partition inputs 6.0 ps), 62 cells swapped
    round 2: 7 endpoints under 6.0 ps (partition inputs 6.0 ps), 0 cells swapped
    flat round 1: 0 paths across the partitions' pins under the margin, 0 cells swapped

With extracted wires the partitions stand 25.9 ps before the top's registers at SS and 19.8 ps after them at FF on clk_core, where the tree stage had estimated 23.8 and 20.9 ps: the calibrated estimates hold, and the trim has nothing to do on clk_core. The routed hold misses of -28.3 and -12.0 ps are the views' margin at work, and the first round of swaps cleared them. The flat analysis in the stage found no path across a partition's pins under its margin.

The flow's final report (``reports/final_func.txt``, ``final_shift.txt``) then read, in functional mode, setup +14.0 ps at SS and hold +0.3 ps at SS and +5.0 ps at FF, and in shift mode hold +12.1 ps at SS and +6.8 ps at FF. The mean insertion delay of clk_core is 765.5 ps at SS and 444.5 ps at FF.

In the first build, whose global route gave the chain inputs no extra margin, the same report read hold -2.4 ps at SS and -6.6 ps at FF in functional mode, on three clk_core chain inputs into the first register of a chain (``scan_in[2]`` into ``u_code_memory.read_high_select[1]/SI``, whose register is clocked 73 ps after the reference), with no cell on the path left for the route ECO to swap. That led to commit 877856e.

The project's own checks
------------------------

``make signoff`` runs the project's checks only after all four whole runs, and stopped short of them once ``band_b`` had failed. They were then started by their make targets on the same build folder (``make checks``, ``make targets scan-out-gate view-margin``, ``make scan-shift-final gds-xor-top``)::

    PASS four_state band: 13602 control samples, beats with valid high: code_req 2, dump 8, ring_out 102, no unknown value (1 s)
    PASS four_state trestle: 22323 control samples, beats with valid high: axis 8, ring_out 198, no unknown value (8 s)
    FAIL flat_timing func slow: setup 14.0 ps, hold -26.2 ps; across partitions setup 231.0 ps, hold 65.1 ps
    PASS flat_timing func fast: setup 359.4 ps, hold 5.0 ps; across partitions setup 396.8 ps, hold 21.4 ps
    PASS flat_timing shift slow: setup 868.3 ps, hold 6.6 ps; across partitions setup 1488.3 ps, hold 71.4 ps
    PASS flat_timing shift fast: setup 974.8 ps, hold 6.8 ps; across partitions setup 1684.0 ps, hold 26.4 ps
    all targets met
    PASS view_margin band func ss: input setup 39.9 ps, input hold 24.3 ps, output early 0.855, output late 1.000, within the margins of trestle_func.sdc
    PASS view_margin band_b func ss: input setup 39.9 ps, input hold 24.2 ps, output early 0.855, output late 1.000, within the margins of trestle_func.sdc

(The view margin passed in all eight runs, both revisions, both modes, both corners; the chain output gates passed; the layer XOR of the two tops found differences on V1 and above only.) The shift simulation passed every chain of ``band``, ``band_b``, ``trestle`` and ``trestle_b`` (9, 9, 10 and 10 chains).

Every path across a partition's pins passes flat timing at both corners in both modes. The one flat miss is on paths that stay inside the top, from the chain input ports into the first register of a chain, and it is the check's own fault: the flat analysis reads the SDC's port budgets against the mean clock arrival of every register that it sees, the partitions' included, and took ``u_band1/u_chunk_buffer.entry[627]/CLK`` (671.2 ps at SS) as the reference of clk_core, where the SDC counts a budget from the top's own registers, as the top's sign-off does with ``code_data[101]/CLK`` (717.1 ps). The worst path, ``scan_in[5]`` into ``u_delay_correction.corrected_record[253]/SI``, reads -26.2 ps flat and +19.7 ps in the top's analysis. The ADC inputs show the same shift (in ``trestle_route_7`` flat timing read them about 22 ps worse than the views, with 132 ps of slack and more). The flat check must take its port budgets from the top's registers before it can judge the top's own port paths; until then the row stays in ``signoff/pending``.

The sign-off command's failure at the top::

    FAIL  clocks       19 of 22 items passed, 2125 s
            fail port_skew/func/SS/clk_core: 0.094094 ns (at most 0.05555), u_dump_buffer.write_pointer[0]$_SDFFE_PN0P_/CLK at 0.8596, mean 0.7655; 1 of 8 port registers over

Its cause is not traced yet. ``trestle_route_7`` passed the same check, with its tree built on the old clock wire values.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``band_route_7``, ``trestle_route_7``
     - ``band_route_8``, ``trestle_route_8``
   * - Flat hold across the partitions' pins, functional, SS / FF
     - -4.8 / -8.7 ps
     - +65.1 / +21.4 ps
   * - Flat hold across the partitions' pins, shift, SS / FF
     - +15.3 / -8.7 ps (whole block)
     - +71.4 / +26.4 ps
   * - Flat hold, whole block, functional SS
     - -4.8 ps
     - -26.2 ps, on the top's chain inputs (the check's budget reference)
   * - View hold of ``u_band0/dump_data[36]`` at SS / its flat hold
     - +26.8 / -4.8 ps
     - +73.8 / +95.6 ps
   * - Sign-off setup / hold, top, worst corners
     - +19.4 / +5.5 ps
     - +14.0 / +0.3 ps
   * - Partitions after the top's registers, clk_core, tree stage, SS / FF
     - -0.6 / +13.1 ps (estimate)
     - -23.8 / +20.9 ps
   * - The same after routing, before / after the trim
     - +123.4 / +100.9 ps, then +9.0 / +62.0 ps
     - -25.9 / +19.8 ps, no swap
   * - Hold buffers, top, tree stage / global route
     - 2,192 / 252
     - 1,741 / 660
   * - Hold buffers, partition, tree stage / global route
     - 1,446 / not listed
     - 1,807 / 97
   * - Cells at synthesis, partition
     - 36,713
     - 36,757
   * - Setup / hold, partition, worst corners
     - +28.2 / +6.0 ps
     - +52.6 / +6.2 ps
   * - Static drop, top, VDD
     - 2.00% (14.0 mV)
     - check passes; 1.62% (11.4 mV) at the lowest VDD pin of the command's voltage map
   * - Power, top / partition
     - 178.5 / 26.0 mW
     - 178.7 / 26.1 mW

What was not run
----------------

- ``make release`` was not run on this build, and ``make handoff`` only for revision A (24 files, started by its make target after the whole runs), so no release came from it. ``make -f checks/checks.mk handoff-margin`` on that hand-off read input setup 62.6 ps, input hold 57.8 ps and an earliest output of 0.788 of the view's delay at SS (36.6 ps, 34.6 ps and 0.819 at FF).
- The first build's top was not judged by the sign-off command; its whole run was stopped to give the second build the machine.
