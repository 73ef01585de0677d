Partition trial: first synthesis, lane count and placement
==========================================================

The first full-size synthesis of ``band`` decided the lane count, and the placement that followed checked the partition's timing at 900 MHz before the clock tree. Both used the RTL and flow of the commit that this record names in the run table.

Cell count and lane count
-------------------------

Synthesis maps to the LVT cells of the SS corner with prefix-tree adders and ABC for delay. At four lanes the partition came out at 36,729 cells (8,125 um2 with the two memories), with 7,611 flops and 145 clock gates. The units as synthesized alone:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Decimator, epoch timing and chunk buffer
     - about 9,200
   * - Correlator lanes (4)
     - about 8,500 to 10,200
   * - Sequencer, channel access, registers, dump
     - about 9,300
   * - Ring node
     - about 2,700
   * - Code generator
     - about 1,400

Three lanes would remove a quarter of the lanes, about 2,300 cells, and add the packing that 64 samples need when the lane count does not divide them (a second set of job registers, sample-granular buffer reads and a lane mask that splits each of the six adder trees into two sums). The partition would stay between 34,000 and 37,000 cells either way, so no lane count in 3 to 5 comes near the planned 26,000. We keep four lanes, which needs no packing, and correct the planned size to about 37,000 cells a partition.

Placement
---------

The outline follows from the measured area: 5,468 um2 of cells after the scan swap and 3,112 um2 of memories at 52% and 1.25:1 give a core of 143.7 x 115.0 um. Placement used scan flops, stitched chains, the clock gates, 5% derates and the 30 ps uncertainty, with ideal clocks and parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no taps), flops
     - 35,917, 7,611 scan flops
   * - Utilization at the floorplan, as placed
     - 52.0%, 53.3%
   * - Setup WNS, TNS (SS, functional)
     - +36.5 ps, 0
   * - Hold WNS (ideal clocks)
     - -13.1 ps at the memories' write data
   * - Vt mix
     - LVT 99.6%, RVT 0.4% (clock gates), SLVT 0%
   * - Global-route overflow
     - 0 (12.9% of M2 to M6 used)

Before the adders were mapped as prefix trees, the worst synthesized path was -121 ps; with them it was +148 ps for 1.4% more area. The worst placed paths run from the correlator's lane-0 load flag to the lanes' carrier phase and table index registers, 24 to 28 cells deep. The hold misses at the 64x256 memories' inputs, which need 58 ps with the derate of a typical-only view, are left to hold repair after the clock tree.

Not checked here: timing with a built clock tree, routing, and the fast corner.
