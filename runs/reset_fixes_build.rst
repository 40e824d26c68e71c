Short-reset, STATUS and SRAM enable build
=========================================

Three faults of the top were mended in its RTL and constraints: the reset
sequencer's release clear (15c9822), the clk_core copy of the lock state
that ``STATUS`` reads (3a1e5dd), and the SRAM enable as a register on the
clk_core tree (3b074b0). The lane's RTL is unchanged. Their tests are in
``bench.rst``, section "Short resets, STATUS and the SRAM enable". Both
levels were laid out again on a new machine, since no earlier build folder
was left.

How it ran
----------

``build/`` was linked to an empty folder under /var/cache. The lane ran
``make lane-final lane-abstract THREADS=12`` and the top ``make top-final
THREADS=12`` up to its route stage, in the working checkout while commits
15c9822 to caabc29 landed. Each of those stages ran on inputs equal to
caabc29's. Then
``make -j2 signoff THREADS=12`` ran from a fresh clone at caabc29 on the same
build folder. It found every stage up to the top's route by its content
signature and ran the top from its ECO setup round on, then every sign-off
step. The lane's figures that the release 1.1 build's records give
(``release_11_build.rst``) came out the same: 39,643 placed cells, −0.4 ps
in the final stage, +3.4 ps of setup and +12.8 ps of hold at sign-off.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - stage
     - this build
     - release 1.1 build
   * - synthesis
     - 50,112 cells
     - 49,998
   * - placement, setup at SS, ideal clocks
     - clk_core −189.0, clk_div2 −66.4, clk_div4 +238.2 ps
     - not recorded there
   * - clock tree and repair
     - clk_core +5.7, clk_div2 +45.7 ps; hold +11.6 ps at FF after the hold
       stage, on placement parasitics
     -
   * - global route
     - −60.7 ps, −14.6 ps after repair; detailed route 2,152 s, 0 DRC markers
     - −111.0, +0.1 after repair
   * - ECO setup round (SS)
     - −28.5 ps before, +11.4 ps on estimates
     -
   * - first hold round (FF)
     - −122.7 ps before, −112.6 ps on estimates, −113.0 ps routed
     - −31.9 ps routed
   * - Vt swaps
     - setup +5.2 ps at SS, hold −112.9 ps at FF after 1,456 hold swaps
     -
   * - second hold round (FF)
     - −112.9 ps before, +10.0 ps on estimates, +7.3 ps routed (2,125 s, 0
       DRC markers)
     - +9.0 ps
   * - final
     - 65,924 cells, 57.9% of the core; setup +7.2 ps at SS; clk_core
       insertion at SS min 180.4, mean 556.0, max 679.0 ps
     - clk_core max 617.8 ps

The first hold round did not converge. Its repair stopped at −112.6 ps with
``RSZ-0064`` on ``u_capture.word_sym_data[75]``, a capture register fed by
lane 2's ``cap_sym_data[11]``, whose setup slack at FF is +912.7 ps. In a
scratch session on the ECO setup database, the same repair with
``-allow_setup_violations`` or with ``-max_buffer_percent 100`` stopped at
the same figure, while four BUFx2 cells put in front of that register by
hand took 11 ps each. At FF, that register's clock leaf arrives at 456.6 ps
on the extraction and lane 2's clk_core pin at 168.1 to 191.6 ps. With the
platform's wire values on placement they read 407.5 and 259.2 ps, so the
routed tree moved the two about 117 ps apart. The hold misses of the round
were spread over the top (``u_capture``, ``npca_sample_data``, ``u_rls``,
``u_registers``, scan inputs), as late top leaves would give. The second
round, on the swapped and fully routed database, repaired every endpoint.
Neither repair was changed for this build.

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
     - SIGNOFF FAIL on clocks, electrical and record, 26 checks pass
     - +7.2 ps
     - +7.0 ps

The top's failing items, from the tool's lines:

::

   fail slew/func/TT: 229.2 ps (at most 60), ring_out_data[13]$_SDFF_PN0_/CLK; 7 of 2748 pins over
   fail slew/func/SS: 1 pins over; worst _099780_/B 0.3344 ns (at most 0.32)
   fail capacitance/func/FF: 1 pins over; worst _060660_/Y 23.14 fF (at most 23.04)
   fail excepted_endpoints: 1034, recorded as 1042 (within 0.02)

The shift mode fails on the same pins. The seven clock pins are the top's
ring return registers ``ring_out_data[11]`` to ``[14]`` and their leaf,
``clkbuf_3_7_0_clk_ring`` (BUFx12f at x 252.8 um, registers from x 225.3 to
280.6 um). The slew pin is a full adder of the tap update on
``grad_data[660]``, which lane 2's output drives with no buffer. On the
release 1.1 build the top passed all three (clock slew 50.6 ps at TT). In
sta on the final database with sign-off's SPEF at SS, that leaf net carries
52.45 fF for four sinks within 28 um of its driver, all at y 76.4 to 77.0 um
beside the lanes' south edge, and takes 79.8 ps of wire delay and 238.8 ps
of slew at ``ring_out_data[13]``, so the routed net detours. None of the
three was traced further, and no ``--record`` run was made on a failing
top.

Further top figures: 50,103 synthesized cells by the sign-off count
(47,608 without buffers and ties, against 51,000), 60,910 placed, IR drop
0.85%, DRC and LVS pass, coverage 99.5% of lines and 98.3% of branches,
mutants 28 of 30 and 18 of 20, gate simulation 24 of 24.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - **FAIL** at FF in both modes on one endpoint: hold −8.1 ps (func) and
       −7.4 ps (shift) from ``scan_in[26]`` to
       ``u_registers.core_read_data[1]$_SDFFE_PN0P_/SI``. SS passes: setup
       +3.4 ps, hold +2.1 ps. The worst crossing inside a lane is +6.0 ps.
   * - clock report
     - **FAIL** at SS and FF, see below
   * - divider phase, four-state, scan shift, views check
     - PASS
   * - annotation test, targets
     - PASS (lane utilization 59.7%, SLVT 20.3% of both levels' cells, IR
       drop 0.30% + 0.85%)

The clock report, from the tool's lines:

::

   clock SS clk_core: 6856 registers, insertion 416.0 / 475.2 / 679.0 ps (min early, mean, max late), limit 595 ps, skew 190.0 ps, limit 100
   clock SS clk_core: earliest u_lane_3/u_fir.partial[0][44]$_DFF_P_/CLK, latest u_capture.word_stamp[5]$_DFF_P_/CLK
   clock SS clk_ring: 410 registers, insertion 347.3 / 421.5 / 538.4 ps (min early, mean, max late), limit none, skew 134.7 ps, limit 100
   clock FF clk_core: 6856 registers, insertion 268.6 / 309.4 / 459.5 ps (min early, mean, max late), limit 595 ps, skew 144.5 ps, limit 100
   clock FF clk_ring: 410 registers, insertion 226.1 / 274.5 / 378.5 ps (min early, mean, max late), limit none, skew 115.6 ps, limit 100

clk_div2 (42.9 ps at SS) and clk_div4 (92.3 ps) skew pass, and so does every
crossing (80.8 ps at most). The latest clk_ring register is
``ring_out_data[13]``, on the leaf of the clock slew miss.

Not done
--------

- The top's misses above were not worked on. Each has its row in
  ``signoff/pending``.
- ``signoff run --release`` was not run.
- The stages up to the top's route ran in the working checkout, not in the
  clone; their inputs are those of caabc29.
