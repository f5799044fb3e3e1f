floorplan-2: the last two edges at the corner of u_index0
==========================================================

Trials on the frozen netlist from the scripts of trial L of ``floorplan-1`` (the layout of
``route-3``), each taken to global routing and judged there. Overflow is counted in gcell edges after
the first global route and after the incremental route that follows repair. Setup is the slow corner's
after the global-route stage's repair, on estimated wires. Trials ran with 4 or 8 threads, as the
table gives.

Cause
-----

Both edges that ``route-3`` left over lie at the lower west corner of ``u_index0``: the vertical edge
from gcell (197.79, 104.31) to the row above (capacity 25, usage 26) and the M6 edge east of gcell
(200.07, 107.16) over the macro (capacity 6, usage 7). The guides through them show what crosses there.

- Ten M5, twelve M3 and four M7 wires cross the vertical edge. All are read data of ``u_index0``
  going down to the multiplexers between the buffers (at x 200 to 216 um, y 75 to 101 um), or write
  data of the bus that both buffers share, going up from its drivers (x 197 to 204 um, y 87 to 99 um)
  to the write bank. Every bit of both buses crosses the line of the macro's lower edge in the lane
  or in the first columns over the macro, about 512 wires.
- The seven wires over the M6 edge are read data too. They leave the pin edge eastward over the macro
  and drop to the same multiplexers, a detour round the full columns.
- The columns at the pin edge hold 20 and 25 tracks where the rest of the lane holds 27. An M7 strap
  pair, 197.56 to 199.19 um, lies over them. It is the pair of the 10.8 um M7 pitch that falls on the
  pin edge.
- The router ends once every edge that is still over its adjusted capacity has free tracks left
  (``GRT-9010``), so a column that is full to the track ends one over, whatever the iteration limit.

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 7/50
   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 56 8 12 8 8

   * - Trial
     - Change from trial L
     - Threads
     - Overflow
     - Setup (ps)
     - Kept
   * - L
     - none (``route-3``)
     - 8
     - 2 / 2
     - +19.9
     - before
   * - V
     - M7 pairs 4.04 um further east (at 190.80 and 201.60 um)
     - 4
     - 8 / 6
     - +16.5
     - no
   * - W
     - a limit of 100 congestion iterations
     - 4
     - 2 / 2
     - +19.9
     - no
   * - X1
     - the 768 cells on the index buses in an inclusive region, x 176 to 197.9 um, y 60 to 95 um
     - 4
     - 7 / 6
     - +17.6
     - no
   * - X2
     - X1 with the region at x 180 to 197.9 um, y 64 to 103 um
     - 4
     - 15 / 13
     - +18.0
     - no
   * - X3
     - X1 with the region at x 170 to 197.9 um, y 56 to 103 um
     - 4
     - 9 / 7
     - +17.8
     - no
   * - Y1 to Y3
     - X1 with a soft blockage west of ``u_index1``'s banks (x 176 to 188.9 um, y 15 to 37 um; y 2 to
       37 um; x 150 to 188.9 um, y 20 to 37 um)
     - 4
     - 16 / 14, 26 / 23, 30 / 27
     - +15.7 to +19.7
     - no
   * - Z1
     - a soft blockage under the inner corner of ``u_index0``, x 197.9 to 207 um, y 96 to 103.8 um
     - 4
     - 0 / 1
     - +18.5
     - no
   * - Z2
     - Z1 with x 197.9 to 212 um, y 92 to 103.8 um
     - 4
     - 2 / 2
     - +18.8
     - no
   * - Z3
     - Z1 and the same blockage over the inner corner of ``u_index1``, y 51.2 to 59 um
     - 4
     - 0 / 0
     - +15.3
     - no
   * - Z4
     - Z3 derived in the floorplan script, 9 um from the halo on both sides of each inner corner
     - 8
     - 3 / 3
     - +26.5
     - no
   * - F1
     - Z4 and a buffer on each write-data pin of ``u_index0``, west of its lane at the pin's height
     - 8
     - 6 / 5
     - +19.5
     - no
   * - F2
     - the buffers of F1 alone
     - 8
     - 31 / 28
     - +18.1
     - no
   * - M1
     - Z4 and M7 pairs 1.44 um further east, one starting 70 nm inside the index buffers' pin edge
     - 8
     - 3 / 3
     - +20.4
     - no
   * - M2
     - the M7 pairs of M1 alone
     - 8
     - 0 / 0
     - +5.7
     - yes

Result
------

Trial M2 moves the M7 pairs so that one starts 70 nm inside the index buffers' pin edge, past the
36 nm pin shapes. That pair now lies over the macros, and the one before it (188.20 to 189.83 um)
at the lane's far side, so the columns where the buses turn keep their M7 tracks. Global routing then
left no edge over, after the first route and after the incremental one, with 8 threads as the
release builds use. The power script derives the offset from the place of ``u_index0``.

Moving the cells off the corner (X and Y) cleared ``u_index0`` every time but moved the overflow to the
rows of ``u_index1``'s write bank, where logic pushed west of that buffer sent its port wires over it
on M6. Blockages at the corners (Z) helped only while they were small, and the same idea derived at
9 um left three edges. Buffering the write bus west of the lane (F) left the corner over in F1, and F2
overflowed on M6 along the read bank of ``u_index0`` and round the inner corner of ``u_index1``. Why the
buffered bus did not leave the lane was not traced.

The placement of trial M2 differs from that of L, and its setup at global route is the lowest of all
(+5.7 ps against +19.9 ps). After detailed routing the layout's own setup was +19.9 ps, and the whole
sign-off of ``route-4``, which repeats trial M2, gave +28.4 ps against +34.7 ps for ``route-3``.

``floorplan-2-after.png`` is the congestion picture of ``route-4``'s global route, which repeats
trial M2; ``floorplan-1-after.png`` is the picture of trial L, before.
