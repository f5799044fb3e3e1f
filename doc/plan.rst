Tessellation factor expander plan
=================================

The tessellation factor expander is one block of a geometry engine. It takes patch records from the
hull-shader stage, turns their tessellation factors into fixed-point steps, generates the domain points
of each patch with eight lanes, stitches neighbouring rows of points into triangles or line segments,
and sends points and indices in batches to domain-shader dispatch. Data flows from west to east. The
block is one flat hardened level, ``tess_expander``, in ASAP7 with a core clock of 1.125 GHz (889 ps).
What you can observe at its ports is in the interface page. This page is the specification of what
happens inside, and the reference model in ``model/tess_model.py`` follows it bit for bit.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Function
   * - ``patch_input``
     - Patch port with a two-entry skid buffer
   * - ``patch_store``
     - 256-entry circular store in the two patch macros. Tail, fetch and head pointers, an outstanding
       batch count and a done flag per entry in flip-flops, in-order retirement, and a bypass to the
       factor unit when no unfetched record waits
   * - ``factor_unit``
     - FP32 decode, culling, clamping and rounding per partitioning mode, segment counts and steps
   * - ``ring_sequencer``
     - Plans the walk row by row, keeps the stream position, deals points to the lanes, decides corner
       resends from the reuse cache, and issues strip commands
   * - ``point_lane`` (8)
     - The ring walk. Each lane produces one (u, v) point a cycle
   * - ``connectivity``
     - Stitches each strip into triangles, or each isoline into segments, at least 16 triangles a cycle
   * - ``batcher``
     - Vertex beats, index rows in the index double buffer, the dispatch window and the batch port
   * - ``apb_regs``, ``core_regs``
     - Register file on ``pclk``, configuration and counters on ``clk``, and the handshakes between them
   * - ``mbist_ctrl``
     - March C- over all eight macros at core speed
   * - ``jtag_tap``
     - IEEE 1149.1 controller with the memory-test instructions
   * - ``sram_patch``, ``sram_reuse``, ``sram_index``
     - Macro wrappers with the test multiplexers. They register nothing

The sizing parameter ``LANES`` is 8, and the RTL works at any value from 6 to 12. The batch port
carries eight vertices a beat, so more lanes add cells and no throughput. With fewer than eight lanes
a quad, integer, factor-16 patch takes ceil(289 / LANES) cycles, which is over the goal of 37.

Factor processing
-----------------

Each factor is an FP32 value. The factor unit turns it into a segment count n from 1 to 64, a full step
L and two short steps, in a fixed point in which 1.0 is ONE = 2\ :sup:`23`.

1. An edge factor that the domain uses and that is NaN, zero of either sign, negative or negative
   infinity culls the patch. A NaN or non-positive inside factor is taken as the lowest value of the
   range below. A positive denormal is above zero and is clamped up.
2. The range depends on the partitioning mode. It is 1 to 64 for integer and power-of-two
   partitioning, 1 to 63 for fractional odd and 2 to 64 for fractional even. The top of the range is
   lowered to ``CTRL.max_factor`` (but not below the bottom), and for power-of-two partitioning to the
   largest power of two within it. The isoline density is always partitioned as integer. The value of
   ``CTRL.max_factor`` is the one in force when the record was accepted, which the patch input writes
   into the record's reserved bits [202:196], so that a later write leaves waiting records alone.
3. The factor is rounded to eight fractional bits, f\ :sub:`fx` = round(f x 256), with ties away from
   zero, and then clamped to the range. Positive infinity and values above 127 clamp to the top.
4. The segment count is c = ceil(f\ :sub:`fx` / 256) for integer partitioning, the next power of two
   at or above c for power-of-two partitioning, the next odd number at or above c for fractional odd
   and the next even number for fractional even.
5. The full step is L = floor(2\ :sup:`31` / f\ :sub:`eff`), where f\ :sub:`eff` is f\ :sub:`fx` for
   the fractional modes and 256 n for the others.
6. With n of 2 or more, the two short steps are S\ :sub:`a` = (ONE - (n-2) L) >> 1 and
   S\ :sub:`b` = ONE - (n-2) L - S\ :sub:`a`. They stand at segment slots a and b, which are n/2-1 and
   n/2 for even n, and (n-3)/2 and (n+1)/2 for odd n. For n = 1 the single step is ONE.
7. For a quad whose factors are not all 1, an inside count of 1 is raised to 2, with steps of ONE/2.
   The same holds for the inside factor of a triangle.

The positions along a factor's edge are p\ :sub:`0` = 0 and p\ :sub:`k+1` = p\ :sub:`k` + step\ :sub:`k`,
where step\ :sub:`k` is S\ :sub:`a` at slot a, S\ :sub:`b` at slot b and L elsewhere, so that
p\ :sub:`n` = ONE exactly. For the fractional modes the two short steps are the fractional segments,
placed symmetrically about the middle of the edge. For the integer modes they take up the rounding
remainder of L, a few units of ONE. A coordinate leaves the block as out16(x) = min((x + 128) >> 8,
0x8000), with negative values taken as 0, so that 1.0 is 0x8000.

Walk and stitching
------------------

Triangle and quad domains are walked as concentric rings. Ring 0 is the domain's outline and uses the
edge factors. Ring r of 1 or more uses the inside factors, and its edge runs from position r to
position n-r of the inside positions, so that it has n-2r segments. A quad's rings are rectangles,
with nu - 2r segments along u and nv - 2r along v. A triangle's rings are triangles with n - 2r segments
on every edge. The innermost ring R is min(nu, nv)/2 (or n/2) rounded down. When that count is even,
ring R is degenerate, a single point or a line along the longer side. When it is odd, ring R is one
segment wide and is filled.

The walk goes wedge by wedge. Wedge e is the part of the domain along edge e (edges counter-clockwise
from (0,0): for a quad v = 0, u = 1, v = 1 and u = 0, for a triangle v = 0, u + v = 1 and u = 0), and
the walk takes the rows of wedge e, one per ring, from the outside in. A row is the points of one
ring on one edge, from corner e to corner e+1. Wedge 0's rows include both corners. Later wedges' rows
exclude their start corner, which the previous wedge sent, and the last wedge's rows exclude both.
Every point of the domain is therefore generated once.

Each lane walks a fixed-point coordinate t along the row's positions and maps it to the domain as
u = a\ :sub:`u` + s\ :sub:`u` t and v = a\ :sub:`v` + s\ :sub:`v` t, with s\ :sub:`u`, s\ :sub:`v` in
{-1, 0, +1}.

.. list-table:: Row mapping, quad (P the edge factor's positions for ring 0, pu and pv the inside positions otherwise)
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Ring 0
     - Ring r
   * - 0
     - u = t, v = 0
     - u = t, v = pv[r]
   * - 1
     - u = ONE, v = t
     - u = pu[nu-r], v = t
   * - 2
     - u = ONE - t, v = ONE
     - u = pu[nu-r] + pu[r] - t, v = pv[nv-r]
   * - 3
     - u = 0, v = ONE - t
     - u = pu[r], v = pv[nv-r] + pv[r] - t

For a triangle's ring r, d = floor(2 p[r] / 3) and c = p[r] - d. Edge 0 maps u = t - c, v = d. Edge 1 maps
u = p[n-r] + p[r] - c - t, v = t - c. Edge 2 maps u = d, v = d + p[n-r] - t. Ring 0 is the same with
c = d = 0. In every case t runs upward through the row's positions, and the corners where two edges
meet come out equal.

An isoline is walked line by line. Line i (from 0 to the density count less one) lies at v = p[i] of
the density positions, and its points are u = t over all detail positions.

Stitching
~~~~~~~~~

The strip of wedge e between ring r (row A, alpha segments, points a\ :sub:`0` to
a\ :sub:`alpha`) and ring r+1 (row B, beta segments) has alpha + beta triangles. Step t is an A-step,
triangle (a\ :sub:`i`, a\ :sub:`i+1`, b\ :sub:`j`), or a B-step, triangle (a\ :sub:`i`,
b\ :sub:`j+1`, b\ :sub:`j`), where i and j count the steps of each kind taken before. With
x = alpha - beta, the first floor(\|x\|/2) steps and every step after 2 min(alpha, beta) more are steps
of the longer row, and in between the steps alternate, starting with a B-step when alpha is at least
beta and with an A-step otherwise. Regular rings
(alpha = beta + 2) thus get a corner triangle at each end and a zigzag in between, and rings of very
different counts get a fan at each end. Every triangle is counter-clockwise.

A strip is stitched once its row B has been walked, so that strip (e, r) follows row (e, r+1). An
isoline line of n detail segments gives n segments (a\ :sub:`k`, a\ :sub:`k+1`).

The innermost ring needs three more rules.

* When ring R is a single point, it is row (0, R), and every wedge's last strip is a fan to it.
* When ring R is a line, its second long side (wedge 2 for a line along u, wedge 3 for a line along v)
  reuses the first side's points in reverse order rather than new points on the same line, which would
  not be exactly equal. If the first side's oldest point lies 256 or more positions behind, the first
  side is walked again in its original form, and the new copies are used.
* When ring R is one segment wide, it is filled after its second long side by a strip between that
  side and the first side in reverse, with the same reuse or walk-again rule. A triangle's odd ring R
  is filled with the single triangle of its three corners. An all-ones quad is ring 0 filled, four
  points and two triangles.

Corners and resends
~~~~~~~~~~~~~~~~~~~

A strip of wedge 1 or later names the start corners of its rows, which the previous wedge sent, and
a strip of the last wedge also names the end corners, which wedge 0 sent. The reuse cache keeps every
corner's last stream position and its coordinates. Before row (e, r) is walked, each corner that
strip (e, r) names is checked. A corner more than 112 positions behind the next position is sent again
from the cache (a resend) and takes the next position. The bound of 112 leaves room for the rest of the
strip, at most 65 + 64 points and 4 resends, within the 256 positions that dispatch keeps. Coinciding
corners of a degenerate ring share one entry. Every primitive therefore names positions at most 255
apart.

.. list-table:: Vertices, resends and largest back-reference from the reference model (all factors equal)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Patch
     - Points
     - Vertices
     - Resends
     - Primitives
     - Largest back-reference
   * - Quad, integer, 16
     - 289
     - 298
     - 9
     - 512
     - 74
   * - Quad, integer, 64
     - 4,225
     - 4,356
     - 131
     - 8,192
     - 126
   * - Quad, fractional odd, 64 (63)
     - 4,096
     - 4,226
     - 130
     - 7,938
     - 124
   * - Triangle, integer, 64
     - 3,169
     - 3,267
     - 98
     - 6,144
     - 126
   * - Triangle, fractional odd, 64 (63)
     - 3,072
     - 3,169
     - 97
     - 5,953
     - 124

Power-of-two and fractional-even partitioning at 64 give the same counts as integer partitioning.

Batches and the dispatch window
-------------------------------

The batcher packs each patch's vertex stream eight positions a beat and its index stream 32 indices a
row, as the interface page describes. A batch is 32 consecutive positions of the vertex stream. The
two streams run apart. For a quad, integer, factor-16 patch the vertex stream needs 38 beats and the
index stream 48 rows, so in steady state the index stream sets the rate of one patch per 48 cycles and
the vertex stream runs ahead until the window holds it.

A vertex at position v of a patch leaves only when v is at most 255 above the lowest position that any
index of the patch still to be sent names, whether that index is already in a row or not yet formed.
The walk core reports a floor for primitives that it has not yet handed over, and the batcher tracks
the lowest position of its own unsent rows in a monotone queue per patch. Because a vertex may wait
for the index stream while the index row being filled waits for primitives that need that vertex, a
partial row is sent at once when the patch's vertex stream is held and no full row of the patch is
waiting. A row is also closed before a group of primitives that would make it reach more than 255
positions from its oldest named vertex to the end of the beat that holds its newest, so that every row
can leave once that beat has. The connectivity unit joins the end of one strip and the start of the
next in one group only while the two fit that bound, so that a row can always be closed between two
groups. The first vertex of patch N+2 waits
until the last index row of patch N has left, since dispatch keeps windows for two patches.

Memories
--------

All eight macros are single-port ASAP7 fakeram views with one typical Liberty corner, so every figure
through them is an estimate. Read data is valid in the cycle after the read, and every consumer
registers it then.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Instances
     - Macro
     - Use each cycle
   * - ``u_store_lo``, ``u_store_hi``
     - 256 x 128
     - One write per accepted record or one read per fetched record. A fetch wins, and the skid buffer
       holds the record that waits. A record that arrives with nothing waiting goes to the factor unit
       in the same cycle as its write.
   * - ``u_reuse0`` to ``u_reuse3``
     - 256 x 64
     - Bank c holds corner c of every ring at the ring's address, with the position in [15:0], u in
       [31:16] and v in [47:32]. The sequencer writes a corner when it is sent and reads the corners
       of each strip before its A row, at most two new ones a strip, one access per bank a cycle.
   * - ``u_index0``, ``u_index1``
     - 64 x 256
     - The index double buffer, rows of 32 indices. Each row is written to the macro that is not being
       read in that cycle, so that one row goes in and one comes out every cycle. A FIFO of eight row
       descriptors in flip-flops (the row's place, its highest position and the patch's floor) bounds
       the rows in use to eight, which covers the port's latency.

Latency to the first batch
--------------------------

.. list-table:: Budget from acceptance to the first beat (goal 24 cycles)
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - Skid buffer and store bypass to the factor unit
     - 2
   * - Factor unit
     - 10
   * - Sequencer to the first vertex group
     - 6
   * - Batcher and port register
     - 4
   * - Total
     - 22

Clocks and resets
-----------------

The core clock ``clk`` runs everything but the register file (``pclk``) and the TAP (``tck``). The
three are asynchronous to each other in normal operation. Crossings use two-flop synchronizers,
four-phase level handshakes whose data is held stable while the request is high, or data qualified by
a synchronized signal. Toggle handshakes are not used, because resetting one end alone flips its
parity. Every crossing is timed with a maximum delay of one core period.

Every core and register-file flip-flop has a synchronous reset, since ASAP7 has no scan flip-flop with
an asynchronous one. The TAP is not scanned and its flip-flops are cleared asynchronously by
``trst_n``. The core reset is synchronized by two flip-flops, and ``hs_ready`` and ``ds_valid`` are
cleared by the synchronized reset, not by the pin, because a pin that changes them between clock edges
would corrupt the neighbours' handshakes. Each reset is also synchronized into the other domains to
return the far end of each crossing to idle. ``rst_n`` in addition clears the TAP's memory-test
request register asynchronously, with its release synchronized to ``tck``, so that a core reset while
``tck`` is stopped cannot start an old request again.

The minimum lengths follow from the slowest clock that each reset must reach. ``rst_n`` must reach the
register file's side of the configuration and counter handshakes, two ``pclk`` flip-flops plus the
handshake's return, which is 4 ``pclk`` cycles. It is given 8 ``pclk`` cycles (40 ns, 45 core cycles).
``presetn`` must reach the core through two core flip-flops, so 4 ``pclk`` cycles (20 ns) cover it.
``trst_n`` acts asynchronously and is given one ``tck`` period (40 ns).

In scan shift and capture one tester clock drives ``clk`` and ``pclk``. The two trees are left apart,
with ``clk`` reaching its 16,370 registers, latches and macros at 230 to 266 ps and ``pclk`` its 69
registers at 103 to 117 ps (``make clock-report``, run ``route-4``). Balancing them would put a chain
of delay cells at the root of the ``pclk`` tree, which moves every APB port budget with it, to save
only the hold buffers on paths between the two clocks. Of the 5,365 hold buffers of the final layout,
90 pad such paths and 69 of those also pad a path within one clock, so the trees' difference costs 21
buffers (``make hold-buffers``, run ``route-4``). Most hold buffers, 3,640, pad scan shift paths
between neighbouring flip-flops, 128 pad macro inputs and 1,507 other paths within one clock.

Test
----

Every core and register-file flip-flop is a scan flip-flop (``SDFHx1``, whose only output is QN, so
chains invert). The 24 chains are ordered by placement and balanced to within one flip-flop, with a
``DLLx1`` lockup latch wherever a chain passes from one clock to the other or between distant branches
of one tree. ``scan_en`` drives the clock gates' test enable and holds the macros idle. ``test_mode``
replaces each macro's read data with an exclusive-or pattern of that macro's own write data, address
and controls, so that the read-data registers capture the logic in front of the macro during scan
capture, which neither scan nor memory test would otherwise observe.

The memory test runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) with a solid
and a checkerboard background over all eight macros at core speed, the 64-word macros finishing early.
The TAP starts it and reads back done and one pass or fail bit per macro.

Floorplan and power
-------------------

The outline is the die, a rectangle of 1.6 to 1, wider than tall, and the abstract's size is the
die's. Utilization is standard-cell area (taps included, fill and decap excluded) over the core area
less the macros, held at 56%. The macros take 8,730 um\ :sup:`2` (two of 16.72 x 84.0, four of
16.72 x 42.0 and two of 33.25 x 46.8). The plan's estimate was about 8,000 um\ :sup:`2` of cells
after the clock tree and repair, a core of about 23,000 um\ :sup:`2`. The frozen netlist synthesizes
to 13,370 um\ :sup:`2` of cells (the runs' records give the cause), and with 1,196 um\ :sup:`2` more
for the scan flip-flops and a tenth for the clock tree and repair it needs
16,022 / 0.56 + 8,730 = 37,340 um\ :sup:`2` of core.

The floorplan script derives the outline from these figures. The die's height is a whole number of
0.27 um rows plus a margin of 2.16 um above and below, its width is 1.6 times its height, and the core
holds as many whole 0.054 um sites as the width leaves inside the same margin. The row count whose core
comes nearest the needed area is 563, but that die (250.128 x 156.330 um, 39,103 um\ :sup:`2`) exceeds
the specification's die area of 39,102 um\ :sup:`2`, so the script takes 562 rows. The die is
249.696 x 156.060 um (38,968 um\ :sup:`2`) around a core of 245.376 x 151.740 um (4,544 sites by 562
rows, 37,233 um\ :sup:`2`).

The patch port is on the west edge, the batch port on the east edge, and APB, TAP, scan, clocks and
resets on the south edge. The two patch-store macros sit in the north-west behind the input registers,
the four reuse-cache banks in the north-middle beside the lanes and the sequencer, and the two index
buffers in the north-east and south-east behind the output registers. Every macro stands at least
15 um in from the west and east edges, so that the 258 patch pins and 577 batch pins spread along the
edge on M4 and M6. Macros are placed in R0 or MY only, with their M4 pin edge facing the logic
that uses them, and channels between facing pin edges are at least 12 um wide.

Each macro has banks of pins with one pin on every M4 track, and only M6 runs across a macro from
west to east. Three rules keep the wires into the banks from meeting other traffic, which the first
routed layout showed overflowing global routing beside ``u_index0``, ``u_index1`` and ``u_store_lo``.
No edge pin stands in the rows of a bank of a macro behind that edge, so the batch pins run between and
beside the index buffers' banks and the patch pins below the store's. Soft placement blockages fill the
strips between those three macros' backs and the die edge, so that no logic is placed across a macro
from the rest of its cone. A soft blockage 3 um deep stands in front of every pin edge. The index
buffers' write-data bus is shared and runs along both of their pin edges from the packer between them,
so their lanes are 9 um deep and reach 9 um round the corners into the middle. The index buffers'
pin edges and inner edges also lie on the global router's 0.57 um grid, because a gcell that a macro
edge cuts loses the tracks of its blocked part. A macro's origin also snaps to the 0.048 um M4 grid,
so ``u_index1`` stands 1.2 um above the core's lower edge and ``u_index0`` 2.2 um below its upper
edge. Global routing holds back a quarter of each layer's tracks for detailed routing, but only a tenth
of M4, since a bank's pins take every M4 track in front of it.

Power runs on M1 and M2 rails, M5 and M6 straps, a mesh on M7, and M8 and M9 straps for power alone.
The M7 pairs repeat every 10.8 um, so one would fall in every lane in front of the index buffers. They
are set so that a pair starts just inside the buffers' pin edge, which leaves the lane's last columns,
where the read and write wires turn round the buffers' inner corners, their full M7 tracks.
Signals use M1 to M7. Bumps stand on a 50 um grid, VDD and VSS alternating, fixed relative to the
block's origin. The static drop limit is 3% at 1.25 times the power of the sustained maximum-factor
workload, which is 2.4% at the workload's own power. At 65 to 80 mW the density is 2.8 to
3.5 W/mm\ :sup:`2`, so the grid is sized from an IR run at the first layout.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) with 5% derates, a register-to-register path has about 889 - 27
(uncertainty) - 60 (clock to output) - 25 (setup) = 777 ps of logic before derate, or about 24 gate
delays of 33 ps. A macro read costs 218 ps plus 10%, so its data is registered with little logic in
front. The macros' inputs need 50 ps of hold (55 ps with the derate, plus 8 ps of uncertainty) against a
clock-to-output of about 30 ps at the fast corner, so about 1,100 macro input pins need hold delay,
partly traded against setup slack by clocking the macros a little early. Input ports leave
889 - 355 - 27 = 507 ps, so ``hs_`` inputs go straight into the skid buffer, and ``ds_ready`` drives only
the output skid buffer's control because 445 ps of the period is spent outside. The two paths that must
stay in one cycle, each lane's walk register and the store's retirement check, have no exception.

Every output port is held to a transition of 60 ps at the slow corner, with the 5 fF load of the
constraints. The first cell beyond an output is a register of the hull stage beside the west edge, or
the first repeater of dispatch's route across the engine at the east edge. The engine times that cell
for the edge of its own driver, and the block's inputs assume the same driver of the engine, a
``BUFx4_ASAP7_75t_R``, whose edge into 5 to 12 fF at SS is 28 to 50 ps. At 60 ps a receiving
``BUFx4`` is within 8 ps (1% of the period) of its delay at a 30 ps edge, so the engine's budgets hold.
