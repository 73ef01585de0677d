Hand-off views
==============

``make handoff`` writes both revisions' views into ``build/handoff/A`` and ``build/handoff/B`` with a manifest each (``flow/handoff.mk``, ``flow/scripts/handoff_views.tcl``, ``flow/scripts/handoff_manifest.py``).

It ran at commit 915c48a on the databases of the third clean rebuild (``rebuild_7.rst``: ``band_route_7``, revision B on it, ``trestle_route_7``), as ``make -j2`` on the manifest of revision A and then on that of revision B, in the build clone, beside the last whole runs. Both ended without error: 24 files for revision A and 28 for revision B. An earlier run on the first rebuild's databases was lost with its build machine.

Revision A, from ``build/handoff/A/manifest.tsv`` (size in bytes, the first 16 digits of each SHA-256)::

    band/band.gds                   62781896  b20221569377025d
    band/band.lef                      33755  a4ec78e18896c72a
    band/band.v                      5271386  bc95c9501666574c
    band/band_FF.lib                  165996  7f41d24d7b81c82c
    band/band_FF.spef               63554904  5c58663a1decc3e8
    band/band_SS.lib                  166441  a179c320a400ba52
    band/band_SS.spef               63554904  5c58663a1decc3e8
    band/band_TT.lib                  166162  746c62112a2df159
    band/band_TT.spef               63554904  5c58663a1decc3e8
    band/band_func.sdc                 72589  cc83fd8db4134486
    band/band_physical.v            12424171  82542cee835bf6ba
    band/band_shift.sdc                73462  3277f663dd2c3115
    trestle/trestle.gds            239493458  6b77456027abeb4e
    trestle/trestle.lef                29061  0452a68e9e1a2339
    trestle/trestle.v                4163647  24b091a4e3f03ca1
    trestle/trestle_FF.lib            131601  eb639f5d69f5433c
    trestle/trestle_FF.spef         88245798  8f32bfa1e0679147
    trestle/trestle_SS.lib            132106  1342ac4c8487eb1a
    trestle/trestle_SS.spef         88245798  8f32bfa1e0679147
    trestle/trestle_TT.lib            131712  9c9987f71b8704c8
    trestle/trestle_TT.spef         88245798  8f32bfa1e0679147
    trestle/trestle_func.sdc           66154  3c9c7480229209ea
    trestle/trestle_physical.v      75121336  53aadf679c9134df
    trestle/trestle_shift.sdc          63839  7725dc24aa32f239

Revision B, from ``build/handoff/B/manifest.tsv``::

    band/band.gds                   62879268  3b456ab52489f55a
    band/band.lef                      33755  a4ec78e18896c72a
    band/band.v                      5272539  7f5a562b9cc6b848
    band/band_FF.lib                  165998  d3d6aa4151a48bbc
    band/band_FF.spef               63748869  0a8c3d9ab0efe515
    band/band_SS.lib                  166439  ad9cbdb8158587c9
    band/band_SS.spef               63748869  0a8c3d9ab0efe515
    band/band_TT.lib                  166167  32d8879462840d88
    band/band_TT.spef               63748869  0a8c3d9ab0efe515
    band/band_func.sdc                 72589  cc83fd8db4134486
    band/band_physical.v            12425324  7d4d10c09e56a4e0
    band/band_shift.sdc                73462  3277f663dd2c3115
    band/equivalence.txt                 952  9b03b73487179633
    band/functional_patch.txt           9996  c45175b30c026fd9
    band/gds_xor.txt                     700  3616decae9c589af
    trestle/gds_xor.txt                  701  f2ec5c3beb26224a
    trestle/trestle.gds            239590830  42f19c36d0035046
    trestle/trestle.lef                29061  0452a68e9e1a2339
    trestle/trestle.v                4163647  24b091a4e3f03ca1
    trestle/trestle_FF.lib            131601  27b37142a4b4b30a
    trestle/trestle_FF.spef         88245798  8f32bfa1e0679147
    trestle/trestle_SS.lib            132108  f6e612d03e00eb16
    trestle/trestle_SS.spef         88245798  8f32bfa1e0679147
    trestle/trestle_TT.lib            131712  9a4b74c7acb324b4
    trestle/trestle_TT.spef         88245798  8f32bfa1e0679147
    trestle/trestle_func.sdc           66154  3c9c7480229209ea
    trestle/trestle_physical.v      75121336  53aadf679c9134df
    trestle/trestle_shift.sdc          63839  7725dc24aa32f239

The three SPEF files of a level are one file: the kit has one set of extraction rules, which sign-off uses at SS, TT and FF alike. Revision B's top netlists and SDC are revision A's, since its top is revision A's routed top; its GDS and Liberty differ, since they hold or time the revised partition.

Revision B's equivalence file (``B/band/equivalence.txt``), taken from the ``band_b`` whole run::

    run        build/signoff/band_b (band_b), verdict PASS
    layout     build/band_b/6_final.odb sha256 baa4d22c992ef83b6c005b129c8327226437eb3acf117f055ef961d99c123293
    reference  build/band_b/1_synth_ports.v sha256 db746b276849e3efcc395fa24467f07d41bcfba35ae85bb2c0f3eac09044ec61
    
    equiv: pass
      ports      pass  the same port bits as the synthesised netlist
      outputs    pass  101 of 101 outputs proved equal to the synthesised netlist
      registers  pass  7665 of 7665 registers' next states proved equal to the synthesised netlist
      clocks     pass  7613 of 7613 registers' clocks and edges proved equal to the synthesised netlist
      resets     pass  7613 of 7613 registers' resets and sets proved equal to the synthesised netlist
      macros     pass  530 of 530 macro inputs proved equal to the synthesised netlist
      note: compared only with scan_en = 0
      note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more

The last line of each layer XOR report::

    B/band/gds_xor.txt:     PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)
    B/trestle/gds_xor.txt:  PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

The top's report also names ``band`` as the one cell that differs by name between the two GDS files. The functional patch log has 101 lines: each pin that the patch connects anew, on existing cells and on the spare cells that it takes, with the net before and after.
