Test note
=========

The expander is tested in production with full scan and a memory test. Every core and register-file
flip-flop is on one of 24 scan chains, and the eight macros are tested by March C- at core speed,
started and read back through the TAP. This note gives you the chains and the sequences.

Scan chains
-----------

The chains are stitched by placement after the first global placement and balanced to within one
flip-flop. After the clock tree is built, each chain is reordered within itself so that flip-flops on
one leaf net of the tree follow each other (the plan, section Test). A chain keeps its flip-flops, its
ends and its lockup latches, so its length does not change. ``scan_in[k]`` feeds chain k and
``scan_out[k]`` ends it. The flip-flops are ``SDFHx1``, whose only output is QN, so every flip-flop
inverts and a chain of odd length inverts its data.

To shift, you hold ``test_mode`` and ``scan_en`` high and clock ``clk`` and ``pclk`` together from one
tester clock at 100 MHz. To capture, you drop ``scan_en`` for one clock with ``test_mode`` still high.
``scan_en`` opens every clock gate and holds the macros idle, and ``test_mode`` replaces the macros'
read data with a pattern of their inputs. The TAP is not on the chains.

Every clock gate takes ``clk`` directly and has ``scan_en`` as its test enable, so a shift clocks
every flip-flop. In capture ``scan_en`` is low and each gate passes the clock only when its functional
enable is high, so the patterns also test the gates' enables.

The final layout of run ``route-15`` has 16,398 scan flip-flops and two lockup latches. Lengths count
flip-flops alone, and a lockup latch adds no shift cycle, since it is transparent while the launching
clock is low. Stitching puts a latch wherever a chain changes clock or steps more than 60 um, and the
reorder by clock leaf after the tree keeps each chain's latches and ends (the plan, section Scan).

.. list-table:: Chains of run ``route-15`` (``build/flow/scan_chains.txt``, ``make scan-chains``)
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Length
     - Lockup latches, after flip-flop
   * - 0
     - 683
     - 67 (the step from the APB registers into the ``clk`` registers of the patch store)
   * - 11
     - 684
     - 83 (between the vertex merge's output and the batch port's output)
   * - 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14, 16, 17, 18, 20, 21, 22
     - 683
     - None
   * - 3, 7, 15, 19, 23
     - 684
     - None

A shift therefore takes 684 clocks, and a chain of odd length (683) inverts its data. The clock-tree
stage writes the full order of each chain, as reordered, to ``build/flow/scan_chains.txt``, and the
pattern generator takes the order from there. The order as stitched is kept in
``build/flow/scan_chains_stitched.txt``.

A pattern takes 685 tester clocks, and the unload of its response overlaps the load of the next.

.. list-table:: One pattern, in clocks of the 100 MHz tester clock
   :header-rows: 1
   :widths: 14 12 12 22 40

   * - Cycle
     - ``test_mode``
     - ``scan_en``
     - Clocks in each cycle
     - What happens
   * - 1 to 684
     - 1
     - 1
     - One pulse on ``clk`` and ``pclk``
     - Load. Every chain shifts one bit from ``scan_in`` toward ``scan_out``, and the response of the
       previous pattern leaves on ``scan_out``. The clock gates are open and the macros idle.
   * - 685
     - 1
     - 0
     - One pulse on ``clk`` and ``pclk``
     - Capture. Every flip-flop takes its functional input, and each macro's read data is the pattern
       of its own inputs.
   * - 686 to 1,369
     - 1
     - 1
     - One pulse on ``clk`` and ``pclk``
     - Unload of the response, while the next pattern loads

Hold ``trst_n`` low and ``tck`` stopped throughout, which keeps the TAP in reset, and hold ``rst_n``
and ``presetn`` high. Change ``scan_en`` just after a rising edge, so that it is settled for the whole
period before the next one (the scan testbenches change it 1 ns after the edge). The shift and capture
constraints each hold ``scan_en`` and ``test_mode`` constant, so no faster change of either is timed.

No pattern generation has been run yet, so the stuck-at coverage of the scan test is not known. What
has been simulated on the final netlist of run ``route-4`` is a shift through every chain and the
capture of one fault site, bit 17 of the write data of ``u_index0``. Random patterns detect that bit
stuck at 1 in pattern 3 and stuck at 0 in pattern 14, through the test-mode read data of the macro.
``make scan-capture-macros`` repeats the capture for bit 17 of every macro's write data and once more
with ``test_mode`` low. On that netlist the sites of the index buffers and the patch store were caught
only in test mode, so through their patterns. The reuse-cache sites were caught with ``test_mode`` low
too, through other logic, so no capture has exercised the reuse cache's pattern (run record
``route-4``). The memory test passes on all eight macros and reports a fault placed in one word of
``u_reuse2``.

TAP sequences
-------------

Bits shift least significant first, with ``tms`` high on the last bit of each shift.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Step
     - Sequence
   * - Reset
     - ``trst_n`` low for 40 ns, or five ``tck`` cycles with ``tms`` high, then ``tms`` low to reach
       Run-Test/Idle
   * - Load an instruction
     - ``tms`` 1, 1, 0, 0 to Shift-IR, four bits, then ``tms`` 1, 0 through Update-IR
   * - Scan a data register
     - ``tms`` 1, 0, 0 to Shift-DR, the register's bits, then ``tms`` 1, 0 through Update-DR
   * - Read the identifier
     - After reset, scan 32 bits. The result is 0x1E5A_7001.
   * - Start the memory test
     - Load 0010 (``BIST_START``) and scan one bit at 1. The request is raised on the falling edge of
       ``tck`` in Update-DR, and ``tck`` may stop there.
   * - Read the result
     - Load 0011 (``BIST_STATUS``) and scan 10 bits until bit 0 (done) is 1. Bit 1 is running, and
       bits 9 to 2 are the fail bits of ``u_store_lo``, ``u_store_hi``, ``u_reuse0`` to ``u_reuse3``,
       ``u_index0`` and ``u_index1``, 0 for a pass.

The memory test on the final netlist takes the cycles below from the request, which is raised on the
falling edge in Update-DR of ``BIST_START``, to the done flag of the memory-test controller. The block was idle, with
``clk`` at 1.125 GHz and ``tck`` at 25 MHz. The done flag reaches ``BIST_STATUS`` through a two-flop
synchronizer on ``tck``, so it can be read two ``tck`` cycles later, and a poll every microsecond
finishes within a few scans.

.. list-table:: Memory test from the request to done (run ``route-15``, ``make bist-tap``)
   :header-rows: 1
   :widths: 30 30 40

   * - Clock
     - Cycles
     - Time
   * - ``clk``
     - 5,116
     - 4.55 us at 1.125 GHz
   * - ``tck``
     - 114
     - 4.56 us at 25 MHz

Notes on the tess_tb testbench
------------------------------

Directed cases
~~~~~~~~~~~~~~

The ``small`` run begins by filling the patch store. Integer triangles and quads of factors 1 to 3
are offered on every cycle with ``ds_ready`` low, and the run checks that ``hs_ready`` falls once 256
records are held and that ``PATCHES_IN`` reads 256. Then ``ds_ready`` rises and the output is compared
with the model. In every run the checker fails a 257th patch accepted and not retired.

The ``window`` run starts with two cases paced at one ready cycle in three, so that a patch's resends
queue while the stream of the patch two places before it is still held. The first is an isoline of
1,248 vertices, a culled quad and a fractional-even quad, the second ten small patches followed by an
isoline, a triangle and a fractional-even quad. The ``edge`` run starts with a quad, an isoline of
detail 20, three culled quads and an isoline of detail 13, with ``ds_ready`` high on 70% of cycles, so
that rows of two isolines four patches apart meet in the point dealer.

The ``workload`` run times the first batch of 7,394 single patches, each sent into an idle block with
``ds_ready`` high, fails each patch whose first beat leaves more than 24 cycles after acceptance, and
reports the worst as ``first_batch_cycles``. The first 212 cover every domain and mode at factors 1 to
6, 16 and 64, fractional triangles and uneven sets; each is sent once ``STATUS`` reads idle, and the
run prints its cycles. The other 7,182 are the patches whose first rows hold few points: every
combination of edge counts 1 to 5 against inside counts 2 to 4 in each domain and partitioning mode
(the counts that the mode has: 1 to 5 integer, 1, 2 and 4 power of two, 1, 3 and 5 fractional odd, 2
and 4 fractional even; isolines with both factors in that range), and quads whose edges are one
segment but for one of 1.5, 2.5, 7, 16 or 64 segments, around inside factors 1, 2, 2.5 and 4. Each of
these is sent 24 cycles after the last beat of the one before. Every patch's stream is compared with
the model's.

The ``bist`` run checks that the memory-test request acts from the falling edge of ``tck`` in
Update-DR. The port must be closed by the rising edge that leaves Update-DR, and a test must start
with ``tck`` stopped after that falling edge.

Test mode at RTL
~~~~~~~~~~~~~~~~

The RTL has no scan chains, so the testbench checks test mode through the batch port. In its
``small`` run, right after the core reset that follows the full store, it holds ``test_mode`` high with ``scan_en`` low,
as in a capture cycle, and sends a factor-1 quad of two vertex beats and a factor-1 triangle with
``ds_ready`` held low, then three lone factor-1 triangles. These patches bypass the patch store and
read no reuse-cache corner, so only the index fields change. Each field is predicted from the
test-mode table in the interface page, section Test ports, applied to the triangle's row (its three
indices and its count in slot 31) with enables low and the address on the bus in the cycle after the
read: 0 and 1 for the held pair, the second read from ``u_index1``, then 2, 3 and 4 from
``u_index0``. The checker compares the three slots and ``ds_icount`` and then accounts for the row as
the patch's own.

The wrapper modules themselves are checked by a unit testbench, ``sram_wrapper_tb``, which you run
with ``make wrapper-test``. It instantiates ``sram_patch``, ``sram_reuse`` and ``sram_index`` on their
own with the macro models of ``tb/models``. Each is driven for 4,000 cycles in test mode with random
functional and memory-test inputs, ``bist_sel`` and ``scan_en``, and every bit of its read data is
compared with the test-mode table in the interface page, section Test ports, once after the inputs
settle and once after the clock edge. With ``test_mode`` low, the testbench writes 32 words from the
functional side, overwrites them from the memory-test side and reads them back from both sides, and
the read data must match the macro model, which returns the old word on a write. The run makes 8,096
comparisons per wrapper and takes under a second. ``make wrapper-test-bad`` runs the same testbench on
a copy of ``sram_reuse`` with the two enable terms of the pattern swapped, and it must fail. It does,
with 3,942 comparisons failing, all in the reuse cache's test mode.

Note that the unit testbench checks the modules, not how ``tess_expander`` connects the inputs of each
instance. The scan captures on the final netlist check one site of that wiring on the index buffers
and on each half of the patch store, but none on the reuse cache. The tess_tb testbench still checks only the index buffers' pattern through the ports,
because the read data of ``u_store_lo``, ``u_store_hi`` and ``u_reuse0`` to ``u_reuse3`` reaches the
ports only through store fetches and corner reads, which it would have to predict cycle by cycle. A
check bound to the wrappers inside the design would compare every instance, but the sign-off's design
check fails a testbench that reaches inside the design, and it failed such a check when one was tried.

Start states
~~~~~~~~~~~~

Data registers have no reset, so the testbench is also run from start states that are not all zero.
``make bench-starts`` runs every run of the locked testbench on the RTL from three drawn start states
(seeds 1, 2 and 3) and from all ones, 48 runs in all. The state is set with the simulator's own
start-state options, which start every register of the design at the drawn or all-ones value, and the
testbench itself is not changed. ``make bench-starts-bad`` runs the ``workload`` run on a copy of
``patch_input`` whose ``main_valid`` has no reset, and it must fail. It fails from all ones and from
two of the three drawn starts. Both targets are part of ``make ci``. The sign-off's gate-level
simulation also starts the netlists from random and all-ones states.

``make reset-x`` takes the four-state RTL through the three resets at their minimum lengths with
``tck`` stopped and checks that every control output listed in the interface page, section Resets, is
known afterwards. It counts the cycles in which ``ds_data``, ``ds_vtag``, ``ds_handle`` and ``ds_itag``
are unknown but does not judge them.

Note that the testbench compares port values only in valid beats, so these runs do not check what the
ports show outside them. A probe that took the reset off the index buffer's ``e_slot``, a control
register that selects the tag onto ``ds_itag``, was not caught from any start. The class of each data
register therefore rests on reading the RTL (the plan, section Register classes and clock gates).

Index slices and sign-off's rtl check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The connectivity unit's 384 index-slice registers (``g_output[0..5].slice``, which drive
``ix_data``) take their next state through ``connectivity_slot``, which keeps packed ports and builds
its two-entry arrays inside (the run records ``route-6`` to ``route-9`` tell why). Sign-off's ``rtl``
check passes on ``route-15`` with 16,464 of 16,477 registers' next states proved; 13 of its 51,133
compare points, all in the factor unit (bit 7 of six dividers' partial remainders, four bits of
``pd_sa`` and three of ``pd_sb``), rest on its random runs, which found no difference.
``make index-slice-check`` also checks the slices: it evaluates the D input of
each slice flip-flop of a netlist through the cells' Liberty functions, for 4,000 drawn values of
every register in the slices' cones, against ``packed_data`` as the RTL defines it, and fails when its
model's two parity inputs are swapped. CI runs it on the placed netlist (``make ci-index-slice``). It
does not judge the slices' clock-gate enable.

Mutant survivors
~~~~~~~~~~~~~~~~

In run ``route-15`` the check caught 27 of the 30 mutants of the whole draw and 17 of the 20 of the
control draw, one of them by a hang, with survivors 0, 8, 16, 98, 106 and 108. Survivors 106 and 108
are numbered 107 and 109 below, as in ``route-9``'s draw and in ``tb/pending``; the mutations are the
same. ``make proofs``, run as a whole on commit 5336b39,
builds a formal miter of each survivor's module against the mutant and against an unchanged copy
(``tests/proofs``, whose README gives each mutation and its argument). Every mutant differs from the
RTL at its own module's outputs within a few cycles, and every copy matches to its bounded depth, so no
survivor is equivalent at its module.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Survivor
     - Mutation
     - Status
   * - 0
     - row planner ``ring_load`` without ``fetch_valid``
     - Argued not to reach the pins: the extra loads change ring and plan registers only while nothing
       is valid, and every accept reloads them. No proof at the top level. Only in run ``route-9`` did sign-off
       set it aside by its own rule (all it changes is a RAM's pins while idle or reads that no output
       uses), which is not a proof; in the other runs that analysis left it a survivor.
   * - 8
     - vertex packer ``mid`` stuck at 0
     - Argued not to reach the pins: the extra ``start`` finds its slot busy and rewrites the slot's
       handle with the same patch's handle. No proof at the top level.
   * - 16
     - index buffer's ``remaining`` test inverted in one bit
     - A run with three index rows of one patch waiting while the vertex stream sits at the window
       limit would catch it through the checker's window rule. Listed in ``tb/pending``.
   * - 98
     - connectivity ``idle`` with ``out_take`` inverted
     - Argued not to reach the pins: ``core_idle`` stays low while the batcher holds the group's
       patch slot. No proof at the top level.
   * - 107
     - index packer ``rvalid[0]`` overwritten on accept
     - A run whose vertex stream passes 256 positions beyond a partial row's oldest vertex would
       catch it. Listed in ``tb/pending``.
   * - 109
     - point dealer ``deal_gen_first`` cleared while stalled
     - Two patches of different sizes with ``ds_ready`` low, then a read of snapshot 5, would catch
       it. Listed in ``tb/pending``.

The runs that would catch 16, 107 and 109 have not been written, and ``tb/pending`` lists the three.

Window floor caught by a directed test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant inverts bit 0 of the second patch slot's floor, the smaller of the walk core's term and
the offered group's term. The window run catches it with two integer quads of 257 vertices (edge
factors 8, 8, 32 and 64 with inside factors 3 and 49, and 1, 1, 64 and 64 with 3 and 43), each sent
alone twice so that one copy takes each dispatch window. In both, the first strip of wedge 3 names
corner 0 at position 0, which lies fewer than 112 positions behind and is not resent, and the fill
walks its first side again, so position 256 is the last vertex and the only one in its beat. That beat
may leave only after the row that holds the strip's last triangles. While it waits, the floor of 0
comes from the walk core, because the rows already formed name positions of 97 and up. With the bit
inverted the floor reads 1, the beat leaves first, and the checker reports an index that names
position 0 outside the last 256 of the 257 vertices sent (``tag 9 index 622 names position 0``). The
test passes on the RTL and fails on the mutant in both simulators. With it, the sign-off's mutant
check caught 28 of the 30 mutants of the whole draw and 18 of the 20 of the control draw (CI run on
commit baec630), and the four survivors left are those argued equivalent above.
