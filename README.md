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

The design is **not signed off**. The lane partition has a whole sign-off
run with SIGNOFF PASS (run lane-signoff-1). The chip is routed to a sealed,
filled GDS, and its first whole sign-off run fails on the items listed in
`signoff/pending` (run chip-signoff-1). Figures below come from the runs
named, with RTL at commit e6e7d4c and the flow at commit ce89a15 unless the
run record says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 7.5 ns | lane setup +0.592 ns, hold +0.070 ns; chip setup and hold met in both modes at every corner (slack check PASS) | lane-signoff-1, chip-signoff-1 |
| Loop latency, last count write to NCO load | at most 32 cycles | 25 cycles | lane bench, lane-signoff-1 |
| Throughput at k = 4 | at least 316.0 Mb/s | 316.79 Mb/s at the pins | chip bench `workload`, chip-signoff-1 |
| Clock insertion from the pad | under 3.5 ns | 2.049 ns, estimate at global route | own flat timing check, chip database at global route |
| Skew including the macro | under 0.6 ns | 0.559 ns, estimate at global route | same |
| Record bus against `out_clk_fwd` | 4.5 ns setup, 1.0 ns hold | setup +1.18 ns, hold +0.71 ns at slow; +0.87 and +2.16 ns at fast | chip flow's record bus report on the final database |
| Utilization, flat | 52% | 51.5% at global route | own utilization check |
| Static IR drop, core | 3% (2% chip, 1% lane) | lane 0.05%; chip not measured (power check cannot build its netlist) | lane-signoff-1 |
| Static IR drop, analog | 2% | not measured | open |
| Macro keep-out | 30 um, no cells or core routing | no cell within 30 um; routing not yet checked on the routed chip | own keep-out check |
| Scan | four chains | 1,349 / 1,348 / 1,349 / 1,349 flops, shift simulation passes | own scan check |
| Coverage | 90% lines and branches | lane 98.6% / 96.8%, chip 94.8% / 90.4% | lane-signoff-1, chip-signoff-1 |
| Mutants | 26 of 30, 14 of 20 | lane 93.3% / 85.0%; chip 23 of 30 (open) | CI |
| Cells | about 30,000 | 28,582 at synthesis (lane 5,872 four times, chip 5,094), `RANK_DEPTH` 8 | first synthesis |

### Closed
- Specification, interface, design review table, reference model and cases.
- RTL of both levels; the lane bench (8 runs) and chip bench (8 runs) pass in the simulator and under sign-off.
- Lane: routed, filled GDS, hand-off views, SIGNOFF PASS.
- Chip: pad ring, macro with keep-out, lanes in 2 x 2, clock trees, routing with signals on Metal1 to Metal5, fill, seal ring, merged GDS; LVS and routing checks pass.
- The host slip command (`LANE_SLIP`) that aligns a lane's symbol boundary with the received symbols.

### Open
- Chip sign-off items in `signoff/pending`: mutants below the bar, the chip netlist older than the RTL's `det` port change, the board load on the output pads, gate simulation and power, which cannot build the netlist around the analog supply pads, the bond pads' views, and the shift-mode port budgets.
- Own checks still to run on the routed chip: flat timing (a shift-mode hold miss of -0.068 ns was seen at global route), summed IR drop and strap current density, and the keep-out for routing.
- RTL freeze has not been declared.


## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: testbenches, mutants, the lane flow through placement, equivalence, early sign-off and the floorplan check |
| `make cases` | regenerates the testbench cases from the reference model |
| `make lane-place`, `make chip-place` | runs a level through placement |
| `make lane-final`, `make chip-final` | runs a level to its GDS |
| `make checks` | the project's own checks (reset and scan simulations, utilization, keep-out, flat timing, IR) |

The sign-off command `signoff` is a tool that the project needs; only its
SIGNOFF PASS verdict counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and the step that each runs are listed
in [tools/README.rst](tools/README.rst). `.ci/run` installs the Debian
packages the checks use and runs `make ci`.

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
design review table is [doc/design_review.rst](doc/design_review.rst), and
[runs/](runs/index.rst) records each run that decided something.
