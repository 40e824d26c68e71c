Sign-off runs on the routed top
===============================

Sixth attempt: full sign-off run
--------------------------------

``signoff run signoff/aeq_top.toml --record -j 12`` at commit eeba526, on
the top built by ``make`` at commit 5a8dcec (sixth attempt in
``top_route.rst``: density 0.60, one ECO round) with the lane built by
``make`` beside it. Every check ran, in both modes at SS, TT and FF, in
36 minutes. It ends SIGNOFF OPEN: 25 checks pass, and
size, slack, clocks and electrical are open, each miss on a row of the
pending list; record wrote 16 figures to ``signoff.csv``.

A full run at commit 3751ac3 on the same database gave the same results,
but failed macros, routing, clocks and record only because four rows of the
pending list named misses of the fourth attempt that this database no
longer has (the lane master's scratch abstract, four supply shorts, the
clk_ring port skew, the missing record). Those rows were removed (commit
eeba526) and the run was repeated; the figures below are the repeat's.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - class
     - figure and cause
   * - lock, design, structure, bench, coverage, equiv, placement, gatesim, grid, mutants, crossings, rtl, lvs, parasitics, corners, drc, power, constrained, exceptions, sdc, ir, macros, routing, levels, goals
     - pass
     -
     - mutants 28 of 30 and 18 of 20 (survivors 9, 13, 99 and 105, listed
       in ``bench.rst``); DRC 0 on 177 of the die's 882 windows (84,164
       markers in 17 rules that stock blocks break too, not judged); LVS by
       tracing metal and vias to the cells' pins (the kit has no deck); IR
       drop 0.83% (5.82 mV, in lane 1); the lane's abstract and the routing
       check pass, so the fourth attempt's scratch blockages and supply
       shorts are gone
   * - slack
     - open
     - setup, hold
     - setup −2.8 ps at SS in func (3 of 6,521 endpoints,
       ``u_lane_3/grad_data[126]`` to ``u_tap_update.g_component[9].step[7]``);
       hold −7.9 ps at FF in func (37 endpoints, ``smp_data[63]`` to
       ``u_lane_1/smp_data[15]``) and −3.0 ps at FF in shift (1 endpoint)
   * - clocks
     - open
     - slew (clock)
     - clock slew 127.5 ps at TT against 60 ps on 28 of 2,416 clock pins
       (worst ``u_capture.word_smp_data[41]``); the clk_ring port skew of the
       fourth attempt (587.5 ps) is gone
   * - electrical
     - open
     - slew, capacitance
     - 498 pins over the slew limit at SS: worst 1.27 ns on the test_mode
       net to the hub's three clock gate test enables, a constant in both
       modes that repair_design leaves alone; then long nets of placement
       buffers and of lane outputs, up to 0.43 ns after extraction. Two
       placement buffers at 96.3 and 93.6 fF against 92.16 fF. The ECO
       round repairs timing only.
   * - size
     - open
     - size
     - 66,551 cells by the sign-off count against 51,000

The first start of this run, on the shift mode constraints of commit
5a8dcec, failed hold in shift at every corner: −362.6 ps at SS on 223
endpoints, from ``scan_in[26]`` to the first stage of a ring synchronizer and
from ``smp_data`` into the lanes. The ports' budgets counted from the mean
arrival of clk_core, which in shift mode clocks only the hub's own registers
on the pin (0.167 ns), while the registers behind the hub gate, a clock of
their own in that mode (clk_core_hub), see the clock at about 0.64 ns. With
clk_core_hub as the reference (commit 3751ac3), ``signoff run --only
sdc,slack`` on the same database gave shift hold −3.0 ps at FF on one
endpoint and met at SS and TT, and the sdc check passed. That start was
stopped; this run is the one recorded.

Own checks on the same database (``make scan-shift``, ``make
divider-phase`` and ``make four-state`` on the build; ``make flat-timing``
and ``make clock-report`` on the netlist and extraction of the first full
run, which are the same database's; ``make targets`` on this run's report).
The tie and scan enable nets are among none of the slew misses (their
drivers were listed from the func and shift SS slew reports):

- scan shift passes on both final netlists: the lane's 6 chains and the
  top's 32 (2,316 core and 96 ring flops of its own, with the four lanes);
  the broken copy fails as it should
- divider phase and four-state pass
- flat timing fails: setup −73.2 ps at SS (176 endpoints, worst inside
  lane 1 from ``u_matrix.matrix_coefficients[49]`` to
  ``u_butterfly.product_real[1][18]``) and hold −73.6 ps at FF (1,009
  endpoints, worst inside lane 1 from ``u_taps.tap_coefficients[119]`` to
  the scan input of ``u_npca_sample.npca_data[14]``). These paths run
  between clk_core and a divided clock inside a lane, so they depend on how
  the top delivers the clocks to each lane's pins, which the hierarchical
  run does not see.
- the clock report fails: clk_core skew 531.3 ps at SS and mean insertion
  642.8 ps (limits 100 and 595), from the hub's own registers on the pin at
  165 ps; clk_div2 79.5 ps, clk_div4 116.5 ps, clk_ring 148.7 ps; the
  crossing from clk_core to clk_div2 418.7 ps (the core reset synchronizer
  to the tap snapshot SRAM's clock pin)
- targets (``make targets``): placed cells 228,774 (75,130 top and 4 x
  38,411), 1.89 times 121,000, fails; lane utilization 58.6%, channels
  6.11 um, SLVT 22.4% / 17.6% / 20.8% and IR drop 1.15% (lane 0.32% plus
  top 0.83%) pass


Fourth attempt: full sign-off run
---------------------------------

``signoff run signoff/aeq_top.toml -j 3`` (SIGNOFF FAIL, 22 checks passed,
97 minutes) on the top routed at commit 1e2c253 (fourth attempt in
``top_route.rst``), with the lane's views from its signed-off build, from a
clone of commit 03617c7. Every check ran, in both modes at SS, TT and FF.
The clone had no lock folder beside it, so ``lock`` reads not applicable in
this run; the limits it would compare are the ones in ``signoff/``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - class
     - figure and cause
   * - design, structure, placement, equiv, rtl, bench, gatesim, coverage, mutants, crossings, grid, power, ir, parasitics, corners, constrained, exceptions, sdc, levels, goals
     - pass
     -
     - IR drop 0.83% of the top's share; mutants pass with five survivors
       (below)
   * - lvs
     - pass
     -
     - the kit has no LVS deck; the GDS's metal and vias were traced to the
       cells' pins, the lanes traced to their pins only
   * - drc
     - pass
     -
     - 177 of the die's 882 windows; 70,414 markers in 16 rules that stock
       blocks break too are not judged
   * - slack
     - open
     - setup, hold
     - setup −182.4 ps at SS in func (118 endpoints, ``u_lane_0/npca_data[44]``
       to ``u_rls.numerator[1][9]``); hold −406.3 ps at FF in func (177
       endpoints) and −411.5 ps in shift (391), worst on the clk_ring leaf
       of the ring output registers
   * - clocks
     - open
     - skew, slew
     - clk_ring port skew 587.5 ps at SS against 500 ps (9 of 64 port
       registers), clock slew 2,082 ps at TT against 60 ps (124 of 2,416
       pins), both modes
   * - electrical
     - open
     - slew
     - 450 pins over the slew limit at SS (worst 20.8 ns on the tie net to
       ``u_clocking.u_hub.u_core_enable/D``), two repair buffers at 95.7 fF
       against 92.16 fF
   * - macros
     - open
     - LVS (abstract)
     - ``lef/aeq_lane``: the lane master carries a scratch abstract's
       blockages
   * - routing
     - open
     - routing
     - 4 shorts of VDD and VSS to the lanes' M6 blockage
   * - size
     - open
     - size
     - 66,551 cells without buffers and ties against 51,000
   * - record
     - error
     -
     - ``runs/signoff.csv`` has no row for the top, since no run of it was
       made with ``--record``

The misses are the same as in the partial run below, and each stands in
``signoff/pending``. The record row is listed there too. The mutants that
survive are the four listed in ``bench.rst`` and one more, bit 13 of the time
counter's low word stuck at 0 (``rtl/top/aeq_time_counter.sv``). The bench
read capture stamps only before edge 8,192. Its capture run now freezes the
buffer again past that edge and checks the newest stamp. On a copy of the RTL
whose low word never sets bit 13, ``signoff run --only bench`` fails that run
(``late capture stamp 1267 outside the freeze write, edges 17612 to
17771``), and on the design all 16 runs pass. The mutants check was not run
again after the change.

Flat timing, the clock report and the targets script ran on this run's
netlist and parasitics, with the signed-off lane run for each copy, and
repeat the partial run's figures (below). The targets script gives::

    target lane utilization       58.6% (4747 of 8096 um2)  (58% +-2 points)  PASS
    target lane channels          6.11, 6.11, 6.11 um  (at most 12 um)  PASS
    target lane SLVT              22.4% of 38418 cells  (at most 25%)  PASS
    target top SLVT               17.4% of 76772 cells  (at most 25%)  PASS
    target total SLVT             20.7% of 230444 cells  (at most 25%)  PASS
    target placed cells           230444 = 76772 + 4 x 38418, 1.90 of 121,000  (at most 1.5 times 121,000)  FAIL
    target IR drop                lane 0.31% + top 0.83% = 1.14%  (lane plus top at most 3%)  PASS

First partial run
-----------------

``signoff run signoff/aeq_top.toml --only timing,placement,macros,routing,antenna``
(SIGNOFF FAIL, 6 checks passed, 29 minutes at ``-j 4``) on the top routed at commit 1e2c253 (fourth attempt in ``top_route.rst``), with
the lane's views from its signed-off build. This is a partial run: the
function, logic, power, drop, DRC and LVS checks were not run on the top.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - class
     - figure and cause
   * - placement
     - pass
     -
     - 4 of 4 items
   * - corners, parasitics, constrained, exceptions, sdc
     - pass
     -
     - 11, 3, 19, 3 and 21 items
   * - slack, setup
     - fail
     - setup
     - −182.4 ps at SS, 118 of 6,521 endpoints, worst from
       ``u_lane_0/npca_data[44]`` to ``u_rls.numerator[1][9]`` (clk_div4).
       No ECO ran after routing.
   * - slack, hold
     - fail
     - hold
     - −406.3 ps at FF in func (177 endpoints) and −411.5 ps in shift (391),
       worst from ``ring_out_valid`` to the scan input of
       ``ring_out_data[11]``. Hold was repaired before routing only, and the
       ring output registers hang on one clk_ring leaf of 423 um.
   * - clocks
     - fail
     - skew, slew
     - clk_ring port skew 587.5 ps at SS against 500 ps (9 of 64 port
       registers) and clock slew 2,082 ps at TT against 60 ps on the same
       leaf (124 of 2,416 clock pins)
   * - electrical
     - fail
     - slew
     - 450 pins over the slew limit at SS, worst 20.8 ns at
       ``u_clocking.u_hub.u_core_enable/D`` on one tie cell that spans the
       die (the flow gives each tie load its own cell since commit 215db54,
       after this placement); two repair buffers at 95.7 fF against
       92.16 fF
   * - macros
     - fail
     - LVS (abstract)
     - ``lef/aeq_lane``: the database's lane master carries the blockages of
       a stale scratch abstract under the full outline added before routing,
       so it differs from the lane's LEF in twelve layers
   * - routing
     - fail
     - routing
     - 5 of 6 items; 4 shorts of VDD and VSS to the M6 blockage of lanes 0
       and 1 near their west edges (6.2 to 111.2 um, y 82 um). The
       full-outline blockage went onto the lane master after the power grid
       had been built on the scratch abstract.
   * - antenna
     - not applicable
     -
     - the kit has no antenna rules

Each miss stands in ``signoff/pending``. The clk_ring leaf, the tie cells and
the hold after routing were already listed by the review of the floorplan
change (design review R18, R20 and R22). Next: a top run from its floorplan
with the tie and scan_en fixes, the clk_ring ring output registers on a leaf
of their own, hold repair after routing, and the ECO stage mended.

Scan shift on the final top netlist with the signed-off lane's final netlist
(``sim/scan_shift/run.sh top``) passes on all 32 chains (2,316 core and 96
ring flops of the top's own), and fails as it must on the copy with one flop
left out of its chain.

Flat timing and the clock report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/flat_timing.sh timing`` and ``clocks`` on the partial run's
netlist and parasitics of the top and the signed-off lane's run (each lane
copy with its own SPEF), every driver annotated::

    flat func SS: setup WNS -187.1 ps TNS -14104.8 ps (510 failing), hold WNS -335.2 ps TNS -7279.0 ps (358 failing)
    flat func FF: setup WNS 186.2 ps TNS 0.0 ps (0 failing), hold WNS -406.3 ps TNS -17076.2 ps (1046 failing)
    flat shift SS: setup WNS 3150.8 ps TNS 0.0 ps (0 failing), hold WNS -335.2 ps TNS -4850.5 ps (125 failing)

By clock at SS in func mode, setup misses by 45.4 ps on clk_core (388
endpoints), 26.4 ps on clk_div2 (16) and 187.1 ps on clk_div4 (105). Flat
timing sees more clk_core misses than the top alone (118 endpoints in all),
since it times the paths into the lanes' registers with both levels' wires.

.. list-table:: Clock report, func mode, SS (FF in brackets), ps
   :header-rows: 1

   * - clock
     - insertion min / mean / max
     - limit
     - skew (limit 100)
   * - clk_core
     - 149.1 / 513.8 / 656.1 (106.0 / 332.6 / 418.2)
     - 595
     - 450.5 (275.0)
   * - clk_div2
     - 478.6 / 529.4 / 605.1
     - 714
     - 49.9 (32.7)
   * - clk_div4
     - 472.1 / 552.1 / 962.9
     - 714
     - 397.1 (322.3)
   * - clk_ring
     - 390.5 / 615.8 / 1160.1
     -
     - 678.0 (660.1)

At crossings, lane and top registers of clk_div2 and clk_div4 stand within
29.5 and 72.3 ps of clk_core at SS. The misses come from the hub's own
registers, which take clk_core straight from the pin (the core reset
synchronizer against the snapshot SRAMs' clock pins: 399.4 and 424.4 ps),
from the snapshot SRAMs' clock pins on clk_div4 (962.9 ps) and from the
clk_ring leaf above. The divided clocks' insertion is met; clk_core's
worst register is 61 ps over its limit. The design review's R3 stays open on
these figures.

Not run on the top: bench, coverage, mutants and gate simulation on its
netlists, equivalence, the RTL match, structure and crossings on the final
netlist, power, IR drop, DRC and LVS.
