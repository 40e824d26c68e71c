Lane placement at TAPS = 4
==========================

``make lane-place lane-check`` from commit 2c36263, 4 threads. The floorplan
derives the core from the synthesized cell area at 58% utilization with an
aspect of 1.13, then the power grid, the scan swap (2,117 flops to SDFH,
stitched into five clk_core chains of 407 or 408 flops and one clk_ring
chain of 78), timing-driven global placement, repair and detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells, area
     - 34,046, 4,191 um²
   * - core, die
     - 90.45 x 79.92 um, 92.61 x 82.08 um
   * - placed instances, utilization
     - 36,925, 62.6%
   * - SLVT share
     - 20.6% of cells
   * - clk_core WNS, TNS, failing endpoints (SS, OCV, uncertainty)
     - −28.3 ps, −812.9 ps, 71
   * - clk_div2, clk_div4, clk_ring WNS
     - +131.8, +281.5, +4229 ps

The worst paths, by class, from ``place_timing.rpt``::

    clk_core to clk_core: 71 failing endpoints
      -28.3 ps   8 ends  25 stages  u_fir.emid_data -> u_cma_error.power
      -23.6 ps  44 ends  25 stages  u_cma_error.error -> u_cma_error.ge_data
      -19.8 ps   8 ends  22 stages  u_fir.emid_data -> u_butterfly.product_real
    clk_div4 to clk_core: 4 failing endpoints
      -20.6 ps   3 ends  24 stages  u_matrix.matrix_coefficients -> u_butterfly.product_real

All failing classes are the 10 x 10 squares, the 12 x 10 product ε · E_mid
and the 8 x 10 butterfly products, each a full multiplier and its rounding
in one clk_core stage, with two or three buffers on the E_mid fan-out. The
worst is 3% of the period, inside the 5% (−47 ps) that this stage aims at.
The next RTL step for these is to register E_mid twice (one copy for the
butterfly, one for the power terms) to take the buffers off the path, not
yet done.

The floorplan check passes: core at 58.0% of the synthesized cells, aspect
1.128, signal pins on their planned sides, pins and straps on M6 and below,
chains holding all 2,117 scan flops.
