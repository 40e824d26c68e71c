Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV and
3% setup uncertainty, before clock trees (ideal clocks). Hold, overflow and
DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps), by clock
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - SRAM access, R0 and R90
     - detailed route
     -
     -
     -
     -
     - R0: 0, R90: no access point
     - 56.7 x 124 um
     - ``sram_access.rst``
   * - lane, TAPS = 5
     - placement
     - clk_core −15.1
     - −40.2
     - not run
     - not run
     - not run
     - 4,730 um² cells, die 98.5 x 87.2 um
     - ``synthesis.rst``
   * - lane, TAPS = 4, commit 2c36263
     - placement
     - clk_core −28.3, clk_div2 +131.8, clk_div4 +281.5
     - −812.9
     - not run
     - not run
     - not run
     - 4,191 um² cells, die 92.6 x 82.1 um, 62.6% placed
     - ``lane_place.rst``
   * - top, first synthesis
     - placement
     -
     -
     -
     -
     - DPL-0036 on 14 cells
     - die 490.8 x 141.3 um
     - ``top_place.rst``
   * - top, first synthesis
     - placement
     - clk_core −238.6, clk_div2 −949.0, clk_div4 −1,106.6
     - −423,027
     - not run
     - not run
     - not run
     - die 488.4 x 141.3 um
     - ``top_place.rst``
   * - top, commit 35d9df5
     - placement
     - clk_core −171.9, clk_div2 −179.2, clk_div4 −362.5
     - −45,420
     - not run
     - not run
     - not run
     - die 466.9 x 136.1 um, SLVT 24.2%
     - ``top_place.rst``

The pictures ``aeq_lane_placed.png`` (lane at TAPS = 4) and
``aeq_top_placed.png`` (the last top run) are made by ``make pictures`` from
the placed databases.
