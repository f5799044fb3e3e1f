route-8: the connectivity slot's ports, M6 at global route, whole sign-off
==========================================================================

This run follows ``route-7`` (commit 6d4ca9b), whose whole sign-off ended SIGNOFF OPEN because the
``rtl`` check found the 384 next states of the connectivity unit's index slices different from the
RTL and named no cause. It looks for what sets those registers apart, changes the RTL where it found
it, clears the global-route edges that the new netlist left, and takes the result to a whole sign-off.

What the ``rtl`` check reads
----------------------------

The check's own scripts in its folder of ``route-7`` (``build/signoff/tess_expander/rtl``) show that it
tries three readings of the RTL: the synthesis tool's own parser (which stops at a ``return`` with an
expression in ``batch_index_packer.sv``), read_slang with the RTL written out as read, and read_slang
followed by the coarse synthesis passes. Its ``points.txt`` lists the 384 slices as ``differs``, 387
other registers as undecided (which rest on its random runs) and the ten lockup latches as found only
in the netlist. Probes by hand, none committed:

1. The third reading, run on the whole block and written out as Verilog, in place of the RTL under the
   bench's twelve runs: 12 of 12 pass.
2. The same reading of the connectivity unit alone, beside the RTL in Verilator for 200,000 cycles of
   drawn inputs: no output differs.
3. The fan-in cone of the 384 slice flip-flops in ``route-7``'s final netlist (3,228 cells, the 265
   stage-bank registers as free inputs), written out through the cells' Liberty functions, against the
   RTL's ``packed_data`` as read_slang reads it, in a miter proved by ABC: unsatisfiable with the
   RTL's unknown values left free, set to 0 and set to 1. So each slice's next state in the netlist
   equals the RTL's for every content of the registers, not only for drawn ones. The read marks 128
   unknown values in the cone, one byte in each slot: the fill of an array index that cannot go out of
   range.

What the slices have that no other register has: their next state is computed through
``connectivity_slot``, the only module of the RTL with unpacked array ports (twelve ports of two
entries, one per command of the group), whose entries it picks by an array index.

The change
----------

Commit 1594a3a passes each of those values as a packed vector, the second command's in the upper half,
and the slot picks its command's value with an explicit multiplexer. The stage registers and their
names are unchanged. A miter of the old and the new slot module is unsatisfiable for each of the 16
``SLOT`` values and satisfiable with the parity inputs swapped; the bench's twelve runs pass on the RTL.
Synthesis gives 87,034 cells and 12,394.1 um\ :sup:`2` against 86,233 and 12,330.9 um\ :sup:`2` of
``route-7`` (+801 cells, +63.3 um\ :sup:`2`). The slot's selection is the only change, so the
difference comes from how synthesis maps the explicit multiplexers; it was not analysed further.

Global route
------------

The first full build of commit 1594a3a (killed after its layout) left 2 gcell edges over at the first
and at the incremental route, on M6 in the last column in front of the north index buffer's pin edge
(x 192.66 to 193.23 um, y 100.3 to 109.4 um), the corner that ``route-7`` had cleared. The larger
netlist gives the floorplan script one more row (548, a die of 243.648 x 152.280 um), so the index
buffers stand one gcell (0.57 um) further east, at x 193.23 um. With M4's pin banks full, the wires
into the buffer's first pins come in on M6. Trials at 8 threads with both
corners loaded, from that build's clock-tree database (or its floorplan, for the lanes):

.. list-table::
   :header-rows: 1
   :widths: 10 50 13 13 14

   * - Trial
     - Change from commit 7fe9d74
     - First route
     - Incremental
     - Setup at GR (ps)
   * - T0
     - none (reproduces the build)
     - 2
     - 2
     - +25.4
   * - T1
     - M6 held back 0.15, not 0.25
     - 1 (west ports, x 10.8 um)
     - 0
     - +28.5
   * - T3
     - M6 held back 0.20
     - 1 (west ports)
     - 1
     - +26.4
   * - T2
     - index lanes 15 um deep, not 12
     - 1 (south index buffer)
     - 0
     - +20.4
   * - T4
     - T2 and M6 held back 0.15
     - 0
     - 0
     - +16.9
   * - T5
     - M6 held back 0.10
     - 0
     - 0
     - +29.3

Kept: T5 (commit ffacaf0), a single setting with the best slack. Taken to the end, T5 left no router
marker, +32.9 ps setup and +13.0 ps hold at the flow's own analysis; T4 gave the same with +24.9 ps
and 25 um\ :sup:`2` less design area. The whole run below repeated T5's global route exactly.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS="--record -j 6" CPUS=0-7 THREADS=8 DFT_CPUS=8-11`` ran on a clean checkout
of commit ffacaf0 with an empty build folder, beside the project's lock folder. Commit 7fe9d74 had
taken the ``rtl`` row off ``tb/pending`` beforehand, since sign-off refuses a row under which nothing
fails. ``make dft`` passed inside the run, and sign-off passed every check it judges. A separate run of
the ``rtl`` check alone on the first build, started beside it, was ended by the machine's memory limit
(the two together need more than its 47 GB) and gave no verdict.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2137 s
           registers: 16486 of 16490 registers' next states proved equal to the RTL
           random: 0 differences from the RTL in 64 random runs of 20000 cycles
           note: not a full proof: 4 of 51166 compare points rest on 20000 random cycles
                 (u_factor_unit.g_divide[0].u_divider.partial[7], ... and 1 more)
   PASS  mutants      2 of 2 items passed, 2976 s   (27 of 30, 17 of 20; survivors 0, 8, 16, 98, 107, 109 as before)
   PASS  routing      6 of 6 items passed, 5354 s
   SIGNOFF PASS tess_expander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``route-7``
     - ``route-8``
     - Target of the release
   * - Standard-cell area, final (sign-off ``cell_area_um2``)
     - 14,909
     - 14,967
     - at most 14,500 (missed)
   * - Synthesized cells and cell area
     - 86,233, 12,330.9
     - 87,034, 12,394.1
     -
   * - Die, rows, utilization with taps (``make check-implementation``)
     - 243.216 x 152.010 um, 547, 56.72%
     - 243.648 x 152.280 um, 548, 56.66%
     - 56%, within the check's window of 1%
   * - Edges over at global route, first and incremental
     - 0 and 0
     - 0 and 0
     - none
   * - Setup SS, hold FF, worst of four modes (sign-off ``slack``)
     - +32.0 ps, +9.9 ps
     - +40.1 ps, +11.5 ps
     -
   * - Static drop, worst rail, at 1.25 times the power (sign-off ``ir``, ``make ir-budget``)
     - 1.41% (VSS)
     - 1.48% (VSS)
     - at most 3%
   * - Power, sustained maximum-factor section (sign-off ``power``)
     - 41.33 mW
     - 41.77 mW
     - at most 49.7 mW
   * - Idle power (``make idle-power``)
     - 18.88 mW
     - 19.09 mW
     - measured
   * - Hold buffers (``make hold-buffers``)
     - 5,443
     - 6,778
     - counted by cause
   * - SLVT share of the cells (``make check-implementation``)
     - 9.1%
     - 12.2%
     - at most 32%
   * - ``clk`` insertion and skew (``make check-implementation``)
     - 226.8 to 269.7 ps, 42.9 ps
     - 231.1 to 277.3 ps, 46.2 ps
     -
   * - Lockup latches
     - 10
     - 6
     -

Hold buffers by cause (``make hold-buffers``):

.. code-block:: text

   cause                               buffers  also func    after cts.def
   (a) drives a macro input                116          -               39
   (b) clk/pclk crossing                   131        102               26
   (c) scan shift (ends at SI)            3972        257              367
   (d) other                              2559          -              841
   total                                  6778                        1273

Area by class (``make area-breakdown``): flip-flops 6,007.3, reset and enable gates 1,233.0, QN
inverters 427.0, clock gates 66.1, logic 5,863.9, clock tree 259.6, hold buffers 560.0, repair
buffers 524.1, port buffers 22.2, lockup latches 1.4, ties 2.1, total 14,966.5 um\ :sup:`2`. Against
``route-7`` the hold buffers grew by 118.4 um\ :sup:`2` and the repair buffers fell by 52.9. The scan
reorder left 4,504 steps between leaf nets (3,663 in ``route-7``), so more shift steps cross leaves
whose arrivals differ, and 3,972 hold buffers pad shift paths against 3,197. The area target stays
missed, by 467 um\ :sup:`2`.

``make index-slice-check`` on the final netlist: 265 registers in the cones, 4,000 draws, no
mismatch; its bad input was rejected. Gate enables (``make bank-slack`` and the same script on the
clock-tree stage): bank gates' leads 54.5 to 138.3 ps, median 91.3 ps, after the tree; worst bank gate
(the batch port's second output slice) +57.6 ps after the tree and +86.6 ps final; lanes' gates +30.7
and +34.9 ps. View latencies at a 20 ps pin transition: ``clk`` 189.6 to 228.4 ps at SS and 113.7 to
145.9 ps at FF (``make view-figures``).

A probe after the run
---------------------

The slot's explicit multiplexers cost 801 cells and 63 um\ :sup:`2`. A second form, not committed,
keeps the packed ports but rebuilds two-entry arrays inside the module and picks from them by the
same array index as before. Synthesis of that RTL gives a netlist byte for byte equal to ``route-7``'s
(86,233 cells, 12,330.9 um\ :sup:`2`), and ``signoff run --only rtl`` with that RTL on ``route-7``'s
build passed (7 of 7 items, 1,681 s; 9 of 51,165 compare points rest on its random runs). So the
unpacked ports alone set the slices apart for the check. That RTL with ``route-7``'s global-route
setting would rebuild ``route-7``'s layout (14,909 um\ :sup:`2`, 5,443 hold buffers); no whole run of it
was made, and how the M6 setting of commit ffacaf0 routes that netlist is not known.
