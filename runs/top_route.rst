First top clock tree and routing
================================

``make top-final`` on the third top placement (RTL 783aed2, die
488.4 x 140.7 um, strip 50 um) and the views of the routed lane, with
``flow/top/cts.tcl`` at commit 7b47cbd. The run reached the clock tree and
hold repair, and global routing stopped.

Clock tree
----------

Each clock was balanced to the lanes' registers by delay buffers at the later
side's root (estimates at SS from placement parasitics)::

    cts: clk_core gap 88.1 ps before, 11.4 ps after 3 balance buffers
    cts: clk_div2 gap 171.1 ps before, -7.1 ps after 7 balance buffers
    cts: clk_div4 gap 94.6 ps before, -8.5 ps after 4 balance buffers
    cts: clk_ring gap 75.2 ps before, 12.4 ps after 2 balance buffers

.. list-table:: Timing after the clock tree and repair
   :header-rows: 1

   * - check
     - WNS (ps)
     - TNS (ps)
     - cause
   * - setup, clk_core, SS
     - −601.6
     - −2,930
     - reset synchronizer: the hub cells were moved after placement and the
       inverter between its stages stayed 250 um away (slew 968 ps)
   * - setup, clk_div2, SS
     - +23.6
     - 0
     -
   * - setup, clk_div4, SS
     - +3.2
     - 0
     -
   * - hold, FF, after 881 hold buffers
     - −179.7
     - not recorded
     - ``RSZ-0064``: hold repair stopped short of its margin

A first attempt ran setup repair with SS and FF loaded in one session. It
stopped at a clk_div2 path to the tap snapshot SRAM reported 335 ps short,
which met timing by 829 ps with SS alone: with both corners loaded the
generated clocks mix the corners' latencies. Setup is now repaired with SS
alone and hold with FF alone (``flow/top/hold.tcl``).

Global routing
--------------

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (120, 83) usage=65439 limit=3300

Of the 19,980 congestion markers in ``congestion.rpt``, 17,366 lie over the
lanes, where the lanes' abstracts block M1 to M6 and leave the top only M7.
They are the strip's own nets (repair and hold buffers, the gradient, tap and
NPCA buses, the capture data to the east bay) spilling out of a strip that is
too full: 81,000 instances of the top in a 50 um strip beside two SRAMs.

What follows (run in progress when this was written):

- The strip is raised to 80 um (die 488.4 x 170.7 um, about 2.9:1).
- The hub cells are fixed at the hub before global placement
  (``flow/top/hub.tcl``), so their logic is placed beside them.

Not run on this database: detailed routing, GDS, sign-off, flat timing and
the clock report.
