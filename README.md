# Baeza-BMS

Baeza-BMS is the block-matching sampler of a mobile GPU's texture unit. It
compares a reference block of RGBA8 texels with a target block (8 or 16
wide, 1 to 16 rows) and returns the four per-channel sums of absolute or
squared differences, exactly. It is one hard macro on ASAP7, instantiated
four times by the SoC, in four parts of the same RTL and pins: the 1.06
GHz part, the 1.20 GHz grade in the same outline and the compact part at
1.06 GHz in 80% of the die area, each with eight 64x256 SRAMs and two
footprints resident in each buffer, and the deep-buffer part at 1.06 GHz,
with eight 256x256 SRAMs and sixteen footprints resident in each buffer.
The three released parts are revision C, an all-layer respin in their
released outlines and pins, and read 0xB0000200 in the `ID` register at
0x024; the deep-buffer part keeps its release 1.6 layout and reads
0xB0010100.

![Layout of the 1.06 GHz part, revision C](doc/images/layout.png)

*Routed layout of the 1.06 GHz part's revision C, run 119: 208.170 x
160.110 um, the released outline and pins. The reference buffer's columns
stand on the west and the target buffer's on the east, each an even
64x256 SRAM above a flipped odd one with the read pins of both at
mid-height. Each channel holds its read and rotate registers in the read
band and its write registers in bit order beside the `wd_in` pins above
and below it; lanes, adder trees and the accumulators (below the pin
bands) stand in the middle column, the texel cache port registers along
the south edge. The grade's revision C (run 120) is
[doc/images/layout_fast.png](doc/images/layout_fast.png), the compact
part's (run 121) [doc/images/layout_compact.png](doc/images/layout_compact.png),
the deep-buffer part's (run 103)
[doc/images/layout_deep.png](doc/images/layout_deep.png).*

**Status: Release 1.7**, commit c7dd119, which names the release (the
repository carries no tags). Runs 119 to 122 were `make signoff --record`
of the 1.06 GHz part, the 1.20 GHz grade, the compact part and the
deep-buffer part, each in a clean clone of commit 316941c with an empty
`HOME`, at most two sign-off steps at once. Each built its layout from
that tree, ran the own checks and self-tests and the whole sign-off, the
function group included, and passed (SIGNOFF PASS: 29 checks for each
released part and 28 for the deep part, whose layout matched its release
1.6 digest). Runs 124 to 127 applied sign-off's release bars to those
builds at the release commit and passed (30 checks for each released
part and 29 for the deep part), with no sign-off item open; the three
rows of `signoff/pending` are the project's own global-route misses. Run 128 rebuilt each
part in a clean clone of the release commit and matched its release
digest, and rebuilt revision B of each released part (`make revb`) to its
release 1.2, 1.3 or 1.4 base digest and its release 1.5 digest, wiring
included. CI passed alone in a clean clone of the release commit in 6 min
57 s (run 129). The commits after c7dd119 change only records and
documents. Release 1.6 is commit e4a269c, release
1.5 is commit d8bc445, release 1.4 is commit 8357f35, release 1.3 is
commit 02d55ce, release 1.2 is commit 2177107, release 1.1 is commit
b552e79 and release 1.0 is commit 72dbc56.

`make` builds the 1.06 GHz part, `make GRADE=fast` the 1.20 GHz grade,
`make PART=compact` the compact part and `make PART=deep` the deep-buffer
part, each in its own build folder and against its own sign-off
configuration (`signoff/baeza_bms.toml`, `signoff/baeza_bms_fast.toml`,
`signoff/baeza_bms_compact.toml`, `signoff/baeza_bms_deep.toml`). `make
signoff` builds each part's layout from this tree and matches it to its
release digest (release 1.7 for revision C, 1.6 for the deep part). `make
revb` rebuilds revision B of a released part with release 1.5's own
scripts into `build/<part>_revb`, from the release commits in this
repository's history, so it needs a clone with that history. `make eco`
starts a metal-only change from revision C's release layout.

Release 1.7 respins the three released parts; the deep-buffer part is
unchanged:

- Revision C's RTL: `ID` reads 0xB0000200 in the released setting (RTL
  revision 0x02, metal revision 0x00). Each metal revision bit comes from a
  tie-low cell through an AND gate with the ID read decode, beside a
  tie-high cell of its own, and synthesis and the layout flow keep all 24
  cells and the decode net, so that a metal change moves one gate input
  and takes no spare (plan, section 13.2; interface specification, section
  7). The deep part's synthesized netlist is byte for byte release 1.6's.
- New layouts of the three released parts in their released outlines,
  with every pin placed from the release's pins-and-outline DEF. Each
  part's write registers stand in bit order in their own channel, the
  accumulators below the pin bands, the hold buffers at the SRAM pins stay
  buffers, and the port registers' clock gates keep the latency nearest
  the mean (plan, sections 13.4 and 13.5; runs 116 and 117).
- Each sign-off configuration keeps pins, pin order and outline against
  the release's DEF in `[frozen]`, and `make views` compares the abstract
  LEF with the released one, pin for pin. Both failed on a pin moved
  0.144 um (run 117).
- Revision B keeps targets and folders of its own (`make revb`, built by
  release 1.5's own scripts), and `make eco` starts from revision C, with
  a scripted change of metal revision bit 0 and its own sign-off
  configuration (`signoff/baeza_bms_eco.toml`), which passed its frozen
  and equivalence checks on the 1.06 GHz part's release layout (run 130).
- `make equiv-revision-b` proves the netlist equal to revision B's RTL with
  revision C's `ID`, and different from it as released in exactly
  `s_axi_rdata[0]`, `[8]` and `[9]`; its self-test fails it on a missing
  base, a wrong `ID`, an unchanged patch and no answer.
- The bench expects the new `ID`, and every run that reads it fails on
  revision B's RTL (`make bench-revision-b-selftest`, 7 of 12).
- The three surviving mutants are proved unobservable at the ports (`make
  mutant-proofs`, `make equiv-mutant-id-select`), each proof seen to fail
  on a bad input.
- `make scan-func` shifts every chain of a routed netlist, leaves test mode
  by the sequence of the integration notes (section 5.1) and runs
  functional tests to correct results; `make signoff` runs it with its
  self-test, in which a broken chain fails.
- CI runs both settings' bench, mutants and coverage and every part's
  synthesis and placement side by side, with each step timed.
- The own clock check holds the mean latencies of `clk` and `aclk` to 10
  ps, the target, where it allowed 30 ps, and every part fails on a write
  register outside its channel.

## Targets and results

Each figure names the run that made it; runs are listed in `runs/`, and
sign-off's figures are in `runs/signoff.csv` (written with `--record` by
runs 119 to 122). Limits are the same for all parts unless a cell says
otherwise. The released parts' figures are of revision C.

| Target | Limit | 1.06 GHz part | 1.20 GHz grade | Compact part | Deep-buffer part | Runs |
|---|---|---|---|---|---|---|
| Die area and aspect | 33,330.2 um2 at 1.3 (frozen); compact at most 26,664 um2, 1.3 to 1.7; deep at most 60,000 um2 at 1.3 | 33,330.2 um2, 1.300 | the same | 26,641.6 um2, 1.627 | 55,177.7 um2, 1.300 | 119 to 122 |
| Core clock `clk`, setup at SS | 943 ps (grade 833 ps) | +15.7 ps | +17.0 ps | +29.8 ps | +25.5 ps | 119 to 122 |
| AXI clock `aclk` | 1886 ps (grade 1666 ps) | met | met | met | met | 119 to 122 |
| Setup at TT and FF | met | +101.2, +145.4 ps | +96.3, +131.8 ps | +114.3, +154.8 ps | +117.1, +164.3 ps | 119 to 122 |
| Hold at SS, TT and FF | met | +24.0, +11.4, +5.6 ps | +21.4, +13.5, +8.0 ps | +16.4, +8.5, +4.3 ps | +23.7, +14.8, +6.9 ps | 119 to 122 |
| Scan shift at 200 MHz, setup at SS | met | +521.2 ps | +529.1 ps | +580.4 ps | +449.0 ps | 119 to 122 |
| Port skew at the port registers, `clk` (sign-off) | 47.15 ps (grade 41.65 ps) | 18.9 ps | 25.1 ps | 20.6 ps | 37.4 ps | 119 to 122 |
| Own `clk` skew at SS | at most 60 ps | 34.5 ps | 49.4 ps | 40.4 ps | 57.1 ps | 119 to 122 |
| Mean latencies of `clk` and `aclk` at SS and FF | within 10 ps | -2.9, +5.1 ps | -3.4, +6.8 ps | -3.9, +2.5 ps | -8.5, +8.8 ps | 119 to 122 |
| Port figures of the views | within budget | worst margin 23.5 ps (`s_axi_arvalid` hold, FF); read address setup 554.0 ps | worst 22.5 ps (`fill_rsp_data` setup, SS) | worst 25.8 ps (`s_axi_awvalid` hold, FF) | worst 4.2 ps (`fill_rsp_valid` setup) | 119 to 122 |
| Abstract LEF | the released LEF | equal, 933 pins | equal | equal | equal to release 1.6's | 119 to 122 |
| Workload power at SS | at most 40.0 mW (grade 45.0 mW, deep 42.0 mW) | 39.58 mW | 42.57 mW | 39.62 mW | 40.28 mW | 119 to 122 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 0.92% VDD, 1.03% VSS | 1.08%, 1.13% | 0.94%, 1.10% | 0.63%, 0.73% | 119 to 122 |
| Latency, 8x8 resident | at most 22 cycles | 19 cycles | 19 cycles | 19 cycles | 19 cycles | 119 to 122 (bench) |
| Interval, 8x8 and 16x16 streams | at most 8 and 32 cycles | 8.00 and 32.00 | the same | the same | the same | 119 to 122 (bench) |
| Interval, 8x8 and 16x16 interleaved streams | deep: at most 8 and 32 cycles | 16.00 and 64.00 (simulator only) | the same RTL | the same RTL | 8.00 and 32.00 | 122 (bench), `make sim TEST=deep_interleaved` |
| Footprints resident in each buffer | | 2 | 2 | 2 | 16 | 122 (bench) |
| Placed cells | at most 58,000 | 29,085 | 28,637 | 29,057 | 38,544 | 119 to 122 |
| Cell area, utilization after routing | | 4,407.2 um2, 53.4% | 4,384.1 um2, 53.3% | 4,385.3 um2, 67.1% | 5,646.2 um2, 53.0% | 119 to 122 |
| SLVT share of all cells | at most 25% | 0% | 0% | 0% | 0% | 119 to 122 |
| Outline, pins and pin order | frozen | the release's, 0 changes (sign-off `frozen`) | the same | the same | release 1.6's | 119 to 122 |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | 119 to 122 |
| Full scan | every flip-flop | 5,911 in 8 chains, spares on none | the same | the same | 7,391 in 8 chains, spares on none | 119 to 122 |
| Scan shift, then functional operation | every chain, then correct results | `make scan-func`: 8 chains, 4 tests | the same | the same | the same | 119 to 122 |
| Slice displacement after routing | at most 2 um | 0 um (2,880 with the write registers) | the same | the same | the same | 119 to 122 |
| Write registers outside their channel | none | 0 and 0; longest write net 77.2 um | 0 and 0; 71.6 um | 0 and 0; 75.0 um | 0 and 0; 71.6 um | 119 to 122 |
| Texel cache port registers | at the south edge | all 560 within 17.8 um | the same | the same | the same | 119 to 122 |
| Reset pins reach only their synchronizer's first stage | in functional mode | 1 endpoint each | the same | the same | the same | 119 to 122 |
| Spare cells | 1% to 2% of cells, all free | 456, 1.57% | 456, 1.59% | 336, 1.16% | 756, 1.96% | 119 to 122 |
| Global routing before detailed routing, at 0.05 (the flow's) | no overflow | **11 edges (missed)** | **14 edges (missed)** | **10 edges (missed)** | 0 edges | 119 to 122 |
| Global routing at 0.10 (reported) | | 36 edges | 10 edges | 8 edges | 3 edges | 119 to 122 |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 119 to 122 |
| `ID` at 0x024 | revision C 0xB0000200, deep 0xB0010100, every state | read by 7 of 12 bench runs, and at gate level; each fails on revision B's RTL | the same | the same | the same | 118 to 122 |
| Equivalence with revision B's RTL | equal with revision C's `ID`; differing in `ID`'s bits alone | `make equiv-revision-b`: PASS | the same netlist | the same netlist | | 118 |
| Coverage and mutants of the bench | | lines and branches 100%; mutants 93.3%; the 3 survivors proved unobservable | the same | the same | lines and branches 100%; mutants 93.3% (28 of 30); both survivors proved unobservable | 118 to 122 |

The table gives each released part's revision C against its revision B
(runs 104 to 106), with the aims of plan section 13.

| Figure | 1.06 GHz C / B | Grade C / B | Compact C / B |
|---|---|---|---|
| Setup at SS, TT, FF | +15.7, +101.2, +145.4 / +11.9, +105.3, +154.4 ps | +17.0, +96.3, +131.8 / **+19.3**, +98.0, +134.2 ps | +29.8, +114.3, +154.8 / +25.7, +106.6, +150.0 ps |
| Hold at SS, TT, FF | +24.0, +11.4, +5.6 / +17.7, +11.5, **+7.3** ps | +21.4, +13.5, +8.0 / +26.6, +19.5, +6.6 ps | +16.4, +8.5, +4.3 / +22.5, +11.2, **+6.8** ps |
| Shift setup at SS | +521.2 / +530.4 ps | +529.1 / +529.7 ps | +580.4 / +568.4 ps |
| Workload power | 39.58 / **38.80** mW | 42.57 / **41.70** mW | 39.62 / **39.48** mW |
| Drop, VDD and VSS | 0.92%, 1.03% / 0.89%, 0.98% | 1.08%, 1.13% / 0.99%, 1.06% | 0.94%, 1.10% / 1.14%, 1.02% |
| Placed cells, cell area | 29,085, 4,407.2 / 28,015, 4,339.8 um2 | 28,637, 4,384.1 / 29,838, 4,438.8 um2 | 29,057, 4,385.3 / 28,653, 4,351.4 um2 |
| Edges at 0.05 and 0.10 | 11, 36 / **0, 20** | 14, 10 / **3, 8** | 10, 8 / 23, 34 |
| Write registers outside, longest write net | 0, 0, 77.2 um / 300, 312, 249 um | 0, 0, 71.6 um / 288, 302 | 0, 0, 75.0 um / 0, 0, 86.8 um |
| Spares, free | 456, all / 439 of 456 | 456, all / 439 of 456 | 336, all / 319 of 336 |
| Worst port margin of the views | 23.5 / 7.5 ps | 22.5 / 28.8 ps | 25.8 / 27.5 ps |

A bold figure is revision B's where revision C is worse; plan section 13.8
gives the causes.

Open and unchecked items:

- Global routing at the flow's 0.05 reserve leaves 11, 14 and 10 gcell
  edges one track over in the 1.06 GHz part, the grade and the compact part
  (runs 119 to 121), an own target missed in each; revision B had 0, 3
  and 23. The edges stand at the west face of the reference inner SRAMs
  over the read band, where each of the two SRAMs' 512 read pins takes one
  M4 track and M6 carries the reference gather's 256 rotated outputs
  across the SRAM beside the grid's M6 pairs. Seven floorplan candidates
  left 9 to 21 edges (run 116), and one floorplan gave 10 to 35 by the
  draw of the repairs (run 117). Detailed routing ends with no marker in
  every part. At 0.10 the parts leave 36, 10 and 8 edges (revision
  B: 20, 8 and 34). The misses stand in `signoff/pending`.
- Revision C is worse than revision B on some of the aims of plan section
  13: the grade's setup at SS is +17.0 ps against +19.3 ps, the 1.06 GHz
  part's hold at FF +5.6 ps against +7.3 ps and the compact part's +4.3 ps
  against +6.8 ps, and the workload power is 39.58, 42.57 and 39.62 mW
  against 38.80, 41.70 and 39.48 mW, every one within its limit. The
  power rises in the logic class (5.56 mW in the 1.06 GHz part against
  4.83 mW at release 1.1); the hold buffers kept at the SRAM pins are not
  the cause (run 123a), and the rest was not traced beyond 20 mm more wire.
  A 10-ps hold margin in the routed repair took the 1.06 GHz part's hold
  at FF to +7.6 ps at no cost (run 123b), after the release runs, so it is
  not in this release. Fewer than three attempts were made on each of
  these aims.
- A metal change of a revision C bit routes one net from the tie-high cell,
  which the placer leaves up to about 50 um from its gate; placing the
  cells beside their gates changed the draw of the repairs (run 117).
- The scan-then-functional run shifts at the bench's functional clocks,
  not at the 200 MHz of shift mode, with no delays, and no wrong test-mode
  exit sequence was found that fails it in a zero-delay run.
- Revision B's whole sign-off against its own RTL is not repeated: its
  inputs are those of release 1.6's runs 104 to 106. Only its rebuild to
  the release 1.5 digests is (run 128).
- The deep part's views fit every port budget with the least margin of
  the four parts: +4.2 ps on `fill_rsp_valid` setup and +6.9 ps on
  `fill_req_ready` at SS (run 103).
- The deep part's allocation pointers after a full clear are not visible
  at the ports: that the AXI reset keeps them and the core reset zeroes
  them is held only in the bench's model.
- The interleaved figures of the released parts (16.00 and 64.00 cycles)
  come from the simulator alone (`make sim TEST=deep_interleaved`).
- Once, while the deep tests were written, the simulator reported an
  unknown test for `make sim PART=deep TEST=deep`; later runs did not
  repeat it, and the cause was not found.
- The hand-over of a fill's error to a command that hits the footprint in
  the cycle the fill completes is reached by no bench run. `make formal`
  proves it unreachable on the fill sequencer alone, with two of the
  sequencer's own checks assumed.
- The mutant proofs assume resets held for at least two edges and
  `scan_en` at 0 with `scan_mode` constant; a change of mode mid-run is not
  covered by them.
- Under Verilator every reset pin change placed exactly at a clock edge was
  taken at that edge; only the four-state simulator exercised the case in
  which the synchronizer samples it one edge later.
- The SRAM has a typical-only timing view and no power model beyond its
  Liberty, so paths through it, power and IR drop are estimates.
- The gated SRAM reads and writes are checked against a shadow of the SRAM
  contents in all 12 bench runs (`make gating-check`); the proof (`make
  gating-proof`) assumes that no fill writes into a half that the running
  command reads, which only the bench runs check.
- The earlier ECO test case (release 1.1's RTL) now runs only in revision
  B's folder with release 1.5's scripts (`make revb-eco-test`). A spare
  flip-flop that an ECO takes into use stays off the scan chains.
- Flat timing across a hierarchy does not apply: the block is one flat
  level.

## Build

The repository builds from its own checkout with the tools installed on the
machine. The tools that run each step, with their versions, are listed in
[tools/README.rst](tools/README.rst). The `signoff` command is the project's
sign-off and must be installed.

| Command | Does |
|---|---|
| `make model` | C model self-test and the directed cases |
| `make bench` | sign-off's design and bench checks on the RTL |
| `make sim TEST=random SEED=2` | one bench run in the simulator |
| `make bench-deep-selftest` | the deep-buffer part's bench tests on the released RTL, where each must fail, and the bench's and the RTL's slot checks on broken inputs |
| `make bench-revision-b-selftest` | every bench run that reads `ID` must fail on revision B's RTL |
| `make reset-x` | four-state check that no control output is unknown after reset |
| `make formal` | proof that no lookup takes a failed fill's error (fill sequencer alone) |
| `make gating-proof`, `make gating-check` | proofs and a checker in every bench run that the gated SRAM reads and writes lose no data |
| `make mutant-proofs`, `make mutant-proofs-selftest` | proofs that the footprint buffer's surviving mutants are unobservable at the ports, and each miter failing on a bad input |
| `make activity`, `make power` | workload counts of SRAM clocks and register loads, and sign-off's power check by unit |
| `make synth`, `make equiv` | synthesis, and its proof against the RTL |
| `make equiv-revision-b`, `make equiv-revision-b-selftest` | the released setting's netlist equal to revision B's RTL with revision C's `ID`, and different from it as released in exactly `s_axi_rdata[0]`, `[8]` and `[9]`; the check failing on bad bases |
| `make equiv-mutant-id-select` | the ID decode's surviving mutant equal to the netlist at metal revision 0x00, and different at 0x01 |
| `make floorplan`, `make place`, `make grt`, `make final` | layout through the floorplan, detailed placement, global routing or the final GDS |
| `make grt-report`, `make congestion-map` | a floorplan judged at global route (placed setup, overflow at 0.10, read-band use, write registers), and a picture of the global route's track use |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, slice script and report, read back by `make views-check`, and the LEF compared with the released one (`make views-lef`) |
| `make route-checks` | slice report, scan shift, VT share, utilization, clock report, read-band use, reset reach, port registers, spare groups, write registers |
| `make scan-func`, `make scan-func-selftest` | every scan chain of the routed netlist shifted, test mode left by the integration notes' sequence and the bench's functional tests run; the same with a chain broken, which must fail |
| `make spare-check`, `make spare-report`, `make spare-map` | the spare groups' check, their count, area and leakage, and their map |
| `make check-selftest` | each own layout and view check run on a broken copy, where it must fail |
| `make signoff` | clean build of the part's layout from this tree, its views, the own checks and self-tests, and the full sign-off (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make grt-check` | the global route's edges over capacity at the flow's reserves |
| `make write-registers` | each footprint's write registers outside its channel and its longest write net |
| `make revb` | revision B of a released part rebuilt by release 1.5's own scripts: base from its release commit, metal-only change, digests and checks |
| `make eco`, `make eco-views`, `make eco-checks`, `make eco-synth` | a metal-only change of revision C's release layout (by default metal revision bit 0), its views and checks, and the RTL with the bit set for its sign-off configuration `signoff/baeza_bms_eco.toml` |
| `make grade-design`, `make grade-check` | write the grade's design file from `design.json`, or check it and the metal change's design file |

Every target builds the 1.06 GHz part; with `GRADE=fast` it builds the
1.20 GHz grade instead, into `build/baeza_bms_fast`, against
`signoff/baeza_bms_fast.toml`, with `PART=compact` the compact part, into
`build/baeza_bms_compact`, against `signoff/baeza_bms_compact.toml`, and
with `PART=deep` the deep-buffer part, into `build/baeza_bms_deep`, against
`signoff/baeza_bms_deep.toml`, from its design file
`designs/baeza_bms_deep.json`. Their flow settings are in `flow/config.mk`,
`flow/grades/fast.mk`, `flow/parts/compact.mk` and `flow/parts/deep.mk`.
`make signoff` of a released part runs `make grt-check` but goes on past
its listed miss; `make signoff PART=deep` stops on any global-route
overflow.

The test command is `.ci/run`, which runs `make ci`: six lanes side by
side, with each step's log in `build/ci` and its start, end and minutes in
`build/ci/times.txt`. Two lanes run sign-off's lock, design, bench, mutant
and coverage checks of the released and the deep setting; two lanes
synthesize the four parts and place them through global placement with
their constraint, macro and supply checks; and two lanes run the model,
the reset check, the hand-over proof, the gating proofs and checker, the
design files' checks, the reset reach check, each part's equivalence proof
(the compact part's netlist compared with the 1.06 GHz part's) and
sign-off's lock, design and early checks of each part on its placed
design.

## Documents

- [doc/plan.rst](doc/plan.rst): the block's specification, floorplan and
  clocking; section 13 is revision C.
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour.
- [doc/integration.rst](doc/integration.rst): datasheet for the SoC team;
  section 15 is revision C.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
