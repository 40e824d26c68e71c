Clock balance build
===================

The short-reset fixes build (``reset_fixes_build.rst``) failed the top's
sign-off (clock slew at TT, one slew pin at SS, one capacitance pin at FF,
record), flat timing (hold at FF on ``scan_in[26]``) and the clock report.
The causes read in ``top_clock_after_route.rst`` were mended in the top's
ECO stages, and the top was laid out again from its routed database. The RTL,
the lane and the top's stages up to routing are unchanged.

What changed in the flow
------------------------

- 91539fe, the ECO setup round (``flow/eco.tcl``):

  - each clock net whose global route guides on M4 and above run over 40 um
    and 40% beyond its pins' half-perimeter is built again as a new net with
    the same pins, so that the round's incremental global route lays it among
    the routes that stand;
  - the clock trees are balanced to the lanes' mean register arrival on the
    extraction, in place of the step that only trimmed leaves near the
    insertion limit;
  - nets driven by a lane are buffered halfway from the lane pin's own
    location, instead of being left;
  - the hold rounds size up drivers over the library limits at FF before
    repairing hold.

- b14d74c, a balance round (``flow/eco_balance.tcl``) between the first hold
  round and the Vt swaps: at SS, on the routed extraction, it plans every
  change from the arrivals read before it and makes it once. A lane pin
  driver's delay buffers come out or go in, then root balance buffers and
  leaf delay buffers, towards the lanes' mean register arrival plus 20 ps.
  Setup is repaired and the die routed again. The Vt-swap rounds read its
  extraction.

How it ran
----------

The build folder was a copy of the short-reset fixes build's. Every stage up
to the top's route stage kept its content signature and was not run again.
In the working checkout:

1. ``make build/aeq_top/eco_setup.odb THREADS=12`` at 91539fe's content in a
   scratch build folder.
2. ``make -j2 signoff THREADS=12`` at 91539fe, with ``build/`` linked to that
   folder. It ran the first hold round and the Vt swaps, and was stopped in the
   second hold round: the routed clock read below showed that the setup
   round's balance had misjudged.
3. ``make -j2 signoff THREADS=12`` at b14d74c. It kept the setup round's and
   the first hold round's databases, whose inputs had not changed, and ran
   from the balance round to the end, then every sign-off step and own check.
4. ``signoff run signoff/aeq_top.toml --record`` on the same databases, with
   the top's rows taken out of ``signoff/pending``. Commit 2961b9e holds the
   recorded figures.
5. ``signoff run signoff/aeq_top.toml`` at 2961b9e on the same databases:
   SIGNOFF PASS, 30 checks, the record check among them.

The layout was not made by one ``make signoff`` from a fresh clone.

Clock nets laid again
---------------------

On the route stage's database the setup round built 20 clock nets again,
among them the ring return registers' leaf (``clknet_3_7_0_clk_ring``,
55.9 um half-perimeter, 257.2 um of guides), clk_core's root net (70.2 um,
167.3 um), ``clknet_3_6_0_core_clock`` (159.5 um, 238.5 um) and the west
lane branch's middle net (53.7 um, 105.3 um). ``scripts/clock_detours.tcl`` on
the round's database lists 0 of 578 clock nets with guides over twice their
half-perimeter plus 20 um, against 4 of 557 on the route stage's.

The setup round's balance misjudged
-----------------------------------

The setup round balanced clk_core's top leaves to −13.2 to +18.8 ps of the
lanes' mean (470.5 ps) on its estimates. ``scripts/clock_stages.tcl`` on the
first hold round's routed database with its extraction, at SS, read them at
496.4 to 600.9 ps, and the lane pair that the round had given a delay buffer
(``lane_clock_clk_core_pair23790``, lanes 0 and 1) at 308.0 ps against 276.4
for the other. The re-laid ``clknet_3_6_0_core_clock`` still took 33 to 40 ps
of wire to its leaves' first delay buffers, which its estimate had left out,
and the round had given those leaves a third delay buffer each. Each leaf that
the round moved up the tree was also timed on a net whose extracted
parasitics had no node for its new pin. This is why the balance round plans
from the extraction read before any change.

The balance round
-----------------

From its log (``eco balance:`` lines), at SS. Target: the lanes' mean
register arrival plus 20 ps.

.. list-table::
   :header-rows: 1

   * - clock
     - target
     - leaves before
     - planned
     - routed
   * - clk_core
     - 480.8 ps
     - +15.6 to +119.1 ps (median +48.4)
     - −11.7 to +24.7
     - −11.9 to +31.9 (median +11.1)
   * - clk_div2
     - 483.7
     - −13.2 to +19.6
     - −13.2 to +19.6
     - −3.5 to +30.6
   * - clk_div4
     - 480.0
     - +0.1 to +64.4
     - −14.8 to +14.8
     - −7.1 to +33.2
   * - clk_ring
     - 439.3
     - −40.1 to +22.5
     - −14.4 to +22.1
     - −14.1 to +21.9

It took out the lane pair's delay buffer (38.6 ps), one root balance buffer
each of clk_core (34.8 ps) and clk_div4 (29.1 ps), and 52 leaf delay
buffers, and put in 44. The routed offsets are read against the planned
target; the lanes' clk_core pins came out at 283.2 to 289.5 ps at SS (clock
report), so the lanes' real mean stands about 12 ps after the plan.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - stage
     - this build
     - short-reset fixes build
   * - ECO setup round (SS)
     - −28.5 ps before, +16.2 ps on estimates; 20 clock nets laid again, 94
       nets buffered (six lane outputs among them)
     - −28.5 ps before, +11.4 ps on estimates
   * - first hold round (FF)
     - −20.3 ps before, +0.1 ps on estimates, −61.2 ps routed (1,817 s,
       0 DRC markers)
     - −122.7 ps before, −112.6 ps on estimates (``RSZ-0064``), −113.0 ps
       routed
   * - balance round (SS)
     - setup +9.9 ps before, +11.4 ps routed (1,781 s, 0 DRC markers)
     - no such round
   * - Vt swaps
     - setup +22.4 ps at SS; hold −8.8 ps before and +1.6 ps after 1,295
       hold swaps; 1 swap given back
     - hold −112.9 ps after 1,456 hold swaps
   * - second hold round (FF)
     - +1.6 ps before, +10.2 ps on estimates, +8.8 ps routed (1,862 s,
       0 DRC markers)
     - −112.9 ps before, +7.3 ps routed
   * - final
     - 64,846 cells, 57.8% of the core; setup +20.8 ps at SS
     - 65,924 cells; setup +7.2 ps

The first hold round did not stall this time.

The checks, before and after
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - short-reset fixes build
     - clock balance build
   * - top sign-off
     - FAIL on clocks, electrical, record
     - PASS, 30 checks at 2961b9e, record compared (29 with ``--record``); the run of ``make signoff``, with the
       old rows still in ``signoff/pending``, failed only on those rows
       ("nothing fails under the pending row") and left record open
   * - top clock slew at TT (limit 60 ps)
     - 229.2 ps
     - 43.3 ps
   * - top slew at SS, capacitance at FF
     - 1 pin each over
     - none over
   * - top setup at SS, hold at FF
     - +7.2 ps, +7.0 ps
     - +20.8 ps, +8.8 ps
   * - flat timing
     - FAIL: hold −8.1 ps (func) and −7.4 ps (shift) at FF
     - PASS in both modes at SS and FF; hold at FF +8.8 ps (func)
   * - clk_core at SS: latest register, skew (limits 595, 100 ps)
     - 679.0 ps, 190.0 ps
     - 529.3 ps (a lane 2 register), 56.3 ps
   * - clk_core at FF: skew
     - 144.5 ps
     - 30.9 ps
   * - clk_ring skew at SS / FF
     - 134.7 / 115.6 ps
     - 36.4 / 39.5 ps
   * - clk_div2, clk_div4 skew at SS
     - 42.9, 92.3 ps
     - 35.9, 41.9 ps
   * - worst crossing skew at SS / FF
     - 80.8 ps
     - 29.2 / 23.5 ps
   * - clock report
     - FAIL
     - PASS at SS and FF

``make signoff``'s other steps passed: the lane's sign-off (SIGNOFF PASS, 28
checks, setup +3.4 ps, hold +12.8 ps, as before), divider phase, four-state,
scan shift, the views check, the annotation test and the targets (top
59,832 placed cells, SLVT 10.7%; all levels 218,404 cells, SLVT 20.4%; IR
drop 0.85% on the top's share).

CI (``.ci/run``) passed on a clean clone at 2961b9e with an empty HOME
(18 min 52 s).

Not run, and weaknesses
-----------------------

- ``signoff run --release`` was not run, and the layout was not made by one
  ``make signoff`` from a fresh clone.
- The setup round still balances on its estimates, and on this build that
  moved leaves the wrong way; the balance round undid it. The setup round's
  balance was left in.
- The balance round's target offset (20 ps) and its figure of 27 ps for a
  delay buffer come from the short-reset fixes build's lane 3 and the routed
  chains of this one. Its routed offsets reached +31.9 ps on clk_core against
  a band of 15 ps planned.
- The balance round adds a detailed route of the whole die (about 30 min).
- The rule that picks clock nets to lay again (40 um and 40% over the
  half-perimeter) was set from one route stage's list of clock nets.
