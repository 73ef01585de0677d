Hand-off views
==============

``make handoff`` writes both revisions' views into ``build/handoff/A`` and ``build/handoff/B`` with a manifest each (``flow/handoff.mk``, ``flow/scripts/handoff_views.tcl``, ``flow/scripts/handoff_manifest.py``).

It ran once, with ``make -j3 handoff``, on the databases of the first clean rebuild (``band_route_5``, revision B on it, ``trestle_route_5``): the manifests listed 24 files for revision A and 28 for revision B, the equivalence file of revision B held the ECO's equivalence pass from the ``band_b`` run (whose own verdict was FAIL on two routing markers), and the partition's and the top's layer XOR reports were PASS. Those folders, and the manifest excerpts that this record was to keep, were lost with that build machine before they were copied here.

It has not been run on the databases of the second clean rebuild (``runs/rebuild_6.rst``). Until it is, no manifest excerpt stands for the current layouts.
