Design review
=============

The plan went through two reviews, each working concrete cases through it
from the requirements and the plan alone. The closure decisions and two
later changes went through reviews of their own (C1 to C9, R18 to R22).
Each finding below was checked against the plan before it was accepted,
and the cases R13 to R17 were each run on the design as it stands. The
covering test is a run of the top-level testbench (``+test=NAME``), one of
our own simulations, or a flow run recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With taps, W and P reset to zero, E_mid is 0, every gradient is 0 and
       g = tanh(0) = 0, so K = 0 and both loops stay at zero for ever.
     - high
     - Reset loads the centre tap at 1.0, W = I and P = δ·I. The tap format
       holds 1.0.
     - bench ``core_reset``: taps and W move within a few updates of a reset
       and the outputs match the model
   * - R2
     - A two-bit up-counter with clk_div2 = bit 0 and clk_div4 = bit 1 raises
       clk_div4 on a falling edge of clk_div2, so div2 to div4 paths get one
       clk_core period in silicon against two in the SDC.
     - medium
     - The dividers are clock gates at the hub, enabled from one counter so
       that every clk_div4 rise is a clk_div2 and clk_core rise.
     - divider-phase simulation
   * - R3
     - The divided clocks leave the hub one flop delay after clk_core, and CTS
       does not balance one clock against another, so the 100 ps crossing
       skew fails or clk_core needs padding past its insertion limit.
     - high
     - All three clocks leave the hub through identical clock gates, the
       clk_core gate with a registered enable, and since the lane clocks
       (C1) each lane makes its own three through gates of the same cell.
       Each lane balances its divided trees to its clk_core tree. LVT
       BUFx12 trees on M5 and M6. The top balances its register trees to
       the lanes' tree latency with delay buffers.
     - the lane's sign-off run (divided trees within 9 ps of clk_core, skew
       20.6 ps); the clock report on flat timing of the routed top, which
       misses: clk_core skew 450.5 ps at SS from the hub's own registers and
       the SRAM clock pins, while lane and top registers at crossings stand
       within 72.3 ps (``runs/top_signoff.rst``)
   * - R4
     - Clearing the divider counter on the first reset edge can shorten a
       clk_div4 cycle while the div4 logic and the matrix snapshot SRAM are
       not yet in reset, so a path gets one clk_core period and the SRAM can
       take a bad write.
     - medium
     - The counter is cleared on the 8th edge of the reset, and a clear to 0
       only lengthens a divided cycle. SRAM chip enables are forced off from
       the reset synchronizer's output.
     - divider-phase simulation over reset entry; bench ``core_reset``
       (snapshot read back unchanged after a core reset in mid-traffic)
   * - R5
     - Configuration without a reset is X or a scan pattern after power-up,
       and writes are refused in reset, so μ and then the taps go X.
     - high
     - A core reset loads documented configuration defaults.
     - four-state reset simulation (not built yet); bench ``core_reset``
       (traffic after a reset with no configuration writes)
   * - R6
     - The halves of a ring-to-core handshake are cleared by different
       resets, so a core reset replays a held request and a ring reset
       writes 0 to address 0.
     - high
     - Either reset clears both halves, each half is held in reset while the
       other side's reset is seen, a pending request completes with the error
       flag, and no request is replayed.
     - bench ``core_reset`` and ``ring_reset``: each reset alone with a
       request in flight and a request in the first cycle after it
   * - R7
     - P grows by 1/λ per update when g = 0, d wraps, the reciprocal throws W
       to its limits, and a restore of W alone is overwritten by the next
       full-gain update.
     - medium
     - Updates from valid symbols only, saturating d and reciprocal, P
       reloaded with δ·I on overflow, restore sets P = δ·I and drops the
       updates in flight.
     - bench ``valid_gap``, ``snapshot_restore`` and ``limits``
   * - R8
     - The lane filter uses its own history, which is wrong if the 32 paths
       are interleaved symbols.
     - high if interleaved
     - Each lane carries a time-contiguous path. The interface note states it
       and the transient after a gap in the stream.
     - bench: every lane driven with a contiguous T/2 stream
   * - R9
     - A two-bit ``lane_id`` gives lane 0 the top's node number, and five
       nodes do not fit two bits.
     - low
     - Three-bit node field, top node 0, lane k node k + 1.
     - bench ``ring_nodes``
   * - R10
     - Lanes touching the die edges leave no room for the top's pins and
       buffers.
     - medium
     - Die margins of 6 um west and east and 4 um north.
     - floorplan check script
   * - R11
     - A tap snapshot at TAPS = 7 needs more than 256 bits with a 64-bit
       stamp.
     - low
     - The tap snapshot's stamp is 32 bits.
     - bench ``snapshot_restore`` at the chosen TAPS
   * - R12
     - A turned 256x128 has its supply pins parallel to M5 and its signal pins
       on a horizontal edge.
     - medium
     - Superseded by R15: every SRAM stands upright.
     - the SRAM pin access run in ``runs/``: upright routes with no
       violation, turned has no pin access point
   * - R13
     - After reset (one tap at 1.0, W = I) a channel rotated by 45 degrees
       gives mixed outputs and no lock. If adaptation holds while lock is not
       reported, W stays at I and lock never comes. A restore to an old
       snapshot after the channel moved freezes the same way.
     - high
     - An acquire state, entered at reset, by a restore and by command, in
       which both loops adapt. Adaptation holds only from a loss of
       established lock until the next restore or acquire command.
     - bench ``acquire_rotated`` and ``snapshot_restore``
   * - R14
     - A foreign reset asserted asynchronously is sampled as data by flops
       of the other domain, so some bits of a pending λ write see it and
       others don't, and a request can complete without its error flag.
     - high
     - Each foreign reset passes a two-flop synchronizer in the receiving
       clock before any logic uses it, and each handshake half stays in
       reset until the other is known to be clear.
     - bench ``core_reset`` and ``ring_reset``; crossings check in the
       sign-off runs of both levels (pass)
   * - R15
     - ASAP7 is a FinFET process: fins and gates run one way over the die, so
       an SRAM turned by 90 degrees cannot be built, although its abstract
       passes placement, routing, DRC and LVS.
     - high
     - Only R0, R180, MX and MY for every SRAM. The upright arrangement is the
       baseline (capture SRAMs in an east bay, snapshot SRAMs in a 50 um
       strip), and the floorplan script refuses other orientations.
     - floorplan check script
   * - R16
     - Clipping P component by component can leave P indefinite after a fade
       with valid zero samples (λ = 0.98, 194 updates), so gᴴPg and d go
       negative when the signal returns and W is corrupted.
     - medium
     - When any component of the new P would leave its range, or a diagonal
       would be zero or less, P is loaded with δ·I.
     - bench ``limits`` (fade of valid zero samples)
   * - R17
     - With U below 6 an update reads P before the previous update has
       written it (λ = 1, P11 = 10, g = (1, 0) twice gives P11 = −8.18
       instead of 0.48), and the matrix loop diverges.
     - medium
     - Writes of ``UPDATE_INTERVAL`` below 8 store 8.
     - bench ``limits`` (writes of 0, 1 and 7 read back 8)
   * - R18
     - One TIEHIx1 at x = 318.5 um drives ten loads down to the ring reset
       synchronizer at x = 11.3 um (slew 1,086 ps at SS), and one TIELOx1
       drives the tap snapshot SRAM's 96 tied data pins.
     - low
     - Each tie load gets its own tie cell after global placement.
     - sign-off slew check on the sixth attempt's routed top (commit
       eeba526): no tie net among its slew misses
   * - R19
     - One BUFx2 drives all 2,417 scan enables (3,424 fF, 64.8 ns slew at
       the pins), since placement repairs under the functional constraints,
       which hold scan_en constant.
     - high
     - The tree stage runs repair_design under the flow constraints, which
       leave scan_en free.
     - sign-off slew check in shift mode on the sixth attempt's routed top
       (commit eeba526): no scan enable net among its slew misses
   * - R20
     - Hold repair at FF alone lowers setup at SS: clk_div2 −6.0 ps after
       hold repair on placement parasitics, +16.4 ps before it.
     - medium
     - Setup is repaired again at SS in the routing stage and in the ECO
       stage on extracted parasitics, and hold at FF after it.
     - the ECO stage on the sixth attempt's routed top: setup −24.8 ps and
       hold −62.7 ps on extraction before, −2.8 ps at SS and −3.0 ps at FF
       after one round (``runs/top_route.rst``)
   * - R21
     - Six repair buffers stand in the north margin, two on lane 3's ring
       return, with slews up to 346 ps against 320 ps.
     - low
     - The north margin is blocked during global placement, and the sixth
       attempt's placement and repair left only the output buffers there.
     - the sixth attempt's final database: the north margin holds 129 cells,
       all BUFx2 output buffers of ``sym_data`` and ``sym_valid``, and none of
       their pins is among the slew misses of its sign-off run at SS, TT or FF
       (commit eeba526)
   * - R22
     - One clk_ring leaf spans 423 um (ring output registers in the west
       margin and the east bay), so the top's clk_ring latency spreads over
       231 ps against the 100 ps skew target.
     - medium
     - The tree stage tidies the leaves after the tree builder: leaves over
       100 um are split, leaf buffers stand at their registers' centre and
       long branches get repeaters. On placement parasitics clk_ring skew
       fell from 257.7 to 212.5 ps, still over the target.
     - sign-off clocks check on the sixth attempt's routed top (commit
       eeba526): clk_ring port skew passes; the clock report still gives
       clk_ring 148.7 ps of skew at SS

   * - C1
     - The three core clocks part at the hub's gates, so flat timing derates
       their separate paths to a lane's registers (about 48 ps at SS against
       17 ps for the lane's own trees), and the top delivers them to a lane's
       pins up to 50.7 ps apart. Flat timing failed by 73 ps inside lane 1,
       from a clk_div4 matrix register to a butterfly product and from a
       clk_div2 tap register to a clk_core register.
     - high
     - Lane clocks: each lane has one core clock pin and makes clk_div2 and
       clk_div4 at its root, through gates matched to the hub's and enabled
       from ``div_phase``, so every path inside a lane shares its clock path
       up to the lane's gates. The crossings at the lane boundary run from
       register to register, the top registers ``npca_data`` before the tanh
       table, and the lane's 35 ps hold allowance between core clocks is
       removed. This replaces the earlier fixes: the three clocks aligned at
       each lane's pins within 20 ps, allowances in the lane's constraints,
       and clk_core copies of the tap and matrix registers.
     - lane clocks build (record "Lane clocks: first build with the divided
       clocks made at each lane's root"): flat setup inside every lane +6.0
       ps at SS, equal to the lane alone, so the finding is closed inside
       the lanes; flat timing still fails at the lane boundary, whose
       crossings the lane's timing view leaves without arcs (open). Before the change, on release 1.0
       (record "Tenth attempt: one make signoff from a clean clone at
       857a23b"), the pins stood within 17.0 ps at SS and flat setup failed
       by −19.8 ps at SS inside the lanes, from a derate of the top's
       separate branches of about 27 ps a crossing. The copies' fourth trial
       added 8.6% of lane cell area (63.0% planned utilization against the
       specification's 58%) and failed ``acquire_rotated``, so they were not
       taken (record "Lane crossings off the arithmetic (trial)"). The
       earlier allowances, rebuilds and pin alignments are in the records
       "Lane hold allowance, lock-up latch and wire-length repair: both
       levels rebuilt", "Top rebuilt from its clock tree: pin swaps, lane
       branches, leaves and driver sizing" and "Ninth attempt: open
       full-adder outputs, lane pins aligned again in the ECO".
   * - C2
     - With the default ``LOCK_THRESHOLD`` a 45-degree mixed output counted
       as good, and acquisition from 45 degrees was slow and incomplete. The
       tap loop's error on the summed power does not see a unitary mixture.
     - high
     - Each RLS update is judged on its own outputs' constellation (level
       and distance) and the lock state sums their decision products, so a
       mixed output and two outputs on one tributary do not lock; λ shift 3
       and a steeper tanh table (specification, sections "Adaptation
       control" and "Acquisition").
     - ``make acquisition``: the reference model over eight channels and
       eight seeds, 64 of 64 pass, worst lock 10,296 cycles against 16,384,
       and two wrong lock rules fail (``runs/acquisition.rst``); bench
       ``acquire_rotated`` on the 45-degree, quadrature and rotating channels
       with crosstalk limits at lock and after, and its shared-tributary
       probe at 62 seed combinations of the RTL bench and in gate
       simulation at both levels (``runs/bench.rst``); ``make lock-state``
   * - C3
     - The route from the clk_core pin to the farthest lane register doubled
       back: east to the hub at 254 um, then west to lane 0, and the single
       208 um net to both lane pair buffers took 126.7 ps once routed.
     - medium
     - The hub stands below the middle of the lanes' clock pins, the trunk
       starts with a buffer at the pin, and the insertion table gives the
       fixed outline's lengths. Since the lane clocks the lanes' clk_core
       branches leave the trunk beside the hub and not behind its gates,
       and the table budgets the route to lane 3's pin (C7).
     - tree-stage trial of the new clock script (``runs/top_clock_tree.rst``):
       clk_core skew 71.8 ps at SS, worst insertion 627.5 ps on the east
       capture SRAM against 595 (594.3 ps on global-route parasitics); the
       seventh attempt's clock report after routing: clk_core skew 141.6 ps
       and worst insertion 616.4 ps at SS on the capture register leaves
       (``runs/clean_build.rst``); after the ECO restart 111.3 ps and
       578.4 ps, with clock slew within 60 ps (``runs/top_eco_restart.rst``);
       on the rebuild 103.6 ps and 618.3 ps at SS, with clock slew 100.1 ps
       at TT on six capture register pins (``runs/closure_rebuild.rst``);
       on the branch rebuild 94.7 ps and 586.7 ps at SS, every crossing's
       skew within 57.7 ps, clock slew 84.8 ps at TT on one pin
       (``runs/top_branch_rebuild.rst``): skew and insertion closed, clock
       slew open
   * - C4
     - The top copied the lane's synthesis settings, chosen for 941 ps, for
       arithmetic that runs on clk_div2 and clk_div4, and its own logic was
       66,551 cells against 51,000.
     - medium
     - The divided-clock units are mapped for area (Booth multipliers,
       carry-save trees on the kit's full adder, ABC area script), the
       clk_core logic keeps its recipe.
     - ``make top-synth`` and placement (``runs/synthesis.rst``): 47,135
       cells by the sign-off count; placed at SS clk_core −71.6, clk_div2
       −4.8, clk_div4 −0.8 ps; the seventh attempt's size check passes at
       49,421 cells
   * - C5
     - The hub's own registers (reset synchronizer, sequencer) sat on the
       clk_core pin 470 ps ahead of the tree, and eight tree registers read
       them, which put 531.3 ps of skew into clk_core.
     - high
     - Only the divider counter and the clk_core gate's enable register stay
       at the root with the gates; the sequencer keeps its own count, and
       the scan chain that holds the root registers passes a lock-up latch
       after them and ends on a tree flop.
     - ``make clock-report``: it lists the root registers apart and fails if
       a tree register reads them (seen to fail on the sixth attempt's
       database with 8 such registers); ``make divider-phase`` and ``make
       four-state`` pass; the chain that ended on ``divider_count[0]``
       failed sign-off's clk_core port skew (380 ps at SS) on the seventh
       attempt, so the rebuild (``runs/closure_rebuild.rst``) puts a
       lock-up latch after the root registers and ends the chain on a tree
       flop: sign-off's port skew passes, scan shift passes through the
       latch, and the clock report finds the three root registers and the
       latch within 0.8 ps of the gates at SS, none of them read by a tree
       register (closed)
   * - C6
     - If the registers that set a lane's gate enables took ``div_phase``
       straight from the port, they would be port registers clocked about
       250 ps (SS) ahead of the lane's other port registers. Skew at the
       lane's port registers would fail, and the lane's latency at its pin
       would no longer be one figure for the top to balance to. Balancing to
       the mean would put some 125 ps of hold delay on each of the 768 tap
       and matrix nets.
     - medium
     - ``div_phase`` is captured by an ordinary register of the lane's
       clk_core tree (``phase_capture``), the root registers load from it,
       and the top sends the divider count two edges ahead to cover both
       stages. The top balances its registers to the lanes' tree latency in
       ps.
     - lane clocks build (``runs/lane_clocks_build.rst``): the lane's
       sign-off clocks check passes (28 items, port register skew 10.3 ps
       at its worst corner), ``make divider-phase`` passes over all five
       gate sets and fails on a copy whose lanes run one cycle late; the
       clock report on the lane's tree stage lists the four root cells
       apart, within 0.1 ps of each other, read by no tree register. The
       flat clock report of the whole build was not finished (open)
   * - C7
     - Lane 3's clk_core pin is about 447 um of route from the southwest
       port, against the 360 um that the plan's insertion table covered
       (190 um of trunk and at most 170 um of distribution). At the table's
       rates the top's share to lane 3 is 353 to 377 ps, which puts lane 3's
       registers at 600 to 630 ps against 595.
     - medium
     - The table budgets the path to lane 3's clk_core pin at 345 ps (about
       0.77 ps/um), with the trunk's layer and repeater spacing chosen from
       the rates measured on release 1.0 (specification, section
       "Floorplan").
     - the clock report's insertion at SS per lane was not run to its end
       on the lane clocks build (open)
   * - C8
     - The ``npca_data`` return fed the lane select and the tanh table
       straight from the lane port, so that crossing carried logic, and the
       lane's timing view states the port against clk_core, so the top
       would time the tanh table and P·g in one clk_core period.
     - low
     - A clk_div4 register in the top (the top's NPCA register) before the
       tanh table. The matrix loop becomes at most 9.25 clk_div4 cycles,
       within 10.
     - lane clocks build: ``FIGURE matrix_loop_cycles`` 8.50 at both
       levels, within 10; the top's sign-off slack check passes, but the
       lane's timing view has no arc on ``npca_*``, so the top did not time
       the crossing, and flat timing reads hold −16.6 ps at FF on it (open)
   * - C9
     - Wording: the plan's floorplan said that only clk_core enters a lane,
       while the lane also has its clk_ring pin.
     - low
     - Fixed in the plan and in the specification (section "Floorplan":
       only clk_core and clk_ring enter a lane).
     - the lane clocks build's LEF has the clock pins clk_core and
       clk_ring, and ``div_phase`` (closed)

C1 to C5 come from a closure review of the plan against the first full pass
of both levels. Each was first worked on the sixth attempt's databases and
runs; the last column names the latest run of each.

C6 to C9 come from the plan's review of the lane clocks after release 1.0.
The last column names what the first build of the change showed.

R18 to R22 come from a review of the top floorplan change (channels cleared,
tap snapshot SRAM at the west end), which worked the cases on the placed and
clock-tree databases of that change. The same review found no fault in the
tap snapshot SRAM's timing (+114.5 ps setup at SS, +15.0 ps hold at FF on
placement parasitics), its pin access with the pins facing east (a detailed
route of the SRAM alone with all 521 pins wired, no violation), its power
grid, or the ring nets in the channels.

Not reviewed: the south-edge pin count of the lane at TAPS = 7, the
horizontal routing capacity beside the snapshot SRAMs, the test_mode switch
on the clock gates and the scaling of the tanh table.
