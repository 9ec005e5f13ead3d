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
The three released parts are revision B, with a read-only `ID` register at
0x024 (0xB0000101); the deep-buffer part reads 0xB0010100 there.

![Layout of the deep-buffer part](doc/images/layout_deep.png)

*Routed layout of the deep-buffer part, run 103: 267.840 x 206.010 um,
reference buffer on the west, target buffer on the east, each 256x256 SRAM
column an even SRAM above a flipped odd one with the read pins of both at
mid-height. Each channel holds its read and rotate registers in the read
band and its write registers in bit order in the write bands above and
below it; lanes, adder trees and the accumulators (below the pin bands)
stand in the middle column, and the texel cache port registers along the
south edge between the channels' centre lines. The compact part's
revision B layout (run 094) is
[doc/images/layout_compact.png](doc/images/layout_compact.png), the 1.06
GHz part's release layout (run 054, rebuilt byte for byte since)
[doc/images/layout.png](doc/images/layout.png), the 1.20 GHz grade's (run
063) [doc/images/layout_fast.png](doc/images/layout_fast.png).*

**Status: Release 1.6**, commit e4a269c, which names the release (the
repository carries no tags). Runs 103 to 106 were `make signoff --record`
of the deep-buffer part, the 1.06 GHz part, the 1.20 GHz grade and the
compact part, each in a clean clone of commit 4824637 with an empty
`HOME`, two side by side. The deep part's run built its layout from that
commit's tree; each released part's rebuilt its released layout from its release
commit, matched the release digest and applied revision B's ECO. Each ran
the own checks and self-tests and the whole sign-off, the function group
included, and passed (SIGNOFF PASS: 28 checks for the deep part, 29 for
each released part). Run 107 rebuilt each part in a clean clone of
17e5c77 and matched its release digest, and each released part's ECO its
release 1.5 digest, wiring included. Runs 108 to 111 applied sign-off's
release bars to the builds of runs 103 to 106 at the release commit, with
nothing open, and passed (29 checks for the deep part, 30 for each
released part). CI passed in a clean clone of the release commit with an
empty `HOME` (`.ci/run`, 34 min 56 s beside two of those runs, run 112),
and again alone in a clean clone of ff6a681 in 22 min 33 s (run 113).
The commits after e4a269c change only records and documents. Release 1.5 is commit
d8bc445, release 1.4 is commit 8357f35, release 1.3 is commit 02d55ce,
release 1.2 is commit 2177107, release 1.1 is commit b552e79 and release
1.0 is commit 72dbc56.

`make` builds the 1.06 GHz part, `make GRADE=fast` the 1.20 GHz grade,
`make PART=compact` the compact part and `make PART=deep` the deep-buffer
part, each in its own build folder and against its own sign-off
configuration (`signoff/baeza_bms.toml`, `signoff/baeza_bms_fast.toml`,
`signoff/baeza_bms_compact.toml`, `signoff/baeza_bms_deep.toml`). `make
signoff` of a released part builds revision B: `make base` rebuilds the
part's released layout from the sources of its release commit (release
1.2, 1.3 or 1.4), which it takes from this repository's history with `git
archive`, so a clone needs that history (a shallow clone fails with a
message naming the missing commit). `make signoff PART=deep` builds the
deep part from this tree and matches its layout to the release 1.6
digest; `make base PART=deep` rebuilds it from its release commit, as for
the others. `make final` builds an all-layer layout of this RTL, which
`make ci` takes through placement as the start of any later respin.

Release 1.6 adds the deep-buffer part; the three released parts keep their
revision B layouts:

- Its function: eight footprint slots of 32 words in each half, sixteen
  tags in each buffer whose lookup sees every tag written by the commands
  ahead, allocation into the half that the command ahead does not read by
  a per-half pointer in allocation order, replacement while a command ahead
  still reads the old data, and every tag clear in every slot (interface
  specification, sections 4.4, 5, 7, 8 and 9; plan section 12).
- One RTL: the define `BMS_DEEP_BUFFER` in the part's design file selects
  eight slots a half, the 256-word SRAM wrapper and the `ID` fields. At the
  released setting the synthesized netlist is proved equal to revision B's
  RTL from the release 1.5 commit (`make equiv-revision-b`).
- Bench tests of the deep part from its specification, each seen to fail
  on the released RTL (`make bench-deep-selftest`), the two interleaved
  figures, coverage, mutants and gate-level simulation of its netlist.
- Its floorplan, chosen from seven candidates at global route (run 101),
  with each footprint's write registers in bit order in its own channel,
  and its closure (run 102): a global-route hook fault fixed, and surplus
  hold cells taken off the input ports' paths on the routed database.
- Its views, spare groups, pins-and-outline DEF and release digest, so that
  `make eco PART=deep` starts from the release layout.
- `make ci` also synthesizes the deep part, proves its netlist equal to its
  RTL and places it through global placement, with sign-off's lock, design
  and early checks.

## Targets and results

Each figure names the run that made it; runs are listed in `runs/`, and
sign-off's figures are in `runs/signoff.csv` (written with `--record` by
runs 103 to 106). Limits are the same for all parts unless a cell says
otherwise. The released parts' figures are of revision B, the released
layout with the ECO, and equal those of release 1.5; the ECO rows of
release 1.5 are in its commit's README.

| Target | Limit | 1.06 GHz part | 1.20 GHz grade | Compact part | Deep-buffer part | Runs |
|---|---|---|---|---|---|---|
| Die area and aspect | 33,330.2 um2 at 1.3 (frozen); compact at most 26,664 um2, 1.3 to 1.7; deep at most 60,000 um2 at 1.3 | 33,330.2 um2, 1.300 | the same | 26,641.6 um2, 1.627 | 55,177.7 um2, 1.300 | 104, 105, 106, 103 |
| Core clock `clk`, setup at SS | 943 ps (grade 833 ps) | +11.9 ps | +19.3 ps | +25.7 ps | +25.5 ps | 104, 105, 106, 103 |
| AXI clock `aclk` | 1886 ps (grade 1666 ps) | met | met | met | met | 104, 105, 106, 103 |
| Setup at TT and FF | met | +105.3, +154.4 ps | +98.0, +134.2 ps | +106.6, +150.0 ps | +117.1, +164.3 ps | 104, 105, 106, 103 |
| Hold at SS, TT and FF | met | +17.7, +11.5, +7.3 ps | +26.6, +19.5, +6.6 ps | +22.5, +11.2, +6.8 ps | +23.7, +14.8, +6.9 ps | 104, 105, 106, 103 |
| Scan shift at 200 MHz, setup at SS | met | +530.4 ps | +529.7 ps | +568.4 ps | +449.0 ps | 104, 105, 106, 103 |
| Port skew at the port registers, `clk` (sign-off) | 47.15 ps (grade 41.65 ps) | 31.1 ps | 25.8 ps | 27.2 ps | 37.4 ps | 104, 105, 106, 103 |
| Own `clk` skew at SS | at most 60 ps | 59.0 ps | 47.3 ps | 57.0 ps | 57.1 ps | 104, 105, 106, 103 |
| Mean latencies of `clk` and `aclk` at SS | within 10 ps | -9.4 ps | -3.2 ps | -6.8 ps | -8.5 ps | 104, 105, 106, 103 |
| Port figures of the views | within budget | worst margin 7.5 ps (`fill_req_ready` setup); read address setup 390.1 ps | worst 28.8 ps; read address 199.6 ps | worst 27.5 ps; read address 424.6 ps | worst 4.2 ps (`fill_rsp_valid` setup); 6.9 ps (`fill_req_ready`) | 104, 105, 106, 103 |
| Workload power at SS | at most 40.0 mW (grade 45.0 mW, deep 42.0 mW) | 38.80 mW | 41.70 mW | 39.48 mW | 40.28 mW | 104, 105, 106, 103 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 0.89% VDD, 0.98% VSS | 0.99%, 1.06% | 1.14%, 1.02% | 0.63%, 0.73% | 104, 105, 106, 103 |
| Latency, 8x8 resident | at most 22 cycles | 19 cycles | 19 cycles | 19 cycles | 19 cycles | 104, 105, 106, 103 (bench) |
| Interval, 8x8 and 16x16 streams | at most 8 and 32 cycles | 8.00 and 32.00 | the same | the same | the same | 104, 105, 106, 103 (bench) |
| Interval, 8x8 and 16x16 interleaved streams | deep: at most 8 and 32 cycles | 16.00 and 64.00 (simulator only) | the same RTL | the same RTL | 8.00 and 32.00 | 103 (bench), `make sim TEST=deep_interleaved` |
| Footprints resident in each buffer | | 2 | 2 | 2 | 16 | 103 (bench) |
| Placed cells | at most 58,000 | 28,015 | 29,838 | 28,653 | 38,544 | 104, 105, 106, 103 |
| Cell area, utilization after routing | | 4,339.8 um2, 53.2% | 4,438.8 um2, 53.5% | 4,351.4 um2, 67.0% | 5,646.2 um2, 53.0% | 104, 105, 106, 103 |
| SLVT share of all cells | at most 25% | 0% | 0% | 0% | 0% | 104, 105, 106, 103 |
| Outline and pins | frozen | the release's, 0 changes | the same | the same | release 1.6's, new | 104, 105, 106, 103 |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | 104, 105, 106, 103 |
| Full scan | every flip-flop | 5,911 in 8 chains, spares on none | the same | the same | 7,391 in 8 chains, spares on none | 104, 105, 106, 103 |
| Slice displacement after routing | at most 2 um | 0 um (1,856) | 0 um | 0 um (2,880 with the write registers) | 0 um (2,880 with the write registers) | 104, 105, 106, 103 |
| Write registers outside their channel | compact and deep: none | 300 and 312 (report only) | 288 and 302 (report only) | 0 and 0; longest write net 86.8 um | 0 and 0; longest write net 71.6 um | 104, 105, 106, 103 |
| Texel cache port registers | at the south edge | all 560 within 17.8 um | the same | the same | the same | 104, 105, 106, 103 |
| Reset pins reach only their synchronizer's first stage | in functional mode | 1 endpoint each | the same | the same | the same | 104, 105, 106, 103 |
| Spare cells | 1% to 2% of cells | 456, 1.63%; 439 free | 456, 1.53%; 439 free | 336, 1.17%; 319 free | 756, 1.96%; all free | 104, 105, 106, 103 |
| Global routing before detailed routing, at 0.05 (the flow's) | no overflow | 0 edges | **3 edges (missed)** | **23 edges (missed)** | 0 edges | 104, 105, 106, 103 |
| Global routing at 0.10 (reported) | | 20 edges | 8 edges | 34 edges | 3 edges | 083, 084, 082, 103 |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 104, 105, 106, 103 |
| `ID` at 0x024 | released 0xB0000101, deep 0xB0010100, every state | read by 7 of 12 bench runs, and at gate level | the same | the same | the same | 104, 105, 106, 103 |
| Equivalence of this tree's released setting with revision B's RTL | proved | `make equiv-revision-b`: PASS | the same netlist | the same netlist | | 102 |
| Coverage and mutants of the bench | | lines and branches 100%; mutants 93.3% | the same | the same | lines and branches 100%; mutants 93.3% (28 of 30) | 104, 105, 106, 103 |

Open and unchecked items:

- The deep part's views fit every port budget with the least margin of
  the four parts: +4.2 ps on `fill_rsp_valid` setup and +6.9 ps on
  `fill_req_ready` at SS (run 103). Its capture registers' clock branch
  runs along the south edge on long wires and is 44 ps later against the
  mean latency at FF than at SS, so the input paths need hold delay at FF;
  the flow takes out the hold cells that FF does not need, keeping 6 ps of
  hold by its own extraction (run 102). Sign-off's hold at FF is +6.9 ps.
- The deep part's global route has no overflow at 0.05, but the figure is
  sensitive: the same floorplan with a 25-ps port margin in the layout's
  constraints left 2 edges (run 102), and the candidate next to it 9 (run
  101). The candidates' first pass ran with a hook fault that reported the
  first route's count where the second route left none (fixed, run 101);
  candidates E and F were measured only in that pass, and the write bands'
  use was not measured beyond the write registers' places.
- Two mutants of the deep part's draw survive (run 103): the lost reset of
  the target buffer's internal read-valid flag, as in the released parts,
  and bit 57 of the reset value of the reference buffer's second read
  register, which loads with the first read after reset before any stage
  uses it. Both are reasoned unobservable at the ports, not proved.
- The deep part's allocation pointers after a full clear are not visible
  at the ports: that the AXI reset keeps them and the core reset zeroes
  them is held only in the bench's model. The bench counts a command as
  queued from its acceptance to its result, which is stricter than the
  RTL's four-entry queue.
- The interleaved figures of the released parts (16.00 and 64.00 cycles)
  come from the simulator alone (`make sim TEST=deep_interleaved`): the
  released design file's twelve bench runs are full and unchanged.
- Once, while the deep tests were written, the simulator reported an
  unknown test for `make sim PART=deep TEST=deep`; twelve later runs did
  not repeat it, and the cause was not found.
- The deep part's whole sign-off peaked at 9.9 GB in its largest process;
  with the 1.06 GHz part's sign-off beside it the machine used at most
  39.2 of 47 GB (runs 103 and 104). The release ran at most two whole
  sign-offs side by side.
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
- The hand-over of a fill's error to a command that hits the footprint in
  the cycle the fill completes is reached by no bench run. `make formal`
  proves it unreachable on the fill sequencer alone, with two of the
  sequencer's own checks assumed; these are checked in every bench run but
  not proved at the block level.
- In the released parts one mutant of sign-off's draw survives: the lost
  reset of the target buffer's internal read-valid flag. It gates only the read registers'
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
| `make equiv-revision-b` | the released setting's netlist proved equal to revision B's RTL from the release 1.5 commit, and the proof against release 1.4's RTL seen to fail |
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
| `make signoff` | clean build of revision B (base, synthesis, ECO, views), or of the deep part's layout with `PART=deep`, the own checks, and the full sign-off (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make grt-check` | the global route's edges over capacity at the flow's reserves |
| `make grade-design`, `make grade-check` | write the grade's design file from `design.json`, or check it |
| `make write-registers` | each footprint's write registers outside its channel and its longest write net |
| `make grt-report` | a floorplan judged at global route: placed setup, overflow at 0.10, read-band use, write registers |

Every target builds the 1.06 GHz part; with `GRADE=fast` it builds the
1.20 GHz grade instead, into `build/baeza_bms_fast`, against
`signoff/baeza_bms_fast.toml`, with `PART=compact` the compact part, into
`build/baeza_bms_compact`, against `signoff/baeza_bms_compact.toml`, and
with `PART=deep` the deep-buffer part, into `build/baeza_bms_deep`, against
`signoff/baeza_bms_deep.toml`, from its design file
`designs/baeza_bms_deep.json`. Their flow settings are in
`flow/grades/fast.mk`, `flow/parts/compact.mk` and `flow/parts/deep.mk`.
`make signoff` of the grade or the compact part runs `make grt-check` on
the base layout but goes on past its known miss; `make signoff PART=deep`
builds the layout from this tree, matches it to the release 1.6 digest and
stops on any global-route overflow.

The test command is `.ci/run`, which runs `make ci` on this RTL, all
layers (revision B's sign-off needs the base layouts, which CI does not
build): the model, the reset check, the hand-over proof, the gating proofs and checker, sign-off's lock, design, bench, mutant and
coverage checks, the flow through global placement with its constraint,
macro and supply checks, the reset reach check on the synthesized netlist,
the equivalence proof and sign-off's early run on the placed design, then
the 1.20 GHz grade's synthesis, equivalence proof and flow through global
placement with sign-off's lock, design and early checks of its
configuration, the check that its design file matches its generator, the
compact part's synthesis (compared with the 1.06 GHz part's netlist) and
flow through global placement with sign-off's lock, design and early
checks of its configuration, and the deep-buffer part's synthesis,
equivalence proof and flow through global placement with sign-off's lock,
design and early checks of its configuration.

## Documents

- [doc/plan.rst](doc/plan.rst): the block's specification, floorplan and
  clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour.
- [doc/integration.rst](doc/integration.rst): datasheet for the SoC team.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
