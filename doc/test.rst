Test note
=========

The expander is tested in production with full scan and a memory test. Every core and register-file
flip-flop is on one of 24 scan chains, and the eight macros are tested by March C- at core speed,
started and read back through the TAP. This note gives you the chains and the sequences.

Scan chains
-----------

The chains are stitched by placement after the first global placement and balanced to within one
flip-flop. ``scan_in[k]`` feeds chain k and ``scan_out[k]`` ends it. The flip-flops are ``SDFHx1``,
whose only output is QN, so every flip-flop inverts and a chain of odd length inverts its data.

To shift, you hold ``test_mode`` and ``scan_en`` high and clock ``clk`` and ``pclk`` together from one
tester clock at 100 MHz. To capture, you drop ``scan_en`` for one clock with ``test_mode`` still high.
``scan_en`` opens every clock gate and holds the macros idle, and ``test_mode`` replaces the macros'
read data with a pattern of their inputs. The TAP is not on the chains.

The final layout has 16,408 scan flip-flops and four lockup latches. Lengths count flip-flops alone,
and a lockup latch adds no shift cycle, since it is transparent while the launching clock is low.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Length
     - Lockup latches
   * - 0
     - 683
     - After flip-flop 67, where the chain passes from ``pclk`` to ``clk``, and after flip-flop 109,
       between distant branches of the ``clk`` tree
   * - 3, 6, 9, 12, 15, 18, 21
     - 683
     - None
   * - 20
     - 684
     - After flip-flops 521 and 538, between distant branches of the ``clk`` tree
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14, 16, 17, 19, 22, 23
     - 684
     - None

A shift therefore takes 684 clocks, and a chain of odd length (683) inverts its data. The layout
flow writes the full order of each chain to ``scan_chains.txt`` in its build folder, and the pattern
generator takes the order from there.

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
     - Load 0010 (``BIST_START``) and scan one bit at 1. The request is raised at Update-DR.
   * - Read the result
     - Load 0011 (``BIST_STATUS``) and scan 10 bits until bit 0 (done) is 1. Bit 1 is running, and
       bits 9 to 2 are the fail bits of ``u_store_lo``, ``u_store_hi``, ``u_reuse0`` to ``u_reuse3``,
       ``u_index0`` and ``u_index1``, 0 for a pass.

The test takes about 5,140 core cycles (4.6 us at 1.125 GHz) once the block is idle, so a poll every
microsecond finishes within a few scans.
