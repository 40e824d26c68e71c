Release 1.1 build
=================

Both levels were rebuilt on the lane clocks RTL, with the lane's timing view
that carries arcs on every core port. We ran ``make -j2 signoff THREADS=12``
from a fresh clone at 2437045, with ``build/`` linked under /var/cache. The
lane's layout came out as on the lane clocks build, stage for stage.

Four faults showed up on this build. Each was fixed, and the steps after
the fix were run again in a second clone on a copy of the same build
folder. Only the new stages ran there, since no earlier stage's inputs had
changed:

- **Top hold at FF.** The first hold round read +10.0 ps on estimates and
  −31.9 ps once routed, on 92 endpoints. Most were the lanes'
  ``cap_sym_data`` into ``u_capture.word_sym_data``. That round repairs
  while the setup round's 517 changed nets are still unrouted, clock
  leaves among them. A second hold round now runs on the swapped
  database, whose nets are all routed (``eco_hold_routed``, c1959cc). It
  read −29.6 ps before, +10.0 ps on estimates and +9.0 ps after its
  detailed route (2,042 s, 0 DRC markers).
- **Lane shift budgets.** The lane's shift mode missed setup by 10.5 ns on
  ``mtx_data`` and 20.6 ns on ``npca_data``, because the port file sizes
  the divided ports by 2 and 4 clk_core periods. The shift file now sets
  them again on clk_core's period (f27fedc). No layout stage reads it.
- **Top tree, clk_ring.** The top now balances to the lanes' clk_ring pins
  (2437045). It put in 4 delay buffers for a gap of 107.8 ps, and clk_ring
  skew fell from 133.8 ps to 62.5 ps.
- **Flat shift constraints.** Flat timing in shift makes no gate clock
  copies (0949fab).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - result
     - setup, SS
     - hold, FF
   * - ``aeq_lane``
     - SIGNOFF PASS, 27 checks
     - +3.4 ps
     - +12.8 ps
   * - ``aeq_top``
     - SIGNOFF PASS, 28 checks, ``--record`` at 9f70d22
     - +13.9 ps
     - +9.0 ps

Further top figures from the same run:

- 49,998 synthesized cells and 60,682 placed.
- No slew or capacitance miss at any corner.
- Clock slew 50.6 ps at TT.
- IR drop 0.85%.
- DRC and LVS pass.

The top's first sign-off run, on the database before the second hold
round, failed hold by 29.6 ps at FF on the ``cap_sym_data`` paths.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - PASS in both modes at SS and FF. Setup +3.4 ps at SS (func), hold
       +8.0 ps at SS and +1.2 ps at FF. The worst crossing inside a lane is
       +6.1 ps at SS, the same as the lane alone (+6.0 on the lane clocks
       build, −19.8 at release 1.0).
   * - clock report
     - **FAIL** at SS, see below
   * - divider phase, four-state, scan shift, views check, annotation test, targets
     - PASS

Flat timing on the database before the second hold round failed hold by
28.3 ps at FF on the same paths as the top's sign-off.

The clock report at SS, from the tool's lines:

::

   clock SS clk_core: 6855 registers, insertion 433.9 / 498.7 / 617.8 ps (min early, mean, max late), limit 595 ps, skew 112.2 ps, limit 100
   clock SS clk_core: earliest u_lane_3/u_fir.partial[0][44]$_DFF_P_/CLK, latest u_capture.word_stamp[27]$_DFF_P_/CLK
   clock SS clk_div4: 1812 registers, insertion 440.2 / 506.9 / 627.6 ps (min early, mean, max late), limit 714 ps, skew 115.2 ps, limit 100
   clock SS clk_ring: 410 registers, insertion 383.9 / 453.4 / 502.1 ps (min early, mean, max late), limit none, skew 62.5 ps, limit 100

At FF, clk_core skew is 82.1 ps and clk_div4 skew 81.6 ps. Every crossing's
skew passes (57.6 ps at most). The lanes' root registers sit at 311.7 to
358.3 ps, so the lanes' clk_core pins arrive 46 ps apart. The top's final
stage reads its clk_core registers from 201.5 ps to 617.8 ps, with a mean of
563.9 ps. The tree stage balanced that mean on placement estimates, and
after routing the top's late leaves stand some 60 ps above the lanes' latest
registers. A fix needs the top's tree built again: shorter padding on the
late leaves and the lanes' branches evened out. It was not tried on this
build, so the clock report stays in ``signoff/pending``.

Not done
--------

- ``signoff run --release`` was not run, and release 1.1 is not named,
  because the clock report fails.
- The sign-off, own-check and record runs come from three commits (f27fedc,
  then 9f70d22 for the record). Those commits changed only the top's ECO
  stages, the lane's shift constraints, ``signoff/pending`` and records, so
  this is not one ``make signoff`` at one commit.
- The pictures of the lane and of the top's placement were not made again.
