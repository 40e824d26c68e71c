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
