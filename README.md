# Baeza-BMS

Baeza-BMS is the block-matching sampler of a mobile GPU's texture unit. It
compares a reference block of RGBA8 texels with a target block (8 or 16
wide, 1 to 16 rows) and returns the four per-channel sums of absolute or
squared differences, exactly. It is one hard macro on ASAP7 at 1.06 GHz
with eight 64x256 SRAMs, instantiated four times by the SoC.

![Layout of baeza_bms after routing](doc/images/layout.png)

*Routed layout of run 022: reference buffer on the west, target buffer on
the east, lanes, adder trees and accumulators in the middle column, the
fill capture mostly along the south edge.*

**Status: SIGNOFF PASS** in run 023: `make signoff` in a clean clone of
commit 3abb424 rebuilt the block to GDS, ran the project's own checks and
the whole sign-off, and passed. The outline is frozen, and the RTL is
frozen but for the reset synchronizer's change after the second design
review (finding 13). What remains open is listed below the table.

## Targets and results

Each figure names the run that made it; runs are listed in `runs/`, and
sign-off's figures of run 022 are in `runs/signoff.csv`. Run 023 rebuilt
the layout of run 022 from a clean clone, figure for figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk`, setup at SS | 943 ps | +14.4 ps slack | 022 |
| AXI clock `aclk`, setup at SS | 1886 ps | +112.8 ps slack (flow) | 022 |
| Hold at SS, TT and FF | met | +20.3, +9.7, +6.9 ps | 022 |
| Pin skew between `clk` and `aclk` | 25 ps at SS and FF (integration notes) | in the setup and hold uncertainty of every path between them | 022 |
| Scan shift at 200 MHz | met | +623.6 ps setup at SS | 022 |
| Latency, 8x8 resident | at most 22 cycles | 19 cycles | 022 (bench `test=workload`) |
| Interval, 8x8 stream | at most 8 cycles | 8.00 | 022 (bench `test=workload`) |
| Interval, 16x16 stream | at most 32 cycles | 32.00 | 022 (bench `test=workload`) |
| Interval, mixed stream | reported | 32.00 | 022 (bench `test=workload`) |
| Texels per pass | 4 to 8 | 8 | RTL parameter |
| Placed cells | about 29,000 (corrected plan estimate), at most 58,000 | 28,736 | 022 |
| Outline | 1.3:1, 50% start | 208.170 x 160.110 um, 1.300, 49.8% start | 010 |
| Utilization after routing | | 53.4% | 022 |
| SLVT share | at most 25% | 0% | 022 |
| Signal layers | M1 to M7 | M2 to M7 | 022 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 1.05% (estimate) | 022 |
| Slice displacement after routing | at most 2 um | 0 um, 0 bit-order breaks | 022 |
| Router and DRC markers | none | 0 and 0 | 022 |
| Reset pins reach only their synchronizer's first stage | in functional mode | 1 endpoint each | 022 (`make reset-reach`) |

Open and unchecked items:

- Global routing ends with 75 tracks of overflow on single gcell edges at
  the slice columns of the read bands (run 022). Detailed routing clears
  them with no marker, but routing went ahead against the rule of starting
  it only without overflow.
- Hold at FF has 6.9 ps of margin, and setup at SS 14.4 ps.
- The fill request registers sit in the control band about 120 um north of
  their pins on the south edge, so their port paths are the critical ones.
  They meet timing because their clock gate is delayed to the mean latency
  after the tree (run 022). The layout tool's timer takes the port budget
  from another reference register than sign-off, up to 16 ps apart, so the
  repair on the routed design sees these paths differently.
- 500 of the 512 capture flip-flops lie below y = 50 um, near the south
  edge, and 12 were pulled up to 122 um (run 022); their 615 ps input
  budget is met. Fencing them to the edge cost 40 to 58 ps of setup and was
  not kept (run 014).
- The four reset synchronizer flip-flops are not on a scan chain; test mode
  takes the resets from the pins.
- The SRAM has a typical-only timing view and no power model beyond its
  Liberty, so paths through it, power and IR drop are estimates.
- Flat timing across a hierarchy does not apply: the block is one flat
  level.
- Forcing to 0 the hand-over of a fill's error to a command that hits the
  footprint in the cycle the fill completes is caught by no bench run
  (run 015). In that cycle the failing return also hides the tag, so the
  term looks unreachable; this is reasoned, not proved.
- The bench changes reset pins only between clock edges, so the case in
  which a synchronizer samples a change one edge later is not exercised.
  The directed fill-error cases use 8x8 blocks only.
- One mutant of sign-off's draw survives: the lost reset of the target
  buffer's internal read-valid flag, which any reset of two or more clock
  edges clears anyway, so no port shows it. This is reasoned, not proved.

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
| `make synth`, `make equiv` | synthesis, and its proof against the RTL |
| `make floorplan`, `make place`, `make final` | layout through the floorplan, detailed placement or the final GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC |
| `make route-checks` | slice report, scan shift, VT share, utilization, clock report, read-band use, reset reach |
| `make check-selftest` | each own layout check run on a broken copy, where it must fail |
| `make signoff` | clean rebuild to GDS and views, the own checks, and the full sign-off |

The test command is `.ci/run`, which runs `make ci`: the model, the reset
check, sign-off's lock, design, bench and mutant checks, the flow through
global placement with its constraint, macro and supply checks, the reset
reach check on the synthesized netlist, the equivalence proof and
sign-off's early run on the placed design.

## Documents

- [doc/plan.rst](doc/plan.rst): the block's specification, floorplan and
  clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour.
- [doc/integration.rst](doc/integration.rst): notes for the SoC team.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
