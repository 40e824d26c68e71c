Seventh attempt: both levels from a clean checkout
==================================================

``make -j2 signoff THREADS=12`` ran in a fresh clone of main, with
``build/`` linked to an empty folder under /var/cache, from commit ae050ea.
Three commits reached the clone between stages, each before the stage that
reads it: the route stage's electrical repair (8865cdd), its removal
(cd07c31), and the Vt-swap round with its stage list (79e6db5). The make
was started again at the top's route stage once the first route had
stopped, so that it read the new stage list. Every stage ran on the content
that the last of these commits holds, so ``make signoff`` there finds each
stage up to date.

Lane
----

The lane's synthesis netlist, final database and Liberty views came out
byte for byte as the sixth attempt's (commit 5a8dcec), since the RTL
changes since then lie outside the lane::

    34046 4.19E+03 cells
    timing: final, setup at SS WNS 2.9 ps, TNS 0.0 ps, 0 failing endpoints

Top up to routing
-----------------

The top was synthesized with its divided-clock arithmetic mapped for area
(49,430 cells) and built with the hub's clock structure. The lanes' clock
pins came out within 1.3 ps of each other at the tree stage::

    place: 60581 instances, 16.2% of the free area, SLVT 10.9% of cells
    timing: clk_core WNS -142.1 ps, TNS -1232.7 ps, 16 failing endpoints
    cts: u_lane_1 pins clk_core 261.6, clk_div2 261.0, clk_div4 260.3 ps at SS, spread 1.3 ps before and 1.3 ps after 0 delay buffers
    timing: clk_core WNS -0.3 ps, TNS -0.3 ps, 1 failing endpoints
    [INFO RSZ-0032] Inserted 1193 hold buffers.
    timing: hold at FF WNS 15.0 ps

The first route read an electrical repair that ran before the global route
on the platform's wire model scaled to the sixth attempt's extraction, with
test_mode free of its case analysis. It cleared the slew misses on that
model (273 to 0), but the repair at global route then stopped in its first
incremental update::

    route: before repair, 273 slew, 4 capacitance, 0 fanout misses at SS on scaled wires
    route: after repair, 0 slew, 0 capacitance, 0 fanout misses at SS on scaled wires
    timing: global route, setup at SS WNS -154.7 ps, TNS -7887.1 ps, 121 failing endpoints
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (505, 19) usage=65535 limit=3400

Three global-route trials followed at four and eight threads:

.. list-table::
   :header-rows: 1

   * - database, route stage
     - setup at global route
     - after repair
   * - this build, electrical repair first, repair with a fresh global route after it instead of the incremental one
     - −154.7 ps
     - −141.9 ps (the repair's own estimate +1.2 ps)
   * - sixth attempt, electrical repair first
     - −80.8 ps
     - −42.1 ps (sixth attempt without it: +0.5 ps)
   * - this build, stage as before
     - −227.7 ps
     - −26.8 ps, no GRT-0229

Without the incremental route, the repair estimates its changed nets from
placement and misjudges them. With the electrical repair first, the
incremental route stopped here and cost 42 ps on the sixth attempt. The
repair was taken out again, and the stage as before stands::

    timing: global route, repaired, setup at SS WNS -26.8 ps, TNS -34.1 ps, 3 failing endpoints
    route: detailed route 2328 s, 0 DRC markers
    route: 0 nets over the antenna rules

The 99 slew misses that the repair at global route found after the
electrical repair show that global-route parasitics still read some nets
worse than the scaled placement model does.

ECO
---

::

    timing: eco ss, before, setup at SS WNS -64.6 ps, TNS -434.8 ps, 28 failing endpoints
    timing: eco ss, repaired on estimates, setup at SS WNS 5.3 ps, TNS 0.0 ps, 0 failing endpoints
    timing: eco ff, before, hold at FF WNS -84.5 ps, TNS -1595.9 ps, 152 failing endpoints
    [INFO RSZ-0032] Inserted 98 hold buffers.
    eco: detailed route 2222 s, 0 DRC markers
    timing: eco ff, after, hold at FF WNS 0.1 ps, TNS 0.0 ps, 0 failing endpoints
    timing: eco swap ss, before, setup at SS WNS -41.3 ps, TNS -100.4 ps, 8 failing endpoints
    timing: eco swap ss, after, setup at SS WNS 7.7 ps, TNS 0.0 ps, 0 failing endpoints
    electrical: eco swap ss, after, 359 slew, 0 capacitance, 0 fanout misses
    eco: 1289 cells swapped to a slower flavor for hold
    timing: eco swap ff, after, hold at FF WNS 9.7 ps, TNS 0.0 ps, 0 failing endpoints
    final: 63167 cells, 47287 um2, 57.2% of the core, SLVT 10.7% of cells
    timing: final, setup at SS WNS -23.7 ps, TNS -60.1 ps, 3 failing endpoints

The hold round's whole-die detailed route took setup from +5.3 ps on
estimates to −41.3 ps on its extraction. The Vt-swap round brought it to
+7.7 ps with 11 swaps, but its hold session then cost 31.4 ps on the worst
path. That session slowed both ends of ``core_address[4]`` to
``core_read_data[6]`` from L to R, and the launch flop's clock-to-output at
SS rose from 91.8 to 123.5 ps. Its cost model charges each swap twice its
hold gain at FF against the cells' setup slack, which holds for gates but
not for a flop's clock-to-output at SS. A setup check at SS after the hold
swaps, which gives back the swaps on failing paths, is the next step.

.. list-table:: Top, flow figures
   :header-rows: 1

   * - stage
     - sixth attempt
     - seventh attempt
   * - synthesized cells
     - 70,610
     - 49,430
   * - placement, clk_core WNS
     - −121.8 ps
     - −142.1 ps
   * - tree stage, setup and hold
     - +2.0 ps, +9.6 ps
     - −0.3 ps, +15.0 ps
   * - global route, repaired
     - +0.5 ps
     - −26.8 ps
   * - routed wire
     - 893,980 um
     - 784,646 um
   * - ECO, setup at SS and hold at FF (flow)
     - −2.8 ps, −3.0 ps
     - −23.7 ps, +9.7 ps
   * - final cells, SLVT share
     - 79,254, 16.6%
     - 63,167, 10.7%
