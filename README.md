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

Both levels read SIGNOFF PASS, in both modes, from one `make signoff` of a
clean checkout (the eighth attempt, `runs/clean_build_8.rst`; commits up to
099cee0). The design is not closed: two of the project's own checks, flat
timing and the clock report, fail, and release 1.0 is not made.

- `aeq_lane`: SIGNOFF PASS, 28 checks, and SIGNOFF PASS with the release
  bars (`--release`). The lane's constraints carry 35 ps of hold allowance
  between any two core clocks (specification, section "Timing").
- `aeq_top`: SIGNOFF PASS, 30 checks, and SIGNOFF PASS with the release
  bars (`--release`); setup +3.0 ps at SS, hold +1.3 ps at
  FF, no slew or capacitance miss at any corner, clock slew at TT 59.9 ps
  against 60. The Vt-swap round now refuses hold swaps on cells whose net
  is near the slew limit at SS, which removed the 8 slew pins of the build
  before it (`runs/top_electrical_eco.rst`).
- Own checks: divider phase, four-state, scan shift, views readback and
  targets pass; flat timing fails on setup at SS inside the lanes
  (−31.1 ps) and on 154 unannotated drivers; the clock report fails on the
  clock pins of lanes 2 and 3 (22.4 and 23.5 ps apart at SS against 20)
  and the same drivers.

Every miss stands in `signoff/pending` with its figure and cause. Release 1.0
waits for closure: sign-off's release bars pass at both levels, but the two
own checks above do not.

## Targets and results

Each figure names the run that made it. "Eighth attempt" is the
`make signoff` run of both levels from a clean checkout, with the sign-off
runs and the own checks on its databases (`runs/clean_build_8.rst`).
"Bench at f7a8e66" is the acquisition harness on the present RTL. The lane
of the eighth attempt equals the rebuild's lane at e998c0f
(`runs/closure_rebuild.rst`) in every figure below, and its top repeats
the branch rebuild (`runs/top_branch_rebuild.rst`) up to the ECO.

| target | limit | measured | run |
|---|---|---|---|
| symbols per clk_core cycle | 4 | 4.00 | sign-off bench, eighth attempt |
| tap loop | 18 clk_core cycles | 13 | sign-off bench, eighth attempt |
| matrix loop | 10 clk_div4 cycles | 7.5 | sign-off bench, eighth attempt |
| acquisition from reset over the specification's channel list | lock within 16,384 cycles; crosstalk below −15 dB at lock and −20 dB 20,000 cycles later | 64 of 64 runs pass, worst lock 10,296 cycles; two wrong lock rules fail | `make acquisition` at f7a8e66 |
| lock on demultiplexed outputs in the bench | as above | `acquire_rotated` passes in the RTL bench at 62 seed combinations and in gate simulation at both levels; a lock rule that ignores the decision sum fails at all 62 | `runs/bench.rst`; sign-off bench and gatesim, eighth attempt |
| divider phase over every reset | pass | pass | `make divider-phase`, eighth attempt |
| four-state reset | no unknown output | pass | `make four-state`, eighth attempt |
| line and branch coverage | 90% | lane 100% and 99.2%, top 99.4% and 98.1% | sign-off coverage, eighth attempt |
| mutants caught | 85% and 70% | lane 28 of 30 and 17 of 20, top 29 of 30 and 18 of 20; survivors with their reasons in `runs/bench.rst` | sign-off mutants, eighth attempt |
| lane cells | about 26,000 (sign-off limit 52,000 x 1.5) | 34,046 synthesized, 39,817 placed (38,411 before the hold allowance) | lane sign-off and `make targets`, eighth attempt |
| top's own cells | about 17,000 (sign-off limit 34,000 x 1.5) | 49,421 by the sign-off count (49,430 synthesized), within the size check's limit of 51,000; the sixth attempt had 66,551 | top sign-off, eighth attempt |
| lane setup and hold, both modes, SS, TT, FF | met | setup +7.0 ps (func, SS), hold +1.6 ps (FF), with 35 ps of hold allowance between the core clocks | lane sign-off, eighth attempt |
| lane utilization | 58% | 59.9% of the core (58.6% before the hold allowance) | `make targets`, eighth attempt |
| lane clock skew, divided trees to clk_core | 30 ps | clk_core 168.6 to 193.1 ps at SS (24.5 ps); clk_div2 mean −5.9 ps, clk_div4 +2.0 ps from clk_core | lane final stage log, eighth attempt (sign-off's clocks check passes) |
| lane insertion (lane share) | 200 ps | mean 179.3 ps, max 193.1 ps clk_core at SS | lane final stage log, eighth attempt |
| lane static IR drop | 1% | 0.32% | `make targets`, eighth attempt |
| lane DRC, LVS | clean | 0 beyond the stock cells' markers, LVS passes | lane sign-off, eighth attempt |
| SLVT share | at most 25% | lane 21.7%, top 11.2%, both levels 18.8% of placed cells | `make targets`, eighth attempt |
| top WNS after placement, clk_core / clk_div2 / clk_div4 | within 5% | −130.9 / −40.2 / +170.6 ps | eighth attempt |
| top WNS after its clock tree and repair | met | +0.7 / −0.0 / +156.5 ps, hold +10.4 ps after the hold stage | eighth attempt |
| top global route | no overflow | 0 overflow; setup −149.6 ps, −5.8 ps after repair | eighth attempt |
| top routing | no DRC marker, no open | 0 DRC markers in the flow; sign-off's routing, lvs, parasitics and drc checks pass | top sign-off, eighth attempt |
| top setup and hold, both modes | met | setup +3.0 ps at SS, hold +1.3 ps at FF | top sign-off, eighth attempt |
| top clocks and electrical | met | clocks pass (clock slew at TT 59.9 ps on the worst pin, against 60); no slew miss at SS, TT or FF (worst 0.309 ns at SS, 0.313 ns at FF; 8 pins at SS on the build before, 81 on the branch rebuild); capacitance met | top sign-off, eighth attempt |
| top skew 100 ps, insertion 595 / 714 ps | met | clk_core skew 93.9 ps at SS and 74.8 ps at FF, worst insertion 586.1 ps; clk_div2 and clk_div4 skew 62.8 and 60.1 ps, insertion within 551 ps; worst crossing skew 56.9 ps | `make clock-report`, eighth attempt |
| clocks aligned at each lane's pins | 20 ps | 8.5, 1.4, 22.4 and 23.5 ps at SS at lanes 0 to 3 (clk_div2 early at lanes 2 and 3), 1.5 to 20.3 ps at FF | `make clock-report`, eighth attempt |
| top IR 2%, DRC, LVS | met | IR 0.85% of the top's share (1.16% with the lane's), DRC and LVS pass | top sign-off and `make targets`, eighth attempt |
| placed cells, both levels | about 121,000 (an estimate) | 219,881 (60,613 top and 4 x 39,817), 1.82 times, reported | `make targets`, eighth attempt |
| flat timing across the hierarchy | met | setup −31.1 ps at SS in func (147 endpoints inside the lanes between clk_core and the divided clocks; −32.7 ps on the branch rebuild); hold met at SS and FF in both modes (+1.3 ps func, +7.8 ps shift at FF); the check also fails on 154 unannotated drivers (constant full adders) | `make flat-timing`, eighth attempt |
| scan shift through every chain | pass | pass: lane 6 chains, 2,117 flops; top 32 chains, 2,448 flops of its own, the chain on pin 28 through its lock-up latch | `make scan-shift`, eighth attempt |
| hand-off views read back | every endpoint constrained, no unmatched constraint | pass for both levels, both modes, SS and FF | `make views-check`, eighth attempt |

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
- the lane: SIGNOFF PASS in both modes, and with the release bars
- the top: SIGNOFF PASS in both modes
- both levels from a clean checkout to GDS by one `make signoff`, with the
  sign-off runs and own checks (eighth attempt)
- the top's slew misses: the Vt-swap round refuses hold swaps on cells
  whose output net is over 80% of the slew limit at SS, and gives back any
  that takes a net over it; 0 slew misses at SS, TT and FF (8 at SS on the
  build before, `runs/clean_build_8.rst`)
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
  lane's 35 ps hold allowance; flat hold is met in both modes at SS and FF
  (eighth attempt)
- the short of two nets at one cell's pins: the Vt-swap stage swapped a
  cell's commutative inputs after the last detailed route; it now skips pin
  swaps, takes back any size change, and stops if a pin changes net or a
  cell changes more than its flavor (each check seen to stop the stage on
  the rebuild's database); lvs, routing, parasitics and DRC pass
- clk_core's late arrival at the lanes: a repeater halfway along each lane
  branch; clk_core insertion (586.1 ps) and skew (93.9 ps) and every
  crossing's skew are within their limits (eighth attempt)
- the top's capacitance miss: the ECO stage sizes up drivers on the
  extraction

Open, each with its row in `signoff/pending`:

- The clocks at the lanes' pins: 22.4 and 23.5 ps apart at lanes 2 and 3
  at SS (clk_div2 early), 20.3 and 20.0 ps at FF, against 20. The route moves them after the tree
  stage's alignment; a step that aligns them again after global route is
  not written.
- Flat timing: setup −31.1 ps at SS inside the lanes between clk_core and
  the divided clocks (147 endpoints, both directions). The lane's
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
- The top's slew margin is thin: the worst slew pin reads 0.309 ns at SS
  and 0.313 ns at FF against 0.32, and the worst clock pin 59.9 ps at TT
  against 60 (eighth attempt).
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
a fixed thread count: the eighth attempt ran `make -j2 signoff THREADS=12`
(about 3 h from synthesis to the last own check), and its stage
logs repeat the figures of the earlier builds at 12 threads line for line
up to the Vt-swap round.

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
