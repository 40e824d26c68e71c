# Bekasi-AEQ

Bekasi-AEQ is the polarization-tracking adaptive equalizer of a 100G coherent
receiver DSP, built in ASAP7 at 1.0625 GHz. One block takes a 192-bit beat of
6-bit I/Q samples per clk_core cycle and returns four dual-polarization
symbols of 8-bit I/Q. A hardened partition, `aeq_lane`, runs the T/2 FIR
(modified CMA with sign-data gradients) and the 2x2 butterfly for one symbol
path, and is placed four times under `aeq_top`, which holds the tap update
(clk_div2), the RLS-NPCA matrix update (clk_div4), the on-block clock
dividers, five SRAMs (capture and snapshots) and the control ring.

![placed lane](runs/aeq_lane_placed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`. `runs/` holds the run table and the records.

## Targets and results

The design is not signed off. Both levels have been placed; clock trees,
routing, GDS and the full sign-off run have not been done. Figures from the
bench are from the sign-off tool's runs on the RTL at commit 35d9df5.

| target | limit | measured | run |
|---|---|---|---|
| symbols per clk_core cycle | 4 | 4.00 | bench `workload` |
| tap loop | 18 clk_core cycles | 13 | bench `tap_loop` |
| matrix loop | 10 clk_div4 cycles | 7.5 | bench `matrix_loop` |
| divider phase over every reset | pass | pass, 5 seeds of 88 resets | `make divider-phase` |
| four-state reset | no unknown output | pass | `make four-state` |
| line and branch coverage | 90% | top 98%, lane 100% and 99% | `make mutants` |
| mutants caught | 26 of 30, 14 of 20 | top 28 and 18, lane 28 and 17 | `make mutants`, `runs/bench.rst` |
| lane cells | about 26,000 | 34,046 at TAPS = 4 | `runs/synthesis.rst`, commit 2c36263 |
| top's own cells | about 17,000 | 78,805 (86,959 with the first RLS) | `runs/synthesis.rst`, commit 35d9df5 |
| lane clk_core WNS after placement, SS | no worse than −47 ps | −28.3 ps | `runs/lane_place.rst`, commit 2c36263 |
| lane utilization | 58% | 58.0% of the core at floorplan, 62.6% placed | `runs/lane_place.rst` |
| SLVT share | at most 25% | lane 20.6%, top 24.2% | `runs/lane_place.rst`, `runs/top_place.rst` |
| top clk_core / clk_div2 / clk_div4 WNS after placement | within 5% | −172 / −179 / −363 ps | `runs/top_place.rst`, commit 35d9df5 |
| SRAM pin access | routes | upright 0 violations, turned no access | `runs/sram_access.rst` |
| setup and hold in both modes, SS and FF | met | not run | |
| skew 100 ps, insertion 595 / 714 ps | met | not run | |
| static IR drop | 1% lane, 2% top | not run | |
| DRC, LVS | clean | not run | |

## Closed and open

Closed in this state:

- the specification, interface and review table, the bit-accurate model and
  the self-checking testbench (twelve runs, all passing on the RTL at both
  levels), coverage and the mutation bars at both levels
- the divider-phase and four-state simulations
- synthesis, floorplan, power grid, scan swap and stitching, and placement of
  the lane within 3% of the clk_core period, with early sign-off passing on
  it (lock, taps, SDC, constraints, exceptions)
- the SRAM orientation question: every SRAM stands upright

Open:

- the top's placed timing. The first placement missed by up to 1.1 ns; after
  the configuration copies, the tap update's capture sum and the shared RLS
  multipliers the second missed by 363 ps (RLS P update), 179 ps (tap step
  shift and accumulate) and 172 ps (scan-out ports, time counter), see
  `runs/top_place.rst`
- the top's size: the RLS-NPCA now shares 19 multipliers over its stages,
  but the top's own logic is still 78,805 cells against 17,000
- the lock criterion: with the default threshold a 45-degree mixed input
  already counts as good, so lock does not yet show demultiplexing, and the
  model's acquisition from 45 degrees was slow and incomplete over 60,000
  cycles
- three mutants at the top survive with no port-visible effect
  (`runs/bench.rst`)
- clock trees, routing, GDS, views, flat timing and every sign-off check
  after placement

## Building

Tools that must be installed: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
Yosys with read_slang, Verilator and Icarus Verilog. Make `build/` a link to a
scratch folder first if the checkout should stay small.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants at both levels, divider-phase and four-state simulations, the lane through placement, the floorplan check, and early sign-off at both levels |
| `make lane-place`, `make top-place` | synthesis, floorplan, power grid, scan swap and placement of a level |
| `make lane-check`, `make top-check` | the floorplan and scan targets on the placed database |
| `make pictures` | the layout pictures in `runs/`, made from the placed databases |
