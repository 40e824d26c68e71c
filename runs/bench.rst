Testbench, coverage and mutants
===============================

The top-level testbench has twelve runs, each built by Verilator through
``signoff run --only lock,design,bench`` on both levels (the lane is tested
where it stands, as ``dut.u_lane_0`` to ``u_lane_3``). All runs pass at
TAPS = 4 and TAPS = 5.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``bench_symbols_per_cycle``
     - 4.00
     - ``workload``
   * - ``bench_tap_loop_cycles``
     - 13 (12 on the other clk_div2 phase)
     - ``tap_loop``
   * - ``bench_matrix_loop_cycles``
     - 7.5
     - ``matrix_loop``
   * - RTL simulation, all runs
     - bench step 39 s (lane) and 54 s (top) in the sign-off tool, about
       1.1 s of simulation
     -

The first bench run against the RTL failed ``ring_reset``: a read whose
header came on the first clk_ring edge after ``rst_ring_n`` rose got no
answer. The ring logic leaves reset on the third edge after the pin (two
synchronizer flops and the registered reset), so words before the fourth
edge are dropped. The interface note now states that window, and the bench
sends its first access on the fourth edge.

The model and the RTL first disagreed in ``ring_nodes`` by 1 to 3 LSB during a
saturation burst: a sign-data term can reach +4096, which does not fit its 13
bits. The RTL clamped it and the specification did not say so. The
specification now clamps the term, and the model follows.

``acquire_rotated`` holds the RTL to the specification's acquisition limits
on three channels of its list, each from a core reset with every beat valid
and lane l on seed s × (l + 1). These are ``rotation_45`` (s = 1),
``rotation_45_quadrature`` (s = 2) and ``rotating`` (s = 3), the last also
judged 20,000 cycles after lock. The bench's channel model has no ξ or θ,
so the random channels are run only on the model, by ``make acquisition``
(see the acquisition record). While the symbols flow, the run reads
``STATUS`` over the ring until it shows lock, and the model must lock
between the last read of acquire and the first read of locked. From the
earlier of the two, ``sym_data`` is fitted by least squares on the
transmitted symbols over 1,024 cycles, with the harness's fit. Each output
must carry its own tributary, with crosstalk below −15 dB and EVM below 20%
at lock, and −20 dB and 15% later without a loss of lock.

The specification's same-tributary probe holds W, which the bench cannot do
from the ports. Instead the rotating channel stops turning and both
polarizations carry tributary x, 200 updates into a block of the lock. The
next block holds only decisions that follow each other, so the lock must be
lost at its end, 1,024 updates after lock. Once the model has lost lock the
capture buffer is frozen, and its lock state 16 edges before and 8 edges
after the model's loss must agree with the model (within the capture
check's four edges), so a block that ends one update early or late fails.
The acquire command then restarts acquisition from the held W and P. The
outputs stay good (runs of 63 good updates are seen, and the run fails
without one), and neither the model nor ``STATUS`` may lock in 256
updates. A shared tributary from reset is no test of the decision sum,
because the matrix loop then drives output x below the level flag. The
whole run takes 65 us of simulation.

On the RTL with the new lock rule (``signoff run --only design,bench`` at
both levels, TAPS = 4) all twelve runs pass, and ``acquire_rotated`` prints:

.. list-table::
   :header-rows: 1

   * - channel
     - model lock (edge)
     - ``STATUS`` locked by (edge)
     - crosstalk x / y (dB)
     - EVM x / y
   * - ``rotation_45``
     - 7,544
     - 7,697
     - −37.0 / −31.2
     - 8.6% / 9.0%
   * - ``rotation_45_quadrature``
     - 7,416
     - 7,537
     - −33.6 / −33.8
     - 9.1% / 9.0%
   * - ``rotating``, at lock
     - 5,560
     - 5,784
     - −24.7 / −24.7
     - 10.0% / 9.8%
   * - ``rotating``, 20,000 cycles later
     -
     -
     - −28.1 / −26.6
     - 7.3% / 7.7%

::

   NOTE acquire_rotated: rotating, shared tributary from update 885, model lost lock on edge 38328 (update 1197)
   NOTE acquire_rotated: rotating, captured lock state 1 on edge 38312
   NOTE acquire_rotated: rotating, captured lock state 2 on edge 38336
   NOTE acquire_rotated: rotating, longest run of good updates after the acquire command 63

The run fails on scratch copies of the model and RTL, outside the
repository, with a wrong lock rule:

.. list-table::
   :header-rows: 1

   * - copy
     - first failure
   * - model with ``blind_distance.patch`` and RTL whose judgement takes
       every update as good (the two agree)
     - ``rotation_45: outputs at lock not separated to -15 dB with EVM
       under 20%`` (−8.2 dB at lock)
   * - that RTL with the correct model
     - ``rotation_45: STATUS reads locked by edge 2277, the model is not
       locked then``
   * - the wrong model with the correct RTL
     - ``rotation_45: STATUS reads acquire from edge 7378, the model locked
       on edge 2072``
   * - model and RTL without the decision check in acquire (the two agree)
     - ``rotating: STATUS reads 0100 and the model shows lock state 1 on a
       shared tributary``
   * - model and RTL without either decision check (the two agree)
     - ``rotating: the model did not lose lock on a shared tributary``
   * - RTL whose first block after lock is 128 updates long, or whose
       block counter steps by two
     - ``sym_data`` against the model from edge 34,245, after the RTL lost
       lock 128 updates early and held its loops

The last row copies by hand the two survivors (3 and 94) of a mutant draw
on the RTL with the new rule, taken before the shared tributary was part of
the run. With it, ``signoff run signoff/aeq_top.toml --only
mutants,coverage`` on that RTL caught 28 of 30 and 18 of 20 (lines 99.5%,
branches 98.3%). Number 94 is now caught. Number 3, bit 0 of the block
counter read inverted, survives because it changes nothing while
``UPDATE_INTERVAL`` is even. The counter's hold path writes the inverted bit
back on every clk_div4 cycle without an update, and the odd number of such
cycles between two updates restores the count, so the hand copy above,
which has no hold path, is not the same mutant. An odd interval shows it,
and ``acquire_rotated`` now runs one (see "Mutants on the present RTL").
The other survivors are the capture read-back state of the register block
and the two ring node survivors named below. The lane's mutants, gate-level runs and
TAPS = 5 were not run with the new rule.

Coverage and mutants (``signoff run --only mutants,coverage``):

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``aeq_top``
     - 98.0%
     - 98.0%
     - 26 of 30
     - 16 of 20
   * - ``aeq_lane``
     - 100%
     - 99.2%
     - 28 of 30
     - 17 of 20

The first draw at the top left eight survivors. Checks were added for each
(``limits``: symbols just inside and outside the lower clamp of ε;
``core_reset``: resets of 1 to 9 edges and split resets against the clk_div4
phase of D, and the error window after D at every node; ``ring_reset``: both
resets overlapping in all four orders; a new run ``lock_control``: a broken
run of good updates, lock, loss and the acquire command; ``ring_nodes``: odd
and even saturation counts). After them, with TAPS = 4, the top catches 28 of
30 and 18 of 20, and each new check was seen to fail on the mutant it aims
at. Four survivors remain, and none of them changes a port:

- the capture read-back state of the register block, whose mutation acts
  only while a snapshot is busy, and the register block never serves a
  capture read then
- a select in the lock state's run counter that differs only in the lost
  state with an update finishing, which cannot happen
- a handshake confirmation flag in the ring node, whose mutation lets the
  ring side leave its hold one clk_ring cycle earlier, which changes only
  the answer latency (the interface fixes it only as at most 40 cycles)
- the request data register of a lane's ring node, used only by writes,
  which lanes refuse

The top's full sign-off run later left a fifth survivor (bit 13 of the time
counter's low word), and the capture run gained a check for it (a stamp past
edge 8,192). A run of ``signoff run signoff/aeq_top.toml --only
mutants,coverage`` after that check, at commit f851bf1, caught 28 of 30 and
18 of 20 (lines 99.3%, branches 98.1%); its survivors are the four above
(numbers 9, 13, 99 and 105 of the draw).

Survivors at the lane (28 of 30, 17 of 20 before the new checks): the
handshake confirmation flag, the request toggle and the error-window counter
of the ring node.

The lane's full sign-off run at commit 5a8dcec caught 28 of 30 and 18 of 20
(lines 100%, branches 99.2%). Its survivors, all in the ring node's frame
logic: ``core_hold_seen`` held at 1 in the ``round_done`` logic (number 1),
``take_data`` held at 1 for the request data register (16), the
``core_confirmed`` clear (90) and the request toggle inverted (101). The
last two are the handshake flag and request toggle above. Read from the
RTL, not proven: number 16 is the top's survivor 105 seen from the lane's
own draw (the request data register, used only by writes, which lanes
refuse). Number 1 keeps the per-round flag set until a ring reset, so a
second hold of the core side within one ring reset would not put the ring
side on hold again.

Shared-tributary probe at other seeds
-------------------------------------

Sign-off's gate simulation runs the bench with Verilator's random start
values and seeds. With ``+verilator+rand+reset+1``, and with
``+verilator+rand+reset+2`` at seed 3, the rotating channel's probe failed
at both levels (``no run of 63 good updates on the shared tributary``), and
the RTL bench failed the same way with the same arguments. Updates printed
from a scratch copy of the bench showed the cause. The bench clears
``shared`` around the acquire command, so that the ring command sees idle
beats, and the channel turned whenever ``shared`` was low. Its angle is
taken from the absolute edge count, so during the command it jumped by
about 12,290 edges × 1.59e-4 rad, some 112 degrees, and the probe after the
command ran on a channel that the held W no longer matched.

.. list-table::
   :header-rows: 1

   * - run
     - angle at the stop
     - angle after the command
     - output levels after the command (x, y)
     - longest good run
   * - rand+reset+2, seed 3, before
     - 255.6°
     - 367.5°
     - 90, 38 (level floor 32)
     - 39, fail
   * - rand+reset+2, seed 1, before
     - 259.1°
     - 370.9°
     - 46, 95
     - 63
   * - rand+reset+2, seed 3, after
     - 255.6°
     - 255.6°
     - 62, 69
     - 63, first bad update at #121

The start values pick one of two acquisition paths, and on one of them the
weaker output after the jump sat a few codes above the level floor. The
model and the RTL agreed on every edge, so the design was not the cause.
The channel now stays stopped from the first shared beat until the probe
ends (``held`` in the bench), and no check or bound changed. Over
``+verilator+rand+reset+0``, ``+1`` and ``+2`` with seeds 1 to 20 (62 runs of
the RTL bench), 26 runs failed before and none after. Each run lands on one
of the two acquisition paths, so the sweep is two distinct stimuli and not
62.

The fix also makes the probe stronger. A scratch copy of the RTL with only
the first hunk of ``tests/cases/lock_state_ignores_sum.patch`` (a run end
locks without looking at the decision sum) was missed by the rotating
channel's probe at the same 26 combinations before and is caught at all 62
after (``rotating: STATUS reads 0101 and the model shows lock state 0 on a
shared tributary``). With the whole patch every run fails on ``sym_data``
after the block-end loss that the patch removes.

Two core resets in one ring reset
---------------------------------

``ring_reset`` now ends with a ring reset alone and then two core resets
with no ring reset between them, once for node 1 and once for node 4. Each
core reset asserts while a read of the lane node is in flight, and the node
is read again from the first clk_ring cycle after ``rst_core_n`` rises until
it answers normally. The specification ("Clocks and resets", crossings
between the ring and core sides) gives the outcome that is checked: the read
in flight is answered once, reads are refused with an error response until
the core side is back, and then ``LANE_ID`` and ``SYMBOL_COUNT`` read as the
model has them, after the first core reset and after the second. In all
four core resets the read in flight came back as an error response, and one
error answer came before the normal one.

The run passes on the design. It also passes on a scratch copy of the RTL
outside the repository in which ``core_hold_seen`` is held at 1 in the
``round_done`` logic of the lanes' ring nodes (survivor 1), and on a copy
with the same change in node 0 as well. All twelve runs pass on the first
copy, and ``ring_reset``, ``core_reset`` and ``ring_nodes`` on the second.
The copies here and below were built by Verilator outside the sign-off
tool, with plain models of the kit's clock gate and flop and of the capture
SRAM. The new run cannot kill this mutant, and no run of this bench can:

- The ring half puts itself on hold for a core reset through
  ``handshake_clear``, which is the synchronized ``rst_core_n``, whatever
  ``round_done`` holds. ``round_done`` matters only when the core side holds
  and the ring half never sees ``rst_core_n`` low.
- The ring half samples ``rst_core_n`` on every clk_ring edge, so it misses
  a core reset only if the reset is shorter than one clk_ring period
  (10 ns). The lane's ``rst_core_n`` is the top's sequencer level, which is
  held for at least 16 clk_core cycles (15.1 ns) even for the shortest pin
  reset. The shortest in the bench's runs was 16.9 ns, in ``core_reset``,
  measured by a monitor bound to the lanes in a scratch build.
  ``core_side_hold`` rises one clk_core edge after ``rst_core_n`` falls, so
  the ring half sees the reset no later than the hold.

A scratch harness that drives one ``aeq_ring_node`` directly confirms the
reading. A core reset of 3 ns between two clk_ring edges, after a first hold
round, leaves the mutant node without an answer to its next read, while the
design answers. That stimulus is outside what the top can apply, so the
survivor stays. Either the lane's interface states the shortest core reset
at its pin, or the lane's sign-off gets a bench of its own that applies a
short one.

Interface points checked
------------------------

Three points that the interface note left open were read from the RTL,
stated in the note, and given a check. Each check fails on a scratch copy of
the RTL that behaves otherwise and passes on the design. The bench without
these checks passes ``snapshot_restore`` and ``limits`` on each copy.

.. list-table::
   :header-rows: 1

   * - point
     - the RTL
     - check
     - copy that behaves otherwise
     - result on the copy
   * - edge of a snapshot's time stamp
     - the stamp T is the time counter as it stands when node 0 acts on the
       command, on edge T + 1
     - ``snapshot_restore``: six snapshots with a step of 2^−2, so the taps
       move on most clk_div2 edges; each is held to the model's ``tap_data``
       before the first clk_div2 edge after T + 1 and ``mtx_data`` before the
       first clk_div4 edge after it
     - stamp of edge T + 1
     - 5 errors, one for each snapshot with an even stamp (an odd T names
       the same clk_div2 edge either way)
   * -
     -
     -
     - tap stamp taken on the clk_div2 edge that writes the SRAM
     - 15 errors in ``snapshot_restore``, 1 in ``core_reset`` (tap and matrix
       stamps differ)
   * - tap snapshot bits 223..32·TAPS
     - written as 0
     - every snapshot read back (``core_reset``, ``snapshot_restore``)
     - W written into bits 191..128
     - 36 errors in ``snapshot_restore``, 4 in ``core_reset``
   * - write response of a clamped register
     - the ring node answers with the data word of the request
     - ``limits``: writes of 0, 1, 7 and 0xFFF8 to ``UPDATE_INTERVAL`` and of
       0 and 0x0010 to ``LAMBDA_SHIFT`` must be answered with the data sent
     - the stored value returned
     - 6 errors in ``limits``

All six snapshots of the stamp check fell where the taps differed on the
clk_div2 edges on both sides of the one named, and the run fails if fewer
than half do. W moves only once every U clk_div4 cycles, so its edge is
checked only where an update happens to fall near a snapshot.

Resets
------

Each reset is applied alone, in traffic, with an access in the first cycle
after it ends. The lane's two resets are the top's, so the lane is covered
through its ring node (nodes 1 to 4) and its sample port.

.. list-table::
   :header-rows: 1

   * - reset
     - run, applied alone in traffic
     - first access after it ends
   * - ``rst_core_n``, top
     - ``core_reset``: a snapshot command in flight, then short resets with
       a write in flight, and requests issued just before a short reset is
       seen
     - the beat sampled on D + 1 is the first one taken, with D predicted
       from the reset's start and checked; a read of node 0 from the first
       clk_ring cycle after the pin rises (errors, then the default)
   * - ``rst_core_n``, lane
     - ``core_reset``, ``ring_reset`` (two core resets in one ring reset)
     - a read of every node at the last clk_ring edge less than four cycles
       after D (refused) and at the first edge five or more cycles after D
       (served); reads of nodes 1 and 4 from the first clk_ring cycle after
       the pin rises; the lane's sample port as for the top
   * - ``rst_ring_n``, top
     - ``ring_reset``: a snapshot command or a ``MU_SHIFT`` write in flight,
       ``sym_data`` compared throughout
     - a read of node 0 whose header meets the ring on the fourth clk_ring
       edge after the pin rises, the first edge on which it takes words
   * - ``rst_ring_n``, lane
     - ``ring_reset`` (new part)
     - a read of ``LANE_ID`` of node 1, and in a second pass node 4, with the
       header on that same fourth edge

No run sends a request on the one clk_ring edge between those two, four to
five cycles after D.

Runs of this revision
---------------------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/aeq_lane.toml --only lock,design,bench``
     - PASS, 12 of 12 runs
   * - ``signoff run signoff/aeq_top.toml --only lock,design,bench``
     - PASS, 12 of 12 runs
   * - ``signoff run signoff/aeq_lane.toml --only mutants,coverage``
     - PASS, 28 of 30 and 17 of 20, lines 100%, branches 99.2%
   * - ``signoff run signoff/aeq_top.toml --only mutants,coverage``
     - PASS, 28 of 30 and 18 of 20, lines 99.3%, branches 98.1%
   * - the twelve runs on the survivor 1 copy
     - all pass (survivor stands)

Both levels give symbols per cycle 4.00, tap loop 13 and matrix loop 7.5, as
before. These runs used three cores while other jobs loaded the machine.

The lane's draw has five survivors: 1, 16, 90 and 101 as above, and 106
(bit 2 of ``recover_count`` inverted in its decrement). The lane's full
sign-off run at commit 5a8dcec proved that 106 changes no output and drew
110 in its place, which was caught. Here the proof was still undecided after
its time limit, so 106 counts as a survivor, and no bench run was changed
because of it. The top's survivors are 9, 13, 99 and 105, as before.

Mutants on the present RTL
--------------------------

The top's mutant run on the present RTL (``signoff run
signoff/aeq_top.toml -j 3 --only mutants,coverage``) passed its bars with 28
of 30 and 18 of 20 and left four survivors: 3, 10, 100 and 106. We read 3
and 10 again from the RTL and from the netlist of the draw.

Number 3 inverts bit 0 of the lock state's block counter at the flop
output, so the counter's readers and its own hold path all see the inverted
bit. On every clk_div4 cycle without an update, the hold path writes the
inverted value back. An update therefore finds the true count only when an
even number of clk_div4 cycles has passed since the last one. Updates start
on slots U clk_div4 cycles apart, so at the default U of 8 no port can show
the mutant. With an odd U and an update in every slot, the counter reads
only odd values after lock. The block then ends every 128 updates, and the
decision sum of half a block is held to the limit of a whole one.

``acquire_rotated`` now has a fourth channel, ``rotation_45_interval_9``
(45° rotation, seed 4). After the core reset the beats stay idle, U is set
to 9, and the channel then acquires and is tracked and ended by a shared
tributary, as ``rotating`` is. The design takes a new U on a clk_core edge
that the ring does not fix, and its slot phase and slot lane follow from
that edge. The bench therefore copies the model once for each phase and
lane the design can hold (27 copies at U = 9) and steps every copy on the
same beats. A copy is dropped on the first edge where its ``sym_data`` or
``sym_valid`` differs from the ports. Exactly one copy must remain within
4,000 edges, and it becomes the model. On the design the phase is found
after 73 edges, and the new channel prints:

::

   NOTE acquire_rotated: U set to 9, slot phase 7 found after 73 edges
   NOTE acquire_rotated: rotation_45_interval_9 seed 4, model locked on edge 8248 (196 RLS updates), STATUS by 8399
   NOTE acquire_rotated: rotation_45_interval_9 at lock, xt_x -34.9 xt_y -47.1 evm_x 8.3 evm_y 8.2 ...
   NOTE acquire_rotated: rotation_45_interval_9 20000 cycles after lock, xt_x -40.9 xt_y -35.9 evm_x 6.6 evm_y 6.6 ...
   NOTE acquire_rotated: rotation_45_interval_9, shared tributary from update 908, model lost lock on edge 45112 (update 1220)

The run now takes 118 us of simulation (2.3 s), and all twelve runs
together 4.7 s.

Mutant 3 was written out by hand in a scratch copy of the RTL, outside the
repository. The flop keeps the count with bit 0 inverted at its output, and
the hold path writes the inverted value back. Built with Verilator outside
the sign-off tool, as for the copies above, ``acquire_rotated`` on that copy
passes with the bench before this change and fails with the new one:

::

   ERROR acquire_rotated: sym_data 2322e31fdfe123df1fe0242322e22121, model 2321e31fdfe123df1fdf252222e22121 at model edge 40523

The first error falls about 20 edges after update 1,092 of the new channel,
where the mutant's blocks of 128 updates would end the lock (the design
ends it at update 1,220). That fits a lock lost 128 updates early, with the
loops then held, but the copy's ``STATUS`` was not read at that point.

Number 10 sticks at 0 the match of ``CAPTURE_RESULT`` in the response case
of the register block, and only in the logic of ``state``. In the netlist,
``core_done`` and ``core_read_data`` decode the state through comparators of
their own, which the mutant leaves alone, so a capture read still returns
``capture_read_data``. In ``CAPTURE_RESULT`` the mutant's state takes the
default arm, which goes to ``IDLE`` while ``snapshot_busy`` is low and
otherwise stays put. The mutant therefore differs from the design only if
``snapshot_busy`` is high in ``CAPTURE_RESULT``, and no input sequence from
reset leads there:

- ``snapshot_busy`` is high only while a request toggle of the snapshot
  block differs from its acknowledge. A toggle changes only on a command
  write or a snapshot read, both accepted in ``IDLE``, after which the
  register block waits in ``SNAPSHOT_WAIT`` until ``snapshot_busy`` is low.
  An acknowledge only copies its toggle, so the two stay equal until the
  next request.
- A capture read is accepted only in ``IDLE`` and goes through
  ``CAPTURE_READ`` to ``CAPTURE_RESULT``, where no request is accepted.
- The toggles, the acknowledges and the state are all reset from the
  sequencer's one reset level, and ``capture_freeze`` resets to 0. No
  capture read is accepted until a later ring write sets it, by which time
  the acknowledges have long been cleared.

A scratch copy with this mutant written out (``CAPTURE_RESULT`` goes to
``IDLE`` only while ``snapshot_busy`` is low), plus an ``$error`` whenever
``snapshot_busy`` is high in ``CAPTURE_RESULT``, passed all twelve runs, and
the ``$error`` never fired. No bench check can kill number 10. The sign-off
tool's proof did not reach a verdict within its time limit, so the mutant
stays a survivor.

Numbers 100 and 106 are the ring node survivors described above, and both
were read from the RTL, not proven. Number 100 is the ``core_confirmed``
clear stuck at 1, which lets the ring half of node 0 leave its hold one
clk_ring cycle earlier and changes only the answer latency. Number 106 is
``take_data`` held at 1 in the frame of ``u_lane_2``, whose request data
register is used only by writes, which lanes refuse. It is the lane's
survivor 16.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/aeq_top.toml -j 3 --only lock,design,bench``
     - PASS, 12 of 12 runs (bench step 101 s); symbols per cycle 4.00, tap
       loop 13, matrix loop 7.5
   * - ``signoff run signoff/aeq_lane.toml -j 1 --only lock,design,bench``
     - PASS, 12 of 12 runs through ``dut.u_lane_0`` to ``u_lane_3`` (bench
       step 152 s); the same three figures
   * - ``signoff run signoff/aeq_top.toml -j 3 --only mutants,coverage``
     - PASS, 29 of 30 and 18 of 20 (1 set aside by rule), lines 99.5%,
       branches 98.3%
   * - ``acquire_rotated`` on the copy with mutant 3, bench before and after
       this change
     - PASS before, FAIL after (40 errors, the first above)
   * - the twelve runs on the copy with mutant 10
     - all pass, and the ``$error`` never fires (survivor stands)

In that mutant run, number 3 is caught by ``acquire_rotated`` with the same
first error as the hand copy, and the survivors are 10, 100 and 106. The
draw is the same as before, since the RTL did not change. The phase search
was also seen to fail. A scratch copy of the bench that leaves out the
phase the design holds stops with ``0 slot phases match the ports 69 edges
after U was set to 9``. Not run with this change: gate-level runs, the
lane's mutants and TAPS = 5. The new channel checks only U = 9 and only one
seed, and no run changes U while the loops are locked.

Lane clocks
-----------

The lane clocks change added the lanes' clock roots, the lead count and the
top's ``npca_`` register, so the model takes the register too, and three
runs were changed with it:

- ``matrix_loop`` times its beat 14 edges before the update slot, since the
  beat's E_out reaches the RLS-NPCA one clk_div4 edge later. The limit
  stays 10 clk_div4 cycles.
- ``core_reset`` follows the new clear rule: the lead count is cleared on
  the 6th edge of a reset and the divider on the 8th, so a pin reset of 6
  edges or more clears it, and 4 or 5 edges may.
- ``acquire_rotated``'s shared-tributary probe ran a fixed 256 updates
  after the acquire command. With the extra matrix loop cycle the rotating
  channel reached a longest run of 38 good updates in that window, short of
  the 63 that reach the decision sum. The probe now runs until 64 updates
  after a run first reaches 63, and at most 1,024 updates. The copy whose
  lock rule ignores the decision sum still fails it.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make bench``
     - PASS at both levels, 16 of 16 items; symbols per cycle 4.00, tap
       loop 13, matrix loop 8.50
   * - ``make mutants``
     - PASS at both levels. Lane survivors 1, 18, 90, 101 and 106, all in
       the ring frame: 1, 90, 101 and 106 as in the earlier draws, and 18 is
       ``take_data`` stuck at 1 as the condition of the request data load.
       Top survivors 1, 11, 100 and 106: 1 inverts the clock of lane 3's
       block enable flop, which loads a constant and holds 1 on either edge,
       so no output can change; 11 holds the case match of the register
       block's ``CAPTURE_RESULT`` state at 0 and was not analyzed; 100 and
       106 as before
   * - lane sign-off ``gatesim``
     - FAIL, 22 of 24: ``acquire_rotated`` from seed 3 and from all-ones on
       the synthesized and final netlists, longest run 47 in 1,024 updates
   * - top sign-off ``gatesim``
     - FAIL, 22 of 24: ``acquire_rotated`` (rotation_45_interval_9) and
       ``snapshot_restore`` (the model did not lose lock with
       LOCK_THRESHOLD at 0) from seed 2 on the final netlist

The gate-level failures stand as listed misses. Not run with this change:
TAPS = 5 and a mutant draw on the gate-level netlists.

Start-independent stimulus
--------------------------

Sign-off's gate-level runs start every register, memory and bench variable
at random values or at all ones. ``acquire_rotated`` failed there from seed
3 and all-ones at the lane, and ``acquire_rotated`` and ``snapshot_restore``
from seed 2 at the top. The RTL bench run with the same plus-arguments
(``+verilator+rand+reset+1``, or ``+verilator+rand+reset+2
+verilator+seed+3``) failed the same way, so the netlists were not the
cause.

We traced it in scratch copies of the bench with chosen state zeroed. The
start values of the core reset synchronizer and of the sequencer's entry
history and lead count decide where the release edge D falls, 18 to 21
clk_core edges after ``rst_core_n`` rises, as the specification allows.
Nothing unknown reaches the taps, W or the lock state after D. The bench
drew its channel beats and its generator from time 0, though, and counted
the rotation from the start of recording, so every position of D gave a
different symbol stream:

.. list-table::
   :header-rows: 1

   * - D (edges)
     - rotating probe
     - rotation_45_interval_9 probe
     - snapshot_restore
   * - 18
     - 63 (after 392 updates)
     - 63 (after 65)
     - pass
   * - 19 (all-ones, seed 3)
     - **47**, fail
     - 63 (after 327)
     - pass
   * - 20
     - 63 (after 338)
     - **41**, fail
     - **fail**, 15 bad updates before the fixed edge 16,000
   * - 21 (zero start, seed 2)
     - 63 (after 338)
     - 63 (after 65)
     - pass

Release 1.0's bench has the same dependence: its D moves from 21 to 19 with
all-ones, and every later figure moves with it, though all its runs passed.

The bench now restarts the channels and its generator at D, drives fixed
beats in the sync window, counts the rotation from D, and gives the forced
loss of lock in ``snapshot_restore`` 2,048 edges from the threshold write in
place of the fixed edge 16,000. Every test now sees zero beats in the six
valid edges of the sync window.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run --only lock,design,bench``, both levels
     - PASS, 16 of 16 items; symbols per cycle 4.00, tap loop 13, matrix
       loop 8.50
   * - ``signoff run --only gatesim`` on the lane clocks build's netlists
     - PASS at both levels (the pending rows removed): every start of both
       levels reads 63 after 64 updates (rotating) and 63 after 66
       (rotation_45_interval_9)

The probe's margin is a weakness that stays. On the earlier stimulus, two
of the four legal positions of D gave runs of 47 and 41 against the 63
needed, so the premise of the probe (both outputs good until only the
decision sum keeps the lock away) holds for some channel draws and not
others. The fixed draw passes with a run reached after 64 updates, and a
later change to the loops or the bench may move it below 63 again.

The top's mutant draw on the release 1.1 build shows a new survivor, 20:
``u_lane_3.u_capture.cap_smp_valid`` stuck at 1 (``aeq_lane_capture.sv``,
line 22). It was not there before the stimulus change, and it was neither
analyzed nor given a test this time. Both levels stay above the mutant bars.
The other survivors are as listed above: lane 1, 18, 90 and 101, and top 1,
11, 100 and 106.

Short resets, STATUS and the SRAM enable
----------------------------------------

Three faults of the top were mended together: a first core reset of one or
two clk_core edges after power-up or scan left the lanes' divided clocks out
of step with the hub's, ``STATUS`` could read lost with the old loss-of-lock
count, and the SRAM chip enables fell with the reset pin between clock
edges. Each has a test that fails on a copy of the RTL with the old logic
(a patch in ``tests/cases``) and passes on the mended RTL:

.. list-table::
   :header-rows: 1

   * - test
     - mended RTL
     - old logic
   * - ``make divider-phase``, power-up runs: 1,024 power-up states of the
       clock generation (512 exhaustive over the lead count, divider, clear
       pipeline, count copy and the hub's clock-enable flop, 512 random over
       every register), each with first resets of 1 to 4 edges
     - 0 failures in 4,096 runs, D 19 edges after the pin's rise in all
     - ``lead_clear_needs_long_reset.patch``: 780, 775, 749 and 756 failing
       runs by reset length, lanes out of step in 175 runs after a 1-edge
       reset and 30 after a 2-edge one, D 18 to 21 edges after the rise
   * - ``make status``: ``STATUS`` read back to back around 16 losses of
       lock, every edge from 3 before to 4 after the lock-state write read 8
       times
     - 21,752 reads, no mixed read
     - ``status_state_before_count.patch``: 8 reads of lost with the old
       count (0x0002, 0x0202, 0x0402, ...)
   * - ``make sram-inputs``: every SRAM input a cone of registers on the
       macro's clock tree, on the RTL
     - 5 macros, 20 input pins, 50 cone registers
     - ``sram_enable_from_synchronizer.patch``: every ``ce_in`` reached from
       ``rst_core_n``, ``test_mode`` and the synchronizer's second stage
   * - ``make divider-phase``: ``sram_enable`` changes only on clk_core edges
     - pass
     - the same patch: 76 changes away from a clk_core edge
   * - bench ``capture``: the words before a core reset, with the pin's fall
       in each quarter of the cycle
     - newest word before the reset records P − 3 (P, the first edge after
       the pin falls), the next two addresses keep their older words
     - the same patch: newest word P − 4, 4 of 4 resets fail

The bench's ``core_reset`` run now requires D on the 19th edge after the
pin's rise for every reset length and split, from every clk_div4 phase. It
sends a header on the last clk_ring edge less than three cycles after D,
which must get an error, and on the first edge more than five cycles after,
which must be executed. ``make error-window`` sweeps 1,405 resets over nodes
0 to 4 with headers 0 to 70 ns after D: on the RTL the answer turns from
error to executed at 4 clk_ring cycles for every node (longest error
39.81 ns, shortest executed 40.04 ns). Scratch copies with the ring's
recovery count at 2 and at 6 in place of 4 failed both ``core_reset`` and
the sweep.

The mutant draw on this RTL (``make mutants``, both levels pass) leaves
lane survivors 1, 18, 90, 101 and 106 and top survivors 1, 11, 100 and 106:

- Lane 106 inverts bit 2 of ``recover_count`` at the input of its
  decrement in the ring frame. The count is loaded with 4 and then runs
  4, 7, 2, 5, 0 in place of 4, 3, 2, 1, 0. Only its difference from 0 is
  read, for the same four cycles, so the mutant is equivalent (read from
  the RTL, not proven).
- Top 11 is the earlier draw's number 10 (``CAPTURE_RESULT`` match stuck at
  0), which no input sequence from reset tells apart, as above.
- The release 1.1 build's top survivor 20 (lane 3's ``cap_smp_valid``
  stuck at 1) no longer survives this draw.
- The others are as listed above.

Requests before a short core reset is seen
------------------------------------------

A pin reset of one or two clk_core edges lets the sequencer release the core
side, on D, before the ring half's hold has crossed back to the core half.
The core half must then stay on hold until it has seen that hold
(specification, "Clocks and resets", crossings between the ring and core
sides). A core half that leaves its hold on a clear request toggle alone,
without having seen the ring half hold, passes all twelve runs of the bench
without the requests below (the first copy below).

``core_reset`` sends 24 requests, 8 each to nodes 0, 1 and 4. The pin
falls 0.3 or 1.2 ns after the node takes the header and stays low over one
or two clk_core edges, and one read or none goes first, so that the request
toggle rises or falls. The node issues the request two clk_ring edges after
the header, before its ring half sees the reset. Node 0 gets a write of
``CAPTURE_ADDRESS``. Lanes refuse writes, so nodes 1 and 4 get a read of
``LANE_ID``. Each request must be answered with an error. The write must not
act after the reset, so ``CAPTURE_ADDRESS`` must then read 0, the value the
reset restores after any earlier effect. A read sent 8 clk_ring cycles after
the outputs resume, more than five cycles after D, must be served.

Two scratch copies of the RTL outside the repository were built by
Verilator outside the sign-off tool, as for the copies above. In the first,
line 75 of ``aeq_ring_core_port.sv`` reads ``ring_confirmed ||
!request_seen`` in all five nodes. In the second, only the lanes' nodes
have the change.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_reset``
     - other eleven runs
   * - design
     - PASS; every request answered with an error, and every read after it
       served
   * - change in all nodes
     - FAIL, 10 errors. With the toggle rising, the write to node 0 runs
       after D at all four timings (``CAPTURE_ADDRESS reads 005a``). With it
       falling, node 0 answers the next read with an error at two of four,
       and nodes 1 and 4 at one of eight each (pin low over one edge,
       1.2 ns)
     - pass
   * - change in the lanes' nodes
     - FAIL, 4 errors, the same reads of nodes 1 and 4
     - pass

Signals printed from a scratch copy of the bench with probes on node 0 show
how a falling toggle fails. The early core half holds a second time when
the ring half's hold reaches it, so the ring half sees two core holds and
holds twice. Each of its holds then puts the core half on hold again, and
the two halves go on holding each other every three clk_ring cycles until
the next core reset.

.. list-table::
   :header-rows: 1

   * - command, at 7b11277
     - result
   * - ``make bench``
     - PASS at both levels, 16 of 16 items; symbols per cycle 4.00, tap loop
       13, matrix loop 8.50
   * - ``make mutants``
     - PASS at both levels. Lane 28 of 30 and 17 of 20 (lines 100%,
       branches 99.2%), survivors 1, 18, 90, 101 and 106. Top 28 of 30 and 18
       of 20 (lines 99.5%, branches 98.3%), survivors 1, 11, 100 and 106.
       All as in the draw above, which held no mutant of line 75

Gate simulation was not run with these requests, since this machine held no
netlist.

The check rests on the timing of the bench's clocks. A change of the
sequencer's release delay, of the ring's phase against clk_core, or of the
ring's synchronizers can move these requests out of the window, and the
lanes' copy is caught at only one timing for each node.
