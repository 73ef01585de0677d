Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan. They worked concrete cases through it and reported faults that they could show. A second reading of the plan added the cases S1 to S5. The table keeps each finding, its severity, the fix and the test or run that covers it. A test named here is one that exists in the repository; where it does not pass yet, the pending list says so.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With every code in the shared memory, 48 L5, E5a and B2a codes with their copies need 497,184 chips against 262,144, and an L2C CL code (767,250 chips) can never be stored. The code generator state was also missing.
     - high
     - One LFSR code generator a partition, with its state in ``nco_ram``. Only E1 and B1C come from memory, and the specification states the capacity (225,576 chips).
     - ``tests/test_codes.py``; band bench runs ``codes`` and ``memory``
   * - R2
     - Records carried no receive time, so two channels that dump one chunk apart (853 ns, 256 m) cannot be told apart.
     - high
     - A 24-bit chunk time tag in every record, common to all bands since the partitions leave reset in one cycle.
     - every bench run compares time tags with the model; band ``control`` starts channels at three epochs
   * - R3
     - A core reset with TREADY low cut an AXI4-Stream packet, and the lost-record count was cleared by the reset that lost the records.
     - high
     - The FIFO holds whole records, both its pointers belong to the nav reset, and the AXI side finishes what it started. No count of records discarded by a core reset is claimed.
     - top bench ``resets``
   * - R4
     - At 3 or 5 lanes a job rounded up to 22 or 13 clocks, giving 34 or 59 channels instead of 36 or 60.
     - medium
     - Jobs pack at sample granularity when 64 is not a multiple of the lane count. At 4 lanes this logic is not generated.
     - ``tests/test_band_model.py`` (36, 48 and 60 channels at 3, 4 and 5 lanes fill the chunk period with equal results); lane count fixed at 4 by the first synthesis, so the RTL generates no packing; band ``workload`` shows 48 channels at 16 clocks a job
   * - R5
     - The group delay correction had no constellation for band 0, a GPS table in chips was ten times wrong on L1 or L5, and a delay subtracted from a phase 0 to 63 samples past the epoch went negative.
     - medium
     - Constellation and slot in the record, the delay held in time units and scaled by the record's code rate, and the code phase kept as a signed offset from the named epoch.
     - ``tests/test_top.py``; top bench ``correction``
   * - R6
     - The ring had no flow control, so the second half of a 32-bit write could be lost, and a half-written rate could be merged at a load.
     - medium
     - An 8-entry posted queue, a status in every answer with retry, reads answered in a later frame, and 32-bit fields that commit on their high half.
     - band bench ``ring``
   * - R7
     - Without a write mask, a ring write to a phase between a slot's load and write-back was undone by the write-back.
     - medium
     - A direct access to channel word c waits while slot c is in flight, and writes to enabled channels are merged at the load.
     - band bench ``control`` (disable and phase write swept around a slot)
   * - R8
     - The cell estimates left out SRAM hold repair, about three buffers for each of 1,636 top SRAM inputs.
     - medium
     - Hold repair counted at both levels, with the code and dump write data hold-fixed ahead of their fan-out.
     - cell counts in the run records
   * - R9
     - The partitions run in lockstep, so all four could ask for a code window in the same clock of every slot.
     - medium
     - Slot schedules offset by ``band_id`` x 4 clocks, with the round-robin bound of 7 for any overlap.
     - top bench ``workload`` and ``contention`` (``FIGURE code_latency``: 4 and 7)
   * - R10
     - With one sign convention, the IIR by 3's second-order branch has a pole at -1.22.
     - medium
     - Section forms and signs derived from the reference's figure, and stability and the response checked by the model.
     - ``tests/test_decimator.py``
   * - R11
     - A 2.0% top share of the IR limit is tight at a likely bump pitch.
     - medium
     - Split of 2.5% at the top and 0.5% inside a partition.
     - ``signoff ir`` at both levels (not run yet)
   * - R12
     - Revision A might drop the reserved configuration bit or the reserved record flag, and M1 routing would break the metal-only XOR.
     - medium
     - The whole configuration word goes to ``nco_ram``, flags pass the top unchanged, signal routing starts at M2.
     - band bench ``ring`` and ``memory`` (reserved bits read back and kept); record flags compared in every run
   * - S1
     - The correction subtracted the delay. A C/A replica aligned 2 samples late (0.0273 chip) read 4.9727 chips, and the correction gave 4.9454 instead of 5.0000, doubling the error.
     - high
     - The delay times the code rate is added.
     - ``tests/test_top.py`` (decimator-delayed code against the phase at the ADC)
   * - S2
     - Bare chips as replicas correlate E1 and B1C to zero, since BOC(1,1) inverts half way through each chip, and an L2C CM replica held over both slots gives a flat correlation over 73 samples.
     - high
     - Each tap derives a factor from its half chip: the BOC sign for E1 and B1C, and zero in the other code's slots for L2C.
     - ``tests/test_correlator.py``; band bench ``memory``
   * - S3
     - Integration counted in code epochs lets an L2C CL channel dump only every 1.5 s.
     - high
     - Integration length in chips, separate from the code length, with the epoch count naming these intervals.
     - ``tests/test_band_model.py``; band bench ``codes`` (CL channels at 100 and 1,023 chips across the CL code's wrap)
   * - S4
     - Truncated LFSR codes had no start state to return to at the code length, the code base could not hold a 27-bit start state, and E5a needs 28 bits.
     - high
     - A 28-bit current state and a 28-bit start state a channel, reloaded at the code length.
     - ``tests/test_codes.py`` (full-length wrap of every type); band bench ``codes``
   * - S5
     - Posted writes already answered done had no defined outcome at a core reset.
     - medium
     - A core reset discards every queued and partly transferred access, and none takes effect after the release.
     - band bench ``resets`` (full queue at a core reset)

Review of the signed-off design
-------------------------------

Once both levels had signed off (``band_route_4``, ``trestle_route_4``), the design was read again for what a block owner would still be asked before hand-off. The findings C1 to C7 follow, with the run that settled each. The narrowed link of C1 was worked through, before its RTL, by a reader who had not written it, on concrete cases: a window across a word and a bank, a window at the end of a stored code and at the end of the memory, firmware access beside partition requests, and four requests in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - A job reads 15 chips of the 128-chip window, but the top built a 128-chip funnel shift and a 128-bit response bus to all four partitions (512 partition pins), and each partition had 113 unread inputs.
     - medium
     - The link carries 15 chips. The second word is read only from offset 114, firmware reads a whole word through a 113-bit register beside the shared response register, and the allowance of the unread inputs is gone. Synthesis: partition 36,729 to 36,715 cells, top's own logic 23,090 to 20,983.
     - ``tests/test_top.py`` (windows at offsets 113, 114, 127, across word 7 and 8, and at the end of memory); top bench ``contention`` (directed windows checked through the correlator sums, 16 firmware read-backs during traffic, ``CODE_LATENCY`` at 7)
   * - C2
     - The top's spare tile over the code memories held none: its rows lie only in the 4.26 um gaps between memories, under the share a region needed, and the group search missed the gaps' ends.
     - low
     - Regions take spares from a tenth of their area in rows, and the search also tries the west end of each row segment.
     - ``checks/targets.py`` spare spread: 16 of 16 tiles on ``trestle_route_5``
   * - C3
     - The shift simulation read every chain unknown on a routed database, because the final netlists have bus ports and the bench knew only single bits.
     - medium
     - The bench reads both forms and fails when the scan ports do not match the stitch report.
     - ``make scan-shift-final`` on ``band``, ``band_b``, ``trestle`` and ``trestle_b``; ``make -C flow scan-shift-selftest-final`` (a register taken out, a scan input cut)
   * - C4
     - The tree stage added 3,183 hold buffers in the partition and 5,185 at the top, 66% and 70% of them on scan links between registers behind different clock gates, which get no common path credit below the clock port.
     - medium
     - Chains take the registers of one clock gate at a time.
     - ``make LEVEL-hold-classes``: 1,446 and 1,816 hold buffers on ``band_route_5`` and ``trestle_route_5``, scan class 346 and 359
   * - C5
     - The IIR by 3 reached 22.7 dB of stopband against 25 dB with the reference's coefficients, wherever the stopband edge was put.
     - medium
     - A search of every stable 4-bit set in the structure finds one that meets both Table 5.9 figures, bb = -3/4 (25.4 dB, 0.0049 dB), which the model and RTL now use.
     - ``model/iir3_search.py``; ``tests/test_decimator.py`` (response against Table 5.9); benches against the model
   * - C6
     - The partition's planned size was listed as a miss, although the specification allows it to be corrected once no lane count comes near it.
     - low
     - The corrected size stands in the specification with its run, beside the whole design's placed cells.
     - the specification (Sizes, Lane count)
   * - C7
     - Revision B's top configuration freezes nothing, since the top's database is the same in both revisions.
     - low
     - A layer XOR of the two tops' GDS with the partitions in them stands in, and the partition's own ECO configuration holds the [frozen] table.
     - ``make gds-xor-top`` (passed on ``trestle_route_4`` and its revision B)


Review of release 1.0
---------------------

Release 1.0 (commit 915c48a) ended SIGNOFF PASS at both levels in both revisions, while the project's flat timing check failed. The review of that release found D1 to D8. Their outcomes in the fourth clean rebuild are in ``runs/rebuild_8.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - D1
     - The partition's timing views carry no derates, and the top was repaired and signed off against them. A check at a partition pin read up to about 14 ps kinder than the flat analysis.
     - high
     - ``checks/view_margin.tcl`` measures on the partition, for every pin, what the derates add to the check of an input and how early an output can be against the view's table. The top's SDC gives the views the largest figure of each kind with some room (Partition views in the back-end note): 45 ps more setup and 30 ps more hold uncertainty on their clock pins, and an early cell derate of 0.84 on their arcs. Flow repair and sign-off both read it.
     - ``make checks`` (view margin on both revisions of the partition); ``make -f checks/checks.mk boundary-table`` (the 20 worst pins at each mode and corner, view slack before and after against flat, ``runs/boundary_table_8.txt``, where the ADC pins were left out until the flat analysis counted the top's port budgets from the top's own registers, ``runs/boundary_table_9.txt`` with them, ``runs/boundary_table_11.txt`` on the layout of release 1.1); the flat check
   * - D2
     - ``u_band0/dump_data[36]`` into the dump ingress missed hold at SS by 4.8 ps flat where the view read +26.8 ps.
     - medium
     - Cause: the view's one clock-to-output table per output is the partition's late one (472.3 ps at SS and 10 fF against an earliest arrival of 415.1 ps with the derates), and it takes no account of the clock pin's slew, so the top read early paths with the late delay. The capture at the top is a register behind a clock gate, whose arrival moves with the top's tree, so the slack moves with the layout. Fixed by the early derate of D1 on the partitions' arcs.
     - as D1; the output rows of the boundary table
   * - D3
     - The route ECO balanced the partitions' clock pins against the top's registers at SS by threshold swaps and left them 62.0 ps apart at FF.
     - medium
     - The tree stage estimates the top's tree and branch with wire values taken from a routed top (``make -C flow clock-calibration``), sizes the balance chain for the smaller worst offset of the two corners, and the route ECO keeps a swap only while it lowers the worse corner.
     - the tree stage report and the route ECO report of ``trestle_route_8`` (offsets at SS and FF); after release 1.1, the branch's wire value was refit to the branch on M6, and the routed ``trestle_route_12`` has the partitions 22.4 ps early at SS and 11.9 ps late at FF, against 39.8 ps early and 1.8 ps late in release 1.1 (``runs/rebuild_12.rst``)
   * - D4
     - A miss across a partition's pins left after the route ECO was found only by the flat check.
     - medium
     - The top's route ECO ends with a flat analysis of the block (the partitions from their netlists and SPEF) at both corners and swaps the top's cells on each crossing path under the margin.
     - the route ECO report of ``trestle_route_8``
   * - D5
     - The README and the integration notes called release 1.0 signed off, and gave the chip no margin for the top's own views, which are written the same way.
     - medium
     - Both say that release 1.0 is not signed off under the specification's rule, and the integration notes give the margin at the block's pins from ``make -f checks/checks.mk handoff-margin``.
     - README; integration notes (Views)
   * - D6
     - The half-band missed both Table 5.9 figures and no search stood behind the row.
     - medium
     - A search of every stable 7-bit set (``model/halfband_search.py``) found 658 that meet both; the RTL takes (1, 42) and (17, 58), 31.5 dB and 0.0031 dB, the best that keeps every word.
     - ``tests/test_decimator.py``; benches against the model
   * - D7
     - A clean build elsewhere did not repeat the top of the third rebuild.
     - medium
     - Two clean builds of the top on this machine, one in a bare environment with an empty HOME, gave the same database at every stage. The builds can then part only on the programs, so ``flow/tool_versions.txt`` holds each tool's version and checksum, and ``make tool-versions`` prints any difference before the layout.
     - ``make tool-versions``; the two builds of ``runs/rebuild_8.rst``; the sixth and seventh rebuilds, on two machines, with the same sign-off figures and stage reports (``runs/rebuild_11.rst``)
   * - D8
     - The README's partition slacks were said to differ from the whole run's.
     - low
     - The table took them from this machine's whole run (``runs/signoff.csv`` at commit abd3cab: setup 0.02824 ns, hold 0.00604 ns). The other figures came from a build elsewhere (D7). Every figure of the new table names its run.
     - README


Findings of the fourth and fifth rebuilds
-----------------------------------------

The fourth rebuild (``runs/rebuild_8.rst``) left three items open, and the fifth (``runs/rebuild_9.rst``) found one more. Their outcomes are in ``runs/rebuild_9.rst``, and that of E5 in ``runs/rebuild_10.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - E1
     - A port register of the top, the first of chain 4, sat on a leaf two long-wire buffers deep and was clocked 94.1 ps after the mean at SS, against 55.6 ps.
     - high
     - The tree stage hangs each port register more than 30 ps from the mean at SS or FF on a run of its own.
     - the tree stage report and the clocks check of ``trestle_route_9``
   * - E2
     - Revision B's ECO left one M2 corner-spacing marker that its router does not report.
     - medium
     - The ECO's router read the base wires without their patch rectangles, so two landing pads lost the patches by which they overlapped. It now keeps them.
     - the routing check of revision B on ``band_route_9``
   * - E3
     - The flat check counted the top's port budgets from the mean of every register, the partitions' included, and failed the top's chain inputs where the top's sign-off passed.
     - medium
     - The flat check names the top's own reference registers in a first session, and the SDC takes them when they are named. The route ECO's flat analysis does the same.
     - ``make -f checks/checks.mk flat-timing`` and its self-test
   * - E4
     - In shift mode OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so the flat check timed the shift paths of the ungated registers only (10,618 of 34,578 clk_core registers).
     - medium
     - In shift mode the flat check moves the scan enable's value from the port to the scan flops and other loads, and leaves the clock gates' enable free. It stops when a register sees no rising edge or a scan flop is not held in shift.
     - ``make -f checks/checks.mk flat-timing`` and its self-test
   * - E5
     - The router took the east half of the partitions' clk_core branch on M4 and the west half on M6, so ``u_band2`` and ``u_band3`` were clocked 28 ps after the others at FF. Their ADC inputs missed hold at FF by 11.8 ps in sign-off.
     - high
     - More hold margin on these inputs at global route (60 ps against 30) did not move the miss, since that stage estimates the top's registers 65 ps later at FF than extraction. The global route stage now moves the branch's long M4 guides to M6, so that both halves run on one layer (``top_branch_layers.tcl``, Clock tree in the back-end note).
     - the sign-off of ``trestle_route_9c`` (slack, clocks and electrical) and of the sixth rebuild (``runs/rebuild_10.rst``)
   * - E6
     - ``make`` deleted a failed sign-off run's report, since the included makefiles set ``.DELETE_ON_ERROR``.
     - low
     - The reports are marked precious.
     - ``Makefile``
