Closure placement on the 50% outline
====================================

The first layout (see :doc:`route_final`) had 3,103 router violations, 95%
of them over the SRAM stack. The triage of that layout with
``scripts/macro_crossings.py`` found 404 signal nets routed more than 2 um
into an SRAM: the nine scan inputs and their buffers, whose pins stood above
the stack, the table write data and index, which one register drives into all
eight SRAMs through buffers placed in the channels, the table read-back
selection, whose gates sat in lane channels, and lane logic placed in the
next lane's channel. The placement picture by unit (``make unit-picture``)
shows the last: lane 0's logic sat in lane 1's channel, lane 3's in lane 2's,
and 173 FIFO registers between lane 3's banks.

.. image:: closure_units_first.png

The runs below took the frozen outline (2707.68 um by 1701.00 um) with
channels of 172.3 um, a 2.4 um halo east of the SRAMs, the north pins east of
the stack, the SRAM stripes at 30.24 um, a diode at every input port, vias at
the kit's resistance, and routing obstructions over the macros. Each ran in
its own flow folder at 8 threads from the RTL of commit c2ed024.

Lane cells moved after placement
--------------------------------

The first attempt (commit 0ef8bad) moved every cell that serves one lane
alone from another lane's channel into its own, shifted by the channel
pitch, and folded the cells of other units out of the channels into a band
east of the stack, after global placement at a density of 0.42::

   lane_channels: 2131 cells of other units moved out of the channels
   lane_channels: lane 0, 745 of its 1799 cells moved back from another lane's channel
   lane_channels: lane 3, 1250 of its 1805 cells moved back from another lane's channel

The lanes then sat in their own channels, but the moved cells packed the
channel mouths. Cell area in 50 um bins reached 100 to 110% at x = 700 to
1,000 um, y = 50 to 350 um (lane 3's mouth) and at x = 800 to 950 um, y =
1,050 to 1,100 um. Legalization moved cells up to 182 um, and setup after
the tree was -0.821 ns. Global routing ran its 50 extra iterations, turned
off the non-default rules of clock nets of ``u_road_3`` and ``u_fifo_1``
beside lane 3's mouth, and started again, and was stopped.

.. image:: closure_units_moved.png

Lane registers held in their channels
-------------------------------------

The second attempt (commit b255daf) spreads each lane's 355 registers and
clock gates over its own channel after the first global placement, in ten
columns 77 um apart, and holds them while the second global placement puts
the rest around them. The largest cell area in a 50 um bin fell to 73%, and
every lane's logic sits in its own channel:

.. image:: closure_units_held.png

Global routing still did not converge. With Metal4, Metal5 and TopMetal1
closed over the macros, a triage of the overflowed edges of a global route
of three iterations found 275 nets that join cells in two or more lanes'
channels, with no vertical resource between them: the table write data
buffers (``A_DIN`` of all eight SRAMs) and the gates of the table read-back
selection, which the placer put in the channels of lanes 0 to 3. Overflow
was 9,713 edges, 8,586 of them on Metal4.

TopMetal1 was then opened over the macros (commit 5fa8ec0), with routing
obstructions one spacing (1.64 um) clear of each of the 71 TopMetal1 strap
columns, so that the nets that join two channels cross on TopMetal1 between
the straps. A global route of three iterations left 274 overflowed edges,
272 on Metal4, all at x = 0 to 150 um, y = 700 to 950 um, over lane 1's
lower and lane 2's upper SRAM. The 36 nets there were read-back gates in the
channels of lanes 1 and 2, and write data buffers. The stage's own global
route ran its 50 extra iterations and was stopped.

Cells that join lanes moved after the tree
------------------------------------------

Commit bfcbbf8 moved every combinational cell in a channel that feeds
anything but that lane's registers and SRAMs into a band 235 um wide just
east of the stack, after the clock tree and ahead of timing repair: 1,894
cells. The band filled the channel mouths again (100% cell area in 50 um
bins at lane 2's mouth), setup after repair was -0.701 ns (TNS -15.8 ns),
and a global route of three iterations left 7,453 overflowed edges, now on
Metal3 and Metal5 as well. It was stopped.

Commit c43306d moves only the combinational cells in a channel whose nets
reach another lane's channel, 579 of them, each to the mirror of its place
east of the stack::

   channel_strays: 108 cells moved out of lane 3's channel, whose nets reach another lane's channel
   channel_strays: 131 cells moved out of lane 0's channel, whose nets reach another lane's channel
   channel_strays: 179 cells moved out of lane 2's channel, whose nets reach another lane's channel
   channel_strays: 161 cells moved out of lane 1's channel, whose nets reach another lane's channel

Setup after the tree and repair was -0.100 ns (TNS -0.3 ns) and hold
+0.027 ns. A global route of three iterations left 136 overflowed edges, 102
on Metal5 and 33 on Metal3, all at x = 750 to 800 um, y = 475 to 825 um: the
mouth of lane 2's channel, which 531 nets cross. The stage's own global
route was at its 36th extra iteration when it was stopped. The Metal3
reserve was then lowered from 0.3 to 0.15 (commit 79e8f26).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Largest cell area in a 50 um bin
     - Setup after the tree (ns)
     - Global route overflow after three iterations
   * - lane cells moved after placement (0ef8bad)
     - 110%
     - -0.821
     - not run (50 iterations did not converge)
   * - lane registers held (b255daf), TopMetal1 closed
     - 73%
     - -0.436
     - 9,713 (8,586 on Metal4, over the SRAMs)
   * - the same, TopMetal1 open between straps (5fa8ec0)
     - 73%
     - -0.436
     - 274 (272 on Metal4, over lanes 1 and 2)
   * - cells that combine lanes folded east (bfcbbf8)
     - 100%
     - -0.701
     - 7,453
   * - cells that reach another channel mirrored east (c43306d)
     - not read
     - -0.100
     - 136 (at lane 2's mouth)

Global routing with the reserve lowered
---------------------------------------

With a Metal3 reserve of 0.15 the stage's global route still overflowed
after 12 extra iterations. It also turned off the non-default rules of clock
nets one at a time where it met congestion, and started its iterations again
after each. The clock tree's non-default rules are now taken off its 809
nets ahead of global routing (commit 907ab87), and global routing passes the
overflow that twenty extra iterations leave on to the detailed router
(commit c77c14b)::

   Metal2          286553        141611           49.42%             0 /  0 /  0
   Metal3          863195        374503           43.39%             2 /  0 / 13
   Metal4          708948        147708           20.83%             0 /  0 /  0
   Metal5         1036769        149088           14.38%             3 /  0 / 54
   TopMetal1         190542          6695            3.51%             0 /  0 /  0
   Total          3086007        819605           26.56%             5 /  0 / 67

The 67 overflowed edges were left to detailed routing.
