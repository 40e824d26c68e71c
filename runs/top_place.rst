First top placement
===================

``make top-place`` on the first top synthesis (TAPS = 5, the first RLS-NPCA
with a multiplier set for each stage, 86,959 cells of the top's own logic) and
the placed lane's abstract (98.06 x 87.21 um). This run decided the RTL fixes
below; the top has not been placed again from the current RTL.

Floorplan, from the script's own lines::

    outline: lane 98.064 x 87.210 um, lane pitch 104.064 um, die 488.448 x 141.312 um
    macro: u_lane_0 (aeq_lane) at 6.144 49.920 R0          ... u_lane_3 at 318.336 49.920 R0
    macro: u_capture.u_sram_0.u_ram (fakeram_256x128) at 426.240 0.576 R0   ... u_sram_2 at 467.712
    macro: u_snapshot.u_tap_sram.u_ram (fakeram7_64x256) at 221.184 0.576 R0
    macro: u_snapshot.u_matrix_sram.u_ram (fakeram7_128x64) at 184.320 0.576 R0

The die is 488 x 141 um (3.5:1), with a 49 um strip under the lanes and the
capture bay east of lane 3. An earlier run of the same floorplan on a
490.8 x 141.3 um die failed detailed placement on 14 cells (DPL-0036) after
repair had added 4,536 buffers; this run placed every cell. The 87,000 cells
of the top's own logic fill the strip and the space around the lanes, as
the picture shows.

.. list-table:: Placed timing at SS with OCV and uncertainty
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - failing
   * - clk_core
     - −238.6
     - −2,426
     - 41
   * - clk_div2
     - −949.0
     - −343,585
     - 402
   * - clk_div4
     - −1,106.6
     - −77,016
     - 104
   * - clk_ring
     - +3,901
     - 0
     - 0

101,770 instances, SLVT 25.7% of cells (over the 25% limit). Worst paths by
class, from ``place_timing.rpt``::

    clk_core to clk_div4:  -1106.6 ps  40 stages  u_registers.lambda_shift -> u_rls.denominator
    clk_core to clk_div2:   -949.0 ps  39 stages  u_registers.mu_shift -> u_tap_update accumulators
    clk_div2 to clk_div2:   -750.0 ps  59 stages  u_tap_update.grad_register -> accumulators
    clk_core to clk_core:   -238.6 ps  22 stages  u_time_counter.time_count -> time_count
    clk_div2 to clk_core:   -162.6 ps   7 stages  u_lane_3/scan_out -> scan_out
    clk_div4 to clk_div4:   -109.6 ps  76 stages  u_rls.big_left -> u_rls.inverse_diagonal

Causes and what followed:

- Configuration registers on clk_core fed the divided logic directly, so
  their whole fan-out was timed in one clk_core period. Each divided domain
  now takes its configuration through a register on its own clock.
- The tap update added the four lanes' sums in a chain, then shifted,
  accumulated and clamped in one clk_div2 cycle. Its capture register now
  holds the four-lane sum, formed as a tree of two additions, which leaves
  the accumulate stage one addition. The tap loop stays at 13 cycles.
- The RLS-NPCA now shares 19 multipliers over its stages, and its P update is
  the longest remaining stage.
- The 32-bit time counter and the scan-out ports are not fixed yet. The
  scan-out paths are test wiring in the functional mode.


Second top placement
--------------------

``make top-place`` from the RTL of commit 35d9df5 (shared RLS multipliers,
configuration copies, the four-lane sum in the tap update's capture register;
78,805 cells of the top's own logic) and the TAPS = 4 lane abstract
(92.61 x 82.08 um). The die came to 466.9 x 136.1 um.

.. list-table:: Placed timing at SS with OCV and uncertainty
   :header-rows: 1

   * - clock
     - first run, WNS (ps)
     - this run, WNS (ps)
     - this run, TNS (ps)
     - failing
   * - clk_core
     - −238.6
     - −171.9
     - −1,849
     - 43
   * - clk_div2
     - −949.0
     - −179.2
     - −22,058
     - 280
   * - clk_div4
     - −1,106.6
     - −362.5
     - −21,514
     - 72
   * - clk_ring
     - +3,901
     - +4,088
     - 0
     - 0

88,380 instances, SLVT 24.2% of cells. Worst paths by class::

    clk_div4 to clk_div4:  -362.5 ps  78 stages  u_rls.u_reciprocal.reciprocal -> u_rls.inverse_cross
    clk_div2 to clk_div2:  -179.2 ps  47 stages  div2_mu_shift -> u_tap_update accumulators
    clk_core to clk_core:  -171.9 ps  11 stages  u_capture.word_stamp -> scan_out
    clk_core to clk_core:  -126.6 ps  20 stages  u_time_counter.time_count -> time_count
    clk_core to clk_core:  -113.1 ps  14 stages  u_ring_node.u_core_port.core_address -> u_registers.core_read_data
    clk_div2 to clk_core:   -97.2 ps   7 stages  u_lane_3/scan_out -> scan_out

What is left, by cause:

- The RLS-NPCA's path from r through K into the P update is 78 stages in one
  clk_div4 cycle: the shared multipliers put K's product and the P update's
  product in series. Writing P one or two edges later removes it.
- The tap update's step shift by ``MU_SHIFT`` and the accumulation still take
  47 stages with Yosys's ripple adders.
- The 32-bit time counter, and the register block's read multiplexer.
- Scan-out ports in the functional mode: the last flop of each chain to the
  port, which carries data only in the shift mode, against a budget of half
  a clk_core period.

The top's placed timing is open.


Third top placement
-------------------

``make top-place`` from the RTL of commit 783aed2 (P written on s+7 over the
K multipliers, the tap step registered, the split time counter and the
registered read decode; 70,619 cells of the top's own logic) and the views of
the lane with the outline for 58% on its final database (97.96 x 86.67 um).
The die came to 488.4 x 140.7 um.

.. list-table:: Placed timing at SS with OCV and uncertainty
   :header-rows: 1

   * - clock
     - second run, WNS (ps)
     - this run, WNS (ps)
     - this run, TNS (ps)
     - failing
   * - clk_core
     - −171.9
     - +37.0
     - 0
     - 0
   * - clk_div2
     - −179.2
     - −68.6
     - −554.3
     - 14
   * - clk_div4
     - −362.5
     - +96.3
     - 0
     - 0
   * - clk_ring
     - +4,088
     - +3,728
     - 0
     - 0

81,063 instances, SLVT 16.2% of cells. Every clock is within 5% of its
period (clk_div2 misses by 3.6%). The one failing class::

    clk_div2 to clk_div2:  -68.6 ps  14 ends  33 stages  u_lane_3/grad_data[*] -> u_tap_update.g_component[*].step[*]

It runs from lane 3's gradient bus, 150 um east of the tap update, through the
four-lane sum and the step shift. Timing repair after the clock tree sees it
next.
