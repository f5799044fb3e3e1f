floorplan-3: the smaller die and the gap between the index buffers
===================================================================

The die is derived from the netlist at 56% utilization, so 8% less cell area makes it about 5 um
shorter. The index buffers stand at the north and south ends of the east edge, so the gap between them
shrinks by the same 5 um. The gap carries the 577 batch pins, the index buffers' shared write bus and
their read buses, whose tracks do not shrink with the die, and in ``route-4`` it held the tightest
global-route area (102%).

Outline trial
-------------

Before the RTL changed, the ``route-4`` netlist was placed and globally routed (``make grt``, 4
threads) in the outline that the area target gives. ``FLOORPLAN_CELL_AREA=14500`` replaces the
netlist's planned final cell area in the floorplan script, which then derives a die of 241.056 x
150.660 um (36,317 um\ :sup:`2`, 542 rows). The gap falls from 54.72 to 50.16 um. The trial netlist is
the full ``route-4`` one, about 9% more cells than the outline was sized for, so the trial is harder
than the real layout.

.. code-block:: text

   floorplan: planned final cells 14500 um2, given for a trial
   floorplan: die 241.056 x 150.660 um (36317 um2, 1.6000:1), core 542 rows of 4384 sites (236.736 x 146.340 um)
   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

The five edges, and the two left after repair, lie at the inner west corner of ``u_index1`` and in the
middle of the gap, where the index packer sits between the two buffers' lanes.

.. image:: floorplan-3-trial.png

A second trial gave the gap a region adjustment of its own, holding back a smaller share of M2, M4 and
M6 between the buffers so that the gap would keep the tracks of a 54.72 um one. The router applies a
region adjustment on top of the layer's, so the gap lost tracks instead, and 357 edges overflowed. It
was not kept.

Layouts of the new netlist
--------------------------

The netlist with register classes and bank gates (12,331 um\ :sup:`2` synthesized) was laid out from
its own derived die, 243.216 x 152.010 um (36,971 um\ :sup:`2`, 547 rows, again a gap of 50.16 um, since the buffers snap to the router's grid). Each row
is one layout to global route or further at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Layout
     - Edges over, first route
     - Edges over, after repair
     - Where
   * - Gates, stitching by placement only
     - 37
     - 37
     - Middle of the gap, over the index packer and the port's skid buffer
   * - Chains reordered by leaf, smaller tree buffers
     - 7
     - 2
     - Gap, west half
   * - The same, with M4 held back a twentieth
     - 4
     - 2
     - Gap, west half
   * - Cells in the gap held to 50% density
     - 6
     - 4
     - First gcell in front of both buffers' pin edges
   * - 50% in the gap and M4 held back a twentieth (kept)
     - 0
     - 0
     -

The gap's own overflow came from the cells placed in it, which the pins pull there, rather than from
the buses. Global placement now holds the cells in the gap to 50% density (a partial blockage from
10 um west of the buffers' pin edges to the core's east edge, removed before legalization), which
moves the port's skid buffer and part of the packer toward the west. The remaining edges lay in the
first gcell column in front of the buffers' pin edges, where every M4 track carries a pin, so global
routing now holds back a twentieth of M4 there and elsewhere instead of a tenth. The two changes
together leave no edge over its capacity, after the first route and after the incremental one. The
tightest area is at the south-west corner, (18.2, 18.2) um, at 104% of what detailed routing can
fill.

.. image:: floorplan-3-after.png

Detailed routing of the kept layout left no marker in the route stage. The final stage's mending
reported one marker left, and the router's own check of the final database then found none. Sign-off's
routing, DRC and LVS checks were run on that layout before the whole sign-off.
