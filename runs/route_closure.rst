Closure routing on the 50% outline
==================================

This run takes the placement of :doc:`closure_placement` (commit c43306d and
later, RTL of commit c2ed024) through global routing toward detailed routing
and the repair stage, in its own flow folder at 8 threads.

Global routing
--------------

The global route passes on the overflow that twenty extra iterations leave
(commit c77c14b). With the clock tree's non-default rules taken off and a
Metal3 reserve of 0.15, it left 67 overflowed edges::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          286553        141611           49.42%             0 /  0 /  0
   Metal3          863195        374503           43.39%             2 /  0 / 13
   Metal4          708948        147708           20.83%             0 /  0 /  0
   Metal5         1036769        149088           14.38%             3 /  0 / 54
   TopMetal1         190542          6695            3.51%             0 /  0 /  0
   Total          3086007        819605           26.56%             5 /  0 / 67
   [INFO GRT-0018] Total wirelength: 7176628 um

The overflow is horizontal and sits at the east end of lane 2's channel,
which 531 nets leave through its mouth. The congestion map of a global route
of three iterations with the earlier Metal3 reserve of 0.3 shows the same
place: lane 2's channel is the most crowded, and the north of the core is
nearly empty. Besides lane 2's logic, the channel's east end holds cells of
the ring, status and CDC, which the placer put beside lanes 2 and 3.

.. image:: route_closure_congestion.png

Each incremental global route after it, in the stage's repair and in antenna
repair, spent most of its time on that congestion on one thread. The
incremental route after ``repair_design`` ran for over twenty minutes and
was stopped, and repair inside global routing is now skipped and left to
the repair stage after detailed routing (commit 2dd81f8). Antenna repair
found 363 violations, then 46, and inserted 81 diodes::

   [INFO GRT-0012] Found 363 antenna violations.
   [INFO GRT-0012] Found 46 antenna violations.
   [INFO GRT-0015] Inserted 81 diodes.

Other units' cells out of the channels
--------------------------------------

A trial in a flow folder of its own moved, after the tree, also the 2,002
cells of other units (ring, status, CDC, FIFOs) from the channels to the
mirror of their places east of the stack. Setup after the tree and repair
was -0.126 ns (TNS -0.5 ns) and hold +0.029 ns, and a global route of three
iterations left 67 overflowed edges (Metal5 49, Metal3 8), again at x = 750
to 800 um, y = 450 to 750 um. So the other units' cells are not what fills
lane 2's mouth. The nets that join lanes can now cross the SRAMs on
TopMetal1, and the likely load is the table write data: one register drives
``A_DIN`` of all eight SRAMs, and a tree that enters lane 2's channel and
crosses to lanes 1 and 3 over the macros brings all four lanes' write data
through lane 2's mouth. This was not confirmed net by net. The trial's change
was not kept.

What was not reached
--------------------

The incremental global route of the antenna repair was still running 25
minutes after the diodes were placed, and the run was stopped. Detailed
routing, the repair stage, the GDS and the sign-off of this layout were not
reached, so no router violation count, extracted timing, DRC, LVS or antenna
result exists for it. The next step is to give each lane's channel its own
branch of the table write data, buffered at the channel mouth, so that lane
2's mouth carries only lane 2's traffic, and then to route again.
