Top clock tree trials
=====================

The top's clock script (``flow/top/cts.tcl``) was developed on the placed top
of commit 1def6a2 (the RTL before the RLS rescheduling), with the lane's
timing views written from the lane's clock-tree database and parasitics
estimated from placement. The figures are estimates at SS. They decided the
structure that the specification describes.

.. list-table:: clk_core at SS: latency at the hub's registers, at lane 3's pin, and at the lane flops behind it
   :header-rows: 1

   * - trial
     - hub (ps)
     - lane 3 pin (ps)
     - lane flops (ps)
     - cause found
   * - tree builder on every clock, ICGx1, lane views from its placement
     - 279
     - 4,509
     - n/a
     - the placed lane had no tree, so its clock pin carried every flop
   * - same, lane views after the lane's tree
     - 279
     - 774
     - 941
     - repair buffers (SLVT BUFx6f) on the pin's net, ICGx1 at 156 ps, two lanes on one leaf
   * - own trunk and ICGx4, trunk chained in the wrong order
     - 443
     - 981
     - 1,148
     - hub cells scattered by legalisation: the middle of the strip is under the tap snapshot SRAM
   * - trunk in order, hub beside the SRAM
     - 116
     - 510
     - 677
     - lanes 2 and 3 on one leaf, whose wire took 156 ps
   * - same, tree builder with buffers every 50 um
     - 116
     - 449
     - 616
     - the shared leaf's wire still took 120 ps
   * - own lane branches, balance buffers
     - 116
     - about 375
     - 543
     - top registers balanced to 542 ps with 3 buffers

Lines from the last trial's log::

    cts: hub at 254.5 25.2 um with 3 gates and 18 other cells
    cts: trunk of 3 buffers over 270 um
    cts: clk_core reaches the lanes through lane_clock_clk_core_root18953 at 197.2 44.0 um
    cts: u_capture.u_sram_0.u_ram clock from clkbuf_leaf_21_core_clock, 7.0 um away
    cts: clk_core lanes 543.0 ps, top registers 542.0 ps, 3 balance buffers
    cts: clk_div2 lanes 607.9 ps, top registers 601.9 ps, 10 balance buffers

Causes and fixes:

- The tree builder hung the lanes' clock pins two to a leaf, 100 um apart,
  and that leaf's wire took 120 to 156 ps with a slew near 400 ps. Each clock
  now reaches the lanes through a branch of its own.
- The tree builder skips a root net that already has a buffer on it, so the
  lanes' branches leave their roots while it runs and join them afterwards.
- ``insert_buffer`` numbers the names it is given, so the script finds its
  buffers by walking the nets.
- ``repair_clock_nets`` filled the trunk with SLVT BUFx6f; it is no longer run
  on the clocks.

Not checked in these trials: routed parasitics, the FF corner, and skew at
the crossing flops (the clock report does that on the final netlists).
