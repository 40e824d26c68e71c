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
acquisition record), the hub's registers (the clock report), the lane
clocks, and the reset sequencer's release clear, the `STATUS` lock-state
copy and the registered SRAM enable (`runs/bench.rst`, section "Short
resets, STATUS and the SRAM enable").

## Status

The design is not signed off, and release 1.1 is not named. Release 1.0
(commit 857a23b, tag v1.0) stays the last release. It passed `signoff` at
both levels and failed flat timing inside the lanes (`runs/clean_build_10.rst`).

Main holds the lane clocks change and three fixes of the top: every core
reset, however short, now clears the divider, so the lanes' divided clocks
leave any first reset in step with the hub's; `STATUS` shows the lock state
and the loss-of-lock count of the same edge; and the SRAM chip enables change
only on clk_core edges. Each fix has a test that fails on the old logic
(`runs/bench.rst`, section "Short resets, STATUS and the SRAM enable").
The top's ECO stages now lay again the clock nets that the global router sent
out of their way, balance the top's clock trees to the lanes' registers on the
routed extraction (a balance round, `flow/eco_balance.tcl`), buffer long lane
outputs and size drivers over the limits at FF. The lane was laid out on the
fixes, and the top was laid out again from its routed database with these
stages (the clock balance build, `runs/clock_balance_build.rst`):

- `aeq_lane`: SIGNOFF PASS, setup +3.4 ps at SS, hold +12.8 ps at FF.
- `aeq_top`: SIGNOFF PASS, 30 checks with its recorded figures (2961b9e;
  the figures from a `--record` run on the same databases), setup +20.8 ps at SS,
  hold +8.8 ps at FF, clock slew 43.3 ps at TT.
- Flat timing passes in both modes at SS and FF.
- The clock report passes at SS and FF: clk_core's latest register at
  529.3 ps at SS against 595, skew at most 56.3 ps in any domain and 29.2 ps
  at any crossing.
- Divider phase, four-state, scan shift, the views check, the annotation
  test and the targets pass. The bench, coverage, mutants and gate
  simulation pass at both levels. Gate simulation was not run again after
  the bench's `core_reset` run gained its requests before a short core
  reset is seen.

The layout was not made by one `make signoff` from a fresh clone: the
stages up to the top's route stage are the short-reset fixes build's
(`runs/reset_fixes_build.rst`), and the top's ECO stages ran in the working
checkout at b14d74c. `signoff run --release` was not run. `signoff/pending`
is empty. No script or patch of an ECO or a metal change stands outside the
flow; the ECO setup round's step that only took delay buffers out in front
of late leaves, which the balance replaced, is in `flow/eco.tcl` at 1571241.

## Targets and results

Each figure names the run that made it. The "short-reset fixes build" is
`make -j2 signoff THREADS=12` from a fresh clone at caabc29, with the
sign-off runs and the own checks on its databases
(`runs/reset_fixes_build.rst`). The "clock balance build" is that build's
databases up to the top's route stage, with the top's ECO stages, the final
stage, the sign-off runs and the own checks made again by `make -j2 signoff
THREADS=12` at b14d74c, and the top's `--record` run
(`runs/clock_balance_build.rst`). "Tenth attempt" is release 1.0's `make
signoff` from a clean clone at 857a23b (`runs/clean_build_10.rst`). "CI at
caabc29" is `.ci/run` on a clean clone at that commit.

| target | limit | measured | run |
|---|---|---|---|
| symbols per clk_core cycle | 4 | 4.00 | sign-off bench, short-reset fixes build |
| tap loop | 18 clk_core cycles | 13 | sign-off bench, short-reset fixes build |
| matrix loop | 10 clk_div4 cycles | 8.50 with the top's `npca_` register | sign-off bench, short-reset fixes build |
| acquisition from reset over the specification's channel list | lock within 16,384 cycles; crosstalk below −15 dB at lock and −20 dB 20,000 cycles later | every run passes, worst lock 9,496 cycles; two wrong lock rules fail | `make acquisition`, CI at caabc29 |
| lock on demultiplexed outputs in the bench | as above | `acquire_rotated` passes in the RTL bench and in gate simulation at both levels (24 of 24 gate runs each); a lock rule that ignores the decision sum fails at all 62 seed combinations (`runs/bench.rst`) | sign-off bench and gatesim, short-reset fixes build |
| divider phase over every reset | pass | pass, also from 1,024 power-up states with first resets of 1 to 4 edges; D on the 19th edge after the pin's rise | `make divider-phase`, short-reset fixes build |
| four-state reset | no unknown output | pass | `make four-state`, short-reset fixes build |
| line and branch coverage | 90% | lane 100% and 99.2%, top 99.5% and 98.3% | sign-off coverage, short-reset fixes build |
| mutants caught | 85% and 70% | lane 28 of 30 and 17 of 20, top 28 of 30 and 18 of 20; survivors with their reasons in `runs/bench.rst` | sign-off mutants, short-reset fixes build |
| lane cells | about 26,000 (sign-off limit 52,000 x 1.5) | 33,732 synthesized, 39,643 placed | lane sign-off, short-reset fixes build |
| top's own cells | about 17,000 (sign-off limit 34,000 x 1.5) | 47,608 by the sign-off count, within the size check's limit of 51,000 | top sign-off, short-reset fixes build |
| lane setup and hold, both modes, SS, TT, FF | met | setup +3.4 ps at SS, hold +12.8 ps at FF | lane sign-off, short-reset fixes build |
| lane utilization | 58% | 59.7% of the core | `make targets`, short-reset fixes build |
| lane clock skew, divided trees to clk_core | 30 ps | clk_div2 mean +3.0 ps and clk_div4 −1.4 ps from clk_core at SS (sign-off's clocks check passes) | lane final stage log, short-reset fixes build |
| lane insertion (lane share) | 200 ps | mean register arrival at SS from the lane's pin, its clock root included: clk_core 198.1 ps, clk_div2 201.5 ps (1.5 ps over), clk_div4 197.8 ps; the lane's clocks check passes, and the whole path from the top's pin is judged by the clock report | lane sign-off figures, short-reset fixes build |
| lane static IR drop | 1% | 0.30% | lane sign-off, short-reset fixes build |
| lane DRC, LVS | clean | 0 beyond the stock cells' markers, LVS passes | lane sign-off, short-reset fixes build |
| SLVT share | at most 25% | lane 24.0%, top 10.7%, both levels 20.4% of placed cells | `make targets`, clock balance build |
| top WNS after placement, clk_core / clk_div2 / clk_div4 | within 5% | −189.0 / −66.4 / +238.2 ps (clk_core 20% of its period, over the target; met after the clock tree) | top place stage, short-reset fixes build |
| top WNS after its clock tree and repair | met | clk_core +5.7 ps, hold +11.6 ps after the hold stage | short-reset fixes build |
| top global route | no overflow | 0 overflow; setup −60.7 ps, −14.6 ps after repair | short-reset fixes build |
| top routing | no DRC marker, no open | 0 DRC markers in the flow; sign-off's routing, lvs, parasitics and drc checks pass | top sign-off, clock balance build |
| top setup and hold, both modes | met | setup +20.8 ps at SS, hold +8.8 ps at FF | top sign-off, clock balance build |
| top clocks and electrical | met | clock slew 43.3 ps at TT against 60; no slew or capacitance pin over at SS, TT or FF | top sign-off, clock balance build |
| top skew 100 ps, insertion 595 / 714 ps | met | at SS clk_core skew 56.3 ps and latest register 529.3 ps, clk_div2 35.9 ps, clk_div4 41.9 ps, clk_ring 36.4 ps; at FF 30.9, 26.7, 33.2 and 39.5 ps; crossings at most 29.2 ps (SS) and 23.5 ps (FF) | `make clock-report`, clock balance build |
| clocks aligned at each lane's pins | 20 ps (release 1.0 only; the lanes now have one core clock pin) | 17.0, 10.5, 7.5 and 2.9 ps at SS at lanes 0 to 3, 2.8 to 7.9 ps at FF | `make clock-report`, tenth attempt |
| top IR 2%, DRC, LVS | met | IR 0.85% of the top's share (1.15% with the lane's), DRC and LVS pass | top sign-off and `make targets`, clock balance build |
| placed cells, both levels | about 121,000 (an estimate) | 218,404 (59,832 top and 4 x 39,643), 1.80 times, reported | `make targets`, clock balance build |
| flat timing across the hierarchy | met | setup +3.3 ps at SS, hold +8.8 ps at FF, both modes; every crossing inside a lane +6.0 ps or more | `make flat-timing`, clock balance build |
| scan shift through every chain | pass | pass: lane 2,044 core and 78 ring flops in its chains; top 2,647 core and 96 ring flops of its own, the chain on pin 28 through its lock-up latch | `make scan-shift`, clock balance build |
| hand-off views read back | every endpoint constrained, no unmatched constraint | pass for both levels, both modes, SS and FF | `make views-check`, clock balance build |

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
- the top's size by synthesis: 47,608 cells of its own logic by the sign-off
  count against 51,000, and the size check passes (short-reset fixes build)
- the lanes out of step after a first core reset of one or two edges, the
  `STATUS` read of lost with the old loss-of-lock count, and the SRAM chip
  enables falling between clock edges: each mended in the top's RTL, with
  the divider-phase power-up runs, `make status`, `make sram-inputs` and
  the bench's `capture` run failing on the old logic
- the lane: SIGNOFF PASS in both modes (release 1.0 also with the release
  bars; the release 1.1 build without `--release`)
- the top: SIGNOFF PASS in both modes (release 1.0, the release 1.1
  build and the clock balance build)
- flat timing inside the lanes and at the lane boundary, in both modes
  (release 1.1 build), by the lane clocks change; flat shift timing times
  every register on clk_core through its real tree
- gate simulation from every start: the bench's stimulus starts at D
- both levels from a clean clone to GDS by one `make signoff` at one commit,
  with the sign-off runs and own checks (tenth attempt, release 1.0)
- the clock report: clk_core's insertion at SS (595.5 ps on the ninth
  attempt, 590.8 ps on the tenth) after the ECO takes a delay buffer out in front
  of padded leaves near the limit; and the 154 listed drivers, which are
  output pins without a net and are now listed apart from the count, with
  `make flat-annotation-test` failing on a SPEF with 20 nets cut out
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
  (`flow/lockup.tcl`); scan shift passes through it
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
- the top's misses of the short-reset fixes build (clock slew at TT,
  slew at SS, capacitance at FF, record, flat hold at FF on `scan_in[26]`,
  the clock report at SS and FF): the ECO stages lay again the clock nets
  that the global router sent out of their way, balance the top's trees to
  the lanes on the routed extraction, buffer lane outputs and size drivers
  at FF; the top passes sign-off with its figures recorded, and flat timing
  and the clock report pass (clock balance build,
  `runs/clock_balance_build.rst`)
- a ring node's core half leaving its hold without having seen the ring
  half hold: the bench's `core_reset` run now sends requests to nodes 0, 1
  and 4 just before a short core reset is seen, and fails on that fault in
  all nodes or in the lanes' alone (`runs/bench.rst`, section "Requests
  before a short core reset is seen")

Open (`signoff/pending` has no row):

- Not run: `signoff run --release`, and one `make signoff` from a fresh
  clone for the clock balance build.
- The ECO setup round still balances the clock trees on its estimates, which
  on the clock balance build moved leaves the wrong way; the balance round
  that follows undid it. The balance round's target offset (20 ps after the
  lanes' mean) and its 27 ps per delay buffer were set from one build's
  figures, and its routed leaves reached +31.9 ps of the target against a
  planned band of 15 ps.
- Repeated code (`duplicates`): `flow/eco_balance.tcl` repeats the ECO
  rounds' netlist snapshot, legalization and routing tail and their clock
  leaf readings (`flow/eco.tcl`), and both repeat the lane latency reader of
  `flow/top/cts.tcl`. A shared file would change the signatures of the
  stages that made the clock balance build, so it was left.
- The shared-tributary probe in `acquire_rotated` has little margin. On
  the earlier stimulus two of the four legal release edges gave runs of 47
  and 41 against 63 (`runs/bench.rst`).
- The top's first hold round can stall: on the short-reset fixes build its
  repair stopped at −112.6 ps (`RSZ-0064`) and the second round closed hold
  (`runs/reset_fixes_build.rst`). It did not stall on the clock balance
  build (−20.3 ps before, +0.1 ps on estimates).

Also open:

- The top's route stage repairs with buffer removal off: with it, the
  repair stopped in the incremental global route (GRT-0228,
  `runs/closure_rebuild.rst`).
- Bench survivors at both levels (`runs/bench.rst`). The lane's survivor 1
  cannot be killed from the top bench, since the lane's core reset always
  outlasts a clk_ring period.
- Sign-off's own notes on passing checks, listed in the integration notes:
  875 of the top's 10,268 equivalence compare points rest on random cycles
  (clock balance build),
  and DRC ran on a sample of windows at each level.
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
a fixed thread count: the tenth attempt ran `make -j2 signoff THREADS=12`
(3 h 20 min from synthesis to the last own check), and its lane's stage
logs repeat the eighth attempt's line for line, its top's the ninth
attempt's up to the ECO setup round.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and the error-window sweep, mutants and coverage at both levels, divider-phase, four-state, lock-state, STATUS and acquisition simulations, the SRAM input check, the lane through placement, the floorplan check, and early sign-off at both levels |
| `make status`, `make sram-inputs`, `make error-window` | `STATUS` read on every edge around losses of lock; every SRAM input a cone of registers on the macro's clock tree; the error window after a core reset swept over 1,405 resets (after `make bench`). The first two also run a copy of the RTL with the old logic, which must fail |
| `make lane-final`, `make top-final` | a level from synthesis to its final database and GDS |
| `make top-eco`, `make top-eco-swap` | the top's ECO stage on its routed database: setup at SS, with the clock nets that the global router sent out of their way laid again, the clock leaves' drivers sized up where their slew is high, the clock trees balanced to the lanes' registers and long nets (lane outputs too) buffered; then hold at FF with drivers over the limits at FF sized up, and one detailed route of the whole die for both; a balance round at SS that balances the clock trees again on that routed extraction, repairs setup and routes the die again (`flow/eco_balance.tcl`); then a round of Vt swaps that moves no wire (setup at SS, hold at FF, with no hold swap on a cell whose output net is over 80% of the slew limit at SS) and a session at SS that gives back hold swaps costing setup or taking a net over the slew limit, whose database the final stage takes |
| `make views` | the hand-off views of both levels in `build/LEVEL/views` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, and each mode's SDC written to read alone) |
| `make views-check` | each written SDC read back in sta on the final netlist and SPEF, at SS and FF |
| `make acquisition`, `make lock-state` | the reference model over the channel list, and the lock state's unit testbench |
| `make signoff` | every level to GDS, `signoff run` on each level, and the own checks (divider phase, four-state, scan shift, views readback, flat timing, clock report, the annotation test, targets); runs with the default `build/` |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make flat-annotation-test`, `make targets` | the own checks one at a time; the annotation test runs the parasitic count of flat timing and the clock report on the sign-off SPEF and on a copy with 20 nets cut out, which must fail |
| `make lane-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make pictures` | the layout pictures in `runs/` |
