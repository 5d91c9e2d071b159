Lane channel mouths
===================

This record follows :doc:`route_closure`. Global routing of the 50% outline
left 67 overflowed edges at lane 2's channel, and every incremental global
route after it was slow on that congestion. The runs below read where the
overflow sits and why, and try to take load off lane 2's mouth. Each ran from
the RTL of commit c2ed024 at 8 threads, in a flow folder of its own.

Where the overflow sits
-----------------------

A diagnostic global route of the clock-tree database of the flow at commit
7c333f2 (same settings as the stage, guides written out) reproduced the
stage's 67 overflowed edges. The congestion report puts 63 of them in one
column of global routing cells, x = 777.6 to 784.8 um, 10 to 17 um inside
the east end of lane 2's channel, from y = 554 to 734 um, the whole height of
the channel::

   violation type: Horizontal congestion
           comment: capacity:28 usage:31 overflow:3
           bbox = (777.6000, 561.6000) - (784.8000, 568.8000) on Layer -

Each cell of that column carries 30 to 32 horizontal wires against a capacity
of 28 to 31. A wire that leaves a channel eastward must cross that line on
Metal3 or Metal5, since Metal2, Metal4 and TopMetal1 run vertically, so a
mouth 172 um wide has about 760 horizontal tracks.

``make channel-mouths`` (``scripts/channel_mouths.tcl``) counts the nets
whose guides cross the line 10 um inside each channel's east end, and the
registers of other units that sit in each channel. On that diagnostic route::

   lane   nets crossing  with another unit's register in   other units' registers in
   0                234                                0                           0
   1                439                              104                          59
   2                767                              249                         320
   3                483                              159                         242

Lane 0's channel holds only its own lane, and 234 nets leave it. Lane 2's
channel also holds 320 registers of the ring, the CDC and the status
counters, and lane 1's 59 of the crossbar, placed there beside the SRAM pins
that they read and the lanes that they count; the excess at lanes 1 to 3
follows them.

TopMetal1 closed over the SRAMs
-------------------------------

A diagnostic global route with TopMetal1 obstructed over the macros too, so
that no net could cross the stack, left 6,417 overflowed edges::

   Metal2          286553        147399           51.44%             0 /  4 / 1174
   Metal3          863195        389842           45.16%            10 /  1 / 1476
   Metal4          708948        163117           23.01%             0 /  7 / 3541
   Metal5         1036769        147256           14.20%             5 /  0 /  226
   Total          3050235        848163           27.81%            15 / 12 / 6417

most of them vertical, inside the stack's columns. The nets that join the
lanes' channels, such as the table write data to all eight SRAMs, need
TopMetal1 over the stack, which stays open between its straps.

Other units' registers out of the channels
------------------------------------------

Four placements moved the other units' registers out of the channels and
held them while the second global placement placed the rest. Setup before
repair after the tree reads -8.5 to -10.6 ns in every run (the flow's
synthesis leaves timing to the repair after the tree), so the runs are
compared after repair.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup after the tree and repair (slow, estimate)
     - Global route
     - Outcome
   * - baseline, commit 7c333f2 (rerun here)
     - -0.100 ns, TNS -0.3 ns, hold +0.027 ns
     - 67 overflowed edges at lane 2's mouth
     - kept
   * - registers moved to the mirror of their place east of the stack
     - repair still at -2.58 ns after 1,470 iterations, stopped
     - not reached
     - dropped
   * - registers in a region of the core east of the stack
     - not reached
     - not reached
     - global placement stopped: ``[ERROR GPL-0301] Utilization 105.230 %
       exceeds 100%.``; the placer treats the region as a fence that no
       other cell may enter
   * - ring, status and CDC registers dealt over the north of the core, as
       the plan had them
     - -2.790 ns, 596 endpoints, worst ``u_cdc.ring_table_rdata[4]``
     - not reached
     - dropped: the table read-back from SRAMs in all four channels reaches
       the CDC registers at the north too late
   * - registers dealt over a band in front of their channel's mouth
     - -0.960 ns, TNS -30.7 ns, hold +0.023 ns
     - 243 overflowed edges (Metal5 222, TopMetal1 16), beside and over the
       SRAM rows next to lane 2
     - dropped
   * - the same, with the channel strays moved in front of the mouth
       instead of to the mirror, and the registers that the second
       placement put back into a channel moved out again
     - -0.697 ns, TNS -14.6 ns, hold +0.001 ns
     - 1,288 overflowed edges (Metal5 650, Metal4 410, TopMetal1 107)
     - dropped

The placement by unit of the band attempt (``make unit-picture`` on its
placed database; the ring, status and CDC registers in columns in front of
lanes 2 and 3, blue):

.. image:: route_mouths_band.png

No other attempt reached a layout worth a picture: the mirror and north
attempts were stopped during repair after the tree, and the region attempt
in global placement. The baseline's placement is pictured in
:doc:`closure_placement`.

The band runs' worst paths show why timing suffered: the stray move of
``flow/channel_strays.tcl`` sends a cell at the west end of a channel to the
mirror of its place, up to 1,500 um east of the pins that it joins. One
path into ``u_cdc.ring_table_rdata[11]`` runs from lane 0's table read done
at (170, 1467) um to a gate at (1556, 1531) and back to a gate at (33, 699)
in lane 2's channel; one into ``u_lane_3.hit_ready`` leaves the lane's
channel at x = 159 um for a gate at x = 1463 um and returns to x = 109 um. In
the baseline these paths are met after repair. Moving the registers out
also left the crossbar's clock gates and 354 other registers free to enter
the channels during the second placement.

What was kept
-------------

None of the moves was kept. The flow keeps the baseline placement, with the
ring, status and CDC registers where the placer puts them, beside lanes 2
and 3 and their SRAM pins, and takes two routing settings:

- Metal3's reserve falls from 0.15 to 0.05 in global routing, which gives
  each mouth about 50 more horizontal tracks.
- Antenna repair runs after detailed routing only. Its incremental global
  route in the global route stage met the congestion at lane 2's mouth and
  ran for over 25 minutes on one thread.

With these two settings the global route stage (flow at this commit, same
clock-tree database as the baseline) left 31 overflowed edges, 24 of them in
the same column at lane 2's mouth, with at most 2 over capacity::

   Metal2          286553        142454           49.71%             0 /  0 /  0
   Metal3          986336        402918           40.85%             2 /  0 /  6
   Metal4          708948        146533           20.67%             0 /  0 /  0
   Metal5         1036769        119700           11.55%             2 /  0 / 25
   TopMetal1         190542          5541            2.91%             0 /  0 /  0
   Total          3209148        817146           25.46%             4 /  0 / 31

and ``make channel-mouths`` on it::

   lane   nets crossing  with another unit's register in   other units' registers in
   0                233                                0                           0
   1                433                              105                          59
   2                787                              247                         320
   3                464                              159                         242

The overflow is passed on to the detailed router. The congestion map of this
global route (``make grt``, picture saved by the stage):

.. image:: route_mouths_congestion.png
