Tessellation factor expander interface
======================================

The expander accepts one patch record per transfer on the patch port, generates the domain points and
primitives of the patch, and sends them to domain-shader dispatch on the batch port. Configuration,
counters and status are on APB, and memory test is started and read back through the TAP. This page
gives everything that you can observe at the ports and registers. The content of the vertex and index
streams is defined by the plan, section Walk and stitching, and bit for bit by the reference model in
``model/tess_model.py``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``hs_valid``
     - in
     - 1
     - clk
     - Record valid
   * - ``hs_ready``
     - out
     - 1
     - clk
     - Record accepted when ``hs_valid`` is also high
   * - ``hs_data``
     - in
     - 256
     - clk
     - Patch record
   * - ``ds_valid``
     - out
     - 1
     - clk
     - Beat valid
   * - ``ds_ready``
     - in
     - 1
     - clk
     - Beat taken when ``ds_valid`` is also high
   * - ``ds_data``
     - out
     - 512
     - clk
     - Vertex field in [255:0], index field in [511:256]
   * - ``ds_vcount``
     - out
     - 4
     - clk
     - Valid vertex slots, 0 to 8
   * - ``ds_vtag``
     - out
     - 8
     - clk
     - Patch tag of the vertex field
   * - ``ds_vfirst``, ``ds_vlast``
     - out
     - 1
     - clk
     - Vertex field holds the patch's first, or last, vertex
   * - ``ds_handle``
     - out
     - 32
     - clk
     - Handle of the vertex field's patch
   * - ``ds_icount``
     - out
     - 6
     - clk
     - Valid index slots, 0 to 32
   * - ``ds_itag``
     - out
     - 8
     - clk
     - Patch tag of the index field
   * - ``ds_ifirst``, ``ds_ilast``
     - out
     - 1
     - clk
     - Index field holds the patch's first, or last, index
   * - ``ds_ilines``
     - out
     - 1
     - clk
     - Indices are line pairs (isoline) rather than triangle triples
   * - ``pclk``, ``presetn``
     - in
     - 1
     -
     - APB clock (200 MHz) and reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - APB byte address
   * - ``pwdata``, ``prdata``
     - in, out
     - 32
     - pclk
     - APB data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - pclk
     - APB response
   * - ``tck``, ``trst_n``
     - in
     - 1
     -
     - TAP clock (25 MHz) and reset, active low
   * - ``tms``, ``tdi``, ``tdo``
     - in, in, out
     - 1
     - tck
     - TAP signals; ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode, held low in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24
     -
     - Scan chain inputs and outputs

All three clocks are asynchronous to each other in normal operation. In scan shift and capture, ``clk``
and ``pclk`` come from one tester clock at 100 MHz.

Patch port
----------

A record is transferred on each rising edge of ``clk`` at which ``hs_valid`` and ``hs_ready`` are both
high. ``hs_ready`` comes from a flip-flop. It is low while 256 accepted patches have not yet retired
(the patch store is full), while ``CTRL.enable`` is 0, during a memory test (section Test access port),
and during a core reset.
Records are never dropped once accepted, except by a core reset.

.. list-table:: Patch record
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - Edge factor 0, FP32
   * - [63:32]
     - Edge factor 1
   * - [95:64]
     - Edge factor 2
   * - [127:96]
     - Edge factor 3
   * - [159:128]
     - Inside factor 0
   * - [191:160]
     - Inside factor 1
   * - [193:192]
     - Domain: 0 triangle, 1 quad, 2 isoline, 3 reserved
   * - [195:194]
     - Partitioning: 0 integer, 1 power of two, 2 fractional odd, 3 fractional even
   * - [223:196]
     - Reserved, ignored
   * - [255:224]
     - Patch handle, returned on ``ds_handle``

A triangle uses edge factors 0 to 2 and inside factor 0. A quad uses all six factors, with inside
factor 0 along u and inside factor 1 along v. An isoline uses edge factor 0 as the line density and
edge factor 1 as the line detail. A patch is culled, and sends nothing, when a factor that its domain
uses on an edge is NaN or not above zero, or when its domain is the reserved code. The plan, section
Factor processing, gives the clamping and rounding of every factor.

Each accepted record is given a tag, the number of the patch-store entry that holds it. Tags are
allocated in order from 0 after a core reset and wrap from 255 to 0. Patches leave in acceptance order.

Batch port
----------

A beat is transferred on each rising edge of ``clk`` at which ``ds_valid`` and ``ds_ready`` are both
high. While ``ds_valid`` is high and ``ds_ready`` is low, every ``ds_`` output holds its value.
``ds_valid`` comes from a flip-flop.

Each beat carries two fields, which belong to two independent streams. The vertex field carries the
vertex stream, and the index field carries the index stream. Either field, or both, may be empty in a
beat (count 0), and the two fields of a beat may belong to different patches. A field never holds data of
two patches.

.. list-table:: Vertex field
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - [32k+15:32k]
     - u of slot k, unsigned fixed point with 1.0 = 0x8000
   * - [32k+31:32k+16]
     - v of slot k
   * - ``ds_vcount``
     - Slots 0 to ``ds_vcount``-1 are valid
   * - ``ds_vtag``, ``ds_handle``
     - Tag and handle of the patch
   * - ``ds_vfirst``, ``ds_vlast``
     - The field holds the patch's first, or last, vertex

The vertex stream of a patch is sent in order, eight vertices a beat, so that beat b of the patch holds
stream positions 8b to 8b+7. Only the patch's last vertex beat may be short. A batch is 32 consecutive
positions of a patch's vertex stream (four beats), and the last batch of a patch may be shorter.

.. list-table:: Index field
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Content
   * - [256+8k+7:256+8k]
     - Index of slot k
   * - ``ds_icount``
     - Slots 0 to ``ds_icount``-1 are valid
   * - ``ds_itag``
     - Tag of the patch
   * - ``ds_ifirst``, ``ds_ilast``
     - The field holds the patch's first, or last, index
   * - ``ds_ilines``
     - 1 when the indices are line pairs

An index names a vertex of the same patch by its stream position modulo 256. Triangles are
consecutive triples of the index stream, counter-clockwise in the (u, v) plane before the coordinates
are rounded to 16 bits, so a triangle less than 1.5 output units thick, measured over its longest
side, can come out with zero or negative area. Isoline segments are consecutive pairs, so that a primitive may span two beats. The index stream of a patch is packed
32 indices a row across batch and strip boundaries. A row is short only at the patch's end and when
the block closes it early, which happens in two cases. The first is when the vertex stream of the
patch is held by the window rule below and no full row of the patch is waiting. The second is before
a group of primitives, at most 48 consecutive indices, that would make the row reach more than 255
positions from the oldest vertex that it names to the end of the vertex beat that holds its newest.
The end of beat b is position 8b+7, also when the beat is short. In a steady stream of quad,
integer, factor-16 patches with ``ds_ready`` high every row is full.

Dispatch keeps the last 256 vertices of each of two patches. The block holds the vertex stream so that
every index names one of the last 256 vertices of its patch that have already been sent, and never a
vertex that has not. The first vertex of patch N+2 waits until the last index of patch N has been sent.
An index may arrive in the same beat as the vertex that it names.

Only the slots below a field's count carry data, and dispatch must ignore the rest. The block does not
clear them, and they can show values that depend on the state in which its registers started at
power-up:

* the whole vertex field, ``ds_data[255:0]``, of a beat whose ``ds_vcount`` is 0
* vertex slots ``ds_vcount`` to 7 of a short vertex field
* index slots ``ds_icount`` to 31 of a short index field, which can carry the connectivity unit's
  bytes beyond the last index of a group

``ds_vtag`` and ``ds_handle`` come from registers that are reset, because they are shown on beats
without vertices as well.

A culled patch sends nothing. The handle, domain and partitioning of a patch can be found by dispatch
from the tag and ``ds_handle``.

APB registers
-------------

The register file follows APB with wait states. Every access to a register held in the APB domain
completes in its access phase, except an access whose setup phase is in the first ``pclk`` cycle after
``presetn`` rises, which takes one wait state. A read of a counter waits for a value from the core,
with at most five wait states. Registers are 32 bits wide at word addresses, and an address whose
bits [1:0] are not 0 is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x7E55_0100
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_4001
     - [0] enable, [14:8] max_factor
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] core in reset, [1] configuration transfer pending, [2] core idle
   * - 0x010
     - ``PATCHES_IN``
     - RO
     - 0
     - Records accepted
   * - 0x014
     - ``PATCHES_CULLED``
     - RO
     - 0
     - Records culled
   * - 0x018
     - ``VERTICES_OUT``
     - RO
     - 0
     - Vertices sent
   * - 0x01C
     - ``INDICES_OUT``
     - RO
     - 0
     - Indices sent
   * - 0x020
     - ``STALL_CYCLES``
     - RO
     - 0
     - Cycles with ``ds_valid`` high and ``ds_ready`` low
   * - 0x024
     - ``GEN_CYCLES``
     - RO
     - 0
     - Cycles from the first to the last point that the lanes generated, inclusive, for the most
       recent patch whose last point has been generated. A culled patch leaves it unchanged.

``CTRL.enable`` at 0 holds ``hs_ready`` low after the value reaches the core. ``CTRL.max_factor`` is the
upper clamp of every factor, from 1 to 64. A value of 0 acts as 1 and a value above 64 acts as 64. The
other bits of ``CTRL`` read 0 and ignore writes. A write to ``CTRL`` completes at once, and the value
reaches the core a few ``pclk`` cycles later, when ``STATUS`` bit 1 falls. A record accepted before the
write completes is processed with the previous value, one accepted after ``STATUS`` bit 1 has fallen
with the new value, and one accepted in between with either. When two writes follow closely, the core
takes the later one.

``STATUS`` bit 1 is 1 from a write of ``CTRL``, or from a reset of either side, until the value has
reached the core. Bit 2 is 1 while no patch is in the block, and a running memory test does not clear
it.

The counters are 32 bits wide, wrap, and are cleared by the core reset. A read returns the counter's
value at some cycle between the start of the access and ``pready``, and which cycle is free. While the
core is in reset, a read of a counter ends at once with ``pslverr``. A read that overlaps the start or
the end of a core reset ends with ``pslverr`` or returns a value, and which one is free. An access to an unmapped address,
and a write to a read-only register, ends with ``pslverr``; such a write has no effect and such a
read returns 0.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0b0001. After
Test-Logic-Reset the instruction is ``IDCODE``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x1E5A_7001
   * - ``BIST_START``
     - 0010
     - 1 bit. The falling edge of ``tck`` in Update-DR, with the bit at 1, requests a memory test.
       ``tck`` may stop after that edge.
   * - ``BIST_STATUS``
     - 0011
     - 10 bits, captured in Capture-DR: [0] done, [1] running, [9:2] fail bit of ``u_store_lo``,
       ``u_store_hi``, ``u_reuse0`` to ``u_reuse3``, ``u_index0``, ``u_index1``. Running is 1 from
       the request until done.
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

A memory test request waits until the block is idle, with ``hs_ready`` low from the fifth rising edge
of ``clk`` after the request until the test ends. The test then runs March C- over all eight macros at
core speed, once with a solid and once with a checkerboard background, and takes about 5,200 core
cycles. The result is kept until the next request or a core reset. A request while a test runs is ignored. To run the test, you:

1. hold ``trst_n`` low, or clock five cycles with ``tms`` high, to reach Test-Logic-Reset;
2. shift instruction 0010, then a data register of one bit at 1, and pass through Update-DR;
3. shift instruction 0011 and read 10-bit data registers until bit 0 (done) is 1;
4. read the pass or fail bits in bits 9 to 2, where 0 is a pass.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 40 ns
     - Within three ``clk`` cycles of ``rst_n`` going low, ``hs_ready`` and ``ds_valid`` are low.
       Until then the core runs and transfers complete normally. Every patch in flight is dropped,
       and a patch whose beats had started is cut off without its last beat. The store, the counters
       and the memory-test result are cleared. After ``rst_n`` rises, the core loads ``CTRL`` from the
       APB side before it accepts a record. A memory-test request that was pending is dropped, also
       with ``tck`` stopped.
   * - ``presetn``
     - 20 ns
     - Within three ``pclk`` cycles of ``presetn`` going low, the register file returns to its reset
       values, holds ``pready`` low and ignores accesses. Until then an access completes normally.
       After release, the reset value of ``CTRL`` is carried to the core. Until then the core runs on
       its last configuration.
   * - ``trst_n``
     - 40 ns
     - The TAP enters Test-Logic-Reset at once, with or without ``tck`` running. A memory test that
       has started completes and keeps its result, and no new test starts.

``rst_n`` is sampled on ``clk`` and ``presetn`` on ``pclk``, and each also crosses to the other clock,
so ``clk`` and ``pclk`` must run for the whole minimum length of ``rst_n`` and of ``presetn``. A pulse
while either clock is stopped can be missed. ``trst_n`` acts without ``tck``.

Every control output is known once the three resets have been applied, from any start state of the
registers and also with ``tck`` stopped. These are ``hs_ready``, ``ds_valid``,
``ds_vcount``, ``ds_icount``, the first, last and lines flags of both fields, ``pready``, ``pslverr``,
``tdo`` and ``scan_out``. The data fields of the batch port are qualified as section Batch port
describes.

A transfer that a reset cuts (a configuration write, a counter read, a memory-test request) is
abandoned and never repeated. A transfer offered in the first cycle after a reset ends completes
normally.

Test ports
----------

``scan_en`` and ``test_mode`` are held low in normal operation. ``scan_en`` opens every clock gate and
holds the macros idle. ``test_mode`` replaces each macro's read data with a function of its inputs, so
that scan capture observes the logic in front of the macros. The function is combinational and takes
the functional write data, address, chip enable and write enable of the same cycle, not the memory
test's, so that a consumer that registers read data in the cycle after a read captures the pattern of
the inputs in that cycle. Bit i of the read data is the exclusive-or below.

.. list-table:: Test-mode read data, bit i
   :header-rows: 1
   :widths: 30 14 56

   * - Instances
     - Width
     - Read data bit i
   * - ``u_store_lo``, ``u_store_hi``
     - 128
     - wd[i] ^ addr[i mod 8] ^ (we if i is odd, else ce)
   * - ``u_reuse0`` to ``u_reuse3``
     - 64
     - wd[i] ^ addr[i mod 8] ^ (we if i is odd, else ce)
   * - ``u_index0``, ``u_index1``
     - 256
     - wd[i] ^ addr[i mod 6] ^ (we if i is odd, else ce)

Here i counts from bit 0 of each macro's own data, so ``u_store_hi`` bit i is record bit 128 + i. The
scan chains, their lengths and the test sequences are given in the test note, section Scan chains.
