route-15: the area mend, whole sign-off
=======================================

This run takes commit 3d617a3 through a whole ``make signoff SIGNOFF_ARGS="--record -j 6" CPUS=4-11
THREADS=8 DFT_CPUS=12-14`` on a clean checkout with an empty build folder. The layout, ``make dft`` and
the sign-off ran to the end in one go, in about 95 minutes: SIGNOFF PASS with 28 checks passed.
``route-14`` gives the cause of ``route-13``'s area miss, the mend (commit 2e37dbf) and its trial; this
commit differs from ``route-14``'s only in ``tb/pending``, which no longer lists the cell-area goal.
The final DEF equals ``route-14``'s byte for byte, and so do the sign-off's figures.

Results
-------

Lines of the sign-off report:

.. code-block:: text

   SIGNOFF PASS tess_expander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack    setup/func/SS 0.025107 ns, u_walk_core.u_connectivity.command[5] to
            u_walk_core.u_connectivity.low_major[7]
            hold/func/FF 0.013309 ns, u_patch_input.main_data[114] to u_store_lo.u_macro/wd_in[114]
   rtl      16464 of 16477 registers' next states proved; 13 of 51133 compare points rest on 20000
            random cycles (u_factor_unit.g_divide[0].u_divider.partial[7], ... and 10 more),
            0 differences in 64 random runs
   mutants  27 of 30 caught, 17 of 20 caught (1 by a hang, 1 proved equivalent); survivors 0, 8,
            16, 98, 106, 108
   goals    bench_quad16_gen_cycles=37 (at most 37), bench_quad16_cycles=48 (at most 48),
            bench_first_batch_cycles=24 (at most 24), die_area_um2=36448 (at most 39102),
            cell_area_um2=14417 (at most 14500)
   ir       VDD 0.74814 %, VSS 0.87557 % (at most 2.4)
   routing  4822 s, the longest check

The ``rtl`` check's thirteen undecided points are all in the factor unit: bit 7 of the partial
remainder of dividers 0 to 5, ``pd_sa`` bits 8, 32, 125 and 126 and ``pd_sb`` bits 30, 53 and 78
(``route-13``: twelve, also in the factor unit). The synthesized netlist is ``route-13``'s byte for
byte; the final netlists differ in the hold buffers and repair.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``route-13``
     - ``route-15``
     - Target of the release
   * - Cells synthesized, area (synthesis)
     - 86,765, 12,344.8 um\ :sup:`2`
     - 86,765, 12,344.8 um\ :sup:`2`
     -
   * - Die, rows (floorplan)
     - 241.488 x 150.930 um, 543
     - 241.488 x 150.930 um, 543
     - at most 39,102 um\ :sup:`2`
   * - Scan reorder: stretches cut in two or kept as stitched, steps between leaf nets left of 8,755
     - 9 kept, 4,894
     - 15 cut, 0 kept, 2,746
     -
   * - Standard-cell area, final (sign-off ``cell_area_um2``)
     - 14,554
     - 14,417
     - at most 14,500
   * - Edges over at global route, first and incremental
     - 0 and 0
     - 0 and 0
     - none
   * - Router markers after detailed routing
     - 0
     - 0
     - none
   * - Setup SS, hold FF, worst of four modes (sign-off ``slack``)
     - +24.8 ps, +10.6 ps
     - +25.1 ps, +13.3 ps
     -
   * - Static drop, worst rail, at 1.25 times the power (sign-off ``ir``, ``make ir-budget``)
     - 1.13% (VSS)
     - 1.09% (VSS)
     - at most 3%
   * - Power, sustained maximum-factor section (sign-off ``power``)
     - 40.10 mW
     - 39.99 mW
     - at most 49.7 mW
   * - Idle power (``make idle-power``)
     - 18.38 mW
     - 18.32 mW
     - measured
   * - Hold buffers (``make hold-buffers``)
     - 7,390 (464.8 um\ :sup:`2`)
     - 5,653 (351.2 um\ :sup:`2`)
     - counted by cause
   * - Utilization with taps, SLVT share (``make check-implementation``)
     - 56.45%, 12.3%
     - 55.92%, 12.6%
     - 56% within 1%, at most 32%
   * - ``clk`` insertion and skew (``make check-implementation``)
     - 232.8 to 273.6 ps, 40.8 ps
     - 232.1 to 271.3 ps, 39.2 ps
     -
   * - Worst bank gate and lanes' gates, after the tree and final (``make bank-slack``)
     - +62.4 and +88.5 ps, +32.8 and +33.9 ps
     - +75.5 and +92.4 ps, +26.5 and +35.2 ps
     - met
   * - First batch, worst single patch (bench ``workload``)
     - 24 over 7,394 patches
     - 24 over 7,394 patches
     - at most 24

Hold buffers by cause (``make hold-buffers``):

.. code-block:: text

   cause                               buffers  also func    after cts.def
   (a) drives a macro input                195          -               52
   (b) clk/pclk crossing                    55         36                0
   (c) scan shift (ends at SI)            3919        102              527
   (d) other                              1484          -              625
   total                                  5653                        1204

Area by class (``make area-breakdown``): flip-flops 6,003.6, reset and enable gates 1,190.1, QN
inverters 460.3, clock gates 66.4, logic 5,536.8, clock tree 255.1, hold buffers 351.2, repair buffers
528.9, port buffers 21.9, lockup latches 0.4, ties 2.0, total 14,416.8 um\ :sup:`2`, which is
sign-off's ``cell_area_um2``. Against ``route-13`` the hold buffers take 113.6 um\ :sup:`2` less and
repair buffers 16.8 less; the other classes are within 6.4.

Chains and memory test
----------------------

Stitching made 24 chains of 683 and 684 flip-flops with two lockup latches, as in ``route-13``: chain 0
after flip-flop 67 and chain 11 after flip-flop 83. The reorder keeps each chain's members, ends and
latches. ``make dft`` passed: scan shift through all 24 chains, the chain list against the netlist, the
memory test through the TAP in 5,116 ``clk`` and 114 ``tck`` cycles with a faulty bank reported, the
four-state reset and the capture of a macro's write data, each with its bad input rejected.

Views and other checks
----------------------

On this run's build, ``make handoff-check`` passed at SS and FF and its bad views were rejected, ``make
check-abstract`` passed, and ``make index-slice-check`` found no mismatch in 4,000 draws and rejected
its bad model. The view latencies of ``clk`` at a 20 ps pin transition are 195.7 to 236.0 ps at SS and
118.0 to 150.8 ps at FF (``make view-figures``). The bank gates' leads after the tree are 57.9 to
131.8 ps (median 88.8 ps); after the tree the worst bank gate is the batch port's second output slice,
whose enable takes ``ds_ready``, and on the final layout a row-map gate of the point dealer. The
power split by group agrees with sign-off's 39.994 mW to within 0.001 mW, and the router's own
extraction gives 40.41 mW.

The figure scripts (``make bank-slack hold-buffers picture``, ``flow/bank_slack.tcl`` on the clock-tree
stage, ``make area-breakdown idle-power``, ``make integration-figures`` and the hand-off, abstract and
index-slice checks with their bad inputs) ran on this run's build and gave the same output as on
``route-14``'s, ``doc/layout.png`` byte for byte.

CI
--

``.ci/run`` with an empty HOME on a clean checkout of 747e258 (this record's first commit) passed
("ci: passed") in about 32 minutes on seven cores, beside the figure scripts on four others.
