Lane hold allowance, lock-up latch and wire-length repair: both levels rebuilt
=============================================================================

The ECO restart (``top_eco_restart.rst``) left the top SIGNOFF OPEN on the
clk_core port skew and 365 slew misses, flat timing failing on hold inside
the lanes and on the core reset into lane 3, and the clock report at
111.3 ps of clk_core skew. Three changes went into one rebuild of both
levels, at 12 threads, in a copy of the restart's build folder: the lane
from placement (its placement came out identical to the seventh attempt's)
and the top from its floorplan.

Hold inside the lanes
---------------------

Flat timing of the ECO restart at FF in the functional mode, with its
failing endpoints sorted by launch clock and endpoint pin (the check now
prints this):

.. code-block:: text

    flat func FF hold clk_core        107 failing from clk_div4 to SI in lane
    flat func FF hold clk_core          2 failing from clk_div2 to SI in lane
    flat func FF hold clk_div2         15 failing from clk_div4 to SI in lane
    flat func FF hold clk_div2        198 failing from clk_core to SI in lane
    flat func FF hold clk_div2          1 failing from clk_core to SI in top
    flat func FF hold clk_div4          2 failing from clk_core to SI in lane
    flat func FF hold clk_ring          3 failing from clk_ring to port in top

Every miss inside a lane is a scan link between two different core clocks:
a flop's QN straight into the next flop's SI, some 40 ps of data delay. The
same links, timed in the lane alone on its sign-off netlist and SPEF at FF:

.. list-table::
   :header-rows: 1

   * - link
     - lane alone
     - flat, in the top
   * - ``u_npca_sample.npca_data[58]`` (clk_div4) to ``u_taps.tap_coefficients[86]/SI`` (clk_div2)
     - +14.2 ps
     - −14.3 ps (lane 1)
   * - ``u_npca_sample.npca_data[38]`` (clk_div4) to ``u_gradient.sign_stage[4][12]/SI`` (clk_core)
     - +17.9 ps
     - −11.0 ps (lane 2)

In the flat path the launch clock leaves the common trunk at the hub at
59.7 ps (early) and the capture clock at 68.6 ps (late); from there the
clk_div4 branch reached the launch register at 263.4 ps early and the
clk_core branch the capture register at 310.8 ps late. The lane alone sees
only its own trees from ideal pins, so about 29 ps of the top's offsets and
of the derate on its separate branches were missing from the lane's hold
repair. The lane's constraints now carry 35 ps of hold allowance between
any two different core clocks (specification, section "Timing"), in both
modes.

The lane rebuilt under it (flow logs):

.. list-table::
   :header-rows: 1

   * - stage
     - before (seventh attempt)
     - with the allowance
   * - tree, hold repair
     - 1,063 endpoints, 1,293 hold buffers
     - 1,309 endpoints, 1,276 hold buffers
   * - tree, setup at SS
     - −1.0 ps
     - −4.1 ps (clk_div2, after the hold buffers)
   * - global route, repaired
     - −10.6 ps setup, +15.0 ps hold
     - −12.0 ps setup, +13.7 ps hold
   * - final
     - 39,509 cells, 4,778 um², 59.0% of the core, setup +2.9 ps, hold +10.8 ps
     - 40,915 cells, 4,881 um², 60.3% of the core, setup +7.0 ps, hold −0.9 ps (1 endpoint)

Lane sign-off on the new database: SIGNOFF PASS after the record's figures
were renewed (cell area and wire length had moved by more than 2%), with
setup +7.0 ps and hold +1.6 ps. The flow's −0.9 ps hold endpoint reads
+1.6 ps in sign-off.

Top: lock-up latch and repairs at placement
-------------------------------------------

The chain on ``scan_in[28]`` again ends on the hub's three root registers
after stitching; the new pass (``flow/top/lockup.tcl``) moves them ahead of
the chain's last tree flop behind the latch (placement log)::

    scan chain 28: core, 336 flops, from u_rls.weight\[0\]\[11\]$_DFFE_PP_ to u_clocking.u_hub.divider_count\[0\]$_SDFF_PP0_ (3 on the pin's clock at the end)
    scan chain 28: 3 on the pin's clock, then scan_lockup_28 and u_rls.weight\[1\]\[43\]$_DFFE_PP_ at the end

The ECO restart's extraction had read 813 ps of slew at SS at lane 3's
``rst_core_n`` pin (net ``net19607``, a BUFx16f driving lanes 2 and 3 over
177.5 x 33.9 um), placement buffers up to 0.44 ns on 200 um nets, and
1.58 ns on ``test_mode``'s 321.7 um net, which repair_design had left on its
input buffer while the case analysis held it constant. Placement now frees
``test_mode`` and ``scan_en`` for its repair, cuts wires at 100 um and
repairs slew to 30% under the limit; the tree stage's repair uses the same
wire length and margin. The resizer warns that a cut under 151 um adds wire
delay (RSZ-0065):

.. list-table::
   :header-rows: 1

   * - placement repair
     - ECO restart's build
     - this build
   * - slew, capacitance, long-wire misses found
     - 67, 4, no wire-length limit
     - 280, 7, 1,591
   * - buffers inserted
     - 140 in 67 nets
     - 2,415 in 1,627 nets
   * - instances after placement
     - 60,581
     - 63,148
   * - setup after placement, clk_core / clk_div2 / clk_div4
     - −142.1 / +0.6 / +158.9 ps
     - −130.9 / −40.2 / +170.6 ps
   * - after the tree and its repair
     - −0.3 / +16.1 / +144.8 ps
     - +0.2 / +0.7 / +168.2 ps
   * - hold stage at FF
     - 1,193 buffers, +15.0 ps
     - 1,181 buffers, +10.4 ps

The clocks reach the lanes' pins within 1.3 ps of each other at SS on
placement parasitics (tree stage log).

Global route: GRT-0228 in the repair
------------------------------------

The first route of this build stopped in the repair's first move after the
global route::

    timing: global route, setup at SS WNS -159.0 ps, TNS -6014.4 ps, 95 failing endpoints
    [INFO RSZ-0038] Inserted 120 buffers in 65 nets.
    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -158.953 |     -941.5 |    -5761.1 |     91 | u_registers.core_read_data\[14\]$_SDFFE_PN0P_/D
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (549, 68) usage=65535 limit=3300

The seventh attempt's first route had stopped the same way (GRT-0229, usage
65535) after an electrical repair ahead of the global route had added
buffers (``clean_build.rst``). A usage of 65535 is the router's count
wrapped below zero, in its incremental update, and the first move is buffer
removal, which on this build's worst paths meets the placement's repeaters.
The top's repairs at global route and in the ECO now run with
``-skip_buffer_removal``; the trigger was not isolated further. The route
stage was run again from its own start. The lane's route stage takes the
unchanged branch, so make ran with ``-o build/aeq_lane/route.sig`` and the
lane's database stands as signed off::

          379* |       0 |     194 |       18 |      8 |    31 |    +0.0% |  -22.737 |      -32.0 |     -124.4 |     91 | u_capture.u_sram_0.u_ram/ce_in
    timing: global route, repaired, setup at SS WNS -27.9 ps, TNS -101.0 ps, 8 failing endpoints

Top: routing, ECO and final
---------------------------

Flow logs::

    route: detailed route 2210 s, 0 DRC markers
    timing: eco ss, before, setup at SS WNS -55.3 ps, TNS -755.7 ps, 40 failing endpoints
    eco: 4 clock leaf drivers sized up
    timing: eco ff, before, hold at FF WNS -64.6 ps, TNS -2922.2 ps, 142 failing endpoints
    [INFO RSZ-0032] Inserted 212 hold buffers.
    eco: detailed route 1788 s, 0 DRC markers
    timing: eco ff, after, hold at FF WNS -4.3 ps, TNS -4.3 ps, 1 failing endpoints
    eco: 1239 cells swapped to a slower flavor for hold
    eco: 1 hold swaps given back for setup
    final: 65722 cells, 47730 um2, 57.8% of the core, SLVT 10.3% of cells
    timing: final, setup at SS WNS 4.1 ps, TNS 0.0 ps, 0 failing endpoints
    clock: final, clk_core insertion min 134.9 mean 539.3 max 618.3 ps

Sign-off
--------

Both levels' sign-off runs on this build (commit e998c0f for the lane, the
pending rows of the commit that adds this record for the top):

- ``aeq_lane``: SIGNOFF PASS, 28 checks, setup +7.0 ps at SS, hold
  +1.6 ps at FF.
- ``aeq_top``: setup +4.1 ps at SS and hold +5.3 ps at FF in both modes;
  ``clocks`` now passes the clk_core port skew (the scan output follows a
  tree flop), and the lock-up latch passes ``structure`` under its allow
  entry, ``equiv``, ``gatesim`` and ``crossings``. Failed:

  - ``electrical``: 195 slew misses at SS (365 before), worst 0.443 ns
    (1.58 ns before, on test_mode, now buffered); one capacitance miss,
    23.56 fF against 23.04 fF on ``_83121_/Y``.
  - ``clocks``: clock slew 100.1 ps at TT on ``u_capture.word_stamp[13]``
    and five more capture register pins, against 60.
  - ``lvs``, ``routing``, ``parasitics``: nets ``_02885_`` and
    ``net18843`` short at the M1 pins B and C of ``_54931_`` (OA211x2 at
    421.4 x 3.6 um, beside the capture SRAM bay), on M1 and V1. The flow's
    detailed routes reported 0 markers, and the cell and its neighbours
    kept master and place from the route stage to the final database, so
    the short comes from a detailed route. Not mended in this build.
  - ``record``: the figures moved (cell area 7,494 um² against 7,045.6).

  With the pending rows renewed, the run with ``--record`` (into a folder
  of its own) read SIGNOFF OPEN, 24 checks pass, open: routing, lvs,
  parasitics, clocks, electrical.

Own checks
----------

Sign-off's top run left its parasitics folder empty after its parasitics
check failed on the two shorted nets, so flat timing and the clock report
read the top's netlist from that run and the final stage's own extraction
(``build/aeq_top/final.spef``, from the same rules; on the ECO restart the
two files were the same size to the byte), with the lane's sign-off run.

.. code-block:: text

    flat func SS setup clk_div2         73 failing from clk_core to D in lane
    flat func SS setup worst path -51.4 ps from u_lane_3/u_gradient.term[1][78]$_SDFF_PN0_/QN to u_lane_3/u_gradient.grad_data[209]$_DFF_P_/D
    flat func FF hold clk_core        166 failing from clk_div4 to SI in lane
    flat func FF hold clk_core          7 failing from clk_div2 to D in lane
    flat func FF hold clk_core        109 failing from clk_div2 to SI in lane
    flat func FF hold worst path -13.7 ps from u_lane_0/u_npca_sample.npca_data[29]$_DFF_P_/QN to u_lane_0/u_cma_error.ge_data[10]$_SDFF_PN1_/SI
    flat shift FF hold worst path -4.2 ps (17 failing)
    clock SS lane u_lane_0 pins: clk_core 358.6, clk_div2 318.3, clk_div4 313.3 ps, spread 45.3 ps, limit 20
    clock SS lane u_lane_3 pins: clk_core 351.4, clk_div2 304.9, clk_div4 300.6 ps, spread 50.8 ps, limit 20
    clock SS clk_core: 6845 registers, insertion 441.0 / 529.0 / 618.3 ps (min early, mean, max late), limit 595 ps, skew 103.6 ps, limit 100
    clock SS hub root: 4 registers at 124.7 to 125.4 ps, 3 gate clock pins at 124.7 to 125.4 ps, skew 0.8 ps, limit 100

.. list-table::
   :header-rows: 1

   * - check
     - ECO restart
     - this build
   * - flat setup, func, SS
     - −126.9 ps (333, the core reset into lane 3)
     - −51.4 ps (97, inside the lanes, clk_core to clk_div2 and the divided clocks to clk_core); the reset path is met
   * - flat hold, func, FF
     - −14.3 ps (328, inside the lanes, 198 of them clk_core to clk_div2)
     - −13.7 ps (282, inside the lanes, all from a divided clock to clk_core)
   * - flat hold, shift, FF
     - −8.0 ps (102)
     - −4.2 ps (17)
   * - lane pins, clk_core against the divided clocks, SS
     - 5.6 to 9.4 ps
     - 42.0 to 50.8 ps, clk_core late (1.3 ps in the tree stage's estimate)
   * - clk_core skew and insertion, SS
     - 111.3 ps, 578.4 ps
     - 103.6 ps, 618.3 ps
   * - scan shift, divider phase, four-state, views readback, targets
     - pass
     - pass (placed cells 219,976, 1.82 times the estimate; lane utilization 59.9%)

The lane's allowance removed every flat hold miss from clk_core to a divided
clock, and the wire-length cut removed the reset miss. What is left in flat
timing follows the lanes' clock pins: clk_core now reaches them 42 to 51 ps
after the divided clocks at SS, so paths from a divided clock into clk_core
lose hold and paths from clk_core into clk_div2 lose setup. The clock
structure from the hub gates to the lanes' pins is the same buffer for
buffer as in the tree stage, where the pins stood within 1.3 ps. Timed on
the final database with the final stage's extraction at SS (our own
session, capture clock paths to lane 0's pins), the three branches differ
in one stage, the net from the branch's west buffer at the hub to the
buffer under lanes 0 and 1, about 104 um:

.. list-table::
   :header-rows: 1

   * - clock
     - hub gate output
     - west buffer output (load)
     - pair buffer output, with the net before it
     - lane 0 pin
   * - clk_core
     - 1097.7 ps
     - 1134.3 ps (39.5 fF)
     - 1263.1 ps (+128.9)
     - 1274.0 ps
   * - clk_div2
     - 2038.2 ps
     - 2073.7 ps (33.0 fF)
     - 2162.5 ps (+88.8)
     - 2177.2 ps
   * - clk_div4
     - 3918.4 ps
     - 3951.4 ps (36.3 fF)
     - 4043.3 ps (+91.9)
     - 4054.5 ps

(times count from each clock's own edge: 941, 1,882 and 3,764 ps). The
clk_core net takes about 40 ps more than the divided clocks' nets of the
same length. Summed from the final DEF's segments (vias left out), the three
west nets run 146.6, 137.8 and 166.2 um, of which 63.4, 49.6 and 28.4 um lie
on M2 to M4, although the route stage gives clock nets M5 to M7; that alone
does not account for 40 ps, and the cause was not traced further.

Clock slew at TT
----------------

Our own timing session at TT on the final database and the final stage's
extraction: ``clkbuf_leaf_28_core_clock`` (a BUFx16f, sized up by the ECO)
drives seven capture registers at x 273 to 294 um and
``u_capture.word_stamp[13]`` at x 211 um, over 30.5 fF of wire, and its
output slew reads 100.1 ps. The tree stage splits a leaf only when its
registers spread over more than 100 um, and these spread over 83 um.

Not done in this build
----------------------

- The short at ``_54931_``: destroy the two nets' wires and route them
  again in a scripted stage ahead of the final stage. A trial on the Vt-swap
  database at 4 threads (incremental global route of the two nets, then
  ``detailed_route``) kept the other wires: its first pass reached 50% of
  the die in 11.8 minutes with 1 violation, at 23 GB, and was stopped there
  to leave memory to the top's sign-off run. Whether the two nets route
  apart was not seen.
- The clk_core branch to the lanes: compare its routed wires and extracted
  delays with the divided clocks' branches from the same hub.
- A clean-clone ``make signoff`` with the present stages.
