Runs
====

Each row is one run of the flow that decided something. Slack is at SS in functional mode unless a row says otherwise; before the clock tree it is taken with ideal clocks and parasitics estimated from placement. The commit is the one whose RTL, constraints and scripts the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Commit
     - Record
   * - band_trial
     - band
     - detailed placement
     - +36.5 ps
     - 0
     - -13.1 ps (ideal clocks)
     - 0
     - not routed
     - core 16,528 um2, cells 5,738 um2
     - f014def
     - ``band_trial.rst``
   * - band_spares
     - band
     - detailed placement
     - +36.7 ps
     - 0
     - -13.5 ps (ideal clocks)
     - 0
     - not routed
     - core 16,528 um2, 37,286 cells with 1,368 spares
     - 759db58
     - ``eco_trial.rst``
   * - band_route_attempt
     - band
     - detailed route, failed
     - +17.4 ps (after global route)
     - 0
     - +9.9 ps
     - 0
     - 27,680 in the first pass, then DRT-0206
     - not recorded
     - working copy, not in main
     - ``band_route_attempt.rst``
   * - trestle_trial
     - trestle
     - detailed placement
     - +5.3 ps
     - 0
     - -26.7 ps (ideal clocks)
     - 0
     - not routed
     - core 165,970 um2, cells 4,769 um2
     - f014def
     - ``trestle_trial.rst``

The trial of the two late changes and of the spare stage is recorded in ``eco_trial.rst``: with the spares in, the partition placed at +36.7 ps and 0 TNS, and the spares took 2.45% of the partition's cell area and 2.47% of the top's.

Runs that failed or were stopped are described in the record of the run that followed them.
