Hand-off views
==============

``make handoff`` writes both revisions' views into ``build/handoff/A`` and ``build/handoff/B`` with a manifest each (``flow/handoff.mk``, ``flow/scripts/handoff_views.tcl``, ``flow/scripts/handoff_manifest.py``).

The hand-off of release 1.2 below is of the tenth rebuild (``rebuild_14.rst``: ``band_route_14``, revision B on it, ``trestle_route_14``). ``make handoff`` ran at commit 5066e10 in the build clone, beside the sign-off run of ``trestle_b`` and the project's checks, from 09:44 to 10:42 UTC, and ended without error: 24 files for revision A and 28 for revision B. The hand-offs of releases 1.0 and 1.1 are in the history of this file.

Revision A, from ``build/handoff/A/manifest.tsv`` (size in bytes, the first 16 digits of each SHA-256)::

    band/band.gds                      62582886  e77a14f212226c0f
    band/band.lef                         33755  a4ec78e18896c72a
    band/band.v                         5252702  2180dd0f0a7df013
    band/band_FF.lib                     166002  4f8a67bae17c8124
    band/band_FF.spef                  62916224  618ede2df93f29c0
    band/band_SS.lib                     166451  d82fb7ff900e38fc
    band/band_SS.spef                  62916224  618ede2df93f29c0
    band/band_TT.lib                     166170  3b3406fce0940273
    band/band_TT.spef                  62916224  618ede2df93f29c0
    band/band_func.sdc                    71089  8c54d66953136c1f
    band/band_physical.v               12559340  ad112105f041558f
    band/band_shift.sdc                   68212  b7dc764576eb1728
    trestle/trestle.gds               239078260  457dffb935c8d12c
    trestle/trestle.lef                   29061  0452a68e9e1a2339
    trestle/trestle.v                   4140077  fb7ac128332ebda5
    trestle/trestle_FF.lib               131602  9f919eb76a0273eb
    trestle/trestle_FF.spef            87930124  feea22f5fa31fac3
    trestle/trestle_SS.lib               132101  d085a8ba7c243450
    trestle/trestle_SS.spef            87930124  feea22f5fa31fac3
    trestle/trestle_TT.lib               131699  cc7ae8d876c7b537
    trestle/trestle_TT.spef            87930124  feea22f5fa31fac3
    trestle/trestle_func.sdc              69082  9c31bb4fcd28cc46
    trestle/trestle_physical.v         75126538  2231922ab9569153
    trestle/trestle_shift.sdc             65807  5b0fae2adeb6fc9e

Revision B, from ``build/handoff/B/manifest.tsv``::

    band/band.gds                      62671944  6ff352c86be20aec
    band/band.lef                         33755  a4ec78e18896c72a
    band/band.v                         5253855  5b0d2a0f33d5200d
    band/band_FF.lib                     166001  62250a16f4f9f721
    band/band_FF.spef                  63089114  89ee76983c4228c1
    band/band_SS.lib                     166451  355901e6162edf44
    band/band_SS.spef                  63089114  89ee76983c4228c1
    band/band_TT.lib                     166171  0fef918bfaf40a11
    band/band_TT.spef                  63089114  89ee76983c4228c1
    band/band_func.sdc                    71839  1b5cd8c44663b690
    band/band_physical.v               12560493  8ed78c750cc4029e
    band/band_shift.sdc                   68212  b7dc764576eb1728
    band/equivalence.txt                    952  af1bb6f6e0084e70
    band/functional_patch.txt              9996  c650761a65cadff9
    band/gds_xor.txt                        704  913d0418809cf569
    trestle/gds_xor.txt                     705  c2ac7acea0c7f458
    trestle/trestle.gds               239167318  15bb10a59d92d1b4
    trestle/trestle.lef                   29061  0452a68e9e1a2339
    trestle/trestle.v                   4140077  fb7ac128332ebda5
    trestle/trestle_FF.lib               131602  32fa0f872ba02ee7
    trestle/trestle_FF.spef            87930124  feea22f5fa31fac3
    trestle/trestle_SS.lib               132102  df5d55a115369107
    trestle/trestle_SS.spef            87930124  feea22f5fa31fac3
    trestle/trestle_TT.lib               131699  e6fe2aa176c7d75b
    trestle/trestle_TT.spef            87930124  feea22f5fa31fac3
    trestle/trestle_func.sdc              69082  9c31bb4fcd28cc46
    trestle/trestle_physical.v         75126538  2231922ab9569153
    trestle/trestle_shift.sdc             65807  5b0fae2adeb6fc9e

The three SPEF files of a level are one file: the kit has one set of extraction rules, which sign-off uses at SS, TT and FF alike. Revision B's top netlists and SDC are revision A's, since its top is revision A's routed top; its GDS and Liberty differ, since they hold or time the revised partition.

Revision B's equivalence file (``B/band/equivalence.txt``), taken from the ``band_b`` whole run::

    run        build/signoff/band_b (band_b), verdict PASS
    layout     build/band_b/6_final.odb sha256 b6c84aa79f90b7e94c5f3adf47209269e899150be75c7f543067a14c30109055
    reference  build/band_b/1_synth_ports.v sha256 0dd763e88075cdb7697116e616842b666507c80c29fac0c864536dbbe8e14aaf

    equiv: pass
      ports      pass  the same port bits as the synthesised netlist
      outputs    pass  101 of 101 outputs proved equal to the synthesised netlist
      registers  pass  7656 of 7656 registers' next states proved equal to the synthesised netlist
      clocks     pass  7606 of 7606 registers' clocks and edges proved equal to the synthesised netlist
      resets     pass  7606 of 7606 registers' resets and sets proved equal to the synthesised netlist
      macros     pass  530 of 530 macro inputs proved equal to the synthesised netlist
      note: compared only with scan_en = 0
      note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 4 more

The last line of each layer XOR report::

    B/band/gds_xor.txt:     PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)
    B/trestle/gds_xor.txt:  PASS gds_xor: differences only on V1 and above (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6)

The top's report also names ``band`` as the one cell that differs by name between the two GDS files. The functional patch log has 101 lines: each pin that the patch connects anew, on existing cells and on the spare cells that it takes, with the net before and after.

The margin that the chip's analysis must add at the block's pins was measured on this hand-off by ``make -f checks/checks.mk handoff-margin`` (integration notes, Views)::

    view_margin trestle func ss: input setup 60.0 ps, input hold 48.4 ps, output early 0.786, output late 1.025
    view_margin trestle func ff: input setup 35.9 ps, input hold 28.8 ps, output early 0.818, output late 1.032
