.. ============================================================================
.. plan.rst
.. Baeza-BMS block specification and implementation plan
.. ============================================================================

===============================
Baeza-BMS block specification
===============================

1 Design
========

Baeza-BMS is the block-matching sampler of the GPU texture unit. It compares
a reference block of RGBA8 texels against a target block and returns the
four per-channel sums of absolute or squared differences. The block is
hardened once on ASAP7 as the flat level ``baeza_bms`` and instantiated four
times by the SoC, one copy per texture unit.

The ports, the command word, the fill protocol, the registers and the
behaviour at every port are specified in *Baeza-BMS interface
specification*. This document gives the implementation: the units and their
pipeline, the clocks and modes, the floorplan, the power grid and the clock
tree, with the sizes and margins they are derived from.

The targets are given below. All timing is at SS (0.63 V, 100 C) with 5%
on-chip variation, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock ``clk``
     - 943 ps (1.06 GHz), uncertainty 28 ps setup and 8 ps hold
   * - AXI4-Lite clock ``aclk``
     - 1886 ps, ``clk`` divided by two, synchronous
   * - Scan shift
     - both clocks at 5.0 ns
   * - Size
     - about 29,000 placed cells (the corrected estimate of section 5.1;
       section 5.3 gives the final count) and eight ``fakeram7_64x256``
   * - Outline
     - rectangle at 1.3:1, long edge south, 50% starting utilization
   * - Layers
     - signals on M1 to M7, power on M8 and M9
   * - Threshold voltage
     - SLVT at most 25% of cells, LVT unrestricted
   * - Static IR drop
     - at most 3% per rail, each SRAM counted at 2 mW
   * - Latency
     - at most 22 cycles from accept to ``res_valid``, 8x8 resident
   * - Throughput
     - one 8x8 every 8 cycles, one 16x16 every 32, reference resident
   * - Power
     - at most 40.0 mW on the bench's workload at SS, by sign-off's power
       check (release 1.1)

2 Clocks, resets and modes
==========================

``clk`` is the core clock. ``aclk`` is divided from it by the SoC and both
arrive balanced, with rising edges aligned on every other ``clk`` edge. Both
are created on their ports with waveforms starting at 0, so every path
between them is timed as synchronous and the crossing needs no
synchronizer. Registers that the AXI port reads from the core domain (status,
counters) are read as levels, and events from AXI into the core (clears,
surface writes, ``INVALIDATE``) are levels that last one ``aclk`` period and
act at one ``clk`` edge.

Each reset passes a two-stage synchronizer (``bms_reset_sync``) in its own
domain, when it is asserted as well as when it is released, so the logic
sees a reset change only at a clock edge, and only the first flip-flop's
input is asynchronous. Its two flip-flops are scan flip-flops on their
domain's chain, and no chain ends on a first stage, so that the first
stage's only load outside shift stays the second. In test mode
(``scan_mode``) the reset comes straight from the pin, so the chain data in
these flip-flops never resets the logic. Every other register is a scan
flip-flop and resets through its D input, so every register's clock gate
has its enable ORed with its domain's reset. An SRAM's clock gate follows
its chip enable alone, since the SRAM holds no reset state. The handshake
outputs are ANDed with the synchronized reset, so that no port completes a
transfer once its domain is in reset. These are ordinary timed paths from
the second flip-flop.

The SoC delivers ``aclk`` apart from ``clk``. Its pins may be up to 25 ps
apart at either corner, and every path between the two clocks carries that
skew as extra setup and hold uncertainty.

The two modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - 943 ps and 1886 ps
     - ``scan_en`` = 0, ``scan_mode`` = 0. Port budgets of section 3.
   * - ``shift``
     - both 5.0 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1. Every port 2.0 ns in and out.

Capture is timed by ``func``. Scan is full: every flip-flop, the four of
the reset synchronizers included, is an ``SDFH`` scan flip-flop, in eight chains
split by clock domain and balanced within each. ``SDFH`` has only a QN
output, so each chain inverts at every stage.

3 Port budgets
==============

Port delays count from the mean clock arrival at the block's registers. The
table gives what is left inside the block for each interface after the
budget outside it and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 12 12 15 36

   * - Interface
     - Edge
     - Outside
     - Inside
     - Consequence
   * - Texel cache, request and return
     - south
     - 615 ps
     - 300 ps
     - The 512-bit return is captured by a register row along the south
       edge (``bms_fill_capture``). Requests leave from flip-flops.
   * - Command and result
     - west
     - 425 ps
     - 490 ps
     - Handshake outputs come from flip-flops; inputs reach their first
       register through a few gates.
   * - AXI4-Lite and ``irq``
     - north
     - 750 ps of 1886 ps
     - 1108 ps
     - No constraint on the AXI logic beyond a flip-flop on ``irq``.
   * - Scan
     - west
     - 425 ps
     - 490 ps
     - ``scan_en`` is buffered as a tree to every scan flip-flop.

4 Units and pipeline
====================

4.1 Units
---------

The block's modules are listed below, one per file in ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Function
   * - ``baeza_bms``
     - top level
   * - ``bms_cmd_queue``
     - command handshake, decode, format check, four-entry queue with the
       surfaces latched
   * - ``bms_fill_seq``
     - residency tags and allocation, fill requests, fill descriptors, write
       permission, ``fill_rsp_ready``
   * - ``bms_fill_request_port``
     - fill request output and skid registers at the south edge, so that
       ``fill_req_ready`` ends there
   * - ``bms_fill_capture``
     - 512-bit return register at the south edge
   * - ``bms_footprint`` (2)
     - four SRAM wrappers, write registers, half select and read registers
   * - ``bms_gather`` (2)
     - 16-to-8 texel rotate and rotate registers
   * - ``bms_diff_lane`` (32)
     - absolute difference, then square for SSD
   * - ``bms_adder_tree`` (4)
     - sum of the lanes of one channel
   * - ``bms_accumulator`` (4)
     - 32-bit add-and-select loop with pass clear and stall
   * - ``bms_compare_ctrl``
     - pass schedule, first and last pass, stage valids, read issue
   * - ``bms_result``
     - result buffer, output registers and the registered stall
   * - ``bms_axi_regs``
     - AXI4-Lite slave, surfaces, interrupt
   * - ``bms_counters``
     - event counters and sticky errors in the core domain
   * - ``bms_sram_64x256``, ``bms_clock_gate``, ``bms_reset_sync``
     - wrappers of the SRAM, the clock gate and the synchronizer

4.2 Footprint buffers
---------------------

A footprint buffer (one for references, one for targets) holds two halves,
and each half is one even and one odd SRAM of 64 words of 256 bits. Row r
and pair k of a footprint lie at word 2r+k, the even-numbered group in the
even SRAM and the odd-numbered group in the odd one, so a footprint of up to
16 rows and two pairs uses words 0 to 31. Pass p of a row reads the group
that holds its first texel from one bank and the next group from the other,
each at its own address, and the gather rotates the 16-texel span to the
eight texels of the pass.

Each SRAM is clocked only for an access whose data is used. A pass at
offset o uses texels o to 7 of its first group and texels 0 to o-1 of its
second, so a pass at offset 0 does not clock its second group's bank. At
offsets 1 to 7 the second pass of a 16-wide row starts with group g0+1 at
word 2r, which the first pass read from the same bank as its second group.
That bank is not clocked again, because an SRAM's output does not change
without a clock edge, and the two passes follow each other with only stalls
between them, in which no SRAM is clocked. The table gives the SRAM clocks
of one row for each footprint.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Row
     - Offset 0
     - Offset 1 to 7
   * - 8 wide, one pass
     - 1
     - 2
   * - 16 wide, two passes
     - 2
     - 3

A 16-wide footprint fetches groups g0 to g0+3, and its passes read g0 to
g0+2 at most, so the second write of each row stores g0+2 alone and leaves
the bank of g0+3 unclocked. Each fill descriptor keeps the parity of g0 for
this. The write register of a bank loads only when its bank is written.

A fill writes one half while the command ahead of it reads the other. A
return for a half waits in the capture register, and then in the cache with
``fill_rsp_ready`` low, until every earlier command has issued its last
read of that half. ``fill_rsp_ready`` rises one cycle before that happens, so
the writes are back to back. A command starts its first read in the cycle
after the last write of its own fills.

4.3 Pipeline and latency
------------------------

The table gives the stages of an 8x8 with both footprints resident. Cycle 0
is the command handshake, and each row names the register loaded at the end
of that cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Register loaded
   * - 0
     - command register
   * - 1
     - decode, residency and start decision
   * - 2
     - SRAM address and control registers, row 0
   * - 3
     - SRAM access
   * - 4
     - read registers, after the half select
   * - 5
     - rotate registers
   * - 6
     - difference registers
   * - 7
     - square registers
   * - 8, 9
     - adder tree, partial and final sums
   * - 10 to 17
     - accumulators, rows 0 to 7
   * - 18
     - result register

``res_valid`` rises in cycle 19, three cycles inside the bound of 22. The
whole compare pipeline, footprint buffers included, holds on a registered
stall when the result buffer is full and ``res_ready`` is low. No SRAM is
clocked during a stall, so a read in flight stays in the SRAM's output until
the read registers take it.

4.4 Throughput
--------------

A command of width 8 reads one row a cycle and one of width 16 one row every
two cycles, so an 8x8 compares in 8 cycles and a 16x16 in 32. Its fill takes
the same number of returns. With the reference resident, the 8 target writes
of command k land in the 8 cycles in which command k-1 reads the other half,
and command k reads in the next cycle. The four-entry queue (one comparing,
one filled, two filling) sends requests about 16 cycles before their writes
are due, which covers a hit latency of up to 12 cycles. An alternating stream
of 16x16 and 8x8 commands needs 32 writes in the 8-cycle window of each 8x8
and takes about 64 cycles a pair; that figure is measured and reported
without a bound.

5 Floorplan
===========

5.1 Size and outline
--------------------

The die is a rectangle at 1.3:1 with the long edge south. Its core is sized
from the first synthesis so that the synthesized cell area and the eight
SRAMs (12,449 um\ :sup:`2`) fill 50% of it, and the outline is fixed at RTL
freeze.

The first estimate of the plan was about 50,000 placed cells and 17,500
um\ :sup:`2` of cells and macros, for a core near 213 x 164 um. The first
full synthesis at 8 texels per pass (run 001) gave the figures below, and
they replace that estimate. The planned size is therefore about 29,000
placed cells, and the specification's ceiling is twice that, 58,000. At 4
texels per pass the datapath and the count
would be smaller still, and the 8x8 latency bound could not be met, so 8
stays.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Synthesized cells
     - 22,188, of which 5,857 flip-flops and 150 clock gates
   * - Synthesized cell area
     - 3,344 um\ :sup:`2`
   * - Placed standard cells, taps and buffers included
     - 28,491
   * - Core
     - 203.472 x 155.520 um
   * - Die
     - 207.792 x 159.840 um, aspect 1.300
   * - Utilization after placement
     - 52.5%, taps included

The RTL was frozen at commit cd08955, after the sign-off of run 010, and
the outline of that run is fixed in the flow settings. Two changes followed
the freeze. The reset synchronizer asserts at a clock edge (design review,
finding 13), which changed the synchronizer module alone. The fill request
registers moved into a port stage of their own with a skid register
(``bms_fill_request_port``), because ``fill_req_ready`` reached every
request register, the descriptor registers and the fill counter, about
120 um north of the pins, and set the block's critical paths (runs 015, 022
and 025). Requests on the port are unchanged cycle for cycle, and
``FILL_COUNT`` now counts one edge after the handshake. The table gives the
frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die
     - 208.170 x 160.110 um, 33,330 um\ :sup:`2`, aspect 1.300
   * - Core
     - 203.850 x 155.790 um at a margin of 2.16 um
   * - Starting utilization
     - 49.8% (3,379 um\ :sup:`2` of cells and 12,449 um\ :sup:`2` of SRAMs)

Later RTL changes need a reason from a report, a review or a failing test.

For release 1.1 the RTL changed again, with the power analysis of run 028
as the reason, to bring the workload power under the specification's
40.0 mW (section 4.2). The SRAM banks have their own enables, a pass clocks
only the banks whose data it uses and that do not already hold it, and a
16-wide fill leaves out the group that no pass reads. Every port shows the
same values cycle for cycle, the latency stays 19 cycles and the rates
hold.

Release 1.2 keeps release 1.1's RTL. Its flow adds spare groups to the
routed design for metal-only fixes (section 8), and its outline, pins and
port timing are release 1.1's.

5.2 Columns
-----------

Each SRAM is 33.25 um wide and 46.8 um tall with every pin on its west edge
on M4. The two footprint buffers stand side by side. In each, the two half-0
SRAMs form one column and the two half-1 SRAMs another, with their pins
facing a channel between them. The even SRAM sits above the odd one and the
lower one is flipped, so the read data pins of all four meet in a band of
about 25 um at mid-height. The channel holds the write registers beside the
``wd_in`` pins and the half select, read registers, rotate network and
rotate registers beside the ``rd_out`` pins. From west to east the columns
are reference half 0, channel, reference half 1, middle, target half 1,
channel and target half 0. The middle column holds the lanes, adder trees and
accumulators. The capture registers line the south edge, the control and AXI
logic the north band, and the command and result logic the west.

The floorplan script derives the channel and middle widths from the core
width and stops if the columns do not fit, that is if a channel would be
narrower than 22 um or the middle narrower than 18 um. The spare width
beyond the four SRAM columns is shared 22:22:18. In run 001 this gave
channels of 24.96 and 25.02 um, a middle column of 20.48 um and a read band
of 24.65 um, with the SRAM columns 40% of the way up the spare height.

After routing in run 011, standard cells fill 71.0% of the reference
channel's read band, 72.1% of the target channel's and 67.4% of the middle
column over the same height (``make read-band``), against the plan's
target of about 70%.

The slice script places the read, rotate, difference and accumulator
registers (1,856 in all) in bit order beside the ``rd_out`` pins and fixes
them before the rest of the logic is placed. Each read and rotate register
has 0.54 um beside it for its select cell, which the script places there and
frees after global placement, and the rotate column is 1.5 times as tall as
the read band, so that its outputs cross the inner SRAM over more rows
(run 024).

Every register that a ``fill_*`` input reaches through logic alone, or whose
output reaches a ``fill_*`` output through logic alone, is held in a band
17.8 um deep along the south edge (560 registers: the capture registers,
the request port stage, the return handshake registers and the core reset
synchronizer, whose second stage masks the handshake outputs). The port
check after routing holds them within 20 um of the south core edge.

5.3 Final sizes
---------------

The table gives the block's sizes and margins as built, with the run that
measured each.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Run
   * - Die (frozen, a locked goal)
     - 208.170 x 160.110 um, 33,330 um\ :sup:`2`, aspect 1.300
     - 010, 026
   * - Core
     - 203.850 x 155.790 um at a margin of 2.16 um
     - 010
   * - Utilization, starting and after routing
     - 49.8% and 53.2%
     - 010, 056
   * - Cells, synthesized and placed
     - 22,283 and 28,015, of which 456 spare and 38 tie cells
     - 056
   * - SRAM columns, west edges
     - 2.160, 60.480, 114.372 and 172.746 um
     - 026
   * - Channels and middle column
     - 25.070 and 25.124 um; 20.642 um
     - 026
   * - Read band and its cell use
     - y 61.488 to 86.184 um; 71.4% reference channel, 67.8% target
       channel, 60.7% middle, spares included
     - 056
   * - Read columns
     - x 42.55 to 53.35 um and 154.82 to 165.62 um, y 62.91 to 86.40 um
     - 026
   * - Rotate columns
     - x 54.38 to 57.62 um and 150.61 to 153.85 um, y 55.35 to 92.34 um
     - 026
   * - Difference and accumulator columns
     - x 102.71 to 105.41 um, y 55.35 to 92.34 um; four of 32 rows at
       x 96.01 to 112.21 um
     - 026
   * - Port band
     - 560 registers within 17.8 um of the south core edge
     - 056
   * - ``clk`` mean latency and skew among flip-flops
     - 324.9 ps and 59.0 ps at SS, 174.4 ps and 38.5 ps at FF
     - 056
   * - ``aclk`` mean latency
     - 334.2 ps at SS, 171.1 ps at FF
     - 056
   * - Port skew at the port registers (sign-off)
     - 31.1 ps at SS against 47.15 ps
     - 056

6 Power grid and clock tree
===========================

Signals use M1 to M7. The grid uses M1 and M2 rails, M5 straps over the SRAMs
to reach their M4 supply pins, and a mesh on M8 and M9 with the block's
supply pins on M9. Static drop is at most 3% per rail at SS, with each SRAM
counted at its model's power plus 2 mW. SRAM clocks are gated by their chip
enables, one for each bank (section 4.2).

The ``clk`` tree starts at the north pin and feeds a trunk to the centre of
the datapath. The SRAM clock pins hang on the register tree, not on a
separate macro tree, so that the SRAM outputs and the read registers see the
same insertion delay. The ``aclk`` registers are balanced to the ``clk``
registers. After detailed routing the trees are evened out again on the
routed and extracted design, and the delay cells on the ``aclk`` root are
trimmed until the two clocks' mean flip-flop latencies are within 10 ps
(run 025). SLVT cells are at most 25% of all cells.

The workload power at SS is given below by class, for release 1.0 (run
028) and release 1.1 (run 042), from sign-off's power check. The SRAMs'
share includes the specification's 2 mW each (16.0 mW) and their Liberty
clock energy of 2.69 pJ a cycle, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - 1.0, mW
     - 1.1, mW
     - Change
   * - SRAMs
     - 29.02
     - 26.85
     - -2.17
   * - Flip-flops
     - 5.24
     - 5.23
     - -0.01
   * - Logic, hold and repair buffers
     - 5.47
     - 4.83
     - -0.65
   * - Clock tree and gates
     - 1.76
     - 1.89
     - +0.12
   * - Total
     - 41.49
     - 38.80
     - -2.70

The workload clocks the SRAMs 12,296 times instead of 15,120 (section
4.2), which saves about 2.1 mW, and the hold padding on delay cells saves
about 0.45 mW (run 029).

7 Verification and sign-off
===========================

The C model in ``model/`` is bit exact and writes the directed cases in
``tests/cases/``. The self-checking testbench in ``tb/`` is written from the
interface specification. Its workload run measures the latency and the
intervals, and gives the activity for power. Sign-off is the installed
``signoff`` command, configured in ``signoff/baeza_bms.toml`` with the
specification's limits.

8 ECO readiness
===============

Release 1.2 makes the block ready for a functional fix in metal only, so
that the base layers and the SoC's floorplan stay as they are. The RTL and
its function are release 1.1's. The outline, the pins with their layers and
order, and the views' port timing are held to release 1.1's: sign-off's
frozen check compares the outline and pins with a pins-and-outline DEF of
release 1.1 (``signoff/frozen``, written by ``scripts/outline_def.py``),
and ``make views-compare`` fails on any port figure of the views that is
more than 5 ps worse than release 1.1's table.

8.1 Spare cells
---------------

The flow adds groups of spare cells to the routed and repaired design,
ahead of fill (``flow/spare_cells.tcl``, at the end of the routed repair
hook). The script finds the logic regions from the SRAM boxes, the core and
the port band: the south band below the SRAMs, which holds the port band,
the two channels and the middle column over the SRAMs' height, and the
north band, split at the middle column's west edge into the command and
result logic (west) and the AXI logic (north). Each region is cut into
tiles of at most 28 um a side, and each tile gets one group, aimed at the
emptiest spot near its centre. Every cell of a group goes into the free
site nearest that aim, so no placed cell moves, and only the tie nets are
routed. Added after global placement instead, the groups moved the tree
and the repairs, and with them the views' port timing by up to 45 ps, and
no such layout routed globally without overflow (run 053).

The table lists the cells of one group.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 48

   * - Kind
     - Cell
     - Count
     - Connections
   * - ``nand2``, ``nor2``, ``inv``
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - 2 each
     - inputs tied low, output open
   * - ``buf``, ``aoi22``, ``oai22``, ``xor2``
     - ``BUFx2``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
     - inputs tied low, output open
   * - ``sdfh``
     - ``SDFHx1``, the scan flip-flop of the netlist
     - 1
     - ``CLK``, ``D``, ``SI`` and ``SE`` tied low, ``QN`` open
   * - ``icg``
     - ``ICGx2``, the clock gate of the netlist
     - 1
     - ``CLK``, ``ENA`` and ``SE`` tied low, ``GCLK`` open
   * - ``tie``
     - ``TIELOx1``
     - 1
     - drives every input of the group

Every cell is named ``spare_<region>_<column>_<row>_<kind>_<index>`` and
the tie cell ``spare_<region>_<column>_<row>_tie``. Spares and tie nets are
dont_touch. The spare flip-flops' clocks are tied low: a flip-flop on a
leaf of the tree lengthened that leaf by 19 ps and failed hold at SS (run
053). A fix that uses one wires its clock to the leaf that its logic needs,
which adds a load to that leaf, so sign-off times the fix. Each group's
buffer and inverters serve as delay where such a fix needs hold padding. The spare flip-flops are on no scan
chain, since they hold no logic, and the full-scan figure counts the
functional flip-flops alone. A flip-flop taken into use by a fix stays off
the chains unless the fix restitches one.

``make spare-check`` reads the final DEF and fails unless every group is
complete, every input is on its tie net, no output drives a load, a spare
in the port band belongs to its group, every row point of a region lies
within 28 um of a group, about what a square grid of 40 um gives (28.3
um), and the spares are 1% to 2% of the placed cells. On an ECO'd layout
it takes the change list: the spares that it names must each drive a load
with every input on a driven net, the rest must be tied and open, and the
report counts the free spares of each kind.

8.2 Metal-only ECO stage
------------------------

``make eco`` starts from the routed database of the part's base layout,
which must equal its release digest (section 11.5). A change is described
once in logic, as inputs found by port or pin, gates of spare kinds, and a
constant whose bits that are 1 each take one gate into a register's data
input. ``flow/eco_map.tcl`` maps the description onto the part's nearest
free spares and writes a change list, whose statements take spares by
name, put their inputs on existing nets or on new ones, and move loads
onto their outputs. The stage routes again only the nets whose pins
changed, by incremental global routing and detailed routing, and stops if
fill would place a cell or a routing violation is left. It then writes a
flow variant with its final report, SPEF at each corner, netlist and GDS,
and ``make eco-views`` its views. Sign-off judges the variant against the
synthesized netlist of this RTL, with the base layout's final DEF as the
frozen start for the base layers, the pins, their order and the outline.
Revision B is the first such change (section 11). The test case of run
055, a change to the command queue's ready on release 1.1's RTL, starts
from a released layout and that release's RTL, so ``make eco-test`` runs
it in the base layout's folder with the release commit's own scripts.

8.3 Routing room
----------------

The plan's reserve on M3 to M7 for global routing is 0.10. The release
layout routes globally without overflow at 0.05 only, as release 1.1 did,
and at 0.10 leaves 17 edges one track over. The limit is the inner SRAM
faces, where an ``rd_out`` or ``wd_in`` pin stands on every M4 track over 49
um of the 94 um height and M6 carries both the pins' escapes and every net
to the middle column. Seven attempts at the channel crossings missed (runs
045 to 052b), so the reserve stays 0.05. Even at 0.05 the margin is small:
release 1.1's own database, routed a second time from the start, leaves 12
edges one track over. An ECO routes only its own nets, incrementally, and
its changes near the read bands should be kept to a few nets; one that
does not route there takes spares farther away, or waits for a release
with a new floorplan.

8.4 Setup margin
----------------

Release 1.0's worst setup path at SS was in the adder tree (+27.4 ps).
Release 1.1's is ``fill_req_ready`` into the fill request port stage
(+11.9 ps), which lost 23.5 ps against release 1.0 because its clock gate
took no delay cell after the tree in release 1.1, where release 1.0's took
one (run 050). The same path has +0.9 ps of hold at FF on the flow's
timer, so its data path cannot be made faster either. The stage launches
the ``fill_req_*`` outputs, so clocking it later would lengthen their
clock-to-output in the views, which section 8 holds to release 1.1's.
Keeping 16 hold buffers on short paths instead of delay cells gained 4.3
ps on the port path, but moved 12 port figures of the views by up to 29 ps,
so it was reverted (runs 050 and 053). Release 1.2 keeps release 1.1's
clocking and its +11.9 ps, a positive margin that is accepted, and the loss
against release 1.0 is listed as open.

9 The 1.20 GHz speed grade
==========================

The same macro is also closed at an 833 ps core clock, as a second speed
grade that an SoC can order to run its texture units faster without a new
floorplan. The 1.06 GHz part stays as released, since the SoC's views and
the ECO stage's start digest depend on it.

9.1 Specification
-----------------

The grade's targets are listed below. Everything not listed is as for the
1.06 GHz part in section 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock ``clk``
     - 833 ps (1.20 GHz), uncertainty 28 ps setup and 8 ps hold
   * - AXI4-Lite clock ``aclk``
     - 1,666 ps, ``clk`` divided by two, in phase
   * - Scan shift
     - both clocks at 5.0 ns
   * - Corners
     - setup at SS (0.63 V, 100 C) with 5% on-chip variation, hold at SS
       and FF
   * - Port budgets
     - the 1.06 GHz part's share of the period, rounded up: ``fill_*``
       544 ps, ``cmd_*`` and ``res_*`` 376 ps, AXI4-Lite and ``irq`` 663 ps
       of ``aclk``
   * - Held from the 1.06 GHz part
     - outline, pins, their order, layers and names (sign-off's frozen check
       against release 1.1's pins-and-outline DEF); the RTL, its function and
       cycle counts
   * - Power
     - at most 45.0 mW on the bench's workload at SS
   * - Static IR drop
     - at most 3% per rail, each SRAM counted at 2 mW
   * - Layers
     - signals on M1 to M7
   * - Threshold voltage
     - SLVT at most 25% of all standard cells by ``make vt-share``, which
       counts every placed cell but fill, decap and tap cells, spares
       included; LVT unrestricted
   * - Size
     - at most 58,000 placed cells

The own targets are those of the 1.06 GHz part: slice registers within 2 um
of their sites in bit order after routing, the port registers at the south
edge, own ``clk`` skew at most 60 ps, the two clocks' mean latencies within
10 ps, full scan with the spares named apart, reset reach, the spare groups
with ``make spare-check``, global routing without overflow at the reserve
that the release uses (0.05), DRC 0 and LVS.

9.2 Measured paths
------------------

Release 1.2's routed layout, timed at the grade's clocks by sign-off's
timing group (run 061), misses setup at SS by 79.2 ps on 294 endpoints.
Hold at SS and FF, setup at TT and FF and the shift mode all pass. The
failing classes are listed below with their worst path.

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 14 32

   * - Class
     - Failing
     - Worst, ps
     - Data path, ps
     - Where the time goes
   * - Lanes
     - 145
     - -79.2
     - 781
     - seven RVT FAx1 carries (400 ps); launch 78.5 ps after capture
   * - Adder tree
     - 29
     - -68.0
     - 837
     - carry chains in RVT
   * - Clock gate enables
     - 6
     - -67.7
     - 657
     - captured at the gate, about 125 ps ahead of the registers
   * - Pass and fill sequencers
     - 21
     - -57.5
     - 806
     - pointer compare into the response and request registers
   * - Half select and rotate
     - 10
     - -42.0
     - 787
     - the select fans out through two 41-load buffers into three RVT
       AO32x1 (420 ps)
   * - Accumulator loop
     - 31
     - -38.1
     - 777
     - 32-bit add in RVT
   * - Command queue, result, counters
     - 8
     - -33.7
     - 759
     - counter increments from the command word
   * - Port paths (``fill_req_ready``)
     - 41
     - -26.8
     - 204
     - input buffer and enable mux after a 544 ps budget
   * - Reset synchronizer outputs
     - 1
     - -18.0
     - 679
     - the request port's output gate enable

The SRAM read (+50.7 ps) and the SRAM write path (+56.6 ps), which are
estimates since the SRAM has a typical view only, the command and
result ports (+31.5 ps), the AXI port (+566.2 ps), the scan data and
``aclk``-to-``clk`` paths (over +300 ps) pass as they stand.

9.3 Path budgets and changes
----------------------------

At 833 ps a register-to-register path has the period less 28 ps of
uncertainty, 22 to 35 ps of setup and about 15 ps of on-chip variation on
the clock branches, so about 755 ps from the launch clock pin, of which
clock-to-output takes 90 to 120 ps. A gate enable has about 125 ps less. The
changes are made in the order below, each only where the path reports of
run 061 and of the grade's own runs give the reason.

1. Cell choice. The failing classes are carry chains and compares built of
   RVT cells. The grade's flow, like the 1.06 GHz part's, loads RVT and LVT
   cells, and repair swaps RVT to LVT where it mends a path (LVT is
   unrestricted). SLVT cells are not loaded there: with SLVT loaded, the
   repair after the tree changed the threshold voltage of 5,689 cells, in
   both directions and RVT to LVT among them, to mend 38 endpoints (run
   062c), and it has no limit to the failing cones. SLVT was to be taken
   only where a path still failed after routing, from the path reports,
   with ``make vt-share`` holding it to 25%; the grade closed without it
   (0 SLVT cells). An SLVT full adder has about 0.63 of an RVT one's delay
   at SS (0.77 for LVT, by the kit's SS tables).
2. Sizing and buffering, by the same repair, with synthesis at the grade's
   clock.
3. Placement: the slice script, channels, middle column and south band stay
   as in the 1.06 GHz part.
4. Routing room. The grade's repaired netlist overflows the global route at
   the 0.05 reserve by a few edges, one track each, at the reference
   channel where the stacked SRAMs' read pin bands meet (x 42 to 61 um, y
   64 to 98 um). Changes with a measured cause (M6 straps out of the band,
   scan chains along the slice columns, a taller rotate column, routing
   without timing weights, the 1.06 GHz netlist, regions for the write
   registers) moved the overflow but took no run to 0 (run 062). The grade
   goes on to detailed routing with the global route's count reported,
   and detailed routing ends without violations. The global-route target
   is listed as missed (``make grt-check``).
5. Clock arrival. The lane launch register sits 78.5 ps after the capture
   register; the tree's own skew limit (60 ps) and the port-register skew
   check (30 ps) bound any useful skew. None was needed. After routing,
   the grade's ``clk`` tree came out 13.5 ps later than ``aclk``, so the
   routed balance step now adds delay cells at the ``aclk`` port as well
   as taking them out.
6. RTL only with a path report as the reason, and then in both grades. An
   RTL change moves the 1.06 GHz part's layout too: it is then a new
   release of that part, rebuilt and signed off at all its targets (power
   at most 40.0 mW included), with ``make views-compare`` against release
   1.1's port table, a new release digest for the ECO stage, and a review.
   None was needed.

Synthesis runs at the grade's clock, and the flow's free scan enable is
timed from the clock edge in the grade's flow, since the functional budget
of 376 ps left the clock gates' SE pins 100 to 190 ps short in the flow,
a target of neither mode (sign-off holds ``scan_en`` at 0 in ``func``, and
shift gives it 2 ns of 5).

The workload power of release 1.2, 38.797 mW (run 059), holds 16.0 mW of
fixed SRAM power, the specification's 2 mW for each SRAM. The rest (22.8 mW) scales with the clock to 25.8 mW at 833 ps, so
the grade starts at about 41.8 mW against 45.0 mW, which leaves about 3 mW
for the repair's cells and the leakage of SLVT.

9.4 Two grades from one checkout
--------------------------------

``make GRADE=fast`` builds the grade into ``build/baeza_bms_fast`` and
signs it off with ``signoff/baeza_bms_fast.toml``, which includes the
grade's locked limits; without ``GRADE`` the 1.06 GHz part is built as
before. The functional SDC is one file for both grades, with the period in
``CLK_PERIOD_PS`` and the port budgets derived from it. The grade's design
file (``designs/baeza_bms_fast.json``) is written from ``design.json`` by
``scripts/grade_design.py``, and its flow settings are in
``flow/grades/fast.mk``. The 1.06 GHz build's final DEF stays equal to
release 1.2's, which the release digest checks.

9.5 Final figures
-----------------

The grade closed without a change to the RTL, the floorplan or the slice
placement (runs 063 and 065). Against the plan of section 9.3 three things
changed after the plan was reviewed, each for the reason given:

* SLVT was not needed. Synthesis at 833 ps and the repairs with RVT and
  LVT cells closed every class, so no cell was swapped to SLVT.
* The global-route target is missed by 3 edges (section 9.3, item 4), and
  the grade's flow goes on to detailed routing, which ends clean.
* The routed balance step gained a branch for ``aclk`` ahead of ``clk``,
  which the 1.06 GHz part never needed.

The table below gives the grade's final figures beside the 1.06 GHz
part's, from sign-off (runs 064 and 065) and the own checks (run 063).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.06 GHz part
     - 1.20 GHz grade
   * - Setup at SS, TT, FF (func)
     - +11.9, +105.3, +154.4 ps
     - +19.3, +96.8, +134.2 ps
   * - Hold at SS, TT, FF (func)
     - +17.7, +11.5, +7.3 ps
     - +26.6, +18.3, +6.6 ps
   * - Shift setup at SS
     - +530.4 ps
     - +529.7 ps
   * - Workload power at SS
     - 38.80 mW
     - 41.70 mW
   * - Static drop, VDD and VSS
     - 0.89% and 0.98%
     - 0.99% VDD, 1.06% VSS
   * - Placed cells, cell area, utilization
     - 28,015, 4,339.8 um2, 53.2%
     - 29,838, 4,438.8 um2, 53.5%
   * - SLVT and LVT cells
     - 0 and 3,331
     - 0 and 5,809
   * - Global route, gcell edges over at 0.05
     - 0
     - 3
   * - Wire length
     - 419,335 um
     - 426,554 um

10 The compact part
===================

The compact part is the same block in a smaller outline. The SoC carries
four of these blocks, one per texture unit, and the 1.06 GHz part's die of
33,330 um\ :sup:`2` holds only 12,449 um\ :sup:`2` of SRAM and about 4,340
um\ :sup:`2` of standard cells. Most of the rest is whitespace in the north
and south bands and away from the read bands. The compact part keeps the
RTL, function, clocks, port budgets, pins and their edges, and is built as
a third part from the same checkout. The 1.06 GHz part and the 1.20 GHz
grade stay as released.

10.1 Specification
------------------

The compact part's targets are listed below. Everything not listed is as
for the 1.06 GHz part in section 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Outline
     - rectangle with the long edge south, die area at most 26,664
       um\ :sup:`2` (80% of 33,330 um\ :sup:`2`), aspect (width over
       height) between 1.3 and 1.7
   * - Pins
     - the 1.06 GHz part's names, edges, order along each edge and layers:
       ``fill_*`` south, ``cmd_*``, ``res_*`` and scan west, ``s_axi_*``,
       ``irq``, clocks and resets north
   * - Clocks
     - ``clk`` 943 ps, ``aclk`` 1,886 ps divided by two and in phase, scan
       shift at 5.0 ns, uncertainty 28 ps setup and 8 ps hold
   * - Corners
     - setup at SS (0.63 V, 100 C) with 5% on-chip variation, hold at SS
       and FF
   * - Port budgets
     - 615 ps (``fill_*``), 425 ps (``cmd_*``, ``res_*``), 750 ps of
       ``aclk`` (AXI4-Lite, ``irq``), from the 1.06 GHz part's SDC files
       unchanged
   * - Power
     - at most 40.0 mW on the bench's workload at SS
   * - Static IR drop
     - at most 3% per rail, each SRAM counted at 2 mW
   * - Layers
     - signals on M1 to M7, M8 and M9 for power
   * - Threshold voltage
     - SLVT at most 25% of cells
   * - Size
     - at most 58,000 placed cells

The own targets are the 1.06 GHz part's (section 9.1): slice registers
within 2 um of their sites in bit order after routing, port registers at
the south edge, own ``clk`` skew at most 60 ps and the two clocks' mean
latencies within 10 ps, full scan with the spares named apart, reset reach,
spare groups at 1% to 2% of the cells (``make spare-check``), global
routing without overflow at the 0.05 reserve with the figure at 0.10
reported too, DRC 0 and LVS. One is new: each footprint's 512 write
registers stand in its own channel beside the ``wd_in`` pins that they
drive, which ``make write-registers`` checks after routing, with the
longest write net of each buffer. The pins' order on each edge is sign-off's
frozen check against release 1.1's pins-and-outline DEF until the part's
own pins-and-outline DEF is frozen.

The floorplan check's utilization ceiling is 75% for this part, against
65% for the others. The SRAMs take 49.4% of the core, so the synthesized
cells start at 64.6%, and the taps, tree and repairs add up to the ten
points that section 5.1 allows for.

10.2 Floorplan
--------------

The outline keeps the 1.06 GHz part's width and drops its height, so that
the four SRAM columns stand in the same order, orientation and pin faces
as in that part (section 5.2) and only the north and south bands shrink.
The table gives the outline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 208.170 x 127.980 um, 26,641.6 um\ :sup:`2` (79.93% of 33,330.2),
       aspect 1.627
   * - Core
     - 203.850 x 123.660 um (458 rows) at a margin of 2.16 um
   * - Starting utilization
     - 64.6% of the core (3,827 um\ :sup:`2` of synthesized cells and
       12,449 um\ :sup:`2` of SRAMs), against 51.2% for the same netlist
       in the 1.06 GHz part's core

From west to east the columns are reference half 0, the reference channel,
reference half 1, the middle column, target half 1, the target channel and
target half 0. Each column is two SRAMs high, the even one above the odd
one, which is flipped so that the read pins of both meet at mid-height.
The half-0 columns face east and west into their channels and the half-1
columns face them back. The released share of 0.40 of the spare height
puts the columns' bottom at 14.31 um, and the lower SRAMs step up to the
first row edge where their pins meet the M4 tracks, at 16.20 um.

The middle column is set to about its least width of 18 um and the
channels take the rest, since their read bands are the fullest places of
the die (70% of the read band's area in run 073a, against 63% in the
middle column). The table gives the columns.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Columns, west edges
     - 2.160, 61.776, 113.076 and 172.746 um, y 16.200 to 109.872 um
   * - Channels and middle column
     - 26.366 and 26.420 um; 18.050 um
   * - South and north bands
     - 14.04 um and 15.95 um high
   * - Read band
     - y 50.69 to 75.38 um
   * - Write pin bands
     - y 31.21 to 43.45 um (odd SRAMs) and 82.62 to 94.86 um (even SRAMs)

The units go where the data flow puts them:

* Each channel holds its footprint's write registers, read registers, half
  select, rotate network and rotate registers. The write registers (512 a
  footprint) are placed in bit order at the channel's centre line, at the
  height of the ``wd_in`` pins that they drive, and fixed before global
  placement like the slice registers. Both footprints take the same fill
  data, so without this the placer pulls about 300 of each footprint's
  write registers toward the other footprint's (300 and 312 in release
  1.2, by ``make write-registers``), and their write nets cross the die.
* The middle column holds the difference lanes and adder trees, with the
  difference column lined up with the rotate registers (section 5.2).
* The accumulators stand in the middle column below the pin bands,
  centred at y 23.71 um, and not at the read band's centre. The result
  stage, which the placer puts in the reference channel between them and
  the ``res_*`` pins, takes their 128 sums across the reference half-1
  SRAMs, and at the read band's centre those sums met the rotate outputs
  and the read pins' escapes on M6 (run 073o).
* The south band holds the 560 port registers within 17.8 um of the south
  edge, where they also reach into the bottoms of the channels and the
  middle column.
* The north band holds the command queue, fill sequencer, counters and AXI
  registers, with the command logic at the west by its pins.

The die's area is accounted for in the table below. The cell figures and
read-band use are those of run 074e at the clock tree stage (4,328
um\ :sup:`2` of cells in all).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part of the die
     - um\ :sup:`2`
     - Holds
   * - Margin ring (2.16 um)
     - 1,433.5
     - supply pins only
   * - SRAMs and their stacking gaps
     - 12,458.4
     - eight ``fakeram7_64x256``
   * - Channels (52.79 x 93.67 um)
     - 4,944.6
     - 2,301 of cells (1,340 reference, 962 target); 66% of the read
       band
   * - Middle column (18.05 x 93.67 um)
     - 1,690.8
     - 908 of cells; 58% of the read band
   * - South band (203.85 x 14.04 um)
     - 2,862.1
     - the port registers' lower rows, 89 of cells
   * - North band (203.85 x 15.95 um)
     - 3,251.0
     - 1,030 of cells
   * - Strip east of target half 0 (0.014 um)
     - 1.3
     - nothing
   * - Die
     - 26,641.7
     -

The pins keep the 1.06 GHz part's order, edges and layers, spread evenly
over the shorter edges by the same script. The table gives the pitches.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Edge
     - Pins
     - Layer
     - Pitch
   * - South
     - 557 (``fill_*``)
     - M5
     - 0.366 um over the core width, as in the 1.06 GHz part
   * - West
     - 263 (``cmd_*``, scan, ``res_*``)
     - M4
     - 0.470 um over the core height (0.592 um in the 1.06 GHz part)
   * - North
     - 111 (AXI4-Lite, ``irq``, clocks and resets)
     - M5
     - clocks and resets within 4 um of the centre, the write channel
       west of them and the read channel east

The power grid is that of section 6, unchanged. A strap takes about six of
the nine M6 tracks of a 0.57-um gcell row, and over the inner SRAMs M6 is
the only horizontal layer, so the M6 pairs were also tried in the gaps
between the SRAM pin bands only (runs 073d and 074d). That took about ten
edges off the global route but raised the static drop inside the block to
2.43% (VDD) and 2.48% (VSS) of the 3%, where the cells over the pin bands
hang on the M5 straps for up to 32 um, and left the SoC's grid about 0.5%.
With the section 6 grid the drop is 1.14% and 1.02% (run 074e), so the
grid stays as released and the few edges are left to detailed routing.

The clock tree is that of section 7 with two changes. The clock pins stand
at the north centre, so the trunk to the columns is about 21 um shorter to
the read band than in the 1.06 GHz part. A port register's clock gate whose
branch is ahead of the mean latency now keeps the latency nearest the
mean: one delay cell adds about 40 ps, and in run 074b it put 820 port
registers 40 to 47 ps behind the mean and the skew at 70.8 ps. A late
``aclk`` is trimmed after routing by faster chain cells, about 8 ps each,
before a whole cell is taken out (13.9 ps ahead in run 074b).

The routing room at the SRAM pin faces decides the floorplan. Every
``rd_out`` and ``wd_in`` pin stands on its own M4 track (0.048 um) over 49
um of each column's 94 um, so a 0.57-um gcell row at a face offers 11.9
tracks for 11.9 pins, 11.3 at the 0.05 reserve, and the escapes lean on
M6 for the rest. At the outer faces that is all. At the inner faces M6
also carries every net across the SRAM to the middle column, above all the
256 rotate outputs of each footprint over the 37-um rotate span, about four
a gcell row against eight M6 tracks, and the reference face also the
result stage's inputs. The compact outline keeps the faces and widens the
channels; what it takes away is the bands' room for detours, so the
channels hold more of the control logic and its wires. The inner faces and
the reference channel's read band therefore stay the tightest places of
the die, as in the 1.06 GHz part (section 8.3), and the global route's
figure there is a matter of a few tracks (section 10.3).

10.3 Candidates
---------------

Twenty candidates were judged through placement, the clock tree and global
routing (run 073), and four were taken to GDS (run 074). The table gives
the arrangements that were tried, each with its reason; the run record
gives every figure.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Arrangement and reason
     - Result
   * - 073a
     - Released columns and width, lower die (aspect 1.627): keeps every
       channel and face as released
     - 17 / 51 edges at 0.05 (first route / flow), +26.2 ps placed
   * - 073b
     - Widest outline (aspect 1.70): wider channels for the read bands
     - 66 / 101 edges, the bands too low
   * - 073c
     - Least column widths (aspect 1.51): deeper bands for the control
       logic
     - 139 / 75 edges, the read bands at 72%
   * - 073h
     - Half-1 columns back to back with the lanes above them: no net
       crosses an SRAM
     - 40 / 31 edges, and -202 ps placed: the lanes 50 to 90 um from the
       rotate registers
   * - 073o
     - 073a with M6 out of the pin bands, channels 26.4 um, accumulators
       below the pin bands
     - 1 / 16 edges, 2 at 0.10, +15.7 ps placed; 16 / 2, 1 / 16 and 19 / 24
       at three placement densities
   * - 074e (kept)
     - 073o with the section 6 power grid, to GDS
     - 24 / 23 edges, +20.6 ps after routing, drop 1.14% and 1.02%

073a was kept over 073b and 073c because it had the fewest edges and kept
the released faces, and over 073h because the back-to-back arrangement
cannot meet timing without moving the lanes' logic. The changes of 073d,
073j and 073o each removed a cause found in the previous run's congestion
report. 073j's and 073o's were kept; 073d's (M6 out of the pin bands) was
taken back for its drop, as above. Twelve other candidates, with eight
other changes, were measured and dropped (run 073, section 2).

No candidate reached 0 edges at 0.05 in the flow's figure. The overflow of
the kept floorplan is one track on each edge, at the reference channel's
read band and inner face, and it ranges from a few to about 25 edges with
the draw of one placement. The part's flow therefore goes on to detailed routing
past the global route's edges, as the 1.20 GHz grade's does, and
``make grt-check`` reports the figure as a missed own target.

10.4 Three parts from one checkout
----------------------------------

``make PART=compact`` builds the compact part into
``build/baeza_bms_compact`` from the 1.06 GHz part's SDC files, and signs
it off with ``signoff/baeza_bms_compact.toml``, which includes the part's
locked limits. Its synthesis has the same inputs as the 1.06 GHz part's
and gives the same netlist, which CI compares. Its flow settings are in
``flow/parts/compact.mk``: the outline and its limits, the column shares,
the placed write registers, the accumulators below the pin bands, the
clock changes, the utilization ceiling and the global-route allowance. Each of these is off for the other
parts, whose final DEFs stay equal to releases 1.2 and 1.3 by their
digests. ``make`` and ``make GRADE=fast`` build those parts as before.

10.5 Final figures
------------------

The compact part closed without a change to the RTL (runs 074e and 082).
Against the floorplan reviewed in section 10.2 three things changed after
the review, each for the reason given:

* The M6 pairs went back into the SRAM pin bands, for the drop (section
  10.2).
* The accumulators went below the pin bands, and the port registers' gates
  and ``aclk`` got the clock changes of section 10.2, after runs 073o and
  074b.
* The global-route target is missed (section 10.3).

The table below gives the compact part's final figures beside the other
parts', from sign-off (runs 082 to 084) and the own checks of the same
runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
   * - Die, aspect
     - 33,330.2 um\ :sup:`2`, 1.300
     - the same
     - 26,641.6 um\ :sup:`2`, 1.627
   * - Setup at SS, TT, FF (func)
     - +11.9, +105.3, +154.4 ps
     - +19.3, +96.8, +134.2 ps
     - +25.7, +106.6, +150.0 ps
   * - Hold at SS, TT, FF (func)
     - +17.7, +11.5, +7.3 ps
     - +26.6, +18.3, +6.6 ps
     - +23.0, +11.3, +7.0 ps
   * - Shift setup at SS
     - +530.4 ps
     - +529.7 ps
     - +568.4 ps
   * - Workload power at SS
     - 38.80 mW
     - 41.70 mW
     - 39.48 mW
   * - Static drop, VDD and VSS
     - 0.89% and 0.98%
     - 0.99% and 1.06%
     - 1.14% and 1.02%
   * - Placed cells, cell area, utilization
     - 28,015, 4,339.8 um2, 53.2%
     - 29,838, 4,438.8 um2, 53.5%
     - 28,653, 4,351.4 um2, 67.0%
   * - SLVT and LVT cells
     - 0 and 3,331
     - 0 and 5,809
     - 0 and 4,055
   * - Own ``clk`` skew and ``clk`` minus ``aclk`` at SS
     - 59.0 and -9.4 ps
     - 47.3 and -3.3 ps
     - 57.1 and -6.7 ps
   * - Global route, gcell edges over at 0.05
     - 0
     - 3
     - 23
   * - Global route at 0.10, a fresh route of the tree stage
     - 20
     - 8
     - 34
   * - Wire length
     - 419,335 um
     - 426,554 um
     - 442,274 um
   * - Write registers outside their channel
     - 300 and 312
     - 288 and 302
     - 0 and 0

11 Revision B: the ID register
==============================

Revision B adds the read-only ``ID`` register at 0x024 to all three parts
(the interface, section 7). Their base layers are frozen at the layouts of
releases 1.2, 1.3 and 1.4, so the register goes in as a metal-only ECO on
the placed spare groups of section 8.1. The RTL carries the same change,
so that equivalence and the bench judge the ECO'd netlists against it.

11.1 Value
----------

``ID`` reads 0xB0000101: block code 0xB000, RTL revision 0x01 and metal
revision 0x01. Each bit that is 1 takes one gate into its read data bit,
and the one spare kind that can be that gate alone is the XOR2 (section
11.2), of which each group holds one. A NOR2 and an INV also form the OR,
but as two cells. The value was therefore chosen with five ones, which the
XOR2 of the five groups nearest the read data register carry in every
part, the farthest of them 33.9, 33.2 and 49.2 um from the register
(section 11.3). Three more ones would reach the eighth group, 44.0, 56.6
and 75.7 um away, and in the compact part, whose north band holds fewer
groups over the register, the middle column.

Revision A was built from RTL revision 0x01, and revision B is its base
layers with the first metal change, so both fields read 0x01. The metal
revision counts the metal-only changes on one set of base layers in a
thermometer code (0x01, 0x03, 0x07 and so on). A later metal-only change
that alters the function adds one XOR2 from the decode's output buffer
into the next read data bit, the same gate and net as each bit here. It
needs a free XOR2 near the register and one more load on a net that is
driven by a buffer (section 11.4). The RTL of this repository describes
revision B's function, so an all-layer build of it would claim metal
revision 0x01 without a metal change: a respin must set the RTL revision to
0x02 and the metal revision to 0x00 in the same change. Revision C does so
(section 13.2). Revision A reads 0
at 0x024, as at any address not listed, which is how software tells it
from revision B.

11.2 Logic of the change
------------------------

The read data register ``rdata_q`` is clocked by its clock gate when a read
is accepted or the AXI domain is in reset, and loads the read value, or 0
in reset. Its data input is therefore the AXI reset and the read value at
``s_axi_araddr[11:2]``. At word 0x009 every existing read value is 0, so
the change is a decode of that word, qualified by the synchronized AXI
reset, and one gate into the data input of each bit that is 1. No flip-flop
is added and nothing changes on ``clk``.

The table gives the change as ``eco/id_register.eco`` describes it. The
address bits are taken behind their input buffers.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Signal
     - Gate
     - Inputs
   * - ``reset_n``
     - BUF
     - the AXI reset (1 out of reset), from the pin of its net that lies
       nearest a free buffer
   * - ``zero34``, ``zero67``, ``zero89``, ``zero1011``
     - NOR2
     - address bits 3 and 4, 6 and 7, 8 and 9, 10 and 11
   * - ``low_n``, ``high_n``
     - NAND2
     - ``zero34`` and ``zero67``, ``zero89`` and ``zero1011``
   * - ``word_n``
     - NAND2
     - address bits 2 and 5
   * - ``zeros``
     - NOR2
     - ``low_n`` and ``high_n``
   * - ``ready_n``
     - NAND2
     - ``zeros`` and ``reset_n``
   * - ``hit``
     - NOR2
     - ``ready_n`` and ``word_n``
   * - ``hit_out``
     - BUF
     - ``hit``
   * - bits 0, 8, 28, 29, 31
     - XOR2
     - the old data input of the bit and ``hit_out``

The gate into each bit is an exclusive OR because it is the one spare kind
that passes a signal uninverted and takes a second input. Whenever ``hit``
is 1 the old data input is 0, so the exclusive OR gives the OR that the
RTL describes. With the reset in the decode, the register still loads 0 in
reset, and in test mode the reset is the synchronizer's bypass, as in the
RTL. The decode uses six NOR2 and four NAND2 cells of the groups' two each;
AOI22 and OAI22 with paired inputs could stand in for either.

The two buffers came from the trial ECOs (run 091). Driven by the NOR2
alone, ``hit`` reached 293 ps of slew at SS in the compact part, against
the library's 320 ps, and one more XOR2 for a later metal revision would
have broken that limit; behind ``hit_out`` the slowest pin on the new nets
sees 158 ps. Taken straight from the synchronizer's output, the reset's
net gained 40 um of wire in the grade and the compact part, and the
handshake outputs that the reset gates (``s_axi_awready``,
``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``,
``irq``) moved by 14 to 21 ps in the views. ``reset_n`` now joins the net
by a stub of at most 13 um, and those figures move by at most 6.4 ps.

11.3 Mapping onto each part
---------------------------

``flow/eco_map.tcl`` reads the description and the part's routed
database. It finds the read data registers by name, the address bits
behind their input buffers from the ports, the reset's copies behind
buffers and pairs of inverters from the synchronizer's output pin, and the
free spares by their names and open outputs. The tap takes the free buffer
nearest any pin of the reset's copies. Each bit then takes the free XOR2
nearest its register, the closest pairs first. Each gate takes, from the
output back, the free spare of its kind nearest the mean of its loads and
inputs, and the whole set is moved again, one spare at a time, to the free
spare nearest the mean of every pin that its new nets join, until none
moves or ten passes are done. The result is a change list in the ECO
stage's statements, which the stage applies as in section 8.2, with twice
the layers' spacing on every net that it routes, so that the new wires add
little coupling to the registers' outputs beside them. No list is written
by hand for a part.

Every spare group holds the same twelve cells: two each of NAND2, NOR2
and INV, and one each of BUF, AOI22, OAI22, XOR2, SDFH and ICG, all X1 but
the BUFx2 and the ICGx2, with a tie cell. The table lists the groups
nearest the read data register, by the distance from the register's
centre to the group's, on the base layouts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Groups within reach, um from the register
   * - 1.06 GHz part
     - north_0_1 7.1, north_0_0 14.2, north_1_1 21.5, west_3_1 29.8,
       north_1_0 33.9, middle_0_3 39.0, west_3_0 42.1, north_2_1 44.0
   * - 1.20 GHz grade
     - north_1_1 10.7, north_0_1 15.3, north_0_0 28.5, north_1_0 29.4,
       north_2_1 33.2, west_3_1 38.0, north_2_0 51.8, west_3_0 56.6
   * - Compact part
     - north_2_0 21.5, north_1_0 23.6, tgt_channel_0_3 33.6, north_0_0
       39.2, north_3_0 49.2, tgt_channel_0_2 59.7, west_3_0 64.9,
       middle_0_3 75.7

The read data register stands under the AXI pins on the north edge in
every part, and its data inputs are driven by the hold buffers that the
released flow put before them. The table gives where, and what the mapping and the stage gave
in the trial ECOs of run 091 on the base layouts (``eco_map.txt`` and
``eco_changes.txt`` of each part's ECO build).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
   * - Read data register, x and y span
     - 100 to 118, 142 to 148 um
     - 115 to 122, 148 to 153 um
     - 139 to 156, 120 to 125 um
   * - Groups with a spare taken
     - 5 (north band)
     - 6 (five north, one west)
     - 6 (four north, one target channel, one west)
   * - Spares taken
     - 6 NOR2, 4 NAND2, 5 XOR2, 2 BUF
     - the same
     - the same
   * - Farthest spare from the mean of its pins
     - 30.6 um (bit 29)
     - 31.0 um (bit 8)
     - 45.2 um (bit 8)
   * - Reset tap, stub to the nearest pin
     - 3.2 um
     - 1.5 um
     - 12.9 um
   * - Longest new net, half perimeter and routed
     - 65.7, 80.4 um (``hit_out``)
     - 64.0, 79.8 um (``hit_out``)
     - 106.8, 114.9 um (``hit_out``)
   * - Nets with changed pins, and all nets whose wires changed
     - 38 and 53
     - 39 and 45
     - 39 and 64
   * - Routed length of the nets with changed pins
     - 867 um
     - 858 um
     - 1,082 um
   * - Free spares after the change (``make spare-check``)
     - 439: 76 INV, 72 NAND2, 70 NOR2, 38 each of AOI22, OAI22, SDFH
       and ICG, 36 BUF, 33 XOR2
     - the same
     - 319: 56 INV, 52 NAND2, 50 NOR2, 28 each of AOI22, OAI22, SDFH
       and ICG, 26 BUF, 23 XOR2

``hit_out`` is the longest net everywhere, as it reaches the five XOR2 of
five groups. In the compact part the north band holds fewer groups over
the register, so the bits reach from x 108 to 192 um, and the nearest free
buffer to the reset lies in the west band. The router also moved the
wires of 6 to 25 nets beside the new ones, without a change to their pins.

11.4 Timing and power
---------------------

The new paths run from the AXI address pins, whose budget is 750 ps of the
1,886 ps ``aclk`` period (1,666 ps in the grade), through at most five
decode gates, the buffer and one XOR2 into the read data register. The
old paths into the register pass the XOR2 as well. Hold is met by the
decode's own delay, and no hold buffer was needed. The table gives the
worst slack at the five changed data inputs in the base layout and after
the ECO, from ``make eco-timing`` on the trial ECOs of run 091. These are
the flow's figures, one corner a session, from its single extraction,
which it writes for each corner alike, and without sign-off's derates;
sign-off's are in section 11.6.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Changed data inputs, base and ECO
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
   * - Setup at SS
     - +404.2, +327.4 ps
     - +301.3, +210.2 ps
     - +490.0, +388.5 ps
   * - Hold at SS
     - +89.1, +107.5 ps
     - +124.8, +97.7 ps
     - +66.2, +114.8 ps
   * - Setup at FF
     - +654.6, +619.6 ps
     - +553.9, +513.5 ps
     - +683.8, +639.4 ps
   * - Hold at FF
     - +17.8, +41.9 ps
     - +32.1, +32.6 ps
     - +10.8, +33.8 ps
   * - Slowest slew on the new nets at SS
     - 114.7 ps
     - 120.4 ps
     - 157.9 ps

The worst setup loss is the grade's 91 ps, on the status bits' read
path, which now passes the XOR2 of bit 0; the change leaves at least 210
ps at SS in every part. The mapping places spares by distance alone, since
no new path comes within 200 ps of its limit.

The decode switches only when the read address changes, and each XOR2
with its register's data input. Seventeen X1 and X2 gates and 0.9 to 1.1
mm of routed wire on the changed nets, most of it the address and data
nets' own, switch at the workload's rate of register reads, which is low,
against the compact part's 0.52 mW of margin at 40.0 mW. Sign-off measures it (section 11.6).

The views' port figures move as follows against the base layouts' (``make
eco-views``). The read address's setup and hold change with the new
decode, by up to 90 ps in the 1.06 GHz part, 121 ps in the grade and 204
ps in the compact part, whose decode is spread widest. Other figures move
by coupling of the new wires beside their paths and by the reset tap's
stub, at most 3.9, 4.6 and 6.4 ps. The check
lists every figure that moves by more than 0.5 ps and fails on any but
the read address's that moves by more than 10 ps.

11.5 Base layouts
-----------------

Each part's base layout is rebuilt from the sources of its release commit,
which ``make base`` takes from the repository's history by ``git archive``
and builds with that commit's own Makefile and arguments, in a folder of
its own under the part's build. The result must equal the part's release
digest, wiring included, before the ECO may start from it, and that
commit's own views are the reference for the variant's. The commits are
release 1.2 for the 1.06 GHz part, release 1.3 for the 1.20 GHz grade and
release 1.4 for the compact part. ``make signoff`` then synthesizes this
RTL, applies the ECO, writes and compares the views, runs the own checks
and signs the ECO'd layout off in full, with the frozen check against the
base layout's final DEF (base layers, pins, their order and the outline).
A clone without that history cannot build revision B, and ``make base``
stops with a message that names the missing commit. The release commits
also keep the earlier ECO test case, which ``make eco-test`` runs in the
base folder. From release 1.7 revision B has targets of its own, which run
release 1.5's scripts whole (``make revb``, section 13.6), and ``make
signoff`` builds revision C.

11.6 Final figures
------------------

Revision B closed in all three parts with the change of section 11.2 and
no change to the base layers (runs 092 to 094, each ``make signoff`` in a
clean clone). The table gives sign-off's figures beside release 1.4's; the
slack at the rewired data inputs is sign-off's (``make eco-endpoints``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
   * - Verdict
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
   * - Setup at SS, TT, FF (func)
     - +11.9, +105.3, +154.4 ps (unchanged)
     - +19.3, +98.0, +134.2 ps (TT was +96.8)
     - +25.7, +106.6, +150.0 ps (unchanged)
   * - Hold at SS, TT, FF (func)
     - +17.7, +11.5, +7.3 ps (unchanged)
     - +26.6, +19.5, +6.6 ps (TT was +18.3)
     - +22.5, +11.2, +6.8 ps (was +23.0, +11.3, +7.0)
   * - Rewired inputs, setup and hold at SS
     - +342.7, +105.9 ps
     - +217.2, +91.1 ps
     - +404.7, +108.9 ps
   * - Rewired inputs, setup and hold at FF
     - +625.8, +40.1 ps
     - +515.8, +33.0 ps
     - +644.9, +31.4 ps
   * - Workload power at SS
     - 38.80 mW
     - 41.70 mW
     - 39.48 mW
   * - Static drop, VDD and VSS
     - 0.89% and 0.98%
     - 0.99% and 1.06%
     - 1.14% and 1.02%
   * - Nets rerouted (frozen check), cells changed
     - 59, 0
     - 47, 0
     - 66, 0
   * - Wire length
     - 419,924 um (+589)
     - 427,232 um (+678)
     - 443,269 um (+995)

The 17 wired spares draw about 0.04 uW in the workload, most of it the
leakage that they drew as spares, so power and drop equal release 1.4's
to their rounding. The grade's TT setup and hold and the compact part's
holds moved by at most 1.2 ps, by the coupling of the new wires; no other
figure moved. Equivalence with revision B's synthesized netlist took 139
to 272 s and the proof against the RTL 382 to 1,079 s in these runs.

12 The deep-buffer part
=======================

12.1 Specification
------------------

The deep-buffer part ``baeza_bms_deep`` serves an SoC whose motion search
takes several reference blocks in turn, each against its own candidate
targets. The released parts keep one footprint in each buffer half, so a
buffer holds two. With three or more references in turn, every command
misses its reference as well as its target and needs two fills. The cache
returns one word a cycle and an 8x8 footprint takes eight returns, so such
a stream runs at one 8x8 per 16 cycles at best. The deep part replaces each
``fakeram7_64x256`` with a ``fakeram7_256x256`` of 256 words of 256 bits,
33.25 x 84.0 um, with the same pins on one long edge and an 8-bit address.
Each half then keeps eight footprints and each buffer sixteen, so sixteen
references stay resident and only the target is fetched. The function at
the ports is given in *Baeza-BMS interface specification*, sections 4.4, 5
and 7. The three released parts stay at revision B.

The deep part's targets are listed below. Everything not listed is as for
the 1.06 GHz part in sections 1 and 9.1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Value
   * - Core clock ``clk``
     - 943 ps (1.06 GHz), uncertainty 28 ps setup and 8 ps hold
   * - AXI4-Lite clock ``aclk``
     - 1,886 ps, ``clk`` divided by two, in phase
   * - Port budgets
     - 615 ps (``fill_*``), 425 ps (``cmd_*``, ``res_*``), 750 ps of
       ``aclk`` (AXI4-Lite, ``irq``), with the 1.06 GHz part's prefixes,
       edges and pin order on each edge
   * - SRAMs
     - eight ``fakeram7_256x256``, 22,344 um\ :sup:`2`
   * - Outline
     - rectangle with the long edge south, aspect (width over height)
       1.29 to 1.31, core at 50% starting utilization from the part's own
       first synthesis and fixed at its RTL freeze, die area at most
       60,000 um\ :sup:`2`
   * - Power
     - at most 42.0 mW on the bench's workload at SS, against the 1.06 GHz
       part's 38.80 mW (section 11.6)
   * - Size
     - at most 66,000 placed cells, against an estimate of 33,000: the
       1.06 GHz part's 28,015 (section 5.3) and about 1,300 tag flip-flops
       with their comparators and buffering
   * - Latency
     - at most 22 cycles from accept to ``res_valid``, 8x8 resident
   * - Throughput, reference resident
     - one 8x8 every 8 cycles, one 16x16 every 32
   * - Throughput, interleaved stream
     - ``match_interval_8x8_interleaved`` at most 8 and
       ``match_interval_16x16_interleaved`` at most 32

12.2 Function and RTL setting
-----------------------------

One define, ``BMS_DEEP_BUFFER``, selects one or eight slots a half. The
deep part's design file sets it, and the released parts' design files
leave it out. It selects with the slots the SRAM wrapper (``bms_sram_64x256`` or
``bms_sram_256x256``), the SRAM address width (6 or 8 bits), the slot
fields of the tags and fill descriptors, and the ``ID`` value. The SRAM
wrapper is chosen by the define inside the footprint buffer, not in a
generate block, so that the SRAM instances keep the released names. Without
the define the RTL is revision B's function and gives revision B's netlist, which the
released parts' equivalence and bench runs hold it to.

At 8, each buffer has sixteen tags, and the residency of a command must
still be decided at C+1, the cycle after its handshake, as in the released
parts. A comparison of the command's two keys against sixteen tags, with
the one-hot encode and the half and slot select behind it, does not fit one
cycle after the command register. The comparison of the coordinates (group, y, width and height, 34 of
the 42 key bits) is therefore made in the handshake cycle itself, from
``cmd_data``. Its sixteen match bits for each buffer are registered beside
the command register. At C+1 the surfaces are compared (8 bits a tag), and
the coordinate matches are corrected in two ways:

* For the tag written at C by the command just ahead, when that command
  allocated. The two commands' keys are compared in the same handshake
  cycle (the command register against ``cmd_data``). For the slot that the
  command ahead allocated, that compare replaces the registered match bit,
  which was made against the tag that it replaced.
* For clears. The match bits, the selected slot's included, are ANDed with
  the tags' valid bits as they stand after C, so a clear at C or earlier
  acts as the interface specification's ordering table gives.

The surfaces wait for the lookup cycle because a surface written at the
handshake edge applies to the command, as the interface specification's
ordering table gives, so the deep part meets those edges exactly as the
released parts do.

The early compares load whenever the command port is ready, as the command
register does, so that their clock gate's enable comes from flip-flops and
not from ``cmd_valid``. They take ``cmd_data`` at the port's 425-ps budget
through a 34-bit compare, about 150 ps at SS, and they are port registers
under the port skew check.

The lookup cycle then holds the 8-bit surface compare, the valid, clear
and coordinate terms and a 16-way OR for a hit. A miss takes its slot from
a one-hot formed from registers alone (the half that the command ahead did
not use and that half's pointer), so the tag clock gates' enables are the
miss and one AND. A command waits for a fill unless it hits a slot whose
fill is done, which is one OR of sixteen terms into the start decision.
These paths are the lookup's budget: they must close in the cycle with the
clock gates' earlier clock, and section 12.4 gives their slack. With them
the command port takes a command in every cycle and the 8x8 latency stays
19 cycles, with neither a command-port bubble nor an extra stage.

Each half has a 3-bit allocation pointer, reset by ``rst_n`` alone and
advanced at each allocation into its half. Fill-busy bits, which mark a
fill in flight, and the descriptor index, which joins a resident command
to that fill and its error, are kept for each slot. The read and write
addresses carry the slot in address bits 7:5 above the released word
2r+k in bits 4:0.

12.3 Floorplan
--------------

The part's first synthesis (this tree, ``make synth PART=deep``) holds
26,396 cells, 7,375 of them registers, with 3,815.0 um\ :sup:`2` of cells
and 22,344.0 um\ :sup:`2` of SRAMs. The released 1.06 GHz part's netlist
of the same RTL holds 22,426 cells and 5,911 registers, so the tags, their
early compares and the slot fields add 3,970 cells and 1,464 registers. The
floorplan script measures the cells by their LEF sizes, as for the
released parts, at 4,144 um\ :sup:`2`. The table gives the outline that it
sets at 50% starting utilization and 1.3:1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Core at 50%
     - 263.142 x 201.420 um (746 rows), 53,002 um\ :sup:`2`
   * - Die, at the released core margin of 2.16 um
     - 267.462 x 205.740 um, 55,027.6 um\ :sup:`2` (the limit is
       60,000), aspect 1.300
   * - SRAM stacks
     - 168.072 um tall (two 84.0-um SRAMs and the 0.072-um gap), from
       y 16.200 to 184.272 um, which leaves a south band of 14.04 um and a
       north band of 19.31 um
   * - Four SRAM columns
     - 133.0 um of the core width, so the two channels and the middle
       column share about 124 um after the pin halos, against 66.8 um in
       the released parts

The table gives the planned use of the die's area.

=========================================  ==================
Item                                       um\ :sup:`2`
=========================================  ==================
Eight SRAMs                                22,344
Synthesized cells (LEF sizes)              4,144
Scan, clock tree, repair (about +25%)      about 1,040
Free for placement and routing room        about 25,470
Core                                       53,002
Core margin                                2,026
Die                                        55,028
=========================================  ==================

The columns keep the released order, orientation and pin faces (section
5.2). From west to east they are reference half 0, the reference channel,
reference half 1, the middle column, target half 1, the target channel and
target half 0, each an even SRAM above a flipped odd one. In the 256x256
SRAM the read pins span 0.05 to 36.8 um of the pin edge, the write pins
39.7 to 76.5 um and the address and control pins 79.4 to 83.7 um, with the
clock pin last. So the read pins of a column meet in a band 73.7 um tall at
mid-height (y 63.41 to 137.06 um), with a write band of 36.7 um about 3 um
above it (even SRAMs) and below it (odd SRAMs), and the address, control
and clock pins lie at the outer ends of the stacks, next to the north and
south bands. The flow finds these spans in the SRAM's LEF.

The units go where the data flow puts them:

* Each channel holds its footprint's read registers, half select, rotate
  network and rotate registers in the read band, beside the ``rd_out``
  pins, as the slice placement sets them at the taller pin pitch of
  0.144 um a bit. Its write registers stand in bit order in the write
  bands of the same channel, the even bank's beside the even SRAMs'
  ``wd_in`` pins and the odd bank's beside the odd SRAMs', so that each
  write register reaches both halves' pins across the channel.
* The middle column holds the difference lanes, adder trees and
  accumulators in the read band's height, as released.
* The command queue, the tags and their compares, the fill sequencer and
  the compare control take the channel and middle heights outside the read
  band, near the west edge for the command port and the middle for the
  sequencer. The north band keeps the AXI slave and the counters, and the
  west band the command and result port registers.
* The texel cache pins and the capture registers stand in the middle of
  the south edge, between the two channels' centre lines, because each
  captured bit feeds both buffers' write registers.

The return nets are the longest nets that switch with data. The capture
registers stand between the channels' centre lines, about 147 um apart, so
the two branches of a net add up to about 147 um across. A captured
even-group bit also climbs from the south band to the upper write band,
about 147 um, and an odd-group bit to the lower write band, about 35 um.
The 256 even nets then hold about 294 um each and the 256 odd nets about
182 um, about 122 mm in all, or about 24 pF at 0.2 fF/um. The capture
register loads in every cycle in which ``fill_rsp_ready`` is 1, so the
nets follow the return bus, which changes with each return and, on idle
cycles, with whatever the cache drives. At a change on half the cycles and
half the bits, the nets draw 0.25 x 1/2 x 24 pF x (0.63 V)\ :sup:`2` x
1.06 GHz, about 1.3 mW at SS. The released 1.06 GHz part already pays for
most of that wire, since its placer spread the write registers over the
die (longest write net 249 um), so the new term is a few tenths of a
milliwatt. The larger new terms are the read and rotate nets, which are
about three times as long at the taller pin pitch and switch on every
read, up to about 0.8 mW, the tags' compares, which follow ``cmd_data``,
and a tree about one level deeper. Against the 38.80 mW of the released
1.06 GHz part (section 11.6) the estimate is about 40.5 to 41 mW, under
the 42.0 mW limit with little to spare, so sign-off's power check on the
workload decides. The nets are timed from the capture register to the
write registers in one cycle: 300 um of buffered wire is about 170 ps at
SS, against the 943-ps period less the clock-to-output, setup and
uncertainty, so they are not critical, but their repeaters add to the
write registers' hold at FF, which the flow repairs.

Each pin face keeps the released 1-um halo, and the outer columns stand
flush with the core edge. The wider channels give each face about 40 um of
M4 and M5 routing room beside its pins, against about 24 um in the released
parts, so the read bands are not expected to limit routing as they did in
the released parts (section 8.3). The pins stay on their released edges and
in their released order: command, result and scan west, AXI, the clocks
and resets north, and the texel cache port south, its 557 pins in the
middle of the south edge.

12.4 Candidates
---------------

Seven arrangements were taken through placement, the clock tree and global
routing in the frozen outline, each changing one thing in the one before
(run 101). Each aims at the reference channel's read band, where every
candidate overflows first: the read data of both SRAM faces meets the
read registers, half selects and rotate network there, and the nets to the
west pins cross it. The table gives the figures, with the overflow at the
flow's 0.05 reserve and at 0.10, and placed setup at SS with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 8 44 10 10 10 18

   * - Name
     - Arrangement
     - 0.05
     - 0.10
     - Setup (ps)
     - Read band use (ref/mid/tgt)
   * - A
     - Released column order, pins and density, write registers in their
       channels
     - 23
     - 26
     - -33.3
     - 29.6/43.8/17.5%
   * - B
     - A with the accumulators below the pin bands, so that the sums do
       not cross the reference channel's read band
     - 30
     - 21
     - +9.2
     - 28.9/37.9/16.8%
   * - C
     - B with the west pins clear of the read band
     - 28
     - 20
     - +0.9
     - 24.2/37.2/16.7%
   * - D
     - C at placement density 0.40
     - 16
     - 27
     - -5.5
     - 25.6/35.0/17.0%
   * - E, F
     - D with the compare control in a region of its own (dropped)
     - 33, 22
     - 28, 17
     - -275.2, -51.9
     - not kept
   * - G
     - D with a 1.08-um gap beside each read register
     - 9
     - 8
     - +11.1
     - 26.2/35.0/16.8%
   * - H (kept)
     - D with a 1.62-um gap
     - 0
     - 3
     - -11.8
     - 25.6/35.9/17.0%

No write register lies outside its channel in any candidate, and the
longest write net is 48 to 71 um. Candidate H is kept, as the only one with
no overflow at 0.05. Its placed setup is closed by the repairs after the
tree and routing (section 12.7). The outline was frozen with the netlist
of commit bd1fee1 at 267.840 x 206.010 um (55,177.7 um\ :sup:`2`, aspect
1.3001, 49.9% starting utilization), against the first synthesis's
267.462 x 205.740 um of section 12.3.

12.5 Power grid and clock tree
------------------------------

The grid is the released one over the larger die (section 6): M1 and M2
rails, M5 straps over the SRAMs to reach their M4 pins, and the M8 and M9
mesh with the supply pins on M9. Eight SRAMs at 2 mW each plus the model's
own clock energy and the logic give about 42 mW at 0.63 V, about 67 mA,
over a grid 1.6 times the released area, so the drop per rail is expected
near the released parts' 0.9 to 1.1%, within the 3% limit.

The ``clk`` tree keeps the released structure: a trunk from the north pin
to the centre of the datapath, the SRAM clock gates hung on the register
tree after it is built, and the port registers balanced to the mean
latency. The die is about 60 um wider and 45 um taller than the released
one, so the tree is expected about one buffer level deeper. Each column's
two SRAM clock pins lie at the outer ends of its stack, about 84 um from
the read registers that they are balanced against (about 47 um in the
released parts), so their branches are the longest of the register tree. The own skew
limit of 60 ps and the 10-ps match of the ``clk`` and ``aclk`` mean
latencies are those of the released parts.

12.6 Four parts from one checkout
---------------------------------

One checkout builds all four parts. The table gives what selects each.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Part
     - Make variable
     - Design file and sign-off configuration
     - Layout of ``make signoff``
   * - 1.06 GHz
     - none
     - ``design.json``, ``signoff/baeza_bms.toml``
     - release 1.2's layout, rebuilt from its commit, with revision B's
       metal change
   * - 1.20 GHz grade
     - ``GRADE=fast``
     - ``designs/baeza_bms_fast.json``, ``signoff/baeza_bms_fast.toml``
     - release 1.3's layout, the same way
   * - Compact
     - ``PART=compact``
     - ``design.json``, ``signoff/baeza_bms_compact.toml``
     - release 1.4's layout, the same way
   * - Deep-buffer
     - ``PART=deep``
     - ``designs/baeza_bms_deep.json``, ``signoff/baeza_bms_deep.toml``
     - built from this tree, then matched to its release digest once it
       has one

Each part builds into its own folder (``build/baeza_bms``,
``build/baeza_bms_fast``, ``build/baeza_bms_compact`` and
``build/baeza_bms_deep``). The deep part's design file adds the define
``BMS_DEEP_BUFFER`` and names ``rtl/bms_sram_256x256.sv`` in place of the
64-word wrapper. Synthesis, the equivalence proof and the simulator take
the defines from the design file, and the flow takes the SRAM master and
its LEF from the part's settings (``flow/parts/deep.mk``). The released
parts' RTL setting synthesizes to a netlist that the equivalence proof
finds equal to revision B's RTL from the release 1.5 commit (``make
equiv-revision-b``), so their sign-off from this tree still holds. From
release 1.7 the released setting reads revision C's ``ID``, and section
13.9 gives the build.

12.7 Final figures
------------------

The part closed with floorplan H, the port trim of run 102 and no change to
the RTL after the lookup fix of section 12.2. Its whole sign-off passed in
run 103 (``make signoff PART=deep --record`` in a clean clone of commit
4824637, 28 checks, SIGNOFF PASS). The table gives its figures against the
part's limits and the own targets; every figure is from run 103.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Figure
     - Limit or target
     - Run 103
   * - Die, aspect, starting utilization
     - at most 60,000 um\ :sup:`2`, 1.3:1, 50%
     - 267.840 x 206.010 um, 55,177.7 um\ :sup:`2`, 1.3001, 49.9%
   * - Utilization after routing
     -
     - 53.0%
   * - Setup at SS, TT, FF (``func``)
     - met
     - +25.5, +117.1, +164.3 ps
   * - Hold at SS, TT, FF (``func`` and ``shift``)
     - met
     - +23.7, +14.8, +6.9 ps
   * - Shift setup at SS, TT, FF
     - met
     - +449.0, +610.9, +695.0 ps
   * - Workload power at SS
     - at most 42.0 mW
     - 40.28 mW (SRAMs 26.74, flip-flops 5.36, logic 6.24, clock 1.94;
       leakage 1.16)
   * - Static drop, VDD and VSS
     - at most 3%
     - 0.63%, 0.73%
   * - Interleaved 8x8 and 16x16 intervals
     - at most 8 and 32 cycles
     - 8.00, 32.00
   * - Latency, 8x8 resident
     - at most 22 cycles
     - 19
   * - Placed cells, synthesized cells, cell area
     -
     - 38,544; 26,454; 5,646.2 um\ :sup:`2`
   * - Own ``clk`` skew at SS and FF
     - at most 60 ps
     - 57.1, 43.0 ps
   * - Mean ``clk`` minus ``aclk`` latency at SS and FF
     - within 10 ps
     - -8.5, +8.8 ps
   * - Port skew at the port registers (sign-off)
     -
     - 37.4 ps
   * - Global route at 0.05 and 0.10
     - none at 0.05
     - 0 and 3 edges
   * - Write registers outside their channel, longest write net
     - none
     - 0 and 0; 50.6 um (reference), 71.6 um (target)
   * - Slices after routing
     - within 2 um, in bit order
     - 2,880 registers at 0.000 um, 0 order breaks
   * - Texel cache port registers
     - at the south edge
     - 560 within 17.82 um
   * - Worst port margin of the views at SS
     - within budget
     - +4.2 ps (``fill_rsp_valid`` setup)
   * - Full scan, spares
     - every flip-flop; 1% to 2%
     - 7,391 in 8 chains; 756 spare cells in 63 groups, 1.96%
   * - DRC, router markers, LVS
     - none; clean
     - 0, 0; passed

The return nets came out as planned: the capture registers stand between
the channels' centre lines (x 58.5 to 209.3 um), and the return's paths
into the write registers are not among sign-off's five worst at SS. The power
estimate of section 12.3 (40.5 to 41 mW) was 0.2 to 0.7 mW high.

13 Revision C: an all-layer respin of the released parts
=========================================================

The SoC's next tape-out takes an all-layer mask set of the block, so the
1.06 GHz part, the 1.20 GHz grade and the compact part are laid out anew
from this tree's RTL as revision C. Revision B's ``ID`` register is part of
the RTL, and only the value that it reads changes. Each part keeps its
outline, its pins and their order, and so its abstract LEF, while its
netlist, Liberty views, SPEF and GDS are new. The deep-buffer part keeps
its RTL, its ``ID`` value of 0xB0010100 and its release 1.6 layout.

13.1 What changes
-----------------

The table lists what revision C changes against revision B, and what it
keeps.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Revision B
     - Revision C
   * - Function, register map, cycle counts
     - one footprint a half, latency 19 cycles, 8x8 every 8 cycles
     - the same
   * - ``ID``
     - 0xB0000101 (RTL revision 0x01, metal revision 0x01)
     - 0xB0000200 (RTL revision 0x02, metal revision 0x00)
   * - Base layers
     - releases 1.2, 1.3 and 1.4, with 17 spares rewired
     - new, from this tree
   * - Outline, pins, pin order, abstract LEF
     - as released
     - the same, placed from the release's pins-and-outline DEF
   * - Netlist, Liberty, SPEF, GDS
     - as of release 1.5
     - new
   * - Spare groups
     - 439 free in the 1.06 GHz part and the grade, 319 in the compact part
     - full groups again, all free

13.2 Metal revision cells
-------------------------

The block code and the RTL revision are constants of the RTL, which
synthesis folds into the read multiplexer. The eight bits of the metal
revision field are built of cells instead (``rtl/bms_metal_revision.sv``),
so that a metal-only change can set one without a spare. Each bit has a
tie-low cell, a tie-high cell and an AND gate. The gate's A input is the
ID read decode ``u_axi_regs.id_select`` (word 0x009 of ``s_axi_araddr``),
its B input is the tie-low cell's net, and its output is ORed into the
read data register's input for that bit, which loads 0 in reset as before.

The table names the cells and nets of bit N (N from 0 to 7), each under
``u_axi_regs.u_metal_revision.g_bit[N]``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance or net
     - Cell
     - Connection
   * - ``u_tie_low``
     - TIELOx1
     - drives the net ``tie_low``
   * - ``u_tie_high``
     - TIEHIx1
     - drives a net of its own with no load
   * - ``u_gate``
     - AND2x2
     - A from ``u_axi_regs.id_select``, B from ``tie_low``, Y to the
       read data input of bit N
   * - ``u_axi_regs.id_select``
     - net
     - the ID read decode, driving the eight gates' A inputs

Synthesis keeps the 24 cells and the decode net as written, and the
layout flow marks them so that no tie repair, sizing or buffering touches
them (``flow/keep_cells.tcl``). Without that, the flow's tie repair
replaced each tie-low cell with one of its own and removed the unloaded
tie-high cells. A metal change that sets bit N moves the B input of
``g_bit[N].u_gate`` from the net ``tie_low`` to the net of
``g_bit[N].u_tie_high``, and routes the two nets again; no cell is added,
moved or resized, and the decode needs no spare. The metal revision then
reads the next thermometer value (interface specification, section 7).
13.3 Revision B's global route again
------------------------------------

The global-route hook that the deep part's floorplans found faulty (section
12.4) also ran when revision B's base layouts were made. Each base was
built again from its release commit, and its global routing stage was run
with the fixed hook, then routed again at the 0.10 reserve from its clock
tree stage (run 115). The table gives the edges over capacity.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Part
     - Released at 0.05
     - First route at 0.05
     - Fixed hook at 0.05
     - At 0.10
   * - 1.06 GHz
     - 0
     - 0
     - 0
     - 20
   * - 1.20 GHz grade
     - 3
     - 3
     - 3
     - 8
   * - Compact
     - 23
     - 24
     - 23
     - 34

The released counts were those of the second route, not the first: the
second route of the grade and of the compact part overflows too, so the
stale markers added nothing to its report, and the 1.06 GHz part's first
route had no overflow to leave markers.
13.4 Floorplans
---------------

Each part keeps its outline, its column order and its SRAM places, which
the floorplan check compares with the release's pins-and-outline DEF, and
takes its pins from that DEF (``flow/pins_from_def.tcl``), so that every
pin keeps its layer, shape and place. The methods of the compact and deep
parts were tried one at a time on the 1.06 GHz part through global
placement and global routing, with the tree's netlist and 4 threads (run
116). Candidate A is the tree's released flow with the released pins, and
each later candidate names its change from B. The revision B row is the
base layout of release 1.2 measured the same way (run 115). Overflow
counts the edges over capacity at the flow's 0.05 reserve and at 0.10,
placed setup is the worst ``clk`` slack at SS with ideal clocks, read-band
use is cell area over band area in the reference channel, the middle
column and the target channel, and the write-register columns give the
registers outside their channel and the longest write net at the clock tree
stage, for the reference and target buffers.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 9 11 16 10 9

   * - Cand.
     - Change
     - 0.05
     - 0.10
     - Setup (ps)
     - Read band (%)
     - Write regs out / longest (um)
     - Wire (mm)
   * - B rev.
     - release 1.2's base layout
     - 0
     - 20
     - -2.5
     - 71.5/60.4/67.8
     - 300, 312 / 155.0, 209.1
     - 497.1
   * - A
     - tree's flow, released pins
     - 11
     - 10
     - -7.8
     - 71.4/61.4/68.5
     - 291, 273 / 158.7, 190.0
     - 499.3
   * - B
     - A, write registers in bit order in their channels, accumulators
       below the pin bands
     - 9
     - 7
     - +18.7
     - 67.4/57.6/67.6
     - 0, 0 / 28.7, 28.5
     - 531.1
   * - C
     - B, read column gap 1.08 um
     - 10
     - 6
     - +2.6
     - 68.7/58.3/66.7
     - 0, 0 / 28.8, 30.6
     - 488.5
   * - D
     - B, rotate column 2.0 times the read band
     - 11
     - 15
     - +4.9
     - 63.3/55.7/64.7
     - 0, 0 / 28.1, 27.5
     - 520.6
   * - E
     - B, placement density 0.45
     - 21
     - 6
     - -6.7
     - 63.7/48.2/65.1
     - 0, 0 / 30.4, 38.1
     - 535.0
   * - F
     - D and C together
     - 17
     - 8
     - +41.5
     - 64.8/54.4/64.7
     - 0, 0 / 29.8, 28.3
     - 493.1
   * - G
     - B, rotate column 1.75 times the read band
     - 18
     - 14
     - +8.8
     - 66.3/55.1/66.6
     - 0, 0 / 34.6, 29.0
     - 514.7

The compact part keeps its released settings with the released pins (its
candidate c A). A wider read gap and a taller rotate column (c B, c C)
left 13 and 15 edges against c A's 10 (run 116), and the compact part's
channels have no room for the deep part's lower density, at 67% after
routing.

The edges that remain stand in one gcell column at the west face of the
reference inner SRAMs, over the read band, in every candidate but D and F.
There each SRAM's 256 read pins stand one to an M4 track, so the two
SRAMs' 512 escapes fill the band's M4 tracks and a fifth of them climb to
M6, the one horizontal layer over the SRAM, which also carries the
reference gather's 256 rotated outputs to the lanes in the middle column
and the grid's M6 pairs. A taller rotate column (D, G) moved some of the
crossing wires off the face but crowded the channel; a wider read gap (C)
and a lower density (E) did not change the face. Taking the M6 pairs out
of the pin bands, tried in runs 052 and 074, cut the edges but reached 0
in no draw and took the compact part's drop to 2.48% of 3%, so the
released grid stays. Candidate B is kept for the 1.06 GHz part and the
grade, with the fewest edges (9 at 0.05) and the best placed setup of the
candidates that meet the write-register target. No candidate of any part
reached 0 edges at 0.05, the own target, which revision B's 1.06 GHz base
met; the miss is listed with its figure in each part.

The grade takes the 1.06 GHz part's floorplan and settings whole. Its only
own setting is the scan enable's timing (``flow/grades/fast.mk``), for
the reason that section 9.3 gives; no path report of revision C gave a
reason for another.
13.5 Closure
------------

Each part was built to GDS with its kept floorplan and checked (run 117).
Two settings changed on the way, both taken from the compact part. The
result port's two clock gates each took one whole delay cell, which put
290 flip-flops 35 ps past the mean latency and the ``clk`` skew at 63.4 ps
(68.7 ps in the grade); the gates now keep the latency nearest the mean,
and a late ``aclk`` is trimmed by faster chain cells, which took the skew
to 34.5 and 49.4 ps and the gap between the clocks' means to -2.9 and
-3.4 ps. The own clock check held that gap to 30 ps where the target is
10 ps, and now holds 10 ps. The repairs after placement answer a small
change with a different draw: moving the eight tie-high cells beside their
gates cost the grade 10.2 ps of setup and changed the edge counts at 0.05
by up to 25 (run 117), so the tie-high cells stay where the placer puts
them, and a metal change of one bit routes one net of up to about 50 um.
The final figures are in section 13.8.

13.6 Revision B stays buildable
-------------------------------

Revision B has targets and build folders of its own (``mk/revb.mk``).
``make revb`` takes the release 1.5 commit's tree from this repository's
history into ``build/<part>_revb/src`` and runs that tree's own make
there, with none of this make's variables: the base layout from the part's
release commit (release 1.2, 1.3 or 1.4), revision B's change from its own
description and RTL, and the release 1.5 digests, wiring included. No
script of this tree takes part, so a later change to the flow cannot move
revision B. ``make eco`` and ``signoff/baeza_bms_eco.toml`` belong to
revision C: the change starts from revision C's release layout, which must
match its release 1.7 digest. Revision B's whole sign-off against its own
RTL is not repeated, because its inputs are those of release 1.6's sign-off
runs (104 to 106).

13.7 CI budget
--------------

At release 1.6 CI took 25.3 minutes alone, every step in sequence (run
114). The four early runs took 8.6 minutes, the released setting's bench,
mutants and coverage 5.9, the four placements 5.9 and the proofs and
checks the rest. The deep setting's bench, mutants and coverage take about
as long as the released setting's, so in sequence CI would take about 31
minutes. CI now runs six lanes side by side (``mk/ci.mk``): each RTL
setting's bench, mutants and coverage, two layout lanes at 4 threads, and
two lanes of proofs, checks and early runs, with each part's proof and
early run after its placement. The longest lane is a bench lane of about
6 minutes alone, and the layout and check lanes take 7 to 9 minutes of
work each, so the budget is 10 minutes on an idle machine, half the
20-minute aim. Alone in a clean clone of the release commit, CI took 6
min 57 s, the two bench lanes the longest at 6.3 and 6.6 minutes (run
129). At 15 cores the lanes use about 16 threads at their peak, and
the machine's memory peaked at 29.7 of 47 GB while both bench builds
compiled, beside other runs. CI prints each step's start, end and
minutes.

13.8 Final figures
------------------

Each part passed its whole sign-off from a clean clone of commit 316941c
(runs 119 to 121, ``make signoff --record``). The table gives revision C's
figures, with revision B's (runs 104 to 106) after the slash.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Figure
     - Limit or aim
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
   * - Setup at SS, ``func``
     - met; aim revision B's
     - +15.7 / +11.9 ps
     - +17.0 / +19.3 ps
     - +29.8 / +25.7 ps
   * - Setup at TT and FF
     - met
     - +101.2, +145.4 ps
     - +96.3, +131.8 ps
     - +114.3, +154.8 ps
   * - Hold at SS, TT and FF
     - met; aim revision B's at FF
     - +24.0, +11.4, +5.6 / +7.3 ps
     - +21.4, +13.5, +8.0 / +6.6 ps
     - +16.4, +8.5, +4.3 / +6.8 ps
   * - Shift setup at SS
     - met
     - +521.2 ps
     - +529.1 ps
     - +580.4 ps
   * - Workload power at SS
     - 40.0, 45.0, 40.0 mW; aim revision B's
     - 39.58 / 38.80 mW
     - 42.57 / 41.70 mW
     - 39.62 / 39.48 mW
   * - Static drop, VDD and VSS
     - at most 3%
     - 0.92%, 1.03%
     - 1.08%, 1.13%
     - 0.94%, 1.10%
   * - Placed cells, cell area, utilization
     -
     - 29,085; 4,407.2 um\ :sup:`2`; 53.4%
     - 28,637; 4,384.1 um\ :sup:`2`; 53.3%
     - 29,057; 4,385.3 um\ :sup:`2`; 67.1%
   * - Own ``clk`` skew at SS and FF
     - at most 60 ps
     - 34.5, 20.5 ps
     - 49.4, 39.8 ps
     - 40.4, 37.7 ps
   * - Mean ``clk`` minus ``aclk`` at SS and FF
     - within 10 ps
     - -2.9, +5.1 ps
     - -3.4, +6.8 ps
     - -3.9, +2.5 ps
   * - Port skew at the port registers (sign-off)
     - 47.15 ps (grade 41.65 ps)
     - 18.9 ps
     - 25.1 ps
     - 20.6 ps
   * - Global route, edges at 0.05 and 0.10
     - none at 0.05; aim none at 0.10
     - 11, 36 / 0, 20
     - 14, 10 / 3, 8
     - 10, 8 / 23, 34
   * - Write registers outside their channel, longest write net
     - none
     - 0, 0; 77.2 um / 300, 312; 249 um
     - 0, 0; 71.6 um / 288, 302
     - 0, 0; 75.0 um / 0, 0; 86.8 um
   * - Slices after routing
     - within 2 um, in bit order
     - 2,880 at 0.000 um, 0 breaks
     - the same
     - the same
   * - Spare cells
     - 1% to 2%, all free
     - 456, 1.57%, all free / 439 free
     - 456, 1.59%, all free / 439 free
     - 336, 1.16%, all free / 319 free
   * - Worst port margin of the views
     - within budget
     - +23.5 ps (``s_axi_arvalid`` hold, FF) / +7.5 ps
     - +22.5 ps (``fill_rsp_data`` setup, SS) / +28.8 ps
     - +25.8 ps (``s_axi_awvalid`` hold, FF) / +27.5 ps
   * - DRC, router markers, LVS, frozen pins and outline
     - none; clean; unchanged
     - 0, 0; passed; 0 changes
     - the same
     - the same

Where revision C ends worse than revision B, the causes are these. The
edges at 0.05 stand at the reference inner SRAMs' read pin face (section
13.4), and their count moves with the draw of the repairs. The power rises
in the logic class, 5.56 mW in the 1.06 GHz part against 4.83 mW at
release 1.1, while the SRAMs, flip-flops and clock are within 0.05 mW of
release 1.1's. Revision C has about 20 mm more wire (440 against 420 mm)
and 67 um\ :sup:`2` more cell area; the hold buffers kept at the SRAM
pins are not the cause (run 123a), and the rest was not traced. The
grade's setup at SS and the hold at FF of the 1.06 GHz and compact parts
are the draw's worst paths after the routed repair, each within its limit.
A hold margin of 10 ps in the routed repair took the 1.06 GHz part's hold
at FF to +7.6 ps at no cost in setup or power (run 123b); it came after
the release runs and is left for a later respin. Fewer than three
attempts were made on each of these aims.

13.9 Four parts from one checkout
---------------------------------

The table gives what ``make signoff`` builds for each part from release
1.7 on.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Part
     - Make variable
     - Design file and sign-off configuration
     - Layout of ``make signoff``
   * - 1.06 GHz
     - none
     - ``design.json``, ``signoff/baeza_bms.toml``
     - revision C, built from this tree and matched to its release 1.7
       digest
   * - 1.20 GHz grade
     - ``GRADE=fast``
     - ``designs/baeza_bms_fast.json``, ``signoff/baeza_bms_fast.toml``
     - revision C, the same way
   * - Compact
     - ``PART=compact``
     - ``design.json``, ``signoff/baeza_bms_compact.toml``
     - revision C, the same way
   * - Deep-buffer
     - ``PART=deep``
     - ``designs/baeza_bms_deep.json``, ``signoff/baeza_bms_deep.toml``
     - built from this tree and matched to its release 1.6 digest

Revision B of the three released parts is built by ``make revb`` with the
same make variables, in ``build/<part>_revb`` (section 13.6). The released
setting's netlist is proved equal to revision B's RTL with its ``ID``
fields set to revision C's values, and different from revision B's RTL as
released in exactly ``s_axi_rdata[0]``, ``[8]`` and ``[9]`` (``make
equiv-revision-b``).

14 Revision C, second layout drop
=================================

Release 1.7's revision C layouts passed sign-off, but fell behind revision
B on the global-route target and on several aims, and their static drop
exceeded the share that the integration notes gave the block at each
part's first release. Release 1.8 lays the three released parts out
again from the same RTL. The ``ID`` value, the outlines, the pins, their
order and the abstract LEF stay as released at 1.7, and the Liberty views,
netlist, SPEF and GDS are new. The deep-buffer part keeps its release 1.6
layout.

14.1 What changes
-----------------

The table lists what release 1.8 changes against release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.7
     - Release 1.8
   * - RTL, ``ID``
     - revision C, 0xB0000200
     - the same
   * - Outline, pins, pin order, abstract LEF
     - as released
     - the same
   * - Power grid
     - M7 pairs every 21.6 um, M6 pairs every 10.8 um everywhere
     - M7 pairs every 10.8 um; no M6 strap over the reference inner SRAMs'
       read band; M8, M9 and the supply pins unchanged
   * - Metal revision tie cells
     - left by the placer, up to 32.6 um from their gates
     - beside their gates, checked within 5 um
   * - Routed hold margin
     - 8 ps in every part
     - per part, from its own shortfall (section 14.3)
   * - Netlist, Liberty, SPEF, GDS
     - release 1.7's
     - new
   * - Metal changes
     - from release 1.7's layout
     - from release 1.8's layout; release 1.7's stay buildable

A change of RTL raises the RTL revision in ``ID``, and a new layout of
unchanged RTL keeps it, so release 1.7's and release 1.8's layouts read
0xB0000200 alike, and their release digests tell them apart. A chip
takes all of a part's views from one release, and a metal change starts
from the layout of the release that the chip took. ``make rel17``
rebuilds release 1.7's layouts from their release commit in folders of
their own (``build/<part>_1.7``), and that release's own ``make eco``
runs there, as ``make revb`` does for revision B.

14.2 Traces
-----------

Each cause was traced on release 1.7's builds against revision B's,
before any candidate was built.

Power (run 131). The 1.06 GHz part's 0.78 mW rise sits on the 512 fill
select nets, each of which drives one write register in each buffer's
channel and switches on every fill return. With the write registers in
their channels beside the ``wd_in`` pins, those nets grew from 22.7 to
100.1 mm with 845 repair buffers against 70 (+1.03 mW), while the write
nets to the SRAMs shrank from 91.1 to 35.9 mm (-0.29 mW). The table gives
the breakdown by net group.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Net group
     - Wire, release 1.7 against B
     - Power, release 1.7 against B
   * - Fill return (select nets)
     - +69.4 mm
     - +0.899 mW
   * - Write nets
     - -55.2 mm
     - -0.285 mW
   * - Rotated outputs
     - +2.8 mm
     - +0.062 mW
   * - Read nets
     - +3.9 mm
     - +0.046 mW
   * - Clock tree, port gates, scan, other logic
     -
     - +0.058 mW

Global route (run 132). Every edge over capacity at 0.05 in release 1.7
is M6, horizontal, on the gcell line at the west face of the reference
buffer's inner SRAMs, over the read band. Over an SRAM, M6 is the only
horizontal signal layer, and that line carries 1,139 tracks against
1,181 in release 1.7 and 1,142 in revision B, two thirds of the band's
use being the rotated outputs and a fifth the read nets. The grid's M6
pairs take 24 tracks in the band. Revision B's zero edges in the 1.06 GHz
part were one draw on an equally full line.

Paths (run 133). The worst setup paths at SS run from ``fill_req_ready``
or ``fill_rsp_data`` into the request port and capture registers, set by
the port budget, the hold buffers at the input and a port gate's clock
ahead of the mean. The worst hold paths at FF are scan hops and port
inputs at an input delay of 0, and one path in the 1.06 GHz part between
two clock gates 44 ps apart.

Drop (run 134). The worst drop stands at the clock gates and tree
buffers at the SRAM pin faces, in the middle of a 21.6-um gap between M7
straps, where the current runs along M6 and M5. With an M7 pair in every
10.8-um gap, the power grid's analysis of release 1.7's layouts put every
part within its share.

14.3 Flow changes
-----------------

The tie cells and the hold margins went into the flow before the first
candidate.

- Each bit's tie-low and tie-high cells are placed on the rows of its AND
  gate, found by instance name, before legalization, and ``make
  tie-cells`` fails a cell more than 5 um from its gate (32.6 um in
  release 1.7). ``TIE_CELL_DRAW`` picks the sides and a gap of up to two
  sites, which draws the repairs anew.
- The routed hold margin is each part's aim at FF plus its own shortfall
  below the margin: 8 ps in the grade (aim +8.0 ps, none at 8 ps) and 11
  ps in the compact part (aim +6.8 ps, shortfall 3.7 ps at 8 ps). The 1.06
  GHz part started at 10 ps (shortfall 2.4 ps at 8 ps), and its first
  chosen layout fell 3.2 ps short at 10 ps, so it takes 11 ps (+8.0 ps at
  FF there, with setup and power unchanged; 12 ps gave +8.8 ps). The deep
  part keeps 8.
- M7 straps stand every 10.8 um (``PDN_M7_PITCH``), which keeps each
  part's drop within its share (section 14.5).
- The M6 straps whose centre lies in the read band of the reference inner
  SRAMs are cut over the SRAM with their vias (``GRID_M6_CLEAR``). The
  SRAMs keep their M5 straps, which reach the M6 straps above and below the
  band. The grade and the compact part cut 1.5 um past each face
  (``GRID_M6_CLEAR_MARGIN``), since a strap end in the gcell at the face
  still takes its tracks.

14.4 Candidates
---------------

Each candidate was judged at global routing over several draws of the
repairs, and the routed ones by sign-off's slack, power and drop checks
(run 135). The table summarises the edges over capacity at 0.05.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16 16

   * - Cand.
     - Change, and the trace it comes from
     - 1.06 GHz median (range)
     - Grade median (range)
     - Compact median (range)
   * - base
     - released floorplan, tie cells, per-part hold margin
     - 16 (11-31)
     - 22 (15-30)
     - 18.5 (17-20)
   * - A
     - rotate column raised by half the band, where the line has 31 free
       tracks (global route)
     - 26, one draw
     -
     -
   * - B
     - reference write registers in rows south of the band, nearest the
       fill select cells (power)
     - 6, one draw
     -
     -
   * - C
     - M7 every 10.8 um (drop)
     - 15.5 (9-17)
     -
     - 32 (23-49)
   * - D
     - C and the M6 straps cut over the read band at the reference inner
       SRAMs' edges (global route)
     - 2.5 (0-21)
     - 28.5 (25-45)
     - 33.5 (25-35)
   * - E
     - D and B
     - 27.5 (6-42)
     -
     -
   * - F
     - D at both buffers' inner SRAMs
     - 16 (13-20)
     -
     -
   * - G
     - D cut 1.5 um past the faces, 12 draws
     - 12 (0-42)
     - 13 (0-22)
     - 16.5 (0-33)

The draw moves the count over a wider range than any setting moves its
median, and no setting reached a median of 0. The cut frees five strap
rows while the edges stand one track over in most of the band's rows, so
it lowers the count without taking the line below capacity. The write
registers south of the band drew 0.21 and 0.10 mW more than D at the same
draws, against an estimate of 0.29 mW less, so they were not kept. The
release takes setting D in the 1.06 GHz part at draw 1 and setting G in
the grade at draw 8 and in the compact part at draw 9, draws that routed
with no edge over at 0.05; each part's settings name its draw, so that
every rebuild gives the same layout. Draw 0 of D also had none, but left
clk's mean latency 11.1 ps after aclk's at FF and 8.1 ps ahead at SS, so
no trim of the aclk chain meets the own 10-ps target at both corners;
draw 8 of G missed hold at SS on ``fill_rsp_valid`` by 1.2 ps, and hold
margins of 13 and 15 ps did not reach that path.

14.5 Final figures
------------------

Each part passed its whole sign-off from a clean clone (runs 136 to 138,
``make signoff --record``). The table gives release 1.8's figures, with
release 1.7's (runs 119 to 121) and revision B's (runs 104 to 106) after
the slashes.

.. list-table::
   :header-rows: 1
   :widths: 24 12 22 21 21

   * - Figure
     - Aim
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
   * - Setup at SS, ``func``
     - the better of 1.7 and B
     - +28.7 / +15.7 / +11.9 ps
     - +22.5 / +17.0 / +19.3 ps
     - +18.5 / +29.8 / +25.7 ps (missed)
   * - Hold at FF, ``func``
     - the better of 1.7 and B
     - +15.2 / +5.6 / +7.3 ps
     - +8.3 / +8.0 / +6.6 ps
     - +9.0 / +4.3 / +6.8 ps
   * - Workload power at SS
     - revision B's
     - 39.45 / 39.58 / 38.80 mW (missed)
     - 42.67 / 42.57 / 41.70 mW (missed)
     - 39.60 / 39.62 / 39.48 mW (missed)
   * - Drop, VDD and VSS
     - the share
     - 0.825%, 0.752% (share 0.89%, 0.98%)
     - 0.940%, 0.844% (0.99%, 1.06%)
     - 0.777%, 0.812% (1.14%, 1.02%)
   * - Edges at 0.05 and 0.10
     - 0 and 0
     - 0, 49 / 11, 36 / 0, 20 (0.10 missed)
     - 0, 6 / 14, 10 / 3, 8 (0.10 missed)
     - 0, 8 / 10, 8 / 23, 34 (0.10 missed)
   * - Wire length
     -
     - 446.8 / 440.2 / 420.4 mm
     - 442.6 / 432.3 mm
     - 452.5 / 446.9 mm
   * - Placed cells, cell area
     -
     - 30,352, 4,471.5 um2
     - 29,425, 4,436.5 um2
     - 28,973, 4,379.2 um2

The misses and their causes are these.

- Power. The fill select nets into the write registers cost about 1 mW
  against revision B (run 131), and the write registers stay in their
  channels by the own target. The one attempt at that cause drew more. The
  1.06 GHz part and the compact part draw 0.13 and 0.02 mW less than
  release 1.7, and the grade 0.10 mW more, with 10 mm more wire.
- The compact part's setup. Its worst paths run from ``fill_req_ready``
  into the request port registers through seven cells (an AO222 or AO332
  select of 54 to 57 ps), with the port gate's clock 31 ps ahead of the
  mean, where release 1.7's ran through five. The draw of the repairs
  built that cone, and no draw was chosen for setup.
- Edges at 0.10. The same M6 line is over by a track in more rows at the
  larger reserve; the 1.06 GHz part's draw has 49 edges, against 36 in
  release 1.7.

14.6 Worst paths
----------------

The table gives the worst setup path at SS and the worst hold path at FF
of each part's release 1.8 sign-off, against release 1.7's (run 133).

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 32 32

   * - Part
     - Check
     - Slack 1.8 / 1.7
     - Release 1.8
     - Release 1.7
   * - 1.06 GHz
     - setup
     - +28.7 / +15.7 ps
     - ``fill_req_ready`` to ``u_request_port.y_q[15]``: port budget, port
       gate skew
     - ``fill_req_ready`` to ``surface_q[0]``, the same cause
   * - 1.06 GHz
     - hold
     - +15.2 / +5.6 ps
     - ``fill_req_ready`` to ``surface_q[5]``: input at delay 0
     - stage 10's tag to the result's, two clock gates 44 ps apart
   * - Grade
     - setup
     - +22.5 / +17.0 ps
     - ``fill_rsp_data[422]`` to its capture register: port budget, hold
       buffers, capture gate 41 ps ahead
     - ``fill_rsp_data[72]``, the same cause with the gate 62 ps ahead
   * - Grade
     - hold
     - +8.3 / +8.0 ps
     - scan hop in the command queue, 27 ps of skew
     - scan hop from ``error_q``, 29 ps of skew
   * - Compact
     - setup
     - +18.5 / +29.8 ps
     - ``fill_req_ready`` to ``y_q[12]``, seven cells
     - ``fill_rsp_data[94]`` to its capture register
   * - Compact
     - hold
     - +9.0 / +4.3 ps
     - scan hop from the fill capture to an accumulator, 32 ps of skew
     - ``cmd_data[65]`` at input delay 0, no hold buffer

Run 136 lists the five worst of each.

15 Revision D: the AXI reset repair
===================================

Revision D repairs the AXI reset of all four parts. A held read beat or
write response stayed valid for up to two ``aclk`` edges after
``aresetn`` fell, against the AXI standard's reset rule (AMBA AXI and ACE
Protocol Specification, section A3.1.2), and with a two-edge pulse sampled
one edge late a master already out of reset could take it. The RTL
changes, so every part is laid out again in release 1.9, in its released
outline and pins, and ``ID`` takes the next RTL revision.

15.1 What changes
-----------------

The table lists what release 1.9 changes against release 1.8 (released
parts) and release 1.6 (deep-buffer part).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Before
     - Release 1.9
   * - RTL
     - ``s_axi_rvalid`` and ``s_axi_bvalid`` masked by the synchronized
       ``aresetn``
     - masked from the pin's fall by a response enable (section 15.2)
   * - ``ID``
     - 0xB0000200, deep part 0xB0010100
     - 0xB0000300, deep part 0xB0010200
   * - Outline, pins, pin order, abstract LEF
     - as released
     - the same
   * - Power grid
     - released parts as release 1.8; deep part M7 every 21.6 um
     - the released parts' M6 cut reaches 1.5 um past the SRAM faces in
       every part; the deep part takes M7 every 10.8 um and the cut over
       both buffers' inner SRAMs
   * - Layout draw
     - tie cell draws 1, 8 and 9 at the placer's own start
     - placement draws 1, 6, 7 and 4 of the four parts, with tie cell
       draws 1, 5 and 9 (section 15.4)
   * - Global route at 0.05
     - no edge over in any part
     - none in the grade and the compact part; 6 edges in the 1.06 GHz
       part and 1 in the deep part, with free tracks, which the flow lets
       through and ``signoff/pending`` lists
   * - Own checks
     -
     - the drop against the published share (``make drop-share``), the
       response enable (``make reset-hold``), and in CI the proof of the
       placed netlist (``make equiv-placed``)
   * - Netlist, Liberty, SPEF, GDS
     - release 1.8's and 1.6's
     - new in all four parts

15.2 The response enable
------------------------

``s_axi_rvalid`` and ``s_axi_bvalid`` take an enable from the AXI reset
synchronizer, which is the AND of three terms:

- the pin, which holds it at 0 while the pin is low, with no clock edge;
- the synchronized reset, from just after E2 until just after R2;
- the last stage of a second two-flop synchronizer of the pin on ``clk``.

The third term covers the time from the pin's rise to E2. Its first stage
samples on ``clk`` and its second on ``aclk``. A pin that is low at two
``aclk`` edges is low at the ``clk`` edge between them, so the second
stage has fallen at the second of those edges, before the pin can rise,
and it rises no earlier than the ``aclk`` edge at which the synchronized
reset falls. The enable therefore changes only at ``aclk`` edges or with
the pin, and its paths to the ports are ordinary ``aclk`` paths, with no
timing exception. Every other output, the tag clears, the enables of the
clock gates and every D input stay behind the synchronized reset, and in
test mode the pin alone acts.

Taking the third term from the first flip-flop of the ``aclk``
synchronizer closes the same gap, but that flip-flop then feeds logic,
which sign-off's synchronizer rule refuses. Both stages on ``clk`` pass
that rule but give the last stage half an ``aclk`` period to the ports,
which the views cannot carry as an exception (run 147). The reset reach
check allows ``aresetn`` exactly its two first stages and the two ports,
and the pin's own path to the ports stays within the one-period bound of
every path from ``aresetn``.

The bench's ``reset_axi_hold`` test holds a beat and a response and lowers
the pin at ten points of a cycle, with the core busy and idle, and samples
both valids every picosecond from the fall. ``make reset-hold`` runs the
synchronizer alone against 96 legal pulses with each first stage also
sampling one edge late, where an enable from the pin and the synchronized
reset alone fails 30 of them and one whose first stage samples on ``aclk``
fails 15.

15.3 Checks added
-----------------

The integration notes publish each part's share of the static drop, from
which the SoC sizes its grid, while sign-off holds the block only to 3% per
rail. ``make drop-share`` reads each rail's drop from sign-off's report and
fails above the share, in ``make signoff`` and after the metal change's
sign-off. Release 1.6's deep part was 0.0014% over its VSS share (0.73143%
against 0.73%), so release 1.9 gives it the released parts' M7 pitch.

CI proved the synthesized netlist, while its flow then swaps every
flip-flop for a scan cell and stitches the chains. It now proves the
netlist of each part's global placement against the RTL, with ``scan_en``
held at 0 and the scan outputs taken off, and a self-test breaks a D pin
and two scan enables in copies that must each fail at the bit that the
flip-flop drives.

15.4 Layouts
------------

The new netlist moved every part's global route, and the revised enable
(section 15.2) moved it again. Every edge over at 0.05 stood in the gcell
column at an SRAM face in the read band, where the line of M6 across the
reference inner SRAMs stands at capacity (section 14.2), with free tracks.
A draw of global placement moves the route further than a draw of the tie
cells, so each part was drawn over 9 to 11 placement draws, and each
part's settings name its draws (run 147).

- The cut of the grid's M6 straps reaches 1.5 um past the SRAM faces in
  every released part, since a strap end in the gcell at the face still
  takes its tracks and the 1.06 GHz part's edges stood in that gcell.
- The grade takes placement draw 6 and the compact part placement draw 7,
  the only draws of each with no edge over at 0.05 besides the grade's tie
  cell draw 1.
- The 1.06 GHz part had 6 to 20 edges over in eleven draws and the deep
  part 1 to 22 in nine. Release 1.9 took the draws with the fewest, 6 and
  1, and let them through to detailed routing; release 1.10 lays both
  parts out again (section 16).
- The deep part takes M7 every 10.8 um for its drop share. That
  overflowed both buffers' channels at the read band (13 edges), and the
  M6 cut over both buffers' inner SRAMs took it to a few.

No setting of release 1.9 took the line below capacity, so its count at
0.05 was a property of the draw.

15.5 Final figures
------------------

Each part passed its whole sign-off from a clean clone (runs 148 to 151,
``make signoff --record``, the deep part's own checks aside). The 1.06 GHz
part and the compact part then passed sign-off's release bars on the same
builds (runs 152 and 155); the grade's and the deep part's release runs
were killed when memory ran out and are open. The table
gives release 1.9's figures against the release that each part replaces,
with the aims of section 14.5.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
     - Deep-buffer part
   * - Setup at SS, ``func``
     - +25.3 ps (1.8: +28.7)
     - +14.9 ps (1.8: +22.5; aim +19.3, missed)
     - +27.6 ps (1.8: +18.5; aim +29.8, missed)
     - +21.5 ps (1.6: +25.5)
   * - Hold at FF, ``func``
     - +8.0 ps (1.8: +15.2)
     - +7.2 ps (1.8: +8.3; aim +8.0, missed)
     - +10.1 ps (1.8: +9.0)
     - +5.9 ps (1.6: +6.9)
   * - Workload power
     - 39.38 mW (1.8: 39.45)
     - 42.39 mW (1.8: 42.67)
     - 39.56 mW (1.8: 39.60)
     - 39.98 mW (1.6: 40.28)
   * - Drop, VDD and VSS
     - 0.81%, 0.80%
     - 0.90%, 0.82%
     - 0.82%, 0.82%
     - 0.57%, 0.61%
   * - Edges at 0.05
     - 6, with free tracks
     - 0
     - 0
     - 1, with free tracks

The worst setup paths run from the texel cache port into the request
port registers (``fill_req_ready``, 1.06 GHz and compact parts) and into
the fill capture (``fill_rsp_data[445]``, grade), as in release 1.8. The
worst hold at FF is a scan hop in the grade and the compact part, and in
the 1.06 GHz part the AXI domain's target surface into the command queue,
which carries the 25 ps allowed between the two clocks. The grade loses 7.6 ps of setup
against release 1.8 on its draw, which the flow's own report of the
routed candidate put at +21.1 ps. The deep part's mean latencies stand
24.8 ps apart at FF, which the routed balance, made at SS alone, does not
see.

16 Release 1.10: the 1.06 GHz part's and the deep part's layouts
=================================================================

Release 1.9 left own targets missed that release 1.8 met: gcell edges over
capacity at the flow's 0.05 reserve in the 1.06 GHz part (6) and the deep
part (1), which the flow let through, and in the deep part the mean
latencies of ``clk`` and ``aclk`` 24.8 ps apart at FF and 2.01% of its
cells in spare groups. Release 1.10 lays those two parts out again from
the same RTL, so ``ID`` stays 0xB0000300 and 0xB0010200, with the released
outlines, pins and abstract LEFs. The grade and the compact part keep
release 1.9's layouts, which meet every own target, and take release
1.9's digests into release 1.10. The flow stops on any edge over at 0.05
again, and ``make signoff`` with it (``make grt-check``).

16.1 The 1.06 GHz part: wires kept off the pin face
---------------------------------------------------

All six of release 1.9's edges stood in the gcell column that holds the
reference inner SRAMs' west face, where the SRAM takes M2 and M4 and M6
is the only horizontal layer (8 tracks a gcell against 9 wires). A third
of the M6 wires through that column were not the rotated outputs that
cross the SRAM but hops of wires to the face's own pins, which ran up or
down on M5 just inside the face and stepped across on M6 into the pin's
gcell. Global routing keeps M5 and M7 off a strip 4 um inside the face
over the read band (``GRT_FACE_KEEPOUT``), so those wires run in the
channel and reach their pins on M4 from the west; at 2 um three edges
were left. Placement draw 1 then routes with no edge over at the flow's
first route; draws 2 and 3 left 1 and 24, with draw 3's in the channel and
at the target buffer's face, so the count still moves with the draw.

16.2 The deep part: clocks at both corners, spares, read columns
-----------------------------------------------------------------

The routed balance of ``aclk`` against ``clk`` trimmed the chain of
delay cells on ``aclk``'s root at SS alone. The ``clk`` tree spans the
deep part's larger die on long wires, whose delay scales less from SS to
FF than the chain's cells, so ``aclk`` came out earlier at FF. The chain
is built of LVT buffers, which scale from SS to FF as 1.73 against RVT's
1.85 (BUFx4 at 20 ps and 11.5 fF), and the balance judges each change by
the larger of the two corners' gaps, reading FF from the early arrivals
with the SDC's derates. At the chosen draw the two corners' gaps came to
within 6.5 ps of each other, against 19.2 ps at release 1.9.

The spare groups stand 32 um apart instead of 28, which puts 1.71% of the
cells in them, within the own target of 1% to 2%.

The deep part's edges over at 0.05 stand in the channels' read columns,
not at the SRAM faces: each read register's bank select takes two SRAMs'
read bits from each side, so one side's bits cross the column wherever the
selects stand, and at the read band the column carries about 12 wires a
gcell row on M4 and M6 against 15 to 20 tracks, over capacity at a few
rows. The face keep-out, the M6 straps cut over the read and rotate
columns, and M2 counted over the slice columns at a reserve of 0.8 (the
detailed router carries 3.4 M2 wires a gcell row across them) left 2, 3
and 132 edges; eight placement draws left 1 to 15, and those with 1 and 2
missed setup at the fill port or the views' port budgets. The part goes
on with the 6 edges of draw 8, which passes every other check, so it is
not signed off (``signoff/pending``). A fix at the cause would move the
bank selects and the read registers of each side apart, which is a change
of the slice placement that release 1.10 does not make.

16.3 Final figures
------------------

The 1.06 GHz part passed its whole sign-off from a clean clone (run 160)
and the release bars on the same layout (run 162); its metal change of bit
0 passed its own sign-off (run 161). The deep part's ``make signoff``
stopped at ``make grt-check``, and the rest of it passed by hand in the
same clone (run 163). The table gives release 1.10's figures against
release 1.9's, with the aims of section 14.5 for the 1.06 GHz part.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - 1.06 GHz part
     - Deep-buffer part
   * - Setup at SS, ``func``
     - +18.3 ps (1.9: +25.3; aim +15.7)
     - +3.8 ps (1.9: +21.5)
   * - Hold at FF, ``func``
     - +9.5 ps (1.9: +8.0; aim +7.3)
     - +5.5 ps (1.9: +5.9)
   * - Workload power
     - 39.50 mW (1.9: 39.38; aim 38.80, missed)
     - 40.13 mW (1.9: 39.98; limit 42.0)
   * - Drop, VDD and VSS
     - 0.82%, 0.80% (share 0.89%, 0.98%)
     - 0.63%, 0.64% (share 0.63%, 0.73%)
   * - Mean latency of ``clk`` minus ``aclk``, SS and FF
     - -9.2, +1.0 ps
     - -3.1, +5.3 ps (1.9: +5.6, +24.8)
   * - Spare cells
     - 456, 1.59%
     - 648, 1.71% (1.9: 756, 2.01%)
   * - Edges at 0.05 and 0.10
     - 0 and 36 (1.9: 6, not measured)
     - 6 and 4 (1.9: 1, not measured), missed
   * - Worst port margin of the views
     - 26.1 ps (1.9: 34.0)
     - 3.9 ps (1.9: 7.1)

The 1.06 GHz part's worst setup path runs from ``fill_req_ready`` into the
request port registers, as at release 1.9, and its worst hold at FF is a
scan hop in the adder tree. The deep part's worst setup and hold paths are
both the fill return's inputs into the capture registers (``fill_rsp_data``),
whose branch of the tree comes later against the views' balanced latency
at FF than at SS, so their input paths carry hold cells that cost setup at
SS; its drop on VDD stands at its share within 0.0019%.
