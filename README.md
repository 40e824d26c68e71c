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

The design is not signed off. It has reached placement at both levels; clock
trees, routing, GDS and the full sign-off run have not been done.

| target | limit | measured | run |
|---|---|---|---|
| symbols per clk_core cycle | 4 | 4.00 | bench `workload`, RTL |
| tap loop | 18 clk_core cycles | 13 | bench `tap_loop`, RTL |
| matrix loop | 10 clk_div4 cycles | 7.5 | bench `matrix_loop`, RTL |
| divider phase over every reset | pass | pass, 5 seeds of 88 resets | `make divider-phase` |
| lane cells (plan 26,000) | about 26,000 | 34,408 at TAPS = 4 | first synthesis, `runs/synthesis.rst` |
| top's own cells (plan 17,000) | about 17,000 | about 85,000 | first synthesis, `runs/synthesis.rst` |
| lane clk_core WNS after placement, SS | no worse than −47 ps | see `runs/runs.rst` | `make lane-place` |
| top placement | placed | see `runs/runs.rst` | `make top-place` |
| lane utilization | 58% | see `runs/runs.rst` | `make lane-check` |
| setup and hold, both modes, SS and FF | met | not run | |
| skew 100 ps, insertion 595 / 714 ps | met | not run | |
| SLVT share | at most 25% | not measured | |
| static IR drop | 1% lane, 2% top | not run | |
| DRC, LVS | clean | not run | |

## Closed and open

Closed in this state:

- the specification, interface and review table, the bit-accurate model and
  the self-checking testbench (eleven runs, all passing on the RTL at both
  levels), line and branch coverage of 98% (top) and 99% (lane), and the
  mutation bars at both levels
- the divider-phase simulation
- synthesis, floorplan, power grid, scan flop swap and placement of the lane,
  and the early sign-off run on the placed lane (lock, taps, SDC,
  constraints, exceptions)

Open:

- the RLS-NPCA is 69,000 cells because each pipeline stage has its own
  multipliers; sharing them over the update interval is the planned fix
- the four-state reset simulation does not build in Icarus yet (the RLS uses
  whole-array assignments that Icarus rejects)
- scan stitching at the top, clock trees, routing, GDS, views and every
  sign-off check after placement
- mutants that survive (listed in `runs/bench.rst`)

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
