route-9: the slot's arrays, fractional-drive cells in repair, the die again, whole sign-off
==========================================================================================

This run follows ``route-8`` (commit ffacaf0), which passed sign-off with 14,967 um\ :sup:`2` of cells
against the release's 14,500. It takes back the 63 um\ :sup:`2` that the slot's explicit multiplexers
cost at synthesis, looks for the cells that repair and the hold padding cost, sizes the die again for
what is left, and takes the result to a whole sign-off.

Where the area was
------------------

``route-8``'s breakdown (``make area-breakdown``): flip-flops 6,007.3, reset and enable gates 1,233.0,
QN inverters 427.0, logic 5,863.9, clock tree 259.6, hold buffers 560.0, repair buffers 524.1 um\
:sup:`2`. Against the netlist of synthesis with its scan flip-flops, the layout added 1,376 um\
:sup:`2`. Three things in the flow bore on that:

- Repair could not size a cell below drive 1. The layout's list of cells that repair may not take
  held every fractional-drive cell (``*xp*``), as synthesis's does: NAND2xp5 (0.058 um\ :sup:`2`)
  and AOI21xp5 (0.073) against NAND2x1 (0.087) and AOI21x1 (0.117), and the HB1xp67 to HB4xp67 delay
  cells. The hold buffers were BUFx2 (4,519, about 13 ps at FF for 0.073 um\ :sup:`2`) and BUFx4
  (2,259, about 17 ps for 0.102); HB4xp67 gives about 32 ps for 0.102 (FF Liberty, 10 ps input
  transition, 1 fF).
- Repair kept slack: sign-off's setup slack was +40.1 ps, and nothing gave slack back for area.
- The layout's own ``set_opt_config -spend_slack`` (slack beyond the repair's margins goes to area
  and power) was not set.

Trials
------

Each trial ran the layout from the stage named to the final database and was read with
``scripts/area_breakdown.py`` (cell area without taps, as sign-off's ``cell_area_um2`` counts; the
figures below are those of the script as fixed in commit 6aa9692, which until then gave XOR2xp5 the
size of a site and so read about 100 um\ :sup:`2` low on every layout that uses it, Q2 onwards),
the global-route reports (edges over at the first and at the incremental route), the router's
marker count and the flow's own slack after the routed repair. The P trials ran on ``route-8``'s
netlist at 4 threads (P3 at 3), and a run at another thread count does not repeat an 8-thread build
(P0 differs from ``route-8`` by 38 um\ :sup:`2`), so they compare with P0 alone. The Q trials ran on the
netlist of commit 1e70d21 at 8 threads from ``route-7``'s pin stage, and F1 and F2 from synthesis. P0
to Q4 gave the stages before the clock tree the slow corner alone, where a whole build gives them both
(see below), so they compare with each other and not with whole builds.

.. list-table::
   :header-rows: 1
   :widths: 8 42 10 12 10 9 9

   * - Trial
     - Change
     - Cells (um2)
     - Hold buffers (um2)
     - Edges over
     - Setup SS (ps)
     - Hold FF (ps)
   * - P0
     - none, ``route-8``'s netlist at 4 threads from placement
     - 14,928.9
     - 6,655 (540.9)
     - 0, 0
     - +27.2
     - +12.4
   * - P1
     - global placement leaves the netlist (``-keep_resize_below_overflow 0``)
     - 14,943.1
     - 6,334 (525.9)
     - 0, 0
     - +22.6
     - +10.4
   * - P2
     - ``set_opt_config -spend_slack 1`` at every stage
     - 14,832.8
     - 5,722 (469.6)
     - 1, 1
     - +13.0
     - +13.2
   * - P3
     - HB1xp67 to HB4xp67 free to repair, from ``route-8``'s stitched chains
     - 14,757.9
     - 6,066 (382.8)
     - 2, 2
     - +28.0
     - +13.1
   * - Q1
     - 1e70d21's netlist, ``route-7``'s global-route setting, P2 and P3
     - 14,678.9
     - 5,045 (322.5)
     - 1, 1
     - +21.0
     - +13.7
   * - Q2
     - 1e70d21's netlist, ``route-7``'s setting, every ``*xp*`` cell free, P2
     - 14,544.8
     - 5,908 (373.1)
     - 0, 2
     - +17.3
     - +9.0
   * - Q4
     - Q2 with ffacaf0's M6 setting (commit ccdedd1)
     - 14,539.2
     - 5,976 (377.3)
     - 0, 0
     - +17.1
     - +12.0

P1 shows that the placer's own buffering is not where the area goes. Slack given to area (P2) and the
delay cells (P3) each take about 100 to 170 um\ :sup:`2`; the fractional-drive logic cells take the most,
362 um\ :sup:`2` of logic in Q2 against ``route-7``. Q2's two edges over at the incremental route lie at the
north index buffer's lower corner (x 192.09 to 192.66 um, y 99.75 to 100.89 um), the corner that
``route-8``'s M6 setting clears, and Q4 with that setting has none. Every trial routed without a marker.

The changes
-----------

- Commit 1e70d21: the slot keeps its packed ports and rebuilds the two-entry arrays inside, indexed
  by the command as before 1594a3a (the form of ``route-8``'s probe). Old and new slot modules are
  equal for all 16 ``SLOT`` values (Yosys miter, SAT proof), and the miter fails with the parity index
  inverted. Synthesis gives ``route-7``'s netlist byte for byte: 86,233 cells, 12,330.9 um\ :sup:`2`.
- Commit ccdedd1: the layout frees the fractional-drive cells (``*x1p*`` stays barred) and sets
  ``set_opt_config -spend_slack 1`` in every stage. Synthesis still maps without those cells. The
  areas in this commit's message and in dd1d512's (14,436.8 and 14,322 um\ :sup:`2`) came from the
  breakdown before its fix; the table gives the fixed figures.

A first whole build of ccdedd1 (clean checkout, 8 threads) gave 14,426.0 um\ :sup:`2` of cells, no edge
over at either route, no marker, and flow slack +26.4 ps setup and +13.6 ps hold, but ``make dft``'s
implementation check failed: utilization 54.90% with taps, under the window of 56% within 1%. The
floorplan script had sized the core for cells 10% over the scan netlist, and repair now adds only
6.6% (7.7% with the taps, which the script left out). The build was stopped in sign-off after its
first six checks had passed (lock, size, structure, placement, design, grid). It also showed that a
whole build loads both corners in the stages before the clock tree: make passes a target's variables
to the targets it is made from, so the routed stages' ``CORNERS`` reached placement, while ``make
place`` alone loaded the slow corner.

The floorplan again
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 20 12 12 14

   * - Trial
     - Growth over the scan netlist
     - Rows
     - Die (um)
     - Utilization with taps
     - Cells (um2)
     - Edges over, setup SS, hold FF
   * - F1
     - 1.06
     - 540
     - 240.192 x 150.120
     - 56.80%
     - 14,428.7
     - 0, 0; +11.9, +13.3 ps
   * - F2
     - 1.077 (taps counted)
     - 543
     - 241.488 x 150.930
     - 55.96%
     - 14,427.4
     - 0, 0; +15.6, +9.5 ps

Both ran from synthesis at 8 threads with both corners at every stage. Commit dd1d512 takes F2's
factor, which also counts the taps and end caps, so the floorplan script's 56% is the implementation
check's, and gives every layout stage both corners in make, as a whole build did. The bump grid and the
power sources are unchanged at the smaller die.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS="--record -j 6" CPUS=0-7 THREADS=8 DFT_CPUS=8-11`` ran on a clean checkout
of commit dd1d512 with an empty build folder, beside the project's lock folder. The layout repeated
F2's databases (floorplan to global route compared), and ``make dft`` passed: chains of 683 and
684 flip-flops with four lockup latches, scan shift through all 24, BIST through the TAP in 5,139
``clk`` and 115 ``tck`` cycles with a faulty bank reported, four-state reset, and the implementation
check (utilization 55.96%, SLVT 13.3%). Sign-off had passed 22 checks when it was ended by the
machine's memory limit, with the routing, clock and constraint checks still running: a CI run of the
same commit had been started beside it. The verdict was lost, and sign-off was run again on the same build, alone: the recipe's
``signoff run signoff/tess_expander.toml --record -j 6`` (started through ``make -n signoff``, which
runs the recipe line because it calls make; its ``make dft`` was only listed, and the pass above stands
for the same build). Its verdict is read from ``build/signoff/tess_expander/report.json``, since the
terminal's pipe dropped the last lines.

.. code-block:: text

   verdict PASS; not run: none
   pass: lock design bench coverage mutants gatesim size equiv rtl structure crossings placement
         macros grid routing power ir drc lvs corners parasitics slack clocks electrical sdc
         constrained exceptions goals (28)
   n/a:  frozen antenna rebuilt levels faults record
   rtl      3 of 51165 compare points rest on 20000 random cycles (u_factor_unit.g_divide[1].
            u_divider.partial[8], u_factor_unit.pd_sa[7], u_factor_unit.pd_sb[77])
   mutants  28 of 30 caught (1 set aside), 17 of 20 caught; survivors 8, 16 (whole draw), 98, 107,
            109 (control); mutant 0 set aside by sign-off's rule, a survivor until route-8
   routing  4340 s, the longest check

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``route-8``
     - ``route-9``
     - Target of the release
   * - Standard-cell area, final (sign-off ``cell_area_um2``)
     - 14,967
     - 14,427
     - at most 14,500 (met)
   * - Synthesized cells and cell area
     - 87,034, 12,394.1
     - 86,233, 12,330.9
     -
   * - Die, rows, utilization with taps (``make check-implementation``)
     - 243.648 x 152.280 um, 548, 56.66%
     - 241.488 x 150.930 um, 543, 55.96%
     - 1.6:1 at 56%, no lower than 55.5%
   * - Edges over at global route, first and incremental
     - 0 and 0
     - 0 and 0
     - none
   * - Setup SS, hold FF, worst of four modes (sign-off ``slack``)
     - +40.1 ps, +11.5 ps
     - +24.9 ps, +8.8 ps
     -
   * - Static drop, worst rail, at 1.25 times the power (sign-off ``ir``, ``make ir-budget``)
     - 1.48% (VSS)
     - 1.10% (VSS)
     - at most 3%
   * - Power, sustained maximum-factor section (sign-off ``power``)
     - 41.77 mW
     - 40.28 mW
     - at most 49.7 mW
   * - Idle power (``make idle-power``)
     - 19.09 mW
     - 18.58 mW
     - measured
   * - Hold buffers (``make hold-buffers``)
     - 6,778 (560.0 um\ :sup:`2`)
     - 5,919 (372.9 um\ :sup:`2`)
     - counted by cause
   * - SLVT share of the cells (``make check-implementation``)
     - 12.2%
     - 13.3%
     - at most 32%
   * - ``clk`` insertion and skew (``make check-implementation``)
     - 231.1 to 277.3 ps, 46.2 ps
     - 244.4 to 283.4 ps, 38.9 ps
     -
   * - Lockup latches
     - 6
     - 4
     -

Hold buffers by cause (``make hold-buffers``); all but one are HB1xp67 to HB4xp67 (4,579, 864, 391
and 84), the other a BUFx2:

.. code-block:: text

   cause                               buffers  also func    after cts.def
   (a) drives a macro input                193          -               79
   (b) clk/pclk crossing                    35         27                0
   (c) scan shift (ends at SI)            4297        133              462
   (d) other                              1394          -              572
   total                                  5919                        1113

Area by class (``make area-breakdown``): flip-flops 6,007.3, reset and enable gates 1,186.0, QN
inverters 430.6, clock gates 66.1, logic 5,529.3, clock tree 265.7, hold buffers 372.9, repair buffers
544.8, port buffers 21.9, lockup latches 0.9, ties 1.9, total 14,427.4 um\ :sup:`2`, which is sign-off's
``cell_area_um2``. Against ``route-8`` the logic fell by 334.6 um\ :sup:`2` and the hold buffers by
187.1, and the area target is met with 72.6 um\ :sup:`2` in hand. The scan reorder cut the steps
between leaf nets from 8,929 to 3,558.

Setup slack fell from +40.1 to +24.9 ps, as ``-spend_slack`` intends, and hold at FF from +11.5 to
+8.8 ps. Power fell by 1.49 mW, of which 0.71 mW in the hold buffers (0.36 against 1.07 mW) and 0.39
in logic.

CI (``.ci/run`` on a clean checkout of dd1d512 with an empty HOME, the run beside the first sign-off)
passed in about 20 minutes.

``make index-slice-check`` on the final netlist: 265 registers in the cones, 4,000 draws, no
mismatch; its bad input was rejected. ``make handoff-check`` passed at SS and FF and its bad views
were rejected; ``make check-abstract`` passed. Gate enables (``make bank-slack`` and the same script on
the clock-tree stage): bank gates' leads 53.4 to 132.9 ps, median 88.5 ps, after the tree; worst bank
gate (the batch port's second output slice) +57.5 ps after the tree and +77.8 ps final; lanes' gates
+34.3 and +31.0 ps. View latencies at a 20 ps pin transition: ``clk`` 230.4 to 267.6 ps at SS and
137.9 to 168.2 ps at FF (``make view-figures``), about 40 ps more than ``route-8``'s 189.6 to 228.4 ps,
while the mean ``clk`` arrival that sign-off reports with the board-side driver rose by 15 ps (234.5 to
249.6 ps). The tree's root buffer stands at the ``clk`` pin in ``route-9`` and about 60 um inside in
``route-8``, where the board-side driver charged the 60 um of port wire; that time lay in the driver's
delay, which the views leave out, and now lies in the root buffer's. The cause was read from the two
final DEFs and not timed further.

