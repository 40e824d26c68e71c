Testbench, coverage and mutants
===============================

The top-level testbench has eleven runs, each built by Verilator through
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
     - 55 to 60 s in the sign-off tool, 2.4 s of simulation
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
side on hold again; no bench run makes two core-side holds in one ring
reset while a lane's ring node is busy, so this one needs a new check.
