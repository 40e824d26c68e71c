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

The design is not signed off. The lane is: its full sign-off run in both
modes ends SIGNOFF PASS (27 checks, last run at commit 5a8dcec). The top's
last complete build, the sixth attempt, ends SIGNOFF OPEN in its full
sign-off run at commit eeba526 (`runs/top_signoff.rst`), with every miss in
`signoff/pending`.

Main now carries changes that rebuild both levels and that have been built
only in trials of the stages they change, not yet by one `make signoff`:

- the lock rule and the acquisition settings (RTL of the RLS-NPCA and the
  lock state, the reference model and the bench), which make a mixed output
  or two outputs on one tributary fail to lock (`runs/acquisition.rst`)
- the top's synthesis with its divided-clock arithmetic mapped for area,
  47,135 cells of its own logic against the limit of 51,000
  (`runs/synthesis.rst`)
- the top's clock structure: only the divider counter and the clk_core
  gate's enable register at the hub's root, the hub under the lanes' clock
  pins, branch and SRAM leaf buffers, and balance and alignment steps
  (`runs/top_clock_tree.rst`, tree stage only)
- the lane's floorplan holding the outline fixed at RTL freeze
- the hand-off views and their readback (`make views`, `make views-check`)

## Targets and results

Each figure names the run that made it. "Sixth attempt" is the last
complete build of both levels (lane built at 5a8dcec, top at f851bf1 to
5a8dcec, top sign-off run at eeba526). "Bench at f7a8e66" is the sign-off
bench, coverage and mutant steps on the present RTL.

| target | limit | measured | run |
|---|---|---|---|
| symbols per clk_core cycle | 4 | 4.00 | bench `workload` at f7a8e66 |
| tap loop | 18 clk_core cycles | 13 | bench `tap_loop` at f7a8e66 |
| matrix loop | 10 clk_div4 cycles | 7.5 | bench `matrix_loop` at f7a8e66 |
| acquisition from reset over the specification's channel list | lock within 16,384 cycles; crosstalk below −15 dB at lock and −20 dB 20,000 cycles later | 64 of 64 runs pass, worst lock 10,296 cycles; two wrong lock rules fail | `make acquisition` at f7a8e66 |
| lock on demultiplexed outputs in the bench | as above | `acquire_rotated`: 45 degrees, quadrature and rotating channels pass | bench at f7a8e66 |
| divider phase over every reset | pass | pass | `make divider-phase` at f7a8e66 |
| four-state reset | no unknown output | pass | `make four-state` at f7a8e66 |
| line and branch coverage | 90% | lane 100% and 99.2%, top 99.5% and 98.3% | bench at f7a8e66 |
| mutants caught | 85% and 70% | lane 28 of 30 and 17 of 20 (bench at f7a8e66), top 29 of 30 and 18 of 20 (at 9fcd454); survivors with their reasons in `runs/bench.rst` | sign-off mutant steps |
| lane cells | about 26,000 (sign-off limit 52,000 x 1.5) | 34,046 synthesized, 38,418 placed | lane sign-off run, sixth attempt |
| top's own cells | about 17,000 (sign-off limit 34,000 x 1.5) | 47,135 by the sign-off count (49,730 synthesized); the sixth attempt had 66,551 | `make top-synth` at aed4f85 |
| lane setup and hold, both modes, SS, TT, FF | met | setup +2.9 ps (func, SS), hold +11.6 ps (FF) | lane sign-off runs at 3f52804 and 5a8dcec |
| lane utilization | 58% | 59.0% of the core on the final database | lane sign-off run |
| lane clock skew, divided trees to clk_core | 30 ps | skew 20.6 ps; clk_div2 −8.5 ps, clk_div4 +0.5 ps | lane sign-off run, `runs/lane_signoff.rst` |
| lane insertion (lane share) | 200 ps | 167 ps clk_core at SS | lane sign-off run |
| lane static IR drop | 1% | 0.31% | lane sign-off run |
| lane DRC, LVS | clean | 0 beyond the stock cells' markers, LVS passes | lane sign-off run |
| SLVT share | at most 25% | lane 22.4%, top 17.6%, both levels 20.8% of placed cells | `make targets`, sixth attempt |
| top WNS after placement, clk_core / clk_div2 / clk_div4 | within 5% | −71.6 / −4.8 / −0.8 ps with the synthesis for area (sixth attempt −121.8 / −52.8 / +179.4) | `runs/synthesis.rst`, commit aed4f85 |
| top WNS after its clock tree and repair | met | −0.2 / +1.5 / +98.6 ps with the new clock structure on the old synthesis (sixth attempt +2.0 / +7.1 / +134.4, hold +9.6 ps) | `runs/top_clock_tree.rst`, commit 033b624 |
| top global route | no overflow | 0 overflow in the first pass, 1,045,889 um | sixth attempt, `runs/top_route.rst` |
| top routing | no DRC marker, no open | 0 DRC markers, 0 antenna nets; sign-off routing check passes | top sign-off run, sixth attempt |
| top setup and hold, both modes | met | setup −2.8 ps at SS (3 endpoints), hold −7.9 ps at FF in func (37 endpoints) and −3.0 ps in shift (1) | top sign-off run, sixth attempt |
| top clocks and electrical | met | clock slew 127.5 ps at TT on 28 of 2,416 clock pins (limit 60); 498 slew misses at SS, 2 capacitance misses | top sign-off run, sixth attempt |
| top skew 100 ps, insertion 595 / 714 ps | met | new clock structure at the tree stage: clk_core skew 71.8 ps at SS and 76.3 ps at FF, worst insertion 627.5 ps on the east capture SRAM (594.3 ps on global-route parasitics), clock slew at TT 44.0 ps worst; sixth attempt: clk_core skew 531.3 ps | `make clock-report`, `runs/top_clock_tree.rst` |
| clocks aligned at each lane's pins | 20 ps | 1.9 ps at the tree stage, 21.6 to 22.1 ps on global-route parasitics (lanes 0 to 2) | `runs/top_clock_tree.rst` |
| top IR 2%, DRC, LVS | met | IR 0.83% of the top's share (1.15% with the lane's), DRC and LVS pass | top sign-off run and `make targets`, sixth attempt |
| placed cells, both levels | about 121,000 (an estimate) | 228,774 (75,130 top and 4 x 38,411), 1.89 times, reported | `make targets`, sixth attempt |
| flat timing across the hierarchy | met | setup −73.2 ps at SS, hold −73.6 ps at FF, both inside lane 1 between clk_core and a divided clock | `make flat-timing`, sixth attempt |
| scan shift through every chain | pass | pass: lane 6 chains, 2,117 flops; top 32 chains, 2,412 flops of its own | `make scan-shift`, sixth attempt |
| hand-off views read back | every endpoint constrained, no unmatched constraint | pass for both levels, both modes, SS and FF; three damaged copies fail | `make views-check` on the sixth attempt's views |

## Closed and open

Closed:

- specification, interface, review table, integration notes, bit-accurate
  model and the self-checking testbench (twelve runs); coverage and
  mutation bars at both levels
- divider-phase, four-state, lock-state, acquisition and scan shift
  simulations, each seen to fail on a bad input
- the lock rule: a 45-degree mixture, a rotating channel and two outputs on
  one tributary are judged on the demultiplexed outputs, in the reference
  model over the channel list and in the bench
- the top's size by synthesis: 47,135 cells of its own logic against 51,000
- the lane from synthesis to GDS with its views, signed off in both modes
  (SIGNOFF PASS)
- the top rebuilt by `make` from placement to GDS on the sixth attempt, with
  its full sign-off run in both modes (every miss listed)
- the interface note's loose points (snapshot time stamp edge, tap snapshot
  bits 223 to 128, write echo), each with a bench check
- the hand-off views by `make views`, read back by `make views-check`
- R21: the north margin holds only the symbol output buffers

Open:

- One `make signoff` from a clean checkout on the present main. The
  changes above rebuild both levels; the top's closure figures in the table
  are still the sixth attempt's.
- Lane crossings (review row C1): flat timing fails by 73 ps inside lane 1.
  A lane trial with clk_core copies of the tap and matrix registers and an
  inter-clock allowance of 54 ps at SS ended SIGNOFF FAIL (the bench model's
  edges, setup −35.7 ps, the die grown) and is not taken
  (`runs/lane_crossings.rst`).
- The top's clocks: the alignment at the lanes' pins must be held after the
  global route, and the east capture SRAM's insertion is 32 ps over 595 at
  the tree stage.
- The top's setup, hold, slew and capacitance after the ECO. The ECO stage
  repairs timing only. A trial that added electrical repair and larger
  margins on the sixth attempt's route lost setup to its hold buffers and
  brought slew misses back after the whole-die route, so the stage stays
  as it was. A round of Vt swaps alone, which moves no wire, took the sixth
  attempt's top to setup +20.1 ps and hold −4.6 ps by the sign-off slack
  check, with the slew misses still there (`runs/top_route.rst`).
- Release 1.0 waits for closure's final run.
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
a fixed thread count: the recorded builds ran with `THREADS=10` up to the
top's scan stage and `THREADS=14` from the top's placement on (the top's
placement came out the same at every thread count tried: 2 and 14 for the
sixth attempt, 4 and 10 for the fifth).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, divider-phase, four-state, lock-state and acquisition simulations, the lane through placement, the floorplan check, and early sign-off at both levels |
| `make lane-final`, `make top-final` | a level from synthesis to its final database and GDS |
| `make top-eco` | the top's ECO stage on its routed database: setup at SS, then hold at FF, and one detailed route of the whole die for both; the final stage takes its database |
| `make views` | the hand-off views of both levels in `build/LEVEL/views` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, and each mode's SDC written to read alone) |
| `make views-check` | each written SDC read back in sta on the final netlist and SPEF, at SS and FF |
| `make acquisition`, `make lock-state` | the reference model over the channel list, and the lock state's unit testbench |
| `make signoff` | every level to GDS, `signoff run` on each level, and the own checks (divider phase, four-state, scan shift, views readback, flat timing, clock report, targets); runs with the default `build/` |
| `make scan-shift`, `make flat-timing`, `make clock-report`, `make targets` | the own checks one at a time |
| `make lane-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make pictures` | the layout pictures in `runs/` |
