Top route around the partition's final views
============================================

trestle_route_4
---------------

The top built by ``make layout-trestle`` from synthesis to GDS around the views of ``band_route_4``, with the scripts of commit bdf0b2c: the new upper grid (M7 every 16.8 um a net, M8 every 10 um a net, three M9 straps under each bump column, each bump a 13 um pad), 60 ps of hold uncertainty on the partitions' captures at global route, and spares in regions with 11% of rows. Its first whole sign-off run failed only on slew (five pins at 331 ps against 320 ps at SS, behind one hold buffer). The route ECO of commit 4de04da then swapped that buffer to SLVT; it and the finish stage were run on the same routed database in a copy of the build folder and copied back. Detailed routing ran on twelve threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Synthesis
     - 23,090 cells (as before)
     - 20 s
   * - Floorplan to detailed placement
     - 1,344 feed points a net at 56 bump sites; 1,113 spare cells, 2.61% of the cell area, in 51 of 112 regions
     - 5 min
   * - Clock tree
     - setup -0.5 ps, hold +7.0 ps; 5,185 hold buffers
     - 238 s
   * - Global route, with repair
     - overflow 0 (8.1% used); setup +4.1 ps, hold +10.0 ps with 60 ps of uncertainty on the partitions' captures; 227 hold buffers
     - 181 s
   * - Detailed route, twelve threads
     - 9,820 violations after the first pass, then 1,148, 682, 19 and 0; 20.7 GB at peak
     - 42 min
   * - Route ECO
     - hold -24.6 ps at SS and -42.4 ps at FF routed, -5.9 and -0.6 ps after the top's clock swaps; 17 cells to RVT; then one slew driver to SLVT (5 pins over, none after)
     - 152 s
   * - Final, extracted (flow's report)
     - setup +32.8 ps at SS; hold +12.9 ps at SS and +6.0 ps at FF (func), +15.5 and +6.3 ps (shift)
     - 77 s

Sign-off
~~~~~~~~

The first whole run (``signoff run signoff/trestle.toml``, on the database before the slew swap) ended SIGNOFF FAIL with 28 checks passed; routing, DRC and LVS passed, and the static drop passed for the first time:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 5 pins over; worst u_dump_ingress.gen_band[0].gathered[170]$_DFF_P_/D 0.3307 ns (at most 0.32)
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.148 % (at most 2.5), 15 mV at clkbuf_memory_u_dump_buffer_gen_bank__0___u_bank_u_ram_1 (335.124, 267.03)
           drop/VSS: 1.7463 % (at most 2.5), 12.2 mV at clkbuf_memory_u_code_memory_gen_bank__4___u_bank_u_ram_3 (335.124, 266.76)

The second whole run (``signoff run signoff/trestle.toml --record``, on the database after the slew swap, configuration of commit 4de04da with the rows of the top taken out of ``signoff/pending``) ended SIGNOFF PASS: 29 checks passed, and the figures are in ``runs/signoff.csv``. It took 53 minutes on eight cores, beside the run of revision B on six.

::

   PASS  electrical   13 of 13 items passed
           slew/func/SS: 0 pins over; worst wire6154/A 0.3076 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  power        5 of 5 items passed (178.56 mW at TT)
   PASS  ir           2 of 2 items passed
           drop/VDD: 2.148 % (at most 2.5), 15 mV; drop/VSS: 1.7463 %, 12.2 mV
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed (341 of the die's 1,701 windows)
   SIGNOFF PASS trestle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop is about twice what OpenROAD's own analysis of the placed top read for this grid (8.3 mV), which left out the clock and repair buffers. Flat timing across the hierarchy (``make checks``) passes at both corners in both modes: func setup +27.9 ps, hold +7.8 ps at SS and +3.8 ps at FF; shift hold +0.3 ps at SS and +4.0 ps at FF. Spares stand in 15 of the 16 tiles of the target's grid (the tile over the code memories has none).

The top of revision B (``make trestle_b``, ``signoff run signoff/trestle_b.toml --record``) is the same routed database streamed out with the GDS of ``eco_b``. Its whole run, beside the top's on six cores, ended SIGNOFF PASS with 29 checks passed and the same figures (power 178.57 mW); its configuration freezes nothing (see ``signoff/pending``). A first run of it, on the database before the slew swap, was stopped once the top's run had shown the slew miss; it had passed the static drop by then.

trestle_route_3
---------------

The top built by ``make -C flow trestle-final`` from synthesis to GDS around the views of ``band_route_4``, with the scripts that commit d28abfc holds (synthesis keeping register copies, the partition hold margin at global route, a buffer for a register on a branch net, no spare flop at a chain's head). The route ECO stage first ran in an earlier version. It and the finish stage were then run again by hand on the same routed database, in a copy of the build folder, with the route ECO of commit d28abfc, and copied back. Detailed routing ran on twelve threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Synthesis
     - 6,618 registers, 27 more than before, for the same area (20,039 um2)
     - 20 s
   * - Floorplan to detailed placement
     - 1,089 spare cells, 2.58% of the cell area; no chain starts on a spare flop
     - 6 min
   * - Clock tree
     - two registers given a buffer of their own; setup -0.6 ps, hold +8.5 ps; 4,574 hold buffers
     - 326 s
   * - Global route, with repair
     - overflow 0 (7.9% used); setup +0.3 ps, hold +10.0 ps with 48 ps of uncertainty on the partitions' captures; 302 hold buffers
     - 320 s
   * - Detailed route, twelve threads
     - 9,397 violations after the first pass, then 1,191, 681, 44, 6, 6 and 0; 19.2 GB at peak
     - 61 min
   * - Extracted, before the route ECO
     - setup +27.8 ps at SS; hold -7.7 ps at SS and -35.8 ps at FF
     -
   * - Route ECO, first version
     - clock swap of the chain and the branch; 95 data-path cells to RVT; hold +1.9 ps at SS, -4.2 ps at FF on two clk_ring endpoints
     - 225 s
   * - Route ECO again (commit d28abfc)
     - clk_ring tree to RVT a level at a time; 102 cells to RVT, 7 of them launching registers
     - 225 s
   * - Final, extracted (flow's report)
     - setup +27.8 ps at SS; hold +4.8 ps at SS and +5.1 ps at FF
     -

.. list-table::
   :header-rows: 1

   * - Partitions after the top's registers
     - clk_core SS
     - clk_core FF
     - clk_ring SS
     - clk_ring FF
   * - Before the swap
     - 85.0 ps
     - 75.4 ps
     - 124.1 ps
     - 90.5 ps
   * - After the swap
     - 7.5 ps
     - 51.6 ps
     - 10.6 ps
     - 49.6 ps

The first version of the route ECO left two hold misses at FF on clk_ring. One was ``u_band1/rst_ring_n``, which the swap of the top's clk_ring tree mended. The other was a ring register whose ``QN`` drives the scan input of a register clocked 64 ps later at FF, with no cell between (``u_ring.transfer_address[6]`` into ``u_ring.u_frame.read_value[1]``). That register now goes to RVT. Its first attempt found no launching register, because the database keeps the brackets of register names escaped.

Sign-off
~~~~~~~~

The whole run (``signoff run signoff/trestle.toml``, configuration of this session's last commit) ended SIGNOFF FAIL: 27 checks passed, routing failed and IR drop stayed open. It took 67 minutes on eight cores.

::

   PASS  slack        42 of 42 items passed
   PASS  gatesim      12 of 12 items passed
   PASS  rtl          6 of 6 items passed
   PASS  clocks       22 of 22 items passed
   PASS  power        5 of 5 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: net6493 and net8723 at 261.636 149.652 um
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 7.0371 % (at most 2.5), 49.3 mV at clkbuf_memory_u_code_memory_gen_bank__2___u_bank_u_ram_3 (288.738, 266.49)
           fail drop/VSS: 4.6523 % (at most 2.5), 32.6 mV at clkbuf_memory_u_code_memory_gen_bank__5___u_bank_u_ram_2 (288.738, 266.76)

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``trestle_route_2``
     - ``trestle_route_3``
   * - Setup, worst corner
     - +22.5 ps
     - +27.8 ps
   * - Hold, worst corner
     - -10.8 ps at FF
     - +4.8 ps at SS
   * - Registers of the netlist unmatched in the RTL comparison
     - 553
     - 0
   * - Gate-level runs failing
     - all
     - none
   * - Port skew, clk_core at SS
     - 81.4 ps
     - within 55.6 ps
   * - Clock slew at TT, worst pin
     - 100.1 ps
     - within 60 ps
   * - Power, workload at TT
     - refused (ring at 1.25 ns)
     - 178.3 mW
   * - Static IR drop, VDD
     - not run
     - 7.04%

The static drop is the first on the top. Its map over 50 by 25 um tiles shows a bowl of 40 to 49 mV on VDD over the top's own logic and the code memories, from 150 to 400 um in x and 175 um up to the north edge, while the partitions read 5 to 25 mV. The bowl is the block of code memories (x 139 to 404 um, y 183 to 267 um). The memories cut the core grid's straps, and over the block the grid keeps one VDD strap on M8 and ten on M6, so the cells between and beside the memories are fed over their rails from far off. The upper straps must be carried over the memories, which means a new floorplan and route of the top. The bumps are also given as one point each on a 1.6 um M9 strap, where a pad would spread the current. The routing marker is a corner spacing on M4 between two signal nets that the router's own last pass had reported clean; sign-off finds it in each of its three tilings. The next route will be checked for it.

Flat timing (``make checks``) improved at SS (hold -9.5 to -2.7 ps) but reads -6.7 ps at FF, on the path from the top's reset register ``band_core_rst_n[2]`` into ``u_band2/decimator_reset_n``, which the partition's view reads with margin. The top of revision B (``signoff/trestle_b.toml``) ran beside it on the same layout with the partition of ``eco_b``. It passed and failed the same checks, and failed also its frozen check, which refuses a start that is the final layout itself ("frozen.start is the final layout itself"). The configuration was then changed to freeze nothing, and was not run again.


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
