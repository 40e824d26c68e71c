Bekasi-AEQ specification
========================

Bekasi-AEQ is the polarization-tracking adaptive equalizer of the coherent
receiver DSP. One block takes a 192-bit beat of 6-bit I/Q samples per clk_core
cycle and returns four dual-polarization symbols of 8-bit I/Q, which is
4.25 GBd at 1.0625 GHz. It is built in ASAP7 as one hardened partition,
``aeq_lane``, placed four times (``u_lane_0`` to ``u_lane_3``, west to east)
under the top ``aeq_top``, which holds the shared adaptation logic, the clock
dividers, five SRAMs and the control ring. Ports, registers and formats at the
boundary are in the interface note.

The arithmetic is that of Yi et al., "Experimental Investigation on
Low-Complexity Adaptive Equalizer Including RSOP Tracking and Phase Recovery",
Section 2: modified CMA on two TAPS-tap filters, equations (7) to (11), with
sign-data gradients, followed by RLS-NPCA on a 1-tap 2x2 matrix, equations
(17) and (20) to (23), with g() = tanh on real and imaginary parts.

Each lane carries a time-contiguous T/2 symbol path from the dispersion
compensator. The beat holds exactly the block's own 16 samples, so a lane's
filter window holds only its own samples and nothing passes between lanes.

Units
-----

Lane (``aeq_lane``), one symbol per clk_core cycle:

- input register and T/2 sample history per polarization
- FIR of TAPS complex taps per polarization, one output per cycle (decimation
  by 2), giving E_mid
- butterfly E_out = W · E_mid, rounded and saturated to 8-bit I/Q on ``sym_``
- CMA error ε = R − (\|E_mid,x\|² + \|E_mid,y\|²) and ε · E_mid
- sign-data gradient terms, summed over two clk_core cycles into ``grad_data``
  on clk_div2
- NPCA sample register on clk_div4, capture copies, and the lane's ring node
- clock root: three clock gates matched to the hub's, fed by the lane's
  clk_core pin and enabled from the divider phase on ``div_phase``, with the
  scan bypass

Top (``aeq_top``):

- clock hub (divider counter and three clock gates with the scan bypass),
  the lead count that the lanes receive on ``div_phase``, and reset
  synchronizers
- tap update on clk_div2: sum of the four ``grad_data`` buses, step μ, tap
  accumulators, restore from a snapshot
- RLS-NPCA on clk_div4: a register on the four ``npca_data`` buses, tanh
  table, h = P·g, d = λ + gᴴh, one reciprocal,
  K = h/d, e = E_mid − Wᴴg, W += K·eᴴ, P = Tri[P − K·hᴴ]/λ, one update every
  U clk_div4 cycles, each from one lane in turn
- lock state, configuration and status
- capture buffer (three ``fakeram_256x128`` written as one 384-bit word on
  clk_core), tap snapshots (``fakeram7_64x256``, clk_div2) and matrix
  snapshots (``fakeram7_128x64``, clk_div4)
- ring node 0 and the ring return from lane 3 to the west edge

Arithmetic
----------

All values are two's complement fixed point. We write a value by its code and
the weight of its least significant bit. rs(v, s) is v shifted right
arithmetically by s bits (floor). rnd(v, s) is rs(v + 2^(s−1), s), rounding
halves up, and rnd(v, 0) = v. sat(v, b) clamps v to [−2^(b−1), 2^(b−1) − 1].
Complex products are formed as (a + jb)(c + jd) = (ac − bd) + j(ad + bc), and
conj() negates the Q part.

.. list-table:: Formats
   :header-rows: 1

   * - quantity
     - bits
     - LSB
     - note
   * - input sample x, I and Q
     - 6
     - 2^−5
     -
   * - tap h, I and Q
     - 8
     - 2^−6
     - 1.0 is 64
   * - E_mid, I and Q
     - 10
     - 2^−7
     -
   * - W broadcast, I and Q
     - 8
     - 2^−6
     - 1.0 is 64
   * - E_out and symbol, I and Q
     - 8
     - 2^−6
     -
   * - ε
     - 12
     - 2^−10
     - R = 1.0, fixed
   * - ε · E_mid
     - 12
     - 2^−10
     -
   * - gradient term, pair sum
     - 13, 14
     - 2^−10
     -
   * - tap accumulator
     - 20
     - 2^−18
     - broadcast tap = rs(acc, 12)
   * - g = 0.5 · tanh(4 · E_out)
     - 8
     - 2^−7
     - largest code 64
   * - P components
     - 18
     - 2^−12
     - δ = 1.0
   * - h
     - 20
     - 2^−12
     -
   * - d
     - 21, unsigned
     - 2^−12
     -
   * - r = 1/d
     - 18, unsigned
     - 2^−16
     -
   * - K
     - 18
     - 2^−14
     -
   * - e
     - 14
     - 2^−10
     -
   * - W accumulator
     - 16
     - 2^−14
     - broadcast W = rs(W, 8)

Filter. For symbol n of a lane, with x(m) the m-th valid T/2 sample of the
polarization and tap i = 0 to TAPS−1:

    E_mid = sat(rnd(Σ_i h(i) · x(2n+1−i), 4), 10), for I and Q separately.

Samples 2n and 2n+1 are those of the current beat. The history holds the
samples of earlier valid beats only.

Butterfly:

    E_out,x = sat(rnd(w_xx · E_mid,x + w_xy · E_mid,y, 7), 8)
    E_out,y = sat(rnd(w_yx · E_mid,x + w_yy · E_mid,y, 7), 8)

A symbol saturates if any of its four components is clamped.

CMA error, with the power p = Σ of the squares of the four E_mid components
(LSB 2^−14) and R·2^14 = 16384:

    ε = sat(rnd(16384 − p, 4), 12)
    ge = sat(rnd(ε · E_mid, 7), 12), for I and Q of each polarization

Sign-data term of tap i, with s_I and s_Q the signs (+1 for a code of zero or
more, −1 below zero) of x(2n+1−i):

    t_I = sat(ge_I · s_I + ge_Q · s_Q, 13)
    t_Q = sat(ge_Q · s_I − ge_I · s_Q, 13)

which is ge · conj(csgn(x)). The clamp matters only for +4096, which two
components of −2048 against two negative signs reach. A term is zero for a symbol whose beat is not
valid. The lane's ``grad_data`` is the sum of the terms of two consecutive
symbols.

Tap update, for each tap component, on each clk_div2 edge that takes a sum:

    S = Σ over the four lanes of grad_data
    acc = sat(acc + rs(S · 2^8, MU_SHIFT), 20)

Reset sets the centre tap (index TAPS/2, rounded down) to 1.0 in I on both
polarizations (acc = 2^18) and every other accumulator to 0.

RLS-NPCA, with λ = 1 − 2^−k (k = ``LAMBDA_SHIFT``), λ's code
L = 4096 − rs(4096, k), and the tanh table
TANH(v) = floor(64 · tanh(v/16) + 0.5) for every 8-bit code v, which is
g = 0.5 · tanh(4 · E_out) with the largest code 64:

    g = TANH of each E_out component
    h_x = rnd(P11 · g_x + P12 · g_y, 7)
    h_y = rnd(conj(P12) · g_x + P22 · g_y, 7)      (each part sat to 20 bits)
    q = rnd(Re(conj(g_x) · h_x + conj(g_y) · h_y), 7), and 0 if negative
    d = min(L + q, 2^21 − 1)
    r = min(floor(2^28 / d), 2^18 − 1)
    K_x = sat(rnd(r · h_x, 14), 18), K_y alike, for I and Q
    e_x = sat(E_mid,x · 8 − rnd(conj(w_xx) · g_x + conj(w_yx) · g_y, 11), 14)
    e_y = sat(E_mid,y · 8 − rnd(conj(w_xy) · g_x + conj(w_yy) · g_y, 11), 14)
    w_ij = sat(w_ij + rnd(K_i · conj(e_j), 10), 16)
    A11 = P11 − rnd(Re(K_x · conj(h_x)), 14), A22 = P22 − rnd(Re(K_y · conj(h_y)), 14)
    A12 = P12 − rnd(K_x · conj(h_y), 14)
    P' = A + rs(A, k) + rs(A, 2k), for each component

Here W is the 16-bit accumulator (LSB 2^−14) and P, A are exact integers. If
any component of P' lies outside 18 bits, or P11' or P22' is zero or less, P
is loaded with δ·I instead (P11 = P22 = 4096, P12 = 0). This keeps P positive
definite: clipping single components can leave a P with a negative gᴴPg, and
d below λ. d is never below L, so r never exceeds 2^18 − 1 and never
saturates in practice. Reset sets W = I (w_xx = w_yy = 16384 in I, others 0)
and P = δ·I.

Lock. Each RLS update judges the E_out of its own symbol, the value from
``npca_data`` that the tanh tables read. With a = abs(I_x), b = abs(Q_x),
c = abs(I_y) and d = abs(Q_y) in codes of 1/64, the update is good if
a + b ≥ 32, c + d ≥ 32 and abs(a − b) + abs(c − d) < ``LOCK_THRESHOLD``.
The sums and the distance are exact (9 bits), and the distance is compared
with all 16 bits of the register. The update's decision product is
z = csgn(E_out,x) · conj(csgn(E_out,y)), where csgn takes the sign of I and
of Q (+1 for a code of zero or more). Re z and Im z are each −2, 0 or +2,
and exactly one of them is zero.

Pipeline
--------

Core edges are numbered from the release edge D of the last core reset
(section "Clocks and resets"): edge t is the t-th clk_core rising edge after
D. clk_div2 rises on the even edges and clk_div4 on the multiples of 4. A beat
sampled at the port on edge c passes these registers:

.. list-table:: Lane pipeline
   :header-rows: 1

   * - edge
     - register
   * - c
     - input register (beat and valid)
   * - c+1
     - filter products, using the lane's tap register as it stood before the edge; history takes the beat if valid
   * - c+2
     - filter partial sums
   * - c+3
     - E_mid
   * - c+4
     - butterfly products, using the lane's matrix register as it stood before the edge; power terms
   * - c+5
     - E_out, driven on ``sym_data`` and ``sym_valid``; ε
   * - c+6
     - ε · E_mid
   * - c+7
     - gradient terms
   * - first even edge after c+7
     - ``grad_data``, the sum of the terms registered on the two edges before it
   * - every multiple of 4
     - ``npca_data``: the E_out register and the E_mid of the same symbol; ``npca_valid`` is that symbol's valid

The lane registers its core reset once on clk_div2 and once on clk_div4, so
its clk_div2 logic leaves reset on edge D+2 and its clk_div4 logic on D+4.
Its tap register first takes ``tap_data`` on edge D+4, its matrix register
takes ``mtx_data`` first on D+8, and ``npca_valid`` is 0 on D+4. The pipeline
registers clear within 10 clk_core edges of reset, which the sequencer's
hold exceeds.

On clk_div2 the top registers the sum of the four ``grad_data`` buses, already
shifted by ``MU_SHIFT``, on the next edge, accumulates it on the edge after,
and the lane's tap register takes the new taps on the third.

On every clk_div4 edge the top registers the four lanes' ``npca_data`` and
``npca_valid`` (the top's NPCA register, whose valid bits are cleared while
the clk_div4 logic is in reset), and the RLS-NPCA reads only that
register. An update starts on an edge that is a slot. The slot counter is 0
after reset, and on every clk_div4 edge it steps to (count + 1) modulo U. An
edge at which the count stood at 0 is a slot. Slot m (m = 0, 1, 2, ...
counted from reset) takes lane m modulo 4, and starts an update if that
lane's valid in the top's NPCA register is 1 and the lock state is not lost.
Counted in clk_div4 edges from the start s:

.. list-table:: RLS pipeline
   :header-rows: 1

   * - clk_div4 edge
     - register
   * - s−1
     - the top's NPCA register takes the lanes' ``npca_data`` and ``npca_valid``
   * - s
     - g, h, the lock judgement (good and z), and E_mid, from the top's NPCA register
   * - s+1
     - d, and Wᴴg
   * - s+2
     - reciprocal, first half
   * - s+3
     - r
   * - s+4
     - K, e
   * - s+5
     - W, lock state and counters, A11 and A22
   * - s+6
     - the lanes' matrix registers, A12
   * - s+7
     - P
   * - next clk_core edge
     - first butterfly product with the new W

d takes ``LAMBDA_SHIFT`` as it stands before edge s+1, and P' as it stands
before edge s+7.

The next update forms h from P in the cycle before its edge s+U. P is written
on edge s+7, so U must be at least 8, and writes of ``UPDATE_INTERVAL`` below
8 store 8. A restore on any edge up to s+7 leaves P = δ·I, and the update's P
is never written after it.

Loop budgets
------------

The architecture limits the tap loop to 18 clk_core cycles from the E_mid
register to the first filter product with new taps, and the matrix loop to 10
clk_div4 cycles from the E_out register to the first butterfly product with
the new W.

.. list-table:: Tap loop, clk_core cycles
   :header-rows: 1

   * - step
     - cycles
   * - power terms, then ε
     - 2
   * - ε · E_mid
     - 1
   * - sign-data terms
     - 1
   * - pair sum into ``grad_data`` at the next clk_div2 edge
     - 1 or 2
   * - top capture of the four-lane sum, shifted by μ
     - 2
   * - accumulate
     - 2
   * - lane tap register
     - 2
   * - first filter product with the new taps
     - 1
   * - total
     - 12 or 13

.. list-table:: Matrix loop, clk_div4 cycles
   :header-rows: 1

   * - step
     - cycles
   * - ``npca_data`` register at the next clk_div4 edge
     - 0.25 to 1
   * - the top's NPCA register
     - 1
   * - tanh table and h = P·g
     - 1
   * - d
     - 1
   * - reciprocal
     - 2
   * - K, with e formed alongside
     - 1
   * - W and P
     - 1
   * - lane matrix register
     - 1
   * - first butterfly product with the new W
     - 0.25
   * - total
     - at most 9.25

The top's NPCA register came with the lane clocks (section "Clocks and
resets"). It keeps the ``npca_data`` crossing free of logic, and it costs
one clk_div4 cycle of the matrix loop, which leaves 0.75 of the limit.

The loops are measured from the ports as follows. ``sym_data`` shows the
filter and butterfly result of every beat, valid or not, so a change of taps
or W shows on the first beat that uses them. A symbol's E_mid register is
loaded three edges after its beat is sampled, and a beat whose first filter
product is registered on edge f appears on ``sym_data`` after edge f+4. For a
single valid beat sampled on edge c, among invalid beats of the same data:

- tap loop = f − (c + 3), where f is the edge that registers the first
  filter product with the new taps. That beat appears on ``sym_data`` after
  edge f + 4, so f is the first edge after which ``sym_data`` changes, less 4.
- matrix loop = (b − (c + 5)) / 4, where b is the edge that registers the
  first butterfly product with the new W. That beat appears after edge b + 1.

With every input component at ±16 (codes), the centre tap at 1.0 gives
E_mid components of ±64, p = 16384 and ε = 0, so the taps hold still and only
the matrix loop moves. Any other amplitude moves the taps, and the tap loop
shows first.

Adaptation control
------------------

The lock state has three values. Acquire is entered at reset, by a restore
and by the acquire command. Both loops adapt in acquire and in locked.

- In acquire the decision products of the current run of good updates are
  summed into S. An update that is not good clears the run and S. After 64
  good updates in a row the state becomes locked if
  abs(Re S) + abs(Im S) < 64, and otherwise the run and S start again.
- In locked, the decision products of every update, good or not, are summed
  into S over blocks of 256 updates counted from the lock. The state becomes
  lost after 16 updates in a row that are not good, or at the end of a block
  with abs(Re S) + abs(Im S) ≥ 256, and the loss-of-lock count increments.
  S is cleared at the end of every block.
- In lost, no RLS update starts and the tap accumulators hold. Only a
  restore or the acquire command leaves lost, and both clear the run and S.

The S that is tested includes the 64th update of the run, or the last update
of the block. A restore or the acquire command clears the run and S in any
state. The acquire command does not drop the update in flight. Whether its
judgement counts in the new run is free.

Adaptation is not held in acquire, so the loops can converge from the reset
values and from a restored snapshot even when the channel has moved since,
and the block reaches lock without any earlier good state.

A QPSK tributary alone on an output has I and Q of equal magnitude, up to
noise. A residual mixture with amplitude ratio ε moves both magnitudes of
each output by ±εA on their own (A is about 33 codes at lock), so half of
the symbols give a distance near 4εA. With ``LOCK_THRESHOLD`` = 24 a run of
64 good updates therefore does not occur for ε above 0.18, a crosstalk of
−15 dB, noise aside. A 45-degree mixture gives distances near 90. Two
outputs carrying one tributary pass the distance test, but their decisions
follow each other and abs(Re S) + abs(Im S) reaches 128 in 64 updates, where
two independent tributaries give a random walk with a standard deviation of
11 in each part. Each limit on S is half of its largest value. The check
assumes independent data on the two tributaries.

The good flag and z are formed from the top's NPCA register and
``LOCK_THRESHOLD`` as they stand before edge s and registered on that edge,
and the lock state reads them on edge s+5, where it is written. One update is in flight at a
time, so the register holds until then, and a write of ``LOCK_THRESHOLD``
applies from the next update that starts. The judgement takes four absolute
values, two differences and a few adders on 8-bit codes, and the sign
products are XORs of sign bits. There is no multiplier. The lock state keeps
S in two 11-bit accumulators and counts the block in 8 bits. Each update
moves abs(Re S) + abs(Im S) by 2 at most, so S stays within ±512 and needs
no clamp.

Gradients and RLS updates are formed only from valid symbols. A long run of
invalid beats therefore leaves taps, W and P unchanged. P can still grow by
1/λ on updates from valid symbols with small g, and the reload of δ·I bounds
it.

A restore loads the taps (acc = tap · 2^12) and W (w = broadcast · 2^8) of
the snapshot, sets P = δ·I and enters acquire. The top drops the RLS update
in flight and drops the four-lane sums that the tap update registers on the
load edge and on the seven clk_div2 edges after it, so that no gradient
formed with the old taps is added to the restored ones.

Acquisition
-----------

From reset, with every beat valid, the block reaches lock within 16,384
clk_core cycles (512 RLS updates at U = 8, 15.4 us). At lock each output
carries a different tributary with crosstalk below −15 dB and EVM below
20%, and 20,000 cycles later below −20 dB and 15%, without a loss of lock.
Crosstalk and EVM are taken over 1,024 cycles (4,096 symbols of each output)
from a least-squares fit of each output on both transmitted tributaries at
the best symbol delay. Crosstalk is the power of the other tributary's term
against the own term, and EVM the rms of the output less its own term,
against the own term.

The bound is the worst case of the reference model over the channels below,
with a margin. It is not shown for other channels. Every channel has QPSK
components of ±0.5 (16 input codes), Gaussian noise of σ = 0.02 per
component before quantization, a T/2 dispersion of j·0.05 on both
neighbours of each sample, and the same Jones matrix on all four lanes,

    e^(jθ) [cos φ e^(jξ), −sin φ e^(jη); sin φ e^(−jη), cos φ e^(−jξ)]

with seeds 1 to 8 and the reset configuration (``MU_SHIFT`` 10,
``LAMBDA_SHIFT`` 3, ``UPDATE_INTERVAL`` 8, ``LOCK_THRESHOLD`` 24). Angles
are in degrees. Sample 2n of a beat is the mean of the previous and the
current symbol, and sample 2n+1 is the current symbol.

.. list-table::
   :header-rows: 1

   * - channel
     - φ
     - ξ
     - η
     - θ
   * - identity
     - 0
     - 0
     - 0
     - 0
   * - 45 degrees
     - 45
     - 0
     - 0
     - 0
   * - 45 degrees, polarizations in quadrature
     - 45
     - 0
     - −90
     - 0
   * - random, seed 11
     - 26.64
     - 52.02
     - 81.38
     - 177.99
   * - random, seed 22
     - 39.49
     - −154.74
     - −174.10
     - −19.94
   * - random, seed 33
     - 16.19
     - 158.05
     - −157.02
     - −79.57
   * - rotating
     - 1.59·10^−4 rad per symbol (5.4 Mrad/s at 34 GBd)
     - 0
     - 0
     - 0

With W held at rows (1, 0) and (1, 0) on the identity channel, so that both
outputs carry one tributary, the block must never lock. W can be held so
only in the model. The model's worst time to lock over the list is 10,296
cycles. Outside the list the limits do not all hold. At σ = 0.04 one run in
56 never locked and another took 50,488 cycles, and at twice the listed
rotation rate the crosstalk 20,000 cycles after lock reached −18.5 dB.
``sim/acquisition/run.sh`` runs the list against the model and fails any run
that misses a limit. The runs and their figures are in the record
"Acquisition and lock of the reference model".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - clk_core
     - 0.941 ns
     - port, southwest corner, and each lane's clk_core pin
   * - clk_div2
     - 1.882 ns
     - clock gate passing counts 0 and 2, the hub's for the top's registers and each lane's own for the lane's
   * - clk_div4
     - 3.764 ns
     - clock gate passing count 0, at the hub and in each lane
   * - clk_ring
     - 10 ns
     - port, asynchronous to the others

The hub holds a two-bit counter on clk_core and three identical clock gates
(ICG cells). The clk_div4 gate is enabled while the counter stands at 3, so
clk_div4 rises with the clk_core edge that brings the counter to 0. The
clk_div2 gate is enabled while bit 0 is 1, so clk_div2 rises with the edges
that bring it to 0 and 2. The clk_core gate is enabled by a register that
holds 1, so that all three clocks leave the hub through the same cell with a
registered enable and start with the same delay. Every rising edge of
clk_div4 is then a rising edge of clk_div2 and of clk_core. In test_mode the
gates' test enable (SE) passes clk_core on all three outputs. The hub's
gates clock only the top's own registers.

Each lane has two clock pins, clk_core and clk_ring, and makes its divided
clocks itself. The top feeds every lane's clk_core pin straight from its
clk_core trunk, not through the hub's gates. The lane's clock root
(``u_clock_root``) holds three gates of the same cell as the hub's, fed by
the lane's clk_core pin, with the scan bypass on test_mode. Its clk_core
gate takes its enable from a flop that holds 1 (``u_core_enable``), as in the
hub, and its divided gates take theirs from the divider phase:

- ``div_phase`` carries the hub's divider count two clk_core edges ahead.
  It comes from the lead count (``lane_phase``) in the top's reset
  sequencer, a register on the top's clk_core tree.
- The lane registers ``div_phase`` on an ordinary register of its clk_core
  tree (``phase_capture``), so no port of the lane is captured at its root.
- On the next edge a two-bit register at the root (``divider_count``) loads
  ``phase_capture``, and the gate enables are decoded from it as in the hub
  (clk_div2 from bit 0, clk_div4 where it stands at 3).

These two stages use up the lead, so during every clk_core cycle the lane's
enables equal the hub's, and all five gate sets of the block pass the same
clk_core pulses.

Root registers. The hub's divider counter and block clock enable, and in
each lane the two bits of its count and ``u_core_enable``, take clk_core at
the pin (the lane's own pin in a lane) beside the gates' clock pins, because
they set the gates' enables. Every other register is on its own clock's
tree, the reset synchronizers, the sequencer and ``phase_capture`` among
them. The top's tree registers are clocked some 400 ps (SS) after the hub's
root, and a lane's tree registers after the lane's root by its gate and tree
(up to 250 ps at SS by the insertion budget). A path from a root register
into the tree would fail hold by about that much, so no tree register reads
a root register. The sequencer keeps its own copy of the divider count for
that reason, and the lane's enables reach only its gates. In both levels
the scan chain that holds root registers passes them just before its end:
the last root register feeds a lock-up latch (``scan_lockup_N``, a DLLx1 on
the pin's clock, open while clk_core is low), and the latch feeds the
chain's last flop, a tree register, which drives the scan output. The latch
hands the root registers' shift data on half a clk_core period later, so
the link into the tree holds, and the scan output follows a tree register,
as its port budget assumes. In functional mode the latch's output reaches
only that flop's scan input. The clock report checks the root registers
against the gates' clock pins and lists them apart from the clk_core
domain.

Why the divided clocks are made in the lanes. Up to release 1.0 the three
core clocks left the hub's gates and reached each lane on three pins
through branches of their own, and the top brought them to each lane's pins
within 20 ps. The lane was closed alone with its pins as ideal sources, but
in flat timing every crossing inside a lane between clk_core and a divided
clock also carried the derate of the top's separate branches from the hub
to the pins. On release 1.0's sign-off databases, read flat at SS, each
branch spread by 22.5 to 27.4 ps between its late and early arrivals, about
27 ps a crossing, which the lane alone never sees. Flat timing failed setup
by 19.8 ps at SS inside the lanes (tenth attempt, 165 endpoints, worst from
a matrix coefficient into a butterfly product in ``u_lane_2``), although
the clock report held the three clocks within 17.0 ps at each lane's pins.
The clocks therefore now part inside the lane. Every path inside a lane
shares its clock path up to the lane's gates, so flat timing inside a lane
is the lane's own timing, and no allowance for the top's pin offsets is
needed at either edge. Only the crossings at the lane boundary still see
separate branches (section "Timing").

The architecture's earlier fix was taken no further. It kept three clock
pins and moved the tap and matrix crossings off the arithmetic with
clk_core copies of the tap and matrix registers. The copies' fourth trial
added 8.6% of lane cell area, which the lane outline fixed at RTL freeze
holds only at 63.0% planned utilization against the specification's 58%,
and their extra loop cycle kept the rotating channel of the bench's
``acquire_rotated`` run from reaching the decision sum (record "Lane
crossings off the arithmetic (trial)"). The lane clocks leave the lane's
datapath, the tap loop and the outline as they were, and add the top's
NPCA register to the matrix loop (section "Loop budgets").

Core reset. ``rst_core_n`` enters a two-flop reset synchronizer on the
clk_core tree (asynchronous assertion, synchronous release). A sequencer on
the clk_core tree drives one reset level that each domain registers on its own
clock (clk_core, clk_div2, clk_div4), so every domain sees a registered
synchronous reset while the divided clocks keep running. The sequencer:

- asserts the level on the first clk_core edge of the reset,
- clears the lead count on the 6th clk_core edge of the reset, and again on
  the third edge after the synchronizer releases, where its release count
  reads 2 (the release clear). The divider counter takes each clear through
  two registers and is cleared two edges later, when every domain already
  holds its reset. A clear to 0 only lengthens the current divided cycle, so
  no domain sees a short one. The sequencer's copy of the count is cleared on
  the same edge as the divider and then counts with it,
- after the synchronizer releases (two edges after the pin), counts 14
  clk_core edges and then releases the level on the next edge that brings its
  copy of the count to 3, so that the domain registers release together on the
  following edge D, which is a rising edge of clk_div4.

Every reset, however short, passes the release clear, so D is the 19th
clk_core edge after ``rst_core_n`` rises. The edges of a reset are counted at
the synchronizer's output, which asserts with the pin and releases two edges
after it. The chip enables of all SRAMs are gated by a register on the
clk_core tree, which takes the synchronizer's output on every edge, so they
change only on a clock edge of the SRAMs. An SRAM can still be written on the
first clk_core edge after ``rst_core_n`` falls, and never from the second.

The lanes' clock roots have no reset. Their capture register and count
follow ``div_phase`` on every edge, in a core reset and out of it, and the
lead count keeps its distance of two edges through every clear. During a
core reset the lanes' gates therefore keep passing the same pulses as the
hub's, and the lanes' divided-clock logic takes its reset on them.

The sequencer's record of the reset edges has no reset of its own. At power-up
the 6th-edge clear can therefore come on an earlier edge of the reset, or not
at all. While the reset lasts, the sequencer also clears the lead count on
every edge on which it stands at 3, and the divider takes each such clear
two edges later. That changes nothing once the two agree. After power-up or
scan, the first clear comes within four edges of the start of a reset that
leaves the synchronizer low for four edges or more, and for a shorter reset
on the release clear. The lanes' enables are unknown until two edges after
the lead count's first clear, and from then on the lanes' gates pass the
hub's pulses. Clears that come close together after power-up or scan can
hold clk_div4 for ten edges or more, so the clk_div4 domain may then take its
reset only after the release clear. It sees no short cycle meanwhile. In a
simulation from random initial values, a synchronizer whose pin is already
low at time zero also keeps its initial value until the first clk_core
edge. The edge six before the first ``sym_valid`` is D only if the beat
sampled on D+1 is valid.

Ring reset. ``rst_ring_n`` enters a two-flop reset synchronizer on clk_ring.
Its registered level resets the ring logic of every node.

Crossings between the ring and core sides. Each node's core requests cross
by a toggle handshake: the ring half holds address and data stable and
toggles a request, the core half synchronizes the request with two flops,
acts once and toggles an acknowledge that the ring half synchronizes with two
flops. Each reset enters the other domain through a plain two-flop data
synchronizer, so no flop outside a synchronizer samples a reset that changes
asynchronously to its clock. A half that sees the other side's reset enters a
hold, and each hold is signalled to the other half through one more two-flop
synchronizer. A half leaves its hold only once it has seen the other half
hold, and the request toggle and the acknowledge are cleared one cycle after
the hold begins, so either reset clears both halves and a request can neither
run twice nor be replayed. Holding each half only while the other reset is
seen is not enough, because a core reset shorter than the synchronizer delay
can then let a held write run twice. A request pending on the ring side when
the core reset is seen completes with an error response. The ring half keeps
answering with an error for some clk_ring cycles after the core reset ends,
which covers the core half's own synchronizer delay. The window at the port is
given in the interface note, section "Control ring".

Floorplan
---------

The SRAM views are abstracts, but ASAP7 is a FinFET process in which fins
and gates run in one direction over the whole die, so an SRAM turned by 90
degrees could not be built. Every SRAM stands upright (R0, MY, MX or R180)
and the floorplan script refuses any other orientation. The plan's upright
arrangement is the baseline: the three capture SRAMs stand in a bay at the
east end of the die, and the snapshot SRAMs stand in the strip.

- Lanes: four ``aeq_lane`` R0 in a row along the north edge, channels of 6 um
  between them (at most 12), 6 um of die margin west of lane 0 and 4 um north
  of the row.
- Lane outline: the final cell area at 58% of the core, about 1.13:1 (width
  to height). Scan flops, repair, the clock tree and hold buffers add about
  12% to the synthesized area (the first lane, whose core held its
  synthesized area at 58%, came to 65.0% after its clock tree), so the core
  is the synthesized 4,190.9 um² times 1.12, over 0.58: 95.8 x 84.5 um, and
  the die 97.96 x 86.67 um. The routed lane from this outline holds 59.0% of
  its core. The first estimate was 26,000 cells at 0.15 um² (6,700 um²,
  about 87 x 77 um).
- Strip: 80 um tall under the lanes. The 128x64 (16.72 x 21.6 um) stands
  upright near the centre with its pins facing west toward the RLS logic, and
  the 64x256 (33.25 x 46.8 um) stands at the west end, mirrored (MY) so that
  its pins face east toward the tap update. The top's logic fills the band
  beside them. The placer puts the ring, resets and test control at the west
  end and the tap update's registers under lane 0 beside the tap snapshot
  SRAM (x 13 to 136 um in the fourth top placement). The lanes leave the top only M7 above them,
  which runs north-south, so every horizontal wire of the top runs in the
  strip. A strip of 50 um could not route the top's 80,000 instances (17,366
  of 19,980 congestion markers of its global route lay over the lanes).
- Channels and north margin: the channels have no rows and carry a hard
  blockage up to the north core edge, since a cell there could reach the
  strip or the next channel only by a wire across a lane. The north margin is
  blocked while the logic is placed, so that it holds the symbol port buffers
  and few others. Repair after placement still put six buffers there, two of
  them on lane 3's ring return. With cells allowed there, 7,561 of 11,544 units of horizontal
  overflow lay over the lanes (``runs/top_route.rst``, fourth attempt).
- Tap snapshot SRAM: at the centre it blocked M1 to M4 over 47 of the strip's
  80 um in the column that about 2,100 nets cross, and left only M6 there
  (3,953 units of overflow). At the west end about 500 nets cross it, and the
  tap update's registers are placed beside it.
- Capture bay: the three 256x128 (16.72 x 84 um) upright side by side east of
  lane 3, 4 um halos, pins facing west toward the capture registers.
- Die: 6 + 3 x 104.06 + 97.96 + 6 + 66.2 = 488.4 um wide (lane pitch on the
  0.192 um grid, then the capture bay) and 80 + 86.67 + 4 = 170.7 um tall,
  about 2.9:1, which is 83,370 um². This outline is fixed at RTL freeze.
- Pins: ``smp_*`` on the south edge under each lane, ``sym_*`` on the north
  edge over each lane, the ring, resets, test and scan pins on the west edge,
  clk_core at the southwest corner.

Clock distribution: clk_core enters at the southwest corner and runs on a
buffered trunk along the strip to the hub, which stands among the strip's
registers under the middle of the lane row, since they are the only
registers that its gates clock. The trunk feeds the hub's gates and, through
branches that leave it beside the hub, each lane's clk_core pin, so no lane
clock passes the hub's gates. The route from the pin to the farthest lane
pin, lane 3's, is about 450 um and runs east and north only. Only clk_core
and clk_ring enter a lane. Each lane makes clk_div2 and clk_div4 at its root
(section "Clocks and resets") and balances its clk_div2 and clk_div4
registers to its clk_core registers, within 30 ps on their mean arrivals.
The top balances its own registers of each clock to the lanes' tree
latency in ps, which is the arrival at a lane's clk_core pin plus the
latency that the lane's timing view gives behind that pin. The lanes' root
registers are no part of that latency, and a lane is never delayed to meet
a slower top tree, because the lanes set the insertion.

.. list-table:: Insertion budget, SS, clk_core (limit 595 ps)
   :header-rows: 1

   * - share
     - ps
   * - port buffer, trunk and distribution, southwest corner to lane 3's clk_core pin (about 450 um of route)
     - 345
   * - lane gate
     - 50
   * - lane tree after its gate
     - 200
   * - total
     - 595

Lane 3 is the worst case. Its share allows about 0.77 ps/um over some
450 um of route, and the trunk's layer and repeater spacing are chosen from
the rates measured on release 1.0 to stay within it. There the route to
lane 3's pin took 325.1 ps at SS (late), of which 40.6 ps was the hub's
gate, so about 285 ps was trunk and branch. The divided clocks take the
same route and a gate of the same cell, and their trees are balanced to
clk_core, so they stay within 30 ps of the clk_core budget against their
limit of 714 ps. The top's registers follow the lanes' latency. Skew is at
most 100 ps within each domain, and between clk_core and a divided clock at
the flops of every crossing, taken flat across both levels. Clock slew is
at most 60 ps at TT. Trees use LVT buffers of the BUFx12 class on M5 and
M6.

The tree stage gives the trunks a non-default rule of double spacing at the
minimum width, since the kit forbids even multiples of the minimum width on
those layers. At the top the rule is taken off every clock net before
global routing, because the global router drops such rules one congested
net at a time and repeats its 30 overflow iterations after each (GRT-0273,
30 minutes a net on the top). The top's trunk therefore routes at the
default spacing, which misses the plan's shielding intent for it. Kept on
the trunk and the lanes' branches alone (17 nets), the rule held through a
trial global route without GRT-0273, but the route stage does not use that
yet.

The top's clock stage of release 1.0 settled these points, which do not
depend on how the lanes are fed:

- The hub cells (the gates and the registers clocked straight from the pin)
  are fixed together in the strip before global placement.
- The trunk is a chain of LVT BUFx12f that starts with a buffer at the pin.
  The port's driver is a BUFx2, and a first buffer 46 um from the pin left it
  a wire of 23 ps at SS. At release 1.0 the trunk had a buffer every 100 um
  and ran 239 um from the pin to the hub.
- The gates are the same LVT ICGx4 at the hub and in the lanes, so that the
  clocks leave every root with equal delay. An ICGx1 took 156 ps at SS with
  its load.
- Setup is repaired with the slow corner alone and hold in a stage of its own
  with the fast corner alone. With both corners in one session the generated
  clocks mix the corners' latencies, and repair chased a path 335 ps short
  that met timing at each corner.
- The tree builder grows one tree over the top's registers of each clock,
  from a buffer beside the clock's gate.
- The leaves are then tidied. Registers that the tree builder hung on an
  upper level get a leaf buffer of their own, a leaf whose registers spread
  over more than 60 um (width plus height) is split into sibling leaves fed
  from the same net (at 100 um, one leaf kept a register 62 um from its
  other seven and read 100 ps of clock slew at TT), each leaf buffer stands
  at the centre of its registers, and a tree branch longer than 100 um gets
  repeaters on its own input. The tree builder had left the nine clk_ring
  port registers of ``ring_out_data`` on a leaf 400 um from its buffer, with
  a clock slew of 760 ps at SS on placement parasitics. Each SRAM clock pin
  (25 fF) then gets a leaf buffer of its own beside it, fed from the net of
  the nearest leaf of its clock's tree, so that it is clocked with the
  registers beside it. On a shared leaf, the capture SRAM at the east end
  took its clock 102 ps after that leaf's input and set the worst clk_core
  insertion of the sixth attempt (756.5 ps at SS).
- The leaves added after the tree builder spread each tree again, so every
  leaf more than 20 ps ahead of the latest leaf of its clock gets delay
  buffers in front of it.
- Long clock nets under the lanes route badly. At release 1.0 one buffer
  for two lane pairs left a 208 um net that the router laid over 402 um
  (127 ps at SS), and 104 um nets along the lanes' south edge were taken
  45 um south on M2 to M4, so no lane branch net spanned more than about
  52 um. A buffer at each lane pin added 28 ps in front of the lane's own
  port buffer.

Release 1.0 also aligned the three clocks at each lane's pins, with delay
buffers in front of a lane's pin in the clock stage and again in the ECO
stage's setup round. Those steps belonged to the three-pin lanes and have
no counterpart now.

Power: lanes have M1 rails and M5 and M6 straps, with supply pins on M6. The
top adds M7 straps over everything and macro grids for the SRAMs. The
static-drop limit of 3% is shared 1% to the lane and 2% to the top, with
4 mW per 256x128 and 1.5 mW per other SRAM. Routing uses M1 to M6 in the
lanes and M1 to M7 in the top. At most 25% of cells are SLVT.

Timing
------

Every timing target is at SS (0.63 V, 100 C) with 5% OCV, and hold also at
FF. Setup uncertainty is 3% of each period and hold uncertainty 10 ps. The
three core clocks are synchronous and every path among them is timed. Paths
between clk_ring and the core clocks pass synchronizers or handshakes and are
bounded with ``set_max_delay -ignore_clock_latency`` at one clk_core period,
with ``set_false_path -hold``. Port budgets: 376 ps of input delay on
``smp_*``, 423 ps of output delay on ``sym_*``, 5 ns on ``ring_*``, counted
from the mean clock arrival at the port registers. Scan shift runs at 100 MHz
on clk_core and clk_ring with the dividers bypassed.

clk_div2 and clk_div4 are generated clocks on the outputs of their gates,
with ``-edges {1 2 5}`` and ``{1 2 9}`` of clk_core. The lane's constraints
put them on the lane's own gates and the top's on the hub's. Flat timing
puts them on every gate of their kind, the hub's and each lane's, so that
common path pessimism removal reaches each lane's gates. In shift mode
test_mode holds every gate open, and each gate output carries a copy of the
100 MHz shift clock (``clk_core_hub`` behind the hub's clk_core gate,
``clk_core_lane`` behind a lane's). OpenSTA passes no edge through a gate
whose test enable is held high, so such a copy starts at the gate with no
source latency. That is harmless within one level but not across the
hierarchy, where a lane's gate stands some 300 ps down the trunk. Flat timing
in shift mode therefore makes no copies: test_mode is held high on every load
except the gates' test enables, the gates pass clk_core, and every register
is timed on clk_core through its own tree.

No allowance is taken beyond these uncertainties. Up to release 1.0 the
lane's constraints carried 35 ps of hold allowance between any two
different core clocks, on top of the 10 ps of hold uncertainty. It covered
the offsets of the three clocks at the lane's pins, which the top held to
20 ps, and the early and late derates of the top's separate branches from
the hub to those pins (5% each of about 150 ps at FF). With the divided
clocks made at the lane's root, the lane's paths share their clock path up
to its gates, and the allowance is removed. Both levels now take the 10 ps
of hold uncertainty and 3% of each period for setup, in both modes and at
every corner.

Crossings at the lane boundary. Between the top and a lane, the launch and
capture clocks part on the top's clk_core trunk, so flat timing derates the
two branches apart, as it did inside the lanes up to release 1.0. These
crossings therefore run from register to register:

.. list-table::
   :header-rows: 1

   * - crossing
     - launched by
     - captured by
     - between them
   * - ``tap_data``
     - the top's tap broadcast registers, the hub's clk_div2
     - the lane's tap register, the lane's clk_div2
     - wire and buffers
   * - ``mtx_data``
     - the top's matrix broadcast registers, the hub's clk_div4
     - the lane's matrix register, the lane's clk_div4
     - wire and buffers
   * - ``npca_data``, ``npca_valid``
     - the lane's NPCA sample register, the lane's clk_div4
     - the top's NPCA register, the hub's clk_div4
     - wire and buffers
   * - ``div_phase``
     - the lead count, the top's clk_core tree
     - ``phase_capture``, the lane's clk_core tree
     - wire and buffers
   * - ``grad_data``
     - the lane's gradient register, the lane's clk_div2
     - the tap update's capture register, the hub's clk_div2
     - the four-lane sum and the shift by μ

The gradient return is the one crossing that still carries logic, since
the tap update registers the four-lane sum already shifted by μ (section
"Pipeline"). A plain capture register in front of the sum takes 896 more
flops, and with it the top's own logic synthesized to 51,827 cells against
the sign-off limit of 51,000 (``make top-synth`` during the lane clocks
change), so the sum stays where it is and the path keeps its clk_div2
period through a timing exception.

The lane's timing views state every core port against the lane's clk_core
pin, its only core clock pin, and their arcs include the lane's gate and
tree. At the top a crossing on a divided clock is therefore timed from one
clk_core edge to the next. For the wire-only crossings that is stricter
than the real capture edge for setup, and for hold it is the same edge, so
they take no exception. The gradient return takes one. The lane launches
``grad_data`` from registers on its own clk_div2, so the port changes only
on clk_div2 edges, and the top's functional constraints move the launch of
the paths through the lanes' ``grad_data`` pins back by one clk_core cycle
(``set_multicycle_path 2 -setup -start`` and ``1 -hold -start`` from
clk_core to clk_div2). The divider-phase simulation asserts that every
change of each lane's ``grad_data`` falls on a rising edge of that lane's
clk_div2, and fails on a copy whose lane 2 registers its gradients on
clk_core. Flat timing sees the lanes' registers on clk_div2 itself, times
the same paths on their real clocks and takes no exception.

Lane port budgets
~~~~~~~~~~~~~~~~~

The lane is closed alone, so each port that faces the top gets a share of
the period of the clock that the port is timed on as an external delay.
``tap_data`` and ``grad_data`` are timed on the lane's clk_div2 and
``mtx_data`` and ``npca_*`` on its clk_div4, both generated at the lane's
gates, and the other core ports on clk_core. Like the block's budgets, the
delay counts from the mean arrival of that clock at the lane's registers
(in shift mode, for the clk_core ports, from ``clk_core_lane``). The lane
keeps the period less the external delay and the clock's setup
uncertainty. The budgets are those of release 1.0, with ``div_phase``
added.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - timed on
     - outside the lane
     - left to the lane
     - lane's worst setup slack at SS, new build
   * - ``tap_data``
     - in
     - the lane's clk_div2, 1,882 ps
     - 1/2, 941 ps
     - 884.5 ps
     - 690.2 ps
   * - ``grad_data``
     - out
     - the lane's clk_div2
     - 1/2, 941 ps
     - 884.5 ps
     - 628.0 ps
   * - ``mtx_data``
     - in
     - the lane's clk_div4, 3,764 ps
     - 1/2, 1,882 ps
     - 1,769 ps
     - 1,568.4 ps
   * - ``npca_data``, ``npca_valid``
     - out
     - the lane's clk_div4
     - 3/4, 2,823 ps
     - 828 ps
     - 536.2 ps
   * - ``cap_*``
     - out
     - clk_core, 941 ps
     - 1/2, 470.5 ps
     - 442.2 ps
     - 205.2 ps
   * - ``div_phase``
     - in
     - clk_core
     - 1/2, 470.5 ps
     - 442.2 ps
     - 207.6 ps

The slack column was read in an sta session of ours on the netlist and the
SS parasitics of the lane's sign-off run of the new build, with these
constraints.
The shares follow from what stands on each side of the boundary:

- ``tap_data`` and ``mtx_data`` run from the top's broadcast registers to the
  lane's tap and matrix registers, which take the pins with nothing before
  them but their synchronous reset. Each side has only wire and buffers,
  and on the top's side each register drives all four lanes (the taps from
  the tap update under lane 0). An even split of the period is the plain
  choice, and it leaves the lane far more than its register needs.
- ``grad_data`` leaves the lane straight from its clk_div2 register. On the
  top's side the four lanes' buses are summed and shifted by μ into the tap
  update's register in the same cycle, across the die from lane 3, so the
  top gets half the period. That path was the top's worst in setup in its
  sign-off run at commit eeba526 (``u_lane_3/grad_data[126]``, −2.8 ps at
  SS).
- ``npca_data`` also leaves the lane straight from its clk_div4 register,
  and the top takes it into its NPCA register with only wire between. The
  top keeps the three quarters of the clk_div4 period that it had when the
  tanh table and h = P·g stood behind the port, so the lane's closure does
  not change, and the lane keeps one clk_core period less the uncertainty.
- ``cap_*`` are registered copies of the lane's beats, and the top's capture
  word registers take them on the next clk_core edge, so each side gets
  half a clk_core period.
- ``div_phase`` runs from the lead count to ``phase_capture``, both on
  clk_core, so each side gets half a clk_core period.

The shares are written as fractions of the period, so in shift mode, where
every clock runs at 10 ns, they give 5 ns (7.5 ns on ``npca_*``). The
sample, symbol and ring ports keep the block's budgets, ``rst_core_n`` and
``lane_id`` the sample budget of 376 ps, ``rst_ring_n`` 376 ps of clk_ring,
and the scan pins half a period of their chain's clock. The top times its
side through the lane's timing view, whose arcs carry the lane's real
delays, so these shares bind the lane's own closure and the top's run
judges the rest.

Size
----

The first synthesis of both levels (Yosys through ORFS, WC corner, no ABC,
LVT, RVT and SLVT cells) gave these counts, against the plan's 26,000 cells
per lane and 17,000 for the top's own logic:

.. list-table::
   :header-rows: 1

   * - TAPS
     - lane cells
     - lane cell area
     - top's own cells
   * - 4
     - 34,408
     - 4,230 um²
     - 85,006
   * - 5
     - 38,428
     - 4,730 um²
     - 86,959

TAPS = 4 comes nearest the lane estimate, so ``aeq_pkg`` sets it. The top's
own logic is five times its estimate, and TAPS hardly moves it. The first
RLS-NPCA gave every pipeline stage multipliers of its own (69,000 cells).
Sharing 19 multipliers over the stages, since only one update is in flight
and U is at least 8, brought the top's own logic to 78,805 cells.

P is now written on edge s+7, and its products run on the multipliers that
form K, so the RLS-NPCA has 16 multipliers:

- four of 19 x 20 bits for g·h, r·h and K·hᴴ
- eight of 18 x 14 bits and four of 19 x 15 bits for P·g, Wᴴg and K·eᴴ

With this, and the tap update's carry-select accumulate, the top's own logic
synthesizes to 70,619 cells (``make top-synth``, TAPS = 4). That is still
four times the estimate and over the sign-off limit of 51,000 cells. The
twelve products of K·eᴴ all fall in the cycle before edge s+5, so twelve
multipliers of 18 x 14 class are the floor while W is written on that edge,
and the lane's recipe maps each to about seven cells per partial-product bit.

The top's synthesis therefore maps its divided-clock arithmetic for area. The
tap update (clk_div2) and the RLS-NPCA with its reciprocal (clk_div4) take
radix-4 Booth multipliers, carry-save trees on the kit's full adder and area
mapping in ABC, while the clk_core logic keeps its mapping for 941 ps. No
clk_core path runs through these units. The top's own logic then
synthesizes to 49,730 cells and 6,075 um² of cell area, SRAMs aside
(``make top-synth``, TAPS = 4). Without buffers and ties that is 47,135
cells, within the sign-off limit of 51,000 and still about 2.8 times the
estimate of 17,000. The RLS-NPCA holds 32,375 of these cells, the tap update
8,156 and the reciprocal 4,642 (``runs/synthesis.rst``).

RTL freeze
----------

The RTL is frozen at commit 783aed2. The outline above is derived from it and
fixed with it. From here on an RTL change needs a reason from a report, a
review or a failing test, and its commit names that reason.

The lane clocks are such a change, made after release 1.0 for its flat
setup miss inside the lanes (section "Clocks and resets"). They leave the
lane's datapath and outline as they are.

Test
----

Scan chains are formed by clock family (clk_core with its divided clocks, and
clk_ring apart), at most 1,000 flops each, stitched by location, and never
end on a synchronizer's first stage. The lane has five clk_core chains and
one clk_ring chain, and the top has eight chains of its own.
