Top ECO: buffers on the slew misses, far clock pins
===================================================

The branch rebuild (``top_branch_rebuild.rst``) left the top SIGNOFF OPEN
on 81 slew pins at SS behind 20 drivers and one clock pin at 84.8 ps at TT.
This build runs the top again from its ECO setup round
(``flow/eco.tcl``, commit 8a9dcf7) on the branch rebuild's route database
and lane, at 12 threads, in a copy of its build folder.

Cause, read on the branch rebuild's final database and sign-off's SS SPEF
(own timing session): the drivers were cells at the top of their family
(XOR2x2, AOI21x1, OAI21x1, AO21x2) on 34 to 97 um, long-wire repeaters
(BUFx24, own slew 19 to 24 ps) whose wires of about 100 um brought 340 ps
to their far end, a BUFx8 with 39 loads, and the clk_ring port, whose
driver drives a 162 um net to two buffers. The clock pin sat 37 um from
its leaf (BUFx16f).

Change: after the sizing rounds, each net still over 90% of the slew limit
gets one BUFx12f, at the driver when the driver is a cell within 60 um of
its far pins, else halfway to the pins over the limit; a clock pin over
70 ps at SS and over 25 um from its leaf moves to a leaf at most half as
far, or gets a buffer of its own halfway.

Stage logs (SS setup, FF hold):

.. code-block:: text

    eco: 2 clock pins moved to a nearer leaf or given a buffer of their own
    electrical: eco ss, drivers sized, 179 slew, 0 capacitance misses over 90% of the library limits
    electrical: eco ss, 44 nets buffered, 7 slew, 0 capacitance misses over 90% of the library limits
    timing: eco ss, repaired on estimates, setup at SS WNS 7.1 ps
    timing: eco ff, after, hold at FF WNS -10.0 ps (90 hold buffers, detailed route 2910 s, 0 markers)
    electrical: eco swap ss, after, 0 slew, 0 capacitance, 0 fanout misses      (setup swaps)
    eco: 1106 cells swapped to a slower flavor for hold
    electrical: eco swap ss, after, 8 slew, 0 capacitance, 0 fanout misses      (after the hold swaps)
    timing: final, setup at SS WNS 3.0 ps

Sign-off (``signoff run signoff/aeq_top.toml --record``): SIGNOFF OPEN,
28 checks pass, open: electrical; setup +3.0 ps at SS, hold +1.3 ps at FF;
clocks now pass (clock slew at TT under 60 ps on every pin; the flow's
final extraction read 59.9 ps worst).

.. code-block:: text

    fail slew/func/SS: 8 pins over; worst u_rls.u_lock_state.sum_imag[3]$_SDFFE_PP0P_/SI 0.3467 ns (at most 0.32)

The 8 pins sit behind two scan flops, ``u_rls.u_lock_state.run_count[0]``
and ``u_capture.word_sym_data[72]`` (SDFHx1). Their masters by stage
database (own script): LVT in ``eco`` and ``eco_swap_setup``, RVT from
``eco_swap`` on. The hold Vt swaps slowed both drivers, which took their
nets over the limit; the swap stage does not yet refuse a hold swap that
breaks a slew limit. Not fixed in this build.

``make scan-shift`` passes on this build (each broken copy fails). Flat
timing, the clock report and the targets script were not run on it.
