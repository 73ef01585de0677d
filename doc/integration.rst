Integration
===========

The block ``trestle`` goes into the chip as one hard macro. Four copies of the partition ``band`` stand in a row along its south edge, each under its own ADC bus. The code memory and the dump buffer stand along the north edge, and the north-east corner is kept free for the sample-clock PLL. Revision B differs from revision A only inside the partition, by a metal-only ECO, so both revisions share the outline, the pins, the grid and the constraints. Figures that a new layout can change are collected under Run figures and Known limits, each with the run that made it.

Outline and pins
----------------

The die is sized around the partition. Its width is four partitions, three gaps of 10 um and two edge margins of 5 um, and its height is derived in the Physical flow note (Top floorplan). The keep-out is a square of a fifth of the die width at the north-east corner. It carries a placement blockage and an obstruction on every routing and cut layer from M1 to Pad, and the rows stop at its west edge, so it holds no cell, wire, via or pin of the block. The M9 straps below it stop short of its south edge. Signals are routed on M2 to M7 and the supply grid fills M8 and M9, so no chip wire crosses the block, and the keep-out is left to the PLL.

Every signal pin is on M5, on the north or the south edge. The east and west edges carry no pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Place
   * - ``adcN_i``, ``adcN_q``
     - south
     - within 10 um of the centre of ``u_bandN``, under that partition's ADC pins
   * - ``ring_in_valid``, ``ring_in_data``
     - north
     - 10 to 35 um from the west corner
   * - ``clk_nav``, ``clk_ring``, ``rst_*``, ``scan_en``, ``scan_in``
     - north
     - from 38 um to 3 um short of the AXI4-Stream group
   * - ``axis_*``
     - north
     - a 67 um span that ends 3 um west of the dump buffer
   * - ``scan_out``
     - north
     - 130 to 72 um west of the keep-out
   * - ``ring_out_valid``, ``ring_out_data``
     - north
     - 70 to 10 um west of the keep-out
   * - ``clk_core``
     - north
     - 8 to 2 um west of the keep-out, beside the PLL site
   * - ``VDD``, ``VSS``
     - area
     - M9 strap bundles (see Power)

Pins are drawn 0.024 by 0.084 um and stand at least two tracks apart. The placed spans are under Run figures.

Partition pins
~~~~~~~~~~~~~~

The partition's ADC pins are on M5 at the centre of its south edge. Its top link (code window, dumps, clocks, resets, ``band_id`` and scan) is on M5 along its north edge, and the ring runs through it on M4 at mid-height, in on the west edge and out on the east edge. Its supply pins are its M6 straps, which the top joins from the M7 straps that cross them. The partition's LEF obstructs M1 to M6, so the top routes over a partition only on M7.

The code window link carries 15 chips in this release:

- ``code_req_valid`` and ``code_req_addr[17:0]`` from the partition, one cycle a request
- ``code_rsp_valid`` and ``code_rsp_chips[14:0]`` back to it, bit i holding the chip at ``code_req_addr + i``

The round trip is 4 to 7 ``clk_core`` cycles, the longest when all four partitions ask in one cycle (TRESTLE-BB specification, Sizes).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk_core``
     - 900 MHz
     - sample-clock PLL in the keep-out
   * - ``clk_nav``
     - 500 MHz
     - clock of the AXI4-Stream sink
   * - ``clk_ring``
     - 50 MHz
     - clock of the ring master

- The three clocks are asynchronous to each other and need no phase relation. Every crossing inside the block is synchronized (Ring node, Crossing into clk_core, and TRESTLE-BB specification, Dump buffer and output). There are no divided clocks.
- The block was signed off with 30 ps of setup and 8 ps of hold uncertainty on every clock, which must cover the jitter of its source, and with a 50% duty cycle. Scan outputs are launched on the falling edge, so an uneven duty cycle comes out of their budget.
- Each clock reaches the top's registers after the insertion delay given under Run figures. The port budgets count from that arrival, so the chip does not balance against the block's tree.
- In shift mode every clock pin runs at 100 MHz, ``clk_core`` included, so the chip provides a shift clock on ``clk_core`` beside the PLL output.

Resets
------

``rst_core_n``, ``rst_nav_n`` and ``rst_ring_n`` are active low and asynchronous at the pins. The top enters each reset at once and releases it through a two-flop synchronizer in its own domain, so the clock of that domain must run through the release. The top drives the partitions' resets from registers, so all four partitions leave reset in the same cycle.

At power-up we assert all three together with every clock running, and release ``rst_core_n``, then ``rst_nav_n``, then ``rst_ring_n``, which is how the top bench starts every case. ``rst_ring_n`` must stay low for at least 10 ``clk_ring`` cycles with ``ring_in_valid`` low, because the ring's data path has no reset and is flushed by idle words. The design needs no other order, and each reset can be asserted alone (Interface, Meeting requests).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - The clk_core logic returns to idle and every channel enable clears. SRAM contents are kept. The dump buffer's records and every queued ring access are discarded, even accesses already answered done, and core fields answer in reset until the ring side has seen the release. The record FIFO keeps its whole records and the AXI side finishes them. ADC sample 0 is the pair at the ``adcN`` ports on the fourth ``clk_core`` edge after the release.
   * - ``rst_nav_n``
     - The record FIFO and the AXI side clear. ``axis_tvalid`` is low in reset and until a whole record is queued. The dump buffer keeps filling and drops records once full, counted in ``DROPPED``.
   * - ``rst_ring_n``
     - The transfer in flight, the posted queue, the holding registers and the read buffer are lost, and the datapath runs on its last settings. Every field answers in reset for the first ring cycles after the release.

Port budgets
------------

A budget is the external delay counted from the mean arrival of the port's clock at the top's registers, at each corner. An input may change from 0 to the maximum after that arrival. An output changes no earlier than that arrival and settles by the period less the maximum, so the chip's path from it, set-up included, may take up to the maximum. Every minimum is 0. Every input, the clocks included, is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF. Maxima in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional
     - Shift (10000 ps)
   * - ``adcN_i``, ``adcN_q``
     - ``clk_core``
     - 500 of 1111
     - 4500
   * - ``axis_tready`` in, ``axis_tdata``, ``axis_tvalid``, ``axis_tlast`` out
     - ``clk_nav``
     - 900 of 2000
     - 4500
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``clk_ring``
     - 10000 of 20000
     - 5000
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 500
     - 3000
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_ring``
     - 10000
     - 3000
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_nav``
     - 900
     - 3000

- In the functional mode ``scan_out`` counts from the falling edge, since it leaves through a lockup latch, and it stays low because ``scan_en`` is 0. In shift it counts from the rising edge.
- ``scan_en`` is a constant in each mode, 0 in the functional mode and 1 in shift.
- The resets carry no budget. Inside, each pin reaches its synchronizers within 1111 ps, with no hold check.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS`` at 0.7 V at TT, with no power switch. Its supply pins are the M9 straps. The grid, each figure for one net:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - 0.018 um rails on every row
   * - M5, M6
     - 0.12 um every 4.32 um, 0.288 um every 8.64 um
   * - M7
     - 0.544 um every 16.8 um, joined to the partitions' M6 straps
   * - M8
     - 1.6 um every 10 um, carried over the code memories
   * - M9
     - bundles of three 1.6 um straps 5.28 um apart, one bundle every 50 um

The bumps stand on a 50 um pitch along each M9 bundle. Each bump site is a 13 um landing pad over the three straps of its bundle. The bundles of the two nets alternate 25 um apart and their sites are offset by 25 um along the bundles, so the bumps form a staggered array. Bundles under the keep-out carry sites only below it. The site positions are under Run figures.

Sign-off's static drop feeds each net at points one strap width apart along every strap under each pad, held at the supply. The package, the bumps and the pads' own metal therefore come on top of the figures. The drop limit of the block is 3% of the supply, split into 2.5% for the top's grid and 0.5% inside a partition, because the two analyses add. Both are static, at TT, with the power of the bench's workload.

Scan
----

Every flip-flop of both levels is a mux-D scan flop on a chain, except the stages of the synchronizers. The reset synchronizers at the top are not scan flops at all. The test enable of every clock gate is tied to ``scan_en``, so registers behind a gate shift with the rest.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Path
   * - 0 to 7
     - ``clk_core``
     - top segment, lockup latch, then the chain of the same number in ``u_band0`` to ``u_band3``
   * - 8
     - ``clk_ring``
     - top segment, lockup latch, then chain 8 in ``u_band0`` to ``u_band3``
   * - 9
     - ``clk_nav``
     - top segment, lockup latch

- In shift, ``scan_en`` is high, every clock pin runs at 100 MHz and the resets are held high.
- Every segment ends in a ``DLLx1`` lockup latch, open while its clock is low, followed by an ``AND2x2`` with ``scan_en``. ``scan_out`` therefore changes on the falling edge of the shift clock in shift, and is low outside it.
- The kit's scan flops have only a ``QN`` output, so a chain inverts once a register and a chain of odd length returns the complement of its input.
- The chain order follows the placement (Scan, Order). Chain lengths are under Run figures.

Register ring
-------------

The ring carries 16-bit words on ``clk_ring``. It enters at the west end of the north edge, passes the top's node (node 0) and ``u_band0`` to ``u_band3`` (nodes 1 to 4), and leaves just west of the keep-out, 10 ring cycles after it entered. The chip's ring master sends frames of three words (header, address, data) with at least one idle cycle between frames, and reads every answer from ``ring_out``. A node posts up to eight accesses and answers busy when it cannot take one, so firmware repeats busy and in-reset answers. A transfer to a core register takes about 6 ring cycles at 50 MHz. The frame format and the register map are in the Interface note (Register ring), and the handshake and its reset behaviour in the Ring node note (Resets).

Views
-----

``make handoff`` writes the views of revision A to ``build/handoff/A`` and of revision B to ``build/handoff/B``, each with a ``trestle`` and a ``band`` folder.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the layout, with the partitions' layout in the top's
   * - LEF
     - abstract of the outline, pins and obstructions
   * - Liberty
     - timing views at SS, TT and FF
   * - Netlist
     - the final netlist, with and without physical-only cells
   * - SPEF
     - parasitics at sign-off's corners SS, TT and FF
   * - SDC
     - functional and shift modes

The LEF obstructs every layer up to M7 over the die less the keep-out, which stays open for the PLL (the top's own abstract for its flow blocks the whole die). The Liberty views keep the scan arcs with no condition on ``scan_en``, so the chip's functional mode holds ``scan_en`` at 0 by case analysis, as the block's own constraints do. The SDC files are written out resolved on the routed layout, so that each port budget refers to the register clock pin nearest the mean arrival at each corner. The kit has one set of extraction rules, so the three SPEF files carry the same parasitics.

The Liberty views are written by ``write_timing_model``, which leaves out the block's derates of 0.95 and 1.05 on every cell and net (0.90 and 1.10 on the SRAMs), and each output has one clock-to-output table, the late one, indexed by load only. A chip analysis that reads the views must add at the block's pins what the derates and the early paths add inside the block. ``make -f checks/checks.mk handoff-margin`` measures it on the top's hand-off views of revision A, with the block's own analysis with and without its derates. The largest input differences are on the ring inputs for setup (``ring_in_valid``) and on the chain inputs for hold (``scan_in[7]``), and the earliest output is ``axis_tvalid``. On the hand-off of the third rebuild the figures were 56.2 ps, 45.1 ps and 0.787 at SS, and on that of ``trestle_route_8`` 62.6 ps, 57.8 ps and 0.788. The margin to add is rounded up with some room, and the measurement should be repeated on the hand-off that the chip takes:

.. list-table:: Margin at the block's pins, measured on the hand-off of ``trestle_route_14``, the layout of release 1.2 (functional mode)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - To add in the chip's analysis
   * - Largest input setup difference
     - 60.0 ps
     - 35.9 ps
     - 70 ps more setup uncertainty on the block's clock pins
   * - Largest input hold difference
     - 48.4 ps
     - 28.8 ps
     - 65 ps more hold uncertainty on the block's clock pins
   * - Smallest early arrival over the view's delay
     - 0.786
     - 0.818
     - an early cell derate of 0.78 on the block's arcs
   * - Largest late arrival over the view's delay
     - 1.025
     - 1.032
     - the chip's own late cell derate of 1.05 covers it

A clock pin's own uncertainty replaces the clock's in OpenSTA for both checks, so both must be set there. The block's own SDC does the same for its partitions' views (the back-end note, Partition views).

Revision B adds the functional patch log of the ECO, the equivalence result of the patched layout against the resynthesized revision B netlist, and the layer XOR reports of the partition's GDS against revision A. The top of revision B keeps the routed top of revision A and holds the revised partition (Late changes and spare cells, Top of revision B).

Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure
     - Run
   * - The SRAMs are placeholder macros. They have no layout (empty cells in the GDS), only typical timing views, derated 10% in place of 5%, and fixed power
     - 3.0, 4.0 and 6.0 mW an instance for the 64x256, 256x128 and 256x256 macros (estimate)
     - every run
   * - Partition larger than planned, at four lanes (planned size corrected)
     - 36,713 cells at synthesis against 26,000; the whole design places 172,859 against 118,000
     - ``band_route_5``, ``trestle_route_5``
   * - DRC by the sign-off command runs on a sample of windows
     - 341 of 1,701 at the top, 36 of 180 in the partition
     - ``trestle_route_7``, ``band_route_8``
   * - LVS traces metal and vias to the cells' pins, since the kit has no LVS deck. The kit has no antenna rules
     - clean
     - ``trestle_route_7``, ``band_route_7``
   * - The top's clock branch to the partitions is held on M6 after global routing; the tree stage still estimates it with a wire value fitted to mixed M4 and M6 routes, so after routing the partitions are clocked before the top's registers at SS
     - clk_core: partitions 39.8 ps before the top's registers at SS and 1.8 ps after at FF; the four partition pins within 10.9 ps at FF
     - ``trestle_route_10``
   * - In shift mode OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so the flow's own shift reports (``reports/final_shift.txt``) time only the top's ungated registers and take their port budgets' reference from them. The project's flat check and boundary table free the gates' enable and hold the scan flops in shift instead; the sign-off command times the gated registers itself
     - 322 of 6,054 clk_core register clock pins of the top take the rising edge in the flow's shift analysis
     - ``trestle_route_9``
   * - A cleared enable whose write reaches the core in the last two clocks before the channel's slot lets that slot still run, since the slot's load is decided two clocks ahead, where the interface says the channel stops from its next slot. No write is lost, since a later write waits for that slot's write-back
     - one more job, and its record, at most
     - reading of the RTL, not simulated
   * - A slot offset written while every channel is disabled but a just-disabled channel's job is still in flight (about 48 clocks) moves the slot phases under that job. The effect on its write-back was not traced in full
     - not measured
     - reading of the RTL, not simulated
   * - Supply analysis is static only, and current density is not judged
     - largest current in one VDD segment 1.64 mA
     - ``trestle_route_4``
   * - The shift simulation pushes a pattern through every chain of the final netlists, with zero wire delay. Capture and fault coverage are not covered
     - every chain passes in both revisions at both levels
     - ``make scan-shift-final`` on ``band_route_7``, ``trestle_route_7`` and revision B
   * - The top of revision B is judged with no frozen check, since its database is revision A's. A layer XOR of the two tops with the partitions in them stands in
     - differences on V1 and above only
     - ``make gds-xor-top`` on ``trestle_route_7``

Run figures
-----------

Release 1.2 hands off ``trestle_route_14`` around ``band_route_14`` (revision A) and the ECO on ``band_route_14`` with the same top (revision B), built by ``make signoff`` from a clean clone (the tenth rebuild, ``runs/rebuild_14.rst``, commit 5066e10). Its databases are those of the ninth rebuild (``runs/rebuild_13.rst``) by checksum. The figures below name their run. Those of ``trestle_route_8`` and earlier were not measured again on the release layout. The verdicts of the whole sign-off runs are in the README. Timing figures are measured on extracted parasitics. Outline, keep-out and bump sites are the same as in ``trestle_route_4``, since the partition's outline is fixed.

.. list-table::
   :header-rows: 1

   * - Outline and pins
     - Figure
     - Run
   * - Die
     - 625.59 by 268.38 um (167,896 um2)
     - ``trestle_route_7``
   * - Keep-out
     - 125.118 um square, x from 500.472, y from 143.262
     - ``trestle_route_7``
   * - Partition, and its origins at y 6.336
     - 145.854 by 117.18 um, x 6.336, 162.432, 318.528 and 474.624
     - ``band_route_7``, ``trestle_route_7``
   * - Bump sites
     - 56 a net, 1,344 feed points a net. ``VDD`` bundles centred at x = 35.36 + 50k, sites at y = 25 + 50j. ``VSS`` bundles at x = 10.36 + 50k, sites at y = 50 + 50j
     - ``trestle_route_7``
   * - Code window link
     - 15 chips, ``code_rsp_chips[14:0]``, on one bus to the four partitions
     - ``band_route_7``, ``trestle_route_7``

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at the top's registers
     - SS
     - FF
   * - ``clk_core``
     - 744.1 ps
     - 435.1 ps
   * - ``clk_nav``
     - 177.9 ps
     - 97.9 ps
   * - ``clk_ring``
     - 552.3 ps
     - 331.8 ps

These are the flow's final report of ``trestle_route_14`` in functional mode (extracted parasitics). In shift mode ``clk_core`` reads 740.3 and 444.0 ps and ``clk_nav`` 169.3 and 94.3 ps.

.. list-table::
   :header-rows: 1

   * - Result
     - Figure
     - Run
   * - Setup, hold, worst of SS, TT and FF in both modes
     - +27.2 ps, +15.2 ps (SS; +4.5 ps at FF)
     - ``trestle_route_14``
   * - Flat timing across the hierarchy
     - across the partitions' pins: functional setup +100.3 ps and hold +72.5 ps at SS, hold +42.3 ps at FF; shift hold +72.5 ps at SS and +42.3 ps at FF. Whole block: functional setup +20.1 ps, hold +15.2 ps at SS and +4.5 ps at FF; shift hold +15.2 ps at SS and +4.5 ps at FF. With revision B's partition the whole-block figures are the same, and hold across the pins is +73.6 ps at SS and +41.0 ps at FF
     - ``trestle_route_14`` with ``band_route_14`` and with revision B's partition
   * - Power in the workload at TT
     - 178.7 mW for the whole block, 26.1 mW for the partition in its own run. About 255 mA a net and 4.6 mA a bump site (derived)
     - ``trestle_route_14``, ``band_route_14``
   * - Static drop, top
     - VDD 1.95% (13.6 mV), VSS 1.55% (10.9 mV) against 2.5%
     - ``trestle_route_14``
   * - Static drop, partition
     - 0.31% (2.2 mV) against 0.5%. With the top's, at most 2.26% on VDD (sum of the two analyses, estimate)
     - ``band_route_14``
   * - Scan chain lengths at the top
     - chains 0 to 7, 752 flops at the top and 890 or 891 in each partition (4,312 or 4,316). Chain 8, 577 and 573 (2,869). Chain 9, 73
     - ``trestle_route_7``, ``band_route_7``
