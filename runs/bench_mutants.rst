======================================
Bench: mutants at the tile and the top
======================================

1 Runs
======

The sign-off command's mutant check was run at both levels (``signoff run ... --only
bench,mutants``), first on the bench of ten runs (commit 35d86a1, RTL before the top's
timing stages) and then on the bench of twelve runs with the edge_slots and
random_weights runs added (commit b2fffee). The draw is the command's default one.

2 Results
=========

The caught counts are listed below. The bars are 26 of 30 over all modules and 14 of 20
in control logic.

=====  =========================  ==============  ==============
Level  Draw                       Ten runs        Twelve runs
=====  =========================  ==============  ==============
tile   all modules                22 of 30        27 of 30
tile   control logic              13 of 20        15 of 20
top    all modules                22 of 30        26 of 30
top    control logic              12 of 20        18 of 20
=====  =========================  ==============  ==============

Most survivors of the first draw were bits of one edge slot, a boundary slot or one
vertex's flags that no window exercised. The edge_slots run fills every slot of every
tile in isolated pairs and covers neutral roots, spine children and roots that are not
the lowest vertex, and random_weights decodes windows with every weight from 0 to 15.

3 Survivors
===========

At the tile the mutants left are a request-buffer entry that no run fills (no run queues
a second request at one tile, a gap listed in signoff/pending), and others that change no
output: a loser choice or arbitration order that only moves which root wins, a lost reset
of pointers that LOAD always writes first, and a bus-mode bit that selects the same
outputs in both peeling modes. The request-buffer mutant has been caught since the
protocol run was added (Bench: protocol cases and queued requests). At the top the
all-modules figure sits on its bar, and its four survivors change no output in RTL, among
them a clamp that never isolates, which only the four-state netlist simulation can show.
The clean-checkout CI run with both levels' mutants took 16 minutes 41 seconds.
