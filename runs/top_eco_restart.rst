Top ECO restart on the seventh attempt's routed database
========================================================

The seventh attempt (``clean_build.rst``) left the top with setup −23.7 ps
at SS, hold −13.7 ps at FF on ``scan_in[24]``, clock slew over 60 ps at TT
on eight capture register pins and 377 slew misses at SS. We changed the
stages after routing and built them again from that attempt's
``route.odb``, at 12 threads, in a copy of its build folder. The lane and
every top stage up to routing were not run again.

Port budgets and the reference register
---------------------------------------

The flow read +9.7 ps of hold on ``scan_in[24]`` where sign-off read
−13.7 ps on the same wires. The port budgets are written with
``at_mean_arrival``, which takes the register nearest the mean clock arrival
at the moment the constraints are read. The ECO, Vt-swap and final stages
read the constraints before the extraction, so the register was picked on
other parasitics. Timed on the seventh attempt's final database and SPEF at
FF, with the functional constraints read before and after the SPEF:

.. list-table::
   :header-rows: 1

   * - constraints read
     - clk_core reference register
     - hold, ``scan_in[24]`` to ``u_snapshot.tap_read_data[6]``
   * - before the SPEF, as in the flow
     - ``u_capture.word_sym_data[13]``
     - +6.4 ps
   * - after the SPEF, as in sign-off
     - ``u_capture.word_smp_data[171]``
     - −13.7 ps, equal to sign-off with either the flow's or sign-off's SPEF

The ECO, Vt-swap and final stages now read the constraints after the
parasitics. The lane's final stage, run again with the change, wrote a
database and netlist identical to the seventh attempt's.

Electrical repair on the extraction (taken out)
-----------------------------------------------

The first restart ran ``repair_design`` (10% slew and capacitance margin,
with test_mode's case analysis lifted) in the ECO stage's setup round, on
the extracted parasitics, ahead of the setup repair::

    [INFO RSZ-0034] Found 408 slew violations.
    [INFO RSZ-0039] Resized 70 instances.
    [INFO RSZ-0038] Inserted 300 buffers in 356 nets.
    eco: 740 nets routed again, repair and global route 170 s

The repair sized new and split nets from placement. After the hold round's
detailed route (56 minutes, 0 markers), setup at SS read −999.2 ps before
the Vt swaps. The worst path ran through a long-wire buffer of the repair
(``wire24613``, BUFx16f driving 118.8 fF) whose next stage took 803.7 ps of
wire and cell delay. The final stage then stopped on three overlapping
cells (DPL-0033), two of them resized by the repair. The electrical repair
was taken out again, so the 377 slew misses and the test_mode net stay
open. A repair that judges its new nets on placement estimates cannot be
used on this top; it needs a wire model close to the extraction, as in the
route-stage trial of the seventh attempt.

Clock leaves
------------

The capture leaves ``clkbuf_leaf_55_core_clock`` (6 registers over 67 um)
and ``clkbuf_leaf_17_core_clock`` read 130.0 and 89.9 ps of clock slew at
SS. The ECO stage's setup round now sizes up each leaf driver whose
registers see over 70 ps at SS::

    eco: clkbuf_leaf_55_core_clock BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, clock slew 130.0 ps
    eco: clkbuf_leaf_17_core_clock BUFx8_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, clock slew 89.9 ps

A master swapped in the database left the timer's parasitics inconsistent,
and the setup repair stopped with EST-0104. The parasitics are now
estimated and read back from the extraction after the swap.

Give-back session
-----------------

The Vt-swap round's hold session charges a swap at twice its gain at FF,
which undercharged a flop's clock-to-output at SS on the seventh attempt
(``core_address[4]``, 91.8 to 123.5 ps). A session at SS after it
(stage ``eco_swap_check``) gives the hold swaps on paths short of 5 ps of
setup back their earlier flavor, and the final stage takes its database.

Result in the flow
------------------

The restart without the electrical repair, at commit e45998c::

    timing: eco ss, repaired on estimates, setup at SS WNS 5.3 ps, TNS 0.0 ps, 0 failing endpoints
    eco: 899 nets routed again, repair and global route 48 s
    eco: detailed route 2457 s, 0 DRC markers
    timing: eco ff, after, hold at FF WNS -5.3 ps, TNS -5.3 ps, 1 failing endpoints
    timing: eco swap ss, after, setup at SS WNS 1.0 ps, TNS 0.0 ps, 0 failing endpoints
    eco: 1200 cells swapped to a slower flavor for hold
    timing: eco swap ff, after, hold at FF WNS 1.0 ps, TNS 0.0 ps, 0 failing endpoints
    eco: 2 hold swaps given back for setup
    timing: eco swap ss, after, setup at SS WNS 1.2 ps, TNS 0.0 ps, 0 failing endpoints
    timing: final, setup at SS WNS 1.2 ps, TNS 0.0 ps, 0 failing endpoints
    clock: final, clk_core insertion min 118.7 mean 520.3 max 578.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - seventh attempt
     - restart
   * - setup at SS, flow's last figure
     - −23.7 ps (final)
     - +1.2 ps (final)
   * - hold at FF, flow's last figure
     - +9.7 ps (on the flow's reference register)
     - +1.0 ps
   * - cells slowed for hold, given back
     - 1,289, none
     - 1,200, 2
   * - clk_core insertion at SS in the final stage, max
     - 616.4 ps
     - 578.4 ps
   * - slew misses at SS in the flow
     - 359 after the setup swaps
     - 365 after the give-back

Sign-off
--------

The lane's sign-off at e45998c, on its unchanged database with the bench's
probe fixed, passed every check (``SIGNOFF PASS aeq_lane: 28 passed``). The
top's first sign-off run on the restart's databases showed setup and hold
met and the clock slew within its limit, so the pending rows for them no
longer had a miss under them. They were removed, and the run repeated with
``--record`` at 6677b9c::

    PASS  slack        42 of 44 items passed        (first run; the two fails were the stale rows)
    fail port_skew/func/SS/clk_core: 0.37976 ns (at most 0.04705), u_clocking.u_hub.divider_count[0]$_SDFF_PP0_/CLK at 0.1107, mean 0.4904
    fail slew/func/SS: 365 pins over; worst u_clocking.u_hub.u_gate_core.u_icg/SE 1.577 ns (at most 0.32)
    PASS  levels       1 of 1 items passed
    figures: ... setup_slack_ns=0.001189 hold_slack_ns=0.001031 ...

.. list-table::
   :header-rows: 1

   * - top check
     - seventh attempt
     - ECO restart
   * - gatesim
     - ``acquire_rotated`` fails at seeds 2, 3 and ones
     - pass
   * - setup at SS
     - −23.7 ps, 3 endpoints
     - +1.2 ps
   * - hold at FF
     - −13.7 ps on ``scan_in[24]``
     - +1.0 ps
   * - clock slew at TT
     - 115.2 ps on 8 pins
     - within 60 ps
   * - clk_core port skew at SS
     - 380 ps
     - 380 ps
   * - slew misses at SS
     - 377
     - 365
   * - levels
     - the lane OPEN
     - pass

Own checks on the same databases
--------------------------------

Divider phase, four-state, scan shift, the views readback and the targets
script pass. Flat timing and the clock report fail::

    flat func SS setup worst path -126.9 ps from u_clocking.core_reset_n$_DFF_P_/QN to u_lane_3/u_ring_node.u_core_port.response_read_data[11]$_DFFE_PP_/D
    flat func FF: setup WNS 202.6 ps TNS 0.0 ps (0 failing), hold WNS -14.3 ps TNS -1361.2 ps (328 failing)
    flat shift FF: setup WNS 4343.1 ps TNS 0.0 ps (0 failing), hold WNS -8.0 ps TNS -230.3 ps (102 failing)
    clock SS clk_core: 6845 registers, insertion 399.2 / 453.4 / 578.4 ps (min early, mean, max late), limit 595 ps, skew 111.3 ps, limit 100
    clock FF clk_core: 6845 registers, insertion 258.5 / 293.7 / 373.4 ps (min early, mean, max late), limit 595 ps, skew 73.4 ps, limit 100

The flat setup miss is on the top's core reset into lane 3. The top's own
check, on the lane's view, reads +1.2 ps on the same path:

::

    270.5  927.4 ^ u_lane_3/rst_core_n (aeq_lane)          (slew 813 ps at the pin, SS)
    -257.1  928.6   library setup time                      (the view's scalar constraint)
              1.2   slack (MET)

The lane's view gives ``rst_core_n`` a scalar setup constraint, written
with the lane's own input slew. Flat timing takes the 813 ps edge through
the lane's input buffers, and the path from the pin to
``response_read_data[11]`` then takes 514 ps where the view allows 393 ps
(its 257 ps constraint plus the lane's 161 ps of clock tree, less the flop's
25 ps of setup time). The net needs buffering at the top, which is one of
the slew misses.
