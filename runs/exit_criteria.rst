===============================================
Exit criteria on the final databases
===============================================

1 Runs
======

The criteria of Release 1.1 were judged on the layouts that a clean checkout of commit
1cd3e4c built with ``make signoff``, in the clone that built them, followed there by
``make handoff`` and ``make release`` (run "Release 1.1 of Dunlin-UFD",
runs/release_1_1.rst). Those layouts have the same sha256 as the three runs of the
Release 1.1 candidate (runs/release_1_1_candidate.rst). Release 1.0's criteria were
judged the same way at commit 5827702 (runs/release_1_0.rst).

2 Criteria
==========

The criteria and their results at Release 1.1 are listed below.

=============================================  ===================================================
Criterion                                      Result
=============================================  ===================================================
SIGNOFF PASS at the tile and the top in        Met at 1cd3e4c: tile 28 checks passed, top 30,
func, shift and array_off                      both with the record check against
                                               runs/signoff.csv
Both die-area goals                            Met. Tile 8,161.5 um2 (goal 8,180), top 99,498
                                               um2 (goal 99,800)
Static IR per rail at the load                 Met at the peak workload's own interval, every
                                               tile growing in every growth step. Tile 0.248%
                                               (limit 0.4%), top 0.674% VDD, 0.690% VDD_DEC,
                                               0.951% VSS (limit 2.0%)
Per-rail sum at 1.25 times the peak workload   Met. 0.504% VDD, 0.697% VDD_DEC, 1.057% VSS
                                               (limit 3%), ``make checks-ir``
Four-state final netlists, array off           Met. 0 unknown top flops or outputs in 77,186
                                               cycles, 6,470 with the rail off
Decode after power-up, reset, weight reload    Met. 18 windows and 71 corrections equal to the
                                               reference model's
Scan flush through every chain                 Met. 4 of 4 tile chains, 36 of 36 top chains,
                                               50,536 flops, 304 spare flops left out
Flat timing across the hierarchy               Met. WNS +31.6 ps at SS, hold +9.8 ps at FF,
                                               insertion up to 506.2 ps, skew 29.2 ps
Gate-level runs of both netlists at each       Met. 24 of 24 items at each level, the design's
level                                          assertions evaluated
``signoff run --release``, tile                Passed at 1cd3e4c (``make release``), 22 min
                                               1 s, 28 checks passed
``signoff run --release``, top                 Passed at 1cd3e4c (``make release``), 38 min
                                               42 s, 30 checks passed
``make handoff``                               Passed at 1cd3e4c in 1 min 41 s: 31 files and
                                               the manifest in build/handoff, 13 of them read
                                               by the sign-off, and the check of the top's nine
                                               Liberty views against the routed top, every
                                               view passing
=============================================  ===================================================

3 Open
======

No criterion is open. The items that stay open in the release are listed in
runs/release_1_1.rst, section 4.
