floorplan-1: the 1.6:1 die and the overflow beside the index buffers
====================================================================

Trials of the floorplan, pin and global-route scripts on the frozen netlist, each taken from synthesis
or from its clock trees to global routing and judged there. The netlist and constraints are those of
the final layout (the output transition limit included). Every trial repeats exactly: the trial run
with 4 threads and the same scripts run with 8 gave the same global route to the last figure.

Outline
-------

The floorplan script now derives the die from the needed core area rather than taking frozen row and
site counts. The nearest fit at 1.6:1 is 563 rows, whose die of 39,103 um\ :sup:`2` is over the
specification's 39,102 um\ :sup:`2`, so the script took 562 rows.

.. code-block:: text

   floorplan: the utilization gives 563 rows, a die of 250.128 x 156.330 um (39103 um2)
   floorplan: 562 rows for a die within 39102 um2
   floorplan: die 249.696 x 156.060 um (38968 um2, 1.6000:1), core 562 rows of 4544 sites (245.376 x 151.740 um)

The floorplan check holds the die to 1.6:1 and to the area goal. It fails the outline of ``route-2``
(``FAIL die aspect 1.5835:1``) and passes this one.

Cause of the overflow
---------------------

Global routing of ``route-2`` left 24 gcell edges over their adjusted capacity, 20 of them on M6. The
congestion picture of that run (``floorplan-1-before.png``) and the nets through each overflowing edge
show three causes.

- Ports stood behind the index buffers and the west half of the patch store, and pulled parts of wide
  multiplexers (the vertex packer's and the batch output's) into the 15 um strips between those
  macros and the die edge. Their wires to the rest of the same cones crossed the macros on M6, the
  only layer that runs east and west over a macro.
- The macros' pin banks have a pin on every M4 track. With a quarter of M4 held back by the layer
  adjustment, the router could not bring each pin its own M4 wire, lifted the rest to M6, and M6
  overflowed in the column beside the banks, where the crossing wires also ran.
- The index buffers' west and inner edges cut gcells, which then lost the tracks of their blocked part.

Trials
------

Overflow is counted in gcell edges after the first global route and after the incremental route that
follows repair. Setup is the slow corner's at global route, on estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 10 54 14 10 12

   * - Trial
     - Floorplan, pins and global route
     - Overflow
     - Setup (ps)
     - Kept
   * - ``route-2``
     - Old outline, even pins, 0.25 on every layer
     - 24 / 16
     - +19.0
     - before
   * - A
     - New outline, pins clear of the bank rows, strips blocked
     - 20 / 15
     - +17.8
     - yes
   * - B
     - New outline, pins clear of the bank rows only
     - 24 / 16
     - +17.6
     - no
   * - C
     - New outline, strips blocked only
     - 28 / 22
     - +15.0
     - no
   * - D
     - A and C with a region adjustment of 0.1 over the macros on M5 to M7
     - 398 / 398, 535 / 540
     - n/a
     - no, it cuts capacity
   * - E
     - A with 100 congestion rounds
     - 20 / 15
     - +17.8
     - no, it ends after seven
   * - F
     - A with a placement density of 0.60
     - 40 / 32
     - +16.8
     - no
   * - G
     - F with a soft keep-out 3 um deep in front of every pin edge
     - 11 / 9
     - +17.7
     - keep-out
   * - H
     - A, keep-out, index buffers on the gcell grid
     - 13 / 9
     - +20.1
     - yes
   * - I
     - H with M4 held back by 0.15, then 0.10
     - 11 / 9, 4 / 5
     - +21.3, +19.9
     - 0.10
   * - J
     - I (0.10) with 6 um lanes round the index buffers
     - 3 / 2
     - +26.9
     - deeper
   * - K
     - J with 9 um lanes
     - 1 / 1
     - +16.0
     - yes
   * - L
     - K with the index buffers' origins on the M4 grid too (final)
     - 2 / 2
     - +19.9
     - yes
   * - H2
     - H, I (0.10) and J at a placement density of 0.60
     - 8 / 7, 4 / 4, 3 / 3
     - +13.2, +12.3, +13.7
     - no, less setup
   * - M
     - L with M3 held back by 0.15, with M6 by 0.20, or both
     - 1 / 1, 2 / 2, 2 / 1
     - +23.8, +19.1, +22.7
     - no
   * - N
     - L with the index buffers 2.3 um further west, clear of an M7 strap pair
     - 3 / 2
     - +21.5
     - no
   * - O
     - L with ``u_index0`` against the core's upper edge, its lower edge off the gcell grid
     - 4 / 1
     - +7.8
     - no
   * - P
     - L with soft blockages 6 um deep along the index buffers' inner edges
     - 4 / 4
     - +16.0
     - no
   * - R
     - L with the index buffers turned (MY) to face east, toward the output registers, 3 um lanes
     - 14 / 12
     - +14.2
     - no
   * - Q
     - K with 12 um lanes, or a density of 0.62, or global-placement padding
     - 3 / 3, 1 / 1, 4 / 2
     - +16.1, +9.1, -40.0
     - no

   * - S
     - L with ``u_index1`` mirrored about its x axis (MX), so that its read bank faces the middle
     - 34 / 30
     - +17.2
     - no
   * - T
     - L with a region (x 176 to 197.9 um, y 60 to 95 um) for the 768 cells that load the index
       buffers' read data or drive their write data
     - 7 / 6
     - +17.6
     - no
   * - U
     - T with M4 held back by 0.05
     - 8 / 8
     - +19.7
     - no

In trial L, ``place_macro`` had moved trial K's index buffers by 18 and 36 nm onto the M4 grid, off
the gcell lines, so the script now puts their horizontal edges where both grids meet (every 4.56 um),
which leaves ``u_index1`` 1.2 um above the core's lower edge and ``u_index0`` 2.2 um below its upper
edge.

Result
------

The overflow fell from 24 edges to two, and no trial reached zero. Both edges that remain sit at the
lower west corner of ``u_index0``, whose read bank is its lowest 12 um. Its 256 read-data wires and the
256 write-data wires that it shares with ``u_index1`` all turn round that corner, and the router stops
once every overflowing edge still has free tracks (GRT-9010), one track over the adjusted capacity.

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   violation type: Horizontal congestion  capacity:6 usage:7   bbox = (200.0700, 107.1600) - (200.6400, 107.7300)
   violation type: Vertical congestion    capacity:25 usage:26 bbox = (197.7900, 104.3100) - (198.3600, 104.8800)

``floorplan-1-after.png`` is the congestion picture of trial L. Turning the index buffers to face
east (trial R) moved the same crowding to their east edges and corners, where the shared write data
now arrives. Trials S to U were run later, from the same netlist, each to global routing on three threads.

- Where the cells sit. In trial L, the 531 cells that load the two buffers' read data and the 256
  that drive their shared write data lie between the index buffers, at x 193 to 221 um and y 70 to
  103 um, three quarters of them under ``u_index0`` east of its pin edge (x 198.93 um). The wires
  from ``u_index0``'s read bank and to its write bank therefore leave the pin edge westward and all
  turn south round its lower west corner. An M5 strap pair at x 196.86 um and an M7 pair at x 197.56
  to 199.19 um pass that corner, which is why its edges hold 17 and 25 tracks where the next columns
  hold 27.
- Trial S mirrored ``u_index1`` so that its read bank faces the middle. The M6 edges along its whole
  pin edge then overflowed (30 edges), and setup before repair fell to -57 ps; no better.
- Trial T kept those 768 cells in a region west of the lanes, between the buffers. The corner of
  ``u_index0`` was then clear, but the placement moved the logic that drives the east-edge ports
  behind ``u_index1`` into the rows of its write-data bank (x 182 to 188 um, y 25 to 32 um). Those
  port wires cross ``u_index1`` on M6, the only layer that runs east over it, in the rows where the
  bank's pin access already uses M6, and six M6 edges on its pin edge overflowed by one track.
- Trial U held back less of M4 in trial T; the M6 edges stayed over (8), so the M4 adjustment is
  not what limits them.

The next thing to try is to keep the drivers of the ports behind each index buffer out of the rows
of that buffer's banks (as the pin script already keeps the ports themselves), together with trial T's
region; no trial has reached zero overflow, and the final layout stays at trial L.
