Lane logic held or placed freely
================================

The lane logic was held in its SRAM channels by a script after global
placement (commit 8678dee), to keep the lane buses off Metal5 over the
SRAMs. Both ways were taken from the same floorplan and netlist (RTL of
commit 5064fb4, 58,168 cells after the tree) through the clock tree and
global routing, each in a flow folder of its own, at 8 and 6 threads.

Held in the channels
--------------------

The script moved 501 to 1,489 cells of each lane into its channel, clamped
to the channel box. Cells that had no room piled up at the east end of the
channels, most at lanes 2 and 3, where the density map shows solid blocks
about 150 um across. Legalization after timing repair moved cells up to
160 um, and setup fell from -0.617 ns after repair to -1.423 ns::

   worst slack max -1.423
   worst slack min 0.027
   tns max -100.3

The worst paths run from ``u_crossbar.fifo_write`` into the entries of
``u_fifo_0``, with slews of 0.7 ns on single-strength cells that were moved
away from their loads. Global routing found 2,581 overflowed edges at its
tenth extra iteration, nearly all between x = 600 and 1,100 um and
y = 0 and 600 um, which is the mouth of lanes 2 and 3. The iterations took
about a minute each and were stopped.

Placed freely
-------------

With the script replaced by a plain supply connection, the placer spreads
each lane from its channel mouth toward the die centre.

.. list-table::
   :header-rows: 1

   * - Stage
     - Held in channels
     - Placed freely
   * - Setup after the tree and repair (ns)
     - -1.423
     - -0.003
   * - TNS after the tree (ns)
     - -100.3
     - 0.0
   * - Hold after the tree (ns)
     - +0.027
     - +0.029
   * - Largest move in legalization (um)
     - 160
     - 134
   * - Global route overflow
     - 2,581 edges, not converged
     - 0 after two extra iterations
   * - Track usage
     - not read
     - 19.9%
   * - Setup after repair at global route (ns)
     - not reached
     - -0.051
   * - Antenna violations after repair
     - not reached
     - 0 (242 before)

The placement density after the tree, held in the channels (first) and
placed freely (second), drawn by ``flow/pictures.tcl`` from each clock-tree
database and reduced to 900 pixels with ImageMagick as ``make
runs-pictures`` does. The solid blocks at the mouths of lanes 2 and 3 in the
first are the cells that the channels could not take:

.. image:: route_second_held.png

.. image:: route_second_free.png

The free placement was kept (commit 6353c97), and the gathering script was
removed. The congestion at the channel mouths that the first routing
attempts met (:doc:`route_first`) is now taken by the per-layer reserves of
commit 5064fb4.

Detailed routing of the free placement
--------------------------------------

The freely placed trial database was taken into detailed routing at 6
threads, with the global reserves of commit 5064fb4 (0.5 on Metal2, 0.1 on
Metal3 and Metal4, none above). Pin access found an access point for every
SRAM pin (``macroNoAp = 0``) despite the off-grid warnings. The violations
fell slowly and then stalled, and the run was stopped in its fourth pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time (min)
   * - 0
     - 31,886
     - 28.7
   * - 1
     - 12,279
     - 23.4
   * - 2
     - 11,906
     - 25.2

After the third pass the violations were shorts and spacing on Metal2
(7,429), Metal3 (1,324), Metal4 (1,518), Metal5 (603) and TopMetal1 (1,025)::

   Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..a1 To..l1
   Metal Spacing     3413    154    331    219      0    673
   Short             4016   1170   1187    384      7    352

Global routing had left Metal2 at 41% and Metal3 at 36% of their derated
tracks. The likely cause, not shown in a report, is that with so small a
reserve global routing packs the lower layers up to their gcell capacity
in the dense spots, more than the detailed router can place around the cell
pins. The reserves were raised to 0.65 on Metal2, 0.5 on Metal3 and 0.15
above (commit 8dd0be6), which the free placement can afford at a fifth of
the tracks in use. Neither placement was judged for power.
