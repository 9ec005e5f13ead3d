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

![Layout of the 1.06 GHz part, release 1.8](doc/images/layout.png)

*Routed layout of the 1.06 GHz part's release 1.8, run 136: 208.170 x
160.110 um, the released outline and pins. The reference buffer's columns
stand on the west and the target buffer's on the east, each an even
64x256 SRAM above a flipped odd one with the read pins of both at
mid-height. Each channel holds its read and rotate registers in the read
band and its write registers in bit order beside the `wd_in` pins above
and below it; lanes, adder trees and the accumulators (below the pin
bands) stand in the middle column, the texel cache port registers along
the south edge. The grade's release 1.8 (run 137) is
[doc/images/layout_fast.png](doc/images/layout_fast.png), the compact
part's (run 138) [doc/images/layout_compact.png](doc/images/layout_compact.png),
the deep-buffer part's (run 103)
[doc/images/layout_deep.png](doc/images/layout_deep.png).*

**Status: Release 1.8**, commit 95a0554, which names the release (the
repository carries no tags). Release 1.8 is revision C's second layout of
the three released parts, with the RTL, `ID`, outlines, pins and abstract
LEF of release 1.7, and replaces release 1.7 for the all-layer tape-out;
the deep-buffer part keeps its release 1.6 layout. Runs 136 to 139 were
`make signoff --record` of the 1.06 GHz part, the 1.20 GHz grade, the
compact part and the deep-buffer part, each in a clean clone with an
empty `HOME`, at most two sign-off steps at once (commit 97f2666 for the
1.06 GHz part, 1316b22 for the deep part and cb519d5 for the grade and
the compact part, which differ in the 1.06 GHz part's draw and the
tie-cell check's self-test). Each built its
layout from that tree, ran the own checks and self-tests and the whole
sign-off, the function group included, and passed (SIGNOFF PASS: 29
checks for each released part and 28 for the deep part, whose layout
matched its release 1.6 digest). Runs 140 to 143 applied sign-off's
release bars to those builds at the release commit and passed (30 checks
for each released part and 29 for the deep part), with no sign-off item
open; the rows of `signoff/pending` are the project's own aims still
missed. Run 144 rebuilt each part in a clean clone and matched its
release digest, rebuilt release 1.7's layouts with release 1.7's own
scripts (`make rel17`) to their release 1.7 digests and revision B's
(`make revb`) to their release 1.2, 1.3 or 1.4 base digests and their
release 1.5 digests, wiring included. The metal change of bit 0 on the
1.06 GHz part's release 1.8 layout passed sign-off's frozen check of its
base layers and its equivalence, with 1.96 um of new wire (run 145). CI
passed alone in a clean clone of the release commit in 7 min 0 s (run
146). The commits after 95a0554 change only records and documents.
Release 1.7 is commit c7dd119, release 1.6 is commit e4a269c, release
1.5 is commit d8bc445, release 1.4 is commit 8357f35, release 1.3 is
commit 02d55ce, release 1.2 is commit 2177107, release 1.1 is commit
b552e79 and release 1.0 is commit 72dbc56.

`make` builds the 1.06 GHz part, `make GRADE=fast` the 1.20 GHz grade,
`make PART=compact` the compact part and `make PART=deep` the deep-buffer
part, each in its own build folder and against its own sign-off
configuration (`signoff/baeza_bms.toml`, `signoff/baeza_bms_fast.toml`,
`signoff/baeza_bms_compact.toml`, `signoff/baeza_bms_deep.toml`). `make
signoff` builds each part's layout from this tree and matches it to its
release digest (release 1.8 for revision C, 1.6 for the deep part). `make
rel17` rebuilds a released part's release 1.7 layout from its release
commit into `build/<part>_1.7` and runs that release's own metal change
there, and `make revb` rebuilds revision B with release 1.5's own
scripts into `build/<part>_revb`; both need a clone with the repository's
history. `make eco` starts a metal-only change from release 1.8's layout.

Release 1.8 changes the layouts of the three released parts (plan,
section 14):

- Traces first: the 0.78 mW that release 1.7 added in the 1.06 GHz part
  sits on the 512 fill select nets into the write registers (run 131);
  every edge over capacity at 0.05 is M6 across the reference inner SRAMs'
  read band, on a line 96% full in both revisions (run 132); the five
  worst setup and hold paths of each part are named with their causes
  (run 133); the drop peaks at clock gates at the SRAM faces, in a 21.6-um
  gap of M7 (run 134).
- M7 straps every 10.8 um, which takes each part's drop within the share
  that the integration notes gave the block at its first release
  (integration notes, section 16.3), and no M6 strap over the reference
  inner SRAMs' read band. M8, M9, the supply pins and the LEF are
  unchanged.
- The metal revision field's tie-low and tie-high cells stand beside their
  AND gates, and `make tie-cells` fails a cell more than 5 um away.
- The routed hold margin is set per part (11, 8 and 11 ps).
- Each part's layout is a draw of the repairs that routes with no edge
  over capacity at 0.05, chosen among 12 draws judged at global routing
  (run 135), and the flow now stops on any edge over.
- Release 1.7's layouts stay buildable (`make rel17`), and a chip takes
  all of a part's views from one release; `ID` reads 0xB0000200 in both
  releases (integration notes, section 16).

## Targets and results

Each figure names the run that made it; runs are listed in `runs/`, and
sign-off's figures are in `runs/signoff.csv` (written with `--record` by
runs 136 to 139). Limits are the same for all parts unless a cell says
otherwise. The released parts' figures are of release 1.8.

| Target | Limit | 1.06 GHz part | 1.20 GHz grade | Compact part | Deep-buffer part | Runs |
|---|---|---|---|---|---|---|
| Die area and aspect | 33,330.2 um2 at 1.3 (frozen); compact at most 26,664 um2, 1.3 to 1.7; deep at most 60,000 um2 at 1.3 | 33,330.2 um2, 1.300 | the same | 26,641.6 um2, 1.627 | 55,177.7 um2, 1.300 | 136 to 139 |
| Core clock `clk`, setup at SS | 943 ps (grade 833 ps) | +28.7 ps | +22.5 ps | +18.5 ps | +25.5 ps | 136 to 139 |
| AXI clock `aclk` | 1886 ps (grade 1666 ps) | met | met | met | met | 136 to 139 |
| Setup at TT and FF | met | +112.6, +156.3 ps | +95.1, +132.0 ps | +104.1, +145.1 ps | +117.1, +164.3 ps | 136 to 139 |
| Hold at SS, TT and FF | met | +41.6, +25.6, +15.2 ps | +26.7, +16.4, +8.3 ps | +25.8, +19.0, +9.0 ps | +23.7, +14.8, +6.9 ps | 136 to 139 |
| Scan shift at 200 MHz, setup at SS | met | +538.1 ps | +570.0 ps | +550.2 ps | +449.0 ps | 136 to 139 |
| Port skew at the port registers, `clk` (sign-off) | 47.15 ps (grade 41.65 ps) | 23.3 ps | 22.9 ps | 23.3 ps | 37.4 ps | 136 to 139 |
| Own `clk` skew at SS | at most 60 ps | 46.3 ps | 36.3 ps | 42.1 ps | 57.1 ps | 136 to 139 |
| Mean latencies of `clk` and `aclk` at SS and FF | within 10 ps | -9.0, +2.7 ps | -3.0, +5.7 ps | -6.9, +5.2 ps | -8.5, +8.8 ps | 136 to 139 |
| Port figures of the views | within budget | worst margin 33.5 ps (`s_axi_wdata[7]` hold, FF) | worst 24.6 ps (`s_axi_awaddr[3]` hold, FF) | worst 18.1 ps (`fill_req_ready` setup, SS) | worst 4.2 ps (`fill_rsp_valid` setup) | 136 to 139 |
| Abstract LEF | the released LEF | equal, 933 pins | equal | equal | equal to release 1.6's | 136 to 139 |
| Workload power at SS | at most 40.0 mW (grade 45.0 mW, deep 42.0 mW) | 39.45 mW | 42.67 mW | 39.60 mW | 40.28 mW | 136 to 139 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 0.82% VDD, 0.75% VSS | 0.94%, 0.84% | 0.78%, 0.81% | 0.63%, 0.73% | 136 to 139 |
| Drop within the block's share (`make drop-share`, integration notes, section 16.3) | 0.89%, 0.98%; grade 0.99%, 1.06%; compact 1.14%, 1.02% | within | within | within | | 136 to 138 |
| Latency, 8x8 resident | at most 22 cycles | 19 cycles | 19 cycles | 19 cycles | 19 cycles | 136 to 139 (bench) |
| Interval, 8x8 and 16x16 streams | at most 8 and 32 cycles | 8.00 and 32.00 | the same | the same | the same | 136 to 139 (bench) |
| Interval, 8x8 and 16x16 interleaved streams | deep: at most 8 and 32 cycles | 16.00 and 64.00 (simulator only) | the same RTL | the same RTL | 8.00 and 32.00 | 122 (bench), `make sim TEST=deep_interleaved` |
| Footprints resident in each buffer | | 2 | 2 | 2 | 16 | 122 (bench) |
| Placed cells | at most 58,000 | 30,352 | 29,425 | 28,973 | 38,544 | 136 to 139 |
| Cell area, utilization after routing | | 4,471.5 um2, 53.6% | 4,436.5 um2, 53.5% | 4,379.2 um2, 67.1% | 5,646.2 um2, 53.0% | 136 to 139 |
| SLVT share of all cells | at most 25% | 0% | 0% | 0% | 0% | 136 to 139 |
| Outline, pins and pin order | frozen | the release's, 0 changes (sign-off `frozen`) | the same | the same | release 1.6's | 136 to 139 |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | 136 to 139 |
| Full scan | every flip-flop | 5,911 in 8 chains, spares on none | the same | the same | 7,391 in 8 chains, spares on none | 136 to 139 |
| Scan shift, then functional operation | every chain, then correct results | `make scan-func`: 8 chains, 4 tests | the same | the same | the same | 136 to 139 |
| Slice displacement after routing | at most 2 um | 0 um (2,880 with the write registers) | the same | the same | the same | 136 to 139 |
| Write registers outside their channel | none | 0 and 0; longest write net 67.2 um | 0 and 0; 86.5 um | 0 and 0; 76.4 um | 0 and 0; 71.6 um | 136 to 139 |
| Texel cache port registers | at the south edge | all 560 within 17.8 um | the same | the same | the same | 136 to 139 |
| Reset pins reach only their synchronizer's first stage | in functional mode | 1 endpoint each | the same | the same | the same | 136 to 139 |
| Spare cells | 1% to 2% of cells, all free | 456, 1.50% | 456, 1.55% | 336, 1.16% | 756, 1.96% | 136 to 139 |
| Global routing before detailed routing, at 0.05 (the flow's) | no overflow | 0 edges (the draw's median 2.5 of 4 draws) | 0 edges (median 13 of 12) | 0 edges (median 16.5 of 12) | 0 edges | 135 to 139 |
| Global routing at 0.10 (reported); aim 0 | | **49 edges** | **6 edges** | **8 edges** | 3 edges | 135, 122 |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 136 to 139 |
| Metal revision tie cells from their gates | at most 5 um | 1.59 um | 0.78 um | 1.49 um | no such field | 136 to 138 |
| `ID` at 0x024 | revision C 0xB0000200, deep 0xB0010100, every state | read by 7 of 12 bench runs, and at gate level; each fails on revision B's RTL | the same | the same | the same | 118, 136 to 139 |
| Equivalence with revision B's RTL | equal with revision C's `ID`; differing in `ID`'s bits alone | `make equiv-revision-b`: PASS | the same netlist | the same netlist | | 118 |
| Coverage and mutants of the bench | | lines and branches 100%; mutants 93.3%; the 3 survivors proved unobservable | lines and branches 100%; mutants 96.7% (29 of 30, 1 set aside by sign-off) | the same as the grade | lines and branches 100%; mutants 93.3% (28 of 30); both survivors proved unobservable | 118, 136 to 139 |

The table gives each released part's release 1.8 (runs 136 to 138)
against release 1.7 (runs 119 to 121) and revision B (runs 104 to 106), as
1.8 / 1.7 / B, with the aims of plan section 14 in the last column.

| Figure | 1.06 GHz | Grade | Compact | Aim (1.06 GHz, grade, compact) |
|---|---|---|---|---|
| Setup at SS | +28.7 / +15.7 / +11.9 ps | +22.5 / +17.0 / +19.3 ps | **+18.5** / +29.8 / +25.7 ps | +15.7, +19.3, +29.8 ps |
| Setup at TT, FF | +112.6, +156.3 / +101.2, +145.4 / +105.3, +154.4 ps | +95.1, +132.0 / +96.3, +131.8 / +98.0, +134.2 ps | +104.1, +145.1 / +114.3, +154.8 / +106.6, +150.0 ps | |
| Hold at SS, TT | +41.6, +25.6 / +24.0, +11.4 / +17.7, +11.5 ps | +26.7, +16.4 / +21.4, +13.5 / +26.6, +19.5 ps | +25.8, +19.0 / +16.4, +8.5 / +22.5, +11.2 ps | |
| Hold at FF | +15.2 / +5.6 / +7.3 ps | +8.3 / +8.0 / +6.6 ps | +9.0 / +4.3 / +6.8 ps | +7.3, +8.0, +6.8 ps |
| Shift setup at SS, TT, FF | +538.1, +660.2, +728.8 / +521.2, +659.4, +735.5 / +530.4, +665.3, +740.0 ps | +570.0, +692.7, +757.9 / +529.1, +666.0, +742.4 / +529.7, +666.8, +742.0 ps | +550.2, +676.9, +748.1 / +580.4, +698.9, +765.9 / +568.4, +685.7, +754.0 ps | |
| Workload power | **39.45** / 39.58 / 38.80 mW | **42.67** / 42.57 / 41.70 mW | **39.60** / 39.62 / 39.48 mW | 38.80, 41.70, 39.48 mW |
| Drop, VDD and VSS | 0.82%, 0.75% / 0.92%, 1.03% / 0.89%, 0.98% | 0.94%, 0.84% / 1.08%, 1.13% / 0.99%, 1.06% | 0.78%, 0.81% / 0.94%, 1.10% / 1.14%, 1.02% | within the share |
| Placed cells, cell area | 30,352, 4,471.5 / 29,085, 4,407.2 / 28,015, 4,339.8 um2 | 29,425, 4,436.5 / 28,637, 4,384.1 / 29,838, 4,438.8 um2 | 28,973, 4,379.2 / 29,057, 4,385.3 / 28,653, 4,351.4 um2 | |
| Edges at 0.05 and 0.10 | 0, **49** / 11, 36 / 0, 20 | 0, **6** / 14, 10 / 3, 8 | 0, **8** / 10, 8 / 23, 34 | 0 and 0 |
| Wire length | 446.8 / 440.2 / 420.4 mm | 442.6 / 432.3 mm / not measured | 452.5 / 446.9 mm / not measured | |
| Write registers outside, longest write net | 0, 0, 67.2 / 0, 0, 77.2 / 300, 312, 249 um | 0, 0, 86.5 / 0, 0, 71.6 um / 288, 302 | 0, 0, 76.4 / 0, 0, 75.0 / 0, 0, 86.8 um | |
| Spares, free | 456, all / 456, all / 439 of 456 | 456, all / 456, all / 439 of 456 | 336, all / 336, all / 319 of 336 | |
| Worst port margin of the views | 33.5 / 23.5 / 7.5 ps | 24.6 / 22.5 / 28.8 ps | 18.1 / 25.8 / 27.5 ps | |

A bold figure misses its aim; the aims stand in `signoff/pending`, and
plan section 14 gives the causes.

Open and unchecked items:

- Global routing at the flow's 0.05 reserve has no edge over capacity in
  each released part's layout, but that is a property of the draw of the
  repairs as much as of the floorplan: over 4 to 12 draws each, the
  chosen settings left medians of 2.5, 13 and 16.5 edges and up to 42
  (run 135). The line of M6 across the reference inner SRAMs' read band is
  near capacity in every draw, and cutting the grid's M6 straps there
  freed five strap rows of about 44 (run 132). A later change to the
  flow can bring the edges back; the flow then stops.
- The aim of no edge at 0.10 is missed: 49, 6 and 8 edges (release 1.7:
  36, 10 and 8). The 1.06 GHz part is worse than release 1.7 there.
- The workload power misses revision B's figure in all three parts: 39.45,
  42.67 and 39.60 mW against 38.80, 41.70 and 39.48 mW, each within its
  limit. The cause is the fill select nets into the write registers, which
  stand in their channels by the own target (run 131). Moving the
  reference buffer's write registers south of the band, the one attempt at
  that cause, drew 0.10 and 0.21 mW more (run 135); no second or third
  attempt was made.
- The compact part's setup at SS is +18.5 ps against release 1.7's +29.8
  ps, the aim: the worst paths run from `fill_req_ready` into the request
  port registers through seven cells, with the port gate's clock 31 ps
  ahead of the mean, where release 1.7's had five. Only draws were tried.
- Each candidate was first judged by sign-off's checks alone, and the
  chosen 1.06 GHz draw failed the own clock check in the first release run;
  the part takes another draw (run 136).
- The routed repair's timing did not see the short input paths that left
  draw 8 of the 1.06 GHz setting 1.2 ps short of hold at SS at sign-off,
  at any margin tried (run 135).
- The scan-then-functional run shifts at the bench's functional clocks,
  not at the 200 MHz of shift mode, with no delays, and no wrong test-mode
  exit sequence was found that fails it in a zero-delay run.
- Revision B's whole sign-off against its own RTL is not repeated: its
  inputs are those of release 1.6's runs 104 to 106. Only its rebuild to
  the release 1.5 digests is (runs 128 and 144).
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
| `make equiv-placed`, `make equiv-placed-selftest` | the netlist of the global placement, with its scan chains, proved against the RTL with `scan_en` low and `scan_out` left out; the proof failing on copies with one flop's D or scan enable miswired |
| `make equiv-revision-b`, `make equiv-revision-b-selftest` | the released setting's netlist equal to revision B's RTL with revision C's `ID`, and different from it as released in exactly `s_axi_rdata[0]`, `[8]` and `[9]`; the check failing on bad bases |
| `make equiv-mutant-id-select` | the ID decode's surviving mutant equal to the netlist at metal revision 0x00, and different at 0x01 |
| `make floorplan`, `make place`, `make grt`, `make final` | layout through the floorplan, detailed placement, global routing or the final GDS |
| `make grt-report`, `make congestion-map` | a floorplan judged at global route (placed setup, overflow at 0.10, read-band use, write registers), and a picture of the global route's track use |
| `make views` | hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, slice script and report, read back by `make views-check`, and the LEF compared with the released one (`make views-lef`) |
| `make route-checks` | slice report, scan shift, VT share, utilization, clock report, read-band use, reset reach, port registers, spare groups, write registers, tie cells |
| `make scan-func`, `make scan-func-selftest` | every scan chain of the routed netlist shifted, test mode left by the integration notes' sequence and the bench's functional tests run; the same with a chain broken, which must fail |
| `make spare-check`, `make spare-report`, `make spare-map` | the spare groups' check, their count, area and leakage, and their map |
| `make check-selftest` | each own layout and view check run on a broken copy, where it must fail |
| `make signoff` | clean build of the part's layout from this tree, its views, the own checks and self-tests, and the full sign-off (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make drop-share`, `make drop-share-selftest`, `make eco-signoff` | each rail's static drop in sign-off's report against the part's share of it, which `make signoff` runs after sign-off; the same check on broken copies of a small report; the metal change's own sign-off, followed by the drop check |
| `make grt-check` | the global route's edges over capacity at the flow's reserves |
| `make write-registers` | each footprint's write registers outside its channel and its longest write net |
| `make tie-cells` | each metal revision tie cell within 5 um of its bit's AND gate |
| `make revb` | revision B of a released part rebuilt by release 1.5's own scripts: base from its release commit, metal-only change, digests and checks |
| `make rel17` | release 1.7's layout of a released part rebuilt by release 1.7's own scripts from its release commit, matched to its digest, and that release's metal change |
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
design files' checks, the reset reach check, the proof of each part's
placed netlist against the RTL with its self-test on the 1.06 GHz part, and
sign-off's lock, design and early checks of each part on its placed
design. The compact part's synthesized netlist must also equal the
1.06 GHz part's, and its proof runs in the layout lane.

## Documents

- [doc/plan.rst](doc/plan.rst): the block's specification, floorplan and
  clocking; section 13 is revision C.
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour.
- [doc/integration.rst](doc/integration.rst): datasheet for the SoC team;
  section 15 is revision C.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
