===============================================
Exit criteria on the final databases
===============================================

1 Runs
======

The criteria were first judged on the layouts of the run "Second whole sign-off of both
levels" (runs/signoff_52.rst), in the clean clone that built them, at commit 8c487b9. A
clean checkout of commit 5827702 built the same layouts again with ``make signoff``, whose
whole runs and own checks gave the same results, and ran ``make handoff`` and ``make
release`` on them (runs/release_1_0.rst). The results below hold for both.

2 Criteria
==========

The criteria and their results are listed below.

=============================================  ===================================================
Criterion                                      Result
=============================================  ===================================================
SIGNOFF PASS at the tile and the top in        Met. Tile whole run at eb11716, top whole run at
func, shift and array_off                      8c487b9, both recorded in runs/signoff.csv;
                                               both again at 5827702
Static IR per rail at the load                 Met at the peak workload's own interval
                                               (runs/peak_power.rst). Tile 0.232% (limit
                                               0.4%), top 0.616% VDD, 0.699% VDD_DEC, 0.966%
                                               VSS (limit 2.0%). At the whole run's mean of
                                               Release 1.0: tile 0.228%, top 0.614%, 0.685%,
                                               0.963%
Per-rail sum at 1.25 times the peak workload   Met at the peak workload's own interval. 0.507%
                                               VDD, 0.706% VDD_DEC, 1.079% VSS (limit 3%),
                                               ``make checks-ir``. At the whole run's mean:
                                               0.506%, 0.693%, 1.066%
Four-state final netlists, array off           Met. 0 unknown top flops or outputs in 77,186
                                               cycles, 6,470 with the rail off
Decode after power-up, reset, weight reload    Met. 18 windows and 71 corrections equal to the
                                               reference model's
Scan flush through every chain                 Met. 4 of 4 tile chains, 36 of 36 top chains,
                                               50,536 flops
Flat timing across the hierarchy               Met. WNS +101.8 ps at SS, hold +8.0 ps at FF,
                                               insertion up to 491.1 ps, skew 26.6 ps
``signoff run --release``, tile                Passed at 5827702 (``make release``), 22 min
                                               37 s, 28 checks passed; earlier at eb11716,
                                               23 min 22 s
``signoff run --release``, top                 Passed at 5827702 (``make release``), 46 min
                                               43 s, 30 checks passed
``make handoff``                               Passed at 5827702 in 26 s: 25 files and the
                                               manifest in build/handoff, 13 of them read by
                                               the sign-off; the manifest names the commit
                                               with no uncommitted change
=============================================  ===================================================

3 Open
======

No criterion is open. The items that stay open in the release are listed in
runs/release_1_0.rst, section 6.
