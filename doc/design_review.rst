Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, by working concrete
cases through it, and a second review added six cases. Cases 16 to 20 come from a review of the
register classes and clock gates, made before that RTL work from the plan, the requirements and the
built project. Each row gives the failing case, its severity, the fix now in the plan or the reason for
none, and the test or run that covers it. Bench runs are named by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 34 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Back-to-back quad factor-16 patches. The vertex field needs 37 beats and the index field 48, and
       nothing links them, so by the third patch a triangle names a vertex that dispatch has dropped.
     - serious
     - The vertex stream is held while its next vertex would lie more than 255 positions past the
       oldest position that the patch's unsent or unformed indices name. Each field has its own tag
       and first and last flags.
     - Bench window check on every index, runs ``window`` and ``random`` (streams of quad 16, 32 and
       64 with and without backpressure)
   * - 2
     - 1,536 indices fill exactly 48 rows, so any batch-aligned or partial row misses the 48-beat goal,
       and eight triangles a cycle give 64 beats.
     - serious
     - Index rows packed across batch and strip boundaries. Connectivity makes 16 triangles a cycle
       and takes the next strip's triangles in the same cycle. The figure is the steady-state spacing
       of patch ends.
     - ``quad16_cycles`` from run ``workload`` against its goal
   * - 3
     - A ring-after-ring walk of a quad at factor 64 puts ring 0 and ring 1 more than 256 positions
       apart and resends about 3,200 vertices.
     - serious
     - Wedge-by-wedge walk. Only corners are resent, from the reuse cache, when more than 112
       positions behind, giving 131 resends at quad factor 64.
     - Run ``window`` prints the largest back-reference and the resend count of quad and triangle
       patches at factor 64 in every partitioning mode and checks them against the model
   * - 4
     - With 6 lanes a quad factor-16 patch takes 49 cycles, and more than 8 lanes add cells and no
       throughput.
     - serious
     - ``LANES`` is 8. The RTL works from 6 to 12.
     - First synthesis cell count at ``LANES`` = 8 in the runs table
   * - 5
     - The core reset reached the ports three cycles late through the synchronizer, so patches were
       accepted and dropped.
     - serious
     - Superseded by case 4 of the second review. The ports are cleared by the synchronized reset, and
       until it asserts the core is not in reset and transfers complete normally.
     - Run ``core_reset``
   * - 6
     - Resetting one end of a toggle crossing fires a false event, and a core reset during a counter
       read leaves ``pready`` low for ever.
     - serious
     - Four-phase level handshakes that are idle at reset, each reset synchronized into the other
       domains, cut transfers abandoned, ``pslverr`` for counter reads while the core is in reset, and
       configuration reloaded when the core reset ends.
     - Runs ``core_reset``, ``apb_reset`` and ``resets``
   * - 7
     - With a synchronous TAP reset and ``tck`` stopped, the TAP state stays unknown and can start a
       memory test after the core reset.
     - serious
     - TAP flip-flops cleared asynchronously by ``trst_n``. Memory-test start gated by the TAP reset.
     - Four-state reset simulation with ``tck`` stopped, and run ``bist``
   * - 8
     - The fakeram Liberty already charges 3.0 mW per clocked macro, so adding 2.5 mW per macro double
       counts SRAM power.
     - minor
     - No macro power added. The Liberty figure exceeds the requirements' 2.5 mW.
     - Sign-off's power and IR checks, run ``route-2`` (55.1 mW, drop 1.12% at most)
   * - 9
     - The workload run had idle phases, while the drop limit is defined on the sustained
       maximum-factor stream.
     - minor
     - The workload run ends with a sustained quad factor-64 section and prints its start and end.
     - ``power_start_ns`` and ``power_end_ns`` from run ``workload``
   * - 10
     - With the index buffers in the east corners only 26 um of the east edge are free for about 560
       pins.
     - minor
     - Macros at least 15 um in from the west and east edges, pins on M4 and M6 along the whole edge.
     - Floorplan check script in CI
   * - 11
     - About 1,100 macro input pins need 55 to 63 ps of hold against 30 ps of clock-to-output.
     - minor
     - Hold buffers budgeted in the cell count. Macros clocked a little early off the register tree.
     - Sign-off's hold check at the fast corner, run ``route-2`` (+10.2 ps in every mode)
   * - 12
     - A single-port store gives factor-1 patches one acceptance every two cycles.
     - minor
     - Bypass from the skid buffer to the factor unit when nothing waits in the store.
     - ``small_patch_cycles`` from run ``small``
   * - 13
     - Counting only cycles with an emitted point hides lane stalls.
     - minor
     - The figure counts from the first to the last emitted point, measured in the core.
     - ``quad16_gen_cycles`` from run ``workload``
   * - 14
     - Holding the macros' enables low in capture captures unknown read data and never tests the
       gates' enables.
     - minor
     - ``scan_en`` drives the gates' test enable and the macro enables, and ``test_mode`` replaces
       read data with a known value.
     - ``make scan-shift`` and ``make scan-capture`` on the final netlist, run ``route-2``
   * - 15
     - A cell ceiling of 100,000 read as 1.5 times the setting lets synthesis reach 150,000.
     - minor
     - None needed. The locked ceiling is twice the estimate, and the project's own count tracks the
       estimate of 50,000.
     - Cell count in the runs table at every synthesis
   * - 16
     - With 8 to 10% less cell area at 56% the core is about 6 um shorter, but the gap between the
       index buffers on the east edge still carries the 577 batch pins and the index write bus, and it
       held the tightest global-route area of run ``route-4`` (102%).
     - serious
     - A global-route trial of the ``route-4`` netlist at the derived outline comes before the RTL
       work, and the east side is arranged to keep the gap's tracks.
     - Outline trial, run record ``floorplan-3``. No overflow at the first or the incremental global
       route of the final layout, run ``route-15``; the run records ``route-6`` to ``route-13`` give
       the settings that the north index buffer's lower corner needed
   * - 17
     - A 10% area cut is about all that the register changes can remove. The scan flip-flops and their
       QN inverters stay, and the registers' enable and reset gates go, less the new clock gates, their
       buffers, the reset gates that control registers keep and late enables. That nets about 1,450 to
       1,650 um\ :sup:`2` against the 1,574 um\ :sup:`2` that the area target needs.
     - serious
     - A breakdown of the ``route-4`` layout by unit and cell class gives the estimate before the RTL
       changes.
     - Area breakdown and estimate, run records ``breakdown-1`` and ``route-5``; final area in
       ``route-15`` 14,417 um\ :sup:`2`, within the target of 14,500 um\ :sup:`2`
   * - 18
     - Chains are stitched after placement, before any leaf of the clock tree exists, and ordering them
       by gate group would lengthen the steps between groups and add lockup latches in the congested
       channels.
     - minor
     - Chains stay stitched by placement and are reordered within themselves after the clock tree, at
       unchanged lengths. Hold buffers are counted by cause.
     - Chain reorder and hold buffers by cause, runs ``route-5`` and ``route-7`` to ``route-15``.
       ``make dft`` (chains within one flip-flop)
   * - 19
     - A bank behind a gate has buffer levels behind the ``ICGx1``, so its enable must arrive early.
       In ``route-4`` a lane's gate enable has +31.0 ps, and the connectivity slots and the divider,
       both to be gated, have +28.4 and +30.5 ps. A miss found after the clock tree costs an RTL change
       and a new layout.
     - serious
     - Gates of 32 to 64 flip-flops, with wide banks split over several gates. Whether a bank is gated
       is judged at RTL time from the enable slacks of ``route-4`` against a lead of 75 ps, and a late
       enable keeps its multiplexer.
     - Enable slack of the placed gates at the slow corner against the lead, runs ``route-5`` and
       ``route-7`` to ``route-15``.
       Sign-off's setup slack, which includes the clock-gating checks
   * - 20
     - Every check in CI runs the RTL from a zero start, and only sign-off's gate-level check starts
       from random and all-ones states, after the layout. A data register wrongly left without its
       reset passes CI.
     - serious
     - The locked testbench runs on the RTL from drawn and all-ones start states, set by the
       simulator's own options, in CI.
     - ``make bench-starts`` and ``make bench-starts-bad`` in ``make ci``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 34 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A corner last used by a triangle whose newest vertex lies 255 positions later holds the vertex
       stream, while the partial index row that names the corner waits for triangles that need the
       held vertex.
     - serious
     - A partial row is sent at once when the patch's vertex stream is held by the window and no full
       row of the patch waits. Rows are also closed before a primitive that would widen them past 255.
     - Run ``window``, directed spans of 254 to 256
   * - 2
     - Ten all-ones triangle patches in one index row cannot be told apart with one tag a beat.
     - serious
     - Index rows and vertex beats close at every patch end, so a field never mixes patches.
     - Run ``small``
   * - 3
     - Factor-10 quads let the vertex stream run three beats a patch ahead, so a later patch's
       vertices overwrite vertices that an earlier patch's unsent indices name.
     - serious
     - Dispatch keeps a window for each of two patches, and patch N+2's first vertex waits until
       patch N's last index row has left.
     - Run ``window``, stream of factor-10 quads
   * - 4
     - The raw ``rst_n`` pin gated ``hs_ready`` and ``ds_valid``, so a reset asynchronous to ``clk``
       could change them inside the neighbours' setup window.
     - serious
     - Both outputs come from flip-flops cleared by the synchronized reset. Until it asserts the core
       runs and may complete transfers.
     - Run ``core_reset``
   * - 5
     - A fault on the functional write data of a macro is observed by neither scan nor memory test.
     - serious
     - In test mode each wrapper's read data is an exclusive-or pattern of its own write data, address
       and controls, which the read-data registers capture.
     - ``make scan-capture`` on the final netlist, run ``route-2`` (the stuck write-data bit of
       ``u_index0`` is caught at both values, and missed with ``test_mode`` low)
   * - 6
     - A core reset while ``tck`` is stopped leaves the TAP's memory-test request high, and the core
       starts the test again when its reset ends.
     - serious
     - ``rst_n`` clears the TAP's request register asynchronously, with release synchronized to
       ``tck``.
     - Run ``bist``, core reset with ``tck`` stopped at each handshake phase
