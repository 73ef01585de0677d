ECO trial: both late changes on the base netlist, and the spare stage
=====================================================================

We synthesized ``band`` from the base RTL and from the RTL with each late change, and with both, to learn which registers and how much logic each change touches before fixing the spare mix. Every netlist came from ``flow/scripts/synth.tcl`` as ``make band-synth`` drives it, in a copy of the repository with ``eco/narrow_spacing.patch`` and ``eco/saturation_flag.patch`` applied. The spare stage was then run on a copy of each level's ``3_1_global_place.odb``.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Area with memories
   * - Base
     - 36,729
     - 7,611
     - 8,124.7 um2
   * - Narrow spacing
     - 36,729
     - 7,611
     - 8,124.7 um2
   * - Saturation flag
     - 36,824
     - 7,612
     - 8,132.5 um2
   * - Both (revision B)
     - 36,824
     - 7,612
     - 8,132.5 um2

Whole-netlist counts say little about an ECO. The flag added 95 cells, and the counts of single kinds moved far more (``OA21x2`` +254, ``AOI21x1`` -121, ``AO21x1`` -43), yet only 16 cells compute anything new (below). The rest is ABC mapping unchanged logic another way. We therefore compared the netlists register by register. Each register's next state was simulated over 1,024 random patterns of the register outputs, memory outputs and ports, and a cell counts as new logic when neither its function nor its complement occurs anywhere in the base netlist. Revision B against the base:

::

   renamed register: \u_sequencer.job_narrow was \u_sequencer.job_config[15]
   registers: old 7611 new 7612
   added registers: 1
     + \saturation_flag (DFFHQNx1_ASAP7_75t_L, clock clk_core)
   registers with a new next state: 2
     * \dump_data[30]
     * \u_correlator.job_narrow
   registers on another clock net: 0
   fan-in cone of those registers and outputs in the new netlist: 111 cells
   cells with a function that the old netlist lacks: 16, 1.575 um2

.. list-table::
   :header-rows: 1

   * - Change
     - New registers
     - Changed registers
     - New logic
   * - Narrow spacing
     - 0
     - ``u_correlator.job_narrow``
     - None. The ``AO21x1`` that loads it takes ``job_config[15]`` on its ``A2`` pin in place of a tie.
   * - Saturation flag
     - ``saturation_flag``
     - ``dump_data[30]``
     - 15 cells, 1.49 um2 (``OR5``, 2 ``OR3``, 2 ``OR2``, ``AND4``, ``AND2``, ``AO221``, ``AO222``, ``OA21``, ``OA22``, ``NAND2``, ``NOR2``, 2 ``INV``)

The narrow path survives in revision A because synthesis maps the sequencer and the correlator apart, so the constant 0 stops at the correlator's ``narrow`` pin. The two netlists differ in 28 lines, all of them net names and that one pin. We also synthesized both with the hierarchy flattened before mapping. Then the base loses the path, and the change needs three new registers (``job_narrow``, ``spacing[1]`` and one more), a new next state for 30 spacing registers and at least 105 new gates. The lanes' tap comparators change too, but only where 30 position bits equal the spacing, which random patterns do not reach, so that count is a lower bound.

Mapped by hand onto spare kinds, the flag's OR over the 16 count bits and 3 event bits, its sample enable and clear, and the beat 2 term of ``dump_data[30]`` come to about 27 two-input gates and one flop. Twice that is 54 gates and 2 flops, which two neighbouring regions of the partition's grid provide (about 58 gates and 5 flops).

Spare mix
---------

The trial's needs are small, so the 2% area requirement sets the counts. The mix keeps the kinds that the flag's logic maps onto, and the flops that new registers need. We aimed at about 2.4% at global placement, because repair, the clock tree and hold buffers add cells afterwards.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``band``
     - ``trestle``
   * - Spare cells (gates, flops, ties)
     - 1,368 (1,152, 96, 120)
     - 1,089 (888, 72, 129)
   * - Spare area, share of the standard-cell area
     - 142.4 um2, 2.45%
     - 110.1 um2, 2.47%
   * - Grid, regions with spares
     - 8 x 6 of 18.0 x 19.2 um, 40
     - 16 x 7 of 39.0 x 38.0 um, 43
   * - Spare cells per region
     - 34 to 35
     - 25 to 26

From the partition's ``reports/spares.txt``:

::

   Spread: spare cells per region of the 8 x 6 grid (18.0 x 19.2 um), north row first, - for none
     5 |   -   -  34  34  34  34   -   -
     4 |   -   -  34  34  34  34   -   -
     3 |  34  34  34  34  34  34  34  34
     2 |  34  34  34  34  34  34  34  34
     1 |  34  34  34  34  34  34  34  34
     0 |  35  35  35  35  35  35  35  35
   Regions with spares: 40 of 48, 34 to 35 cells each

The empty regions lie over the two memories. At the top, the regions over the partitions, the memories and the keep-out take none. The strips beside and below the partitions do not count either, because rows cover less than a quarter of their regions.

Spare stage
-----------

The first version set dont_touch before ``global_connect``, which skips a held cell. Its 1,272 gates and ties were left without supply pins, and the flow's ``check_power_grid`` in detailed placement passed all the same. The stage now joins the supplies first and sets dont_touch after, and the later stages found nothing left to connect.

On the partition we then ran the rest of the placement flow on the spares' database, with the chains stitched from it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares
   * - Spare cells moved by detailed placement straight after the stage
     - 
     - 0.44 um mean, 1.46 um largest
   * - Placement failures, ``check_placement``
     - 0, clean
     - 0, clean
   * - Flops in each ``clk_core`` chain
     - 878 to 879
     - 890 to 891
   * - Design area after repair
     - 8,850 um2
     - 8,993 um2
   * - Setup WNS, TNS (SS, ideal clocks)
     - +36.5 ps, 0
     - +36.7 ps, 0
   * - Spare supply pins without a net
     - 
     - 0

At the top, detailed placement straight after the stage legalized every cell, and the spare cells moved 0.08 um on average and 1.13 um at most. No spare cell overlaps a macro, a partition or the keep-out at either level, and no spare flop is dont_touch.

Revision B bench
----------------

With both patches applied and the cases regenerated, the ``band`` bench and the ``trestle`` bench pass (11 of 11 items each). In the control case 487 of 507 records carry the flag set and 20 clear, and 35 records of the memory case change with narrow spacing. The revision A RTL fails the regenerated ``memory`` and ``control`` runs, and a flag held at 1 fails all six runs that compare records. The flag's timing (the last sample at least three clocks before the record's last beat) was settled with a test build whose flag toggled at every sample. Run at the default slot offset and at offsets 1, 2, 3 and 5, only a lead of three clocks matched the RTL at all of them.

Not done
--------

- No ECO was run on a routed database, since revision A is not signed off yet. Equivalence, routing with held wires and the GDS XOR are still to come.
- The top was not taken through scan, repair and detailed placement with its spares, and no level was taken past placement with them.
- The share after the clock tree, hold repair and routing is not known yet. It stays above 2% if the cells grow by less than a fifth after detailed placement.
- The top's bench cases have no saturation, so every record there carries the flag clear.
