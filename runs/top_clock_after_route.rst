Top clock tree from the tree stage to the routed layout
=======================================================

The short-reset fixes build (``reset_fixes_build.rst``) failed the clock report
(clk_core's latest register at 679.0 ps against 595, skew 190.0 ps), the top's
clock slew at TT (229.2 ps on the ring return registers' leaf) and its slew at
SS (``grad_data[660]``). This record reads where the top's clock came out later
than the tree stage estimated, and why one slew miss was left. Nothing here
changes the flow or the layout: no new layout was made, and every miss of that
build stands.

What was run
------------

On that build's databases, at SS:

- ``scripts/clock_stages.tcl`` on ``cts.odb`` with the tree stage's estimate
  (placement parasitics, the tree stage's clock wire values), on ``route.odb``
  with the ECO setup round's extraction of it (``eco_setup_before.spef``), and
  on ``final.odb`` with ``final.spef``. It lists every clock buffer and gate
  with its arrivals and those of the registers it drives, and the lanes' pins.
  On the final database its output matched, pin for pin, that of an earlier
  scratch copy of the same script.
- ``scripts/clock_detours.tcl`` on ``groute.odb`` (the route stage's global
  route) and on a trial global route described below. On ``scan.odb``, which
  has no clock net typed as such, it stops with an error, as it must.
- The routed wire of the ring return registers' leaf net read from
  ``final.def``, and that net's guides and the special wires near it read in
  OpenROAD.

Both scripts are for reading by hand and are not part of the build or CI.

The top's tree came out late against the lanes
-----------------------------------------------

Median late arrival of each leaf's registers, over the top's leaves (the lanes'
branches and the hub feed left out), at SS:

.. list-table::
   :header-rows: 1

   * - clock
     - tree stage estimate
     - route stage, extracted
     - final, extracted
   * - clk_core (75 leaves)
     - 432.5 ps (414.4 to 443.6)
     - 566.0 ps (538.4 to 685.4)
     - 559.0 ps (532.1 to 678.6)
   * - clk_div2 (84)
     - 435.8 (430.0 to 456.0)
     - 510.3 (503.0 to 535.4)
     - 503.1 (495.4 to 527.7)
   * - clk_div4 (123)
     - 439.3 (427.9 to 450.9)
     - 537.5 (513.0 to 591.3)
     - 530.2 (508.5 to 583.9)
   * - clk_ring (13)
     - 389.8 (370.7 to 397.7)
     - 479.1 (452.8 to 583.0)
     - 423.1 (396.9 to 527.2)

The lanes' clk_core pins read 225.7 to 226.9 ps at the tree stage, and 271.0
to 295.3 ps on the final extraction. With the lane's own mean tree latency at
SS (187.9 ps, from the lane's abstract), the lanes' clk_core registers average
414.2 ps at the tree stage and 472.3 ps on the final extraction. The tree stage
balanced the top's clk_core leaves to 18 ps after the lanes; on the final
extraction they are 87 ps after them, and the latest leaf 206 ps after.

Stage by stage (late arrival at the input and the output of each cell, ps):

.. list-table::
   :header-rows: 1

   * - cell
     - tree stage
     - final
   * - ``clock_trunk_buffer_3`` (trunk's last)
     - 88.3 / 116.2
     - 85.9 / 116.9
   * - ``clock_hub_feed``
     - 124.8 / 151.7
     - 145.0 / 179.2
   * - clk_core gate, tree feed, one balance buffer
     - 152.3 to 227.8
     - 180.6 to 269.2
   * - ``clkbuf_0_core_clock``
     - 228.0 / 251.6
     - 269.6 / 293.1
   * - ``clkbuf_1_0_0_core_clock``
     - 254.8 / 276.9
     - 331.3 / 369.6
   * - ``clkbuf_1_0_1_core_clock``
     - 281.2 / 307.8
     - 380.6 / 415.2
   * - ``clkbuf_3_0_0_core_clock``
     - 313.0 / 340.9
     - 423.5 / 454.8
   * - lanes' branch, west side, middle and pair buffers
     - 128.0 to 214.6
     - 142.8 to 284.1

The trunk came out as estimated. Below it each stage of the top's register
tree took up to 16 ps more than estimated, and the wire from
``clkbuf_0_core_clock`` to the first level took 38.2 ps against 3.2. The lanes'
branch has three stages below the trunk and the top's register tree about
nine, so the top's registers fell behind the lanes' pins by some 70 ps. The
divided clocks' trees moved by 67 ps (clk_div2) and 91 ps (clk_div4) at the
median, against 127 ps for clk_core.

Clock nets that the global router sent out of their way
--------------------------------------------------------

``clock_detours.tcl`` on the route stage's global route: 557 clock nets, four
of them with guides over twice their pins' half-perimeter plus 20 um, all with
0 overflow on every layer.

::

   clock_detours: clknet_3_7_0_clk_ring half-perimeter 55.9 um, guides 257.2 um
   clock_detours: clknet_2_3_0_div4_clock half-perimeter 59.9 um, guides 214.0 um
   clock_detours: clknet_0_core_clock half-perimeter 70.2 um, guides 167.3 um
   clock_detours: clock_sibling_net23803 half-perimeter 48.2 um, guides 154.5 um

- ``clknet_0_core_clock`` is the net from ``clkbuf_0_core_clock`` to the first
  level of clk_core's register tree, the 38.2 ps wire above, which every top
  clk_core register takes.
- ``clknet_3_7_0_clk_ring`` is the leaf of the ring return registers
  (``ring_out_data[11]`` to ``[14]``), the clock slew miss. Its four sinks and
  its driver stand on one row at y 76.4 to 77.5 um, 3 um under lane 2's south
  edge (79.87 um). Its guides go down on M5 to y 0.6 um, along M6 there and
  back up, and its routed wire in ``final.def`` is 262 um long (182 um on M5,
  51 um on M6). The top's M6 supply straps (VSS at y 76.51 to 76.80 um, VDD at
  76.89 to 77.18 um) run across the whole die on that row, under the lanes'
  south edge. In ``final.def``, horizontal signal wires fill the band: over x
  231 to 274 um (43 um), the M4 tracks from y 74.0 to 79.0 um carry 8 to 43 um
  of wire each, most of them 25 to 40 um, and the M6 tracks as much, while the
  route stage's global route reads 30.6% usage on M4 and 28.6% on M6 over the die. The band
  under the lanes, where their south pins' nets run along, is nearly full on
  both horizontal layers that a clock net may take, so the router goes round
  it rather than overflow. This was read from the DEF, with a short Python
  count of the M4 to M7 segments in that box; the global router's own
  capacity there was not read.
- The latest clk_core leaves (``clock_sibling23812`` at 678.6 ps,
  ``clkbuf_leaf_13``, ``_16`` and ``_15`` at 610.6 to 633.8 ps) all stand in
  the band at y 67 to 77 um under lane 2 (x 230 to 288 um). Their own leaf nets were not
  read.

Trial: clock nets from M4
-------------------------

The route stage holds clock nets to M5 and above (``set_routing_layers -clock
M5-M7``). In a scratch folder, the route stage's database was routed globally
again with clock nets allowed M4 to M7, with the route stage's other settings
(30 overflow iterations, 101 s, 0 overflow). ``clock_detours.tcl`` then listed
ten nets instead of four: the ring return leaf still ran south to y 21 to
25 um (220.9 um of guides), ``clknet_0_core_clock`` grew to 222.1 um, and
``clknet_3_6_0_core_clock`` to 413.1 um for a half-perimeter of 159.5 um. The
trial is not a fix, and its script is not in the tree. An incremental global
route that disconnected and reconnected each clock net's driver took 5 s and
left the ring return leaf's guides as they were.

The slew miss on a lane output
------------------------------

The ECO setup round buffers the nets that it finds over the slew or
capacitance limits on the extraction, but leaves a net driven by a block. Its
log on that build:

::

   eco: grad_data[660] left, driven by the block aeq_lane
   eco: grad_data[671] left, driven by the block aeq_lane
   eco: grad_data[662] left, driven by the block aeq_lane
   eco: grad_data[670] left, driven by the block aeq_lane
   eco: grad_data[634] left, driven by the block aeq_lane
   eco: grad_data[642] left, driven by the block aeq_lane

``grad_data[660]`` is the net whose full adder pin (``_099780_/B``) sign-off
reads at 0.334 ns at SS. The round finds the point of a load pin from its
database pin, and stands in the instance's box for a block's escaped bus pins,
which is why it leaves block drivers.

What this means for the flow
----------------------------

These are the causes that a new layout must mend; none was mended here.

- The tree stage's clock wire values (0.0193 kohm/um, 0.115 fF/um) and its
  balance to the lanes hold only for nets that route straight. The top's
  register tree is deeper than the lanes' branch, so each stage's excess adds
  up against the lanes. The tree must be balanced to the lanes' pins again on
  the routed extraction: take out the root balance buffer and leaf delay
  buffers where the top's leaves are late, and add them where early, before
  the hold rounds.
- Clock nets that the global router sends out of their way must be found after
  global routing and given a route that does not detour, for instance by a
  repeater or a moved driver, before the tree is balanced on the extraction.
- The ECO's electrical step must buffer long lane outputs, taking the lane
  pin's own location.
- The capacitance miss at FF (``_060660_/Y``, 23.14 fF against 23.04) is not
  seen by the setup round at SS; the hold round at FF does not check
  capacitance.
