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
`doc/interface.rst`, the review findings with their tests are in
`doc/design_review.rst`, and what chip integration needs is in
`doc/integration.rst`. `runs/` holds the run table and the records. The RTL
was frozen at commit 783aed2 (specification, section "RTL freeze"). Each
later RTL change names its reason in its commit: the lock rule (the
acquisition record) and the hub's registers (the clock report).

## Status

The design is not signed off. `aeq_lane` reads SIGNOFF PASS, and
`aeq_top` reads SIGNOFF OPEN on one check, electrical (8 slew pins at
SS). Flat timing and the clock report, two of the project's own checks,
fail (figures of the branch rebuild; not run on the latest top build).

- `aeq_lane`: SIGNOFF PASS, 28 checks, at commit e998c0f. The lane's
  constraints carry 35 ps of hold allowance between any two core clocks
  (specification, section "Timing"), and the lane was rebuilt from
  placement under it (`runs/closure_rebuild.rst`).
- `aeq_top`: SIGNOFF OPEN, recorded in `runs/signoff.csv`, 28 checks
  pass, on the top run again from its ECO setup round at commit 8a9dcf7
  (`runs/top_electrical_eco.rst`): one buffer on each net still short of
  the slew limit after sizing (44 nets and the clk_ring port net), far
  clock pins moved to a nearer leaf or given a buffer. Setup +3.0 ps at
  SS, hold +1.3 ps at FF; clocks now pass; 8 slew pins at SS (81 before),
  behind two scan flops that the hold Vt swaps slowed from LVT to RVT.
  The branch rebuild before it is in `runs/top_branch_rebuild.rst`.

Every miss stands in `signoff/pending` with its figure and cause. Release 1.0
waits for closure. The branch rebuild ran stage by stage from a copy of the
rebuild's build folder (the lane's databases and sign-off run copied, the
top from its clock tree stage); the seventh attempt is the last run of both
levels from a clean clone.

## Targets and results

Each figure names the run that made it. "Seventh attempt" is the
`make signoff` run of both levels from a clean clone (`runs/clean_build.rst`).
"ECO restart" is the top's stages after routing built again on that
attempt's routed database at e45998c (`runs/top_eco_restart.rst`).
"Rebuild" is the lane rebuilt from placement under its hold allowance and
the top rebuilt from its floorplan on it, with the sign-off runs of both
levels and the own checks on those databases (`runs/closure_rebuild.rst`;
lane at e998c0f, top with the pending rows of the commit that records it).
"Branch rebuild" is the top built again from its clock tree stage on the
rebuild's placement and lane, with its sign-off run and the own checks on
that database (`runs/top_branch_rebuild.rst`; top with the pending rows of
the commit that records it). "Bench at f7a8e66" is the acquisition harness
on the present RTL.

| target | limit | measured | run |
|---|---|---|---|
| symbols per clk_core cycle | 4 | 4.00 | sign-off bench, rebuild |
| tap loop | 18 clk_core cycles | 13 | sign-off bench, rebuild |
| matrix loop | 10 clk_div4 cycles | 7.5 | sign-off bench, rebuild |
| acquisition from reset over the specification's channel list | lock within 16,384 cycles; crosstalk below −15 dB at lock and −20 dB 20,000 cycles later | 64 of 64 runs pass, worst lock 10,296 cycles; two wrong lock rules fail | `make acquisition` at f7a8e66 |
| lock on demultiplexed outputs in the bench | as above | `acquire_rotated` passes in the RTL bench at 62 seed combinations and in gate simulation at both levels; a lock rule that ignores the decision sum fails at all 62 | `runs/bench.rst`; sign-off bench and gatesim, rebuild |
| divider phase over every reset | pass | pass | `make divider-phase`, rebuild |
| four-state reset | no unknown output | pass | `make four-state`, rebuild |
| line and branch coverage | 90% | lane 100% and 99.2%, top 99.4% and 98.1% | sign-off coverage, rebuild |
| mutants caught | 85% and 70% | lane 28 of 30 and 17 of 20, top 29 of 30 and 18 of 20; survivors with their reasons in `runs/bench.rst` | sign-off mutants, rebuild |
| lane cells | about 26,000 (sign-off limit 52,000 x 1.5) | 34,046 synthesized, 39,817 placed (38,411 before the hold allowance) | lane sign-off and `make targets`, rebuild |
| top's own cells | about 17,000 (sign-off limit 34,000 x 1.5) | 49,421 by the sign-off count (49,430 synthesized), within the size check's limit of 51,000; the sixth attempt had 66,551 | top sign-off, rebuild |
| lane setup and hold, both modes, SS, TT, FF | met | setup +7.0 ps (func, SS), hold +1.6 ps (FF), with 35 ps of hold allowance between the core clocks | lane sign-off, rebuild |
| lane utilization | 58% | 59.9% of the core (58.6% before the hold allowance) | `make targets`, rebuild |
| lane clock skew, divided trees to clk_core | 30 ps | clk_core 168.6 to 193.1 ps at SS (24.5 ps); clk_div2 mean −5.9 ps, clk_div4 +2.0 ps from clk_core | lane final stage log, rebuild (sign-off's clocks check passes) |
| lane insertion (lane share) | 200 ps | mean 179.3 ps, max 193.1 ps clk_core at SS | lane final stage log, rebuild |
| lane static IR drop | 1% | 0.32% | `make targets`, rebuild |
| lane DRC, LVS | clean | 0 beyond the stock cells' markers, LVS passes | lane sign-off, rebuild |
| SLVT share | at most 25% | lane 21.7%, top 11.2%, both levels 18.8% of placed cells | `make targets`, branch rebuild |
| top WNS after placement, clk_core / clk_div2 / clk_div4 | within 5% | −130.9 / −40.2 / +170.6 ps | rebuild |
| top WNS after its clock tree and repair | met | +0.7 / −0.0 / +156.5 ps, hold +10.4 ps after the hold stage | branch rebuild |
| top global route | no overflow | 0 overflow; setup −149.6 ps, −5.8 ps after repair | branch rebuild |
| top routing | no DRC marker, no open | 0 DRC markers in the flow; sign-off's routing, lvs and parasitics checks pass (the rebuild's short came from a pin swap after the last detailed route) | top sign-off, branch rebuild |
| top setup and hold, both modes | met | setup +5.8 ps at SS, hold +1.6 ps at FF | top sign-off, branch rebuild |
| top clocks and electrical | met | clocks pass (clock slew at TT within 60 ps on every pin; 84.8 ps on one pin on the branch rebuild); 8 slew pins at SS, worst 0.347 ns, none at TT and FF (81 at SS on the branch rebuild); capacitance met | top sign-off, commit 8a9dcf7 (`runs/top_electrical_eco.rst`) |
| top skew 100 ps, insertion 595 / 714 ps | met | clk_core skew 94.7 ps at SS and 75.5 ps at FF, worst insertion 586.7 ps (618.3 on the rebuild); clk_div2 and clk_div4 skew 61.8 and 57.2 ps, insertion within 552 ps; worst crossing skew 57.7 ps (112.0 on the rebuild) | `make clock-report`, branch rebuild |
| clocks aligned at each lane's pins | 20 ps | 10.7, 5.1, 23.4 and 23.9 ps at SS at lanes 0 to 3 (clk_div2 early at lanes 2 and 3), 4.8 to 21.2 ps at FF; 42.0 to 50.8 ps on the rebuild | `make clock-report`, branch rebuild |
| top IR 2%, DRC, LVS | met | IR 0.85% of the top's share (1.16% with the lane's), DRC and LVS pass | top sign-off and `make targets`, branch rebuild |
| placed cells, both levels | about 121,000 (an estimate) | 219,836 (60,568 top and 4 x 39,817), 1.82 times, reported | `make targets`, branch rebuild |
| flat timing across the hierarchy | met | setup −32.7 ps at SS in func (131 endpoints inside the lanes between clk_core and the divided clocks; −51.4 ps on the rebuild); hold met at SS and FF in both modes (+1.6 ps func, +4.5 ps shift at FF); the check also fails on 154 unannotated drivers (constant full adders) | `make flat-timing`, branch rebuild |
| scan shift through every chain | pass | pass: lane 6 chains, 2,117 flops; top 32 chains, 2,448 flops of its own, the chain on pin 28 through its lock-up latch | `make scan-shift`, branch rebuild |
| hand-off views read back | every endpoint constrained, no unmatched constraint | pass for both levels, both modes, SS and FF | `make views-check`, branch rebuild |

## Closed and open

Closed:

- specification, interface, review table, integration notes, bit-accurate
  model and the self-checking testbench (twelve runs); coverage and
  mutation bars at both levels
- divider-phase, four-state, lock-state, acquisition and scan shift
  simulations, each seen to fail on a bad input
- the lock rule: a 45-degree mixture, a rotating channel and two outputs on
  one tributary are judged on the demultiplexed outputs, in the reference
  model over the channel list, in the RTL bench and in gate simulation
- the top's size by synthesis: 49,421 cells of its own logic by the sign-off
  count against 51,000, and the size check passes
- the lane: SIGNOFF PASS in both modes
- both levels from a clean clone to GDS by one `make signoff`, with the
  sign-off runs and own checks (seventh attempt, before the present ECO
  stages)
- the top's setup and hold in both modes at SS, TT and FF, and its clock
  slew: the ECO stages now read the constraints after the extraction, so
  the port budgets take sign-off's reference register, two clock leaves
  are sized up, and a give-back session returns hold swaps that cost setup
- the hand-off views by `make views`, read back by `make views-check`
- R21: the north margin holds only the symbol output buffers
- the top's clk_core port skew: the chain that holds the hub's root
  registers passes a lock-up latch and ends on a tree flop
  (`flow/top/lockup.tcl`); scan shift passes through it
- the core reset's flat setup miss and the test_mode slew: placement cuts
  wires at 100 um and repairs test_mode and scan_en free of their case
  analysis
- flat hold from clk_core into the divided clocks inside the lanes: the
  lane's 35 ps hold allowance; on the branch rebuild flat hold is met in
  both modes at SS and FF
- the short of two nets at one cell's pins: the Vt-swap stage swapped a
  cell's commutative inputs after the last detailed route; it now skips pin
  swaps, takes back any size change, and stops if a pin changes net or a
  cell changes more than its flavor (each check seen to stop the stage on
  the rebuild's database); lvs, routing, parasitics and DRC pass
- clk_core's late arrival at the lanes: a repeater halfway along each lane
  branch; clk_core insertion (586.7 ps) and skew (94.7 ps) and every
  crossing's skew are within their limits
- the top's capacitance miss: the ECO stage sizes up drivers on the
  extraction

Open, each with its row in `signoff/pending`:

- The top's slew misses: 8 pins at SS (worst 0.347 ns), behind two scan
  flops that the hold Vt swaps slowed; the swap stage does not yet refuse
  a hold swap that breaks a slew limit (81 pins before the ECO's buffers,
  `runs/top_electrical_eco.rst`). Two electrical repairs that buffer have been
  tried and taken out: on a scaled wire model before the global route
  (GRT-0229, `runs/clean_build.rst`), and on the extraction in the ECO
  stage (setup −999 ps after routing, `runs/top_eco_restart.rst`).
- The clocks at the lanes' pins: 23.4 and 23.9 ps apart at lanes 2 and 3
  at SS (clk_div2 early), against 20. The route moves them after the tree
  stage's alignment; a step that aligns them again after global route is
  not written.
- Flat timing: setup −32.7 ps at SS inside the lanes between clk_core and
  the divided clocks (131 endpoints, both directions). The lane's
  constraints carry a hold allowance between the core clocks but no setup
  allowance; a lane trial with clk_core copies of the divided registers
  closed the lane's crossings with allowances on setup and hold but grew
  its cells 8% past the fixed outline's plan, and is not taken
  (`runs/lane_crossings.rst`, local branch `lane-crossings-2`). The flat
  check also counts 154 unannotated drivers: constant full adders of the
  top's carry-save trees whose carry outputs have no load.
- The top's route stage repairs with buffer removal off: with it, the
  repair stopped in the incremental global route (GRT-0228,
  `runs/closure_rebuild.rst`).
- Release 1.0 waits for closure.
- `flow/route.tcl` changed for the top alone (its keep-buffers branch), so
  a fresh `make` runs the lane's route stage again; both builds since ran
  with the lane's databases of the rebuild (`make -o
  build/aeq_lane/route.sig`), and the lane routed by the present script has
  not been compared with them.
- Bench survivors at both levels (`runs/bench.rst`). The lane's survivor 1
  cannot be killed from the top bench, since the lane's core reset always
  outlasts a clk_ring period.
- The global router of this OpenROAD drops a clock net's non-default rule
  under congestion (`GRT-0273`). Keeping the rule on the trunk's 17 nets
  alone routed without it (`runs/top_clock_tree.rst`), but the route stage
  still takes the rules off every clock net.

## Building

Tools that must be installed: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
Yosys with read_slang, KLayout with its Python module (`PYTHON_EXE`),
Verilator and Icarus Verilog. Make `build/` a link to a scratch folder first
if the checkout should stay small. The layout stages repeat exactly only at
a fixed thread count: the seventh attempt, the ECO restart and the rebuild
ran with `THREADS=12` throughout, and the seventh attempt's lane came out
byte for byte as the sixth attempt's at 10 threads.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, divider-phase, four-state, lock-state and acquisition simulations, the lane through placement, the floorplan check, and early sign-off at both levels |
| `make lane-final`, `make top-final` | a level from synthesis to its final database and GDS |
| `make top-eco`, `make top-eco-swap` | the top's ECO stage on its routed database: setup at SS with the clock leaves' drivers sized up where their slew is high, then hold at FF, and one detailed route of the whole die for both; then a round of Vt swaps that moves no wire (setup at SS, hold at FF, with no hold swap on a cell whose output net is over 80% of the slew limit at SS) and a session at SS that gives back hold swaps costing setup or taking a net over the slew limit, whose database the final stage takes |
| `make views` | the hand-off views of both levels in `build/LEVEL/views` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, and each mode's SDC written to read alone) |
| `make views-check` | each written SDC read back in sta on the final netlist and SPEF, at SS and FF |
| `make acquisition`, `make lock-state` | the reference model over the channel list, and the lock state's unit testbench |
| `make signoff` | every level to GDS, `signoff run` on each level, and the own checks (divider phase, four-state, scan shift, views readback, flat timing, clock report, targets); runs with the default `build/` |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make targets` | the own checks one at a time |
| `make lane-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make pictures` | the layout pictures in `runs/` |
