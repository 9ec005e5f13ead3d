.. ============================================================================
.. 115-revision-b-global-route.rst
.. Revision B's base layouts routed again with the fixed hook
.. ============================================================================

==============================================================
Run 115: revision B's global route with the fixed hook
==============================================================

Each part's base layout was built again from its release commit (2177107,
02d55ce and 8357f35) in the folders of run 104 to 106's builds, with the
global-route hook of this tree in place of the release's, 4 threads; the
rebuilt clock tree stage's database was then routed at the 0.10 reserve
(``flow/grt_reserve.tcl``), and the figures of ``make grt-report`` were
taken with this tree's scripts on the base's settings.

.. code-block:: text

   part        released 0.05  first route  fixed hook  0.10   placed setup SS  read band ref/mid/tgt   write regs out  longest write net  wire (um)
   1.06 GHz          0            0            0        20        -2.5 ps      71.5/60.4/67.8%         300 / 312       155.0 / 209.1     497,090
   1.20 GHz          3            3            3         8       -57.9 ps      70.6/61.6/67.8%         288 / 302       155.7 / 174.8     503,040
   compact          23           24           23        34       +13.6 ps      65.9/57.6/65.7%           0 / 0          29.7 / 32.5     530,336

The released counts are the second route's. In the grade and the compact
part the second route overflows as well, so the first route's markers
added nothing to its report; the 1.06 GHz part's first route had no
overflow, so no second route ran. The grade's placed setup is at its own
833-ps clock. Nothing was written back to the release folders but the
rebuilt stages.
