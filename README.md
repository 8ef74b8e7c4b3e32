# Bankswallow-PPMRX

Bankswallow-PPMRX is a four-lane multipulse PPM symbol synchronizer and
demapper for free-space optical ground terminals, in IHP SG13G2. A photon
front-end macro time-tags photons from 16 detector pads. Each of the four
hardened lanes bins its four pixels into 64 slots a symbol, ranks the
slots, steers its own slot clock with a PI loop, and hands a k-of-64
decision to a shared demapper. The demapper writes one 32-bit record a
symbol through a two-port FIFO to a source-synchronous byte bus. An SPI
slave configures the chip and reads status and count windows.

Release 2.1 is release 2.0's function on a smaller and cooler layout of
every mask, sold at two grades of the core clock: 133.3 MHz (7.5 ns) and
150 MHz (6.666 ns).

<img src="doc/images/chip_2_1.png" alt="Routed 2.1 chip" width="400">

## Targets and results

Release 2.1 is commit 4f5bb00. Its figures are from the release run
release-2.1 ([runs/release-2.1.rst](runs/release-2.1.rst)): `make signoff`
and `make handoff` from a clean checkout of that commit with an empty
`build/`. The 2.0 figures are from the release run release-2.0 (commit
f05e0eb, [runs/release-2.0.rst](runs/release-2.0.rst)), and its coverage,
mutant and 150 MHz power figures from run bench-2.0 (commit 4e81fe1,
[runs/bench-2.0.rst](runs/bench-2.0.rst)). Each row names the
specification's limit; the release's own area and power targets are in the
specification, section Area and power of release 2.1.

| Target (specification) | Limit | 2.0 at 133.3 MHz | 2.0 at 150 MHz | 2.1 at 133.3 MHz | 2.1 at 150 MHz |
|---|---|---|---|---|---|
| Sign-off verdicts | SIGNOFF PASS | lane PASS, chip PASS | lane PASS, chip PASS | lane PASS, chip PASS | lane PASS, chip PASS |
| Setup / hold, lane, both modes, every corner | no miss | +0.485 / +0.052 ns | +0.411 / +0.052 ns | +0.623 / +0.047 ns | +0.518 / +0.047 ns |
| Setup / hold, chip, both modes, every corner | no miss | +0.745 / +0.112 ns | +0.159 / +0.112 ns | +0.938 / +0.007 ns | +0.460 / +0.007 ns |
| Flat timing across the hierarchy, both modes, slow and fast | no miss | +0.750 / +0.054 ns | +0.149 / +0.054 ns | +0.941 / +0.052 ns | +0.368 / +0.052 ns |
| Clock insertion from the pad | under 3.5 ns | 1.895 ns | 1.895 ns | 2.194 ns | 2.194 ns |
| Skew including the macro and the lanes, func / shift, at slow | under 0.6 ns | 0.215 / 0.396 ns | 0.215 / 0.396 ns | 0.266 / 0.392 ns | 0.266 / 0.392 ns |
| Loop latency, last count write to NCO load | at most 32 cycles | 26 | 26 | 26 | 26 |
| Throughput at k = 4, every lane enabled | 316.0 and 355.5 Mb/s | 316.79 Mb/s | 356.4 Mb/s | 316.79 Mb/s | 356.4 Mb/s |
| Record bus against `out_clk_fwd` (4.5 ns, 1.0 ns hold, 10 pF), setup / hold, slow and fast | no miss | +1.087 / +0.524 ns, +0.751 / +2.092 ns | same bus clock | +1.431 / +0.728 ns, +0.942 / +2.165 ns | same bus clock |
| Front-end pins (hits 3.0 ns valid, 0.5 ns held; configuration 2.6 / 0.3 ns), func, setup / hold | no miss | +2.638 / +0.128 ns | +1.804 / +0.128 ns | +2.269 / +0.122 ns | +1.435 / +0.122 ns |
| Outline | at most 5.335e6 um2 | 2,332.80 x 2,286.90 um | same die | same die | same die |
| Utilization, flat | 52% | 53.9% | same layout | 52.9% | same layout |
| Utilization of the placed lane, banks included | 75% | 76.3% | same layout | 75.0% | same layout |
| Static IR drop, core, summed over both levels | 3% | 0.723% | 0.813% | 0.637% | 0.716% |
| Static IR drop, analog, `VDDA` / `VSSA` | 2% | 0.531 / 0.588% | 0.531 / 0.589% | 0.530 / 0.588% | 0.531 / 0.588% |
| Power, workload, chip / lane | none | 172.70 / 10.79 mW | 187.08 / 12.14 mW | 166.36 / 9.49 mW | 179.96 / 10.68 mW |
| Power, chip core (less the pad cells) | 5% below 2.0 (release 2.1) | 63.23 mW | 69.83 mW | 56.89 mW (-10.0%) | 62.73 mW (-10.2%) |
| Standard cells after routing, lane / chip | 5% below 2.0 (release 2.1) | 134,335 / 132,879 um2 | same layout | 129,880 / 128,042 um2 (-3.3 / -3.6%, missed) | same layout |
| Cells at synthesis | about 30,000 | 29,206 (lane 5,957 four times, chip 5,378) | same netlists | 27,664 (lane 5,632 four times, chip 5,136) | same netlists |
| Coverage, lines / branches | 90% | lane 100.0 / 99.4%, chip 97.0 / 94.0% | lane 100.0 / 99.4%, chip 97.5 / 94.9% | lane 100.0 / 99.4%, chip 97.0 / 94.0% | lane 100.0 / 99.4%, chip 97.5 / 94.9% |
| Mutants, all / control | 26 of 30, 14 of 20 | lane 30 / 18, chip 29 / 18 | lane 30 / 18, chip 29 / 18 | lane 30 / 18, chip 29 / 18 | lane 30 / 18, chip 29 / 18 |
| Scan, four balanced chains, shift simulation | balanced | 1,481 / 1,480 / 1,480 / 1,480 | same layout | 1,489 / 1,489 / 1,488 / 1,488 | same layout |
| Macro keep-out | 30 um, no cells or core routing | pass | same layout | pass | same layout |
| Spare cells | about 1 to 2% of each level's cells | lane 110, chip 150; within 160 and 250 um | same layout | lane 110, chip 160; within 160 and 250 um (farthest 140.6 and 228.6 um) | same layout |
| Equivalence of the routed netlists with the RTL | proved | both levels | same netlists | both levels | same netlists |

The worst functional paths of 2.1 (slow corner, mode `func`):

| Level | 133.3 MHz | 150 MHz |
|---|---|---|
| lane | `dec_ready` into `u_decision.take_q`, +0.720 ns | `u_loop.integral[2]` to `u_loop.freq_next[1]`, +0.518 ns |
| chip | `u_demapper.look_entry[1]` to `u_demapper.term[9]`, +1.294 ns; worst of all corners the record bus at fast, +0.938 ns | `u_demapper.look_entry[1]` to `u_demapper.term[9]`, +0.460 ns |

Release 2.1 keeps release 2.0's function, with `REVISION` 0x0201 as its
only RTL change, on 2.0's die, pad ring, bond-out, package, lane outline
and pins. Synthesis gates the clocks of the lanes' enabled words and times
the chip at the flow's period; the layout shares tie cells at the macros'
constant pins, builds the reset and scan enable trees in full groups,
downsizes cells on paths with slack, puts sg13g2_buf_2 at the clock trees'
leaves, keeps placement out of the strip under the record FIFO's pins, and
mends its own ECO reroutes (runs recovery-0 and recovery-1). Release 2.0
stays buildable at f05e0eb (doc/releases.rst).

## Status

### Closed
- Specification, interface, design review table (DR1 to DR13, R11.1 to
  R11.11, R12.1 to R12.12, R20.1 to R20.10, all closed), reference model and
  cases, integration notes and bond-out.
- Release 2.1, commit 4f5bb00, signed off at both grades by its release
  run release-2.1: SIGNOFF PASS under `signoff/lane.toml`,
  `signoff/chip.toml`, `signoff/lane_150.toml` and `signoff/chip_150.toml`,
  with `runs/signoff.csv` renewed from it, and every own check passing.
  The baseline, trials and causes of its area and power recovery are in
  runs recovery-0 and recovery-1.
- Release 2.1's power targets: workload power 12.0% below 2.0's in the lane
  at both grades, and the chip's core 10.0% and 10.2% below.
- The lane floorplan check's utilization (review row R20.5): the placed 2.1
  lane is at 75.0% with its banks, on 2.0's outline and pins.
- The window-read bound (review row R20.10): the interface and the SPI
  turnaround now give the specification's 24 cycles, which the lane bench
  checks (c + 5 to c + 24), with 6.3 ns of turnaround margin at 7.5 ns and
  32.2 ns at 6.666 ns.
- The demapper's lookup into `term` meets 6.666 ns after routing before the
  ECO stage (+0.369 ns, against -0.284 ns in 2.0).
- Release 2.0, commit f05e0eb, signed off at both grades by its release run
  release-2.0, and repeated with the newer benches by run bench-2.0.
- Every own check passes at both grades on the 2.1 layouts: flat timing in
  both modes at slow and fast with insertion and skew, flat utilization,
  summed IR and current density with the analog rails, keep-out, scan shift
  through the four chains, the four-state reset simulation, the spares, the
  false-path proofs, the pad ring against release 1.2's, and equivalence of
  both routed levels with the RTL. Each is seen to fail on its bad input in
  CI.
- Hand-off views of both grades: `make handoff` (integration notes,
  section Hand-off views).
- The stricter antenna probe (the kit's antenna deck, also counting drivers
  that only a higher metal joins) on the release 2.1 chip GDS: 0 markers
  (run release-2.1, `make antenna-strict`).
- The benches of both levels at 7.5 and 6.666 ns (12 runs each), with the
  lane cases of each grade drawn at its own period, every cycle point of
  the lane bench and the lock-loss edge of the chip bench taken from the
  model's case files, and a wrong value of each in `make bench-bad`.
- Review row R20.2: chip run `gains` reads `LANE_STATUS` at 25-cycle
  symbols of two lanes at the loop's upper clamp (both measurements open,
  and just before and after each NCO load) and after a core soft reset. It
  fails on release 1.2's register file at both grades and on the first 2.0
  fix at 7.5 ns (`make bench-loop-bad`).
- Drawn mutants at all four configurations: lane 30 of 30 and 18 of 20,
  chip 29 of 30 and 18 of 20. The lead-in of lane case `boundary` catches
  the multiples mutant, and every survivor is proved equivalent in mode
  `func` by `make formal-lost` (28 of 28 runs as expected) or `make
  formal-window` (5 of 5). The hand-made mutants on the 2.1 RTL (`make
  feature-mutants`): lane enable 17 of 19, the two survivors proved
  equivalent; lock loss and revision 26 of 26.
- Releases 1.0, 1.1 and 1.2 at their commits, each signed off there by
  `make signoff` (doc/releases.rst).

### Open
- Release 2.1's area targets (two rows of `signoff/pending`): the routed
  lane's standard cells are 3.3% and the chip's 3.6% below release 2.0's,
  against 5%. The lane's scan flip-flops are 58.7% of its cells, and the
  chip's routed area moved by up to 2,000 um2 with each change of its
  placement (run recovery-1).
- The chip's hold margin is +0.007 ns, at the record FIFO's write address at
  the fast corner; the ECO's later reroutes took most of its 0.05 ns margin
  back.
- The front end's timing and its TDC's lock at 150 MHz are assumptions
  until its owners confirm them (integration notes, section Front-end
  macro). The 150 MHz grade must not be sold before.
- Lane mutant 108 (the ranker's fetch flag stuck at 1) shows at the
  decision ports in mode `shift`, where the interface defines no value, so
  no bench checks it (verification plan, section Lane survivors of release
  2.0). The sign-off command still counts the proved survivors, since its
  own proof does not settle them.
- The benches list every RTL file and fix `CHIP_ID` (verification plan,
  section Speed grades).
- Release 1.2's chip goal of 0 cells added stays open at its own commit (a
  limit of the sign-off command, `tool:` in that commit's pending list):
  the spare high tie counts as added once its output gets a net.
- The front end's views time `lock` against `clk`, so sign-off's crossing
  check does not see the lock synchronizer; the project's false-path proof
  checks that `lock` reaches only the synchronizer's first stage.
- The demapper's service bound of the specification (2k + 3 edges) rests on
  an exhaustive search of a register-level model that matches the RTL on
  random schedules; the property proofs show 19 edges with real lanes and
  21 against the handshake contract alone.
- Software written for 1.1 that writes ones to unlisted bits enables the
  lock-loss interrupt; the documents tell software to mask the registers.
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
| `make ci` | the test command: testbenches, coverage and mutants of both levels, both levels' testbenches at 6.666 ns, model tests, both 2.1 levels from synthesis (the lane to its final layout, the chip through placement), equivalence, early sign-off, the floorplan check, the spare, pad ring, scan, grade-constraint and marker-count bad cases, the own checks on the placed chip and the property proofs |
| `make signoff` | builds both levels of release 2.1 from the RTL, runs the four sign-off configurations one at a time and every own check at both grades, and prints each verdict; `SIGNOFF_JOBS` (default 8) sets the sign-off command's cores |
| `make handoff` | collects the hand-off views of both grades and the front end's boundary reports under `build/handoff/`, after `make signoff` |
| `make bondout` | writes the bond-out table from the final layout |
| `make cases` | regenerates the testbench cases of both levels from the reference model at both grades |
| `make bench-bad` | the testbench runs that must fail: a wrong revision, loop latency or period at the chip, and lane cases run at the wrong period or with a word of their schedule or a symbol end missing or wrong |
| `make lane-final`, `make chip-final` | runs a level of release 2.1 from synthesis to its final layout |
| `make check-padring` | compares the chip's pad ring and bond-out with release 1.2's |
| `make antenna-strict` | runs the kit's antenna deck on the chip GDS with drivers that only a higher metal joins counted too, and fails on any marker |
| `make feature-mutants` | runs the chip runs of the lane-enable and lock-loss logic on hand-made mutants of it |
| `make formal-lost` | proves on the RTL that no decision is lost, and each proof's bad case |
| `make formal-window` | proves on the RTL that a lost reset of a lane's window-read request or acknowledge register changes no output in mode `func`, and each proof's bad case |
| `make checks` | the project's own checks on the routed chip; `CHECK_GRADE=133` or `150` sets the grade of the checks that depend on it |
| `make path-report-chip`, `make path-report-lane` | the worst paths and the exceptions for the run records |
| `make images` | the 2.1 layout pictures of this page |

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
