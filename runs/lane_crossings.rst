Lane crossings off the arithmetic (trial)
=========================================

Flat timing of the sixth attempt failed inside lane 1 by 73 ps
(``make flat-timing`` on the sixth attempt's sign-off runs)::

    setup -73.2 ps at SS  u_lane_1/u_matrix.matrix_coefficients[49] (clk_div4) -> u_butterfly.product_real[1][18] (clk_core)
    hold  -73.6 ps at FF  u_lane_1/u_taps.tap_coefficients[119] (clk_div2) -> u_npca_sample.npca_data[14]/SI (clk_div4)

The three core clocks part at the hub's gates, so flat timing derates the
top's separate branches to each lane, and the top delivered clk_div2 and
clk_div4 to lane 1's pins 60 ps apart at SS (455 and 515 ps). The lane's own
run sees neither.

We tried the fix on the lane alone. The filter and the butterfly read taps
and W from clk_core copies of the divided-clock registers, the pair sum
behind ``grad_data`` is registered on clk_core, and the lane's constraints
carry an allowance between every pair of core clocks as inter-clock
uncertainty (setup: the larger clock's own uncertainty plus the allowance;
hold: 10 ps plus the allowance). The allowance is the top's alignment
target at the lane's pins (20 ps) plus 10% (the 0.95 and 1.05 derates) of
the top's longest branch from the hub gates to a lane pin, clk_div4 to lane
1, measured on the sixth attempt's final database and extraction:

.. list-table::
   :header-rows: 1

   * - corner
     - longest branch
     - derate share
     - allowance
   * - SS
     - 333 ps
     - 33.3 ps
     - 54 ps
   * - TT
     - 272 ps
     - 27.2 ps
     - 48 ps
   * - FF
     - 238 ps
     - 23.8 ps
     - 44 ps

The sign-off tool's sdc check passed 23 of 23 items on these constraints.

Builds
------

Three builds ran from synthesis at four threads.

- Copies on the rising edge, with the SS allowance for hold as well: the
  tree stage inserted 3,307 hold buffers and was stopped.
- The same RTL with the FF allowance for hold: 4,390 hold buffers, 62.6%
  utilization, and 742 units of overflow at global route, almost all at the
  southeast corner beside the ``grad_data`` pins (GRT-0116).
- The ``grad_data`` copy on the falling clk_core edge: 78 hold buffers in
  all, no overflow, 0 DRC markers, and the views written.

The full sign-off run of the third build ended SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - figure
     - trial
     - lane at 5a8dcec
   * - synthesized cells
     - 35,964
     - 34,046
   * - placed cells
     - 42,780
     - 38,411
   * - die
     - 100.926 x 89.370 um (9,019.8 um²)
     - 97.956 x 86.67 um (8,489.8 um²)
   * - setup, func SS
     - −35.7 ps (7 endpoints, ``u_input.beat_data[16]`` to
       ``u_fir.product_imag[0][58]``)
     - +2.9 ps
   * - hold, func FF
     - +3.9 ps
     - +11.6 ps
   * - tap loop, matrix loop
     - 14 and 7.75
     - 13 and 7.5

The bench failed on every run, since its cycle-exact model takes taps and W
on the old edges; a scratch copy of the model that reads them one clk_core
edge earlier passed all twelve runs on the RTL and on the final netlist.
Coverage, mutants, gate simulation, power and IR drop failed with the
bench. The die grew because the lane's floorplan then derived the outline
from the synthesized area, which breaks the outline fixed at RTL freeze;
the floorplan now holds that outline. The falling-edge copies (224
DFFLQx4) are on no scan chain, since the scan stage swaps only rising-edge
flops.

Not taken
---------

The change is not in the RTL. It needs the model's tap and W edges moved in
the bench, rising-edge copies whose hold allowance does not crowd the
``grad_data`` corner (or copies on a scan chain if they stay on the falling
edge), and a lane that closes at the fixed outline. The allowance itself
holds only once the top meets its 20 ps alignment target at the lanes'
pins, which the new clock script reaches at the tree stage (1.9 ps) but not
yet on global-route parasitics (21.6 to 22.1 ps on lanes 0 to 2,
``top_clock_tree.rst``). Flat timing was not run on the trial, since no top
was built on it.
