Lock-up latch behind the hub's root registers (trial)
=====================================================

The hub's root registers (the divider count and the block clock enable)
take clk_core from the pin's net, about 380 ps (SS) ahead of the tree. The
stitching puts them at the end of their chain, so that no tree flop follows
them, and the seventh attempt's sign-off then failed the clk_core port skew
at every corner::

    port_skew/func/SS/clk_core fail 0.37991 ns (at most 0.04705),
      u_clocking.u_hub.divider_count[0]$_SDFF_PP0_/CLK at 0.1111, mean 0.491; 1 of 5 port registers over

A register that drives a scan output is a port register, so a chain may not
end on them, and a latch at the very end would stand on the root as well.
The trial keeps them in the chain ahead of its last tree flop, behind a
low-transparent lock-up latch (DLLx1) whose clock pin is on the pin's net
beside them. The latch hands their data on at the falling edge, half a
cycle before the tree flop samples it. The change is in the stitching
script on the local branch ``lockup-latch`` and is not built by ``make``;
the lane's stitching is unchanged by it (both scripts wrote the same
connections on the seventh attempt's lane database).

Run on a copy of the seventh attempt's top scan database, at 3 threads,
through placement and the clock tree stage:

::

    scan chain 28: core, 336 flops, from u_rls.weight\[0\]\[30\]$_DFFE_PP_ to u_rls.weight\[1\]\[47\]$_DFFE_PP_
      (3 on the pin's clock, then scan_lockup_28 and one tree flop at the end)
    timing: clk_core WNS -0.3 ps, TNS -0.3 ps, 1 failing endpoints    (clock tree stage, as without the latch)

After the clock tree, on placement estimates with the flow's constraints:

.. list-table::
   :header-rows: 1

   * - link
     - hold at SS
     - hold at FF
     - setup at SS
   * - ``divider_count[0]`` to ``scan_lockup_28``
     - +57.3 ps
     - +22.3 ps
     - +357.0 ps
   * - ``scan_lockup_28`` to ``u_rls.weight[1][47]`` (clk_div4)
     - +158.7 ps
     - +209.8 ps
     - +457.7 ps

The latch stays on the trunk's last net with the root registers, and the
tree stage's lines match the seventh attempt's apart from buffer names.
Not run: routing, the ECO stages and sign-off. Sign-off's clocks and
crossings checks have not seen the latch, and it needs an ``[[allow]]``
entry for latches in the top's sign-off configuration. The scan-shift
check counts the latch as another sequential cell and measures chain
length in cycles, which the latch does not change; it was read, not run.
