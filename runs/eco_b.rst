Revision B: metal-only ECO of the partition
===========================================

Revision B carries both late changes into the routed partition by rewiring spare cells. ``make -f eco/eco.mk band_b`` patches a copy of the sources, regenerates the test cases, synthesizes revision B for equivalence, runs the functional patch and the ECO route on the base database, and writes the views with the flow's own finish stage. ``BASE`` names the base build folder (``build/band`` by default) and ``BAND_B`` the output folder (``build/band_b``). ``signoff/band_b.toml`` takes other folders as ``-D base=FOLDER -D revision=FOLDER``.

We ran it on two bases: ``band_route_3``, the signed-off base in ``build/band``, and the earlier ``band_route_2``.

Functional patch
----------------

The patch follows the revision B netlist that ``flow/scripts/synth.tcl`` gives for the patched RTL. The script finds every cell by register name, by a tie in a register's fan-in cone, or by spare name, and it made the same edits on both bases.

.. list-table::
   :header-rows: 1

   * - Change
     - Edit
     - Spare cells
   * - Narrow spacing
     - The ``AO21x1`` that loads ``u_correlator.job_narrow`` takes the inverter after ``u_sequencer.job_config[15]`` on its ``A2`` pin in place of a tie.
     - None
   * - Saturation flag, next state
     - OR over the 16 count bits and 3 event bits (register outputs are inverted), cleared by ``epoch_last`` at a sample, held between samples, cleared by the timing unit's reset. The spare flop holds the inverse of the next flag, so its ``QN`` is the flag.
     - 13 ``NAND2x1``, 5 ``NOR2x1``, 2 ``INVx1``, 3 ``AO21x1`` and the flop ``spare_5_0_34`` (``SDFHx1``), from regions (4, 0) and (5, 0) beside ``u_timing``
   * - Saturation flag, record bit 158
     - The ``AO222x2`` in the beat select of ``dump_data[30]`` takes the flag on its beat 2 input ``B2`` in place of a tie.
     - None

The spare flop already sits on the leaf ``clknet_leaf_262_clk_core_regs``. Its ``SI`` and ``SE`` are unchanged, so the chain order is kept, and its ``QN`` still drives the next chain element beside the new loads. The edit touches 53 nets: 23 new ones, 24 existing nets that gain loads (register outputs, a buffered copy of the reset, the flag and ``job_config[15]``), the 4 tie nets of the spare groups and the 2 ties that revision A used. The two ties are left driving nothing.

Route
-----

The first attempt destroyed the wires of the 53 nets and ran the detailed router on the whole database, as the flow's own ECO stage does. The router recomputed pin access for every cell (12 minutes) and then ripped up and routed every net in its first passes, so it cost as much as a full route. On ``band_route_2`` it stopped after 123 minutes with four threads:

::

   pass 1   44 min   833 violations
   pass 2   48 min   721 violations (282 M1 and 437 M2 metal spacing)
   [ERROR DRT-1231] Pin u_chunk_buffer.entry\[1184\]$_DFF_P_/SE does not have access point

That pin is on a scan-enable net that the patch did not touch. ``eco/route.py`` therefore keeps every other net out of the router's view: its wire is detached, its shapes stand in as obstructions, and its pins are disconnected. Nets on ports stay, since the router crashes on a port without a net (in ``processBTermsAboveTopLayer``). The router then wires the 53 nets and the 278 port nets, and the held wires are attached again unchanged. Marking the held nets special instead made the router report ``DRT-0053`` and grow past 27 GB in two minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``band_route_3``
     - ``band_route_2``
   * - Nets held with their wires
     - 41,220
     - 41,219
   * - Router violations after each pass
     - 167, 29, 24, 0
     - 185, 32, 19, 0
   * - Stage time, four threads beside other runs
     - 16 min
     - 21 min
   * - Final violations, antenna nets, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - Setup, hold at SS, hold at FF (flow's final report)
     - +27.9 ps, +5.7 ps, +2.4 ps, as the base
     - +31.4 ps, +4.9 ps, +2.4 ps (base +31.5, +4.8, +2.4)

Sign-off
--------

``signoff run signoff/band_b.toml`` on revision B of ``band_route_3`` ended SIGNOFF FAIL, with 28 checks passed and ``routing`` and ``record`` failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS: 0 cells added, removed, resized or moved, 64 nets rerouted; placement, clock tree, base layers, ports, pins, pin order and outline unchanged
   * - equiv, structure, crossings
     - PASS against the resynthesized revision B netlist (7,674 registers, 101 outputs, 530 macro inputs)
   * - design, bench, coverage
     - PASS on the patched sources and the regenerated cases (11 of 11 runs)
   * - slack, corners, clocks, electrical, parasitics
     - PASS; setup +27.9 ps, hold +5.7 ps at SS and +2.4 ps at FF in the flow's own report, as on the base
   * - gatesim, rtl, mutants
     - PASS (14 of 14 runs; rtl now proves ``u_correlator.job_narrow`` and the lanes' ``spacing[1]``, which rested on random runs in revision A)
   * - sdc, constrained, exceptions, size, placement, grid, macros, lvs, drc, power, ir
     - PASS; 26.0 mW in the workload, DRC on 36 of the die's 180 windows
   * - routing
     - FAIL: 3 ``Lef58EolKeepOut`` markers on M2 at 93.753, 12.02 to 12.04 um, between ``_01398_`` (a touched net, ``epoch_events[3]``) and the held net ``_03048_``
   * - record
     - ERROR: ``runs/signoff.csv`` has no ``band_b`` row

The router kept its spacing to the held shapes but not the end-of-line keep-out, which it checks between wires and not against an obstruction. Nets near the touched nets' guides have to be routed as wires rather than held. A trial that released the nets within 2 um of those guides stopped on their stale guides (``DRT-0218``, 19 nets), so they also need an incremental global route first.

On ``band_route_2``, ``--only frozen,equiv,routing,lvs`` passed all four, with no routing marker and 61 nets rerouted (the 53 touched nets and 8 port nets).

Layer XOR
---------

``make -f eco/eco.mk gds-xor`` compares the two GDS files layer by layer (``checks/gds_xor.py``). On ``band_route_3`` it fails:

::

   instances only in base: 333, only in revised: 853
   cells of one name that differ: none

   layer            polygons     area_um2
   M1 19/0                55       0.0104
   M2 20/0               385       2.1066
   V1 21/0               207       0.0671
   V2 25/0               615       0.1993
   M3 30/0               431       4.4681
   V3 35/0               302       0.1305
   M4 40/0               171       9.2536
   V4 45/0                48       0.0276
   M5 50/0                31       1.4170
   V5 55/0                14       0.0108
   M6 60/0                 7       1.1961

   FAIL gds_xor: layers below V1 differ: M1 19/0

On ``band_route_2`` the same check found 63 M1 polygons (0.0117 um2) and the same layers above. Every instance that differs is a via, and no layer below M1 differs. The 55 M1 polygons are slivers of 18 x 11 nm at the ends of cell pins: the bottom enclosures of V1 vias that stand past the pin end, 20 of them from vias that the patch removed and 35 from vias that the route added. All but 6 lie on pins of the 53 touched nets (spare outputs that had no via, spare inputs that left a tie net, and register outputs whose nets were routed again), and those 6 lie beside such pins. A via moved from one end of a pin to the other shows as one of each. The M1 mask therefore changes, and revision B is not yet a change from V1 up.

The fix is in the route: keep each rewired pin's V1 via of the base, with its M1 enclosure, and route the new net to its M2 landing, and keep any new via's enclosure inside the pin (``detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``). Neither was tried.

``make -f eco/eco.mk gds-xor-selftest`` passes: the XOR fails for one M1 shape moved by 54 nm, and for one active shape moved in one cell placement.

Not done
--------

- The M1 slivers of the XOR and the three end-of-line markers, both above. Revision B is therefore not signed off on either base.
- ``runs/signoff.csv`` has no ``band_b`` row yet, so the ``record`` check has nothing to compare with until a run with ``--record``.
- The flow's scan shift simulation (``flow/scripts/scan_shift.py``) reports every chain unknown on any ``6_final`` database, the base's too, so the chains of revision B were not simulated. The spare flop's ``SI`` and ``SE`` are unchanged.
- The top's revision B (``trestle_b``) was not built.
