route-7: the index slices, the lane at the north index buffer's corner, whole sign-off
======================================================================================

This run takes release 1.1's RTL to a whole sign-off. It follows ``route-6`` (commit 3377809), whose
layout left 7 global-route edges over and whose ``rtl`` check found the 384 bits of the connectivity
unit's ``ix_data`` different from the RTL. Two things were worked on: the cause of the ``rtl`` verdict,
and the edges over, which all lie at the north index buffer's lower west corner.

The ``rtl`` check on the index slices
-------------------------------------

What was run, in order:

1. ``signoff run --only gatesim`` on ``route-6``'s final netlist: 24 of 24 items passed (806 s). The
   bench's batches, which carry every index of ``ix_data``, come out right on the routed netlist.
2. ``ix_data`` listed under ``[[retimed]]`` and ``rtl`` run again on ``route-6`` (not committed): the
   check then named the RTL's registers after the top level's net (``ix_data[383]`` and so on), left
   376 of them without a partner, and failed 1,046 registers and 512 macro inputs downstream of them,
   since unpaired registers start from different states in its random runs. The entry was dropped.
3. Commit 3c2ea01 gives each 64-bit slice a register of its own inside its generate block
   (``g_output[G].slice``), which drives its part of the port, the form that the stage banks have.
   On its layout the check names the registers ``u_walk_core.u_connectivity.g_output[0].slice[0]``
   and so on, and still finds all 384 next states different (1,442 s). ``equiv`` passes (69 s).
4. A probe by hand, not committed: the connectivity unit as sign-off's RTL reader reads it (read_slang
   with the check's options, flattened and written out) and the RTL itself, side by side in Verilator
   from zeroed registers with drawn inputs: no output differed in 200,000 cycles, in 198,752 of which
   ``ix_valid`` was high and in 100,699 of which ``ix_data`` changed. The same for each of the 16
   ``connectivity_slot`` parameters alone: 200,000 drawn input sets, no difference.
5. ``scripts/index_slice_check.py`` (``make index-slice-check``): the D input of each of the 384 slice
   flip-flops in the final netlist, evaluated through the cells' Liberty functions for drawn values
   of all 265 registers in the cones (all of them stage-bank registers, drawn freely, so states that
   the design never reaches are included), against ``packed_data`` as the RTL defines it. 4,000
   draws, no mismatch; with the model's two parity inputs swapped it reports mismatches on 135 bits.

So the netlist's next-state function of every slice equals the RTL's for any register contents, and
the check's verdict has no counterpart that the project can find. The clock gates' enable is shared
with the side fields (``ix_count`` and the rest), whose registers the check passes. The item is listed
in ``tb/pending`` with a reason that starts with ``tool:``, ``make index-slice-check`` stands in for it,
and CI runs the script on the placed netlist (``make ci-index-slice``). A whole sign-off therefore ends
SIGNOFF OPEN at best. The slices' new form stays: it changes neither the netlist's size nor its
function, and it names the registers by slice.

Global route at the north index buffer's corner
-----------------------------------------------

Each trial below ran the layout stages with 8 threads and both corners loaded at every stage, as a
full ``make`` does (the routed stages' ``CORNERS = slow fast`` reaches their prerequisites too; a
first set of trials that loaded only the slow corner before the tree did not reproduce ``route-6``
and was discarded). Trials on ``route-6``'s netlist start from its pins stage, those on the new
netlist from its floorplan. Edges are gcell edges over the adjusted capacity after the first global
route and after the incremental route that follows repair; the router ends both while every such
edge still has free tracks.

.. list-table::
   :header-rows: 1
   :widths: 12 48 13 13 14

   * - Trial
     - Change from the committed flow of the time
     - First route
     - Incremental
     - Setup at GR (ps)
   * - x0
     - none, ``route-6``'s netlist (reproduces ``route-6``)
     - 9
     - 7
     - +14.8
   * - xA
     - gap blockage up to both buffers' edges, not 1 um short
     - 2
     - 2
     - +19.1
   * - xB
     - xA and a 5 um strip at 30% density along both buffers' pin edges
     - 2
     - 2
     - +22.4
   * - xC
     - xA and a twentieth held back on M2 to M7 in the halo in front of the pins
     - 24
     - 19
     - +30.9
   * - xD
     - xA and no M4 held back
     - 7
     - 7
     - +24.8
   * - r7
     - xA, committed (7496119), on the new netlist (3c2ea01), by ``make``
     - 3
     - 3
     - +19.8
   * - xE
     - xA and the M5 pairs 0.13 um inside the buffers' pin edge
     - 4
     - 3
     - +15.4
   * - xG
     - xE and lanes 12 um deep
     - 2
     - 2
     - +18.8
   * - xH
     - xA and lanes 12 um deep
     - 2
     - 2
     - +16.4
   * - xK
     - xA and the M5 pairs 1.2 um inside the pin edge
     - 2
     - 2
     - +20.0
   * - xJ
     - xA, lanes 12 um deep and the M5 pairs 1.2 um inside the pin edge
     - 0
     - 0
     - +22.0

Diagnosis. All of ``route-6``'s three clustered edges, and every edge that the trials left, lie in the
last gcell columns in front of ``u_index0`` within 5 um of its lower west corner (x 190.95 to
193.23 um, y 99.75 to 108.87 um). The buffer's read data and the shared write data are read and
driven in the gap below it: 263 of 274 loads of ``rd_out`` and 231 of 255 cells that drive ``wd_in``
sit below its lower edge, so about 500 wires climb the lane and turn east into pins that start
48 nm above the corner. The gap blockage stopped 1 um short of the buffer, which let cells pack into
the row under the corner (xA cleared those edges). An M5 pair of the core grid stood at 191.40 to
191.71 um, in the lane's last column, and a pair just inside the edge (xE) took the macro's first
column instead; 1.2 um inside (xK) leaves both. The deeper lane (xH) gives the turning wires more
columns. Neither of the last two alone cleared the corner; together (xJ) they did. xC is the second
region adjustment in this project to cut tracks rather than add them (``floorplan-3`` has the first).

Kept: xA, the lanes 12 um deep and the M5 pairs 1.2 um inside the index buffers' pin edge (commits
7496119 and 19ac694). The committed flow rebuilt on the same netlist gave xJ's figures exactly.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS="--record -j 6" CPUS=0-7 THREADS=8 DFT_CPUS=8-11`` ran on a clean checkout
of commit 19ac694 with an empty build folder, beside the project's lock folder. While synthesis ran, the
checkout was fast-forwarded to db3f9eb, which changes only ``tb/pending`` (the rtl row moved there from
``signoff/pending``, since sign-off refuses two lists) and a comment in the Makefile; no stage's input
changed. The build repeated xJ's global route (no edge over) and ended SIGNOFF OPEN: 27 checks passed,
``rtl`` open on its ``tb/pending`` row, the rest not applicable. ``make dft`` passed inside the same run.

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 2655 s
           fail registers: 384 of 16489 registers' next states differ from the RTL: u_walk_core.u_connectivity.g_output[0].slice[0], ...
   PASS  mutants      2 of 2 items passed, 2993 s   (27 of 30, 17 of 20; survivors 0, 8, 16, 98, 107, 109 as in route-5)
   PASS  routing      6 of 6 items passed, 7630 s
   SIGNOFF OPEN tess_expander (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``route-5``
     - ``route-7``
     - Target of the release
   * - Standard-cell area, final (sign-off ``cell_area_um2``)
     - 14,879
     - 14,909
     - at most 14,500 (missed)
   * - Utilization, taps included (``make check-implementation``)
     - 56.61%
     - 56.72%
     - 56%, within the check's window of 1%
   * - Edges over at global route, first and incremental
     - 0 and 0
     - 0 and 0
     - none
   * - Setup SS, hold FF, worst of four modes (sign-off ``slack``)
     - +45.4 ps, +11.8 ps
     - +32.0 ps, +9.9 ps
     -
   * - Static drop, worst rail, at 1.25 times the power (sign-off ``ir``, ``make ir-budget``)
     - 1.23%
     - 1.41% (VSS)
     - at most 3%
   * - Power, sustained maximum-factor section (sign-off ``power``)
     - 41.94 mW
     - 41.33 mW
     - at most 49.7 mW
   * - Idle power (``make idle-power``)
     - 19.49 mW
     - 18.88 mW
     - measured
   * - Hold buffers (``make hold-buffers``)
     - 5,728
     - 5,443
     - counted by cause
   * - SLVT share of the cells (``make check-implementation``)
     - 14.8%
     - 9.1%
     - at most 32%
   * - ``clk`` insertion and skew (``make check-implementation``)
     - 244.7 to 279.9 ps, 35.2 ps
     - 226.8 to 269.7 ps, 42.9 ps
     -
   * - Lockup latches
     - 6
     - 10
     -

Hold buffers by cause (``make hold-buffers``):

.. code-block:: text

   cause                               buffers  also func    after cts.def
   (a) drives a macro input                 97          -               19
   (b) clk/pclk crossing                    87         71                0
   (c) scan shift (ends at SI)            3197        157              297
   (d) other                              2062          -              318
   total                                  5443                         634

Area by class (``make area-breakdown``): flip-flops 6,007.3, reset and enable gates 1,237.5, QN
inverters 428.3, clock gates 66.1, logic 5,864.7, clock tree 260.5, hold buffers 441.6, repair
buffers 577.0, port buffers 22.0, lockup latches 2.4, ties 1.7, total 14,908.9 um\ :sup:`2`. Against
``route-5`` the repair buffers grew by 41.5 um\ :sup:`2` and the clock tree fell by 12.3; the area
target stays missed by 409 um\ :sup:`2`.

``make index-slice-check`` on the final netlist: 265 registers in the cones, 4,000 draws, no mismatch;
its bad input was rejected. Gate enables (``make bank-slack`` and the same script on the clock-tree
stage): leads 56.7 to 111.5 ps, median 90.1 ps; worst bank gate +78.9 ps after the tree and +103.0 ps
final; lanes' gates +45.3 and +41.2 ps.
