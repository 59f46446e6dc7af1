=============================================================
Tile: array reads defined for the strict equivalence proof
=============================================================

1 Run
=====

The equivalence proof of the placed tile against its RTL passed only while open values of
the RTL were compared as don't-care. The reference listed reads with 6-bit indexes into
the 42-entry per-vertex arrays of the parent table, merge arbiter and boundary list, and
an 8-bit read of the vertex array's edge list, each of which gives an unknown value above
the last entry. Every such read now gives 0 above the last entry (commit 0f7cb80), and
the hook runs the proof with no value left open (commit afaa8ef). The tile was placed
again with ``make tile-place tile-equiv THREADS=4``.

2 Results
=========

The figures before and after are listed below, at the slow corner with an ideal clock.

=====================  ===========  ===========
Figure                 Before       After
=====================  ===========  ===========
Synthesized cells      24,299       24,473
Placed cells           27,571       27,716
Setup WNS              +141.5 ps    +128.3 ps
Hold WNS               +30.1 ps     +24.8 ps
Utilization            45.2%        44.8%
SLVT share             0.6%         1.3%
Strict proof           exit 2       exit 0
=====================  ===========  ===========

The strict proof compared 223 points with no difference in 4.8 s. On the RTL before the
change it ended INCONCLUSIVE after 9 minutes, which fails. The ten bench runs gave the
same output line for line on both versions of the RTL. The worst path is now the parent
table's link grant into a pointer (``u_parent_table.state[2]`` to ``parent[21][0]``),
which passes the new guard. Single guards put back one at a time moved the placed WNS
between +47.6 and +175.9 ps, so the 13 ps lost is within the spread of the placement.

3 Not checked
=============

No clock tree, routing or extraction. The reference still names two findings that reach
no register or output: the out-of-range arm inside each guarded read, and an unknown
value that synthesis writes for if and else-if chains whose conditions exclude each
other.
