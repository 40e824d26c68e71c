First synthesis and the choice of TAPS
======================================

Both levels were synthesized by ORFS (Yosys with read_slang, WC corner, no
adder map, no generic ABC pass, LVT, RVT and SLVT cells, DFFHQx4 not used),
once with TAPS = 5 and once with TAPS = 4. The top was synthesized with the
lanes as black boxes, so its count is its own logic.

.. list-table::
   :header-rows: 1

   * - TAPS
     - lane cells
     - lane cell area
     - top's own cells
     - top's own cell area
   * - 5
     - 38,428
     - 4,730 um²
     - 86,959
     - 16,300 um²
   * - 4
     - 34,408
     - 4,230 um²
     - 85,006
     - 16,000 um²

The plan estimates 26,000 cells a lane and 17,000 for the top's own logic,
and lets TAPS move from 4 to 7. TAPS = 4 comes nearest the lane estimate, so
``aeq_pkg`` was set to 4. The bench passes at both values.

The top's own logic is five times the estimate, and TAPS hardly moves it.
Yosys's hierarchy statistics at TAPS = 5 give the cause:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - RLS-NPCA datapath (``aeq_rls``)
     - 69,314
   * - tap update
     - 11,069
   * - reciprocal
     - 4,973
   * - capture, registers, snapshots, ring node, clocking
     - 3,000

The RLS-NPCA forms about 48 real products of up to 18 x 20 bits, and the
pipeline gives each stage its own multipliers. Only one update is in flight
and U is at least 8 clk_div4 cycles, so a small set of shared multipliers
would do the same work. That change is open; until it is made the top's strip
carries about 85,000 cells instead of 17,000.

After the RLS-NPCA was rewritten to share 19 multipliers over its stages and
the tap update took its four-lane sum into the capture register (commit
35d9df5), the top's own logic synthesized to 78,805 cells and 15,300 um².
That is still 4.6 times the plan. The RLS-NPCA's stage s+5 alone needs 19
products in one cycle, because the pipeline fixes W and P to that edge.
Writing P two edges later (the next update reads it at s+8 at the earliest)
would let four multipliers do the P update over two cycles; that and narrower
formats are the next steps, and open.

A later lane run at TAPS = 4 from the same RTL (``make lane-place``) gave
34,046 cells and 4,191 um², the figure the floorplan uses.
