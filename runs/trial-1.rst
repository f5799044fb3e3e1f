trial-1: first synthesis and placement of the full RTL
======================================================

The first synthesis of the full RTL at ``LANES`` = 8, at the real 889 ps clock, with scan flip-flops
swapped in after the floorplan, OCV derates and the 27 ps setup uncertainty in, run through global
placement and timing repair (``make ci-flow``).

Size
----

Synthesis gave 95,371 cells and 13,163 um\ :sup:`2`, against the plan's estimate of 50,000 cells and
about 8,000 um\ :sup:`2`. The walk core is the largest unit at about 50,000 cells (the row planner
and point dealer about 24,000, the vertex merge 5,600, the eight lanes 1,450 each, the connectivity
unit 9,100), followed by the patch store (13,000, most of it the per-entry batch counts and done flags
in flip-flops), the factor unit (8,900) and the batcher. Each register bit costs about three cells
here (the flip-flop, an inverter on its only output and a reset gate). Lanes are a small part, so the
planned size is corrected rather than the lane count changed. The synthesized count is within the
sign-off ceiling of 1.5 times the locked 100,000.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - trial-1
   * - Synthesized cells
     - 50,000
     - 95,371
   * - Placed cells, without taps
     - about 50,000
     - 99,559
   * - Core (um)
     - 192 x 120
     - 242.8 x 151.7
   * - Placed utilization
     - 56%
     - 52.7% (sized for 56% after the tree and repair)
   * - SLVT share
     - at most 32%
     - 15.2%

Timing
------

Worst setup slack at the slow corner is +8.0 ps in ``func`` and ``mbist`` with no failing endpoint,
and +733 ps in ``shift`` and ``capture``. The worst path runs from the row planner's command register
to the connectivity unit's command queue through 24 gate levels, almost all cell delay, with more
connectivity, point dealer, factor unit and lane registers between +8 and +11 ps. An earlier run on
part of the RTL had missed by 65 ps in the factor unit's step divider. Synthesis at high effort and a
timing repair after global placement closed it, and both stay in the flow.

Congestion
----------

Global routing used 19% of the resources with no overflow. The hottest tile (117% of what detailed
routing can fill) lies at the pins of ``u_index1``, and 1.8% of the die is above 100%.

Not run
-------

Clock trees, routing, the fast corner and hold were not part of this run.
