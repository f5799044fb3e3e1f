gating-1: register classes, bank gates and what the layout added back
=====================================================================

The RTL of commit 5fcb070 splits the registers into control and data classes and gates the data banks
(the specification, section Register classes and clock gates). Synthesis fell from 13,370 to
12,331 um\ :sup:`2` of cells, 1,039 um\ :sup:`2` less, close to the 937 to 1,215 um\ :sup:`2` that
``breakdown-1`` estimated. The first layout gave back most of it, and the following layouts looked for
the cause. Each is ``make final`` at 8 threads from the same synthesized netlist, with the area summed
by ``make area-breakdown`` and the hold buffers counted by ``make hold-buffers``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Layout
     - Cells (um\ :sup:`2`)
     - Hold buffers
     - On shift paths
     - Clock tree cells
     - Setup SS (ps)
     - Hold FF (ps)
     - Edges over
   * - ``route-4`` (before)
     - 15,774
     - 5,365
     - 3,640
     - 622
     - +19.9
     - +10.6
     - 0
   * - Four units gated, row planner not yet
     - 15,595
     - 8,445
     -
     - 1,105
     - +30.5
     - +10.8
     -
   * - All units gated
     - 15,446
     - 9,652
     - 7,494
     - 1,436
     - +6.8
     - +11.1
     - 37
   * - Chains reordered by leaf, tree may take ``BUFx4f`` and ``BUFx6f``
     - 14,882
     - 5,879
     - 3,652
     - 1,490
     - +24.3
     - +12.0
     - 2
   * - Chains reordered by the gate or parent net above the leaf
     - 14,950
     - 5,898
     -
     - 1,490
     - +35.4
     - +10.4
     - 56
   * - Chains reordered by leaf, latest clock first in windows of six leaves
     - 15,040
     - 8,483
     -
     - 1,490
     - +7.3
     - +13.2
     - 2
   * - Leaf reorder, 50% in the index gap, M4 held back a twentieth (kept)
     - 14,879
     - 5,728
     -
     - 1,578
     - +33.3
     - +11.9
     - 0

Setup and hold are the final stage's own figures on extracted wires, and "edges over" is global
routing after repair (``floorplan-3``).

Cause
-----

Behind the gates, neighbouring flip-flops of one chain sat on different leaves of the tree, often one
behind a gate and one not, and the stitching by placement could not know the leaves. The shift paths
between them needed 7,494 hold buffers against 3,640 before. The first tree also built every gate's
subtree from ``BUFx12f``, so it grew from 622 to 1,436 cells. Reordering each chain after the tree so
that the flip-flops of one leaf follow each other (``flow/scan_reorder.tcl``) cut the steps between
leaves from 8,888 to 4,156 and the shift hold buffers back to 3,652, and the smaller clock buffers took
the tree from 391 to 264 um\ :sup:`2`.

Two other orders were tried and dropped. Grouping by the gate or the net above the leaf made larger
groups whose members lay farther apart, with no fewer hold buffers and more congestion. Taking the
leaves with the latest clock first within windows of six, so that a step runs toward an earlier clock,
needed the tree's timing during the reorder and made longer steps, so more runs were left as stitched;
it ended with 8,483 hold buffers.

What stays
----------

The kept layout has 14,879 um\ :sup:`2` of cells, 379 um\ :sup:`2` over the 14,500 um\ :sup:`2`
target. Against ``route-4`` the registers' own gates fell by 772 um\ :sup:`2` and their QN inverters by
204 um\ :sup:`2`, while the 252 gates (66 um\ :sup:`2`), the larger tree (+108 um\ :sup:`2`) and more
hold buffers (+42 um\ :sup:`2`) came back. What limits the figure:

* the scan flip-flop and its QN inverter stay on every bit (6,432 um\ :sup:`2`)
* 9,826 cells still sit in front of a D pin, because most gated banks load from one of several sources
  and keep that multiplexer, and the store's 2,048 reference-count bits keep reset and enable
* the gated subtrees need their own clock buffers, and the steps between leaves their hold buffers

Not tried: hold buffers from the kit's ``HB`` cells, which the flow keeps out because their sizes did
not route in the first layouts, and a lower hold margin than the 15 ps that the repair keeps.
