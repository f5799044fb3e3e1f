route-6: the packed arrays, to the final stage and the rtl check
================================================================

Commit 3377809 declares four arrays packed (the index packer's ``rows``, ``rmin`` and ``rmax`` and the
connectivity unit's ``command``), so that sign-off's RTL reader keeps every entry a register. Its
layout was built by ``make final gds CPUS=0-7 THREADS=8`` on a clean checkout with an empty build
folder, and ``signoff run --only rtl,equiv`` ran on the result. No whole sign-off ran.

Synthesis gives the same 86,233 cells and 12,330.87 um\ :sup:`2` as ``route-5``, but the netlist
differs in the order and names of some cells, and the layout moved with it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``route-5``
     - ``route-6``
   * - Edges over, first route and after repair
     - 0 and 0
     - 9 and 7
   * - Final stage, setup SS and hold FF
     - +33.3 ps, +11.9 ps
     - +15.9 ps, +10.9 ps
   * - Router markers after the final stage
     - 1 (none found by sign-off)
     - 0

Three of the seven edges lie at the lower west corner of ``u_index0`` (190.95 to 192.66 um, 99.75 um),
where the index buffers' wires turn round the macro, and four are scattered in the core at one track
each. Global routing stops while every edge still over has free tracks, so the count follows small
changes of the netlist. This layout does not meet the specification's rule of no overflow at global
route, and it was not worked on further.

The checks on this layout:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 62 s
   FAIL  rtl          5 of 6 items passed, 1529 s
           fail registers: 384 of 16486 registers' next states differ from the RTL: u_walk_core.u_connectivity.ix_data[0], u_walk_core.u_connectivity.ix_data[100], u_walk_core.u_connectivity.ix_data[101], u_walk_core.u_connectivity.ix_data[102], u_walk_core.u_connectivity.ix_data[103] and 379 more

The RTL is now read, and the check passes every item but the registers' next states. It finds every
bit of the connectivity unit's ``ix_data`` different from the RTL, and leaves 385 other registers
undecided (among them the dividers' ``partial``). ``ix_data`` is an output port of the unit, written
in six 64-bit slices, each in its own block under its own gate. The project's equivalence job (``make
equiv``, in ``make ci``) proves the placed netlist of the same commit equal to the RTL, and the CI run
of this commit passed it, so the two checks disagree on this register. The cause was not found in
this session, and no pending row claims a fault of the check.
