route-1: first routed layout, before the RTL freeze
===================================================

The first pass of the whole flow (scan stitching, clock trees, global and detailed routing, routed
repair, fill and GDS) on the RTL as it stood before the generation goal was met. Sign-off's slack and
electrical checks were run on it, together with the production-test simulations on its netlist.

Results
-------

Setup closed in ``func`` and ``mbist`` at +32 ps (slow corner) and hold at +11 ps (fast corner). The
test modes failed hold by 80 ps on paths from ``pclk`` registers to ``clk`` registers. In shift and
capture one tester clock drives both pins, so these paths are timed edge to edge, and the ``clk``
tree reaches its registers about 163 ps later than the ``pclk`` tree reaches its own. The layout
flow had skipped hold between the two clocks, as they are asynchronous in normal operation, so it
never repaired these paths. The electrical check also failed on this layout. Its report was not
kept, and the next layout passes the check.

The production-test checks passed on this netlist: 24 chains of 692 to 693 flip-flops, the shift
through every chain, the memory test through the TAP with and without a faulty bank, and the
four-state reset.

Fix
---

The layout constraints keep hold between ``clk`` and ``pclk`` (``crossing_hold``), so that the flow
repairs these paths as the test modes time them. Setup between the two clocks stays bounded by the
maximum delay of one core period.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - route-1
     - route-2
   * - Setup slack, all modes (ps)
     - +32
     - +26.7
   * - Hold slack, all modes (ps)
     - -80 (shift, capture)
     - +10.2
   * - Electrical
     - failed
     - passed
