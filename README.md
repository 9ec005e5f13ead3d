# Baeza-BMS

Baeza-BMS is the block-matching sampler of a mobile GPU's texture unit. It
compares a reference block of RGBA8 texels with a target block (8 or 16
wide, 1 to 16 rows) and returns the four per-channel sums of absolute or
squared differences, exactly. It is one hard macro on ASAP7 with eight
64x256 SRAMs, instantiated four times by the SoC, in two speed grades of
the same outline, pins and function: 1.06 GHz and 1.20 GHz.

![Layout of baeza_bms after routing](doc/images/layout.png)

*Routed layout of the 1.06 GHz part, run 054, which runs 056, 059 and 064
rebuilt byte for byte: reference buffer on the west, target buffer on the
east, lanes, adder trees and accumulators in the middle column, the texel
cache port registers in a band along the south edge. The spare groups are
drawn in the integration notes, section 10. The 1.20 GHz grade's layout
(run 063) is [doc/images/layout_fast.png](doc/images/layout_fast.png).*

**Status: Release 1.3**, commit 02d55ce, which names the release (the
repository carries no tags). Run 069 was `make signoff` of the 1.06 GHz
part in a clean clone of that commit with an empty `HOME`, and run 065 was
`make signoff GRADE=fast` of the 1.20 GHz grade in a clean clone of commit
6a18734, whose build inputs are those of 02d55ce (the later commit adds
records, documents and the picture target). Each rebuilt its block to GDS
and the hand-off views, ran the project's own checks and the whole
sign-off, and passed (SIGNOFF PASS, 29 checks). Runs 072 and 070 applied
sign-off's release bars at commit 02d55ce to those builds, with nothing
open, and passed. `.ci/run` passed in another clean clone of 02d55ce (run
071). Release 1.2 is commit 2177107, release 1.1 is commit b552e79 and
release 1.0 is commit 72dbc56; each still builds from its commit.

`make` builds the 1.06 GHz part and `make GRADE=fast` the 1.20 GHz grade,
each in its own build folder and against its own sign-off configuration
(`signoff/baeza_bms.toml`, `signoff/baeza_bms_fast.toml`). The 1.06 GHz
part is release 1.2's, unchanged: its rebuild gives release 1.2's final
DEF byte for byte, which `make signoff` checks against the release digest.

Release 1.3 adds the 1.20 GHz grade:

- The same RTL, outline, pins, pin order, function and cycle counts, closed
  at 833 ps (`aclk` 1,666 ps) with port budgets at the 1.06 GHz part's
  share of the period. No RTL changed.
- Closed by synthesis at the grade's clock and the flow's own repairs with
  RVT and LVT cells; no SLVT cell was needed. Release 1.2's layout at 833
  ps missed by 79.2 ps on 294 endpoints (run 061); the grade's own layout
  meets with +19.3 ps (run 065).
- One functional SDC for both grades, with the period as a variable; the
  grade's design file is generated from `design.json`.
- The grade's flow times the free scan enable from the clock edge, goes on
  to detailed routing past 3 global-route edges one track over (a listed
  miss), and balances `aclk` after routing in either direction.
- The grade's views, with their read-back against its budgets, the same
  spare groups, and `make eco GRADE=fast` from its own release digest; the
  ECO test passes 22 checks on the grade (run 068).
- The release digest now covers the wiring too, and `make ci` also
  synthesizes, proves and places the grade.

## Targets and results

Each figure names the run that made it; runs are listed in `runs/`, and
sign-off's figures are in `runs/signoff.csv` (written with `--record` by
runs 064 and 065). Where the grade's limit is the same as the part's, its
column gives only the result.

| Target | 1.06 GHz limit | 1.06 GHz result | 1.20 GHz limit | 1.20 GHz result | Run |
|---|---|---|---|---|---|
| Core clock `clk`, setup at SS | 943 ps | +11.9 ps | 833 ps | +19.3 ps | 064, 065 |
| AXI clock `aclk` | 1886 ps | met | 1666 ps | met | 064, 065 |
| Setup at TT and FF | met | +105.3, +154.4 ps | met | +96.8, +134.2 ps | 064, 065 |
| Hold at SS, TT and FF | met | +17.7, +11.5, +7.3 ps | met | +26.6, +18.3, +6.6 ps | 064, 065 |
| Scan shift at 200 MHz, setup at SS | met | +530.4 ps | met | +529.7 ps | 064, 065 |
| Port skew at the port registers, `clk` | 47.15 ps | 31.1 ps | 41.65 ps | 25.8 ps | 064, 065 |
| Own `clk` skew at SS | at most 60 ps | 59.0 ps | | 47.3 ps | 064, 063 |
| Mean latencies of `clk` and `aclk` at SS | within 10 ps | -9.4 ps | | -3.3 ps | 064, 063 |
| Port figures of the views | within budget | release 1.1's, within 0.5 ps | within budget | every figure, worst margin 28.8 ps | 064, 063 |
| Workload power at SS | at most 40.0 mW | 38.80 mW (estimate) | at most 45.0 mW | 41.70 mW (estimate) | 064, 065 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 0.89% VDD, 0.98% VSS | | 0.99% VDD, 1.06% VSS | 064, 065 |
| Latency, 8x8 resident | at most 22 cycles | 19 cycles | | 19 cycles | 064, 065 (bench) |
| Interval, 8x8 and 16x16 streams | at most 8 and 32 cycles | 8.00 and 32.00 | | 8.00 and 32.00 | 064, 065 (bench) |
| Placed cells | about 29,000, at most 58,000 | 28,015 | at most 58,000 | 29,838 | 064, 063 |
| Cell area, utilization after routing | | 4,339.8 um2, 53.2% | | 4,438.8 um2, 53.5% | 064, 065 |
| SLVT share of all cells | at most 25% | 0% | at most 25% | 0% | 064, 063 |
| Outline and pins | release 1.1's | 0 changes (frozen check) | | 0 changes | 064, 065 |
| Signal layers | M1 to M7 | M2 to M7 | | M2 to M7 | 064, 065 |
| Full scan | every flip-flop | 5,911 in 8 chains, spares on none | | the same | 064, 065 |
| Slice displacement after routing | at most 2 um | 0 um | | 0 um | 064, 063 |
| Texel cache port registers | at the south edge | all 560 within 17.8 um | | the same | 064, 063 |
| Reset pins reach only their synchronizer's first stage | in functional mode | 1 endpoint each | | the same | 064, 063 |
| Spare cells | 1% to 2% of cells | 456, 1.63% | | 456, 1.53% | 064, 063 |
| Global routing before detailed routing | no overflow at 0.05 | 0 edges | | **3 edges over (missed)** | 064, 063 |
| Router and DRC markers | none | 0 and 0 | | 0 and 0 | 064, 065 |
| Metal-only ECO test | scripted, tested | 0 cells moved, 7 nets, 22 checks | | 0 cells moved, 7 nets, 22 checks | 058, 068 |

Open and unchecked items:

- The 1.20 GHz grade's global route leaves 3 gcell edges one track over at
  the 0.05 reserve, at the reference SRAMs' inner face where the stacked
  SRAMs' read pin bands meet; detailed routing then ends with no marker,
  and sign-off passes. Six changes with a measured cause (M6 straps out of
  the band, scan chains along the slice columns, a taller rotate column,
  routing without timing weights, the 1.06 GHz netlist, regions for the
  write registers) moved the overflow but took no run to 0 (run 062), so
  `make grt-check GRADE=fast` fails and the target is missed.
- The grade's placer puts about 150 of each buffer's write registers in
  the other buffer's channel, beside the registers that load the same fill
  data, and their write nets cross the die. A region for each buffer's
  write registers doubled the wire length and was dropped (run 062).
- Global routing at the plan's reserve of 0.10 on M3 to M7 leaves 17 gcell
  edges one track over (run 045); seven attempts at the channel crossings
  missed (runs 045 to 052b), so the reserve stays 0.05. The limit is the
  inner SRAM faces, where an `rd_out` or `wd_in` pin stands on every M4
  track and M6 carries the pins' escapes and every net to the middle
  column. Even at 0.05 the margin is small: release 1.1's own database,
  routed again from the start, leaves 12 edges over, and no layout with
  spares added after global placement routed cleanly (run 053).
- Setup at SS has 11.9 ps of margin, on `fill_req_ready` into the fill
  request port stage, against release 1.0's 27.4 ps in the adder tree. The
  port path lost 23.5 ps because its clock gate took no delay cell after
  the tree (run 050). Clocking the stage later would move the views'
  clock-to-output of the `fill_req_*` outputs, which the SoC holds to
  release 1.1's, so the margin stays. Hold at FF has 7.3 ps, on
  `s_axi_wdata` into the surface registers. The own clock report's `clk`
  skew of 59.0 ps at SS is 1 ps under its 60 ps limit.
- A spare flip-flop that an ECO takes into use stays off the scan chains;
  the ECO stage cannot restitch a chain. Its clock is tied low until the
  ECO wires it to a leaf of the tree, which adds a load to that leaf.
- The ECO variant gets sign-off's logic, timing, layout and decks groups,
  not its function group, whose locked bench judges release 1.1's
  function, nor the project's own route checks (run 058).
- The hand-over of a fill's error to a command that hits the footprint in
  the cycle the fill completes is reached by no bench run. `make formal`
  proves it unreachable on the fill sequencer alone, with two of the
  sequencer's own checks assumed (the lookup capacity and that a captured
  return has a fill to go to); these are checked in every bench run but not
  proved at the block level, so the term stays in the RTL.
- One mutant of sign-off's draw survives: the lost reset of the target
  buffer's internal read-valid flag. It gates only the read registers'
  clock gate, which is open during reset anyway, and every legal reset (two
  or more edges) clears what it could load, so no port shows it. A directed
  test at the shortest legal reset in mid-read does not kill it. This is
  reasoned, not proved.
- Under Verilator every reset pin change placed exactly at a clock edge was
  taken at that edge; only the four-state simulator exercised the case in
  which the synchronizer samples it one edge later.
- The SRAM has a typical-only timing view and no power model beyond its
  Liberty, so paths through it, power and IR drop are estimates.
- The gated SRAM reads and writes are checked against a shadow of the
  SRAM contents in all 12 bench runs (`make gating-check`). The proof that
  every used group comes from an SRAM last clocked by a read of its word
  (`make gating-proof`) covers the pass sequencer and both footprints with
  free commands, but assumes that no fill writes into a half that the
  running command reads, which only the bench runs check, and uses SRAMs
  without contents. That no pass reads g0+3 of a 16-wide footprint is
  checked in the bench runs only. No run shifts scan chains and then
  returns to functional operation; a reset follows any scan test, and every
  footprint is written before it is read after a reset.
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
| `make route-checks` | slice report, scan shift, VT share, utilization, clock report, read-band use, reset reach, port registers |
| `make spare-check`, `make spare-report`, `make spare-map` | the spare groups' check, their count, area and leakage, and their map |
| `make views-compare` | the views' port timing against release 1.1's table |
| `make eco ECO_CHANGES=...`, `make eco-test` | a metal-only change on the released layout, and the example case from RTL patch to sign-off |
| `make check-selftest` | each own layout and view check run on a broken copy, where it must fail |
| `make signoff` | clean rebuild to GDS and views, the own checks, and the full sign-off (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make grt-check` | the global route's edges over capacity at the flow's reserves |
| `make grade-design`, `make grade-check` | write the grade's design file from `design.json`, or check it |

Every target builds the 1.06 GHz part; with `GRADE=fast` it builds the
1.20 GHz grade instead, into `build/baeza_bms_fast`, against
`signoff/baeza_bms_fast.toml`. The grade's flow settings are in
`flow/grades/fast.mk`. `make signoff GRADE=fast` runs `make grt-check`
but goes on past its known miss.

The test command is `.ci/run`, which runs `make ci`: the model, the reset
check, the hand-over proof, the gating proofs and checker, sign-off's lock, design, bench, mutant and
coverage checks, the flow through global placement with its constraint,
macro and supply checks, the reset reach check on the synthesized netlist,
the equivalence proof and sign-off's early run on the placed design, then
the 1.20 GHz grade's synthesis, equivalence proof and flow through global
placement with sign-off's lock, design and early checks of its
configuration, and the check that its design file matches its generator.

## Documents

- [doc/plan.rst](doc/plan.rst): the block's specification, floorplan and
  clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour.
- [doc/integration.rst](doc/integration.rst): datasheet for the SoC team.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
