.. ============================================================================
.. integration.rst
.. Notes for instantiating the Baeza-BMS hard macro
.. ============================================================================

=================================
Baeza-BMS integration notes
=================================

1 Block
=======

Baeza-BMS is delivered as one hard macro, ``baeza_bms``, on ASAP7. The SoC
instantiates it four times, once per texture unit. Each copy is identical and
needs its own clocks, resets, texel cache port, command source and AXI4-Lite
slot. The block comes in four parts: the 1.06 GHz part, the 1.20 GHz grade
(section 11), the compact part (section 12) and the deep-buffer part
(section 14). The first three are revision D, an all-layer respin in
their released outlines and pins with the AXI reset repaired (section
17), which software tells from revisions A to C by the ``ID`` register;
the deep-buffer part, laid out again from the same RTL, reads an ``ID`` of
its own. Release 1.10 lays the 1.06 GHz part and the deep-buffer part out
again from that RTL (section 18). The table lists what each instance must
be given.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Each instance
   * - Clocks
     - ``clk`` at 943 ps and ``aclk`` at 1886 ps, divided from the same
       ``clk`` and in phase with it at the pins (section 4)
   * - Resets
     - ``rst_n`` and ``aresetn``, each held low for two rising edges of its
       running clock (section 5)
   * - Texel cache
     - one request and return port on the south edge
   * - Commands and results
     - one command source and one result sink on the west edge
   * - Registers
     - one AXI4-Lite slave slot and one interrupt line on the north edge
   * - Test
     - eight scan inputs and outputs, ``scan_en`` and ``scan_mode`` on the
       west edge, the last two held at 0 in functional use
   * - Power
     - VDD and VSS on the M9 straps of the block (section 3)

2 Outline and pins
==================

The block is a rectangle of 208.170 x 160.110 um with its long edge south.
Its rows and straps stop 2.16 um inside the outline. Signal pins are on M4
along the west edge and on M5 along the north and south edges, within the
M1 to M7 signal stack, and each lies on the outline with 0.084 um of depth.
The abstract obstructs M1 to M9 over the whole outline, so the SoC routes no
wire across the block.

Pins are placed by interface and, within a bus, in bit order. The table
gives each edge from its start: south and north from west to east, west from
north to south. The spans are those of the LEF read back by ``make
views-check`` in run 056.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 15 15

   * - Edge
     - Layer
     - Ports, in order
     - Pins
     - Span (um)
   * - South
     - M5
     - ``fill_rsp_data[0]`` to ``[255]``
     - 256
     - 2.364 to 95.676
   * - South
     - M5
     - ``fill_req_valid``, ``fill_req_ready``, ``fill_req_surface``,
       ``fill_req_x``, ``fill_req_y``, ``fill_rsp_valid``,
       ``fill_rsp_ready``, ``fill_rsp_error``
     - 45
     - 96.012 to 112.140
   * - South
     - M5
     - ``fill_rsp_data[256]`` to ``[511]``
     - 256
     - 112.524 to 205.836
   * - West
     - M4
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 98
     - 157.644 to 100.188
   * - West
     - M4
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 18
     - 99.612 to 89.532
   * - West
     - M4
     - ``res_valid``, ``res_ready``, ``res_error``, ``res_tag``,
       ``res_sum``
     - 147
     - 88.956 to 2.460
   * - North
     - M5
     - AXI write channels: ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 56
     - 3.036 to 99.228
   * - North
     - M5
     - ``aresetn``, ``aclk``, ``clk``, ``rst_n`` at the centre
     - 4
     - 102.108 to 105.084
   * - North
     - M5
     - AXI read channels: ``s_axi_ar*``, ``s_axi_r*``, then ``irq``
     - 51
     - 109.068 to 205.068

No standard cell or other macro may be placed within 2.16 um of the outline,
the block's own margin, so that the SoC's wires can reach every pin from
outside. Two copies therefore stand at least 4.32 um apart. The 263 pins of
the west edge and the 557 of the south edge leave on one layer each, so the
routing channels in front of those edges must be sized for them.

3 Power
=======

The supply pins are VDD and VSS on M9, as straps that run north to south
over the core. The table gives their positions. The SoC connects by running
its own M9 straps over these, at the same positions and pitch, or by landing
on them from its M9 grid, and never through M8, which the block obstructs.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - Pin
     - Straps
     - Width
     - Pitch
     - Position
   * - VDD
     - 10
     - 1.6 um
     - 21.6 um
     - x = 6.76 um + n x 21.6 um, y = 2.151 to 157.959 um
   * - VSS
     - 9
     - 1.6 um
     - 21.6 um
     - x = 17.56 um + n x 21.6 um, y = 2.151 to 157.959 um

The block has its own grid of M1 and M2 rails, M5, M6 and M7 straps and an
M8 and M9 mesh, and M8 and M9 above it carry that grid only. Static drop is
limited to 3% of the supply per rail, at SS with each SRAM counted at 2 mW,
and the drop inside the block adds to the drop of the SoC's grid up to the
M9 pins. The table gives the block's own share, measured by sign-off with
ideal supplies on the M9 pins, and the share left to the SoC.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Rail
     - Inside the block
     - Left to the SoC
     - Run
   * - VDD
     - 0.89% (5.6 mV)
     - 2.11% (13.3 mV)
     - 056
   * - VSS
     - 0.98% (6.2 mV)
     - 2.02% (12.7 mV)
     - 056

The block draws 38.80 mW on the testbench's workload at SS (run 056), of
which 16.0 mW is the SRAMs' specified 2 mW each. These figures rest on the
SRAM's typical-only model and are estimates.

4 Clocks
========

``clk`` runs at 943 ps. ``aclk`` must be ``clk`` divided by two, with its
rising edges on every other rising edge of ``clk``. The block times every
path between the two clocks as synchronous and has no synchronizer between
them, so the SoC must balance the two pins. The table gives the limit on the
skew between them, which the block's constraints carry as extra setup and
hold uncertainty on every path between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Limit at the macro's pins
     - Slow corner (SS)
     - Fast corner (FF)
   * - Skew between the rising edges of ``clk`` and ``aclk``, either sign
     - 25 ps
     - 25 ps

The limit covers the separate delay of the two clocks outside the block,
including its on-chip variation (for example 5% of 250 ps of unshared
insertion delay).

The timing views are written against the clock pins, with the block's own
insertion delay inside them. Each view gives it as the maximum clock tree
path of the clock pin, and the tree builder balances the pin by the mean of
its rise and fall values at zero slew. The table gives those values and,
for comparison, the mean latency of the block's registers from the netlist
and SPEF. Port budgets count from that mean.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Corner
     - Clock
     - Balanced insertion delay
     - Clock tree path, min to max
     - Register mean, netlist
     - Run
   * - SS
     - ``clk``
     - 315.0 ps
     - 153.0 to 320.8 ps
     - 269.6 ps
     - 056
   * - SS
     - ``aclk``
     - 364.3 ps
     - 279.7 to 391.1 ps
     - 306.8 ps
     - 056
   * - FF
     - ``clk``
     - 174.7 ps
     - 85.5 to 177.3 ps
     - 150.6 ps
     - 056
   * - FF
     - ``aclk``
     - 178.1 ps
     - 144.2 to 182.3 ps
     - 158.0 ps
     - 056

Balancing each pin by its own insertion delay puts ``aclk`` 49.3 ps after
``clk`` at SS and 3.4 ps after it at FF, which breaks the 25 ps limit at
SS. Balancing ``aclk`` to the same pin arrival as ``clk`` leaves the whole
limit to the SoC. The balanced insertion delay of ``clk`` is 45.4 ps (SS)
and 24.1 ps (FF) above the register mean, so a SoC register
balanced to the view is clocked that much after the block's registers on
average. Section 7 counts this in.

5 Resets
========

``rst_n`` and ``aresetn`` may be asserted and released at any time. Each
passes a two-stage synchronizer inside the block in both directions, so the
block enters reset at the second rising edge of its clock after the pin is
sampled low and leaves it likewise. Until then its ports go on completing
transfers, which the reset then drops. ``s_axi_rvalid`` and ``s_axi_bvalid``
are the exception: they fall with ``aresetn`` at once and stay 0 until the
block leaves reset, as the AXI standard's reset rule asks, so no read data
or write response is taken after the pin falls (interface specification,
section 8). The SoC must hold each pin low for at least two rising edges of
its clock, with the clock running, and keep ``clk`` running while
``aresetn`` is low. The table gives the resulting minimum pulse.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Pin
     - Clock
     - Minimum low pulse
   * - ``rst_n``
     - ``clk``
     - two periods, 1886 ps
   * - ``aresetn``
     - ``aclk``
     - two periods, 3772 ps

``rst_n`` reaches only the first flip-flop of its synchronizer. ``aresetn``
reaches the first flip-flop of its synchronizer on ``aclk``, the first of a
second synchronizer on ``clk`` and, through one gate each, ``s_axi_rvalid``
and ``s_axi_bvalid``. Every path from a pin is bounded by one period of its
clock (943 ps and 1886 ps, with no hold relation).

When ``rst_n`` is asserted, the texel cache must drop every fill request of
this block that it has not yet returned, including those that it accepts
until the block enters reset. A return that arrives after a core reset
cannot be told apart from a return for a new request.

In test mode (``scan_mode`` = 1) the reset pins act directly on the logic.

5.1 Leaving test mode
---------------------

In test mode the two flip-flops of each reset synchronizer are scan cells
and hold chain data, so the block returns to functional operation by the
sequence below, with both clocks running.

1. Assert ``rst_n`` and ``aresetn`` while ``scan_en`` is still 1. The
   handshake outputs and ``irq`` go to 0 at once.
2. Set ``scan_en`` to 0 at the next ``clk`` edge or later, so that no edge
   runs the logic from the chain contents out of reset.
3. Hold both pins low for at least two rising edges of each pin's clock
   with ``scan_en`` at 0, so that each synchronizer holds the low level.
4. Set ``scan_mode`` to 0. The change is asynchronous, and it is safe only
   here, because the reset of each domain then comes from a pin and a
   synchronizer that are both low.
5. Switch the clocks to their functional rates, and hold both pins low for
   at least two more rising edges of each clock.
6. Release the pins as for any reset (interface specification, section 8).

The SoC must ignore every output of the block from the start of test mode
until step 1. The SRAM contents are undefined after a scan test, and the
reset clears every footprint tag, so no test data is used afterwards.
``make scan-func`` runs this sequence on each part's routed netlist after a
shift through every chain, and then the bench's functional tests.

6 Port budgets
==============

Port delays count from the mean clock arrival at the block's registers. The
table gives the delay outside the block that each interface may use and
what is left inside after the setup uncertainty of 28 ps. Hold is
constrained with 0 ps outside and 8 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 35 10 10 15 15 15

   * - Interface
     - Edge
     - Clock
     - Period
     - Outside
     - Inside
   * - Texel cache, request and return
     - south
     - ``clk``
     - 943 ps
     - 615 ps
     - 300 ps
   * - Command and result
     - west
     - ``clk``
     - 943 ps
     - 425 ps
     - 490 ps
   * - Scan, chains 0 to 6 and ``scan_en``
     - west
     - ``clk``
     - 943 ps
     - 425 ps
     - 490 ps
   * - Scan, chain 7
     - west
     - ``aclk``
     - 1886 ps
     - 425 ps
     - 1433 ps
   * - AXI4-Lite and ``irq``
     - north
     - ``aclk``
     - 1886 ps
     - 750 ps
     - 1108 ps

Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF in these
budgets. ``rst_n`` and ``aresetn`` are bounded to one period of their clock
instead.

7 Port timing of the views
==========================

``make views-check`` times each Liberty view in a fresh session of the
timer, one corner a session, with the block in a wrapper under its own
functional constraints. The block's clock pins are taken as clocked ahead
of the SoC's registers by the balanced insertion delay of section 4, and
``aclk`` ports are judged with both its own and that of ``clk``. The table
gives the worst port of each group and its margin against the budget of
section 6, in ps. For an input, the margin is the budget less the setup
that the view needs, or the hold that it needs less the hold budget; for an
output, the budget less the clock-to-output, or the earliest
clock-to-output less the hold budget.

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 12 28

   * - Group
     - Check
     - SS margin
     - FF margin
     - Worst port at SS
   * - Fill request, out
     - clock-to-output max
     - 108.1
     - 207.9
     - ``fill_req_valid``
   * - Fill request, out
     - clock-to-output min
     - 85.8
     - 40.2
     - ``fill_req_x[0]``
   * - Fill request, in
     - setup
     - 7.5
     - 147.8
     - ``fill_req_ready``
   * - Fill request, in
     - hold
     - 102.3
     - 46.8
     - ``fill_req_ready``
   * - Fill return, in
     - setup
     - 20.9
     - 164.7
     - ``fill_rsp_data[482]``
   * - Fill return, in
     - hold
     - 116.1
     - 43.1
     - ``fill_rsp_data[492]``
   * - Fill return, out
     - clock-to-output max
     - 107.9
     - 205.5
     - ``fill_rsp_ready``
   * - Fill return, out
     - clock-to-output min
     - 136.1
     - 61.0
     - ``fill_rsp_ready``
   * - Command, in
     - setup
     - 95.6
     - 268.2
     - ``cmd_valid``
   * - Command, in
     - hold
     - 90.6
     - 44.1
     - ``cmd_valid``
   * - Command, out
     - clock-to-output max
     - 184.1
     - 329.5
     - ``cmd_ready``
   * - Command, out
     - clock-to-output min
     - 127.2
     - 51.3
     - ``cmd_ready``
   * - Result, out
     - clock-to-output max
     - 161.7
     - 317.9
     - ``res_valid``
   * - Result, out
     - clock-to-output min
     - 117.0
     - 45.7
     - ``res_valid``
   * - Result, in
     - setup
     - 84.4
     - 260.6
     - ``res_ready``
   * - Result, in
     - hold
     - 107.3
     - 62.1
     - ``res_ready``
   * - AXI4-Lite, in
     - setup
     - 478.1
     - 806.6
     - ``s_axi_araddr[9]``
   * - AXI4-Lite, in
     - hold
     - 55.7
     - 36.3
     - ``s_axi_wdata[0]``
   * - AXI4-Lite and ``irq``, out
     - clock-to-output max
     - 789.6
     - 967.7
     - ``irq``
   * - AXI4-Lite and ``irq``, out
     - clock-to-output min
     - 102.3
     - 50.0
     - ``s_axi_bvalid``
   * - Scan, in
     - setup
     - 245.9
     - 371.7
     - ``scan_in[0]``
   * - Scan, in
     - hold
     - 65.9
     - 43.2
     - ``scan_in[7]``
   * - Scan, out
     - clock-to-output max
     - 280.2
     - 382.6
     - ``scan_out[6]``
   * - Scan, out
     - clock-to-output min
     - 82.5
     - 27.5
     - ``scan_out[7]``
   * - Resets, in
     - setup, against one period
     - 657.6
     - 797.4
     - ``rst_n``

The figures are from run 056. ``scan_en`` and ``scan_mode`` carry no arc,
because both are held at 0 in functional mode, and neither do the constant
responses ``s_axi_bresp`` and ``s_axi_rresp`` or the unread address, strobe
and data bits that the interface specification names. The resets carry no
hold arc.

The fill port has the least margin at SS: 7.5 ps on ``fill_req_ready``
and 20.9 ps on the return data. Its registers stand within 17.8 um of the
south edge, and each of them is counted from the balanced insertion delay
of section 4, so the SoC's tree must not clock the block's pin further
ahead of its own registers than that.

8 Estimates
===========

The ``fakeram7_64x256`` SRAM has a typical-only timing view and no power
model beyond its Liberty. The block derates it by 10% early and late at
every corner. Every path into or out of an SRAM, the SRAM clock arrivals
inside the views, the block's power and the static drop of section 3 rest
on that model and are estimates.

9 Views
=======

The hand-off views are built by ``make views`` from the routed database
into ``build/baeza_bms/views``, which ``make views-check`` then reads back.
The table lists them.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - File
     - Content
     - Corner
     - Run
   * - ``baeza_bms.gds``
     - full layout; the eight ``fakeram7_64x256`` are references to empty
       cells, to be replaced by the SRAM layout at the SoC's merge
     - none
     - 056
   * - ``baeza_bms.lef``
     - abstract with pins, supply straps and obstructions on M1 to M9
     - none
     - 056
   * - ``baeza_bms_ss.lib``
     - timing model, written in a session with only its corner loaded,
       from the functional constraints without the driving cells
     - SS, 0.63 V, 100 C
     - 056
   * - ``baeza_bms_ff.lib``
     - timing model, written likewise
     - FF
     - 056
   * - ``baeza_bms.v``
     - final netlist, scan chains stitched
     - none
     - 056
   * - ``baeza_bms_ss.spef``, ``baeza_bms_ff.spef``
     - parasitics; ASAP7 has one set of extraction rules, so both are equal
     - SS, FF
     - 056
   * - ``func.sdc``, ``shift.sdc``
     - the functional and shift constraints of the block
     - all
     - 056
   * - ``slice_place.tcl``, ``port_band.tcl``, ``slice_sites.tsv``
     - the script that places the slice registers, the script that it
       sources to hold the texel cache port registers at the south edge,
       and the sites that the first gave
     - none
     - 056
   * - ``slice_report.txt``
     - displacement and bit order of the 1,856 slice registers after
       routing: 0.000 um at most, no bit-order break
     - none
     - 056

The scan chains are listed in ``scan_chains.rpt`` beside the flow's
reports: seven chains of 835 or 836 flip-flops on ``clk`` and one of 63 on
``aclk`` (chain 7), every flip-flop of the block included, the reset
synchronizers too. Chains 0 to 2 keep their polarity and chains 3 to 7
invert it, because each scan flip-flop has only an inverted output.

The read-back loads the LEF with the kit's technology and cell LEFs and
without the SRAM, compares its 931 signal pins with the netlist's ports,
their edges, layers and order with section 2, and the supply pins with
section 3. It loads each Liberty view, and the netlist with each SPEF. The
SPEF leaves 2 drivers without parasitics, the unused carry outputs of two
full adders, which the report lists.

10 Spare cells and metal-only ECOs
==================================

Release 1.2 carries spare cells, so that a functional fix can be made in
the metal layers alone. Its outline, pins, pin order and port timing are
release 1.1's: sign-off's frozen check holds the outline and pins to
release 1.1's layout, and the views' 3,564 port figures lie within 0.5 ps of
release 1.1's (run 056, ``make views-compare``). The SoC's floorplan and
timing of release 1.1 therefore hold for release 1.2.

10.1 Spares
-----------

The spares stand in 38 groups, one in each tile of at most 28 um a side
over the logic regions, placed into free sites of the routed block. The
map shows the groups as crosses over the cell area, with the SRAMs in
green and the port band outlined at the south edge
(``doc/images/spare_map.png``, drawn by ``make spare-map`` from the final
DEF of run 056).

.. image:: images/spare_map.png
   :width: 100%

Each group holds two NAND2, two NOR2 and two inverters, a buffer, an AOI22,
an OAI22, an XOR2, a scan flip-flop (``SDFHx1``) and a clock gate
(``ICGx2``), with a tie cell that holds every input low, the flip-flop's
clock included. Outputs are open. The spare flip-flops are on no scan
chain. The table gives the spares by region.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Groups
     - Spare cells
     - Area, um\ :sup:`2`
   * - South band, with the texel cache port registers
     - 8
     - 96
     - 13.30
   * - Reference channel
     - 4
     - 48
     - 6.65
   * - Middle column: lanes, trees, accumulators
     - 4
     - 48
     - 6.65
   * - Target channel
     - 4
     - 48
     - 6.65
   * - North band, west part: command and result logic
     - 8
     - 96
     - 13.30
   * - North band, east part: AXI logic
     - 10
     - 120
     - 16.62
   * - Total
     - 38
     - 456, and 38 tie cells
     - 63.16

The spares are 1.63% of the 28,015 placed cells and 1.46% of their area.
Their leakage at SS with the inputs low is 0.68 uW, 0.66% of the block's
cells, from Liberty (``make spare-report``). They switch nothing in
functional use.

10.2 Ordering a metal-only ECO
------------------------------

The SoC team states the behaviour that it wants as a change to the
interface specification, and the parts to which it applies. The block team
changes the RTL and the bench, and describes the new logic once, as
inputs, gates of spare kinds and, for a constant, the bits that take a
gate each (``eco/id_register.eco`` at the release 1.5 commit is revision
B's). A script maps that
description onto each part's nearest free spares. A change fits in metal
when it needs no new port, no more spares of a kind than the groups near
its logic hold, and, for a register, a spare flip-flop whose clock can
take a leaf of the ``clk`` tree. A change on ``aclk`` takes a leaf of that
tree. A new register is not on a scan chain unless the fix restitches one.

``make eco`` starts from the part's released layout, rebuilt by ``make
signoff`` and matched to its release digest, wires the spares as the
mapping says, routes again only the nets whose pins changed, and writes a
variant with its final report, SPEF at each corner, GDS and views. On
revision C a change of the metal revision field needs no spare: it moves
one gate input from its tie-low to its tie-high cell (section 15.2). Sign-off judges the
variant in full: the bench and gate-level simulation of the changed
function, the equivalence of the variant's netlist with the changed RTL's,
and the frozen check against the released layout, so the base layers, the
pins, their order and the outline must be unchanged. The SoC receives a
new GDS, netlist, SPEF and Liberty views, and its LEF and floorplan stay.
Section 13 gives revision B, the first such change. Wafers held before the
first metal can be finished with its metal and via masks.

11 The 1.20 GHz speed grade
===========================

The block is also delivered as a 1.20 GHz speed grade: the same macro, with
the same outline, pins, function and cycle counts as the 1.06 GHz part and
its own layout and views. An SoC orders one of the two. Both carry the
cell name ``baeza_bms``, so one SoC cannot hold both.

11.1 Which grade to order
-------------------------

The table gives the differences that bear on the choice.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.06 GHz part
     - 1.20 GHz grade
   * - ``clk`` and ``aclk``
     - 943 ps and 1,886 ps
     - 833 ps and 1,666 ps
   * - Outline, pins, pin order, layers
     - release 1.1's
     - the same (sign-off's frozen check)
   * - Function, latency, intervals
     - 19 cycles, 8 and 32
     - the same
   * - Workload power at SS
     - 38.80 mW
     - 41.70 mW
   * - Static drop inside the block, VDD and VSS
     - 0.89% and 0.98%
     - 0.99% VDD, 1.06% VSS
   * - Worst port margin at SS (``fill_req_ready`` setup)
     - 7.5 ps
     - 30.2 ps
   * - Views
     - ``build/baeza_bms/views``
     - ``build/baeza_bms_fast/views``
   * - ECO start digest
     - ``signoff/frozen/baeza_bms_1.2.digest``
     - ``signoff/frozen/baeza_bms_fast_1.3.digest``

Sections 1 to 10 hold for the grade but for the figures of this section.

11.2 Clocks and port budgets
----------------------------

``clk`` runs at 833 ps and ``aclk`` at 1,666 ps, divided by two and in
phase, with the same 25 ps limit on the skew between the pins (section 4).
The port budgets keep the 1.06 GHz part's share of the period, rounded up,
as the table gives. Hold is constrained as in section 6.

.. list-table::
   :header-rows: 1
   :widths: 35 10 10 15 15 15

   * - Interface
     - Edge
     - Clock
     - Period
     - Outside
     - Inside
   * - Texel cache, request and return
     - south
     - ``clk``
     - 833 ps
     - 544 ps
     - 261 ps
   * - Command and result
     - west
     - ``clk``
     - 833 ps
     - 376 ps
     - 429 ps
   * - Scan, chains 0 to 6 and ``scan_en``
     - west
     - ``clk``
     - 833 ps
     - 376 ps
     - 429 ps
   * - Scan, chain 7
     - west
     - ``aclk``
     - 1,666 ps
     - 376 ps
     - 1,262 ps
   * - AXI4-Lite and ``irq``
     - north
     - ``aclk``
     - 1,666 ps
     - 663 ps
     - 975 ps

The views' clock insertion delays are given below, as in section 4 (run
063). ``aclk`` balanced to the same pin arrival as ``clk`` again leaves
the whole skew limit to the SoC.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Corner
     - Clock
     - Balanced insertion delay
     - Clock tree path, min to max
     - Register mean, netlist
     - Run
   * - SS
     - ``clk``
     - 317.5 ps
     - 187.0 to 320.5 ps
     - 284.5 ps
     - 063
   * - SS
     - ``aclk``
     - 366.2 ps
     - 282.1 to 390.9 ps
     - 308.6 ps
     - 063
   * - FF
     - ``clk``
     - 173.8 ps
     - 108.2 to 176.7 ps
     - 152.0 ps
     - 063
   * - FF
     - ``aclk``
     - 181.0 ps
     - 148.0 to 184.4 ps
     - 160.9 ps
     - 063

11.3 Port timing of the grade's views
-------------------------------------

``make views GRADE=fast`` reads the grade's views back as section 7
describes, against the budgets of section 11.2, and fails if a port figure
misses its budget (``make check-selftest`` shows it failing on a view whose
``cmd_valid`` setup is 300 ps longer). Every figure fits (run 063). The
table gives the worst port of each group and its margin, in ps.

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 12 28

   * - Group
     - Check
     - SS margin
     - FF margin
     - Worst port at SS
   * - Fill request, out
     - clock-to-output max
     - 75.8
     - 176.7
     - ``fill_req_x[15]``
   * - Fill request, out
     - clock-to-output min
     - 109.2
     - 41.2
     - ``fill_req_x[1]``
   * - Fill request, in
     - setup
     - 30.2
     - 131.6
     - ``fill_req_ready``
   * - Fill request, in
     - hold
     - 72.1
     - 43.9
     - ``fill_req_ready``
   * - Fill return, in
     - setup
     - 28.8
     - 134.0
     - ``fill_rsp_data[24]``
   * - Fill return, in
     - hold
     - 88.8
     - 38.4
     - ``fill_rsp_valid``
   * - Fill return, out
     - clock-to-output max
     - 85.4
     - 177.8
     - ``fill_rsp_ready``
   * - Fill return, out
     - clock-to-output min
     - 124.5
     - 49.1
     - ``fill_rsp_ready``
   * - Command, in
     - setup
     - 32.3
     - 208.5
     - ``cmd_valid``
   * - Command, in
     - hold
     - 102.0
     - 57.5
     - ``cmd_valid``
   * - Command, out
     - clock-to-output max
     - 107.4
     - 263.1
     - ``cmd_ready``
   * - Command, out
     - clock-to-output min
     - 142.4
     - 63.5
     - ``cmd_ready``
   * - Result, out
     - clock-to-output max
     - 161.0
     - 291.5
     - ``res_sum[109]``
   * - Result, out
     - clock-to-output min
     - 145.6
     - 61.5
     - ``res_tag[1]``
   * - Result, in
     - setup
     - 36.4
     - 208.1
     - ``res_ready``
   * - Result, in
     - hold
     - 91.0
     - 58.2
     - ``res_ready``
   * - AXI4-Lite, in
     - setup
     - 317.0
     - 656.7
     - ``s_axi_araddr[9]``
   * - AXI4-Lite, in
     - hold
     - 66.4
     - 37.9
     - ``s_axi_arvalid``
   * - AXI4-Lite, out
     - clock-to-output max
     - 603.4
     - 797.4
     - ``s_axi_awready``
   * - AXI4-Lite, out
     - clock-to-output min
     - 90.7
     - 45.5
     - ``s_axi_rdata[3]``
   * - Scan, in
     - setup
     - 139.3
     - 287.4
     - ``scan_in[0]``
   * - Scan, in
     - hold
     - 99.9
     - 54.0
     - ``scan_in[7]``
   * - Scan, out
     - clock-to-output max
     - 192.1
     - 322.0
     - ``scan_out[1]``
   * - Scan, out
     - clock-to-output min
     - 79.7
     - 40.8
     - ``scan_out[7]``
   * - Resets, in
     - setup
     - 550.1
     - 685.4
     - ``rst_n``

The SPEF leaves 480 drivers without parasitics: the open outputs of the
456 spare cells and 24 unused carry outputs of full adders.

11.4 Power and drop
-------------------

The grade draws 41.70 mW on the testbench's workload at SS (run 065),
against its limit of 45.0 mW, of which 16.0 mW is the SRAMs' specified
2 mW each; the 1.06 GHz part draws 38.80 mW. The static drop inside the
block, with ideal supplies on the M9 pins, is 0.99% VDD, 1.06% VSS (run 065), which
leaves 2.01% (VDD) and 1.94% (VSS) of the 3% to the SoC's grid. The
supply pins are those of section 3. These figures rest on the SRAM's
typical-only model and are estimates. The table gives the workload power by
class, from sign-off's power check (runs 064 and 065); leakage at SS is
1.11 and 1.12 mW of the totals.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - 1.06 GHz, mW
     - 1.20 GHz, mW
     - Change
   * - SRAMs, with 16.0 mW specified
     - 26.85
     - 28.16
     - +1.31
   * - Flip-flops
     - 5.23
     - 5.83
     - +0.60
   * - Logic, hold and repair buffers
     - 4.83
     - 5.72
     - +0.89
   * - Clock tree and gates
     - 1.88
     - 1.99
     - +0.11
   * - Total
     - 38.80
     - 41.70
     - +2.90

11.5 Views
----------

The grade's views are built by ``make views GRADE=fast`` into
``build/baeza_bms_fast/views``, with the file names of section 9. The
functional SDC there begins with ``set ::CLK_PERIOD_PS 833``, which gives
the grade's clocks and budgets; the 1.06 GHz part's is the same file with
943. The spare groups are those of section 10, in the grade's
own free sites, and ``make eco GRADE=fast`` starts from the grade's release
layout.

12 The compact part
===================

The block is also delivered as a compact part: the same RTL, function,
cycle counts, clocks, port budgets and pins as the 1.06 GHz part, in a die
of 26,641.6 um\ :sup:`2` (79.9% of that part's) with its own layout, LEF
and views. An SoC orders one of the four parts; all carry the cell name
``baeza_bms``.

12.1 Which part to order
------------------------

The table gives the differences that bear on the choice.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Item
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
   * - ``clk`` and ``aclk``
     - 943 and 1,886 ps
     - 833 and 1,666 ps
     - 943 and 1,886 ps
   * - Outline
     - 208.170 x 160.110 um
     - the same
     - 208.170 x 127.980 um
   * - Pins, order, layers
     - release 1.1's
     - the same
     - release 1.1's order and layers; the west edge's pins closer
   * - Workload power at SS
     - 38.80 mW
     - 41.70 mW
     - 39.48 mW
   * - Static drop inside the block, VDD and VSS
     - 0.89% and 0.98%
     - 0.99% and 1.06%
     - 1.14% and 1.02%
   * - Worst port margin at SS (``fill_req_ready`` setup)
     - 7.5 ps
     - 30.2 ps
     - 27.5 ps
   * - Views
     - ``build/baeza_bms/views``
     - ``build/baeza_bms_fast/views``
     - ``build/baeza_bms_compact/views``
   * - ECO start digest
     - ``baeza_bms_1.2.digest``
     - ``baeza_bms_fast_1.3.digest``
     - ``baeza_bms_compact_1.4.digest``

The compact part saves 6,689 um\ :sup:`2` a copy, 26,754 um\ :sup:`2` for
four, for 0.68 mW more a copy than the 1.06 GHz part. Sections 1 to 10 hold
for the compact part but for the figures of this section.

12.2 Outline and pins
---------------------

The block is a rectangle of 208.170 x 127.980 um with its long edge south,
with the same 2.16 um margin and pin depth as section 2. The south and
north edges have the same length and pin places as the 1.06 GHz part's; the
west edge is 32.13 um shorter and its pins stand closer. The table gives
each edge from its start, from the LEF read back by ``make views-check
PART=compact`` (run 082).

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 15 15

   * - Edge
     - Layer
     - Ports, in order
     - Pins
     - Span (um)
   * - South
     - M5
     - ``fill_rsp_data[0]`` to ``[255]``
     - 256
     - 2.364 to 95.676
   * - South
     - M5
     - ``fill_req_*``, ``fill_rsp_valid``, ``fill_rsp_ready``,
       ``fill_rsp_error``
     - 45
     - 96.012 to 112.140
   * - South
     - M5
     - ``fill_rsp_data[256]`` to ``[511]``
     - 256
     - 112.524 to 205.836
   * - West
     - M4
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 98
     - 125.580 to 79.980
   * - West
     - M4
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 18
     - 79.500 to 71.532
   * - West
     - M4
     - ``res_valid``, ``res_ready``, ``res_error``, ``res_tag``,
       ``res_sum``
     - 147
     - 71.052 to 2.412
   * - North
     - M5
     - AXI write channels
     - 56
     - 3.036 to 99.228
   * - North
     - M5
     - ``aresetn``, ``aclk``, ``clk``, ``rst_n``
     - 4
     - 102.108 to 105.084
   * - North
     - M5
     - AXI read channels, then ``irq``
     - 51
     - 109.068 to 205.068

The supply pins are VDD and VSS on M9 as in section 3, at the same x
positions and pitch (VDD at 6.76 um + n x 21.6 um, ten straps; VSS at 17.56
um + n x 21.6 um, nine straps), from y = 2.151 to 125.829 um.

12.3 Clocks and port timing
---------------------------

The clocks, their 25 ps skew limit at the pins and the port budgets are
those of sections 4 and 6. The table gives the compact part's insertion
delays from its views (run 082).

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Corner
     - Clock
     - Balanced insertion delay
     - Clock tree path, min to max
     - Register mean, netlist
     - Run
   * - SS
     - ``clk``
     - 283.4 ps
     - 155.0 to 285.7 ps
     - 245.2 ps
     - 082
   * - SS
     - ``aclk``
     - 310.7 ps
     - 275.7 to 329.5 ps
     - 284.8 ps
     - 082
   * - FF
     - ``clk``
     - 163.6 ps
     - 86.6 to 166.3 ps
     - 138.5 ps
     - 082
   * - FF
     - ``aclk``
     - 153.7 ps
     - 142.1 to 156.6 ps
     - 146.8 ps
     - 082

Balancing each pin by its own insertion delay puts ``aclk`` 27.3 ps after
``clk`` at SS and 9.9 ps before it at FF, which breaks the 25 ps limit at
SS. As for the other parts, ``aclk`` should be balanced to the same pin
arrival as ``clk``. The balanced insertion delay of ``clk`` is 38.2 ps (SS)
and 25.1 ps (FF) above the register mean, which section 7 counts in.

``make views PART=compact`` reads the views back as section 7 describes and
checks every port figure against its budget. Every figure fits (run 082).
The table gives the worst port of each group and its margin, in ps.

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 12 28

   * - Group
     - Check
     - SS margin
     - FF margin
     - Worst port at SS
   * - Fill request, out
     - clock-to-output max and min
     - 62.9, 107.3
     - 191.7, 41.4
     - ``fill_req_valid``, ``fill_req_y[2]``
   * - Fill request, in
     - setup and hold
     - 27.5, 71.4
     - 143.5, 44.6
     - ``fill_req_ready``
   * - Fill return, in
     - setup and hold
     - 64.8, 71.8
     - 172.9, 41.0
     - ``fill_rsp_data[193]``, ``fill_rsp_valid``
   * - Fill return, out
     - clock-to-output max and min
     - 71.1, 156.5
     - 199.4, 63.2
     - ``fill_rsp_ready``
   * - Command, in
     - setup and hold
     - 101.0, 73.0
     - 285.0, 43.3
     - ``cmd_data[91]``, ``cmd_valid``
   * - Command, out
     - clock-to-output max and min
     - 137.5, 117.7
     - 321.0, 50.0
     - ``cmd_ready``
   * - Result, out
     - clock-to-output max and min
     - 124.0, 138.3
     - 314.3, 56.5
     - ``res_valid``, ``res_sum[75]``
   * - Result, in
     - setup and hold
     - 80.8, 108.8
     - 244.2, 55.4
     - ``res_ready``
   * - AXI4-Lite, in
     - setup and hold
     - 552.3, 37.2
     - 829.4, 22.7
     - ``s_axi_araddr[9]``, ``s_axi_wdata[6]``
   * - AXI4-Lite, out
     - clock-to-output max and min
     - 693.1, 106.0
     - 913.6, 42.0
     - ``irq``, ``s_axi_rdata[2]``
   * - Scan, in
     - setup and hold
     - 227.1, 49.7
     - 357.7, 29.5
     - ``scan_in[3]``, ``scan_in[7]``
   * - Scan, out
     - clock-to-output max and min
     - 274.5, 113.4
     - 395.9, 39.7
     - ``scan_out[5]``, ``scan_out[4]``
   * - Resets, in
     - setup
     - 620.8
     - 770.3
     - ``rst_n``

The SPEF leaves 337 drivers without parasitics, the open outputs of the
spare cells and unused carry outputs.

12.4 Power and drop
-------------------

The compact part draws 39.48 mW on the testbench's workload at SS (run
082), against its limit of 40.0 mW. The table gives it by class beside the
1.06 GHz part's, from sign-off's power check (runs 082 and 083); leakage is
1.12 and 1.11 mW of the totals. These figures rest on the SRAM's
typical-only model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - 1.06 GHz, mW
     - Compact, mW
     - Change
   * - SRAMs, with 16.0 mW specified
     - 26.85
     - 26.88
     - +0.03
   * - Flip-flops
     - 5.23
     - 5.21
     - -0.02
   * - Logic, hold and repair buffers
     - 4.83
     - 5.55
     - +0.72
   * - Clock tree and gates
     - 1.88
     - 1.83
     - -0.05
   * - Total
     - 38.80
     - 39.48
     - +0.68

The logic draws more because the compact part's wires are 5% longer
(442,274 against 419,335 um) and the repair buffers more of them. The
table gives the static drop, measured by sign-off with ideal supplies on
the M9 pins, and the share of the 3% left to the SoC's grid.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Rail
     - Inside the block
     - Left to the SoC
     - Run
   * - VDD
     - 1.14% (7.2 mV)
     - 1.86% (11.7 mV)
     - 082
   * - VSS
     - 1.02% (6.4 mV)
     - 1.98% (12.5 mV)
     - 082

12.5 Views and ECOs
-------------------

The compact part's views are built by ``make views PART=compact`` into
``build/baeza_bms_compact/views``, with the file names of section 9, and
read back by ``make views-check PART=compact`` (run 082). The functional
SDC is the 1.06 GHz part's, beginning with ``set ::CLK_PERIOD_PS 943``.
The spare groups are those of section 10 in the part's own free sites: 28
groups, 336 spare cells (1.17% of the placed cells). ``make eco
PART=compact`` starts from the part's release digest, and the ECO test
case runs on it as on the other parts (run 088).

13 Revision B
=============

Revision B of each released part is the layout of its release (1.2, 1.3
or 1.4) with the ``ID`` register added in metal. Function, pins, outline,
LEF, clocks, resets and port budgets are unchanged, and so is every other
register. ``make revb`` rebuilds it from the release 1.5 commit's own
scripts into ``build/<part>_revb``, base layout included (section 15
gives revision C, which ``make signoff`` builds from release 1.7 on).

13.1 Reading the revision
-------------------------

Software reads ``ID`` at offset 0x024 of the block's AXI4-Lite slot. The
table gives what each revision returns; the value is the same in all three
parts and all four instances.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Revision
     - Read of 0x024
     - Fields
   * - A (releases 1.0 to 1.4)
     - 0x00000000
     - none: 0x024 is an unlisted address, which reads 0
   * - B (release 1.5)
     - 0xB0000101
     - block code 0xB000, RTL revision 0x01, metal revision 0x01

A read of 0x024 returns the value after either reset, from the first read
that ``aresetn``'s release allows, during a core reset by ``rst_n`` alone
and in mid-traffic. Writes to 0x024 change nothing and are answered OKAY.
A later metal-only change sets the next metal revision bit (0x03, then
0x07), and a new set of base layers the next RTL revision with metal
revision 0x00 (the interface, section 7). Software that needs a fix made
by a later change tests for its revision; a block code other than 0xB000,
or 0 at revision A, means that the block has no such fix.

13.2 What changed in the views
------------------------------

The GDS differs from the release's in metal and via shapes only, and the
netlist and SPEF in the 17 spare cells that the change wires (6 NOR2, 4
NAND2, 5 XOR2, 2 BUF, each part its own) and the nets routed again. The
LEF equals the release's byte for byte. The Liberty views move as the
table gives, against the views built from each release commit (``make
eco-views``, runs 092 to 094). Every figure that moves by more than 0.5 ps
is listed in ``base_port_timing.txt`` of the views' read-back.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port figure, largest change
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
   * - ``s_axi_araddr`` setup at SS and FF
     - +90.0, +42.3 ps
     - +120.5, +56.4 ps
     - +203.7, +78.2 ps
   * - ``s_axi_araddr`` hold at SS and FF
     - +38.7, +24.4 ps
     - +67.6, +39.6 ps
     - -17.8, -6.6 ps
   * - Other AXI figures and ``irq``
     - up to 3.9 ps (``s_axi_rdata[13]``)
     - up to 4.6 ps (``s_axi_wready``)
     - up to 6.4 ps (``s_axi_awready``)
   * - Figures moved by more than 0.5 ps, read address and others
     - 40 and 58
     - 40 and 41
     - 40 and 18
   * - Figures of the other interfaces
     - within 0.5 ps
     - within 0.5 ps
     - within 0.5 ps but two setups of ``cmd_data``, 0.5 ps smaller

The read address's setup grows because its paths now pass the ID decode,
five gates and a buffer spread over the north band. Its hold grows in the
1.06 GHz part and the grade because the new path into the read data
register bypasses the hold buffers on the released paths. Both stay within
the AXI budgets of section 6 with the margins that ``make views-check``
reports. The other AXI figures move by the coupling of the new wires
beside the read data registers' outputs, and by the short stub that the
reset tap adds to the AXI reset's net, which gates the handshake outputs.

13.3 Timing, power and drop
---------------------------

Sign-off's figures of each part's revision B are in the README and in
``runs/signoff.csv`` (runs 092 to 094). The 17 wired spares draw about
0.04 uW in the workload, most of it leakage that they drew as spares too,
so each part's power and drop are those of its release to within the
figures' rounding.

14 The deep-buffer part
=======================

The block is also delivered as a deep-buffer part for an SoC whose motion
search takes several reference blocks in turn. It keeps eight footprints
in each half of each buffer, in 256-word SRAMs (``fakeram7_256x256``), so
sixteen references and sixteen targets stay resident, against two of each
in the other parts. Its clocks, resets, pins and their order, port budgets
and register map are those of the 1.06 GHz part; its outline, layout, LEF
and views are its own, and ``ID`` reads 0xB0010100. The cell name is
``baeza_bms`` as for the other parts. The function of the eight slots,
their allocation and every tag clear are given in the interface
specification (section 4.4).

14.1 Which part to order
------------------------

The table gives the differences from the 1.06 GHz part that bear on the
choice. The interleaved streams alternate commands among more references
than the released parts hold, each against its own targets.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.06 GHz part
     - Deep-buffer part
   * - Footprints resident in each buffer
     - 2
     - 16
   * - 8x8 and 16x16 interleaved streams, cycles a command
     - 16.00 and 64.00 (``make sim TEST=deep_interleaved``, the
       simulator on the released setting)
     - 8.00 and 32.00 (run 103)
   * - Latency, 8x8 resident; 8x8 and 16x16 streams
     - 19 cycles; 8.00 and 32.00
     - 19 cycles; 8.00 and 32.00 (run 103)
   * - Outline
     - 208.170 x 160.110 um, 33,330.2 um\ :sup:`2`
     - 267.840 x 206.010 um, 55,177.7 um\ :sup:`2`
   * - Workload power at SS
     - 39.58 mW (limit 40.0), revision C
     - 40.28 mW (limit 42.0)
   * - Static drop inside the block, VDD and VSS
     - 0.92% and 1.03%, revision C
     - 0.63% and 0.73%
   * - Worst port margin at SS
     - 27.2 ps (``fill_req_ready`` setup), revision C
     - 4.2 ps (``fill_rsp_valid`` setup)
   * - ``ID`` at 0x024
     - 0xB0000200 (revision C)
     - 0xB0010100
   * - Views
     - ``build/baeza_bms/views``
     - ``build/baeza_bms_deep/views``
   * - ECO start digest
     - ``baeza_bms_1.7.digest`` (revision C)
     - ``baeza_bms_deep_1.6.digest``

An SoC that streams commands on one or two references at a time gains
nothing from the deep part and pays 21,848 um\ :sup:`2` and 1.48 mW a
copy for it. Sections 1 to 10 hold for the deep part but for the figures of
this section.

14.2 Outline and pins
---------------------

The block is a rectangle of 267.840 x 206.010 um with its long edge south,
with the 2.16 um margin, pin layers and pin depth of section 2. The pins
keep their edges and order. The texel cache pins stand between the two
channels' centre lines, and the west edge keeps its pins clear of the
SRAMs' read band: command and scan pins above it and result pins below it.
The table gives each edge from its start, from the LEF read back by ``make
views-check PART=deep`` (run 103).

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 15 15

   * - Edge
     - Layer
     - Ports, in order
     - Pins
     - Span (um)
   * - South
     - M5
     - ``fill_rsp_data[0]`` to ``[255]``
     - 256
     - 58.668 to 127.692
   * - South
     - M5
     - ``fill_req_*``, ``fill_rsp_valid``, ``fill_rsp_ready``,
       ``fill_rsp_error``
     - 45
     - 127.980 to 139.884
   * - South
     - M5
     - ``fill_rsp_data[256]`` to ``[511]``
     - 256
     - 140.124 to 209.148
   * - West
     - M4
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 98
     - 203.580 to 149.052
   * - West
     - M4
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 18
     - 148.476 to 138.924
   * - West
     - M4
     - ``res_valid``, ``res_ready``, ``res_error``, ``res_tag``,
       ``res_sum``
     - 147
     - 61.644 to 2.364
   * - North
     - M5
     - AXI write channels
     - 56
     - 3.324 to 128.796
   * - North
     - M5
     - ``aresetn``, ``aclk``, ``clk``, ``rst_n``
     - 4
     - 131.916 to 134.940
   * - North
     - M5
     - AXI read channels, then ``irq``
     - 51
     - 139.164 to 264.444

The supply pins are VDD and VSS on M9 as in section 3, twelve straps each
at the same pitch (VDD at 6.76 um + n x 21.6 um, VSS at 17.56 um + n x
21.6 um), from y = 2.151 to 203.859 um.

14.3 Clocks and port timing
---------------------------

The clocks, their 25 ps skew limit at the pins and the port budgets are
those of sections 4 and 6. The table gives the deep part's insertion delays
from its views (run 103).

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18

   * - Corner
     - Clock
     - Balanced insertion delay
     - Clock tree path, min to max
     - Register mean, netlist
   * - SS
     - ``clk``
     - 375.5 ps
     - 219.9 to 383.3 ps
     - 323.4 ps
   * - SS
     - ``aclk``
     - 380.8 ps
     - 325.5 to 407.0 ps
     - 338.3 ps
   * - FF
     - ``clk``
     - 208.8 ps
     - 122.8 to 212.2 ps
     - 178.5 ps
   * - FF
     - ``aclk``
     - 185.5 ps
     - 167.2 to 189.6 ps
     - 173.8 ps

As for the other parts, ``aclk`` should be balanced to the same pin arrival
as ``clk``. The balanced insertion delay of ``clk`` is 52.1 ps (SS) and
30.3 ps (FF) above the register mean, which section 7 counts in.

``make views PART=deep`` reads the views back as section 7 describes and
checks every port figure against its budget. Every figure fits (run
103). The table gives the worst port of each group and its margin, in ps.
The input ports of the texel cache have the least: their capture registers
lie along the south edge, whose clock branch is about 40 ps later against
the mean at FF than at SS, so their inputs need hold delay at FF. The flow
keeps only the hold delay that FF needs on those paths (run 102).

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 12 28

   * - Group
     - Check
     - SS margin
     - FF margin
     - Worst port at SS
   * - Fill request, out
     - clock-to-output max and min
     - 107.4, 97.5
     - 204.1, 50.9
     - ``fill_req_x[3]``, ``fill_req_y[12]``
   * - Fill request, in
     - setup and hold
     - 6.9, 111.4
     - 146.4, 50.5
     - ``fill_req_ready``
   * - Fill return, in
     - setup and hold
     - 4.2, 126.8
     - 147.4, 52.2
     - ``fill_rsp_valid``, ``fill_rsp_data[315]``
   * - Fill return, out
     - clock-to-output max and min
     - 113.0, 129.3
     - 198.3, 64.9
     - ``fill_rsp_ready``
   * - Command, in
     - setup and hold
     - 26.0, 124.1
     - 239.4, 68.3
     - ``cmd_data[65]``, ``cmd_data[51]``
   * - Command, out
     - clock-to-output max and min
     - 186.3, 191.0
     - 322.4, 86.3
     - ``cmd_ready``
   * - Result, out
     - clock-to-output max and min
     - 183.9, 143.8
     - 331.1, 63.4
     - ``res_valid``, ``res_sum[105]``
   * - Result, in
     - setup and hold
     - 45.2, 132.3
     - 254.8, 68.5
     - ``res_ready``
   * - AXI4-Lite, in
     - setup and hold
     - 471.6, 95.7
     - 782.8, 37.8
     - ``s_axi_araddr[10]``, ``s_axi_rready``
   * - AXI4-Lite, out
     - clock-to-output max and min
     - 768.2, 125.5
     - 935.4, 39.0
     - ``irq``, ``s_axi_rdata[2]``
   * - Scan, in
     - setup and hold
     - 137.4, 128.0
     - 321.4, 53.6
     - ``scan_in[1]``, ``scan_in[7]``
   * - Scan, out
     - clock-to-output max and min
     - 316.3, 70.0
     - 403.0, 20.5
     - ``scan_out[1]``, ``scan_out[3]``
   * - Resets, in
     - setup
     - 652.7
     - 794.8
     - ``rst_n``

The SPEF leaves 777 drivers without parasitics, the open outputs of the
spare cells and unused carry outputs.

14.4 Power and drop
-------------------

The deep part draws 40.28 mW on the testbench's workload at SS (run 103),
against its limit of 42.0 mW. The table gives it by class beside the 1.06
GHz part's (run 104). These figures rest on the SRAM's typical-only model
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - 1.06 GHz, mW
     - Deep, mW
     - Change
   * - SRAMs, with 16.0 mW specified
     - 26.85
     - 26.74
     - -0.11
   * - Flip-flops
     - 5.23
     - 5.36
     - +0.13
   * - Logic, hold and repair buffers
     - 4.83
     - 6.24
     - +1.41
   * - Clock tree and gates
     - 1.88
     - 1.94
     - +0.06
   * - Total
     - 38.80
     - 40.28
     - +1.48

The static drop, measured by sign-off with ideal supplies on the M9 pins,
is 0.63% on VDD and 0.73% on VSS (run 103), which leaves 2.37% and
2.27% of the 3% to the SoC's grid.

14.5 Views, ID and ECOs
-----------------------

The deep part's views are built by ``make views PART=deep`` into
``build/baeza_bms_deep/views``, with the file names of section 9, and read
back by ``make views-check PART=deep`` (run 103). The functional SDC is
the 1.06 GHz part's. ``ID`` at 0x024 reads 0xB0010100 (block code 0xB001,
RTL revision 0x01, metal revision 0x00) after either reset and in every
state; the first metal-only change of the deep part sets metal revision
0x01. The spare groups are those of section 10 in the part's own free
sites: 63 groups, 756 spare cells (1.96% of the placed cells). ``make
eco PART=deep`` starts from the part's release digest,
``signoff/frozen/baeza_bms_deep_1.6.digest``, and the pins and outline of
the release are in ``signoff/frozen/baeza_bms_deep_1.6.def``.

15 Revision C
=============

Revision C is the all-layer respin of the 1.06 GHz part, the 1.20 GHz
grade and the compact part for the SoC's next tape-out, which takes an
all-layer mask set. Each part keeps its function, outline, pins, pin order
and abstract LEF, its clocks, resets and port budgets, and every register
but the value of ``ID``. The deep-buffer part is not respun: it keeps its
release 1.6 layout and views.

15.1 What the SoC takes
-----------------------

The table lists each view of a revision C part against revision B's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Revision C
   * - LEF
     - the released LEF, pin for pin; the SoC's floorplans stay
   * - Liberty, SS and FF
     - new, from the new layout (section 15.3)
   * - Netlist
     - new, with full scan in 8 chains and new spare groups, all free
   * - SPEF, SS and FF
     - new
   * - GDS
     - new, all layers
   * - SDC
     - unchanged (``func.sdc``, ``shift.sdc``)

Order revision C of the part that the SoC used before: the 1.06 GHz part,
the grade for a 1.20 GHz texture clock, or the compact part where the die
area of the released part does not fit. Revision B stays buildable (``make
revb``) for wafers that were held before the first metal, and is the part
for a metal-only change on revision B's base layers.

15.2 Reading the revision
-------------------------

``ID`` at 0x024 reads 0xB0000200 in the three revision C parts: block code
0xB000, RTL revision 0x02, metal revision 0x00. Revision B read 0xB0000101
and revision A 0. The deep-buffer part reads 0xB0010100. A metal-only
change on revision C's base layers sets the next metal revision bit
(0xB0000201, then 0xB0000203) by moving one gate input from its tie-low
to its tie-high cell, with no spare (plan, section 13.2). Software that
needs a fix of a later revision tests for it by these fields.

15.3 Port timing of the views
-----------------------------

The views are new, and every port figure moves against revision B's.
The table gives the worst margin of each part's views against the port
budgets of section 6 (``make views-check``), and the largest changes of
the 1.06 GHz part's figures at SS against its revision B views (run 119
against run 118's rebuild of revision B). Every figure stays within its
budget.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
   * - Worst margin, SS or FF
     - +23.5 ps (``s_axi_arvalid`` hold, FF)
     - +22.5 ps (``fill_rsp_data[434]`` setup, SS)
     - +25.8 ps (``s_axi_awvalid`` hold, FF)
   * - Worst margin of revision B
     - +7.5 ps (``fill_req_ready`` setup)
     - +28.8 ps
     - +27.5 ps
   * - ``fill_req_ready`` setup margin at SS
     - +27.2 ps
     - +30.1 ps
     - +32.2 ps
   * - Read address setup margin at SS
     - +554.0 ps (B: +390.1)
     - +353.9 ps (B: +199.6)
     - +537.9 ps (B: +424.6)

Against revision B's views at SS, the 1.06 GHz part's largest changes are
an input hold 55.7 ps later (``fill_rsp_data[31]``), an output setup 77.3
ps later (``s_axi_rdata[1]``) and an input setup 46.6 ps later
(``cmd_data[86]``); the SoC must time its paths to the block with the new
Liberty views. The read address's paths no longer pass revision B's
decode of spares, so its setup margin grows in every part.

15.4 Timing, power and drop
---------------------------

Sign-off's figures of each part are in the README and in
``runs/signoff.csv`` (runs 119 to 121). The table gives them against
revision B's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
   * - Setup at SS, hold at FF
     - +15.7, +5.6 ps (B: +11.9, +7.3)
     - +17.0, +8.0 ps (B: +19.3, +6.6)
     - +29.8, +4.3 ps (B: +25.7, +6.8)
   * - Workload power at SS
     - 39.58 mW (B: 38.80; limit 40.0)
     - 42.57 mW (B: 41.70; limit 45.0)
     - 39.62 mW (B: 39.48; limit 40.0)
   * - Static drop, VDD and VSS
     - 0.92%, 1.03%
     - 1.08%, 1.13%
     - 0.94%, 1.10%

The power rises in the logic class, and leaves the 1.06 GHz and compact
parts 0.42 and 0.38 mW under their limits; the SoC's budget should take
revision C's figures.

16 Release 1.8: revision C's second layout
==========================================

Release 1.8 lays the three revision C parts out again from the same RTL,
with a denser M7 grid and a new routing of the reference buffer's read
band. It replaces release 1.7 for the all-layer tape-out of section 15.
The deep-buffer part is unchanged and keeps its release 1.6 layout and
views.

16.1 What the SoC takes
-----------------------

The table lists each view of a release 1.8 part against release 1.7's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.8
   * - LEF
     - release 1.7's, pin for pin (the part's released LEF); floorplans stay
   * - Liberty, SS and FF
     - new, from the new layout
   * - Netlist
     - new, with full scan in 8 chains and full spare groups, all free
   * - SPEF, SS and FF
     - new
   * - GDS
     - new, all layers
   * - SDC
     - unchanged (``func.sdc``, ``shift.sdc``)

A chip takes all of a part's views from one release, and the views of
release 1.7 and release 1.8 must not be mixed. A metal-only change starts
from the layout of the release that the chip took: ``make eco`` starts
from release 1.8's layout, and ``make rel17`` rebuilds release 1.7's
layout from its release commit, where that release's own ``make eco``
runs.

16.2 Reading the revision
-------------------------

``ID`` names the RTL and metal revisions, not the layout. A change of RTL
raises the RTL revision, while a new layout of unchanged RTL keeps it, so
release 1.7's and release 1.8's layouts both read 0xB0000200. Their
release digests (``signoff/frozen/<part>_1.7.digest`` and
``<part>_1.8.digest``) tell them apart, and the SoC's records must name
the release with the part. A metal change on either sets the next metal
revision bit, as section 15.2 describes.

16.3 Drop and the share left to the SoC
---------------------------------------

Each part's static drop stays within the block's share that the
integration notes published at the part's first release, so the share
left to the SoC's grid is unchanged. ``make drop-share`` holds each rail's
drop in sign-off's report to that share after every sign-off run of
``make signoff`` and ``make eco-signoff``. The table gives release 1.8's
drop, measured by sign-off with ideal supplies on the M9 pins at SS with
each SRAM at 2 mW, against that share and release 1.7's drop.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Part, rail
     - Release 1.8
     - Block's share (left to the SoC)
     - Release 1.7
   * - 1.06 GHz, VDD
     - 0.82%
     - 0.89% (2.11%)
     - 0.92%
   * - 1.06 GHz, VSS
     - 0.75%
     - 0.98% (2.02%)
     - 1.03%
   * - Grade, VDD
     - 0.94%
     - 0.99% (2.01%)
     - 1.08%
   * - Grade, VSS
     - 0.84%
     - 1.06% (1.94%)
     - 1.13%
   * - Compact, VDD
     - 0.78%
     - 1.14% (1.86%)
     - 0.94%
   * - Compact, VSS
     - 0.81%
     - 1.02% (1.98%)
     - 1.10%

Release 1.7's drops exceeded the share in five of the six rails, by 0.03% to
0.09%, which these notes did not say. A chip that takes release 1.7's
views must leave the SoC's grid 0.03% to 0.09% less than the shares above.

16.4 Timing and power
---------------------

Sign-off's figures of each part are in the README and in
``runs/signoff.csv``. The table gives them against release 1.7's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
   * - Setup at SS, hold at FF
     - +28.7, +15.2 ps (1.7: +15.7, +5.6)
     - +22.5, +8.3 ps (1.7: +17.0, +8.0)
     - +18.5, +9.0 ps (1.7: +29.8, +4.3)
   * - Workload power at SS
     - 39.45 mW (1.7: 39.58; limit 40.0)
     - 42.67 mW (1.7: 42.57; limit 45.0)
     - 39.60 mW (1.7: 39.62; limit 40.0)

The port figures of the views move against release 1.7's, and the SoC
must time its paths to the block with the new Liberty views.

17 Release 1.9: revision D
==========================

Release 1.9 repairs the AXI reset in all four parts (section 5). The RTL
changes, so each part is laid out again in its released outline and pins,
and ``ID`` takes the next RTL revision. Release 1.9 replaces release 1.8
of the three released parts and release 1.6 of the deep-buffer part.

17.1 What the SoC takes
-----------------------

The table lists each view of a release 1.9 part against the release it
replaces.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Release 1.9
   * - LEF
     - the part's released LEF, pin for pin; floorplans stay
   * - Liberty, SS and FF
     - new, from the new layout
   * - Netlist
     - new, with full scan in 8 chains and full spare groups, all free
   * - SPEF, SS and FF
     - new
   * - GDS
     - new, all layers
   * - SDC
     - unchanged (``func.sdc``, ``shift.sdc``); the repair needs no timing
       exception

The SoC's reset sequences stay as they are, with one addition: ``clk``
must run while ``aresetn`` is low, as the enable of ``s_axi_rvalid`` and
``s_axi_bvalid`` samples the pin on ``clk``. A master that leaves reset
with the block sees no read data or write response of a transfer that the
reset dropped, whatever the pin's timing against ``aclk``.

A chip takes all of a part's views from one release. A metal-only change
starts from the layout of the release that the chip took (section 18.1).

17.2 Reading the revision
-------------------------

The released parts read 0xB0000300 (RTL revision 0x03) and the deep-buffer
part 0xB0010200 (RTL revision 0x02), each with metal revision 0x00
(interface specification, section 7). Software that must tell revision D
from revision C reads bits 15:8.

17.3 Drop and the share left to the SoC
---------------------------------------

Each part's static drop stays within the block's share that the
integration notes published at the part's first release (sections 14.4
and 16.3), which ``make drop-share`` checked after each release run. The
table gives release 1.9's drop, measured by sign-off with ideal supplies
on the M9 pins at SS with each SRAM at 2 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Part
     - VDD, share
     - VSS, share
     - Run
   * - 1.06 GHz
     - 0.81%, 0.89%
     - 0.80%, 0.98%
     - 148
   * - Grade
     - 0.90%, 0.99%
     - 0.82%, 1.06%
     - 150
   * - Compact
     - 0.82%, 1.14%
     - 0.82%, 1.02%
     - 151
   * - Deep-buffer
     - 0.57%, 0.63%
     - 0.61%, 0.73%
     - 149

Release 1.6's deep part drew 0.73143% on VSS, 0.0014% over its share; a
chip that keeps release 1.6's views must leave its grid that much less.

17.4 Timing and power
---------------------

Sign-off's figures of each part are in the README and in
``runs/signoff.csv``. The table gives them against the release that each
part replaces.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.06 GHz part
     - 1.20 GHz grade
     - Compact part
     - Deep-buffer part
   * - Setup at SS, hold at FF
     - +25.3, +8.0 ps (1.8: +28.7, +15.2)
     - +14.9, +7.2 ps (1.8: +22.5, +8.3)
     - +27.6, +10.1 ps (1.8: +18.5, +9.0)
     - +21.5, +5.9 ps (1.6: +25.5, +6.9)
   * - Workload power at SS
     - 39.38 mW (limit 40.0)
     - 42.39 mW (limit 45.0)
     - 39.56 mW (limit 40.0)
     - 39.98 mW (limit 42.0)
   * - Worst port margin of the views
     - 34.0 ps
     - 15.8 ps
     - 28.6 ps
     - 7.1 ps

The port figures of the views move against the releases they replace, and
the SoC must time its paths to the block with the new Liberty views. In
the deep-buffer part the mean latency of ``clk`` stands 24.8 ps after that
of ``aclk`` at FF (5.6 ps at SS), which its views carry; the block's own
target of 10 ps is missed there.

18 Release 1.10: new layouts of the 1.06 GHz and deep-buffer parts
===================================================================

Release 1.10 lays the 1.06 GHz part and the deep-buffer part out again
from revision D's RTL, to meet own targets that release 1.9 missed there
(plan, section 16). The grade and the compact part keep release 1.9's
layouts and views, which release 1.10 carries unchanged.

18.1 What the SoC takes
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - 1.06 GHz and deep-buffer parts
     - Grade and compact part
   * - LEF
     - the part's released LEF, pin for pin
     - unchanged
   * - Liberty, SS and FF
     - new, from the new layout
     - release 1.9's
   * - Netlist
     - new, with full scan in 8 chains and full spare groups, all free
     - release 1.9's
   * - SPEF, SS and FF
     - new
     - release 1.9's
   * - GDS
     - new, all layers
     - release 1.9's
   * - SDC
     - unchanged
     - unchanged

``ID`` does not change: the RTL is revision D's, and a new layout of
unchanged RTL keeps it (section 16.2). Release 1.9's and release 1.10's
layouts of the 1.06 GHz and deep-buffer parts are told apart by their
release digests only, so a chip takes all of a part's views from one
release. A metal-only change starts from the layout of the release that
the chip took: ``make eco`` starts from each part's release 1.10 layout,
which for the grade and the compact part is release 1.9's.

The deep-buffer part's global route has 6 gcell edges over capacity at the
flow's own reserve, an own target of the block that it misses; detailed
routing and sign-off's routing and DRC checks are clean. Its mean
latencies of ``clk`` and ``aclk`` now stand within the block's 10 ps at SS
and FF.

18.2 Drop and the share left to the SoC
---------------------------------------

Each part's static drop stays within the block's share (sections 14.4
and 16.3), which ``make drop-share`` checked after each sign-off run. The
table gives release 1.10's drop, measured by sign-off with ideal supplies
on the M9 pins at SS with each SRAM at 2 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Part
     - VDD, share
     - VSS, share
     - Run
   * - 1.06 GHz
     - 0.82%, 0.89%
     - 0.80%, 0.98%
     - 160
   * - Grade (release 1.9's layout)
     - 0.90%, 0.99%
     - 0.82%, 1.06%
     - 150
   * - Compact (release 1.9's layout)
     - 0.82%, 1.14%
     - 0.82%, 1.02%
     - 151
   * - Deep-buffer
     - 0.63%, 0.63%
     - 0.64%, 0.73%
     - 163

18.3 Timing and power
---------------------

Sign-off's figures of each part are in the README and in
``runs/signoff.csv``. The table gives those of the two new layouts against
release 1.9's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.06 GHz part
     - Deep-buffer part
   * - Setup at SS, hold at FF
     - +18.3, +9.5 ps (1.9: +25.3, +8.0)
     - +3.8, +5.5 ps (1.9: +21.5, +5.9)
   * - Workload power at SS
     - 39.50 mW (limit 40.0; 1.9: 39.38)
     - 40.13 mW (limit 42.0; 1.9: 39.98)
   * - Worst port margin of the views
     - 26.1 ps (1.9: 34.0)
     - 3.9 ps (1.9: 7.1)
   * - Mean latency of ``clk`` minus ``aclk``, SS and FF
     - -9.2, +1.0 ps (1.9: -4.2, +2.8)
     - -3.1, +5.3 ps (1.9: +5.6, +24.8)

The port figures of the views move against release 1.9, and the SoC must
time its paths to the block with the new Liberty views. The deep-buffer
part's fill return inputs keep the least margin of any part, 3.9 ps at
``fill_rsp_data[485]`` at SS.
