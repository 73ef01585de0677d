Back end
========

The back end takes each level from its placed database (``3_place.odb``) to a routed, filled layout and its GDS, and writes the partition's abstract views for the top. Every stage is one OpenROAD session that reads the previous stage's database and writes its own, with its log in ``build/LEVEL/logs`` and its reports in ``build/LEVEL/reports``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
   * - Clock tree
     - ``cts.tcl``
     - ``4_cts.odb``
   * - Global route and repair
     - ``global_route.tcl``
     - ``5_1_global_route.odb``
   * - Detailed route
     - ``detail_route.tcl``
     - ``5_2_detail_route.odb``
   * - Hold and slew by threshold swap
     - ``route_eco.tcl``
     - ``5_3_route_eco.odb``
   * - Fill and layout
     - ``finish.tcl``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
   * - Partition views
     - ``abstract.tcl``
     - ``band.lef``, ``band_slow.lib``, ``band_typical.lib``, ``band_fast.lib``
   * - Final report
     - ``final_report.tcl``
     - ``reports/final_func.txt``, ``reports/final_shift.txt``

The targets are ``LEVEL-cts``, ``LEVEL-route`` and ``LEVEL-final`` in ``flow/backend.mk``.

Clock tree
----------

We build one tree per clock with LVT buffers only (``BUFx4``, ``BUFx8`` and ``BUFx12``, with a ``BUFx12`` root). The root net gets the kit's double-spacing rule. While the partition's tree is built, clock wires are estimated with M5's resistance and capacitance. The platform's default clock estimate assumes about 51 ohm/um, where M5 has 19, and the tree is routed on M4 and above. With the default the builder spends buffers and insertion delay on a resistance that the routes will not have. The top's tree runs long over nearly empty upper layers, and there even M5 was too slow: in the routed top of ``trestle_route_7`` the registers of clk_core came 93 ps earlier at SS and 51 ps earlier at FF than the tree stage had estimated. The top's tree is therefore estimated at 20 ohm/um and 0.12 fF/um (``clock_wire_rc``), which read that routed tree at 656.5 ps at SS and 386.4 ps at FF against 635.9 and 377.5 ps extracted. ``make -C flow clock-calibration`` writes these figures for each candidate from a routed top.

The SRAM clock pins are taken off the clock net before the tree is built, and so are the partitions' clock pins at the top. Left on, the builder puts them on a macro tree of its own. It clocked the memories well ahead of their flops, and at the top it delayed every register of the top to about 1 ns at SS to meet the partitions. Once the register tree exists, each SRAM gets a buffer of its own next to its clock pin. That buffer is fed from the net that feeds the driver of the nearest ungated register, so the SRAM sees as many stages as that register.

The clock gates (``ICG`` cells behind the wrapper) stay on the tree. The builder treats them as sinks with an insertion delay of their own and delays the ungated registers to match, which costs about 110 ps of insertion delay at SS in the partition. An enable path into a clock gate is captured at the gate's early clock, so it has less of the period than a register-to-register path.

At the top, each clock reaches the partition pins through a buffered tree of its own (``top_cts.tcl``): a trunk from the clock port down to the middle of the partition row, a branch to the middle of each half, and one to each pin, with a ``BUFx12`` at every node and about every 80 um between. The four paths have the same length, so the partitions meet each other within about 1 ps, which the chains and the ring need from one partition to the next. Fed from the port net as a whole, the pins had seen up to 530 ps at SS after the long-wire repair, and the four partitions spread over 45 ps. A partition's registers are clocked at its pin's arrival plus the insertion delay of its Liberty view (``max_clock_tree_path``), which is compared with the mean arrival of the top's own registers at SS and at FF. The earlier side gets a chain of ``BUFx4`` stages. A stage adds about 24.6 ps at SS and 14.2 ps at FF, while the partitions' extra delay scales less between the corners (250.9 ps at SS against 182.6 ps at FF on clk_core in a trial on the placed top of ``trestle_route_7``), because a larger share of it is wire. No count of stages can balance both corners, so the stage takes the count that leaves the smaller of the two corners' offsets, from stage delays measured on a first chain. In that trial, 11 stages left the partitions 19.6 ps early at SS and 26.4 ps late at FF, where a chain sized for SS alone had left them 13 ps late at FF on the estimate and, with the estimate's errors, 101 ps late at FF after routing. Each top memory is fed by a short run of ``BUFx12`` stages from the tree net whose arrival, plus the run's own delay, comes nearest to the registers' mean. A run that misses by more than 15 ps is built again. Hung beside the nearest leaf, as in the partition, a top memory was clocked up to 400 ps late, because the few leaves near the memories were shared by four of them. The insertion delay at the top is about 870 ps at SS, 440 ps to the partition pins over about 520 um and the view's own insertion delay. The result is written to ``reports/4_cts.txt``.

The branch to the partitions and the balance chains are the top's own nets, and two faults of ``trestle_route_1`` came from them. First, each net had the name of the buffer that drives it. The SPEF then names a net's inner nodes like pins of that cell (``clkbuf_partition_clk_core_1:28``), which the reader drops with STA-1652, so the extracted timing saw those nets without their wires. The branch read about 90 ps faster than its wires are. The tree stage had also balanced on a placement estimate of the branch that was too slow, and together the two faults clocked the partitions about 190 ps before the top's registers, so every path from a partition into the top missed hold. The nets are now named ``clknet_*`` after their ``clkbuf_*`` drivers, and the route ECO stage stops when the SPEF names a node that the netlist lacks. Second, the estimates of these long nets miss extraction either way. Routed alone on the tree stage's database and extracted, the branch reached the partition pins at 293 to 307 ps on clk_core and 342 to 387 ps on clk_ring at SS, against 347 and 411 ps by the placement estimate and 365 and 434 ps by the global route's. After every estimate of the tree and global-route stages, those nets therefore get their own pi model and Elmore delays (``top_wires.tcl``, ``lone_wire_rc``). Routed alone, the branch fitted 20 ohm/um and 0.12 fF/um within 14 ps (``make -C flow wire-calibration``). In the routed top of ``trestle_route_7``, however, it reached the partition pins at 397.1 ps at SS and 252.7 ps at FF on average, against 341.5 and 204.4 ps with those values, so the stage now takes 30 ohm/um and 0.15 fF/um, which read 397.3 and 249.2 ps there (``make -C flow clock-calibration``). The spread between the partitions on clk_ring (44 ps) comes from detours in the routes, which no estimate shows. The global-route and route ECO stages write the balance as they see it to their reports.

The global router chooses each branch net's layer by itself, and one wire value for every branch net hides that choice. In ``trestle_route_9`` it laid the east half of the clk_core branch on M4 and most of the west half on M6, so that ``u_band2`` and ``u_band3`` were clocked 28 ps after ``u_band0`` and ``u_band1`` at FF and 30 ps at SS, where the tree stage and the global route's estimate had them within 2 ps. The ADC inputs of the two late partitions then missed hold at FF by 11.8 ps in sign-off, and the route ECO had no cell on those paths left to swap, since a swap moves SS about three times as far as FF. After global routing the stage now moves every guide of a branch net that runs on M4 for more than two GCells to M6, and gives each GCell where the run meets the rest of the net a guide on M4 and M5, so that the detailed router climbs to it (``top_branch_layers.tcl``). Only the branch's guides change. On a copy of ``trestle_route_9`` from its global route with this edit alone (``trestle_route_9c``), the detailed route ended clean, the four clk_core pins came within 10.9 ps of each other at FF (439.2 to 450.1 ps with the views' insertion delay, against 455.8 to 484.4 ps), and the partitions came 39.8 ps before the top's registers at SS and 1.8 ps after them at FF, against 14.5 ps before and 26.8 ps after. The flow's final report read hold +5.8 ps at SS and +6.0 ps at FF in the functional mode, against -9.8 ps at FF. The branch is now faster than the tree stage's wire value (30 ohm/um, fitted to the mixed layers of ``trestle_route_7``) assumes, which is what leaves the partitions early at SS. That value was left as it stands for the next clean build, so that the build repeats the trial; fitting it to a branch on M6 is open. On the routed top of ``trestle_route_11`` the clock calibration reads the partition pins 26.6 ps late at SS and 22.2 ps late at FF with this value, and 10.7 and 7.3 ps late with 25 ohm/um and 0.15 fF/um (``runs/rebuild_11.rst``). A change of the value moves the top's tree stage and takes hold margin at FF from the ADC inputs, so it needed a new clean build. After release 1.1 the stage takes 25 ohm/um. In the eighth rebuild (``trestle_route_12``, ``runs/rebuild_12.rst``) the tree stage needed 10 balance stages on clk_core, against 11, and put the partitions 15.8 ps before the top's registers at SS and 20.0 ps after them at FF. After routing they were 22.4 ps before at SS and 11.9 ps after at FF, and flat hold across the partitions' pins at FF was +30.0 ps, against +39.5 ps in release 1.1.

The builder can leave a register on a net that also drives tree buffers, one stage ahead of its neighbours and at the end of a long branch wire. In ``trestle_route_2`` the clock pin of ``u_dump_buffer.read_pointer[7]`` hung on such a net 90 um from its driver and saw 100 ps of slew at TT, against the limit of 60 ps. At the top every such register now gets a ``BUFx4`` of its own beside it, driven from the same net, before the partition trees are built. The builder's dummy loads (``clkload*``) drive nothing and do not count as tree buffers. The stage prints each register that it treats, two in ``trestle_route_3``.

Sign-off holds every register on a port path within 5% of the period (55.6 ps) of its clock's mean arrival, at every corner. The builder's long-wire repair can leave a whole leaf two stages deep: in ``trestle_route_8`` the first register of chain 4 (``u_dump_buffer.write_pointer[0]``) sat behind two ``max_length`` buffers below ``clkbuf_3_2_0_clk_core_regs`` and was clocked 97.6 ps after the mean at SS at the tree stage and 94.1 ps after routing. Once the memories are hung, the top's tree stage therefore finds the registers on port paths (from the input ports, with scan enable free, and into the output ports), and hangs each one that lies more than 30 ps from the mean at SS or FF on a run of its own, as the memories are, built again once when it misses the mean at SS by more than 15 ps. On the placed top of ``trestle_route_8`` it moved six of 559 port registers, the chain register to +12.9 ps at SS and +24.1 ps at FF. The reset synchronizers are among them, although their inputs are timed without clock latency and sign-off leaves them out. Clock gates are never moved.

After the tree, the constraints are read again with ``clock_tree_built`` set, so that every port budget refers to the mean clock arrival of the built tree. Setup is then repaired with LVT and SLVT, and hold with LVT buffers and delay cells and a margin of 10 ps. The platform bars the delay cells (``HB1xp67`` to ``HB4xp67``) with its ``*xp*`` pattern, and hold repair takes them back. They halved the partition's hold buffers after the tree, from 6,403 to 3,182, and cost 1 ps of setup. The margin covers the 4 to 6 ps that flat timing at the top costs inside a block, and part of the step from estimated to extracted parasitics. With the scan chains stitched, a margin of 20 ps put a hold buffer on every scan input of the partition, 12,391 buffers against 6,077 at 10 ps, so we kept the smaller margin. The 6,403 buffers of the run before the delay cells drove 2,165 scan inputs, 449 memory write-data inputs and 174 flop data inputs, besides 838 inverters and 151 buffers. A chain that links flops under different leaf buffers sees most of the tree's skew, which is why the scan inputs dominate.

Routing
-------

Signal routing uses M2 to M6 in the partition and M2 to M7 at the top, and clocks use M4 and above. The global router keeps spare capacity of 50% on M2, 30% on M3 and 20% above. M2 and M3 carry most of the demand and all the pin access, while M5 and M6 were almost empty after placement. Crowded lower layers make detailed routing slow.

After global routing, slew, capacitance and fanout are repaired, and then setup and hold again, all on global-route parasitics. The electrical repair keeps a slew margin of 20%, because extracted wires read up to 15% more slew than the global route's estimate (on ``band_route_2`` a net of about 100 loads read 300 ps here and 345 ps after routing, against 320 ps). When timing repair leaves a slew violation, a second electrical pass follows (at the top, a 195 um net to ``ring_out_data[11]`` at 380 ps); a level that timing repair leaves clean keeps its result. At the top, hold repair at global route allows for the step to extracted wires on the paths through the partitions' pins. In ``trestle_route_2`` the extracted top tree clocked the partitions up to 60 ps later, against the top's registers, at FF than this stage had estimated, so the 24 ADC inputs, which run from the ports straight into the partitions, missed hold by 11 ps at FF, and flat timing read paths into and out of a partition up to 10 ps worse than the views did. For this repair only, every path that a partition captures takes 60 ps of hold uncertainty (against 38 ps in the SDC since the views carry a margin, see Partition views, ``partition_hold_uncertainty``), and the partitions' own arcs take an early derate of 0.80 against the SDC's 0.84 (``partition_early_derate``; it was 0.90 against 0.95 up to ``trestle_route_7``). At 48 ps, ``trestle_route_3`` met hold in sign-off, but flat timing read a partition capture 11.5 ps worse (-6.7 ps at FF, ``band_core_rst_n[2]`` into ``u_band2/decimator_reset_n``); at 60 ps, ``trestle_route_4`` passes flat timing at both corners (func hold +3.8 ps at FF). The repair put in 302 hold buffers in ``trestle_route_3`` and 227 in ``trestle_route_4``. In ``trestle_route_6`` the ADC inputs still missed, by 0.6 ps at FF in sign-off and by 8.7 ps in flat timing: between this stage and extraction, the partitions' clock pins moved later and the top's registers earlier, by about 70 ps together at FF in ``trestle_route_7``. The 24 ADC ports therefore take 30 ps more in this repair, as a minimum input delay 30 ps lower against the SDC's own reference pin, set back after the repair (``partition_port_hold_margin``). In ``trestle_route_7`` the repair put in 252 hold buffers, the ADC inputs read +92.8 ps at FF at this stage, and none of them is among the misses of sign-off or flat timing. Flat timing still misses by 8.7 ps at FF on ``band_core_rst_n[2]`` into ``u_band2/decimator_reset_n``, a path that sign-off with the views passes, so the views can read a path across a partition's pins up to 14 ps better than flat timing. Most of the gap is the derates: ``write_timing_model`` writes the same view with and without them, so a hold constraint in the view leaves out 5% of the partition's own clock and data delays, about 13 ps on that path (``runs/rebuild_7.rst``). The SDC now gives the views that margin (see Partition views).

The kit's technology LEF has no antenna rules and the library has no diode. Antenna repair therefore has nothing to do, and ``check_antennas`` must find nothing.

The fakeram pins stand at the M4 pitch along one edge, 521 of them on each state SRAM. The macro must be placed so that the pins lie on the M4 tracks. Otherwise every pin sits between two tracks, and the router stopped at the pin edge, with unreachable pins (DRT-0255) or with open nets after its first pass (DRT-0206). The macro placement therefore moves each memory's origin down onto the M4 grid, and puts each partition at the top on a 0.576 um grid, the common pitch of M2 to M7, so that its tracks continue the top's.

The detailed router runs on a fixed count of threads, eight for the partition and twelve for the top (``route_threads`` in the settings), since its result depends on it. It stops early once it is clean, and a run that still has markers after 30 passes fails the stage, with its database kept as ``5_2_detail_route_failed.odb``.

Hold after routing
------------------

Extracted wires cost some short paths a few picoseconds of hold that the global-route estimate did not show. On the first routed partition, 142 endpoints came under a 5 ps margin and the worst missed by 5.4 ps at FF, among them a scan input port and the sequencer's write-data muxes. Adding hold buffers meant a new detailed route of the whole block, which restarted from the guides and then stopped on a connectivity error. The stage therefore changes no wire. It reads the routed block's extracted parasitics at both corners and swaps the cells of each path under 2 ps of hold from LVT to RVT, starting at the endpoint. The flavours share their layout, so only the GDS changes. A swap that leaves a setup miss through the cell is undone. On that partition 32 swaps took hold to +0.6 ps at SS and +0.1 ps at FF, with setup unchanged at +38.0 ps. The list of swaps is written to ``reports/5_3_route_eco.txt``.

At the top, the stage first trims the clock balance with extracted wires (``top_clock_swap.tcl``). In ``trestle_route_2`` the top's own tree came out about 100 ps faster than the estimates that the tree stage balanced on (662.5 ps at SS against 752.6 ps), so the partitions captured late. The stage swaps the top's balance chain from LVT to RVT, one stage at a time, and then the partition branch from LVT to SLVT, a level at a time. The first delays the top's registers and memories alike, the second speeds up all four partitions alike, and no wire changes. A swap moves SS about three times as far as FF. Up to ``trestle_route_7`` the swaps ran for as long as the partitions stayed late at SS, and there they took clk_core from 123.4 ps late at SS to 9.0 ps, and left it 62.0 ps late at FF. Since the tree stage's estimates match extraction better and that stage balances both corners, a swap is now kept only while it lowers the worse of the two corners' offsets, and the swaps stop once the partitions are early at either corner. When the chain and the branch are used up and the partitions are still late, the top's own tree goes from LVT to RVT a level at a time, from the root to the leaves, but only on levels that every register and memory of that clock passes the same number of times, so that all of them move alike. In ``trestle_route_3`` this took clk_ring from 49.1 ps late at SS to 10.6 ps. At the clk_core tree only the root and the leaves qualify, since the clock gates hang on the leaves of a shallower tree than the ungated registers. The stage also stops when the SPEF names a node that the netlist lacks (STA-1652), since such a net is timed without its wire.

At the top, a path that is still under the margin once its data cells are swapped takes an RVT launching register, whose clock-to-output is slower. In ``trestle_route_3`` the last miss was a ring register that drives the scan input of one clocked 64 ps later at FF, with no cell between. The partition has no such path, and keeps its result.

Last, at the top, the driver of each pin over the slew limit at SS takes its SLVT flavour, which shares its layout, unless a load of its net then falls under the hold margin. In the first whole sign-off run of ``trestle_route_4`` a hold buffer (``HB4xp67`` in LVT) drove 48 um of wire to four registers at 331 ps against the 320 ps limit, with 131 ps of hold slack at its loads; after the swap the worst slew over the block is 308 ps (``wire6154/A``), and the run passes. The partition had no pin over the limit (``band_route_4``), and keeps its result.

The swap margin is now 6 ps, since flat timing can read a partition's inner hold paths a few picoseconds worse than the partition's own run. On ``band_route_3`` eight swaps were made. After the swaps, timing in the same session read a setup miss of 750 ps where a new session on the saved database read +27.9 ps, so the stage reports no slack after its swaps, and sign-off times the result.

The same stage takes out supply via stacks that a routed signal crowds. On ``band_route_3`` the router left one M4 wire within the deck's end-of-line keep-out of a VDD stack from an M5 strap to an M2 rail, which its own final check did not report and sign-off's routing and DRC checks did. A new detailed route costs about 90 minutes, so the stack is taken out below M5 instead, and the rail stays fed by the stacks one strap pitch (4.32 um) away on either side. The stacks are listed by net and point in the level's settings, and a listed point with no stack stops the stage.

Last at the top, the stage times the block flat, as the project's flat check does (``checks/flat_timing.tcl``): its own netlist with the swaps so far and its extracted wires, and each partition from its final netlist and SPEF, at both corners in the functional mode. Each path across a partition's pin under 3 ps of hold, or under 0 ps of setup, has the top's cells on it swapped from the pin back, LVT to RVT for hold and RVT to LVT for setup, each kept only if the view-based slack of the other check through it stays met, for up to three rounds. A path whose top side has no cell left to swap, such as a partition output that goes straight into a register of the top, stays for the flat check to report. The crossings and swaps of each round are written to ``reports/5_3_route_eco.txt``.

Extraction rewrites the wires that it reads and drops the router's patches, so it runs in a session of its own that saves no database, both here and in the finish stage.

Fill and layout
---------------

Rows are filled with the plain filler cells of all three threshold flavours, so that every gap can match the implant of its neighbours. The decap cells are left out, because their M1 shapes can come too close to wires that are already routed. Synthesis splits the ports into single bits whose names look like bus bits, and the database keeps them as scalar ports with escaped brackets. The finish stage renames them to plain bus bits, so that the final netlist has the RTL's bus ports again. A session that renamed them still writes the old ports, so the netlist and the parasitics are written by a fresh session. For the same reason a converted copy of the synthesized netlist, ``1_synth_ports.v``, is written for sign-off, while the flow reads the netlist as synthesis wrote it. The kit has one set of extraction rules, which serves every corner.

KLayout streams the GDS from the DEF, with the platform's technology file and layer map, and keeps the cells as instances of the kit's GDS. KLayout finds the LEF files of the technology file relative to the DEF's folder, and a LEF that it cannot find costs the layout its vias with only a warning. The technology file is therefore written into the build folder for each run. Pins go on datatype 251, as the platform's technology file sets. The fakeram macros have no layout and stay empty cells.

Partition views
---------------

The LEF is written by ``write_abstract_lef`` with every layer from M1 to M6 covered, so the top routes over a partition only on M7. The Liberty views are written by ``write_timing_model``, one corner per OpenROAD session: with several corners loaded, every view takes the slow corner's clock-to-output, which hides hold misses at the top. The views are written from a copy of the functional constraints without ``set_driving_cell`` on the clocks, because ``write_timing_model`` counts the clock's driving cell into every arc (about 25 ps on this kit). A routed source is timed with its extracted parasitics. A source from before the tree gets a trial tree in the view's session only.

The views leave three things out that the top's analysis needs. They carry none of the constraints' derates, since ``write_timing_model`` writes the same view with and without them. Each output has one clock-to-output table, indexed by load only, and it is the late one, so the top reads it for early paths too. And each clock-to-output table ignores the slew at the clock pin. We measure the gap on the partition itself with ``checks/view_margin.tcl``: one session a corner and mode on the final database and its SPEF, with the clocks ideal and without a driving cell as in the views' own session, and the port budgets counted from the ideal clock edge so that only the partition's own delays move. For each input it takes the worst setup and hold slack of the paths from the port with and without the derates; their difference is what the derates add to the check that the view puts on the pin. For each output it takes the earliest and latest arrival with the derates and divides them by the smallest and largest delay of the view's table at the constraints' load of 10 fF.

.. list-table:: ``band_route_7``, functional mode (shift gives the same figures within 0.1 ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Margin in the top's SDC
   * - Largest input setup difference
     - 39.5 ps (``band_id[0]``)
     - 21.8 ps
     - 45 ps more setup uncertainty on the views' clock pins (75 ps)
   * - Largest input hold difference
     - 26.4 ps (``band_id[0]``)
     - 15.9 ps
     - 30 ps more hold uncertainty on the views' clock pins (38 ps)
   * - Smallest early arrival over the view's delay
     - 0.850 (``ring_out_data[13]``)
     - 0.857
     - early cell derate 0.84 on the partition instances
   * - Largest late arrival over the view's delay
     - 0.998
     - 1.009
     - the top's late cell derate, 1.05

The uncertainty is per clock pin and the derate per instance, so the margin is the largest figure of each kind over every pin, and it makes every check through a view stricter, never kinder. The early derate takes ``u_band0/dump_data[36]``, whose early arrival at SS is 415.1 ps against the view's 472.3 ps, from the 0.95 that gave the top 448.7 ps down to 396.7 ps. A clock pin's own uncertainty replaces the clock's for both checks, so the SDC sets setup and hold there. The chain outputs leave through a lockup latch on the falling edge and are left out of the ratio; the flat check covers them. Each figure has some room for a rebuilt partition, and ``make checks`` runs the measurement on the final partition of both revisions and fails when a figure exceeds the SDC's margin. On ``band_route_8``, with the new half-band, the figures are 39.9 ps, 24.3 ps, 0.855 and 1.000 at SS and 22.9 ps, 14.4 ps, 0.863 and 1.010 at FF. The margin applies to the views only: in the flat check, where the partitions are hierarchical, the SDC sets none of it.
