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

Figures come from run `route-15`, a whole `make signoff SIGNOFF_ARGS="--record -j 6" CPUS=4-11 THREADS=8
DFT_CPUS=12-14` on a clean checkout of commit 3d617a3 with an empty build folder (run record
`runs/route-15.rst`). It rebuilt the block from synthesis to GDS, wrote the hand-off views, passed
`make dft` and gave SIGNOFF PASS with 28 checks passed. Later commits change documents and the
recorded figures. The bench figures are from the sign-off's bench check. Paths through the SRAMs are
estimates, because the macros have typical timing views only.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 889 ps, 27 ps uncertainty | +25.1 ps worst slack, all four modes | sign-off `slack` |
| Hold at FF | 8 ps uncertainty | +13.3 ps worst slack, all four modes | sign-off `slack` |
| APB and TCK | 200 MHz and 25 MHz, asynchronous | met, crossings bounded by one core period | sign-off `slack`, `crossings` |
| Port budgets | patch 355 ps, batch 445 ps, APB 45%, TAP and scan 40% | met | sign-off `slack` |
| Clock-gate enables | met at SS | worst bank gate +92.4 ps, lanes' gates +35.2 ps | sign-off `slack`, `make bank-slack` |
| Slew, capacitance, fanout | Liberty limits, 60 ps at every output | met | sign-off `electrical` |
| First batch after acceptance | at most 24 cycles | 24 cycles, the worst of 7,394 single patches sent into an idle block: every domain and mode, every combination of edge counts 1 to 5 against inside counts 2 to 4, and uneven factors; the run fails a patch over 24 | bench `workload` |
| Quad, integer, factor 16, generation | 37 cycles | 37 cycles | bench `workload` |
| Quad, integer, factor 16, output | about 48 cycles | 48 cycles | bench `workload` |
| Size | about 50,000 instances | 86,765 cells synthesized, 99,854 placed without taps and fill | synthesis, `make check-implementation` |
| Standard-cell area (release 1.1) | at most 14,500 um² | 14,417 um², 8.6% less than 15,774 um² in `route-4` | sign-off `cell_area_um2`, `make area-breakdown` |
| Power, sustained maximum-factor section (release 1.1) | at most 49.7 mW | 39.99 mW (55.18 mW in `route-4`) | sign-off `power` |
| Idle power, clock running and no patch (release 1.1) | measured | 18.32 mW | `make idle-power` |
| Vt mix | SLVT at most 32% of cells | 12.6% | `make check-implementation` |
| Outline | rectangle 1.6:1 at the die, at most 39,102 um², 56% utilization (no lower than 55.5%) | die 241.488 x 150.930 um (1.6000:1, 36,448 um²), 55.92% with taps | `make check-implementation`, sign-off `goals` |
| Pin sides and macros | patch west, batch east, APB, TAP and scan south | as planned, macros R0 or MY | `make check-implementation` |
| Layers | signals M1 to M7, power on M8 and M9 | signals on M2 to M7 | sign-off `routing` |
| Global route | no overflow | none, after the first and the incremental route | `make grt`, runs/route-15.rst |
| Scan | 24 chains within one flop | 683 to 684 flip-flops, 2 lockup latches, reordered by clock leaf after the tree | `make scan-chains` |
| Scan shift on the final netlist | every chain | passes | `make scan-shift` |
| BIST through the TAP on the final netlist | March, all eight macros | passes in 5,116 `clk` cycles, and a faulty bank is reported | `make bist-tap`, `make bist-tap-fault` |
| Control outputs after reset | none unknown, four-state | none unknown, `tck` stopped | `make reset-x` |
| Final netlist against the RTL | equal | 16,464 of 16,477 registers' next states proved, 13 rest on its 64 random runs of 20,000 cycles (no difference); index slices also by drawn states (4,000, no mismatch, bad model rejected) | sign-off `rtl`, `make index-slice-check` |
| RTL from drawn and all-ones start states | bench passes | 48 of 48 runs pass, a register left without its reset fails | `make bench-starts`, `make bench-starts-bad` |
| Static IR drop | 3% at 1.25 times the workload's power (2.4% at its own) | VDD 0.75%, VSS 0.88% at 40.0 mW (TT, sustained maximum-factor section); 1.09% at 1.25 times that power | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's | pass (ASAP7 has no LVS deck, wiring traced) | sign-off `drc`, `lvs` |
| Hand-off views | read back by the integrating level | pass at SS and FF | `make handoff-check`, `make check-abstract` |
| Hold buffers (release 1.1) | counted by cause | 5,653 (351.2 um²): 195 at macro inputs, 55 between `clk` and `pclk`, 3,919 on shift paths, 1,484 other | `make hold-buffers` |
| Clock trees | no target set | `clk` 232.1 to 271.3 ps, skew 39.2 ps; `pclk` 72.3 to 80.3 ps | `make clock-report` |

## Status

Release 1.0 is commit bba042c, the layout of run `route-3`. Its release run, `release-1` (run record
`runs/release-1.rst`), took two steps on a clean checkout with an empty build folder and 8 layout
threads: `make signoff` (SIGNOFF PASS with 29 checks passed) and then `signoff run
signoff/tess_expander.toml --release` on the same build (SIGNOFF PASS with the same 29).

Release 1.1 recovers area and power and mends the defects found since release 1.0. Control registers
keep their synchronous reset, data registers whose readers a reset register qualifies have none, and
banks that load under one enable take their clock from gates of 32 to 64 flip-flops (the plan,
section Register classes and clock gates). The scan chains are reordered within themselves by clock
leaf once the tree is built, a stretch cut in two wherever its leaf order would step past the lockup
distance, and the die is derived from the netlist with the taps counted.
`hs_ready` falls once 256 records are held between acceptance and retirement. Resends carry a two-bit
patch number, and step tables are named by a sequence of the patches that send rows. The TAP loads
its instruction and raises the memory-test request on the falling edge of `tck` in Update-IR and
Update-DR. A triangle's inner rings take their third from the factor unit with the descriptor. The
planner sends a row to the point dealer a cycle before it plans the row's operation wherever the row
needs nothing that only planning gives, and the merge sends a short patch's last position once no row
follows, so every patch measured sends its first beat within 24 cycles of acceptance (the plan,
section Latency to the first batch).

Run `route-15`, a whole `make signoff` on a clean checkout of commit 3d617a3 with an empty build
folder, took this RTL from synthesis to GDS: SIGNOFF PASS with 28 checks passed and `make dft`
passed, with the figures of the table above. The run records `breakdown-1`, `floorplan-3`, `gating-1`
and `route-5` to `route-15` give the trials and layouts on the way. `runs/signoff.csv` holds
`route-15`'s figures. The final layout needs no ECO or metal-change script, and none of an earlier
layout is in the tree.

Release 1.1 is not declared, and no release run was made. The release bars admit nothing open, and
`tb/pending` lists mutant survivors 16, 107 and 109 (see Open), which need bench runs that have not
been written. A release run would also take a second whole run from the commit that holds
`route-15`'s figures.

Closed: release 1.0 and its release run; SIGNOFF PASS at release 1.1's RTL with every mend
(`route-15`); the area and power targets of release 1.1 and the idle power; global routing without
overflow at the first and the incremental route; the first batch within 24 cycles for every patch
measured; the die derived at 56% with the taps counted; the RTL with register classes and bank gates;
the bench from drawn and all-ones start states; coverage and the mutant thresholds, with the
survivors' miters run on the final RTL; the layout to GDS
in every mode at both corners; production test on the final netlist (scan shift through all 24
chains, memory test through the TAP, four-state reset, capture of a macro's write data); the hand-off
views and their read-back; and the implementation figures in the table above.

Open:

- Release 1.1. Not declared: `tb/pending` holds mutant survivors 16, 107 and 109, which the release
  bars do not admit, and no release run was made.
- First batch. The worst patches measured take exactly 24 cycles, so the goal has no margin. They are
  192 quads whose edges are one segment but for one, whose eighth vertex, or last, lies in their
  seventh operation after rows without points; each operation takes a planner cycle. The bench
  measures 7,394 chosen patches, not every factor set.
- Sign-off's `rtl` check proves 16,464 of the 16,477 registers' next states; 13, all in the factor
  unit (bit 7 of six dividers' partial remainders, four bits of `pd_sa` and three of `pd_sb`), rest
  on its 64 random runs of 20,000 cycles, which found no difference.
- Mutants. The check passes with 27 of 30 mutants caught in the whole draw and 17 of 20 in the
  control draw (one of them by a hang). The survivors are 0, 8, 16, 98, 106 and 108. Survivors 16,
  106 and 108 (numbered 107 and 109 in `route-9`'s draw and in `tb/pending`, the same mutations)
  would be caught by bench runs that have not been written. Survivors 0, 8 and 98 are argued not to
  reach the block's pins, with no proof at the top level. `make proofs` (tests/proofs), run as a whole
  on commit 5336b39, shows each survivor's mutant different from the RTL at its own module's outputs
  and each unchanged copy equal, as expected.
- Start states. The bench compares port values only in valid beats, so it cannot catch a register
  wrongly put in the data class when only its port values outside those beats change. A probe that
  removed the reset of the index buffer's `e_slot` was not caught. The data class of each register
  rests on reading the RTL.
- Size. The netlist is 86,765 cells against the estimate of 50,000 (within sign-off's ceiling of
  150,000). The run records `trial-1` and `breakdown-1` give the breakdown.
- Small patches. With `hs_valid` and `ds_ready` held high, a stream of triangles whose factors are
  all 1 is accepted once every 5.9 cycles, and once every 7.0 in fractional even partitioning, where
  factor 1 is clamped to two segments (run record `route-13`). The bench figure `small_patch_cycles`,
  5.78, times a stream whose modes are drawn at random. No target of the specification is set on
  this rate.
- Test mode at RTL. A unit testbench (`make wrapper-test`) checks the test-mode read data of each
  wrapper module on its own against the interface table, and the top-level bench checks the two index
  buffers' pattern through the ports. How the top level connects the inputs of the store and
  reuse-cache instances is checked at RTL by neither, because their read data reaches the ports only
  through store fetches and corner reads, and sign-off's design check fails a bench that reaches
  inside the design.
- Production test. `make dft` simulates one fault site in capture (write-data bit 17 of `u_index0`).
  No pattern generation has been run, so the stuck-at coverage of the scan patterns is not measured.
  `make scan-capture-macros` was last run on `route-4`'s netlist.
- Every figure through the SRAMs is an estimate, because their timing views are typical only and
  their power is what their Liberty states.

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

It runs the log check on its one-miss excerpts (`make log-check-bad`), the reference model's tests,
the unit testbench of the macro wrappers, sign-off's lock,
design and bench checks (with coverage and mutants), the bench from drawn and all-ones start states
(`make bench-starts` and its bad input), synthesis through global placement with its own
checks, the equivalence of the placed netlist with the RTL, the index-slice check on the placed
netlist (`make ci-index-slice`), the floorplan check and sign-off's early
check. It takes about 25 minutes on four free cores. Beside a whole sign-off the two can need more
memory than a machine of 47 GB has.

`make signoff` rebuilds everything from a clean checkout to GDS (about 10 minutes on 8 cores), writes
the hand-off views (`make handoff`: LEF, Liberty and SPEF by corner, netlist, SDC by mode), runs the
production-test and implementation checks on the final netlist (`make dft`) and then the whole sign-off
(one and a half to two and a half hours, up to 38 GB; `route-15` took about 95 minutes with `make dft`). Run nothing
large beside it: a CI run started beside one of `route-9`'s sign-offs had it ended by the memory limit. Set `CPUS` and `THREADS` to pin the layout's cores. A layout
repeats exactly, and every run above used `THREADS=8`.

On a finished layout, `make handoff-check` reads the hand-off views back as the integrating level does,
`make picture` draws `doc/layout.png` (placement by unit), `make congestion-picture` maps the global
route's demand, `make hold-buffers` counts hold buffers by cause, `make area-breakdown` sums area and power by unit
and cell class, `make bank-slack` lists each clock gate's enable slack and lead, `make index-slice-check` evaluates
the index slices' next state in the final netlist against the RTL, `make idle-power`
measures the power with no patch sent, `make proofs` runs the mutant survivors' miters, `make scan-capture-macros` captures
a write-data bit of every macro on the final netlist, and, after the whole sign-off,
`make integration-figures` prints the figures of the integration notes and `scripts/worst_paths.py`
lists the worst endpoints of each mode and corner.

The project needs the installed `signoff` command, which is its sign-off, and the tools that
[tools/README.rst](tools/README.rst) lists, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Only SIGNOFF PASS is signed off.
