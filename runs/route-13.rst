route-13: the first-batch mend, whole sign-off
==============================================

This run takes the first-batch mend of commit 6990430 and the global-routing setting of commit
2d4e782 through a whole ``make signoff SIGNOFF_ARGS="--record -j 6" CPUS=4-11 THREADS=8
DFT_CPUS=12-14`` on a clean checkout of commit 2d4e782 with an empty build folder. The layout, ``make
dft`` and the sign-off ran to the end in one go, in about 115 minutes: SIGNOFF PASS with 28 checks
passed. ``route-12`` gives the mend, its runs and the trial that led to the setting.

Results
-------

Lines of the sign-off report:

.. code-block:: text

   SIGNOFF PASS tess_expander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack    setup/func/SS 0.024818 ns, u_walk_core.u_connectivity.command[19] to
            u_walk_core.u_connectivity.low_major[7]
            hold/func/FF 0.010578 ns, u_patch_input.main_data[59] to u_store_lo.u_macro/wd_in[59]
   rtl      16465 of 16477 registers' next states proved; 12 of 51133 compare points rest on 20000
            random cycles (u_factor_unit.g_divide[0].u_divider.partial[7], ... and 9 more),
            0 differences in 64 random runs
   mutants  27 of 30 caught, 17 of 20 caught (1 by a hang, 1 proved equivalent); survivors 0, 8,
            16, 98, 106, 108
   goals    bench_quad16_gen_cycles=37 (at most 37), bench_quad16_cycles=48 (at most 48),
            bench_first_batch_cycles=24 (at most 24), die_area_um2=36448 (at most 39102)
   routing  6101 s, the longest check

The ``rtl`` check's twelve undecided points are all in the factor unit: bit 7 of the partial remainder
of dividers 0, 1, 3, 4 and 5, ``pd_sa`` bits 8, 32, 101 and 126 and ``pd_sb`` bits 30, 78 and 125
(``route-11``: six, also in the factor unit).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``route-11``
     - ``route-13``
     - Target of the release
   * - Cells synthesized, area (synthesis)
     - 87,507, 12,379.4 um\ :sup:`2`
     - 86,765, 12,344.8 um\ :sup:`2`
     -
   * - Die, rows (floorplan)
     - 241.920 x 151.200 um, 544
     - 241.488 x 150.930 um, 543
     - at most 39,102 um\ :sup:`2`
   * - Standard-cell area, final (sign-off ``cell_area_um2``)
     - 14,463
     - 14,554
     - at most 14,500 (missed)
   * - Edges over at global route, first and incremental
     - 0 and 0
     - 0 and 0
     - none
   * - Router markers after detailed routing
     - 0
     - 0
     - none
   * - Setup SS, hold FF, worst of four modes (sign-off ``slack``)
     - +29.1 ps, +10.8 ps
     - +24.8 ps, +10.6 ps
     -
   * - Static drop, worst rail, at 1.25 times the power (sign-off ``ir``, ``make ir-budget``)
     - 1.13% (VSS)
     - 1.13% (VSS)
     - at most 3%
   * - Power, sustained maximum-factor section (sign-off ``power``)
     - 39.83 mW
     - 40.10 mW
     - at most 49.7 mW
   * - Idle power (``make idle-power``)
     - 18.36 mW
     - 18.38 mW
     - measured
   * - Hold buffers (``make hold-buffers``)
     - 6,390 (403.4 um\ :sup:`2`)
     - 7,390 (464.8 um\ :sup:`2`)
     - counted by cause
   * - Utilization with taps, SLVT share (``make check-implementation``)
     - 55.83%, 12.1%
     - 56.45%, 12.3%
     - 56% within 1%, at most 32%
   * - ``clk`` insertion and skew (``make check-implementation``)
     - 220.1 to 264.3 ps, 44.2 ps
     - 232.8 to 273.6 ps, 40.8 ps
     -
   * - Worst bank gate and lanes' gates, after the tree and final (``make bank-slack``)
     - +53.2 and +49.6 ps, +25.4 and +26.7 ps
     - +62.4 and +88.5 ps, +32.8 and +33.9 ps
     - met
   * - First batch, worst single patch (bench ``workload``)
     - 24 over 212 patches (25 over the 7,394 of ``route-12``'s bench)
     - 24 over 7,394 patches
     - at most 24

Hold buffers by cause (``make hold-buffers``):

.. code-block:: text

   cause                               buffers  also func    after cts.def
   (a) drives a macro input                192          -               23
   (b) clk/pclk crossing                    64         48                0
   (c) scan shift (ends at SI)            5699        145              726
   (d) other                              1435          -              760
   total                                  7390                        1509

Area by class (``make area-breakdown``): flip-flops 6,003.6, reset and enable gates 1,196.5, QN
inverters 459.2, clock gates 66.4, logic 5,538.6, clock tree 255.1, hold buffers 464.8, repair buffers
545.7, port buffers 21.9, lockup latches 0.4, ties 2.0, total 14,554.2 um\ :sup:`2`, which is
sign-off's ``cell_area_um2``.

The area target is missed
-------------------------

The cells stand 54.2 um\ :sup:`2` over the release's target of 14,500, and 90.8 over ``route-11``,
although synthesis gave 34.6 um\ :sup:`2` less. Against ``route-11`` the hold buffers took 61.4
um\ :sup:`2` more, repair buffers 18.3, reset and enable gates 13.3 and QN inverters 3.3, while the
clock tree took 5.4 less; flip-flops and logic are within 0.4. The hold buffers grew by 1,000, nearly
all on scan shift paths (5,699 against 4,654): the reorder by clock leaf left 4,894 steps between leaf
nets of the 8,755 that stitching made (``route-11``: 4,109 of 9,033). The smaller netlist gives a die
one row shorter (543 rows, as in ``route-9``), so the placement, the tree's leaves and the chains all
differ. The README lists the target as open.

A layout trial after the run, not signed off, tested the cause: the same netlist (synthesis of
5336b39, equal to this run's) laid out at 8 threads with the floorplan's planned cell area set to
14,620 um\ :sup:`2` (``FLOORPLAN_CELL_AREA``, the figure that gave ``route-11``'s 544 rows) in place
of the 14,582 derived. The die is then ``route-11``'s, 241.920 x 151.200 um; the reorder leaves 4,292
steps between leaf nets of 8,950; global routing leaves no edge over at either route and detailed
routing no marker; the flow's own final report gives setup +18.5 ps at SS and hold +9.4 ps at FF
(this run: +18.2 and +12.5 by the same report); ``make hold-buffers`` counts 6,200 (4,870 on shift
paths) and ``make area-breakdown`` 14,456.6 um\ :sup:`2` of cells, under the target. No commit takes
this setting, and no sign-off ran on it.

Chains and memory test
----------------------

Stitching made 24 chains of 683 and 684 flip-flops with two lockup latches, and the reorder kept
them: chain 0 after flip-flop 67 (the APB registers into the patch store's ``clk`` registers) and
chain 11 after flip-flop 83 (the vertex merge's output into the batch port's output). ``make dft``
passed: scan shift through all 24 chains, the chain list against the netlist, the memory test through
the TAP in 5,116 ``clk`` and 114 ``tck`` cycles with a faulty bank reported, the four-state reset and
the capture of a macro's write data, each with its bad input rejected.

Views and other checks
----------------------

``make handoff-check`` passed at SS and FF and its bad views were rejected, ``make check-abstract``
passed, and ``make index-slice-check`` found no mismatch in 4,000 draws and rejected its bad model. The
view latencies of ``clk`` at a 20 ps pin transition are 196.4 to 238.0 ps at SS and 118.2 to 152.2 ps
at FF (``make view-figures``). The bank gates' leads after the tree are 63.7 to 132.2 ps (median 89.4
ps); the worst bank gate is a row-map gate of the point dealer.

Probes
------

Stream rate of factor-1 triangles, on the RTL of this run (a copy of the bench whose workload sends one
list as a stream; not committed): 900 triangles of one partitioning mode, all factors 1, with
``hs_valid`` and ``ds_ready`` held high, timed from the 300th acceptance to the 900th. Integer, power
of two and fractional odd: one acceptance every 5.888 cycles; fractional even, where factor 1 is
clamped to two segments: every 6.977 cycles. The bench figure ``small_patch_cycles`` (5.78) times the
``small`` run's stream of 600 triangles whose modes are drawn at random, from the 300th.

Survivor miters and a late RTL fix
----------------------------------

``make proofs`` on a clean checkout of 2d4e782 (cores 12 to 14) gave the expected verdicts for
survivors 8, 16, 98, 107 and 109 (each mutant differs at its module's outputs, each copy matches), but
survivor 0's miter did not build: its reading of the row planner stopped with "identifier
'early_row' used before its declaration", which the simulator and synthesis had taken. Commit
5336b39 moves the declaration up, with no change of logic: synthesis of 5336b39 gives this run's
netlist byte for byte (``cmp`` of the two ``tess_expander.v``), so the layout and sign-off stand for
it. On 5336b39 survivor 0's miter gives FAIL for the mutant and PASS for the copy, as expected, and
``make proofs`` as a whole on a clean checkout of 5336b39 (cores 12 to 14, about 16 minutes) gave the
expected verdict for all six survivors and exited 0.

CI
--

``.ci/run`` with an empty HOME on a clean checkout of 2d4e782 passed sign-off's lock, design, bench,
coverage and mutants checks and the first bench-starts runs, and was stopped for the fix above. It
then ran on a clean checkout of 5336b39 and passed ("ci: passed") in about 25 minutes, beside
``make proofs`` on three other cores.
