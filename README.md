# Bankswallow-PPMRX

Bankswallow-PPMRX is a four-lane multipulse PPM symbol synchronizer and
demapper for free-space optical ground terminals, in IHP SG13G2 at
133.3 MHz. A photon front-end macro time-tags photons from 16 detector
pads. Each of the four hardened lanes bins its four pixels into 64 slots a
symbol, ranks the slots, steers its own slot clock with a PI loop, and hands
a k-of-64 decision to a shared demapper. The demapper writes one 32-bit
record a symbol through a two-port FIFO to a source-synchronous byte bus.
An SPI slave configures the chip and reads status and count windows.

![Placed chip](doc/images/chip_place.png)

STATUS_TABLE

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: testbenches, mutants, the lane flow through placement, equivalence, early sign-off and the floorplan check |
| `make cases` | regenerates the testbench cases from the reference model |
| `make lane-place`, `make chip-place` | runs a level through placement |
| `make signoff` | rebuilds every level and runs the sign-off command on it |

The sign-off command `signoff` is a tool that the project needs; only its
SIGNOFF PASS verdict counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and the step that each runs are listed
in [tools/README.rst](tools/README.rst). `.ci/run` installs the Debian
packages the checks use and runs `make ci`.

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
design review table is [doc/design_review.rst](doc/design_review.rst), and
[runs/](runs/index.rst) records each run that decided something.
