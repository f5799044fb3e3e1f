route-3: the 1.6:1 die, whole sign-off
======================================

The layout of the frozen RTL on the outline derived at 1.6:1, built by ``make signoff
SIGNOFF_ARGS="--record -j 6" CPUS=0-7 THREADS=8 DFT_CPUS=8-11`` on a clean checkout of commit a0667ba
with an empty build folder, from synthesis to GDS, with the hand-off views, ``make dft`` and the whole
sign-off run on the result. The floorplan, pin and global-route scripts are those of trial L of
``floorplan-1``.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage (layout constraints)
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - Clock trees
     - +26.5
     - +23.2
     - +185.6
     - +15.0
   * - Global route, before repair
     - +19.9
     - +4.7
     - +209.7
     - +6.6
   * - Global route
     - +19.9
     - +35.9
     - +209.7
     - +15.0
   * - Detailed route and final
     - +26.3
     - +29.1
     - +222.5
     - +12.6

Global routing used 28% of the resources and left two gcell edges one track over their adjusted
capacity, both at the lower west corner of ``u_index0`` (``floorplan-1`` gives the cause). Detailed
routing left no marker, and the routed repair found nothing to do. The clock-tree and global-route
stages added 5,129 hold buffers. The final layout has 114,941 cells besides fill, of which 109,640 are
logic (10.8% SLVT), and 55.88% standard-cell utilization on a core of 245.376 x 151.740 um.

Hold buffers by cause (``make hold-buffers``):

.. code-block:: text

   cause                               buffers  also func    after cts.def
   (a) drives a macro input                122          -               19
   (b) clk/pclk crossing                    95         82                0
   (c) scan shift (ends at SI)            4031         36              621
   (d) other                               881          -              204
   total                                  5129                         844

Clock trees (``make clock-report``, global-route parasitics): ``clk`` 230.1 to 264.1 ps with 34.0 ps of
skew, ``pclk`` 106.3 to 121.4 ps, ``tck`` 80.5 to 86.5 ps.

Production test
---------------

``make dft`` passed on the final netlist: 24 chains of 683 and 684 flip-flops with three lockup
latches, shift through every chain, the memory test through the TAP (5,139 ``clk`` and 115 ``tck``
cycles from the request to done) with a clean and a faulty bank, the four-state reset with ``tck``
stopped, and the capture of write-data bit 17 of ``u_index0`` stuck at 0 and at 1 (patterns 13 and
14). Each check was seen to reject its bad input in the same run.

Sign-off
--------

The whole sign-off gave SIGNOFF PASS, 27 checks passed, with lock (no lock folder beside the clean
checkout), frozen, antenna, rebuilt, levels, faults and record not applicable. The whole run took
2 h 39 min of wall time and 35.7 GB at its peak.

.. code-block:: text

   PASS  slack        96 of 96 items passed
   PASS  electrical   25 of 25 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   figures: ... die_area_um2=38968 core_area_um2=37233 cell_area_um2=15773 power_mw=55.029
            setup_slack_ns=0.034656 hold_slack_ns=0.010028
   SIGNOFF PASS tess_expander: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route-2``
     - ``route-3``
   * - Die
     - 248.83 x 157.14 um (1.584:1)
     - 249.696 x 156.060 um (1.600:1)
   * - Die area
     - 39,101 um\ :sup:`2`
     - 38,968 um\ :sup:`2`
   * - Utilization
     - 55.55%
     - 55.88%
   * - Global-route overflow
     - 24 edges
     - 2 edges
   * - Setup, hold (sign-off)
     - +26.7 ps, +10.2 ps
     - +34.7 ps, +10.0 ps
   * - Static drop, power
     - 1.12%, 55.1 mW
     - 1.03%, 55.0 mW
   * - Hold buffers
     - 5,121
     - 5,129

The drop at 1.25 times the window's power is 1.28% on each rail (``make ir-budget``). Unchecked here:
DRC sampled 80 of 400 windows, and ASAP7 has no LVS deck, so LVS traced wiring only.

Worst endpoints
---------------

The five worst setup and hold endpoints of each mode and corner are in ``route-3-paths.rst``, generated
from this run's sign-off reports. In short:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Modes
     - Corner
     - Worst (ps)
     - Limited by
   * - func, mbist setup
     - SS
     - +34.7
     - Logic depth in the walk core: the connectivity unit's ``remaining`` to ``stage_major_step``
       (24 cells) and the row planner's ``cmd`` to the connectivity unit's ``command`` slots (22 to
       24 cells)
   * - func, mbist setup
     - FF
     - +223.2
     - ``ds_ready`` to the batch output registers, the port budget
   * - every mode, hold
     - FF
     - +10.0
     - ``hs_data[236]`` to its input register, the port budget at zero input delay, then scan
       shift paths between neighbouring flip-flops (+10.9 ps)
   * - every mode, hold
     - SS
     - +31.6
     - Scan shift from ``scan_in`` ports
   * - shift, capture setup
     - SS
     - +552.8
     - The reset pins' bound of one core period to their synchronizers

A clock 5% faster
-----------------

At 847 ps every setup slack at SS falls by 42 ps, and the block would miss by about 7 ps. The layout's
own timing of the final database (slow corner, ``func``) counts 6 endpoints within 42 ps of failing,
5 of them in the connectivity unit and 1 in the factor unit, and 79 within 60 ps (31 in the factor
unit, 22 in the connectivity unit, 14 in the ring sequencer, 10 clock-gate enables in the walk core,
2 in the vertex merge). No port path is within 60 ps at SS, so the patch and batch budgets, which
are fixed in picoseconds, would still hold. These are the next changes:

- Compute the connectivity unit's ``stage_major_step`` from the next value of ``remaining`` a cycle
  earlier, and register the row planner's command before the connectivity unit decodes it into its
  slots. Both paths are 22 to 24 cells deep, against about 24 that the period allows.
- Let repair spend threshold voltage on the 79 endpoints within 60 ps. SLVT is 10.8% of the cells,
  against 32% allowed, and on these cones a swap gains 10 to 20 ps.
- Give the connectivity unit's capture registers useful skew from the ``clk`` tree, whose skew is
  34 ps, where their launch side has slack.
- Hold would not move with the period. The factor unit's dividers would become the next limit once
  the walk core is fixed.

