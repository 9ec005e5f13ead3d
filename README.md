# Baeza-BMS

Baeza-BMS is the block-matching sampler of a mobile GPU's texture unit. It
compares a reference block of RGBA8 texels with a target block (8 or 16
wide, 1 to 16 rows) and returns the four per-channel sums of absolute or
squared differences, exactly. It is one hard macro on ASAP7 at 1.06 GHz
with eight 64x256 SRAMs, instantiated four times by the SoC.

![Layout of baeza_bms after routing](doc/images/layout.png)

*Routed layout of run 042: reference buffer on the west, target buffer on
the east, lanes, adder trees and accumulators in the middle column, the
texel cache port registers in a band along the south edge.*

**Status: Release 1.1**, commit b552e79, which names the release (the
repository carries no tags). Run 043 was `make signoff` in a clean clone of
that commit with an empty `HOME`: it rebuilt the block to GDS and the
hand-off views, ran the project's own checks and the whole sign-off, and
passed (SIGNOFF PASS, 29 checks). Run 044 applied sign-off's release bars
to that build, with nothing open, and passed. Later commits change only
run records and documents. Release 1.0 is commit 72dbc56 and still builds
from it. What is signed off is the block at the targets below; the outline
is frozen, and the RTL changed three times after its freeze, each time with
a run as the reason (the plan, section 5.1). What remains open is listed
below the table.

Release 1.1 lowers the workload power from 41.49 to 38.80 mW (runs 028 and
043), against the specification's new limit of 40.0 mW:

- Each bank of an SRAM half has its own chip enable. A pass at offset 0
  leaves its second group's bank alone, the second pass of a 16-wide row
  does not clock again the bank whose output still holds its first group,
  and a 16-wide fill leaves out the group g0+3 that no pass reads. The
  workload clocks the SRAMs 12,296 times instead of 15,120.
- A bank's write register loads only when its bank is written.
- The hold buffers of the repair after the clock tree become delay cells in
  place on the routed design.
- The global router's reserve on M3 to M7 is 0.05 instead of 0.10, because
  every layout of the new RTL overflowed at 0.10 (runs 030 to 039).

The table gives the power by class, from sign-off's power check.

| Class | 1.0, mW (run 028) | 1.1, mW (run 043) |
|---|---|---|
| SRAMs, 16.0 mW of it the specified 2 mW each | 29.02 | 26.85 |
| Flip-flops | 5.24 | 5.23 |
| Logic, hold and repair buffers | 5.47 | 4.83 |
| Clock tree and gates | 1.76 | 1.89 |
| Total | 41.49 | 38.80 |

## Targets and results

Each figure names the run that made it; runs are listed in `runs/`, and
sign-off's figures are in `runs/signoff.csv` (written with `--record` from
run 042's layout, which run 043 rebuilt exactly).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Workload power at SS | at most 40.0 mW | 38.80 mW (estimate) | 043 |
| Core clock `clk`, setup at SS | 943 ps | +11.9 ps slack | 043 |
| Setup at TT and FF | met | +105.3, +154.4 ps | 043 |
| AXI clock `aclk`, setup at SS | 1886 ps | +141.2 ps slack (flow) | 043 |
| Hold at SS, TT and FF | met | +17.7, +11.5, +7.3 ps | 043 |
| Port skew at the port registers, `clk` | 47.15 ps (sign-off) | 31.1 ps at SS | 043 |
| Pin skew between `clk` and `aclk` | 25 ps at SS and FF (integration notes) | in the setup and hold uncertainty of every path between them | 043 |
| Scan shift at 200 MHz | met | +530.4 ps setup at SS (worst, an output) | 043 |
| Full scan | every flip-flop on a chain | 5,911 of 5,911, in 8 chains | 043 |
| Latency, 8x8 resident | at most 22 cycles | 19 cycles | 043 (bench `test=workload`) |
| Interval, 8x8 stream | at most 8 cycles | 8.00 | 043 (bench `test=workload`) |
| Interval, 16x16 stream | at most 32 cycles | 32.00 | 043 (bench `test=workload`) |
| Interval, mixed stream | reported | 32.00 | 043 (bench `test=workload`) |
| Texels per pass | 4 to 8 | 8 | RTL parameter |
| Placed cells | about 29,000 (corrected plan estimate), at most 58,000 | 27,521 | 043 |
| Outline | 1.3:1, 50% start, frozen | 208.170 x 160.110 um, 1.300, 49.8% start | 010, 043 (locked goal) |
| Utilization after routing | | 53.0% | 043 |
| SLVT share | at most 25% | 0% | 043 |
| Signal layers | M1 to M7 | M2 to M7 | 043 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 0.89% VDD, 0.98% VSS (estimate) | 043 |
| Slice displacement after routing | at most 2 um | 0 um, 0 bit-order breaks | 043 |
| Texel cache port registers | captured at the south edge | all 560 within 17.8 um of it | 043 (`make port-registers`) |
| Global routing before detailed routing | no overflow | 0 gcell edges over capacity | 043 |
| Router and DRC markers | none | 0 and 0 | 043 |
| Reset pins reach only their synchronizer's first stage | in functional mode | 1 endpoint each | 043 (`make reset-reach`) |

Open and unchecked items:

- The global route's margin is thin. At the upper-layer reserve of 0.10
  every layout of the release 1.1 RTL overflowed by 13 to 44 gcell edges
  at the read bands (runs 030 to 039), and at 0.05 a layout with a clock
  gate for each read register texel still overflowed by 9 (run 041), so
  that saving of about 0.4 mW was left out.
- Setup at SS has 11.9 ps of margin, on `fill_req_ready` into the fill
  request port stage (release 1.0: 27.4 ps); the views give that input
  7.5 ps against its budget at SS. Hold at FF has 7.3 ps, on `s_axi_wdata`
  into the surface registers. The own clock report's `clk` skew of 59.0 ps
  at SS is 1 ps under its 60 ps limit.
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
