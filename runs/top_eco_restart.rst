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
