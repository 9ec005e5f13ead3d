.. ============================================================================
.. 022-port-gates.rst
.. Timing closure after the reset change
.. ============================================================================

=================================================
Runs 015 to 022: timing closure after the reset
=================================================

With both reset synchronizers asserting at a clock edge and the pin skew in
the constraints, the first layout (run 015) missed setup at SS by 16.1 ps
in sign-off, on paths from ``fill_req_ready`` into the fill request
registers. These registers sit in the control band about 120 um north of
their pins on the south edge, and their clock gate's branch is shallow, so
their registers were clocked about 22 ps ahead of the mean latency that the
port budgets count from, while their output paths to ``fill_req_*`` had
69 ps to spare (run 020). The worst path of run 017 shows the early
capture clock against the reference register of the port budget:

.. code-block:: none

   Startpoint: fill_req_ready (input port clocked by clk)
   Endpoint: u_fill_seq.request_x_q[3]$_SDFFE_PP0P_
       0.0002    0.3063 ^ u_tgt_buffer.g_address[0].odd_word[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                 0.6150    0.9213 v input external delay
       0.0007    1.1915 ^ u_fill_seq.request_x_q[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                   -0.0147   slack (VIOLATED)

The table gives the sign-off slack of each run (``--only slack``) and the
change that it tried. Each row is a whole layout from the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Run
     - Change
     - Setup SS (ps)
     - Hold FF (ps)
   * - 015
     - first layout with both changes
     - -16.1
     - +6.0
   * - 016
     - gates of port registers delayed to the mean less 10 ps
     - +8.4
     - -0.4
   * - 017
     - scan chain 7 timed against ``aclk``; hold repair margin 10 ps
     - -14.7
     - +6.0
   * - 018
     - via cuts given the kit's resistance; repair on the routed design
     - -9.5
     - +6.6
   * - 019
     - repair settings (area priced at 20%, ends within reach closed)
     - -2.7
     - +6.8
   * - 020
     - more rounds of the routed repair
     - -2.7
     - +6.8
   * - 021
     - gates of port registers aimed at the mean itself
     - +0.8
     - +6.5
   * - 022
     - names of port registers compared without escapes, so that all 13
       gates of port registers are judged
     - +14.4
     - +6.9

Two faults were found in the way. In run 016 the first aclk scan flop
missed hold by 0.4 ps, because ``scan_in[7]`` was timed against ``clk`` and
so took the new inter-clock uncertainty; the chain's ports now count from
``aclk``. Up to run 021 the balancing compared the database's escaped
register names with the timer's, so it judged only the six gates whose
registers have no bus index, and the request counter's gate was left
ahead of the mean.

The routed repair closes little here (runs 019 and 020 end at the same
slack), because the flow's timer takes the port budget from a different
reference register than sign-off does, which moved its view of these
paths by up to 16 ps. Run 022 has a global-route overflow of 75 tracks
after repair (92 in run 011), 0 router markers and 28,736 cells. It is the
layout that the closing run rebuilds.
