# Baeza-BMS

Baeza-BMS is the block-matching sampler of a mobile GPU's texture unit. It
compares a reference block of RGBA8 texels with a target block (8 or 16
wide, 1 to 16 rows) and returns the four per-channel sums of absolute or
squared differences, exactly. It is one hard macro on ASAP7 at 1.06 GHz
with eight 64x256 SRAMs, instantiated four times by the SoC.

![Layout of baeza_bms after routing](doc/images/layout.png)

*Routed layout of run 054, which run 056 rebuilt byte for byte: reference
buffer on the west, target buffer on the east, lanes, adder trees and
accumulators in the middle column, the texel cache port registers in a band
along the south edge. The spare groups are drawn in the integration notes,
section 10.*

**Status: Release 1.2**, commit 2177107, which names the release (the
repository carries no tags). Run 059 was `make signoff` in a clean clone of
that commit with an empty `HOME`: it rebuilt the block to GDS and the
hand-off views, ran the project's own checks and the whole sign-off, and passed
(SIGNOFF PASS, 30 checks, 15 min 15 s). Run 060 applied sign-off's release
bars to that build, with nothing open, and passed. `.ci/run` passed in
another clean clone of that commit. Release 1.1 is commit b552e79 and
release 1.0 is commit 72dbc56; both still build from their commits. The
block's function, outline, pins and port timing are release 1.1's.

Release 1.2 makes the block ready for a functional fix in metal only:

- 38 groups of spare cells (456 cells, 1.63% of the placed cells) stand on
  a 28 um grid over every logic region, in free sites of the routed
  design, so that no cell moved: two NAND2, two NOR2 and two inverters, a
  buffer, an AOI22, an OAI22, an XOR2, a scan flip-flop and a clock gate
  each, with every input tied low (run 054).
- `make eco` makes a metal-only change from a change list on the released
  layout, and `make eco-test` runs an example from an RTL patch to sign-off
  of the variant: 0 cells added or moved, 7 nets rerouted, 22 checks passed
  (run 058).
- Sign-off's frozen check holds the outline and pins to release 1.1's
  layout, and `make views-compare` holds every port figure of the views to
  within 5 ps of release 1.1's; the largest change is 0.5 ps (run 059).
- Global routing at the plan's reserve of 0.10 and the setup margin lost
  against release 1.0 were analysed (runs 045 to 053); neither changed
  the release, and both are listed below.

## Targets and results

Each figure names the run that made it; runs are listed in `runs/`, and
sign-off's figures are in `runs/signoff.csv` (written with `--record` by
run 057 on run 056's build, which run 059 rebuilt exactly).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload power at SS | at most 40.0 mW | 38.80 mW (estimate) | 059 |
| Core clock `clk`, setup at SS | 943 ps | +11.9 ps slack | 059 |
| Setup at TT and FF | met | +105.3, +154.4 ps | 059 |
| AXI clock `aclk`, setup at SS | 1886 ps | +141.2 ps slack (flow) | 059 |
| Hold at SS, TT and FF | met | +17.7, +11.5, +7.3 ps | 059 |
| Port skew at the port registers, `clk` | 47.15 ps (sign-off) | 31.1 ps at SS | 059 |
| Pin skew between `clk` and `aclk` | 25 ps at SS and FF (integration notes) | in the setup and hold uncertainty of every path between them | 059 |
| Scan shift at 200 MHz | met | +530.4 ps setup at SS (worst, an output) | 059 |
| Full scan | every flip-flop on a chain | 5,911 of 5,911 functional flip-flops, in 8 chains; the 38 spare flip-flops are on none | 059 |
| Latency, 8x8 resident | at most 22 cycles | 19 cycles | 059 (bench `test=workload`) |
| Interval, 8x8 stream | at most 8 cycles | 8.00 | 059 (bench `test=workload`) |
| Interval, 16x16 stream | at most 32 cycles | 32.00 | 059 (bench `test=workload`) |
| Interval, mixed stream | reported | 32.00 | 059 (bench `test=workload`) |
| Texels per pass | 4 to 8 | 8 | RTL parameter |
| Placed cells | about 29,000 (corrected plan estimate), at most 58,000 | 28,015, of which 494 spare and tie cells | 059 |
| Outline | 1.3:1, 50% start, frozen | 208.170 x 160.110 um, 1.300, 49.8% start | 010, 059 (locked goal) |
| Outline and pins | release 1.1's | 0 changes (sign-off's frozen check) | 059 |
| Port timing of the views | within a few ps of release 1.1's | every figure within 0.5 ps (`make views-compare`, 5 ps bound) | 059 |
| Spare cells | groups on a grid of about 40 um or finer, 1% to 2% of cells | 38 groups, 456 cells, 1.63%; every row point within 24.1 um of a group | 059 (`make spare-check`) |
| Metal-only ECO | scripted, tested | example: 0 cells added or moved, 7 nets rerouted, 22 checks passed | 058 (`make eco-test`) |
| Utilization after routing | | 53.2% | 059 |
| SLVT share | at most 25% | 0% | 059 |
| Signal layers | M1 to M7 | M2 to M7 | 059 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 0.89% VDD, 0.98% VSS (estimate) | 059 |
| Slice displacement after routing | at most 2 um | 0 um, 0 bit-order breaks | 059 |
| Texel cache port registers | captured at the south edge | all 560 within 17.8 um of it | 059 (`make port-registers`) |
| Global routing before detailed routing | no overflow | 0 gcell edges over capacity at the 0.05 reserve | 059 |
| Router and DRC markers | none | 0 and 0 | 059 |
| Reset pins reach only their synchronizer's first stage | in functional mode | 1 endpoint each | 059 (`make reset-reach`) |

Open and unchecked items:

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
| `make signoff` | clean rebuild to GDS and views, the own checks, and the full sign-off |

The test command is `.ci/run`, which runs `make ci`: the model, the reset
check, the hand-over proof, the gating proofs and checker, sign-off's lock, design, bench, mutant and
coverage checks, the flow through global placement with its constraint,
macro and supply checks, the reset reach check on the synthesized netlist,
the equivalence proof and sign-off's early run on the placed design.

## Documents

- [doc/plan.rst](doc/plan.rst): the block's specification, floorplan and
  clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour.
- [doc/integration.rst](doc/integration.rst): datasheet for the SoC team.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
