Bekasi-AEQ integration notes
============================

``aeq_top`` is a hard block of 488.448 x 170.688 um in ASAP7 that equalizes
four T/2 symbol paths of the receiver, one in each of its four ``aeq_lane``
partitions. It takes its samples on the south edge and drives its symbols on
the north edge, both on clk_core at 1.0625 GHz, and is controlled over a ring
on clk_ring at 100 MHz from the west edge. It routes on M1 to M7 and offers
its supplies as M7 straps.

The figures below come from the sixth attempt's build: the top built by
``make`` at commit 5a8dcec, its full sign-off run at commit eeba526, the
lane's sign-off run at commit 5a8dcec, and our own checks on those runs
(``make clock-report``, ``make flat-timing``, ``make scan-shift``). Pin and
strap positions were read from the top's final database and the lane's LEF
of that build. Clock arrivals at the lanes' pins come from a timing session
of ours on the same final database with its own extraction and the
functional constraints. Its mean clk_core arrival (599.7 ps at SS) equals
the sign-off run's to 0.1 ps. The block is not signed off (section "Open
items"), and every figure that rests on an SRAM is an estimate (section
"SRAM views").

Placement in the receiver
-------------------------

The receiver's 32 polyphase symbol paths run on eight blocks behind the fixed
dispersion compensator, one path to a lane. Every lane must receive one
time-contiguous T/2 path (interface note, section "Sample and symbol
formats"), and a path that is moved to another lane restarts with a
transient of two symbols.

- Each block stands R0 with its south edge toward the compensator and its
  north edge toward the demapper. The eight blocks therefore form one row,
  3,907.6 um long without gaps.
- Lane k takes ``smp_data`` bits 48k+47..48k from pins directly under it and
  drives ``sym_data`` bits 32k+31..32k from pins directly over it, so the
  chip's sample and symbol wires meet the block edges running straight north
  and south.
- The ring, reset, test and scan pins are on the west edge, and clk_core
  enters at the southwest corner. The chip must reach them from the west, so
  in a row the gap between two blocks carries the west pins of the eastern
  one.
- The blocks exchange no data. The ring's node field addresses only the
  five nodes of one block (0 to 4), and a request to a missing node comes
  back unchanged, so the eight blocks cannot share one ring. Each block
  needs its own ring port at the host, or the host selects one block's ring
  at a time.
- Only R0 has been built and checked. MY would keep every cell and SRAM
  upright and put the west pins on the east edge, but no run has tried it.

Outline and pins
----------------

.. list-table:: Outline (top's final database, sixth attempt)
   :header-rows: 1

   * - item
     - value
   * - outline
     - 488.448 x 170.688 um (83,372 um²), origin at the southwest corner
   * - rows
     - core 0.54 um inside the outline on every side
   * - layers
     - signals M1 to M7 (10,680 um of M7 signal wire), supply pins on M7, nothing on M8 and M9
   * - lanes
     - four ``aeq_lane`` of 97.956 x 86.67 um, R0, origins at x = 6.144, 110.208, 214.272 and 318.336 um, y = 79.872 um
   * - SRAMs
     - three ``fakeram_256x128`` R0 at x = 426.240, 446.784 and 467.520 um, ``fakeram7_128x64`` R0 at x = 184.320 um, ``fakeram7_64x256`` MY at x = 14.016 um, all at y = 0.576 um

Every pin is a rectangle that touches the outline: 0.024 x 0.096 um on M5 on
the south and north edges, 0.096 x 0.024 um on M4 on the west edge. The
positions are pin centres. The east edge has no pins.

.. list-table:: Pins of ``aeq_top`` by edge (top's final database, sixth attempt)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
     - pitch (um)
   * - south
     - M5
     - ``clk_core``
     - x = 7.020
     -
   * - south
     - M5
     - ``smp_data[48k+47:48k]``, lane k = 0 to 3, bit 48k westmost
     - x = 50.316 + 104.064k to 57.084 + 104.064k
     - 0.144
   * - south
     - M5
     - ``smp_valid``
     - x = 211.068
     -
   * - north
     - M5
     - ``sym_data[32k+31:32k]``, lane k = 0 to 3, bit 32k westmost
     - x = 52.044 + 104.064k to 57.996 + 104.064k
     - 0.192
   * - north
     - M5
     - ``sym_valid``
     - x = 211.068
     -
   * - west
     - M4
     - ``scan_in[0]`` to ``scan_in[31]``
     - y = 75.468 + 0.192i
     - 0.192
   * - west
     - M4
     - ``scan_out[0]`` to ``scan_out[31]``
     - y = 81.612 + 0.192i
     - 0.192
   * - west
     - M4
     - ``scan_en``, ``test_mode``, ``rst_core_n``, ``rst_ring_n``, ``clk_ring``
     - y = 87.756, 87.948, 88.140, 88.332, 88.524
     - 0.192
   * - west
     - M4
     - ``ring_in_data[0]`` to ``[15]``, then ``ring_in_valid``
     - y = 88.716 + 0.192i, 91.788
     - 0.192
   * - west
     - M4
     - ``ring_out_data[0]`` to ``[15]``, then ``ring_out_valid``
     - y = 91.980 + 0.192i, 95.052
     - 0.192

The sample pins keep the 0.144 um pitch of the lane pins above them (every
third M5 track), so the chip must bring 48 wires a lane onto M5 at that pitch.

For reference, the lane's own abstract, which is part of the hand-off:

.. list-table:: Pins of ``aeq_lane`` by edge (lane LEF, sixth attempt's build)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
     - pitch (um)
   * - south
     - M5
     - 642: scan, test, ``lane_id``, resets, ``tap_data``, ``mtx_data``, ``npca_*``, the four clocks, ``smp_*``, ``cap_*``, ``grad_data``, in that order from the west
     - x = 2.844 to 95.148
     - 0.144
   * - north
     - M5
     - 33: ``sym_data``, ``sym_valid``
     - x = 45.900 to 52.044
     - 0.192
   * - west
     - M4
     - 17: ``ring_in_data``, ``ring_in_valid``
     - y = 41.820 to 44.892
     - 0.192
   * - east
     - M4
     - 17: ``ring_out_data``, ``ring_out_valid``
     - y = 41.820 to 44.892
     - 0.192
   * - supply
     - M6
     - ``VDD``, ``VSS``: 16 horizontal straps each, 0.288 um wide
     - x = 1.08 to 96.876
     - 5.4

The lane's LEF blocks M1 to M6 over its whole outline and leaves M7 to the
top.

Clocks
------

Our port budgets count from the mean clock arrival at the block's
registers, not from the pin. The top's sign-off run puts the mean clk_core
arrival 599.7 ps after the ``clk_core`` pin at SS. The chip must therefore
bring clk_core to the block's pin that much earlier than to its own
registers on the ``smp_*`` and ``sym_*`` paths. To the chip's tree builder
the pin is a sink with an insertion delay of 599.7 ps at SS, 458.6 ps at TT
and 379.7 ps at FF. clk_ring alike counts from 608.5, 453.8 and 376.1 ps.

.. list-table:: Mean arrival at the registers that the port budgets count from (top's sign-off run, commit eeba526), ps
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - clk_core (functional mode)
     - 599.7
     - 458.6
     - 379.7
   * - clk_core_hub (shift mode, the register tree behind the hub gate)
     - 611.2
     - 467.5
     - 386.8
   * - clk_div2
     - 571.1
     - 438.3
     - 363.7
   * - clk_div4
     - 571.4
     - 430.6
     - 351.0
   * - clk_ring
     - 608.5
     - 453.8
     - 376.1

``clk_core`` drives one LVT BUFx12f at the pin, the first of a trunk of three
buffers over 277 um to the hub at (246.4, 40.2) um. ``clk_ring`` drives a
BUFx12f and a BUFx4. The constraints take a BUFx2_ASAP7_75t_R as the driver
of both pins and a 50% duty cycle. The divided clocks are single clk_core
pulses, so the high time of clk_core is also theirs. The setup uncertainty
of 28.3 ps on clk_core (3% of the period) is all that the block allows for
the jitter of the incoming clock.

The three core clocks leave the hub through matched clock gates and reach
each lane's pins through branches of their own. The lane adds its own tree,
whose timing views (sixth attempt's build) give mean arrivals of 157.4,
149.6, 157.7 and 91.9 ps at SS (clk_core, clk_div2, clk_div4, clk_ring) and
96.9, 90.8, 96.1 and 57.8 ps at FF.

.. list-table:: Late clock arrival after the ``clk_core`` or ``clk_ring`` pin at SS, FF in brackets (our timing session on the sixth attempt's final database), ps
   :header-rows: 1

   * - point
     - clk_core
     - clk_div2
     - clk_div4
     - clk_ring
   * - hub gate input
     - 193.8 (136.2)
     -
     -
     -
   * - hub gate outputs
     - 245.1 (160.7)
     - 249.1 (159.5)
     - 245.2 (159.4)
     -
   * - ``u_lane_0`` pins
     - 506.7 (356.5)
     - 489.3 (333.9)
     - 532.4 (376.2)
     - 592.4 (381.5)
   * - ``u_lane_1`` pins
     - 502.9 (352.8)
     - 477.4 (322.7)
     - 540.9 (383.8)
     - 601.6 (389.6)
   * - ``u_lane_2`` pins
     - 531.1 (378.7)
     - 514.8 (358.8)
     - 485.6 (333.7)
     - 551.0 (344.2)
   * - ``u_lane_3`` pins
     - 537.1 (384.4)
     - 517.6 (361.5)
     - 486.4 (334.5)
     - 550.6 (343.7)
   * - capture SRAM clock pins
     - 744.6 to 756.5 (468.3 to 480.4)
     -
     -
     -
   * - snapshot SRAM clock pins
     -
     - 639.7 (408.9)
     - 632.4 (386.3)
     -

At a lane's pins the divided clocks stand up to 50.7 ps from clk_core
(``u_lane_3``, clk_div4 at SS). The lane's own timing assumes them aligned,
and flat timing through both levels fails for this reason (section "Open
items").

.. list-table:: Insertion over all registers of both levels (``make clock-report`` on the sixth attempt's sign-off runs), ps
   :header-rows: 1

   * - clock
     - registers
     - SS min / mean / max
     - SS skew
     - FF min / mean / max
     - FF skew
     - limit
   * - clk_core
     - 6,846
     - 165.0 / 642.8 / 756.5
     - 531.3
     - 115.6 / 437.7 / 498.2
     - 342.2
     - 595 insertion, 100 skew
   * - clk_div2
     - 2,147
     - 524.5 / 603.7 / 685.6
     - 79.5
     - 334.5 / 397.5 / 465.1
     - 77.4
     - 714, 100
   * - clk_div4
     - 1,486
     - 518.4 / 597.2 / 716.4
     - 116.5
     - 320.2 / 381.6 / 491.0
     - 119.0
     - 714, 100
   * - clk_ring
     - 410
     - 533.7 / 629.9 / 760.8
     - 148.7
     - 328.1 / 397.5 / 478.0
     - 102.7
     - 100 skew

The clk_core minimum belongs to the hub's own registers (divider counter,
clock enable, reset sequencer and synchronizer), which take clk_core from the
pin about 430 ps ahead of the tree at SS. They are what sets the clk_core
skew.

Port budgets
------------

Every timed budget below is an external delay counted from the mean
arrival of its clock at the block's registers (section "Clocks"). An input
must reach the pin no later than the maximum after that edge and change no
earlier than the minimum. For an output, the maximum is what the chip may
spend from the pin to its capture register, setup included.

.. list-table:: Port budgets of ``aeq_top`` (constraints/aeq_top_ports.sdc and the two mode files)
   :header-rows: 1

   * - ports
     - mode
     - clock
     - max
     - min
     - drive or load
   * - ``smp_data``, ``smp_valid``
     - both
     - clk_core, clk_core_hub in shift
     - 376 ps
     - 0
     - BUFx2_ASAP7_75t_R
   * - ``sym_data``, ``sym_valid``
     - both
     - clk_core, clk_core_hub in shift
     - 423 ps
     - 0
     - 10 fF
   * - ``ring_in_*``
     - both
     - clk_ring
     - 5 ns
     - 0
     - BUFx2_ASAP7_75t_R
   * - ``ring_out_*``
     - both
     - clk_ring
     - 5 ns
     - 0
     - 5 fF
   * - ``scan_in``, ``scan_out``
     - func
     - clk_core, or clk_ring for chains 5, 11, 17, 23 and 31
     - 94.1 ps
     - 0
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``scan_in``, ``scan_out``
     - shift
     - clk_core_hub, or clk_ring for the ring chains
     - 376 ps in, 423 ps out
     - 0
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``rst_core_n``, ``rst_ring_n``
     - both
     - asynchronous
     - 941 ps to the reset synchronizers, clock latency ignored
     - no hold check
     - BUFx2_ASAP7_75t_R
   * - ``test_mode``, ``scan_en``
     - both
     - static in each mode
     - not timed
     - not timed
     - BUFx2_ASAP7_75t_R

Shift mode runs every clock at 100 MHz, so the sample, symbol and ring
budgets carry over from the functional mode with wide margins. The scan
pins carry no data in the functional mode, which is why they get only a
tenth of a clk_core cycle outside the block there.

The sixth attempt misses hold at FF on 36 ``smp_data`` pins by up to 7.9 ps
(``smp_data[63]`` into ``u_lane_1``, top's sign-off run). Until that is
repaired, the chip's shortest path to those pins must be at least 8 ps long
after the reference edge at FF, not 0.

Power
-----

``VDD`` and ``VSS`` are offered as north-south M7 straps, 0.544 um wide, at a
pitch of 10.8 um for each net. Forty-five straps of each net run the full
height (y = 0.531 to 170.109 um), with left edges at x = 2.268 + 10.8i (VSS)
and x = 3.132 + 10.8i (VDD) for i = 0 to 44. Three shorter straps stand over
the lane channels (VSS at x = 107.328 and 211.264 um, VDD at x = 106.432 um,
from y = 76.509 um). The chip joins them from M8. Below M7 the top has M5 and
M6 straps at 5.4 um and M1 and M2 rails, meets the lanes' M6 straps, and
feeds the SRAMs' M4 bars through M5.

The static-drop limit of 3% per rail is shared 1% to the lane and 2% to the
top. Both levels' analyses feed each net at every pin shape as an ideal
source, so the 3% runs from the M7 straps down, and the chip's own drop up to
the straps is not part of it. The chip must budget that drop apart from the
block's 3%.

.. list-table:: Static drop at TT, 0.7 V
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - lane
     - 1%
     - 0.32% (2.22 mV, VSS)
     - lane's sign-off run, commit 5a8dcec
   * - top
     - 2%
     - 0.83% (5.82 mV, VSS, in ``u_lane_1``)
     - top's sign-off run, commit eeba526
   * - both levels
     - 3%
     - 1.15%
     - ``make targets`` on those runs

The same top run gives 112 mW at TT on its sustained workload, about 160 mA
at 0.7 V. Of that, 96.9 mW is counted on macros: each lane at the 17.6 mW of
its own run, and the SRAMs by their abstract views and the assumed 4 mW for
each 256x128 and 1.5 mW for each other SRAM. Both the power and the drop are
therefore estimates.

Reset and test mode
-------------------

- ``rst_core_n`` and ``rst_ring_n`` are asynchronous, active low, and need no
  order between them. Each resets its side alone (interface note, section
  "Resets").
- clk_core must run while ``rst_core_n`` is low, because every domain takes
  the reset on its own clock. A pin reset of at least 6 clk_core cycles
  also clears the divider counter. The logic leaves reset 18 to 21 clk_core
  cycles after the pin rises, on an edge that is a clk_div4 edge, and the
  first beat taken is the one sampled on the next edge.
- At power-up the sequencer's record of reset edges is unknown, so the first
  divider clear may come early or not at all (specification, section
  "Clocks and resets"). The release still falls on a clk_div4 edge.
- A ring reset ends on the third clk_ring edge after ``rst_ring_n`` rises.
  clk_ring must run during it.
- SRAM contents survive a core reset. Snapshots taken before it can be read
  back and restored.
- ``test_mode`` is 0 in functional operation. At 1 it opens all three hub
  gates, so clk_div2 and clk_div4 become copies of clk_core, and it takes
  both reset synchronizers out of the path, so the pins reach the domain
  resets directly. The constraints hold it constant in each mode, and no
  path from it is timed. It must therefore change only while clk_core is
  stopped or ``rst_core_n`` is held low, followed by a full core reset.
- ``scan_en`` is 0 in functional operation and 1 in scan shift. It is held
  constant in each mode, so the change between shift and capture is not
  timed.

Scan
----

The block has 32 mux-D scan chains, all on the west edge. Pins 6k to 6k+5
belong to lane k, pins 24 to 31 to the top's own logic, and the chains on
pins 5, 11, 17, 23 and 31 shift on clk_ring, the others on clk_core. The
lanes' chains reach the top's pins through buffers only, so each keeps the
length it has in the lane. The longest chain holds 408 flops, which is
4.08 us a load at 100 MHz. The interface note gives each chain's length and
polarity (section "Scan chains").

Shift runs at 100 MHz on clk_core and clk_ring with ``test_mode`` and
``scan_en`` at 1. The sign-off runs time the shift mode at that rate, and
it meets at the lane and misses hold by 3.0 ps at FF at the top. The scan
shift simulation (sixth attempt's final netlists, both resets held high,
clk_ring a quarter period after clk_core) passes through all 32 chains and
fails on a copy with one flop taken out of its chain. Capture has not been
simulated, and there is no at-speed test mode. The four flops of the two
reset synchronizers have an asynchronous reset and stand on no chain.

Keep-outs and routing over the block
------------------------------------

- The block uses M1 to M7 over its whole outline, for signals and for its
  supply straps. The chip may route over it on M8 and M9 only.
- The hand-off parasitics were extracted with nothing above M7. Chip wires on
  M8 over the block couple to its M7 wires and supply straps, which the
  block's timing does not include. The chip's own extraction must cover them,
  or the chip keeps signals off M8 over the block.
- The block's rows stop 0.54 um inside its outline, and its DRC run saw
  nothing outside it. Spacing between the block and the chip's own cells has
  not been checked.
- Inside the block, each SRAM has a 4 um hard keep-out, the lane channels
  are blocked from the strip to the north edge, and the lanes' abstracts
  block M1 to M6. None of this concerns the chip.

SRAM views
----------

The five SRAMs are ``fakeram`` abstracts of the ASAP7 platform: a LEF, one
typical Liberty view, and no layout. We time them with a derate of 10% early
and late in place of slow and fast views, the GDS holds empty cells for
them, DRC and LVS take them as black boxes, and their power is the assumed
figure above. Every figure that rests on them is an estimate:

- setup and hold on paths to and from the SRAMs, among them the shift-mode
  hold miss of 3.0 ps into ``u_capture.u_sram_1``
- the clock arrival at the SRAM clock pins, and the clock report's crossing
  skews that end there (418.7 ps at SS from the core reset synchronizer to
  the tap snapshot SRAM)
- power and static drop

A chip that takes real memories in their place must run timing, drop, DRC
and LVS again with their views.

Hand-off views
--------------

The sixth attempt's ``make top-views`` gave the GDS (lanes merged, SRAM cells
empty), the netlist, one SPEF and the constraints of both modes with their
ports file. ``make lane-views`` gives the lane's GDS, LEF, Liberty at SS,
TT and FF, SPEF, netlist and constraints. That build has no LEF and no
timing view of ``aeq_top`` itself, so a chip flow that needs them must make
them from the GDS or the final database. The ports file sources the
``at_mean_arrival`` procedure from the sign-off command's SDC library. A
chip's timer without it must count each budget from the clock pin instead
and add the mean arrival given in section "Clocks".

Open items
----------

The block is not signed off. These items stand open in this release, from
the pending list and the README's open list. Their figures come from the
top's build from its clock tree stage on the rebuild's placement and lane
(run record "Top rebuilt from its clock tree: pin swaps, lane branches,
leaves and driver sizing"); the other sections of this note still give the
sixth attempt's figures.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - slew
     - 81 pins over the slew limit at SS (worst 0.407 ns), 30 at TT and at FF; capacitance met
     - top's sign-off run, branch rebuild
   * - clock slew
     - 84.8 ps at TT against 60 ps on 1 of 2,453 clock pins
     - same run
   * - flat timing across both levels
     - setup −32.7 ps at SS inside the lanes between clk_core and the divided clocks (131 endpoints); hold met
     - ``make flat-timing``, branch rebuild
   * - clocks at the lanes' pins
     - 23.4 and 23.9 ps apart at lanes 2 and 3 at SS (target 20 ps, clk_div2 early); clk_core skew 94.7 ps and insertion 586.7 ps at SS, within 100 and 595
     - ``make clock-report``, branch rebuild
   * - placed cells of both levels
     - 219,836, 1.82 times the plan's estimate of 121,000 (reported, not a limit)
     - ``make targets``, branch rebuild
   * - the whole sign-off
     - the rebuild and the branch rebuild ran stage by stage; the last ``make signoff`` from a clean clone is the seventh attempt's
     - README
   * - clock trunk
     - routes at the default spacing, because the global router drops its rule under congestion (GRT-0273)
     - README, specification section "Floorplan"
   * - bench
     - five mutants survive at the lane and three at the top (``runs/bench.rst``); the lane's survivor 1 cannot be killed from the top bench
     - README
   * - power-up divider clear
     - the sequencer's record of reset edges has no reset
     - specification, section "Clocks and resets"
