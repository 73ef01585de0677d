Fifth rebuild: band_route_9, eco_b on it, trestle_route_9, trestle_b
====================================================================

The fifth rebuild took up the three open items of the fourth (``rebuild_8.rst``). Against that build it changes:

- the top's tree stage hangs each port register that lies more than 30 ps from the mean arrival at SS or FF on a run of its own (commit 2fdd46b, Clock tree in the back-end note);
- revision B's ECO router keeps the base wires' patch rectangles on its landing runs (commit 1466f47);
- the flat check, and the route ECO's flat analysis, count the top's port budgets from the top's own registers (commits fd4bde2 and 1da3736);
- the five rows of ``signoff/pending`` were cleared ahead of the build (commit da662e5).

How the build ran
-----------------

``make -k -j4 signoff`` ran once from a clean clone at commit da662e5 with an empty build folder, from 13:25 to 15:51 UTC (2 h 26 min), and was not restarted. No stage ran by hand. Because the top failed, ``make signoff`` stopped before the project's checks. They were started afterwards by their make targets on the same clone and build folder (``make -k -j2 checks scan-shift-final gds-xor-top``).

The partition repeated ``band_route_8`` exactly: ``4_cts.odb``, ``5_2_detail_route.odb`` and ``6_final.odb`` are equal by checksum, and so is the top's ``3_place.odb``. ``band_route_9`` is therefore the same layout as ``band_route_8``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``band`` (``band_route_9``)
     - SIGNOFF PASS, 28 checks passed
     - setup +52.6 ps, hold +6.2 ps (worst corners); drop 0.31% (2.17 mV); 26.1 mW; port skew 53.2 ps against 55.6 ps
   * - ``band_b`` (eco_b on ``band_route_9``)
     - SIGNOFF PASS, 29 checks passed
     - routing clean (the corner-spacing marker of ``rebuild_8.rst`` is gone); setup +52.6 ps, hold +6.3 ps
   * - ``trestle`` (``trestle_route_9``)
     - SIGNOFF FAIL, 28 checks passed, slack failed
     - hold -11.8 ps at FF in both modes on the ADC inputs of ``u_band2`` and ``u_band3``; clocks passed (port skew closed); setup +18.9 ps; 178.9 mW; 1,786 hold buffers after the tree and 613 at global route
   * - ``trestle_b``
     - SIGNOFF FAIL, 28 checks passed, slack failed
     - the same hold miss (-11.9 ps); levels passed, since revision B's partition now passes

The sign-off command's failure at the top::

    FAIL  slack        40 of 42 items passed, 1886 s
            fail hold/func/FF: -0.011839 ns (at least 0), adc2_q[0] to u_band2/adc_q[0]; 13 of 15169 endpoints miss, by 0.1221 ns in all
            fail hold/shift/FF: -0.011839 ns (at least 0), adc2_q[0] to u_band2/adc_q[0]; 13 of 15205 endpoints miss, by 0.1221 ns in all
    PASS  clocks       22 of 22 items passed, 2485 s
    SIGNOFF FAIL trestle (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Port registers
--------------

The tree stage (``reports/4_cts.txt``) found 559 registers on port paths and hung six::

    port registers: 559, hung on a run of their own: 6
      u_dump_buffer.write_pointer\[0\]$_SDFFE_PN0P_: clk_core, SS +97.6 ps and FF +81.4 ps from the mean before, +12.9 and +24.1 after
    [INFO RSZ-0032] Inserted 1786 hold buffers.

The other five are the reset synchronizers' registers and ``band_core_rst_n[0]``. In the routed top, the flow's own measure puts ``u_dump_buffer.write_pointer[0]`` at +19.6 ps at SS and +30.0 ps at FF, and no port register beyond 36 ps. The command's clocks check passed all 22 items.

The hold miss
-------------

The route ECO (``reports/5_3_route_eco.txt``)::

    routed    setup   18.9 ps at SS, hold  -22.0 ps at SS,  -12.8 ps at FF
    clk_core: partitions -14.5 ps after the top's registers at SS, 26.8 ps at FF
    round 1: 44 endpoints under 6.0 ps (partition inputs 6.0 ps), 43 cells swapped
    round 2: 2 endpoints under 6.0 ps (partition inputs 6.0 ps), 0 cells swapped
    clk_core at ff: top registers 443.4 ps; u_band0 pin 236.1, with insertion 455.8; u_band1 pin 237.0, with insertion 456.7; u_band2 pin 264.7, with insertion 484.4; u_band3 pin 264.1, with insertion 483.9;

The tree stage and the global route had the four partition pins within 2 ps of each other (``u_band0`` 258.2 ps to ``u_band3`` 256.7 ps at FF at global route). After routing, ``u_band2`` and ``u_band3`` come 28 ps after ``u_band0`` and ``u_band1`` at FF and 30 ps at SS. The branch nets have the same length on both sides (79 um and 157 um a stage), but the router laid the east half's runs on M4 and the west half's on M6. The east branch's first stage then takes 48.9 ps at FF against 29.4 ps on the west (``clkbuf_partition_clk_core_e_1`` and ``_w_1``). In ``trestle_route_8`` the same halves differed by 6 ps.

An ADC input runs from its port through one input buffer into the partition, so its hold at the partition's pin moves with that pin's clock. The global route's repair had given these inputs 30 ps of extra margin (``partition_port_hold_margin``), which covered the step to extracted wires in ``trestle_route_7`` and ``trestle_route_8`` but not the east branch's 28 ps. After the route ECO the flow's final report read -9.8 ps at FF and the command -11.8 ps, on 13 endpoints, all ADC inputs of ``u_band2`` and ``u_band3``. The route ECO swaps cells only, and the input buffers were already RVT.

A first fix gave these inputs 60 ps of margin at global route (commit 50236cd). It was tried on a copy of this build, from the top's tree stage to its final database, with the same partition (``trestle_route_9b``: the stage scripts of commit 50236cd run one after the other by hand, not by ``make``, and not judged by the sign-off command). The global route put in 621 hold buffers against 613, the router again took the east half of the branch on M4 (``u_band2`` at 264.6 ps and ``u_band0`` at 235.8 ps at FF), and the flow's final report read the same misses::

    corner      setup WNS    setup TNS     hold WNS     hold TNS
    ss               13.7          0.0          6.9          0.0
    ff              336.5          0.0         -9.6        -94.4
    u_band2/adc_q[2] (band)               468.6  459.0   -9.6 (VIOLATED)

The margin does not reach these paths. The global route estimates the top's registers at 508.1 ps at FF, where extraction puts them at 443.4 ps, so the port budgets' reference sits 65 ps later at that stage and the ADC inputs keep more than 60 ps of hold there, margin or not. Commit 0415586 takes the margin back to 30 ps. The next fix must act where the miss is made, either by keeping the partition branch on the upper layers so that the four pins stay matched after routing, or by estimating the top's register tree at global route from a routed top, as the tree stage does, or by adding delay on these inputs in the route ECO with an incremental route. None of these has been tried.

The project's own checks
------------------------

``make signoff`` runs the project's checks only after all four whole runs pass, so they were started by their make targets on the same clone and build folder (``make -k -j2 checks scan-shift-final gds-xor-top``, commit da662e5)::

    PASS four_state band: 13602 control samples, beats with valid high: code_req 2, dump 8, ring_out 102, no unknown value (1 s)
    PASS four_state trestle: 22323 control samples, beats with valid high: axis 8, ring_out 198, no unknown value (8 s)
    PASS flat_timing func slow: setup 18.9 ps, hold 6.7 ps; across partitions setup 184.0 ps, hold 88.1 ps
    PASS flat_timing func fast: setup 396.1 ps, hold 3.4 ps; across partitions setup 396.1 ps, hold 3.4 ps
    PASS flat_timing shift slow: setup 872.0 ps, hold 14.3 ps; across partitions setup 1538.2 ps, hold 113.3 ps
    PASS flat_timing shift fast: setup 974.7 ps, hold 6.3 ps; across partitions setup 1692.5 ps, hold 12.7 ps
    all targets met
    PASS view_margin band func ss: input setup 39.9 ps, input hold 24.3 ps, output early 0.855, output late 1.000, within the margins of trestle_func.sdc
    scan shift passed on build/trestle/6_final.odb with build/band/6_final.odb: 10 chains (512 s)
    scan shift passed on build/trestle/6_final.odb with build/band_b/6_final.odb: 10 chains (430 s)

The view margin passed all eight runs, the chain output gates passed, and the shift simulation passed every chain of the four final netlists. The layer XOR of the two tops found differences on V1 and above only::

    PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

Every check exited without a failure (``make`` exit 0).

The flat check now passes the whole block at both corners in both modes, with its budgets counted from the top's own registers (for clk_core ``u_record_fifo.entries[0]`` at FF and ``u_delay_correction.s3_delay[14]`` at SS, each the top register nearest the mean of the top's registers). Where sign-off with the views reads hold -11.8 ps at FF on ``u_band2/adc_q[0]``, flat timing reads +3.4 ps: the views' margin of 30 ps on the partitions' clock pins (Partition views in the back-end note) covers what flat timing shows there.

In shift mode the check of this commit times only the registers that see a rising clock edge. OpenSTA passes none through a clock gate whose test enable is held at 1, so 23,960 of the 34,578 clk_core registers of the flat design had no shift path timed. The check was changed afterwards (commit 91f482e) to free the gates' enable and hold every scan flop in shift, and it stops when a register still sees no rising edge. Run on the same databases from a later commit (``make -f checks/checks.mk flat-timing-shift-slow flat-timing-shift-fast``), it times every register::

    PASS flat_timing shift slow: setup 758.1 ps, hold 6.7 ps; across partitions setup 1516.5 ps, hold 88.1 ps
    PASS flat_timing shift fast: setup 903.8 ps, hold 3.4 ps; across partitions setup 1661.8 ps, hold 3.4 ps

The worst shift paths now end on data pins: ASAP7's scan flop has a setup and hold check on D with no condition on SE, so OpenSTA times D in shift too. They are the functional mode's paths, at the same slack.

The boundary table (``make -f checks/checks.mk boundary-table``, ``runs/boundary_table_9.txt``) now takes the ADC pins in, since the flat side counts from the top's registers. At commit 1da3736 it passed in functional mode and failed in shift mode, because the view side still counted the port budgets from the mean of the 312 top registers that see a rising edge in shift (``spare_7_4_14``, 25.2 ps after the flat side's reference at SS), and left the gated ones untimed::

    FAIL boundary_table shift-ss: 19 of the 20 worst pin checks read more than 1.0 ps better with the views than flat, worst u_band3/adc_i[1] hold 121.3 against 96.8 ps

The view side now takes the flat run's reference registers and frees the clock gates in shift as the flat check does (commit 2b71319), and all four runs pass::

    PASS boundary_table func-ss: none of the 20 worst pin checks reads more than 1.0 ps better with the views than flat
    PASS boundary_table shift-ff: none of the 20 worst pin checks reads more than 1.0 ps better with the views than flat

Beyond the 20 worst pins, 18 setup checks at SS read 4.5 to 16.9 ps better with the views, all with at least 482 ps of flat slack in functional mode (``u_band1/code_rsp_chips[11]`` lowest) and 8,878 ps in shift; they were not looked into. At FF the views read the ADC inputs of ``u_band2`` and ``u_band3`` at -11.8 ps where flat timing reads +3.4 ps, so there the views' margin is the stricter judge.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``band_route_8``, ``trestle_route_8``
     - ``band_route_9``, ``trestle_route_9``
   * - Verdicts, band / band_b / trestle / trestle_b
     - PASS / FAIL (routing) / FAIL (clocks) / FAIL (clocks, levels)
     - PASS / PASS / FAIL (slack) / FAIL (slack)
   * - Worst port register, top, sign-off at SS
     - 94.1 ps (``u_dump_buffer.write_pointer[0]``)
     - clocks check passed
   * - Sign-off setup / hold, top, worst corners
     - +14.0 / +0.3 ps
     - +18.9 / -11.8 ps
   * - Partition pins, clk_core at FF after routing, ``u_band0`` to ``u_band3``
     - 243.8, 237.3, 249.8, 247.2 ps
     - 236.1, 237.0, 264.7, 264.1 ps
   * - Partitions after the top's registers, clk_core, after routing, SS / FF
     - -25.9 / +19.8 ps
     - -14.5 / +26.8 ps
   * - Hold buffers, top, tree stage / global route
     - 1,741 / 660
     - 1,786 / 613
   * - Setup / hold, partition, worst corners
     - +52.6 / +6.2 ps
     - +52.6 / +6.2 ps (same layout)
   * - Power, top / partition
     - 178.7 / 26.1 mW
     - 178.9 / 26.1 mW

What was not run
----------------

- ``make handoff`` and ``make release`` were not run on this build, since the top did not pass.
- No fix of the hold miss has been found; the one tried (``trestle_route_9b``) did not move it.
- The copy ``trestle_route_9b`` was not judged by the sign-off command, since the flow's own report already showed the miss.
