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


Divided-clock arithmetic mapped for area
----------------------------------------

The top took the lane's synthesis settings (no adder map, no generic ABC
pass, Kogge-Stone carries, ABC's speed script), which were chosen for the
lane's multipliers at 941 ps. The top's arithmetic runs on the divided
clocks, the tap update on clk_div2 and the RLS-NPCA with its reciprocal on
clk_div4, and no clk_core path runs through it. We checked this by a timing
query on the sixth attempt's placed database. The 67 clk_core paths that
end in these units all end on scan inputs, and the 96 paths from them to
clk_core start at register outputs and leave the units without passing
through any of their gates.

The top now synthesizes with a script of its own (``flow/top/synth.tcl``),
from the same RTL (frozen at 783aed2). The three units stay modules until
the netlist is written and are mapped for area:

- multipliers as radix-4 Booth (Yosys ``booth``), and adder chains and sums
  as carry-save trees (``arith_tree``)
- the trees' full adders on the kit's FAx1, through ``flow/top/adders.v``
- carries as Brent-Kung adders, Yosys's default
- the RLS-NPCA and the reciprocal through ABC's area script
  (``abc_area.script``, which maps for delay and then recovers area), the
  tap update through area-oriented mapping (``map -a``)

FAx1 inverts both its outputs. The kit's own adder map puts an inverter on
each, and a first run with it gave 56,503 cells, 17,222 of them inverters.
Majority and parity are self-dual, so an adder fed with inverted inputs gives
true outputs. The script therefore feeds every second level of each tree
inverted inputs, and the inverter pairs between levels cancel in ABC. Half
adders are left to ABC, because HAxp5 is a fractional drive and would also
need two inverters.

All other logic keeps the present recipe at 941 ps. The netlist is flattened
before it is written, so the register names, and with them the scan chains
and constraints, are unchanged.

Cells and area by unit, from Yosys ``stat`` with the units kept as modules.
The "before" column maps the units with the present recipe, which gives
73,540 cells against 70,619 from flat synthesis, since no optimization
crosses the units' boundaries. Areas leave out the SRAMs.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - cells before
     - cells after
     - area before
     - area after
   * - RLS-NPCA (``aeq_rls``, reciprocal aside)
     - clk_div4
     - 52,932
     - 32,375
     - 6,142 um²
     - 3,993 um²
   * - reciprocal (``aeq_reciprocal``)
     - clk_div4
     - 4,095
     - 4,642
     - 481 um²
     - 497 um²
   * - tap update (``aeq_tap_update``)
     - clk_div2
     - 11,892
     - 8,156
     - 1,451 um²
     - 1,021 um²
   * - capture, registers, snapshots, ring node, clocking
     - clk_core and all
     - 4,621
     - 4,547
     - 565 um²
     - 563 um²
   * - top's own logic
     -
     - 73,540
     - 49,720
     - 8,639 um²
     - 6,075 um²

The flat netlist that the flow places has 49,730 cells and 6,075 um²
(70,619 cells and 8,305 um² before). ``signoff run --only size`` counts
47,135 cells with buffers and ties aside, against 66,551 before and the
limit of 51,000, so the size check's cell bar passes. The check itself still
fails, because the pending row for the top's size now covers nothing.

The reciprocal gains nothing from the area recipe. Mapped with the present
recipe inside the same script it comes to 4,219 cells and 495 um²
(synthesis only, not placed), against 4,642 cells and 497 um² now.

Placement
~~~~~~~~~

``make top-place`` in a fresh build with the sixth attempt's lane views
(``make -n`` showed only the top's floorplan, grid, scan and placement
stages), at ``THREADS=3``, with the floorplan and the target density of 0.60
unchanged::

    place: 15.0% of the free area before placement, density 0.60
    timing: clk_core WNS -71.6 ps, TNS -434.9 ps, 15 failing endpoints
    timing: clk_div2 WNS -4.8 ps, TNS -12.4 ps, 6 failing endpoints
    timing: clk_div4 WNS -0.8 ps, TNS -2.1 ps, 4 failing endpoints
    timing: clk_ring WNS 4256.0 ps, TNS 0.0 ps, 0 failing endpoints
    place: 61735 instances, 16.5% of the free area, SLVT 9.2% of cells

The mapping of the units was chosen by placing each candidate. Setup WNS at
SS after placement, in ps:

.. list-table::
   :header-rows: 1

   * - mapping of the units
     - cells synthesized
     - clk_core
     - clk_div2
     - clk_div4
   * - present recipe (sixth attempt)
     - 70,619
     - −121.8
     - −52.8
     - +179.4
   * - ``map -a`` for all three
     - 46,095
     - −158.9
     - −41.9
     - −558.4
   * - the same with prefix final adders
     - 49,123
     - −228.0
     - −52.9
     - −548.6
   * - area script for all three
     - 51,423
     - −88.9
     - −2.4
     - +47.4
   * - area script for the RLS-NPCA, ``map -a`` for the reciprocal and tap update
     - 48,128
     - −98.0
     - −55.4
     - −41.8
   * - area script for the RLS-NPCA and reciprocal, ``map -a`` for the tap update (taken)
     - 49,730
     - −71.6
     - −4.8
     - −0.8

The RLS-NPCA's worst path runs from the lane select (``slot_lane`` or the
lanes' NPCA data) through the tanh table, a multiplier and the W update in
one clk_div4 cycle, over 91 to 97 stages. With ``map -a`` its carries come
out as a string of 22 AO21 and MAJ cells that takes about 1 ns. ABC's area
script maps for delay first and leaves a shorter and faster string. The
fourth and last rows map the RLS-NPCA and its reciprocal identically and
still differ by 48 ps on clk_div4, which is the variation from placement
alone.

In the run taken, the failing clk_core and clk_div2 paths are of the same
kind as in the sixth attempt. They run from the ring node's address register
to the register readback (clk_core) and to the tap snapshot's read data
(clk_div2), in logic that keeps the present recipe. The clk_div4 miss of 0.8 ps is on the RLS-NPCA path above.
Every clock is within 5% of its period except clk_core, which misses by
71.6 ps against 47 and is 50 ps better than the sixth attempt.

``signoff run --only gatesim`` passed all twelve bench runs on the new
synthesized netlist, from three random starts and from all ones. Its item
for the final netlist could not run, as this build has none. Not run with
this netlist: the clock tree, hold repair, routing, the proofs against the
RTL and the full sign-off run of the top. The lane is unchanged.
