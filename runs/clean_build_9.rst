Ninth attempt: open full-adder outputs, lane pins aligned again in the ECO
==========================================================================

Three changes to the top, each aimed at a failing own check of the eighth
attempt (``clean_build_8.rst``):

- ``flow/top/floorplan.tcl`` (deaa3b4): output pins without a load are left
  open. Synthesis maps the divided-clock units' full adders to FAx1 before
  its later passes find some of their inputs constant, so 149 carries and 5
  sums drove nets with no load, which are never routed and had no
  parasitics; flat timing and the clock report counted them as 154
  unannotated drivers. The floorplan log of this attempt::

      floorplan: 154 output pins without a load left open: FAx1_ASAP7_75t_R/CON 149 FAx1_ASAP7_75t_R/SN 5

- ``flow/eco.tcl`` (93b0df9): the ECO setup round measures the core clocks
  at each lane's pins on the extraction at SS and puts a BUFx4 delay buffer
  in front of a pin whose clock is more than 10 ps ahead of the latest,
  kept only where the spread narrows. Cause, read on the eighth attempt's
  final DEF: the net from clk_core's east pair buffer to lanes 2 and 3 ran
  49 um on M3 and M4 south of the lanes (10 um down, 48.5 um east on M4),
  where clk_div2's ran on M6, and took about 28 ps against about 10 ps.
  The same round now sizes clock leaves and moves far clock pins from
  60 ps of clock slew at SS, not 70 (sign-off had read 59.9 ps at TT).
- The specification, section "Timing", says why setup carries no
  allowance between the core clocks, from the trial in
  ``lane_crossings.rst`` (third trial).

Build
-----

``build/`` held copies of the eighth attempt's stage results, so that
``make -j2 signoff THREADS=12`` at ff64ee6 reran only the stages whose
inputs' content had changed: the lane not at all, the top from its
floorplan (synthesis unchanged). Top stages::

    place: 63086 instances, 17.4% of the free area, SLVT 10.5% of cells
    cts: u_lane_0 .. u_lane_3 pins spread 1.3 ps at SS (placement parasitics)
    timing: clk_core WNS 1.0 ps, TNS 0.0 ps, 0 failing endpoints        (clock tree)
    timing: global route, setup at SS WNS -123.5 ps, TNS -2455.1 ps, 35 failing endpoints
    timing: global route, repaired, setup at SS WNS 0.1 ps, TNS 0.0 ps, 0 failing endpoints
    route: detailed route 1648 s, 0 DRC markers
    timing: eco ss, before, setup at SS WNS -47.6 ps, TNS -669.2 ps, 21 failing endpoints
    eco: u_lane_0 pins clk_core 340.3, clk_div2 343.1, clk_div4 350.1 ps at SS, spread 10.8 ps before and 9.9 ps after 1 delay buffers
    eco: u_lane_1 pins clk_core 352.4, clk_div2 350.2, clk_div4 350.1 ps at SS, spread 25.7 ps before and 2.2 ps after 1 delay buffers
    eco: u_lane_2 pins clk_core 316.8, clk_div2 319.9, clk_div4 322.8 ps at SS, spread 6.0 ps before and 6.0 ps after 0 delay buffers
    eco: u_lane_3 pins clk_core 320.0, clk_div2 316.5, clk_div4 319.1 ps at SS, spread 3.5 ps before and 3.5 ps after 0 delay buffers
    eco: detailed route 1674 s, 0 DRC markers                           (hold round)
    timing: eco ff, after, hold at FF WNS 5.5 ps, TNS 0.0 ps, 0 failing endpoints
    electrical: eco swap ss, after, 1 slew, 0 capacitance, 0 fanout misses
    final: 65468 cells, 47732 um2, 57.8% of the core, SLVT 10.2% of cells
    timing: final, setup at SS WNS 9.7 ps, TNS 0.0 ps, 0 failing endpoints

The route moved the pins apart again, at other lanes than on the eighth
attempt (lane 1 by 25.7 ps), and the ECO's delay buffers brought every lane
within 10 ps on the extraction.

The lane's sign-off run of this make read SIGNOFF PASS, 28 checks, as on
the eighth attempt. The top's read SIGNOFF FAIL::

    FAIL  electrical   ... slew/func/SS: 1 pins over; worst wire23418/A 0.3333 ns (at most 0.32)  (and at TT and FF, both modes)
    FAIL  clocks       26 of 28 items passed, 1922 s
            fail slew/func/TT: 70.74 ps (at most 60), scan_lockup_28/CLK; 4 of 2453 pins over
    PASS  slack        42 of 42 items passed, 1244 s
    SIGNOFF FAIL aeq_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The make was stopped there, before the own checks.

Causes
~~~~~~

- Electrical: the ECO setup round's sizing took the repeater ``wire23419``
  from BUFx16f to BUFx24 (read in the route and ECO databases), the
  legalizer moved it, and the hold round's route of its net (87 um to a
  lane 2 pin and ``wire23418``) left the strip southward by 40 um on M2 and
  M3. Moving the driver to a faster flavor in a scratch session took its
  pin only to 326.8 ps: the slew is the wire's.
- Clock slew: the trunk's last buffer stands 36 um west of the hub cells,
  and its net ran on M2 to M4, with M2 runs among the hub cells; its output
  read 17.8 ps and the hub's clock pins 68 to 71 ps at TT. On the route
  stage's extraction they read 73.7 ps at SS already, so the hold round's
  route did not cause it; the eighth attempt's route of the same net ran
  29 um on M4 and stayed under the limit.

Fixes (``flow/eco.tcl``): a buffer driver of an electrical miss is no longer
sized in the ECO setup round but left to its buffer step, which puts a
buffer halfway along the net (64b9b16; 71 nets buffered instead of 54 on
this route, setup on estimates unchanged at +7.7 ps); and where the hub's
clock pins read over 60 ps at SS on the extraction, the trunk's last buffer
moves to their centre, so that its input net carries the long wire with one
load and the stage count stays the same (e5e1ef0)::

    eco: clock_trunk_buffer_325046 moved from 169.3 40.2 to 209.2 40.2 um, hub clock pins at 73.7 ps at SS

The first fix alone, restarted from the ECO setup round, left 0 slew misses
in the flow at SS and the hub's pins at 71.7 ps at TT on the final SPEF.
That restart's top sign-off run (build folder of its own, commit 64b9b16)
read SIGNOFF FAIL on clocks alone, 29 checks passed, electrical among
them::

    PASS  electrical   13 of 13 items passed, 1506 s
    PASS  slack        42 of 42 items passed, 1510 s
    FAIL  clocks       26 of 28 items passed, 1923 s
            fail slew/func/TT: 71.652 ps (at most 60), scan_lockup_28/CLK; 4 of 2453 pins over

Restart with both fixes
-----------------------

The top was restarted from its ECO setup round at 12 threads on the
attempt's route database, at commit 92c998e. A first try of the hub feed
stopped in the final stage on DPL-0033 (site alignment of the moved trunk
buffer): the ECO rounds locked every cell whose master was unchanged, so
the moved buffer was never legalized. They now compare location and
orientation too (92c998e). Stage lines::

    eco: clock_trunk_buffer_325046 moved from 169.3 40.2 to 209.2 40.2 um, hub clock pins at 73.7 ps at SS
    electrical: eco ss, 71 nets buffered, 0 slew, 0 capacitance misses over 90% of the library limits
    timing: eco ss, repaired on estimates, setup at SS WNS 7.7 ps, TNS 0.0 ps, 0 failing endpoints
    eco: detailed route 1945 s, 0 DRC markers                           (hold round)
    timing: eco ff, after, hold at FF WNS 5.9 ps, TNS 0.0 ps, 0 failing endpoints
    eco: 1252 cells swapped to a slower flavor for hold
    eco: 0 cells refused a hold swap for their slew at SS
    electrical: eco swap ss, after, 0 slew, 0 capacitance, 0 fanout misses
    final: 65429 cells, 47729 um2, 57.8% of the core, SLVT 10.2% of cells
    timing: final, setup at SS WNS 6.7 ps, TNS 0.0 ps, 0 failing endpoints

On its final SPEF at TT (own scratch session, flow constraints), the worst
register clock pin outside the lanes read 53.3 ps
(``u_rls.u_reciprocal.half_quotient[3]``), and the hub's pins no longer
exceed 50 ps.

Sign-off and own checks of the restart
--------------------------------------

``signoff run signoff/aeq_top.toml`` on the restart's database::

    PASS  electrical   13 of 13 items passed, 812 s
    PASS  slack        42 of 42 items passed, 812 s
    PASS  clocks       28 of 28 items passed, 1279 s
    SIGNOFF PASS aeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +6.7 ps at SS, hold +6.9 ps at FF, worst slew 0.3127 ns at SS
(``u_clocking.u_hub.u_core_enable/SI``), clock slew 53.3 ps at TT
(``u_rls.u_reciprocal.half_quotient[3]``). The record check passed, so
``runs/signoff.csv`` was not rewritten. The release bars were not run on
this database. The lane's sign-off run is the one of this attempt's make
(SIGNOFF PASS, 28 checks); the lane did not change.

Own checks on the restart (divider phase and four-state run on the RTL)::

    DIVIDER PHASE PASS, FOUR STATE PASS, SCAN SHIFT PASS, views readback pass (both levels, both modes, SS and FF)
    target IR drop                lane 0.32% + top 0.85% = 1.16%  (lane plus top at most 3%)  PASS
    TARGETS PASS
    flat func SS: setup WNS -20.1 ps TNS -1155.6 ps (169 failing), hold WNS 20.6 ps TNS 0.0 ps (0 failing)
    flat func FF: setup WNS 267.5 ps TNS 0.0 ps (0 failing), hold WNS 3.4 ps TNS 0.0 ps (0 failing)
    clock SS lane u_lane_0 pins: clk_core 322.0, clk_div2 327.2, clk_div4 339.8 ps, spread 17.8 ps, limit 20
    clock SS lane u_lane_1 pins: clk_core 334.3, clk_div2 333.1, clk_div4 341.1 ps, spread 8.1 ps, limit 20
    clock SS lane u_lane_2 pins: clk_core 301.0, clk_div2 304.5, clk_div4 308.4 ps, spread 7.4 ps, limit 20
    clock SS lane u_lane_3 pins: clk_core 303.9, clk_div2 301.4, clk_div4 305.6 ps, spread 4.2 ps, limit 20
    clock SS clk_core: 6845 registers, insertion 431.6 / 494.3 / 595.5 ps (min early, mean, max late), limit 595 ps, skew 93.5 ps, limit 100
    flat func SS: 154 unannotated and 0 partly annotated drivers

Flat timing still fails on setup at SS inside the lanes, now −20.1 ps
(−31.1 ps on the eighth attempt): with the pins within 17.8 ps, what is
left is the derate of the top's separate branches (specification, section
"Timing"). The clock report fails on clk_core's insertion, 0.5 ps over its
limit (586.1 ps on the eighth attempt; the stage that added it was not
traced), and both checks still list 154 unannotated drivers: the FAx1
output pins have no net in the sign-off netlist (``.CON()``), but OpenSTA's
annotation report lists a driver pin without a net all the same, and the
checks count what it lists. Lane 0's pins were 9.9 ps apart at SS on the
ECO's estimate and 17.8 ps on sign-off's extraction.

Not run on this database: the release bars, ``make pictures`` for the
placed and lane pictures (the routed top picture is from this database).
