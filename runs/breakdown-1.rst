breakdown-1: where route-4's area and power go
==============================================

Before the registers were changed, the final netlist of ``route-4`` was rebuilt (``make final`` on a
clean checkout of commit fd97281, 8 layout threads, the same timing as the run's record) and broken
down by top-level unit and by class of cell. ``make area-breakdown`` sums each cell of the final
netlist from its LEF size, and with sign-off's activity and parasitics of the same layout it also
sums each cell's power over the sustained maximum-factor section. Both totals equal sign-off's
figures of ``route-4`` (15,774 um\ :sup:`2` and 55.18 mW).

A cell's class follows from its connections. A flip-flop's reset and enable gate is the cell whose
only load is that flip-flop's D pin, so it also counts data multiplexers merged into it. A QN inverter
is an inverter on a flip-flop's QN. Hold, repair and port buffers and the clock tree are named by the
stage that added them. A cell without a register's name takes the unit of the registers that its
output reaches.

Area
----

.. code-block:: text

   area in um2 by unit and class (route-4, final netlist)
   unit                         flip-flops reset and  QN inverte clock gate   logic clock tree hold buffe repair buf   total
   u_walk_core.u_ring_sequencer     1850.9      589.9      191.1        0.0  1920.6       40.4       92.7      144.8  4831.1
   u_patch_store                    1041.4      392.1      115.4        0.5   783.4       26.1       47.6       90.3  2496.9
   u_walk_core.u_connectivity        488.1      174.2       54.4        0.0  1014.9       11.8       20.1       67.6  1831.2
   u_factor_unit                     450.5      155.1       50.1        0.0   622.3       11.8       19.9       37.7  1347.6
   u_walk_core.u_vertex_merge        297.1       95.8       27.3        0.0   375.8        6.3       15.4       34.3   852.0
   u_batcher.u_port                  422.8      157.9       48.2        0.0     2.6        9.2       28.4       92.0   761.3
   u_batcher.u_index                 233.6       89.2       24.3        0.0   209.8        5.8       12.4       26.0   601.2
   u_patch_input                     188.1       17.7       21.8        0.5   161.5       10.7      125.4       18.6   562.8
   total                            6007.3     1994.7      629.1        5.2  5929.3      164.7      430.6      590.0 15773.6
   cells                             16478      15705      14066         20   50348        622       5365       6612  109523

Port buffers (21.9 um\ :sup:`2`), lockup latches and tie cells make up the rest of the total. The
registers' own gates hold 1,995 um\ :sup:`2`, of which 7,165 are ``AO32`` cells that merge a
synchronous reset and an enable (836 um\ :sup:`2`). The rest are wider ``AO`` cells that also merge
the data multiplexer in front of the register.

Power
-----

.. code-block:: text

   power in mW by unit and class (route-4, TT, sustained maximum-factor section)
   unit                         flip-flops reset and  QN inverte clock gate   logic clock tree hold buffe repair buf   total
   u_walk_core.u_ring_sequencer      7.138      0.055      0.091      0.000   1.108      2.947      0.023      0.500  11.862
   u_walk_core.u_connectivity        2.110      0.123      0.278      0.000   2.584      0.865      0.024      0.803   6.788
   u_patch_store                     3.354      0.006      0.002      0.001   0.059      1.505      0.001      0.109   5.037
   u_batcher.u_index                 1.295      0.172      0.127      0.000   1.452      0.418      0.046      0.300   3.810
   u_batcher.u_port                  1.864      0.129      0.094      0.000   0.002      0.661      0.035      0.400   3.187
   u_factor_unit                     1.741      0.002      0.002      0.000   0.035      0.845      0.000      0.007   2.632
   u_walk_core.u_vertex_merge        1.177      0.022      0.036      0.000   0.323      0.455      0.007      0.099   2.119
   u_patch_input                     0.161      0.060      0.001      0.001   0.157      0.079      0.561      0.002   1.241
   total                            22.526      0.651      0.721      0.033   6.586      9.937      0.733      2.509  43.920
   SRAM macros 11.264 mW, block 55.184 mW

Flip-flops draw 22.5 mW, nearly all of it internal power at the clock pin on every edge, and the clock
tree 9.9 mW. The ring sequencer's 5,078 flip-flops take 7.1 mW although most of its banks load once
per row or per patch. A bank behind a closed gate draws neither.

Estimate
--------

``make bank-slack`` lists route-4's slow-corner setup slack at every flip-flop's D pin and at each
input of the cell that drives it, and ``make gating-estimate`` groups the flip-flops into banks by
name. A bank's enable slack is bounded by the worst slack at driver inputs whose net the bank's bits
share, a bound that also takes in write data broadcast to several entries and the reset.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Rule
     - Bits behind gates
     - Area removed (um\ :sup:`2`)
   * - Gate a bank of 32 bits or more whose bound is at least 75 ps
     - 8,322 of 16,408
     - 937
   * - The same, at a bound of 40 ps
     - 12,546
     - 1,215

The estimate removes an ``AO32`` for each gated data bit, the difference to an ``AND2`` for each
gated control bit and an ``AND2`` for each data bit that has a reset and no enable, less one
``ICGx1`` and one ``BUFx12f`` behind each gate of up to 64 flip-flops. At the stated lead it reaches
about 14,840 um\ :sup:`2`, short of the 14,500 um\ :sup:`2` target, so the target rests on banks
whose bound is low only because of broadcast data, and on fewer buffers in the trees and the hold
repair. Each RTL change judged those banks from the nets behind the bound (the specification's
clock-gating table gives the reason for each).
