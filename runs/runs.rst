Runs
====

One row for each run that decided something. Timing is setup at SS with 5%
OCV and 3% setup uncertainty; up to placement the clocks are ideal. Hold is
at FF from the clock tree on. Overflow and DRC are measured from routing on.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps), by clock
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - SRAM access, R0 and R90
     - detailed route
     -
     -
     -
     -
     - R0: 0, R90: no access point
     - 56.7 x 124 um
     - ``sram_access.rst``
   * - lane, TAPS = 5
     - placement
     - clk_core −15.1
     - −40.2
     - not run
     - not run
     - not run
     - 4,730 um² cells, die 98.5 x 87.2 um
     - ``synthesis.rst``
   * - lane, TAPS = 4, commit 2c36263
     - placement
     - clk_core −28.3, clk_div2 +131.8, clk_div4 +281.5
     - −812.9
     - not run
     - not run
     - not run
     - 4,191 um² cells, die 92.6 x 82.1 um, 62.6% placed
     - ``lane_place.rst``
   * - top, first synthesis
     - placement
     -
     -
     -
     -
     - DPL-0036 on 14 cells
     - die 490.8 x 141.3 um
     - ``top_place.rst``
   * - top, first synthesis
     - placement
     - clk_core −238.6, clk_div2 −949.0, clk_div4 −1,106.6
     - −423,027
     - not run
     - not run
     - not run
     - die 488.4 x 141.3 um
     - ``top_place.rst``
   * - top, commit 35d9df5
     - placement
     - clk_core −171.9, clk_div2 −179.2, clk_div4 −362.5
     - −45,420
     - not run
     - not run
     - not run
     - die 466.9 x 136.1 um, SLVT 24.2%
     - ``top_place.rst``

   * - lane, outline for 58% final, commit 7b47cbd
     - clock tree
     - −1.0 (all clocks)
     - −2.5
     - +13.4
     - not run
     - not run
     - 58.5% of the core, SLVT 20.0%
     - ``lane_signoff.rst``
   * - same
     - global route, repaired
     - −18.2
     - −78.9
     - +15.1
     - 0
     - not run
     - 184,575 um of wire
     - ``lane_signoff.rst``
   * - same
     - final, extracted
     - +8.4
     - 0
     - +10.6
     - 0
     - 0
     - 4,747 um² cells, 59.0% of the core, die 97.96 x 86.67 um
     - ``lane_signoff.rst``
   * - same
     - sign-off, both modes, SS, TT, FF
     - +8.4
     - 0
     - +11.4
     - 0
     - 0 beyond stock
     - IR drop 0.31%, 17.6 mW at TT
     - ``lane_signoff.rst``
   * - top, commit 783aed2
     - placement
     - clk_core +37.0, clk_div2 −68.6, clk_div4 +96.3
     - −554.3
     - not run
     - not run
     - not run
     - die 488.4 x 140.7 um, SLVT 16.2%
     - ``top_place.rst``
   * - same
     - clock tree and hold repair
     - clk_core −601.6, clk_div2 +23.6, clk_div4 +3.2
     - −2,930
     - −179.7
     - not run
     - not run
     - 881 hold buffers
     - ``top_route.rst``
   * - same
     - global route
     -
     -
     -
     - stopped, ``GRT-0228``; 17,366 of 19,980 markers over the lanes
     - not run
     -
     - ``top_route.rst``

   * - top, 80 um strip, hub fixed before placement, commit e8fd934
     - placement
     - clk_core +10.5, clk_div2 +68.6, clk_div4 +111.8
     - 0
     - not run
     - not run
     - not run
     - die 488.4 x 170.7 um, 21.1% of the free area, SLVT 16.4%
     - ``top_route.rst``
   * - same
     - clock tree and hold repair
     - clk_core +0.5, clk_div2 +53.1, clk_div4 +65.8
     - 0
     - +9.4
     - not run
     - not run
     -
     - ``top_route.rst``
   * - same
     - global route
     -
     -
     -
     - stopped, ``GRT-0228``; 15,688 of 18,000 markers over the lanes
     - not run
     -
     - ``top_route.rst``
   * - same, lane abstract blocking the core only (scratch)
     - global route
     -
     -
     -
     - stopped, ``GRT-0228``
     - not run
     -
     - ``top_route.rst``
   * - same database, trunk rule off (scratch)
     - global route, 3 iterations
     -
     -
     -
     - 25,389 (7,561 over the lanes, 3,953 at the tap snapshot SRAM)
     - not run
     -
     - ``top_route.rst``
   * - top, channels cleared, tap snapshot SRAM at the west end, commit 1df5137
     - placement
     - clk_core −100.6, clk_div2 −46.2, clk_div4 +141.8
     - −1,706
     - not run
     - 0 after 20 iterations (placed database, no tree)
     - not run
     - 78,299 instances, 21.0% of the free area, SLVT 16.8%
     - ``top_route.rst``
   * - same, target density 0.40 (scratch)
     - placement
     - clk_core −124.6, clk_div2 −87.0, clk_div4 +176.0
     - −2,686
     - not run
     - 0 after 20 iterations, 18% less wire
     - not run
     - 77,031 instances
     - ``top_route.rst``
   * - same as 1df5137
     - clock tree and hold repair
     - clk_core +6.2, clk_div2 +16.4, clk_div4 +94.2
     - 0
     - +12.4
     - not run
     - not run
     - 2,049 hold buffers
     - ``top_route.rst``
   * - same, stale scratch lane abstract in the build
     - global route and repair
     - −68.2 after repair (−659.3 before)
     - −114.7
     - not run
     - 0 after 37 iterations
     - ``DRT-0073`` at pin access
     -
     - ``top_route.rst``
   * - same, lane blockage made the full outline
     - global route
     -
     -
     -
     - 135 after 50 iterations (M6 beside the SRAM pin edges), ``GRT-0116``
     - not run
     -
     - ``top_route.rst``
   * - same, lane blockage made the full outline, 30 iterations, commit 970f38d
     - detailed route and final (no ECO)
     - −182.4 at SS (npca_data to the RLS, clk_div4)
     - −5,677
     - −406.3 at FF (sign-off)
     - 55 after global route
     - 0 markers, 0 antenna nets
     - 81,786 instances, 9,447 um² of cells
     - ``top_route.rst``, ``top_signoff.rst``
   * - same database, full sign-off run (commit 03617c7 configuration)
     - sign-off
     - −182.4 at SS (setup), 118 endpoints
     - −5,677
     - −335.2 at SS, −406 at FF (sign-off)
     -
     - see ``top_signoff.rst``
     - 66,551 cells counted by the size check
     - ``top_signoff.rst``
   * - lane built by make at 10 threads, commit 521bb20 flow
     - final and sign-off
     - +2.9 at SS
     - 0
     - +11.6 (sign-off)
     -
     - 0 markers, SIGNOFF PASS
     - 4,745.6 um² of cells
     - ``runs/signoff.csv``
   * - top, fifth attempt, clean rebuild, commit 27af37d
     - placement
     - clk_core −19.1, clk_div2 −224.1, clk_div4 −238.8
     - −7,326
     - not run
     - not run
     - not run
     - 79,089 instances, 1,158,569 um of wire at global placement
     - ``top_route.rst``
   * - same
     - clock tree and hold repair
     - clk_core +7.8, clk_div2 +1.1, clk_div4 +0.8
     - 0
     - +8.6
     - not run
     - not run
     -
     - ``top_route.rst``
   * - same, rules off the clock nets, commit 73ab2b6
     - global route
     - −2,702.5 before repair
     - −600,785
     - not run
     - 386 after 30 iterations (east bay); repair stopped after 35 minutes
     - not run
     - 1,728,042 um of global routes
     - ``top_route.rst``
   * - same flow, signed-off lane build's Liberty (scratch)
     - placement to global route
     - placed −46.5 / −9.9 / +213.2; tree 0.0 / +3.6 / +176.7
     - −421
     - +11.9
     - 0 after global route; repair stopped with ``GRT-0228``
     - not run
     - 962,547 um of wire at global placement, 1,401,773 um of global routes
     - ``top_route.rst``
   * - same flow, resizer changes not kept in timing-driven placement (scratch)
     - placement
     - clk_core −361.6, clk_div2 −569.5, clk_div4 −1,682.2
     - −231,352
     - not run
     - not run
     - not run
     - 82,462 instances, 1,547,458 um of wire at global placement
     - ``top_route.rst``

   * - top placement trials: density 0.28 / 0.45 / 0.60, timing-driven or not, two lane builds (scratch)
     - placement
     - see ``top_route.rst``, sixth attempt
     -
     - not run
     - 0 at global route for 0.45 and 0.60 (no tree)
     - not run
     - 1,158,569 / 962,547 um at 0.28; 758,103 / 759,395 at 0.45; 695,193 / 694,483 at 0.60
     - ``top_route.rst``
   * - top, sixth attempt (density 0.60), ``make`` at 14 threads
     - placement, tree
     - placed −121.8 / −52.8 / +179.4; tree +2.0 / +7.1 / +134.4
     - −1,675 placed
     - +9.6
     - not run
     - not run
     - 76,310 instances, 695,193 um of wire
     - ``top_route.rst``
   * - same
     - route
     - −73.8 at global route, +0.5 repaired; −24.8 extracted
     - −133.5 extracted
     - −62.7 extracted
     - 0 after the first global route pass
     - 0 markers, 0 antenna nets
     - 1,045,889 um of global routes, 893,980 um routed
     - ``top_route.rst``
   * - same
     - ECO (setup at SS, hold at FF, one detailed route), final
     - −2.8 at SS
     - −5.9
     - −3.0 at FF
     - not run
     - 0 markers, 0 antenna nets
     - 80,144 cells, 59.6% of the core with the lanes
     - ``top_route.rst``
   * - top, sixth attempt, full sign-off run (``--record``, commit eeba526)
     - sign-off
     - −2.8 at SS in func
     - −5.9
     - −7.9 at FF in func, −3.0 in shift
     -
     - DRC and routing checks pass
     - 66,551 cells by the sign-off count
     - ``top_signoff.rst``

   * - top, sixth attempt's route, ECO with electrical repair (margins 20 and 25 ps, commit f6c6436)
     - ECO round 1, then round 2's setup step
     - +20.1 on estimates, −102.5 after the hold step's route
     - −3,518.0
     - −1.6 at FF (1,261 hold buffers)
     - not run
     - 0 markers after round 1; round 2 stopped (GRT-0703)
     - 508 slew misses before, 44 on estimates, 155 after the route
     - ``top_route.rst``
   * - top, sixth attempt's ECO database with a Vt-swap round (no wire moved)
     - ECO round 2, final
     - +20.1 at SS
     - 0.0
     - +0.5 at FF in the flow, −4.6 by the sign-off slack check (20 endpoints)
     - not run
     - wires of the sixth attempt
     - 497 slew and 2 capacitance misses at SS (flow)
     - ``top_route.rst``
   * - top, synthesis for area (commit aed4f85)
     - placement, density 0.60
     - clk_core −71.6, clk_div2 −4.8, clk_div4 −0.8
     - not recorded
     - not run
     - not run
     - not run
     - 49,730 cells synthesized, 47,135 by the sign-off count
     - ``synthesis.rst``
   * - top, new clock structure (commit 033b624, old synthesis)
     - clock tree
     - −0.2 / +1.5 / +98.6 after repair
     - not recorded
     - not run
     - not run
     - not run
     - clk_core skew 71.8 ps at SS, worst insertion 627.5 ps, clock slew at TT 44.0 ps
     - ``top_clock_tree.rst``

   * - both levels, seventh attempt: ``make -j2 signoff THREADS=12`` from a clean clone (commits ae050ea to 79e6db5)
     - lane, all stages
     - +2.9 at SS (database identical to the sixth attempt's)
     - 0.0
     - +11.6 at FF
     - 0
     - 0 markers
     - 34,046 cells synthesized
     - ``clean_build.rst``
   * - same, top
     - placement, tree
     - placed −142.1 / +0.6 / +158.9; tree −0.3 / +16.1 / +144.8
     - −1,232.7 placed
     - +15.0
     - not run
     - not run
     - 49,430 cells synthesized, 60,581 instances placed, lane pins within 1.3 ps
     - ``clean_build.rst``
   * - same, first route with electrical repair before the global route (commit 8865cdd)
     - route
     - −154.7 at global route
     - −7,887.1
     - not run
     - 0
     - stopped with GRT-0229 in the repair's incremental global route
     - 273 slew misses on the scaled wire model before, 0 after
     - ``clean_build.rst``
   * - same, route as before (commit cd07c31)
     - route
     - −227.7 at global route, −26.8 repaired, −64.6 extracted
     - −434.8 extracted
     - −84.5 extracted
     - 0
     - 0 markers, 0 antenna nets
     - 904,639 um of global routes, 784,646 um routed
     - ``clean_build.rst``
   * - same
     - ECO (setup, hold with one detailed route, Vt swaps), final
     - −41.3 after the hold route, +7.7 after the setup swaps, −23.7 final
     - −60.1
     - +0.1 after the hold route, +9.7 after the hold swaps
     - not run
     - 0 markers, 0 antenna nets
     - 63,167 cells, 57.2% of the core, SLVT 10.7%; 98 hold buffers, 1,289 cells slowed
     - ``clean_build.rst``
   * - top, seventh attempt's route database, ECO with an electrical repair on the extraction
     - ECO (setup, hold with one detailed route, Vt swaps)
     - +5.3 repaired on estimates, −999.2 after the hold route
     - −165,434.8 after the hold route
     - −31.2 after the hold route
     - not run
     - 0 markers; final stopped on 3 overlapping cells (DPL-0033)
     - 300 repair buffers, 70 cells resized, 740 nets routed again
     - ``top_eco_restart.rst``
   * - same database, ECO without the electrical repair, constraints read after the extraction, two clock leaves sized up, give-back session (commit e45998c)
     - ECO, Vt swaps, give-back, final
     - +5.3 repaired on estimates, −38.5 after the hold route, +1.0 after the setup swaps, −15.7 after the hold swaps, +1.2 after the give-back and final
     - 0.0 final
     - −5.3 after the hold route, +1.0 after the hold swaps
     - not run
     - 0 markers, 0 antenna nets
     - 63,089 cells, 57.2% of the core, SLVT 10.8%; 1,200 cells slowed, 2 given back
     - ``top_eco_restart.rst``
   * - lane with 35 ps of hold allowance between the core clocks (commit f308288)
     - placement to final
     - −4.1 after the tree, −12.0 at global route after repair, +7.0 final (sign-off +7.0)
     - 0.0 final
     - +11.2 after the tree, −0.9 final on one endpoint (sign-off +1.6)
     - 0
     - 0 markers, 0 antenna nets
     - 40,915 cells, 60.3% of the core, SLVT 21.1%; 1,276 hold buffers at the tree
     - ``closure_rebuild.rst``
   * - top on that lane, lock-up latch, wires cut at 100 um at placement (commits f308288, 177184c)
     - floorplan to final
     - −130.9 / −40.2 / +170.6 placed; +0.2 / +0.7 / +168.2 after the tree; −27.9 at global route after repair; −55.3 on the extraction, +3.1 after the Vt swaps, +4.1 final (sign-off +4.1)
     - 0.0 final
     - +10.4 after the hold stage, −4.3 after the hold route, +5.3 after the hold swaps (sign-off +5.3)
     - 0
     - 0 markers in the flow; sign-off finds a short of two nets at one cell's M1 pins
     - 65,722 cells, 57.8% of the core, SLVT 10.3%; 2,415 placement buffers, 1,181 + 212 hold buffers, 1,239 cells slowed, 1 given back
     - ``closure_rebuild.rst``
   * - top from its clock tree stage on the rebuild's placement: a repeater halfway along each lane branch, leaves split above 60 um, drivers sized on the extraction, Vt-swap stage without pin swaps or size changes (commits ea571ee to d66e030)
     - clock tree to final
     - +0.7 / −0.0 / +156.5 after the tree; −149.6 at global route, −5.8 after repair; −80.7 on the extraction, +14.1 after sizing and repair on estimates, −16.7 after the hold route, +17.9 after the Vt swaps, +5.8 final (sign-off +5.8)
     - 0.0 final
     - +10.4 after the hold stage, −9.7 after the hold route, +1.6 after the hold swaps (sign-off +1.6)
     - 0
     - 0 markers; sign-off's routing, lvs, parasitics and DRC pass
     - 65,582 cells, 57.8% of the core, SLVT 10.3%; 1,256 + 88 hold buffers, 138 drivers sized, 1,105 cells slowed
     - ``top_branch_rebuild.rst``
   * - top from its ECO setup round on the branch rebuild's route database: one buffer on each net still short of the slew limit after sizing, far clock pins moved or buffered (commit 8a9dcf7)
     - ECO to final
     - −80.7 on the extraction, +7.1 after sizing, buffers and repair on estimates, −20.6 after the hold route, +3.0 after the Vt swaps and final (sign-off +3.0)
     - 0.0 final
     - −10.0 after the hold route, +1.3 after the hold swaps (sign-off +1.3)
     - 0
     - 0 markers
     - 65,627 cells, 57.8% of the core, SLVT 10.3%; 45 slew buffers, 90 hold buffers, 1,106 cells slowed
     - ``top_electrical_eco.rst``
   * - eighth attempt: both levels by ``make signoff`` from a clean checkout, with the Vt-swap round's slew guard (commits up to 099cee0)
     - synthesis to sign-off
     - lane +7.0 (sign-off); top −149.6 at global route, −5.8 repaired, −80.7 at the ECO, +3.0 final (sign-off +3.0); flat −31.1 inside the lanes
     - 0.0 final
     - lane +1.6, top +1.3 (sign-off, FF)
     - 0
     - 0 markers
     - lane 40,915 cells, 60.3%; top 65,627 cells, 57.8%; 1,104 hold swaps, 5 refused for slew; SIGNOFF PASS at both levels
     - ``clean_build_8.rst``
   * - ninth attempt: top from its floorplan (open adder outputs, lane pins aligned in the ECO), restarted from the ECO setup round at 92c998e (buffer drivers buffered, trunk's last buffer at the hub)
     - floorplan to sign-off
     - top −123.5 at global route, +0.1 repaired, −47.6 at the ECO, +6.7 final (sign-off +6.7); flat −20.1 inside the lanes
     - 0.0 final
     - top +6.9 (sign-off, FF)
     - 0
     - 0 markers
     - top 65,429 cells, 57.8%; 1,252 hold swaps; lane pins within 17.8 ps at SS; SIGNOFF PASS at both levels
     - ``clean_build_9.rst``
   * - lane crossings, fourth trial: clk_core copies of the tap and matrix registers on the present RTL, one thread
     - placement
     - clk_core −39.7, clk_div2 +299.9, clk_div4 +277.9 (present lane at one thread: −47.3, +126.4, +285.4)
     - −1,180.4
     - not run
     - not run
     - not run
     - 37,212 cells synthesized, 4,552.8 um² (+8.6%); 61.1% placed; floorplan check 63.0% against 58%; ``acquire_rotated`` fails
     - ``lane_crossings.rst``
   * - lane synthesis settings for area, nine settings on the present RTL (branch commits 7126715 to d03cd56, not in the repository)
     - synthesis to placement
     - clk_core −47.3 now; −508.8 and −581.3 with full-adder trees; −47.1 to −114.8 with fractional drives; −69.0 on d03cd56 (clk_div2 +118.0, clk_div4 +304.2)
     - −921 now, −2,236 on d03cd56
     - not run
     - global route 0 on the present and on d86890a (scratch)
     - not run
     - 4,191 um² now; 3,377 to 3,605 um² with fractional drives; d03cd56 3,587 um², 49.7% placed, SLVT 23.8%
     - ``lane_synthesis_area.rst``
   * - lane clock tree on the present settings, d03cd56 and 2e217b9
     - clock tree
     - −4.1 / −39.8 / −2.6
     - −10.3 / −721.9 / −9.3
     - +11.2 / +12.1 / −18.0
     - not run
     - not run
     - 59.8% SLVT 19.3% / 53.8% SLVT 22.7% / 52.7% SLVT 27.3%
     - ``lane_synthesis_area.rst``
   * - tenth attempt: one ``make signoff`` from a clean clone at 857a23b (late padded leaves trimmed in the ECO, annotation count on nets only)
     - synthesis to sign-off, both levels
     - lane +7.0 (sign-off); top −123.5 at global route, +0.1 repaired, −47.6 at the ECO, +8.5 final (sign-off +8.5); flat −19.8 inside the lanes
     - 0.0 final
     - lane +1.6, top +6.6 (sign-off, FF)
     - 0
     - 0 markers
     - top 65,396 cells, 57.8%; 7 leaf delay buffers taken out; clk_core insertion 590.8 ps at SS; SIGNOFF PASS at both levels, also with the release bars; release 1.0
     - ``clean_build_10.rst``
   * - lane clocks build: both levels from synthesis, stage by stage in one checkout (commits 2518ff6 to 38b482e)
     - synthesis to sign-off, both levels
     - lane −45.4 at global route, −25.1 repaired, −0.4 final (sign-off +3.4); top +0.2 repaired at global route, +20.1 final (sign-off slack passes); flat inside the lanes +6.0, at the lane boundary −85.9
     - 0.0 final (top)
     - lane +12.8, top slack check passes (sign-off, FF); flat −16.6 at FF (func), −140.9 at SS (shift)
     - 0
     - 0 markers
     - lane 40,741 cells, 60.1% in the flow, 59.7% by ``make targets``; top 65,290 cells, 57.8%; lane SIGNOFF FAIL on gatesim only; top fails crossings, gatesim and electrical
     - ``lane_clocks_build.rst``
   * - release 1.1 build: ``make -j2 signoff THREADS=12`` from a fresh clone at 2437045, the top's ECO and sign-off steps again at f27fedc and its record run at 9f70d22
     - synthesis to sign-off, both levels
     - lane −0.4 final (sign-off +3.4); top −111.0 at global route, +0.1 repaired, +13.9 final (sign-off +13.9); flat +3.4
     - 0.0 final
     - lane +12.8, top +9.0 after a second hold round (−31.9 after the first), sign-off, FF; flat +1.2 at FF
     - 0
     - 0 markers
     - lane 39,643 placed cells, top 60,682; SIGNOFF PASS at both levels; flat timing passes; clock report fails (clk_core insertion 617.8 ps, skew 112.2 and 115.2 ps)
     - ``release_11_build.rst``
   * - short-reset fixes build: the lane and the top to its route in the working checkout, then ``make -j2 signoff THREADS=12`` from a fresh clone at caabc29
     - synthesis to sign-off, both levels
     - lane −0.4 final (sign-off +3.4); top −189.0 at placement, −60.7 at global route, −14.6 repaired, +7.2 final (sign-off +7.2); flat +3.4
     - 0.0 final
     - lane +12.8, top +7.0 after a second hold round (first round stalled at −112.6), sign-off, FF; flat −8.1 at FF on one scan input
     - 0
     - 0 markers
     - lane 39,643 placed cells, top 60,910; lane SIGNOFF PASS; top SIGNOFF FAIL on clocks (clk_ring slew 229.2 ps at TT), electrical (one slew, one capacitance pin) and record; clock report fails (clk_core insertion 679.0 ps, skew 190.0 ps)
     - ``reset_fixes_build.rst``
   * - top clock read on the short-reset fixes build's databases (tree stage estimate, route stage and final extraction), and a trial global route with clock nets from M4
     - tree stage to final, top, reading only
     - top clk_core leaves' median 18 ps after the lanes' registers at the tree stage, 87 ps after them on the final extraction (latest leaf 206 ps)
     -
     -
     - 0 on the trial; 4 clock nets detoured on the route stage's global route, 10 on the trial
     -
     -
     - ``top_clock_after_route.rst``
   * - clock balance build: the short-reset fixes build's databases to the top's route stage, then ``make -j2 signoff THREADS=12`` at b14d74c in the working checkout (ECO setup and first hold round kept from a stopped run at 91539fe), and the top's ``--record`` run
     - top ECO stages to sign-off, both levels' sign-off
     - top +16.2 on estimates in the setup round, +11.4 after the balance round, +20.8 final (sign-off +20.8); flat +3.3
     - 0.0 final
     - top −61.2 after the first hold round, +1.6 after the Vt swaps, +8.8 after the second round (sign-off, FF); flat +8.8 at FF
     - 0 clock nets detoured after the setup round (4 before it); 0 overflow
     - 0 markers
     - lane 39,643 placed cells, top 59,832; SIGNOFF PASS at both levels, the top's with ``--record``; flat timing passes; clock report passes (clk_core insertion 529.3 ps, skew 56.3 ps at SS)
     - ``clock_balance_build.rst``

The pictures ``aeq_lane_placed.png``, ``aeq_top_placed.png``, ``aeq_lane_routed.png`` (wiring on M4 to M6) and
``aeq_top_routed.png`` are made by ``make pictures``. The top's routed picture is from the clock balance build
(``clock_balance_build.rst``), the other three from the short-reset fixes build (``reset_fixes_build.rst``), whose
databases that build kept.
