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
The three released parts are revision D, an all-layer respin in their
released outlines and pins with the AXI reset repaired, and read 0xB0000300
in the `ID` register at 0x024; the deep-buffer part, laid out anew from the
same RTL, reads 0xB0010200.

![Layout of the 1.06 GHz part, release 1.10](doc/images/layout.png)

*Routed layout of the 1.06 GHz part's release 1.10, run 160: 208.170 x
160.110 um, the released outline and pins. The reference buffer's columns
stand on the west and the target buffer's on the east, each an even
64x256 SRAM above a flipped odd one with the read pins of both at
mid-height. Each channel holds its read and rotate registers in the read
band and its write registers in bit order beside the `wd_in` pins above
and below it; lanes, adder trees and the accumulators (below the pin
bands) stand in the middle column, the texel cache port registers along
the south edge. The grade's layout (release 1.9's, run 150) is
[doc/images/layout_fast.png](doc/images/layout_fast.png), the compact
part's (release 1.9's, run 151) [doc/images/layout_compact.png](doc/images/layout_compact.png),
the deep-buffer part's (release 1.10's, run 163)
[doc/images/layout_deep.png](doc/images/layout_deep.png).*

**Status: Release 1.10**, commit e43f7b5, which names the release (the
repository carries no tags; later commits change records and documents
alone). Release 1.10 lays the 1.06 GHz part and the
deep-buffer part out again from revision D's RTL, to meet own targets that
release 1.9 missed there, and keeps release 1.9's layouts of the 1.20 GHz
grade and the compact part, which met them. The RTL, `ID`, the outlines,
pins and abstract LEFs are unchanged.

- **Signed off:** the 1.06 GHz part (run 160: `make signoff --record` in
  a clean clone with an empty `HOME`, SIGNOFF PASS with 29 checks; then
  sign-off's release bars in run 162, on a clean rebuild at the commit
  that holds run 160's figures: SIGNOFF PASS with 30 checks), the grade
  (release 1.9's run 150, SIGNOFF PASS with 29 checks, and its release
  bars in run 159 on a clean rebuild that matched its digest: SIGNOFF
  PASS, 30 checks) and the compact part (release 1.9's runs 151 and 155,
  SIGNOFF PASS with 29 and 30 checks). A clean clone of e43f7b5 rebuilds
  the grade's and the compact part's release 1.9 layouts to their
  digests, wiring included (run 167).
- **Not signed off: the deep-buffer part.** Its global route leaves 6
  gcell edges over capacity at the flow's 0.05 reserve, against the own
  target of none, after three attempts at the cause and eight placement
  draws (run 158), so its `make signoff` stops at `make grt-check`. The
  rest of that target ran by hand in the same clean clone (run 163):
  every own check and self-test passed, the own clock report and spare
  count included, and sign-off passed (SIGNOFF PASS, 28 checks), as did
  the drop check, by 0.0019% on VDD; sign-off's release bars on a
  clean rebuild of the release commit, which matched its digest (run
  164), passed too (SIGNOFF PASS, 29 checks); the part's own global-route
  target stays missed.
- The metal change of bit 0 on the 1.06 GHz part's release 1.10 layout
  rerouted 2 nets with 0.43 um of new wire and passed its own checks,
  and its own sign-off (`make eco-signoff`, run 161) first failed only
  sign-off's record check, which found no row for it yet, and passed
  when run with `--record` (SIGNOFF PASS, 29 checks), as did the drop
  check after it.
- The proofs of the surviving mutants ran on revision D's RTL (run 165).
- CI passed in a clean clone of e43f7b5, whose code is release 1.10's,
  with an empty `HOME`: 29 steps in six lanes in 9 min 40 s, beside one
  other run (run 166).

The rows of `signoff/pending` are the project's own targets and aims still
missed. Release 1.9 is commit 7685e2c, release 1.8 is commit 95a0554,
release 1.7 is commit c7dd119, release 1.6 is commit e4a269c, release 1.5
is commit d8bc445, release 1.4 is commit 8357f35, release 1.3 is commit
02d55ce, release 1.2 is commit 2177107, release 1.1 is commit b552e79 and
release 1.0 is commit 72dbc56.

`make` builds the 1.06 GHz part, `make GRADE=fast` the 1.20 GHz grade,
`make PART=compact` the compact part and `make PART=deep` the deep-buffer
part, each in its own build folder and against its own sign-off
configuration (`signoff/baeza_bms.toml`, `signoff/baeza_bms_fast.toml`,
`signoff/baeza_bms_compact.toml`, `signoff/baeza_bms_deep.toml`). `make
signoff` builds each part's layout from this tree and matches it to its
release digest (release 1.10's for the 1.06 GHz and deep-buffer parts,
release 1.9's for the grade and the compact part, `GRADE_LAYOUT_RELEASE`
in `mk/grade.mk`). `make eco` starts a metal-only change from that
layout.

Release 1.9's layouts of the 1.06 GHz and deep-buffer parts build at its
commit 7685e2c, against their release 1.9 digests, which stay in
`signoff/frozen`. The scripts of earlier releases' layouts and metal
changes stay in the tree, outside the build and CI, and run at release
1.8's commit 95a0554, where they last ran (runs 118, 144 and 145): `make
rel17` (release 1.7's
layouts and metal change), `make revb` and `make revb-eco-test` (revision
B with release 1.5's scripts), and `make equiv-revision-b` (revision C's
netlist against revision B's RTL; revision D's netlist differs from both
at `s_axi_rvalid` and `s_axi_bvalid`).

Release 1.10 changes two parts' layouts and the flow (plan, section 16):

- Global routing keeps M5 and M7 off a strip 4 um inside the reference
  inner SRAMs' pin face over the read band (`GRT_FACE_KEEPOUT`), where a
  third of the M6 wires through the face's gcell column were hops of wires
  to the face's own pins; the 1.06 GHz part then routes with no edge over
  at 0.05 (release 1.9: 6). The flow stops on any edge over at 0.05 in
  every part but the deep one, whose miss `signoff/pending` lists, and
  `make signoff` runs `make grt-check` alone again; `make grt-reserve`,
  which `make signoff` runs after it, reports the edges over at 0.10.
- The deep part's `aclk` chain is built of LVT buffers, and its routed
  balance judges each change by the larger of the SS and FF gaps against
  `clk` (`CLOCK_BALANCE_CORNERS`); its spare groups stand 32 um apart.
- The 1.06 GHz part takes placement draw 1 and the deep part draw 8 of
  their new settings; the grade and the compact part keep their release
  1.9 settings, draws and layouts.

Release 1.9 changed all four parts (plan, section 15):

- `s_axi_rvalid` and `s_axi_bvalid` take a response enable from the AXI
  reset synchronizer: the pin itself, the synchronized reset, and a second
  synchronizer of the pin whose first stage samples on `clk` and whose
  last stage is on `aclk`. It holds both at 0 from the pin's fall, with no
  clock edge, until the block leaves reset, also when a two-edge pulse is
  sampled one edge late. No timing exception is added, and the readies,
  `irq` and every register stay behind the synchronized reset. `ID` reads
  0xB0000300 and, in the deep-buffer part, 0xB0010200.
- The bench's `reset_axi_hold` test and an always-on rule of its monitor
  check both valids every picosecond from the pin's fall, and fail on
  revision C's RTL; `make reset-hold` runs the synchronizer against 96
  legal pulses with late first stages, and fails on two broken forms.
- `make drop-share` holds each rail's static drop in sign-off's report to
  the share that the integration notes published to the SoC, in `make
  signoff` and after the metal change's sign-off. Release 1.6's deep part
  was 0.0014% over its VSS share; the deep part (releases 1.9 and 1.10) takes the
  released parts' M7 pitch.
- CI proves the netlist of each part's global placement, with its scan
  chains, against the RTL with `scan_en` held at 0 (`make equiv-placed`),
  in place of the synthesized netlist.
- Each part's layout names a draw of global placement and of the tie
  cells (run 147). The grade and the compact part routed with no edge over
  at 0.05; the 1.06 GHz part went on with 6 edges and the deep part with
  1, which release 1.10 takes up.
- The interface specification closes ten points that a verifier had to
  guess at, with no change to the design.

## Targets and results

Each figure names the run that made it; runs are listed in `runs/`, and
sign-off's figures are in `runs/signoff.csv` (written with `--record` by
runs 160 and 163 for the 1.06 GHz and deep-buffer parts, and by runs 150
and 151 for the grade and the compact part). Limits are the same for all
parts unless a cell says otherwise. All figures are of release 1.10: the
1.06 GHz and deep-buffer parts' new layouts and the grade's and the
compact part's release 1.9 layouts.

| Target | Limit | 1.06 GHz part | 1.20 GHz grade | Compact part | Deep-buffer part | Runs |
|---|---|---|---|---|---|---|
| Die area and aspect | 33,330.2 um2 at 1.3 (frozen); compact at most 26,664 um2, 1.3 to 1.7; deep at most 60,000 um2 at 1.3 | 33,330.2 um2, 1.300 | the same | 26,641.6 um2, 1.627 | 55,177.7 um2, 1.300 | 160, 150, 151, 163 |
| Core clock `clk`, setup at SS | 943 ps (grade 833 ps) | +18.3 ps | +14.9 ps | +27.6 ps | +3.8 ps | 160, 150, 151, 163 |
| AXI clock `aclk` | 1886 ps (grade 1666 ps) | met | met | met | met | 160, 150, 151, 163 |
| Setup at TT and FF | met | +106.2, +151.6 ps | +99.4, +137.7 ps | +111.5, +153.4 ps | +108.8, +151.2 ps | 160, 150, 151, 163 |
| Hold at SS, TT and FF | met | +26.4, +17.7, +9.5 ps | +23.9, +12.1, +7.2 ps | +26.3, +17.4, +10.1 ps | +35.1, +18.5, +5.5 ps | 160, 150, 151, 163 |
| Scan shift at 200 MHz, setup at SS | met | +624.1 ps | +491.7 ps | +607.2 ps | +452.3 ps | 160, 150, 151, 163 |
| Port skew at the port registers, `clk` (sign-off) | 47.15 ps (grade 41.65 ps) | 22.8 ps | 15.0 ps | 20.4 ps | 27.3 ps | 160, 150, 151, 163 |
| Own `clk` skew at SS | at most 60 ps | 50.6 ps | 30.4 ps | 36.8 ps | 34.7 ps | 160, 150, 151, 163 |
| Mean latencies of `clk` and `aclk` at SS and FF | within 10 ps | -9.2, +1.0 ps | -8.0, +5.0 ps | -5.7, +6.7 ps | -3.1, +5.3 ps | 160, 150, 151, 163 |
| Port figures of the views | within budget | worst margin 26.1 ps (`fill_req_ready` setup, SS) | worst 15.8 ps (`fill_rsp_data[350]` setup, SS) | worst 28.6 ps (`s_axi_wdata[7]` hold, FF) | worst 3.9 ps (`fill_rsp_data[485]` setup, SS) | 160, 150, 151, 163 |
| Abstract LEF | the released LEF | equal, 933 pins | equal | equal | equal to release 1.6's | 160, 150, 151, 163 |
| Workload power at SS | at most 40.0 mW (grade 45.0 mW, deep 42.0 mW) | 39.50 mW | 42.39 mW | 39.56 mW | 40.13 mW | 160, 150, 151, 163 |
| Static IR drop, SRAMs at 2 mW | at most 3% per rail | 0.82% VDD, 0.80% VSS | 0.90%, 0.82% | 0.82%, 0.82% | 0.63%, 0.64% | 160, 150, 151, 163 |
| Drop within the block's share (`make drop-share`; integration notes, sections 14.4 and 16.3) | 0.89%, 0.98%; grade 0.99%, 1.06%; compact 1.14%, 1.02%; deep 0.63%, 0.73% | within (least margin 0.066%) | within | within | within (least margin 0.0019%, VDD) | 160, 150, 151, 163 |
| Latency, 8x8 resident | at most 22 cycles | 19 cycles | 19 cycles | 19 cycles | 19 cycles | 160, 150, 151, 163 (bench) |
| Interval, 8x8 and 16x16 streams | at most 8 and 32 cycles | 8.00 and 32.00 | the same | the same | the same | 160, 150, 151, 163 (bench) |
| Interval, 8x8 and 16x16 interleaved streams | deep: at most 8 and 32 cycles | 16.00 and 64.00 (simulator only) | the same RTL | the same RTL | 8.00 and 32.00 | 122 (bench), `make sim TEST=deep_interleaved` |
| Footprints resident in each buffer | | 2 | 2 | 2 | 16 | 122 (bench) |
| Placed cells | at most 58,000 | 28,626 | 28,593 | 28,788 | 37,830 | 160, 150, 151, 163 |
| Cell area, utilization after routing | | 4,374.5 um2, 53.3% | 4,374.2 um2, 53.3% | 4,364.4 um2, 67.0% | 5,608.3 um2, 52.9% | 160, 150, 151, 163 |
| SLVT share of all cells | at most 25% | 0% | 0% | 0% | 0% | 160, 150, 151, 163 |
| Outline, pins and pin order | frozen | the release's, 0 changes (sign-off `frozen`) | the same | the same | release 1.6's | 160, 150, 151, 163 |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | 160, 150, 151, 163 |
| Full scan | every flip-flop | 5,913 in 8 chains, spares on none | the same | the same | 7,393 in 8 chains, spares on none | 160, 150, 151, 163 |
| Scan shift, then functional operation | every chain, then correct results | `make scan-func`: 8 chains, 4 tests | the same | the same | the same | 160, 150, 151, 163 |
| Slice displacement after routing | at most 2 um | 0 um (2,880 with the write registers) | the same | the same | the same | 160, 150, 151, 163 |
| Write registers outside their channel | none | 0 and 0; longest write net 67.6 um | 0 and 0; 62.3 um | 0 and 0; 94.0 um | 0 and 0; 70.2 um | 160, 150, 151, 163 |
| Texel cache port registers | at the south edge | all 560 within 17.8 um | the same | the same | the same | 160, 150, 151, 163 |
| Reset pins reach only their synchronizers' first stages, and `aresetn` the response enable | in functional mode | `rst_n` 1 endpoint, `aresetn` 2 first stages and 2 ports | the same | the same | the same | 160, 150, 151, 163 |
| Spare cells | 1% to 2% of cells, all free | 456, 1.59% | 456, 1.59% | 336, 1.17% | 648, 1.71% | 160, 150, 151, 163 |
| Global routing before detailed routing, at 0.05 (the flow's) | no edge over capacity | 0 edges | 0 edges | 0 edges | **6 edges** (three attempts, eight draws; part not signed off) | 158, 160, 150, 151, 163 |
| Global routing at 0.10 (`make grt-reserve`); aim 0 | | **36 edges** | **8 edges** | **18 edges** | **4 edges** | 160, 159, 158, 163 |
| Router and DRC markers | none | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 160, 150, 151, 163 |
| Metal revision tie cells from their gates | at most 5 um | 1.76 um | 1.05 um | 1.27 um | no such field | 160, 150, 151 |
| `ID` at 0x024 | revision D 0xB0000300, deep 0xB0010200, every state | read by 7 of 12 bench runs, and at gate level; each fails on revision B's RTL | the same | the same | the same | 160, 150, 151, 163 |
| RVALID and BVALID in an AXI reset | 0 from the fall of `aresetn` (interface specification, section 8) | `reset_axi_hold` and the monitor's rule in every bench run, at gate level too; `make reset-hold` | the same | the same | the same | 160, 150, 151, 163 |
| Coverage and mutants of the bench | | lines and branches 100%; mutants 93.3% (28 of 30), control 95% (19 of 20); every survivor has a proof on revision D's RTL (run 165) | the same RTL and bench (96.7%, run 159) | the same | lines and branches 100%; mutants 93.3% (28 of 30), control 100% (20 of 20) | 160, 159, 151, 163, 165 |

The table gives the 1.06 GHz part's release 1.10 (run 160) against its
release 1.9 (run 148), as 1.10 / 1.9, and the grade's and the compact
part's release 1.9 layouts, which release 1.10 keeps (runs 150 and 151),
with the aims of plan section 14 in the last column.

| Figure | 1.06 GHz | Grade | Compact | Aim (1.06 GHz, grade, compact) |
|---|---|---|---|---|
| Setup at SS | +18.3 / +25.3 ps | **+14.9** ps | **+27.6** ps | +15.7, +19.3, +29.8 ps |
| Hold at FF | +9.5 / +8.0 ps | **+7.2** ps | +10.1 ps | +7.3, +8.0, +6.8 ps |
| Workload power | **39.50** / 39.38 mW | **42.39** mW | **39.56** mW | 38.80, 41.70, 39.48 mW |
| Drop, VDD and VSS | 0.82%, 0.80% / 0.81%, 0.80% | 0.90%, 0.82% | 0.82%, 0.82% | within the share |
| Placed cells, cell area | 28,626, 4,374.5 / 28,685, 4,367.7 um2 | 28,593, 4,374.2 um2 | 28,788, 4,364.4 um2 | |
| Edges at 0.05 | 0 / **6** | 0 | 0 | 0 |
| Edges at 0.10 | **36** / not measured | **8** | **18** | 0 |
| Wire length | 442.5 / 438.6 mm | 446.8 mm | 443.8 mm | |
| Worst port margin of the views | 26.1 / 34.0 ps | 15.8 ps | 28.6 ps | |

A bold figure misses its target or aim; each stands in `signoff/pending`,
and plan sections 14 to 16 give the causes.

Open and unchecked items:

- **The deep-buffer part is not signed off.** Its global route leaves 6
  gcell edges over capacity at the flow's 0.05 reserve (own target: none),
  in the channels' read columns, where each read register's bank select
  takes two SRAMs' read bits from each side. Three attempts at that line
  (the 1.06 GHz part's face keep-out, the M6 straps cut over the read and
  rotate columns, M2 counted over the slice columns at a reserve of 0.8)
  left 2, 3 and 132 edges, eight placement draws left 1 to 15, and the
  draws with 1 and 2 missed setup at the fill port or the views' port
  budgets (run 158). The flow goes on with draw 8's 6 edges
  (`GRT_OVERFLOW_LIMIT` in `flow/parts/deep.mk`), so `make signoff
  PART=deep` stops at `make grt-check`; run 163 ran the rest of that
  target by hand in the same clone. A fix at the cause would move each
  side's bank selects and read registers apart in the slice placement.
- The 1.06 GHz part routes with no edge over at 0.05 at its draw; draws 2
  and 3 of the same setting left 1 and 24 (run 158), so the count still
  moves with the draw. The grade's and the compact part's release 1.9
  draws route with none; their other draws had 2 to 42 (run 147).
- The 0.10 reserve, whose aim is no edge, leaves 36, 8, 18 and 4 edges
  (runs 160, 159, 158 and 163; release 1.8: 49, 6 and 8).
- The grade's setup at SS (+14.9 ps) and hold at FF (+7.2 ps) miss their
  aims (+19.3 and +8.0 ps) and release 1.8's figures; its draw was chosen
  by the flow's own report of the routed candidate (+21.1 ps), which
  sign-off did not bear out. The compact part's setup (+27.6 ps) misses
  its aim of +29.8 ps by less than at release 1.8.
- The workload power misses revision B's figure in all three parts: 39.50,
  42.39 and 39.56 mW against 38.80, 41.70 and 39.48 mW, each within its
  limit. The cause is the fill select nets into the write registers, which
  stand in their channels by the own target (run 131). Moving the
  reference buffer's write registers south of the band, the one attempt at
  that cause, drew 0.10 and 0.21 mW more (run 135); no second or third
  attempt was made.
- The grade and the deep part swap the delay cells before the response
  enable's first stage on the routed design for the shift-mode hold from
  `aresetn`, which carries the pin skew between `clk` and `aclk`; the
  1.06 GHz and compact parts meet it with the tree step's cells alone, by
  8.0 and 10.1 ps or more.
- The response enable's late-sampled case rests on the simulator's
  emulation of a late first stage (a forced flip-flop in `make
  reset-hold`, a pin change placed just behind an edge in the bench); no
  metastable settling is simulated.
- The metal change's first own sign-off (run 161) failed only sign-off's
  record check, as `runs/signoff.csv` had no row for it yet; it was run
  again with `--record` (SIGNOFF PASS, 29 checks, and the drop check passed).
- Each candidate was first judged by sign-off's checks alone, and the
  chosen 1.06 GHz draw failed the own clock check in release 1.8's first
  run; release 1.9's candidates were judged by the flow's own timing, and
  two failed sign-off's shift-mode hold and one the views' port budgets
  before the release runs (run 148); at release 1.10 the 1.06 GHz
  draw was judged by the views and the own route checks, and the deep
  draws also by sign-off's slack and electrical checks, before the
  sign-off runs (run 158).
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
  the four parts, 3.9 ps at `fill_rsp_data[485]` (run 163); its draws 3 and 4 of release 1.10's
  setting missed the port budgets by up to 12.0 ps, and draw 2 missed
  setup at the fill port by 35 ps (run 158), as did release 1.9's draws 4
  and 7 (run 147). Its setup at SS (+3.8 ps, run 163) is the smallest of
  the four parts: the fill port's input paths carry hold cells for FF.
- The bench's mutant survivors (the footprint buffer's reset stuck at 1,
  a read register's reset bit, and the `ID` decode stuck at 0) are those
  that `make mutant-proofs` and `make equiv-mutant-id-select` prove
  unobservable at the ports; both passed on revision D's RTL, and the
  miters failed on their bad inputs (run 165).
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
  which the synchronizer samples it one edge later, except in
  `reset_axi_hold`, whose late-sampled pulses fall just behind an edge so
  that both simulators take them one edge late.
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
| `make reset-hold` | the AXI reset's response enable against 96 legal pin pulses, with each first stage also sampling late, and two broken forms that must fail |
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
| `make grt-check`, `make grt-reserve` | the global route's edges over capacity at the flow's 0.05 reserve, which must be none; the edges over at the plan's 0.10 reserve, reported |
| `make write-registers` | each footprint's write registers outside its channel and its longest write net |
| `make tie-cells` | each metal revision tie cell within 5 um of its bit's AND gate |
| `make revb` | revision B of a released part rebuilt by release 1.5's own scripts: base from its release commit, metal-only change, digests and checks |
| `make rel17` | release 1.7's layout of a released part rebuilt by release 1.7's own scripts from its release commit, matched to its digest, and that release's metal change |
| `make eco`, `make eco-views`, `make eco-checks`, `make eco-synth` | a metal-only change of the part's release layout (by default metal revision bit 0), its views and checks, and the RTL with the bit set for its sign-off configuration `signoff/baeza_bms_eco.toml` |
| `make grade-design`, `make grade-check` | write the grade's design file from `design.json`, or check it and the metal change's design file |

Every target builds the 1.06 GHz part; with `GRADE=fast` it builds the
1.20 GHz grade instead, into `build/baeza_bms_fast`, against
`signoff/baeza_bms_fast.toml`, with `PART=compact` the compact part, into
`build/baeza_bms_compact`, against `signoff/baeza_bms_compact.toml`, and
with `PART=deep` the deep-buffer part, into `build/baeza_bms_deep`, against
`signoff/baeza_bms_deep.toml`, from its design file
`designs/baeza_bms_deep.json`. Their flow settings are in `flow/config.mk`,
`flow/grades/fast.mk`, `flow/parts/compact.mk` and `flow/parts/deep.mk`.
`make signoff` stops on any edge over capacity at 0.05 (`make
grt-check`), and then reports the edges over at 0.10 (`make grt-reserve`).

The test command is `.ci/run`, which runs `make ci`: six lanes side by
side, with each step's log in `build/ci` and its start, end and minutes in
`build/ci/times.txt`. Two lanes run sign-off's lock, design, bench, mutant
and coverage checks of the released and the deep setting; two lanes
synthesize the four parts and place them through global placement with
their constraint, macro and supply checks; and two lanes run the model,
the reset check, the response enable's check (`make reset-hold`), the
hand-over proof, the gating proofs and checker, the
design files' checks, the reset reach check, the proof of each part's
placed netlist against the RTL with its self-test on the 1.06 GHz part, and
sign-off's lock, design and early checks of each part on its placed
design. The compact part's synthesized netlist must also equal the
1.06 GHz part's, and its proof runs in the layout lane.

## Documents

- [doc/plan.rst](doc/plan.rst): the block's specification, floorplan and
  clocking; section 13 is revision C, section 15 revision D and section
  16 release 1.10's layouts.
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour.
- [doc/integration.rst](doc/integration.rst): datasheet for the SoC team;
  section 17 is release 1.9, revision D, and section 18 release 1.10.
- [doc/design_review.rst](doc/design_review.rst): review findings and fixes.
