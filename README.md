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
modes on the lane built by `make` at commit 3f52804 ends SIGNOFF PASS (26
checks passed, the figures recorded in `runs/signoff.csv`). The top reached
GDS on the fourth attempt's floorplan (`runs/top_route.rst`), and its full
sign-off run on that routed database (`runs/top_signoff.rst`) fails on
setup, hold, one clk_ring leaf, slew, four supply shorts, the lane master's
abstract and the top's size. Each miss is listed in `signoff/pending`. A
clean rebuild of the top with the later flow fixes stopped at global routing
(fifth attempt): its placement came out 20% longer in wire, which traced to
an unstable timing-driven placement.

| target | limit | measured | run |
|---|---|---|---|
| symbols per clk_core cycle | 4 | 4.00 | bench `workload`, lane sign-off run at 3f52804 |
| tap loop | 18 clk_core cycles | 13 | bench `tap_loop` |
| matrix loop | 10 clk_div4 cycles | 7.5 | bench `matrix_loop` |
| divider phase over every reset | pass | pass | `make divider-phase` |
| four-state reset | no unknown output | pass | `make four-state` |
| line and branch coverage | 90% | lane 100% and 99.2%, top 99.3% and 97.9% | `make mutants` |
| mutants caught | 85% and 70% | lane 28 of 30 and 17 of 20, top 28 of 30 and 18 of 20 (`make mutants`); top 27 of 30 and 18 of 20 in its full sign-off run; a bench check for the new survivor was added since and fails on a hand-made copy of it | `make mutants`, top full sign-off run |
| lane cells | about 26,000 (sign-off limit 52,000 x 1.5) | 34,046 synthesized, 38,418 placed | lane sign-off run |
| top's own cells | about 17,000 (sign-off limit 34,000 x 1.5) | 70,619 synthesized | `runs/synthesis.rst`, commit 783aed2 |
| lane setup and hold, both modes, SS, TT, FF | met | setup +2.9 ps (func, SS), hold +11.6 ps (FF) | lane sign-off run at 3f52804 |
| lane utilization | 58% | 59.0% of the core on the final database | lane sign-off run |
| lane clock skew, divided trees to clk_core | 30 ps | skew 20.6 ps; clk_div2 −8.5 ps, clk_div4 +0.5 ps | lane sign-off run, `runs/lane_signoff.rst` |
| lane insertion (lane share) | 200 ps | 167 ps clk_core at SS | lane sign-off run |
| lane static IR drop | 1% | 0.31% | lane sign-off run |
| lane DRC, LVS | clean | 0 beyond the stock cells' markers, LVS passes | lane sign-off run |
| SLVT share | at most 25% | lane 21.8% final, top 16.8% placed | lane sign-off run, `runs/top_route.rst` (fourth attempt) |
| top WNS after placement, clk_core / clk_div2 / clk_div4 | within 5% | +37 / −69 / +96 ps (50 um strip, `runs/top_place.rst` at 783aed2); −100.6 / −46.2 / +141.8 ps on the current floorplan (fourth attempt); −19.1 / −224.1 / −238.8 ps in the clean rebuild (fifth) | `runs/top_route.rst` at 1df5137 and 27af37d |
| top WNS after its clock tree and hold repair | met | setup +6.2 / +16.4 / +94.2 ps, hold +12.4 ps at FF (placement parasitics, fourth attempt); +7.8 / +1.1 / +0.8 ps, hold +8.6 ps (fifth) | `runs/top_route.rst` at 1df5137 and 27af37d |
| top global route | no overflow | 55 after 30 iterations, left to detailed routing; setup −157.9 ps at SS after repair on global-route parasitics (fourth attempt); 386 in the east bay and −2,702.5 ps before repair (fifth, stopped) | `runs/top_route.rst` at 970f38d and 73ab2b6 |
| top routing | no DRC marker, no open | 0 DRC markers from the router, 0 antenna nets; sign-off routing: 4 supply shorts to a lane blockage | top full sign-off run, `runs/top_signoff.rst` |
| top setup and hold, both modes | met | setup −182.4 ps at SS, hold −406.3 ps at FF in func and −411.5 ps in shift (no ECO after routing) | top full sign-off run, `runs/top_signoff.rst` |
| top clocks and electrical | met | clk_ring port skew 587.5 ps (limit 500), clock slew 2,082 ps on one clk_ring leaf, 450 slew misses (worst a tie net) | top full sign-off run, `runs/top_signoff.rst` |
| top skew 100 ps, insertion 595 / 714 ps | met | clk_core skew 450.5 ps and insertion 656.1 ps at SS (hub registers and SRAM clock pins); clk_div2 49.9 ps, clk_div4 397.1 ps, clk_ring 678.0 ps; lane to top crossings within 72.3 ps | `make clock-report` on the full run, `runs/top_signoff.rst` |
| top IR 2%, DRC, LVS | met | IR 0.83% (1.14% with the lane's share), DRC passes on 177 of 882 windows, LVS passes (pins traced, no deck) | top full sign-off run, `runs/top_signoff.rst` |
| placed cells, both levels | about 121,000 (at most 1.5 times) | 230,444 (76,772 top and 4 x 38,418), 1.90 times | `make targets` on the full run |
| flat timing across the hierarchy | met | setup −187.1 ps at SS (clk_core −45.4, clk_div2 −26.4, clk_div4 −187.1), hold −406.3 ps at FF | `make flat-timing` on the full run, `runs/top_signoff.rst` |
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
- the top's clock structure as a script (trunk, hub, matched gates, lane
  branches, register trees, SRAM clock pins on leaves, leaf tidying, balance
  to the lanes' latency)
- the top routed on its fourth attempt's floorplan with no DRC marker from
  the router, fill, extraction and GDS; its full sign-off run in both modes
  (22 checks pass, DRC, LVS and IR drop among them, the misses listed); scan
  shift through all 32 chains of its final netlist; flat timing, the clock
  report and the targets script run on it (all three still miss)
- RTL freeze

Open:

- The top's timing closure. On the fourth attempt's routed database setup
  misses by 182.4 ps at SS (the RLS at clk_div4) and hold by 406 ps at FF,
  mostly on one clk_ring leaf of 423 um that also breaks the clock slew and
  port skew limits. The tree stage now tidies such leaves (commit 27af37d),
  but no routed database has it yet.
- The ECO stage: its repair now runs on the routed top (setup −182.4 to
  +5.2 ps and hold −410.0 to +10.0 ps on estimates), but its detailed route
  passes over the whole die and did not finish (32 GB at 4 threads), so the
  final stage still takes the route (`runs/top_route.rst`, ECO stage).
- The top's placement is unstable. The fifth attempt, a clean rebuild with
  the tie, scan_en and clock-leaf fixes, placed with 1,158,569 um of wire
  against 969,038, and setup of −224 / −239 ps on the divided clocks.
  Global routing then left 386 units of overflow in the east bay and
  −2.7 ns of setup, and its repair did not finish, so the run was stopped.
  The same stage with the signed-off lane build's Liberty placed with
  962,547 um. A few picoseconds in the lane's view thus decide the top's
  placement, through the resizer changes that timing-driven placement keeps.
  Keeping none of them placed far worse (1,547,458 um), so a stable
  placement is still to be found.
- The global router of this OpenROAD drops a clock net's non-default rule
  under congestion and repeats its overflow iterations each time
  (`GRT-0273`). The route stage now takes the rules off every clock net
  first, so the top's trunk routes at the default spacing.
- The top's database still carries the fourth attempt's faults that the
  flow has fixed since: a tie cell across the die (20.8 ns slew), the lane
  master's scratch blockages (the `macros` miss and four supply shorts), and
  no leaf tidying.
- `make signoff` has not run end to end. Its parts were run one at a time
  on the lane built by `make` and on the fourth attempt's top.
- The top's size: 70,619 cells against the limit of 51,000 (34,000 planned
  times 1.5). Three attempts (a multiplier set for each RLS stage at 86,959
  cells, 19 shared multipliers at 78,805, P written over three edges on
  operand-sized multipliers at 70,619) missed it; the twelve K·eᴴ products
  that must close in one clk_div4 cycle set the floor (specification,
  section "Size").
- A fifth mutant survived at the top in the full run: bit 13 of the time
  counter's low word stuck at 0. The bench's capture run now freezes the
  buffer a second time past edge 8,192 and checks the newest stamp. On a
  copy of the RTL with that bit held at 0 the run fails (stamp 1,267 against
  a freeze at edges 17,612 to 17,771), and on the design it passes. The
  sign-off mutants check has not been run again since.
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
| `make top-eco` | the top's ECO stage on its routed database (setup at SS, then hold at FF); its repair runs, but its detailed route has not finished on the top, so the final stage takes the route |
| `make lane-views`, `make top-views` | the hand-off views in `build/LEVEL/views` |
| `make signoff` | every level to GDS, `signoff run` on each level, and the own checks (divider phase, four-state, scan shift, flat timing, clock report, targets); runs with the default `build/` |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make targets` | the own checks one at a time |
| `make lane-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make pictures` | the layout pictures in `runs/` |
