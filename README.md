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
Both levels were laid out again on them, and `make -j2 signoff THREADS=12`
ran from a fresh clone at caabc29 (`runs/reset_fixes_build.rst`):

- `aeq_lane`: SIGNOFF PASS, with the release 1.1 build's figures. Setup
  +3.4 ps at SS, hold +12.8 ps at FF.
- `aeq_top`: SIGNOFF FAIL on clocks, electrical and record. Setup +7.2 ps
  at SS and hold +7.0 ps at FF pass. Seven clock pins of the ring return
  registers' leaf are over the 60 ps slew limit at TT (229.2 ps), one pin
  is over the slew limit at SS (0.334 ns against 0.32) and one over the
  capacitance limit at FF (23.14 fF against 23.04). The figures were not
  recorded. The release 1.1 build of the top passed all three.
- Flat timing fails hold at FF by 8.1 ps at one endpoint, from `scan_in[26]`
  into a scan input of the register block. Setup (+3.4 ps) and SS pass, and
  every crossing inside a lane reads +6.0 ps or more.
- The clock report fails. clk_core's latest register is at 679.0 ps at SS
  against 595, and skew is 190.0 ps on clk_core and 134.7 ps on clk_ring at
  SS, against 100. The top's tree was balanced on placement parasitics, and
  its leaves came out later once routed. Every crossing passes.
- Divider phase, four-state, scan shift, the views check, the annotation
  test and the targets pass. The bench, coverage, mutants and gate
  simulation pass at both levels.

Each miss has its row in `signoff/pending`. The top's layout is worse than
the release 1.1 build's although its flow is the same. Its first hold round
stopped at −112.6 ps (`runs/reset_fixes_build.rst`). No new layout was made.
The causes of the clock and slew misses were read on that build's databases
(`runs/top_clock_after_route.rst`): the top's register tree came out 87 ps
after the lanes' registers on the final extraction, against 18 ps at the tree
stage, and four clock nets, among them the ring return registers' leaf and
clk_core's root net, were sent out of their way by the global router.

## Targets and results

Each figure names the run that made it. The "short-reset fixes build" is
`make -j2 signoff THREADS=12` from a fresh clone at caabc29, with the
sign-off runs and the own checks on its databases
(`runs/reset_fixes_build.rst`). "Tenth attempt" is release 1.0's `make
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
| SLVT share | at most 25% | lane 24.0%, top 10.6%, both levels 20.3% of placed cells | `make targets`, short-reset fixes build |
| top WNS after placement, clk_core / clk_div2 / clk_div4 | within 5% | −189.0 / −66.4 / +238.2 ps (clk_core 20% of its period, over the target; met after the clock tree) | top place stage, short-reset fixes build |
| top WNS after its clock tree and repair | met | clk_core +5.7 ps, hold +11.6 ps after the hold stage | short-reset fixes build |
| top global route | no overflow | 0 overflow; setup −60.7 ps, −14.6 ps after repair | short-reset fixes build |
| top routing | no DRC marker, no open | 0 DRC markers in the flow; sign-off's routing, lvs, parasitics and drc checks pass | top sign-off, short-reset fixes build |
| top setup and hold, both modes | met | setup +7.2 ps at SS, hold +7.0 ps at FF | top sign-off, short-reset fixes build |
| top clocks and electrical | met | **missed**: 7 clock pins over the 60 ps slew limit at TT (229.2 ps at `ring_out_data[13]`); one slew pin at SS (0.334 ns against 0.32) and one capacitance pin at FF (23.14 fF against 23.04) | top sign-off, short-reset fixes build |
| top skew 100 ps, insertion 595 / 714 ps | met | **missed**: at SS clk_core skew 190.0 ps, worst clk_core register 679.0 ps, clk_ring skew 134.7 ps; at FF clk_core skew 144.5 ps and clk_ring 115.6 ps; clk_div2 and clk_div4 within 100 ps and 714 ps; every crossing within 100 ps | `make clock-report`, short-reset fixes build |
| clocks aligned at each lane's pins | 20 ps (release 1.0 only; the lanes now have one core clock pin) | 17.0, 10.5, 7.5 and 2.9 ps at SS at lanes 0 to 3, 2.8 to 7.9 ps at FF | `make clock-report`, tenth attempt |
| top IR 2%, DRC, LVS | met | IR 0.85% of the top's share (1.15% with the lane's), DRC and LVS pass | top sign-off and `make targets`, short-reset fixes build |
| placed cells, both levels | about 121,000 (an estimate) | 219,482 (60,910 top and 4 x 39,643), 1.81 times, reported | `make targets`, short-reset fixes build |
| flat timing across the hierarchy | met | **missed** at FF: hold −8.1 ps (func) and −7.4 ps (shift) at one endpoint, `scan_in[26]` into a scan input of the register block; setup +3.4 ps at SS; every crossing inside a lane +6.0 ps or more | `make flat-timing`, short-reset fixes build |
| scan shift through every chain | pass | pass: lane 2,044 core and 78 ring flops in its chains; top 2,647 core and 96 ring flops of its own, the chain on pin 28 through its lock-up latch | `make scan-shift`, short-reset fixes build |
| hand-off views read back | every endpoint constrained, no unmatched constraint | pass for both levels, both modes, SS and FF | `make views-check`, short-reset fixes build |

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
- the top: SIGNOFF PASS in both modes (release 1.0 and the release 1.1
  build)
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

Open, each with its row in `signoff/pending` (short-reset fixes build):

- The top's clock slew at TT: 7 pins over 60 ps, worst 229.2 ps at the ring
  return registers `ring_out_data[11]` to `[14]`, on one clk_ring leaf.
  The global router sends that leaf's net down to the die's south edge and
  back: 262 um of wire for sinks within 56 um (`runs/top_clock_after_route.rst`).
  The band under the lanes' south edge is nearly full on M4 and M6 with
  signal wires along it.
- The top's electrical limits: `_099780_/B` (a full adder of the tap update
  on `grad_data[660]`, which lane 2 drives across the die unbuffered, since
  the ECO's electrical step leaves nets driven by a lane) at
  0.334 ns at SS against 0.32, and `_060660_/Y` at 23.14 fF at FF against
  23.04.
- The top's figures are not recorded (`record`): no `--record` run is made
  on a top that fails.
- The clock report at SS and FF: clk_core's latest register at 679.0 ps
  against 595 at SS, clk_core skew 190.0 ps at SS and 144.5 ps at FF, and
  clk_ring skew 134.7 ps and 115.6 ps, against 100. The top's tree was
  balanced to the lanes' mean on placement parasitics, and its late leaves
  came out later once routed: each stage of its register tree, which is
  deeper than the lanes' branch, took up to 16 ps more than estimated, and the
  detoured root net 38 ps (`runs/top_clock_after_route.rst`). The top's tree
  must be balanced again on the routed extraction.
- Flat timing: hold at FF misses by 8.1 ps at one endpoint, `scan_in[26]`
  into a scan input of the register block, which the top's sign-off passes
  with its own port budgets.
- Not run: `signoff run --release`.
- The shared-tributary probe in `acquire_rotated` has little margin. On
  the earlier stimulus two of the four legal release edges gave runs of 47
  and 41 against 63 (`runs/bench.rst`).
- The top's first hold round can stall: on this build its repair stopped
  at −112.6 ps (`RSZ-0064`) and the second round closed hold
  (`runs/reset_fixes_build.rst`).

Also open:

- The top's route stage repairs with buffer removal off: with it, the
  repair stopped in the incremental global route (GRT-0228,
  `runs/closure_rebuild.rst`).
- Bench survivors at both levels (`runs/bench.rst`). The lane's survivor 1
  cannot be killed from the top bench, since the lane's core reset always
  outlasts a clk_ring period.
- Sign-off's own notes on passing checks, listed in the integration notes:
  873 of the top's 9,377 equivalence compare points rest on random cycles,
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
| `make top-eco`, `make top-eco-swap` | the top's ECO stage on its routed database: setup at SS with the clock leaves' drivers sized up where their slew is high, then hold at FF, and one detailed route of the whole die for both; then a round of Vt swaps that moves no wire (setup at SS, hold at FF, with no hold swap on a cell whose output net is over 80% of the slew limit at SS) and a session at SS that gives back hold swaps costing setup or taking a net over the slew limit, whose database the final stage takes |
| `make views` | the hand-off views of both levels in `build/LEVEL/views` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, and each mode's SDC written to read alone) |
| `make views-check` | each written SDC read back in sta on the final netlist and SPEF, at SS and FF |
| `make acquisition`, `make lock-state` | the reference model over the channel list, and the lock state's unit testbench |
| `make signoff` | every level to GDS, `signoff run` on each level, and the own checks (divider phase, four-state, scan shift, views readback, flat timing, clock report, the annotation test, targets); runs with the default `build/` |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make flat-annotation-test`, `make targets` | the own checks one at a time; the annotation test runs the parasitic count of flat timing and the clock report on the sign-off SPEF and on a copy with 20 nets cut out, which must fail |
| `make lane-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make pictures` | the layout pictures in `runs/` |
