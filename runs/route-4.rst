route-4: no overflow at global route, whole sign-off
====================================================

The layout of the frozen RTL with the M7 strap pairs of trial M2 of ``floorplan-2``, built by ``make
signoff SIGNOFF_ARGS="--record -j 6" CPUS=0-7 THREADS=8 DFT_CPUS=8-11`` on a clean checkout of commit
fd97281 with an empty build folder, beside the project's lock folder, from synthesis to GDS, with the
hand-off views, ``make dft`` and the whole sign-off run on the result. The netlist, floorplan, pin,
placement and routing scripts are those of ``route-3``. Only the power script changed.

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
     - +17.7
     - +18.5
     - +194.5
     - +15.0
   * - Global route, before repair
     - -0.0
     - -7.6
     - +218.4
     - -7.0
   * - Global route
     - +5.7
     - +35.6
     - +221.5
     - +15.0
   * - Detailed route and final
     - +19.9
     - +33.3
     - +233.6
     - +10.6

Global routing left no gcell edge over its adjusted capacity, after the first route and after the
incremental route that follows repair, so it wrote no congestion report. The tightest area that it
names is 2.3 um square at (202.9, 92.3) um, at 102% of what detailed routing can fill.

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 6/50
   [INFO GRT-9011] Tightest area (202.9, 92.3) (205.2, 94.6) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing left no marker. The final layout has 114,824 cells besides fill, and 55.88%
standard-cell utilization (``make check-implementation``), with SLVT at 11.8% of the logic cells.

Hold buffers by cause (``make hold-buffers``):

.. code-block:: text

   cause                               buffers  also func    after cts.def
   (a) drives a macro input                128          -               22
   (b) clk/pclk crossing                    90         69                6
   (c) scan shift (ends at SI)            3640         49              667
   (d) other                              1507          -              550
   total                                  5365                        1245

Clock trees on the final database (``make clock-report``): ``clk`` 229.8 to 266.1 ps with 36.3 ps of
skew, ``pclk`` 102.7 to 116.9 ps, ``tck`` 80.9 to 86.8 ps.

Production test
---------------

``make dft`` passed on the final netlist: 24 chains of 683 and 684 flip-flops with three lockup
latches, shift through every chain, the memory test through the TAP (5,139 ``clk`` and 115 ``tck``
cycles from the request to done) with a clean and a faulty bank, the four-state reset with ``tck``
stopped, and the capture of write-data bit 17 of ``u_index0`` stuck at 1 and at 0 (patterns 3 and
14). Each check was seen to reject its bad input in the same run.

After the run, ``make scan-capture-macros`` (commit a277a7e, whose site search also looks two cells
past the write-data select) captured bit 17 of every macro's write data on the same netlist, and
repeated each capture with ``test_mode`` low.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - Macros
     - Net
     - Patterns (1, 0)
     - With ``test_mode`` low
   * - ``u_index0``, ``u_index1``
     - ``_071858_``, shared
     - 3, 14
     - missed, so the pattern catches it
   * - ``u_store_lo``
     - ``_011653_``
     - 5, 8
     - missed, so the pattern catches it
   * - ``u_store_hi``
     - ``_011781_``
     - 5, 6
     - missed, so the pattern catches it
   * - ``u_reuse0``
     - ``_009577_``
     - 3, 8
     - caught
   * - ``u_reuse1`` to ``u_reuse3``
     - ``_009625_``, shared
     - 3, 5
     - caught

The reuse-cache nets also reach registers through other logic, so these captures say nothing about
the reuse cache's test-mode pattern. The index buffers share one net, so the capture cannot tell which
buffer's pattern catches it.

``make handoff-check`` (slow and fast) and ``make check-abstract`` passed on this run's views
afterwards, and ``make dft`` from commit fdffd4a, with the new site search, passed again on this build.

Sign-off
--------

The whole sign-off gave SIGNOFF PASS, 28 checks passed, with lock passed (the checkout stood beside
the lock folder) and frozen, antenna, rebuilt, levels, faults and record not applicable. ``--record``
wrote this layout's 19 figures to ``runs/signoff.csv``. The whole ``make signoff`` took 2 h 41 min of
wall time and 32.8 GB at its peak.

.. code-block:: text

   PASS  slack        96 of 96 items passed
   PASS  electrical   25 of 25 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: ... die_area_um2=38968 core_area_um2=37233 cell_area_um2=15774 power_mw=55.184
            setup_slack_ns=0.028387 hold_slack_ns=0.009512
   SIGNOFF PASS tess_expander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route-3``
     - ``route-4``
   * - Global-route overflow
     - 2 edges
     - 0
   * - Utilization
     - 55.88%
     - 55.88%
   * - Setup, hold (sign-off)
     - +34.7 ps, +10.0 ps
     - +28.4 ps, +9.5 ps
   * - Static drop, power
     - 1.03%, 55.03 mW
     - 1.09%, 55.18 mW
   * - Cells besides fill
     - 114,941
     - 114,824
   * - Hold buffers
     - 5,129
     - 5,365

The die, core and netlist are those of ``route-3``. The drop at 1.25 times the window's power is 1.34%
on VDD and 1.36% on VSS (``make ir-budget``). Unchecked here: DRC sampled 80 of 400 windows, and ASAP7
has no LVS deck, so LVS traced wiring only. The mutant check left the four survivors that the test
note argues equivalent (0, 8, 99 and 107).

Setup fell by 6.3 ps against ``route-3`` although the netlist and every script but the power grid's
are the same, because the placement differs, and its worst path (the row planner's ``cmd`` to the
connectivity unit's ``command`` slots) is one that ``route-3`` also listed among its worst.

Worst endpoints
---------------

The five worst setup and hold endpoints of each mode and corner are in ``route-4-paths.rst``, generated
from this run's sign-off reports. In short:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Modes
     - Corner
     - Worst (ps)
     - Limited by
   * - func, mbist setup
     - SS
     - +28.4
     - Logic depth: the row planner's ``cmd`` to the connectivity unit's ``command`` slots (22 to 26
       cells), a divider of the factor unit (26 cells) and a point lane's clock-gate enable from the
       vertex merge
   * - func, mbist setup
     - FF
     - +237.7
     - ``ds_ready`` to the batch output registers, the port budget
   * - every mode, hold
     - FF
     - +9.5
     - Write data of ``u_store_lo`` from the patch input's registers, the macro's input hold, then
       scan shift paths between neighbouring flip-flops (+12.7 ps)
   * - every mode, hold
     - SS
     - +32.8
     - Scan shift paths between neighbouring flip-flops
   * - shift, capture setup
     - SS
     - +560.5
     - The reset pins' bound of one core period to their synchronizers

A clock 5% faster
-----------------

At 847 ps every setup slack at SS falls by 42 ps, and the block would miss by about 14 ps. The layout's
own timing of the final database (slow corner, ``func``, 8.5 ps below sign-off's at the worst endpoint)
counts 191 endpoints within 42 ps of failing (102 in the vertex merge, 43 in the factor unit, 24 in the
connectivity unit, 8 clock-gate enables in the walk core, 7 in the point lanes, 5 in the ring sequencer
and 2 address and enable pins of ``u_index1``), and 661 within 60 ps, all in ``clk``. No path from an
input port is within 60 ps (the nearest, from the patch port to a clock-gate enable, has 71 ps), and no
output port is among those endpoints, so the patch and batch budgets, which are fixed in picoseconds,
would still hold. These are the next changes:

- Register the row planner's command before the connectivity unit decodes it into its slots, and cut
  the factor unit's divider step to fewer than 26 cells. Both paths are about as deep as the period
  allows.
- Pipeline the vertex merge's result entry, which holds most of the endpoints within 42 ps.
- Let repair spend threshold voltage on the endpoints within 60 ps. SLVT is 11.8% of the logic cells,
  against 32% allowed.
- Hold would not move with the period. The write data into the patch store, with 9.5 ps of hold slack at FF,
  is the first hold limit.
