.. ============================================================================
.. 009-first-signoff.rst
.. First full sign-off of the routed block
.. ============================================================================

=======================================
Run 009: first full sign-off
=======================================

1 Runs
======

The routed layout of run 008 went through the whole sign-off once. Every
check passed but slack (and record, as ``runs/signoff.csv`` had no row yet)::

   fail setup/func/SS: -0.029192 ns, fill_req_ready to
        u_fill_seq.u_request_gate.u_icg/ENA; 4 of 13961 endpoints miss
   fail removal/shift/SS: -0.047908 ns, aresetn to
        u_axi_reset.stage1_n$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
   fail removal/shift/TT: -0.036667 ns
   fail removal/shift/FF: -0.029726 ns

In shift mode the reset synchronizers are bypassed and the reset ports are
timed for removal at the synchronizers' reset pins. The flow repairs in
functional mode, where these pins have no hold check. ``post_cts.tcl`` now
puts three BUFx4 cells before each of the four pins and keeps them from
later repair. Run 009 is that layout, signed off in full with ``--record``.

2 Result of run 009
===================

The verdict is SIGNOFF FAIL, with slack as the only failing check. The
table gives the main figures of the sign-off report.

==============================  ==============================
Figure                          Run 009
==============================  ==============================
Setup slack, func, SS           -27.5 ps (4 endpoints, -96 ps)
Setup slack, func, FF           +125.8 ps
Setup slack, shift, SS          +558.4 ps
Hold slack, worst of all        +2.3 ps
Clock skew                      33.2 ps
Clock latency                   328.2 ps
Port skew                       18.9 ps
Router markers, DRC markers     0, 0 (54,126 stock markers)
Power at the workload           41.5 mW
Static IR drop                  1.03% (6.5 mV)
Placed cells, cell area         30,134, 4,476 um2
Utilization                     53.8%
==============================  ==============================

3 Failing paths
===============

The four failing endpoints are clock-gate enables driven from south-edge
inputs. Each input arrives 615 ps after the mean clock arrival (329 ps at
SS), the gate takes its clock at 179 ps because it sits above its branch
of the tree, and the gate's setup time is 64 ps. About 85 ps remain for the
input buffer and two gates of logic, which take 114 ps::

   0.9440 ^ input external delay
   0.9762 ^ input99/Y (BUFx6f_ASAP7_75t_L)
   1.0120 ^ _26738_/Y (AO21x2_ASAP7_75t_L)
   1.0547 ^ rebuffer6221/Y (INVx8_ASAP7_75t_L)
   1.0578 ^ u_counters.g_counter[2].u_count_gate.u_icg/ENA
   1.1219 ^ u_counters.g_counter[2].u_count_gate.u_icg/CLK
  -0.0275   slack (VIOLATED)

=================  =====================================  ========
Start              End                                    Slack
=================  =====================================  ========
fill_req_ready     u_counters.g_counter[2].u_count_gate   -27.5 ps
fill_rsp_valid     u_fill_capture.u_capture_gate          -26.2 ps
fill_req_ready     u_fill_seq.u_request_gate              -24.7 ps
fill_req_ready     u_fill_seq.u_descriptor_gate           -17.9 ps
=================  =====================================  ========

The flow cannot buy this time back without moving the gated registers off
the mean arrival, and the capture and request registers are port
registers. Taking the two inputs through a register before they reach a
clock-gate enable, or deriving the enables from registered state, closes
them in the RTL. The flow's own figure for the worst path was -28.8 ps, one
picosecond from sign-off's.

4 Not checked here
==================

The SRAM has a typical view only, so the paths through it are estimates
with a 10% derate. Hold has 2.3 ps to spare at the worst corner, which a
later change in the layout can take away.
