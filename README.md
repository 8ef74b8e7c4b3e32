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

Every figure below is from the release run release-1.1 (commit 7c4394f,
`make signoff` from a clean checkout). "Sign-off" names that run's whole
sign-off of the 1.1 level, and "own check" the project's check that the same
run ran on the routed 1.1 chip.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 7.5 ns | chip setup +0.490 ns, hold +0.081 ns; lane setup +0.592 ns, hold +0.070 ns; both modes, every corner | sign-off of each level |
| Flat timing across the hierarchy | no miss | setup +0.449 ns, hold +0.073 ns, both modes at slow and fast | own flat timing check |
| Clock insertion from the pad | under 3.5 ns | 1.982 ns at slow | same |
| Skew including the macro and the lanes | under 0.6 ns | 0.322 ns at slow, the worse mode | same; sign-off's `clock_skew_ns` 0.329 ns |
| Loop latency, last count write to NCO load | at most 32 cycles | 25 cycles | lane sign-off |
| Throughput at k = 4 | at least 316.0 Mb/s | 316.79 Mb/s at the pins, every lane enabled | chip sign-off |
| Record bus against `out_clk_fwd` | 4.5 ns setup, 1.0 ns hold | setup +1.473 ns, hold +0.750 ns at slow; +0.963 and +2.164 ns at fast | chip flow's bus report |
| Outline | at most 5.335e6 um2 | 2,332.80 x 2,286.90 um, 5.3349e6 um2 | chip sign-off, own utilization check |
| Utilization, flat | 52% | 52.3% | own utilization check |
| Static IR drop, core, summed over both levels | 3% | 0.694% | own IR check |
| Static IR drop, analog | 2% | `VDDA` 0.531%, `VSSA` 0.588% | same |
| Macro keep-out | 30 um, no cells or core routing | no cell and no Metal1 to Metal5 shape of another net | own keep-out check |
| Scan | four chains, balanced | 1,349 / 1,348 / 1,351 / 1,351 flops; shift simulation passes | own scan check |
| ECO on the routed 1.0 layouts | no 1.0 cell moved, removed or resized | chip 185 cells added, 252 nets routed again; lane 99 and 35; none moved, removed or resized | `[frozen]` of each level's sign-off |
| Spare cells | about 1 to 2% of each level's cells | lane 11 groups (110 cells), chip 12 groups (120 cells); every register within 160 and 250 um of a group | own spare check |
| Equivalence of the routed 1.1 netlists | proved | lane and chip, exit 0 | equivalence proofs |
| Power, workload | none | chip 169.95 mW (pads 109.7 mW), lane 10.40 mW | sign-off of each level |
| Coverage | 90% lines and branches | lane 100.0% / 99.4%, chip 96.6% / 93.8% | same, and CI |
| Mutants | 26 of 30, 14 of 20 | lane 30 / 18, chip 29 / 18; new logic, hand-made: 17 of 19 | same, and CI; `make eco-mutants` |
| Cells | about 30,000 | 28,578 at synthesis (lane 5,870 four times, chip 5,098) | sign-off of each level |

## Release 1.1

Release 1.1 is commit 7c4394f, made as an ECO on the routed layouts of
release 1.0. It adds `LANE_ENABLE` (0x000A), which stops the records of a
lane while the lane runs on, `REVISION` (0x000B, 0x0101) from one tie cell
a bit, and groups of spare cells in the lane and the chip for a later change
in the metal layers. Both levels are **signed off**: from a clean checkout
of that commit with an empty `build/`, `make signoff` rebuilt release 1.0,
applied the ECO stages and gave SIGNOFF PASS for the lane (30 checks) and
the chip (31 checks, with the `[frozen]` comparison with the rebuilt 1.0
layout, the outline goal and the locked limits), and every own check
passed. The run is recorded in [runs/release-1.1.rst](runs/release-1.1.rst),
and `signoff/pending` is empty.

The RTL and testbench stay as release 1.0 froze them; release 1.1's changes
are the patches in `eco/`, which make applies to a copy under `build/eco/`.
The 1.0 layouts are built from the netlists committed under
`netlists/release-1.0`, and a rebuild gives the same layouts as the
release-1.0 run. To rebuild release 1.0 alone, run `make lane-final
chip-final` and sign it off with `signoff/lane.toml` and `signoff/chip.toml`,
or check out its commit from [doc/releases.rst](doc/releases.rst). The
engineering change is described in [doc/eco.rst](doc/eco.rst).

## Status

### Closed
- Specification, interface, design review table (DR1 to DR9, the slip
  command, and R11.1 to R11.11 for release 1.1), reference model and cases,
  integration notes and bond-out.
- RTL of both levels, frozen at release 1.0, and release 1.1's patch. The
  lane bench has 11 runs and the chip bench 12 in 1.1 (9 in 1.0), and all
  pass in the simulator and under sign-off.
- Release 1.0 rebuilt exactly from its committed netlists; release 1.1 as
  ECO stages on it: the chip's patch of 75 cells, the spare groups of both
  levels, incremental routing with no violation, and the 1.1 lane views.
- Own checks on the routed 1.1 chip, each seen to fail on its bad input:
  four-state reset simulation, scan shift through every chain, flat timing
  with insertion and skew in both modes, flat utilization and outline,
  keep-out, summed IR and current density, the proof of the false paths
  inside one clock, and the spare cells' ties, loads and reach.
- `make signoff`, `make handoff` (with the lane's constraints written as
  numbers) and `make bondout`.

### Open
- Two hand-made mutants of the new logic survive, both in the mask of the
  lost-decision events, because no decision is ever lost in this chip
  (DR1); the drawn mutants over the whole chip include one of the new logic,
  the lost-decision register without its reset, which also survives.
  Five drawn mutants survive in all, as in 1.0, each listed with its reason
  in the verification plan, section Mutants.
- The exchange of a dropped record between two enabled lanes when a third
  is disabled at a full FIFO (R11.3) is specified and not tested.
- The specification bounds the demapper's service of a waiting decision
  only through the round of four lanes (24 cycles), so the enable runs place
  their writes by bounds that the verification plan derives, and the case
  generator refuses a write for which they leave no safe edge.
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
- The lane's utilization, banks included, rose from 74.7% to 75.2% with the
  spares; the floorplan check's 75% applies to the placed lane, which is
  unchanged.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: testbenches, coverage, mutants and model tests of 1.0 and of the patched 1.1 sources, the lane flow through placement and its spare groups, equivalence, early sign-off, the floorplan check, the spare check's bad cases and the own checks on the placed chip |
| `make signoff` | rebuilds release 1.0, applies the 1.1 ECO stages, runs the whole sign-off of the 1.1 lane and then the 1.1 chip, both equivalence proofs and every own check on the routed chip, and prints each verdict; `SIGNOFF_JOBS` (default 8) sets the sign-off command's cores, and the layout steps run on 6 threads |
| `make handoff` | collects the hand-off views and the front end's boundary reports under `build/handoff/` |
| `make bondout` | writes the bond-out table from the final layout |
| `make cases` | regenerates the testbench cases from the reference model |
| `make lane-place`, `make chip-place` | runs a level through placement |
| `make lane-final`, `make chip-final` | runs a level of release 1.0 to its GDS |
| `make eco-sources`, `make chip-final-1.1`, `make chip-compare` | applies the 1.1 patches to a copy of the sources, runs the 1.1 ECO stages to the chip's GDS, compares it with 1.0's layer by layer |
| `make eco-mutants` | runs the 1.1 chip runs on hand-made mutants of the new logic |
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
[doc/design_review.rst](doc/design_review.rst), the engineering change of
release 1.1 in [doc/eco.rst](doc/eco.rst), the list of releases in
[doc/releases.rst](doc/releases.rst), and
[runs/](runs/index.rst) records each run that decided something.
