route-2: frozen RTL to GDS, whole sign-off
==========================================

The layout of the frozen RTL, built by ``make signoff SIGNOFF_ARGS="--record -j 6" CPUS=0-7
THREADS=8`` at commit 25cc38c from synthesis to GDS, with the hand-off views, ``make dft`` and the
whole sign-off run on the result. The outline was frozen from this netlist at 566 rows of 4,528 sites.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage (layout constraints)
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - Clock trees
     - +12.9
     - +21.5
     - +171.6
     - +15.0
   * - Global route, before repair
     - +9.6
     - -0.7
     - +191.4
     - -1.6
   * - Global route
     - +19.0
     - +32.1
     - +202.3
     - +15.0
   * - Detailed route and final
     - +19.5
     - +29.4
     - +206.6
     - +12.6

Global routing used 29% of the resources, with 24 overflowing gcell edges (20 of them on M6) and the
tightest tile at the pins of ``u_index0`` (105% of what detailed routing can fill). Detailed routing
left no marker, and the routed repair found nothing to do. Repair at global route added 1,098 hold
buffers. The final layout has 114,777 cells besides fill, of which 109,461 are logic (14.3% SLVT),
and 55.55% standard-cell utilization.

Sign-off
--------

Setup slack is +26.7 ps and hold slack +10.2 ps, the worst over the four modes at SS and FF on
extracted wires, and the electrical limits are met. The static drop is 1.03% on VDD and 1.12% on VSS
at 55.1 mW (TT), against 2.4%. The power is the workload's sustained maximum-factor section (2,610 to
6,722 ns of the run), 1.41 W/mm\ :sup:`2` over the die, and an estimate, because the SRAMs' power is
only what their Liberty states. The whole run first took the activity of the entire workload run,
which gave 55.2 mW, 1.02% and 1.09%. The flow's own grid run, at a flat 20% activity, gave 95.8 mW
and 1.89% and 1.51%.

The whole run took 2 hours 6 minutes with ``-j 6``, most of it in the timing audits of each mode
(12 to 18 minutes each, on one core). Its verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    16 of 16 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        96 of 96 items passed
   PASS  corners      17 of 17 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       44 of 44 items passed
   PASS  sdc          44 of 44 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS tess_expander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The configuration then took the power window from the workload's sustained maximum-factor
section, and a second whole run (``signoff run --record -j 6`` at commit bb50948, on the same layout)
gave SIGNOFF PASS with the same 28 checks, 55.1 mW and unchanged slack. Its figures are in
``runs/signoff.csv``.

Frozen, rebuilt, levels and faults have nothing to judge in this configuration, ASAP7 has no antenna
rules, and the record was written by this run (``--record``) rather than compared. DRC ran on 80 of
the die's 400 windows, and ASAP7 has no LVS deck, so LVS traced the GDS's wiring to the cells' pins.

Production test
---------------

``make dft`` passed on the final netlist: 24 chains of 683 and 684 flip-flops with 4 lockup
latches, the shift through every chain, the memory test through the TAP (clean, and with a bit of
``u_reuse2`` inverted, reported as failing), the four-state reset with ``tck`` stopped, and the
capture of the stuck write-data bit 17 of ``u_index0`` at both values. Each check rejected its bad
input. The ``clk`` tree reaches the registers 233 to 276 ps after the pin (42.9 ps of skew), the
``pclk`` tree 102 to 113 ps.
