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

Not run on this database: detailed routing, GDS, sign-off, flat timing and
the clock report.


Second attempt: 80 um strip, hub fixed before placement
-------------------------------------------------------

The strip was raised to 80 um (die 488.4 x 170.7 um) and the hub cells were
fixed at the hub before global placement (commit e8fd934), from the same
synthesis and lane views.

.. list-table:: Setup at SS and hold at FF, ps
   :header-rows: 1

   * - stage
     - clk_core
     - clk_div2
     - clk_div4
     - hold
   * - placement (20.4% of the free area)
     - +10.5
     - +68.6
     - +111.8
     - not run
   * - clock tree and setup repair
     - +0.5
     - +53.1
     - +65.8
     - not run
   * - hold repair, FF alone
     -
     -
     -
     - +9.4

Every clock met setup and hold after the tree. The balance left each clock
within 15 ps of the lanes' latency::

    cts: clk_core gap 134.2 ps before, 9.6 ps after 5 balance buffers
    cts: clk_div2 gap 119.1 ps before, 14.5 ps after 4 balance buffers
    cts: clk_div4 gap 102.2 ps before, -1.7 ps after 4 balance buffers
    cts: clk_ring gap 30.1 ps before, -7.4 ps after 1 balance buffers

Global routing stopped the same way::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (454, 138) usage=65457 limit=3300

Of 18,000 congestion markers, 15,688 again lie over the lanes, although the
strip is now at 21% of its free area. The stop is at gcell (454, 138), about
1.5 um under lane 2's south pins, and the markers over the lanes come in
steps of 100 per net on edges of no capacity. So the strip's fill was not
the cause. The likely cause, not yet tested, is the lanes' abstract: it
blocks M1 to M6 over the whole outline, the pins included, so the top's nets
to the lanes' 500 south pins have no legal way onto them. The next step is
an abstract whose blockage stops short of the pin edges, with a matching
keep-out band in the lane's own routing, so that the top can reach the pins
and nothing of the lane lies under the band. A trial that tried to shrink
the blockage in the top's database left the old shapes in place and showed
nothing.

Not run: detailed routing, GDS and every sign-off check after placement. The
top's crossings check passes on the netlist after its clock tree (run with
``--only crossings``), and its early sign-off passes on the placed database.


Third attempt: lane abstract blocking the core only
---------------------------------------------------

To test the abstract as the cause, a scratch run wrote the lane's LEF with
the blockage over the core only and the shapes between core and die edge
bloated by one spacing (``write_abstract_lef -bloat_factor 1``), and took the
top again from its floorplan (same RTL, 80 um strip). Placement, the clock
tree and hold repair came out as before (clk_core +1.3, clk_div2 +25.2,
clk_div4 +9.1 ps after the tree, hold +11.0 ps at FF), and global routing
stopped the same way::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (478, 137) usage=65445 limit=3300

So the blockage over the pins was not the cause, and the abstract change was
not kept. The stop is again 2 um under lane 2's south edge. That edge carries
642 of the lane's pins at a pitch of 0.144 um (four to each gcell column):
224 ``grad_data``, 128 ``tap_data``, 72 ``npca_data``, 64 ``mtx_data``, 48
each of ``smp_data`` and ``cap_smp_data``, 32 ``cap_sym_data`` and the
rest. A usage of 65,445 on one edge is close to the 16-bit limit, which
points at the router's count wrapping below zero rather than at real demand
there. Open questions for the next run: route the top's nets to one lane
alone to find the nets that drive the count, give the south pins a wider
pitch on two layers, and check the gcell size against the pin pitch.


The trunk rule
--------------

In a scratch global route of the same database with the clock trunks' rule
taken off (48 nets), the router passed the stage where every earlier run had
stopped and went on into its overflow iterations. Each earlier stop lay on
the path of a rule-bearing net: the branch from a pair buffer to the lane
buffers, which runs on M6 two um under a lane's south pins. The top's rule
had double width as well as double spacing, and the kit forbids even
multiples of the minimum width on M5 and M6. The top now uses the lane's
rule, double spacing at the minimum width.

A run of the flow with the new rule (clock tree, hold repair and global
route on the database of the third attempt) also passed that stage. Both
routes were still in their overflow iterations at the end of this session,
at about one a minute, so the top's congestion over the lanes is not settled
and no figures of theirs are recorded.


Fourth attempt: channels cleared, tap snapshot SRAM at the west end
--------------------------------------------------------------------

A short global route (three overflow iterations, trunk rule off) of the third
attempt's database gave the congestion map that the earlier stops had hidden::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              893167        409554           45.85%             3 /  0 / 12287
    M4             1314421        545357           41.49%             4 /  1 / 8813
    M6              936957        380627           40.62%             5 /  0 / 3902
    Total          6831996       2020626           29.58%            14 /  8 / 25389

Usage was under a third, so the overflow was local, and it had two causes.

- 7,561 of the horizontal overflow lay over the lanes, on edges of no
  capacity. It came from about 100 nets whose cells stood in the lane
  channels, the west margin or the north margin at the same height, such as a
  repair buffer in the channel west of lane 1 driving one in the channel east
  of it (``place14769`` at 107.7, 126.9 um to ``place14770`` at 210.3,
  126.6 um). Global placement and repair had put 314 logic cells and 201
  repair buffers in the channels, where the top has only M7 above the
  neighbouring lanes.
- 3,953 lay in the column of the tap snapshot SRAM (x 221 to 254 um). The
  SRAM blocks M1 to M4 over 47 of the strip's 80 um, so the busiest crossing
  of the strip (about 2,100 nets span x = 220 um) had only M6 over more than
  half its height.

Fixes (commit 1df5137): the channels lose their rows and get a hard blockage
up to the north core edge; the north margin is blocked during global
placement, so that it takes only the symbol port buffers; and the tap
snapshot SRAM stands at the west end, mirrored so that its pins face east,
where about 500 nets cross the strip. The hub cells may now move a few sites
in legalization, since at the new hub one overlapped a tap cell (DPL-0033 in
the first try).

Global route of the new placement, before the clock tree (20 overflow
iterations, ``-allow_congestion`` so that the figures are printed)::

    Total          6837737       2104818           30.78%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1384954 um

A second placement with the target density raised from 0.28 to 0.40 routed
without overflow as well, with 18% less wire (1,137,700 um), but its setup
after placement was worse (clk_core −124.6 ps, clk_div2 −87.0 ps, against
−100.6 and −46.2 ps), so the flow keeps the lower density.

.. list-table:: Top timing on the new floorplan, ps
   :header-rows: 1

   * - stage
     - clk_core
     - clk_div2
     - clk_div4
     - hold at FF
   * - placement
     - −100.6
     - −46.2
     - +141.8
     - not run
   * - clock tree and setup repair, SS
     - +6.2
     - +16.4
     - +94.2
     - not run
   * - hold repair, FF alone
     -
     -
     -
     - +12.4

Placement's worst paths run from the ring node's core-side address registers
to the register read data and the tap snapshot read data, across the strip.
Setup repair after the tree closed them. The balance left each clock within
12 ps of the lanes' latency::

    cts: clk_core gap 127.0 ps before, 3.2 ps after 5 balance buffers
    cts: clk_div2 gap 140.2 ps before, 11.5 ps after 5 balance buffers
    cts: clk_div4 gap 100.5 ps before, -2.6 ps after 4 balance buffers
    cts: clk_ring gap 63.2 ps before, 1.5 ps after 2 balance buffers

The lane views used here come from the lane database that was signed off;
its floorplan script has since gained only the planned-area property.

The first detailed route of this database stopped at pin access::

    [ERROR DRT-0073] No access point for u_lane_0/cap_sym_data[17] (aeq_lane).

The build folder had kept the lane abstract of the third attempt's scratch
run (its shapes bloated by one spacing between core and die edge), since the
abstract's signature had been renewed by hand when the lane was taken over
from the signed-off build. A harness with the lane alone and seven of its
south pins wired to ports showed the cause: with that abstract
``cap_sym_data[17]``, ``cap_sym_data[18]`` and ``grad_data[0]`` have no access
point, and with the flow's abstract (``flow/lane/abstract.tcl``, a blockage
over the whole outline on M1 to M6) all seven route with no DRC marker.

A detailed route of the same global route with the lane master's blockage
made the full outline passed pin access but reached 114,217 violations at
60% of its first pass (22 GB). The scratch abstract blocked only the lanes'
cores, so global routing had used the band of 1.08 um inside each lane's
edge, which the real abstract blocks. That run was stopped, and the route
stage was run again from the hold-repaired database with the full-outline
blockage added to the lane master.

With the full-outline blockage, global routing ended after its 50 overflow
iterations with 135 units of overflow, 133 of them on M6 in ten gcells beside
the pin edges of the capture SRAM at x = 426 um and the matrix snapshot SRAM
at x = 184 um, and the stage stopped::

    M6              910013        329290           36.19%             2 /  0 / 133
    Total          6644616       2260653           34.02%             4 /  0 / 135
    [ERROR GRT-0116] Global routing finished with congestion.

Each iteration took about a minute. The route stage now takes
``ROUTE_OVERFLOW_ITERATIONS`` for the top: 30 iterations, and the overflow
that is left goes to the detailed router.

Global routing with 30 iterations, then repair on global-route parasitics and
detailed routing (14 threads)::

    Total          6644616       2259761           34.01%             3 /  0 / 55
    timing: global route, setup at SS WNS -1214.6 ps, TNS -158569.8 ps, 495 failing endpoints
    timing: global route, repaired, setup at SS WNS -157.9 ps, TNS -1359.3 ps, 29 failing endpoints
    route: global route and repair 1453 s
    route: detailed route 2521 s, 0 DRC markers
    route: 0 nets over the antenna rules

Detailed routing went from 21,871 violations after its first pass to 2,755
after the second and none at the end. The final stage (fill, checks,
extraction) ran on this route directly, before any ECO::

    final: 939784 filler cells, 0 antenna nets, 0 signal nets without wires
    timing: final, setup at SS WNS -182.4 ps, TNS -5676.8 ps, 118 failing endpoints
    clock: final, clk_div2 mean -21.1 ps from clk_core
    clock: final, clk_div4 mean +13.5 ps from clk_core

So the top is routed, with setup 182 ps short at SS on extracted parasitics.
Hold at FF on this database was not reported by the flow. The ECO stage
(``flow/eco.tcl``) was started on it for setup at SS.

The ECO stage stopped at its first setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_100851_/Y' and net '_031461_' at grid (303525, 73245): found route to 2 pins, expected 16

In a fresh session on the routed database, ``global_route -start_incremental``
leaves the resizer without global routes to estimate changed nets from. The
worst endpoint at that point was ``u_rls.numerator[1][9]`` (clk_div4), and
the final stage now takes the route directly until the ECO is mended.


ECO stage
---------

The repair in ``flow/eco.tcl`` now keeps the extracted parasitics for every
net it leaves alone and estimates the nets it changes from placement.
``repair_timing`` takes a routed database's changed nets from global routes
that a fresh session rebuilds from the guides, and those stop short of some
pins on the top (the RSZ-0074 above). The stage therefore loads placement
estimates, overwrites them with the extraction and hides the routed state
from ``repair_timing`` for the repair. Unchanged cells are locked while the
new and resized ones are legalized. A net counts as changed when a cell on it
is new, resized or moved, or when its pins differ, which also catches nets
merged by buffer removal and pin swaps. Their wires are destroyed and
``global_route -end_incremental`` routes them with ``-allow_congestion``, as
the route stage does.

The setup round at SS on the routed database, at 4 threads::

    timing: eco ss, before, setup at SS WNS -182.4 ps, TNS -5676.8 ps, 118 failing endpoints
    timing: eco ss, repaired on estimates, setup at SS WNS 5.2 ps, TNS 0.0 ps, 0 failing endpoints
    eco: 152 nets routed again, repair and global route 35 s

The repair removed 2 buffers, inserted 6, resized 52 cells (42 of them to a
faster Vt) and swapped pins on 12. The session up to this point took 2.3
minutes and 3 GB.

Detailed routing of those 152 nets was tried three ways, all at 4 threads.

.. list-table:: Detailed routing after the setup repair
   :header-rows: 1

   * - trial
     - progress
     - peak memory
     - outcome
   * - ``detailed_route`` on the repaired database
     - 10% of the first pass in 4 min 21 s
     - 32.5 GB after 15 min
     - stopped, memory still rising
   * - guides of the unchanged nets removed
     - 10% of the first pass in 3 min 49 s
     - 27.8 GB after 11.5 min
     - stopped, memory still rising
   * - unchanged nets held as special nets
     - finished in 44 min, 2 markers
     - 21.8 GB
     - crashed before writing the database

A routed database is routed again as a whole, since the router's first pass
works through every net of the die. Removing the guides of the unchanged nets
took them out of track assignment but not out of the first pass. In the third
trial the 79,307 unchanged nets had their wires copied into special wires and
were marked special for the run (23 s), so the router saw only 161 regular
nets. Each full pass still took about 12 minutes. The passes went from 514
violations to 41, 24 and then 2 M2 shorts, each between a rerouted net and a
held one (``net19461`` against ``_031717_``, ``net19466`` against
``_045497_``). Held wires cannot move, so those two stayed to the last
iteration. The router then stopped with a segmentation fault in
``drt::io::Writer::updateDbAccessPoints`` while writing access points back to
the database, and nothing was saved. The stage keeps the plain
``detailed_route``, which on the top needs at least the time and memory of
the route stage's own detailed route.

The hold round at FF was run up to its incremental global route on the
setup-repaired database before detailed routing (the 152 changed nets
without wires, so estimated from placement)::

    timing: eco ff, before, hold at FF WNS -410.0 ps, TNS -8492.9 ps, 176 failing endpoints
    timing: eco ff, repaired on estimates, hold at FF WNS 10.0 ps, TNS 0.0 ps, 0 failing endpoints
    eco: 1913 nets routed again, repair and global route 31 s

It inserted 885 hold buffers, legalized with up to 21.4 um of displacement.

Not run: detailed routing to the end of either round, and with it the
extraction and slack after each round, the antenna check and the DRC count of
a completed ECO. Setup at SS after the hold buffers was not checked, since
the hold round loads FF alone. DRT-1231 did not occur. The final stage still
takes the route. Two ways on remain. One is the plain route with the route
stage's threads and memory. The other is the held-net route, with the nets
near changed cells released as well and the crash at write-back avoided.


Fifth attempt: clean rebuild with the tie, scan_en and clock-leaf fixes
-----------------------------------------------------------------------

The lane and the top were built again by ``make`` in an empty build folder
(lane at 10 threads, top to its hold stage at 10, route at 12), with the tie
cells and the scan_en tree of commit 215db54 and the clock-leaf step of commit
27af37d. The lane came out as before (setup +2.9 ps at SS, hold +10.8 ps at
FF, 0 DRC markers) and its sign-off run passes (``runs/signoff.csv``). The
top's placement matched a 4-thread build of the same commit to the
picosecond, but it is slower than the fourth attempt's::

    timing: clk_core WNS -19.1 ps, TNS -31.8 ps, 3 failing endpoints
    timing: clk_div2 WNS -224.1 ps, TNS -1499.8 ps, 24 failing endpoints
    timing: clk_div4 WNS -238.8 ps, TNS -5794.6 ps, 63 failing endpoints

After the tree and hold repair, setup was +7.8 / +1.1 / +0.8 ps and hold
+8.6 ps at FF on placement parasitics. The clock-leaf step split two leaves,
gave three registers hung on upper tree levels a leaf of their own, moved six
leaf buffers to their registers and added 20 repeaters. On flat timing with
placement parasitics (``scripts/flat_timing.sh clocks`` on the tree database
and the lane's final database), clk_ring skew went from 257.7 to 212.5 ps and
the clk_ring port registers' leaf no longer runs 400 um at a clock slew of
760 ps. clk_div2 skew rose from 103.1 to 140.3 ps, from two tap-update
registers that now sit behind repeaters.

Global routing first stalled. After its 30 overflow iterations the router
took the non-default rule off ``div4_clock`` and ran 30 more, then did the
same for ``clk_ring`` (``GRT-0273``), at about a minute an iteration. The run
was stopped, and the route stage now takes the rules off all 46 clock nets
first (``flow/top/route_rules.tcl``). Global routing then finished in
26 minutes, but far worse than in the fourth attempt:

.. list-table:: Global route, fourth and fifth attempts
   :header-rows: 1

   * - figure
     - fourth
     - fifth
   * - overflow after 30 iterations
     - 55 (M6 53)
     - 386 (M6 242, M5 64, M3 35, M7 29)
   * - wire length
     - 1,484,077 um
     - 1,728,042 um
   * - setup at SS before repair
     - −1,214.6 ps
     - −2,702.5 ps, 795 endpoints

Every overflow box lies in the east bay (x 400 to 440 um, y 20 to 80 um).
Against the fourth attempt's database after hold repair, the bay holds 900
more logic cells, 224 long-wire buffers (6 before), 55 slew buffers (1
before) and 1,890 um² of cells instead of 1,700. The top now has 139 tie cells
where it had 2. Which change moved the logic into the bay was not found. The
cause is the lane's timing view. The same placement stage on the same
netlist, with only the lane's Liberty taken from the signed-off lane build,
placed with 962,547 um of wire and setup of −46.5 / −9.9 / +213.2 ps, close
to the fourth attempt. The two views differ by little: the lane's clock
tree latencies agree within 1 ps and the largest change in a data arc is
75 ps on ``cap_smp_data[30]``. The global placements are identical up to the
first timing-driven iteration and part there, since the resizer changes that
the timing-driven placement keeps depend on the view. The top's placement is
therefore unstable: a small change in the lane's view moved its wire by 20%
and its placed setup by 200 ps. The fourth attempt's placement was one such
draw. The tie cells are not the cause, since the trial above has them.

That trial was taken on through the tree, hold repair and global routing in
a scratch folder, with the same flow as the fifth attempt. Its tree stage
gave setup of 0.0 / +3.6 / +176.7 ps and hold of +11.9 ps at FF, and global
routing finished in 17 minutes with no overflow and 1,401,773 um of wire
(setup −1,271.0 ps at SS before repair). Its timing repair on the global
routes then stopped with ``GRT-0228`` (horizontal edge usage 65,534 against
a limit of 3,300 at grid (103, 25)), the error that double-width trunks had
caused before. It mixes the two lane builds' views, so it is a diagnosis
only and no layout of it was kept.

A second trial, on this build's own lane views, kept none of the resizer's
changes during timing-driven placement (``-keep_resize_below_overflow 0``).
It placed far worse: 1,547,458 um of wire, setup −361.6 / −569.5 /
−1,682.2 ps and 82,462 instances. Keeping the changes is therefore not the
fault in itself, and it was not taken into the flow. A placement that
stays near the fourth attempt's for small changes of the lane's view is
still to be found. The resizer's repair_design on these global routes did
not finish its first pass in 35 minutes, so the run was stopped there. This
attempt has no detailed route, and the routed database of the fourth attempt
stays the top's latest layout.


Sixth attempt: target density of the top's placement
----------------------------------------------------

The fifth attempt's placement logs show where the two lane builds part. Both
runs kept nearly the same resizer changes at the first timing reweight
(72.9 um² of repair each) and reached the second reweight at about the same
wire (965,984 and 967,460 um at overflow 0.28). They part in the last spreading
phase: the fifth attempt spread from overflow 0.28 to 0.10 and its wire grew
from 966,000 to 1,132,000 um, while the trial with the other lane build
diverged (``GPL-0324``) and reverted to a snapshot at overflow 0.216 with
950,000 um. Both runs also ended their routability phase with
"could not reach target" (``GPL-0089``). The top's own logic fills 20.3% of
the free area, and the target density was 8 points over that share (0.28),
so the placer had to spread the logic evenly over the whole strip and bay,
and where it stopped was a matter of chance.

Placement trials from the fifth attempt's scan database, each with the lane
views of this build (b7) and of the signed-off lane build of the fourth
attempt (b5). Placement is the flow's stage with only the density or the
timing option changed (scratch scripts, 2 threads; placement was seen to be
the same at 4 and 10 threads). Wire is the global placement's HPWL, timing
is setup at SS after the stage's repair_design on placement parasitics:

.. list-table:: Top placement trials
   :header-rows: 1

   * - trial
     - lane views
     - wire (um)
     - clk_core / clk_div2 / clk_div4 (ps)
     - instances
     - reverted on divergence
   * - density 0.28, timing-driven (flow until now)
     - b7 / b5
     - 1,158,569 / 962,547
     - −19.1 / −224.1 / −238.8 and −46.5 / −9.9 / +213.2
     - 79,089 / 78,450
     - no / yes
   * - density 0.28, not timing-driven
     - b7 / b5
     - 1,004,891 / 1,004,890
     - −285.6 / −98.6 / −220.2 (both)
     - 79,670 / 79,668
     - yes / yes
   * - density 0.45, not timing-driven
     - b7
     - 785,483
     - −349.8 / −121.5 / −215.0
     - 78,501
     - no
   * - density 0.45, timing-driven
     - b7 / b5
     - 758,103 / 759,395
     - −153.1 / −48.0 / +275.7 and −91.0 / +13.7 / +198.0
     - 76,812 / 76,866
     - no / no
   * - density 0.60, timing-driven
     - b7 / b5
     - 695,193 / 694,483
     - −121.8 / −52.8 / +179.4 and −136.1 / −30.4 / +209.5
     - 76,310 / 76,342
     - no / no

Without timing-driven placement the result does not depend on the lane's view
at all, but the wire is longer and setup worse. With a target density of 0.45
or 0.60 the timing-driven placement converges to overflow 0.10 without a
revert, and the two lane builds give the same wire within 0.2%. A global
route of each b7 placement, with the route stage's layers and adjustments
and no clock tree (scratch, 3 threads), took 3.5 minutes with no overflow::

    density 0.45: 1,089,867 um of global routes, 24.65% of the capacity, 0 overflow
    density 0.60: 1,027,242 um of global routes, 22.92% of the capacity, 0 overflow

The placement stage now takes a target density of 0.60, near the lane's own
utilization (58%).

The lane and the top up to the hold stage were taken from the fifth
attempt's build, and ``make`` rebuilt the top from placement onward at
14 threads. Its placement equals the 2-thread trial at 0.60 to the
picosecond::

    place: 76310 instances, 20.6% of the free area, SLVT 17.2% of cells
    timing: clk_core WNS -121.8 ps, clk_div2 WNS -52.8 ps, clk_div4 WNS 179.4 ps (placement parasitics)
    tree and repair: clk_core +2.0 ps, clk_div2 +7.1 ps, clk_div4 +134.4 ps; hold at FF +9.6 ps
    cts: 3 leaves over 100.0 um split, 8 sibling leaves added
    cts: 1 leaf drivers moved to their registers, 10 repeaters on long tree branches

Global routing finished without overflow in its first pass, and detailed
routing converged from 22,887 violations through 3,984 and 3,114 to none::

    Total          6642800       1547706           23.30%             0 /  0 /  0
    timing: global route, setup at SS WNS -73.8 ps, TNS -2156.6 ps, 63 failing endpoints
    timing: global route, repaired, setup at SS WNS 0.5 ps, TNS 0.0 ps, 0 failing endpoints
    route: global route and repair 361 s
    route: detailed route 2318 s, 0 DRC markers
    route: 0 nets over the antenna rules
    route: 79254 instances, 9079 um2 of cells, 11.0% of the core

The global routes total 1,045,889 um (1,728,042 in the fifth attempt,
1,484,077 in the fourth) and the detailed routes 893,980 um. Peak memory of
the detailed route was 31.4 GB.

ECO on the sixth attempt's route (``make top-final``, 14 threads). The setup
round at SS repaired on extracted parasitics and left its 28 nets to the
hold round, which found them without wires and routed them with its own::

    timing: eco ss, before, setup at SS WNS -24.8 ps, TNS -133.5 ps, 12 failing endpoints
    timing: eco ss, repaired on estimates, setup at SS WNS 5.6 ps, TNS 0.0 ps, 0 failing endpoints
    eco: 28 nets routed again, repair and global route 18 s
    timing: eco ff, before, hold at FF WNS -62.7 ps, TNS -6652.8 ps, 263 failing endpoints
    timing: eco ff, repaired on estimates, hold at FF WNS 10.1 ps, TNS 0.0 ps, 0 failing endpoints
    eco: 28 nets without wires from an earlier round
    eco: 1511 nets routed again, repair and global route 23 s

The first hold round's detailed route ran on the database with its wires in
place. Its track assignment took every net's guide (361,504 vertical and
252,405 horizontal wires), the first pass reached 3,700,264 violations, and
the router then stopped with a segmentation fault. The old wires and the
new routes of the same nets overlapped. The stage now destroys every signal
wire before the detailed route and keeps the guides, so the router routes
the whole die once from them, as in the route stage.

With the wires destroyed, the hold round's detailed route went from 23,447
violations through 4,093 and 3,221 to none in 36 minutes (peak 32.4 GB),
and the final stage ran on its database::

    eco: detailed route 2149 s, 0 DRC markers
    eco: 0 nets over the antenna rules
    timing: eco ff, after, hold at FF WNS -3.0 ps, TNS -8.4 ps, 5 failing endpoints
    final: 80144 cells, 49234 um2, 59.6% of the core, SLVT 16.5% of cells
    final: 946969 filler cells, 0 antenna nets, 0 signal nets without wires
    timing: final, setup at SS WNS -2.8 ps, TNS -5.9 ps, 3 failing endpoints
    clock: final, clk_div2 mean -9.8 ps from clk_core
    clock: final, clk_div4 mean -9.4 ps from clk_core

The cells line counts the four lanes' area with the top's own cells. So the
sixth attempt is routed with 3 ps of setup and hold left at SS and FF, against
182 and 406 ps in the fourth. A second ECO round was not run: it would cost
another whole-die detailed route of about 36 minutes.

ECO with electrical repair (trial on the sixth attempt's route)
---------------------------------------------------------------

The sixth attempt's ECO repaired timing only, and its sign-off run kept 498
slew and 2 capacitance misses. A copy of its build was taken through an ECO
stage that runs repair_design on the extraction before the setup repair, with
test_mode's case analysis lifted for that repair, and with margins of 20 ps
for setup and 25 ps for hold (commit f6c6436 without its clock-net block,
which was added while the run went on). Eight threads::

    timing: eco ss, before, setup at SS WNS -24.8 ps, TNS -133.5 ps, 12 failing endpoints
    electrical: eco ss, before, 508 slew, 2 capacitance, 0 fanout violations
    electrical: eco ss, repaired on estimates, 44 slew, 0 capacitance, 0 fanout violations
    timing: eco ss, repaired on estimates, setup at SS WNS 20.1 ps, TNS 0.0 ps, 0 failing endpoints
    timing: eco ff, before, hold at FF WNS -60.0 ps, TNS -7131.7 ps, 341 failing endpoints
    [INFO RSZ-0032] Inserted 1261 hold buffers.
    timing: eco ff, repaired on estimates, hold at FF WNS 25.0 ps, TNS 0.0 ps, 0 failing endpoints
    eco: detailed route 3194 s, 0 DRC markers
    timing: eco ff, after, hold at FF WNS -1.6 ps, TNS -5.4 ps, 4 failing endpoints

The second round's setup step read the result on its own extraction::

    timing: eco ss, before, setup at SS WNS -102.5 ps, TNS -3518.0 ps, 88 failing endpoints
    electrical: eco ss, before, 155 slew, 0 capacitance, 0 fanout violations
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Three things went wrong. The hold step runs at FF alone and cannot see setup
at SS, so 1,261 hold buffers at a margin of 25 ps took setup from +20.1 to
−102.5 ps. The whole-die route moved hold by 26.6 ps from the estimates.
And 155 slew misses (up to 548 ps) were back after the route, on nets that
repair_design had judged on placement estimates. The second round's
repeaters on routed clock nets then stopped the incremental global route
(GRT-0703). The trial's database is not taken. The sixth attempt's database
and its sign-off run stay the top's result.

The ECO stage of commit f6c6436 (electrical repair, clock repeaters, margins
of 20 and 25 ps, a second round) was taken back to the sixth attempt's
stage, which repairs timing only in one round, since that stage's result
(setup −2.8 ps, hold −3.0 ps in the flow) is the best measured.

ECO rework: where the drift came from, and a round that keeps every wire
-------------------------------------------------------------------------

The electrical-repair trial above lost 122 ps of setup between its estimates
and its extraction. Before changing the stage we measured where that came
from, on the trial's database read at SS with its own extraction and on the
sixth attempt's route read the same way.

* Of the trial's 88 failing endpoints, 87 have a long-wire buffer from
  repair_design (``wire*``) on their worst path, and none has a hold buffer.
  The hold step at FF did not cost the setup.
* The worst path (``u_lane_3/grad_data[210]`` to
  ``u_tap_update.g_component[15].step[8]``) had +3.2 ps on the route. Its
  arrival grew from 2,373.7 to 2,488.2 ps at two such buffers. The net from
  ``wire13696`` to ``_070961_/A`` (70 um) was estimated at 12.2 fF of wire and
  extracted at 38.0 fF, and the slew at ``_070961_/A`` went from 50 to 332 ps.
  The next one (``net13531``) went from 12.1 to 36.0 fF.
* The trial's database reads −52.3 ps and 2 slew misses with every net on
  placement estimates, and −102.5 ps and 163 misses with its extraction.
* Over a sample of the route's nets, the extraction holds 1.31 times the
  estimated wire capacitance and 1.42 times the estimated wire delay. The
  platform's wire RC comes from other designs.
* Between the route and the trial, the clock arrivals at the 2,440 clock pins
  moved by −15.1 to +21.6 ps (the lanes' clock pins 16.5 to 21.6 ps later),
  although the trial changed no clock net. The whole-die route moves every
  clock wire, and hold moves with it.

Two ways to keep wires through the ECO's detailed route were tried at 8
threads and dropped. With only the changed nets' guides kept, the first pass
stood at 1,191,529 violations a third of the way through (34.5 GB) and was
stopped. With the 371 unchanged clock nets' wires held and their guides
removed, the first pass ended at 62,712 violations (27,373 with nothing held),
and the router stopped with DRT-0206 on eight held clock nets that it had left
open. No database was written.

Changes to ``flow/eco.tcl`` and the ECO part of ``flow/flow.mk``:

* Each session scales the platform's signal and clock wire RC to its own
  extraction before any repair: capacitance by the ratio of the sums over a
  sample of routed nets, resistance by that of the wire delay.
* Round 1 repairs hold at FF first, without routing. The SS session then adds
  the clock port buffer and the trunk repeaters before
  ``global_route -start_incremental``, with those nets' wires destroyed
  first, runs repair_design at 20% slew and capacitance margins, repairs setup
  at 20 ps without buffer removal, and routes the whole die.
* Round 2 changes only Vt flavors. The L, R and SL layouts of a cell differ
  only in their implant layers, so no wire moves and the first round's
  extraction stays exact. The sessions read ``eco_after.spef`` instead of
  extracting, since extraction drops the router's patches from the wires
  (140,265 patch rectangles on the sixth attempt) and these sessions write
  their database. At SS, ``repair_timing -sequence vt_swap`` repairs setup and
  each cell's worst setup slack is written out. At FF, cells on paths short of
  the hold margin, flip-flops included, move to a slower flavor while that
  slack allows, each swap charged at twice its gain at FF.
* A last session extracts the final wires again and reports hold at FF. The
  final stage takes the last round's database (``ECO_LAST``, ``eco2`` by
  default).

Round 1 on the sixth attempt's route (FF session at 4 threads, SS session
at 8). The repair on estimates went as planned, and GRT-0703 did not occur::

    eco: signal wire RC from 7612 nets, capacitance x1.33, resistance x1.10
    eco: clock wire RC from 375 nets, capacitance x1.41, resistance x0.76
    timing: eco ff, before, hold at FF WNS -62.7 ps, TNS -6654.5 ps, 263 failing endpoints
    [INFO RSZ-0032] Inserted 515 hold buffers.
    timing: eco ff, repaired on estimates, hold at FF WNS 20.0 ps, TNS 0.0 ps, 0 failing endpoints
    timing: eco ss, before, setup at SS WNS -21.7 ps, TNS -98.3 ps, 8 failing endpoints
    eco: 5 clock nets, 9 repeaters
    electrical: eco ss, before, 487 slew, 2 capacitance, 0 fanout violations
    electrical: eco ss, repaired on estimates, 1 slew, 0 capacitance, 0 fanout violations
    timing: eco ss, repaired on estimates, setup at SS WNS 21.1 ps, TNS 0.0 ps, 0 failing endpoints
    eco: 5021 nets routed again, repair and global route 266 s

The whole-die route then took 5,554 s on a loaded machine and left no
marker, but the result is unusable::

    Total wire length = 1022583 um.
    eco: detailed route 5554 s, 0 DRC markers
    timing: eco ss, after, setup at SS WNS -1506.9 ps, TNS -236374.9 ps, 462 failing endpoints
    electrical: eco ss, after, 341 slew, 16 capacitance, 0 fanout violations

The detailed routes total 1,022,583 um, against 922,501 in the trial and
893,980 in the sixth attempt, and the extracted capacitance 196.4 pF against
173.4. The worst slews (up to 3.28 ns) are at the inputs of repair_design's
long-wire buffers (``wire15900/A``). The new nets' global routes cross the
die: ``net15890`` joins two buffers 71 um apart on one row (y = 77 um), and its
254 guides span x = 107 to 314 um and y = 20 to 170 um. The other worst new
nets (``net15403``, ``net15448``, ``net15741``, 0.1 to 0.2 pF each) look the
same. On the routed database, 333 nets have guides reaching more than 60 um
beyond their pins' bounding box, against 16 in the trial, while the FF
session's global route of its 3,013 nets had none. The SS session's
incremental global route (``-allow_congestion``) thus detoured the changed
nets, and nothing checked their guides before the detailed route. Why it did
so here and not in the trial was not found in the time left. Hold at FF after this route was not measured, and the
database is not taken.

Round 2 was run on the sixth attempt's ECO database instead, whose wires
stay, first from copies of the script, then by ``make top-final`` at 8
threads (route and first round marked up to date by ``make -o``). The second
run wrote both databases byte for byte as the first, so its final stage and
GDS (``make top-final`` at 4 threads) stand::

    timing: eco ss, before, setup at SS WNS -2.8 ps, TNS -5.9 ps, 3 failing endpoints
    [INFO RSZ-0051] Resized 65 instances: 0 up, 0 up match, 0 down, 65 VT
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    timing: eco ss, after, setup at SS WNS 20.1 ps, TNS 0.0 ps, 0 failing endpoints
    electrical: eco ss, after, 497 slew, 2 capacitance, 0 fanout violations
    timing: eco ff, before, hold at FF WNS -3.0 ps, TNS -8.4 ps, 5 failing endpoints
    eco: 1095 cells swapped to a slower flavor for hold
    timing: eco ff, after, hold at FF WNS 0.5 ps, TNS 0.0 ps, 0 failing endpoints
    timing: eco ff, check, hold at FF WNS 0.5 ps, TNS 0.0 ps, 0 failing endpoints
    final: 80144 cells, 49234 um2, 59.6% of the core, SLVT 16.6% of cells
    final: 946969 filler cells, 0 antenna nets, 0 signal nets without wires
    timing: final, setup at SS WNS 20.1 ps, TNS 0.0 ps, 0 failing endpoints

A sign-off run of the slack check alone on this final database read setup
+20.1 ps and hold −4.6 ps at FF in the functional mode (20 endpoints, −26.3 ps
in all, ``smp_data[63]`` to ``u_lane_1/smp_data[15]``). Shift-mode hold at FF
passed. The worst hold paths run from an ``smp_data`` port through a hold
buffer and an input buffer, both already in the slowest flavor, into a lane,
so a swap cannot lend them more.

.. list-table:: Top ECO results, ps
   :header-rows: 1

   * - run
     - setup at SS (flow)
     - hold at FF (flow)
     - hold at FF (sign-off)
     - slew / capacitance misses at SS
   * - sixth attempt, one round
     - −2.8
     - −3.0
     - −7.9
     - 498 / 2 (sign-off)
   * - electrical-repair trial
     - −102.5
     - −1.6
     - not run
     - 155 / 0 (flow)
   * - round 1 of this stage
     - −1,506.9
     - not measured
     - not run
     - 341 / 16 (flow)
   * - sixth attempt with round 2
     - +20.1
     - +0.5
     - −4.6
     - 497 / 2 (flow)

The sixth attempt with round 2 is the best database so far, and it has not
converged. Setup now has 20 ps, but hold at sign-off misses by 4.6 ps, and
the 497 slew and 2 capacitance misses of the sixth attempt remain, since
round 2 moves no wire. The full sign-off run, the clock slew check and the
DRC and LVS decks were not run on it. Its wires are those of the sixth
attempt, which passed DRC and LVS, but the implants of the swapped cells (68
at SS, 1,095 at FF) were not checked by a deck. Closing hold with margin and
the electrical misses needs a first round that routes well. Its changed nets'
guides should be measured against their pins' bounding boxes at global route,
and the round stopped there when they detour, before another whole-die
detailed route.

The stage in the flow stays the sixth attempt's. The reworked stage's first
round failed after its route, and its second round, which keeps every wire,
did not close hold at sign-off. What carries to the next build: scale the
wire RC to the extraction before any repair, check the changed nets' guides
against their pins before a detailed route, and use Vt swaps, which move no
wire, for the last picoseconds.
