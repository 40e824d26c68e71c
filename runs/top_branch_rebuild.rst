Top rebuilt from its clock tree: pin swaps, lane branches, leaves and driver sizing
=================================================================================

The rebuild (``closure_rebuild.rst``) left the top SIGNOFF OPEN on a short
of two nets, clock slew at TT, 195 slew misses at SS and one capacitance
miss, and the clock report and flat timing failing on clk_core reaching the
lanes' pins 42 to 51 ps after the divided clocks. This record traces the
short and the late branch to their causes and takes the top through one
more build from its clock tree stage, on the rebuild's placement and lane,
at 12 threads, in a copy of the rebuild's build folder.

The short at ``_54931_``
------------------------

Each pin's net on ``_54931_`` (OA211x2) read from the stage databases of
the rebuild (own script):

.. code-block:: text

    route:          B=net18843 C=_02885_
    eco_setup:      B=_02885_  C=net18843
    eco:            B=_02885_  C=net18843
    eco_swap_setup: B=net18843 C=_02885_

The ECO's setup round swapped the commutative inputs B and C, and the hold
round's detailed route routed them so. The Vt-swap stage's setup session
then swapped them back, after the last detailed route, although its move
sequence was Vt swaps alone:

.. code-block:: text

    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    [INFO RSZ-0051] Resized 11 instances: 0 up, 0 up match, 0 down, 11 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.

The final DEF has ``_02885_``'s via on pin B's M1 and ``net18843``'s on
pin C's, which sign-off reads as the short and the two opens. The Vt-swap
stage now runs ``repair_timing`` with ``-skip_pin_swap`` and compares every
pin's net with the database it read before it writes. Run on the rebuild's
ECO database without ``-skip_pin_swap``, the check stops the session::

    Error: eco_swap_noskip.tcl, 257 eco swap: 2 pins changed net in a stage that moves no wire: _54931_/B _54931_/C

With pin swaps skipped, the same session sized two buffers up instead
(``Resized 13 instances: 2 up, 0 up match, 0 down, 11 VT``), and the
rebuild's final database, taken through sign-off with that change alone,
read lvs and routing clean of the short but an open on ``net20144`` at
``place20144`` (BUFx6f sized to BUFx12f under fixed wires), and M1 area and
width misses at the two cells. The stage now gives each cell that changes
more than its flavor its own size back, in the flavor the repair chose,
and stops if any cell still does. With that step disabled the check stops
the session::

    Error: eco_swap_noundo.tcl, 297 eco swap: 2 cells changed more than their flavor: place20144 place18139

On the rebuild's ECO database, the stage with both changes reads setup
−6.1 ps at SS (one endpoint, which the size-ups had mended) and hold
+5.3 ps at FF in the flow.

The clk_core branch to lanes 0 and 1
------------------------------------

The global router's guides for the branch nets from the side buffers at
the middle of the row to the pair buffers under the lanes (route stage of
the rebuild, own script; counts of guide boxes by layer):

.. code-block:: text

    lane_clock_clk_core_west_net  guides down to y 28.5 um: M2 29 M3 31 M4 46 M5 36 M6 15 M7 2
    lane_clock_clk_div2_west_net  guides down to y 60.4 um: M2 20 M3 20 M4 51 M5 49 M6 21 M7 4
    lane_clock_clk_div4_west_net  guides down to y 44.5 um: M2 5 M3 5 M4 28 M5 50 M6 18 M7 1

The side buffers stand at 206 x 74 um and the pair buffer at 102 x 76 um,
along the lanes' south edge, where the top's wires to the lanes' pins run.
The global route took clk_core's net 45 um south and back, much of it on
M2 to M4, although the route stage gives clock nets M5 to M7; a global
route run again on the same database gave the same guides. The tree
builder's own upper-level nets keep to M5 and M6 away from their pins. On
global-route parasitics the rebuild's route stage already read the lanes'
pins late (own timing session on its global-route database, SS, ps):

.. code-block:: text

    u_lane_0 clk_core 389.5 clk_div2 346.9 clk_div4 336.1
    u_lane_1 clk_core 396.4 clk_div2 359.7 clk_div4 339.7
    u_lane_2 clk_core 350.4 clk_div2 340.4 clk_div4 354.9
    u_lane_3 clk_core 350.0 clk_div2 335.1 clk_div4 337.3

The tree stage now puts a repeater halfway along each side buffer's net,
so that no branch net spans more than about 52 um. The tree stage's
estimate moves from 262 to 274 ps at the lanes' pins (placement
parasitics). This build's global route and its routed extraction (same
session; the extraction is the ECO stage's, before any change):

.. code-block:: text

    global route  u_lane_0 clk_core 333.6 clk_div2 317.8 clk_div4 324.3
                  u_lane_1 clk_core 339.2 clk_div2 328.0 clk_div4 337.2
                  u_lane_2 clk_core 322.9 clk_div2 307.6 clk_div4 324.8
                  u_lane_3 clk_core 321.1 clk_div2 303.9 clk_div4 304.2
    extracted     u_lane_0 clk_core 325.7 clk_div2 317.4 clk_div4 322.1
                  u_lane_1 clk_core 334.9 clk_div2 333.8 clk_div4 332.3
                  u_lane_2 clk_core 328.7 clk_div2 306.2 clk_div4 328.2
                  u_lane_3 clk_core 326.5 clk_div2 306.1 clk_div4 303.6

clk_core now reaches every lane's pins 27 to 57 ps earlier than on the
rebuild's global route. The spread at a lane's pins is 2.6 to 8.3 ps at
lanes 0 and 1 and 22.6 and 22.9 ps at lanes 2 and 3 (clk_div2 early),
against the alignment target of 20 ps.

Clock leaves
------------

The rebuild's clock slew miss at TT came from one clk_core leaf whose eight
capture registers spread over 83 um, one of them 62 um west of the rest;
the tree stage split a leaf only above 100 um. It now splits above 60 um:
11 leaves into 30 siblings (6 into 15 before).

Drivers sized on the extraction
-------------------------------

The ECO stage's setup round now sizes up, within their family and flavor,
the drivers of pins over 90% of the slew limit or over the capacitance
limit, on the extraction, in up to two rounds, before the setup repair. No
net is added, so nothing is judged on placement estimates; the hold
round's detailed route routes the sized cells' nets. A trial on the
rebuild's route database (4 threads) sized 104 and then 8 drivers and left
89 slew misses at the library limit (172 before); the drivers it could not
size were scan flops (since allowed within their own family) and cells at
the top of their family (XOR2x2, AOI21x1, OAI21x1, AO21x2).

Result in the flow
------------------

``make top-hold`` and ``make top-final`` on the rebuild's placement,
12 threads (stage logs; timing at SS for setup, FF for hold):

.. code-block:: text

    cts: 11 leaves over 60.0 um split, 30 sibling leaves added
    cts: u_lane_0 pins clk_core 274.9, clk_div2 274.2, clk_div4 273.6 ps at SS, spread 1.3 ps before and 1.3 ps after 0 delay buffers
    timing: clk_core WNS 0.7 ps / clk_div2 WNS -0.0 ps / clk_div4 WNS 156.5 ps   (after the tree and its repair)
    timing: hold at FF WNS 10.4 ps                                               (hold stage, 1,256 buffers)
    timing: global route, repaired, setup at SS WNS -5.8 ps, TNS -17.6 ps, 6 failing endpoints
    route: detailed route 1526 s, 0 DRC markers
    timing: eco ss, before, setup at SS WNS -80.7 ps, TNS -793.6 ps, 27 failing endpoints
    eco: 3 clock leaf drivers sized up
    eco: electrical round 1, 154 drivers short of the limits, 128 sized up
    eco: electrical round 2, 51 drivers short of the limits, 10 sized up
    electrical: eco ss, drivers sized, 81 slew, 0 capacitance misses at the library limits
    timing: eco ss, repaired on estimates, setup at SS WNS 14.1 ps, TNS 0.0 ps, 0 failing endpoints
    timing: eco ff, after, hold at FF WNS -9.7 ps, TNS -17.2 ps, 3 failing endpoints   (88 hold buffers, detailed route 1386 s, 0 markers)
    timing: eco swap ss, after, setup at SS WNS 17.9 ps                            (no size change taken back)
    timing: eco swap ff, after, hold at FF WNS 1.6 ps                              (1,105 cells slowed)
    timing: final, setup at SS WNS 5.8 ps, TNS 0.0 ps, 0 failing endpoints
    clock: final, clk_core insertion min 125.5 mean 523.2 max 586.7 ps

The first detailed route of the route stage was stopped by the kernel's
out-of-memory killer (28.8 GB resident) while another build's stages ran
beside it, and was run again alone.

Sign-off
--------

``signoff run signoff/aeq_top.toml`` on this database, with the pending
rows of the rebuild: setup +5.8 ps at SS, hold +1.6 ps at FF. ``lvs``,
``routing``, ``parasitics`` and ``drc`` pass, and the rebuild's rows for
the short, its opens, the parasitics, the routing and the capacitance miss
were reported as having nothing under them and are removed. Open:

.. code-block:: text

    fail slew/func/SS: 81 pins over; worst _67515_/B1 0.4071 ns (at most 0.32), clk_ring_balance25595/A 0.3923 ns (at most 0.32)
    fail slew/func/TT: 30 pins over; worst _58338_/B 0.3418 ns (at most 0.32), _58244_/B 0.3417 ns (at most 0.32)
    fail slew/func/FF: 30 pins over; worst _58338_/B 0.3515 ns (at most 0.32), _58244_/B 0.3514 ns (at most 0.32)
    fail slew/func/TT: 84.796 ps (at most 60), u_capture.word_sym_data[53]$_DFF_P_/CLK; 1 of 2453 pins over   (clocks)

With the pending rows renewed, the run with ``--record`` (into a folder of
its own, written to ``runs/signoff.csv``) read SIGNOFF OPEN, 27 checks
pass, open: clocks, electrical.

The 81 pins at SS sit behind 20 drivers (own timing session on the final
database and sign-off's SS extraction): 13 at the top of their family
(XOR2x2, XNOR2x2, AOI21x1, OAI21x1, AOI22x1, AO21x2), three BUFx24, three
scan flops (SDFHx1) and one BUFx8 that the ECO's sizing did not take; why
those four were not taken (under 90% of the limit before the hold round's
route, or otherwise) was not traced.

The clock pin over 60 ps at TT (same session at TT): leaf
``clkbuf_leaf_30_core_clock`` (sized up to BUFx16f by the ECO) at
288 x 74 um drives three capture registers; the one at 251.8 um, in the
channel under the lanes, reads 84.8 ps, the other two 9.7 and 21.4 ps.
The three spread over 43 um, under the split limit.

Own checks
----------

Read from that sign-off run (``make own-checks``, ``make scan-shift``,
``make views-check``, 4 threads):

.. code-block:: text

    flat func SS setup worst path -32.7 ps from u_lane_2/u_gradient.term[1][78]$_SDFF_PN0_/QN to u_lane_2/u_gradient.grad_data[209]$_DFF_P_/D
    flat func SS setup clk_core         44 failing from clk_div2 to D in lane
    flat func SS setup clk_core         48 failing from clk_div4 to D in lane
    flat func SS setup clk_div2         37 failing from clk_core to D in lane
    flat func SS setup clk_div2          2 failing from clk_div2 to D in top
    flat func FF: setup WNS 271.0 ps TNS 0.0 ps (0 failing), hold WNS 1.6 ps TNS 0.0 ps (0 failing)
    flat shift FF: setup WNS 4347.1 ps TNS 0.0 ps (0 failing), hold WNS 4.5 ps TNS 0.0 ps (0 failing)
    flat func SS: 154 unannotated and 0 partly annotated drivers
    clock SS clk_core: 6845 registers, insertion 423.0 / 488.6 / 586.7 ps (min early, mean, max late), limit 595 ps, skew 94.7 ps, limit 100
    clock SS lane u_lane_0 pins: clk_core 305.8, clk_div2 295.1, clk_div4 300.0 ps, spread 10.7 ps, limit 20
    clock SS lane u_lane_1 pins: clk_core 314.4, clk_div2 310.4, clk_div4 309.3 ps, spread 5.1 ps, limit 20
    clock SS lane u_lane_2 pins: clk_core 308.7, clk_div2 285.2, clk_div4 305.3 ps, spread 23.4 ps, limit 20
    clock SS lane u_lane_3 pins: clk_core 305.9, clk_div2 284.8, clk_div4 282.0 ps, spread 23.9 ps, limit 20
    clock SS crossing clk_core to clk_div2: 966 register endpoints, 13466 register pairs, worst skew 57.7 ps, limit 100
    target IR drop                lane 0.32% + top 0.85% = 1.16%  (lane plus top at most 3%)  PASS
    TARGETS PASS

Scan shift passes on every chain of both levels (and each run's broken
copy fails), and the views readback passes for both levels, both modes, at
SS and FF. Flat timing fails on setup at SS and on the 154 unannotated
drivers; hold is met in both modes at both corners. The clock report fails
only on the pins of lanes 2 and 3 (23.4 and 23.9 ps at SS, 21.2 and
20.2 ps at FF).

.. list-table::
   :header-rows: 1

   * - check
     - rebuild
     - this build
   * - sign-off setup at SS / hold at FF
     - +4.1 / +5.3 ps
     - +5.8 / +1.6 ps
   * - lvs, routing, parasitics, DRC
     - fail on a short of two nets
     - pass
   * - slew misses at SS / TT / FF
     - 195 / 4 / 2
     - 81 / 30 / 30
   * - capacitance misses
     - 1
     - 0
   * - clock slew at TT over 60 ps
     - 6 pins, 100.1 ps
     - 1 pin, 84.8 ps
   * - clk_core insertion / skew at SS
     - 618.3 / 103.6 ps
     - 586.7 / 94.7 ps
   * - worst crossing skew at SS
     - 112.0 ps
     - 57.7 ps
   * - spread at the lanes' pins at SS
     - 42.0 to 50.8 ps
     - 5.1 to 23.9 ps
   * - flat setup at SS (func)
     - −51.4 ps, 97 endpoints
     - −32.7 ps, 131 endpoints
   * - flat hold at FF (func / shift)
     - −13.7 / −4.2 ps
     - +1.6 / +4.5 ps

Not done in this build
----------------------

- The slew misses behind cells at the top of their family need buffers,
  which must be judged on a wire model close to the extraction.
- Flat setup inside the lanes needs a setup allowance between the core
  clocks in the lane's constraints, or the lane's arithmetic off the
  crossings (review row C1); neither is in this build.
- A clean-clone ``make signoff`` with the present stages.
