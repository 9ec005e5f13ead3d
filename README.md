# Baeza-BMS

Baeza-BMS is the block-matching sampler of a mobile GPU's texture unit. It
compares a reference block of RGBA8 texels with a target block (8 or 16
wide, 1 to 16 rows) and returns the four per-channel sums of absolute or
squared differences, exactly. It is one hard macro on ASAP7 with eight
64x256 SRAMs, instantiated four times by the SoC, in three parts of the
same RTL, function and pins: the 1.06 GHz part, the 1.20 GHz grade in the
same outline, and the compact part at 1.06 GHz in 80% of the die area.
All three are now revision B, which adds a read-only `ID` register at
0x024 (0xB0000101) to each part's released layout by a metal-only change.

![Layout of the compact part, revision B](doc/images/layout_compact.png)

*Routed layout of the compact part's revision B, run 094: 208.170 x
127.980 um, reference buffer on the west, target buffer on the east, each
footprint's write registers in its own channel, lanes and adder trees in
the middle column with the accumulators below the SRAMs' pin bands, the
texel cache port registers along the south edge; the ID change is 17
spare cells and their wires under the AXI pins on the north edge. The
1.06 GHz part's release layout (run 054, rebuilt byte for byte since) is
[doc/images/layout.png](doc/images/layout.png), the 1.20 GHz grade's (run
063) [doc/images/layout_fast.png](doc/images/layout_fast.png).*

**Status: Release 1.5 (revision B)**, commit d8bc445, which names the
release (the repository carries no tags). Runs 092, 093 and 094 were `make
signoff --record` of the 1.06 GHz part, the 1.20 GHz grade and the compact
part, each in a clean clone of commit 5f37075 with an empty `HOME`. Each
rebuilt its part's released layout from its release commit and matched
the release digest, synthesized revision B's RTL, applied the ECO, built
and compared the views, ran the project's own checks and the whole
sign-off, the function group included, and passed (SIGNOFF PASS, 29
checks). Run 092's sign-off step was run a second time alone, after its
first was killed for memory beside the other two. Runs 096 to 098 applied
sign-off's release bars to those builds at commit 7d7e214, with nothing
open, and passed (30 checks each). Run 095 rebuilt each part in a clean
clone of bcd032a, which adds the revision B digests, and matched its
release digest and then its new one, wiring included. CI passed in a clean
clone of bcd032a (`.ci/run`, 18 min 12 s beside two sign-off runs), and
again alone in a clean clone of d8bc445 with an empty `HOME` in 12 min 8 s
(run 099). The commits after 5f37075 add the revision B digests, the
`make eco-endpoints` report, records and documents; those after d8bc445
only records and documents. Release
1.4 is commit 8357f35, release 1.3 is commit 02d55ce, release 1.2 is
commit 2177107, release 1.1 is commit b552e79 and release 1.0 is commit
72dbc56.

`make` builds the 1.06 GHz part, `make GRADE=fast` the 1.20 GHz grade and
`make PART=compact` the compact part, each in its own build folder and
against its own sign-off configuration (`signoff/baeza_bms.toml`,
`signoff/baeza_bms_fast.toml`, `signoff/baeza_bms_compact.toml`). `make
signoff` builds revision B: `make base` rebuilds the part's released
layout from the sources of its release commit (release 1.2, 1.3 or 1.4),
which it takes from this repository's history with `git archive`, so a
clone needs that history (a shallow clone fails with a message naming the
missing commit). `make final` builds an all-layer layout of this RTL,
which `make ci` takes through placement as the start of any later respin.

Release 1.5 adds revision B to all three parts:

- `ID` at 0x024 reads 0xB0000101 (block code 0xB000, RTL revision 0x01,
  metal revision 0x01) in every state; revision A reads 0 there. The
  specification, the RTL and the bench carry it, and the C model, which
  models no registers, is unchanged.
- One description of the change (`eco/id_register.eco`): the decode of
  word 0x009 qualified by the AXI reset, a buffered tap of that reset and
  a buffer on the decode, and one XOR2 into each read data bit that is 1.
  A script maps it onto each part's nearest free spares by query; the
  change takes 17 spares in each part, routes only its own nets at twice
  the layers' spacing, and moves no cell.
- Each part's full sign-off on its ECO'd layout, with the frozen check
  against the released layout and the function group (bench, coverage,
  mutants and gate-level simulation of the ECO netlist), which the earlier
  ECO test runs left out.
- New own checks: the views against the released ones (LEF equal, every
  port figure that moves over 0.5 ps listed, none but the read address's
  over 10 ps), the spare check with the change list, and the slack at the
  rewired data inputs in the base and the ECO'd layout.
- A review of the plan (review table, section 7) and trial runs (run 091).

## Targets and results

Each figure names the run that made it; runs are listed in `runs/`, and
sign-off's figures are in `runs/signoff.csv` (written with `--record` by
runs 092 to 094). Limits are the same for all parts unless a cell says
otherwise. Every figure is of revision B, the released layout with the
ECO; the rows at the end give the ECO's own figures.

| Target | Limit | 1.06 GHz part | 1.20 GHz grade | Compact part | Runs |
|---|---|---|---|---|---|
| Die area and aspect | 33,330.2 um2 at 1.3 (frozen); compact at most 26,664 um2, 1.3 to 1.7 | 33,330.2 um2, 1.300 | the same | **26,641.6 um2, 1.627** | 092, 093, 094 |
| Core clock `clk`, setup at SS | 943 ps (grade 833 ps) | +11.9 ps | +19.3 ps | +25.7 ps | 092, 093, 094 |
| AXI clock `aclk` | 1886 ps (grade 1666 ps) | met | met | met | 092, 093, 094 |
| Setup at TT and FF | met | +105.3, +154.4 ps | +98.0, +134.2 ps | +106.6, +150.0 ps | 092, 093, 094 |
| Hold at SS, TT and FF | met | +17.7, +11.5, +7.3 ps | +26.6, +19.5, +6.6 ps | +22.5, +11.2, +6.8 ps | 092, 093, 094 |
| Scan shift at 200 MHz, setup at SS | met | +530.4 ps | +529.7 ps | +568.4 ps | 092, 093, 094 |
| Port skew at the port registers, `clk` | 47.15 ps (grade 41.65 ps) | 31.1 ps | 19.6 ps | 25.9 ps | 092, 093, 094 |
| Own `clk` skew at SS | at most 60 ps | 59.0 ps | 47.3 ps | 57.0 ps | 092, 093, 094 |
| Mean latencies of `clk` and `aclk` at SS | within 10 ps | -9.4 ps | -3.2 ps | -6.8 ps | 092, 093, 094 |
| Port figures of the views | within budget | worst margin 7.5 ps (`fill_req_ready` setup, as released); read address setup 390.1 ps | worst 28.8 ps; read address 199.6 ps | worst 27.5 ps; read address 424.6 ps | 092, 093, 094 |
| Workload power at SS | at most 40.0 mW (grade 45.0 mW) | 38.80 mW | 41.70 mW | 39.48 mW | 092, 093, 094 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 0.89% VDD, 0.98% VSS | 0.99%, 1.06% | 1.14%, 1.02% | 092, 093, 094 |
| Latency, 8x8 resident | at most 22 cycles | 19 cycles | 19 cycles | 19 cycles | 092, 093, 094 (bench) |
| Interval, 8x8 and 16x16 streams | at most 8 and 32 cycles | 8.00 and 32.00 | the same | the same | 092, 093, 094 (bench) |
| Placed cells | at most 58,000 | 28,015 | 29,838 | 28,653 | 092, 093, 094 |
| Cell area, utilization after routing | | 4,339.8 um2, 53.2% | 4,438.8 um2, 53.5% | 4,351.4 um2, 67.0% | 092, 093, 094 |
| SLVT share of all cells | at most 25% | 0% | 0% | 0% | 092, 093, 094 |
| Outline and pins | frozen | the release's, 0 changes | the same | the same | 092, 093, 094 |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | 092, 093, 094 |
| Full scan | every flip-flop | 5,911 in 8 chains, spares on none | the same | the same | 092, 093, 094 |
| Slice displacement after routing | at most 2 um | 0 um (1,856) | 0 um | 0 um (2,880 with the write registers) | 092, 093, 094 |
| Write registers outside their channel | compact: none | 300 and 312 (report only) | 288 and 302 (report only) | 0 and 0; longest write net 86.8 um | 092, 093, 094 |
| Texel cache port registers | at the south edge | all 560 within 17.8 um | the same | the same | 092, 093, 094 |
| Reset pins reach only their synchronizer's first stage | in functional mode | 1 endpoint each | the same | the same | 092, 093, 094 |
| Spare cells | 1% to 2% of cells | 456, 1.63%; 439 free | 456, 1.53%; 439 free | 336, 1.17%; 319 free | 092, 093, 094 |
| Global routing before detailed routing, at 0.05 (the release's) | no overflow | 0 edges | **3 edges (missed)** | **23 edges (missed)** | 092, 093, 094 |
| Global routing at 0.10 (reported, release 1.4) | | 20 edges | 8 edges | 34 edges | 083, 084, 082 |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | 0 and 0 | 092, 093, 094 |
| `ID` at 0x024 | 0xB0000101, every state | read by 7 of 12 bench runs, and at gate level | the same | the same | 092, 093, 094 |
| ECO: cells added, removed, resized, moved | none (frozen base layers) | 0 | 0 | 0 | 092, 093, 094 |
| ECO: spares wired | | 6 NOR2, 4 NAND2, 5 XOR2, 2 BUF | the same | the same | 092, 093, 094 |
| ECO: nets rerouted (sign-off), longest new net | | 59, 80.4 um | 47, 79.8 um | 66, 114.9 um | 092, 093, 094 |
| ECO: setup and hold at the rewired inputs, SS | met | +342.7, +105.9 ps | +217.2, +91.1 ps | +404.7, +108.9 ps | 092, 093, 094 |
| ECO: setup and hold at the rewired inputs, FF | met | +625.8, +40.1 ps | +515.8, +33.0 ps | +644.9, +31.4 ps | 092, 093, 094 |
| ECO: views against the release's | LEF equal; figures within 0.5 ps or named | LEF equal; read address up to 90.0 ps, others up to 3.9 ps | up to 120.5 ps, 4.6 ps | up to 203.7 ps, 6.4 ps | 092, 093, 094 |
| ECO: equivalence with the new RTL's netlist, and with the RTL | proved | 139 s and 382 s (run alone) | 272 s and 1,079 s | 262 s and 953 s | 092, 093, 094 |

Open and unchecked items:

- The views of revision B move against the releases' (runs 092 to 094):
  the read address's setup by up to 90.0, 120.5 and 203.7 ps at SS and its
  hold by up to 38.7 and 67.6 ps in the 1.06 GHz part and the grade, as
  its paths now pass the ID decode, which bypasses the released hold
  buffers; every other AXI figure and `irq` by up to 3.9, 4.6 and 6.4 ps,
  by the coupling of the new wires and the reset tap's stub. All stay
  within budget, and the SoC must take the new Liberty views. Every figure
  that moves by more than 0.5 ps is listed in the views' read-back.
- The compact part's global route leaves 23 gcell edges one track over at
  the 0.05 reserve (24 after the first route), at the reference channel's
  read band and the reference half-1 SRAMs' inner face, where the read
  pins' escapes and the nets to the middle column share M6. Twenty
  candidates (run 073) ranged from 1 to over 100 edges, and one placement
  at three densities from 2 to 24, so no floorplan reached 0; detailed
  routing then ends with no marker and sign-off passes, and `make
  grt-check PART=compact` fails as a missed own target. Keeping M6 out of
  the pin bands took about ten edges off but raised the static drop to
  2.48% of the 3% (run 075), so the released power grid stays. Revision B
  routes its own nets incrementally on that layout.
- The 1.20 GHz grade's global route leaves 3 gcell edges one track over at
  the 0.05 reserve, at the reference SRAMs' inner face; six changes with a
  measured cause did not take it to 0 (run 062).
- The released parts' placer puts about 300 of each buffer's write
  registers outside its channel, about 110 to 150 of them in the other
  buffer's, and their write nets run up to 249 um (`make write-registers`,
  report only there). Only the compact part places them by script; the
  released parts' layouts are frozen.
- The compact part's setup margin at SS is +25.7 ps, its workload power
  0.52 mW under the limit, its own `clk` skew 3.0 ps under 60 ps and its
  hold at FF +6.8 ps (+7.0 ps in release 1.4; the new wires' coupling).
  The longest write net of the reference buffer is 86.8 um though every
  write register is in its channel; the cause was not traced.
- Global routing at the plan's reserve of 0.10 was missed by every part
  (figures above; 17 edges for release 1.1's database in run 045).
- Setup at SS of the 1.06 GHz part has 11.9 ps of margin, on
  `fill_req_ready` into the fill request port stage, against release 1.0's
  27.4 ps; its clocking stays as released (run 050). Hold at FF is +7.3 ps
  there, +6.6 ps in the grade and +6.8 ps in the compact part.
- Revision B builds only in a clone with the history of the release
  commits 2177107, 02d55ce and 8357f35. This repository's RTL describes
  revision B, so an all-layer build of it reads metal revision 0x01 with
  no metal change: a respin must set the `ID` fields to RTL revision 0x02
  and metal revision 0x00 first (plan, section 11.1).
- The ECO mapping places spares by distance alone; in the compact part
  the decode spreads over six groups and its longest net is 114.9 um, with
  at least +404.7 ps of setup at SS at the rewired inputs. The reset tap
  adds a 12.9 um stub to the compact part's AXI reset net.
- The earlier ECO test case (release 1.1's RTL with a change to the
  command queue's ready) now runs only in the base folder with the release
  commit's own scripts (`make eco-test`, run 100 on the 1.06 GHz part:
  SIGNOFF PARTIAL, 22 passed, without the function group, as in release
  1.4). A spare flip-flop that an ECO takes into use stays off the scan chains;
  the ECO stage cannot restitch a chain.
- Run 092's first sign-off step ended with the routing check killed for
  memory beside the two other sign-offs, and was run again alone.
- The hand-over of a fill's error to a command that hits the footprint in
  the cycle the fill completes is reached by no bench run. `make formal`
  proves it unreachable on the fill sequencer alone, with two of the
  sequencer's own checks assumed; these are checked in every bench run but
  not proved at the block level.
- One mutant of sign-off's draw survives: the lost reset of the target
  buffer's internal read-valid flag. It gates only the read registers'
  clock gate, which is open during reset anyway, and every legal reset
  clears what it could load, so no port shows it. This is reasoned, not
  proved.
- Under Verilator every reset pin change placed exactly at a clock edge was
  taken at that edge; only the four-state simulator exercised the case in
  which the synchronizer samples it one edge later.
- The SRAM has a typical-only timing view and no power model beyond its
  Liberty, so paths through it, power and IR drop are estimates.
- The gated SRAM reads and writes are checked against a shadow of the SRAM
  contents in all 12 bench runs (`make gating-check`); the proof (`make
  gating-proof`) assumes that no fill writes into a half that the running
  command reads, which only the bench runs check. No run shifts scan chains
  and then returns to functional operation.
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
| `make reset-x` | four-state check that no control output is unknown after reset |
| `make formal` | proof that no lookup takes a failed fill's error (fill sequencer alone) |
| `make gating-proof`, `make gating-check` | proofs and a checker in every bench run that the gated SRAM reads and writes lose no data |
| `make activity`, `make power` | workload counts of SRAM clocks and register loads, and sign-off's power check by unit |
| `make synth`, `make equiv` | synthesis, and its proof against the RTL |
| `make floorplan`, `make place`, `make grt`, `make final` | layout through the floorplan, detailed placement, global routing or the final GDS |
| `make congestion-map` | picture of the global route's track use |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, slice script and report, read back by `make views-check` |
| `make route-checks` | slice report, scan shift, VT share, utilization, clock report, read-band use, reset reach, port registers, spare groups, write registers |
| `make spare-check`, `make spare-report`, `make spare-map` | the spare groups' check, their count, area and leakage, and their map |
| `make views-compare` | the views' port timing against release 1.1's table (an all-layer build of the 1.06 GHz part) |
| `make base` | the part's released layout, rebuilt from its release commit in the history and matched to its release digest, with its views |
| `make eco`, `make eco-views`, `make eco-checks` | revision B: the change of `eco/id_register.eco` mapped onto the base layout's spares and routed, its views compared with the base's, and the own route checks with the ECO's timing |
| `make eco-endpoints` | sign-off's slack at the rewired data inputs, from a whole sign-off run |
| `make eco-test` | the earlier ECO test case, in the base folder with the release commit's scripts |
| `make check-selftest` | each own layout and view check run on a broken copy, where it must fail |
| `make signoff` | clean build of revision B (base, synthesis, ECO, views), the own checks, and the full sign-off (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make grt-check` | the global route's edges over capacity at the flow's reserves |
| `make grade-design`, `make grade-check` | write the grade's design file from `design.json`, or check it |
| `make write-registers` | each footprint's write registers outside its channel and its longest write net |
| `make grt-report` | a floorplan judged at global route: placed setup, overflow at 0.10, read-band use, write registers |

Every target builds the 1.06 GHz part; with `GRADE=fast` it builds the
1.20 GHz grade instead, into `build/baeza_bms_fast`, against
`signoff/baeza_bms_fast.toml`, and with `PART=compact` the compact part,
into `build/baeza_bms_compact`, against `signoff/baeza_bms_compact.toml`.
Their flow settings are in `flow/grades/fast.mk` and
`flow/parts/compact.mk`. `make signoff` of either runs `make grt-check`
on the base layout but goes on past its known miss.

The test command is `.ci/run`, which runs `make ci` on this RTL, all
layers (revision B's sign-off needs the base layouts, which CI does not
build): the model, the reset check, the hand-over proof, the gating proofs and checker, sign-off's lock, design, bench, mutant and
coverage checks, the flow through global placement with its constraint,
macro and supply checks, the reset reach check on the synthesized netlist,
the equivalence proof and sign-off's early run on the placed design, then
the 1.20 GHz grade's synthesis, equivalence proof and flow through global
placement with sign-off's lock, design and early checks of its
configuration, the check that its design file matches its generator, and
the compact part's synthesis (compared with the 1.06 GHz part's netlist)
and flow through global placement with sign-off's lock, design and early
checks of its configuration.

## Documents

- [doc/plan.rst](doc/plan.rst): the block's specification, floorplan and
  clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour.
- [doc/integration.rst](doc/integration.rst): datasheet for the SoC team.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
