Runs
====

One row per run of the flow that decided something. Slack is the worst setup slack at the slow corner
in ``func`` (``mbist`` is equal in every run so far), hold at the fast corner, overflow from global
route, DRC from the router, area as synthesized cell area. From ``route-1`` on, setup and hold slack
are sign-off's, the worst over all four modes on extracted wires. The record of each run is the page
of its name. Figures of ``route-1`` that were not kept are marked so, and ``floorplan-1`` and
``floorplan-2`` give the global-route figures of their kept trials.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 10 10 10 10 10 10

   * - Run
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``trial-1``
     - placement
     - 95,371
     - +8.0
     - 0
     - not run
     - 0
     - not run
     - 13,163
   * - ``route-1``
     - GDS, before the RTL freeze
     - not kept
     - +32
     - 0
     - -80 (shift, capture)
     - not kept
     - not kept
     - not kept
   * - ``route-2``
     - GDS, frozen RTL, whole sign-off
     - 97,176
     - +26.7
     - 0
     - +10.2
     - 24 edges
     - 0
     - 13,370
   * - ``floorplan-1``
     - global route, 1.6:1 die, trials
     - 97,176
     - +19.9 (trial L)
     - 0
     - +15.0 (trial L)
     - 2 edges (trial L)
     - not run
     - 13,370
   * - ``route-3``
     - GDS, 1.6:1 die, whole sign-off
     - 97,176
     - +34.7
     - 0
     - +10.0
     - 2 edges
     - 0
     - 13,370
   * - ``release-1``
     - release 1.0 (bba042c), whole sign-off and ``--release``
     - 97,176
     - +34.7
     - 0
     - +10.0
     - 2 edges
     - 0
     - 13,370
   * - ``floorplan-2``
     - global route, trials at the corner of ``u_index0``
     - 97,176
     - +5.7 (trial M2)
     - 0
     - +15.0 (trial M2)
     - 0 (trial M2)
     - not run
     - 13,370
   * - ``route-4``
     - GDS, M7 pairs off the lanes, whole sign-off
     - 97,176
     - +28.4
     - 0
     - +9.5
     - 0
     - 0
     - 13,370
   * - ``breakdown-1``
     - ``route-4`` rebuilt to its final database, area and power by unit and class
     - 97,176
     - +19.9 (final stage)
     - 0
     - +10.6 (final stage)
     - 0
     - 0
     - 13,370
   * - ``floorplan-3``
     - global route at the smaller die, outline trial and trials of the gap
     - 86,233
     - +33.3 (kept layout, final stage)
     - 0
     - +11.9 (kept layout, final stage)
     - 0 (kept layout)
     - 0
     - 12,331
   * - ``gating-1``
     - layouts of the gated netlist to the final stage, chain order and tree buffers
     - 86,233
     - +33.3 (kept layout, final stage)
     - 0
     - +11.9 (kept layout, final stage)
     - 0 (kept layout)
     - 0
     - 12,331
   * - ``route-5``
     - GDS, register classes and bank gates, smaller die, whole sign-off (27 passed, ``rtl`` failed)
     - 86,233
     - +45.4
     - 0
     - +11.8
     - 0
     - 0
     - 12,331
   * - ``route-6``
     - final stage and ``rtl`` check, packed arrays of commit 3377809
     - 86,233
     - +15.9 (final stage)
     - 0
     - +10.9 (final stage)
     - 7 edges
     - 0
     - 12,331
   * - ``route-7``
     - GDS, index slices, deeper index lanes, whole sign-off (27 passed, ``rtl`` open as a fault of the check)
     - 86,233
     - +32.0
     - 0
     - +9.9
     - 0
     - 0
     - 12,331
   * - ``route-8``
     - GDS, packed slot ports, M6 held back a tenth, whole sign-off (SIGNOFF PASS, 28 passed)
     - 87,034
     - +40.1
     - 0
     - +11.5
     - 0
     - 0
     - 12,394
   * - ``route-9``
     - GDS, slot arrays rebuilt, fractional-drive cells in repair, die derived again, whole sign-off
       (SIGNOFF PASS, 28 passed, on the second sign-off of the build)
     - 86,233
     - +24.9
     - 0
     - +8.8
     - 0
     - 0
     - 12,331
   * - ``route-10``
     - GDS, the release's defect mends, whole sign-off (SIGNOFF PASS, 28 passed)
     - 87,507
     - +26.4
     - 0
     - +11.2
     - 1 edge, 1 track
     - 0
     - 12,379
   * - ``route-11``
     - GDS, 0.15 of M5 and M7 held back at global routing, whole sign-off (SIGNOFF PASS, 28 passed)
     - 87,507
     - +29.1
     - 0
     - +10.8
     - 0
     - 0
     - 12,379
   * - ``route-12``
     - GDS, the first-batch mend; sign-off stopped after 15 checks passed, as the first global route
       left 2 edges over (slack from the flow's final report, not sign-off's)
     - 86,765
     - +21.9
     - 0
     - +11.4
     - 2 edges, 1 track (first route), 0 (incremental)
     - 0
     - 12,345
   * - ``route-13``
     - GDS, 0.10 of M5 and M7 held back at global routing, whole sign-off (SIGNOFF PASS, 28 passed;
       cells 14,554 um\ :sup:`2`, over the release's 14,500)
     - 86,765
     - +24.8
     - 0
     - +10.6
     - 0
     - 0
     - 12,345
   * - ``route-14``
     - GDS, chain stretches cut in two by the reorder, whole sign-off (SIGNOFF FAIL on a pending row
       alone, 27 passed; cells 14,417 um\ :sup:`2`)
     - 86,765
     - +25.1
     - 0
     - +13.3
     - 0
     - 0
     - 12,345
   * - ``route-15``
     - GDS, as ``route-14`` with the pending row taken out, whole sign-off (SIGNOFF PASS, 28 passed;
       cells 14,417 um\ :sup:`2`)
     - 86,765
     - +25.1
     - 0
     - +13.3
     - 0
     - 0
     - 12,345
