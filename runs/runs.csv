run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,ir_vdd_pct,ir_vdd_dec_pct,ir_vss_pct,record
top_ir_grid,top,power grid (grid only),,,,,,,,0.61,0.72,0.82,Top level: grid-only IR drop; strap sizing
top_synth,top,synthesis,7,0,,,,5117.4,34736,,,,Top level: first synthesis and detailed placement
top_global_place,top,global placement,-5628.0,-18890534.5,1.3,0.098,,5110.2,34707,,,,Top level: first synthesis and detailed placement
top_detail_place,top,detailed placement,-214.6,-305497.8,1.3,,,5337.5,37534,,,,Top level: first synthesis and detailed placement
tile_place_v64,tile,detailed placement (64 vertex units),19.7,0.0,25.4,0,,5890.4,42830,,,,Tile: first floorplan and placement
tile_global_place,tile,global placement,171.1,0.0,19.2,0.099,,3867.7,26903,,,,Tile: first floorplan and placement
tile_place,tile,detailed placement,141.5,0.0,30.1,0,,3936.0,27571,,,,Tile: first floorplan and placement
top_v48_synth,top,synthesis (RTL before the timing changes),0.1,0,,,,4782.2,33039,,,,Top level: setup closure at detailed placement
top_v48_global_place,top,global placement (RTL before the timing changes),-481.9,-52353.3,0.5,0.091,,5150.5,37180,,,,Top level: setup closure at detailed placement
top_v48_detail_place,top,detailed placement (RTL before the timing changes),-187.4,-29541.3,0.8,,,5208.9,38216,,,,Top level: setup closure at detailed placement
top_timing_r1,top,detailed placement (reset flop in every unit),28.5,0.0,0.9,,,5452.8,38804,,,,Top level: setup closure at detailed placement
top_timing_r2,top,detailed placement (reset flop in the crossbar alone),-233.9,-29881.1,1.0,,,5447.0,39780,,,,Top level: setup closure at detailed placement
top_timing_synth,top,synthesis,0.7,0,,,,5007.4,33630,,,,Top level: setup closure at detailed placement
top_timing_global_place,top,global placement,-183.4,-641.5,1.3,0.095,,5370.8,37528,,,,Top level: setup closure at detailed placement
top_timing_detail_place,top,detailed placement,57.0,0.0,1.4,,,5433.1,38637,,,,Top level: setup closure at detailed placement
tile_defined_reads_detail_place,tile,detailed placement (array reads defined for every index),128.3,0.0,24.8,,,3934.5,27716,,,,Tile: array reads defined for the strict equivalence proof
top_scan_synth,top,synthesis,4.0,0,,,,5000.7,34242,,,,Top level: scan chains and the placed tile's views
top_scan_global_place,top,global placement,-330.1,-11875.7,13.7,0.093,,6356.5,42106,,,,Top level: scan chains and the placed tile's views
top_scan_stitch,top,scan stitch,-343.1,-14850.4,26.6,,,6426.5,42789,,,,Top level: scan chains and the placed tile's views
top_scan_s0,top,detailed placement (repair_design only),-229.3,-8642.6,-8.5,,,6545.3,44840,,,,Top level: scan chains and the placed tile's views
top_scan_s1,top,detailed placement (setup repair with logic rebuilt),173.2,0.0,-8.5,,,6454.5,43287,,,,Top level: scan chains and the placed tile's views
top_scan_s2,top,detailed placement (setup repair with logic kept),122.9,0.0,-8.3,,,6440.2,43198,,,,Top level: scan chains and the placed tile's views
top_scan_detail_place,top,detailed placement,133.1,0.0,16.3,,,6454.0,43397,,,,Top level: scan chains and the placed tile's views
top_ir_grid_real_tile,top,power grid (grid only; die 424.8 um wide on the tile's own outline),,,,,,,,0.47,0.75,0.71,Top level: grid-only IR drop; strap sizing
tile_signoff,tile,whole sign-off,176.0,0,8.6,0,0,3958.8,26519,,,,Tile: first whole sign-off run
top_signoff,top,whole sign-off,94.3,0,10.6,0,0,6395.9,42075,0.560,0.573,0.754,Top: first whole sign-off run
tile_52_hold10,tile,final (flow report; hold margin 10 ps),177.0,0.0,10.4,0,0,4000.4,26663,,,,Tile and top on the 52% tile outline
tile_52,tile,sign-off without bench and decks (hold margin 15 ps),179.8,0,13.6,0,,3965.8,26758,,,,Tile and top on the 52% tile outline
top_52_a,top,detailed route (failed; global route figures),-17.5,-311.3,-3.4,,55,6545.6,44883,,,,Tile and top on the 52% tile outline
top_52,top,sign-off without bench and decks (top power alone),101.7,0,11.1,888,,6486.7,42122,0.614,0,0.647,Tile and top on the 52% tile outline
tile_signoff_52,tile,whole sign-off,179.8,0,13.6,0,0,3965.8,26758,,,,Second whole sign-off of both levels
top_signoff_52_ports,top,whole sign-off (top synthesized on the tile ports),103.8,0,10.1,,0,6445.0,42333,0.579,0.685,0.948,Second whole sign-off of both levels
top_signoff_52,top,whole sign-off,101.7,0,11.1,888,0,6486.7,42122,0.614,0.685,0.963,Second whole sign-off of both levels
tile_release_1_0,tile,whole sign-off and release bars (make signoff; make release),179.8,0,13.6,0,0,3965.8,26758,,,,Release 1.0 of Dunlin-UFD
top_release_1_0,top,whole sign-off and release bars (make signoff; make release),101.7,0,11.1,888,0,6486.7,42122,0.614,0.685,0.963,Release 1.0 of Dunlin-UFD
tile_spares,tile,whole sign-off with spare cells,180.0,0,13.8,0,0,3985.2,26826,0.246,,0.198,Tile spare cells and the metal-only change rehearsal
tile_eco_rehearsal,tile,metal-only change (timing and frozen checks),180.0,0,13.8,,0,,26826,,,,Tile spare cells and the metal-only change rehearsal
top_spares,top,design timing placement routing structure grid with spare cells,83.8,0,10.3,,0,6528.9,42576,,,,Top spare cells and the metal-only change stage
top_peak_power,top,power and IR at the peak workload's interval (--only power;ir),,,,,,,,0.616,0.699,0.966,Power and IR at the peak workload's interval
tile_candidate_1_1,tile,whole sign-off (make signoff at b850635),180.0,0,13.8,0,0,3985.2,26826,0.248,,,Release 1.1 candidate runs
top_candidate_1_1,top,whole sign-off (make signoff at b850635; gatesim failed),31.4,0,9.8,,0,6594.2,42855,0.674,0.690,0.951,Release 1.1 candidate runs
tile_release_1_1,tile,whole sign-off and release bars (make signoff and make release at 1cd3e4c),180.0,0,13.8,0,0,3985.2,26826,0.248,,,Release 1.1 of Dunlin-UFD
top_release_1_1,top,whole sign-off and release bars (make signoff and make release at 1cd3e4c),31.4,0,9.8,,0,6594.2,42855,0.674,0.690,0.951,Release 1.1 of Dunlin-UFD
top_trial_budgets,top,"slack, clocks, sdc and electrical on the gated top with budgets read after the global routes (build/so-top-t1)",62.4,0,4.6,,,,44075,,,,Clock gating of Release 1.2: trials
top_trial_tile32,top,"slack, clocks, sdc and electrical on the top over the tile gated from 32 bits (build/so-top-t2)",35.8,0,8.1,,,,50307,,,,Clock gating of Release 1.2: trials
tile_release_1_2,tile,whole sign-off (clean-checkout make signoff at 16b591b; SIGNOFF PASS),185.5,0,13.9,0,0,3953.1,26724,0.153,,0.175,Release 1.2 of Dunlin-UFD
top_release_1_2_16b591b,top,whole sign-off (clean-checkout make signoff at 16b591b; mutants failed),35.8,0,8.1,,0,7186.1,50307,0.383,0.472,0.566,Release 1.2 of Dunlin-UFD
top_release_1_2,top,whole sign-off at 8837185 in the project's build (mutants open; levels run again),65.2,0,7.9,,0,7098.5,48659,0.381,0.472,0.616,Release 1.2 of Dunlin-UFD
tile_release_1_2_1f1a53b,tile,whole sign-off (clean-checkout make signoff at 1f1a53b; SIGNOFF PASS),185.5,0,13.9,0,0,3953.1,26724,0.153,,0.175,Release 1.2 of Dunlin-UFD
top_release_1_2_1f1a53b,top,whole sign-off (clean-checkout make signoff at 1f1a53b; SIGNOFF OPEN on the mutants' tool row),65.2,0,7.9,,0,7098.5,48659,0.381,0.472,0.616,Release 1.2 of Dunlin-UFD
top_eco_release_1_2,top,"frozen, equiv, slack and routing on the top's rehearsal change of the release layout (build/so-top-eco)",65.2,0,7.9,,,,48659,,,,Release 1.2 of Dunlin-UFD
top_trial_gr_flow,top,"global-route stage alone at 4 threads on the 10_cts database of 8837185, as in the flow",41.6,,10.2,,,,48659,,,,Clock gating of Release 1.2: trials
top_trial_gr_clock_layers,top,"global-route stage alone, clock nets that feed gates and no register held to M6 and M7",32.6,,10.3,,,,47397,,,,Clock gating of Release 1.2: trials
top_trial_dr_clock_layers,top,"slack, clocks and routing on the top routed with the clock nets that feed gates held to M6 and M7 (trial, 4 threads)",60.5,,9.3,,0,,47397,,,,Clock gating of Release 1.2: trials
top_hold_by_need_margin_10,top,"slack check on the top with clock layers held and hold and setup repair by need, hold margin 10 ps (build/so13-top-slack1)",63.9,0,4.9,,,,44219,,,,Release 1.3 of Dunlin-UFD
top_hold_margin_15_first_tile,top,"flow through detailed routing, hold margin 15 ps, on the tile's views before its setup repair at finish",52.8,,12.3,,0,,44961,,,,Release 1.3 of Dunlin-UFD
top_hold_margin_15,top,"flow through detailed routing, hold margin 15 ps, final tile",56.9,,11.8,,0,,45807,,,,Release 1.3 of Dunlin-UFD
top_place_no_kept_buffers,top,"flow through detailed routing, timing-driven placement without its kept buffers (not taken)",41.7,,12.1,,0,,45593,,,,Release 1.3 of Dunlin-UFD
top_place_setup_by_need,top,"flow through detailed routing, setup repair of failing paths alone at detailed placement (not taken)",48.5,,11.1,,0,,45542,,,,Release 1.3 of Dunlin-UFD
top_leaf_clock_layers,top,"slack check on the top with the leaf clock nets held to M4 to M7 as released (build/so13-top-slack3)",71.5,0,10.8,,0,,45676,,,,Release 1.3 of Dunlin-UFD
tile_hold_margin_7,tile,"slack check on the tile with clock layers held and hold margin 7 ps, before the setup repair at finish (build/so13-tile-slack2)",180.8,0,5.6,,,,25804,,,,Release 1.3 of Dunlin-UFD
tile_project_1_3,tile,"whole sign-off in the project's build, --record (SIGNOFF PASS, 27 checks)",205.6,0,5.7,,0,3886.7,25804,,,,Release 1.3 of Dunlin-UFD
top_eco_release_1_3,top,"frozen, equiv, slack and routing on the top's rehearsal change of the Release 1.3 layout (build/so13-top-eco)",71.5,0,10.8,,,,45676,,,,Release 1.3 of Dunlin-UFD
tile_release_1_3,tile,whole and release sign-off (clean-checkout make signoff at a456c4a and make release at 36e2eb0; SIGNOFF PASS),205.6,0,5.7,,0,3886.7,25804,,,,Release 1.3 of Dunlin-UFD
top_release_1_3,top,whole sign-off (clean-checkout make signoff at a456c4a; SIGNOFF OPEN on the mutants' tool row),71.5,0,10.8,,0,6784.2,45676,0.404,0.472,0.622,Release 1.3 of Dunlin-UFD
top_margin_15_rtl_1_4,top,"slack check (--only timing) of the top laid out with hold margin 15 ps, RTL with the rst_n read and carry repairs and the graph of Release 1.3",40.1,0,9.1,,,,45581,,,,Release 1.4 of Dunlin-UFD
top_margin_11_clk_inputs,top,"slack check (--only timing), hold margin 11 ps and 7 ps more at the syndrome, cor_ready and clk scan inputs, same RTL",49.6,0,6.8,,,,44383,,,,Release 1.4 of Dunlin-UFD
top_margin_11_syn_scan,top,"slack check (--only timing), hold margin 11 ps and 7 ps more at the syndrome and clk scan inputs only, same RTL",45.2,0,6.1,,,,44338,,,,Release 1.4 of Dunlin-UFD
tile_first_clean_1_4,tile,"whole sign-off in the first clean checkout at 5c4a9c9 (SIGNOFF FAIL on structure: an unread-input entry for seam bits that the corrected graph reads)",209.5,0,6.2,,0,3911.5,25935,,,,Release 1.4 of Dunlin-UFD
tile_release_1_4,tile,"whole sign-off, clean-checkout make signoff at b66c2b4 with --record (SIGNOFF PASS, 27 checks)",209.5,0,6.2,,0,3911.5,25935,,,,Release 1.4 of Dunlin-UFD
top_release_1_4,top,"whole sign-off, same make signoff, clone at 146c825 (SIGNOFF PASS, 29 checks)",57.5,0,6.7,,0,6638.1,43625,0.393,0.437,0.607,Release 1.4 of Dunlin-UFD
