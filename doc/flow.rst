Physical flow
=============

Both levels are built by our own Yosys and OpenROAD scripts in ``flow/``. Each stage is one tool session that reads the database of the stage before it and writes its own, so that any stage can be rerun or inspected alone. ``flow/Makefile`` drives them, one chain for ``band`` and one for ``trestle``, and the ASAP7 platform files are read in place from ``$FLOW_HOME/platforms/asap7``. The RTL file lists come from ``designs/band.json`` and ``designs/trestle.json``, so the flow reads the same sources as sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Output
     - Script
     - Work
   * - ``1_synth.v``
     - ``synth.tcl``
     - Yosys mapping to the SS LVT cells, memories and partitions as boxes
   * - ``2_1_floorplan.odb``
     - ``floorplan.tcl``
     - scan flop swap, outline, tracks, routing layers, keep-out, tie cells
   * - ``2_2_macros.odb``
     - ``macro_place.tcl``
     - memories and partitions placed by query
   * - ``2_3_pins.odb``
     - ``pin_place.tcl``
     - port sides from the data flow
   * - ``2_4_taps.odb``
     - ``tapcell.tcl``
     - rows cut around macros, taps and end caps
   * - ``2_5_pdn.odb``
     - ``pdn.tcl``
     - power grid, bump sites at the top
   * - ``3_1_global_place.odb``
     - ``global_place.tcl``
     - timing- and routability-driven global placement
   * - ``3_1_scan.odb``
     - ``scan_stitch.tcl``
     - scan chains stitched in placement order (see the scan note)
   * - ``3_2_resize.odb``
     - ``resize.tcl``
     - port buffers, electrical repair
   * - ``3_place.odb``
     - ``detail_place.tcl``
     - legalization, setup repair, legalization again
   * - ``reports/``
     - ``report.tcl``
     - slack, cells, utilization, Vt mix, global-route overflow

``make -C flow band-place`` builds the partition through detailed placement, and ``band-report``, ``band-check`` and ``band-early`` add the report, the floorplan check and the early sign-off run. The same targets exist for ``trestle``, whose floorplan waits for the partition's abstract (``band-abstract``). A stage reruns when the content of its input changes, not its date: each database has an MD5 stamp that is rewritten only when the database differs. OpenROAD reads a stage script as it runs it, and an edit during a run broke one stage with a command cut in half, so scripts are not edited during a build. Every OpenROAD session runs four threads.

Settings live in ``flow/settings/band.tcl`` and ``flow/settings/trestle.tcl``, grouped by stage, and the kit's files and cell lists in ``flow/scripts/platform.tcl``.

Synthesis
---------

Yosys reads the RTL with ``read_slang`` and maps it to the LVT cells of the SS corner. Each unit above about 3,000 gates keeps its hierarchy while it is mapped, so that registers replicated per unit (the reset pipelines in particular) are not merged across units. The netlist that is written is flat. Adders are not mapped to the kit's full-adder cells, which are slow at SS. Their carries are built as Kogge-Stone prefix trees, and ABC then maps all logic for delay at the clock period. On the partition's synthesized netlist this took the worst path from -121 ps to +148 ps for 1.4% more area. Every flop gets a scan twin later, so ``DFFHQx4`` and ``DFFLQx4``, which have none, are not used. The fractional-drive cells are left out as well, as in the kit's own flow, since they crowd the lower metals. Registers take the names of their outputs, which keeps them recognizable for equivalence.

Yosys merges registers whose inputs are equal, and ``wreduce`` merges the equal bits of a replicated register. For registers without a reset this changes the design until their first clock edge, and sign-off's RTL comparison, which starts both designs from matching but free states, cannot pair them. At the top it also undid copies that the RTL keeps on purpose, so that one reset register drove all four partitions and the top. With ``keep_register_copies`` set (the top only), the script runs the steps of Yosys's ``synth`` itself, with ``-keepdc`` on every ``opt`` pass and with the registers left out of ``wreduce``. The top then keeps 27 more registers for the same area, and its RTL comparison passes, where 553 registers of ``trestle_route_2`` had been unmatched.

Memories and the partition at the top are boxes with their Liberty or RTL ports. The partition's local parameter ``LANES`` is removed from its instances, since the partition is placed as one parameter-free macro.

Scan swap
---------

OpenROAD's scan replacement fails on this kit, so the floorplan stage swaps each ``DFFHQNx*`` for the ``SDFHx*`` of the same drive by odb. The scan enable goes to ``scan_en``, and the scan input to the flop's own output until the chains are stitched. That loads each output as a chain will, so that placement and repair see the scan flops' real timing. The eight flops of the top's four reset synchronizers have no scan twin and are listed in ``scan_exempt``. The flow sessions leave ``scan_en`` free, so that repair sees both the functional and the shift paths and builds the enable's buffer tree.

Partition floorplan
-------------------

The outline is set from the measured area, not from a guess. After synthesis buffers are removed and the flops swapped, the cells and the two 64x256 memories take the area in the table, and the core is sized for 52% utilization at an aspect ratio of 1.25 to 1. The core is rounded up to whole sites and rows and sits 1.08 um inside the die.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after the swap
     - 5,472 um2
   * - Two fakeram7_64x256
     - 3,112 um2
   * - Core at 52%, 1.25 to 1
     - 143.694 x 115.020 um
   * - Die
     - 145.854 x 117.180 um

The two state memories sit flush in the north-west and north-east corners of the core. Their pins are all on one edge, so the west memory is mirrored (MY) and both pin edges face the sequencer between them. The top link pins (code window, dumps, clocks, resets, ``band_id`` and scan) are on the north edge between the two memories, over the sequencer. The ADC pins are at the centre of the south edge beside the mixer, and the ring enters on the west edge and leaves on the east edge at mid-height, so that the ring passes straight through the row of partitions at the top. Each memory's origin is moved down onto the M4 track grid, so that every pin bar lies on a track. Rows stop 10.8 um short of each memory, which leaves its pin edge free for access and for the hold buffers of its inputs. Signal routing is M2 to M6.

The grid has M1 and M2 rails, and M5 and M6 straps at a 4.32 um pitch. The M6 straps are the partition's supply pins, which the top reaches from above. The memories' M4 supply bars are joined to M5 straps laid over them.

The M5 pitch sets both the drop and the number of via stacks from M2 to M5 that the router must pass. OpenROAD's drop analysis after the tree, at SS with an activity of 0.2 and feeds on every M6 strap, gave these worst drops of VDD. The worst cells sit at the west ends of the rows beside the memory halo, where a rail reaches its first strap from one side only.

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

We chose 4.32 um, which keeps a quarter of the 0.5% allowed in reserve for the difference between this estimate and sign-off's workload, and halves the via stacks of the 2.16 um grid. On the routed layouts, sign-off's drop matched the estimate: 0.89% on VDD and 1.01% on VSS at 10.8 um (``band_route_1``), and 0.32% at 4.32 um (``band_route_2``).

Top floorplan
-------------

The top is sized around the partition's abstract. The four partitions stand west to east along the south edge, all R0, 10 um apart (the limit is 12 um) and 5 um in from the core edge, so each partition's ADC pins lie directly above its ADC bus. The keep-out for the sample-clock PLL is a square of a fifth of the die width at the north-east corner, over ``u_band3``. The core height is the partition height plus the larger of two needs: a 20 um channel under the keep-out for ``u_band3``'s top link, or the code memory with 30 um for the arbiter below it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core width
     - 4 partitions + 3 gaps of 10 um + 2 x 5 um
   * - Core height
     - 5 um + partition + 20 um + keep-out
   * - Keep-out
     - a fifth of the die width, square, north-east

The keep-out has a placement blockage, an obstruction on every routing and cut layer, and rows cut back to its west edge, so no cell, tap, wire or via can enter it. The eight code memory banks stand along the north edge, centred over the boundary between ``u_band1`` and ``u_band2`` where the requests of all four partitions meet. They are placed in pairs whose pin edges face an 8.64 um channel, and the space below them is left to the arbiter and funnel shift, which the placer pulls there by their connections. The two dump buffer banks form one more facing pair to the west, under the AXI4-Stream pins. The ADC buses are on the south edge under their partitions. The ring, clocks, resets and scan are on the north edge. The ring and the scan chains enter at the west end, where ``u_band0`` takes them, and leave west of the keep-out, near ``u_band3``. ``clk_core`` enters beside the keep-out, where the PLL will sit. Signal routing is M2 to M7.

The top grid has the same rails and M5 and M6 straps at twice the partition's pitch, since the top's cells are sparse, adds M7 straps every 16.8 um for each net, a dense M8 mesh of 1.6 um straps every 10 um for each net, and on M9 a bundle of three 1.6 um straps (5.28 um apart) for each net every 50 um. M8 and M9 stay at 1.6 um, under the kit's widest (2 um); the kit's sheet resistance of 0.4 ohm a square on M7 to M9 makes those layers the grid's bottleneck, so more copper comes as more straps. With five straps a bundle, 1.0 or 1.04 um apart, the grid generator dropped every other one, so a bundle has three. Every M9 strap is a supply pin. The bump sites are a regular array, one of each net every 50 um along each bundle; each is a 13 um landing pad over the bundle, written to ``reports/bump_sites.toml`` as feed points one strap width apart along every strap under it (1,344 a net), which sign-off takes as its sources. In ``trestle_route_3`` (M7 every 25 um, M8 every 50 um, one M9 strap and one feed point a bump) the drop read 7.04% on VDD over the code memories; in ``trestle_route_4`` it read 2.15%. The partitions' M6 pins are joined to the M7 straps that cross them, and those to the mesh, by stacked vias. V6 arrays take cut pitches of 0.34 um across the M7 strap and 0.08 um along it, and V8 arrays 0.114 um, since the default arrays break the kit's spacing (a V6 pitch of 0.078 um both ways still leaves cuts closer than the deck's array rule). The kit gives M8 and M9 no resistance, which stops OpenROAD's drop analysis, so the flow gives both the resistance of 0.01 that sign-off uses. The static drop limit of 3% is split between 2.5% for the top grid and 0.5% inside a partition, since the drops of the two levels add.

Partition abstract
------------------

The top reads ``band`` as a macro. ``abstract.tcl`` writes ``build/band/band.lef`` and one Liberty view per corner (``band_slow.lib``, ``band_typical.lib``, ``band_fast.lib``), each in a session of its own, because with several corners loaded every view takes the slow clock-to-output. The SDC for the views has no driving cell on the clock, which the model would otherwise count into every arc. The views keep the scan arcs, so that the top times each chain's hop from one partition to the next and every partition scan pin is constrained there. Their arcs carry no condition on ``scan_en``, so the top's functional mode sees the scan paths too, which is why both levels count the chain outputs' budget from the falling edge. ``ABSTRACT_SOURCE`` names the partition stage that the views come from (``3_place`` for now). A database from before the clock tree gets a trial tree in the view session only, so that the views carry an insertion delay and a clock pin load like those of the finished block. Before routing, every signal layer of the partition carries an obstruction over the whole block, so that the top cannot route through it.

The LEF writer escapes the brackets of bus bits, so that each bit would be a pin of its own name, and the brackets are restored in the LEF. The Liberty writer of this OpenROAD writes bus groups of its own with the bits inside. An older repair, ``liberty_buses.py``, gathered the bits into bus groups a second time and left the writer's groups empty behind them. The empty groups took the place of the full ones, so that no bus bit of the partition had a timing arc at the top, and every path through the ADC, code, dump, ring and scan buses went untimed there, in the flow and at sign-off's early run. The script now leaves a view that already has bus groups as it was written. With the arcs back, the top's global route read 102 ps of hold miss on the dump data, which the top's hold repair then closed.

Constraints
-----------

The constraints are written per mode, in ps and fF: ``band_func.sdc``, ``band_shift.sdc``, ``trestle_func.sdc`` and ``trestle_shift.sdc``. Each sets the clocks, the mode's case analysis on ``scan_en``, loads and drivers, derates, then the port budgets by interface from the mean clock arrival (``at_mean_arrival``), and last the exceptions.

.. list-table::
   :header-rows: 1

   * - Item
     - Functional mode
     - Shift mode
   * - ``clk_core``, ``clk_nav``, ``clk_ring``
     - 1111, 2000, 20000 ps
     - 10000 ps each
   * - Uncertainty
     - 30 ps setup, 8 ps hold
     - 30 ps setup, 8 ps hold
   * - Derates
     - 5% early and late on cells and nets, 10% on the fakeram cells
     - as functional
   * - Drivers and loads
     - BUFx2_ASAP7_75t_R, 10 fF
     - as functional
   * - Partition top link
     - 722 ps in and out
     - 6500 ps
   * - Partition ADC, ring
     - 550 ps, 10000 ps
     - 4950 ps, 5000 ps
   * - Partition scan ports
     - 722 ps (10000 ps on clk_ring), outputs from the falling edge
     - in 6500 ps, out 3500 ps
   * - Top ADC, AXI4-Stream, ring
     - 500, 900, 10000 ps
     - 4500, 4500, 5000 ps
   * - Top scan ports
     - as the interface on the chain's clock, outputs from the falling edge
     - 3000 ps

Minimum delays are 0 everywhere. The partition's top link gets 35% of the period on each side (0.65 x 1111 ps = 722 ps of outside delay), and the top wire the rest. In shift mode every functional port keeps its share of the period. The scan inputs of a partition follow the top-link rule at the shift period, since chains pass straight from one partition to the next. Each chain leaves through a lockup latch that opens on the falling edge, so an outside delay of 3500 ps on ``scan_out`` leaves it 1500 ps after that edge. Outside shift a chain output is held low behind ``scan_en``, but the partition's timing views and the flow sessions see its path, so its functional budget is counted from the falling edge as well.

The exceptions are the bounded crossings and the asynchronous resets. Each crossing between ``clk_ring`` and ``clk_core`` (the ring node) and between ``clk_core`` and ``clk_nav`` (the record FIFO) has a ``set_max_delay -ignore_clock_latency`` and a ``set_false_path -hold``, with its reason beside it.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bound
     - Reason
   * - ``clk_ring`` to ``clk_core``
     - 1111 ps
     - request into a synchronizer, held entry read after it
   * - ``clk_core`` to ``clk_ring``
     - 20000 ps
     - answers held until the ring side has seen the acknowledge
   * - ``clk_core`` to ``clk_nav`` and back
     - 1111 ps
     - Gray pointer bits may skew by less than one write period
   * - reset pins to the synchronizers
     - 1111 ps
     - asynchronous assertion, release through two stages

There are no clock groups and no other false paths.

Checks
------

The flow stops on the faults that would spoil every later stage. A name in the constraints that matches nothing stops the stage that reads them, an unconnected supply pin stops detailed placement (``check_power_grid``), and an unconstrained or unclocked endpoint in functional mode stops the report (``check_setup``). In shift mode OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the registers behind the gates read as unclocked there. That mode's findings are written to the report only, and sign-off's own check covers them.

``check_floorplan.py`` holds a placed database and the flow's settings to the floorplan and scan targets. It checks the utilization at the floorplan (52 ± 1%) and as placed, the aspect ratio, the memories' corners and pin edges, the pin sides and spans, the routing layers against the plan and the limits, the supply pin layer, every flop being a scan flop or listed, every scan output driven by a chain with no scan flop left unstitched, and at the top the keep-out (obstructions on every layer, no cell, wire, via or pin inside), the partition row and channels (at most 12 um) and the memory pairs. ``make -C flow check-floorplan-selftest`` turns the north-west memory and raises the top signal layer on a copy of the placed partition, and passes only if the check rejects that copy.

Results
-------

The partition was built through detailed placement from the RTL as it stood, with scan flops, stitched chains, clock gates, 5% derates and the uncertainty in place. Slack is at SS in functional mode, with ideal clocks and parasitics estimated from placement, so it is an estimate before the clock tree. The fakeram views are typical only.

.. list-table::
   :header-rows: 1

   * - Partition
     - Value
   * - Synthesized cells, area with memories
     - 36,729, 8,125 um2
   * - Placed cells (no taps), flops
     - 35,917, 7,611 scan flops
   * - Utilization at the floorplan, as placed
     - 52.0%, 53.3%
   * - Setup WNS, TNS (SS, functional)
     - +36.5 ps, 0
   * - Hold WNS (FF, ideal clocks)
     - -13.1 ps, at the state memories' write data
   * - Vt mix
     - LVT 99.6%, RVT 0.4% (the clock gates), SLVT 0%
   * - Global-route overflow
     - 0, 12.9% of the M2 to M6 capacity used

The worst setup paths run from the lane-0 load flag of the correlator to the carrier phase and table index registers of the lanes, through 24 to 28 cells. The hold misses are at the 64x256 memories' inputs, which need 58 ps with the derate of a typical-only view, and are left to the hold repair after the clock tree. The global route of the report showed no capacity taken from M5 and M6 by the power straps, so its overflow figure is likely optimistic there.

The top was placed around views of the partition written from its placed database (``ABSTRACT_SOURCE = 3_place``) with a trial clock tree, so its figures are estimates on that abstract as well.

.. list-table::
   :header-rows: 1

   * - Top
     - Value
   * - Die, keep-out
     - 625.590 x 268.380 um, 125.118 um square
   * - Synthesized cells, area with memories
     - 25,133, 20,146 um2
   * - Placed cells (no taps)
     - 26,146, with 6,555 scan flops and the 8 reset synchronizer flops
   * - Setup WNS, TNS (SS, functional)
     - +5.3 ps, 0
   * - Hold WNS (FF, ideal clocks)
     - -27.1 ps, at registers fed from the partitions' outputs
   * - Vt mix
     - LVT 99.6%, RVT 0.3%, SLVT 0.1%
   * - Global-route overflow
     - 0, 5.1% of the M2 to M7 capacity used

The top's worst setup paths end at the ring node's core read data register and at the delay correction's output register. The hold misses come from the partitions' views, whose clock-to-output includes their trial tree while the top's own clock is still ideal.

.. list-table::
   :header-rows: 1

   * - Stage (partition, top)
     - Runtime
   * - Synthesis
     - 44 s, 36 s
   * - Floorplan with the scan swap
     - 27 s, 22 s
   * - Macros, pins, taps, grid
     - 5 s, 11 s
   * - Global placement
     - 309 s, 358 s
   * - Scan stitching
     - 9 s, 9 s
   * - Port buffers and electrical repair
     - 40 s, 52 s
   * - Detailed placement and setup repair
     - 91 s, 337 s
   * - Partition views, each
     - about 45 s
   * - Report, each mode
     - about 75 s

``signoff run --early`` on both placed databases passed every check that it runs (lock, placement, exceptions, constrained, sdc). The flow described here stops at detailed placement. The clock tree, hold repair, routing, extraction and drop analysis are later stages and were not run for these figures.
