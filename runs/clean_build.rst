Seventh attempt: both levels from a clean checkout
==================================================

``make -j2 signoff THREADS=12`` ran in a fresh clone of main, with
``build/`` linked to an empty folder under /var/cache, from commit ae050ea.
Three commits reached the clone between stages, each before the stage that
reads it: the route stage's electrical repair (8865cdd), its removal
(cd07c31), and the Vt-swap round with its stage list (79e6db5). The make
was started again at the top's route stage once the first route had
stopped, so that it read the new stage list. Every stage ran on the content
that the last of these commits holds, so ``make signoff`` there finds each
stage up to date.

Lane
----

The lane's synthesis netlist, final database and Liberty views came out
byte for byte as the sixth attempt's (commit 5a8dcec), since the RTL
changes since then lie outside the lane::

    34046 4.19E+03 cells
    timing: final, setup at SS WNS 2.9 ps, TNS 0.0 ps, 0 failing endpoints

Top up to routing
-----------------

The top was synthesized with its divided-clock arithmetic mapped for area
(49,430 cells) and built with the hub's clock structure. The lanes' clock
pins came out within 1.3 ps of each other at the tree stage::

    place: 60581 instances, 16.2% of the free area, SLVT 10.9% of cells
    timing: clk_core WNS -142.1 ps, TNS -1232.7 ps, 16 failing endpoints
    cts: u_lane_1 pins clk_core 261.6, clk_div2 261.0, clk_div4 260.3 ps at SS, spread 1.3 ps before and 1.3 ps after 0 delay buffers
    timing: clk_core WNS -0.3 ps, TNS -0.3 ps, 1 failing endpoints
    [INFO RSZ-0032] Inserted 1193 hold buffers.
    timing: hold at FF WNS 15.0 ps

The first route read an electrical repair that ran before the global route
on the platform's wire model scaled to the sixth attempt's extraction, with
test_mode free of its case analysis. It cleared the slew misses on that
model (273 to 0), but the repair at global route then stopped in its first
incremental update::

    route: before repair, 273 slew, 4 capacitance, 0 fanout misses at SS on scaled wires
    route: after repair, 0 slew, 0 capacitance, 0 fanout misses at SS on scaled wires
    timing: global route, setup at SS WNS -154.7 ps, TNS -7887.1 ps, 121 failing endpoints
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (505, 19) usage=65535 limit=3400

Three global-route trials followed at four and eight threads:

.. list-table::
   :header-rows: 1

   * - database, route stage
     - setup at global route
     - after repair
   * - this build, electrical repair first, repair with a fresh global route after it instead of the incremental one
     - −154.7 ps
     - −141.9 ps (the repair's own estimate +1.2 ps)
   * - sixth attempt, electrical repair first
     - −80.8 ps
     - −42.1 ps (sixth attempt without it: +0.5 ps)
   * - this build, stage as before
     - −227.7 ps
     - −26.8 ps, no GRT-0229

Without the incremental route, the repair estimates its changed nets from
placement and misjudges them. With the electrical repair first, the
incremental route stopped here and cost 42 ps on the sixth attempt. The
repair was taken out again, and the stage as before stands::

    timing: global route, repaired, setup at SS WNS -26.8 ps, TNS -34.1 ps, 3 failing endpoints
    route: detailed route 2328 s, 0 DRC markers
    route: 0 nets over the antenna rules

The 99 slew misses that the repair at global route found after the
electrical repair show that global-route parasitics still read some nets
worse than the scaled placement model does.

ECO
---

::

    timing: eco ss, before, setup at SS WNS -64.6 ps, TNS -434.8 ps, 28 failing endpoints
    timing: eco ss, repaired on estimates, setup at SS WNS 5.3 ps, TNS 0.0 ps, 0 failing endpoints
    timing: eco ff, before, hold at FF WNS -84.5 ps, TNS -1595.9 ps, 152 failing endpoints
    [INFO RSZ-0032] Inserted 98 hold buffers.
    eco: detailed route 2222 s, 0 DRC markers
    timing: eco ff, after, hold at FF WNS 0.1 ps, TNS 0.0 ps, 0 failing endpoints
    timing: eco swap ss, before, setup at SS WNS -41.3 ps, TNS -100.4 ps, 8 failing endpoints
    timing: eco swap ss, after, setup at SS WNS 7.7 ps, TNS 0.0 ps, 0 failing endpoints
    electrical: eco swap ss, after, 359 slew, 0 capacitance, 0 fanout misses
    eco: 1289 cells swapped to a slower flavor for hold
    timing: eco swap ff, after, hold at FF WNS 9.7 ps, TNS 0.0 ps, 0 failing endpoints
    final: 63167 cells, 47287 um2, 57.2% of the core, SLVT 10.7% of cells
    timing: final, setup at SS WNS -23.7 ps, TNS -60.1 ps, 3 failing endpoints

The hold round's whole-die detailed route took setup from +5.3 ps on
estimates to −41.3 ps on its extraction. The Vt-swap round brought it to
+7.7 ps with 11 swaps, but its hold session then cost 31.4 ps on the worst
path. That session slowed both ends of ``core_address[4]`` to
``core_read_data[6]`` from L to R, and the launch flop's clock-to-output at
SS rose from 91.8 to 123.5 ps. Its cost model charges each swap twice its
hold gain at FF against the cells' setup slack, which holds for gates but
not for a flop's clock-to-output at SS. A setup check at SS after the hold
swaps, which gives back the swaps on failing paths, is the next step.

.. list-table:: Top, flow figures
   :header-rows: 1

   * - stage
     - sixth attempt
     - seventh attempt
   * - synthesized cells
     - 70,610
     - 49,430
   * - placement, clk_core WNS
     - −121.8 ps
     - −142.1 ps
   * - tree stage, setup and hold
     - +2.0 ps, +9.6 ps
     - −0.3 ps, +15.0 ps
   * - global route, repaired
     - +0.5 ps
     - −26.8 ps
   * - routed wire
     - 893,980 um
     - 784,646 um
   * - ECO, setup at SS and hold at FF (flow)
     - −2.8 ps, −3.0 ps
     - −23.7 ps, +9.7 ps
   * - final cells, SLVT share
     - 79,254, 16.6%
     - 63,167, 10.7%

A give-back session at SS, run on this database from a scratch copy, returns
the hold swaps on paths short of 5 ps of setup to their earlier flavor. It
gave back one (``core_address[4]``, R to L)::

    timing: eco swap ss, before, setup at SS WNS -23.7 ps, TNS -60.1 ps, 3 failing endpoints
    eco: 1 hold swaps given back for setup
    timing: eco swap ss, after, setup at SS WNS 7.8 ps, TNS 0.0 ps, 0 failing endpoints
    timing: hold check eco_giveback, hold at FF WNS 6.4 ps, TNS 0.0 ps, 0 failing endpoints

Of the 1,289 hold swaps, 1,114 were SDFHx1 flops. The session is a stage on
the local branch ``eco-giveback`` and was not built by ``make`` or judged by
sign-off.

Sign-off runs
-------------

In the ``make signoff`` run the lane's sign-off ended SIGNOFF FAIL on
gatesim alone, and the top's on gatesim, clocks, electrical, levels and
record, with slack open. The top's record check failed on figures that the
new synthesis and route changed (synthesized cells 49,421 against 70,610
recorded, wire 783,600 um against 894,960), and its electrical check on the
capacitance row, under which nothing failed any more. The pending rows were
then renewed from that run (commit e8d7b2e) and both runs repeated on the
same databases, the top's with ``--record``.

Gate simulation failed at both levels on one run::

    fail synth/test=acquire_rotated: fails from seed3, ones: BENCH FAIL 1 errors, after: ERROR acquire_rotated: rotating: no run of 63 good updates on the shared tributary, so the decision sum was not reached (model edge 48537, time 63593370)

The probe needs the rotating channel to give 63 good updates in a row before
the decision sum can reject two outputs on one tributary. With the RTL
bench's seed it does; with the gate simulation's seeds 2 and 3 and the
all-ones start it does not, and no wrong lock is reported. The check stays
as written and is listed.

The top's misses in the ``make signoff`` run::

    fail setup/func/SS: -0.02373 ns (at least 0), u_ring_node.u_core_port.core_address[4]$_SDFFE_PN0P_/QN to u_registers.core_read_data[6]$_SDFFE_PN0P_/D; 3 of 6593 endpoints miss
    fail hold/func/FF: -0.013666 ns (at least 0), scan_in[24] to u_snapshot.tap_read_data[6]$_DFFE_PP_/SI; 1 of 6585 endpoints miss
    fail hold/shift/FF: -0.002527 ns (at least 0), scan_in[24] to u_snapshot.tap_read_data[6]$_DFFE_PP_/SI; 1 of 6583 endpoints miss
    fail port_skew/func/SS/clk_core: 0.37991 ns (at most 0.04705), u_clocking.u_hub.divider_count[0]$_SDFF_PP0_/CLK at 0.1111, mean 0.491; 1 of 5 port registers over
    fail slew/func/TT: 115.22 ps (at most 60), u_capture.word_stamp[6]$_DFF_P_/CLK; 8 of 2452 pins over
    fail slew/func/SS: 377 pins over; worst u_clocking.u_hub.u_gate_core.u_icg/SE 1.577 ns (at most 0.32)

- Setup: the path above, after the hold swaps (see ECO).
- Hold: ``scan_in[24]`` reaches a clk_div2 register whose clock arrives
  61 ps after the clk_core register that the port's budget counts from. The
  flow's hold session read +9.7 ps at FF on the same wires and extraction,
  and the cause of the difference was not traced.
- Port skew: a scan chain ends on ``divider_count[0]``, which stands at the
  hub's root with the gates' clock pins, so the register drives a
  ``scan_out`` pin 380 ps earlier than the other port registers of
  clk_core. The chain must pass a lock-up latch after the root registers.
- Clock slew: the capture register leaves behind two delay buffers.
- Slew: the test_mode net to the hub's three gate test enables (1.58 ns),
  then placement buffers on long nets (up to 0.45 ns). 99 of the 377 pins
  are placement buffers' outputs.

The repeat runs end::

    SIGNOFF OPEN aeq_lane (not signed off): 26 passed; open: gatesim; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN aeq_top (not signed off): 23 passed; open: gatesim, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lane's figures equal those recorded at 5a8dcec, so its record check
passed without ``--record``. The top's levels check is open because the
lane's verdict is.

Own checks
----------

Divider phase, four-state, scan shift (lane 6 chains of 2,117 flops, top 32
of 2,448, each with a damaged copy that fails), the views readback (both
levels, both modes, SS and FF) and the targets script passed. Flat timing
and the clock report failed::

    flat func SS setup worst path -119.9 ps from u_clocking.core_reset_n$_DFF_P_/QN to u_lane_3/u_ring_node.u_core_port.response_read_data[11]$_DFFE_PP_/D
    flat func FF: setup WNS 216.1 ps TNS 0.0 ps (0 failing), hold WNS -22.6 ps TNS -1935.9 ps (387 failing)
    flat problem: 154 drivers without full parasitics, at most 10 allowed
    clock SS clk_core: 6845 registers, insertion 405.0 / 456.6 / 616.4 ps (min early, mean, max late), limit 595 ps, skew 141.6 ps, limit 100
    clock SS lane u_lane_2 pins: clk_core 282.7, clk_div2 274.9, clk_div4 266.2 ps, spread 16.4 ps, limit 20
    clock SS hub root: 3 registers at 110.3 to 111.1 ps, 3 gate clock pins at 110.5 to 111.1 ps, skew 0.7 ps, limit 100 (kept out of clk_core: they set the gates' enables)

- Flat setup: the core reset leaves the top's synchronizer through one
  BUFx16f whose net reaches lane 3's ``rst_core_n`` pin after 409 ps of
  wire. The lane times ``rst_core_n`` by ``set_max_delay`` alone, so its
  timing view has no setup arc on that pin and the top's repair never saw
  the path. The sixth attempt's worst flat setup path was a lane crossing
  (−73.2 ps).
- Flat hold: inside the lanes between clk_core and the divided clocks
  (``npca_data`` to ``sign_stage``, ``matrix_coefficients`` to
  ``cma_error``), review row C1, and ``scan_in[24]`` as above.
- Unannotated drivers: 154 full adders of the top's carry-save trees with
  all three inputs tied high, whose CON outputs have no load, so their nets
  are not in the SPEF. They cost area and tie cells (1,301 tie cells in the
  final netlist) and point at the adder map leaving constant bits.
- The clock report: the lanes' pins now stand within 7.2 to 16.4 ps of each
  other at SS, and the hub's root registers within 0.7 ps of the gates.
  clk_core's skew and worst insertion come from the capture register leaves
  (``u_capture.word_stamp[6]`` latest at 616.4 ps, ``word_stamp[16]``
  earliest at FF).

.. list-table:: Top sign-off, before and after
   :header-rows: 1

   * - figure
     - sixth attempt (eeba526)
     - seventh attempt
   * - setup, func SS
     - −2.8 ps, 3 endpoints
     - −23.7 ps, 3 endpoints
   * - hold, func FF
     - −7.9 ps, 37 endpoints
     - −13.7 ps, 1 endpoint
   * - slew misses at SS, capacitance misses
     - 498, 2
     - 377, 0
   * - clock slew at TT over 60 ps
     - 28 pins, 127.5 ps
     - 8 pins, 115.2 ps
   * - clk_core skew, worst insertion at SS
     - 531.3 ps, 642.8 ps mean
     - 141.6 ps, 616.4 ps worst, 456.6 ps mean
   * - lane pin spread at SS
     - 60 ps (clk_div2 to clk_div4, lane 1)
     - 7.2 to 16.4 ps
   * - flat setup, flat hold
     - −73.2 ps, −73.6 ps
     - −119.9 ps, −22.6 ps
   * - top's own cells (sign-off count)
     - 66,551
     - 49,421

Not checked
-----------

- The give-back session and any fix of the misses above were not built
  by ``make``.
- The top's DRC deck ran on 177 of the die's 882 windows, as sign-off draws
  them.
- The implants of the 1,300 swapped cells are judged only by the DRC deck's
  windows above.
