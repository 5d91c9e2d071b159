Repair stage trial on the first layout
======================================

The repair stage after detailed routing (``flow/post_route_repair.tcl``,
commit 8697676) was tried once on a copy of the routed database of the first
layout (flow of commit 0b802b4, before fill), at 4 threads, with detailed
routing capped at one pass and antenna repair off, to see whether the stage
runs and what repair gains. The vias then still had the platform's tenth of
the kit's resistance. The stage extracts the routed wires with OpenRCX and
repairs against them::

   post_route_repair: before
   worst slack max -1.015
   worst slack min -0.172
   [INFO RSZ-0038] Inserted 14 buffers in 12 nets.
   [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
       final | ... |    0.017 | ... | u_merge.skid_first\[10\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 110 hold buffers.
   post_route_repair: 684 nets to reroute

Sizing up 11 gates on the merge's long single-fanout nets took setup from
-1.015 ns to +0.017 ns, and 110 buffers took hold to a margin of 0.05 ns, in
the repair's own estimate. The same layout read -1.701 ns in sign-off, whose
extraction gives vias the kit's 20 ohms, so the flow's vias were set to the
kit's values (commit 6605263).

Detailed routing of the 684 touched nets then stopped on 56 errors of this
kind, on nets whose cells repair had not moved, among them port nets of the
sector buses::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(961.92, 0.42) end=(961.44, 13.44), layer Metal2 on net sector1_layer[1]
   Error: post_route_repair.tcl, 84 DRT-1010

The cause was not found. Detailed placement alone and an incremental global
route alone left no diagonal segment on the same database, so repair itself
leaves them. The stage now destroys the wire of every net with a diagonal
segment before detailed routing (commit c43306d). That guard has not been run
on a database that has such segments, and the repair stage has not yet run to
its end on any layout. No layout picture was made, since the trial wrote no
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the repair
     - After the repair, estimated
   * - Setup, slow corner (ns)
     - -1.015
     - +0.017
   * - Hold (ns)
     - -0.172
     - +0.050 margin met
   * - Slew, capacitance and fanout pins over the limit
     - 12 nets
     - 0
   * - Detailed routing
     - 
     - stopped on DRT-1010
