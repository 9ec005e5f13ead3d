.. ============================================================================
.. README.rst
.. Test case of the metal-only ECO stage
.. ============================================================================

=====================================
Metal-only ECO test case
=====================================

1 Change
========

The case is a request from SoC integration. The SoC's command arbiter takes
the core reset through a synchronizer one stage deeper than the block's, so
it leaves reset one ``clk`` edge later. It must not see ``cmd_ready`` at 1
before its own reset ends, and asks that the block accept the first command
after a core reset at R4 instead of R3 (R1 to R3 as in the interface
specification, section 8). ``cmd_ready`` therefore stays 0 from just after
E2 until just after R3. Nothing else changes, and no port or pin changes.

The RTL change adds one register to the command queue, ``released_q``,
which is cleared by the core reset and loads 1 out of it, and gates
``ready_q`` with it. In the routed block the change takes three spares: a
scan flip-flop for ``released_q``, whose clock is taken from the leaf of
the clock tree that clocks ``ready_q`` and whose D input is the
synchronized core reset, and a NOR2 and an inverter that form ``ready_q & released_q`` from
the two inverted flip-flop outputs. The functional loads of ``ready_q`` move
to the inverter's output. Its scan input load stays, so the chain keeps its
order.

2 Files
=======

The table lists the files of the case.

=============================  ==============================================
File                           Content
=============================  ==============================================
``cmd_ready_release.patch``    the RTL change, for ``patch -p1``
``cmd_ready_release.eco``      the change list of the ECO stage
``cmd_ready_release_tb.sv``    the test of the changed function
=============================  ==============================================

A change list has one statement a line. ``spare ROLE KIND near INSTANCE``
takes the free spare of that kind nearest to the instance, and ``spare
ROLE KIND NAME`` a given one. ``connect ROLE/PIN PIN`` puts a spare's input
on the net of another pin, and with ``nearest`` on the copy of that net,
behind buffers and pairs of inverters, that comes nearest to the spare.
``move PIN ROLE/PIN`` moves the cell inputs on a net, scan inputs aside, to
a spare's output. A pin is named as ``INSTANCE/PIN`` or ``ROLE/PIN``, and the
kind is the field of the spare's name that the flow's spare stage gives it.

3 Test
======

The test holds ``cmd_valid`` at 1 and releases the core reset twice, from
power-on and in mid-traffic with the command queue full. It samples
``cmd_ready`` half a cycle before each edge R1 to R8 and fails unless the
first command is accepted at R4 and ``cmd_ready`` is 0 before R1 to R3. It
ends with ``ECO CASE PASS`` or ``ECO CASE FAIL``. On the release RTL it
fails, because the first command is accepted at R3.

``make eco-test`` runs the case end to end from the release build, as the
Baeza-BMS integration notes describe in section 10.
