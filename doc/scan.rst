Scan
====

Every flip-flop of ``band`` and ``trestle`` is a mux-D scan flop on a chain, except the stages of the synchronizers. The floorplan stage swaps each plain flop for its scan twin (``SDFHx1`` to ``SDFHx3``), and ``flow/scripts/scan_stitch.tcl`` stitches the chains after global placement, so that their order follows the placement. The RTL only declares the scan ports and drives ``scan_out`` low.

Chains
------

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Path from ``scan_in`` to ``scan_out``
   * - ``band``
     - 0 to 7
     - ``clk_core``
     - Partition registers, lockup latch
   * - ``band``
     - 8
     - ``clk_ring``
     - Partition registers, lockup latch
   * - ``trestle``
     - 0 to 7
     - ``clk_core``
     - Top registers, lockup latch, then the chain of the same number in ``u_band0`` to ``u_band3``
   * - ``trestle``
     - 8
     - ``clk_ring``
     - Top registers, lockup latch, then chain 8 in ``u_band0`` to ``u_band3``
   * - ``trestle``
     - 9
     - ``clk_nav``
     - Top registers, lockup latch

A register belongs to the clock port that its clock pin reaches back through clock gates and buffers. Each chain holds registers of one clock only. The test enable of every clock gate (the ``SE`` pin of ``ICGx1``, tied low in the RTL) is moved to ``scan_en``, so that the registers behind a gate shift with the rest. Spare scan flops that exist when the chains are stitched are taken into them like any other register.

Each ``QN`` drives the next ``SI``, because the kit's scan flops have no ``Q`` output. A chain therefore inverts once per register, and a chain of odd length delivers the complement of what was shifted in.

Order
-----

The registers of one clock are cut into vertical stripes of equal count, one per chain, and the stripes are given to the chains in the order of their ``scan_in`` pins from west to east. Lengths within a clock therefore differ by at most one register. In its stripe a chain starts at the register nearest its ``scan_in`` pin and then always takes the nearest register left. Two-opt moves between near neighbours then remove the crossings and long returns that this greedy path leaves, with the ``scan_in`` pin and the end of the segment held in place. The end is the ``scan_out`` pin in a partition, and the first partition's ``scan_in`` pin at the top. Sign-off counts a chain's first register as a port register, whose clock must lie near the mean of the others, so a spare flop never starts a chain: it hangs on whichever leaf was nearest, and in ``trestle_route_2`` the spare flop at the head of chain 7 was clocked 81 ps after the mean at SS. The first regular register of the path is moved to the front instead.

On ``band`` the stitch takes about 20 s. The stage writes ``build/<level>/reports/scan_chains.txt``. It lists each chain's clock, length, inversion, lockup latch, estimated wire length and longest hop, followed by the registers left out.

Lockup latches
--------------

Every chain segment ends in a ``DLLx1`` lockup latch, clocked from the clock net of the segment's last register. The latch is open while the clock is low, so it passes the last bit on the falling edge and holds it through the next rising edge. The next segment, which may be a partition whose clock tree is deeper than the top's, then captures the bit a full cycle after it left, with half a shift period of margin for skew.

An ``AND2x2`` with ``scan_en`` follows each latch. Outside shift the segment's output stays low, as the RTL drives it, and under the functional mode's case analysis it carries no timing path in the partition's own netlist. A partition's timing view still has the arc from the clock to ``scan_out``, with no condition on ``scan_en``. The top's functional constraints therefore hold every ``u_bandN/scan_out`` pin at 0 by case analysis. ``checks/scan_out_gate.py`` proves it on the final databases: each partition ``scan_out`` port is driven through buffers by an AND gate that takes ``scan_en`` through buffers and an even number of inverters, and each copy's ``scan_en`` pin comes from the top's ``scan_en`` port in the same way. The flow sessions free those pins with ``scan_en``, so that hold repair still sees the hops from one partition to the next.

In shift mode ``scan_out`` changes half a period after the rising edge. The output side's share of the shift period is therefore counted from the falling edge, which at 100 MHz means an output delay of at most 3.5 ns on ``scan_out``.

The latches are named ``scan_lockup_<chain>`` and the gates ``scan_output_gate_<chain>``.

Registers left out
------------------

The two stages of every ``sync_2ff`` stay out of the chains, so that no chain starts, passes or ends at a synchronizer. First stages are found by name (``stage1`` under a synchronizer instance), and second stages as the registers that a first stage reaches through its reset gating, or by the name ``stage2``. Each of them keeps ``SE`` on ``scan_en`` but gets its own data net on ``SI``, so it behaves as a plain flop in every mode. The reset synchronizers at the top use flops with an asynchronous reset, which have no scan twin, and are not scan flops at all. The report lists every register left out and every register without a scan input.

Shift simulation
----------------

``flow/scripts/scan_shift.py`` flushes every chain of a level through its layout netlist. It writes the netlist from the stage's database with ``write_verilog`` (``3_place`` unless ``--source`` names another stage) and simulates it in Icarus with the kit's cell models, read from the platform at run time. Fill and tap cells are left out, as in the final netlist, so on ``6_final`` the simulated netlist is the level's ``6_final.v``. The kit models exist only for RVT, so LVT and SLVT cells are renamed to their RVT equivalents, which have the same function. Every register and latch output gets 0.1 ns of delay in the simulation copy, because a zero-delay clock tree would otherwise race the data along the chain. The memory macros use their models from ``rtl/macros``.

Up to placement the database holds every port bit as a scalar port with escaped brackets (``\scan_in[3]``). The finish stage renames them to the RTL's buses, so a final netlist declares ``input [8:0] scan_in``. The bench connects both forms and stops when the ``scan_in`` or ``scan_out`` bits do not match the chains of the stitch report. Note that a bench which takes only the scalar form leaves ``scan_in`` open and ``scan_out`` unconnected on a final netlist, and every chain then reads as unknown. At the top, the partition's buses are split into bits only when the partition's netlist has scalar ports.

All clocks are driven by one 100 MHz clock, ``scan_en`` and the resets are held high and every other input is low. Each chain receives a random burst of 64 bits followed by zeros, and ``scan_out`` is sampled just before each rising edge. Only the burst's own registers toggle, which keeps the run short. A chain passes when every sample from its length onwards equals the input delayed by exactly that length, inverted for an odd length, with no unknown value. The expected lengths come from the stitch report. At the top, a chain that hands on to the partitions adds the partition's chain of the same number once for each partition instance. When a chain fails, the script prints the first wrong cycle, the number of unknown samples and the length and inversion that the chain shows instead.

The simulation covers the connection of every chained register from ``scan_in`` to ``scan_out``, the lockup latches and output gates, ``scan_en`` at every chained register and at every clock gate in front of one, and the hand-off between segments at the top. It does not cover shift timing, which static timing checks in the shift mode, nor capture, the registers left out or fault coverage.

Databases
---------

Each top is simulated with four copies of one partition netlist, taken from the same stage as the top's own for the final runs. Revision B is a metal-only ECO that rewires spare cells and keeps every chain of its base, so its lengths come from the base's stitch report (``build/band``). The top of revision B is the routed top of revision A around the partition of revision B. The folders are those of ``eco/eco.mk`` (``BASE``, ``BAND_B``, ``TRESTLE``).

.. list-table::
   :header-rows: 1

   * - Target
     - Level netlist
     - Partition netlist
     - Stitch reports
   * - ``band-scan-shift``
     - ``build/band/3_place.odb``
     -
     - ``band``
   * - ``trestle-scan-shift``
     - ``build/trestle/3_place.odb``
     - ``build/band/<ABSTRACT_SOURCE>.odb``
     - ``trestle``, ``band``
   * - ``band-scan-shift-final``
     - ``build/band/6_final.odb``
     -
     - ``band``
   * - ``trestle-scan-shift-final``
     - ``build/trestle/6_final.odb``
     - ``build/band/6_final.odb``
     - ``trestle``, ``band``
   * - ``band_b-scan-shift-final``
     - ``build/band_b/6_final.odb``
     -
     - ``band``
   * - ``trestle_b-scan-shift-final``
     - ``build/trestle/6_final.odb``
     - ``build/band_b/6_final.odb``
     - ``trestle``, ``band``

The placed runs depend on their databases like any stage. The final runs name no prerequisite, so that they never start the layout again, and fail when a database is missing. They must therefore run after both layouts and revision B are built.

Every run writes its netlists, bench and trace to ``SCAN_WORK/<name>`` (``build/scan_shift`` by default) and its log to ``SCAN_WORK/<name>.log``, where the name is the level or revision and the stage (``band_final``, ``trestle_b_final``). On this project's machine the partition's run took about 40 s on each of ``3_place`` and ``6_final``, and the top's about 10 min 20 s on ``6_final`` for either revision. The top runs 4,380 cycles, because its ``clk_core`` chains hold 4,316 registers. Most of the time goes to the clock trees, which toggle in every cycle.

Self-tests
----------

A self-test breaks one chain in a copy of the partition's netlist and passes only if exactly the chain that holds the broken register fails. The chain is found by tracing the scan path from the register through later registers and buffers to its lockup latch.

.. list-table::
   :header-rows: 1

   * - ``--selftest``
     - Break
     - Expected failure
   * - ``out``
     - The register's successor shifts from the register's own ``SI`` net
     - One register short, with the opposite inversion
   * - ``cut``
     - The register's ``SI`` pin is left open
     - Unknown values from the chain's length onwards

``scan-shift-selftest`` runs ``out`` on ``SCAN_SOURCE``, and ``scan-shift-selftest-final`` runs ``out`` and then ``cut`` on ``build/band/6_final.odb``. Each run takes about 40 s.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``band-scan``, ``trestle-scan``
     - ``3_1_scan.odb`` and ``reports/scan_chains.txt``
   * - ``band-scan-shift``, ``trestle-scan-shift``
     - Shift simulation of ``SCAN_SOURCE`` (default ``3_place``), log ``band_3_place.log`` or ``trestle_3_place.log``
   * - ``scan-shift-final``
     - ``band-scan-shift-final``, ``trestle-scan-shift-final``, ``band_b-scan-shift-final`` and ``trestle_b-scan-shift-final``
   * - ``scan-shift-selftest``
     - Shift simulation of a partition netlist with one register taken out, which must fail
   * - ``scan-shift-selftest-final``
     - The same on the partition's final netlist, and again with one scan input cut
