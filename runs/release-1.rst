release-1: the release run of release 1.0
=========================================

Release 1.0 is commit bba042c, the layout of run ``route-3``. The release run rebuilt it from a clean
checkout of that commit with an empty build folder, beside the project's lock folder, in two steps:

#. ``make signoff SIGNOFF_ARGS="-j 6" CPUS=0-7 THREADS=8 DFT_CPUS=8-11``: synthesis to GDS, the
   final reports, the static drop, the hand-off views, ``make dft`` and the whole sign-off.
#. ``signoff run signoff/tess_expander.toml --release -j 6`` on the same build folder: the whole
   sign-off again under the release bars, with nothing pending.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - Wall time
     - Largest process
     - Verdict
   * - ``make signoff``
     - 2 h 31 min
     - 34.1 GB
     - ``dft: passed``, SIGNOFF PASS
   * - ``signoff run --release``
     - 2 h 9 min
     - 37.4 GB
     - SIGNOFF PASS, release bars

Memory is the largest resident size of one process (the sign-off's own), as ``/usr/bin/time -v``
measured it. Other jobs ran on spare cores beside both steps, so the machine's total use is not a
figure of the run.

Verdicts
--------

.. code-block:: text

   make signoff
   dft: passed
   PASS  lock         2 of 2 items passed
   PASS  slack        96 of 96 items passed
   PASS  electrical   25 of 25 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       21 of 21 items passed
   figures: ... die_area_um2=38968 core_area_um2=37233 cell_area_um2=15773 power_mw=55.029
            setup_slack_ns=0.034656 hold_slack_ns=0.010028
   SIGNOFF PASS tess_expander: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run --release
   PASS  lock         2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 80 of the die's 400 windows; --seed draws others
   PASS  slack        96 of 96 items passed
   PASS  electrical   25 of 25 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       21 of 21 items passed
   figures: ... die_area_um2=38968 core_area_um2=37233 cell_area_um2=15773 power_mw=55.029
            setup_slack_ns=0.034656 hold_slack_ns=0.010028
   SIGNOFF PASS tess_expander: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout repeats run ``route-3`` exactly: every figure that sign-off records equals the committed
``runs/signoff.csv``, global routing left the same two edges one track over, ``make dft`` gave the
same 24 chains of 683 and 684 flip-flops with three lockup latches and the same memory-test time of
5,139 ``clk`` and 115 ``tck`` cycles. The figures of the integration notes and the test note, which
name ``route-3``, therefore hold for release 1.0.

Compared with ``route-3``, the lock check passed here (2 items), because the checkout stood beside the
project's lock folder, and so did the record check (21 figures within 2% of ``runs/signoff.csv``).

The release report carries ``"release": true`` and the verdict PASS. Nothing is pending: the project
has no pending list. Unchecked, as in ``route-3``: DRC sampled 80 of the die's 400 windows in each
step, ASAP7 has no LVS deck (LVS traced wiring only), and global routing left two edges one track over
its adjusted capacity, which detailed routing cleared.

After both steps, ``make handoff-check`` read the release's hand-off views back at the slow and the
fast corner and passed, and ``make check-abstract`` held the LEF abstract's size to the die
(249.696 x 156.060 um, 1.6000:1) and passed.
