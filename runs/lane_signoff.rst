Lane back end and first full sign-off
=====================================

The lane was taken from placement to GDS with the project's own stages
(``make lane-final lane-views THREADS=8``): clock trees in
``flow/lane/cts.tcl``, global and detailed routing in ``flow/route.tcl``,
fill, checks and the final database, DEF and netlist in ``flow/final.tcl``,
and the GDS streamed by KLayout with the flow's ``def2stream.py``. The views
(LEF, Liberty and SPEF for SS, TT and FF, netlist, GDS and the SDC of both
modes) are copied into ``build/aeq_lane/views``. Then
``signoff run signoff/aeq_lane.toml`` ran every check in both modes.

The run recorded here is the third. It started from a fresh synthesis and the
floorplan of commit 1cdec4b (core 95.8 x 84.5 um, sized for 58% on the final
database, tie buffers taken off the scan outputs).

Clock trees
-----------

Every tree uses LVT BUFx12 only. Each clock pin drives one buffer beside it,
so the top's driver sees the same load on all four pins. The divided trees
are shallower than clk_core's, so each gets more BUFx12 at its root while it
arrives over 20 ps before clk_core. The 41 trunk nets (those that drive only
buffers) carry the ``clock_trunk`` rule of double spacing on M5 and M6, and
global routing keeps every clock net on M5 and M6.

Repair after the tree ran with SS and FF loaded as two corners, a hold margin
of 15 ps, and ``constraints/aeq_lane_flow.sdc``, which reads the functional
constraints and frees scan_en so that the shift paths get hold repair (1,291
hold buffers).

.. list-table:: Insertion at SS, late arrival at the register clock pins
   :header-rows: 1

   * - clock
     - sinks
     - after the tree (estimate)
     - final (extracted)
     - sign-off mean
   * - clk_core
     - 1,548
     - 170.2 / 179.4 / 192.6 ps
     - 170.1 / 180.0 / 193.4 ps
     - 167.2 ps
   * - clk_div2
     - 353
     - 162.4 / 169.6 / 174.8 ps
     - 164.5 / 171.4 / 176.1 ps
     - 159.6 ps
   * - clk_div4
     - 138
     - 176.7 / 179.4 / 182.7 ps
     - 177.5 / 180.4 / 183.9 ps
     - 168.9 ps
   * - clk_ring
     - 78
     - 109.5 / 111.4 / 112.7 ps
     - 107.6 / 109.5 / 110.7 ps
     - 101.7 ps

Figures are min / mean / max. The stage's own figures include the SDC's
BUFx2 driving cell on each clock pin. The divided trees stand 8.5 ps before
and 0.5 ps after clk_core, inside the 30 ps that the stage allows, and the
insertion stays under the lane's 200 ps. The timing views, which leave the
driving cell out, give mean arrivals of 158.2, 149.6 and 157.8 ps at SS for
clk_core, clk_div2 and clk_div4, and 97.7, 91.1 and 96.2 ps at FF.

Stage table
-----------

Timing is setup at SS and hold at FF with 5% OCV, from the flow's
constraints (scan_en free). Global route and CTS use estimated parasitics,
the final row extracted ones read back from SPEF.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - placement
     - −47.3 (clk_core)
     - −899.0
     - not run
     - not run
     - not run
     - 56.3%, 37,399 instances
   * - clock tree
     - −1.0
     - −2.5
     - +13.4
     - not run
     - not run
     - 58.5%, 39,109 instances, SLVT 20.0%
   * - global route, before repair
     - −47.4
     - −3,708.1
     - +8.5
     - 0
     - not run
     - 184,575 um of wire
   * - global route, repaired
     - −18.2
     - −78.9
     - +15.1
     - 0
     - not run
     - 314 buffers, 88 hold buffers added
   * - detailed route
     - not run
     - not run
     - not run
     - 0
     - 0 markers, 569 s
     - 59.0%, 4,779 um², 133,682 um of wire
   * - final
     - +8.4
     - 0
     - +10.6
     - 0
     - 0
     - 59.0%, SLVT 21.8%, 119,615 fillers
   * - sign-off, func
     - +8.4 (SS)
     - 0
     - +11.4 (FF)
     - 
     - 0 beyond stock
     - 4,747 um² cells, 59.0%

Global routing took 277 s with repair, and detailed routing 569 s on 8
threads. Routing used 48.7% of M2 and 36.9% of M3 after adjustments of 0.45
on M2, 0.3 on M3 and 0.15 above.

Earlier runs
------------

Two runs before this one started from the first placement (core 90.5 x 79.9
um, 62.6%) and showed three faults that the flow now avoids.

- The first final stage reported setup +31.0 ps and hold −17.3 ps at FF.
  ``extract_parasitics`` alone did not annotate the timer, so both stages
  timed the nets with pin capacitance only. ``flow/final.tcl`` and
  ``flow/lane/abstract.tcl`` now write the SPEF and read it back. The same
  layout then gave setup −10.1 ps and hold +4.1 ps.
- The placement estimate with ``set_wire_rc -clock -layer M5`` put clk_core
  at 199 ps and its tree 26 ps slower than extraction, the divided trees only
  6 to 8 ps slower. The balance therefore left clk_div2 17 ps after clk_core,
  and its launch cost the tap coefficient to FIR product paths their setup.
  The wire capacitance of the layer counts the coupling of a fully used layer,
  and clock wires on nearly empty M5 and M6 with double spacing extract at
  about 0.115 fF/um. CTS now balances and repairs with that value.
- The second run met the balance in the flow, but its SS timing view put
  clk_div4 28 ps after clk_core. clk_core's pin drove a long wire to a root
  buffer at the centre of its sinks, which the SDC's BUFx2 driver made slow
  in the flow and the view's ideal pin made fast. The port buffers fixed
  that.

.. list-table::
   :header-rows: 1

   * - run
     - final setup SS
     - final hold FF
     - clk_div2, clk_div4 against clk_core (extracted)
   * - first, set_wire_rc -clock -layer M5 estimate
     - −10.1 ps, 13 endpoints
     - +4.1 ps
     - +16.7, +4.7 ps
   * - second, 0.115 fF/um clock estimate
     - −10.0 ps, 4 endpoints
     - +9.0 ps
     - −8.6, +8.3 ps (view: +12.9, +28.2 ps)
   * - third, port buffers, new floorplan
     - +8.4 ps
     - +10.6 ps
     - −8.5, +0.5 ps (view: −8.6, −0.4 ps)

Both earlier runs routed with 0 overflow and 0 DRC markers. The flow is
deterministic: the second run, made twice, gave the same figures.

Sign-off
--------

``signoff run signoff/aeq_lane.toml --out build/signoff/aeq_lane`` took 5.5
minutes: 24 checks passed, three failed and seven were not applicable. Setup
and hold pass in both modes at SS, TT and FF (worst setup +8.4 ps, worst hold
+11.4 ps), as do clock slew (18.6 ps), port skew (7.2 ps at most), the
electrical limits, routing, DRC (0 markers beyond the stock rules), LVS, IR
drop (0.31% against 1%), power (17.6 mW at TT), equivalence with the
synthesized netlist and with the RTL, and the bench. The structure check
passes with the unread test_mode input listed under ``[[allow]]``.

.. list-table::
   :header-rows: 1

   * - miss
     - class
     - figure
     - diagnosis and fix
   * - gatesim, ring_nodes and capture
     - gate simulation (none of the back-end classes)
     - 40 errors each, sym_data off by one LSB
     - Fails the same way on the synthesized netlist, from three of four
       power-up states. A register without reset that reaches the symbols is
       the likely cause. It must be found in the RTL or the bench.
   * - crossings, unlisted/func
     - crossing
     - 8,440 crossings without an entry
     - The lane's configuration has no ``[[crossing]]`` entries yet. The
       ring handshakes, reset synchronizers and the held request data need
       entries (drafts in the run's ``crossings/unlisted.toml``).
   * - record
     - none (bookkeeping)
     - no row for aeq_lane
     - ``runs/signoff.csv`` gets its first row from a ``--record`` run once
       the lane passes.

All three stand in ``signoff/pending``.

Not run or not checked
----------------------

- No ECO or timing repair after detailed routing. The route stage repairs on
  global-route parasitics, whose setup read 27 ps worse than extraction here
  (−18.2 against +8.4 ps).
- The clock estimate of 0.115 fF/um comes from one extracted lane. A lane
  whose clock wires share M5 and M6 with more signal wires would need it
  measured again.
- The flat timing across both levels and the top with these views were not
  run.
- ASAP7 has no antenna rules, so antenna repair found nothing to do.

The picture ``aeq_lane_routed.png`` (``make runs/aeq_lane_routed.png``) shows
the wiring on M4 to M6 of this run, with the 642 south pins along the bottom
edge.


Signed off
----------

The gate simulation's two failing runs traced to the bench: it took the
release edge as the first ``sym_valid`` less six edges, which is wrong when
the beat after the release is not valid, and the power-up state moves the
release edge within its window of 18 to 21 edges. RTL runs from the same
random starts failed alike. The bench now drives valid beats from the reset
pin's release until its model is synced and proves the edge it takes (commit
6f63ddd). The crossings were listed with their schemes and the three core
clocks declared related.

``signoff run signoff/aeq_lane.toml --record`` at commit 2edf33a, on the same
lane database::

    SIGNOFF PASS aeq_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures are in ``runs/signoff.csv``.
