Floorplan and scan check
========================

``flow/check_floorplan.tcl`` holds a placed database and the flow's settings
to the floorplan and scan targets (``make lane-check``, ``make top-check``).
It exits 1 on any failure.

On the placed lane at TAPS = 4 (commit 2c36263, also run in CI)::

    ok   core holds the synthesized cells at 58.0%
    note placed utilization 62.6%, with scan, taps and repair buffers
    ok   aspect 1.128
    ok   signal pins on their planned sides
    ok   pins and supply straps stay on M6 and below
    ok   chains hold all 2117 scan flops
    floorplan check: aeq_lane passes

On the first placed top (``top_place.rst``)::

    ok   9 macros upright
    ok   lane channels 6.000 6.000 6.000 um
    ok   lane row margin west 6.144 um
    ok   lane row margin east 9.84 um
    ok   lane row margin north 4.182 um
    ok   5 SRAMs with clear 4 um keep-outs
    ok   signal pins on their planned sides
    ok   sample and symbol pins within their lanes' spans
    ok   pins and supply straps stay on M7 and below
    ok   chains hold all 2966 scan flops
    floorplan check: aeq_top passes

It was seen to fail on two damaged copies of placed databases. A lane copy
with ``sym_data[0]`` moved to the south edge::

    FAIL pins on the wrong side (1): {sym_data[0] on south, planned north}
    floorplan check: 1 failures in aeq_lane

A top copy with the tap snapshot SRAM turned to R90::

    FAIL u_snapshot.u_tap_sram.u_ram stands R90, not upright
    FAIL u_snapshot.u_tap_sram.u_ram has no 4 um keep-out
    floorplan check: 2 failures in aeq_top

The chain count at the top covers its own flops; the lanes' chains are
checked in the lane's database.

Synchronizer behind an inverter
-------------------------------

A top placement with the tap snapshot SRAM at the west end (commit 1df5137,
first try) ended chain 31 on ``u_ring_node.u_frame.u_sync_acknowledge.first_stage``,
and both the stitching and this check let it pass. Synthesis keeps the
acknowledge toggle inverted, so that flop's D comes from a clk_core flop
through an inverter, and both rules looked only at the direct driver. Both now
follow buffers and inverters back to a port or a flop (commit afe89d2).

On the new top placement, with chain 31 ending on ``request_data[3]``::

    ok   chains hold all 2412 scan flops
    floorplan check: aeq_top passes

On a copy of it made by ``tests/cases/chain_end_on_synchronizer.tcl``, which
feeds the last flop of chain 31 from the acknowledge toggle::

    FAIL chain 31 ends on u_ring_node.u_frame.request_data\[3\]$_DFFE_PP_, which may be a synchronizer's first stage
    floorplan check: 1 failures in aeq_top

The placed lane's chains pass the new rule unchanged, so its stitching is the
same as before.
