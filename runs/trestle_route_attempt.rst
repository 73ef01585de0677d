Top route attempt: tree and global route pass, detailed routing stopped
=====================================================================

The top was taken from its synthesized netlist through the clock tree and global route in a working copy of the flow, whose changes are now in the repository (commit 5f90037, except four detailed-routing threads instead of eight). It was built around the partition's views from its placed database. The routed partition's views arrived after the tree was built, and their insertion delay is about 60 ps smaller at SS (361 against 420 ps), so this tree is two stages too long for them. Detailed routing was started anyway to look at pin access, and stopped in its first pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Time
   * - Global placement
     - no error
     - 411 s
   * - Detailed placement
     - setup +8.4 ps at SS, ideal clocks
     - 323 s
   * - Clock tree
     - partitions within 1.1 ps of each other; top registers against partitions 876.9 against 863.1 ps (clk_core) and 643.1 against 640.2 ps (clk_ring) at SS; 7,250 hold buffers
     - 856 s
   * - Global route, with repair
     - overflow 0 (8.0% used); setup -73.2 ps, TNS -208.8 ps; hold +0.4 ps; 844 hold buffers
     - 1,885 s
   * - Detailed route
     - pin access clean in 7 minutes; 2,629 violations at 30% of the first pass; stopped
     - 

Every signal pin of the ten top memories lies on an M4 track (266 pins on each code bank, 522 on each dump bank), and pin access reported no unreachable pin.

What the run found, and what was changed for it:

- Fed from the clock port's net as a whole, the partition pins were buffered by long-wire repair to up to 530 ps at SS and spread over 45 ps. The top now builds a tree of its own to them.
- The AXI4-Stream pins sat over the dump buffer, where there are no rows, and their 67 port buffers and the sender's registers filled the few rows beside it. Hold repair then stopped on DPL-0036. The pins now stand west of the buffer, and hold repair legalized.
- The lockup latch to ``u_band0/scan_in`` path drove 38 fF unbuffered with 416 ps of slew, since the partition's views carry no slew limit. Long top nets are now buffered every 150 um.

Still open:

- The tree must be built again around the routed partition's views.
- Setup at global route is -73.2 ps. The worst paths are the partition-to-partition scan hops in functional mode. The views' falling-edge arc to ``scan_out`` carries no condition on ``scan_en``, so the top times every ``u_bandN/scan_out`` to ``u_bandN+1/scan_in`` hop as a half cycle (-85 to -99 ps), although each partition gates its chain outputs with ``scan_en``. The next worst is the ring node's core read data, -67 ps after the tree.
- 27 scan-enable pins of the code data registers had 358 ps of slew against a 320 ps limit after the global-route repairs.
- The global-route stage wrote its database and then stopped with ``invalid command name "ax_fanout"`` in its report section, which a separate session did not repeat.

Tree around the routed partition's views
----------------------------------------

The top was placed and its tree built again with the scripts of commit 7520740 (no change to the top's scripts since 5f90037) and the views written from ``band_route_2``, in a scratch folder. The partitions' view insertion delay is 364 ps at SS.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Top registers
     - Partitions (pin and view insertion)
   * - clk_core
     - SS
     - 816.4 ps
     - 805.9 to 807.1 ps
   * - clk_core
     - FF
     - 475.6 ps
     - 485.8 to 486.9 ps
   * - clk_ring
     - SS
     - 643.1 ps
     - 646.9 ps (mean)

The balance took 10 ``BUFx4`` stages in front of the top's own clk_core tree. After the tree and its repair, the flow's own timing (scan_en free, estimated parasitics) read setup +1.9 ps and hold +8.0 ps, with 4,394 hold buffers, against 7,250 in the first attempt, which had no delay cells. Global route with repair then ended without overflow (8.0% used, 531,253 um of estimated wire), with setup -1.8 ps (TNS -2.0 ps) and hold +10.0 ps in the flow's timing and 212 more hold buffers, in 514 s. The stage ended without the error of the first attempt. Detailed routing has not been run on it.
