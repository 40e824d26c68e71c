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

The design is not signed off, and release 1.1 is not named. Release 1.0
(commit 857a23b, tag v1.0) stays the last release. It passed `signoff` at
both levels and failed flat timing inside the lanes (`runs/clean_build_10.rst`).

Main holds the lane clocks change. Each lane has one core clock pin and
makes clk_div2 and clk_div4 at its own root (specification, section "Clocks
and resets"). The release 1.1 build ran `make -j2 signoff THREADS=12` from a
fresh clone, and the steps after four fixes ran again on the same build
folder (`runs/release_11_build.rst`):

- `aeq_lane`: SIGNOFF PASS. Setup +3.4 ps at SS, hold +12.8 ps at FF, with
  no hold allowance.
- `aeq_top`: SIGNOFF PASS, figures recorded. Setup +13.9 ps at SS, hold
  +9.0 ps at FF after a second hold round on the routed database. No slew
  or capacitance miss.
- Flat timing passes in both modes at SS and FF: setup +3.4 ps, hold
  +1.2 ps at FF. The worst crossing inside a lane reads +6.1 ps, as on the
  lane alone (release 1.0: −19.8 ps).
- The clock report fails at SS. clk_core's latest register is at 617.8 ps
  against 595, and skew is 112.2 ps on clk_core and 115.2 ps on clk_div4,
  against 100. Both come from late top leaves against lane 3's early
  registers. FF, clk_ring and every crossing pass.
- Divider phase, four-state, scan shift, views check, annotation test and
  targets pass. The bench and gate simulation pass at both levels once the
  bench's stimulus starts at the release edge D (`runs/bench.rst`).

The clock report's row in `signoff/pending` gives its figure and cause.

## Targets and results

Each figure names the run that made it. "Tenth attempt" is release 1.0's
`make signoff` from a clean clone at 857a23b, with the sign-off runs and the
own checks on its databases (`runs/clean_build_10.rst`). "CI at 857a23b" is
`.ci/run` on a clean clone at that commit.

| target | limit | measured | run |
|---|---|---|---|
| symbols per clk_core cycle | 4 | 4.00 | sign-off bench, tenth attempt |
| tap loop | 18 clk_core cycles | 13 | sign-off bench, tenth attempt |
| matrix loop | 10 clk_div4 cycles | 8.50 with the top's `npca_` register | sign-off bench, release 1.1 build |
| acquisition from reset over the specification's channel list | lock within 16,384 cycles; crosstalk below −15 dB at lock and −20 dB 20,000 cycles later | 64 of 64 runs pass, worst lock 10,296 cycles; two wrong lock rules fail | `make acquisition`, CI at 857a23b |
| lock on demultiplexed outputs in the bench | as above | `acquire_rotated` passes in the RTL bench and in gate simulation at both levels; a lock rule that ignores the decision sum fails at all 62 seed combinations (`runs/bench.rst`) | sign-off bench and gatesim, tenth attempt |
| divider phase over every reset | pass | pass | `make divider-phase`, tenth attempt |
| four-state reset | no unknown output | pass | `make four-state`, tenth attempt |
| line and branch coverage | 90% | lane 100% and 99.2%, top 99.4% and 98.1% | sign-off coverage, tenth attempt |
| mutants caught | 85% and 70% | lane 28 of 30 and 17 of 20, top 29 of 30 and 18 of 20; survivors with their reasons in `runs/bench.rst` | sign-off mutants, tenth attempt |
| lane cells | about 26,000 (sign-off limit 52,000 x 1.5) | 34,046 synthesized, 39,817 placed | lane sign-off, tenth attempt |
| top's own cells | about 17,000 (sign-off limit 34,000 x 1.5) | 49,421 by the sign-off count, within the size check's limit of 51,000 | top sign-off, tenth attempt |
| lane setup and hold, both modes, SS, TT, FF | met | setup +3.4 ps at SS, hold +12.8 ps at FF, without the former 35 ps hold allowance | lane sign-off, release 1.1 build |
| lane utilization | 58% | 59.9% of the core | `make targets`, tenth attempt |
| lane clock skew, divided trees to clk_core | 30 ps | clk_core 168.6 to 193.1 ps at SS (24.5 ps); clk_div2 mean −5.9 ps, clk_div4 +2.0 ps from clk_core | lane final stage log, tenth attempt (sign-off's clocks check passes) |
| lane insertion (lane share) | 200 ps | mean 179.3 ps, max 193.1 ps clk_core at SS | lane final stage log, tenth attempt |
| lane static IR drop | 1% | 0.32% | `make targets`, tenth attempt |
| lane DRC, LVS | clean | 0 beyond the stock cells' markers, LVS passes | lane sign-off, tenth attempt |
| SLVT share | at most 25% | lane 21.7%, top 11.2%, both levels 18.8% of placed cells | `make targets`, tenth attempt |
| top WNS after placement, clk_core / clk_div2 / clk_div4 | within 5% | −51.3 / +48.5 / +173.6 ps (clk_core 5.5% of its period, over the target; met after the clock tree) | top place stage, tenth attempt |
| top WNS after its clock tree and repair | met | clk_core +1.0 ps, hold +14.1 ps after the hold stage | tenth attempt |
| top global route | no overflow | 0 overflow; setup −123.5 ps, +0.1 ps after repair | tenth attempt |
| top routing | no DRC marker, no open | 0 DRC markers in the flow; sign-off's routing, lvs, parasitics and drc checks pass | top sign-off, tenth attempt |
| top setup and hold, both modes | met | setup +13.9 ps at SS, hold +9.0 ps at FF | top sign-off, release 1.1 build |
| top clocks and electrical | met | clocks pass (clock slew at TT 51.5 ps on the worst pin, against 60); no slew miss at SS, TT or FF (worst 0.305 ns at SS, 0.295 ns at FF); capacitance met | top sign-off, tenth attempt |
| top skew 100 ps, insertion 595 / 714 ps | met | **missed** at SS: clk_core skew 112.2 ps, clk_div4 115.2 ps, worst clk_core register 617.8 ps; met at FF (82.1 ps); clk_div2 and clk_div4 within 714; clk_ring skew 62.5 ps | `make clock-report`, release 1.1 build |
| clocks aligned at each lane's pins | 20 ps (release 1.0 only; the lanes now have one core clock pin) | 17.0, 10.5, 7.5 and 2.9 ps at SS at lanes 0 to 3, 2.8 to 7.9 ps at FF | `make clock-report`, tenth attempt |
| top IR 2%, DRC, LVS | met | IR 0.85% of the top's share (1.16% with the lane's), DRC and LVS pass | top sign-off and `make targets`, tenth attempt |
| placed cells, both levels | about 121,000 (an estimate) | 219,650 (60,382 top and 4 x 39,817), 1.82 times, reported | `make targets`, tenth attempt |
| flat timing across the hierarchy | met | met: setup +3.4 ps at SS (func), hold +8.0 ps at SS and +1.2 ps at FF in both modes; worst crossing inside a lane +6.1 ps (release 1.0: −19.8 ps inside the lanes, missed) | `make flat-timing`, release 1.1 build |
| scan shift through every chain | pass | pass: lane 6 chains, 2,117 flops; top 32 chains, 2,448 flops of its own, the chain on pin 28 through its lock-up latch | `make scan-shift`, tenth attempt |
| hand-off views read back | every endpoint constrained, no unmatched constraint | pass for both levels, both modes, SS and FF | `make views-check`, tenth attempt |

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
  attempt, 590.8 ps now) after the ECO takes a delay buffer out in front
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

Open, with its row in `signoff/pending` (release 1.1 build):

- The clock report at SS: clk_core insertion 617.8 ps against 595 (the
  top's `u_capture.word_stamp[27]`), and skew 112.2 ps on clk_core and
  115.2 ps on clk_div4 against 100. The top's tree was balanced to the
  lanes' mean on placement estimates, and its late leaves came out some
  60 ps above the lanes' latest registers after routing. The lanes' pins
  also arrive 46 ps apart. The top's tree must be built again.
- Not run: `signoff run --release`, and one `make signoff` at one commit.
  The sign-off, own-check and record runs span f27fedc to 9f70d22.
- The shared-tributary probe in `acquire_rotated` has little margin. On
  the earlier stimulus two of the four legal release edges gave runs of 47
  and 41 against 63 (`runs/bench.rst`).

Also open:

- The top's route stage repairs with buffer removal off: with it, the
  repair stopped in the incremental global route (GRT-0228,
  `runs/closure_rebuild.rst`).
- The top's slew margin is thin: the worst slew pin reads 0.305 ns at SS
  against 0.32 (tenth attempt, `u_clocking.u_hub.u_core_enable/SI`).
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
| `make ci` | the test command: bench, mutants and coverage at both levels, divider-phase, four-state, lock-state and acquisition simulations, the lane through placement, the floorplan check, and early sign-off at both levels |
| `make lane-final`, `make top-final` | a level from synthesis to its final database and GDS |
| `make top-eco`, `make top-eco-swap` | the top's ECO stage on its routed database: setup at SS with the clock leaves' drivers sized up where their slew is high, then hold at FF, and one detailed route of the whole die for both; then a round of Vt swaps that moves no wire (setup at SS, hold at FF, with no hold swap on a cell whose output net is over 80% of the slew limit at SS) and a session at SS that gives back hold swaps costing setup or taking a net over the slew limit, whose database the final stage takes |
| `make views` | the hand-off views of both levels in `build/LEVEL/views` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, and each mode's SDC written to read alone) |
| `make views-check` | each written SDC read back in sta on the final netlist and SPEF, at SS and FF |
| `make acquisition`, `make lock-state` | the reference model over the channel list, and the lock state's unit testbench |
| `make signoff` | every level to GDS, `signoff run` on each level, and the own checks (divider phase, four-state, scan shift, views readback, flat timing, clock report, the annotation test, targets); runs with the default `build/` |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make flat-annotation-test`, `make targets` | the own checks one at a time; the annotation test runs the parasitic count of flat timing and the clock report on the sign-off SPEF and on a copy with 20 nets cut out, which must fail |
| `make lane-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make pictures` | the layout pictures in `runs/` |
