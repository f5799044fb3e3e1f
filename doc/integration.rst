Integration notes
=================

The expander is hardened once and placed eight times in the geometry engine, one copy beside each
hull-shader stage. This page tells you what a copy needs from the engine around it. The ports and
their behaviour are on the interface page.

Clocks and resets
-----------------

``clk`` is the engine's core clock at 1.125 GHz. ``pclk`` is the APB clock at 200 MHz and ``tck`` the
test clock at 25 MHz. All three are asynchronous to each other, and no clock is generated or forwarded
inside the block. Each reset is asynchronous at its pin and synchronized inside, so you can drive it
from any clock or from a pad. Hold each reset low for at least its minimum length (``rst_n`` 40 ns,
``presetn`` 20 ns, ``trst_n`` 40 ns). ``rst_n`` and ``presetn`` may be asserted alone.

Timing budgets at the boundary
------------------------------

The block's timing views assume the budgets below, counted from the mean clock arrival at the
block's port registers, with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Budget outside the block
   * - Patch port (``hs_``)
     - 355 ps of the core period in and out. The hull stage sits next to the west edge.
   * - Batch port (``ds_``)
     - 445 ps of the core period in and out. Dispatch sits across the engine.
   * - APB
     - 45% of the ``pclk`` period in and out
   * - TAP
     - 40% of the ``tck`` period in and out
   * - Scan and test ports, and every data port in scan shift and capture
     - 40% of the 10 ns tester period

Physical
--------

The patch port's pins are on the west edge, the batch port's on the east edge, and APB, TAP, scan,
clocks and resets on the south edge, on M4 and M6. Signals use M1 to M7. M8 and M9 carry power alone,
so the engine routes over the block on M8 and above only where its own power straps allow. The block's
power is fed at bumps on a 50 um grid, VDD and VSS alternating, fixed relative to the block's origin.
Because the drops of the levels add, the engine's grid must keep its own static drop within the share
of the 3% limit that the block leaves, which the block's sign-off report gives.

Test
----

In scan shift and capture, ``clk`` and ``pclk`` must come from one tester clock. The TAP is not on the
scan chains. The memory test is started and read through the TAP and runs on ``clk``, so ``clk`` must
run during it. The test note gives the chain lengths and the TAP sequences.

Hand-off views
--------------

``make handoff`` writes the views into ``handoff/`` of the build folder, next to ``final.gds``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``tess_expander.lef``
     - Abstract, with every layer that the block uses blocked over the die
   * - ``tess_expander_slow.lib``, ``tess_expander_fast.lib``
     - Timing views at SS and FF, each written in a session with only its own corner loaded
   * - ``tess_expander_slow.spef``, ``tess_expander_fast.spef``
     - Extracted parasitics at each corner
   * - ``tess_expander.v``
     - Final netlist
   * - ``tess_expander_func.sdc`` and one for each other mode
     - Constraints as the block was signed off, without the board-side input driver

The timing views leave the input driver out, so that the engine counts its own drivers once. Inside
the final layout the ``clk`` tree reaches the registers 233 to 276 ps after the pin, the ``pclk``
tree 102 to 113 ps and the ``tck`` tree 82 to 88 ps (run ``route-2``), and the views carry these
latencies.
