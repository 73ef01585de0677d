Hand-off views
==============

``make handoff`` writes both revisions' views into ``build/handoff/A`` and ``build/handoff/B`` with a manifest each (``flow/handoff.mk``, ``flow/scripts/handoff_views.tcl``, ``flow/scripts/handoff_manifest.py``).

The hand-off of release 1.1 below is of the seventh rebuild (``rebuild_11.rst``: ``band_route_11``, revision B on it, ``trestle_route_11``), whose stage reports and sign-off figures equal those of the release build (``rebuild_10.rst``). ``make -j3 handoff`` ran at commit 9b42a7a in the build clone, beside the last project checks of that build, from 06:53 to 07:24 UTC, and ended without error: 24 files for revision A and 28 for revision B. The release build's own hand-off (same commit sources, 24 and 28 files) was lost with its build machine, and its manifest was not recorded. The hand-off of release 1.0 is in the history of this file.

Revision A, from ``build/handoff/A/manifest.tsv`` (size in bytes, the first 16 digits of each SHA-256)::

    band/band.gds                    62814944  70fc955c04828a96
    band/band.lef                       33755  a4ec78e18896c72a
    band/band.v                       5300306  021c25b765d5f726
    band/band_FF.lib                   166012  587161c6c697a584
    band/band_FF.spef                63653332  292327255c59a123
    band/band_SS.lib                   166455  b77a1a3ba62e1ad0
    band/band_SS.spef                63653332  292327255c59a123
    band/band_TT.lib                   166181  658945ef55e6c86e
    band/band_TT.spef                63653332  292327255c59a123
    band/band_func.sdc                  70839  c1768fd23a78e3bb
    band/band_physical.v             12419318  7bd159adc88aff53
    band/band_shift.sdc                 72712  d243ac5ee684b396
    trestle/trestle.gds             239403622  e14b0fcedfe09b07
    trestle/trestle.lef                 29061  0452a68e9e1a2339
    trestle/trestle.v                 4145922  4d0f8a21d402fb3a
    trestle/trestle_FF.lib             131594  6f0ea9b2c6a8b7f9
    trestle/trestle_FF.spef          88048384  6a73f99e67f04360
    trestle/trestle_SS.lib             132132  39399455af9593f9
    trestle/trestle_SS.spef          88048384  6a73f99e67f04360
    trestle/trestle_TT.lib             131686  8a738910d3869c50
    trestle/trestle_TT.spef          88048384  6a73f99e67f04360
    trestle/trestle_func.sdc            66770  b722df9c0d93633e
    trestle/trestle_physical.v       75120319  9c60805a40c828b1
    trestle/trestle_shift.sdc           63295  5f88ddc3e5285cdc

Revision B, from ``build/handoff/B/manifest.tsv``::

    band/band.gds                    62920232  05b2de17a88414c1
    band/band.lef                       33755  a4ec78e18896c72a
    band/band.v                       5301459  25c247133b023515
    band/band_FF.lib                   166011  39354bdb4ee49324
    band/band_FF.spef                63856353  25c623a5b64b397d
    band/band_SS.lib                   166455  d1e908bfdd084a0a
    band/band_SS.spef                63856353  25c623a5b64b397d
    band/band_TT.lib                   166180  206d92433f8034c9
    band/band_TT.spef                63856353  25c623a5b64b397d
    band/band_func.sdc                  70839  c1768fd23a78e3bb
    band/band_physical.v             12420471  69968d56dfa73538
    band/band_shift.sdc                 72712  7e8476fc2ced27a5
    band/equivalence.txt                  952  3c8a5f8c97d142ee
    band/functional_patch.txt            9996  9a9019f96ef42bd2
    band/gds_xor.txt                      704  6c447bc7a0956f12
    trestle/gds_xor.txt                   705  bb1e465b73b9d28d
    trestle/trestle.gds             239508910  60c9b04d6e958ce0
    trestle/trestle.lef                 29061  0452a68e9e1a2339
    trestle/trestle.v                 4145922  4d0f8a21d402fb3a
    trestle/trestle_FF.lib             131594  3525c5588b20ece1
    trestle/trestle_FF.spef          88048384  6a73f99e67f04360
    trestle/trestle_SS.lib             132133  6e263359496c078b
    trestle/trestle_SS.spef          88048384  6a73f99e67f04360
    trestle/trestle_TT.lib             131686  7155f197bebf8669
    trestle/trestle_TT.spef          88048384  6a73f99e67f04360
    trestle/trestle_func.sdc            66770  b722df9c0d93633e
    trestle/trestle_physical.v       75120319  9c60805a40c828b1
    trestle/trestle_shift.sdc           63295  5f88ddc3e5285cdc

The three SPEF files of a level are one file: the kit has one set of extraction rules, which sign-off uses at SS, TT and FF alike. Revision B's top netlists and SDC are revision A's, since its top is revision A's routed top; its GDS and Liberty differ, since they hold or time the revised partition.

Revision B's equivalence file (``B/band/equivalence.txt``), taken from the ``band_b`` whole run::

    run        build/signoff/band_b (band_b), verdict PASS
    layout     build/band_b/6_final.odb sha256 05843f9de4a52b9a312dcce154f7491f9b056187c7d49375045b3df7d993a8db
    reference  build/band_b/1_synth_ports.v sha256 c2f3943010d706c882635b37e2154471d46d95936ae3e6e1be3151d9148a9670

    equiv: pass
      ports      pass  the same port bits as the synthesised netlist
      outputs    pass  101 of 101 outputs proved equal to the synthesised netlist
      registers  pass  7656 of 7656 registers' next states proved equal to the synthesised netlist
      clocks     pass  7605 of 7605 registers' clocks and edges proved equal to the synthesised netlist
      resets     pass  7605 of 7605 registers' resets and sets proved equal to the synthesised netlist
      macros     pass  530 of 530 macro inputs proved equal to the synthesised netlist
      note: compared only with scan_en = 0
      note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more

The last line of each layer XOR report::

    B/band/gds_xor.txt:     PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)
    B/trestle/gds_xor.txt:  PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

The top's report also names ``band`` as the one cell that differs by name between the two GDS files. The functional patch log has 101 lines: each pin that the patch connects anew, on existing cells and on the spare cells that it takes, with the net before and after.

The margin that the chip's analysis must add at the block's pins was measured on this hand-off by ``make -f checks/checks.mk handoff-margin`` (integration notes, Views)::

    view_margin trestle func ss: input setup 62.7 ps, input hold 48.2 ps, output early 0.787, output late 1.026
    view_margin trestle func ff: input setup 37.1 ps, input hold 29.5 ps, output early 0.817, output late 1.032
