First route of the 50% outline
==============================

This run takes the global route of :doc:`route_mouths` (flow of commit
d2676ae, RTL of commit c2ed024, 8 threads, flow folder of its own) through
detailed routing, a first repair stage that stopped, and a sign-off of the
routed database without repair. A second run of the same flow from a clean
checkout is recorded in :doc:`signoff_release`.

Detailed routing
----------------

``make route`` ran the detailed router to its own end, with no pass cap and
antenna repair left to the repair stage. It reached zero violations after
nine passes, in 59.5 minutes of routing (64.4 minutes for the stage with pin
access)::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 5966503 um.
   Total number of vias = 430945.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min:s)
   * - 0
     - 28,374
     - 10:06
   * - 1
     - 5,495
     - 8:51
   * - 2
     - 4,660
     - 7:34
   * - 3
     - 149
     - 3:33
   * - 4
     - 46
     - 1:54
   * - 5
     - 21
     - 7:14
   * - 6
     - 17
     - 5:37
   * - 7
     - 17
     - 4:14
   * - 8
     - 0
     - 10:22

From pass 5 on, the violations sat at lane 2's channel mouth: Metal2 shorts
and spacing at x = 776 to 784 um, y = 646 to 676 um (one of them against
``VSS`` at the grid's via stack there), and Metal5 shorts just outside the
mouth at x = 812 to 819 um, y = 698 um, between nets of the ring's read-back
and the lanes' tokens. Each of passes 5 to 8 spent most of its time in that
one region on one thread. The clean-checkout run of :doc:`signoff_release`
repeated the same counts pass by pass.

The routed layout (Metal5 pink, TopMetal1 blue over the SRAM stack):

.. image:: route_outline.png

The repair stage
----------------

The repair stage (``flow/post_route_repair.tcl`` of commit d2676ae) read the
routed database with parasitics extracted for both corners::

   post_route_repair: before
   worst slack max -0.999
   worst slack min -0.071
   tns max -36.206

Its ``repair_design`` found 239 slew and 80 capacitance violations and
inserted 375 buffers; ``repair_timing`` took setup from -0.999 ns to -0.414 ns
(TNS -0.7 ns over 2 endpoints) by resizing 97 cells, without inserting a
buffer (``RSZ-0075 makeBufferedNet failed``), and hold from -0.071 ns to
+0.050 ns with 322 hold buffers, all in the flow's estimate from the
extracted parasitics. It then rerouted the 3,217 nets whose pins had
changed, and the detailed router stopped in its first pass::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(700.32, 1396.29) end=(703.2, 1411.62), layer Metal2 on net net273
   Error: post_route_repair.tcl, 123 DRT-1010

60 times, on 59 nets. Their wires are orthogonal in the routing stage's database: the
wire of ``net273`` holds, among others, a path from (700.32, 1396.29) up to
(700.32, 1411.62) that begins with an extended point, and a path from
(700.32, 1411.62) east to (703.2, 1411.62), and the router's reader joined
the two into one diagonal segment. The 59 nets include port nets, nets of
port buffers and nets that repair had not touched. A check of the database
for paths that begin with an extended point found 2,309 such nets, among
them 34 of the 59, so that pattern alone does not predict the error, and no
rule that does was found. The repair stage now destroys every signal wire
after repair, repairs antennas on the global routes and routes the whole
design again (commit af4585f); that stage ran in :doc:`signoff_release`.

Worst setup paths after routing
-------------------------------

The three worst endpoints of the routed database before repair, read with
the extracted parasitics at the slow corner (cell, arrival in ns, place in
um, load of the driven net in fF):

- ``u_status.g_counter[1].count[28]`` (-0.999 ns): the increment logic sits
  in front of lane 2's mouth, at x = 861 to 1051 um, and the counter's
  registers deep in lane 2's channel, at x = 40 um. A ``nand4_1`` at
  (861, 559) drives 116 fF into the channel (1.70 ns), and the carry runs on
  through gates at x = 432, 199 and 76 um.
- ``u_lane_2.credits[1]`` (-0.804 ns): a ``nor2_1`` that the stray move of
  ``flow/channel_strays.tcl`` put at (1163, 631), the mirror of its place in
  the channel, drives 164 fF back to the register at (405, 646) (1.92 ns).
- ``u_cdc.ring_table_rdata[22]`` (-0.657 ns): lane 1's ``entry_low[22]`` at
  (93, 998) drives 367 fF to a ``nand2_1`` mirrored to (1481, 998), which
  drives 394 fF back to (112, 696) in lane 2's channel (3.87 ns).

So the 0.9 ns lost between the tree (-0.100 ns, estimate) and the routed
layout come from long nets: gates that the stray move mirrored up to
1,500 um away from the channel pins that they join, and status counters
whose registers the placer put at the far end of lane 2's channel. The
mirror was chosen to keep nets off the SRAMs; the run record of the lane
channel mouths shows that moving these cells in front of the mouth instead,
together with the other units' registers, made global routing worse. Both
causes stay open.

Sign-off of the routed database without repair
----------------------------------------------

To measure every other class on this layout, ``make gds-route-only`` wrote
the routed database with fill and without repair as the final one, and
``signoff run signoff/hsr.toml -D flow=build/flow2 -j 8`` read it.

SIGNOFF_ROUTE_ONLY
