Revision B: metal-only ECO of the partition
===========================================

Revision B carries both late changes into the routed partition by rewiring spare cells. ``make -f eco/eco.mk band_b`` patches a copy of the sources, regenerates the test cases, synthesizes revision B for equivalence, runs the functional patch and the ECO route on the base database, and writes the views with the flow's own finish stage. ``BASE`` names the base build folder (``build/band`` by default) and ``BAND_B`` the output folder (``build/band_b``). For another ``BAND_B``, synthesis reads a copy of ``designs/band_b.json`` with its paths moved there, and the copied bench reads its cases from there. ``signoff/band_b.toml`` takes other folders as ``-D base=FOLDER -D revision=FOLDER``.

The first runs used two bases, ``band_route_3`` in ``build/band`` and the earlier ``band_route_2``. The run recorded below is on ``band_route_3``, built again, with revision B in a folder outside the checkout and four threads.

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

``eco/route.py`` therefore keeps every other net out of the router's view. Its wire is detached, its pins are disconnected, and its shapes stand in as obstructions. Nets on ports stay in view with their wires and pins, since the router stops on a port whose net has no pins (``DRT-0222``) or no net at all. After the route the held wires are attached again unchanged.

Landings on the base vias
~~~~~~~~~~~~~~~~~~~~~~~~~

In ASAP7 the cells' pins are drawn on M1 (layer 19, with the pin purpose 19/251), so a change from V1 up must leave M1 exactly as it is. Left to itself, the router placed new V1 vias whose M1 enclosure (18 x 22 nm) stood 11 nm past a pin end, and it dropped or moved vias of the base that did the same. The route now works from M2 up:

- Every M1 pin of a touched net keeps the V1 vias that it had in the base, whatever net it was on. Each via keeps the run of base M2 that holds it.
- Where a run now serves two nets it is cut, with 36 nm between the pieces for the end-to-end rule and the new ends placed clear of corners on the next tracks. Two vias closer than 64 nm cannot both stay on one track. In that case a via whose enclosure lies inside its pin gives way, provided its pin can take a new via.
- A pin without a base via (the spare outputs) gets a ``VIA12`` whose M1 enclosure lies inside the pin, on a track where its pad and a piece of 38 to 68 nm keep the deck's M2 and V1 spacing to every other shape. On neighbouring tracks, corners keep 20 nm apart along the track too, as the router's corner rule wants.
- A piece shorter than the M2 minimum length of 37 nm grows to 38 nm where its track is clear. This matters for the tie that revision A used, which now drives nothing and keeps only its via.
- Pins drawn above M1 as well (the flops' ``D``) keep their own access on M2.

For the route the M1 pins of the touched nets are disconnected, and each M2 piece becomes a temporary port of its net, so the incremental global route gives the nets guides to the pieces and the router wires only between them. Afterwards the ports are removed and each piece joins its net's wire with its vias, each on its pin. The pin access of the base no longer serves for the new ports, so the router computes it again (10 s, since most pins have no net during the route).

Held wires
~~~~~~~~~~

The router does check the end-of-line keep-out against obstructions (its markers name them as sources), but one rectangle at a time, and a held wire stood in as its separate segments and via pads, so a pad over a segment's end hid the wire's real end. The held shapes are now merged along each track before they become obstructions. With that, sign-off's routing check found no keep-out marker.

Only shapes within 2 um of a routed net's guides become obstructions, and the held nets' guides are taken away for the route and put back afterwards. With all 2.1 million shapes the router passed 11.5 GB in its first pass.

These variants were tried on ``band_route_3`` and dropped:

- Held nets within 0.5 um of the touched guides kept as special nets with fixed wiring: the router broke end-of-line, corner and cut rules against them (``routing`` failed with 51 M2 keep-out markers, 26 M2 corner spacings and more). That run, with all held shapes as obstructions as well, grew to 19.7 GB.
- Port nets routed like the touched nets, from their ports to pieces on their base vias: their new routes crossed held wires near the die's edges, which ``lvs`` found as 58 shorts.
- Held wires drawn 31 to 48 nm longer at their ends for the keep-out: the router could not clear the keep-out against the longer obstructions and still had 89 markers after 16 passes, when it passed 11.5 GB and was stopped.

The first of those runs also showed that a net in one piece still needs a route when it keeps a pin drawn above M1. Without one, ``saturation_next_n`` never reached the spare flop's ``D`` and ``spare_5_0_flop_low`` lost the unused flops' ``D`` pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run
     - This run
   * - Nets held with their wires
     - 41,220
     - 41,220 (169,055 obstructions in reach)
   * - Pin vias of the touched nets
     - chosen by the router
     - 214 kept from the base (69 past their pins), 26 new inside their pins
   * - V1 vias past a pin on port nets, moved
     - not counted
     - 121, none moved
   * - Router violations after each pass
     - 167, 29, 24, 0
     - 161, 97, 73, 48, 43 ... 3, 0 (26 passes)
   * - Stage time, four threads beside other runs
     - 16 min
     - 22 min, 8.1 GB at the peak
   * - Final violations, antenna nets, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - Setup, hold at SS, hold at FF (flow's final report)
     - +27.9 ps, +5.7 ps, +2.4 ps, as the base
     - +27.9 ps, +5.7 ps, +2.4 ps, as the base

``design_is_routed`` passes a net whose route never ran, so the script now also stops when ``detailed_route`` itself reports an error, which the Python session would only print.

Sign-off
--------

We ran ``signoff run signoff/band_b.toml -D base=build/band -D revision=FOLDER --out FOLDER -j 4`` on revision B built outside the checkout. It ended SIGNOFF FAIL with 18 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - PASS: 0 cells added, removed, resized or moved, 57 nets rerouted (the 53 touched nets and 4 port nets)
   * - routing
     - every rule passes (no end-of-line, corner, area or cut marker); FAIL only because the pending row ``band_b:routing`` now has nothing under it and must be removed
   * - lvs, parasitics
     - PASS, no open or short
   * - equiv, structure, crossings
     - PASS against the resynthesized revision B netlist
   * - slack, corners, clocks, electrical, constrained, exceptions, sdc
     - PASS; setup +27.9 ps, hold +2.4 ps
   * - placement, size, grid, drc, lock
     - PASS; no DRC marker in the deck's 36 windows
   * - design, bench, coverage, mutants, gatesim, rtl, power, ir, macros
     - FAIL or ERROR: ``designs/band_b.json`` names the patched sources under ``build/band_b/src``, which does not exist when revision B is built elsewhere
   * - goals
     - ERROR, since the bench did not run
   * - record
     - OPEN: ``runs/signoff.csv`` has no ``band_b`` row

The run before this one, with the same landings and held wires, left four routing items, all on landings: three M2 corner spacings and one M2 minimum area. Two corners were between new vias' pieces and shapes on the next track, one between two cut pieces whose ends stood 13 nm apart along the track, and the router's corner rule wants 20 nm in both directions. The area was the via that ``net3`` keeps, the tie that revision A used, with only its 28 nm pad of M2. The spacing checks of the pieces now use 20 nm along the track, new vias may take a piece of up to 68 nm, and short pieces grow to 38 nm.

Layer XOR
---------

``make -f eco/eco.mk gds-xor`` compares the two GDS files layer by layer (``checks/gds_xor.py``). Every layer below V1 must match, M1 included, and the check now also lists where a failing layer differs. On revision B of ``band_route_3``:

::

   instances only in base: 302, only in revised: 812
   cells of one name that differ: none

   PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

.. list-table::
   :header-rows: 1

   * - Layer
     - Earlier run, polygons (um2)
     - This run, polygons (um2)
   * - M1 19/0
     - 55 (0.0104)
     - none
   * - V1 21/0
     - 207 (0.0671)
     - 29 (0.0094)
   * - M2 20/0
     - 385 (2.1066)
     - 376 (1.7585)
   * - V2 25/0
     - 615 (0.1993)
     - 729 (0.2362)
   * - M3 30/0
     - 431 (4.4681)
     - 441 (4.7724)
   * - V3 35/0
     - 302 (0.1305)
     - 271 (0.1171)
   * - M4 40/0
     - 171 (9.2536)
     - 153 (8.0110)
   * - V4 45/0
     - 48 (0.0276)
     - 58 (0.0334)
   * - M5 50/0
     - 31 (1.4170)
     - 42 (1.6575)
   * - V5 55/0
     - 14 (0.0108)
     - 27 (0.0207)
   * - M6 60/0
     - 7 (1.1961)
     - 13 (3.1172)

The 29 V1 polygons are the 26 new vias inside their pins (23 spare outputs and 3 spare inputs) and the 3 base vias that those inputs gave up. ``make -f eco/eco.mk gds-xor-selftest`` still passes: the XOR fails for one M1 shape moved by 54 nm and for one active shape moved in one cell placement.

Sign-off
--------

With ``build/band_b`` linked to that build and the stale pending rows taken out, the whole run (``signoff run signoff/band_b.toml --record``) ended SIGNOFF PASS with 29 checks passed; antenna, rebuilt, levels, faults and record had nothing to judge. ``frozen`` found 0 cells added, removed, resized or moved. Setup is +27.9 ps and hold +2.4 ps, the same as the base, and the 15 figures of revision B are in ``runs/signoff.csv``.

Not done
--------

- Sign-off's source checks need revision B's sources under ``build/band_b/src``, the path that ``designs/band_b.json`` names, so a build elsewhere must be linked there.
- The flow's scan shift simulation (``flow/scripts/scan_shift.py``) reports every chain unknown on any ``6_final`` database, the base's too, so the chains of revision B were not simulated. The spare flop's ``SI`` and ``SE`` are unchanged.
- The top's revision B (``trestle_b``) was not built.
