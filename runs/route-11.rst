route-11: upper vertical layers for the index buffer's corner, whole sign-off
=============================================================================

``route-10`` signed off the release's defect mends but left one gcell edge one track over at both
global routes, in the column beside the north index buffer's lower corner. This run takes the global
routing setting that clears it through a whole ``make signoff SIGNOFF_ARGS="--record -j 6" CPUS=4-11
THREADS=8 DFT_CPUS=12-14`` on a clean checkout of commit f2c65ad with an empty build folder. The RTL,
synthesis and every stage up to the clock tree are those of ``route-10``, and the databases up to
``cts.odb`` came out the same.

Cause and fix
-------------

The congestion report of ``route-10`` names one edge, (189.24, 99.75) to (189.81, 100.32) um, with
capacity 27 and usage 28. The capacity is the sum of the vertical layers M3, M5 and M7 after the
share that global routing holds back for detailed routing, a quarter on each, rounded down per layer.
The 28 nets are the wires that come up from the logic between the two index buffers and turn round
the north buffer's lower corner into its pins. Holding back a fifth of M3 instead of a quarter added
no track to that edge after rounding, and the router then moved one wire a gcell west, where it was
again one over (two edges and one, run record ``route-10``).

M5 and M7 are the lightly used vertical layers (21% and 22% of their tracks over the die in
``route-10``). Commit f2c65ad holds back 0.15 of each instead of a quarter, which adds a track to the
corner's vertical capacity. Run from ``route-10``'s clock-tree database at 8 threads, the global route
left no edge over at either route, and detailed routing left no marker. This run repeats that
database exactly and gives the same figures.

Results
-------

Lines of the sign-off report:

.. code-block:: text

   SIGNOFF PASS tess_expander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack    setup/func/SS 0.029097 ns, u_vertex_merge.position[2] to g_lane[1].u_point_lane.fill[1]
            hold/func/FF 0.010813 ns, u_row_planner.wr_data[89] to u_row_planner.row1_start[15] (SI)
   rtl      16471 of 16477 registers' next states proved; 6 of 51131 compare points rest on 20000
            random cycles (u_factor_unit.g_divide[4].u_divider.partial[8], u_factor_unit.pd_sa[102],
            u_factor_unit.pd_sa[31] and 3 more), no difference in 64 random runs
   mutants  27 of 30 caught, 17 of 20 caught (1 proved equivalent); survivors 0, 8, 16, 98, 106, 108
   goals    bench_first_batch_cycles=24 (at most 24), die_area_um2=36578 (at most 39102)
   routing  5618 s, the longest check

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``route-10``
     - ``route-11``
     - Target of the release
   * - Standard-cell area, final (sign-off ``cell_area_um2``)
     - 14,489
     - 14,463
     - at most 14,500 (met)
   * - Edges over at global route, first and incremental
     - 1 and 1 (one track each)
     - 0 and 0
     - none
   * - Router markers after detailed routing
     - 0
     - 0
     - none
   * - Setup SS, hold FF, worst of four modes (sign-off ``slack``)
     - +26.4 ps, +11.2 ps
     - +29.1 ps, +10.8 ps
     -
   * - Static drop, worst rail, at 1.25 times the power (sign-off ``ir``, ``make ir-budget``)
     - 1.13% (VSS)
     - 1.13% (VSS)
     - at most 3%
   * - Power, sustained maximum-factor section (sign-off ``power``)
     - 39.89 mW
     - 39.83 mW
     - at most 49.7 mW
   * - Idle power (``make idle-power``)
     - 18.37 mW
     - 18.36 mW
     - measured
   * - Hold buffers (``make hold-buffers``)
     - 6,419 (405.2 um\ :sup:`2`)
     - 6,390 (403.4 um\ :sup:`2`)
     - counted by cause
   * - Utilization with taps, SLVT share (``make check-implementation``)
     - 55.93%, 12.2%
     - 55.83%, 12.1%
     - 56% within 1%, at most 32%
   * - ``clk`` insertion and skew (``make check-implementation``)
     - 219.9 to 264.3 ps, 44.4 ps
     - 220.1 to 264.3 ps, 44.2 ps
     -
   * - Worst bank gate and lanes' gates, final (``make bank-slack``)
     - +89.2 ps, +27.7 ps
     - +49.6 ps, +26.7 ps
     - met

Hold buffers by cause (``make hold-buffers``); all are HB1xp67 to HB4xp67 (4,905, 969, 406 and 110):

.. code-block:: text

   cause                               buffers  also func    after cts.def
   (a) drives a macro input                211          -               43
   (b) clk/pclk crossing                    43         32                0
   (c) scan shift (ends at SI)            4654         76              478
   (d) other                              1482          -              754
   total                                  6390                        1275

Area by class (``make area-breakdown``): flip-flops 6,003.2, reset and enable gates 1,183.2, QN
inverters 455.9, clock gates 66.4, logic 5,538.2, clock tree 260.5, hold buffers 403.4, repair buffers
527.4, port buffers 22.0, lockup latches 1.1, ties 2.0, total 14,463.4 um\ :sup:`2`, which is sign-off's
``cell_area_um2``. The area target is met with 36.6 um\ :sup:`2` in hand. Against ``route-10`` the
repair after the global route took 16.9 um\ :sup:`2` less of repair buffers and 1.8 less of hold
buffers.

The die, rows, chains, lockup latches, scan reorder (9,033 to 4,109 steps between leaf nets) and the
gate leads after the clock tree are those of ``route-10``, whose databases up to the clock tree this
run repeats. ``make dft`` passed with the same chains and the memory test in 5,116 ``clk`` and 114
``tck`` cycles.

``make handoff-check`` passed at SS and FF and its bad views were rejected, ``make check-abstract``
passed, and ``make index-slice-check`` found no mismatch in 4,000 draws and rejected its bad model.
The view latencies of ``clk`` at a 20 ps pin transition are 191.0 to 231.5 ps at SS and 114.2 to
149.3 ps at FF (``make view-figures``).

The ``rtl`` check leaves six compare points to its random runs, against three in ``route-10``; the
netlists differ only after the clock tree, by the repair on the global routes, and the check names the
factor unit's registers in both.

CI was not run again: the commits after 495c2d0, on which it passed, change the global-route stage,
which CI does not run, documents and recorded figures.
