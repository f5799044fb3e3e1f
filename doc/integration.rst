Integration notes
=================

The expander is hardened once and placed eight times in the geometry engine, one copy beside each
hull-shader stage. This page tells you what a copy needs from the engine around it. The ports and
their behaviour are on the interface page. The layout's figures on this page are from run ``route-15``
and its whole sign-off, and ``make integration-figures`` prints them again from any later layout.

Clocks and resets
-----------------

``clk`` is the engine's core clock at 1.125 GHz. ``pclk`` is the APB clock at 200 MHz and ``tck`` the
test clock at 25 MHz. All three are asynchronous to each other, and no clock is generated or forwarded
inside the block. Each reset is asynchronous at its pin and synchronized inside, so you can drive it
from any clock or from a pad. Hold each reset low for at least its minimum length (``rst_n`` 40 ns,
``presetn`` 20 ns, ``trst_n`` 40 ns), with ``clk`` and ``pclk`` running for the whole length of
``rst_n`` and of ``presetn``, since each is sampled on both. ``trst_n`` acts without ``tck``. ``rst_n``
and ``presetn`` may be asserted alone.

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

Every output port meets a transition limit of 60 ps at the slow corner into the 5 fF load, so the
first cell that you place beyond it sees an edge like that of your own ``BUFx4`` driver (the plan's
timing budget gives the derivation). The timing views give each output's transition
as a table against its load, so you can check a longer wire from the pin against the input that it
drives.

The timing views carry each clock tree as a minimum and a maximum clock tree path from the clock pin
to the registers, a table against the transition at the pin. The figures below are read from the views
at a transition of 20 ps. They leave out the board-side driver, like the rest of the views, so a timing
run that keeps the driver reports latencies longer by its delay.

.. list-table:: Clock tree paths in the timing views, 20 ps at the pin (run ``route-15``)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - SS minimum (ps)
     - SS maximum (ps)
     - FF minimum (ps)
     - FF maximum (ps)
   * - ``clk``
     - 195.7
     - 236.0
     - 118.0
     - 150.8
   * - ``pclk``
     - 54.3
     - 63.2
     - 34.7
     - 40.6
   * - ``tck``
     - 71.7
     - 85.3
     - 47.5
     - 55.0

Physical
--------

The patch port's pins are on the west edge and the batch port's on the east edge, on M4 and M6. APB,
TAP, scan, clocks and resets are on the south edge, on M5. Signals inside the block use M1 to M7, and
M8 and M9 carry its power grid. The abstract blocks every layer from M1 to M9 over the whole die, so
you must route around the block, never over it. The supply pins are the block's M9 straps.

Power feed
~~~~~~~~~~

The block is fed at bumps on a 50 um grid, VDD and VSS alternating, at fixed places relative to the
block's origin (the lower-left corner of the abstract). Each bump is a 16 x 16 um pad centred on its
point, over M9 straps of its own net. The layout flow writes the points to ``bumps.csv`` in its build
folder.

.. list-table:: Net of each bump by its centre, in um from the block's origin (runs ``route-5`` and ``route-7`` to ``route-15``, equal)
   :header-rows: 1
   :stub-columns: 1
   :widths: 20 16 16 16 16 16

   * - y \\ x
     - 25
     - 75
     - 125
     - 175
     - 225
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The static drop limit is 3% of the 0.7 V supply on each rail at 1.25 times the power of the sustained
maximum-factor workload, and the drops of the block's grid and of yours add. Sign-off's drop analysis
ran at the workload window's own power, 39.99 mW (run ``route-15``). A static drop is linear in the load
currents, so the block's drop at 1.25 times that power (49.99 mW) is 1.25 times the measured drop. The
rest of the limit is left to your grid, from the supply to each bump.

.. list-table:: Static drop on each rail (run ``route-15``)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block at the window's power
     - Block at 1.25 times that power
     - Left to the engine's grid
   * - VDD
     - 5.24 mV (0.75%)
     - 6.55 mV (0.94%)
     - 14.45 mV (2.06%)
   * - VSS
     - 6.13 mV (0.88%)
     - 7.66 mV (1.09%)
     - 13.34 mV (1.91%)

Power
-----

The power below is that of the sustained maximum-factor section of the workload (2,610 to 6,722 ns
of the bench's workload run) at the typical corner. It takes the toggle rates that sign-off's power
check simulated on the final netlist over that window, and sign-off's extracted parasitics. The SRAM
figure is an estimate, because the macros have a typical view only and their power is what that view
states, so the total is an estimate too.

.. list-table:: Power over the workload window (run ``route-15``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - One copy (mW)
     - Eight copies (mW)
     - Share
   * - Clock network (buffers and clock gates)
     - 7.16
     - 57.3
     - 17.9%
   * - Registers
     - 12.81
     - 102.5
     - 32.0%
   * - Combinational logic
     - 8.81
     - 70.5
     - 22.0%
   * - SRAMs (estimate)
     - 11.21
     - 89.7
     - 28.0%
   * - Total (estimate)
     - 39.99
     - 319.9
     - 100%

The total agrees with sign-off's power figure (39.994 mW) to within 0.001 mW. On the router's own
extraction in place of sign-off's parasitics it is 40.41 mW, 1.0% more and almost all of it switching
power, because that extraction hands the timer each net's capacitance without the couplings that
sign-off's extraction keeps.

With the clock running and no patch, a copy draws 18.32 mW (eight copies 147 mW; run ``route-15``). ``make idle-power``
runs the final netlist through the testbench's register test and reads its switching between 120 and
490 ns, after the resets, while the block is configured and its registers are read over APB and no
patch is sent, into the power report at TT with sign-off's parasitics. Registers draw 9.73 mW of it
and the clock network 6.69 mW, because the control registers and the banks whose enables stayed
multiplexers are clocked on every edge. Bank gates whose enable is low hold their registers' clocks
still. The SRAMs' 1.03 mW is their leakage alone, since they are not accessed.

Known limits
------------

No target covers the rate of small patches. With ``hs_valid`` and ``ds_ready`` held high, a stream of
triangles whose factors are all 1 is accepted once every 5.9 cycles in integer, power-of-two and
fractional odd partitioning, and once every 7.0 cycles in fractional even partitioning, where factor 1
is clamped to two segments (900 triangles of one mode, timed from the 300th; run record
``route-13``). A run of such patches holds the hull stage back to that rate through ``hs_ready``. The
bench figure ``small_patch_cycles``, 5.78, times the ``small`` run's stream of 600 such triangles, whose
modes are drawn at random, from the 300th.

Test
----

In scan shift and capture, ``clk`` and ``pclk`` must come from one tester clock. The TAP is not on the
scan chains. The memory test is started and read through the TAP and runs on ``clk``, so ``clk`` must
run during it. The test note gives the chain lengths, the scan and TAP sequences and the length of
the memory test.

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

The timing views leave the input driver out, so that the engine counts its own drivers once. The
clock latencies that they carry are under the timing budgets above.

``make handoff-check`` reads the views back at each corner in a fresh session of the router, as the
engine reads them: the kit's, the macros' and the block's LEF and timing views of that corner, the
netlist linked against them, every mode's constraints and the corner's parasitics. It fails on any
error or timer warning during the reads (a constraint, parasitics net or netlist cell that matches
nothing), on a pin that the abstract, the timing view and the netlist do not share with one
direction, on a timing view without arcs, and on a driver with a load but no parasitics. Drivers
without a load have no wire, so extraction leaves them out and the check accepts them.
``make handoff-check-bad`` shows the check rejecting a removed net, an unknown port and a renamed pin.
