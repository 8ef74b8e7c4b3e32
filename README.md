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

The RTL, testbench, model and cases in `rtl/`, `tb/`, `model/` and `tests/`
are release 1.2's. The 1.0 layouts are built from the netlists committed
under `netlists/release-1.0` and the 1.1 chip patch from
`netlists/release-1.1`, so the chain 1.0, 1.1, 1.2 is rebuilt exactly from
this commit. To rebuild and sign off release 1.0 or 1.1 as it was released,
check out its commit (86f1f35 or 7c4394f) and run `make signoff` there.

## Release 2.0 (under way): the 150 MHz grade

Release 2.0 will carry release 1.2's function with `REVISION` 0x0200 on a
new layout of every mask, signed off at two grades on the same die, pads
and package: 133.3 MHz under `signoff/chip.toml` and `signoff/lane.toml`,
and 150 MHz (a 6.666 ns core clock) under `signoff/chip_150.toml` and
`signoff/lane_150.toml`, each with its locked limits. Until the 2.0 layout
exists, these configurations point at the 1.2 layouts. The RTL is still
1.2's; the changes for speed come next. What is in place:

- Both testbenches serve both grades and are held as they stand for
  release 2.0. The chip bench takes the expected `REVISION`, the loop
  latency and the period from its cases' release file, the lane bench its
  loop schedule from its cases, and every time from `+period_ns`
  (verification plan, section Speed grades). `make bench-bad` shows a wrong
  revision, loop latency, period and a missing loop schedule fail.
- `make cases` writes the chip cases at 6.666 ns under
  `tests/cases/chip_150/`; the lane cases serve both grades.
- On the 1.2 RTL every run passes at both periods: lane 11 of 11, chip 12
  of 12, and the chip's runs on the routed netlists at 6.666 ns (24 of 24).
  The workload run gives 356.40 Mb/s at 6.666 ns (limit 355.5), and the
  stall run holds a 63-symbol stall, 13.44 us, the figure that the
  specification now gives.
- The `func` constraints of each level take the period from `CORE_PERIOD`,
  every crossing bound is one core period, the lane's port split is written
  for each grade, `scan_en` is held low in sign-off's `func` sessions, and
  the shared `shift` bounds are 6.666 ns. Release 1.x keeps its own
  constraints under `constraints/release-1/`.
- Run grade-1 (`make grade-1`, at 63219ee and again at 259a7f3) timed the
  routed 1.2 layouts at 6.666 ns. Worst setup at the slow corner: lane
  -0.181 ns at sign-off (binner, loop and ranker; 46 endpoints), chip
  -0.260 ns at sign-off (the register file's ECO read of bit 5), chip flat
  -0.304 ns. Hold and mode `shift` pass. With `scan_en` low the crossing
  bounds keep +4.978 ns. [runs/grade-1.rst](runs/grade-1.rst) gives each
  class's worst path, its cause and fix, and where the plan's slack table
  was wrong.
- The specification's section Speed grades, the integration notes and the
  review rows DR10 to DR13 give what scales with the period.

## Status

### Closed
- Specification, interface, design review table (DR1 to DR9, the slip
  command, R11.1 to R11.11 for release 1.1, R12.1 to R12.12 for release
  1.2, DR10 to DR13 for release 2.0), reference model and cases, integration
  notes and bond-out.
- RTL of both levels with release 1.2's lock-loss event. The lane bench has
  11 runs and the chip bench 12, and all pass in the simulator and under
  sign-off, on the RTL and on the routed netlists, at 7.5 and 6.666 ns.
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
  `make signoff` still rebuilds and signs off release 1.2 with the same
  layout files and verdicts (run main-signoff-1 from a clean checkout of
  63219ee, and main-signoff-2 at c51fe3c with both benches as they now
  stand).
- Release 2.0's first part: both benches at both grades, the 150 MHz
  cases, the constraints and sign-off configurations of both grades, and
  the first timing at 6.666 ns (section Release 2.0).

### Open
- Release 2.0: the lane fails at 6.666 ns in its binner, loop and ranker,
  and the chip on one register read (run grade-1). The RTL stage in the
  binner, the loop's multiples and the new layout come next. Each miss of
  the 150 MHz configurations on the 1.2 layouts is a row of
  `signoff/pending` with its figure: lane setup -0.181 ns, chip setup
  -0.260 ns, the lanes' minimum period -0.273 ns, the chip's `levels`, and
  `record` at both levels until 2.0's first recorded sign-off.
- The front end's timing and its TDC's lock at 150 MHz are assumptions
  until its owners confirm them (integration notes).
- The benches still hold some cycle points of release 1.2 off the loop,
  and list every RTL file (verification plan, section Speed grades).
- The 1.2 chip's goal of 0 cells added (`signoff/pending`, a limit of the
  sign-off command): the spare high tie counts as added once its output
  gets a net. The same layout with that one pin taken off its net counts 0
  (run eco-2).
- After 1.2, spare groups 4, 7 and 8 have no flip-flop left, so the nearest
  free spare flip-flop can lie farther than 250 um from a register-file
  register; the spare check measures the reach to each group's centre,
  whatever is left in it.
- The front end's views time `lock` against `clk`, so sign-off's crossing
  check does not see the lock synchronizer; the project's false-path proof
  checks that `lock` reaches only the synchronizer's first stage.
- The demapper's service bound of the specification (2k + 3 edges) rests on
  an exhaustive search of a register-level model that matches the RTL on
  random schedules; the property proofs show 19 edges with real lanes and
  21 against the handshake contract alone.
- Software written for 1.1 that writes ones to unlisted bits enables the
  new interrupt; the documents tell software to mask the registers.
- Three drawn mutants survive in the chip and two in the lane, as in 1.1,
  each with its reason in the verification plan, section Mutants.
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
- The lane's utilization, banks included, is 75.2% with its spares; the
  floorplan check's 75% applies to the placed lane, which is unchanged.
- The main line holds the newest release's RTL, as this release asked,
  where the requirements' ECO rule keeps the frozen RTL and carries the
  change as a patch; rebuilding rests on the committed netlists and the
  release commits instead.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: testbenches, coverage and mutants of both levels, both levels' testbenches at 6.666 ns, model tests, the lane flow through placement and its spare groups, equivalence, early sign-off, the floorplan check, the spare and scan checks' bad cases, the own checks on the placed chip and the property proofs |
| `make signoff` | rebuilds releases 1.0 and 1.1 from their netlists, applies the 1.2 stage, runs the whole sign-off of the lane and then the 1.2 chip, both equivalence proofs and every own check on the routed chip, and prints each verdict; `SIGNOFF_JOBS` (default 8) sets the sign-off command's cores, and the layout steps run on 6 threads |
| `make handoff` | collects the hand-off views and the front end's boundary reports under `build/handoff/` |
| `make bondout` | writes the bond-out table from the final layout |
| `make cases` | regenerates the testbench cases from the reference model, the chip's at both grades |
| `make bench-bad` | the testbench runs that must fail: a wrong revision, loop latency or period, and a lane case without its loop schedule |
| `make grade-1` | times the routed 1.2 layouts at 6.666 ns at both levels and flat, and sorts the paths by class |
| `make lane-place`, `make chip-place` | runs a level of release 1.0 through placement |
| `make chip-final-1.1`, `make chip-final-1.2`, `make chip-compare-1.2` | runs the ECO stages to each release's chip GDS, and compares 1.2 with 1.1 layer by layer |
| `make eco-mutants` | runs the chip runs of the ECOs' logic on hand-made mutants of it |
| `make formal-lost` | proves on the RTL that no decision is lost, and each proof's bad case |
| `make checks` | the project's own checks on the routed chip |
| `make path-report-chip`, `make path-report-lane` | the worst paths and the exceptions for the run records |
| `make images` | the layout pictures of this page and of the documents |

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
