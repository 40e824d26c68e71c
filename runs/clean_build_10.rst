Tenth attempt: one make signoff from a clean clone at 857a23b
=============================================================

Two changes since the ninth attempt (``clean_build_9.rst``), each aimed at
one of its failing own checks:

- ``flow/eco.tcl``: in the ECO setup round, a top clock leaf that the tree
  stage padded with delay buffers, and whose registers read within 12 ps of
  their clock's insertion limit at SS on the extraction, loses the delay
  buffer next to it. Cause, read in a flat session on the ninth attempt's
  sign-off runs: ``u_capture.word_smp_data[95]`` took clk_core through two
  delay buffers (``clock_leaf_delay25204`` and ``25205``, 50.8 and 24.2 ps
  early, 57.5 and 27.3 ps late) in front of ``clkbuf_leaf_26_core_clock``,
  which the tree stage had added on placement parasitics to bring that leaf
  to the latest one. After routing it was the latest itself, at 595.5 ps of
  late arrival against 595.
- ``scripts/flat_timing.tcl`` (flat timing and the clock report): a driver
  listed by OpenSTA's annotation report counts as unannotated only when its
  pin is on a net. The 154 full-adder outputs that the floorplan leaves
  open are listed apart, by cell and pin. Any line of the report that is
  neither a count nor a pin fails the check, and so does a listing that
  does not add up to the report's counts. ``make flat-annotation-test``
  runs the count on the sign-off SPEF, where it must pass, and on a copy
  with the sections of 20 nets cut out, where it must fail.

Build
-----

``git clone /work/main``, ``build/`` linked to an empty folder under
/var/cache, then ``make -j2 signoff THREADS=12`` at 857a23b: both levels from
synthesis to GDS, the sign-off command on each, then divider phase,
four-state, scan shift, the views readback and the own checks. It ran for
3 h 17 min: the lane's final database after 24 min, the top's after 1 h
57 min, and the sign-off runs and own checks in the remaining 1 h 20 min.
The make exited with an error because one own check, flat timing, failed.

The lane's stage logs repeat the eighth attempt's line for line, run times
aside. Its sign-off run read SIGNOFF PASS, 28 checks, with the recorded
figures (setup +7.0 ps at SS, hold +1.6 ps at FF, 39,817 placed cells).

The top's stage logs repeat the ninth attempt's up to the ECO setup round,
where the new step took out seven delay buffers::

    eco: clkbuf_leaf_26_core_clock registers at 592.2 ps at SS against 595, delay buffer clock_leaf_delay25205 taken out
    eco: clkbuf_leaf_25_core_clock registers at 589.2 ps at SS against 595, delay buffer clock_leaf_delay25207 taken out
    eco: clkbuf_leaf_18_core_clock registers at 590.3 ps at SS against 595, delay buffer clock_leaf_delay25218 taken out
    ...
    eco: 7 delay buffers taken out in front of late clock leaves
    timing: eco ss, repaired on estimates, setup at SS WNS 7.7 ps, TNS 0.0 ps, 0 failing endpoints
    timing: eco ff, before, hold at FF WNS -26.2 ps, TNS -1006.9 ps, 93 failing endpoints
    eco: detailed route 1593 s, 0 DRC markers
    timing: eco ff, after, hold at FF WNS 2.2 ps, TNS 0.0 ps, 0 failing endpoints
    eco: 1263 cells swapped to a slower flavor for hold
    timing: eco swap ss, after, setup at SS WNS 8.5 ps, TNS 0.0 ps, 0 failing endpoints
    electrical: eco swap ss, after, 0 slew, 0 capacitance, 0 fanout misses
    final: 65396 cells, 47726 um2, 57.8% of the core, SLVT 10.3% of cells

The ECO estimate of the leaf's registers (592.2 ps) read 3.3 ps under the
clock report's figure (595.5 ps) on the ninth attempt, which is why the
margin is 12 ps and not a few. The hold round started from −26.2 ps at FF
on 93 endpoints (the ninth attempt's restart from the same figure on 102)
and ended at +2.2 ps, against +5.9 ps on the ninth.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - ninth attempt (restart at 92c998e)
     - tenth attempt (857a23b)
   * - ``aeq_lane`` sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``aeq_top`` sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - top setup at SS, hold at FF
     - +6.7 and +6.9 ps
     - +8.5 and +6.6 ps
   * - top worst slew at SS, clock slew at TT
     - 0.313 ns, 53.3 ps
     - 0.305 ns (``u_clocking.u_hub.u_core_enable/SI``), 51.5 ps
   * - top IR drop, power at TT
     - 0.85%, 112.2 mW
     - 0.85%, 112.0 mW
   * - clk_core insertion and skew at SS
     - 595.5 ps (over 595), 93.5 ps
     - 590.8 ps, 89.6 ps
   * - clocks at the lanes' pins, SS
     - 17.8, 8.1, 7.4, 4.2 ps
     - 17.0, 10.5, 7.5, 2.9 ps
   * - clock report
     - FAIL (insertion, 154 drivers)
     - PASS at SS and FF
   * - flat timing, func SS setup
     - −20.1 ps, 169 endpoints
     - −19.8 ps, 165 endpoints
   * - flat timing, hold (worst)
     - +3.4 ps func FF
     - +2.9 ps func FF
   * - unannotated drivers on nets
     - 154 counted
     - 0 (154 open pins listed apart)
   * - divider phase, four-state, scan shift, views readback
     - pass
     - pass
   * - targets
     - pass
     - pass

The clock report's lines at SS::

    clock SS clk_core: 6845 registers, insertion 430.7 / 494.0 / 590.8 ps (min early, mean, max late), limit 595 ps, skew 89.6 ps, limit 100
    clock SS clk_core: earliest u_lane_2/u_cma_error.power[0][26]$_DFF_P_/CLK, latest u_capture.word_smp_data[74]$_DFF_P_/CLK, latest late arrival u_capture.word_smp_data[74]$_DFF_P_/CLK
    clock SS lane u_lane_0 pins: clk_core 322.9, clk_div2 325.4, clk_div4 339.9 ps, spread 17.0 ps, limit 20
    clock report func SS PASS

Flat timing still fails on setup at SS in the functional mode, inside the
lanes, between clk_core and the divided clocks::

    flat func SS setup clk_core     WNS     -19.8 ps  TNS     -1038.2 ps     160 failing
    flat func SS setup clk_core         64 failing from clk_div4 to D in lane
    flat func SS setup clk_core         89 failing from clk_div2 to D in lane
    flat func SS setup clk_div2     WNS      -6.3 ps  TNS       -16.9 ps       5 failing
    flat func SS setup worst path -19.8 ps from u_lane_2/u_matrix.matrix_coefficients[59]$_SDFF_PN0_/QN to u_lane_2/u_butterfly.product_real[1][18]$_DFF_P_/D
    flat timing func SS FAIL

Hold is met in both modes at SS and FF, and setup in the shift mode and at
FF. The cause is the one recorded on the ninth attempt (the derate of the
top's separate branches from the hub, about 27 ps a crossing at SS). The
architecture's clk_core copies of the tap and matrix registers were tried
again on the lane (``lane_crossings.rst``, fourth trial) and do not fit the
fixed outline at 58%.

The annotation test of the own checks::

    flat func SS: 0 unannotated and 0 partly annotated drivers on nets, 154 listed output pins without a net not counted
    flat func SS: 20 unannotated and 0 partly annotated drivers on nets, 154 listed output pins without a net not counted
    flat annotation test: the damaged SPEF fails as it must
    FLAT ANNOTATION TEST PASS

Worst paths at sign-off, functional mode (the sign-off runs' timing
reports; setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - level
     - check
     - slack
     - from
     - to
   * - ``aeq_lane``
     - setup
     - +7.0 ps
     - ``u_taps.tap_coefficients[26]`` (clk_div2)
     - ``u_fir.product_imag[1][58]`` (clk_core)
   * - ``aeq_lane``
     - hold
     - +1.6 ps
     - ``u_butterfly.sym_data[24]``
     - ``u_npca_sample.npca_data[64]``
   * - ``aeq_top``
     - setup
     - +8.5 ps
     - ``u_ring_node.u_core_port.core_address[1]``
     - ``u_snapshot.tap_read_data[11]``
   * - ``aeq_top``
     - hold
     - +6.6 ps
     - ``u_lane_3`` (its capture output)
     - ``u_capture.word_smp_data[172]``

The lane's worst setup path is a tap crossing into a filter product, the
kind of path that flat timing fails inside the lanes.

Release bars
------------

``signoff run --release`` on the same build, at each level in an output
folder of its own and from the same clone: SIGNOFF PASS at both levels
with the release bars applied (lane 28 checks, top 30 checks; both reports
mark the run as a release). The top's pending file then held the project's
own rows for flat timing and the clock report, which the sign-off command
does not judge. This build is release 1.0.

Not run
-------

- Flat timing at TT; the own checks read SS and FF only.
- Mutants and coverage ran inside the sign-off runs only. The survivors of
  ``bench.rst`` are unchanged (lane 1, 16, 90, 101 and 106; top 10, 100 and
  106).
