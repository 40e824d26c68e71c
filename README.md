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

The ninth attempt (`runs/clean_build_9.rst`) rebuilt the top from its
floorplan by `make signoff` and then, after two sign-off misses, from its
ECO setup round at commit 92c998e. The design is not closed: two of the
project's own checks, flat timing and the clock report, fail, and release
1.0 is not made.

- `aeq_lane`: SIGNOFF PASS, 28 checks (ninth attempt's make; the lane is
  the eighth attempt's, unchanged). The lane's constraints carry 35 ps of
  hold allowance between any two core clocks and no setup allowance
  (specification, section "Timing").
- `aeq_top`: SIGNOFF PASS, 30 checks, on the ninth attempt's restart
  (setup +6.7 ps at SS, hold +6.9 ps at FF, worst slew 0.313 ns at SS
  against 0.32, clock slew 53.3 ps at TT against 60). The release bars
  were not run on this database.
- Own checks: divider phase, four-state and scan shift pass; views
  readback and targets pass; flat timing fails on setup at SS inside the
  lanes (−20.1 ps, the derate of the top's separate clock branches); the clock report fails
  on clk_core's insertion at SS (595.5 ps against 595) and on 154
  unannotated drivers: the floorplan now leaves the unloaded full-adder
  outputs open, but OpenSTA still lists an output pin without a net as an
  unannotated driver. The clocks now reach each lane's pins within 17.8 ps
  at SS and 7.4 ps at FF (22.4 and 23.5 ps at lanes 2 and 3 on the eighth
  attempt), after the ECO's new alignment step.

Every miss stands in `signoff/pending` with its figure and cause. Release 1.0
waits for closure.

## Targets and results

Each figure names the run that made it. "Eighth attempt" is the
`make signoff` run of both levels from a clean checkout, with the sign-off
runs and the own checks on its databases (`runs/clean_build_8.rst`).
"Bench at f7a8e66" is the acquisition harness on the present RTL. The lane
of the eighth attempt equals the rebuild's lane at e998c0f
(`runs/closure_rebuild.rst`) in every figure below, and its top repeats
the branch rebuild (`runs/top_branch_rebuild.rst`) up to the ECO.
"Ninth attempt" is the top rebuilt from its floorplan on the eighth
attempt's lane and synthesis, and restarted from its ECO setup round at
92c998e, with the sign-off run and own checks on that database
(`runs/clean_build_9.rst`); rows that name the eighth attempt were not
measured again.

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
| top WNS after its clock tree and repair | met | clk_core +1.0 ps, hold +14.1 ps after the hold stage | ninth attempt |
| top global route | no overflow | 0 overflow; setup −123.5 ps, +0.1 ps after repair | ninth attempt |
| top routing | no DRC marker, no open | 0 DRC markers in the flow; sign-off's routing, lvs, parasitics and drc checks pass | top sign-off, eighth attempt |
| top setup and hold, both modes | met | setup +6.7 ps at SS, hold +6.9 ps at FF | top sign-off, ninth attempt (restart at 92c998e) |
| top clocks and electrical | met | clocks pass (clock slew at TT 53.3 ps on the worst pin, against 60; 70.7 ps on the hub before the trunk fix); no slew miss at SS, TT or FF (worst 0.313 ns at SS, 0.276 ns at FF); capacitance met | top sign-off, ninth attempt (restart at 92c998e) |
| top skew 100 ps, insertion 595 / 714 ps | met | clk_core skew 93.5 ps at SS and 53.5 ps at FF; worst clk_core insertion 595.5 ps at SS, 0.5 ps over (586.1 on the eighth attempt); clk_div2 and clk_div4 within 714 | `make clock-report`, ninth attempt (restart at 92c998e) |
| clocks aligned at each lane's pins | 20 ps | 17.8, 8.1, 7.4 and 4.2 ps at SS at lanes 0 to 3, 3.5 to 7.4 ps at FF (eighth attempt: 22.4 and 23.5 ps at lanes 2 and 3) | `make clock-report`, ninth attempt (restart at 92c998e) |
| top IR 2%, DRC, LVS | met | IR 0.85% of the top's share (1.16% with the lane's), DRC and LVS pass | top sign-off and `make targets`, ninth attempt (restart at 92c998e) |
| placed cells, both levels | about 121,000 (an estimate) | 219,881 (60,613 top and 4 x 39,817), 1.82 times, reported | `make targets`, eighth attempt |
| flat timing across the hierarchy | met | setup −20.1 ps at SS in func (169 endpoints inside the lanes between clk_core and the divided clocks, the derate of the top's separate branches; −31.1 ps on the eighth attempt); hold met at SS and FF in both modes (+3.4 ps func, +9.9 ps shift at FF); the check also fails on 154 listed drivers (FAx1 output pins left without a net) | `make flat-timing`, ninth attempt (restart at 92c998e) |
| scan shift through every chain | pass | pass: lane 6 chains, 2,117 flops; top 32 chains, 2,448 flops of its own, the chain on pin 28 through its lock-up latch | `make scan-shift`, ninth attempt (restart at 92c998e) |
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
- the clocks at the lanes' pins: the ECO setup round aligns them again on
  the extraction, within 17.8 ps at SS on the ninth attempt
- the hub's clock slew on the ninth attempt's route (70.7 ps at TT): the
  ECO moves the trunk's last buffer to the hub cells; and the slew miss
  that the ECO's own sizing of a long-wire repeater caused: buffer drivers
  are buffered halfway instead (`runs/clean_build_9.rst`)

Open, each with its row in `signoff/pending`:

- Flat timing: setup −20.1 ps at SS inside the lanes between clk_core and
  the divided clocks (169 endpoints, ninth attempt). The pins are now
  aligned, so this is the derate of the top's separate branches from the
  hub (about 27 ps a crossing at SS). The lane carries a hold allowance but
  no setup allowance: a 43 ps allowance alone left the lane 4.9 ps short
  after an ECO round, on the tap and matrix crossings into the products
  (`runs/lane_crossings.rst`, third trial), and the architecture's clk_core
  copies of those registers, whose earlier trial grew the lane 8% past the
  fixed outline's plan, are not in the RTL.
- The clock report: clk_core's insertion reads 595.5 ps at SS against 595
  on the ninth attempt (586.1 on the eighth); not traced to a stage.
- Both checks list 154 unannotated drivers. The floorplan now leaves the
  unloaded full-adder outputs without a net, but OpenSTA's annotation
  report still lists an output pin without a net; the checks count it.
- The top's route stage repairs with buffer removal off: with it, the
  repair stopped in the incremental global route (GRT-0228,
  `runs/closure_rebuild.rst`).
- Release 1.0 waits for closure.
- The top's slew margin is thin: the worst slew pin reads 0.313 ns at SS
  against 0.32 (ninth attempt, `u_clocking.u_hub.u_core_enable/SI`).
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
