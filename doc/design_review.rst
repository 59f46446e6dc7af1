=========================
Dunlin-UFD design review
=========================

1 Scope
=======

The plan was reviewed against the requirements before design work began, by readers who
had no part in it. Each reader worked concrete cases through the plan and reported only
faults that a failing case shows. A second reading of the plan added cases R2-1 to R2-4.
The fixes are part of the specification.

Rows RL-1 to RL-8 come from a reading of Release 1.0 as the hand-off that chip
integration takes, and row RL-9 from the sign-off of the Release 1.1
candidate. Rows CG-1 to CG-8 are the hazards of the clock gating of Release 1.2
(specification, section 8.5), and row RL-10 a fault of the testbench found on the way.
Rows RL-11 and RL-12 are faults of the layout flows of Release 1.2 that Release 1.3
removes, and row RL-13 a fault found while RL-10 was traced. Rows RL-14 to RL-16 are
faults of the decoder that Release 1.4 repairs. Rows MG-1 to MG-3 come from a reading of
the corrected matching graph (RL-14) against the requirements, by a reader who had no
part in the change, who worked the seams, boundaries and budgets through it.
An open row names no covering test.

2 Findings
==========

The findings are listed below with the test or run that covers each. A bench case named
``directed/NAME`` is a window of the ``test=directed`` run, with its expected output from
the reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A lone defect at uniform weight 2, three edges from the boundary. The ring
       of even singletons it absorbs leaves the root's flags unchanged, so its list
       is never refreshed and the window never ends.
     - Refresh covers every list that took part in a link in the step, as loser or
       winner, and sets every member's grow flag from the merged root (specification, section 5.5).
     - ``directed/dr1_ring_growth``
   * - DR-2
     - high
     - A seam pair loses across the seam while another odd cluster holds the window
       open. Tile 0 never sees the new parity and keeps growing. Two notices in
       either order leave a list keyed to a non-root.
     - Refresh finds the current root of every touched list and takes its parity
       and neutral flag with the answer. Notices only mark lists as touched
       (specification, section 5.5).
     - ``directed/dr2_seam_clusters`` (seam pair with a second odd cluster, and the
       three-tile chain)
   * - DR-3
     - high
     - A link in one tile raises a root's size while another tile is still in find,
       so two tiles choose opposite losers and a cycle forms. An add after a
       refresh changes parity behind it.
     - Barriers between every phase. Sizes change only in the add phase, so all
       union rounds of a step compare one snapshot. Adds go to a root found after
       the last union round (specification, section 5.4).
     - Protocol message model (Dunlin-UFD protocol models, section 2);
       ``directed/dr3_double_join``
   * - DR-4
     - high
     - A boundary edge fills in the step in which its vertex's root is linked. The
       neutral mark reaches the old root and is lost.
     - A full boundary edge is an add of the neutral flag to the current root after
       the union rounds (specification, section 5.4).
     - ``directed/dr4_boundary_and_union``
   * - DR-5
     - high
     - Two tiles send many finds to each other and both input buffers fill with
       requests whose answers need credits the other holds.
     - Two message classes with their own buffers and credits, one request
       outstanding per tile with its response slot, no forwarding, responses and
       adds always absorbed (specification, section 5.6).
     - Protocol message model, ``directed/dr5_seam_path``
   * - DR-6
     - high
     - Power-up in the wrong order asserts and releases the synchronous tile reset
       with the tile clock stopped, so the tile keeps its power-up state.
     - The tile clock runs while tile reset and isolation are held, then reset and
       then isolation are released (specification, sections 8.3 and 6.3).
     - ``test=power_cycle``; four-state simulation of the final top netlist
       (``make top-four-state``, runs/signoff_52.rst)
   * - DR-7
     - high
     - ``rst_n`` during array-off clears POWER, the clamps open, and unknown tile
       outputs reach the top.
     - POWER resets to array-off. No reset opens a clamp (specification, section 8.2).
     - ``test=reset_clk``; four-state simulation of the final top netlist with
       ``rst_n`` pulsed while the array is off (``make top-four-state``,
       runs/signoff_52.rst)
   * - DR-8
     - high
     - A defect whose edges all have weight 0 never grows and the window never
       ends. A weight write in a window unfulls an edge that already joined two
       clusters.
     - Full means counter at least weight. Step 1 resolves the edges full at load.
       Weights are applied only between windows and the write completes then.
     - ``directed/dr8_zero_weight``, ``test=apb_conflicts``
   * - DR-9
     - medium
     - ``presetn`` after an APB write reached clk but before PREADY leaves the
       register changed while the transfer was aborted, and a stale acknowledge can
       pair with the next access.
     - A write that reached clk completes, an earlier one is dropped, and PREADY
       stays low until the acknowledge is idle (specification, section 8.2).
     - ``test=reset_apb``
   * - DR-10
     - high
     - At 15 mW per tile with one VDD_DEC bump row a tile, the top grid alone drops
       3.6 to 4.4% at 1.25 times peak.
     - 0.5% of drop for the tile and 2.5% for the top (0.4% and 2.0% at the
       measured workload), checkerboard bumps over the tiles, M8 and M9 sized by a
       grid-only IR run.
     - Grid-only IR run in runs/; sign-off ir at both levels and the per-rail sum at
       1.25 times the peak power (``make checks-ir``, runs/signoff_52.rst)
   * - DR-11
     - medium
     - An outline sized at 52% from the synthesized area grows to 63 to 73% after
       scan, the tree and hold repair.
     - The outline was first the synthesized area times 1.12 for scan and 1.2 for the
       tree and repair. The first routed tile grew it by 18% and routed at 45.5%, so
       the outline is now the synthesized area times the measured 1.18, at 52%
       (specification, section 9.1).
     - Floorplan check on the placed tile; routed utilization 52.1% in the tile's
       second whole sign-off (runs/signoff_52.rst)
   * - R2-1
     - high
     - Two data errors in the last round between checks A and C are matched to the
       time boundary, and round 0 of the next window shows no defect, so both
       errors are never corrected.
     - The lower time boundary is removed, and a corrected last-round time edge toggles
       its check's round-0 defect in the next window (specification, section 4.4).
     - ``directed/carry_time_boundary``
   * - R2-2
     - high
     - A cluster that reaches the boundary without any link keeps its grow flag, so
       it keeps growing and a later edge gives a wrong correction.
     - Every add, the boundary add included, broadcasts a notice naming the root,
       so the lists of that root are refreshed (specification, section 5.4, 5.5).
     - ``directed/boundary_without_link``
   * - R2-3
     - high
     - Rounds buffered before a power-off and the old difference reference corrupt
       the first windows after power-up.
     - Setting DECODE_EN discards buffered rounds and clears the reference and the
       carry. ``syn_ready`` is low while decoding is disabled (interface description, section 6).
     - ``test=power_cycle``
   * - R2-4
     - medium
     - A weight write while the tiles are off either hangs APB (it waits for a
       stopped tile) or succeeds without effect.
     - A WEIGHT access ends at once with PSLVERR and no effect whenever POWER is
       not on (interface description, section 6).
     - ``test=power_cycle``, ``test=apb_conflicts``
   * - RL-1
     - high
     - The static IR figures are judged at the mean power of the whole peak_workload run,
       whose larger part is the weight load, so each tile's sts_busy is high for 4.2%
       to 7.8% of its cycles and not at the peak that the requirements define.
     - peak_1p0 holds 8 windows in which every tile grows in every growth step by the
       reference model, decoded back to back, and both levels count power from the
       round that completes window 0 to the last trailer. Static IR and the per-rail
       sum were judged again at that load, each rail within its limit.
     - ``test=peak_workload`` (FIGURE peak_growth_pct 100.0), the power and ir checks
       at both levels and ``make checks-ir`` (runs/peak_power.rst)
   * - RL-2
     - medium
     - No bench run fills a tile's 4-entry request buffer, and the occupancy figures
       came from a monitor build outside the repository.
     - The monitor is part of the repository and the buffer's bound is proved over
       every input of the link port (specification, section 5.6).
     - ``make proof-request-buffer`` (k-induction, with a cover that fills, holds and
       drains the buffer), ``make bench-occupancy`` (runs/request_buffer.rst)
   * - RL-3
     - medium
     - The protocol models call for assertions that a root which lost a link never
       points to itself again and that no tile takes a message that its state does not
       expect, and neither is in the RTL.
     - Ten assertions in the tile's RTL on what each tile receives in each phase and on
       roots that lost a link (specification, section 5.8), evaluated in every bench run
       and ignored by synthesis.
     - ``make assertion-cases`` (one bad-input recipe for each assertion), every bench run
       (runs/protocol_assertions.rst)
   * - RL-4
     - medium
     - Mutant survivors at both levels, with the top's 26 of 30 exactly on its bar.
     - A check on the trailer cycles of the random_weights run. The top's four
       remaining all-modules survivors change no port in RTL. Since Release 1.2 the
       top's draw catches 25 of 30. Each proof that would set a survivor aside runs
       under the draw's fixed CPU limit of 20 s, which patience does not scale, and
       ends with no verdict on the flat design. The six survivors (five over all
       modules and control survivor 92) change no output port in any bench run.
     - Open at the top as a 'tool:' row of signoff/pending. The port traces of
       runs/release_1_2.rst, section 6, stand in. ``test=random_weights`` and the
       netlist checks of runs/bench_mutants.rst, section 4, cover the tile.
   * - RL-5
     - medium
     - The top's Liberty views cover func mode only, and their comparison with the top
       was not repeated on the released layout.
     - Views for func, shift and array_off at each corner, each written in a session of
       its own, and a comparison of every port with the routed top.
     - ``make top-views-check`` and its bad-input case (integration notes, section 7.3)
   * - RL-6
     - low
     - No power figure at the operating point or with the array off.
     - Power-only configurations at the operating point (one round every 900 cycles
       at 0.5%, over whole round periods) and with the array off, by rail in the
       integration notes, section 2.3.
     - ``signoff/dunlin_tile_operating.toml``, ``signoff/dunlin_ufd_operating.toml``,
       ``signoff/dunlin_ufd_array_off.toml`` (runs/peak_power.rst)
   * - RL-7
     - medium
     - No spare cells, so an error found after tape-out cannot be mended in metal.
     - Groups of spare cells at both levels, about 1% of each level's cells, placed
       fixed before global placement with inputs tied and outputs open, outside the
       chains, and a metal-only change stage at each level that re-drives a net through
       spares on the routed database (integration notes, section 9).
     - ``make tile-check`` and ``make top-stage-check-cases`` (spare mix, ties and reach),
       ``make tile-eco-rehearsal`` (proof, timing, frozen and metal-only checks, with
       bad changes refused), ``make top-eco-cases`` (runs/tile_spares_eco.rst,
       runs/top_spares_eco.rst)
   * - RL-8
     - medium
     - The top flow's constraint check passes with the resets' set_max_delay removed
       and allows every scan-enable pin whatever drives it.
     - The check requires each reset's bound at its synchronizer and traces every
       allowed scan-enable pin to scan_en through buffers.
     - ``make top-stage-check-cases``, recipes top_stage_check_reset_bound and
       top_stage_check_inverted_enable
   * - RL-9
     - medium
     - The protocol assertions fired in the top's gate-level runs, first at the first
       clk edge of every run and then, in the routed netlist at seeds 2 and 3, at the
       first edge of the tile clock after TCLK_EN is set (187 ns). There a tile's reset
       register, tile id register and input registers still held their starting states,
       since the tile clock had not yet run with TRST set; the clamps hold every tile
       output then, so nothing reaches the top.
     - Closed in the testbench: the assertions are off from time 0 and from the start of
       each POWER write that starts the tile clock, and on again once a POWER write has
       released TRST with the clock running in reset (specification, section 5.8; the
       power-up edges in section 8.3). The RTL is unchanged.
     - The top's gate-level runs, 24 of 24 on the Release 1.1 layouts (run record Release
       1.1); ``make assertion-cases`` still sees each assertion fail on its recipe
   * - CG-1
     - high
     - A tile held in TRST with its clock idle-gated gets no edge, so its reset never
       passes and its outputs stay unknown.
     - Idle gating applies only while TCLK_EN is set, ISO clear and the tile reset
       released for 8 cycles; in every other POWER state the gate follows TCLK_EN
       (specification, sections 6.3 and 8.5).
     - ``test=power_cycle``, ``test=reset_clk``, ``test=reset_both``, the top's gate-level
       runs and the four-state top netlist (``make top-four-state``)
   * - CG-2
     - high
     - A tile woken late misses a command, message, credit or neighbour-bus change, or
       takes it a cycle late.
     - Every term of the gate's enable is known in the cycle before the tile's input
       registers take it, and the assertion offer_while_stopped checks every input of
       every tile in every cycle.
     - ``make assertion-cases`` (recipe assertion_gate_misses_request), ``make
       bench-occupancy`` (the twelve bench runs with every assertion evaluated), round
       interval 134 cycles in the bench
   * - CG-3
     - medium
     - A gate held open changes only the power, so no functional test sees it.
     - The assertion clock_held_open fails when a fully-on tile has had no work for 9
       cycles and its gate is open.
     - ``make assertion-cases`` (recipe assertion_gate_held_open), ``make
       bench-occupancy``, the operating runs of both levels (run record Release 1.2)
   * - CG-4
     - medium
     - Clock-gate enables reach the gates late, or hold fails at the gates.
     - The enables are timed as gating checks in every mode at SS, TT and FF.
     - The sign-off's slack check at both levels (run record Release 1.2)
   * - CG-5
     - medium
     - A register without a reset behind a gate stays unknown after reset
       (``load_rounds_q`` has none and is known only because it loads in every cycle).
     - Inferred gates open during the reset of their registers, and the registers that
       load in every cycle, ``load_rounds_q`` among them, stay on the free clock.
     - ``make top-four-state`` (no unknown flop or output after reset)
   * - CG-6
     - medium
     - A gate whose test enable is not scan_en stops its flops in shift.
     - The scan stage joins every inferred gate's SE pin to the scan_en tree, and the
       RTL's gates take scan_en; the floorplan check counts every SE pin.
     - ``make tile-check`` and its case check_floorplan_gate_tied, ``make
       tile-scan-flush`` and ``make top-scan-flush`` (40 of 40 chains)
   * - CG-7
     - medium
     - Gated branches arrive later than the free registers, which moves the mean arrival
       that the port budgets count from and adds skew.
     - The top builds the gated nets' trees first and the tap trees after them, then
       evens the taps' mean arrivals with trunk buffers before the hierarchy balance
       (specification, section 10).
     - The sign-off's clocks check (port skew) and ``make flat-timing`` (insertion within
       595 ps, skew within 100 ps)
   * - CG-8
     - medium
     - The top's setup slack fell from +101.7 to +31.4 ps at Release 1.1: hold repair
       at global route padded every syndrome input against a reference register picked
       before any wire existed.
     - The global-route stage reads the port budgets once the routes are estimated. On
       the Release 1.1 database that alone gave +92.5 ps at SS with hold +10.3 ps.
     - The sign-off's slack check (run record Release 1.2)
   * - RL-10
     - medium
     - In the sign-off's bench, built in Verilator, no RTL assertion fires: a recipe that
       adds an assertion that always fails to the top passes test=directed there, while
       the project's simulator fires it. The testbench turns the assertions off at time
       0 and on again at a POWER write, and the Verilator build never evaluates them after
       that, so the sign-off's bench, mutant and gate-level runs check none of them. The
       gate-level runs that closed RL-9 therefore did not evaluate them either.
     - The arming block sampled the APB signals on the rising pclk edge, and
       Verilator, which runs the APB master's nonblocking assignments as blocking ones,
       had dropped PSEL there by the end of a POWER write, so ``$asserton`` was never
       reached. The testbench now takes the write's completion on the falling edge and
       keeps the ``$assertoff`` on the rising one.
     - The sign-off's bench at both levels with every assertion armed, and ``make
       assertion-cases ASSERTION_RUNNER=assertion_run_bench`` (run record Release 1.4)
   * - RL-11
     - medium
     - Clock nets that feed clock gates and no register took the signal layers on the
       global routes (M3 for the top's spine halves), while detailed routing put them
       on M6 and M7. The top's registers then spread over 59.3 ps at SS on the global
       routes against 47.8 ps on the detailed ones, and hold repair padded for the
       difference.
     - The global-route stage of each level holds every clock net that reaches no
       register to that level's clock layers (M6 and M7 at the top, M4 to M6 in the
       tile).
     - ``make flat-timing`` (insertion and skew) and the sign-off's clocks check, in
       the release run of Release 1.3
   * - RL-12
     - medium
     - Repair added cells the design does not need. Hold repair padded endpoints that
       already met their margin (2,707 hold buffers at the top's global route), and
       setup repair before detailed routing buffered paths with 60 ps and more to
       spare whenever one endpoint failed (2,391 buffers there).
     - Hold repair fixes only the endpoints that miss a margin of 5 ps plus the
       measured losses to the sign-off and to flat timing, and the top's global-route
       setup repair changes only cells of failing paths.
     - The sign-off's slack check at both levels and ``make flat-timing`` (hold at FF
       in each level and flat), in the release run of Release 1.3
   * - RL-13
     - medium
     - With the testbench's arming fixed, the top's assertions clock_held_open and
       offer_while_stopped fire in every Verilator bench run at both levels, in loop
       instances 1 to 7 only, while the project's simulator fires neither. Inside a
       generate loop, Verilator 5.046 evaluates ``$past``, ``$stable`` and the antecedent
       of ``|=>`` of one iteration against another iteration's signal.
     - The properties of the ``g_gate_check`` loop and lost_root of the tile's
       ``g_vertex`` loop compare registered copies of past values, one set for each
       iteration, in place of those operators.
     - The sign-off's bench at both levels (twelve runs with no assertion failing) and
       each assertion's bad-input recipe in both simulators (run record Release 1.4)
   * - RL-14
     - high
     - The matching graph was not the Z-check graph of the rotated distance-13 code:
       every column took the diagonal E1 from (b, k) to (b+1, k+1), so the checks of
       rows 0 and 6 of columns 1 to 11 held three data qubits each, and 77 of the 84
       checks held other qubits than the code's. A lone X error on data qubit 29 from
       round 1 on (checks 9 and 15) was corrected as qubits 15, 16 and 28 in 4 steps.
     - In odd global columns E1 of (b, k) ends at (b+1, k-1) and is owned by rows 1 to
       6. Each tile takes its columns' parity from ``tile_id[0]`` (specification,
       sections 2.2 to 4.3, interface description, section 3.3).
     - ``directed/lone_data_error``, the model's check that every check holds its
       plaquette, and every regenerated case
   * - RL-15
     - medium
     - An APB read whose acknowledge was in the pclk synchronizer when ``rst_n`` fell
       ended OKAY with PRDATA 0 (ID, POWER and CTRL, for a fall 17 to 27 ns after the
       setup edge). The clk reset cleared the read response, and the acknowledge,
       which crosses in another synchronizer bit than the reset flag, reached pclk one
       edge ahead of the flag.
     - The reset leaves the read response and its error bit alone until the
       synchronized request is low, so such a read ends OKAY with the register's value
       or with PSLVERR, and both are still cleared within the reset.
     - The reset_clk run: reads of ID, POWER and CTRL with the fall of ``rst_n`` at
       each of 34 clk cycles after their setup edge
   * - RL-16
     - medium
     - A CTRL write that set DECODE_EN in the cycle in which a trailer entered the
       output buffer dropped the carry of the window after it. The discard flag took
       BUSY, which is still high in that cycle, and lasted through the next window.
     - The flag is not set for the window whose trailer is taken in that cycle, which
       has already sent its carry words.
     - The apb_conflicts run: the write acting in each clk cycle from 14 before to 9
       after the trailer, with the next two windows against the model
   * - MG-1
     - medium
     - On the corrected graph the protocol case dr3_chain_three_tiles keeps one edge
       between clusters A and B, since E1 of (1,3,3) ends at (1,4,2), so no union is
       refused and the case no longer reaches the collision that it stands for.
     - Cluster B is rebuilt as (1,3,4), (1,4,3), (1,4,4) and (1,5,4), so that E1 of
       (1,2,3) from tile 0 and E0 of (1,3,3) from tile 1 both join A to B (protocol
       models, section 8.1).
     - ``protocol/dr3_chain_three_tiles``
   * - MG-2
     - low
     - The neighbour-bus table named the E1 neighbour of a seam vertex as row k-1 or
       k+1 of the west tile, which lies outside 0 to 6 at rows 0 and 6, where a reader
       could index a real vertex.
     - Where no E1 ends at the seam vertex its bit is 0 in every mode (interface
       description, section 3.3).
     - The bench's edge_slots and directed runs, which close every inner E1 slot
   * - MG-3
     - low
     - The even-column E1 row of the edge table named an east boundary that no even
       column reaches, and the bus index i shared its name with the E1 pair index.
     - The row names no boundary, and the bus index is n.
     -
