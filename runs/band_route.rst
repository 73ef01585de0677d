Partition routes: track grid, grid pitch and hold
==================================================

Two routes of the partition followed the failed attempt in ``band_route_attempt.rst``. Both start from the same netlist and placement settings, with the state memories moved down onto the M4 track grid and rows kept 10.8 um from them.

band_route_1
------------

The first route took the M5 straps out to a 10.8 um pitch, to see how much the dense grid of the attempt (2.16 um) cost the router, and repaired hold with buffers only. It ran in the working tree between commits 66b4115 and 06bdf11, so its settings are in no commit: M5 pitch 10.8 um and no delay cells, otherwise the flow of 66b4115.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree
     - clk_core mean insertion 441 ps at SS, 246 ps at FF; setup +14.7 ps, hold +7.0 ps; 6,403 hold buffers
   * - Global route, with repair
     - setup +1.5 ps, hold +10.0 ps; overflow 0; M2 47.1% used; 60% utilization
   * - Detailed route, eight threads beside other runs
     - 10,438 violations after the first pass, then 1,394, 854, 47, 3 and 0; 89 minutes in all
   * - Extracted, flow's own report
     - setup +38.0 ps at SS; hold -6.1 ps at SS and -4.8 ps at FF (3 endpoints)
   * - Hold by threshold swap
     - 32 cells from LVT to RVT; hold +0.6 ps at SS, +0.1 ps at FF; setup +38.0 ps

Sign-off on this layout (``signoff run``, with the configuration of commit 06bdf11 and later) passed placement, macros, grid, routing, drc, lvs, parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions, equiv, rtl, gatesim, structure, crossings and power (26.1 mW). The static drop missed its limit of 0.5%, with 0.89% on VDD and 1.01% on VSS, worst at a clock leaf buffer at the west end of the rows beside the memory halo.

Before the run, OpenROAD's drop analysis after the tree (SS, activity 0.2, every M6 strap a feed) gave these worst drops of VDD for four pitches. Its 1.01% for 10.8 um matched sign-off's figure on the routed layout.

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - Worst VDD drop
     - Worst VSS rise
   * - 2.16 um
     - 0.18%
     - not read
   * - 4.32 um
     - 0.38%
     - 0.33%
   * - 5.4 um
     - 0.44%
     - 0.41%
   * - 10.8 um
     - 1.01%
     - not read

The detailed router spent about the same processor time as on the 2.16 um grid of the attempt (2 h 53 min against 2 h 30 min for the first pass), so the via stacks of the dense grid were not what made routing slow. The attempt's failures came from the memories' off-track pins.

A trial from the same placement let hold repair use the delay cells (``HB1xp67`` to ``HB4xp67``), which the platform bars by its ``*xp*`` pattern. It needed 3,182 hold buffers after the tree instead of 6,403, with setup +13.7 ps and hold +8.4 ps.

band_route_2
------------

The flow of commit 66b4115 through detailed routing (M5 straps at 4.32 um, delay cells for hold), and the stages after it, the hold swap, fill, views and netlists, as in commit de79925. The later commits changed the scripts of the earlier stages only for the top, so a build of de79925 is expected to repeat this run; that has not been tried.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree
     - clk_core mean insertion 440 ps at SS, 245 ps at FF; setup +13.2 ps, hold +8.7 ps; 3,183 hold buffers
   * - Global route, with repair
     - setup +4.4 ps, hold +10.0 ps; overflow 0; M2 45.9% used; 59% utilization; 154 hold buffers
   * - Detailed route, eight threads
     - 10,603 violations after the first pass, then 1,345, 843, 40 and 0; 80 minutes, 14.5 GB at peak
   * - Hold by threshold swap
     - nothing to do: setup +31.5 ps, hold +5.5 ps at SS and +2.4 ps at FF with extracted wires
   * - Layout
     - 42,755 cells, 213,471 um of signal wire, cell area 6,535 um2, 58.7% of the core with macros

The first run of the detailed-route stage was ended by its own 90-minute time-out in the third pass, beside three other runs, and the stage was started again from the global route. The second run repeated the first pass for pass, as a fixed thread count should.

The whole sign-off run of the partition (SIGNOFF OPEN, 28 checks passed) passed every check but ``electrical``: with extracted wires, 38 pins at SS and 42 at FF exceed the library's 320 ps transition limit, worst 345 ps at FF. All of them are loads of one net, which ``place2597`` (a ``BUFx10``) drives from ``buffer_read_group[2]`` to about 100 loads. A trial swap of that driver to SLVT in the hold-swap stage gained 3 ps, so the net has to be split, which takes a new route. Setup is +31.5 ps and hold +2.4 ps, the worst of SS, TT and FF in both modes, and power is 26.0 mW in the workload at TT. The static drop was 0.32% (2.3 mV) against the 0.5% limit. The command's DRC ran on 36 of the die's 180 windows, its LVS traced the layout's metal and vias to the cells' pins (the kit has no LVS deck), and the kit has no antenna rules.

The project's own target check on this layout found an SLVT share of 0.0% (4 cells), spare cells of 2.17% of cell area in every tile, and 48 of the 96 spare flops on no clock leaf and in no chain, which misses the plan.

band_route_3
------------

The clock tree of ``band_route_2``, then the flow of commit 50e50c1 from the global route on: its electrical repair keeps a 20% slew margin, and the route ECO stage swaps for a 6 ps hold margin. The supply via stage of the same commit followed. Built in a scratch folder with the committed scripts, at eight threads for the detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route, with repair
     - one slew repair buffer (on the net of ``place2597``, 300 ps estimated); setup +4.4 ps, hold +10.0 ps; overflow 0; M2 45.9% used; 154 hold buffers
   * - Detailed route, eight threads
     - 6,653 violations after the first pass, then 1,079, 726, 34, 7, 6, 6 and 0; 83 minutes, 15.0 GB at peak
   * - Hold by threshold swap
     - 8 cells from LVT to RVT; a new session read setup +27.9 ps, hold +5.7 ps at SS and +2.4 ps at FF (a scan shift path from a register straight into the next one's SI, which no swap can slow)
   * - Supply via
     - one VDD via stack below M5 taken out at 92.29, 35.91 um (see below)

The first whole sign-off run of this layout (before the supply via stage) passed electrical, which had failed on ``band_route_2``, and every other check but two: ``routing`` and ``drc`` found one M4 marker between a signal wire and the M4 landing of a VDD via stack from an M5 strap to an M2 rail, within the deck's end-of-line keep-out. The router's own final check had reported no violation. A second detailed route would have cost about 90 minutes, so the route ECO stage now takes the listed stack out below M5; the rail stays fed by the stacks one strap pitch (4.32 um) away on either side.

The second whole run, on the layout with the stack taken out (``signoff run signoff/band.toml --record``, configuration of commit 50e50c1), ended SIGNOFF PASS with 28 checks passed; frozen, antenna, rebuilt, levels, faults and record had nothing to judge. Setup is +27.9 ps and hold +2.4 ps, the worst of SS, TT and FF in both modes, with 384 ps of mean clk_core insertion at SS and 87 ps of skew. Power is 26.0 mW in the workload at TT, and the static drop 0.33% (2.3 mV) against 0.5%. The command's DRC again ran on 36 of the die's 180 windows, its LVS traced metal and vias to the cells' pins, and the kit has no antenna rules. The project's own target check on this layout found an SLVT share of 0.0% (4 of 42,756 cells), spare cells of 2.17% of cell area in every tile, and all 96 spare flops on clk_core leaves and in chains, traced through the hold buffers that repair put on the chains.

band_route_4
------------

The partition built by ``make -C flow band-final`` in an empty build folder, from synthesis to GDS, with the scripts of commit 103579d and early forms of the top-only additions to ``global_route.tcl`` and ``route_eco.tcl`` that commit dbd7c71 holds. They do nothing in a partition, and the stages that followed were not run again for them. The detailed route ran on eight threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Synthesis to detailed placement
     - 42,756 cells after the route
     - 8 min
   * - Clock tree
     -
     - 143 s
   * - Global route, with repair
     - setup +4.4 ps, hold +10.0 ps, overflow 0, as in ``band_route_3``
     - 151 s
   * - Detailed route, eight threads
     - 10,722 violations after the first pass, then 1,428, 889, 34, 7, 6, 6 and 0; 14.6 GB at peak
     - 46 min
   * - Route ECO
     - the same 8 threshold swaps and supply via stack as ``band_route_3``; setup +27.9 ps, hold +5.7 ps at SS and +2.4 ps at FF
     - 90 s

The whole sign-off run (``signoff run signoff/band.toml --record``) ended SIGNOFF PASS with 28 checks passed in 13.5 minutes, and wrote the same figures to ``runs/signoff.csv`` as the run of ``band_route_3``. A clean build by ``make`` therefore repeats the signed-off partition.
