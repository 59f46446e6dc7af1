=========================
Dunlin-UFD design review
=========================

1 Scope
=======

The plan was reviewed against the requirements before design work began, by readers who
had no part in it. Each reader worked concrete cases through the plan and reported only
faults that a failing case shows. A second reading of the plan added cases R2-1 to R2-4.
The fixes are part of the specification.

2 Findings
==========

The findings are listed below with the test or run that covers each. A bench case named
``directed/NAME`` is a window of the ``test=directed`` run, with its expected output from
the reference model.

=====  ========  ========================================  ========================================  ==================================
ID     Severity  Failing case                              Fix                                       Covered by
=====  ========  ========================================  ========================================  ==================================
DR-1   high      A lone defect at uniform weight 2, three  Refresh covers every list that took part  ``directed/dr1_ring_growth``
                 edges from the boundary. The ring of      in a link in the step, as loser or
                 even singletons it absorbs leaves the     winner, and sets every member's grow
                 root's flags unchanged, so its list is    flag from the merged root (spec 5.5).
                 never refreshed and the window never
                 ends.
DR-2   high      A seam pair loses across the seam while   Refresh finds the current root of every   ``directed/dr2_seam_pair``,
                 another odd cluster holds the window      touched list and takes its parity and     ``directed/dr2_three_tile_chain``
                 open. Tile 0 never sees the new parity    neutral flag with the answer. Notices
                 and keeps growing. Two notices in either  only mark lists as touched (spec 5.5).
                 order leave a list keyed to a non-root.
DR-3   high      A link in one tile raises a root's size   Barriers between every phase. Sizes       Protocol message model (spec 5.3,
                 while another tile is still in find, so   change only in the add phase, so all      protocol models 2), ``directed/
                 two tiles choose opposite losers and a    union rounds of a step compare one        dr3_double_edge``
                 cycle forms. An add after a refresh       snapshot. Adds go to a root found after
                 changes parity behind it.                 the last union round (spec 5.4).
DR-4   high      A boundary edge fills in the step in      A full boundary edge is an add of the     ``directed/dr4_boundary_and_link``
                 which its vertex's root is linked. The    neutral flag to the current root after
                 neutral mark reaches the old root and is  the union rounds (spec 5.4).
                 lost.
DR-5   high      Two tiles send many finds to each other   Two message classes with their own        Protocol message model,
                 and both input buffers fill with          buffers and credits, one request          ``directed/dr5_seam_stress``
                 requests whose answers need credits the   outstanding per tile with its response
                 other holds.                              slot, no forwarding, responses and adds
                                                           always absorbed (spec 5.6).
DR-6   high      Power-up in the wrong order asserts and   The tile clock runs while tile reset and  ``test=power_cycle``; four-state
                 releases the synchronous tile reset with  isolation are held, then reset and then   netlist simulation (not run yet)
                 the tile clock stopped, so the tile       isolation are released (spec 8.3, 6.3).
                 keeps its power-up state.
DR-7   high      ``rst_n`` during array-off clears POWER,  POWER resets to array-off. No reset       ``test=reset_clk``; four-state
                 the clamps open, and unknown tile         opens a clamp (spec 8.2).                 netlist simulation (not run yet)
                 outputs reach the top.
DR-8   high      A defect whose edges all have weight 0    Full means counter at least weight.       ``directed/dr8_weight_zero``,
                 never grows and the window never ends.    Step 1 resolves the edges full at load.   ``test=apb_conflicts``
                 A weight write in a window unfulls an     Weights are applied only between windows
                 edge that already joined two clusters.    and the write completes then.
DR-9   medium    ``presetn`` after an APB write reached    A write that reached clk completes, an    ``test=reset_apb``
                 clk but before PREADY leaves the          earlier one is dropped, and PREADY stays
                 register changed while the transfer was   low until the acknowledge is idle
                 aborted, and a stale acknowledge can      (spec 8.2).
                 pair with the next access.
DR-10  high      At 15 mW per tile with one VDD_DEC bump   0.5% of drop for the tile and 2.5% for    Grid-only IR run in runs/;
                 row a tile, the top grid alone drops      the top (0.4% and 2.0% at the measured    signoff ir at both levels (not
                 3.6 to 4.4% at 1.25 times peak.           workload), checkerboard bumps over the    run yet)
                                                           tiles, M8 and M9 sized by a grid-only
                                                           IR run.
DR-11  medium    An outline sized at 52% from the          The outline is the synthesized area       Floorplan check on the placed
                 synthesized area grows to 63 to 73%       times 1.12 for scan and 1.2 for the tree  tile; routed utilization (not
                 after scan, the tree and hold repair.     and repair, corrected after the first     run yet)
                                                           placement with a tree.
R2-1   high      Two data errors in round 5 between        The lower time boundary is removed. A     ``directed/time_carry``
                 checks A and C are matched to the time    corrected round-5 time edge toggles its
                 boundary, and round 0 of the next window  check's round-0 defect in the next
                 shows no defect, so both errors are       window (spec 4.4).
                 never corrected.
R2-2   high      A cluster that reaches the boundary       Every add, the boundary add included,     ``directed/boundary_no_link``
                 without any link keeps its grow flag,     broadcasts a notice naming the root, so
                 so it keeps growing and a later edge      the lists of that root are refreshed
                 gives a wrong correction.                 (spec 5.4, 5.5).
R2-3   high      Rounds buffered before a power-off and    Setting DECODE_EN discards buffered       ``test=power_cycle``
                 the old difference reference corrupt the  rounds and clears the reference and the
                 first windows after power-up.             carry. ``syn_ready`` is low while
                                                           decoding is disabled (interface 6).
R2-4   medium    A weight write while the tiles are off    A WEIGHT access ends at once with         ``test=power_cycle``,
                 either hangs APB (it waits for a stopped  PSLVERR and no effect whenever POWER is   ``test=apb_conflicts``
                 tile) or succeeds without effect.         not on (interface 6).
=====  ========  ========================================  ========================================  ==================================
