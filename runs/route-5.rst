route-5: register classes, bank gates and the smaller die, whole sign-off
=========================================================================

The layout of the RTL with register classes and bank gates, built by ``make signoff
SIGNOFF_ARGS="--record -j 6" CPUS=0-7 THREADS=8 DFT_CPUS=8-11`` on a clean checkout of commit bcf6a57
with an empty build folder, beside the project's lock folder, from synthesis to GDS, with the hand-off
views, ``make dft`` and the whole sign-off run on the result. The run passed 27 checks and failed
one, ``rtl`` (below), so it gave SIGNOFF FAIL. The layout is the kept one of
``floorplan-3`` and ``gating-1``: chains reordered by clock leaf after the tree, the tree free to take
``BUFx4f`` and ``BUFx6f``, cells in the index gap held to half density during global placement, and a
twentieth of M4 held back at global route.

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
     - +19.9
     - +18.5
     - +210.4
     - +15.0
   * - Global route, before repair
     - +16.6
     - -1.4
     - +230.4
     - -2.3
   * - Global route
     - +27.9
     - +34.8
     - +230.3
     - +15.0
   * - Detailed route and final
     - +33.3
     - +22.6
     - +230.7
     - +11.9

Global routing left no gcell edge over its adjusted capacity, after the first route and after the
incremental route that follows repair, so it wrote no congestion report.

.. code-block:: text

   [INFO GRT-9011] Tightest area (18.2, 18.2) (20.5, 20.5) um: 104% of what detailed routing can fill; 0.0% of the die is above 100%.
   scan reorder: 6978 scan inputs rewired, 0 buffers dropped, 6 runs kept as they were
   scan reorder: steps between leaf nets 9063 before, 3889 after

Detailed routing left no marker in the route stage. The final stage's mending reported one marker
left, and sign-off's routing and DRC checks passed on the final database and GDS.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``route-4``
     - ``route-5``
     - Target of the release
   * - Synthesized cells (um\ :sup:`2`)
     - 13,370
     - 12,331
     -
   * - Standard-cell area, final (sign-off ``cell_area_um2``)
     - 15,774
     - 14,879
     - at most 14,500 (missed)
   * - Die
     - 249.696 x 156.060 um, 38,968 um\ :sup:`2`
     - 243.216 x 152.010 um, 36,971 um\ :sup:`2`
     - 1.6:1, derived at 56%
   * - Utilization, taps included (``make check-implementation``)
     - 55.88%
     - 56.61%
     - 56%, no lower than 55.5%
   * - Setup SS, hold FF, worst of four modes (sign-off ``slack``)
     - +28.4 ps, +9.5 ps
     - +45.4 ps, +11.8 ps
     -
   * - Static drop, worst rail, at 1.25 times the power (sign-off ``ir``)
     - 1.36%
     - 1.23%
     - at most 3%
   * - Power, sustained maximum-factor section (sign-off ``power``)
     - 55.18 mW
     - 41.94 mW
     - at most 49.7 mW
   * - Idle power (``make idle-power``)
     - not measured
     - 19.49 mW
     - measured
   * - Clock gates
     - 20
     - 252
     -
   * - Hold buffers
     - 5,365
     - 5,728
     - counted by cause
   * - SLVT share of the logic cells
     - 11.8%
     - 14.8%
     - at most 32%
   * - ``clk`` insertion and skew (``make clock-report``)
     - 229.8 to 266.1 ps, 36.3 ps
     - 244.7 to 279.9 ps, 35.2 ps
     -

Hold buffers by cause (``make hold-buffers``):

.. code-block:: text

   cause                               buffers  also func    after cts.def
   (a) drives a macro input                132          -               23
   (b) clk/pclk crossing                   100         91                0
   (c) scan shift (ends at SI)            3292        134              338
   (d) other                              2204          -              671
   total                                  5728                        1032

Against ``route-4``, shift paths need 348 fewer buffers and other paths within one clock 697 more,
mostly between a register behind a bank gate and one on the ungated tree, whose clocks now arrive
further apart.

Area and power by class (``make area-breakdown``, sign-off's activity and TT parasitics):

.. code-block:: text

   area in um2        flip-flops reset and  QN inverte clock gate   logic clock tree hold buffe repair buf   total
   route-4                6007.3     1994.7      629.1        5.2  5929.3      164.7      430.6      590.0 15773.6
   route-5                6007.3     1222.4      424.7       66.1  5851.9      272.8      472.1      535.5 14878.6
   power in mW
   route-4               22.526      0.651      0.721      0.033   6.586      9.937      0.733      2.509  43.920
   route-5               12.968      0.542      0.468      0.307   6.081      7.440      0.912      1.660  30.723
   SRAM macros 11.221 mW, block 41.943 mW

Registers draw 13.0 mW against 22.5 mW, because a gated bank's flip-flops see no clock edge while
the bank does not load, and the tree 7.4 mW against 9.9 mW.

Clock gates
-----------

``make bank-slack`` lists every gate's enable slack at SS and its lead, the mean clock arrival at its
flip-flops less the arrival at the gate. After the clock-tree stage the leads are 55.5 to 125.9 ps
(median 87.8 ps). The worst bank gates are the batch port's output slices, whose enable takes
``ds_ready``, at +66.9 ps after the clock-tree stage and +95.1 ps on the final layout. The lanes'
gates, which clock the lanes' valid flags, have +30.1 and +43.2 ps.

Production test
---------------

``make dft`` of the sign-off run stopped at ``make check-implementation``, whose floorplan check held
the final utilization to 56.5% (56.6% with taps). Commit 466379c holds that check to the target and
the implementation check's window of 1%, and ``make dft`` from it then passed on this run's build:
24 chains of 683 and 684 flip-flops with six lockup latches (three on chain 0, one on chain 16 and two
on chain 17), shift through every chain, the memory test through the TAP (5,139 ``clk`` and 115
``tck`` cycles from the request to done) with a clean and a faulty bank, the four-state reset with
``tck`` stopped, and the capture of write-data bit 17 of ``u_index0`` stuck at 1 and at 0. Each check
was seen to reject its bad input in the same run.

Idle power
----------

``make idle-power`` runs the final netlist through the bench's ``apb`` run and reads its switching
between 120 and 490 ns, after the resets, while the block is configured and its registers are read
over APB and no patch is sent, into the power report at TT with sign-off's parasitics. The core clock
runs at 1.125 GHz throughout.

.. code-block:: text

   idle_power: window 120.0 to 490.0 ns of build/notes_work/idle.vcd
   Sequential           9.695967e-03 6.306377e-07 4.859305e-05 9.745191e-03  50.0%
   Combinational        7.505936e-04 4.830098e-04 2.462802e-04 1.479884e-03   7.6%
   Clock                3.002406e-03 4.229808e-03 6.482961e-06 7.238697e-03  37.1%
   Macro                0.000000e+00 0.000000e+00 1.031200e-03 1.031200e-03   5.3%
   Total                1.344897e-02 4.713448e-03 1.332556e-03 1.949497e-02 100.0%

The netlist run's flip-flop models drive their outputs 20 ps after the clock, which the bench's port
checks report as changes between clock edges: ``hs_ready`` and ``ds_valid`` at 2.2 ns, in reset, and
``hs_ready`` five more times up to 437 ns as configuration writes open and close the patch port. The
run is used only for its switching, and sign-off's gate-level check passed the same bench on this
netlist.

What went wrong
---------------

Sign-off's ``rtl`` check could not read the RTL:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 1136 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog: yosys exited with 1: rtl/batch_index_packer.sv:101: ERROR: syntax error, unexpected '?', expecting ';'

The index packer's ``rows``, ``rmin`` and ``rmax`` and the connectivity unit's ``command`` were
unpacked arrays whose entries load on gates of their own. The reader made each a memory with write
ports on several clocks, which its mapping to registers does not take, and its fallback reader does
not parse the packer's functions. Commit 3377809 declares the four arrays packed, so that every entry
is a register. The bench passes from every start state on it, and no ``$mem_v2`` cell is left when the
RTL is read and mapped the way the check reads it. Synthesis, the equivalence and the rest were not
run again as a whole sign-off on that commit.

Partway through the sign-off, ``make bank-slack`` was called from a second checkout of a later commit
whose scripts had newer dates, and make rebuilt every stage in the same build folder, at 3 layout
threads, before it listed the slacks. The GDS was not rebuilt. The rebuilt stage DEF files (clock
trees, global route, detailed route and final) equal those of the run's own layout except for their
header lines, and the final netlist is byte for byte the same, so the checks read the same layout
whichever copy they read. The gate figures above come from the rebuilt databases. A make target
that depends on a stage now runs only from the checkout that built the stage.
