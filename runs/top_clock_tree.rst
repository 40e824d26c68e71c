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

Clock structure after the closure review
----------------------------------------

The sixth attempt's clock report failed on the hub's own registers, which took
clk_core from the pin, and on a route to lane 0 that ran east to the hub at
244 um and back west. We read where the latency went along the clock path
from the pin to lane 3's clk_core pin, on its routed database with its SPEF
and on its tree-stage database at the flow's own clock wire RC, both with the
lane's timing views at SS:

.. list-table:: clk_core to lane 3, sixth attempt, SS
   :header-rows: 1

   * - share
     - routed (ps)
     - tree stage (ps)
     - budget (ps)
   * - pin to the hub gate's clock pin (three BUFx12f, 277 um)
     - 193.8
     - 165.2
     - 150
   * - hub gate (ICGx4)
     - 51.3
     - 45.3
     - 50
   * - gate output to the lane pin (root, pair and pin buffers)
     - 292.0
     - 121.8
     - 150
   * - lane tree, mean and worst (lane's timing view)
     - 159.3, 173.4
     - 159.3, 173.4
     - 200

The largest share is the distribution from the hub to the lanes: the single
net from the middle buffer to both pair buffers was routed over 402 um for a
208 um span and took 126.7 ps, and the pair buffer behind it took 59 ps on
that slew. The trunk comes second. The port's BUFx2 drove 46 um to the first
trunk buffer (22.8 ps), and the hub beyond the lanes' middle added about
80 um. The top's own trees were 147 ps faster than the lanes and were
padded at their roots (six buffers, 176 ps routed), so the lanes set the
insertion. The capture SRAM at the east end hung on a shared leaf and set the
worst clk_core arrival (756.5 ps).

Changes:

- RTL: the reset synchronizer and the sequencer move onto the clk_core tree.
  The sequencer keeps its own copy of the divider count, so that only the
  divider counter and the block clock enable stay at the hub's root.
- The hub stands below the middle of the lanes' clock pins (206.3 um), so the
  route from the pin to lane 3 runs east and north only.
- The trunk's first buffer stands at the pin.
- Two buffers at the middle of the row each drive one pair, and the pair
  buffers drive the lanes' pins (no buffer at the pin).
- Each SRAM clock pin gets a leaf buffer of its own, every leaf more than
  20 ps ahead of the latest of its clock gets delay buffers, and the balance
  never delays the lanes.
- Each gate drives only the lanes' two branch buffers and one buffer beside
  it that feeds its register tree.
- A clock more than 15 ps ahead of the latest at a lane gets a delay buffer
  in front of that lane's pin. No trial needed one.
- Scan chains end on the three root registers (chain 28 in this build).
- The clock report finds the root registers from the pin, checks them
  against the gates and keeps them out of the clk_core domain, fails when a
  register outside the hub reads them, and checks the three clocks at each
  lane's pins against 20 ps.

We built the trials in a build folder of their own, with the sixth
attempt's lane copied in: synthesis to placement once, then the tree stage
three times on that placement (``THREADS=4`` for synthesis and the tree
stage, 2 for floorplan to placement while the routing trial below ran).
Every lane signature was recomputed and found unchanged, but
``flow/stitch.tcl`` is also a lane placement input, so make was run with the
lane's placement signature held old (``-o``). From the placement log and the
third tree stage's log::

    scan chain 28: core, 331 flops, from u_rls.weight\[1\]\[41\]$_DFFE_PP_ to u_clocking.u_hub.divider_count\[0\]$_SDFF_PP0_ (3 on the pin's clock at the end)

    cts: trunk of 3 buffers over 239 um
    cts: clk_core reaches the lanes through lane_clock_clk_core_west10753 lane_clock_clk_core_east10754 at 206.3 73.9 um
    cts: clk_core 71 leaves spread over 62.6 ps, 68 of them with 121 delay buffers, now over 20.0 ps
    cts: u_lane_3 pins clk_core 261.2, clk_div2 260.6, clk_div4 259.9 ps at SS, spread 1.3 ps before and 1.3 ps after 0 delay buffers
    cts: clk_core gap 49.8 ps before, 0.1 ps after 2 balance buffers
    timing: clk_core WNS -0.2 ps, TNS -0.3 ps, 2 failing endpoints

On the same estimate the lane 3 clk_core pin moved from 332.3 to 263.9 ps in
trial 2: the trunk from 165.2 to 128.5 ps, the gate from 45.3 to 42.6 ps and
the distribution from 121.8 to 92.8 ps.

The clock report was run on each tree-stage database, which it writes out
with parasitics estimated from placement at the platform's clock wire RC,
with the lanes from the lane's sign-off run. Trial 1 had the RTL, hub, trunk,
split branches and SRAM leaves. Trial 2 added the leaf delay buffers and took
the buffers off the lane pins. Trial 3 added the buffer that feeds each
register tree beside its gate, and is the state of the scripts.

.. list-table:: Clock report, tree-stage databases
   :header-rows: 1

   * - figure
     - sixth attempt
     - trial 1
     - trial 2
     - trial 3
   * - clk_core insertion, SS: mean, worst late (limit 595 ps)
     - 603.2, 826.5
     - 539.3, 702.5
     - 524.3, 617.4
     - 521.2, 627.5
   * - clk_core skew, SS and FF (limit 100 ps)
     - 179.4, 140.4
     - 125.1, 111.3
     - 70.3, 76.3
     - 71.8, 76.3
   * - clk_div2 and clk_div4 skew, SS
     - 49.4, 32.9
     - 34.4, 37.5
     - 36.4, 50.1
     - 34.4, 37.6
   * - clk_ring skew, SS and FF
     - 204.0, 158.0
     - 68.8, 58.4
     - 55.8, 69.0
     - 55.8, 69.0
   * - worst crossing skew, SS and FF
     - 56.1, 52.6
     - 69.1, 60.5
     - 55.0, 45.2
     - 39.2, 40.0
   * - lane pin spread, SS and FF (limit 20 ps)
     - 16.1, 13.1
     - 14.0, 7.2
     - 12.7, 6.1
     - 1.9, 1.7
   * - registers at the hub's root, skew to the gates (SS)
     - 18, 1.7 ps
     - 3, 0.4 ps
     - 3, 0.4 ps
     - 3, 0.4 ps
   * - registers outside the hub reading the root
     - 8
     - 0
     - 0 of 8 path endpoints
     - 0 of 8 path endpoints
   * - clock report
     - FAIL at SS and FF
     - FAIL at SS and FF
     - FAIL at SS, PASS at FF
     - FAIL at SS, PASS at FF

Trials 2 and 3 miss one figure: the east capture SRAM's clock arrives at
617.4 and 627.5 ps (late, SS), over the limit of 595 ps. The tree stage
balances with its own clock wire RC (M5), where that SRAM's leaf is the
latest leaf and sets the target of the leaf balance. The clock report's export takes the platform's clock
RC, 2.7 times as resistive, which stretches the long east branch. On the
sixth attempt the same SRAM stood 223.3 ps above the clk_core mean in this
export and 112.4 ps above it after routing, so the export overstates this
tail.

We then ran the route stage's global route on trials 2 and 3 (rule off every
clock net, 30 overflow iterations, 432 and 532 s) and the clock report on its
parasitics. This is the nearest we came to routed figures:

.. list-table:: Clock report on global-route parasitics, SS and FF
   :header-rows: 1

   * - figure
     - trial 2
     - trial 3
   * - clk_core insertion, worst late (limit 595 ps)
     - 564.6, 361.5
     - 594.3, 389.6
   * - clk_core skew (limit 100 ps)
     - 72.7, 57.4
     - 98.4, 68.6
   * - clk_div2, clk_div4 and clk_ring skew, SS
     - 47.7, 47.5, 53.6
     - 32.5, 44.9, 43.8
   * - worst crossing skew
     - 43.4, 36.0
     - 66.9, 54.8
   * - lane pin spread at SS, lanes 0 to 3 (limit 20 ps)
     - 25.1, 26.2, 14.8, 14.8
     - 21.8, 22.1, 21.6, 11.2
   * - lane pin spread at FF, lanes 0 to 3
     - 14.4, 15.9, 1.0, 1.2
     - 19.7, 20.1, 20.6, 10.8
   * - clock report
     - FAIL at SS, PASS at FF
     - FAIL at SS and FF

On the sixth attempt the same global route put the lane pins at 519.8 to
559.5 ps (clk_core, SS, table below), and the trials at 297.7 to 319.4 ps.
Insertion and skew hold in both trials, trial 3 by less than 2 ps. What
fails is the alignment at the lane pins. In trial 2, clk_div2 reached lanes 0
and 1 about 25 ps after clk_core. Its gate's net ran 151.6 um on the global
route, against 83.8 um for clk_core and 48.5 um for clk_div4, because the
register tree's root hung on it 100 um to the west, and the west branch nets
ran 190 to 206 um for a 104 um span. Trial 3 gives each register tree its
feed buffer beside the gate, which took the tree-stage spread from 8.3 to
1.3 ps. On its global route, clk_div4 arrives about 15 ps after clk_core at
lanes 0 to 2, and those spreads sit up to 2 ps over the limit. The routes of
the three clocks' branch nets decide the alignment, and the tree stage
cannot see them. A check of the lane pins on global-route parasitics, with a
delay buffer in front of the early pins, belongs in the route stage, which
this work did not change.

The same report on the sixth attempt's sign-off netlists shows what the
lane pins see after routing: clk_core, clk_div2 and clk_div4 at lane 1
arrive at 471.5, 447.4 and 508.0 ps (SS), 60.6 ps apart, where the tree
stage had them within 16 ps. The new report fails there, and on the 8
registers that read the old hub's root (the SRAM enables among them).

Global routing with the trunk's rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We tried once to keep the non-default rule on the trunk and the lanes'
branches alone (17 nets, the clk_core and clk_ring port nets among them) and
take it off the other 31 clock nets, on the sixth attempt's database before
routing, with the route stage's layers and 30 overflow iterations
(2 threads). The global router kept the rule on all 17 nets, gave no
GRT-0273 and no overflow, and took 456 s, against 163 s with the rule off
every net. The branch nets still ran long: 310 to 384 um for the middle
nets' 208 um spans. On global-route parasitics the lane pins came earlier:

.. list-table:: Lane pins after global routing, sixth attempt, SS
   :header-rows: 1

   * - rule
     - clk_core (ps)
     - clk_div2 (ps)
     - clk_div4 (ps)
     - worst spread at a lane (ps)
   * - off every clock net (route stage today)
     - 519.8 to 559.5
     - 490.1 to 528.1
     - 479.4 to 533.0
     - 79.0
   * - on the trunk and branches only
     - 444.7 to 461.9
     - 458.4 to 515.9
     - 431.4 to 448.6
     - 78.6

The rule on those nets alone is usable, and cuts clk_core at the lane pins by
up to 98 ps, but it does not align the three clocks at a lane. The route stage
is unchanged.

Other figures of the trial:

- Clock slew at TT on the tree-stage database of trials 2 and 3 (platform
  clock RC): 0 of 2,439 register and SRAM clock pins over 60 ps, worst
  44.0 ps on a ``ring_out_data`` register. The sixth attempt's tree stage had
  24 over, worst 134.6 ps at the east capture SRAM.
- Synthesis: 71,269 cells (70,619 in the sixth attempt). Placement:
  76,899 instances, SLVT 20.2%.
- Placed timing: clk_core −85.6 ps (9.1% of the period), clk_div2
  −51.1 ps (2.7%), clk_div4 +111.3 ps, against −121.8, −52.8 and +179.4 ps
  in the sixth attempt. clk_core is outside 5% on the same paths as before,
  from the ring node's core address to ``core_read_data``.
- Tree-stage timing after the stage's own repair (trial 3, SS, placement
  parasitics): clk_core −0.2 ps at 2 endpoints, clk_div2 +1.5 ps, clk_div4
  +98.6 ps, against +2.0, +7.1 and +134.4 ps in the sixth attempt.
- ``make divider-phase``: PASS on five seeds, D at 18 to 21 edges. A
  sequencer that releases on copy count 1, or that reloads its copy with 1,
  fails it (506 and 3,527 errors). ``make four-state``: PASS.
- ``signoff run --only lock,design,bench``: design and bench pass (16 of 16,
  tap loop 13, matrix loop 7.5), lock not applicable in this checkout.
- Scan shift through all 32 chains of trial 2's tree-stage netlist passes
  (the tree stage leaves the chains alone), and the floorplan check passes on
  the trial's placement. The port budget of
  ``scan_out[28]`` counts from the tree's mean arrival, so the root register
  at the chain's end gives it a hold slack of −25.4 ps at FF before hold
  repair, which was not run.

Not run on the trial: hold repair, detailed routing, extraction, the
sign-off run and flat timing, so every figure above is an estimate from
placement or global routing. The lane was not rebuilt.
