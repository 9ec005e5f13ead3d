# Baeza-BMS

Baeza-BMS is the block-matching sampler of a mobile GPU's texture unit. It
compares a reference block of RGBA8 texels with a target block (8 or 16
wide, 1 to 16 rows) and returns the four per-channel sums of absolute or
squared differences, exactly. It is one hard macro on ASAP7 at 1.06 GHz
with eight 64x256 SRAMs, instantiated four times by the SoC.

![Layout of baeza_bms after placement](doc/images/layout.png)

*Placed layout of run 001 (commit ce52d8b): reference buffer on the west,
target buffer on the east, lanes in the middle column.*

**Status: not signed off.** The block is placed with timing inside 5% of
the period. Clock tree, routing, GDS and the full sign-off run are open.

## Targets and results

Each figure names the run that made it; runs are listed in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock `clk` at SS | 943 ps | -9.4 ps WNS after placement, ideal clock | 001 |
| AXI clock `aclk` | 1886 ps | met after placement | 001 |
| Hold at FF | met | open (no clock tree yet) | |
| Latency, 8x8 resident | at most 22 cycles | 19 cycles | bench `test=workload` |
| Interval, 8x8 stream | at most 8 cycles | 8.00 | bench `test=workload` |
| Interval, 16x16 stream | at most 32 cycles | 32.00 | bench `test=workload` |
| Interval, mixed stream | reported | 31.23 | bench `test=workload` |
| Texels per pass | 4 to 8 | 8 | RTL parameter |
| Placed cells | about 50,000 (estimate) | 28,491 | 001 |
| Outline | 1.3:1, 50% start | 207.792 x 159.840 um, 1.300, 52.5% | 001 |
| SLVT share | at most 25% | 0% | 001 |
| Signal layers | M1 to M7 | M2 to M7 set, not yet routed | 001 |
| Static IR drop | at most 3% per rail | open | |
| Slice displacement | at most 2 um | 0 um after placement | 001 |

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
| `make floorplan`, `make place` | layout through the floorplan or detailed placement |
| `make signoff` | clean rebuild and the full sign-off run |

The test command is `.ci/run`, which runs `make ci`: the model, the reset
check, sign-off's lock, design, bench and mutant checks, the flow through
global placement with its constraint, macro and supply checks, the
equivalence proof and sign-off's early run on the placed design.

## Documents

- [doc/plan.rst](doc/plan.rst): the block's specification, floorplan and
  clocking.
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour.
- [doc/integration.rst](doc/integration.rst): notes for the SoC team.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
