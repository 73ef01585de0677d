Partition route attempt: clock tree and global route pass, detailed route fails
==============================================================================

The partition was taken from placement through the clock tree and global route, and detailed routing was started. The run used a working copy of the back-end scripts, which are in the repository only in an earlier form, so it is not reproducible from main.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Clock tree
     - clk_core insertion 403 to 522 ps, skew 119 ps
   * - Global route, with repair
     - setup WNS +17.4 ps, TNS 0; hold WNS +9.9 ps; overflow 0; M2 46.7% used; 285,464 um of wire
   * - Detailed route
     - 7,096 violations at 30% of the first pass, 27,680 at its end, then ``[ERROR DRT-0206] checkConnectivity error`` after 3,524 s

An earlier attempt from the same placement stopped on ``[ERROR DRT-0255] Maze Route cannot find path`` at write-data pins of ``u_sequencer.u_nco_ram.u_ram``, so pin access at the state memories is the first suspect. The pins of the fakeram macros are on one edge in M4, and the rows stop 2.16 um short of that edge. We have not yet read the violation map of the last run to confirm where the 27,680 markers lie.

Not checked: the fast corner, antennas, and the top.
