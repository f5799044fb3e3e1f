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
     - Patch port with a two-entry skid buffer and a count of the records held, from acceptance to
       retirement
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

The lanes take up to three rows a cycle, and rows of one patch and one factor share a step table. A
row names its table by the factor and a two-bit sequence number that counts only patches with rows,
so the rows in the dealer's window, from at most three patches, never share a table across patches.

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
different counts get a fan at each end. Every triangle is counter-clockwise in the walk's coordinates,
before they are rounded to 16 bits.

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

A resend carries the two-bit number of its patch, counted over every patch, culled ones included. The
vertex merge's queue holds at most four patches, and a resend enters the stream only when its number
is the current patch's.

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
waiting. A row is also closed before a group of primitives, at most 48 consecutive indices, that would
make it reach more than 255 positions from its oldest named vertex to the end of the vertex beat that
holds its newest, so that every row can leave once that beat has. The end of beat b is position 8b+7,
also when the beat is short. The connectivity unit joins the end of one strip and the start of the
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

The first beat leaves once eight vertices of the patch have been generated, or the whole patch if it
has fewer. The planner takes one operation a cycle: a row of one wedge and ring, the reuse of a side,
a stitch or a line. A patch's first row goes to the point dealer with the descriptor, and each later
row from the planner's ring stage, a cycle before its operation is planned, wherever the row needs
nothing that only planning gives: its operation starts below 113 positions, so it resends no corner,
and where a reused side follows it also ends below 113, so that side is not walked afresh. An
operation without points, such as a row of a degenerate ring 1, then costs its cycle but holds no row
back. The
slowest patches are therefore those whose eighth vertex, or last, lies in a late operation. The merge
sends a patch's last position as soon as the planner has passed the last operation with a row, while
the patch stays below 113 positions, so the operations that only stitch do not hold it. The bench
times 7,394 single patches sent into an idle block (run ``workload``). The worst, 192 of them at 24
cycles, are quads whose edges are one segment but for one: in integer and power-of-two partitioning
with an inside count of 2 in one direction, in fractional odd partitioning with inside factors of 1
or 2. Their eighth vertex, or last, lies in the seventh operation, after rows without points. A quad,
integer, factor 16 takes 18 cycles.

.. list-table:: Budget from acceptance to the first beat, worst patch (goal 24 cycles)
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - Skid buffer and store bypass to the factor unit
     - 2
   * - Factor unit to the planner's descriptor, with the first row
     - 9
   * - Rows of the next six operations, one a cycle
     - 6
   * - Point dealer
     - 2
   * - Lanes
     - 3
   * - Vertex merge
     - 1
   * - Batcher and port register
     - 1
   * - Total
     - 24

A triangle's inner rings are offset by a third of the inside factor's step, which the factor unit
divides while it computes the steps and hands over with the descriptor, so no ring waits for a
division. A patch's last beat leaves with the group that closes it.

Clocks and resets
-----------------

The core clock ``clk`` runs everything but the register file (``pclk``) and the TAP (``tck``). The
three are asynchronous to each other in normal operation. Crossings use two-flop synchronizers,
four-phase level handshakes whose data is held stable while the request is high, or data qualified by
a synchronized signal. Toggle handshakes are not used, because resetting one end alone flips its
parity. Every crossing is timed with a maximum delay of one core period.

The control registers of the core and the register file have a synchronous reset, since ASAP7 has no
scan flip-flop with an asynchronous one. Data registers have no reset (section Register classes and
clock gates). The TAP is not scanned and its flip-flops are cleared asynchronously by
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
with ``clk`` reaching its registers, latches, clock gates and macros at 232.1 to 271.3 ps and ``pclk``
its registers at 72.3 to 80.3 ps (``make clock-report``, run ``route-15``). Balancing them would
put a chain of delay cells at the root of the ``pclk`` tree, which moves every APB port budget with
it, to save only the hold buffers on paths between the two clocks. Of the 5,653 hold buffers of the
final layout, 55 pad such paths and 36 of those also pad a path within one clock, so the trees'
difference costs 19 buffers (``make hold-buffers``, run ``route-15``). Most hold buffers, 3,919, pad
scan shift paths between neighbouring flip-flops, 195 pad macro inputs and 1,484 other paths within
one clock.

Register classes and clock gates
--------------------------------

Every register of the core and the register file is either a control register or a data register.
Control registers keep the synchronous reset. They are the valid and busy flags, state, pointers and
counts, the patch store's reference counts and done flags, the handshakes, synchronizers and crossing
registers, the configuration, the counters, and every register that drives a port of the block. A
data register has no reset, and every reader of it must be qualified by a control register that has
one (the qualifier in the tables below), so that a start value never reaches a port as valid data.
The testbench compares port values only in valid beats and can miss a register put in the wrong class
(the test note, section Start states). The class of a data register therefore rests on reading its
readers in the RTL.

Some registers that carry data are control registers because they reach a port without a qualifier.
The vertex merge's ``vx_tag`` and ``vx_handle`` are shown on ``ds_vtag`` and ``ds_handle`` in beats
without vertices, and the index buffer's ``e_slot`` selects the tag onto ``ds_itag``. Note that
``vx_count`` and ``vx_last`` reach the vertex packer's fit check, and so ``vx_ready``, while
``vx_valid`` is low. This does no harm, because the vertex merge ignores ``vx_ready`` until
``vx_valid`` rises.

A bank that loads under one enable takes its clock from ``clock_gate`` instances, each an ``ICGx1``
cell, in place of a multiplexer in front of every bit. A gate drives 32 to 64 flip-flops, and a wider
bank is split over several gates that share one enable. Every gate is fed from ``clk`` directly and
never from another gate. Every gate's test enable is ``scan_en``, so scan shift clocks every
flip-flop. A control register behind a gate has the reset in its enable (``load or rst``), so that the
reset reaches it. The netlist has 253 gates. Eighteen of the 20 gates that were there before the banks
were gated stay as they were: each lane's gate in ``point_lane``, which clocks the lane's valid flags
and pointers and is open in reset, the patch store's gates of its out and spare tags (8 flip-flops
each, open in reset), and the gates in the macro wrappers. The patch input's two gates became eight
gates of 64-bit slices.

A gate's enable must arrive ahead of its registers' clock by the leaf latency behind the gate plus the
gate's setup and derate. This lead is taken as 75 ps at the slow corner. Whether a bank is gated was
judged from the slow-corner slacks of run ``route-4``. ``flow/bank_slack.tcl`` lists the slack at each
flip-flop's D pin and at the inputs of the cell that drives it, and a bank's enable slack is bounded by
the worst slack at the driver inputs whose net the bank's bits share. A bank of 32 bits or more, alone
or with other registers on its enable, is gated when its bound is at least 75 ps. A bank whose bound is
under 75 ps is gated only where the nets behind the bound carry broadcast write data or data selects
rather than the enable, and the enable is a few gates from registers.

.. list-table:: Gated banks whose bound is under the lead
   :header-rows: 1
   :widths: 34 12 54

   * - Bank
     - Bound (ps)
     - Nets behind the bound
   * - ``u_point_dealer`` ``data[]``
     - 52.3
     - Write data broadcast to the entries, each net shared by 5 bits. The enable's nets have at least
       88 ps.
   * - ``u_index`` ``rows[0]``
     - 73.0
     - Slot select of the fill rotation. The enable has at least 176 ps.
   * - ``u_row_planner`` ``center``
     - 68.5
     - Broadcast write data. The enable's nets have at least 124 ps.
   * - ``u_row_planner`` ``cmd``
     - 62.6
     - Selects of the newest and oldest compares. The enable's nets have at least 196 ps.
   * - ``u_connectivity`` ``ix_oldest``
     - 55.1
     - Compares and selects of the group's oldest position
   * - ``u_connectivity`` stage keys
     - 31.7, 45.7
     - Compares and selects of the oldest key
   * - ``step_divider`` ``remainder``
     - 43
     - Radix-4 digit selects

A bank keeps its multiplexer when:

* its enable comes through compare logic (the vertex merge's ``res_entry``, bound 34.6 ps, and
  ``patch``, bound 45 ps)
* its rows are narrower than a gate and each row has its own enable (the point dealer's ``view``,
  28 bits a row, the index buffer's ``e_max`` and ``e_suffix``, 16 bits an entry, and the patch
  store's ``entry_count``, 8 bits an entry)
* it has under 32 bits and no other register on its enable
* it loads every cycle

The stated lead holds on the layout. In run ``route-15`` a bank gate's lead, the mean clock arrival at
its flip-flops less the arrival at the gate, is 57.9 to 131.8 ps after the clock tree is built (median
88.8 ps), because the tree builder puts the gates near the root of their branch. Every gate's enable
meets its clock-gating check at SS. After the clock-tree stage the worst of the bank gates is the batch
port's second output slice, whose enable takes ``ds_ready``, at +75.5 ps (+103.8 ps on the final
layout); on the final layout it is one of the point dealer's row-map gates (entry 0), at +92.4 ps
(+83.2 ps after the clock-tree stage). The lanes' gates have +26.5 ps after the clock-tree stage and
+35.2 ps on the final layout (``make bank-slack``, and the same script on the clock-tree stage).

Register banks
~~~~~~~~~~~~~~

The qualifier of a data bank is the control register that every reader of the bank checks. Where a
unit is instanced several times, bits are given per instance.

.. list-table:: Patch input, patch store and factor unit
   :header-rows: 1
   :widths: 32 10 9 17 10 22

   * - Register
     - Bits
     - Class
     - Qualified by
     - Gates
     - Enable
   * - ``u_patch_input`` ``main_valid``, ``spare_valid``, ``hs_ready``, ``rec_accepted``, ``held``,
       ``retired``
     - 14
     - control
     -
     - none
     -
   * - ``u_patch_input`` ``main_data``
     - 256
     - data
     - ``main_valid``
     - 4
     - ``main_load``
   * - ``u_patch_input`` ``spare_data``
     - 256
     - data
     - ``spare_valid``
     - 4
     - ``spare_load``
   * - ``u_patch_store`` ``tail``, ``fetch``, ``head``, flags and event registers
     -
     - control
     -
     - none
     -
   * - ``u_patch_store`` ``entry_count`` (reference counts)
     - 256 x 8
     - control
     -
     - none
     -
   * - ``u_patch_store`` ``entry_done``
     - 256
     - control
     -
     - none
     -
   * - ``u_patch_store`` ``out_tag``, ``spare_tag``
     - 8 each
     - control
     -
     - 1 each
     - ``out_load or rst``, ``spare_load or rst``
   * - ``u_patch_store`` ``out_data``
     - 235
     - data
     - ``out_valid``
     - 4
     - ``out_load``
   * - ``u_patch_store`` ``spare_data``
     - 235
     - data
     - ``spare_valid``
     - 4
     - ``spare_load``
   * - ``u_factor_unit`` tags, ``domain``, ``mode``, ``cull``, valid flags, ``finishing``,
       ``divide_step``
     -
     - control
     -
     - none
     -
   * - ``u_factor_unit`` ``decoded_fixed``
     - 90
     - data
     - ``decoded_valid``
     - 2
     - ``fr_valid & fr_ready``
   * - ``u_factor_unit`` ``decoded_handle``
     - 32
     - data
     - ``decoded_valid``
     - 1
     - ``accept``
   * - ``u_factor_unit`` ``divide_handle``
     - 32
     - data
     - ``divide_valid``
     - 1
     - ``divide_load``
   * - ``u_factor_unit`` ``pd_handle``, ``pd_n``
     - 32, 42
     - data
     - ``pd_valid``
     - 1 each
     - ``divide_done``
   * - ``u_factor_unit`` ``pd_l``
     - 144
     - data
     - ``pd_valid``
     - 3
     - ``divide_done``
   * - ``u_factor_unit`` ``pd_sa``
     - 144
     - data
     - ``pd_valid``
     - 3
     - ``divide_done or finishing``
   * - ``u_factor_unit`` ``pd_sb``
     - 144
     - data
     - ``pd_valid``
     - 3
     - ``finishing``
   * - ``u_factor_unit`` ``third_partial``, ``third_partial_rem``
     - 16
     - data
     - ``divide_valid``
     - 1
     - ``divide_load or divide_advance``
   * - ``u_factor_unit`` ``pd_third``, ``pd_third_rem``
     - 24
     - data
     - ``pd_valid``
     - 1
     - ``divide_done or finishing``
   * - ``step_divider`` (6) ``remainder``, ``quotient``, ``partial``
     - 51
     - data
     - ``divide_valid``
     - 1
     - ``load | advance``
   * - ``step_divider`` (6) ``divisor_held``, ``divisor3_held``, ``segments_held``
     - 38
     - data
     - ``divide_valid``
     - 1
     - ``load``

.. list-table:: Row planner and point dealer
   :header-rows: 1
   :widths: 32 10 9 17 10 22

   * - Register
     - Bits
     - Class
     - Qualified by
     - Gates
     - Enable
   * - ``u_row_planner`` valid and busy flags, ``cmd_seen``, ``closed_before``, patch and result counts, list pointers, floor valid flags
     -
     - control
     -
     - none
     -
   * - ``u_row_planner`` ``pos``, ``pos_limit``, ``stitch_phase``, ``patch_live``
     - 35
     - control
     -
     - 1
     - ``plan_go or rst``
   * - ``u_row_planner`` ``desc_domain``, ``desc_tag``, ``fn``, ``step_third``, ``step_third_rem``
     - 76
     - data
     - ``plan_valid``, ``ring_valid``
     - 1
     - ``accept``
   * - ``u_row_planner`` ``desc_handle``, ``slot_a_a``, ``slot_b_a``
     - 46
     - data
     - ``plan_valid``, ``ring_valid``
     - 1
     - ``accept``
   * - ``u_row_planner`` ``shape``, ``slot_a_b``, ``slot_b_b``
     - 39
     - data
     - ``ring_valid``, ``fetch_valid``
     - 1
     - ``accept``
   * - ``u_row_planner`` ``fl``, ``fsa``, ``fsb``
     - 144 each
     - data
     - ``ring_valid``, the dealer's ``row_valid``
     - 9
     - ``accept``
   * - ``u_row_planner`` ``fetch_op``, ``fetch_info``, ``ring_op``, ``ring_info``, ``ring_factor``,
       ``fetch_inner``
     - 46
     - data
     - ``fetch_valid``, ``ring_valid``
     - 1
     - ``advance``
   * - ``u_row_planner`` ``lo_a``, ``next_a``, ``hi_a``, ``lo_b``, ``next_b``, ``hi_b``
     - 6 x 24
     - data
     - ``ring_valid``, ``plan_valid``
     - 3
     - Ring load condition
   * - ``u_row_planner`` ``third``, ``third_rem``
     - 26
     - data
     - ``ring_valid``, ``plan_valid``
     - 1
     - Ring load condition
   * - ``u_row_planner`` ``plan``
     - 227
     - data
     - ``plan_valid``
     - 4
     - ``advance``
   * - ``u_row_planner`` ``read_e``, ``read_z``
     - 96
     - data
     - ``plan_valid``
     - 2
     - ``advance`` and not ``accept``
   * - ``u_row_planner`` ``edge_next``, ``zero_next``
     - 96
     - data
     - ``plan_valid``
     - 2
     - ``plan_go``
   * - ``u_row_planner`` ``center``
     - 192
     - data
     - ``plan_valid``
     - 4
     - ``plan_go`` and ``center_we[i]``
   * - ``u_row_planner`` ``near_entry``, ``inner_entry``
     - 48 each
     - data
     - ``plan_valid``
     - 1 each
     - ``plan_go`` on a row with ``put_last``
   * - ``u_row_planner`` ``start_pos``, ``row0_start``, ``row1_start``, ``patch_tag``, ``patch_lines``
     -
     - data
     - ``plan_valid``, ``patch_live``
     - none
     -
   * - ``u_row_planner`` ``creg_kind``, ``creg_list``, ``creg_first``, ``creg_last``, ``creg_tag``,
       ``creg_lines``
     - 54
     - data
     - ``creg_valid``
     - 1
     - ``plan_go``
   * - ``u_row_planner`` ``creg_low_a``, ``creg_low_b``, ``creg_high_a``, ``res_base``,
       ``res_number``
     - 60
     - data
     - ``creg_valid``, ``res_count``
     - 1
     - ``plan_go``
   * - ``u_row_planner`` ``creg_high_b``, ``creg_floor``, ``last_pos``
     - 48
     - data
     - ``creg_valid``, ``patch_live``
     - 1
     - ``plan_go``
   * - ``u_row_planner`` ``res_uv``
     - 128
     - data
     - ``res_count``, ``res_done``
     - 4
     - ``plan_go`` and ``res_uv_we[k]``
   * - ``u_row_planner`` ``wr_ring``, ``wr_bank``, ``wr_data``
     - 104
     - data
     - ``wr_valid``
     - 2
     - ``plan_go`` on a row
   * - ``u_row_planner`` ``list_queue``
     - 808
     - data
     - ``list_count``
     - 16
     - ``creg_moves`` and ``list_write == i``
   * - ``u_row_planner`` ``cmd`` (fields other than ``valid``)
     - 127
     - data
     - ``cmd.valid``
     - 3
     - ``list_pop`` when the head is not a list
   * - ``u_row_planner`` ``prev_list``, ``prev_low``, ``prev_high``, ``prev_tag``
     - 81
     - data
     - ``prev_live``, ``list_count``
     - 2
     - ``list_pop``
   * - ``u_row_planner`` ``patch_info``, ``patch_length``, ``floor_tag_a``, ``floor_low_a`` to
       ``floor_low_c``, ``seq_floor_tag``, ``seq_floor``
     - about 136
     - data
     - ``patch_open``, ``patch_grow``, ``floor_valid_a``, ``seq_floor_valid``
     - none
     -
   * - ``u_point_dealer`` pointers and counts, deal, load and generation flags
     - 36
     - control
     -
     - none
     -
   * - ``u_point_dealer`` ``data[]`` (row queue)
     - 760
     - data
     - ``count``, ``read_ptr``
     - 15
     - ``row_valid & (write_ptr == i)``
   * - ``u_point_dealer`` ``view[]``
     - 145
     - data
     - ``count``, through ``present[]``
     - none
     -
   * - ``u_point_dealer`` ``deal_load``, ``deal_slot``, ``deal_offset``, ``deal_short``,
       ``slot_table``, ``slot_t0``, ``table_full``, ``table_delta_a``, ``table_delta_b``
     - 283
     - data
     - ``deal_valid``
     - 6
     - ``advance``
   * - ``u_point_dealer`` ``walk_step``
     - 96
     - data
     - the lane's ``load_valid``
     - 2
     - ``advance``
   * - ``u_point_dealer`` ``deal_map``, ``load_map``, ``walk_map``
     - 168 each
     - data
     - the lane's ``walk_valid``
     - 3 each
     - ``advance``

.. list-table:: Point lanes, connectivity and vertex merge
   :header-rows: 1
   :widths: 32 10 9 17 10 22

   * - Register
     - Bits
     - Class
     - Qualified by
     - Gates
     - Enable
   * - ``point_lane`` (8) ``load_valid``, ``walk_valid``, ``write_ptr``, ``read_ptr``, ``fill``
     - 9
     - control
     -
     - lane gate
     -
   * - ``point_lane`` (8) ``load_load``, ``load_slot``, ``load_select``
     - 5
     - data
     - ``load_valid``
     - none
     - ``advance``, by multiplexer on the lane clock
   * - ``point_lane`` (8) ``load_sum``, ``load_carry``
     - 48
     - data
     - ``load_valid & load_load``
     - 1
     - ``advance & deal_valid & deal_load``
   * - ``point_lane`` (8) ``walk_t``, ``walk_slot``
     - 26
     - data
     - ``walk_valid``
     - none
     - ``advance & load_valid``, by multiplexer
   * - ``point_lane`` (8) ``entry[]``
     - 96
     - data
     - ``fill``
     - 3
     - ``push & (write_ptr == i)``
   * - ``u_connectivity`` ``filled``, ``sc_ready``, ``remaining``, ``offset``, ``at_start``,
       ``at_second``, ``stage_valid``, ``ix_valid``, ``floor_valid``, ``wk_floor_valid``, ``idle``
     - 29
     - control
     -
     - none
     -
   * - ``u_connectivity`` ``command[0..2]``
     - 3 x 144
     - data
     - ``filled[k]``
     - 9
     - ``(shift != 0) | !filled[k]``
   * - ``u_connectivity`` ``low_major``, ``low_minor``, ``low_minor_zero``, ``low_minor_end``
     - 18
     - data
     - ``at_start``, ``stage_valid``
     - none
     -
   * - ``u_connectivity`` ``stage_*`` (classes, steps, ends, keys, count, tag, flags)
     - about 360
     - data
     - ``stage_valid``
     - 6
     - ``stage_take``
   * - ``u_connectivity`` ``g_output[0..5].slice``, which drive ``ix_data``
     - 384
     - data
     - ``ix_valid``, ``ix_count``
     - 6
     - ``out_take``
   * - ``u_connectivity`` ``ix_count``, ``ix_oldest``, ``ix_newest``, ``ix_tag``, ``ix_first``,
       ``ix_last``, ``ix_lines``
     - 49
     - data
     - ``ix_valid``
     - 1
     - ``out_take``
   * - ``u_connectivity`` ``floor_tag``, ``floor_low``, ``floor_high``, ``wk_floor_tag``, ``wk_floor``
     - 64
     - data
     - ``floor_valid``, ``wk_floor_valid``
     - none
     -
   * - ``u_vertex_merge`` ``vx_valid``, ``number``, ``res_count``, ``patch_count``
     - 10
     - control
     -
     - none
     -
   * - ``u_vertex_merge`` ``vx_tag``, ``vx_handle``, ``position``, ``lane_ptr``, ``opening``
     - 60
     - control
     -
     - 1
     - ``load or rst``
   * - ``u_vertex_merge`` ``vx_data``
     - 256
     - data
     - ``vx_valid``
     - 4
     - ``load``
   * - ``u_vertex_merge`` ``vx_count``, ``vx_last``, ``vx_first``, ``vx_lines``
     - 7
     - data
     - ``vx_valid``
     - none
     -
   * - ``u_vertex_merge`` ``res_entry``
     - 264
     - data
     - ``res_count``
     - none
     -
   * - ``u_vertex_merge`` ``patch``
     - 228
     - data
     - ``patch_count``
     - none
     -

.. list-table:: Batcher
   :header-rows: 1
   :widths: 32 10 9 17 10 22

   * - Register
     - Bits
     - Class
     - Qualified by
     - Gates
     - Enable
   * - ``u_port`` ``out_data``
     - 578
     - control
     -
     - 10
     - ``load or rst``
   * - ``u_port`` ``skid``
     - 578
     - data
     - ``skid_valid``
     - 10
     - ``!skid_valid & in_valid & !load``
   * - ``u_index`` ``rows[0]``
     - 256
     - data
     - ``fill``, ``waits``
     - 4
     - ``accept or ringout``
   * - ``u_index`` ``rows[1]``
     - 256
     - data
     - ``fill``, ``waits``
     - 4
     - ``accept``
   * - ``u_index`` ``rmin[0]``, ``rmax[0]``
     - 32
     - data
     - ``fill``, ``rvalid``
     - 1
     - ``accept or ringout``
   * - ``u_index`` ``rmin[1]``, ``rmax[1]``
     - 32
     - data
     - ``rvalid[1]``
     - 1
     - ``accept``
   * - ``u_index`` ``reach_high``, ``reach_low``
     - 35
     - data
     - ``fill``
     - 1
     - ``accept or ringout``
   * - ``u_vertex`` ``held``
     - 256
     - data
     - ``fill``, ``closed``
     - 4
     - ``accept``
   * - ``u_buffer`` ``e_max``, ``e_suffix``
     - 128 each
     - data
     - ``count``, ``slot_count``, ``e_valid``
     - none
     -
   * - ``u_buffer`` ``e_short``, ``e_first``, ``e_last``
     - 8 each
     - data
     - ``pending``
     - none
     -
   * - ``u_buffer`` ``e_slot``
     - 8
     - control
     -
     - none
     -
   * - ``u_window`` ``handle``
     - 64
     - data
     - ``u_vertex`` ``closed``
     - 2
     - ``v_start & v_alloc_ok & v_slot == g``
   * - ``u_window`` ``stored_min``, ``walk_min``, ``floor``
     - 32 each
     - data
     - ``block_early``, ``block``
     - none
     -
   * - ``u_window`` ``sent``, ``tag``
     - 32, 16
     - control
     -
     - none
     -
   * - ``last_vslot``, ``last_islot``, ``last_vcount``, ``last_icount``
     - 12
     - data
     - ``took``
     - none
     -
   * - Valid flags, pointers, counts and state of ``u_port``, ``u_index``, ``u_vertex``, ``u_buffer``
       and the batcher's event registers
     -
     - control
     -
     - none
     -

Test
----

Every core and register-file flip-flop is a scan flip-flop (``SDFHx1``, whose only output is QN, so
chains invert). The 24 chains are stitched by placement after global placement and balanced to within
one flip-flop, with a ``DLLx1`` lockup latch wherever a chain passes from one clock to the other or
between distant branches of one tree.

After the clock tree is built, ``flow/scan_reorder.tcl`` reorders each chain within itself so that
flip-flops on one leaf net of the tree follow each other, which leaves fewer shift steps between leaves
that need hold delay. A chain keeps its flip-flops, its ends and its lockup latches, and the two
flip-flops of a synchronizer stay together. Each stretch between latches keeps its first and last
flip-flop, and the rest are grouped by leaf net, the groups in the order of their median stitched
position. Where that order would make a step longer than 60 um, the distance at which the stitch places
a lockup latch, the stretch is cut in two halves that are ordered the same way and meet at a step of
the stitched chain, so the reorder adds no latch; a part of fewer than six flip-flops that still
cannot be ordered stays as stitched. In run ``route-14`` it cut 15 stretches in two and the steps
between leaf nets from 8,755 to 2,746, and 3,919 hold buffers pad shift paths; the run records give the
figures of earlier layouts.

``scan_en`` is the test enable of every clock gate, so it opens every gate and a shift clocks every
flip-flop. It also holds the macros idle. ``test_mode`` replaces each macro's read data with an
exclusive-or pattern of that macro's own write data, address and controls, so that the read-data
registers capture the logic in front of the macro during scan capture, which neither scan nor memory
test would otherwise observe.

The memory test runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) with a solid
and a checkerboard background over all eight macros at core speed, the 64-word macros finishing early.
The TAP starts it and reads back done and one pass or fail bit per macro.

Floorplan and power
-------------------

The outline is the die, a rectangle of 1.6 to 1, wider than tall, and the abstract's size is the
die's. Utilization is standard-cell area (taps included, fill and decap excluded) over the core area
less the macros, held at 56%. The macros take 8,730 um\ :sup:`2` (two of 16.72 x 84.0, four of
16.72 x 42.0 and two of 33.25 x 46.8). The plan's estimate was about 8,000 um\ :sup:`2` of cells
after the clock tree and repair, a core of about 23,000 um\ :sup:`2`. The netlist of release 1.1
synthesizes to 12,345 um\ :sup:`2` of cells (13,370 um\ :sup:`2` before register classes and bank
gates, the runs' records give the cause). With 1,195 um\ :sup:`2` more for the scan flip-flops, the
clock tree, hold buffers, repair and taps add 7.7% net of what repair takes back by sizing down to the
fractional-drive cells (run record ``route-9``), so it needs 14,582 / 0.56 + 8,730 = 34,770 um\
:sup:`2` of core.

The floorplan script derives the outline from these figures. The die's height is a whole number of
0.27 um rows plus a margin of 2.16 um above and below, its width is 1.6 times its height, and the core
holds as many whole 0.054 um sites as the width leaves inside the same margin. The row count whose core
comes nearest the needed area is 543. The die is 241.488 x 150.930 um (36,448 um\ :sup:`2`), within
the specification's die area of 39,102 um\ :sup:`2`, around a core of 237.168 x 146.610 um (4,392
sites by 543 rows, 34,771 um\ :sup:`2`). The final layout of run ``route-15`` holds 14,417 um\
:sup:`2` of cells without taps and 14,563 um\ :sup:`2` with them, against the estimate of 14,582, and
stands at 55.92%. The gap between the two index buffers
on the east edge is 50.16 um (54.72 um in the larger die of release 1.0), and global placement holds
the cells in it to half density (run record ``floorplan-3``).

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
so their lanes are 12 um deep and reach 12 um round the corners into the middle. The index buffers'
pin edges and inner edges also lie on the global router's 0.57 um grid, because a gcell that a macro
edge cuts loses the tracks of its blocked part. A macro's origin also snaps to the 0.048 um M4 grid,
so ``u_index1`` stands 1.2 um above the core's lower edge and ``u_index0`` 1.65 um below its upper
edge (run ``route-14``). Global routing holds back a quarter of the tracks of M2 and M3 for detailed
routing, a twentieth of M4, since a bank's pins take every M4 track in front of it, a tenth of M6, on
which the wires into the index buffers' first pins come in, and a tenth of M5 and M7, the lightly used
upper vertical layers, for the column beside the north buffer's lower corner, where the wires from the
logic between the buffers turn up into its pins and take every vertical track. In run ``route-14``
neither the first global route nor the incremental route after repair leaves an edge over.

Power runs on M1 and M2 rails, M5 and M6 straps, a mesh on M7, and M8 and M9 straps for power alone.
The M7 pairs repeat every 10.8 um, so one would fall in every lane in front of the index buffers. They
are set so that a pair starts just inside the buffers' pin edge, which leaves the lane's last columns,
where the read and write wires turn round the buffers' inner corners, their full M7 tracks. The M5
pairs, every 5.4 um, stand 1.2 um inside the same edge for the same reason, which leaves the lane's
last columns and the macro's first their M5 tracks (run record ``route-7``).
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
