Eighth attempt: both levels from a clean checkout, SIGNOFF PASS at both
======================================================================

``make -j2 signoff THREADS=12`` ran in a checkout of main laid anew at
commit a3687b0, with ``build/`` linked to an empty folder under /var/cache.
Two commits reached it while the lane and the top's first stages ran, both
before the top's Vt-swap stages, the first stage that reads them: the
Vt-swap round's slew guard (c7a4178) and one reader for its cell files
(fa8d6e3). A third (099cee0) removed the top's slew row from
``signoff/pending`` once the flow's own electrical report after the swap
stages read 0 slew misses, before the make reached the top's sign-off run.
Every stage ran on the content of the last of these commits, so ``make
signoff`` there finds every stage up to date.

Both levels read SIGNOFF PASS in that make; the own checks divider phase,
four-state, scan shift, views readback and targets pass; flat timing and
the clock report fail (below). The make ends with "own checks failed:
flat-timing clock-report".

Stage times (file times of the stage databases): lane from synthesis to its
timing views 21 min; top floorplan 17:50, placement 17:57, clock tree 18:02,
route 18:37 (detailed route 1707 s), ECO setup round 18:40, ECO hold round
19:07 (detailed route 1538 s), Vt-swap stages 19:13, final and GDS 19:15.
Sign-off: lane 16 min, top 35 min.

Lane
----

The lane came out as the rebuild's lane at e998c0f: the same synthesis
count, the same clock insertion and the same sign-off figures, so
``runs/signoff.csv`` did not change on ``--record``::

    34046 4.19E+03 cells
    route: detailed route 349 s, 0 DRC markers
    final: 40915 cells, 4881 um2, 60.3% of the core, SLVT 21.1% of cells
    timing: final, setup at SS WNS 7.0 ps, TNS 0.0 ps, 0 failing endpoints
    timing: final, hold at FF WNS -0.9 ps, TNS -0.9 ps, 1 failing endpoints
    clock: final, clk_core insertion min 168.6 mean 179.3 max 193.1 ps
    SIGNOFF PASS aeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The flow's final stage reads hold −0.9 ps at FF where sign-off reads
+1.6 ps on the same database; the difference was not
traced. ``signoff run signoff/aeq_lane.toml --release`` on the same build
(own output folder): SIGNOFF PASS, 28 passed, the release bars applied.

Top up to the Vt swaps
----------------------

Each stage up to the ECO's hold round printed the branch rebuild's and the
ECO setup build's lines (``top_branch_rebuild.rst``,
``top_electrical_eco.rst``)::

    place: 63148 instances, 17.3% of the free area, SLVT 10.5% of cells
    timing: clk_core WNS 0.7 ps, TNS 0.0 ps, 0 failing endpoints       (clock tree)
    timing: global route, repaired, setup at SS WNS -5.8 ps, TNS -17.6 ps, 6 failing endpoints
    route: detailed route 1707 s, 0 DRC markers
    timing: eco ss, before, setup at SS WNS -80.7 ps, TNS -793.6 ps, 27 failing endpoints
    timing: eco ss, repaired on estimates, setup at SS WNS 7.1 ps, TNS 0.0 ps, 0 failing endpoints
    eco: detailed route 1538 s, 0 DRC markers
    timing: eco ff, after, hold at FF WNS -10.0 ps, TNS -10.2 ps, 2 failing endpoints

Vt swaps: the slew guard
------------------------

Cause, from the ECO setup build: the hold session of the Vt-swap round
moved two SDFHx1 scan flops (``u_rls.u_lock_state.run_count[0]`` and
``u_capture.word_sym_data[72]``) from L to R, and their nets went over the
slew limit at SS (8 pins, worst 0.347 ns against 0.32). The hold session
runs at FF, where these slews are far from the limit, so it could not see
them.

Change (``flow/eco_swap.tcl``): the setup session at SS writes each cell
whose output net is over 80% of the slew limit, with test_mode free as in
the electrical report; the hold session at FF takes no swap on those cells
and leaves the hold to the other cells of the path; the give-back session
at SS returns any hold swap whose net is over the limit. One flavor slower
raises the output transition of an SDFHx1, an INVx2 and a BUFx4f by 16 to
23% at SS in the kit's views (12 to 24 fF loads), so nets under 80% stay
under the limit. The two flops are on the guard's list of this build, at
283.4 and 277.9 ps::

    eco: slew limit 320.0 ps at the worst pin, hold swaps refused above 256.0 ps
    eco: 126 cells drive a net over the slew guard at SS
    timing: eco swap ss, after, setup at SS WNS 3.0 ps, TNS 0.0 ps, 0 failing endpoints
    eco: 1104 cells swapped to a slower flavor for hold
    eco: 5 cells refused a hold swap for their slew at SS
    timing: eco swap ff, after, hold at FF WNS 1.3 ps, TNS 0.0 ps, 0 failing endpoints
    eco: 1 hold swaps given back for setup
    eco: 0 hold swaps given back for slew
    electrical: eco swap ss, after, 0 slew, 0 capacitance, 0 fanout misses
    final: 65627 cells, 47737 um2, 57.8% of the core, SLVT 10.3% of cells
    timing: final, setup at SS WNS 3.0 ps, TNS 0.0 ps, 0 failing endpoints

.. list-table:: Top, before and after the slew guard
   :header-rows: 1

   * - figure
     - ECO setup build (commit 8a9dcf7)
     - this build
   * - hold swaps, refused for slew
     - 1,106, none
     - 1,104, 5
   * - flow, slew misses at SS after the swaps
     - 8
     - 0
   * - sign-off, setup at SS / hold at FF
     - +3.0 / +1.3 ps
     - +3.0 / +1.3 ps
   * - sign-off, electrical
     - open: 8 slew pins at SS, worst 0.347 ns
     - pass: worst slew 0.309 ns at SS, 0.313 ns at FF
   * - sign-off verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS, 30 checks

Sign-off
--------

``signoff run signoff/aeq_top.toml`` (as ``make signoff`` runs it)::

    PASS  electrical   13 of 13 items passed, 1172 s
    PASS  slack        42 of 42 items passed, 1175 s
    PASS  clocks       28 of 28 items passed, 1664 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS aeq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the ones recorded for the ECO setup build in
``runs/signoff.csv`` (setup 0.002977 ns, hold 0.001268 ns, power
112.22 mW, wire 814,885 um), so the file did not change.

Worst paths read by sign-off (func mode; shift's hold paths are the same):

.. list-table::
   :header-rows: 1

   * - level, check
     - slack
     - path
   * - lane, setup at SS
     - +7.0 ps
     - ``u_taps.tap_coefficients[26]`` (clk_div2) to ``u_fir.product_imag[1][58]`` (clk_core)
   * - lane, hold at FF
     - +1.6 ps
     - ``u_butterfly.sym_data[24]`` to ``u_npca_sample.npca_data[64]``
   * - top, setup at SS
     - +3.0 ps
     - ``u_ring_node.u_core_port.core_address[4]`` to ``u_registers.core_read_data[6]``
   * - top, hold at FF
     - +1.3 ps
     - ``u_rls.difference[1][25]`` to ``u_capture.word_stamp[0]/SI`` (scan link)
   * - top, electrical
     - 10.6 ps under the slew limit
     - ``_99086_/B`` at SS (0.309 ns); clock slew at TT 59.9 ps on ``u_capture.word_smp_data[57]/CLK`` against 60

Own checks
----------

::

    DIVIDER PHASE PASS
    FOUR STATE PASS
    SCAN SHIFT PASS                       (lane and top; each broken copy fails)
    views: aeq_top func SS: pass, 165 constraints read without a message, every endpoint constrained, setup WNS 3.0 ps
    TARGETS PASS
    flat func SS: setup WNS -31.1 ps TNS -1275.5 ps (147 failing), hold WNS 24.4 ps TNS 0.0 ps (0 failing)
    flat func FF: setup WNS 257.8 ps TNS 0.0 ps (0 failing), hold WNS 1.3 ps TNS 0.0 ps (0 failing)
    flat func SS: 154 unannotated and 0 partly annotated drivers
    clock SS lane u_lane_2 pins: clk_core 308.1, clk_div2 285.7, clk_div4 305.2 ps, spread 22.4 ps, limit 20
    clock SS lane u_lane_3 pins: clk_core 305.8, clk_div2 285.4, clk_div4 282.3 ps, spread 23.5 ps, limit 20
    clock SS clk_core: 6845 registers, insertion 423.2 / 487.7 / 586.1 ps (min early, mean, max late), limit 595 ps, skew 93.9 ps, limit 100

Views readback passes at both levels, in both modes, at SS and FF. Flat
timing fails on setup at SS in func inside the lanes (49 endpoints from
clk_div2 and 62 from clk_div4 into clk_core, 36 from clk_core into
clk_div2; worst −31.1 ps in lane 2), as on the branch rebuild (−32.7 ps),
and on the 154 unannotated drivers; hold is met in both modes at SS and FF.
The clock report fails on the pin spread at lanes 2 and 3 (20.3 and 20.0 ps
at FF) and the same 154 drivers. Both rows stand in ``signoff/pending`` with
these figures.

Release
-------

Not made. ``signoff run --release`` on the same build, each in an output
folder of its own, gave SIGNOFF PASS at both levels (lane 28 checks, top
30 checks, the release bars applied; the top's pending file then held only
the project's own rows for flat timing and the clock report). Flat timing
and the clock report fail, and closure asks for both, so no release is
named.
