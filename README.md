# Bekasi-AEQ

Bekasi-AEQ is the polarization-tracking adaptive equalizer of a 100G coherent
receiver DSP, built in ASAP7 at 1.0625 GHz. One block takes a 192-bit beat of
6-bit I/Q samples per clk_core cycle and returns four dual-polarization
symbols of 8-bit I/Q. A hardened partition, `aeq_lane`, runs the T/2 FIR
(modified CMA with sign-data gradients) and the 2x2 butterfly for one symbol
path, and is placed four times under `aeq_top`, which holds the tap update
(clk_div2), the RLS-NPCA matrix update (clk_div4), the on-block clock
dividers, five SRAMs (capture and snapshots) and the control ring.

![routed top](runs/aeq_top_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`. `runs/` holds the run table and the records. The RTL
is frozen at commit 783aed2 (specification, section "RTL freeze").

## Targets and results

The design is not signed off. The lane is: its full sign-off run in both
modes at commit 2edf33a ends SIGNOFF PASS (26 checks passed, the figures
recorded in `runs/signoff.csv`). The top is now routed (no DRC marker from
the router) and streamed to GDS on a floorplan whose lane channels carry no
cells and whose tap snapshot SRAM stands at the west end
(`runs/top_route.rst`, fourth attempt). A partial sign-off run on it fails
on setup, hold, one clk_ring leaf, slew and four supply shorts
(`runs/top_signoff.rst`), and its full sign-off run has not been made. Its early sign-off on the
synthesized netlist passes (CI), and its crossings check passed on the netlist
of an earlier placement after its clock tree.

| target | limit | measured | run |
|---|---|---|---|
| symbols per clk_core cycle | 4 | 4.00 | bench `workload`, lane sign-off run at 2edf33a |
| tap loop | 18 clk_core cycles | 13 | bench `tap_loop` |
| matrix loop | 10 clk_div4 cycles | 7.5 | bench `matrix_loop` |
| divider phase over every reset | pass | pass | `make divider-phase` |
| four-state reset | no unknown output | pass | `make four-state` |
| line and branch coverage | 90% | lane 100% and 99.2%, top 99.3% and 97.9% | `make mutants` |
| mutants caught | 85% and 70% | lane 28 of 30 and 17 of 20, top 28 of 30 and 18 of 20 | `make mutants` |
| lane cells | about 26,000 (sign-off limit 52,000 x 1.5) | 34,046 synthesized, 38,418 placed | lane sign-off run |
| top's own cells | about 17,000 (sign-off limit 34,000 x 1.5) | 70,619 synthesized | `runs/synthesis.rst`, commit 783aed2 |
| lane setup and hold, both modes, SS, TT, FF | met | setup +8.4 ps (func, SS), hold +11.4 ps (FF) | lane sign-off run |
| lane utilization | 58% | 59.0% of the core on the final database | lane sign-off run |
| lane clock skew, divided trees to clk_core | 30 ps | skew 20.6 ps; clk_div2 −8.5 ps, clk_div4 +0.5 ps | lane sign-off run, `runs/lane_signoff.rst` |
| lane insertion (lane share) | 200 ps | 167 ps clk_core at SS | lane sign-off run |
| lane static IR drop | 1% | 0.31% | lane sign-off run |
| lane DRC, LVS | clean | 0 beyond the stock cells' markers, LVS passes | lane sign-off run |
| SLVT share | at most 25% | lane 21.8% final, top 16.8% placed | lane sign-off run, `runs/top_route.rst` (fourth attempt) |
| top WNS after placement, clk_core / clk_div2 / clk_div4 | within 5% | +37 / −69 / +96 ps (50 um strip, `runs/top_place.rst` at 783aed2); −100.6 / −46.2 / +141.8 ps on the current floorplan | `runs/top_route.rst` at 1df5137 |
| top WNS after its clock tree and hold repair | met | setup +6.2 / +16.4 / +94.2 ps, hold +12.4 ps at FF (placement parasitics) | `runs/top_route.rst` at 1df5137 |
| top global route | no overflow | 55 after 30 iterations, left to detailed routing; setup −157.9 ps at SS after repair on global-route parasitics | `runs/top_route.rst` at 970f38d |
| top routing | no DRC marker, no open | 0 DRC markers from the router, 0 antenna nets; sign-off routing: 4 supply shorts to a lane blockage | `runs/top_signoff.rst` |
| top setup and hold, both modes | met | setup −182.4 ps at SS, hold −406.3 ps at FF (no ECO, no hold repair after routing) | partial sign-off run, `runs/top_signoff.rst` |
| top clocks and electrical | met | clk_ring port skew 587.5 ps (limit 500), clock slew 2,082 ps on one clk_ring leaf, 450 slew misses (worst a tie net) | partial sign-off run, `runs/top_signoff.rst` |
| top skew 100 ps, insertion 595 / 714 ps | met | clk_core skew 450.5 ps and insertion 656.1 ps at SS (hub registers and SRAM clock pins); clk_div2 49.9 ps, clk_div4 397.1 ps, clk_ring 678.0 ps; lane to top crossings within 72.3 ps | `scripts/flat_timing.sh clocks` on the partial run, `runs/top_signoff.rst` |
| top IR 2%, DRC, LVS | met | not run | |
| flat timing across the hierarchy | met | setup −187.1 ps at SS (clk_core −45.4, clk_div2 −26.4, clk_div4 −187.1), hold −406.3 ps at FF | `scripts/flat_timing.sh timing` on the partial run, `runs/top_signoff.rst` |
| scan shift through every chain | pass | pass: lane final netlist (6 chains, 2,117 flops), routed top's final netlist with the four lanes (32 chains, 2,412 flops of its own) | `sim/scan_shift/run.sh`, `runs/top_signoff.rst` |

## Closed and open

Closed:

- specification, interface, review table, bit-accurate model and the
  self-checking testbench (twelve runs); coverage and mutation bars at both
  levels
- divider-phase, four-state and scan shift simulations, each seen to fail on
  a bad input
- the lane from synthesis to GDS with its own clock trees, routing, fill and
  views (LEF, Liberty for SS, TT and FF each in a session of its own, SPEF,
  netlist, GDS, SDC), signed off in both modes (SIGNOFF PASS); its gate
  simulation first failed from random power-up states, which traced to the
  bench's sync to the release edge, since fixed in the bench
- top placement within 5% of every period, and the top's clock structure as
  a script (trunk, hub, matched gates, lane branches, register trees, SRAM
  clock pins on leaves, balance to the lanes' latency)
- the top routed on its current floorplan with no DRC marker from the router,
  fill, extraction and GDS; scan shift through all 32 chains of its final
  netlist; flat timing and the clock report run on it (both still miss)
- RTL freeze

Open:

- The top's timing closure and full sign-off. The earlier routing stops came from cells in the lane channels
  joined by wires across the lanes and from the tap snapshot SRAM blocking
  the busiest column of the strip; both are fixed in the floorplan. Global
  routing now ends with 55 units of overflow on M6 beside the SRAM pin edges,
  which are left to detailed routing, and setup after repair is −157.9 ps at
  SS on global-route parasitics. Detailed routing then finished with no DRC
  marker and no antenna violation, and the final stage (fill, extraction,
  GDS) ran on the route: setup at SS is −182.4 ps (118 failing endpoints, the
  worst in the RLS at clk_div4). The ECO stage (`flow/eco.tcl`, setup at SS,
  then hold at FF, on extracted parasitics) stopped with `RSZ-0074` on its
  first repair, because the global routes that a fresh session loads from the
  routed database are incomplete for some nets (route to 2 of 16 pins), so
  it is out of the final stage's chain until that is fixed. The top's full sign-off run, flat timing and clock report
  have not run; a partial sign-off run (timing, placement, macros, routing)
  fails on setup, hold, the clk_ring leaf, slew and four supply shorts, each
  listed in `signoff/pending` (`runs/top_signoff.rst`).
- The database routed here took the lane's views from the signed-off lane
  build, and its global route was redone after a stale scratch abstract of
  the lane was found in that build (`DRT-0073`, `runs/top_route.rst`).
- `make signoff` from a clean clone was started once: the lane rebuilt to its
  final database (setup +2.9 ps at SS, hold +10.8 ps at FF, 0 DRC markers)
  and the top went through its clock tree and hold repair (setup +0.1 / +0.5
  / +1.1 ps, hold +13.6 ps) before the run was stopped to free the cores. It
  has not run end to end.
- Found in a review of the top floorplan change and not fixed yet: repair
  buffers in the north margin on lane 3's ring return (slew up to 346 ps
  against 320 ps at placement), one clk_ring leaf spanning 423 um (231 ps of
  latency spread at placement, against the 100 ps skew target), and hold
  repair at FF undoing setup at SS by up to 6 ps, which the routing stage's
  repair and the ECO stage cover only for setup. The tie cells and the
  scan_en tree that the same review found are fixed in the flow (commit
  215db54) but were not yet in the database routed here.
- The top's size: 70,619 cells against the limit of 51,000 (34,000 planned
  times 1.5). Three attempts (a multiplier set for each RLS stage at 86,959
  cells, 19 shared multipliers at 78,805, P written over three edges on
  operand-sized multipliers at 70,619) missed it; the twelve K·eᴴ products
  that must close in one clk_div4 cycle set the floor (specification,
  section "Size").
- The lock criterion: with the default threshold a 45-degree mixed input
  already counts as good.
- The sequencer's record of reset edges has no reset, so at power-up the
  first divider clear can come early or not at all (specification, "Clocks
  and resets").

## Building

Tools that must be installed: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
Yosys with read_slang, KLayout with its Python module (`PYTHON_EXE`),
Verilator and Icarus Verilog. Make `build/` a link to a scratch folder first
if the checkout should stay small.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, divider-phase and four-state simulations, the lane through placement, the floorplan check, and early sign-off at both levels |
| `make lane-final`, `make top-final` | a level from synthesis to its final database and GDS |
| `make top-eco` | the top's ECO stage on its routed database (setup at SS, then hold at FF); it stops with `RSZ-0074` so far, and the final stage takes the route |
| `make lane-views`, `make top-views` | the hand-off views in `build/LEVEL/views` |
| `make signoff` | every level to GDS, `signoff run` on each level, and the own checks (divider phase, four-state, scan shift, flat timing, clock report, targets); runs with the default `build/` |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make targets` | the own checks one at a time |
| `make lane-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make pictures` | the layout pictures in `runs/` |
