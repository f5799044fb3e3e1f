# Tessellation factor expander

`tess_expander` is the tessellation factor expander of a desktop GPU's geometry engine, one hardened
block in ASAP7 at 1.125 GHz. It takes patch records (four edge and two inside FP32 factors, domain,
partitioning mode and handle) from the hull-shader stage on a 256-bit valid/ready port, rounds and
clamps the factors, walks the domain's rings with eight point lanes, stitches the rings into triangles
or the isolines into segments, and sends vertices and indices in batches of up to 32 vertices to
domain-shader dispatch on a 512-bit port. Eight SRAM macros hold the patch store, the reuse cache and
the index double buffer. Configuration and counters are on APB, and an IEEE 1149.1 TAP starts the
memory test.

![Layout](doc/layout.png)

## Targets and results

Figures come from run `route-2` (the layout built at commit 25cc38c on the frozen RTL, the whole
sign-off, `make dft` and the project's own scripts), except where a row names another run. The bench
figures are from sign-off's bench check on the same commit. Paths through the SRAMs are estimates,
because the macros have typical timing views only.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 889 ps, 27 ps uncertainty | +26.7 ps worst slack, all four modes | sign-off `slack` |
| Hold at FF | 8 ps uncertainty | +10.2 ps worst slack, all four modes | sign-off `slack` |
| APB and TCK | 200 MHz and 25 MHz, asynchronous | met, crossings bounded by one core period | sign-off `slack`, `crossings` |
| Port budgets | patch 355 ps, batch 445 ps, APB 45%, TAP and scan 40% | met | sign-off `slack` |
| Slew, capacitance, fanout | Liberty limits | met | sign-off `electrical` |
| First batch after acceptance | at most 24 cycles | 18 cycles | bench `workload` |
| Quad, integer, factor 16, generation | 37 cycles | 37 cycles | bench `workload` |
| Quad, integer, factor 16, output | about 48 cycles | 48 cycles | bench `workload` |
| Size | about 50,000 instances | 97,176 cells synthesized, 109,461 placed without taps and fill | synthesis, `make check-implementation` |
| Vt mix | SLVT at most 32% of cells | 14.3% | `make check-implementation` |
| Outline | rectangle 1.6:1, 56% utilization | die 248.83 x 157.14 um (core 244.51 x 152.82), 55.55% | `make check-implementation` |
| Pin sides and macros | patch west, batch east, APB, TAP and scan south | as planned, macros R0 or MY | `make check-implementation` |
| Layers | signals M1 to M7, power on M8 and M9 | signals on M2 to M7 | sign-off `routing` |
| Scan | 24 chains within one flop | 683 to 684 flip-flops, 4 lockup latches | `make scan-chains` |
| Scan shift on the final netlist | every chain | passes | `make scan-shift` |
| BIST through the TAP on the final netlist | March, all eight macros | passes, and a faulty bank is reported | `make bist-tap`, `make bist-tap-fault` |
| Control outputs after reset | none unknown, four-state | none unknown, `tck` stopped | `make reset-x` |
| Static IR drop | 3% at 1.25 times the workload's power (2.4% at its own) | VDD 1.03%, VSS 1.12% at 55.1 mW (TT, sustained maximum-factor section), 1.41 W/mm² over the die | sign-off `ir`, second whole run |
| DRC and LVS | no class beyond a stock block's | pass (ASAP7 has no LVS deck, wiring traced) | sign-off `drc`, `lvs` |
| Clock trees | no target set | `clk` 233 to 276 ps, skew 42.9 ps; `pclk` 102 to 113 ps; `tck` 82 to 88 ps | `make clock-report` |

## Status

The RTL is frozen at commit 6fdb394, with the outline that 56% utilization gives for its netlist:
a die of 248.83 x 157.14 um (39,101 um²) around a core of 244.51 x 152.82 um, 566 rows of 4,528
sites. A later RTL change needs a reason from a report, a review or a failing test.

The block is signed off. `make signoff SIGNOFF_ARGS="--record -j 6"` at commit 25cc38c (run
`route-2`) rebuilt it from synthesis to GDS, passed the project's own production-test and
implementation checks (`make dft`), and the whole sign-off gave SIGNOFF PASS. That run took the power
from the entire workload run. The sign-off configuration now takes it from the sustained
maximum-factor section, where the specification's drop limit is defined, and a second whole
`signoff run --record -j 6` on the same layout at commit bb50948 gave SIGNOFF PASS again (28 checks
passed, 55.1 mW). `runs/signoff.csv` holds that run's figures.

Closed: the RTL, bench, coverage and mutants, the layout to GDS in every mode at both corners,
production test on the final netlist (scan shift through all 24 chains, memory test through the TAP,
four-state reset, capture of a macro's write data), the hand-off views and the implementation
figures in the table above.

Open, and listed here because no check fails on them:

- Size. The netlist is 97,176 cells against the estimate of 50,000 (within sign-off's ceiling of
  150,000). The walk core alone is about 50,000 cells, and each register bit costs about three cells
  in this library. The run record `trial-1` gives the breakdown.
- Factor-1 patches are accepted once every 6.93 cycles (bench figure `small_patch_cycles`), because
  the factor unit takes six cycles a patch. The plan's review (case 12) expected a bypass to reach
  one every two cycles. No target of the specification is set on this rate.
- Mutants. The check passes with 26 of 30 mutants caught in the whole draw and 18 of 20 in the
  control draw, which leaves no margin. Six survive without a test that catches them: a stuck
  term in the row planner's idle flag (0), an off-by-one of the dispatch window's walk floor (2), the
  test-mode read pattern of `u_index1` (3), the vertex packer's mid-beat flag (8), the connectivity
  unit's idle flag (99) and a ring comparison in the row planner (107). The RTL bench never runs test
  mode, and the window's floor is not driven to its exact boundary from the walk side.
- Production test. One fault site is simulated in capture (write-data bit 17 of `u_index0`). No
  pattern generation has been run, so the stuck-at coverage of the scan patterns is not measured.
- Every figure through the SRAMs is an estimate, because their timing views are typical only and
  their power is what their Liberty states. Hold slack is +10.2 ps, and an integrating level should
  expect a few picoseconds less in flat timing.

## Documents

- [Plan](doc/plan.rst): the specification, with the walk, stitching, memories, clocking, test,
  floorplan and the derivation of sizes and margins.
- [Interface](doc/interface.rst): ports, record and batch formats, registers, TAP and resets.
- [Integration notes](doc/integration.rst), [test note](doc/test.rst) and
  [design review](doc/design_review.rst).
- [Runs](runs/runs.rst): the table of runs and a record of each.
- [Tools](tools/README.rst): the tools that run each step and their versions.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, sign-off's lock, design and bench checks (with coverage and
mutants), synthesis through global placement with its own checks, the equivalence of the placed
netlist with the RTL, the floorplan check and sign-off's early check. It takes about 20 minutes.

`make signoff` rebuilds everything from a clean checkout to GDS (about 10 minutes on 8 cores), writes
the hand-off views (`make handoff`: LEF, Liberty and SPEF by corner, netlist, SDC by mode), runs the
production-test and implementation checks on the final netlist (`make dft`) and then the whole
sign-off (about an hour, up to 35 GB). Set `CPUS` and `THREADS` to pin the layout's cores. A layout
repeats exactly at a fixed thread count, and every run above used `THREADS=8`. `make picture` draws
`doc/layout.png` from the final GDS.

The project needs the installed `signoff` command, which is its sign-off, and the tools that
[tools/README.rst](tools/README.rst) lists, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Only SIGNOFF PASS is signed off.
