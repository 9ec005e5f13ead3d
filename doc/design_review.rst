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
     - The handshake outputs are ANDed with the domain's synchronized reset,
       which asserts asynchronously, under a timing exception with its
       reason.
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
       Global routing still overflows by 92 tracks at the slice columns,
       which detailed routing clears.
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
     - Sign-off power and ir checks, run 010: 41.4 mW at the workload and
       1.07% static drop.
