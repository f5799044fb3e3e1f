route-14: the reorder that cuts a stretch in two, whole sign-off failed on a pending row
=====================================================================================

This run took commit 2e37dbf through a whole ``make signoff SIGNOFF_ARGS="--record -j 6" CPUS=4-11
THREADS=8 DFT_CPUS=12-14`` on a clean checkout with an empty build folder. The layout, ``make dft`` and
every check of the sign-off passed, but the sign-off ended with SIGNOFF FAIL on its goals check
because ``tb/pending`` still listed the cell-area goal that the layout now met. ``route-15`` repeats
the whole run on the commit that takes the row out.

The cause of the area miss
--------------------------

In ``route-13`` the cells stood 54 um\ :sup:`2` over release 1.1's target of 14,500, and the hold
buffers on scan shift paths had grown from ``route-11``'s 4,654 to 5,699. Its clock-tree log gave the
scan reorder's counts: 5,193 scan inputs rewired, nine stretches between lockup latches (or chain
ends) kept as stitched, and 4,894 steps between leaf nets left of 8,755. A stretch was kept whole as
soon as its order by leaf made one step longer than the 60 um lockup distance, and on the 543-row die
nine of them were, which left all of their leaf steps in place.

What changed
------------

Commit 2e37dbf cuts such a stretch in two halves, each ordered by leaf in the same way with its own
ends kept, until every step is within 60 um; the halves meet at a step of the stitched chain, so no
latch is added. A part of fewer than six flip-flops that still cannot be ordered stays as stitched.
The floorplan, the netlist and every other setting are unchanged.

Trial before the run
--------------------

From ``route-13``'s stitched database (``scan_stitch.odb``, same netlist), the clock-tree, global
routing, routing, ECO and final stages at 8 threads (not signed off): 15 stretches cut in two, none
kept as stitched, 8,237 scan inputs rewired, 2,746 steps between leaf nets of 8,755; no edge over at
the first or the incremental global route; no router marker; the flow's final report gave setup +16.7
ps at SS and hold +13.6 ps at FF (``route-13``: +18.2 and +12.5 by the same report). ``make
hold-buffers`` counted 5,653 (3,919 on shift paths) and ``make area-breakdown`` 14,416.8 um\
:sup:`2` of cells.

Results
-------

The clean checkout's synthesis gave ``route-13``'s netlist byte for byte (``cmp``), and the final DEF
equals the trial's byte for byte. ``make dft`` passed. Lines of the sign-off report:

.. code-block:: text

   SIGNOFF FAIL tess_expander (not signed off): 27 passed; failed: goals; not applicable: frozen,
            antenna, rebuilt, levels, faults, record
   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/cell_area_um2: nothing fails under the pending row
           tess_expander:goals:cell_area_um2: remove the row
   goals    cell_area_um2 14417 (at most 14500)

Commit 3d617a3 takes the row out of ``tb/pending``. The figures scripts (``make bank-slack
hold-buffers picture``, ``make area-breakdown idle-power``, ``make integration-figures`` and the
hand-off and abstract checks) ran on this run's build; ``route-15``'s record gives the figures, which
its own build repeats.
