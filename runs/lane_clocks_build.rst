Lane clocks: first build with the divided clocks made at each lane's root
=========================================================================

Release 1.0 failed flat timing by 19.8 ps at SS inside the lanes, because
the three core clocks parted at the hub's gates and flat timing derated the
top's separate branches to each lane. In this build each lane has one core
clock pin and makes clk_div2 and clk_div4 at its own root (specification,
section "Clocks and resets"). Both levels were rebuilt from synthesis in
``/work/main`` with ``build/`` linked under /var/cache, stage by stage with
``make ... THREADS=12``, and the sign-off command and the own checks were
run on the results. This was not one ``make signoff`` from a fresh clone:
the lane was built three times (two clock root formulations, then a fix to
its tree stage), and the top once, on the lane's final views. The stages of
both levels match commit 38b482e by their signatures; later commits change
the lane's port constraints and timing view (below).

Lane
----

The lane synthesized to 33,732 cells and 4,139.2 um² (release 1.0: 34,046
and 4,190.9). Two equivalent forms of the clock root gave 34,895 cells and
4,272.0 um²: gate enables registered at the root, and the same with the
block enable flop removed. A copy with plain AND gates in place of the ICG
cells gave 4,184.1 um². The form kept holds the hub's two-bit count at the
root and decodes it as the hub does. The planned utilization is 57.3%.

The lane's three trees now start at its gates beside the clk_core pin. The
tree stage's first version averaged clk_core over every register that
``all_registers -clock clk_core`` returns, which includes the divided
clocks' registers, and balanced the divided trees to 20.7 ps of that mean.
Taking each register by the clock at its pin gave::

    clock: clk_core 1550 sinks, insertion min 203.5 mean 214.8 max 229.9 ps, skew 26.4 ps
    clock: clk_div2 353 sinks, insertion min 203.9 mean 213.1 max 218.2 ps, skew 14.3 ps
    clock: clk_div4 138 sinks, insertion min 206.7 mean 209.5 max 215.4 ps, skew 8.8 ps
    clock: 4 root registers at 36.0 to 36.5 ps (they set the gates' enables, so they take the pin's clock)
    clock: 4 balance buffers, divided trees within 5.3 ps of clk_core

The repair at global route stopped on its first move, buffer removal, with
GRT-0229 (usage 65535), as the top's did before. The lane now keeps its
buffers there, as the top does. After detailed routing::

    timing: final, setup at SS WNS -0.4 ps, TNS -0.4 ps, 1 failing endpoints
    timing: final, hold at FF WNS 2.4 ps, TNS 0.0 ps, 0 failing endpoints
    final: 40741 cells, 4864 um2, 60.1% of the core, SLVT 23.3% of cells

The lane's sign-off run read setup +3.4 ps at SS and hold +12.8 ps at FF
without the former 35 ps hold allowance, and failed only ``gatesim``
(below). The release 1.0 lane read +7.0 and +1.6 ps with the allowance.

Crossings inside a lane
-----------------------

.. list-table:: Worst setup path between two core clocks inside a lane, SS, func
   :header-rows: 1

   * - build
     - flat timing
     - the lane alone on the same path
   * - release 1.0 (tenth attempt)
     - −19.8 ps, ``u_lane_2``, ``u_matrix.matrix_coefficients[59]`` to
       ``u_butterfly.product_real[1][18]`` (clk_div4 to clk_core)
     - +10.0 ps
   * - lane clocks
     - +6.0 ps, ``u_lane_0``, ``u_taps.tap_coefficients[42]`` to
       ``u_fir.product_imag[0][43]`` (clk_div2 to clk_core); +6.0 to +6.1 ps
       in every lane
     - +6.0 ps

The lines come from ``make flat-timing`` (``flat func SS lane crossing``)
on both levels' sign-off runs. The release 1.0 lane-alone figure was read
in an sta session of ours on that lane's sign-off netlist and SS SPEF with
the lane's constraints of 857a23b. Inside a lane, flat timing now reads the
lane's own slack.

Top
---

The top's own logic synthesized to 50,007 cells with the top's ``npca_``
register (release 1.0: 49,430). A plain capture register for ``grad_`` took
it to 51,827, over the size check's 51,000, so ``grad_data`` keeps the
four-lane sum in front of the tap update's register and its clk_div2
period through a multicycle exception at the top.

The trunk of three BUFx12f runs 239 um from the southwest pin to the strip's
middle, where the lanes' clk_core branches and the hub's feed buffer start.
The tree stage balanced the top's register trees to the lanes' mean
register latency (gaps of 42.2, 96.8 and 95.9 ps closed to −7.3, −0.9 and
−2.5 ps). The ECO rounds ended at setup +20.1 ps at SS and hold +2.5 ps at
FF in the flow.

Findings
--------

- The lane's timing view has no arcs for the ports whose registers take
  the lane's generated clocks (``tap_data``, ``grad_data``, ``mtx_data``,
  ``npca_data``, ``npca_valid``): OpenROAD's ``write_timing_model`` left
  them out. The top's flow and sign-off therefore did not time those
  crossings, and sign-off's ``crossings`` check lists them as
  asynchronous, ``constrained`` lists 324 unconstrained endpoints behind
  them, and ``exceptions`` finds the two ``grad_data`` multicycle paths
  matching nothing. Deleting the generated clocks in the abstract session
  before the model is written gave the arcs, but the session then crashed
  in OpenSTA on the input delays with reference pins. The view is now
  written from constraints of its own (``constraints/aeq_lane_view.sdc``),
  with clk_core running through the root gates, and every core port gets
  its arcs against the clk_core pin. The abstract stage also writes each
  tree's mean register latency with the root registers left out (clk_core
  187.9 ps over 1,550 registers at SS, against 187.5 ps over 1,554 with
  them). The top has not been rebuilt on these views: its flow and the
  databases above were made with the views that lack the arcs. After this
  change, and the lane port budgets' change in 047eca0, the lane's stages
  from placement on and every top stage no longer match the checkout by
  their signatures, so the next ``make`` rebuilds them.
- Flat timing on these databases (``make flat-timing``) fails at the lane
  boundary, whose paths the top's flow did not time::

      flat func SS setup worst path -85.9 ps from u_lane_0/u_gradient.grad_data[213]$_DFF_P_/QN to u_tap_update.g_component[15].step[12]$_DFF_P_/D
      flat func SS hold worst path -3.8 ps from u_lane_2/u_npca_sample.npca_data[57]$_DFF_P_/QN to npca_sample_data[201]$_DFF_P_/D
      flat func FF: setup WNS 277.8 ps TNS 0.0 ps (0 failing), hold WNS -16.6 ps TNS -112.0 ps (18 failing)
      flat shift SS: setup WNS 4060.4 ps TNS 0.0 ps (0 failing), hold WNS -140.9 ps TNS -22910.3 ps (480 failing)

  The shift misses lie between the lanes' gate clocks (clk_core_lane,
  clk_div4) and clk_core or clk_core_hub: 228 paths from a lane's tree into
  the top's registers, 104 to ports, 12 into the lanes' root registers. The
  top and the lane each pass shift hold alone. The worst path shows the
  cause: the shift constraints make each gate's output a -combinational
  generated clock, and OpenSTA starts it with no source latency at the
  gate, so the clk_div4 launch in ``u_lane_2`` counts from 0 ps at its gate
  while the capture on clk_core counts the 318 ps of trunk and branch to
  the lane's root register. The written shift SDC of release 1.0 showed the
  same, a generated clock's reference arrival counted from its gate. The
  flat shift mode needs its clocks defined another way.
- Gate simulation: the shared-tributary probe of ``acquire_rotated``
  fails in the lane's gate runs (rotating channel, seed 3 and all-ones:
  longest run 47 of the 63 good updates that reach the decision sum, in
  1,024 updates) and in the top's final netlist run (rotation_45_interval_9,
  seed 2). The top's final netlist also failed ``snapshot_restore`` from
  seed 2 (the model did not lose lock with LOCK_THRESHOLD at 0), which we
  have not traced. The RTL bench passes at both levels.

Top sign-off on the present views
---------------------------------

The lane's views were written again from its final database with the new
constraints, and the top's sign-off was run on its unchanged layout with
them (``signoff run signoff/aeq_top.toml`` into a folder of its own). The
crossings, constrained and exceptions checks now pass, and the boundary
shows in slack::

    fail setup/func/SS: -0.070486 ns (at least 0), u_lane_0/grad_data[213] to u_tap_update.g_component[15].step[12]$_DFF_P_/D; 4 of 7190 endpoints miss, by 0.1045 ns in all
    fail hold/func/FF: -0.021211 ns (at least 0), u_lane_2/npca_data[57] to npca_sample_data[201]$_DFF_P_/D; 21 of 7182 endpoints miss, by 0.2011 ns in all

These are the paths that flat timing fails (−85.9 and −16.6 ps), which the
top's flow never saw. Slew at SS reads 13 pins over with these views, and 2
with the first ones.

Not run
-------

- ``make signoff`` from a fresh clone, and ``signoff run --release``.
- The top's sign-off with ``--record``: the top's rows of ``runs/signoff.csv``
  still hold release 1.0's figures.
