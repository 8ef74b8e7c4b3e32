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

Every figure below is from the release run release-1.0 (commit 86f1f35,
`make signoff` from a clean checkout), whose layouts are those of
chip-route-3. "Sign-off" names that run's whole sign-off of the level, and
"own check" the project's check that the same run ran on the routed chip.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 7.5 ns | chip setup +0.490 ns, hold +0.078 ns; lane setup +0.592 ns, hold +0.070 ns; both modes, every corner | sign-off of each level |
| Flat timing across the hierarchy | no miss | setup +0.449 ns, hold +0.072 ns, both modes at slow and fast | own flat timing check |
| Clock insertion from the pad | under 3.5 ns | 1.980 ns at slow | same |
| Skew including the macro and the lanes | under 0.6 ns | mode func 0.278 ns at slow, 0.085 ns at fast; mode shift 0.322 ns and 0.121 ns | same; sign-off's `clock_skew_ns` 0.330 ns |
| Loop latency, last count write to NCO load | at most 32 cycles | 25 cycles | lane sign-off |
| Throughput at k = 4 | at least 316.0 Mb/s | 316.79 Mb/s at the pins | chip sign-off |
| Record bus against `out_clk_fwd` | 4.5 ns setup, 1.0 ns hold | setup +1.471 ns, hold +0.750 ns at slow; +0.964 and +2.164 ns at fast | path report, chip-signoff-3 |
| Outline | at most 5.335e6 um2 | 2,332.80 x 2,286.90 um, 5.3349e6 um2 | chip sign-off, own utilization check |
| Utilization, flat | 52% | 51.9% (cells 624,170 um2, macros 620,175 um2, core 2,395,422 um2) | own utilization check |
| Global route | no edge over capacity | 0 edges | chip flow, chip-route-3 |
| Static IR drop, core, summed over both levels | 3% | 0.693% | own IR check |
| Static IR drop, analog | 2% | `VDDA` 0.531%, `VSSA` 0.588% | same |
| Strap current density | technology LEF's DC limits | no segment over; worst 35.8% of the limit (`VSSA` Metal3 landing) | same |
| Macro keep-out | 30 um, no cells or core routing | no cell and no Metal1 to Metal5 shape of another net | own keep-out check |
| Scan | four chains, balanced | 1,349 / 1,348 / 1,349 / 1,349 flops; shift simulation passes | own scan check |
| Power, workload | none | chip 169.9 mW (pads 109.7 mW), lane 10.4 mW | sign-off of each level |
| Coverage | 90% lines and branches | lane 100.0% / 99.4%, chip 94.9% / 90.7% | same, and CI |
| Mutants | 26 of 30, 14 of 20 | lane 30 / 18, chip 29 / 18 | same, and CI |
| Cells | about 30,000 | 28,506 at synthesis (lane 5,870 four times, chip 5,026); 36,075 placed | sign-off of each level |

## Release 1.0

Release 1.0 is commit 86f1f35 (tag `v1.0`). Both levels are **signed
off**: from a clean checkout of that commit with an empty `build/`,
`make signoff` gave SIGNOFF PASS for the lane (29 checks) and the chip
(30 checks, the outline goal and the locked limits among them), and every
own check passed. The run is recorded in
[runs/release-1.0.rst](runs/release-1.0.rst), and `signoff/pending` is
empty. The RTL is frozen at commit e6e7d4c.

The hand-off views, `make handoff` under `build/handoff/`, are listed in
the integration notes. What stays open is listed under Status below.

## Status

### Closed
- Specification, interface, design review table (DR1 to DR9 and the slip
  command), reference model and cases, integration notes and bond-out.
- RTL of both levels, frozen at commit e6e7d4c. The lane bench has 11 runs
  and the chip bench 9, and both pass in the simulator and under sign-off.
  Every chip run drives its photons onto the `det` pads.
- Lane: routed, filled GDS and hand-off views.
- Chip: pad ring, macro with keep-out, lanes in 2 x 2, clock trees balanced
  in both modes, global route with no edge over capacity, routing with
  signals on Metal2 to Metal5, fill, seal ring, merged GDS, within the
  specification's outline.
- Own checks on the routed chip, each seen to fail on its bad input:
  four-state reset simulation, scan shift through every chain, flat timing
  with insertion and skew in both modes, flat utilization and outline,
  keep-out, summed IR and current density, and the proof of the false
  paths inside one clock. CI runs them on the placed chip.
- `make signoff`, `make handoff` and `make bondout`.

### Open
- Five mutants survive, two in the lane (both equivalent) and three in the
  chip (the register file's lost-decision flag and the window request and
  acknowledge of lanes 3 and 2), each listed with the reason that no bench
  can show it in the verification plan, section Mutants. Both levels are
  above the bar.
- In a two-state simulation from a random start, the lanes' RTL can keep
  random values in registers behind closed clock gates (verification plan,
  section Random starts). The chip's gate-level runs use the routed lane
  netlist for this reason.
- The die is 2,333 x 2,287 um against the plan's 2,000 um, because the pad
  ring is 380 um deep a side where the plan assumed about 230 um. It meets
  the outline that 52% utilization gives.
- The bond wires for a 10 x 10 mm QFN are 3.5 to 5.0 mm long and up to
  44.5 degrees from the side's normal (Bond-out), which no limit of this
  repository judges.
- The FIFO-reset bench step relies on a read and a write with the same
  request timing reaching the core at the same edge, which the RTL does and
  the specification does not state.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: testbenches, coverage, mutants, model tests, the lane flow through placement, equivalence, early sign-off, the floorplan check and the own checks on the placed chip |
| `make signoff` | builds both levels from the sources to their final GDS, runs the whole sign-off on the lane and then the chip and every own check on the routed chip, and prints each verdict; `SIGNOFF_JOBS` (default 8) sets the sign-off command's cores, and the layout steps run on 6 threads |
| `make handoff` | collects the hand-off views and the front end's boundary reports under `build/handoff/` |
| `make bondout` | writes the bond-out table from the final layout |
| `make cases` | regenerates the testbench cases from the reference model |
| `make lane-place`, `make chip-place` | runs a level through placement |
| `make lane-final`, `make chip-final` | runs a level to its GDS |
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
[doc/design_review.rst](doc/design_review.rst), and
[runs/](runs/index.rst) records each run that decided something.
