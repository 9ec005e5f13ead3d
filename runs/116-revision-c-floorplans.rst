.. ============================================================================
.. 116-revision-c-floorplans.rst
.. Revision C floorplan candidates at global route
.. ============================================================================

===============================================
Run 116: revision C floorplan candidates
===============================================

Each candidate was ``make grt`` then ``make grt-report`` on this tree's
revision C netlist (``ID`` 0xB0000200, the metal revision cells kept), 4
threads, with the released pins placed from the part's pins-and-outline
DEF and the settings named on the command line. Candidates A to G are the
1.06 GHz part's, whose floorplan the grade shares; the compact part's are
prefixed c. The overflow columns count gcell edges over capacity at the
flow's 0.05 reserve and at 0.10; the other columns are as in run 115.

.. code-block:: text

   cand  change                                            0.05  0.10  setup SS  read band ref/mid/tgt  write regs out  longest (um)  wire (um)
   A     released flow, released pins                       11    10     -7.8    71.4/61.4/68.5%          291 / 273   158.7 / 190.0   499,339
   B     A + write registers in their channels,              9     7    +18.7    67.4/57.6/67.6%            0 / 0      28.7 / 28.5   531,142
         accumulators below the pin bands
   C     B + read column gap 1.08 um                        10     6     +2.6    68.7/58.3/66.7%            0 / 0      28.8 / 30.6   488,513
   D     B + rotate column 2.0 x the read band              11    15     +4.9    63.3/55.7/64.7%            0 / 0      28.1 / 27.5   520,614
   E     B + placement density 0.45                         21     6     -6.7    63.7/48.2/65.1%            0 / 0      30.4 / 38.1   534,993
   F     D + C                                              17     8    +41.5    64.8/54.4/64.7%            0 / 0      29.8 / 28.3   493,059
   G     B + rotate column 1.75 x the read band             18    14     +8.8    66.3/55.1/66.6%            0 / 0      34.6 / 29.0   514,672
   c A   compact flow as released, released pins            10     8     +4.1    66.1/55.5/65.7%            0 / 0      33.5 / 28.8   533,737
   c B   c A + read column gap 1.08 um                      13     5    +23.0    66.9/55.1/65.5%            0 / 0      28.8 / 28.4   524,119
   c C   c A + rotate column 1.75 x the read band           15     3     -9.7    64.2/57.1/65.4%            0 / 0      28.3 / 28.4   528,210

1 Where the edges are
=====================

In every candidate but D and F, the edges over capacity stand in one gcell
column, x 60.42 to 60.99 um (61.56 to 62.13 um in the compact part), over
the read band: the west face of the reference inner SRAMs, whose read pins
face the reference channel. Candidate E's guides, counted across that
column over the read band, gave:

.. code-block:: text

   layer  wires across  read pins' escapes  nets across the SRAM (channel to middle)  other
   M4         469             400                        63                              6
   M6         363             107                       227                             29

Each SRAM's 256 read pins stand one to an M4 track, so the two SRAMs' 512
escapes fill the band's M4 tracks, and about a fifth of them climb to M6.
M6 is also the one horizontal layer over the SRAM, and it carries the
reference gather's rotated outputs to the lanes in the middle column
(``u_ref_gather.rotated``, 227 of them over the band in E and 192 in D),
beside the power grid's M6 pairs. A rotate column taller than the band (D,
G) takes some of those wires off the face but crowds the channel, a wider
read gap (C) spreads the read registers without changing the face, and a
lower density (E) packs the middle column's lanes nearer the band.

2 Outcome
=========

B is kept for the 1.06 GHz part and the grade: the fewest edges at 0.05
and the best placed setup of the candidates with the write registers in
their channels. c A is kept for the compact part: the fewest edges. No
candidate reached 0 edges at 0.05, the own target, which revision B's
1.06 GHz base met (with 20 at 0.10). The power grid's M6 pairs over the
pin bands are the remaining lever; taking them out was tried in runs 052
and 074 and cut the edges but reached 0 in no draw and took the compact
part's drop to 2.48% of 3%, so the released grid stays. The miss is listed
(plan section 13.4, signoff/pending, README).
