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
modes on the lane built by `make` ends SIGNOFF PASS (27 checks passed, the
figures recorded in `runs/signoff.csv`, last run at commit 5a8dcec). The top
was rebuilt from placement onward by `make` on a sixth attempt, with a
target density that makes its placement converge (`runs/top_route.rst`,
sixth attempt). It routed with no overflow and no DRC marker, and after one
ECO round its setup misses by 2.8 ps at SS and its hold by 7.9 ps at FF.
Its full sign-off run at commit eeba526 (`runs/top_signoff.rst`, sixth
attempt) ends SIGNOFF OPEN: 25 checks pass, DRC, LVS, IR drop and routing
among them, and size, slack, clocks and electrical are open. Each miss is
listed in `signoff/pending`, and the run's figures are recorded in
`runs/signoff.csv`.

| target | limit | measured | run |
|---|---|---|---|
| symbols per clk_core cycle | 4 | 4.00 | bench `workload`, lane sign-off run at 3f52804 |
| tap loop | 18 clk_core cycles | 13 | bench `tap_loop` |
| matrix loop | 10 clk_div4 cycles | 7.5 | bench `matrix_loop` |
| divider phase over every reset | pass | pass | `make divider-phase` |
| four-state reset | no unknown output | pass | `make four-state` |
| line and branch coverage | 90% | lane 100% and 99.2%, top 99.3% and 98.1% | `make mutants`, top mutants run at f851bf1 |
| mutants caught | 85% and 70% | lane 28 of 30 and 18 of 20, top 28 of 30 and 18 of 20 in the sixth attempt's full sign-off runs (four survivors at each level, listed in `runs/bench.rst`) | lane full sign-off run at 5a8dcec, top at eeba526 |
| lane cells | about 26,000 (sign-off limit 52,000 x 1.5) | 34,046 synthesized, 38,418 placed | lane sign-off run |
| top's own cells | about 17,000 (sign-off limit 34,000 x 1.5) | 70,619 synthesized | `runs/synthesis.rst`, commit 783aed2 |
| lane setup and hold, both modes, SS, TT, FF | met | setup +2.9 ps (func, SS), hold +11.6 ps (FF) | lane sign-off runs at 3f52804 and 5a8dcec |
| lane utilization | 58% | 59.0% of the core on the final database | lane sign-off run |
| lane clock skew, divided trees to clk_core | 30 ps | skew 20.6 ps; clk_div2 −8.5 ps, clk_div4 +0.5 ps | lane sign-off run, `runs/lane_signoff.rst` |
| lane insertion (lane share) | 200 ps | 167 ps clk_core at SS | lane sign-off run |
| lane static IR drop | 1% | 0.31% | lane sign-off run |
| lane DRC, LVS | clean | 0 beyond the stock cells' markers, LVS passes | lane sign-off run |
| SLVT share | at most 25% | lane 22.4%, top 17.6%, both levels 20.8% of placed cells | `make targets` on the sixth attempt's runs |
| top WNS after placement, clk_core / clk_div2 / clk_div4 | within 5% | −121.8 / −52.8 / +179.4 ps (sixth attempt, density 0.60; the same placement from either lane build within 0.2% of wire); earlier attempts in `runs/top_route.rst` | `runs/top_route.rst` at f851bf1 |
| top WNS after its clock tree and hold repair | met | setup +2.0 / +7.1 / +134.4 ps, hold +9.6 ps at FF (placement parasitics, sixth attempt) | `runs/top_route.rst` at f851bf1 |
| top global route | no overflow | 0 overflow in the first pass, 1,045,889 um; setup −73.8 ps before and +0.5 ps after repair on global-route parasitics (sixth attempt) | `runs/top_route.rst` at f851bf1 |
| top routing | no DRC marker, no open | 0 DRC markers from the router after the route and after the ECO, 0 antenna nets; sign-off routing check passes | top full sign-off run at eeba526, `runs/top_signoff.rst` |
| top setup and hold, both modes | met | setup −2.8 ps at SS (3 endpoints), hold −7.9 ps at FF in func (37 endpoints) and −3.0 ps in shift (1) after one ECO round | top full sign-off run at eeba526 |
| top clocks and electrical | met | clock slew 127.5 ps at TT on 28 of 2,416 clock pins (limit 60); 498 slew misses at SS (worst 1.27 ns on the test_mode net, constant in both modes), 2 capacitance misses (96.3 fF against 92.16); clk_ring port skew passes | top full sign-off run at eeba526 |
| top skew 100 ps, insertion 595 / 714 ps | met | clk_core skew 531.3 ps and mean insertion 642.8 ps at SS (the hub's registers on the pin at 165 ps); clk_div2 79.5 ps, clk_div4 116.5 ps, clk_ring 148.7 ps; clk_core to clk_div2 crossing 418.7 ps (reset synchronizer to the tap snapshot SRAM) | `make clock-report` on the sixth attempt's run |
| top IR 2%, DRC, LVS | met | IR passes (0.83% of the top's share, 1.15% with the lane's), DRC and LVS pass (pins traced, no deck) | top full sign-off run at eeba526, `make targets` |
| placed cells, both levels | about 121,000 (at most 1.5 times) | 228,774 (75,130 top and 4 x 38,411), 1.89 times | `make targets` on the sixth attempt's runs |
| flat timing across the hierarchy | met | setup −73.2 ps at SS, hold −73.6 ps at FF, both inside lane 1 between clk_core and a divided clock | `make flat-timing` on the sixth attempt's run |
| scan shift through every chain | pass | pass: lane final netlist (6 chains, 2,117 flops), top final netlist with the four lanes (32 chains, 2,412 flops of its own) | `make scan-shift` on the sixth attempt |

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
- a stable top placement: at a target density of 0.60 the placer converges,
  and two lane builds a few picoseconds apart give the same wire within
  0.2% (at 0.28 they gave 962,547 and 1,158,569 um)
- the top rebuilt by `make` from placement to GDS (sixth attempt): global
  route without overflow, no DRC marker, one ECO round with a single
  whole-die detailed route, fill, extraction, GDS and views; its full
  sign-off run in both modes (23 checks pass, DRC, LVS, IR drop and routing
  among them, every miss listed); scan shift through all 32 chains of its
  final netlist
- the shift mode's port budgets at the top count from the register tree's
  clock (commit 3751ac3), which took shift hold from −362.6 to −3.0 ps
- RTL freeze

Open:

- The top's timing closure, by a few picoseconds: setup −2.8 ps at SS and
  hold −7.9 ps at FF after one ECO round. A second round costs another
  whole-die detailed route (36 minutes at 14 threads).
- Slew and capacitance at the top: 498 slew misses at SS, the worst on the
  test_mode net to the hub's clock gates (a constant in both modes, so
  repair_design leaves it alone), the rest on long nets of placement
  buffers and lane outputs after extraction, and two buffers over their
  capacitance limit. The ECO round repairs timing only; a repair_design on
  extracted parasitics in its setup round is the next step. Clock slew
  127.5 ps at TT on 28 leaf pins.
- Flat timing across the hierarchy: setup −73.2 ps and hold −73.6 ps inside
  lane 1, between clk_core and a divided clock. The top balances each clock
  to the lanes' mean latency, but the lanes' pins see the clocks at
  different arrivals; the hierarchical run does not see this.
- The clock report: the hub's own registers take clk_core from the pin
  (531.3 ps of clk_core skew, mean insertion 642.8 ps against 595), and the
  core reset synchronizer to the tap snapshot SRAM crosses at 418.7 ps.
- `make signoff` has not run as one command. Its steps were run one at a
  time on the sixth attempt's build (`runs/top_signoff.rst`).
- The top's size: 66,551 cells by the sign-off count (70,619 synthesized)
  against the limit of 51,000 (34,000 planned times 1.5). Three attempts (a
  multiplier set for each RLS stage at 86,959 cells, 19 shared multipliers
  at 78,805, P written over three edges on operand-sized multipliers at
  70,619) missed it; the twelve K·eᴴ products that must close in one
  clk_div4 cycle set the floor (specification, section "Size").
- The global router of this OpenROAD drops a clock net's non-default rule
  under congestion and repeats its overflow iterations each time
  (`GRT-0273`). The route stage takes the rules off every clock net first,
  so the top's trunk routes at the default spacing.
- Four mutants survive at each level (`runs/bench.rst`). Those at the top
  are listed with the reason none changes a port. At the lane, the ring
  node's per-round hold flag needs a new bench run (two core-side holds in
  one ring reset); the other three are read as the top's.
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
if the checkout should stay small. The layout stages repeat exactly only at
a fixed thread count: the recorded builds ran with `THREADS=10` up to the
top's scan stage and `THREADS=14` from the top's placement on (the top's
placement came out the same at every thread count tried: 2 and 14 for the
sixth attempt, 4 and 10 for the fifth).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, divider-phase and four-state simulations, the lane through placement, the floorplan check, and early sign-off at both levels |
| `make lane-final`, `make top-final` | a level from synthesis to its final database and GDS |
| `make top-eco` | the top's ECO stage on its routed database: setup at SS, then hold at FF, and one detailed route of the whole die for both; the final stage takes its database |
| `make lane-views`, `make top-views` | the hand-off views in `build/LEVEL/views` |
| `make signoff` | every level to GDS, `signoff run` on each level, and the own checks (divider phase, four-state, scan shift, flat timing, clock report, targets); runs with the default `build/` |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make targets` | the own checks one at a time |
| `make lane-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make pictures` | the layout pictures in `runs/` |
