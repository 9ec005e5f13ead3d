.. ============================================================================
.. design_review.rst
.. Review findings of the plan and their fixes
.. ============================================================================

==========================
Baeza-BMS design review
==========================

1 Findings
==========

The plan was reviewed, before any design work, against the requirements
alone. Each finding below is a case worked through the plan that failed,
with the fix that the plan now carries and the test or run that covers it.
Bench runs are named by their plusargs in design.json.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - 8x8 search with the reference resident and a hit latency of 4. If a
       fill may only enter a half that no accepted command still reads, two
       matches take 17 + L cycles, so 10.5 cycles per 8x8 and 34.5 per 16x16.
     - high
     - Allocation in command order at acceptance, requests sent at once,
       returns held in the write register and the cache until the half's
       previous user has read it, ``fill_rsp_ready`` one cycle early, fill
       complete at its last write, four-entry command queue.
     - ``test=workload`` (figures ``match_interval_8x8`` and
       ``match_interval_16x16``, locked goals), ``test=random`` with hit
       latency 0 to 12 and cache stalls.
   * - 2
     - Tags without a surface. After the target surface changes, a repeated
       command hits the old tag and returns old sums. A surface write in
       mid-fill mixes two surfaces, and a failed fill stays resident.
     - high
     - Surfaces latched per command at acceptance, tags hold the surface,
       and a tag is cleared by a failed fill, a write to its surface
       register, an AXI reset and ``INVALIDATE``.
     - ``test=surfaces``, ``test=errors``.
   * - 3
     - An alternating stream of 16x16 and 8x8 takes 64 cycles a pair,
       because 32 writes must fit the 8-cycle window of the 8x8 ahead.
     - medium
     - Rates are stated for streams of one size. The mixed figure is
       measured and reported without a bound.
     - ``test=workload`` (figure ``match_interval_mixed``).
   * - 4
     - With the queue full, a resident 8x8 waits about 16 cycles behind the
       compares ahead of it and sees about 32 cycles to ``res_valid``.
     - medium
     - The 22-cycle bound applies to a command accepted into an idle block.
     - ``test=workload`` (figure ``latency_8x8`` after an idle gap, locked
       goal).
   * - 5
     - Scan flip-flops reset through D, so a register behind a closed clock
       gate never resets. After an AXI reset alone a written surface keeps
       its value, and a core reset during a stall keeps ``res_valid`` high.
     - high
     - Every clock gate's enable is ORed with its domain's reset, and the
       stall is masked by reset.
     - ``test=reset_core``, ``test=reset_axi``, the four-state reset
       simulation.
   * - 6
     - ``rst_n`` falls 100 ps after an edge while ``cmd_valid`` is 1.
       ``cmd_ready``, decided at that edge, stays 1 and the handshake
       completes during reset. The same holds for ``fill_req_valid`` and the
       AXI readies.
     - high
     - The handshake outputs are ANDed with the domain's synchronized reset.
       Since finding 13 that reset asserts at a clock edge too, so the masks
       are timed as ordinary paths.
     - ``test=reset_edges``.
   * - 7
     - A one-cycle error pulse launched on the ``clk`` edge that coincides
       with an ``aclk`` edge is never seen by the AXI status, so about half
       of isolated errors set no bit and raise no interrupt.
     - medium
     - Sticky error bits and counters live in the core domain and are read
       as levels. An AXI clear lasts a whole ``aclk`` period and is applied
       at one ``clk`` edge, and a new error wins over it.
     - ``test=errors`` (errors on both ``clk`` phases).
   * - 8
     - y = 32760 with height 16. Rows past 32767 go out as -32768 onwards,
       and a model that adds in wider integers disagrees.
     - medium
     - Coordinate arithmetic is modulo 2\ :sup:`16` in the RTL and the C
       model alike.
     - ``test=corners``, ``test=cases``, the C model's own test.
   * - 9
     - An 18 um channel gives 1,638 um of row length in the 24.6 um read
       band against 1,493 um of read registers, half select, rotate and
       rotate registers (91%, 117% with halos).
     - high
     - Channels of about 24 um (band about 70% full) and a middle column of
       about 20 um over the full SRAM height.
     - Floorplan check in CI. Run 010: channels of 25 um, middle of
       20.5 um, slice report with 1,856 registers at 0 um from their sites.
       Run 024 found why global routing overflowed at the slice columns;
       run 026 ends global routing with no edge over capacity.
   * - 10
     - The seven columns took exactly the 213 um core width, with no room
       for halos, while the outline follows the synthesized area.
     - high
     - Halos of 1 um on pin faces, outer columns flush with the core. The
       floorplan script derives the widths from the outline and stops if
       the columns do not fit. Fallback: reference B and target B back to
       back with the lanes in the band above.
     - Floorplan check in CI on every landing, and its self-test with a
       turned SRAM. Run 010: the columns fit a core of 203.85 um.
   * - 11
     - The SRAM model charges 1.345 pJ per clock edge, and sign-off adds the
       specified 2 mW on top, so an ungated grid plan under-counts SRAM
       power by about half.
     - medium
     - SRAM clocks are gated by their chip enables, and the grid is sized
       for the model's power plus 2 mW per SRAM.
     - Sign-off power and ir checks: 41.4 mW at the workload and 1.07%
       static drop in run 010, 41.5 mW and 0.99% in run 026.

2 Second review
===============

A second reading of the plan against the requirements gave four more cases,
after the RTL freeze. Each was run on the design as it stood. The table
gives the outcome, and the check that now covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Case
     - Severity
     - Outcome and fix
     - Covered by
   * - 12
     - A command misses its reference and replaces the tag, three more
       commands hit that tag while the fill is in flight, and the last row
       returns with ``fill_rsp_error``. If only the owner of the fill sees
       the error, the three others return sums of bad data with
       ``res_error`` low.
     - high
     - Already handled. A hit on a fill in flight waits for that fill and
       takes its error, so all four commands end with ``res_error``, and the
       tag is cleared when the failed return is captured.
     - ``test=errors``, its review part (error on the first and last row,
       on either footprint, 8x8 and 16x16, with the hits swept around the
       failed return). ``make formal`` proves that no lookup hits a fill in
       the cycle in which it completes with an error, on the fill
       sequencer alone with two of its own checks assumed (not proved at
       the block level).
   * - 13
     - ``aresetn`` falls just before a ``clk`` edge. The synchronizer output
       falls at once and reaches the tag clears, clock gate enables and D
       inputs of running core logic between edges, so a tag can load and
       stay valid over other data. Likewise ``rst_n`` changed
       ``cmd_ready`` and ``fill_req_valid`` in mid-cycle. Timing analysis
       does not check an asynchronous assertion.
     - high
     - Fixed. Both synchronizers now assert as well as release at a clock
       edge, from two ordinary flip-flops, and the reset exception covers
       only the first flip-flop's input. The domain enters reset at the
       second edge after the pin is sampled low.
     - Reset reach check (each reset pin reaches only its first stage), in
       CI and after routing; it fails on the earlier netlist. Bench runs
       ``test=reset_core`` (with the shortest legal reset in mid-read),
       ``test=reset_axi`` and ``test=reset_edges`` (each reset asserted and
       released with ``aclk`` high and low, and exactly at clock edges).
   * - 14
     - A ``STATUS`` clear lasts one ``aclk`` period, that is two ``clk``
       cycles. A new error in the first cycle wins, but the clear in the
       second cycle would erase it before software or ``irq`` sees it.
     - medium
     - Already handled. The clear is applied at the first ``clk`` edge of
       its ``aclk`` period only, and a new error at that edge wins.
     - ``test=errors``, its review part (errors at the clear edge, the edge
       after it and well away, with ``STATUS`` read back and ``irq``
       checked).
   * - 15
     - ``aclk`` is delivered apart from ``clk``. With 5% variation on
       250 ps of unshared delay the pins can be 25 ps apart, and a path
       between the clocks that closed with little hold margin fails. On
       the routed block of run 013, ``clk`` to ``aclk`` hold at FF fell
       from +17.2 to -7.8 ps with ``aclk`` 25 ps late.
     - high
     - Fixed. The integration notes limit the pin skew to 25 ps at both
       corners, and the constraints add it to the setup and hold
       uncertainty of every path between the two clocks.
     - Sign-off timing at SS and FF from run 015 on. The pin skew script of
       run 015 shows the miss on run 013.

3 Review of the release 1.1 power changes
==========================================

The changes of release 1.1 to the footprint buffer's read and write scheme
were given, with the requirements and the changed plan alone, to two
reviewers in turn: the first saw per-bank enables, the offset-0 read, the
16-wide write without g0+3, per-texel read register gates and a held SSD
operand; the second saw a general rule that no SRAM is clocked for a word
its output holds. The final design keeps the first three and, of the
second, only the case in which the two passes of a 16-wide row read one
word in turn. The table gives the findings and what became of them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Case
     - Severity
     - Outcome and fix
     - Covered by
   * - 16
     - The plan claims the 40.0 mW target without a power figure, a
       saving per change or the workload's mix of offsets, widths and
       modes, so the claim cannot be checked from it.
     - medium
     - Fixed. The plan gives the target among its targets and the power
       by class before and after, with the runs that measured them
       (section 6).
     - Run 028 (analysis, ``make activity``) and the sign-off runs of
       release 1.1.
   * - 17
     - The plan's cell count points to a run whose count is stale, and
       the new enables add cells.
     - low
     - Fixed. Section 1 points to section 5.3, which gives the count of
       the release 1.1 run.
     - Sign-off size check of release 1.1.
   * - 18
     - The plan says every clock gate's enable is ORed with reset, which
       would clock each SRAM through a reset with stale addresses.
     - low
     - Wording only. Register clock gates are ORed with reset, SRAM gates
       follow their chip enables alone (section 2). Every footprint is
       written before it is read after a reset.
     - Bench runs ``test=reset_core``, ``test=reset_axi`` and
       ``test=reset_edges``.
   * - 19
     - The first reviewer proposed a further saving: at offsets 1 to 7
       the second pass of a 16-wide row reads again the word that the
       first pass read from the same bank.
     - none
     - Taken. That bank is not clocked in the second pass, since its
       output still holds the word (section 4.2). It saves 1,600 of the
       workload's SRAM clocks.
     - ``make activity`` and ``make gating-check`` (held passes checked
       against a shadow of the SRAM contents in all 12 bench runs).
   * - 20
     - The second reviewer found the plan's account of the second pass
       wrong at offset 0, where the first pass does not read g0+1.
     - low
     - Fixed in the text; the clock count per row was right.
     - ``make gating-check`` (every offset at both widths).
   * - 21
     - The held SSD operand needs the difference stage to pick its
       register by the mode of the pass it loads, and the square stage
       by the mode that travelled with that pass.
     - low
     - Not built. An AND of the operand with the SSD bit was removed by
       synthesis, and a separate operand register was left out with the
       per-texel read gates, because layouts with them overflowed global
       routing (runs 030 to 039).
     - None needed.

4 Review of the release 1.2 ECO readiness
=========================================

The plan's section 8, the spare stage, the ECO stage and its example were
given with the requirements to one reviewer, who ran nothing. The table
gives the findings and what became of them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Case
     - Severity
     - Outcome and fix
     - Covered by
   * - 22
     - A spare flip-flop that a fix takes into use adds a load to a leaf of
       the tree, which changed one leaf by 19 ps in run 053, and the plan
       said it changes only routing. The groups hold no delay cell.
     - high
     - Fixed in the text (section 8.1). Sign-off times every ECO variant,
       and the example's slack is unchanged (run 055). A group's buffer and
       inverters serve as hold padding; no delay cell was added.
     - Sign-off's slack and clocks checks on the variant.
   * - 23
     - One flip-flop a group is thin for a fix of several register bits.
     - low
     - Not taken. 38 flip-flops within 28 um of every row point; a second
       one a group would bring the spares near 2%.
     - None.
   * - 24
     - A spare flip-flop taken into use stays off the chains, and the
       change list has no statement to restitch one.
     - medium
     - Open. The plan and the integration notes say so; the example's
       variant has 5,911 of 5,912 flip-flops on chains (run 055).
     - None yet.
   * - 25
     - Nothing ties the ECO's start to the released layout, and a global
       route from the start is not repeatable near the read bands.
     - high
     - Fixed. ``make eco`` checks the start against a digest of release
       1.2's cells, places, fill, pins and outline (``signoff/frozen``).
       The flow repeats at a fixed thread count: run 056 in a clean clone
       gave the same DEF, byte for byte, as run 054.
     - ``make eco``; ``make check-selftest`` shows the check failing on a
       moved register.
   * - 26
     - The example adds gates on ``cmd_ready``'s path, so its views could
       fail the port timing comparison.
     - medium
     - Measured: ``cmd_ready``'s clock-to-output at SS is 637.8 ps against
       639.4 ps, and every port figure of the variant lies within 0.6 ps
       of release 1.1's (run 055).
     - ``make views-compare`` in ``make eco-test``.
   * - 27
     - The ECO stage routed without the flow's routing layers and
       reserves.
     - medium
     - Fixed. The stage sources the flow's layer script before it routes.
     - Sign-off's routing and DRC checks on the variant.
   * - 28
     - The plan does not say what the small routing margin means for an
       ECO near the read bands.
     - medium
     - Fixed in the text (section 8.3).
     - None needed.
   * - 29
     - The setup section leaves out the path's hold margin and the
       reverted hold-buffer change, and "open" reads as a failed check.
     - low
     - Fixed in the text (section 8.4): the +11.9 ps margin is accepted,
       and the loss against release 1.0 is listed as open.
     - None needed.
   * - 30
     - The records of runs 053 to 056 were missing.
     - medium
     - Fixed. ``runs/`` holds them and ``runs.csv`` lists them.
     - None needed.
   * - 31
     - The ECO variant never gets a whole sign-off, and the project's own
       checks do not run on it.
     - medium
     - Open by design: the locked bench judges release 1.1's function, so
       the function group cannot pass on a changed RTL. Run 055 lists what
       ran and what did not.
     - The case's own test in ``make eco-test``.
   * - 32
     - The case's notes point to an integration section that did not
       exist, a clock report comment calls the spare flip-flops sinks, and
       a 40 um grid reaches 28.3 um, not 28.
     - low
     - Fixed. The integration notes have section 10, the comment is
       corrected, and the plan gives the 28.3 um.
     - None needed.

5 Review of the 1.20 GHz grade's plan
=====================================

Plan section 9 was given with the requirements to one reviewer who had no
part in it, after run 061 and the grade's first runs (062a to 062d) and
before the grade's closing runs. The reviewer read the plan, the locked
limits, the run records and the scripts, and ran no flow. The table lists
each finding with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Case
     - Severity
     - Outcome and fix
     - Covered by
   * - 33
     - With SLVT loaded, the repair after the tree changed the threshold
       voltage of 5,689 cells (in both directions, RVT to LVT among them)
       to mend 38 endpoints (run 062c); the repair's swap has no limit to
       the failing cones, and the plan stated none.
     - high
     - Fixed. The grade's flow loads RVT and LVT only, as the 1.06 GHz
       part's does. SLVT is used only where a path still fails after
       routing, and ``make vt-share`` holds it to 25% (plan section 9.3).
       The grade closed with 0 SLVT cells.
     - ``make vt-share`` on the grade's final layout.
   * - 34
     - The grade's repaired netlist overflows the global route at the
       0.05 reserve by 3 to 5 edges at the reference SRAMs' inner face
       (runs 062a to 062d), where runs 045 to 052 found no room; the plan
       claimed that keeping the placement keeps the routing room.
     - high
     - Open. Six changes with a measured cause moved the overflow but took
       no run to 0 (run 062). The grade goes on to detailed routing, which
       ends without violations, and ``make grt-check`` reports the global
       route's edges as a miss.
     - The flow's global-route check (0 edges), in the grade's runs.
   * - 35
     - The release digest covers cells, places and pins but not the
       wiring, and only ``make eco`` checks it, so a rerouted 1.06 GHz
       build would pass.
     - medium
     - Fixed. The digest gains the wiring of run 059's DEF, and
       ``make signoff`` checks the grade's release digest.
     - ``make check-selftest`` (a moved wire fails); the 1.06 GHz
       rebuild of run 062 matches it.
   * - 36
     - ``make signoff GRADE=fast`` stops in ``check-selftest``, which
       checks against the grade's release digest before one exists; for
       the 1.06 GHz part the same step fails on any build but release 1.2.
     - medium
     - Fixed. The self-test writes a digest of the build's own DEF and
       checks that it passes and that the broken copies fail.
     - ``make check-selftest`` in both grades.
   * - 37
     - CI never synthesizes, proves or places the grade, nor runs the
       grade's sign-off configuration.
     - medium
     - Fixed. ``make ci`` also runs the grade's synthesis, equivalence
       proof, layout through global placement, and sign-off's lock,
       design and early checks with the grade's configuration.
     - ``.ci/run`` (run 071).
   * - 38
     - Step 5 of the plan (an RTL change) left out what it does to the
       1.06 GHz part: a new layout, a refused ECO start, views that may
       move.
     - medium
     - Fixed in the text (section 9.3, item 6).
     - None needed unless the RTL changes.
   * - 39
     - The SRAM path slacks are not marked as estimates, and the power
       figures name no run.
     - low
     - Fixed in the text.
     - None needed.
   * - 40
     - The 58,000-cell ceiling has no check that can fail: sign-off's
       size bar is wider.
     - low
     - Fixed. ``make vt-share`` fails above 58,000 placed cells.
     - ``make check-selftest`` (a limit of 1,000 fails).

6 Review of the compact part's plan
===================================

Plan section 10 (its specification and floorplan) was given with the
requirements to one reviewer who had no part in it, after the first
candidates of run 073 and before the part's sign-off. The reviewer read the
plan, the locked limits and the flow scripts, and ran no flow. The table
lists each finding with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Case
     - Severity
     - Outcome and fix
     - Covered by
   * - 41
     - With each footprint's write registers fixed in its own channel, the
       512 fill bits each span both channels, and the thin south band (about
       470 M4 and M6 tracks, against 830 in the 1.06 GHz part) cannot carry
       them under the inner SRAMs, so they cross those SRAMs on M6 (runs
       045 and 052 saw the same).
     - high
     - Measured, not taken. A deeper south band (share 0.65, run 073n) gave
       5 and 10 edges against 4 and 4 of the kept widths (073j), and the
       overflow stayed at the reference channel's read band. The global
       route at 0.05 stays open (plan section 10.3).
     - Run 073n; ``make grt-check`` in the part's sign-off runs.
   * - 42
     - The plan and the part's flow settings described different
       floorplans: a channel share of 26.4 um as the least width made the
       floorplan check fail at 26.366 um, and the plan's column heights were
       1.89 um off the share that it named.
     - high
     - Fixed. The column shares are settings of their own and the least
       widths stay 22 and 18 um. Section 10.2 gives the flow's own figures
       and how the lower SRAMs step up to 16.20 um.
     - The floorplan check in ``make flow-ci`` and ``make utilization``
       (run 074d).
   * - 43
     - With the M6 pairs only in the gaps over the pin bands, the cells
       there hang on the M5 straps over up to 32 um, and the plan gave no
       drop estimate.
     - medium
     - Confirmed and fixed. Sign-off measured 2.43% (VDD) and 2.48% (VSS)
       on that grid (run 075), which leaves the SoC about 0.5% of the 3%.
       The part keeps the released grid: 1.14% and 1.02% (run 081).
     - Sign-off's ``ir`` check in the part's sign-off (run 082).
   * - 44
     - Nothing checked the pins' order along each edge against the 1.06 GHz
       part's.
     - medium
     - Fixed. The part's sign-off configuration holds the pin order to
       release 1.1's pins-and-outline DEF, and after its sign-off to its own
       frozen DEF, whose order equals it.
     - Sign-off's ``frozen`` check (runs 075 and 082).
   * - 45
     - The utilization ceiling was raised to 75% without being derived.
     - medium
     - Fixed in the text (section 10.1).
     - ``make utilization``: 67.3% (run 074d).
   * - 46
     - The area table's cell figures and the candidate runs named in the
       plan had no run record.
     - medium
     - Fixed. Runs 073 and 074 are recorded, and the area table is run
       074d's.
     - None needed.
   * - 47
     - Wrong figures: the west edge holds 263 pins at 0.470 um (0.592 um in
       the 1.06 GHz part), and the trunk is about 21 um shorter to the read
       band, not 32.
     - low
     - Fixed in the text.
     - None needed.
   * - 48
     - The part's flow goes on past the global route's overflow and
       ``make signoff`` does not stop at ``make grt-check``, so the missed
       target could pass unseen.
     - low
     - Fixed in the text: the plan, the run records and the README list
       the figure as a missed own target. It is not on sign-off's pending
       list, which holds sign-off's own checks.
     - ``make grt-check`` in every sign-off run of the part.

7 Review of revision B's plan
=============================

Plan section 11 (revision B's ID register by metal-only ECO), with the
register's specification, the change description, the mapping script and
the trial ECOs of run 091, was given with the requirements to one reviewer
who had no part in it, before the parts' sign-off. The reviewer read the
documents, scripts, netlists and trial reports, ran one read-only timing
query a part for the slew on the decode's output, and ran no flow. It found
the change's function sound in every state it examined: the decode of word
0x009, the reset taken in both modes, the register's clock gate and scan
untouched, and the exclusive OR acting as an OR. The table lists each
finding with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Case
     - Severity
     - Outcome and fix
     - Covered by
   * - 49
     - The requirements keep a frozen design's RTL and scripts as they are,
       with an RTL change as a patch that make applies to a copy and an ECO
       configuration of its own. Here the RTL and bench change in place,
       the parts' own configurations judge the ECO, and the base layouts
       come from three release commits, so a clone without history cannot
       build revision B.
     - high
     - Not taken as proposed. The frozen RTL and scripts stay as they are
       in the release commits, and ``make base`` copies them out of the
       history and rebuilds each layout to its digest. The RTL changes in
       the tree so that ``make ci`` synthesizes and places revision B's
       RTL for a later respin, and each part's own configuration signs the
       ECO off, with its locked limits, its ``[frozen]`` table against the
       base layout and its own recorded figures. The README says that a
       clone needs the history, and ``make base`` names the missing commit.
     - ``make signoff`` of each part in a clean clone (runs 092 to 094).
   * - 50
     - The decode's NOR2 drives the five XOR2 of five groups: 228, 243 and
       293 ps of slew at SS against the library's 320 ps, and one more
       XOR2 for the next metal revision would break the limit.
     - medium
     - Confirmed and fixed. A spare BUFx2 (``hit_out``) drives the bits;
       the slowest pin on the new nets now sees 115, 120 and 158 ps.
       ``make eco-timing`` reports that slew.
     - ``make eco-timing`` and sign-off's ``electrical`` check.
   * - 51
     - The mapping ignores timing: in the grade the far XOR2 of bit 31 and
       the decode cost at least 102 ps of setup at SS, with no before and
       after in the plan.
     - medium
     - Confirmed, kept. ``make eco-timing`` now gives the changed data
       inputs' slack in the base layout and after the ECO (plan section
       11.4); the worst loss is 91 ps and at least 210 ps remain, so
       spares stay chosen by distance.
     - ``make eco-timing`` in every sign-off run.
   * - 52
     - ``eco-views-compare`` ignored the comparison's exit status, so any
       moved port figure, or a crash, passed, and the read address's
       figures were to move by about 100 ps unmentioned.
     - medium
     - Confirmed and fixed. The comparison lists every figure that moves
       by more than 0.5 ps, fails on any but the read address's that moves
       by more than 10 ps, and fails on a crash; the plan and the
       integration notes give the moves.
     - ``make check-selftest`` (a table with one figure 20 ps off must
       fail) and ``make eco-views``.
   * - 53
     - The specification said that a new RTL revision restarts the metal
       revision at 0x00, yet revision B reads RTL revision 0x01 with metal
       revision 0x01, and an all-layer build of this RTL would claim a
       metal change that it never had.
     - medium
     - Fixed. The RTL revision names the RTL of the base layers, revision
       A's is 0x01, and revision B is its first metal change. The plan
       says that a respin of this RTL must set 0x02 and 0x00.
     - None needed.
   * - 54
     - The plan said that each group holds one gate that can take a bit,
       though a NOR2 and an INV also form the OR.
     - low
     - Fixed in the text: the XOR2 is the one spare that does it alone,
       which the issue's one gate a bit asks for.
     - None needed.
   * - 55
     - The plan's timing came from the flow's timer without sign-off's
       derates, the flow's SPEF for the two corners are copies of one
       extraction, and run 091 had no record.
     - medium
     - Fixed. The plan labels those figures as the flow's, run 091 is
       recorded, and section 11.6 gives sign-off's.
     - Sign-off runs 092 to 094.
   * - 56
     - Wrong or unbacked figures: the grade's register lies at x 115 to
       122 um, the compact part's new wire was understated, a section was
       cited that did not exist, and "within 45 um" stood in no table.
     - low
     - Fixed in the text, from the ECO builds' reports.
     - None needed.
   * - 57
     - The spare check skipped every input of a used spare, so a change
       list that left a decode input on its tie net would pass it.
     - low
     - Fixed. Every input of a used spare must be on a driven net that
       is not a tie net.
     - ``make check-selftest`` (a list with one more spare, tied, must
       fail).
   * - 58
     - The specification put the data of a read accepted at R3 at R3, kept
       ``s_axi_rdata`` at 0 only to R2, and called ``ID`` unreset beside a
       reset value in the table.
     - low
     - Fixed in the text.
     - The bench's reset tests.

Run 091 also found a fault that the review did not: taken straight from the
synchronizer's output, the reset's net in the grade and the compact part
gained 40 um of wire, and the handshake outputs that it gates moved by 14
to 21 ps in the views. A spare buffer now taps the reset where a pin of its
net lies nearest (plan section 11.2).

8 Review of the deep-buffer part's plan
=======================================

Plan section 12 was reviewed twice. Before it was written in full, the
part's description (the function, the figures, the RTL setting, the
targets, a first floorplan and the build) was given with the requirements
and the rest of the plan to one reviewer that had no part in it, which
found the faults of rows 59 to 63. Section 12, with its specification in
the interface specification (sections 4.4, 5, 7, 8 and 9) and its first
RTL, was then given with the requirements to a second reviewer that had no
part in it. It worked back-to-back lookups, replacement while a command
ahead reads, a fill error with queued hits, every tag clear against a
lookup or allocation in the same cycle, each reset alone and the
interleaved rates through the plan and the RTL, found them sound, and
found the faults of rows 64 to 67. It read documents and RTL and ran no
tool. The table lists each finding with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Case
     - Severity
     - Outcome and fix
     - Covered by
   * - 59
     - Commands k and k+1 name the same new reference back to back. With
       the sixteen-tag lookup split over two cycles, k+1 compares against
       the tags before k's tag is written, misses too and takes the other
       half, so two valid tags hold one footprint, and a one-hot match
       encoded by OR reads a third slot with ``res_error`` low.
     - high
     - Fixed. Residency stays at C+1, and every lookup sees the tags
       written by the commands ahead: the coordinates are compared in the
       handshake cycle with every tag and with the command ahead, whose
       compare replaces the tag's for a slot that it allocates (plan
       section 12.2).
     - The RTL's assertion that no two valid tags of a buffer are equal,
       in every bench run; the bench's back-to-back commands on one new
       footprint in each buffer (``test=deep_back_to_back``), which fails
       on the released RTL, and a broken copy without the compare against
       the command ahead, which trips that assertion (``make
       bench-deep-selftest``); run 103.
   * - 60
     - k misses R and takes a slot; k+1 and k+2 hit that slot during the
       fill; k's fifth return fails. The plan did not say what k+1 and k+2
       return.
     - medium
     - The released specification gives the outcome, and the interface
       specification (section 4.4) now says that it holds in every slot:
       both carry the fill's error, and a later command fetches again.
     - The bench's fill error with two queued hits on the failing slot
       (``test=deep_fill_error``); run 103.
   * - 61
     - The plan called the 50% area the die. With the core at 50% and its
       margins, a synthesis of 5,600 um\ :sup:`2` of cells gives a die of
       about 57,800 um\ :sup:`2`, over the first ceiling of 57,000.
     - medium
     - Fixed. The core is at 50%, the die is about 55,000 um\ :sup:`2`,
       and the specification's ceiling is 60,000 um\ :sup:`2`.
     - The floorplan check on the frozen outline, 55,177.7 um\ :sup:`2`
       (run 101); sign-off's goal on the die area (run 103).
   * - 62
     - The deep part's setting in the shared RTL was taken to rebuild
       release 1.2's base layers with the ID decode in placed cells, so that
       revision B's change would add it a second time.
     - high
     - Not a fault of the design as built: the released parts' base layouts
       are rebuilt from their release commits, so this tree's RTL never
       reaches their placed cells. Without the define the tree's netlist
       stays equal to revision B.
     - ``make equiv-revision-b`` (run 102); each released part's whole
       sign-off at release 1.6, which rebuilds its base layout from the
       release commit and checks equivalence against this tree (runs 104
       to 106).
   * - 63
     - The return was said to cross 160 um. Each captured bit feeds both
       buffers' write registers, about 175 um up and 75 um across, and
       switches on most fill cycles.
     - low
     - Fixed. The texel cache pins and capture registers stand in the
       middle of the south edge, between the channels, and the plan gives
       the nets' length, timing and switching power (section 12.3).
     - Sign-off's timing, in which the return's capture-to-write paths
       are not among the five worst at SS, and its power check (run 103).
   * - 64
     - The lookup at C+1 had no timing budget. A miss passes the surface
       compare, the valid and clear terms, a 16-way OR, the half and
       pointer select and a slot decode before the tag clock gate's
       enable, whose clock is early; the released two-tag path already
       had little margin in the 1.20 GHz grade.
     - medium
     - Fixed in the RTL before any layout closure: a miss now takes its
       slot from a one-hot formed from registers alone (the half's pointer
       and the last half), so the tag gate's enable is the miss and one
       AND, and the wait for a fill is one OR of sixteen terms. The plan
       gives the measured slack of these paths (section 12.4). The surfaces
       are still compared a tag at a time in the lookup cycle.
     - Sign-off's timing (run 103): the five worst setup paths of ``clk``
       at SS are three texel cache inputs, the command gate's enable from
       the fill sequencer's write pointer and a lane's adder tree (+25.5
       to +28.6 ps); no lookup path is among them.
   * - 65
     - The early compares' clock gate was enabled by the command handshake,
       so an input port reached a gate enable, which release 1.0 removed
       everywhere because the gate's clock is earlier than the registers'.
     - low
     - Fixed. The compares load whenever the port is ready, as the command
       register does, so the gate's enable comes from flip-flops.
     - Sign-off's port budgets and port skew on ``cmd_*``, and the views'
       command group (run 103).
   * - 66
     - The return nets' length and power were derived wrongly: the two
       branches of a net add up to the distance between the channels'
       centres, the released part already pays for most of that wire, the
       capture register loads in every cycle in which ``fill_rsp_ready`` is
       1 and not only on a return, and the read and rotate nets, the tags
       and the deeper tree were left out, so the margin against 42.0 mW was
       not shown.
     - low
     - Fixed in the plan (section 12.3): the terms are derived again, and
       the figure that decides is sign-off's power check on the workload
       run.
     - Sign-off's power check on the deep part's layout, with the
       breakdown by cell class (run 103).
   * - 67
     - The plan's pin spans disagreed with the SRAM's LEF (write pins from
       39.7 to 76.5 um, address and control at 79.4 to 83.7 um), the SRAM
       clock pins lie about 84 um from the read registers, and the released
       channels and middle column were said to total 62 um.
     - low
     - Fixed in the text. The flow finds the pin bands from the SRAM's
       LEF, and the clock plan names the longer branches.
     - The floorplan check and the clock report's skew at SS (runs 102
       and 103).

9 Review of revision C's plan
=============================

Plan section 13 was given, with the requirements and the rest of the
plan, to one reviewer that had no part in it, hunting faults in ordinary
operation, at errors and mode changes, and against the budgets. Each
finding was checked against the plan, and the plan was corrected. The
table lists each finding with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covering test or run
   * - 68
     - With no ``[frozen]`` table, only the die-area goal and CI's pin-side
       check hold the respun pins. A grade setting that slides
       ``fill_req_ready`` a few um along the south edge passes every check,
       and the new LEF no longer matches the SoC's floorplan of the
       released part.
     - high
     - Fixed. The flow places the pins from each part's released
       pins-and-outline DEF and stops on any pin that lands elsewhere, each
       sign-off configuration keeps ``pins``, ``pin_order`` and ``outline``
       in a ``[frozen]`` table against that DEF, and the views' check
       compares the abstract LEF with the released one.
     - Sign-off's ``frozen`` check of each revision C part (runs 119 to 121); the
       LEF comparison in ``make views``; both seen to fail on a LEF and a
       DEF with ``fill_req_ready`` moved by 0.144 um (run 117).
   * - 69
     - Once ``make eco`` starts from revision C, revision B's change
       description lands on a database that already holds ``ID``, ORing
       0xB0000101's one-bits into 0xB0000200, and revision B's ECO netlist
       no longer matches the tree's RTL.
     - medium
     - Fixed. Revision B keeps its own targets and folders, with its base
       and its change taken from its release commits, and ``make eco``
       belongs to revision C. Revision B is rebuilt to its release 1.5
       digests at release 1.7.
     - Revision B's rebuild matching its digests, wiring included
       (runs 118 and 128); the metal change on revision C layouts (runs 118 and 130).
   * - 70
     - The proof that must fail against revision B's RTL as released also
       "fails" when that RTL is missing, when the prover stops on a parse
       error or a time limit, or when an unrelated bit differs.
     - medium
     - Fixed. The proof must complete and name the differing points, which
       must be exactly ``s_axi_rdata[0]``, ``[8]`` and ``[9]``; any other
       outcome fails.
     - ``make equiv-revision-b`` with both proofs, and ``make
       equiv-revision-b-selftest``, which fails the check on a missing
       commit, an unchanged patch, two wrong IDs, an RTL already at
       revision C and a 1-s budget (run 118).
   * - 71
     - CI takes 22.5 minutes. Adding the deep setting's bench, mutants and
       coverage, even with four flows overlapped perfectly, fits 20 minutes
       only if the bench part is at most 8.2 minutes.
     - medium
     - Fixed. Each CI step was measured at release 1.6 (run 114), the plan
       gives the budget (section 13.7), and both settings' bench and mutant
       runs go side by side with the flows at pinned thread counts.
     - ``.ci/run`` alone in a clean clone, with each step's time recorded
       (runs 118 and 129).
   * - 72
     - Synthesis folds a constant metal revision field of 0x00 into the
       read multiplexer, so the first metal change on revision C must
       rebuild the 0x024 decode from spares, as revision B needed 17.
     - low
     - Fixed. Each metal revision bit has its own tie-low and tie-high
       cells and an AND gate with the kept ID decode, which synthesis and
       the layout flow keep, so that a metal change moves one connection.
     - Sign-off's equivalence of revision C (runs 119 to 121); the
       scripted change of bit 0 on a revision C layout, checked by its
       ``[frozen]`` ``base_layers`` and its equivalence with the bit set
       (runs 118 and 130).

10 Review of release 1.7 and the second drop's plan
===================================================

Release 1.7's records, scripts, layout pictures and congestion maps were
read against the plan, with no flow run, and plan section 14's draft was
checked against the budgets and the SoC's integration. Each finding was
checked against the records, and the plan was corrected. The table lists
each finding with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covering test or run
   * - 73
     - Global routing at 0.05, the project's own target, is missed in all
       three parts (11, 14 and 10 edges), and release 1.7's candidates
       changed the read gap, the rotate column and the density without
       acting on the cause that the plan names. One floorplan gave 10 to
       35 edges by the draw alone.
     - high
     - Fixed in the released layouts, open in the floorplan. The edges were
       traced by net to M6 across the reference inner SRAMs (run 132), the
       grid's M6 straps over that read band were cut, and candidates were
       judged over 4 to 12 draws. Each part's release layout is a draw with
       no edge over at 0.05, and the flow now stops on any. No setting
       brought the median to 0.
     - Runs 132 and 135; ``make grt-check`` in each release 1.8 sign-off
       run (runs 136 to 138).
   * - 74
     - The workload power rose by 0.78, 0.87 and 0.14 mW, and its cause
       was not traced beyond one ruled-out candidate.
     - high
     - Traced to the fill select nets into the write registers in their
       channels (run 131). The write registers south of the band, the
       trace's own fix, drew more power at two draws and were not kept.
       The aim of revision B's power is missed in all three parts and
       listed.
     - Runs 131 and 135; sign-off's power of each release 1.8 part (runs
       136 to 138).
   * - 75
     - Fewer than three attempts were made on each missed aim, and run
       123b's 10-ps hold margin, which met the hold aim at no cost, is in
       no release.
     - medium
     - Fixed in part. The hold margin is in the flow, per part, and every
       part meets its hold aim. The attempts on the global route, power
       and drop are in the plan's candidate table (section 14.4); the
       setup and power aims that stay missed had fewer than three attempts
       of their own, which the README lists.
     - Run 135; sign-off's hold at FF of each release 1.8 part.
   * - 76
     - The metal revision field's tie-high cells stand up to 50 um from
       their gates, so the first metal change routes a net that long
       across the block's busiest area.
     - medium
     - Fixed. Each bit's tie cells are placed beside its AND gate by
       instance name, and ``make tie-cells`` fails a cell more than 5 um
       from its gate.
     - ``make tie-cells`` in each release 1.8 run and its self-test
       (bit 0's tie-high cell moved 20 um); the metal change's new wire on
       release 1.8's layout (run 145).
   * - 77
     - The records never name revision C's worst paths; the plan calls
       them "the draw's worst paths".
     - medium
     - Fixed. The five worst setup paths at SS and hold paths at FF of
       each part are named with their start, end and cause, for release
       1.7 and revision B (run 133) and for release 1.8 (the plan,
       section 14.5).
     - Run 133; sign-off's timing reports of runs 136 to 138.
   * - 78
     - Release 1.7's drops exceed the shares that the integration notes
       gave the block, and the chip sums reach 3.03% to 3.09%; section 15
       of the notes gives the drops but not the shares.
     - high
     - Fixed. M7 straps every 10.8 um take each part within its share,
       and the notes give each part's drop against its share and say what
       release 1.7 leaves the SoC.
     - Sign-off's IR drop of runs 136 to 138; integration notes section
       16.3.
   * - 79
     - The shares left to the SoC were 2.11% and 2.02% (1.06 GHz), 2.01%
       and 1.94% (grade) and 1.86% and 1.98% (compact), and the plan's
       M6 direction (2.43% and 2.48% when tried) would exceed them.
     - high
     - Fixed. Each part stays within its published share; no new share is
       published. M6 was cut only over the SRAMs' read band, with the M7
       pitch halved, and the drop was checked on each routed candidate.
     - Sign-off's IR drop of runs 135 to 138; integration notes section
       16.3.
   * - 80
     - Attempts judged at global route cannot see hold at FF or routed
       setup, and one floorplan's draw alone spans more edges than are
       to be removed.
     - high
     - Fixed. Edges were judged over several draws with median and
       range, and setup, hold, power and drop on routed builds by
       sign-off's checks, each with its own output folder.
     - Run 135.
   * - 81
     - One hold margin of 10 ps for all parts leaves the compact part at
       about +6.3 ps, under its +6.8-ps aim.
     - medium
     - Fixed. The margin is set per part from its own shortfall: 11, 8
       and 11 ps, with setup and power checked on each routed build.
     - Run 135; sign-off's hold at FF of runs 136 to 138.
   * - 82
     - Release 1.8 rebuilds every base layer and keeps ``ID`` 0xB0000200,
       against the rule that an all-layer build raises the RTL revision,
       and ``make eco`` moves to the 1.8 layout, which leaves a chip with
       release 1.7's views no metal-change start.
     - medium
     - Fixed. The rule reads that a change of RTL raises the RTL revision
       and a new layout of unchanged RTL keeps it. A chip takes all of a
       part's views from one release, and ``make rel17`` rebuilds release
       1.7's layouts in folders of their own, where that release's ``make
       eco`` runs.
     - Rebuild of release 1.7's layouts to their digests, with their
       metal change (run 144); integration notes section 16.2.
   * - 83
     - Only the tie-low cells drive the metal revision gates, so a script
       that places each tie cell by its fanout leaves the unloaded tie-high
       cells where they are.
     - low
     - Fixed. Both cells of each bit are found by instance name and placed
       beside the bit's AND gate.
     - ``make tie-cells`` and its self-test; run 145's new wire.

11 Review of the AXI reset and revision D
=========================================

The AXI port's reset was read against the AXI standard's reset rule, and
the checks of release 1.8 against the integration notes and the
requirements. Each finding was checked on the RTL, the bench or the
records, and the table lists each with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covering test or run
   * - 84
     - ``s_axi_rvalid`` and ``s_axi_bvalid`` stay 1 for up to two
       ``aclk`` edges after ``aresetn`` falls, because they are masked
       only by the synchronized reset, and interface section 8 lets
       transfers complete at E1 and E2. The AXI standard asks both to be
       low during reset, and with a two-edge pulse sampled late a master
       out of reset can take them at E2.
     - high
     - Fixed in revision D. Both take a response enable that follows the
       pin at once (plan, section 15.2). ``ID`` reads 0xB0000300 and
       0xB0010200.
     - The bench's ``reset_axi_hold`` test, the monitor's rule on every
       run and ``reset_edges``, each failing on revision C's RTL; ``make
       reset-hold``; runs 148 to 151.
   * - 85
     - An enable from the pin and the synchronized reset alone leaves both
       valids at 1 from the pin's rise to E2 when a two-edge pulse is
       sampled one edge late.
     - high
     - Fixed. A second synchronizer of the pin, sampling first on ``clk``,
       holds the enable at 0 over that time.
     - ``make reset-hold``: such an enable fails 30 of 96 legal pulses.
   * - 86
     - An enable from the first flip-flop of the ``aclk`` synchronizer
       breaks sign-off's synchronizer rule, as that flip-flop then feeds
       logic. A second synchronizer wholly on ``clk`` passes the rule, but
       its last stage reaches the ports in half an ``aclk`` period, an
       exception that the Liberty views cannot carry.
     - medium
     - Fixed. The second synchronizer's first stage samples on ``clk`` and
       its last stage is on ``aclk``, so the enable's paths are ordinary
       ``aclk`` paths with no exception.
     - Sign-off's ``crossings`` on each form and the views' port check of
       the second (run 147); ``make reset-hold``, in which the first stage
       moved onto ``aclk`` fails 15 of 96 pulses.
   * - 87
     - The drop share that the integration notes publish to the SoC is
       held by no check, and release 1.7 exceeded it in five of six rails
       while passing sign-off's 3%.
     - high
     - Fixed. ``make drop-share`` fails a rail above its share in ``make
       signoff`` and after the metal change's sign-off, with a self-test.
     - ``make drop-share`` in runs 148 to 151; its self-test in ``make
       check-selftest``.
   * - 88
     - Release 1.6's deep part is 0.0014% over its published VSS share
       (0.73143% against 0.73%), which the new check finds.
     - low
     - Fixed in release 1.9, whose deep part has M7 every 10.8 um.
     - Run 149.
   * - 89
     - CI proves the synthesized netlist, not the last netlist of its
       flow, which swaps every flip-flop for a scan cell and stitches the
       chains, so a wrong D or scan-enable connection would pass.
     - high
     - Fixed. CI proves each part's placed netlist against the RTL with
       ``scan_en`` at 0, and a self-test must fail on three broken copies.
     - ``make equiv-placed`` and ``make equiv-placed-selftest`` in CI.
   * - 90
     - Ten points of the interface specification left a verifier to guess:
       the order of requests between commands, a clear against a count at
       one edge, a ``STATUS`` read against an event, hits of a format
       error, bits outside the fields, the surfaces of commands near an
       AXI reset, the hit latency, the tag that a failed fill clears, which
       commands the queue of four counts, and returns at ``rst_n``.
     - low
     - Fixed in the specification; the design already did what it now
       says.
     - The bench as it stands.
   * - 91
     - The new netlist left every draw of the 1.06 GHz part and the deep
       part over capacity at 0.05 in the gcell column at an SRAM face, and
       the flow's second route after the repairs was worse than the
       repairs' own in 23 of 24 draws of one part.
     - medium
     - Fixed in the 1.06 GHz part at release 1.10, whose global route keeps
       vertical wires off the reference inner SRAMs' pin face over the read
       band (plan, section 16.1); open in the deep part, whose edges stand
       in the read columns (row 94).
     - Runs 147 and 158; ``make grt-check`` in runs 160 and 163.
   * - 92
     - Release 1.9's deep part missed the own clock target (``clk`` 24.8
       ps after ``aclk`` at FF) and the spare count (2.01%), so its ``make
       signoff`` stopped at the clock report.
     - high
     - Fixed in release 1.10: an ``aclk`` chain of LVT buffers balanced
       at both corners, and spare groups 32 um apart (plan, section 16.2).
     - Run 158; the clock report and spare check in run 163.
   * - 93
     - ``make signoff`` let a global route with edges over at 0.05 through
       where ``signoff/pending`` listed its count, and the 0.10 reserve was
       not measured.
     - medium
     - Fixed: any edge over stops ``make signoff`` (``make grt-check``),
       and ``make grt-reserve`` reports the 0.10 reserve in it.
     - Runs 160 and 163.
   * - 94
     - The deep part's global route stays over capacity at 0.05 in the
       channels' read columns, where each register's bank select takes
       read bits from the SRAMs on both sides.
     - high
     - Open after three attempts and eight draws (6 edges at the chosen
       draw); the part is not signed off. A fix would change the slice
       placement of the selects.
     - Run 158; ``signoff/pending``.
   * - 95
     - The grade's and the deep part's release bars, the metal change's own
       sign-off, and the surviving mutants' proofs on revision D's RTL were
       not run at release 1.9.
     - medium
     - Run at release 1.10 (runs 159, 161, 162, 164 and 165).
     - Those runs.
