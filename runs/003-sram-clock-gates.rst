.. ============================================================================
.. 003-sram-clock-gates.rst
.. Clock tree runs 002 and 003: SRAM gates and aclk
.. ============================================================================

================================================
Runs 002 and 003: SRAM clock gates and aclk
================================================

1 First tree
============

The first tree (run 002) was built with the stock step on the placed database of
commit 4860e38 (placement WNS -9.4 ps at SS with ideal clocks). The tree
builder left the SRAM clock gates where the placer had put them, two of them
about 50 um from their SRAM's clock pin, and hung each on a leaf net. The
SRAM clocks then arrived up to 93 ps after the flip-flop mean at SS. The
tree reached the clk flip-flops after 276 to 290 ps and the 63 aclk
flip-flops, on a tree of their own, after 124 to 127 ps. Hold repair found
1,787 failing endpoints and inserted 5,033 buffers.

The worst hold ends were the SRAM address and write-data pins (-66.5 ps at
FF), whose 50 ps hold time the flip-flops' clock-to-output does not cover
when the SRAM clock comes late.

2 Fix
=====

Before the tree, ``cts_prepare.tcl`` takes each SRAM gate's clock pin off the
clock net and moves the gate beside its SRAM's clock pin. After the tree,
``post_cts.tcl`` hangs each gate on the tree net, of the root's polarity, that
brings its SRAM clock about 60 ps ahead of the flip-flop mean at SS (three
tries per gate, each corrected by the measured arrival). The aclk root then
gets BUFx4 cells until the aclk flip-flops see the clk latency.

The table compares runs 002 and 003 after the repair of setup and hold at both
corners (placement parasitics, flow's own figures).

=============================  ===========  ===========
Figure                         Run 002      Run 003
=============================  ===========  ===========
Hold buffers                   5,033        1,487
SRAM clock vs. mean, SS (ps)   +5 to +93    -74 to -85
SRAM clock vs. mean, FF (ps)   n/a          -42 to -52
aclk mean minus clk mean, SS   -173 ps      +25 ps
clk skew at flip-flops, SS     41 ps        33 ps
Setup WNS clk, SS              -45.0 ps     -51.0 ps
Hold WNS, FF                   +5.3 ps      +7.2 ps
=============================  ===========  ===========

3 Open points
=============

The gates mostly end on the root net, whose load then grows by eight long
branches, and the flip-flop mean latency rose from 298 to 342 ps at SS.
On the routed layout of run 009, with extracted parasitics, the SRAM clocks
lie 40 to 109 ps ahead of the mean at SS and 24 to 68 ps at FF, a wider
spread than aimed at. The placement estimate prices clock trunks by the
layers that they will be routed on, so the M5 clock wire setting may change
nothing there; no run without it was compared. The remaining setup misses
are paths from south-edge ports to clock-gate enables, covered in the
record of run 009.
