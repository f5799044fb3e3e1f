route-10: the defect mends of release 1.1, whole sign-off
=========================================================

This run takes the RTL mends of six defects found on ``route-9``'s RTL (commit d7bacf0) through a new
layout and a whole sign-off. It is a whole ``make signoff SIGNOFF_ARGS="--record -j 6" CPUS=0-7
THREADS=8 DFT_CPUS=8-11`` on a clean checkout of commit 8295457 with an empty build folder. The layout,
``make dft`` and the sign-off ran to the end in one go: SIGNOFF PASS with 28 checks passed.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Commits
     - Mend
   * - e6fe374, 1f05b62
     - The patch input counts records from acceptance to retirement and drops ``hs_ready`` at 256.
       Before, ``hs_ready`` followed the skid buffer alone, and with ``ds_ready`` low 258 records were
       accepted, the last two taking tags 0 and 1 while patches 0 and 1 were in flight.
   * - e21aa4f
     - Resends carry a two-bit patch number in place of a parity bit, so the resends of patch N+2 no
       longer match patch N's positions while N's stream is held. Step tables are named by a sequence
       that counts only patches with rows, so two isolines four patches apart, with culled records
       between, no longer share a step table in the dealer's window.
   * - 7eb5d64
     - The TAP updates its instruction and raises the memory-test request on the falling edge of
       ``tck`` in Update-IR and Update-DR, so a request stands when ``tck`` stops there.
   * - fe4d4b4, 2762365, 97bab8f
     - The first batch of a small triangle left 25 to 29 cycles after acceptance. The factor unit now
       divides the inside factor's step by three while it computes the steps and hands the third
       over with the descriptor, so the planner's three dividers go and ring 1 no longer waits, and a
       patch's last vertex beat leaves with the group that closes it. The third's register sits under
       the ring values' clock gate, which took the late accept off the adders.
   * - fdcb350, a5d7927
     - The flow's log check stops on one unconstrained endpoint or one port without a budget (the
       timer's singular form), with a one-line bad excerpt of each.

Each mend has a bench run that fails on d7bacf0 and passes now (commits e11e18c, f9e8aee, 1c51804,
c65d5f6, 653491b, 8295457). The worst first batch over 240 single patches sent into an idle block
falls from 29 to 24 cycles, a quad with every edge factor 1 and inside factors 2 and 2 in fractional
odd partitioning, whose eighth vertex lies in its sixth row.

Synthesis gave 87,507 cells and 12,379.4 um\ :sup:`2`, against 86,233 and 12,330.9 for ``route-9``.
Synthesis of the latency branch alone gave 12,256.9, and of the branches before merging about 12,300,
so about 100 um\ :sup:`2` of the spread is synthesis's own on nearly equal RTL. The units changed by
the latency mend, synthesized alone, went from 5,105.9 to 5,077.4 um\ :sup:`2`.

Results
-------

Lines of the sign-off report:

.. code-block:: text

   SIGNOFF PASS tess_expander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack    setup/func/SS 0.026443 ns, u_row_planner.cmd[155] to u_connectivity.command[200]
            hold/func/FF 0.01118 ns, u_row_planner.read_e[10] to u_row_planner.plan[94]
   rtl      3 of 51131 compare points rest on 20000 random cycles (u_factor_unit.pd_sa[102],
            u_factor_unit.pd_sb[102], u_factor_unit.pd_sb[126])
   mutants  27 of 30 caught (at least 85%), 17 of 20 caught (1 proved equivalent; at least 70%);
            survivors 0, 8, 16 (whole draw), 98, 106, 108 (control)
   coverage lines 99.4%, branches 97.9%
   goals    bench_first_batch_cycles=24 (at most 24), die_area_um2=36578 (at most 39102)
   routing  4840 s, the longest check

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``route-9``
     - ``route-10``
     - Target of the release
   * - Standard-cell area, final (sign-off ``cell_area_um2``)
     - 14,427
     - 14,489
     - at most 14,500 (met)
   * - Synthesized cells and cell area
     - 86,233, 12,330.9
     - 87,507, 12,379.4
     -
   * - Die, rows, utilization with taps (``make check-implementation``)
     - 241.488 x 150.930 um, 543, 55.96%
     - 241.920 x 151.200 um, 544, 55.93%
     - 1.6:1 at 56%, no lower than 55.5%
   * - Edges over at global route, first and incremental
     - 0 and 0
     - 1 and 1 (one track each)
     - none (missed)
   * - Setup SS, hold FF, worst of four modes (sign-off ``slack``)
     - +24.9 ps, +8.8 ps
     - +26.4 ps, +11.2 ps
     -
   * - Static drop, worst rail, at 1.25 times the power (sign-off ``ir``, ``make ir-budget``)
     - 1.10% (VSS)
     - 1.13% (VSS)
     - at most 3%
   * - Power, sustained maximum-factor section (sign-off ``power``)
     - 40.28 mW
     - 39.89 mW
     - at most 49.7 mW
   * - Idle power (``make idle-power``)
     - 18.58 mW
     - 18.37 mW
     - measured
   * - Hold buffers (``make hold-buffers``)
     - 5,919 (372.9 um\ :sup:`2`)
     - 6,419 (405.2 um\ :sup:`2`)
     - counted by cause
   * - SLVT share of the cells (``make check-implementation``)
     - 13.3%
     - 12.2%
     - at most 32%
   * - ``clk`` insertion and skew (``make check-implementation``)
     - 244.4 to 283.4 ps, 38.9 ps
     - 219.9 to 264.3 ps, 44.4 ps
     -
   * - Lockup latches
     - 4
     - 5
     -
   * - Memory test, request to done (``make bist-tap``)
     - 5,139 ``clk``, 115 ``tck``
     - 5,116 ``clk``, 114 ``tck``
     -

Hold buffers by cause (``make hold-buffers``):

.. code-block:: text

   cause                               buffers  also func    after cts.def
   (a) drives a macro input                205          -               37
   (b) clk/pclk crossing                    46         35                3
   (c) scan shift (ends at SI)            4650         76              474
   (d) other                              1518          -              790
   total                                  6419                        1304

Area by class (``make area-breakdown``): flip-flops 6,003.2, reset and enable gates 1,181.5, QN
inverters 456.3, clock gates 66.4, logic 5,546.3, clock tree 260.5, hold buffers 405.2, repair buffers
544.3, port buffers 22.0, lockup latches 1.1, ties 2.0, total 14,488.8 um\ :sup:`2`, which is sign-off's
``cell_area_um2``. The area target is met with 11.2 um\ :sup:`2` in hand, against 72.6 in ``route-9``.
The netlist has 253 clock gates (252 in ``route-9``). The scan reorder cut the steps between leaf nets
from 9,033 to 4,109.

Gate enables (``make bank-slack`` and the same script on the clock-tree stage): bank gates' leads 55.2
to 133.2 ps, median 89.5 ps, after the tree; worst bank gate (the batch port's second output slice)
+53.2 ps after the tree and +89.2 ps final; lanes' gates +25.4 and +27.7 ps. View latencies at a 20 ps
pin transition (``make view-figures``): ``clk`` 190.8 to 233.2 ps at SS and 114.1 to 150.9 ps at FF.

``make dft`` passed: 24 chains of 683 and 684 flip-flops with five lockup latches (chain 0 after
flip-flops 67 and 175, chain 17 after 311, chain 18 after 22 and 170), shift through every chain and
its bad inputs, the memory test through the TAP and its faulty bank, four-state reset with ``tck``
stopped, and the capture of ``u_index0``'s write-data bit 17. ``make handoff-check`` passed at SS and
FF and its bad views were rejected, ``make check-abstract`` passed, and ``make index-slice-check``
found no mismatch in 4,000 draws and rejected its bad model.

Global route
------------

Both global routes leave one gcell edge one track over the capacity that they keep for detailed
routing, on M3 at (189.24, 99.75) to (189.81, 100.32) um. That is the column just west of the north
index buffer's lower corner, where the shared write bus runs north along the buffers' pin edges and
the wires into the buffer's first pins turn round the corner (capacity 27, usage 28). The router
reports free tracks there, and detailed routing left no marker.

One trial ran the global route and the stages after it again from this run's clock-tree database, at
8 threads, with a fifth of M3 held back instead of a quarter. It left two edges over at the first
route and one at the incremental route, at the same corner and one gcell east of it, so the router
spent the extra tracks and the corner stayed one track short. The setting was not kept. The miss is
listed as open in this run's record and taken up in ``route-11``.

Not checked
-----------

``make proofs`` was not run as a whole on this RTL. Its miters gave the expected results on the
latency mend's RTL without the other mends (survivors 0 and 8 on its last commit, 16, 98 and 109 on an
earlier one). The copy task of survivor 107, whose module no mend touched, timed out at 600 s twice
beside other work and passed in about 5 minutes on one core on this RTL. The mutant draw of this RTL
numbers the index packer's and the dealer's survivors 106 and 108, where ``route-9``'s numbered them
107 and 109; the mutations are the same. Mutant 0 (the planner's ``ring_load`` without
``fetch_valid``), which sign-off set aside in ``route-9`` by its own rule, counts as a survivor again,
so the whole draw catches 27 of 30 against 28 of 30.

CI (``.ci/run`` with an empty HOME) passed on a clean checkout of commit 495c2d0, which holds this
run's recorded figures, in about 21 minutes.

The global-route miss is mended in run ``route-11``.
