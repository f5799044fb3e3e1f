route-12: the first-batch mend, stopped at global routing's first route
=======================================================================

This run took the RTL of commit 6990430 through a whole ``make signoff SIGNOFF_ARGS="--record -j 6"
CPUS=4-11 THREADS=8 DFT_CPUS=12-14`` on a clean checkout with an empty build folder. It was stopped
while the sign-off ran, because its first global route had left two edges one track over, and a trial
from its clock-tree database found the setting that clears them. ``route-13`` repeats the whole run
with that setting.

What changed
------------

Commit 3c44194 has the ``workload`` run time 7,394 single patches sent into an idle block, among
them every combination of edge counts 1 to 5 against inside counts 2 to 4 in each domain and
partitioning mode. On the RTL of ``route-11`` the worst was 25 cycles, in 192 quads whose edges are
one segment but for one (121 integer, 55 power of two, 16 fractional odd). A copy of the bench that
sent each patch 64 cycles after the last beat of the one before, in place of 24, gave the same cycles
for all 7,394.

A trace of the integer quad with edge factors 1, 1, 1, 2 and inside factors 2 and 4 showed where the
cycles go. The planner took the descriptor 11 cycles after acceptance and planned one operation a
cycle from +12 to +19: rows with 2, 1, 1, 2, 1, 0 and 1 points, then a reuse row without new points.
Each row went to the point dealer as its operation was planned, a row reached the merge five cycles
after that, and the beat left two cycles later, so the eighth vertex, in the seventh operation behind
a ring-1 row without points, left at +25. Quads with an inside count of 3 in fractional odd
partitioning were held one cycle more by the merge, which kept a patch's last position until the
operation that closed the patch.

Commit 6990430 mends both in the row planner. The ring stage's row goes to the dealer while the plan
stage's operation sends none, where the row needs nothing that only the plan stage knows (its
operation starts below 113 positions, and ends below 113 where a reused side follows), and such an
operation needs no row space to be planned. A first version without that last rule let the early rows
fill the dealer's five-row buffer in a quad 16 and stall the planner, which took ``quad16_gen_cycles``
from 37 to 38. The merge is told that a patch's length is final at the operation after which no row
follows, while the patch stays below 113 positions. The ``workload`` run fails each patch above 24
cycles: on the RTL before the commit with 192 errors, after it with none. The worst is 24 cycles (192
patches, the same quads), 19 patches take 23 and the rest 22 or less; ``quad16_gen_cycles`` stays 37,
``quad16_cycles`` 48 and ``small_patch_cycles`` 5.78.

Results up to the stop
----------------------

Synthesis gave 86,765 cells and 12,344.8 um\ :sup:`2` (``route-11``: 87,507 and 12,379.4). The layout
closed with setup +21.9 ps at SS in ``func`` and ``mbist`` and hold +11.4 ps at FF by the flow's own
final report, and detailed routing left no marker. The first global route ended with two edges of the
column beside the north index buffer's lower corner one track over (M3 at (189.81, 99.75) to (190.38,
100.89) um, capacity 28, usage 29 on one), as in ``route-10``; the incremental route after repair
stored none. ``make dft`` passed. The sign-off passed lock, size, structure, placement, design, grid,
equiv, crossings, lvs, bench, coverage, parasitics, electrical, slack and corners (15 checks, the
bench's ``first_batch_cycles`` at 24) before it was stopped, 33 minutes in.

Trial
-----

From this run's ``cts.odb``, global routing and its repair at 4 threads with 0.10 of M5 and M7 held
back in place of 0.15 left no edge over at the first route and none at the incremental route, with
the slack after repair +18.1 ps at SS (here +17.7) and hold +15.0 ps at FF (here +15.0). Commit
2d4e782 takes that setting.
