SRAM pin access, upright and turned
===================================

The plan first turned every SRAM by 90 degrees to fit a 45 um strip. The
second review showed that a turned SRAM cannot be built in a FinFET process,
so the floorplan stands every SRAM upright. We still routed one
``fakeram_256x128`` alone in both orientations (``make sram-access``,
``flow/top/sram_access.tcl``), with data pins wired at both ends and the
middle of its pin edge, to record what the router sees.

.. list-table::
   :header-rows: 1

   * - orientation
     - die
     - result
   * - R0 (upright, pins on the west edge, M4)
     - 56.72 x 124.0 um
     - 19 nets routed, 0 violations
   * - R90 (turned)
     - 124.0 x 56.72 um
     - detailed routing stops at the first pin

The router's own lines::

    sram: R0 routed with 0 violations
    [ERROR DRT-0073] No access point for u_ram/rd_out[0] (fakeram_256x128).
    sram: R90 not routed: DRT-0073

So a turned 256x128 has no pin access either, which the first review (R12)
suspected. The upright arrangement, with the capture SRAMs in an east bay and
their pin edges facing west, is the baseline. The floorplan check refuses any
orientation other than R0, MX, MY and R180.
