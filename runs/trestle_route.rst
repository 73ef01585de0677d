Top route around the partition's final views
============================================

trestle_route_2
---------------

The top built by ``make layout-trestle`` from synthesis to GDS around the views of ``band_route_4``, with the scripts of commit 207fe49, and its route ECO stage run again with the clock swap of commit 6092de6 (``top_clock_swap.tcl``). Detailed routing ran on twelve threads.

Cause of the miss in ``trestle_route_1``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trial route of the top's own clock nets alone, on the tree of a trial top (``make -C flow wire-calibration``), showed two faults. The nets of the partition branch, the balance chains and the memory feeds each had the name of the buffer that drives them. The SPEF reader then took the inner nodes of those nets for pins of the buffers, dropped them with STA-1652 (3,135 such pins in ``trestle_route_1``), and timed the nets without their wires:

::

   [WARNING STA-1652] branch.spef line 48633, pin clkbuf_partition_clk_ring_1:28 not found.

.. list-table::
   :header-rows: 1

   * - ``u_band0/clk_core`` at SS, branch alone
     - Arrival
   * - Placement estimate
     - 347.2 ps
   * - Global route estimate
     - 365.6 ps
   * - Extracted, nets named as their buffers
     - 176.9 ps
   * - Extracted, nets renamed
     - 296.6 ps
   * - Lone-wire annotation, 20 ohm/um and 0.12 fF/um
     - 294.8 ps

So the extracted timing of ``trestle_route_1`` saw the branch about 90 ps too fast, and the tree stage had balanced it on an estimate that was too slow.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Global placement to detailed placement
     - as in ``trestle_route_1``
     - 12 min
   * - Clock tree
     - clk_core: 7 ``BUFx4`` stages in front of the top's tree; top registers 752.6 ps and partitions 758.0 to 759.2 ps at SS by the estimate; clk_ring: 13 stages; setup +2.5 ps, hold +4.8 ps; 4,585 hold buffers
     - 492 s
   * - Global route, with repair
     - overflow 0 (8.0% used); setup -0.8 ps, hold +10.0 ps; 155 hold buffers; clk_core top registers 780.6 ps, partitions 762.7 to 763.6 ps at SS
     - 332 s
   * - Detailed route, twelve threads
     - 9,919 violations after the first pass, then 1,080, 601, 15, 1, 1 and 0; 20.1 GB at peak
     - 67 min
   * - Extracted, before the route ECO
     - setup +22.5 ps at SS; hold -19.3 ps at SS and -47.7 ps at FF; no STA-1652
     -
   * - Route ECO
     - clock swap (see below), then 108 data-path cells from LVT to RVT
     - 198 s
   * - Final, extracted
     - setup +22.5 ps at SS; hold +15.2 ps at SS, -11.8 ps at FF (TNS -162.4 ps)
     -

Clock balance after extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the branch now extracted right, the partition pins matched the annotation (404.8 ps against 400.3 ps at SS), but the top's own tree came out faster than both estimates: 662.5 ps at SS against 752.6 ps at the tree stage and 780.6 ps at the global route. The partitions therefore captured about 100 ps late, and the paths from the top into them missed hold. The route ECO stage now mends that without a wire change: it swaps the top's balance chain from LVT to RVT and the partition branch level by level from LVT to SLVT while the partitions stay late at SS.

.. list-table::
   :header-rows: 1

   * - Partitions after the top's registers
     - clk_core SS
     - clk_core FF
     - clk_ring SS
     - clk_ring FF
   * - Before the swap
     - 103.5 ps
     - 86.7 ps
     - 94.7 ps
     - 92.5 ps
   * - After the swap (7 + 11 chain stages to RVT, 10 branch buffers to SLVT)
     - 4.5 ps
     - 54.6 ps
     - 0.4 ps
     - 62.5 ps

A threshold swap moves SS about three times as far as FF, so the balance at SS leaves the partitions about 55 ps late at FF. Every remaining hold miss is at FF on the ADC inputs of the partitions (port, input buffer, partition pin), 24 endpoints, worst ``u_band3/adc_q[0]`` at -11.8 ps; their input buffers are RVT already. These need hold buffers, which means new wires, or a tree whose FF balance is right before routing. The estimate of the top's own tree at both corners is the next fix: on this layout a star model of every top clock net at 20 ohm/um and 0.08 fF/um came within 1 ps of the extracted register mean of clk_core at SS and 15 ps at FF, but put clk_ring's registers 43 ps late and its partition pins 31 ps early.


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
