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
`aeq_top` reads SIGNOFF OPEN on two checks, clocks (the clk_core port skew)
and electrical (slew). Flat timing and the clock report, two of the
project's own checks, fail.

- `aeq_lane`: SIGNOFF PASS, 28 checks, at commit e45998c. The database is
  the seventh attempt's (`runs/clean_build.rst`), byte for byte the one
  signed off at 5a8dcec. Gate simulation passes since the bench's
  shared-tributary probe keeps its channel stopped through the acquire
  command (`runs/bench.rst`).
- `aeq_top`: SIGNOFF OPEN at commit 6677b9c, 27 checks pass, recorded in
  `runs/signoff.csv`. Its stages after routing were built again from the
  seventh attempt's routed database with the present ECO, Vt-swap,
  give-back and final stages, at 12 threads (the ECO restart,
  `runs/top_eco_restart.rst`). Setup and hold are met in both modes
  (+1.2 ps at SS, +1.0 ps at FF), gate simulation and the level check pass.
  Open: the clk_core port skew of the scan chain that ends on the hub's
  root registers, and 365 slew misses at SS.

Every miss stands in `signoff/pending` with its figure and cause. Release 1.0
waits for closure. The top has not been rebuilt from synthesis with the
present stages; the seventh attempt is the last run of both levels from a
clean clone.

## Targets and results

Each figure names the run that made it. "Seventh attempt" is the
`make signoff` run of both levels from a clean clone (`runs/clean_build.rst`).
"ECO restart" is the top's stages after routing built again on that
attempt's routed database at e45998c, with the sign-off runs of both levels
and the own checks at e45998c and 6677b9c on the same databases
(`runs/top_eco_restart.rst`). "Bench at f7a8e66" is the acquisition harness
on the present RTL.

| target | limit | measured | run |
|---|---|---|---|
| symbols per clk_core cycle | 4 | 4.00 | sign-off bench, ECO restart |
| tap loop | 18 clk_core cycles | 13 | sign-off bench, ECO restart |
| matrix loop | 10 clk_div4 cycles | 7.5 | sign-off bench, ECO restart |
| acquisition from reset over the specification's channel list | lock within 16,384 cycles; crosstalk below −15 dB at lock and −20 dB 20,000 cycles later | 64 of 64 runs pass, worst lock 10,296 cycles; two wrong lock rules fail | `make acquisition` at f7a8e66 |
| lock on demultiplexed outputs in the bench | as above | `acquire_rotated` passes in the RTL bench at 62 seed combinations and in gate simulation at both levels; a lock rule that ignores the decision sum fails at all 62 | `runs/bench.rst`; sign-off bench and gatesim, ECO restart |
| divider phase over every reset | pass | pass | `make divider-phase`, ECO restart |
| four-state reset | no unknown output | pass | `make four-state`, ECO restart |
| line and branch coverage | 90% | lane 100% and 99.2%, top 99.4% and 98.1% | sign-off coverage, ECO restart |
| mutants caught | 85% and 70% | lane 28 of 30 and 17 of 20, top 29 of 30 and 18 of 20; survivors with their reasons in `runs/bench.rst` | sign-off mutants, ECO restart |
| lane cells | about 26,000 (sign-off limit 52,000 x 1.5) | 34,046 synthesized, 38,411 placed | lane sign-off, ECO restart |
| top's own cells | about 17,000 (sign-off limit 34,000 x 1.5) | 49,421 by the sign-off count (49,430 synthesized), within the size check's limit of 51,000; the sixth attempt had 66,551 | top sign-off, ECO restart |
| lane setup and hold, both modes, SS, TT, FF | met | setup +2.9 ps (func, SS), hold +11.6 ps (FF) | lane sign-off, ECO restart |
| lane utilization | 58% | 58.6% of the core | `make targets`, ECO restart |
| lane clock skew, divided trees to clk_core | 30 ps | skew 20.6 ps; clk_div2 −8.5 ps, clk_div4 +0.5 ps | lane sign-off at 5a8dcec on the same database, `runs/lane_signoff.rst` |
| lane insertion (lane share) | 200 ps | 167 ps clk_core at SS | as above |
| lane static IR drop | 1% | 0.32% | `make targets`, ECO restart |
| lane DRC, LVS | clean | 0 beyond the stock cells' markers, LVS passes | lane sign-off, ECO restart |
| SLVT share | at most 25% | lane 22.4%, top 11.7%, both levels 19.5% of placed cells | `make targets`, ECO restart |
| top WNS after placement, clk_core / clk_div2 / clk_div4 | within 5% | −142.1 / +0.6 / +158.9 ps | seventh attempt |
| top WNS after its clock tree and repair | met | −0.3 / +16.1 / +144.8 ps, hold +15.0 ps after the hold stage | seventh attempt |
| top global route | no overflow | 0 overflow; setup −227.7 ps, −26.8 ps after repair | seventh attempt |
| top routing | no DRC marker, no open | 0 DRC markers, 0 antenna nets after the ECO's detailed route; sign-off routing check passes | ECO restart |
| top setup and hold, both modes | met | setup +1.2 ps at SS, hold +1.0 ps at FF | top sign-off, ECO restart |
| top clocks and electrical | met | clock slew within 60 ps at TT; clk_core port skew 380 ps at SS (the chain ending on the hub's root registers); 365 slew misses at SS, worst 1.58 ns on the test_mode net | top sign-off, ECO restart |
| top skew 100 ps, insertion 595 / 714 ps | met | clk_core skew 111.3 ps at SS and 73.4 ps at FF, worst insertion 578.4 ps; clk_div2 and clk_div4 skew 76.1 and 76.2 ps, insertion within 546 ps | `make clock-report`, ECO restart |
| clocks aligned at each lane's pins | 20 ps | 5.6 to 9.4 ps at SS | `make clock-report`, ECO restart |
| top IR 2%, DRC, LVS | met | IR 0.83% of the top's share (1.15% with the lane's), DRC and LVS pass | top sign-off and `make targets`, ECO restart |
| placed cells, both levels | about 121,000 (an estimate) | 211,719 (58,075 top and 4 x 38,411), 1.75 times, reported | `make targets`, ECO restart |
| flat timing across the hierarchy | met | setup −126.9 ps at SS (the top's core reset into lane 3, with 813 ps of slew at the lane pin), hold −14.3 ps at FF in func (inside the lanes between clk_core and the divided clocks, 328 endpoints) and −8.0 ps in shift | `make flat-timing`, ECO restart |
| scan shift through every chain | pass | pass: lane 6 chains, 2,117 flops; top 32 chains, 2,448 flops of its own | `make scan-shift`, ECO restart |
| hand-off views read back | every endpoint constrained, no unmatched constraint | pass for both levels, both modes, SS and FF | `make views-check`, ECO restart |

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

Open, each with its row in `signoff/pending`:

- The top's clk_core port skew, 380 ps at SS: a scan chain ends on the
  hub's root registers, which take clk_core from the pin's net. A stitching
  that puts them ahead of the chain's last tree flop behind a lock-up latch
  is on the local branch `lockup-latch`, tried through placement and the
  clock tree (`runs/scan_lockup.rst`); it needs a top build from placement.
- The top's electrical misses: 365 pins over the slew limit at SS, worst on
  the test_mode net. Two electrical repairs have been tried and taken out:
  on a scaled wire model before the global route (GRT-0229 in its
  incremental update, `runs/clean_build.rst`), and on the extraction in the
  ECO stage (setup −999 ps after routing, `runs/top_eco_restart.rst`).
- Flat timing: setup −126.9 ps on the top's core reset into lane 3. The
  net reaches the lane pin with 813 ps of slew, and the lane's view gives
  `rst_core_n` scalar constraints, so the top's own check reads +1.2 ps on
  the same path; the net needs buffering at the top, with the electrical
  misses. Hold −14.3 ps inside the lanes between clk_core and the divided
  clocks (review row C1). A second lane trial with copies loaded between the
  divided clocks' edges closes the lane's timing but grows its cells 8%
  past the fixed outline's plan and widened a bench check, and is not taken
  (`runs/lane_crossings.rst`, local branch `lane-crossings-2`). The flat
  check also counts 154 unannotated drivers: constant full adders of the
  top's carry-save trees whose carry outputs have no load.
- The clock report: clk_core skew 111.3 ps at SS against 100, from the
  lanes' earliest registers to the capture register leaves.
- Release 1.0 waits for closure.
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
a fixed thread count: the seventh attempt and the ECO restart ran with `THREADS=12` throughout,
and its lane came out byte for byte as the sixth attempt's at 10 threads.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, divider-phase, four-state, lock-state and acquisition simulations, the lane through placement, the floorplan check, and early sign-off at both levels |
| `make lane-final`, `make top-final` | a level from synthesis to its final database and GDS |
| `make top-eco`, `make top-eco-swap` | the top's ECO stage on its routed database: setup at SS with the clock leaves' drivers sized up where their slew is high, then hold at FF, and one detailed route of the whole die for both; then a round of Vt swaps that moves no wire (setup at SS, hold at FF) and a session at SS that gives back hold swaps costing setup, whose database the final stage takes |
| `make views` | the hand-off views of both levels in `build/LEVEL/views` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, and each mode's SDC written to read alone) |
| `make views-check` | each written SDC read back in sta on the final netlist and SPEF, at SS and FF |
| `make acquisition`, `make lock-state` | the reference model over the channel list, and the lock state's unit testbench |
| `make signoff` | every level to GDS, `signoff run` on each level, and the own checks (divider phase, four-state, scan shift, views readback, flat timing, clock report, targets); runs with the default `build/` |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make targets` | the own checks one at a time |
| `make lane-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make pictures` | the layout pictures in `runs/` |
