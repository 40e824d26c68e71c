Bekasi-AEQ integration notes
============================

``aeq_top`` is a hard block of 488.448 x 170.688 um in ASAP7 that equalizes
four T/2 symbol paths of the receiver, one in each of its four ``aeq_lane``
partitions. It takes its samples on the south edge and drives its symbols on
the north edge, both on clk_core at 1.0625 GHz, and is controlled over a ring
on clk_ring at 100 MHz from the west edge. It routes on M1 to M7 and offers
its supplies as M7 straps.

Since release 1.0 each lane makes its divided clocks itself from its one
clk_core pin, and the top feeds the lanes' clk_core pins straight from its
trunk (section "Clocks"). The block's pins, outline and port budgets do not
change with that. The figures below are those of release 1.0 wherever they
are not marked as the new build's, which is the lane clocks build (record
"Lane clocks: first build with the divided clocks made at each lane's
root"). That build is not signed off, and cells marked "not read" were not
measured on it.

Release 1.0 is the tenth attempt, one ``make signoff`` from a clean clone at
commit 857a23b. That run built both levels from synthesis to GDS, ran the
sign-off command on each level and then our own checks, among them the
clock report and flat timing (``make clock-report``, ``make flat-timing``)
on its two sign-off runs. Pin and strap positions were read from the top's
final database and the lane's LEF of that build. Clock arrivals at the hub,
the lanes' pins and the SRAMs come from a flat timing session of ours that
loads both sign-off runs' netlists and extracted parasitics with the
functional constraints, in the same way as flat timing. Averaged over early
and late, its arrivals at the lanes' pins equal the clock report's to
0.1 ps. Both levels of release 1.0 read SIGNOFF PASS, and flat timing
across them stays open (section "Open items"). Every figure that rests on
an SRAM is an estimate (section "SRAM views").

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

The floorplan fixes the outline and the pin placement, and the tenth
attempt's final database confirms both.

.. list-table:: Outline (top's final database, tenth attempt)
   :header-rows: 1

   * - item
     - value
   * - outline
     - 488.448 x 170.688 um (83,372 um²), origin at the southwest corner
   * - rows
     - core from (0.540, 0.540) to (487.890, 170.100) um, so 0.54 um inside the outline on the west and south edges, 0.558 um on the east edge and 0.588 um on the north edge
   * - layers
     - signals M1 to M7 (16,400 um of M7 signal wire), supply pins on M7, nothing on M8 and M9
   * - lanes
     - four ``aeq_lane`` of 97.956 x 86.67 um, R0, origins at x = 6.144, 110.208, 214.272 and 318.336 um, y = 79.872 um
   * - SRAMs
     - three ``fakeram_256x128`` R0 at x = 426.240, 446.784 and 467.520 um, ``fakeram7_128x64`` R0 at x = 184.320 um, ``fakeram7_64x256`` MY at x = 14.016 um, all at y = 0.576 um

Every pin is a rectangle that touches the outline: 0.024 x 0.096 um on M5 on
the south and north edges, 0.096 x 0.024 um on M4 on the west edge. The
positions are pin centres. The east edge has no pins.

.. list-table:: Pins of ``aeq_top`` by edge (top's final database, tenth attempt)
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

.. list-table:: Pins of ``aeq_lane`` by edge (lane LEF, tenth attempt)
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
top. In the new build the lane's south group of clock pins holds
``div_phase[1:0]``, ``clk_ring`` and ``clk_core`` in place of the four
clocks, so the south edge keeps 642 pins (the new build's floorplan log
and LEF).

Clocks
------

The chip sees two clocks, ``clk_core`` at the southwest corner and
``clk_ring`` on the west edge. Inside the block, clk_core runs on a
buffered trunk of LVT BUFx12f along the strip to the clock hub. The hub
stands among the strip's registers under the middle of the lane row,
because its three gates clock only the top's own registers. Each lane's
clk_core pin is fed from the trunk by a branch that leaves it beside the
hub, so no lane clock passes the hub's gates, and the route from the pin to
the farthest lane pin (lane 3's, about 450 um) runs east and north only.
Each lane has two clock pins, clk_core and clk_ring, and makes clk_div2 and
clk_div4 at its own root from its clk_core pin, with gates matched to the
hub's and enabled from the divider phase that the top sends on
``div_phase`` (interface note, section "Lane ports"). No divided clock
passes from the top into a lane, and the chip sees none of them.

The lane's timing views state every core port against the lane's clk_core
pin, and their clock arcs include the lane's gate and tree. That latency,
from the lane's clk_core pin to its registers, is the one figure that the
top balances to. The top brings each of its register trees, behind the
hub's gates, to the lanes' tree latency in ps, which is the arrival at a
lane's clk_core pin plus the latency in the lane's view, and never delays a
lane to meet a slower top tree. The lanes' root registers, which set their
gate enables and take clk_core at the pin, are no part of that latency.
The shares of the insertion limit between the top's route, the lane's gate
and the lane's tree are given in the specification (section "Floorplan").

Our port budgets count from the mean clock arrival at the block's
registers, not from the pin, so the chip must bring clk_core to the
block's pin that much earlier than to its own registers on the ``smp_*``
and ``sym_*`` paths. To the chip's tree builder the pin is a sink with an
insertion delay of that mean arrival. The written constraints count from
one register near that mean (section "Hand-off views"). The top's
registers now follow the lanes' tree latency, so the new build changes
these figures. At release 1.0 (tenth attempt) the mean clk_core arrival was
515.6 ps after the pin at SS, and the written constraints counted from
``u_capture.word_sym_data[67]`` at 518.0 ps.

.. list-table:: Mean arrival at the registers that the port budgets count from, ps
   :header-rows: 1

   * - clock
     - release 1.0, SS
     - release 1.0, TT
     - release 1.0, FF
     - new build, SS / TT / FF
   * - clk_core (functional mode)
     - 515.6
     - 394.8
     - 325.7
     - not read
   * - clk_core_hub (shift mode, the register tree behind the hub gate)
     - 517.9
     - 396.5
     - 327.1
     - not read
   * - clk_div2
     - 498.0
     - 382.1
     - 314.5
     - not read
   * - clk_div4
     - 513.8
     - 395.1
     - 327.1
     - not read
   * - clk_ring
     - 408.0
     - 310.8
     - 255.4
     - not read

The release 1.0 figures come from the top's sign-off run of the tenth
attempt; the new build's were not read. At release 1.0
each clock pin drove one LVT BUFx12f: for clk_core the first of the trunk's
three, for clk_ring one that the ECO placed halfway along the pin's net and
that drives a BUFx12f and a BUFx4. The constraints take a
BUFx2_ASAP7_75t_R as the driver of both clock pins and a 50% duty
cycle. The divided clocks are single clk_core pulses, so the high time of
clk_core is also theirs. The setup uncertainty of 28.3 ps on clk_core (3%
of the period) is all that the block allows for the jitter of the incoming
clock.

.. list-table:: clk_core by lane at SS, ps
   :header-rows: 1

   * - lane
     - pin arrival, release 1.0 (late, through the hub's gate)
     - pin arrival, new build (budget 345 to lane 3)
     - latest register, new build (limit 595)
   * - ``u_lane_0``
     - 345.7
     - 267.1
     - 502.2
   * - ``u_lane_1``
     - 358.4
     - 269.7
     - 505.8
   * - ``u_lane_2``
     - 321.9
     - 270.8
     - 512.3
   * - ``u_lane_3``
     - 325.1
     - 261.8
     - 499.5

A lane's pin here is the first cell input on the clk_core net inside the
lane, its port buffer. The release 1.0 column comes from our flat timing
session on the tenth attempt's sign-off runs, in which the hub's gate took
40.6 ps at SS, and the new build's columns from the clock report of that
build. At release 1.0 the lane had four clock pins, and the three core
clocks left the hub's gates and reached each lane's pins within 17.0 ps of
each other at SS in the clock report. Those pins and their alignment are
gone.

.. list-table:: Lane's mean clock latency from its pin to its registers, as its abstract stage prints it, ps
   :header-rows: 1

   * - build
     - clk_core, SS / TT / FF
     - clk_div2, SS / TT / FF
     - clk_div4, SS / TT / FF
     - clk_ring, SS / TT / FF
   * - release 1.0 (tenth attempt), from separate pins
     - 157.7 / 119.2 / 97.1
     - 151.6 / 114.0 / 93.0
     - 158.2 / 118.8 / 96.4
     - 92.2 / 70.4 / 57.9
   * - new build, all three from the clk_core pin through the lane's gates
     - 187.9 / 140.2 / 113.0
     - 190.8 / 142.6 / 115.3
     - 187.1 / 140.0 / 113.3
     - 91.5 / 69.7 / 57.1

The Liberty views carry only the shortest and longest clock tree path,
not the mean (at release 1.0, 144.9 and 174.2 ps on clk_core at SS,
rising). In the new build the shortest path on clk_core is the root
registers' (22.6 ps at SS), so the abstract stage also writes each tree's
mean, root registers left out, to ``aeq_lane_CORNER.latency``, and the
top's tree balances to that file. The new build's row comes from that
stage, run again on the lane's final database with the view's own
constraints.

.. list-table:: Insertion over all registers of both levels (``make clock-report`` in the tenth attempt's make, release 1.0), ps
   :header-rows: 1

   * - clock
     - registers
     - SS early min / mean / late max
     - SS skew
     - FF early min / mean / late max
     - FF skew
     - limit
   * - clk_core
     - 6,845
     - 430.7 / 494.0 / 590.8
     - 89.6
     - 278.4 / 319.8 / 376.0
     - 54.8
     - 595 insertion, 100 skew
   * - clk_div2
     - 2,147
     - 427.5 / 488.3 / 544.8
     - 48.5
     - 272.6 / 313.5 / 359.3
     - 44.1
     - 714, 100
   * - clk_div4
     - 1,520
     - 443.2 / 506.0 / 577.4
     - 63.7
     - 281.6 / 323.2 / 371.5
     - 46.8
     - 714, 100
   * - clk_ring
     - 410
     - 368.4 / 433.7 / 503.3
     - 79.9
     - 227.8 / 282.5 / 337.9
     - 75.5
     - 100 skew

At release 1.0 every clock met its insertion and skew limits in this
report, at SS and FF. The hub's root registers (the two divider counter
flops, the clock enable and the lock-up latch of scan chain 28) were
clocked from the trunk with the gates' clock pins, 137.9 to 138.4 ps after
the pin at SS, because they set the gates' enables. The clock report lists
them apart and leaves them out of the clk_core figures, and in the new
build it does the same with each lane's root registers. At release 1.0 the
capture SRAM clock pins took clk_core 523.8 to 533.2 ps after the pin at SS
(332.9 to 338.5 ps at FF), and the snapshot SRAMs' clk_div2 and clk_div4
pins 538.2 and 563.1 ps (338.9 and 359.5 ps at FF). These rest on the SRAMs'
abstract views (section "SRAM views").

Port budgets
------------

Every timed budget below is an external delay counted from the mean
arrival of its clock at the block's registers (section "Clocks"). An input
must reach the pin no later than the maximum after that edge and change no
earlier than the minimum. For an output, the maximum is what the chip may
spend from the pin to its capture register, setup included.

.. list-table:: Port budgets of ``aeq_top`` (the top's port constraints and its two mode files at 857a23b)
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
     - one clk_core period to the reset synchronizers (941 ps, or 10 ns in shift), clock latency ignored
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

The top's sign-off run of the tenth attempt meets hold at FF on every
``smp_data`` pin, with at least 23.3 ps to spare (``smp_data[87]`` into
``u_lane_1``). The minimum of 0 in the table therefore holds as it stands,
and the chip needs no extra delay on those pins.

Power
-----

``VDD`` and ``VSS`` are offered as north-south M7 straps, 0.544 um wide, at a
pitch of 10.8 um for each net. Forty-five straps of each net run the full
height (y = 0.531 to 170.109 um), with left edges at x = 2.268 + 10.8i (VSS)
and x = 3.132 + 10.8i (VDD) for i = 0 to 44. Three shorter straps stand over
the lane channels (VSS at x = 106.432 and 211.264 um, VDD at x = 107.328 um,
from y = 76.509 um). The chip joins them from M8. Below M7 the top has M5 and
M6 straps at 5.4 um and M1 and M2 rails, meets the lanes' M6 straps, and
feeds the SRAMs' M4 bars through M5.

The static-drop limit of 3% per rail is shared 1% to the lane and 2% to the
top. Both levels' analyses feed each net at every pin shape as an ideal
source, so the 3% runs from the M7 straps down, and the chip's own drop up to
the straps is not part of it. The chip must budget that drop apart from the
block's 3%.

.. list-table:: Static drop at TT, 0.7 V (tenth attempt)
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - lane
     - 1%
     - 0.32% (2.22 mV, VSS)
     - lane's sign-off run
   * - top
     - 2%
     - 0.85% (5.92 mV, VSS, in ``u_lane_1``)
     - top's sign-off run
   * - both levels
     - 3%
     - 1.16%
     - ``make targets`` on those runs

The same top run gives 112.0 mW at TT on its sustained workload, about
160 mA at 0.7 V. Of that, 98.0 mW is counted on macros: 71.5 mW for the
lanes at the 17.9 mW of the lane's own run, 11.5 mW for the SRAMs by their
abstract views, and 15.0 mW more for the assumed 4 mW for each 256x128 and
1.5 mW for each other SRAM. The assumed figures are therefore added to the
abstract views' power, not put in its place. Both the power and the drop
are estimates.

Reset and test mode
-------------------

- ``rst_core_n`` and ``rst_ring_n`` are asynchronous, active low, and need no
  order between them. Each resets its side alone (interface note, section
  "Resets").
- clk_core must run while ``rst_core_n`` is low, because every domain takes
  the reset on its own clock. Every reset, however short, clears the
  divider counter after the synchronizer releases. The lanes' divided
  clocks keep running in step with the hub's through the reset. The logic
  leaves reset on the 19th clk_core edge after the pin rises, which is a
  clk_div4 edge, and the first beat taken is the one sampled on the next
  edge.
- At power-up or after scan the lanes' clock gates pass the hub's pulses
  only from the first clear of the lead count, which comes during the
  first core reset, whatever its length (specification, section "Clocks
  and resets").
- A ring reset ends on the third clk_ring edge after ``rst_ring_n`` rises.
  clk_ring must run during it.
- SRAM contents survive a core reset. Snapshots taken before it can be read
  back and restored.
- ``test_mode`` is 0 in functional operation. At 1 it opens the three hub
  gates and the three gates in each lane, so clk_div2 and clk_div4 become
  copies of clk_core, and it takes both reset synchronizers out of the
  path, so the pins reach the domain resets directly. The constraints hold it constant in each mode, and no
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
length it has in the lane. In the tenth attempt's build (release 1.0) the
longest chain holds 408 flops (chains 1 to 4 of each lane), which is
4.08 us a load at 100 MHz. The top's own core chains hold 336 flops each
and its ring chain 96. In the new build a lane's chains also hold its
clock root's registers, and the chain with the root registers ends them
behind a lock-up latch, as the top's chain with the hub's does. The
interface note gives each chain's length and polarity (section "Scan
chains").

Shift runs at 100 MHz on clk_core and clk_ring with ``test_mode`` and
``scan_en`` at 1. The sign-off runs of the tenth attempt time the shift mode
at that rate and meet it at both levels, with hold at FF +1.6 ps at the lane
and +6.6 ps at the top. The scan shift simulation of the tenth attempt
(``make scan-shift`` on its final netlists, both resets held high, clk_ring
a quarter period after clk_core) passes through all 32 chains, and at each
level a copy with one flop taken out of its chain fails. Capture has not
been simulated, and there is no at-speed test mode. The four flops of the
two reset synchronizers have an asynchronous reset and stand on no chain.

Keep-outs and routing over the block
------------------------------------

- The block uses M1 to M7 over its whole outline, for signals and for its
  supply straps. The chip may route over it on M8 and M9 only.
- The hand-off parasitics were extracted with nothing above M7. Chip wires on
  M8 over the block couple to its M7 wires and supply straps, which the
  block's timing does not include. The chip's own extraction must cover them,
  or the chip keeps signals off M8 over the block.
- The block's rows stop at least 0.54 um inside its outline (section
  "Outline and pins"). The top's DRC run of the tenth attempt covered a
  sample of 177 of the die's 882 windows and found no marker beyond the
  rules that stock blocks break too, so the block's edges have not been
  checked in full. Spacing between the block and the chip's own cells has
  not been checked.
- Inside the block, each SRAM has a 4 um hard keep-out, the lane channels
  are blocked from the strip to the north edge, and the lanes' abstracts
  block M1 to M6. None of this concerns the chip.

SRAM views
----------

The five SRAMs are ``fakeram`` abstracts of the ASAP7 platform: a LEF, one
typical Liberty view, and no layout. We time them with a derate of 10% early
and late in place of slow and fast views, the GDS holds empty cells for
them, DRC and LVS take them as black boxes, and their power is that of the
abstract views plus the assumed figure (section "Power"). Every figure that rests on them is an estimate:

- setup and hold on paths to and from the SRAMs
- the clock arrival at the SRAM clock pins (section "Clocks")
- power and static drop

A chip that takes real memories in their place must run timing, drop, DRC
and LVS again with their views.

Hand-off views
--------------

``make views`` writes the hand-off views of each level from its final
database into that level's ``views`` folder of the build. For both levels
these are the GDS, the LEF, Liberty timing views at SS, TT and FF, the
netlist with and without supply pins, SPEF under the three corner names,
and the constraints of the functional and the shift mode.

- ``aeq_lane``: the LEF blocks M1 to M6 over the whole outline. Each
  Liberty view is written in a session of its own corner with propagated
  clocks, so every arc holds the lane's own tree. In the new build the view
  has two clock pins, clk_core and clk_ring, and states every core port,
  those on the lane's divided clocks included, against clk_core, with the
  lane's gate and tree in the arc. Each corner's SPEF comes
  from an extraction in that session, with the kit's one set of extraction
  rules.
- ``aeq_top``: the GDS holds the lanes' layout and empty SRAM cells. The LEF
  is an abstract of the final database written in the SS session. The
  Liberty views are timing models of the final database under the
  functional constraints, with no driver on the clock ports. Their mean
  register arrivals are therefore a little earlier than the sign-off run's
  (clk_core 501.3, 385.3 and 319.0 ps at SS, TT and FF, clk_ring 366.1,
  285.9 and 239.4 ps, as the top's abstract stage of the tenth attempt
  prints them). The final stage's SPEF is copied under all three corner
  names, since the kit has one set of extraction rules.

Each mode's constraints are written again on the final database so that
they read alone. Every constraint of the mode file is evaluated and written
with its values substituted, files that it sources are written inline, and
each budget's reference to the mean clock arrival is written as the
register clock pin that it resolved to at SS, with that pin's arrival and
the register mean as a comment. A chip's timer therefore needs no procedure
of the sign-off command to read them.

``make views-check`` of the tenth attempt read each written mode file back on
the final netlist and SPEF at SS and FF, for both levels and both modes, and
passed: every constraint read without a message and every endpoint was
constrained. At SS the readback repeats the sign-off runs' setup WNS (7.0 ps
at the lane and 8.5 ps at the top in the functional mode, 4,115.5 ps at the
top in the shift mode). In the top's shift file the comment on the
reference register gives 342.5 ps for clk_core_hub, where the sign-off run
gives a mean of 517.9 ps from the pin. The difference, 175.4 ps, matches
the arrival at the hub gate's output in our timing session (175.6 ps at SS,
the mean of early and late), so the comment appears to count from the
gate's output. The timing is not affected, as the readback shows, but that
figure must not be taken as the insertion delay.

Open items
----------

Release 1.0 is signed off at each level, with flat timing across the levels
open. The tenth attempt's ``make signoff`` failed in one step, the own
checks, and there only flat timing failed. Every other step
passed: SIGNOFF PASS at the lane (28 checks) and at the top (30 checks), the
divider phase, four-state and scan shift simulations, the views readback,
the clock report, the parasitic count test and the targets. These items
stand open on release 1.0 (tenth attempt). The new build has not run, so
none of them is known to be closed.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - flat timing across both levels
     - setup −19.8 ps at SS in the functional mode, 165 endpoints inside the lanes (89 from clk_div2 and 64 from clk_div4 into clk_core, 7 within clk_core, 5 from clk_core into clk_div2), worst from a matrix coefficient into a butterfly product in ``u_lane_2``. Hold is met at SS and FF in both modes (worst +2.9 ps, functional mode at FF).
     - ``make flat-timing`` in the tenth attempt's make
   * - the top's final netlist against its RTL
     - 873 of 9,377 compare points (among them ``u_rls.denominator``) rest on 20,000 random cycles and are not proved. At both levels the netlists are compared only with ``scan_en`` and ``test_mode`` at 0.
     - top's sign-off run
   * - DRC coverage
     - the deck ran on 177 of the top's 882 windows and 36 of the lane's 90
     - both sign-off runs
   * - bench
     - five mutants survive at the lane and three at the top, although every mutant bar is met
     - both sign-off runs
   * - clock routing
     - the top's clock nets route at the default spacing, since the route stage takes the non-default rule off all 53 of them
     - top's route rules stage, tenth attempt

The flat setup misses of release 1.0 come from the derate of the top's
separate clock branches. In our timing session at SS, each branch from a
hub gate's clock input to a lane's first clock cell spreads by 22.5 to
27.4 ps between its late and early arrival, while the clocks at the lanes'
pins stand within 18.2 ps of each other. The lane alone does not see that
spread. The lane clocks answer this: the three clocks now part at each
lane's own gates, so every path inside a lane shares its clock path up to
them, and the lane's hold allowance between core clocks is removed
(specification, sections "Clocks and resets" and "Timing"). Whether flat
timing closes is known only once the new build runs. The architecture's
earlier fix, clk_core copies of the tap and matrix registers, was not
taken. On its fourth trial the lane's cells no longer fit the fixed
outline at 58% utilization (63.0% planned, +8.6% of cell area), and the
bench's ``acquire_rotated`` run failed (run record "Lane crossings off the
arithmetic (trial)").

