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

Figures come from run `route-11`, a whole `make signoff SIGNOFF_ARGS="--record -j 6" CPUS=4-11 THREADS=8
DFT_CPUS=12-14` on a clean checkout of commit f2c65ad with an empty build folder (run record
`runs/route-11.rst`). It rebuilt the block from synthesis to GDS, wrote the hand-off views, passed
`make dft` and gave SIGNOFF PASS with 28 checks passed. Later commits change only documents and the
recorded figures. The bench figures are from the sign-off's bench check. Paths through the SRAMs are
estimates, because the macros have typical timing views only.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 889 ps, 27 ps uncertainty | +29.1 ps worst slack, all four modes | sign-off `slack` |
| Hold at FF | 8 ps uncertainty | +10.8 ps worst slack, all four modes | sign-off `slack` |
| APB and TCK | 200 MHz and 25 MHz, asynchronous | met, crossings bounded by one core period | sign-off `slack`, `crossings` |
| Port budgets | patch 355 ps, batch 445 ps, APB 45%, TAP and scan 40% | met | sign-off `slack` |
| Clock-gate enables | met at SS | worst bank gate +49.6 ps, lanes' gates +26.7 ps | sign-off `slack`, `make bank-slack` |
| Slew, capacitance, fanout | Liberty limits, 60 ps at every output | met | sign-off `electrical` |
| First batch after acceptance | at most 24 cycles | 24 cycles, the worst of 240 single patches of every domain and mode sent into an idle block | bench `workload` |
| Quad, integer, factor 16, generation | 37 cycles | 37 cycles | bench `workload` |
| Quad, integer, factor 16, output | about 48 cycles | 48 cycles | bench `workload` |
| Size | about 50,000 instances | 87,507 cells synthesized, 101,674 placed without taps and fill | synthesis, `make check-implementation` |
| Standard-cell area (release 1.1) | at most 14,500 um² | 14,463 um², 8.3% less than 15,774 um² in `route-4`; met | sign-off `cell_area_um2`, `make area-breakdown` |
| Power, sustained maximum-factor section (release 1.1) | at most 49.7 mW | 39.83 mW (55.18 mW in `route-4`) | sign-off `power` |
| Idle power, clock running and no patch (release 1.1) | measured | 18.36 mW | `make idle-power` |
| Vt mix | SLVT at most 32% of cells | 12.1% | `make check-implementation` |
| Outline | rectangle 1.6:1 at the die, at most 39,102 um², 56% utilization (no lower than 55.5%) | die 241.920 x 151.200 um (1.6000:1, 36,578 um²), 55.83% with taps | `make check-implementation`, sign-off `goals` |
| Pin sides and macros | patch west, batch east, APB, TAP and scan south | as planned, macros R0 or MY | `make check-implementation` |
| Layers | signals M1 to M7, power on M8 and M9 | signals on M2 to M7 | sign-off `routing` |
| Global route | no overflow | none, after the first and the incremental route | `make grt`, runs/route-11.rst |
| Scan | 24 chains within one flop | 683 to 684 flip-flops, 5 lockup latches, reordered by clock leaf after the tree | `make scan-chains` |
| Scan shift on the final netlist | every chain | passes | `make scan-shift` |
| BIST through the TAP on the final netlist | March, all eight macros | passes in 5,116 `clk` cycles, and a faulty bank is reported | `make bist-tap`, `make bist-tap-fault` |
| Control outputs after reset | none unknown, four-state | none unknown, `tck` stopped | `make reset-x` |
| Final netlist against the RTL | equal | 16,471 of 16,477 registers' next states proved, 6 rest on its 64 random runs of 20,000 cycles (no difference); index slices also by drawn states (4,000, no mismatch, bad model rejected) | sign-off `rtl`, `make index-slice-check` |
| RTL from drawn and all-ones start states | bench passes | 48 of 48 runs pass, a register left without its reset fails | `make bench-starts`, `make bench-starts-bad` |
| Static IR drop | 3% at 1.25 times the workload's power (2.4% at its own) | VDD 0.88%, VSS 0.91% at 39.8 mW (TT, sustained maximum-factor section); 1.13% at 1.25 times that power | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's | pass (ASAP7 has no LVS deck, wiring traced) | sign-off `drc`, `lvs` |
| Hand-off views | read back by the integrating level | pass at SS and FF | `make handoff-check`, `make check-abstract` |
| Hold buffers (release 1.1) | counted by cause | 6,390 (403.4 um², delay cells HB1xp67 to HB4xp67): 211 at macro inputs, 43 between `clk` and `pclk`, 4,654 on shift paths, 1,482 other | `make hold-buffers` |
| Clock trees | no target set | `clk` 220.1 to 264.3 ps, skew 44.2 ps; `pclk` 97.6 to 106.7 ps | `make clock-report` |

## Status

Release 1.0 is commit bba042c, the layout of run `route-3`. Its release run, `release-1` (run record
`runs/release-1.rst`), took two steps on a clean checkout with an empty build folder and 8 layout
threads: `make signoff` (SIGNOFF PASS with 29 checks passed) and then `signoff run
signoff/tess_expander.toml --release` on the same build (SIGNOFF PASS with the same 29).

Release 1.1 recovers area and power. Control registers keep their synchronous reset, data registers
whose readers a reset register qualifies have none, and banks that load under one enable take their
clock from gates of 32 to 64 flip-flops, 253 clock gates in all against 20 before (the plan, section
Register classes and clock gates). The scan chains are reordered within themselves by clock leaf once
the tree is built, and the die is derived again from the smaller netlist. The run records
`breakdown-1`, `floorplan-3`, `gating-1`, `route-5` to `route-9` give the breakdown of `route-4`, the
outline trials, the layouts tried and the final figures.

Run `route-5` of commit bcf6a57 passed 27 checks; its `rtl` check could not read four unpacked arrays
written on per-entry gates, which commit 3377809 packs. On that RTL (`route-6`) and on `route-7` the
`rtl` check found the 384 index-slice registers of the connectivity unit different from the RTL and
named no cause, while the project's probes found them equal. Their next state is computed through
`connectivity_slot`, the only module with unpacked array ports; commit 1594a3a packs those ports,
without a change of behaviour (proved module against module), and `route-8` took the new RTL to a whole
sign-off: SIGNOFF PASS, 28 checks passed, `make dft` passed. The one-row-taller die that the new
netlist gives moved the index buffers one gcell east and left two global-route edges over at the north
buffer's corner, which holding back a tenth of M6 instead of a quarter clears (six trials in the run
record), at 14,967 um² of cells.

`route-9` reached the area target. Commit 1e70d21 keeps the packed ports but rebuilds the two-entry
arrays inside the slot (proved equal per `SLOT`), which synthesizes to `route-7`'s netlist and takes
back 63 um². Commit ccdedd1 lets the layout's repair take the fractional-drive cells (NAND2xp5,
AOI21xp5, the HB1xp67 to HB4xp67 delay cells and the like), which the flow had barred, and spend slack
beyond its margins on area: logic fell by 335 um² and the hold buffers by 187 um² against `route-8`,
with no router marker. The final cells then fell short of the floorplan's planned growth, and commit
dd1d512 derives the die from a factor measured on that layout, taps included: 543 rows, 55.96%. The
run record gives the nine trials.

Six defects were then found on `route-9`'s RTL and mended, each with a bench run (for the log check
a bad input) that fails before its mend and passes after it (run record `route-10`). `hs_ready` now falls once 256 records are held
between acceptance and retirement, where 258 were taken before. Resends carry a two-bit patch number,
so a later patch's resends no longer enter a held patch's vertex stream, and step tables are named
by a sequence of patches with rows, so an isoline no longer takes the step of one four patches before
it across culled records. The TAP raises the memory-test request and loads its instruction on the
falling edge of `tck` in Update-DR and Update-IR, so a request stands when `tck` stops there. A
triangle's inner rings take their third from the factor unit with the descriptor, and a last vertex
beat leaves with its closing group, so the worst first batch over 240 single patches falls from 29
to 24 cycles. The flow's log check stops on one unconstrained endpoint or one port without a budget,
as on many. `route-10` took the mends through a new layout and a whole sign-off: SIGNOFF PASS, 28
checks passed, `make dft` passed, with the area target met by 11 um² but one global-route edge one
track over at the north index buffer's lower corner. Commit f2c65ad holds back less of the lightly
used vertical layers M5 and M7, which gives that corner the track, and `route-11` took it through a
second whole run: SIGNOFF PASS with 28 checks passed, `make dft` passed, no edge over at either
global route and 14,463 um² of cells. `runs/signoff.csv` holds `route-11`'s figures.

Release 1.1 is not declared, and no release run was made. The release bars admit nothing open, and
`tb/pending` lists mutant survivors 16, 107 and 109 (see Open), which need bench runs that have not
been written. A release run would also take a second whole run from the commit that holds
`route-11`'s figures.

Closed: release 1.0 and its release run, SIGNOFF PASS at release 1.1's RTL with the six mends
(`route-11`), the area and power targets of release 1.1 and the idle power (`route-11`), global
routing without overflow (`route-11`), the first
batch within 24 cycles for every patch measured, the die derived at 56% with the taps counted, the
RTL with register classes and bank gates, the bench from drawn and all-ones start states, coverage and
the mutant thresholds, the layout to GDS in every mode at both corners, production test on the final
netlist (scan shift through all 24 chains, memory test through the TAP, four-state reset, capture of a
macro's write data), the hand-off views and their read-back, and the implementation figures in the
table above.

Open:

- Release 1.1. Not declared: `tb/pending` holds mutant survivors 16, 107 and 109, which the release
  bars do not admit, and no release run was made.
- First batch. The worst patch measured takes exactly 24 cycles, so the goal has no margin: its
  eighth vertex lies in its sixth row, and each row takes a cycle in the planner.
- Sign-off's `rtl` check proves 16,471 of the 16,477 registers' next states; six (bit 8 of one
  divider's partial remainder, `pd_sa[102]`, `pd_sa[31]` and three more of the factor unit) rest on
  its 64 random runs of 20,000 cycles.
- Mutants. The check passes with 27 of 30 mutants caught in the whole draw and 17 of 20 in the
  control draw. Every survivor differs from the RTL at its own module's outputs (`make proofs`,
  tests/proofs, not run as a whole on the final RTL; see run record `route-10`). Survivors 16, 107 and 109
  (the last two numbered 106 and 108 in the final RTL's draw, the same mutations) would be caught by bench runs that
  have not been written, and `tb/pending` lists them. Survivors 0, 8 and 98 are argued not to reach
  the block's pins, with no proof at the top level. Mutant 0 was set aside by sign-off's own rule in
  `route-9` only.
- Start states. The bench compares port values only in valid beats, so it cannot catch a register
  wrongly put in the data class when only its port values outside those beats change. A probe that
  removed the reset of the index buffer's `e_slot` was not caught. The data class of each register
  rests on reading the RTL.
- Size. The netlist is 87,507 cells against the estimate of 50,000 (within sign-off's ceiling of
  150,000). The run records `trial-1` and `breakdown-1` give the breakdown.
- A stream of factor-1 triangles is accepted once every 5.78 cycles (bench figure
  `small_patch_cycles`). No target of the specification is set on this rate.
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
check. It takes about 20 minutes on four free cores. Beside a whole sign-off the two can need more
memory than a machine of 47 GB has.

`make signoff` rebuilds everything from a clean checkout to GDS (about 10 minutes on 8 cores), writes
the hand-off views (`make handoff`: LEF, Liberty and SPEF by corner, netlist, SDC by mode), runs the
production-test and implementation checks on the final netlist (`make dft`) and then the whole sign-off
(one and a half to two and a half hours, up to 38 GB; `route-10` took about 90 minutes with `make dft`, `route-11` about 100 minutes). Run nothing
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
