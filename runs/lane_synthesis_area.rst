Lane synthesis for area
=======================

The trials of the clk_core copies of the lane's tap and matrix registers
grew the synthesized lane by about 8% (34,046 to 37,212 cells, 4,190.9 to
4,552.8 um² on the fourth trial, ``lane_crossings.rst``), which the fixed
outline of 97.956 x 86.67 um cannot hold at 58%.
We looked for about 340 um² in the lane's synthesis settings alone, on the
present RTL (TAPS = 4), with setup at SS after placement held within about
5% of each clock's period (47, 94 and 188 ps). Every run below is
``make lane-synth lane-place`` at ``THREADS=1`` in one build folder, each
setting committed on its own. The present settings were placed again in the
same build, before and after the trials, and gave the same lines both times.
The settings were committed one by one on a branch from 857a23b in a clone
of their own; the hashes below name those commits, which are not in this
repository, and none of the settings is in the flow.

Where the area is
-----------------

The flat netlist has no units, so the split below comes from a scratch Yosys
run with the lane's modules kept as hierarchies and mapped with the present
recipe. Keeping them costs 303 um² (4,494 against 4,191 um²), because ABC
then sizes each module's own worst path as if it were the lane's, so the
figures are for comparison between units only.

.. list-table::
   :header-rows: 1

   * - unit
     - clock of its logic
     - cells
     - cell area
   * - filter (``aeq_fir``)
     - clk_core
     - 12,356
     - 1,483 um²
   * - butterfly
     - clk_core
     - 10,124
     - 1,200 um²
   * - CMA error (squares, ε · E_mid)
     - clk_core
     - 6,565
     - 773 um²
   * - gradient
     - clk_core, pair sums into clk_div2
     - 5,428
     - 726 um²
   * - ring node
     - clk_ring, clk_core
     - 657
     - 83 um²
   * - input register and history
     - clk_core
     - 408
     - 56 um²
   * - taps, matrix, NPCA sample
     - clk_div2, clk_div4 (registers only)
     - 748
     - 117 um²
   * - capture, registers
     - clk_core
     - 429
     - 64 um²

The 2,117 flops take 617 um², and the filter, butterfly and CMA error
hold three quarters of the lane. The only logic captured on a divided clock is the gradient's 16
pair sums of 14 bits into ``grad_data`` on clk_div2, and they start from
clk_core registers, so they are timed at 941 ps like everything else
(clk_div2 WNS +126.4 ps at placement). The tap, matrix and NPCA sample
units hold no arithmetic. At placement every multiplier of the lane ends
within 40 ps of the worst path (the squares at −47.3 ps, then the butterfly,
ε · E_mid and the filter products), so no unit has slack to trade for area.

Settings tried
--------------

Synthesized cells and area from ``synth_stat.txt``, placement from the
``place:`` and ``timing:`` lines of ``logs/place.log``. WNS in ps at SS.

.. list-table::
   :header-rows: 1

   * - setting
     - commit
     - cells
     - cell area
     - placed
     - SLVT
     - clk_core WNS, TNS
     - clk_div2
     - clk_div4
   * - present: no adder map, no generic ABC pass, ABC speed script
     - 857a23b
     - 34,046
     - 4,191 um²
     - 56.3%
     - 20.3%
     - −47.3, −921
     - +126.4
     - +285.4
   * - Booth, carry-save trees on FAx1, ABC area script, whole lane
     - 7126715
     - 28,915
     - 3,556 um²
     - 51.2%
     - 15.3%
     - −508.8, −88,980
     - +299.1
     - +375.3
   * - the same with the ABC speed script
     - d870b08
     - 31,472
     - 3,909 um²
     - 55.2%
     - 9.8%
     - −581.3, −97,858
     - +248.6
     - +304.1
   * - present recipe, ABC speed script without ``buffer -c``
     - 3d7fd36
     - 31,559
     - 4,006 um²
     - 56.8%
     - 3.2%
     - −66.9, −3,476
     - +233.9
     - +259.2
   * - fractional drives (x1p, xp) in the lane's mapping
     - 3285071
     - 32,606
     - 3,377 um²
     - 47.8%
     - 30.4%
     - −61.7, −2,580
     - +121.2
     - +275.9
   * - fractional drives of xp5 and above
     - 2e217b9
     - 33,703
     - 3,592 um²
     - 49.1%
     - 29.0%
     - −47.1, −993
     - +110.3
     - +277.0
   * - the same, none of them SLVT
     - 77edeb0
     - 33,705
     - 3,605 um²
     - 51.9%
     - 6.1%
     - −114.8, −7,661
     - +107.3
     - +276.0
   * - the same, SLVT only on XNOR2xp5, XOR2xp5, MAJIxp5
     - fb92ab0
     - 33,705
     - 3,586 um²
     - 50.4%
     - 19.4%
     - −77.6, −3,806
     - +109.4
     - +276.7
   * - the same, also the SLVT buffers and inverters
     - d86890a
     - 33,704
     - 3,584 um²
     - 50.5%
     - 21.8%
     - −69.3, −4,079
     - +116.3
     - +282.6
   * - the same, also the SLVT NAND and NOR (taken on the branch)
     - d03cd56
     - 33,704
     - 3,587 um²
     - 49.7%
     - 23.8%
     - −69.0, −2,236
     - +118.0
     - +304.2

By unit, from the scratch run with the modules kept as above and each
setting applied to every module (fractional drives, FAx1 trees and ABC
scripts alike), so each lane total carries a boundary cost like the one above:

.. list-table::
   :header-rows: 1

   * - unit (um²)
     - present
     - 7126715
     - d870b08
     - 3d7fd36
     - 2e217b9
     - d86890a
     - d03cd56
   * - filter
     - 1,483
     - 1,338
     - 1,402
     - 1,433
     - 1,230
     - 1,229
     - 1,230
   * - butterfly
     - 1,200
     - 1,036
     - 1,059
     - 1,146
     - 985
     - 981
     - 980
   * - CMA error
     - 773
     - 537
     - 613
     - 740
     - 674
     - 676
     - 675
   * - gradient
     - 726
     - 687
     - 708
     - 700
     - 665
     - 669
     - 670
   * - other units
     - 319
     - 334
     - 319
     - 293
     - 307
     - 306
     - 307
   * - lane
     - 4,494
     - 3,925
     - 4,093
     - 4,305
     - 3,854
     - 3,854
     - 3,857


The kit's full adders (FAx1) are what the top's divided-clock units gain
from, and they are what breaks the lane. The worst square of 7126715 passes
five levels of them, which take 630 ps of its 941 ps (``place_worst.rpt``),
at 75 to 180 ps a level with the buffers that repair puts on their weak
outputs. Booth recoding alone, or with carry-save trees but no FAx1, came out
larger than the present mapping in scratch runs (4,298 and 4,231 um²
against 4,163 um² for the present recipe in the same script), since ABC
already restructures the array multipliers well. ABC's area script alone
gave 4,508 um².

ABC's buffering step holds about 185 um² of synthesized area, but placement
buffers the same nets again for slew and load with larger cells, and the
placed lane came out fuller than with the present settings.

The fractional drives are the only setting that keeps its area through
placement. Their SLVT versions carry the timing: with none of them the
squares missed by 115 ps, and with all of them the SLVT share at placement
was 29.0% against the specification's 25%. Keeping SLVT off the fractional
compound gates and the half adder leaves 23.8%, with clk_core 21.7 ps worse
than now at placement.

Clock tree
----------

``make lane-cts`` on the present settings and on two of the fractional
settings, the stage that also repairs setup and hold. Lines from
``logs/cts.log``::

    present:  timing: clk_core WNS -1.0 ps, TNS -2.4 ps, 4 failing endpoints
              timing: clk_div2 WNS -4.1 ps, TNS -7.9 ps, 2 failing endpoints
              timing: clk_div4 WNS 116.4 ps, TNS 0.0 ps, 0 failing endpoints
              cts: 40532 instances, utilization 59.8%, SLVT 19.3% of cells
    d03cd56:  timing: clk_core WNS -39.8 ps, TNS -720.2 ps, 57 failing endpoints
              timing: clk_div2 WNS -0.8 ps, TNS -0.8 ps, 1 failing endpoints
              timing: clk_div4 WNS 181.4 ps, TNS 0.0 ps, 0 failing endpoints
              cts: 41381 instances, utilization 53.8%, SLVT 22.7% of cells
    2e217b9:  timing: clk_core WNS -2.6 ps, TNS -5.8 ps, 5 failing endpoints
              timing: clk_div2 WNS 4.7 ps, TNS 0.0 ps, 0 failing endpoints
              timing: clk_div4 WNS 109.7 ps, TNS 0.0 ps, 0 failing endpoints
              timing: cts, hold at FF WNS -18.0 ps, TNS -704.3 ps, 92 failing endpoints
              cts: 40234 instances, utilization 52.7%, SLVT 27.3% of cells

Hold at FF was +11.2 ps now and +12.1 ps on d03cd56. Repair takes back part
of the saving. Within the SLVT limit (d03cd56) 6.0 points of the core are
left, about 490 um², but repair cannot close the squares and butterfly
products that the weaker cells slowed, and clk_core stays 38.8 ps worse
than now. With every fractional drive of xp5 and above (2e217b9) setup ends
as now and 7.1 points are left, but the SLVT share stays over the limit and
hold at FF fails by 18.0 ps on 92 endpoints. The worst is a scan hop from
``u_gradient.grad_data`` (clk_div2) to the scan input of
``u_gradient.term_previous`` (clk_core), which was not traced further.

Routing
-------

The ASAP7 platform of ORFS leaves the fractional drives out to ease
congestion. A scratch global route of the placed databases (M2 to M6, the
flow's layer adjustments) showed no overflow in either, with 19.9% of the
resources used and 175,161 um of wire now against 20.1% and 176,446 um with
the fractional drives (d86890a). Detailed routing was not run, so their pin
access is not checked.

Outcome
-------

About 8% of the lane's cell area can be found in synthesis only with the
fractional drives. Within the SLVT limit it costs 21.7 ps of clk_core setup
at placement and 38.8 ps after the clock tree. Without that limit setup
holds, but the SLVT share and hold at FF fail. The branch carries the
setting within the limit. It is not taken: the bench on its netlist,
equivalence, routing and sign-off were not run, and the clk_core paths
through the squares and butterfly would have to be won back elsewhere. The
present mapping stays on the main line.

A hazard of the flow was found on the way: ORFS does not rebuild its netlist
when only its command line changes, so a changed don't-use list left the
lane's netlist as it was. On the branch, the lane's synthesis stage removes
the ORFS netlist first, as the top's does, and its signature also covers
``flow/flow.mk``. The main flow does not yet, so a change to the command
line alone needs a clean build folder.
