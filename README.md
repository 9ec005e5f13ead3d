# Baeza-BMS

Baeza-BMS is the block-matching sampler of a mobile GPU's texture unit. It
compares a reference block of RGBA8 texels with a target block (8 or 16
wide, 1 to 16 rows) and returns the four per-channel sums of absolute or
squared differences, exactly. It is one hard macro on ASAP7 at 1.06 GHz
with eight 64x256 SRAMs, instantiated four times by the SoC.

![Layout of baeza_bms after routing](doc/images/layout.png)

*Routed layout of run 025: reference buffer on the west, target buffer on
the east, lanes, adder trees and accumulators in the middle column, the
texel cache port registers in a band along the south edge.*

**Status: Release 1.0**, commit 72dbc56, which names the release (the
repository carries no tags). Run 026 was `make
signoff` in a clean clone of that commit with an empty `HOME`: it rebuilt
the block to GDS and the hand-off views, ran the project's own checks and
the whole sign-off, and passed (SIGNOFF PASS, 29 checks). Run 027 applied
sign-off's release bars to that build, with nothing open, and passed. Later
commits change only documents, comments and the help text of one script.
What is signed off is the block at the targets below; the outline is frozen,
and the RTL changed twice after its freeze, each time with a run as the
reason (the plan, section 5.1). What remains open is listed below the table.

## Targets and results

Each figure names the run that made it; runs are listed in `runs/`, and
sign-off's figures are in `runs/signoff.csv` (written with `--record` from
run 025's layout, which runs 026 and 027 matched within 2%).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup at SS | 943 ps | +27.4 ps slack | 026 |
| Setup at TT and FF | met | +115.0, +153.4 ps | 026 |
| AXI clock `aclk`, setup at SS | 1886 ps | +45.4 ps slack (flow) | 026 |
| Hold at SS, TT and FF | met | +18.1, +12.3, +8.1 ps | 026 |
| Port skew at the port registers, `clk` | 47.15 ps (sign-off) | 38.0 ps at SS | 026 |
| Pin skew between `clk` and `aclk` | 25 ps at SS and FF (integration notes) | in the setup and hold uncertainty of every path between them | 026 |
| Scan shift at 200 MHz | met | +542.1 ps setup at SS (worst, an output) | 026 |
| Full scan | every flip-flop on a chain | 5,899 of 5,899, in 8 chains | 026 |
| Latency, 8x8 resident | at most 22 cycles | 19 cycles | 026 (bench `test=workload`) |
| Interval, 8x8 stream | at most 8 cycles | 8.00 | 026 (bench `test=workload`) |
| Interval, 16x16 stream | at most 32 cycles | 32.00 | 026 (bench `test=workload`) |
| Interval, mixed stream | reported | 32.00 | 026 (bench `test=workload`) |
| Texels per pass | 4 to 8 | 8 | RTL parameter |
| Placed cells | about 29,000 (corrected plan estimate), at most 58,000 | 31,702 | 026 |
| Outline | 1.3:1, 50% start, frozen | 208.170 x 160.110 um, 1.300, 49.8% start | 010, 026 (locked goal) |
| Utilization after routing | | 54.0% | 026 |
| SLVT share | at most 25% | 0% | 026 |
| Signal layers | M1 to M7 | M2 to M7 | 026 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 0.92% VDD, 0.99% VSS (estimate) | 026 |
| Slice displacement after routing | at most 2 um | 0 um, 0 bit-order breaks | 026 |
| Texel cache port registers | captured at the south edge | all 560 within 17.8 um of it | 026 (`make port-registers`) |
| Global routing before detailed routing | no overflow | 0 gcell edges over capacity | 026 |
| Router and DRC markers | none | 0 and 0 | 026 |
| Reset pins reach only their synchronizer's first stage | in functional mode | 1 endpoint each | 026 (`make reset-reach`) |

Open and unchecked items:

- The global route's margin is thin. Layouts next to the final one (a
  bounded tree, finer delay cells, another rotate column height) ended
  global routing with 11 to 40 gcell edges over capacity, most at the inner
  SRAM faces and the read column's edges (run 024).
- Hold at FF has 8.1 ps of margin, on `fill_req_ready` into the request
  port stage, whose registers now stand at their pins. The own clock
  report's `clk` skew of 59.0 ps at SS is 1 ps under its 60 ps limit.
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
- The capture registers at their pins need about 35 ps of hold buffering
  each at FF with the fill port's zero minimum input delay: about 1,700
  hold buffers in the south band.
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
| `make synth`, `make equiv` | synthesis, and its proof against the RTL |
| `make floorplan`, `make place`, `make grt`, `make final` | layout through the floorplan, detailed placement, global routing or the final GDS |
| `make congestion-map` | picture of the global route's track use |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, slice script and report, read back by `make views-check` |
| `make route-checks` | slice report, scan shift, VT share, utilization, clock report, read-band use, reset reach, port registers |
| `make check-selftest` | each own layout and view check run on a broken copy, where it must fail |
| `make signoff` | clean rebuild to GDS and views, the own checks, and the full sign-off |

The test command is `.ci/run`, which runs `make ci`: the model, the reset
check, the hand-over proof, sign-off's lock, design, bench, mutant and
coverage checks, the flow through global placement with its constraint,
macro and supply checks, the reset reach check on the synthesized netlist,
the equivalence proof and sign-off's early run on the placed design.

## Documents

- [doc/plan.rst](doc/plan.rst): the block's specification, floorplan and
  clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour.
- [doc/integration.rst](doc/integration.rst): datasheet for the SoC team.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
