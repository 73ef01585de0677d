Top route around the partition's final views
============================================

trestle_route_1
---------------

The top from its power grid to the layout, with the scripts of commit 50e50c1, in a scratch folder. Placement, the tree and both routes read views written from ``band_route_2`` with the repaired bus groups; the route ECO and finish stages read those of ``band_route_3``, whose interface is the same. The views of earlier top runs had lost every bus arc (see the partition abstract in the flow notes), so the timing of those runs left out the ADC, code, dump, ring and scan buses of the four partitions. With the arcs back, the global-route database of the previous attempt read 102 ps of hold miss on the dump data; setup was unchanged at -1.8 ps. This run was therefore started again from the grid, so that placement, the tree and every repair see the buses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Power grid
     - 56 bump sites on VDD and 56 on VSS; V6 arrays at 0.34 by 0.08 um
     - 10 s
   * - Global placement, spares, scan
     - 1,089 spare cells, 2.52% of the cell area, in 43 regions
     - 335 s
   * - Repair and detailed placement
     - 547 buffers in 300 nets, 132 port buffers; setup +6.1 ps at SS, ideal clocks
     - 367 s
   * - Clock tree
     - clk_core: top registers 804.7 ps, partitions 804.6 to 805.8 ps at SS, 468.5 against 485.3 to 486.3 ps at FF; clk_ring: 643.5 against 644.9 to 646.9 ps at SS; setup -0.5 ps, hold +2.8 ps; 4,823 hold buffers
     - 958 s
   * - Global route, with repair
     - overflow 0 (8.0% used); setup -0.2 ps, TNS -0.3 ps; hold +9.2 ps; 292 hold buffers. A first run ended with one slew violation (380 ps on the net to ``ring_out_data[11]``), which the second electrical pass of commit 50e50c1 removed
     - 845 s
   * - Detailed route, seven threads beside other runs
     - 6,525 violations after the first pass, then 874, 549, 7 and 0; 2 h 55 min, 17.7 GB at peak
     - 10,884 s
   * - Extracted, flow's own report
     - setup +14.7 ps at SS; hold -92.5 ps at SS and -55.0 ps at FF, 858 endpoints under 6 ps
     - 
   * - Hold by threshold swap
     - 305 cells from LVT to RVT in a first round, none in a second; far from enough
     - 127 s

Clock estimate against extraction
---------------------------------

Hold failed after routing because the top's tree reached the partitions' clock pins far earlier than the flow had estimated. The tree stage balanced the partitions against the top's registers with clock wires estimated from placement, and the global route's estimate differed again. Extraction of the routed top gave a third figure.

.. list-table::
   :header-rows: 1

   * - clk_core at SS
     - Clock tree (placement estimate)
     - Global route estimate
     - Extracted
   * - ``u_band2/clk_core`` pin
     - 441.1 ps
     - 296.0 ps
     - 213.6 ps
   * - Top registers
     - 804.7 ps (mean)
     - not read
     - 767.1 ps (the worst path's capture register)

The partitions' branch is seven ``BUFx12`` stages with long wires from the clock port to the four pins, mostly on the upper layers. The tree stage estimates clock wires with the M5 resistance for every layer, so a long branch reads slow there, and the balance put ten ``BUFx4`` stages in front of the top's own tree to match it. With extracted wires the partitions' registers are clocked about 190 ps before the top's, and every path from a partition output into a top register misses hold: the worst, ``u_band2/code_req_addr[6]`` into the code arbiter, by 92.5 ps at SS. The next tree must be balanced on parasitics that agree with extraction (for instance, by checking the balance again on the global route's extracted estimate, or by calibrating the long branch against a trial extraction), before the top is routed again.

Sign-off
--------

The whole run (``signoff run signoff/trestle.toml --record``, configuration of commit 50e50c1 with the partition of ``band_route_3``) was started on this layout and stopped at the session's end, 55 minutes in. By then lock, design, bench, coverage, mutants, grid and placement had passed; antenna had nothing to judge (the kit has no antenna rules) and failed only on its stale pending row. Its timing of the functional mode at SS read the hold miss above, -92.5 ps, and its shift mode at SS found no slew, capacitance or fanout violation. No figure of the top was recorded.

Flat timing (``checks/flat_timing.tcl``, functional mode at SS, the final netlists and SPEF of this run and of ``band_route_3``) read setup +14.7 ps and hold -151.8 ps, and failed also because 9,276 drivers had no parasitics: the top's SPEF names 3,135 pins that the linked netlist lacks, a mismatch not yet traced.
