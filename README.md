# Bankswallow-PPMRX

Bankswallow-PPMRX is a four-lane multipulse PPM symbol synchronizer and
demapper for free-space optical ground terminals, in IHP SG13G2. A photon
front-end macro time-tags photons from 16 detector pads. Each of the four
hardened lanes bins its four pixels into 64 slots a symbol, ranks the
slots, steers its own slot clock with a PI loop, and hands a k-of-64
decision to a shared demapper. The demapper writes one 32-bit record a
symbol through a two-port FIFO to a source-synchronous byte bus. An SPI
slave configures the chip and reads status and count windows.

The chip comes as two products that share the hardened lane. Release
2.1's chip holds 256 records in its output FIFO. The deep-FIFO derivative,
release 3.0, holds 1,024 records on a taller die, for receivers that stall
their input for up to 61.2 us, with a write buffer ahead of the larger
macro. Both are sold at two grades of the core clock: 133.3 MHz (7.5 ns)
and 150 MHz (6.666 ns). Release 3.1 lays both out again with the core soft
reset brought to the FIFO's read side through a synchronizer on `out_clk`.

<img src="doc/images/chip_deep_3_1.png" alt="Routed deep-FIFO chip, release 3.1" width="400">

## Targets and results

Release 3.1 is commit 5bc3c14. Its figures are from the release run
release-3.1 ([runs/release-3.1.rst](runs/release-3.1.rst)): `make signoff`
and `make handoff` from a clean checkout of that commit with an empty
`build/`, which built the lane once and both chips and signed all six
configurations off. Run liberty-1 ([runs/liberty-1.rst](runs/liberty-1.rst)),
`make signoff` from a clean checkout of commit abfabc6, which reads the
kit's pad Liberty once at each corner, rebuilt the same layouts, signed
all six off again with the same sign-off figures and passed every own
check. Release 3.0 stays at commit 3e7db55 with its release
run release-3.0, and release 2.1 at commit 4f5bb00 with release-2.1.
Each row names the specification's limit.

| Target (specification) | Limit | 2.1 chip, 133.3 MHz | 2.1 chip, 150 MHz | deep-FIFO, 133.3 MHz | deep-FIFO, 150 MHz |
|---|---|---|---|---|---|
| Sign-off verdicts | SIGNOFF PASS | lane PASS, chip PASS | lane PASS, chip PASS | lane PASS, chip_deep PASS | lane PASS, chip_deep PASS |
| Setup / hold, lane, both modes, every corner | no miss | +0.623 / +0.047 ns | +0.518 / +0.047 ns | +0.623 / +0.047 ns | +0.518 / +0.047 ns |
| Setup / hold, chip, both modes, every corner | no miss | +0.843 / +0.150 ns | +0.490 / +0.150 ns | +0.826 / +0.152 ns | +0.393 / +0.152 ns |
| Flat timing across the hierarchy, both modes, slow and fast | no miss | +0.851 / +0.052 ns | +0.431 / +0.052 ns | +0.820 / +0.052 ns | +0.325 / +0.052 ns |
| Clock insertion from the pad | under 3.5 ns | 2.177 ns | 2.177 ns | 2.229 ns | 2.229 ns |
| Skew including the macro and the lanes, func / shift, at slow | under 0.6 ns | 0.254 / 0.426 ns | 0.254 / 0.426 ns | 0.262 / 0.341 ns | 0.262 / 0.341 ns |
| Loop latency, last count write to NCO load | at most 32 cycles | 26 | 26 | 26 | 26 |
| Throughput at k = 4, every lane enabled | 316.0 and 355.5 Mb/s | 316.79 Mb/s | 356.4 Mb/s | 316.79 Mb/s | 356.4 Mb/s |
| Record FIFO | 256 / 1,024 records | 256 | 256 | 1,024, overflow at 1,024 (run bench-3.0) | 1,024, overflow at 1,024 |
| FIFO DOUT into the read-ahead register, 10 ns | no miss | +2.053 ns | +2.053 ns | +0.821 ns (plan about 1.5 ns) | +0.821 ns |
| Outline | 5.335e6 / 5.95e6 um2 | 2,332.80 x 2,286.90 um | same die | 2,332.80 x 2,536.38 um (5.917e6 um2) | same die |
| Utilization, flat | 52% | 53.1% | same layout | 51.9% | same layout |
| Static IR drop, core, summed over both levels | 3% | 0.638% | 0.718% | 0.637% | 0.716% |
| Static IR drop, analog rails, worst | 2% | 0.588% | 0.588% | 0.588% | 0.589% |
| Power, workload, chip / lane | none | 166.90 / 9.49 mW | 180.56 / 10.68 mW | 167.58 / 9.49 mW | 181.33 / 10.68 mW |
| Power, chip core (less the pad cells) | none for 3.x | 57.43 mW | 63.33 mW | 58.15 mW | 64.14 mW |
| Standard cells after routing, lane / chip | none for 3.x | 129,880 / 132,030 um2 | same layout | 129,880 / 139,090 um2 | same layout |
| Cells at synthesis | about 30,000 | 27,677 (lane 5,632 four times, chip 5,149) | same netlists | 28,157 (lane 5,632 four times, chip 5,629) | same netlists |
| Coverage, lines / branches | 90% | lane 100.0 / 99.4%, chip 97.0 / 94.1% | lane 100.0 / 99.4%, chip 97.5 / 94.9% | chip_deep 97.0 / 94.1% | chip_deep 97.6 / 95.1% |
| Mutants, all / control | 26 of 30, 14 of 20 | lane 30 / 18, chip 29 / 18 | lane 30 / 18, chip 29 / 18 | chip_deep 29 / 18 | chip_deep 29 / 18 |
| Scan, four balanced chains, shift simulation | balanced | 1,489 four times | same layout | 1,518 / 1,517 / 1,517 / 1,517 | same layout |
| Macro keep-out | 30 um, no cells or core routing | pass | same layout | pass | same layout |
| Spare cells | within 250 um of every register | 160, farthest 222.5 um | same layout | 290, farthest 210.9 um | same layout |
| Equivalence of the routed netlists with the RTL | proved | lane and chip | same netlists | chip_deep at depth 1,024 | same netlists |

The long trips, measured on the final layouts at 6.666 ns with their trees
and extracted parasitics (`make chip-final-paths` on the release build):

| Path (slow corner) | Bound | 2.1 chip | deep-FIFO |
|---|---|---|---|
| Capture bank into lanes 2 and 3, 6.666 ns | slack at least 0 (chip's share 4.966 ns) | +2.812, +3.286 ns | +3.715, +3.485 ns |
| `rst_n` into the lanes, mode `shift`, least of four | slack at least 0 | +2.635 ns | +1.977 ns |
| Core soft reset from its `out_clk` synchronizer into the serializer, through the read side's clears, setup / hold | slack at least 0 | +2.132 / +2.352 ns | +4.547 / +2.511 ns |
| Core clock pad to the upper lanes' clock pins, across and up | none | 1,244 and 1,406 um | 1,423 and 1,585 um |
| Bond wires, steepest | none | 44.5 degrees | 45.2 degrees (`det[8]`) |

Release 3.1 mends one fault of both products. The core soft reset cleared
the FIFO's read side straight from a `core_clk` register, at any phase of
`out_clk`, while the serializer, which it does not reset, loads the
read-ahead record; a record could go out torn or mis-framed. A two-stage
synchronizer on `out_clk` now carries it to the read side, which is
cleared just after the second or third `out_clk` edge after the write side
(specification, section Resets). The crossing check's reset entries name
only what their reasons cover, and fail on release 3.0's RTL; the reset
checks bound into the reset control in the project's own benches stop a
run when the read side's reset falls off an `out_clk` edge. The clock tree
stage now balances the muxed domains in mode `shift`, and global routing
allows one track over the adjusted capacity on an edge with free tracks
(run release-3.1).

Release 3.0 added the deep-FIFO derivative: one depth parameter on
`ppmrx_chip` (256 by default, 1,024 with `PPMRX_FIFO_DEPTH=1024`) reaches
the FIFO, its two-record write buffer, the SRAM wrapper, the Gray pointers,
`FIFO_LEVEL` and the identification words (runs bench-3.0, deep-place-1,
release-3.0).

## Status

### Closed
- Release 3.1, commit 5bc3c14, signed off by its release run release-3.1,
  and its layouts again by run liberty-1 at commit abfabc6:
  SIGNOFF PASS under `signoff/lane.toml`, `signoff/lane_150.toml`,
  `signoff/chip.toml`, `signoff/chip_150.toml`, `signoff/chip_deep.toml`
  and `signoff/chip_deep_150.toml`, every own check of both chips at both
  grades passing, `runs/signoff.csv` renewed from it, and the hand-off
  views of both products (55 files).
- The core soft reset reaches the FIFO's read side only in step with
  `out_clk`, on both products: the RTL, the specification's section Resets,
  the interface's rows on resets and records, the narrowed crossing
  entries (failing on release 3.0's RTL, passing on 3.1's), the reset
  checks in `make bench-resets` (20 runs) and their bad case `make
  bench-read-reset-bad`, all in CI with the crossing check on both placed
  chips.
- The documents: the FIFO's covered stall holds from a drained FIFO, with
  the drain time after it; k changes only under the core soft reset, so
  no mixed-k bound applies; the pixel-to-lane map, the serializer's take
  of a record, the cycle of a lane's status that a read returns, the edge
  at which the lanes see a settings write, the time from the FIFO to the
  bus, the count windows after a reset and the serializer's release from
  the output soft reset.
- The deep-FIFO derivative: specification, interface, integration notes and
  design review rows DR14 to DR20; the depth parameter, the write buffer
  and the write-spacing assertion in the RTL; the model, the cases of both
  grades and one chip bench for both products, with the derivative's
  stall, burst, reset and workload runs and four must-fail cases (run
  bench-3.0); its floorplan and placement on the taller outline (run
  deep-place-1); its bond-out beside release 2.1's (document Bond-out of
  the deep-FIFO derivative).
- Release 3.0's 2.1 chip equals release 2.1's RTL by the equivalence
  check, and in run release-3.0-1 it came out as release 2.1's layout but
  for the names of the FIFO macro and its ties. Both targets (`make
  chip-equiv-2-1`, `make compare-2-1-layout`) run at commit 4c432d5 and
  stand outside the build and CI, since from release 3.1 on the chip
  differs from release 2.1 under the soft resets.
- Hold at the fast corner after the ECO's last reroute: +0.150 ns on
  release 2.1's chip and +0.152 ns on the derivative at sign-off, against
  +0.007 ns in release 2.1.
- Release 2.1's power targets, the lane floorplan check's utilization
  (R20.5) and the window-read bound (R20.10), as release 2.1 closed them.
- Every own check passes at both grades on both chips: flat timing in both
  modes at slow and fast with insertion and skew, flat utilization, summed
  IR and current density with the analog rails, keep-out, scan shift
  through the four chains, the four-state reset simulation, the spares, the
  false-path proofs, the pad ring (release 2.1's chip against release
  1.2's, the derivative by side, order, package pins and analog pads), and
  equivalence of the routed levels with the RTL. Each is seen to fail on
  its bad input in CI.
- Each corner of the four chip sign-off configurations (`chip`, `chip_150`,
  `chip_deep`, `chip_deep_150`) reads the kit's pad Liberty once, at the
  core supply of the corner (1.08, 1.20 and 1.32 V), and not the kit's pad
  Liberty at a 1.5 V core supply, which defines the same pads; the items
  `corners:shadowed/slow_1p08V_125C`, `typ_1p20V_25C` and
  `fast_1p32V_m40C` of each have no cell defined twice. In run liberty-1
  all six configurations gave SIGNOFF PASS with it, and `make
  check-liberty` (step `liberty-once`) found each of 36 timer scripts'
  cells defined once. The check fails where a corner's timer reads a
  cell from two Liberty files or one file twice; CI runs it on both
  chips' early sign-off runs, and its bad cases fail in CI (verification
  plan, section Liberty at each corner). Run liberty-0 timed release
  2.1's chip at 133.3 MHz with both configurations: the same 41 figures.
- The stricter antenna probe on both chips' GDS: 0 markers on each (run
  release-3.1, `make antenna-strict`).
- Drawn mutants at all configurations that run them: lane 30 of 30 and 18
  of 20, both chips 29 of 30 and 18 of 20, each chip's survivors proved
  equivalent by `make formal-lost` and `make formal-window` at the default
  depth.
- Releases 1.0 to 2.1 at their commits, each signed off there by `make
  signoff` (doc/releases.rst).

### Open
- Release 2.1's area targets (two rows of `signoff/pending`): the routed
  lane's standard cells are 3.3% below release 2.0's, and release 2.1's
  chip's 3.6% in release 2.1, 4.0% at release 3.0 and 0.6% at release 3.1
  (132,030 um2), against 5%. The lane's scan flip-flops are 58.7% of its
  cells, and the chip's routed area moves by thousands of um2 with each
  new placement: 127,077 um2 in run release-3.1-1, whose logic differed
  only by one test mux.
- Release 2.1's chip starts detailed routing from a global route with one
  Metal2 track over the adjusted capacity, at the FIFO's upper left corner
  outside the core, on an edge with free tracks, which the flow allows;
  lower adjustments moved three to seven tracks elsewhere (run
  release-3.1).
- The core soft reset reaches the FIFO read side only through a
  synchronizer on `out_clk`. With `out_clk` stopped while `CONTROL[0]` is
  set, the read side is not reset, and records from before the reset come
  out later while the FIFO's two sides disagree on its contents (release
  3.0 dropped them). The integration notes, section Resets and power-up,
  require `out_clk` to run for at least three rising edges while
  `CONTROL[0]` is set; no bench of this repository runs the stopped case.
- `REVISION` reads as in release 3.0 (0x0201 and 0x0300), so software
  cannot tell a 3.1 part from a 3.0 part; the two differ only under the
  soft resets (after the output soft reset, 3.1's read side leaves reset
  two `out_clk` cycles later).
- The sign-off command does not time clear-to-output arcs, so the way from
  the core soft reset's synchronizer through the read side's clears to the
  serializer rests on `make chip-final-paths` (+2.132 ns least) and the
  bench's reset checks.
- The flow's own extraction reads hold at the fast corner up to 0.061 ns
  above sign-off's (run release-3.0-1), so the ECO's hold margin of
  0.12 ns stands in for the gap; the flow does not read sign-off's
  parasitics.
- The write buffer allows for the 1,024-record macro's datasheet access,
  which gives no write cycle time; the macro's provider is to confirm it
  (integration notes).
- The proofs of the survivors ran at the default depth only, and the bench's
  bounds check on `FIFO_LEVEL` before each reset was never seen failing on
  its own (verification plan, section Deep-FIFO derivative).
- The front end's timing and its TDC's lock at 150 MHz are assumptions
  until its owners confirm them (integration notes, section Front-end
  macro). The 150 MHz grade must not be sold before.
- Lane mutant 108 (the ranker's fetch flag stuck at 1) shows at the
  decision ports in mode `shift`, where the interface defines no value, so
  no bench checks it (verification plan, section Lane survivors of release
  2.0). The sign-off command still counts the proved survivors, since its
  own proof does not settle them.
- The benches list every RTL file (verification plan, section Speed
  grades).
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
- Release 2.1's die is 2,333 x 2,287 um and the derivative's 2,333 x
  2,536 um, against the plan's 2,000 um, because the pad ring is 380 um
  deep a side where the plan assumed about 230 um. Each meets its outline
  goal.
- The bond wires for a 10 x 10 mm QFN are 3.5 to 5.0 mm long and up to
  44.5 degrees (release 2.1) and 45.2 degrees (the derivative's `det[8]`)
  from the side's normal, which no limit of this repository judges.
- The trial route after the derivative's placement left 1 track over on
  one edge at the channel crossing (run deep-place-1); the global route
  behind the tree, which gates routing, left none.
- The derivative's FIFO read keeps +0.821 ns against the plan's 1.5 ns
  (the read-ahead register stands about 0.5 ns of wire from the macro's
  DOUT pins).
- The reference model's demapper tests still cover decisions of mixed k,
  which the chip never shows, since k changes only under the core soft
  reset.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: testbenches, coverage and mutants of the lane and both chips, the testbenches at 6.666 ns, model tests, the lane from synthesis to its final layout, both chips through placement with the early sign-off run and the crossing check, the chip runs with soft resets under the reset checks, the deep-FIFO derivative's placed netlist proved equal to the RTL at depth 1,024 and its floorplan checks, the spare, pad ring, scan, grade-constraint and marker-count bad cases, the own checks on the placed chip, the Liberty check on both chips' early sign-off runs with its bad cases, and the property proofs |
| `make signoff` | builds the lane once and both chips from the RTL, runs the six sign-off configurations one at a time and every own check of both chips at both grades, and prints each verdict; `SIGNOFF_JOBS` (default 8) sets the sign-off command's cores |
| `make handoff` | collects the hand-off views of both products at both grades and the front end's boundary reports under `build/handoff/`, after `make signoff` |
| `make bondout`, `make bondout-deep` | write each product's bond-out table from its final layout |
| `make cases` | regenerates the testbench cases of the lane and both chips from the reference model at both grades |
| `make bench-bad` | the testbench runs that must fail: a wrong revision, loop latency or period at the chip, each product's cases on the other chip, a FIFO that writes on consecutive edges, a wrong refusal prediction, a core soft reset that clears the FIFO read side off an `out_clk` edge, and lane cases run at the wrong period or with a word of their schedule or a symbol end missing or wrong |
| `make bench-resets` | the chip runs with soft resets (`resets`, `kchange`, `gains`, `enable_resets`, `stalls`) for both products at both grades, under the reset checks bound into the reset control |
| `make chip-crossings-place` | the sign-off command's clock-domain crossing check on the placed chip (`make chip-deep-crossings-place` for the derivative) |
| `make lane-final`, `make chip-final`, `make chip-deep-final` | runs the lane or a chip from synthesis to its final layout; `make chip-deep-X` runs `chip-X` for the deep-FIFO derivative in `build/chip_deep` |
| `make chip-place-paths`, `make chip-final-paths` | the chip's long paths (FIFO read, capture bank into each lane, the core soft reset into the serializer, `rst_n` into each lane in mode `shift`) at both grades, placed or final |
| `make check-padring`, `make check-padring-order` | compare the chip's pad ring with release 1.2's, whole or by each pad's side and order, the package pins and the analog pads |
| `make chip-equiv-2-1`, `make compare-2-1-layout` | at commit 4c432d5 only: prove release 3.0's 2.1 chip equal to release 2.1's RTL, and compare its final DEF with release 2.1's (`RELEASE_2_1_DEF=`); outside the build and CI |
| `make antenna-strict` | runs the kit's antenna deck on a chip's GDS (`CHIP_PRODUCT=chip_deep` for the derivative) with drivers that only a higher metal joins counted too, and fails on any marker |
| `make feature-mutants` | runs the chip runs of the lane-enable and lock-loss logic on hand-made mutants of it |
| `make formal-lost` | proves on the RTL that no decision is lost, and each proof's bad case |
| `make formal-window` | proves on the RTL that a lost reset of a lane's window-read request or acknowledge register changes no output in mode `func`, and each proof's bad case |
| `make check-liberty` | reads the Liberty files that each whole sign-off run's timer read at each mode and corner, and fails where a cell is defined twice or a file is read twice; `CHECK_LIBERTY_RUNS=` names other run folders |
| `make checks` | the project's own checks on the routed chip; `CHECK_GRADE=133` or `150` sets the grade of the checks that depend on it, and `CHIP_PRODUCT=chip_deep` the product |
| `make path-report-chip`, `make path-report-lane` | the worst paths and the exceptions for the run records |
| `make images` | the layout pictures of this page and the records |

The sign-off command `signoff` is a tool that the project needs; only its
SIGNOFF PASS verdict counts as signed off. The synthesis, layout, simulation
and equivalence tools, their versions and the step that each runs are listed
in [tools/README.rst](tools/README.rst). `.ci/run` installs the Debian
packages the checks use and runs `make ci`.

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
integration notes for the package, board and front-end teams in
[doc/integration.rst](doc/integration.rst) with the bond-outs in
[doc/bondout.rst](doc/bondout.rst) and
[doc/bondout_deep.rst](doc/bondout_deep.rst), the verification plan in
[doc/verification.rst](doc/verification.rst), the design review table in
[doc/design_review.rst](doc/design_review.rst), the engineering changes of
releases 1.1 and 1.2 in [doc/eco.rst](doc/eco.rst), the list of releases in
[doc/releases.rst](doc/releases.rst), and
[runs/](runs/index.rst) records each run that decided something.
