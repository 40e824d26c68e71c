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

The design is not signed off. The seventh attempt built both levels to GDS
with one `make -j2 signoff THREADS=12` in a clean clone of main, with every
stage's inputs as at commit e8d7b2e (`runs/clean_build.rst`). In that run
each level's sign-off ended SIGNOFF FAIL: the lane on gatesim alone, the
top on gatesim, clocks, electrical, levels and record, with slack open.
Divider phase, four-state, scan shift, the views readback and the targets
script passed; flat timing and the clock report failed. The pending rows
were then renewed from that run, and the sign-off runs repeated at e8d7b2e
on the same databases end:

- `aeq_lane`: SIGNOFF OPEN, 26 checks pass, gatesim open. The bench's
  shared-tributary probe in `acquire_rotated` needs a run of 63 good updates
  on the rotating channel, which the gate simulation's seeds never give.
  The lane's database is byte for byte the one signed off at 5a8dcec.
- `aeq_top`: SIGNOFF OPEN, 23 checks pass; gatesim (as for the lane),
  slack, clocks, electrical and levels open; the run was recorded
  (`runs/signoff.csv`).

Every miss stands in `signoff/pending` with its figure and cause. Release 1.0
waits for closure.

## Targets and results

Each figure names the run that made it. "Seventh attempt" is the
`make signoff` run of both levels from a clean clone, with the sign-off runs
repeated at e8d7b2e on its databases (`runs/clean_build.rst`). "Bench at
f7a8e66" is the acquisition harness on the present RTL.

| target | limit | measured | run |
|---|---|---|---|
| symbols per clk_core cycle | 4 | 4.00 | sign-off bench, seventh attempt |
| tap loop | 18 clk_core cycles | 13 | sign-off bench, seventh attempt |
| matrix loop | 10 clk_div4 cycles | 7.5 | sign-off bench, seventh attempt |
| acquisition from reset over the specification's channel list | lock within 16,384 cycles; crosstalk below −15 dB at lock and −20 dB 20,000 cycles later | 64 of 64 runs pass, worst lock 10,296 cycles; two wrong lock rules fail | `make acquisition` at f7a8e66 |
| lock on demultiplexed outputs in the bench | as above | `acquire_rotated` passes in the RTL bench; in gate simulation the rotating channel's shared-tributary probe fails with seeds 2, 3 and the all-ones start (listed miss) | sign-off bench and gatesim, seventh attempt |
| divider phase over every reset | pass | pass | `make divider-phase`, seventh attempt |
| four-state reset | no unknown output | pass | `make four-state`, seventh attempt |
| line and branch coverage | 90% | lane 100% and 99.2%, top 99.5% and 98.3% | sign-off coverage, seventh attempt |
| mutants caught | 85% and 70% | lane 28 of 30 and 17 of 20, top 29 of 30 and 18 of 20; survivors with their reasons in `runs/bench.rst` | sign-off mutants, seventh attempt |
| lane cells | about 26,000 (sign-off limit 52,000 x 1.5) | 34,046 synthesized, 38,411 placed | lane sign-off, seventh attempt |
| top's own cells | about 17,000 (sign-off limit 34,000 x 1.5) | 49,421 by the sign-off count (49,430 synthesized), within the size check's limit of 51,000; the sixth attempt had 66,551 | top sign-off, seventh attempt |
| lane setup and hold, both modes, SS, TT, FF | met | setup +2.9 ps (func, SS), hold +11.6 ps (FF) | lane sign-off, seventh attempt |
| lane utilization | 58% | 58.6% of the core | `make targets`, seventh attempt |
| lane clock skew, divided trees to clk_core | 30 ps | skew 20.6 ps; clk_div2 −8.5 ps, clk_div4 +0.5 ps | lane sign-off at 5a8dcec on the same database, `runs/lane_signoff.rst` |
| lane insertion (lane share) | 200 ps | 167 ps clk_core at SS | as above |
| lane static IR drop | 1% | 0.32% | `make targets`, seventh attempt |
| lane DRC, LVS | clean | 0 beyond the stock cells' markers, LVS passes | lane sign-off, seventh attempt |
| SLVT share | at most 25% | lane 22.4%, top 11.7%, both levels 19.5% of placed cells | `make targets`, seventh attempt |
| top WNS after placement, clk_core / clk_div2 / clk_div4 | within 5% | −142.1 / +0.6 / +158.9 ps | seventh attempt |
| top WNS after its clock tree and repair | met | −0.3 / +16.1 / +144.8 ps, hold +15.0 ps after the hold stage | seventh attempt |
| top global route | no overflow | 0 overflow; setup −227.7 ps, −26.8 ps after repair | seventh attempt |
| top routing | no DRC marker, no open | 0 DRC markers, 0 antenna nets; sign-off routing check passes | seventh attempt |
| top setup and hold, both modes | met | setup −23.7 ps at SS in func (3 endpoints); hold −13.7 ps at FF in func and −2.5 ps in shift, one endpoint (`scan_in[24]`) | top sign-off, seventh attempt |
| top clocks and electrical | met | clock slew 115.2 ps at TT on 8 of 2,452 clock pins; clk_core port skew 380 ps at SS (the chain ending on the hub's divider count); 377 slew misses at SS, worst 1.58 ns on the test_mode net | top sign-off, seventh attempt |
| top skew 100 ps, insertion 595 / 714 ps | met | clk_core skew 141.6 ps at SS and 102.0 ps at FF, worst insertion 616.4 ps (a capture register leaf); clk_div2 and clk_div4 skew 76.4 and 75.2 ps, insertion within 544 ps | `make clock-report`, seventh attempt |
| clocks aligned at each lane's pins | 20 ps | 7.2 to 16.4 ps at SS, 8.4 to 15.2 ps at FF | `make clock-report`, seventh attempt |
| top IR 2%, DRC, LVS | met | IR 0.83% of the top's share (1.15% with the lane's), DRC and LVS pass | top sign-off and `make targets`, seventh attempt |
| placed cells, both levels | about 121,000 (an estimate) | 211,797 (58,153 top and 4 x 38,411), 1.75 times, reported | `make targets`, seventh attempt |
| flat timing across the hierarchy | met | setup −119.9 ps at SS (the top's core reset net into lane 3, untimed by the lane's view), hold −22.6 ps at FF (inside the lanes between clk_core and the divided clocks, 387 endpoints) | `make flat-timing`, seventh attempt |
| scan shift through every chain | pass | pass: lane 6 chains, 2,117 flops; top 32 chains, 2,448 flops of its own | `make scan-shift`, seventh attempt |
| hand-off views read back | every endpoint constrained, no unmatched constraint | pass for both levels, both modes, SS and FF; three damaged copies fail | `make views-check`, seventh attempt |

## Closed and open

Closed:

- specification, interface, review table, integration notes, bit-accurate
  model and the self-checking testbench (twelve runs); coverage and
  mutation bars at both levels
- divider-phase, four-state, lock-state, acquisition and scan shift
  simulations, each seen to fail on a bad input
- the lock rule: a 45-degree mixture, a rotating channel and two outputs on
  one tributary are judged on the demultiplexed outputs, in the reference
  model over the channel list and in the RTL bench
- the top's size by synthesis: 49,421 cells of its own logic by the sign-off
  count against 51,000, and the size check passes
- both levels from a clean clone to GDS by one `make signoff`, with the
  sign-off runs and own checks (seventh attempt)
- the interface note's loose points (snapshot time stamp edge, tap snapshot
  bits 223 to 128, write echo), each with a bench check
- the hand-off views by `make views`, read back by `make views-check`
- R21: the north margin holds only the symbol output buffers

Open, each with its row in `signoff/pending`:

- Gate simulation of `acquire_rotated` at both levels: the rotating
  channel gives no run of 63 good updates with the gate simulation's seeds,
  so the shared-tributary probe fails before the lock rule is judged. The
  check stays as written.
- The top's setup, −23.7 ps at SS on one ring-node to register-file path.
  The Vt-swap round's hold session slowed both flops, and its cost model
  undercharges a flop's clock-to-output at SS. A give-back session at SS
  after it, tried on this database on the local branch `eco-giveback`,
  returned one swap and read +7.8 ps setup and +6.4 ps hold in the flow; it
  is not yet built by `make`.
- The top's hold, −13.7 ps at FF on `scan_in[24]` into a clk_div2 register
  whose clock arrives 61 ps after the port's reference register. The flow
  read +9.7 ps on the same wires, and the difference was not traced.
- The top's electrical misses: 377 pins over the slew limit at SS, worst on
  the test_mode net. An electrical repair on a scaled wire model before the
  global route cleared them on that model but made the global route's
  incremental update stop (GRT-0229) and was taken out
  (`runs/clean_build.rst`).
- The top's clocks: clock slew over 60 ps at TT on 8 capture register
  pins; the clk_core port skew of the scan chain that ends on the hub's
  divider count, which needs a lock-up latch after the root registers
  instead; clk_core skew 141.6 ps and insertion 616.4 ps at SS on the
  capture register leaves behind the balance delay buffers.
- Flat timing: setup −119.9 ps on the top's core reset net into lane 3,
  which the lane's timing view leaves untimed because the lane times
  `rst_core_n` by `set_max_delay` alone; hold −22.6 ps inside the lanes
  between clk_core and the divided clocks (review row C1). A second lane
  trial with copies loaded between the divided clocks' edges closes the
  lane's timing but grows its cells 8% past the fixed outline's plan and
  widened a bench check, and is not taken (`runs/lane_crossings.rst`,
  local branch `lane-crossings-2`). The flat check also counts 154
  unannotated drivers: constant full adders of the top's carry-save trees
  whose carry outputs have no load.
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
a fixed thread count: the seventh attempt ran with `THREADS=12` throughout,
and its lane came out byte for byte as the sixth attempt's at 10 threads.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, divider-phase, four-state, lock-state and acquisition simulations, the lane through placement, the floorplan check, and early sign-off at both levels |
| `make lane-final`, `make top-final` | a level from synthesis to its final database and GDS |
| `make top-eco`, `make top-eco-swap` | the top's ECO stage on its routed database: setup at SS, then hold at FF, and one detailed route of the whole die for both; then a round of Vt swaps that moves no wire (setup at SS, hold at FF), whose database the final stage takes |
| `make views` | the hand-off views of both levels in `build/LEVEL/views` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, and each mode's SDC written to read alone) |
| `make views-check` | each written SDC read back in sta on the final netlist and SPEF, at SS and FF |
| `make acquisition`, `make lock-state` | the reference model over the channel list, and the lock state's unit testbench |
| `make signoff` | every level to GDS, `signoff run` on each level, and the own checks (divider phase, four-state, scan shift, views readback, flat timing, clock report, targets); runs with the default `build/` |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make targets` | the own checks one at a time |
| `make lane-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make pictures` | the layout pictures in `runs/` |
