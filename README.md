# Bankswallow-PPMRX

Bankswallow-PPMRX is a four-lane multipulse PPM symbol synchronizer and
demapper for free-space optical ground terminals, in IHP SG13G2 at
133.3 MHz. A photon front-end macro time-tags photons from 16 detector
pads. Each of the four hardened lanes bins its four pixels into 64 slots a
symbol, ranks the slots, steers its own slot clock with a PI loop, and hands
a k-of-64 decision to a shared demapper. The demapper writes one 32-bit
record a symbol through a two-port FIFO to a source-synchronous byte bus.
An SPI slave configures the chip and reads status and count windows.

<img src="doc/images/chip_final.png" alt="Routed chip" width="400">

## Targets and results

Every figure below is from the release run release-1.2 (commit ad55832,
`make signoff` from a clean checkout, [runs/release-1.2.rst](runs/release-1.2.rst)).
"Sign-off" names that run's whole sign-off of the level, and "own check" the
project's check that the same run ran on the routed 1.2 chip.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 7.5 ns | chip setup +0.373 ns, hold +0.083 ns; lane setup +0.592 ns, hold +0.070 ns; both modes, every corner | sign-off of each level |
| Flat timing across the hierarchy | no miss | setup +0.373 ns, hold +0.073 ns, both modes at slow and fast | own flat timing check |
| Clock insertion from the pad | under 3.5 ns | 1.982 ns at slow, both modes | same |
| Skew including the macro and the lanes | under 0.6 ns | 0.279 ns in func, 0.322 ns in shift, at slow | same; sign-off's `clock_skew_ns` 0.329 ns |
| Loop latency, last count write to NCO load | at most 32 cycles | 25 cycles | lane sign-off |
| Throughput at k = 4 | at least 316.0 Mb/s | 316.79 Mb/s at the pins, every lane enabled | chip sign-off |
| Record bus against `out_clk_fwd` | 4.5 ns setup, 1.0 ns hold | setup +1.473 ns, hold +0.750 ns at slow; +0.963 and +2.164 ns at fast | chip flow's bus report |
| Outline | at most 5.335e6 um2 | 2,332.80 x 2,286.90 um, 5.3349e6 um2 | chip sign-off, own utilization check |
| Utilization, flat | 52% | 52.3% | own utilization check |
| Static IR drop, core, summed over both levels | 3% | 0.694% | own IR check |
| Static IR drop, analog | 2% | `VDDA` 0.531%, `VSSA` 0.588% | same |
| Macro keep-out | 30 um, no cells or core routing | no cell and no Metal1 to Metal5 shape of another net | own keep-out check |
| Scan | four chains, balanced | 1,350 / 1,350 / 1,351 / 1,351 flops; shift simulation passes | own scan check |
| Metal-only ECO on the routed 1.1 chip | no cell added, removed, resized or moved; only Metal1 to Metal5 and vias | 0 removed, resized, moved; added 1 by sign-off's count (open, see below), 0 by the ECO stage's; 56 nets rerouted; no change below Metal1 or on the top metals | `[frozen]` of the chip's sign-off, ECO stage, `make chip-compare-1.2` |
| Spare cells | about 1 to 2% of each level's cells | lane 110 cells, all left; chip 120, of which 1.2 took 18; every register within 160 and 250 um of a group | own spare check |
| Equivalence of the routed netlists | proved | lane and 1.2 chip, exit 0 | equivalence proofs |
| Power, workload | none | chip 169.99 mW (pads 109.7 mW), lane 10.40 mW | sign-off of each level |
| Coverage | 90% lines and branches | lane 100.0% / 99.4%, chip 96.6% / 93.8% | same, and CI |
| Mutants | 26 of 30, 14 of 20 | lane 30 / 18, chip 29 / 18; hand-made: lock loss 26 of 26, lane enable 17 of 19 (the two survivors proved equivalent) | same, and CI; `make eco-mutants`, `make formal-lost` |
| Cells | about 30,000 | 28,608 at synthesis (lane 5,870 four times, chip 5,128) | sign-off of each level |

## Release 1.2

Release 1.2 is commit ad55832, made as a metal-only ECO on the routed 1.1
chip. It adds `EVENTS[5]`, a sticky front-end lock-loss event, with
`IRQ_ENABLE[5]` (reset 0), and reads `REVISION` as 0x0102. Every cell of
1.1 keeps its place and master, fill included; 18 spare cells are rewired
in Metal1 to Metal5 alone, and the three spare flip-flops among them are
made scan registers through their groups' multiplexers. The lane is 1.1's.

From a clean checkout of that commit with an empty `build/`, `make signoff`
rebuilt releases 1.0 and 1.1 exactly, applied the 1.2 stage and gave:

- lane: **SIGNOFF PASS** (30 checks);
- chip: **SIGNOFF OPEN**, not signed off. Every check passed, `[frozen]`
  with base layers, placement, top metals and clock tree among them, but
  the goal of 0 cells added stands open in `signoff/pending`: sign-off
  counts the spare high tie that drives `REVISION[1]` as added, because its
  output had no net in 1.1. The ECO stage's own comparison of all 62,883
  cells and the GDS comparison stand in for it;
- every own check and both equivalence proofs: pass.

The engineering changes are described in [doc/eco.rst](doc/eco.rst), and
the list of releases, with how to sign off each, in
[doc/releases.rst](doc/releases.rst).

The RTL, testbench, model and cases of release 1.2, with the netlists and
ECO stages that rebuild its layouts, are those of commit c254016, the last
main-line commit before release 2.0's RTL; `make signoff` at the head takes
that tree and signs it off. To rebuild and sign off release 1.0, 1.1 or 1.2
as it was released, check out its commit (86f1f35, 7c4394f or ad55832) and
run `make signoff` there.

## Release 2.0 (under way): the 150 MHz grade

Release 2.0 carries release 1.2's function with `REVISION` 0x0200 on a new
layout of every mask, on release 1.2's die, pad ring, bond-out and package,
and is to be signed off at two grades: 133.3 MHz under `signoff/chip.toml`
and `signoff/lane.toml`, and 150 MHz (a 6.666 ns core clock) under
`signoff/chip_150.toml` and `signoff/lane_150.toml`. It is not released.

<img src="doc/images/chip_2_0.png" alt="Routed 2.0 chip" width="400">

The RTL froze at commit 8595d56. Each lane gains two stages for the faster
grade: its binner registers the bin offsets ahead of the pixel select, and
its loop sums the low halves of the bin multiples in a cycle of their own.
The loop takes 26 cycles of its 32, and every decision and record comes one
core cycle later after its symbol than in release 1.2. Both levels are
synthesized from the RTL and laid out at 6.666 ns, with their spare cells,
scan flip-flops on the clock tree among them, designed into the base
layout. The figures below are from run signoff-2.0-1
([runs/signoff-2.0-1.rst](runs/signoff-2.0-1.rst)), on the layouts of
commit c07ebf8.

| Target (specification) | Limit | 133.3 MHz | 150 MHz |
|---|---|---|---|
| Setup and hold, lane | no miss | +0.485 / +0.052 ns | +0.411 / +0.052 ns |
| Setup and hold, chip | no miss | +0.879 / +0.090 ns | +0.351 / +0.090 ns |
| Flat timing, both modes, slow and fast | no miss | +0.796 / +0.054 ns | +0.252 / +0.054 ns |
| Clock insertion from the pad, both modes | under 3.5 ns | 2.011 ns | 2.011 ns |
| Skew with the macro and the lanes | under 0.6 ns | 0.265 ns func, 0.272 ns shift | same |
| Loop latency | at most 32 cycles | 26 | 26 |
| Throughput at k = 4 | 316.0 and 355.5 Mb/s | 316.79 Mb/s | 356.4 Mb/s |
| Utilization, flat | 52% | 53.6% | same layout |
| Static IR drop, core, both levels | 3% | 0.717% | 0.806% |
| Static IR drop, analog | 2% | 0.588% | 0.589% |
| Power, workload | none | chip 171.76 mW, lane 10.79 mW | chip 186.02 mW, lane 12.14 mW |
| Cells at synthesis | about 30,000 | 29,002 (lane 5,959 four times, chip 5,166) | same |
| Coverage, lines and branches | 90% | lane 100.0 / 99.4%, chip 96.7 / 94.0% | benches pass |
| Mutants | 26 of 30, 14 of 20 | lane 29 / 18, chip 29 / 18 | not run |
| Scan | four chains, balanced | 1,472 / 1,472 / 1,472 / 1,471 flops, shift simulation passes | same |

After that run the register file's loop-latency measurement changed (commit
82e12ca, for a failing property check, review row R20.2), and the chip was
laid out again with 15 spare groups and an ECO stage that aims setup
0.15 ns clear. On that chip layout sign-off's timing at 6.666 ns gives setup
+0.159 ns and hold +0.112 ns, the spare check passes (farthest register
227.7 um), global route leaves no overflow, the chip bench passes 12 of 12
at both grades, and `make formal-lost` passes 24 of 24. The figures are from run chip-2.0-2
([runs/chip-2.0-2.rst](runs/chip-2.0-2.rst)), at e5df372, and the picture
above is that layout. Its whole sign-off
runs have not been repeated; an earlier layout of the same RTL missed 6.666 ns
at sign-off by 0.035 ns on the demapper's lookup before the ECO margin.

Every check of the four configurations that judges the design passed:
timing in both modes at every corner, electrical rules, placement, routing,
antennas, the grid, IR drop, DRC, LVS, equivalence with the RTL, the
benches, coverage and mutants. The lane configurations end OPEN on their
`record` rows, because `runs/signoff.csv` still holds release 1.x's
figures, and the chip configurations on `record` and on `levels`, which
follows the lanes' verdicts. The project's own checks all pass at both
grades except the lane floorplan check's utilization target.

## Status

### Closed
- Specification, interface, design review table (DR1 to DR9, the slip
  command, R11.1 to R11.11 for release 1.1, R12.1 to R12.12 for release
  1.2, DR10 to DR13 for release 2.0), reference model and cases, integration
  notes and bond-out.
- RTL of both levels with release 2.0's stages, frozen at 8595d56. The lane
  bench has 12 runs and the chip bench 12, and all pass under sign-off on
  the 2.0 RTL at 7.5 and 6.666 ns, and on the routed 2.0 netlists (run
  signoff-2.0-1, where the lane bench had its first 11 runs; run
  `clamp_gains`, added after it, passed on the RTL at both grades). Every
  bench point that still assumes the 1.2 pipeline passed on the 2.0 RTL.
- Release 1.1's findings: the exchange of a dropped record between enabled
  lanes at a full FIFO (R11.3) is tested by run `enable_exchange`; the
  specification gives the exact bound on the demapper's service of a
  waiting decision, from which the enable runs are placed; the
  lost-decision mask's surviving mutants are proved equivalent on the RTL
  (`make formal-lost`); the strict antenna probe ran on the 1.2 GDS and
  found nothing.
- Releases 1.0 and 1.1 rebuilt exactly from their committed netlists, and
  release 1.2 as a metal-only stage on them, with no base-layer change.
- Own checks on the routed 1.2 chip, each seen to fail on its bad input:
  four-state reset simulation, scan shift through every chain (spare scan
  registers included), flat timing with insertion and skew in both modes,
  flat utilization and outline, keep-out, summed IR and current density,
  the proof of the false paths inside one clock, the spare cells' ties,
  loads and reach with the list of used spares, and the metal-only GDS
  comparison.
- `make signoff`, `make handoff` and `make bondout`. At the head,
  `make signoff` signs off release 1.2 from the tree of its last main-line
  commit, c254016, which gave the same layout files and verdicts as release
  1.2 in runs main-signoff-1 and main-signoff-2.
- Release 2.0's first part: both benches at both grades, the 150 MHz
  cases, the constraints and sign-off configurations of both grades, and
  the first timing at 6.666 ns (run grade-1).
- Release 2.0's second part (run signoff-2.0-1): the review of the pipeline
  change (rows R20.1 to R20.9), the two stages and their fixes, the model,
  cases and property proofs that follow them, synthesis of both levels from
  the RTL at 6.666 ns, new layouts of both levels on release 1.2's die with
  the spare cells in the base layout, one `func` mode for flow and
  sign-off, the lane's ECO stage, the pad ring and bond-out compared with
  release 1.2's (`make check-padring`), and whole runs of the four
  configurations with every own check at both grades.

### Open
- Release 2.0 is not signed off. Its four configurations end OPEN or FAIL
  only on rows of `signoff/pending`: `record` at every configuration,
  because `runs/signoff.csv` holds release 1.x's figures and no 150 MHz
  rows, and `levels` at the chip, which follows the lanes' verdicts.
  Release 2.0's release run records its figures.
- The lane floorplan check's utilization target (a row of
  `signoff/pending`): the placed 2.0 lane is at 76.3%, banks included,
  against 75%, with 107 new registers a lane and its spare groups on 1.2's
  outline. It routes with no rule violation and meets both grades.
- The loop-latency register's fix for 25-cycle symbols (row R20.2) has no
  run that measures the latency at the clamp. Row R20.1's fix has lane run
  `clamp_gains`, which fails on a lane whose filter takes the live gains.
- The hand-made mutants of the lane-enable and lock-loss logic
  (`make feature-mutants`) were not run on the 2.0 RTL, and the mutants of
  the 150 MHz configurations are not run.
- The lane bench's surviving mutant of the new multiples stage (bit 3 of the
  word in the low half of 5 times it) stays listed; the lane bench is
  locked.
- The front end's timing and its TDC's lock at 150 MHz are assumptions
  until its owners confirm them (integration notes).
- The benches still hold some cycle points of release 1.2 off the loop,
  and list every RTL file (verification plan, section Speed grades). All of
  them passed on the 2.0 RTL.
- Release 1.2's chip goal of 0 cells added (`signoff/pending` of its own
  tree, a limit of the sign-off command): the spare high tie counts as added
  once its output gets a net. Tried again on the 1.2 layout with the
  installed command on 2026-12-23, it still counts 1.
- The front end's views time `lock` against `clk`, so sign-off's crossing
  check does not see the lock synchronizer; the project's false-path proof
  checks that `lock` reaches only the synchronizer's first stage.
- The demapper's service bound of the specification (2k + 3 edges) rests on
  an exhaustive search of a register-level model that matches the RTL on
  random schedules; the property proofs show 19 edges with real lanes and
  21 against the handshake contract alone.
- Software written for 1.1 that writes ones to unlisted bits enables the
  lock-loss interrupt; the documents tell software to mask the registers.
- One drawn mutant survives in each level's `all` set and two in each
  level's control set, each with its reason in the verification plan,
  section Mutants.
- The chip's timing model leaves out the exceptions on internal pins, so it
  is pessimistic on those paths.
- In a two-state simulation from a random start, the lanes' RTL can keep
  random values in registers behind closed clock gates (verification plan,
  section Random starts).
- The die is 2,333 x 2,287 um against the plan's 2,000 um, because the pad
  ring is 380 um deep a side where the plan assumed about 230 um. It meets
  the outline that 52% utilization gives.
- The bond wires for a 10 x 10 mm QFN are 3.5 to 5.0 mm long and up to
  44.5 degrees from the side's normal (Bond-out), which no limit of this
  repository judges.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: testbenches, coverage and mutants of both levels, both levels' testbenches at 6.666 ns, model tests, both 2.0 levels from synthesis (the lane to its final layout, the chip through placement), equivalence, early sign-off, the floorplan check, the spare, pad ring and scan checks' bad cases, the own checks on the placed chip and the property proofs |
| `make signoff` | signs off release 1.2 from the tree of commit c254016 in `build/release-1.2`, until release 2.0 is cut |
| `make signoff-2.0` | builds both 2.0 levels from the RTL, runs the four sign-off configurations one at a time and every own check at both grades, and prints each verdict; `SIGNOFF_JOBS` (default 8) sets the sign-off command's cores |
| `make handoff` | collects the hand-off views and the front end's boundary reports under `build/handoff/` |
| `make bondout` | writes the bond-out table from the final layout |
| `make cases` | regenerates the testbench cases from the reference model, the chip's at both grades |
| `make bench-bad` | the testbench runs that must fail: a wrong revision, loop latency or period, and a lane case without its loop schedule |
| `make lane-final`, `make chip-final` | runs a level of release 2.0 from synthesis to its final layout |
| `make check-padring` | compares the chip's pad ring and bond-out with release 1.2's |
| `make feature-mutants` | runs the chip runs of the lane-enable and lock-loss logic on hand-made mutants of it |
| `make formal-lost` | proves on the RTL that no decision is lost, and each proof's bad case |
| `make checks` | the project's own checks on the routed chip; `CHECK_GRADE=133` or `150` sets the grade of the checks that depend on it |
| `make path-report-chip`, `make path-report-lane` | the worst paths and the exceptions for the run records |
| `make images` | the 2.0 layout pictures of this page |

The sign-off command `signoff` is a tool that the project needs; only its
SIGNOFF PASS verdict counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and the step that each runs are listed
in [tools/README.rst](tools/README.rst). `.ci/run` installs the Debian
packages the checks use and runs `make ci`.

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes for the package, board and front-end teams in
[doc/integration.rst](doc/integration.rst) with the bond-out in
[doc/bondout.rst](doc/bondout.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the design review table in
[doc/design_review.rst](doc/design_review.rst), the engineering changes of
releases 1.1 and 1.2 in [doc/eco.rst](doc/eco.rst), the list of releases in
[doc/releases.rst](doc/releases.rst), and
[runs/](runs/index.rst) records each run that decided something.
