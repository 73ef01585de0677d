Clean rebuild: band_route_5, eco_b on it, trestle_route_5, trestle_b
=====================================================================

``make -k -j4 signoff`` ran from a clean clone with an empty build folder, after the code window link was narrowed to 15 chips, the IIR by 3 took bb = -3/4, the chains were stitched one clock gate at a time and the top's spares were let into the gaps between the code memories. It started at commit 760c157. Before the top's synthesis two commits were pulled into the clone, a9ad003 (a cast in ``code_memory.sv`` that Icarus takes, the same logic) and c0abf9a (the benches), so every level was built from the sources of c0abf9a; the partition's layout inputs are the same in both.

Revision B failed twice in its ECO route on the new partition, and was fixed in the ECO scripts and built again by ``make signoff-band_b`` in the same build folder (commits 5f4eb4d and 3a785d1, below). The sign-off targets were then made incremental (commit 367aa61), so that the runs that remained, the top's two and the project's checks, were started by make without repeating the ones that had passed. Thread counts were pinned: 12 for the partition's detailed route, 12 for the top's, 4 for every other OpenROAD stage and the ECO, and 4, 8, 4 and 6 cores for the whole runs of ``band``, ``trestle``, ``band_b`` and ``trestle_b``.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 36,713 cells (sign-off's count; 36,729 in ``band_route_4``'s synthesis)
   * - Floorplan
     - core fixed at 143.694 x 115.020 um, utilization 0.519
   * - Spares
     - 1,356 cells, 2.43% of the cell area, 36 regions of the 8 x 6 grid
   * - Clock tree
     - 1,446 hold buffers (3,183); setup +10.1 ps, hold +6.9 ps
   * - Global route, with repair
     - setup +12.3 ps, hold +10.0 ps, overflow 0
   * - Detailed route, 12 threads
     - 11,118 violations after the first pass, then 1,352, 843, 39, 7, 7 and 0; 21 minutes, 16.0 GB at peak
   * - Whole run, ``signoff run signoff/band.toml --record``
     - SIGNOFF PASS, 28 checks passed

Revision B of the partition
---------------------------

The first ECO route stopped before routing::

    RuntimeError: eco route: no place for a via on ['spare_4_0_10/Y']

Every M2 track over the spare's output and beside it was taken, two of them by the group's own tie net, whose runs the route keeps as terminals. The functional patch now passes over a spare whose output has no clear track while a clear one of its kind is free. The second route ended with one marker::

    violation type: Short
        srcs: net:spare_4_1_high net:saturation_any8_0
        bbox = (85.9630, 30.0420) - (85.9770, 30.0600) on Layer M2

The tie net's kept run and the patched net's piece on the same base run were cut 36 nm apart, and the router's access via at the piece's end stood past it. Runs are now cut 72 nm apart where the pads leave room. That route was clean, but the layer XOR failed on two M1 shapes of ``clk_ring``::

    M1 19/0              71.208     30.285     71.226     30.296
    M1 19/0              71.208     30.454     71.226     30.465
    FAIL gds_xor: layers below V1 differ: M1 19/0

The router takes every port net up again, and it had moved the via on the root buffer's pin, whose M1 enclosure stands past the pin. A port net with such a via is now routed like a patched net, with its pins' base vias kept. The third route::

    nets routed: 56 touched by the patch, 119 on ports with vias past their pins, 46 other nets on ports with their own pins
    pin vias: 439 kept from the base (232 past their pins), 26 new (0 past their pins), 0 pairs that could not both stay
    router violations: 0
    PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

Hold buffers by class
---------------------

``make LEVEL-hold-classes`` counts each hold buffer of the tree stage for the endpoint of the worst hold path through it. Chains stitched one clock gate at a time took the scan class from 2,099 to 346 buffers in the partition and from 3,629 to 359 at the top. The narrowed code window link removed no hold buffer, since none sat on it (the 15 on ``code_chips_held`` are in the partition, from the port's zero minimum input delay).

.. list-table::
   :header-rows: 1

   * - Class
     - ``band_route_4``
     - ``band_route_5``
     - ``trestle_route_4``
     - ``trestle_route_5``
   * - Scan links
     - 2,099
     - 346
     - 3,629
     - 359
   * - Partition link ports (top), input ports (partition)
     - 31
     - 36
     - 5
     - 5
   * - Memory inputs
     - 783
     - 783
     - 1,140
     - 393
   * - Other
     - 270
     - 281
     - 411
     - 1,059
   * - Total
     - 3,183
     - 1,446
     - 5,185
     - 1,816

The memory class of the partition is unchanged: its memory clocks arrive 12 to 19 ps after the flops that write them, and the macros ask for 50 ps of hold. At the top the other class grew where the scan class shrank: 229, 211, 166 and 115 buffers sit on the four record stages of the delay correction and 192 on the dump ingress registers fed by the partitions. Both are functional paths between registers behind different clock gates, left for a later run; moving the memory clocks ahead of their writers and balancing the gated trees at the top were not tried.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 20,969 cells of the top's own logic (23,090 in ``trestle_route_4``)
   * - Spares
     - 1,149 cells, 2.80% of the cell area, 63 regions of the 16 x 7 grid (51 before), the gaps between the code memories included
   * - Chains
     - chains 0 to 7 hold 752 flops each at the top; 30.2 mm of chain wire at the top (16.0 mm in ``trestle_route_4``) and 14.7 mm in the partition (10.4 mm)
   * - Clock tree
     - 1,816 hold buffers (5,185); setup +2.8 ps, hold +7.1 ps
   * - Global route, with repair
     - setup +1.9 ps, hold +10.0 ps, overflow 0; 6.75% of the routing resources used (8.10%)
   * - Detailed route, 12 threads
     - 9,380 violations after the first pass, then 1,232, 777, 29, 2, 2 and 0; 67 minutes, 20.2 GB at peak (42 minutes in ``trestle_route_4``)
   * - Route ECO
     - partitions 114 ps after the top's registers at SS before the swaps, 7.9 ps after; routed setup +19.8 ps, hold +12.9 ps at SS and +2.4 ps at FF (flow's report)
   * - Whole run, ``signoff run signoff/trestle.toml --record``
     - SIGNOFF FAIL, 28 checks passed, clocks failed on one pin

The global route used fewer resources than in ``trestle_route_4``, with 452 fewer partition pins and 3,369 fewer hold buffers, yet the detailed route took half as long again, with more violations after the first pass. Its congestion map gives no cause. The spares that now stand in the 4.26 um gaps between the code memories, beside the memories' pins, are a likely one, not checked.

The whole run failed on one item::

    FAIL  clocks       20 of 22 items passed, 1980 s
            fail slew/func/TT: 96.646 ps (at most 60), spare_0_0_15/CLK; 1 of 6700 pins over
            fail slew/shift/TT: 96.646 ps (at most 60), spare_0_0_15/CLK; 1 of 6700 pins over

The spare flop ``spare_0_0_15`` stands at (21.7, 3.5) um, in the strip under ``u_band0``, and its clock net comes from ``wire7697``, a BUFx24 that the tree stage's repair put at (160.9, 3.8) um, at the leaf's end of the 139 um net. The net carries 18.8 fF of wire, so the wire's own delay sets the slew: on the final database at TT, with the flow's SPEF, the pin reads 96.6 ps and 96.3 ps with the driver swapped to SLVT. The fix needs new wires (a buffer near the flop, or spare flops kept within reach of the tree), so it waits for the next build; it is listed in ``signoff/pending``. The run's report was lost to the first form of the incremental sign-off target, which removed a failed run's report; its check lines and the 16 figures that it recorded remain. A run of ``--only ir,slack,clocks,electrical,corners`` on the same layout gave the figures that the table below takes from it (static drop 1.94% on VDD, 13.6 mV at a memory clock buffer between the code memories, and 1.61% on VSS; hold +12.9 ps at SS, +2.4 ps at FF; port skew 46.3 ps), and the same clocks failure.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``band_route_4``
     - ``band_route_5``
     - ``trestle_route_4``
     - ``trestle_route_5``
   * - Cells at synthesis (sign-off's count)
     - 36,727
     - 36,713
     - 23,090 (flow's count)
     - 20,969
   * - Cells routed (the targets check's count)
     - 42,756
     - 41,023
     - 33,229
     - 27,542
   * - Cell area
     - 6,536 um2
     - 6,369 um2
     - 5,288 um2
     - 4,642 um2
   * - Setup WNS, worst corner
     - +27.9 ps
     - +32.2 ps
     - +32.8 ps
     - +19.8 ps
   * - Hold at SS, at FF
     - +5.7 ps, +2.4 ps
     - +14.8 ps, +4.4 ps
     - +12.9 ps, +6.0 ps
     - +12.9 ps, +2.4 ps
   * - Hold buffers after the tree
     - 3,183
     - 1,446
     - 5,185
     - 1,816
   * - Static drop
     - 0.33% (2.3 mV)
     - 0.31% (2.2 mV)
     - 2.15% VDD, 1.75% VSS
     - 1.94% VDD (13.6 mV), 1.61% VSS
   * - Spares
     - 2.17% routed, every tile
     - 2.23% routed, every tile
     - 15 of 16 tiles
     - 2.43% routed, 16 of 16 tiles
   * - Power in the workload at TT
     - 26.0 mW
     - 26.0 mW
     - 178.6 mW
     - 178.4 mW
   * - Wire length
     - 213,439 um
     - 217,122 um
     - not recorded
     - 400,302 um
   * - Whole sign-off run
     - PASS
     - PASS (and PASS with ``--release``)
     - PASS
     - FAIL on one clock pin's slew

Project checks
--------------

``make -k -j3 checks scan-shift-final gds-xor-top``, the last step of ``make signoff``, ran by make in the same build folder once the failed runs had been fixed or listed::

    PASS four_state band: 13602 control samples, ... no unknown value (1 s)
    PASS four_state trestle: 22323 control samples, ... no unknown value (9 s)
    PASS flat_timing func slow: setup 19.8 ps, hold 12.9 ps; across partitions setup 253.6 ps, hold 30.6 ps
    FAIL flat_timing func fast: setup 365.4 ps, hold -12.3 ps; across partitions setup 411.5 ps, hold -12.3 ps
    PASS flat_timing shift slow: setup 865.7 ps, hold 23.7 ps; across partitions setup 1448.2 ps, hold 63.1 ps
    FAIL flat_timing shift fast: setup 971.0 ps, hold -12.3 ps; across partitions setup 1651.5 ps, hold -12.3 ps
    PASS targets_band_spares_spread: spares in 12 of 12 tiles of a 4 x 4 grid
    PASS targets_trestle_spares: 1149 spares, 112.8 um2, 2.43% of 4642 um2 of cells (target 2%)
    PASS targets_trestle_spares_spread: spares in 16 of 16 tiles of a 4 x 4 grid
    PASS targets_trestle_spares_flops: 72 spare flops, 0 off a clk_core leaf or a chain
    scan shift passed on build/band/6_final.odb: 9 chains (39 s)
    scan shift passed on build/band_b/6_final.odb: 9 chains (37 s)
    scan shift passed on build/trestle/6_final.odb with build/band/6_final.odb: 10 chains (573 s)
    scan shift passed on build/trestle/6_final.odb with build/band_b/6_final.odb: 10 chains (527 s)
    PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

Every other target and chain output gate passed. The spare tile over the code memories now holds spares, and the shift runs through every chain of all four final netlists. The flat analysis misses hold at FF by 12.3 ps in both modes on one path, ``band_core_rst_n[2]`` at the top to ``u_band2/decimator_reset_n``: the top's reset register clocks at 356.3 ps and the partition's at 462.7 ps. The route ECO's threshold swaps balance the partitions' clock with the top's registers at SS (7.9 ps after the swaps) and leave it 61.5 ps late at FF, and the path has one hold buffer. The top's own run, with the partition's timing views, reads +2.4 ps at its worst. This is listed as ``flat_timing``.

What was not run
----------------

- ``signoff run --release`` on ``trestle``, ``band_b`` and ``trestle_b``: their whole runs fail, so a release run could not pass. It ran on ``band`` and passed with 29 checks.
- The fixes for the top's clock slew miss and the flat hold miss, which need a new clock tree and routing (about 80 minutes of layout and a whole run at the top).
- Moving the memory clocks ahead of their writers and balancing the top's gated trees against each other, which the hold classes point to.
