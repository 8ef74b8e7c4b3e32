# Bankswallow-PPMRX

Bankswallow-PPMRX is a four-lane multipulse PPM symbol synchronizer and
demapper for free-space optical ground terminals, in IHP SG13G2 at
133.3 MHz. A photon front-end macro time-tags photons from 16 detector
pads. Each of the four hardened lanes bins its four pixels into 64 slots a
symbol, ranks the slots, steers its own slot clock with a PI loop, and hands
a k-of-64 decision to a shared demapper. The demapper writes one 32-bit
record a symbol through a two-port FIFO to a source-synchronous byte bus.
An SPI slave configures the chip and reads status and count windows.

![Routed chip](doc/images/chip_final.png)

## Status

Both levels are **signed off**. The lane partition and the chip each have
a whole sign-off run with SIGNOFF PASS (runs lane-signoff-2 and
chip-signoff-2), and `signoff/pending` is empty. The RTL is frozen at
commit e6e7d4c. Figures below come from the runs named, on the chip
database of chip-route-2 (flow at commit 0d6f8f7) and the sign-off
configuration at commit 6b60d93, unless the row says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 7.5 ns | chip setup +0.509 ns, hold +0.110 ns; lane setup +0.592 ns, hold +0.070 ns; both modes, every corner | chip-signoff-2, lane-signoff-2 |
| Loop latency, last count write to NCO load | at most 32 cycles | 25 cycles | lane-signoff-2 |
| Throughput at k = 4 | at least 316.0 Mb/s | 316.79 Mb/s at the pins | chip-signoff-2 |
| Clock insertion from the pad | under 3.5 ns | 1.855 ns at slow | own flat timing check on the routed chip |
| Skew including the macro and the lanes | under 0.6 ns | 0.288 ns at slow, 0.152 ns at fast | same |
| Flat timing across the hierarchy | no miss | setup +0.518 ns, hold +0.072 ns, both modes at slow and fast | same |
| Record bus against `out_clk_fwd` | 4.5 ns setup, 1.0 ns hold | setup +1.37 ns, hold +0.78 ns at slow; +0.93 and +2.18 ns at fast | chip flow's record bus report, chip-route-2 |
| Utilization, flat | 52% | 51.6% (cells 624,324 um2, macros 620,175 um2, core 2,412,971 um2) | own utilization check, chip-route-2 |
| Static IR drop, core, summed over both levels | 3% | 0.702% | own IR check on both sign-off runs |
| Static IR drop, analog | 2% | `VDDA` 0.221%, `VSSA` 0.256% | same |
| Strap current density | technology LEF's DC limits | no segment over; worst 28.0% of the limit (`VDD` rail on Metal1) | same |
| Macro keep-out | 30 um, no cells or core routing | no cell and no Metal1 to Metal5 shape of another net | own keep-out check, chip-route-2 |
| Scan | four chains, balanced | 1,349 / 1,348 / 1,349 / 1,349 flops; shift simulation passes | own scan check |
| Power, workload | none | chip 122.5 mW (pads 61.8 mW), lane 10.4 mW | chip-signoff-2, lane-signoff-2 |
| Coverage | 90% lines and branches | lane 100.0% / 99.4%, chip 94.9% / 90.7% | same, and CI |
| Mutants | 26 of 30, 14 of 20 | lane 30 / 18, chip 27 / 18 | same, and CI |
| Cells | about 30,000 | 28,506 at synthesis (lane 5,870 four times, chip 5,026); 36,039 placed | chip-signoff-2, lane-signoff-2 |

The front end's pin slack and supply drop for its designers are written
by `make chip-macro-timing` and `make check-ir` to `build/chip/handoff/`.
On chip-route-2 the worst pin has setup +2.480 ns and hold +0.142 ns.

### Closed
- Specification, interface, design review table (DR1 to DR9 and the slip
  command), reference model and cases, integration notes.
- RTL of both levels, frozen. The lane bench has 11 runs and the chip
  bench 9, and both pass in the simulator and under sign-off.
- Lane: routed, filled GDS, hand-off views, SIGNOFF PASS.
- Chip: pad ring, macro with keep-out, lanes in 2 x 2, clock trees,
  routing with signals on Metal2 to Metal5, fill, seal ring, merged GDS,
  SIGNOFF PASS.
- Own checks on the routed chip, each seen to fail on its bad input:
  four-state reset simulation, scan shift through every chain, flat
  timing, flat utilization, keep-out, summed IR and current density, and
  the proof of the false paths inside one clock. CI runs them on the
  placed chip.

### Open
- Five mutants survive (two in the lane, three in the chip), each listed
  with the reason that no bench can show it in the verification plan,
  section Mutants. Both levels are above the bar.
- The die is 2,344 x 2,287 um against the plan's 2,000 um, because the
  channels between the lanes had to grow to route.
- In a two-state simulation from a random start, the lanes' RTL can keep
  random values in registers behind closed clock gates (verification plan,
  section Random starts). The chip's gate-level runs use the routed lane
  netlist for this reason.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: testbenches, coverage, mutants, model tests, the lane flow through placement, equivalence, early sign-off, the floorplan check and the own checks on the placed chip |
| `make cases` | regenerates the testbench cases from the reference model |
| `make lane-place`, `make chip-place` | runs a level through placement |
| `make lane-final`, `make chip-final` | runs a level to its GDS |
| `make checks` | the project's own checks (reset and scan simulations, utilization, keep-out, flat timing, IR, false-path proof) |
| `make chip-macro-timing` | the front end's pin slack on the final chip, for the hand-off |
| `make images` | the layout pictures of this page and of the documents |

The sign-off command `signoff` is a tool that the project needs; only its
SIGNOFF PASS verdict counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and the step that each runs are listed
in [tools/README.rst](tools/README.rst). `.ci/run` installs the Debian
packages the checks use and runs `make ci`.

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
design review table is [doc/design_review.rst](doc/design_review.rst), and
[runs/](runs/index.rst) records each run that decided something.
