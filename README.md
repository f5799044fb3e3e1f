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

Figures come from run `route-4`, a whole `make signoff SIGNOFF_ARGS="--record -j 6"` on a clean
checkout of commit fd97281 with an empty build folder: it rebuilt the block from synthesis to GDS,
wrote the hand-off views, passed `make dft` and gave SIGNOFF PASS. The bench figures are from the
sign-off's bench check. Paths through the SRAMs are estimates, because the macros have typical timing
views only.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 889 ps, 27 ps uncertainty | +28.4 ps worst slack, all four modes | sign-off `slack` |
| Hold at FF | 8 ps uncertainty | +9.5 ps worst slack, all four modes | sign-off `slack` |
| APB and TCK | 200 MHz and 25 MHz, asynchronous | met, crossings bounded by one core period | sign-off `slack`, `crossings` |
| Port budgets | patch 355 ps, batch 445 ps, APB 45%, TAP and scan 40% | met | sign-off `slack` |
| Slew, capacitance, fanout | Liberty limits, 60 ps at every output | met | sign-off `electrical` |
| First batch after acceptance | at most 24 cycles | 18 cycles | bench `workload` |
| Quad, integer, factor 16, generation | 37 cycles | 37 cycles | bench `workload` |
| Quad, integer, factor 16, output | about 48 cycles | 48 cycles | bench `workload` |
| Size | about 50,000 instances | 97,176 cells synthesized, 109,523 placed without taps and fill | synthesis, `make check-implementation` |
| Vt mix | SLVT at most 32% of cells | 11.8% | `make check-implementation` |
| Outline | rectangle 1.6:1 at the die, at most 39,102 um², 56% utilization | die 249.696 x 156.060 um (1.6000:1, 38,968 um²), 55.88% | `make check-implementation`, sign-off `goals` |
| Pin sides and macros | patch west, batch east, APB, TAP and scan south | as planned, macros R0 or MY | `make check-implementation` |
| Layers | signals M1 to M7, power on M8 and M9 | signals on M2 to M7 | sign-off `routing` |
| Global route | no overflow | none, after the first and the incremental route (24 edges in `route-2`, 2 in `route-3`) | `make grt`, runs/floorplan-2.rst |
| Scan | 24 chains within one flop | 683 to 684 flip-flops, 3 lockup latches | `make scan-chains` |
| Scan shift on the final netlist | every chain | passes | `make scan-shift` |
| BIST through the TAP on the final netlist | March, all eight macros | passes in 5,139 `clk` cycles, and a faulty bank is reported | `make bist-tap`, `make bist-tap-fault` |
| Control outputs after reset | none unknown, four-state | none unknown, `tck` stopped | `make reset-x` |
| Static IR drop | 3% at 1.25 times the workload's power (2.4% at its own) | VDD 1.08%, VSS 1.09% at 55.2 mW (TT, sustained maximum-factor section), 1.42 W/mm² over the die; 1.36% at 1.25 times that power | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's | pass (ASAP7 has no LVS deck, wiring traced) | sign-off `drc`, `lvs` |
| Hand-off views | read back by the integrating level | pass at SS and FF | `make handoff-check`, `make check-abstract` |
| Clock trees | no target set | `clk` 230 to 266 ps, skew 36.3 ps; `pclk` 103 to 117 ps; `tck` 81 to 87 ps | `make clock-report` |

## Status

The RTL is frozen at commit 6fdb394, and later commits changed no RTL. The outline is derived by the
floorplan script from the frozen netlist: the die is 1.6:1 and within the specification's area of
39,102 um², 562 rows of 4,544 sites inside a 2.16 um margin.

Release 1.0 is commit bba042c, the layout of run `route-3`. Its release run, `release-1` (run record
`runs/release-1.rst`), took two steps on a clean checkout with an empty build folder and 8 layout
threads: `make signoff` (SIGNOFF PASS with 29 checks passed) and then `signoff run
signoff/tess_expander.toml --release` on the same build (SIGNOFF PASS with the same 29).

After the release, the M7 strap pairs were moved off the last columns of the index buffers' lanes
(run record `floorplan-2`), and global routing now leaves no edge over its capacity. Run `route-4`,
the whole sign-off of that layout at commit fd97281 (SIGNOFF PASS with 28 checks passed, the lock
check among them, `dft: passed`, 2 h 41 min, 32.8 GB), gave the figures in the table, and
`runs/signoff.csv` holds them for the next release run to judge against. No release run has been
made of this layout. The commits after fd97281 change documents and run records, and the capture
site script of `make dft` with a new target, `make scan-capture-macros`. The script finds the same
site on `u_index0` as before, and `make dft` from commit fdffd4a passed again on `route-4`'s build.
No whole sign-off ran after them.

Closed: release 1.0 and its release run, global routing without overflow, the RTL, bench, coverage
and mutants, the layout to GDS in every mode at both corners, production test on the final netlist
(scan shift through all 24 chains, memory test through the TAP, four-state reset, capture of a
macro's write data), the hand-off views and their read-back, and the implementation figures in the
table above.

Open, and listed here because no sign-off check fails on them:

- Size. The netlist is 97,176 cells against the estimate of 50,000 (within sign-off's ceiling of
  150,000). The walk core alone is about 50,000 cells, and each register bit costs about three cells
  in this library. The run record `trial-1` gives the breakdown.
- Factor-1 patches are accepted once every 6.93 cycles (bench figure `small_patch_cycles`), because
  the factor unit takes six cycles a patch. The plan's review (case 12) expected a bypass to reach
  one every two cycles. No target of the specification is set on this rate.
- Mutants. In run `route-4` the check passes with 28 of 30 mutants caught in the whole draw and 18 of
  20 in the control draw. Four survivors remain (the row planner's and the connectivity unit's idle
  flags, the vertex packer's mid-beat flag, a ring comparison in the row planner); they are argued
  equivalent from the RTL in the test note, with no proof run.
- Test mode at RTL. A unit testbench (`make wrapper-test`) checks the test-mode read data of each
  wrapper module on its own against the interface table, and the top-level bench checks the two index
  buffers' pattern through the ports. How the top level connects the inputs of the store and
  reuse-cache instances is checked at RTL by neither, because their read data reaches the ports only
  through store fetches and corner reads, and sign-off's design check fails a bench that reaches
  inside the design.
- Production test. `make dft` simulates one fault site in capture (write-data bit 17 of `u_index0`).
  `make scan-capture-macros` on run `route-4`'s netlist caught bit 17 of every macro's write data,
  through the test-mode pattern for the index buffers and the patch store, and through other logic
  for the reuse cache, whose pattern no capture has exercised. No pattern generation has been run,
  so the stuck-at coverage of the scan patterns is not measured.
- Every figure through the SRAMs is an estimate, because their timing views are typical only and
  their power is what their Liberty states. Hold slack is +9.5 ps, and an integrating level should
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

It runs the reference model's tests, the unit testbench of the macro wrappers, sign-off's lock,
design and bench checks (with coverage and mutants), synthesis through global placement with its own
checks, the equivalence of the placed netlist with the RTL, the floorplan check and sign-off's early
check. It takes about 20 minutes on four free cores (33 minutes on three cores beside a whole
sign-off).

`make signoff` rebuilds everything from a clean checkout to GDS (about 10 minutes on 8 cores), writes
the hand-off views (`make handoff`: LEF, Liberty and SPEF by corner, netlist, SDC by mode), runs the
production-test and implementation checks on the final netlist (`make dft`) and then the whole sign-off
(about two and a half hours, up to 38 GB). Set `CPUS` and `THREADS` to pin the layout's cores. A layout
repeats exactly, and every run above used `THREADS=8`.

On a finished layout, `make handoff-check` reads the hand-off views back as the integrating level does,
`make picture` draws `doc/layout.png` (placement by unit), `make congestion-picture` maps the global
route's demand, `make hold-buffers` counts hold buffers by cause, `make scan-capture-macros` captures
a write-data bit of every macro on the final netlist, and, after the whole sign-off,
`make integration-figures` prints the figures of the integration notes and `scripts/worst_paths.py`
lists the worst endpoints of each mode and corner.

The project needs the installed `signoff` command, which is its sign-off, and the tools that
[tools/README.rst](tools/README.rst) lists, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Only SIGNOFF PASS is signed off.
