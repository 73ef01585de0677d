Late changes and spare cells
============================

Revision B of ``band`` carries two late changes, narrow correlator spacing and a decimator saturation flag. Both go into the signed-off revision A partition as metal-only ECOs with the clock tree frozen. They use spare cells only, so no instance is added, removed, moved or resized, and a layer XOR of the two GDS may differ only on V1 and above. The RTL, model and case changes are the patches ``eco/narrow_spacing.patch`` and ``eco/saturation_flag.patch``, which apply to a copy of the repository, in either order. The frozen RTL and scripts stay as they are, so that make rebuilds revision A.

The trial that sized the spare mix is recorded in ``runs/eco_trial.rst``.

Narrow spacing
--------------

When bit 15 of a channel's configuration word is set, the early and late taps sit two samples from prompt instead of four. Revision A already writes the whole configuration word to ``nco_ram`` and carries bit 15 through the sequencer's prepare, job and finish registers. The correlator has its ``narrow`` input, the capture register ``job_narrow``, the spacing select and the full tap comparators. The sequencer only ties ``narrow`` to 0.

Synthesis maps the sequencer and the correlator apart before it flattens the netlist, so the constant stops at the correlator's edge and none of that logic is folded away. In the revision A netlist the tie reaches one pin, input ``A2`` of the ``AO21x1`` that loads ``u_correlator.job_narrow``. The ECO moves that pin from its tie cell to the net ``u_sequencer.job_config[15]``. No spare cell is needed. The tie cell stays in place without a load. In the placed revision A database the two ends are about 58 um apart, and a pair of spare inverters can buffer the route if timing needs it.

Note that this rests on the units being mapped apart. If synthesis flattened the design before mapping, revision A would lose the narrow path. A flat trial needed three new registers and more than a hundred new gates for it, besides changes in the lanes' tap comparators.

Saturation flag
---------------

A sticky flag, set by any saturation in the band's decimator and cleared at the band epoch, fills record bit 158 of every dump record. The flag is a register in the band timing unit on ``clk_core``. It changes only with an output sample, so that a record never sees the I events of a sample without its Q events:

- at an output sample that does not end the epoch, the flag is set if the epoch's saturation count, this sample included, is not zero
- the output sample that ends the epoch (the band epoch strobe) clears it, since the events of that sample belong to the ending epoch
- a core reset clears it

The flag is not held with the record. Beat 2, which carries bit 158, takes the flag as it stands two clocks after ``record_valid``. In the model's terms, a record carries the flag left by the last output sample at least three clocks before the record's last beat.

Revision A has every net that the flag needs: ``sample_valid``, the epoch end test ``epoch_last`` behind the strobe, the epoch's event count ``epoch_events[15:0]`` and the decimator's ``saturation_count[2:0]``, and in the dump serializer ``sending``, ``beat[1:0]`` and ``record_valid``.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Change in revision B
     - ECO
   * - ``saturation_flag``
     - ``clk_core``
     - New
     - Spare scan flop with its next-state logic
   * - ``dump_data[30]``
     - ``clk_core``
     - Beat 2 loads the flag in place of 0
     - Spare gates ahead of its D input
   * - ``u_correlator.job_narrow``
     - gated ``clk_core``
     - Loads configuration bit 15 in place of 0
     - One pin moved

Spare cells
-----------

Spare cells take about 2.4% of the standard-cell area in the partition and at the top. The requirement is 2%, and the extra share covers the growth from repair and the clock tree. The mix follows the trial, whose patches need one flop and 16 gates, and it offers the usual two-input functions in several forms, since the kit has no MUX2 and a mux is built from ``AO22x1`` and an inverter.

.. list-table::
   :header-rows: 1

   * - Master
     - ``band``
     - ``trestle``
   * - ``INVx1``
     - 240
     - 192
   * - ``NAND2x1``
     - 240
     - 192
   * - ``NOR2x1``
     - 240
     - 192
   * - ``AO21x1``
     - 144
     - 96
   * - ``OA21x2``
     - 96
     - 72
   * - ``AO22x1``
     - 96
     - 72
   * - ``OA22x2``
     - 48
     - 36
   * - ``XOR2x2``
     - 48
     - 36
   * - ``SDFHx1``
     - 96
     - 72
   * - Grid, regions in use
     - 8 x 6, 40
     - 16 x 7, 43
   * - Spare area, share at global placement
     - 142.4 um2, 2.45%
     - 110.1 um2, 2.47%

The stage ``flow/scripts/spares.tcl`` runs after global placement and before the chains are stitched. The core is cut into the grid of ``flow/settings/spares.tcl``, and every region that rows cover to at least a quarter gets an equal group of spares near its centre, on legal sites clear of macros, partitions and the keep-out. Regions over the memories, the partitions and the keep-out take none. Each group has its own ``TIELOx1`` and ``TIEHIx1``, whose nets are routed like any other, so a spare used for fewer inputs than it has can tie the rest without a new cell. Inputs are tied so that every spare output is low. The flops' inputs have a low tie of their own, which the chain stitching replaces on ``SE`` and ``SI``.

- Every spare is named ``spare_COLUMN_ROW_N``, its ties ``spare_COLUMN_ROW_tie_low``, ``_tie_high`` and ``_tie_flop_low``, and their nets ``spare_COLUMN_ROW_low``, ``_high`` and ``_flop_low``.
- Spare gates, ties and the gates' tie nets are dont_touch. The spare flops are not, because a dont_touch flop stops the clock tree builder.
- Spare flops are clocked from ``clk_core``, so the tree puts them on its leaves, and the stitching takes them into chains 0 to 7 like any other register.
- The stage writes ``reports/spares.txt`` with the share and the count of spare cells in every region.

Doing the ECO
-------------

Each ECO is a script on the signed-off revision A database, and the patched RTL is synthesized again to give the netlist that equivalence compares against. The steps are:

1. Apply the patch to a copy, synthesize it with the frozen script and list the registers whose next state changed, as the trial did.
2. Map each changed register's new fan-in onto spares of the nearest regions, reusing revision A nets where they exist. A used spare loses its dont_touch and its tie connections. The flag takes a spare flop, which already sits on a ``clk_core`` leaf and in a chain.
3. Change only connections. Every cell keeps its master and its place, and the clock tree keeps its cells and sinks.
4. Route the changed nets from M2 up with every other wire held, so that the cells, M1 and the base layers stay as they were.
5. Prove the layout equivalent to the new netlist, check that the GDS XOR differs only on V1 and above, and run sign-off with the revision B configuration.

Top of revision B
-----------------

The late changes stay inside the partition, and its abstract keeps every pin, so the routed top of revision A serves revision B unchanged. ``make trestle_b`` writes the partition's Liberty views and LEF again from the ECO database, one corner a session as for revision A, and streams the top's DEF out again with the partition's new GDS (``eco/top_gds.tcl``, the same steps as the top's finish stage). ``signoff/trestle_b.toml`` judges that GDS with the revision B views and sources (``designs/trestle_b.json``, the patched copy in ``build/band_b/src``), and reads the top's database of revision A as it is, so that nothing of the top can have moved. The top's database is the same in both revisions, so its configuration has nothing to freeze, and the partition's own configuration (``signoff/band_b.toml``) holds the [frozen] table. What stands in for it at the top is a layer XOR of the two tops' GDS with the partitions in them (``make gds-xor-top``), which may differ on V1 and above only. On ``trestle_route_4`` and its revision B it passed, with differences on M2 to M6 and V1 to V5 inside the four copies of ``band`` and none elsewhere. ``make signoff`` builds and judges both revisions at both levels, and runs both XORs.
