.. ============================================================================
.. 014-capture-fence.rst
.. Fence of the capture registers along the south edge, not kept
.. ============================================================================

==============================================
Run 014: capture registers fenced, not kept
==============================================

In run 011 the timing-driven placer left 498 of the 512 capture
flip-flops below y = 50 um, near the south edge, but pulled 14 of them up to
y = 122 um, toward the write registers beside the upper SRAMs' ``wd_in``
pins. Their input paths still met timing. To hold every capture register
at the edge, as the plan draws it, a scratch run fenced them in the band
between the core's south edge and the SRAM columns (y below 26.7 um) with
an inclusive region, ahead of global placement, first alone and then with
the fill sequencer's request registers and ready flip-flop.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS, SS (flow)
     - Failing endpoints
   * - Run 011, no fence
     - +14.0 ps
     - 0
   * - Capture registers fenced
     - -40.3 ps
     - 20
   * - Capture and request registers fenced
     - -58.5 ps
     - 92

With the fence, all 512 capture flip-flops sat between y = 20 and 27 um,
but the paths from ``fill_req_ready`` into the request registers failed::

   Startpoint: fill_req_ready (input port clocked by clk)
   Endpoint:   u_fill_seq.request_ptr_q[2]$_SDFFE_PP0P_
   -58.48   slack (VIOLATED)

The band along the south edge is shared by the capture registers and the
request logic that serves the same edge, and fencing either pushes the
other away from its pins. The fence was not kept: the layout stays that of
run 011, whose capture registers meet their 615 ps budget where the placer
put them. The scratch runs used a separate build folder and were not
signed off.
