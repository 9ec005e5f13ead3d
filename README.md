# Baeza-BMS

Baeza-BMS is the block-matching sampler of a mobile GPU's texture unit. It
compares a reference block of RGBA8 texels with a target block (8 or 16
wide, 1 to 16 rows) and returns the four per-channel sums of absolute or
squared differences, exactly. It is one hard macro on ASAP7 with eight
64x256 SRAMs, instantiated four times by the SoC, in three parts of the
same RTL, function and pins: the 1.06 GHz part, the 1.20 GHz grade in the
same outline, and the compact part at 1.06 GHz in 80% of the die area.

![Layout of the compact part after routing](doc/images/layout_compact.png)

*Routed layout of the compact part, run 082: 208.170 x 127.980 um,
reference buffer on the west, target buffer on the east, each footprint's
write registers in its own channel, lanes and adder trees in the middle
column with the accumulators below the SRAMs' pin bands, the texel cache
port registers along the south edge. The 1.06 GHz part (run 054, rebuilt
byte for byte by runs 083 and earlier) is
[doc/images/layout.png](doc/images/layout.png), the 1.20 GHz grade (run
063) [doc/images/layout_fast.png](doc/images/layout_fast.png).*

**Status: Release 1.4**, commit 8357f35, which names the release (the
repository carries no tags). Runs 082, 083 and 084 were `make signoff
--record` of the compact part, the 1.06 GHz part and the 1.20 GHz grade,
each in a clean clone of commit b43c6e1 with an empty `HOME`. Each rebuilt
its part to GDS and the hand-off views, ran the project's own checks and
the whole sign-off, and passed (SIGNOFF PASS, 29 checks). Runs 085 to 087
applied sign-off's release bars at commit eef75d2 to those builds, with
nothing open, and passed (30 checks each). The commits after b43c6e1 add
the compact part's frozen pins-and-outline DEF and release digest (from
run 082), records, documents and one comment in its flow settings; run
089 rebuilt the compact part from a clean clone of fcd430b and matched its
release digest. Run 088 passed the ECO test on the compact part, and
`.ci/run` passed in a clean clone of 8357f35 with an empty `HOME` in 10 min
43 s (run 090). The commits after 8357f35 change only records and
documents. Release 1.3 is commit 02d55ce, release 1.2 is commit 2177107, release 1.1 is
commit b552e79 and release 1.0 is commit 72dbc56.

`make` builds the 1.06 GHz part, `make GRADE=fast` the 1.20 GHz grade and
`make PART=compact` the compact part, each in its own build folder and
against its own sign-off configuration (`signoff/baeza_bms.toml`,
`signoff/baeza_bms_fast.toml`, `signoff/baeza_bms_compact.toml`). The
1.06 GHz part and the grade are releases 1.2 and 1.3, unchanged: their
rebuilds give those releases' final DEFs byte for byte, which `make
signoff` checks against their release digests.

Release 1.4 adds the compact part:

- The same RTL, netlist, SDC files, clocks, port budgets, pin names, edges,
  order and layers as the 1.06 GHz part, in 208.170 x 127.980 um (26,641.6
  um2, aspect 1.627) against 33,330.2 um2. No RTL changed.
- The released columns in a lower die, with the channels widened to 26.4
  um and the middle column at its least width; each footprint's write
  registers placed in bit order in its own channel beside their `wd_in`
  pins (none outside, where the released parts have about 300 a footprint
  outside); the accumulators below the SRAMs' pin bands.
- Port registers' clock gates kept nearest the mean latency and a late
  `aclk` trimmed by faster cells, which the smaller tree needed to hold the
  own skew and balance targets.
- Twenty floorplans judged at global route and five taken to GDS (runs 073
  and 074), a review of the plan (review table, section 6), a new own check
  of the write registers, and the part in `make ci`.
- The part's views, spare groups, ECO stage from its own release digest,
  and a frozen pins-and-outline DEF that its sign-off holds.

## Targets and results

Each figure names the run that made it; runs are listed in `runs/`, and
sign-off's figures are in `runs/signoff.csv` (written with `--record` by
runs 082 to 084). Limits are the same for all parts unless a cell says
otherwise.

| Target | Limit | 1.06 GHz part | 1.20 GHz grade | Compact part | Runs |
|---|---|---|---|---|---|
| Die area and aspect | 33,330.2 um2 at 1.3 (frozen); compact at most 26,664 um2, 1.3 to 1.7 | 33,330.2 um2, 1.300 | the same | **26,641.6 um2, 1.627** | 083, 084, 082 |
| Core clock `clk`, setup at SS | 943 ps (grade 833 ps) | +11.9 ps | +19.3 ps | +25.7 ps | 083, 084, 082 |
| AXI clock `aclk` | 1886 ps (grade 1666 ps) | met | met | met | 083, 084, 082 |
| Setup at TT and FF | met | +105.3, +154.4 ps | +96.8, +134.2 ps | +106.6, +150.0 ps | 083, 084, 082 |
| Hold at SS, TT and FF | met | +17.7, +11.5, +7.3 ps | +26.6, +18.3, +6.6 ps | +23.0, +11.3, +7.0 ps | 083, 084, 082 |
| Scan shift at 200 MHz, setup at SS | met | +530.4 ps | +529.7 ps | +568.4 ps | 083, 084, 082 |
| Port skew at the port registers, `clk` | 47.15 ps (grade 41.65 ps) | 31.1 ps | 25.8 ps | 27.2 ps | 083, 084, 082 |
| Own `clk` skew at SS | at most 60 ps | 59.0 ps | 47.3 ps | 57.1 ps | 083, 063, 082 |
| Mean latencies of `clk` and `aclk` at SS | within 10 ps | -9.4 ps | -3.3 ps | -6.7 ps | 083, 063, 082 |
| Port figures of the views | within budget | release 1.1's, within 0.5 ps | worst margin 28.8 ps | worst margin 27.5 ps | 083, 063, 082 |
| Workload power at SS | at most 40.0 mW (grade 45.0 mW) | 38.80 mW | 41.70 mW | 39.48 mW | 083, 084, 082 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 0.89% VDD, 0.98% VSS | 0.99%, 1.06% | 1.14%, 1.02% | 083, 084, 082 |
| Latency, 8x8 resident | at most 22 cycles | 19 cycles | 19 cycles | 19 cycles | 083, 084, 082 (bench) |
| Interval, 8x8 and 16x16 streams | at most 8 and 32 cycles | 8.00 and 32.00 | the same | the same | 083, 084, 082 (bench) |
| Placed cells | at most 58,000 | 28,015 | 29,838 | 28,653 | 083, 084, 082 |
| Cell area, utilization after routing | | 4,339.8 um2, 53.2% | 4,438.8 um2, 53.5% | 4,351.4 um2, 67.0% | 083, 084, 082 |
| SLVT share of all cells | at most 25% | 0% | 0% | 0% | 083, 084, 082 |
| Outline and pins | frozen | release 1.1's, 0 changes | the same | release 1.1's order; own outline, frozen after run 082 | 083, 084, 082 |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | 083, 084, 082 |
| Full scan | every flip-flop | 5,911 in 8 chains, spares on none | the same | the same | 083, 084, 082 |
| Slice displacement after routing | at most 2 um | 0 um (1,856) | 0 um | 0 um (2,880 with the write registers) | 083, 084, 082 |
| Write registers outside their channel | compact: none | 300 and 312 (report only) | 288 and 302 (report only) | 0 and 0; longest write net 86.8 um | 083, 084, 082 |
| Texel cache port registers | at the south edge | all 560 within 17.8 um | the same | the same | 083, 084, 082 |
| Reset pins reach only their synchronizer's first stage | in functional mode | 1 endpoint each | the same | the same | 083, 084, 082 |
| Spare cells | 1% to 2% of cells | 456, 1.63% | 456, 1.53% | 336, 1.17% | 083, 084, 082 |
| Global routing before detailed routing, at 0.05 | no overflow | 0 edges | **3 edges (missed)** | **23 edges (missed)** | 083, 084, 082 |
| Global routing at 0.10 (reported) | | 20 edges | 8 edges | 34 edges | 083, 084, 082 |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | 0 and 0 | 083, 084, 082 |
| Metal-only ECO test | scripted, tested | 0 cells moved, 7 nets, 22 checks | the same | 0 cells moved, 7 nets, 22 checks | 058, 068, 088 |

Open and unchecked items:

- The compact part's global route leaves 23 gcell edges one track over at
  the 0.05 reserve (24 after the first route), at the reference channel's
  read band and the reference half-1 SRAMs' inner face, where the read
  pins' escapes and the nets to the middle column share M6. Twenty
  candidates (run 073) ranged from 1 to over 100 edges, and one placement
  at three densities from 2 to 24, so no floorplan reached 0; detailed
  routing then ends with no marker and sign-off passes, and `make
  grt-check PART=compact` fails as a missed own target. Keeping M6 out of
  the pin bands took about ten edges off but raised the static drop to
  2.48% of the 3% (run 075), so the released power grid stays.
- The 1.20 GHz grade's global route leaves 3 gcell edges one track over at
  the 0.05 reserve, at the reference SRAMs' inner face; six changes with a
  measured cause did not take it to 0 (run 062).
- The released parts' placer puts about 300 of each buffer's write
  registers outside its channel, about 110 to 150 of them in the other
  buffer's, and their write nets run up to 249 um (`make write-registers`,
  report only there). Only the compact part places them by script; the
  released parts' layouts are frozen.
- The compact part's setup margin at SS is +25.7 ps, its workload power
  0.52 mW under the limit and its own `clk` skew 2.9 ps under 60 ps. The
  longest write net of the reference buffer is 86.8 um though every write
  register is in its channel; the cause was not traced.
- Global routing at the plan's reserve of 0.10 was missed by every part
  (figures above; 17 edges for release 1.1's database in run 045).
- Setup at SS of the 1.06 GHz part has 11.9 ps of margin, on
  `fill_req_ready` into the fill request port stage, against release 1.0's
  27.4 ps; its clocking stays as released (run 050). Hold at FF is +7.3 ps
  there, +6.6 ps in the grade and +7.0 ps in the compact part.
- A spare flip-flop that an ECO takes into use stays off the scan chains;
  the ECO stage cannot restitch a chain.
- The ECO variants get sign-off's logic, timing, layout and decks groups,
  not the function group, whose locked bench judges release 1.1's function,
  nor the project's own route checks (runs 058, 068, 088).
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
| `make views-compare` | the views' port timing against release 1.1's table |
| `make eco ECO_CHANGES=...`, `make eco-test` | a metal-only change on the released layout, and the example case from RTL patch to sign-off |
| `make check-selftest` | each own layout and view check run on a broken copy, where it must fail |
| `make signoff` | clean rebuild to GDS and views, the own checks, and the full sign-off (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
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
but goes on past its known miss.

The test command is `.ci/run`, which runs `make ci`: the model, the reset
check, the hand-over proof, the gating proofs and checker, sign-off's lock, design, bench, mutant and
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
