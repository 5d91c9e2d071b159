Release run
===========

``make signoff SIGNOFF_ARGS=--record`` was started on a clean
clone of commit d2676ae, with an empty build folder and an empty home
folder, at 8 threads for the flow and 8 jobs for the sign-off. Before the
stages that they change, the clone was brought forward to commit af4585f
and then f9b5c07 (the repair stage that routes the whole design again, see
:doc:`route_outline`) and to commit 33e8484 (the pending list after the
sign-off of the routed database without repair); the stages before the
repair stage were not rerun, since their inputs did not change.

Its stages up to detailed routing repeated the flow folder of
:doc:`route_outline` exactly: the same counts of router violations after
each of the nine passes, ending at zero.

In the repair stage, the flow's extraction read setup -0.999 ns and hold
-0.071 ns before repair, as in :doc:`route_outline`, and antenna repair on
the global routes went from 396 violations to 0 in four rounds (120 jumpers, 1,018 diodes)
before the whole design was routed again.

The whole design was then routed again in detail from the guides, and the
router did not converge. It was stopped after six passes, when it was
clear that it would not end in the time left for the run::

   [INFO DRT-0199]   Number of violations = 8160.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min:s)
   * - 0
     - 33,674
     - 13:17
   * - 1
     - 12,437
     - 11:46
   * - 2
     - 11,841
     - 9:26
   * - 3
     - 8,468
     - 12:55
   * - 4
     - 8,260
     - 11:21
   * - 5
     - 8,160
     - 8:51

The router's report after pass 5 holds 7,237 of its violations on
TopMetal1 (3,885 spacing, 3,352 shorts), over the SRAM stack at x = 100 to
800 um, between signal nets, many of them nets that the repair created
(``net19069`` and ``net19124`` at (79.8, 309.2) um, for example), and 507
Metal4 and 210 Metal5 shorts. The first route of the same placement used
TopMetal1 for 39,568 um of wire without a violation. So the repair's new
buffers and diodes, or its incremental global route with two congestion
iterations, send many more nets across the stack on TopMetal1 than that
layer holds in detail: its track pitch is 2.28 um, and its line-to-via pitch
3.21 um. This was not read further. Its routed database before repair is the same as
that of :doc:`route_outline`, pictured there. The run wrote no repaired
database, no
GDS and no sign-off result, so no figure of the README comes from it.

What this leaves for the next run: keep repair's buffers out of the channels
or off TopMetal1 (or give TopMetal1 a reserve in the repair stage's global
route), and route the repaired design incrementally once the router reads
its own wires back; the stray move of clock cells is fixed in commit
244c121, which this run did not include.
