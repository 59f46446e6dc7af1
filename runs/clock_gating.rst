===================================
Clock gating of Release 1.2: trials
===================================

1 Runs
======

The gating of the specification, section 8.5, was laid out in the steps below on the
project's build machine, each from the stage that it changed. The figures marked flow are
those of the flow's own reports at SS and FF. The others are the sign-off's, from runs of
``signoff run ... --only`` with their own output folders. None of these runs is a
sign-off; the release run (runs/release_1_2.rst) is.

==============================================  ===========================================
Step                                            Result
==============================================  ===========================================
Idle gating and crossbar buffers in the RTL,    top bench 16 of 16, round interval 134
synthesis gating from 16 bits at both levels    cycles; tile 204 gates for 2,588 bits
Tile flow on the outline that the sizing rule   86.832 x 87.480 um, tile operating power
draws from the gated area                       0.743 mW (build/so-tile-op1); rejected,
                                                the outline must stay
Top tree with the bank nets listed beside the   flow: top registers 409.6 to 633.0 ps at
taps, one pass                                  SS, skew 223.4 ps, over the 595 ps limit
Bank nets first, then the taps                  flow: 482.9 to 569.2 ps, skew 86.3 ps on
                                                the Release 1.1 outline
Taps evened with trunk buffers                  flow: 501.4 to 549.2 ps, skew 47.8 ps
Port budgets read after the global routes       sign-off (build/so-top-t1): setup +62.4 ps
                                                at SS, hold +4.6 ps at FF, skew 45.5 ps,
                                                port skew 14.7 ps, cells 44,075
Tile outline of Release 1.1 kept, gates from    checks-partitions failed: 50.70% routed
16 bits                                         use against 51% to 53%
Tile gates from 32 bits                         51.96% routed use, flow setup +171.1 ps,
                                                hold +15.0 ps, 53 gates for 1,530 bits;
                                                tile operating power 0.945 mW
Top on that tile                                sign-off (build/so-top-t2): setup +35.8 ps
                                                at SS, hold +8.1 ps at FF; cells 50,307
==============================================  ===========================================

2 Tree of the top
=================

With the bank gates' nets listed beside the tap nets, the tree builder built each gated
net alone and did not balance it against its tap, so the flops behind the gates came out
late and the top's registers spread over 223.4 ps (flow). Building the gated nets first and the
tap trees after them lets each tap's tree see through its gates (clk_tap_2 then had 2,872
sinks against 723 before) and balance them. The four tap trees are still built apart, and
the two middle taps, which hold the crossbar's gated buffers, came out 25 to 35 ps later
than the end taps::

    cts: tap round 1, mean arrivals 493.9, 525.9, 531.7, 496.4 ps
    cts: tap round 2, mean arrivals 513.7, 525.9, 531.7, 516.2 ps
    cts: tap round 3, mean arrivals 533.4, 525.9, 531.7, 535.9 ps
    cts: 4 tap balance buffers

The target of that balance is the latest tap as built, so that a round cannot lift it.

3 Setup margin of the top
=========================

Release 1.1's worst path, syn_valid to u_ingress.in_checks_q[9], crossed five hold buffers
(170 ps). The global-route stage read the constraints right after opening the database,
so the register that the port budgets count from was picked with no wires. At Release 1.1
it was u_collector.carry_check_q[0], on a tap that sat 14.4 ps early on the global routes,
and hold repair there padded every syndrome input against it: 468 hold buffers on the
D pins of in_checks_q, against 228 at Release 1.0. The stage now reads the budgets once
the routes are estimated. On the Release 1.1 databases that alone gave the figures below
(signoff run signoff/dunlin_ufd.toml --only slack,clocks,sdc).

==========================  ================  ================
Figure                      Release 1.1       Budgets after the
                                              routes
==========================  ================  ================
Setup, SS                   +31.4 ps          +92.5 ps
Hold, FF                    +9.8 ps           +10.3 ps
Hold buffers, in_checks_q   468               247
Top cells                   42,855            42,504
==========================  ================  ================

On the gated layout the worst setup path at SS is u_window_ctrl.cycles_q[12] to
max_cycles_q[18] (+35.8 ps), whose start is behind an inferred gate and so clocked later
than before.

4 Hold repair at global route
=============================

With the tile gated from 32 bits, the top's global-route stage added 3,856 hold buffers
(46,451 cells after the tree, 50,307 after global route). The global routes spread the
top's registers over 66.9 ps at SS and 60.8 ps at FF, against 29.2 ps on the tree's
placement estimate, and the worst hold paths ran on scan data from the boundary registers
of the end taps into the crossbar's gated buffers. After detailed routing the spread was
36.2 ps (flow), so most of those buffers pad for a skew that the routed tree does not
have. The cause of the spread at global route was not traced.

5 Assertions in the bench
=========================

The twelve bench runs of ``make bench-occupancy``, in the project's simulator, fired
clock_held_open at 6,898 ns of test=directed: a neighbour bus about to change opens the
gate a cycle ahead of the change, and the assertion did not count it as work. The
assertion now counts it, and all twelve runs pass.

The sign-off's bench, built in Verilator, had passed the same runs. A recipe that adds an
assertion that always fails to the top passed test=directed in the Verilator form of
``make assertion-cases`` (``ASSERTION_RUNNER=assertion_run_bench``), and
notice_expected did not fire there on its own recipe either, while the project's simulator
fired both. No RTL assertion is evaluated in the Verilator build after the testbench
turns them off at time 0 (design review, row RL-10; signoff/pending).

6 Not run
=========

* The spread of the top's clock at global route (section 4) was not traced.
* Only the sign-off's slack, clocks, sdc and electrical checks ran on the trial layouts.
