Acquisition and lock of the reference model
===========================================

The matrix loop alone separates the two polarizations, since the tap loop's
error on the summed power does not see a unitary mixture. We ran the
bit-accurate model (``tb/aeq_model.sv``) from reset through a fixed list of
channels and judged its outputs against the transmitted tributaries. The
harness is ``sim/acquisition/run.sh``. It builds the model with Verilator,
drives all four lanes from the bench's channel model with a general Jones
matrix, and fits each output of each 1,024-cycle window by least squares on
both transmitted tributaries at every symbol delay up to 15. The fit gives
the crosstalk of each output (power of the other tributary against its own,
in dB) and its EVM against its own tributary alone. Icarus 13 cannot compile
the model ("Subroutine ports with unpacked dimensions are not yet
supported"), so the harness uses Verilator only.

The study below found the lock rule and two settings at fault. The
specification has since taken the proposed rule, the tanh table and the
reset values, and the model follows it. ``run.sh`` now runs the model as it
stands, from its reset configuration, and ``make acquisition`` runs it as a
step of ``make ci``. The whole list, 64 runs and three builds, takes 40 s on
3 cores. ``SETTINGS`` can replace the configuration for a study, but the
limits are stated only for the reset configuration.

Channel list
------------

Every run uses the bench's symbol amplitude (±0.5 per component), noise of
σ = 0.02 per component, a dispersion tap of 0.05, and seeds 1 to 8 (lane l
takes seed × (l + 1)). All four lanes see the same Jones matrix
e^(jθ) [cos φ e^(jξ), −sin φ e^(jη); sin φ e^(−jη), cos φ e^(−jξ)], the form
of Yi et al., "Experimental Investigation on Low-Complexity Adaptive Equalizer
Including RSOP Tracking and Phase Recovery for 112 Gb/s PDM-QPSK Transmission
System", Section 2.

.. list-table::
   :header-rows: 1

   * - channel
     - φ
     - ξ
     - η
     - θ
     - note
   * - ``identity``
     - 0
     - 0
     - 0
     - 0
     -
   * - ``rotation_45``
     - 45
     - 0
     - 0
     - 0
     - the mean NPCA update is zero here
   * - ``rotation_45_quadrature``
     - 45
     - 0
     - −90
     - 0
     - 90 degrees between the polarizations
   * - ``random_11``
     - 26.64
     - 52.02
     - 81.38
     - 177.99
     - drawn from seed 11
   * - ``random_22``
     - 39.49
     - −154.74
     - −174.10
     - −19.94
     - drawn from seed 22
   * - ``random_33``
     - 16.19
     - 158.05
     - −157.02
     - −79.57
     - drawn from seed 33
   * - ``rotating``
     - 0 + 1.59·10^−4 n
     - 0
     - 0
     - 0
     - 1.59·10^−4 rad per symbol, which is per clk_core cycle of a lane (5.4 Mrad/s at 34 GBd)
   * - ``same_tributary``
     - 0
     - 0
     - 0
     - 0
     - W held at rows (1, 0) and (1, 0), so both outputs carry tributary x; must not lock

Angles are in degrees. The random matrices take (a, b, c, d) uniform on the
unit sphere and θ uniform. The same-tributary probe samples on the symbol
without dispersion and sets ``MU_SHIFT`` to 15, so that the taps stay near
their reset values and both outputs are clean copies of one tributary.

A run passes when lock comes within 16,384 clk_core cycles of the release
edge, the window that starts at lock has both outputs on different
tributaries with crosstalk below −15 dB and EVM below 20%, the window
20,000 cycles later has crosstalk below −20 dB and EVM below 15%, and lock
is never lost. Cycles are also symbols per lane, since every beat is valid.

Results
-------

Worst case of each channel over the eight seeds. "Before" is the model
ahead of the change (commit cb2ca5d). "Now" is ``make acquisition`` on the
model that carries the rule, which gave the same 64 results, line for line,
as the study's patched copy with the proposed settings:

.. list-table::
   :header-rows: 1

   * - channel
     - cycles to lock, before
     - crosstalk at lock (dB), before
     - EVM at lock, before
     - cycles to lock, now
     - crosstalk at lock / later (dB), now
     - EVM at lock / later, now
   * - ``identity``
     - 2,072
     - −25.3
     - 48%
     - 5,560
     - −32.6 / −33.6
     - 8.2% / 6.3%
   * - ``rotation_45``
     - 2,072
     - −0.0
     - 157%
     - 7,608
     - −32.5 / −32.1
     - 9.1% / 7.2%
   * - ``rotation_45_quadrature``
     - 2,072
     - −0.2
     - 156%
     - 7,544
     - −31.8 / −32.6
     - 9.2% / 7.3%
   * - ``random_11``
     - 2,072
     - −5.5
     - 107%
     - 6,904
     - −32.5 / −32.7
     - 9.2% / 8.1%
   * - ``random_22``
     - 2,072
     - −1.1
     - 156%
     - 10,296
     - −31.1 / −34.9
     - 9.4% / 8.4%
   * - ``random_33``
     - 2,072
     - −11.0
     - 109%
     - 9,240
     - −29.1 / −30.5
     - 11.7% / 8.5%
   * - ``rotating``
     - 2,072
     - −7.6
     - 72%
     - 5,752
     - −23.9 / −22.4
     - 10.5% / 9.8%
   * - ``same_tributary``
     - no lock
     -
     -
     - no lock
     -
     -

The model before the change failed 56 of 64 runs, and it passes all 64
now. Before, every run locked after exactly 64 RLS updates, the least that
the lock rule allows, whatever the channel:

::

   LOCK rotation_45_1 edge 2072 updates 64 symbols_per_lane 2072
   AT_LOCK rotation_45_1 xt_x -0.2 xt_y -0.4 evm_x 140.2 evm_y 135.3 own 10 delay 6 6
   LATER rotation_45_1 edge 22072 xt_x -6.4 xt_y -6.4 evm_x 48.7 evm_y 48.7 own 01 delay 6 6

Now the same run locks on separated outputs, and the slowest run of the
list is ``random_22`` with seed 2:

::

   LOCK rotation_45_1 edge 6648 updates 207 symbols_per_lane 6648
   AT_LOCK rotation_45_1 xt_x -36.2 xt_y -34.1 evm_x 8.7 evm_y 8.7 own 10 delay 6 6 gain 1.020 0.999
   LATER rotation_45_1 edge 26648 xt_x -35.2 xt_y -38.2 evm_x 6.9 evm_y 6.8 own 10 delay 6 6 gain 1.029 1.016
   LOCK random_22_2 edge 10296 updates 321 symbols_per_lane 10296
   worst lock over the list: 10296 clk_core cycles
   ACQUISITION PASS

Cause
-----

**The lock metric.** An update was good in the model before the change when
the sum of the magnitudes of the four components of e = E_mid − Wᴴg was
below ``LOCK_THRESHOLD`` (512, which is 0.5). The symbols sit at ±0.5, where tanh
is nearly linear (tanh(0.5)/0.5 = 0.924), so e stays small for any unitary W,
mixed or not. Under a 45-degree mixture with W = I a component of E_out is 0
or ±0.707, and e = x − tanh(x) is at most 0.098 per component, 0.39 in sum,
below the threshold. The metric therefore passes a mixed output.

**Slow separation.** At 45 degrees W = I is a stationary point of the NPCA
update, and the loop leaves it only as fast as noise and the curvature of g
allow. The force per update scales with (1 − λ) and with how far g departs
from a straight line at the symbol level. ``LAMBDA_SHIFT`` = 6 gives
λ = 0.984, a memory of 64 updates or 2,048 clk_core cycles, where the
reference's simulation and experiment use λ = 0.85 (Section 3), and with
one update every 32 cycles the loop is slow in cycles as well. A trace of
the model before the change (``rotation_45``, seed 1) shows the mixture held for over
20,000 cycles:

::

   TRACE rotation_45 edge 8192 lock 1 updates 255 xt_x -0.2 xt_y -0.2 evm_x 98.7
   TRACE rotation_45 edge 24576 lock 1 updates 767 xt_x -8.2 xt_y -8.2 evm_x 39.7
   TRACE rotation_45 edge 40960 lock 1 updates 1279 xt_x -22.9 xt_y -22.7 evm_x 9.4

With ``+lambda_shift=3`` and nothing else changed, the same run is below
−17 dB at cycle 12,288.

We measured the separation time, the start of the first window from which
both outputs stay below −15 dB on different tributaries, for ``rotation_45``
over seeds 1 to 12 in runs of 80,000 cycles, changing one setting at a time.
Each figure is the ``SEPARATED`` line of the harness binary built from the
model before the change, run with ``+phi=45 +seed=N +max_edges=80000
+lock_bound=100000 +after_lock=200000`` and the setting's plusargs:

.. list-table::
   :header-rows: 1

   * - setting
     - median (cycles)
     - worst (cycles)
     - not separated by 60,000
   * - before the change (``LAMBDA_SHIFT`` 6, table 128 tanh(v/64))
     - 36,865
     - 61,441
     - 1 of 12
   * - ``LAMBDA_SHIFT`` 5
     - 40,961
     - 66,561
     - 1
   * - ``LAMBDA_SHIFT`` 4
     - 18,433
     - 25,601
     - 0
   * - ``LAMBDA_SHIFT`` 3
     - 10,241
     - 14,337
     - 0
   * - ``LAMBDA_SHIFT`` 2
     - 7,169
     - 8,193
     - 0
   * - table 64 tanh(v/16), ``LAMBDA_SHIFT`` 6
     - 10,241
     - 23,553
     - 0
   * - table 64 tanh(v/32), ``LAMBDA_SHIFT`` 3
     - 5,121
     - 7,169
     - 0
   * - table 64 tanh(v/16), ``LAMBDA_SHIFT`` 3
     - 4,097
     - 6,145
     - 0
   * - ``MU_SHIFT`` 8
     - 39,937
     - 55,297
     - 0
   * - ``MU_SHIFT`` 12
     - 48,129
     - not within 80,000
     - 3
   * - initial P = 0.25 I
     - 37,889
     - 65,537
     - 3
   * - initial P = 4 I
     - 43,009
     - 67,585
     - 2
   * - ``UPDATE_INTERVAL`` 15
     - not within 80,000
     - not within 80,000 (one seed at 77,825)
     - 12
   * - centre tap on the symbol (``+on_symbol``)
     - 36,865
     - 62,465
     - 3

μ and δ do not move the separation time, and U stretches it. λ and the
table's scale are the two settings at the cause.

``LAMBDA_SHIFT`` 5 is no faster than 6. At 6 the P matrix loses positive
definiteness and is reloaded with δ·I about once every 210 updates (524
reloads in about 108,600 updates over the list with the new lock rule, 168
in 39,400 with the old one), and each reload restores a large gain
for a while, which we take to be the reason. At 3 there was no reload in
76,400 updates. One reload,
printed by a scratch copy of the model, shows P collapsed below its expected
level of about 150 codes:

::

   edge 7876  P11 8  P22 1  P12 -167 -145j  ->  P11' 4  P22' -7   (codes of 2^-12)

At λ = 0.984, P settles near (1 − λ) over the mean power of g, 0.036 (150
codes), where one LSB of rounding in K·hᴴ is near one percent of P per
update. We did not prove that this is the mechanism.

Lock rule alone, with the old settings, shows what each setting contributes
(worst over eight seeds, ``SETTINGS=... LOCK_BOUND=100000 run.sh``, where
``+tanh_scale=1 +tanh_gain=1`` loads the old table 128 tanh(v/64)):

.. list-table::
   :header-rows: 1

   * - settings
     - worst lock, static channels (cycles)
     - ``rotating``
   * - ``LAMBDA_SHIFT`` 6, table 128 tanh(v/64)
     - 79,160 (``rotation_45``)
     - 2 of 8 never lock, the rest lock near −13 dB and lose lock
   * - ``LAMBDA_SHIFT`` 3, table 128 tanh(v/64)
     - 31,416 (``rotation_45_quadrature``)
     - 5 of 8 never lock, the rest lock near −13 dB and fail later
   * - ``LAMBDA_SHIFT`` 6, table 64 tanh(v/16)
     - 25,848 (``rotation_45``)
     - 4 of 8 never lock, the rest lock near −14 dB and lose lock
   * - ``LAMBDA_SHIFT`` 3, table 64 tanh(v/16)
     - 10,296 (``random_22``)
     - all lock within 5,752 cycles, −22.4 dB after 20,000 cycles

The rotating channel needs both: with a weak g the restoring force is too
small to follow 5.1·10^−3 rad per update, and with λ = 0.984 the memory is
too long.

Comparison with the reference
-----------------------------

The model's RLS-NPCA follows equations (16), (17) and (20) to (23) of the
reference term by term (E_out = W·E_mid, e = E_mid − Wᴴg, h = P·g,
K = h/(λ + gᴴh), P = Tri[P − K·hᴴ]/λ, W += K·eᴴ), with g = tanh on I and Q
apart. We checked the fixed-point scaling of each product against the
formats and found it consistent. The departures are these:

- λ is 1 − 2^−3 = 0.875 at reset (0.984 before the change) against the
  reference's 0.85
- one update every U = 8 clk_div4 cycles from one lane's symbol, one symbol
  in 128 of the block, where the reference updates on every symbol
- 1/λ is the series A + rs(A, k) + rs(A, 2k), low by 0.0004% at k = 6 and
  0.2% at k = 3 before the floor of rs
- q below zero is taken as zero, d and r saturate, and P is reloaded when it
  leaves its format or its diagonal is zero or less
- the butterfly uses the 8-bit broadcast W, a floor of the 16-bit
  accumulator that e uses
- the lock metric is the project's own

The reference normalizes E_mid as the tap loop does (summed power 1), so its
symbols also sit at ±0.5, and it does not state a scale for the argument of
tanh.

Fix
---

The study proposed three changes, which the specification and the model
now carry:

- ``LAMBDA_SHIFT`` reset value 3 (λ = 0.875, the nearest to the reference's
  0.85)
- tanh table TANH(v) = floor(64 · tanh(v/16) + 0.5), which is
  g = 0.5 · tanh(4 · E_out) with the largest code 64. The gain 0.5 keeps the
  mean power of g, and so the levels of P, h and K, close to those of the
  old table
- the lock rule below, with ``LOCK_THRESHOLD`` reset value 24 (E_out codes
  of 1/64)

The lock rule judges the E_out of each update's own symbol, the value that
the tanh tables read. With a = abs(I_x), b = abs(Q_x), c = abs(I_y) and
d = abs(Q_y), an update is good when a + b and c + d are at least 32 and
abs(a − b) + abs(c − d) is below ``LOCK_THRESHOLD``. A single tributary on
an output has I and Q of equal magnitude. A residual mixture of amplitude ε
moves both magnitudes by ±εA independently, so half of its symbols give a
distance near 4εA. With A about 33 codes at lock, 24 codes rejects ε
above 0.18 (−15 dB) in any run of 64 updates, noise aside.

At σ = 0.02 the distance of locked outputs averaged 3.6 to 3.7 codes, at
most 16, over 11,875 updates each of ``identity`` and ``rotation_45``
(seed 3), and at most 20 in ``rotating``. At σ = 0.04 it averaged 6.6 and
reached 24 in one update of 4,000.

Two outputs on one tributary pass the distance test, so the decisions of the
two outputs are also compared. The sum of csgn(E_out,x) · conj(csgn(E_out,y))
over the 64 good updates must stay below 64 in abs(Re) + abs(Im). It
reaches 128 for one tributary and has a standard deviation of 11 per part
for two. In locked the same sum over blocks of 256 updates must stay below
256.

The rule needs no multiplier. A scratch synthesis of the judgement and lock
state (Yosys and ABC on the kit's RVT cells, outside the flow) gave 558 cells
with 41 flops, against 368 cells with 8 flops for the old ones. In the
RTL the change touches two reset values in ``aeq_pkg``, the table generator
and ``aeq_tanh_table``, the lock judgement in ``aeq_rls`` and the lock state
in ``aeq_lock_state``.

In the model the judgement is ``lock_measure``, on the E_out of the
update's own symbol when the update starts, and the lock state is
``commit_update``, 20 clk_core cycles later. The table is computed from the
specification's formula in the constructor. No code of the table lies
within 0.006 of a rounding boundary, so the model and the table generator
agree code for code. The model keeps the specification's reset values as
its own constants and no longer takes them from ``aeq_pkg``, so a wrong
reset value in the RTL shows in the comparison.

Over the list the model locks within 10,296 cycles (321 updates). A run of
40 seeds per channel outside the list gave 11,352 cycles for the static
channels and 13,272 for ``rotating``. The specification's bound of 16,384
cycles (512 updates at U = 8) is the one that the harness checks.

Bad inputs
----------

Each run of ``run.sh`` also builds two copies of the model with a wrong
lock rule and requires the harness to fail them. The copies are made with
``git apply``, because CI does not install ``patch``:

- ``blind_distance.patch`` takes every update as good. It locks
  ``rotation_45`` after 2,072 cycles at −3.0 dB, and the harness reports
  ``FAIL mixed_at_lock evm_at_lock``.
- ``blind_cross.patch`` drops the decision check. It locks the same-tributary
  probe after 2,072 cycles with both outputs on tributary x (``own 00``), and
  the harness reports ``FAIL locked``.

We also ran the harness twice on scratch copies of the checkout, with
``SEEDS=1``. With ``blind_distance.patch`` applied to the model itself, every
channel but the same-tributary probe failed (``rotation_45`` at −2.5 dB and
116.6% EVM at lock), and the harness stopped when it could not make the
wrong copy, since the patch no longer applies. With ``blind_distance.patch``
replaced by a patch that changes only the first comment line, the run ended
as it must:

::

   the harness passed a lock rule that accepts mixed outputs
   RESULT blind_distance PASS
   RESULT blind_cross FAIL locked
   acquisition checks failed
   ACQUISITION FAIL

Not run and open points
-----------------------

- The harness runs the model alone. The RTL is held to the model by the
  bench, whose ``acquire_rotated`` run also judges the RTL's outputs at lock
  on three channels of the list (see the bench record). No synthesis or
  sign-off of the RTL with the new rule was run for this record.
- One noise level is in the list. At σ = 0.04 the model locked in
  55 of 56 runs within 100,000 cycles, the slowest after 50,488 (the listed
  bound does not hold there). In the other (``random_33``, seed 1) the two
  polarization filters settled one symbol apart (best delays 6 and 7),
  after which no W separates the tributaries, and crosstalk stayed at
  −10.8 dB for 120,000 cycles. The tap loop can choose a symbol timing for each polarization on
  its own. At σ = 0.02 this was seen only in the first windows.
- At twice the listed rate (3.18·10^−4 rad per symbol) 5 of 8 seeds end
  near −18.5 dB, over the −20 dB limit, and at four times none lock.
- After a loss of lock the loops hold while the polarization keeps turning,
  so a rotating channel leaves the outputs fully mixed until a restore or
  the acquire command.
- The tap loop fixes only the summed power, so the two outputs can carry
  different levels (25 and 41 codes in one run with the stronger table).
  The per-output form of the distance test allows for this.
- The decision check assumes independent data on the two tributaries.
- The bench's channel model puts sample 2n+1 halfway between symbols and
  sample 2n on the previous symbol, the reverse of its comment, so the
  reset centre tap starts on a halfway sample. Sampling on the symbol
  (``+on_symbol``) did not shorten separation.
- Phase noise, frequency offset, PMD and restore after loss of lock were not
  simulated.
