Top trial: synthesis and placement around the partition's abstract
==================================================================

The top was synthesized with ``band`` as a box and placed around the partition's abstract, which was written from the partition's placed database (``ABSTRACT_SOURCE = 3_place``) with a trial clock tree in the view session. The timing of paths inside the partitions is therefore that of the views, and the top's figures are estimates until the partition is routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (top's own logic)
     - 25,132
   * - Placed cells (no taps or macros)
     - 26,619
   * - Cell area, macro area, core area
     - 4,769 um2, 85,187 um2, 165,970 um2
   * - Utilization as placed
     - 54.2%
   * - Setup WNS, TNS (SS, functional)
     - +5.3 ps, 0
   * - Hold WNS (ideal clocks)
     - -26.7 ps
   * - Vt mix
     - LVT 99.3%, RVT 0.3%, SLVT 0.4%
   * - Global-route overflow
     - 0 (5.3% of M2 to M7 used)

The top's own count is above the plan's 14,000 because the delay correction (about 6,500 cells), the per-band dump ingress registers (3,400) and the code memory's funnel shift and response registers (3,200) are larger than estimated. The limit for the top is 28,000 cells.

An earlier placement read -57.1 ps at ``scan_out[0]`` in functional mode. The partition's view keeps its clock-to-``scan_out`` arc without the condition on ``scan_en``, so the top saw a half-cycle path that the gated chain output never has. The top's chain outputs now get no outside delay in functional mode, counted from the falling edge, which removed it. The worst paths are now the ring node's core read data.

Not checked here: the clock tree, routing, the fast corner and flat timing across the partitions.
